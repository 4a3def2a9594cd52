# Nets across the arms

source flow/tdu/setup.tcl
source flow/tdu/units.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set step [expr {[info exists ::env(CUT_STEP)] ? $::env(CUT_STEP) : 2.0}]
open_top_stage $build_dir/$stage.odb
set block [ord::get_db_block]
puts "cut count: read $build_dir/$stage.odb"

# spine outline
set west_end [micron [[[$block findInst u_rx0] getBBox] xMax]]
set east_end [micron [[[$block findInst u_rx1] getBBox] xMin]]
set south_end [micron [[[$block findInst u_rx2] getBBox] yMax]]
set north_end [micron [[[$block findInst u_rx0] getBBox] yMin]]
set die [micron [[$block getDieArea] xMax]]
set die_height [micron [[$block getDieArea] yMax]]
puts [format "cut count: arms x %.2f to %.2f um, y %.2f to %.2f um, die %.2f um" \
  $west_end $east_end $south_end $north_end $die]

# units as the floorplan assigns them
set units {u_ingress u_egress u_pilot u_collect u_peak u_solve u_regs u_seq u_reset_sync}
set patterns {tau_matrix* delay}
set owner [assign_units $units [unit_nets rtl/tdu.sv] $patterns]
puts "cut count: [dict size $owner] cells have a unit"

# Join each net to the nets beyond its buffers, so that a buffered wire takes the class of
# its ends.
array set parent {}
proc root {net} {
  global parent
  while {$parent($net) ne $net} {
    set parent($net) $parent($parent($net))
    set net $parent($net)
  }
  return $net
}
proc is_buffer {master} {
  return [regexp {^sg13g2_(buf_|dlygate|dlyb)} $master]
}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set parent([$net getName]) [$net getName]
  lappend nets $net
}
set joined 0
foreach inst [$block getInsts] {
  if {![is_buffer [master_name $inst]]} continue
  set ends {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend ends [root [$net getName]]
      }
    }
  }
  if {[llength $ends] == 2 && [lindex $ends 0] ne [lindex $ends 1]} {
    set parent([lindex $ends 0]) [lindex $ends 1]
    incr joined
  }
}
puts "cut count: [llength $nets] nets, $joined joined through buffers"

# collect the ends of every group, buffers aside
proc partition_class {pin} {
  switch -glob $pin {
    rx_* - eq_* {return samples}
    ring_* {return ring}
    pl_* {return pilot}
    ip_* {return settings}
    scan_* - test_mode {return scan}
    rst_n {return reset}
    clk {return clock}
  }
  return other
}
proc port_class {port} {
  switch -glob $port {
    clk - reg_clk {return clock}
    rx_* - eq_* {return samples}
    scan_* - test_mode {return scan}
    rst_n - reg_rst_n - pilot_strobe {return reset}
    reg_* {return register}
  }
  return other
}
array set group_ends {}
foreach net $nets {
  set group [root [$net getName]]
  foreach bterm [$net getBTerms] {
    lappend group_ends($group) [list port [port_class [$bterm getName]]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [master_name $inst]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $master]} continue
    if {$master eq $partition} {
      lappend group_ends($group) [list partition [partition_class $pin]]
    } elseif {$master in $macros} {
      lappend group_ends($group) [list memory [expr {$pin eq "A_CLK" ? "clock" : "bus"}]]
    } else {
      set name [$inst getName]
      set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "spine"}]
      lappend group_ends($group) [list cell $unit $pin [$iterm isOutputSignal] $master]
    }
  }
}

# Class of a group by its ends: clock, then partition pins, ports, memories, then the cells.
proc group_class {ends} {
  set cells {}
  set partition_classes {}
  set port_classes {}
  set memory 0
  set clock 0
  set scan_only 1
  set reset_only 1
  set tie 0
  foreach end $ends {
    lassign $end kind what pin output master
    switch $kind {
      port { lappend port_classes $what }
      partition { lappend partition_classes $what }
      memory { if {$what eq "clock"} {set clock 1} else {set memory 1} }
      cell {
        if {$pin in {CLK GCLK}} {
          set clock 1
        }
        if {[string match sg13g2_tie* $master]} {
          set tie 1
        }
        if {!$output} {
          if {$pin ni {SCD SCE}} {set scan_only 0}
          if {$pin ne "RESET_B"} {set reset_only 0}
        }
        lappend cells $what
      }
    }
  }
  if {$clock || "clock" in $partition_classes || "clock" in $port_classes} {return clock}
  foreach class {samples ring pilot settings scan reset} {
    if {$class in $partition_classes} {return $class}
  }
  foreach class {samples scan reset register} {
    if {$class in $port_classes} {return $class}
  }
  if {$memory} {return memory}
  if {$tie} {return ties}
  if {$scan_only && [llength $cells] > 1} {return scan}
  if {$reset_only && [llength $cells] > 1} {return reset}
  set distinct [lsort -unique $cells]
  if {"u_regs" in $distinct && [llength $distinct] > 1} {return register}
  if {[llength $distinct] == 1} {return "own [lindex $distinct 0]"}
  return "between [join [lsort [lsearch -all -inline -not $distinct spine]] /]"
}
array set class {}
foreach group [array names group_ends] {
  set class($group) [group_class $group_ends($group)]
}
puts "cut count: [array size class] groups classified"

