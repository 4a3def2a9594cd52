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
