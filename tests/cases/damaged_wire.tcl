# Longer wires in a flat session

# the leaf driver of a pin's net, through the hierarchy
proc leaf_driver {pin} {
  set driver ""
  set pins [[$pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver] && ![$other is_hierarchical]} {
      set driver $other
    }
  }
  $pins finish
  return $driver
}

# Set the wire from a driver to one load longer by added ns than the arrivals show
proc lengthen_wire {driver load added} {
  set wire [expr {[get_property $load arrival_max_rise] - [get_property $driver arrival_max_rise]}]
  set_assigned_delay -net -from $driver -to $load [expr {$wire + $added}]
  puts [format "damage: %s to %s from %.3f to %.3f ns" [get_full_name $driver] [get_full_name $load] \
    $wire [expr {$wire + $added}]]
}
