# Stage reports and checks

proc micron {value} {
  return [ord::dbu_to_microns $value]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

# Area of every cell and macro in the block
proc design_area {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set total [expr {$total + [inst_area $inst]}]
  }
  return $total
}

proc write_report {path text} {
  set handle [open $path w]
  puts $handle $text
  close $handle
  puts "wrote $path"
}

# Count registers by master and stop on one without a scan twin
proc report_scan_cells {path} {
  set counts {}
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?dfrbp} $master]} continue
    dict incr counts $master
    if {![string match sg13g2_sdf* $master]} {
      lappend plain [$inst getName]
    }
  }
  set text ""
  dict for {master count} $counts {
    append text [format "%-20s %6d\n" $master $count]
  }
  write_report $path $text
  if {[llength $plain]} {
    error "[llength $plain] registers kept a plain flop, first [lindex $plain 0]"
  }
}

proc report_floorplan {path} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  set text [format "die     %.2f x %.2f um\n" [micron [$die dx]] [micron [$die dy]]]
  append text [format "core    %.2f %.2f %.2f %.2f um\n" [micron [$core xMin]] [micron [$core yMin]] \
    [micron [$core xMax]] [micron [$core yMax]]]
  append text [format "utilization %.1f%%\n" [expr {100.0 * [design_area] / $core_area}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    append text [format "macro   %s %s %.2f %.2f %.2f %.2f\n" [$inst getName] [$inst getOrient] \
      [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
  }
  write_report $path $text
}

# Slack and worst paths at the slow corner
proc report_stage_timing {dir stage} {
  set wns [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set text [format "stage %s corner slow\nwns %.3f ns\ntns %.3f ns\n" $stage $wns $tns]
  write_report $dir/${stage}_slack.txt $text
  puts -nonewline $text
  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $dir/${stage}_setup.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_drv.txt
  tee -quiet -file $dir/${stage}_area.txt report_design_area
}

# Stop on an unconstrained endpoint, an illegal macro or a supply pin off the grid
proc check_stage {dir {placed 1}} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks > $dir/check_setup.txt
  set handle [open $dir/check_setup.txt]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    error "check_setup found problems, see $dir/check_setup.txt"
  }
  puts "check_setup clean"

  check_macros
  check_supplies $placed
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
          && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  puts "[llength $placed] macros legal"
}

# Before legal placement only the grid and the fixed macros can be judged.
proc check_supplies {placed} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {$placed} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supplies connected"
}

# Register latency at each corner, and each macro clock pin against the registers' mean
proc report_clock_tree {dir stage {clock clk}} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set times {}
  dict for {pin corners} $registers {
    dict for {corner time} $corners {
      dict lappend times $corner [expr {$time * 1e9}]
    }
  }
  set means {}
  set text "stage $stage clock $clock\n"
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $corner $mean
    append text [format "%-5s registers %d latency %.3f to %.3f mean %.3f ns spread %.3f ns\n" \
      $corner [llength $values] $low $high $mean [expr {$high - $low}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match *CLK $name]} continue
      set pin [get_pins [$inst getName]/$name]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrivals $clock]} continue
      dict for {corner time} [dict get $arrivals $clock] {
        set latency [expr {$time * 1e9}]
        append text [format "%-5s macro %s/%s latency %.3f ns, %+.3f ns from the mean\n" $corner \
          [$inst getName] $name $latency [expr {$latency - [dict get $means $corner]}]]
      }
    }
  }
  write_report $dir/${stage}_clock.txt $text
  puts -nonewline $text
  report_clock_skew > $dir/${stage}_skew.txt
}

# Worst hold slack at each corner
proc report_hold {dir stage} {
  set text ""
  foreach corner {slow fast} {
    append text [format "hold %s wns %.3f ns tns %.3f ns\n" $corner \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  write_report $dir/${stage}_hold.txt $text
  puts -nonewline $text
  report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap} -digits 3 > $dir/${stage}_hold_paths.txt
}

# Share of hold buffers in the standard-cell area
proc report_hold_buffers {path} {
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    set area [inst_area $inst]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set text [format "hold buffers %d, %.0f um2 of %.0f um2 cell area, %.2f%%" $count $hold_area \
    $cell_area [expr {100.0 * $hold_area / $cell_area}]]
  write_report $path $text
  puts $text
}
