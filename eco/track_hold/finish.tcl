# Track-hold fill and outputs

source flow/tdu/setup.tcl

open_top_stage $build_dir/routed.odb
set block [ord::get_db_block]

# Report unrouted nets without stopping, so that sign-off judges them
if {![design_is_routed -verbose]} {
  puts "unrouted nets remain"
}

# Fill the gaps again with the release's cells. Gaps that the change left alone get the same
# fill cells under the same names as before.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_stage $build_dir/final.odb
write_def $build_dir/final.def
puts "wrote $build_dir/final.def"
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v
puts "wrote $build_dir/final.v"
