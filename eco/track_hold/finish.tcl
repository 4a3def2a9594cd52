# Track-hold fill and outputs

source flow/tdu/setup.tcl
source flow/tdu/outputs.tcl

open_top_stage $build_dir/routed.odb

# Fill the gaps again with the release's cells. Gaps that the change left alone get the same
# fill cells under the same names as before.
write_final_outputs
