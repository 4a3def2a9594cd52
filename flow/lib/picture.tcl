# Layout picture of a stage

source flow/lib/setup.tcl

set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
open_stage $::env(MACROS) $build_dir/$stage.odb
write_def $build_dir/$stage.def
