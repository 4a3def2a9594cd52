# Damaged clock: 2 ns more wire to the latest register of the top

set latest ""
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[string match u_rx* [get_full_name $pin]]} continue
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {$latest eq "" || [get_property $pin arrival_max_rise] > [get_property $latest arrival_max_rise]} {
    set latest $pin
  }
}

# find the leaf driver of its clock net
set driver ""
set pins [[$latest net] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[$pin is_driver] && ![$pin is_hierarchical]} {
    set driver $pin
  }
}
$pins finish

set wire [expr {[get_property $latest arrival_max_rise] - [get_property $driver arrival_max_rise]}]
set_assigned_delay -net -from $driver -to $latest [expr {$wire + 2.0}]
puts [format "damage: %s to %s from %.3f to %.3f ns" [get_full_name $driver] [get_full_name $latest] \
  $wire [expr {$wire + 2.0}]]
