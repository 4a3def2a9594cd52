# Receive partition fill and final database

source flow/tdu_rx/setup.tcl

open_stage $macros $build_dir/eco.odb

# fill the rows
# Only plain fill cells are used, because decap cells break the kit's Metal1 spacing here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# check constraints, macros and supplies on the routed layout
set ::clock_tree_built 1
read_constraints $sdc_files $report_dir/final_sdc.log
check_stage $report_dir
tee -quiet -file $report_dir/final_area.txt report_design_area

# write the database, the DEF and the netlists
write_stage $build_dir/final.odb
write_def $build_dir/final.def
puts "wrote $build_dir/final.def"
write_verilog $build_dir/final.v
puts "wrote $build_dir/final.v"
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $build_dir/final_logic.v
puts "wrote $build_dir/final_logic.v"
