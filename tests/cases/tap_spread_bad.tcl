# Damaged tap: 200 ps more wire into u_rx1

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

# find the leaf driver of the same net outside
set driver ""
set pins [[$load net] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[$pin is_driver] && ![$pin is_hierarchical]} {
    set driver $pin
  }
}
$pins finish

# lengthen the wire between them
set wire [expr {[get_property $load arrival_max_rise] - [get_property $driver arrival_max_rise]}]
set_assigned_delay -net -from $driver -to $load [expr {$wire + 0.2}]
puts [format "damage: %s to %s from %.3f to %.3f ns" [get_full_name $driver] [get_full_name $load] \
  $wire [expr {$wire + 0.2}]]
