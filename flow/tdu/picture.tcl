# DEF of a top stage for its picture

source flow/tdu/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
open_top_stage $build_dir/$stage.odb
write_def $build_dir/$stage.def