# pin extent of every net
set extents {}
foreach net $nets {
  set xs {}
  set ys {}
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set group [root [$net getName]]
  set name_class [expr {[info exists class($group)] ? $class($group) : "unconnected"}]
  lappend extents [list [micron [lindex $xs 0]] [micron [lindex $xs end]] \
    [micron [lindex $ys 0]] [micron [lindex $ys end]] $name_class [$net getName]]
}
puts "cut count: [llength $extents] nets with two or more pins"

# Count every cut of an arm by class. A cut at c is crossed by a net whose pins lie on both
# sides of it, since no top wire may pass over a partition.
set arms [dict create \
  west  [list x 0.0 $west_end] \
  east  [list x $east_end $die] \
  south [list y 0.0 $south_end] \
  north [list y $north_end $die_height]]
set counts {}
dict for {arm entry} $arms {
  lassign $entry axis start end
  set first [expr {int(ceil($start / $step)) + 1}]
  set last [expr {int(floor($end / $step)) - 1}]
  array unset totals
  array set totals {}
  for {set k $first} {$k <= $last} {incr k} {
    set totals($k) 0
  }
  foreach extent $extents {
    lassign $extent x0 x1 y0 y1 net_class
    if {$axis eq "x"} {
      set low $x0
      set high $x1
    } else {
      set low $y0
      set high $y1
    }
    set k0 [expr {max($first, int(floor($low / $step)) + 1)}]
    set k1 [expr {min($last, int(ceil($high / $step)) - 1)}]
    for {set k $k0} {$k <= $k1} {incr k} {
      incr totals($k)
    }
  }
  dict set counts $arm [array get totals]
  puts "cut count: $arm arm, [expr {$last - $first + 1}] cuts every $step um"
}

# Blocked width of a cut: memories and their halo on Metal1 to Metal4
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[master_name $inst] in $macros} {
    set box [$inst getBBox]
    lappend memory_boxes [list [$inst getName] [micron [$box xMin]] [micron [$box yMin]] \
      [micron [$box xMax]] [micron [$box yMax]]]
  }
}
proc blocked {axis c} {
  global memory_boxes
  set width 0.0
  foreach box $memory_boxes {
    lassign $box name x0 y0 x1 y1
    if {$axis eq "x" && $c > $x0 && $c < $x1} {
      set width [expr {$width + $y1 - $y0}]
    } elseif {$axis eq "y" && $c > $y0 && $c < $y1} {
      set width [expr {$width + $x1 - $x0}]
    }
  }
  return $width
}

# busiest cuts of each arm, at least 60 um apart
set busiest {}
set text [format "stage %s, cuts every %.1f um\n" $stage $step]
dict for {arm entry} $arms {
  lassign $entry axis start end
  set ranked [lsort -stride 2 -index 1 -integer -decreasing [dict get $counts $arm]]
  set picked {}
  foreach {k total} $ranked {
    set c [expr {$k * $step}]
    set near 0
    foreach other $picked {
      if {abs([lindex $other 0] - $c) < 60.0} {
        set near 1
      }
    }
    if {!$near} {
      lappend picked [list $c $total]
    }
    if {[llength $picked] == 3} break
  }
  foreach cut $picked {
    lassign $cut c total
    lappend busiest [list $arm $axis $c $total]
    append text [format "arm %-5s cut %s = %8.2f um, %4d nets, %6.2f um blocked by memories\n" \
      $arm $axis $c $total [blocked $axis $c]]
  }
}

# classes across the busiest cuts
set table {}
set cut_names {}
foreach cut $busiest {
  lassign $cut arm axis c total
  set name [format "%s %s=%.0f" $arm $axis $c]
  lappend cut_names $name
  foreach extent $extents {
    lassign $extent x0 x1 y0 y1 net_class
    set low [expr {$axis eq "x" ? $x0 : $y0}]
    set high [expr {$axis eq "x" ? $x1 : $y1}]
    if {$low < $c && $high > $c} {
      dict incr table [list $net_class $name]
      dict incr table [list all $name]
    }
  }
  puts "cut count: classified the $name cut"
}
set order {samples ring pilot settings register memory scan clock reset ties}
foreach key [lsort -unique [lmap key [dict keys $table] {lindex $key 0}]] {
  set net_class $key
  if {$net_class ni $order && $net_class ne "all"} {
    lappend order $net_class
  }
}
lappend order all
append text "\n"
append text [format "%-28s" class]
foreach name $cut_names {
  append text [format " %13s" $name]
}
append text "\n"
foreach net_class $order {
  if {[llength [lsearch -all -index 0 -exact [dict keys $table] $net_class]] == 0} continue
  append text [format "%-28s" $net_class]
  foreach name $cut_names {
    set key [list $net_class $name]
    set value [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
    append text [format " %13d" $value]
  }
  append text "\n"
}

# profile of each arm, for a plot
append text "\nprofile\n"
dict for {arm entry} $arms {
  lassign $entry axis start end
  set profile [lsort -stride 2 -index 0 -integer [dict get $counts $arm]]
  set line "$arm"
  foreach {k total} $profile {
    if {$k % int(20.0 / $step) == 0} {
      append line [format " %.0f:%d" [expr {$k * $step}] $total]
    }
  }
  append text "$line\n"
}
write_report $report_dir/cut_count_$stage.txt $text
puts -nonewline $text
