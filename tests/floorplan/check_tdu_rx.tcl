# Receive partition floorplan and scan check

source flow/lib/setup.tcl
source flow/lib/report.tcl

set database $::env(DATABASE)
open_stage RM_IHPSG13_2P_512x32_c2_bm_bist $database
set block [ord::get_db_block]
puts "checking $database"

# apply a damage case, to show that the checks catch it
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "applying $::env(DAMAGE)"
  source $::env(DAMAGE)
}

set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    incr failures
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [micron [$die dx]]
set die_height [micron [$die dy]]
set halo 10.0

# utilization of cells and macros over the core
# The floorplan is sized at 56%, and global placement adds a point or two of buffers.
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set utilization [expr {100.0 * [design_area] / $core_area}]
verdict utilization [expr {$utilization >= 55.5 && $utilization <= 60.0}] \
  [format "%.1f%% (55.5 to 60.0)" $utilization]

# banks by master, bank 0 first by name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
verdict macro_count [expr {[llength $banks] == 2}] "[llength $banks] banks"

# signal pin boxes of a macro in die coordinates
proc orient_point {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MX { return [list $x [expr {-$y}]] }
    MY { return [list [expr {-$x}] $y] }
  }
  error "orientation $orient is not handled"
}

proc orient_box {orient x0 y0 x1 y1} {
  lassign [orient_point $orient $x0 $y0] ax ay
  lassign [orient_point $orient $x1 $y1] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

proc signal_pin_boxes {inst} {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  lassign [orient_box $orient 0 0 [$master getWidth] [$master getHeight]] mx0 my0
  set dx [expr {[$box xMin] - $mx0}]
  set dy [expr {[$box yMin] - $my0}]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lassign [orient_box $orient [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        lappend boxes [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
      }
    }
  }
  return $boxes
}

# orientation, edge and pin side of each bank
if {[llength $banks] == 2} {
  lassign $banks bank0 bank1
  set box0 [$bank0 getBBox]
  set box1 [$bank1 getBBox]

  set south_pins 0
  set pins0 [signal_pin_boxes $bank0]
  foreach pin $pins0 {
    if {[lindex $pin 1] == [$box0 yMin]} { incr south_pins }
  }
  verdict bank0_orientation [expr {[$bank0 getOrient] eq "R0"}] [$bank0 getOrient]
  verdict bank0_north_edge [expr {[$box0 yMax] == [$core yMax]}] \
    [format "top at %.2f, core top %.2f" [micron [$box0 yMax]] [micron [$core yMax]]]
  verdict bank0_pins_south [expr {$south_pins == [llength $pins0]}] \
    "$south_pins of [llength $pins0] pins on its south edge"

  set east_pins 0
  set pins1 [signal_pin_boxes $bank1]
  foreach pin $pins1 {
    if {[lindex $pin 2] == [$box1 xMax]} { incr east_pins }
  }
  verdict bank1_orientation [expr {[$bank1 getOrient] eq "R90"}] [$bank1 getOrient]
  verdict bank1_west_edge [expr {[$box1 xMin] == [$core xMin]}] \
    [format "left at %.2f, core left %.2f" [micron [$box1 xMin]] [micron [$core xMin]]]
  verdict bank1_pins_east [expr {$east_pins == [llength $pins1]}] \
    "$east_pins of [llength $pins1] pins on its east edge"
}

# keep-outs: no row and no cell within the halo of a macro
set intruders 0
set rows 0
foreach bank $banks {
  set box [$bank getBBox]
  set x0 [expr {[$box xMin] - [ord::microns_to_dbu $halo]}]
  set y0 [expr {[$box yMin] - [ord::microns_to_dbu $halo]}]
  set x1 [expr {[$box xMax] + [ord::microns_to_dbu $halo]}]
  set y1 [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && $x0 < [$area xMax] && [$area yMin] < $y1 && $y0 < [$area yMax]} {
      incr rows
    }
  }
}
verdict macro_keepout [expr {$intruders == 0 && $rows == 0}] \
  "$intruders cells and $rows rows within $halo um of a bank"

