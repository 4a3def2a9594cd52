# Partition pins against their budgets

source tests/signoff/flat_design.tcl
set rx_sdc $::env(RX_SDC)
require_file $rx_sdc

# read the partition constraints
# The partition SDC is evaluated in a plain interpreter with stand-ins for the SDC commands, so
# that its port delays, bounds and constants are read as written. An unknown command stops the
# session, so that a new kind of constraint can't be missed.
proc port_patterns {objects} {
  if {[lindex $objects 0] ne "ports"} {
    error "constraint on [lindex $objects 0] $objects, expected ports"
  }
  return [lindex $objects 1]
}

set reader [interp create]
interp alias $reader record {} result
interp alias $reader port_patterns {} port_patterns
$reader eval {
  proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} {
      error "unexpected source $path"
    }
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin mean]
  }
  proc get_ports {patterns} {
    return [list ports [string map {"\n" " "} $patterns]]
  }
  proc get_clocks {names} {
    return [list clocks $names]
  }
  proc all_clocks {} {
    return {clocks *}
  }
  proc all_inputs {} {
    return {ports inputs}
  }
  proc all_outputs {} {
    return {ports outputs}
  }
  proc current_design {} {
    return {design}
  }
  foreach name {set_propagated_clock set_timing_derate set_max_fanout set_max_transition
                set_driving_cell set_load} {
    proc $name {args} {}
  }

  # split options from the values that follow them
  proc parse {words valued} {
    set flags {}
    set values {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {[string match -* $word] && ![string is double -strict $word]} {
        if {$word in $valued} {
          dict set flags $word [lindex $words [incr index]]
        } else {
          dict set flags $word 1
        }
      } else {
        lappend values $word
      }
    }
    return [list $flags $values]
  }

  proc sides {flags} {
    set found {}
    foreach side {max min} {
      if {[dict exists $flags -$side]} {
        lappend found $side
      }
    }
    return [expr {[llength $found] ? $found : {max min}}]
  }

  proc create_clock {args} {
    lassign [parse $args {-name -period -waveform}] flags values
    foreach pattern [port_patterns [lindex $values 0]] {
      record clock $pattern [dict get $flags -name] [dict get $flags -period]
    }
  }

  proc set_clock_uncertainty {args} {
    lassign [parse $args {}] flags values
    foreach check {setup hold} {
      if {[dict exists $flags -$check]} {
        record uncertainty $check [lindex $values 0]
      }
    }
  }

  proc port_delay {direction words} {
    lassign [parse $words {-clock -reference_pin}] flags values
    lassign $values delay objects
    foreach pattern [port_patterns $objects] {
      foreach side [sides $flags] {
        record budget $pattern $direction $side $delay [dict get $flags -clock]
      }
    }
  }

  proc set_input_delay {args} {
    port_delay input $args
  }

  proc set_output_delay {args} {
    port_delay output $args
  }

  proc set_max_delay {args} {
    lassign [parse $args {-from -to -through}] flags values
    if {![dict exists $flags -from]} {
      error "set_max_delay without -from"
    }
    foreach pattern [port_patterns [dict get $flags -from]] {
      record bound $pattern [lindex $values 0]
    }
  }

  proc set_false_path {args} {
    lassign [parse $args {-from -to -through}] flags values
    if {![dict exists $flags -from] || ![dict exists $flags -hold]} {
      error "set_false_path other than -hold -from ports"
    }
    foreach pattern [port_patterns [dict get $flags -from]] {
      record unchecked $pattern hold
    }
  }

  proc set_case_analysis {value objects} {
    foreach pattern [port_patterns $objects] {
      record constant $pattern $value
    }
  }

  proc unknown {args} {
    error "unexpected command in the partition SDC: [lindex $args 0]"
  }
}
set handle [open $rx_sdc]
set text [read $handle]
close $handle
$reader eval $text
interp delete $reader
puts "read the budgets of $rx_sdc"

# time the block and find the required times
sta::worst_slack_cmd max
sta::find_requireds
set clock [sta::find_clock clk]

# A time beyond this marks a path without a check.
set unconstrained 1e29

