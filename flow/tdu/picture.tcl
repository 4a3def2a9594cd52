# Layout picture of the placed top

source flow/tdu/setup.tcl

open_top_stage $build_dir/place.odb
write_def $build_dir/place.def
