# Damaged pin: 2.5 ns more wire into u_rx3/rx_i[5]

# find the leaf driver of the pin's net in the top
set pin [sta::find_pin u_rx3/rx_i[5]]
set driver ""
set pins [[$pin net] connected_pin_iterator]
while {[$pins has_next]} {
  set other [$pins next]
  if {[$other is_driver] && ![$other is_hierarchical]} {
    set driver $other
  }
}
$pins finish

# lengthen the wire to every load inside the partition
set pins [[[$pin term] net] pin_iterator]
while {[$pins has_next]} {
  set load [$pins next]
  if {[$load is_hierarchical] || ![$load is_load]} continue
  set wire [expr {[get_property $load arrival_max_rise] - [get_property $driver arrival_max_rise]}]
  set_assigned_delay -net -from $driver -to $load [expr {$wire + 2.5}]
  puts [format "damage: %s to %s from %.3f to %.3f ns" [get_full_name $driver] [get_full_name $load] \
    $wire [expr {$wire + 2.5}]]
}
$pins finish