# average the register clock arrivals of each placement
set found [dict get [::clock_arrival::latencies $memories] clk]
foreach instance $partitions {
  set total 0.0
  set count 0
  dict for {pin corners} $found {
    if {[string match $instance/* [get_full_name $pin]]} {
      set total [expr {$total + [lindex [dict values $corners] 0]}]
      incr count
    }
  }
  if {!$count} {
    error "no clk register found in $instance"
  }
  result mean $instance [format %.4f [sta::time_sta_ui [expr {$total / $count}]]] $count
  puts [format "%s: mean clk arrival %.3f ns over %d registers" $instance \
    [sta::time_sta_ui [expr {$total / $count}]] $count]
}

# Arrivals or required times of the clk data at a vertex for one side, the sources found and
# the arrivals of unclocked data. Clock paths are left out, and a clk path counts from its
# launching edge.
proc data_times {vertex side what} {
  global clock unconstrained
  set values {}
  set sources {}
  set unclocked {}
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      set name [lindex $tag 3]
      if {$name eq "unclocked"} {
        lappend sources unclocked
        if {$what eq "arrival"} {
          lappend unclocked [sta::time_sta_ui [$path arrival]]
        }
        continue
      }
      if {[lindex $tag 5] eq "(clock"} continue
      set edge [expr {[lindex $tag 4] eq "^" ? "rise" : "fall"}]
      lappend sources $name:$edge
      if {$name ne "clk"} continue
      set time [$path $what]
      if {abs($time) > $unconstrained} continue
      lappend values [sta::time_sta_ui [expr {$time - [$clock time $edge]}]]
    }
    $paths finish
  }
  return [list $values [lsort -unique $sources] $unclocked]
}

proc extreme {values side} {
  if {![llength $values]} {
    return -
  }
  return [format %.4f [tcl::mathfunc::$side {*}$values]]
}

# Leaf drivers and loads on the partition's side of a pin.
proc inner_pins {pin} {
  set net [[$pin term] net]
  set loads {}
  set drivers {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_hierarchical]} continue
    if {[$other is_driver]} {
      lappend drivers $other
    } elseif {[$other is_load]} {
      lappend loads $other
    }
  }
  $pins finish
  return [list $drivers $loads]
}

# read every partition pin
# An input is read at its port diode, which sits on the pin's own wire, and is checked when a
# timing check lies behind any other load. An output is read at its driver inside the partition.
foreach instance $partitions {
  set count 0
  set pins [[sta::find_instance $instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set port [$pin port_name]
    set direction [sta::pin_direction $pin]
    lassign [inner_pins $pin] drivers loads
    if {$direction eq "input"} {
      set read ""
      set others {}
      foreach load $loads {
        if {$read eq "" && [get_property [$load instance] ref_name] eq "sg13g2_antennanp"} {
          set read $load
        } else {
          lappend others $load
        }
      }
      if {$read eq ""} {
        error "$instance/$port has no port diode"
      }
      set vertex [lindex [$read vertices] 0]
      lassign [data_times $vertex max arrival] late sources unclocked
      lassign [data_times $vertex min arrival] early more
      if {![llength $late]} {
        set late $unclocked
      }
      set checked {}
      foreach side {max min} {
        set checks 0
        foreach load $others {
          lassign [data_times [lindex [$load vertices] 0] $side required] values
          if {[llength $values]} {
            set checks 1
          }
        }
        lappend checked $checks
      }
      set late [extreme $late max]
      set early [extreme $early min]
    } elseif {$direction eq "output"} {
      if {[llength $drivers] != 1} {
        error "$instance/$port has [llength $drivers] drivers inside"
      }
      set read [lindex $drivers 0]
      set vertex [lindex [$read vertices] 0]
      lassign [data_times $vertex max required] late sources
      lassign [data_times $vertex min required] early more
      set checked [list [expr {[llength $late] > 0}] [expr {[llength $early] > 0}]]
      set late [extreme $late min]
      set early [extreme $early max]
    } else {
      error "$instance/$port is $direction"
    }
    set sources [lsort -unique [concat $sources $more]]
    if {![llength $sources]} {
      set sources none
    }
    set value [sta::pin_sim_logic_value $read]
    result pin $instance $port $direction [get_full_name $read] [join $sources ,] \
      $late $early {*}$checked $value
    incr count
  }
  $pins finish
  puts "$instance: $count pins read"
}
result done
