# Clock arrival at the partition taps

source tests/signoff/flat_design.tcl

# The tap is a hierarchical pin and has no arrival of its own, so read it at the pins that the
# partition's clk net reaches inside the partition.
foreach instance $partitions {
  set net [sta::find_net $instance/clk]
  if {$net eq "NULL" || $net eq ""} {
    error "no net $instance/clk"
  }
  set late {}
  set early {}
  set names {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical] || ![$pin is_load]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    lappend names [get_full_name $pin]
  }
  $pins finish
  if {![llength $names]} {
    error "$instance/clk reaches no pin inside the partition"
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  result tap $instance [lindex $late end] [lindex $early 0] [llength $names] [lindex $names 0]
  puts "$instance/clk: [llength $names] pins, first [lindex $names 0]"
}
result done
