# Top level fill and outputs

# Fill, check and write the final database, DEF and netlist. Unrouted nets are reported without
# stopping, so that a layout with opens still reaches sign-off, which judges them.
proc write_final_outputs {} {
  global build_dir
  if {![design_is_routed -verbose]} {
    puts "unrouted nets remain"
  }

  # plain fill, no decap
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fillers
  global_connect
  check_placement -verbose

  # write the database, DEF and netlist without fill
  write_stage $build_dir/final.odb
  write_def $build_dir/final.def
  puts "wrote $build_dir/final.def"
  write_verilog -remove_cells $fillers $build_dir/final.v
  puts "wrote $build_dir/final.v"
}
