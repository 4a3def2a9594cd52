# Clock tree slew against the SDC's clock-path limit

# Keep each clock-path limit that the SDC sets, then set it as usual.
set clock_limits {}
rename set_max_transition set_max_transition_sdc
proc set_max_transition {args} {
  global clock_limits
  set words {}
  foreach word $args {
    if {![string match -* $word]} {
      lappend words $word
    }
  }
  if {"-clock_path" in $args} {
    lassign $words value objects
    foreach object $objects {
      dict set clock_limits [get_name $object] $value
    }
  }
  uplevel 1 [list set_max_transition_sdc {*}$args]
}

source tests/signoff/flat_design.tcl
set table $::env(TABLE)

if {![dict size $clock_limits]} {
  result limit none
  puts "$sdc_file sets no clock-path slew limit"
  result done
  exit
}
dict for {clock value} $clock_limits {
  result limit $clock $value
  puts "clock-path slew limit $value ns on $clock"
}

# read every leaf pin of the clock network (buffers, gates, muxes, clock pins)
set handle [open $table w]
set count 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_hierarchical] || ![sta::is_clock $pin]} continue
  set limits {}
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $clock_limits $name]} {
      lappend limits [dict get $clock_limits $name]
    }
  }
  if {![llength $limits]} continue
  puts $handle [join [list [get_full_name $pin] [get_property $pin slew_max] \
    [tcl::mathfunc::min {*}$limits]] "\t"]
  incr count
}
close $handle
result pins $count $table
puts "wrote $count clock pins to $table"
result done
