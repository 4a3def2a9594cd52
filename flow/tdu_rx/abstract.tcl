# Receive partition abstract and netlist

source flow/tdu_rx/setup.tcl

set view_dir $build_dir/views
file mkdir $view_dir

read_views $macros slow
read_db $build_dir/final.odb

# Every layer that the partition uses is taken as blocked over its whole area, and the supply
# pins stay on TopMetal1.
write_abstract_lef -bloat_occupied_layers $view_dir/tdu_rx.lef
puts "wrote $view_dir/tdu_rx.lef"

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $view_dir/tdu_rx.v
puts "wrote $view_dir/tdu_rx.v"
