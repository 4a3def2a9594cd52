# Flat clock arrivals of the routed top

source flow/lib/setup.tcl

set corner $::env(CORNER)
set partitions {u_rx0 u_rx1 u_rx2 u_rx3}
set memories {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
              RM_IHPSG13_1P_256x48_c2_bm_bist}

# read one corner's views and both netlists
lassign [dict get $corner_views $corner] cell_view memory_view
read_liberty $platform_dir/lib/$cell_view.lib
foreach memory $memories {
  read_liberty $sram_dir/lib/${memory}_$memory_view.lib
}
read_verilog $::env(RX_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tdu

# Read the parasitics before and after the constraints, because the SDC picks its port
# reference pins from the clock arrivals, and a load set after read_spef is timed wrongly
# until the next read.
proc read_parasitics {} {
  global partitions
  read_spef $::env(TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(RX_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/tdu.func.sdc
set_propagated_clock [all_clocks]
read_parasitics

# write the late and early arrival of every clk register and memory clock pin
set handle [open $::env(TABLE) w]
set count 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $handle [join [list [get_full_name $pin] $cell [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]] "\t"]
  incr count
}
close $handle
puts "wrote $count clock pins at the $corner corner to $::env(TABLE)"