# pin sides
proc port_edge {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set x0 [micron [$box xMin]]
  set y0 [micron [$box yMin]]
  set x1 [micron [$box xMax]]
  set y1 [micron [$box yMax]]
  if {$y0 <= 0.0} { return south }
  if {$x1 >= $die_width} { return east }
  if {$y1 >= $die_height} { return north }
  if {$x0 <= 0.0} { return west }
  return inside
}

proc port_center {bterm} {
  set box [$bterm getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(ring_in_|rst_n|test_mode|scan_)} $name]} {
    set edge east
  } else {
    set edge south
  }
  if {[port_edge $bterm] ne $edge} {
    lappend wrong "$name on [port_edge $bterm]"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [lrange $wrong 0 4] : "every port on its edge"}]

# ring and pilot pins near the inner corner, clk in the middle of the logic region
set corner_reach 350.0
set far {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [port_center $bterm] x y
  if {[regexp {^(ring_out_|pl_)} $name] && $x < $die_width - $corner_reach} {
    lappend far $name
  }
  if {[regexp {^ring_in_} $name] && $y > $corner_reach} {
    lappend far $name
  }
}
verdict inner_corner [expr {[llength $far] == 0}] \
  [expr {[llength $far] ? [lrange $far 0 4] : "ring and pilot pins within $corner_reach um"}]

if {[llength $banks] == 2} {
  set logic_left [micron [expr {[$box0 xMin] - [ord::microns_to_dbu $halo]}]]
  set middle [expr {($logic_left + [micron [$core xMax]]) / 2}]
  lassign [port_center [$block findBTerm clk]] clk_x clk_y
  verdict clk_pin [expr {abs($clk_x - $middle) <= 25.0}] \
    [format "at %.1f, logic region middle %.1f" $clk_x $middle]
}

# routing layers Metal1 to Metal5
set tech [ord::get_db_tech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
verdict routing_layer [expr {$max_level > 0 && $max_level <= $top_level}] \
  "top routing level $max_level, Metal5 is $top_level"
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? [lrange $high 0 4] : "every signal pin on Metal5 or below"}]

# Trace each chain from scan_in to scan_out, through buffers, to the next SCD pin.
proc next_stops {net} {
  set stops {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend stops [list register $inst]
      } elseif {[regexp {^sg13g2_buf_} $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return $stops
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?dfrbp} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}

set chained {}
set lengths {}
set problems {}
for {set chain 0} {$chain < 4} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set stops [next_stops [$bterm getNet]]
  set length 0
  set last ""
  set end ""
  while {1} {
    set flops [lsearch -all -inline -index 0 $stops register]
    set ports [lsearch -all -inline -index 0 $stops port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set last [lindex $flops 0 1]
      if {[dict exists $chained [$last getId]]} {
        lappend problems "chain $chain loops at [$last getName]"
        break
      }
      dict set chained [$last getId] $chain
      incr length
      set stops [next_stops [[$last findITerm Q] getNet]]
    } elseif {[llength $ports] == 1 && [llength $flops] == 0} {
      set end [lindex $ports 0 1]
      break
    } else {
      lappend problems "chain $chain forks or stops after $length registers"
      break
    }
  }
  lappend lengths $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at '$end'"
  }
  if {$last ne "" && [string match {*.stage1$*} [$last getName]]} {
    lappend problems "chain $chain ends on synchronizer stage [$last getName]"
  }
}
set unchained [expr {[llength $registers] - [dict size $chained]}]
verdict scan_chains [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [lrange $problems 0 3] : "4 chains from scan_in to scan_out"}]
verdict scan_cover [expr {$unchained == 0}] "$unchained of [llength $registers] registers outside a chain"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan_balance [expr {$spread <= 1}] "lengths $lengths"

# scan enable reaches every register
set enabled 0
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set seen {}
while {[llength $enable_nets]} {
  set enable_nets [lassign $enable_nets net]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE" && [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
      incr enabled
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend enable_nets [[$inst findITerm X] getNet]
    }
  }
}
verdict scan_enable [expr {$enabled == [llength $registers]}] "$enabled of [llength $registers] registers"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures checks"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
