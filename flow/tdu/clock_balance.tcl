# Spine clock balance on extracted wires

# Time the routed top flat, with the partitions as netlists, at both corners in sessions of
# their own, and read back each clk register's late and early arrival.
proc flat_clock_arrivals {tag} {
  global build_dir report_dir view_dir flat_arrivals
  set rx_netlist $view_dir/tdu_rx.v
  foreach path [list $rx_netlist $view_dir/tdu_rx_slow.spef $view_dir/tdu_rx_fast.spef \
                  $build_dir/${tag}_netlist.v $build_dir/eco_slow.spef $build_dir/eco_fast.spef] {
    if {![file isfile $path]} {
      error "flat clock timing needs $path"
    }
  }
  set commands {}
  foreach corner {slow fast} {
    lappend commands [format {env CORNER=%s TABLE=%s RX_NETLIST=%s RX_SPEF=%s TOP_NETLIST=%s TOP_SPEF=%s \
      sta -no_init -no_splash -exit flow/tdu/clock_flat.tcl > %s 2>&1} \
      $corner $report_dir/${tag}_clocks_$corner.tsv $rx_netlist $view_dir/tdu_rx_$corner.spef \
      $build_dir/${tag}_netlist.v $build_dir/eco_$corner.spef $build_dir/${tag}_clocks_$corner.log]
  }
  puts "timing the clocks flat at both corners"
  exec bash -c "[join $commands { & }] & wait"
  foreach corner {slow fast} {
    set log $build_dir/${tag}_clocks_$corner.log
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {wrote (\d+) clock pins} $text -> count] || [regexp -line {^Error.*$} $text line]} {
      error "flat clock timing at $corner failed, see $log"
    }
    set arrivals {}
    set handle [open $report_dir/${tag}_clocks_$corner.tsv]
    foreach line [split [string trim [read $handle]] "\n"] {
      lassign [split $line "\t"] pin cell late early
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "unparsed line in $report_dir/${tag}_clocks_$corner.tsv: $line"
      }
      lappend arrivals [list $pin $cell $late $early]
    }
    close $handle
    if {[llength $arrivals] != $count} {
      error "read [llength $arrivals] of $count clock pins at $corner"
    }
    dict set flat_arrivals $corner $arrivals
  }
}

# Late and early ranges of one group of clock pins at a corner: partitions, spine or memories
proc flat_range {corner group} {
  global flat_arrivals
  set late {}
  set early {}
  foreach entry [dict get $flat_arrivals $corner] {
    lassign $entry pin cell late_value early_value
    if {[string match u_rx* $pin]} {
      set kind partitions
    } elseif {[string match RM_* $cell]} {
      set kind memories
    } else {
      set kind spine
    }
    if {$kind eq $group || ($group eq "registers" && $kind ne "memories")} {
      lappend late $late_value
      lappend early $early_value
    }
  }
  if {![llength $late]} {
    error "no $group clock pins at $corner"
  }
  return [list {*}[spread $late] {*}[spread $early]]
}

# Report the ranges and the skew over every register, memories aside as sign-off judges them
proc report_flat_clocks {tag label} {
  global report_dir
  set text ""
  foreach corner {slow fast} {
    foreach group {spine partitions memories registers} {
      lassign [flat_range $corner $group] mean least most early_mean early_least early_most
      append text [format "%s %s %-10s late %.3f to %.3f ns, mean %.3f, early %.3f to %.3f ns\n" \
        $label $corner $group $least $most $mean $early_least $early_most]
    }
    lassign [flat_range $corner registers] mean least most early_mean early_least early_most
    append text [format "%s %s skew over every register late %.3f ns, early %.3f ns, insertion %.3f ns\n" \
      $label $corner [expr {$most - $least}] [expr {$early_most - $early_least}] $most]
  }
  set handle [open $report_dir/${tag}_clock_balance.txt a]
  puts -nonewline $handle $text
  close $handle
  puts -nonewline $text
}

# Put buffers ahead of each spine tree entry, so that the middle of its registers' range meets
# the middle of the partitions' range at the slow corner. The flat figures give the target, and
# the top's own timing on the same wires measures each entry as buffers go in, offset by the
# difference between the two over the spine. New short nets carry no parasitics, which the
# rounding allows for.
proc balance_spine_entries {tag} {
  global report_dir
  lassign [flat_range slow partitions] mean least_partition most_partition
  set target [expr {($least_partition + $most_partition) / 2}]
  lassign [flat_range slow spine] flat_mean
  set top_late {}
  foreach pin [spine_clock_pins clk] {
    if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend top_late [get_property $pin arrival_max_rise]
    }
  }
  set offset [expr {$flat_mean - [lindex [spread $top_late] 0]}]
  set goal [expr {$target - $offset}]
  puts [format "partitions' registers centred at %.3f ns, spine flat minus own timing %.3f ns" $target $offset]

  set step 0.125
  set added 0
  set text ""
  for {set round 0} {$round < 4} {incr round} {
    set count_round 0
    dict for {entry values} [entry_ranges] {
      lassign $values least most
      set centre [expr {($least + $most) / 2}]
      set count [expr {int(($goal - $centre) / $step + 0.3)}]
      if {$round == 0} {
        append text [format "entry %-34s %.3f to %.3f ns, %d buffers\n" $entry \
          [expr {$least + $offset}] [expr {$most + $offset}] [expr {max(0, $count)}]]
      }
      set iterm [sta::sta_to_db_pin [get_pins $entry]]
      set box [$iterm getBBox]
      set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $entry] -location [list $x $y] \
          -buffer_name clk_balance_$added -net_name clk_balance_$added
        incr added
        incr count_round
      }
    }
    append text [format "round %d: %d buffers\n" $round $count_round]
    if {$count_round == 0} break
  }
  append text "$added balance buffers ahead of the spine's tree entries\n"
  set ends {}
  dict for {entry values} [entry_ranges] {
    lassign $values least most
    lappend ends [expr {$least + $offset}] [expr {$most + $offset}]
    append text [format "entry %-34s now %.3f to %.3f ns\n" $entry [expr {$least + $offset}] \
      [expr {$most + $offset}]]
  }
  append text [format "spine now %.3f to %.3f ns against partitions %.3f to %.3f ns, own timing\n" \
    [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends] $least_partition $most_partition]
  set handle [open $report_dir/${tag}_clock_balance.txt a]
  puts -nonewline $handle $text
  close $handle
  puts -nonewline $text
}

# Late arrival range of the spine's clk sinks by their entry into the tree, own timing
proc entry_ranges {} {
  set groups {}
  foreach pin [spine_clock_pins clk] {
    dict lappend groups [clock_entry [sta::sta_to_db_pin $pin]] [get_property $pin arrival_max_rise]
  }
  set ranges {}
  dict for {entry values} $groups {
    dict set ranges $entry [lrange [spread $values] 1 2]
  }
  return $ranges
}
