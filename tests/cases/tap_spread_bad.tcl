# Damaged tap: 200 ps more wire into u_rx1

source tests/cases/damaged_wire.tcl

# take the latest pin that the tap reaches inside the partition
set net [sta::find_net u_rx1/clk]
set load ""
set pins [$net pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[$pin is_hierarchical] || ![$pin is_load]} continue
  if {$load eq "" || [get_property $pin arrival_max_rise] > [get_property $load arrival_max_rise]} {
    set load $pin
  }
}
$pins finish

# lengthen the wire from the leaf driver of the same net outside
lengthen_wire [leaf_driver $load] $load 0.2
