# Damaged clock: 2 ns more wire to the latest register of the top

source tests/cases/damaged_wire.tcl

set latest ""
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[string match u_rx* [get_full_name $pin]]} continue
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {$latest eq "" || [get_property $pin arrival_max_rise] > [get_property $latest arrival_max_rise]} {
    set latest $pin
  }
}

# lengthen the wire from the leaf driver of its clock net
lengthen_wire [leaf_driver $latest] $latest 2.0
