# Top level fill and outputs

source flow/tdu/setup.tcl
source flow/tdu/clock.tcl

open_top_stage $build_dir/eco.odb
set block [ord::get_db_block]

# make the pre-routed nets ordinary routed wires for extraction
foreach name {clk clk_taps} {
  special_to_wire [$block findNet $name]
}
# Report unrouted nets without stopping, so that a layout with opens still reaches sign-off,
# which judges them.
if {![design_is_routed -verbose]} {
  puts "unrouted nets remain"
}

# plain fill, no decap
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_stage $build_dir/final.odb
write_def $build_dir/final.def
puts "wrote $build_dir/final.def"
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v
puts "wrote $build_dir/final.v"
