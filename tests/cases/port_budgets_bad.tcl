# Damaged pin: 2.5 ns more wire into u_rx3/rx_i[5]

source tests/cases/damaged_wire.tcl

# find the leaf driver of the pin's net in the top
set pin [sta::find_pin u_rx3/rx_i[5]]
set driver [leaf_driver $pin]

# lengthen the wire to every load inside the partition
set pins [[[$pin term] net] pin_iterator]
while {[$pins has_next]} {
  set load [$pins next]
  if {[$load is_hierarchical] || ![$load is_load]} continue
  lengthen_wire $driver $load 2.5
}
$pins finish
