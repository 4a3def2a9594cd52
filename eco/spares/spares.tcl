# Spare-cell islands in the top

source flow/tdu/setup.tcl
source flow/lib/eco_route.tcl

open_top_stage $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# island plan (doc/plan.rst, spare cells)
set island_count 20
set island_cells {
  sdfrbpq_1 sg13g2_sdfrbpq_1  sdfrbpq_2 sg13g2_sdfrbpq_1
  inv_1 sg13g2_inv_1  inv_2 sg13g2_inv_1
  nand_1 sg13g2_nand2_1  nand_2 sg13g2_nand2_1
  nor_1 sg13g2_nor2_1  nor_2 sg13g2_nor2_1
  aoi_1 sg13g2_a21oi_1  oai_1 sg13g2_o21ai_1
  mux_1 sg13g2_mux2_1  mux_2 sg13g2_mux2_1
  buf_1 sg13g2_buf_2  buf_2 sg13g2_buf_2
}
set tie_count 5
set tie_fanout 7
set reach_limit 400.0

# Hold every start cell where it is. Fill comes out, and is placed again at the end.
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend start_cells $inst
  }
}
remove_fillers
puts "start cells [llength $start_cells]"

# Route the tie nets below Metal5, so that a later fix that cuts them changes no upper mask
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
global_route -start_incremental

# Take the top's registers as the points that islands serve
set registers {}
foreach inst $start_cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} continue
  set box [$inst getBBox]
  lappend registers [$inst getName] [$box xMin] [$box yMin]
}
puts "registers [expr {[llength $registers] / 3}]"

proc distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Seed the centres by farthest point from the register nearest the die's centre, so that the
# plan is the same on every run, then move each to the mean of its registers a few times
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set best {}
foreach {name x y} $registers {
  set d [distance $x $y $middle_x $middle_y]
  if {$best eq "" || $d < [lindex $best 0]} {
    set best [list $d $x $y]
  }
}
set centres [list [lrange $best 1 2]]
while {[llength $centres] < $island_count} {
  set best {}
  foreach {name x y} $registers {
    set nearest {}
    foreach centre $centres {
      set d [distance $x $y {*}$centre]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$best eq "" || $nearest > [lindex $best 0]} {
      set best [list $nearest $x $y]
    }
  }
  lappend centres [lrange $best 1 2]
}

proc nearest_centre {x y centres} {
  set best 0
  set best_distance {}
  set index 0
  foreach centre $centres {
    set d [distance $x $y {*}$centre]
    if {$best_distance eq "" || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return [list $best $best_distance]
}

for {set pass 0} {$pass < 10} {incr pass} {
  set sums [lrepeat $island_count {0 0 0}]
  foreach {name x y} $registers {
    set index [lindex [nearest_centre $x $y $centres] 0]
    lassign [lindex $sums $index] sx sy count
    lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  }
  set moved {}
  foreach sum $sums centre $centres {
    lassign $sum sx sy count
    if {$count == 0} {
      lappend moved $centre
    } else {
      lappend moved [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
  set centres $moved
}

# Stand each island on the register nearest its centre, so that none falls in a gap between
# units where the mean may lie
set sites {}
foreach centre $centres {
  set best {}
  foreach {name x y} $registers {
    set d [distance $x $y {*}$centre]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $x $y $name]
    }
  }
  lappend sites [lrange $best 1 3]
}

# Create the islands at their registers; the legalizer moves them into free sites nearby
set new_cells {}
set island 0
foreach site $sites {
  lassign $site x y register
  foreach {suffix master_name} $island_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${island}_$suffix]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
  }
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${island}_tielo_$tie]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
  }
  incr island
}
puts "added [llength $new_cells] cells in $island_count islands"

# Keep the new cells from under the Metal2 of existing routes near the islands, so that the
# tie nets reach their pins without moving other nets. Placement blockages stand in for the
# shapes while the legalizer runs.
set window [expr {300 * [$block getDefUnits]}]
set shapes {}
set handle [open $::env(METAL2_SHAPES)]
while {[gets $handle line] >= 0} {
  lassign $line x0 y0 x1 y1
  foreach site $sites {
    lassign $site x y
    if {abs($x0 - $x) < $window && abs($y0 - $y) < $window} {
      lappend shapes [list $x0 $y0 $x1 $y1]
      break
    }
  }
}
close $handle
set blockages {}
foreach shape $shapes {
  lappend blockages [odb::dbBlockage_create $block {*}$shape]
}
puts "metal2 shapes near the islands [llength $shapes]"

# Legalize the new cells only
foreach inst $start_cells {
  dict set start_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {300 200}
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# Count the new cells that still stand under existing Metal2
set covered 0
foreach inst $new_cells {
  set box [$inst getBBox]
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      incr covered
      break
    }
  }
}
puts "new cells under existing Metal2 $covered"

# Tie every spare input low through the island's own tie cells, a few inputs on each
set new_nets {}
for {set island 0} {$island < $island_count} {incr island} {
  set inputs {}
  foreach {suffix master_name} $island_cells {
    foreach pin [[$block findInst spare_${island}_$suffix] getITerms] {
      if {[$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"} {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        lappend inputs $pin
      }
    }
  }
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set net [odb::dbNet_create $block spare_${island}_zero_$tie]
    $net setSigType SIGNAL
    lappend new_nets $net
    [[$block findInst spare_${island}_tielo_$tie] findITerm L_LO] connect $net
  }
  set index 0
  foreach pin $inputs {
    set tie [expr {$index / $tie_fanout}]
    if {$tie >= $tie_count} {
      error "island $island has more than [expr {$tie_count * $tie_fanout}] spare inputs"
    }
    $pin connect [$block findNet spare_${island}_zero_$tie]
    incr index
  }
}
puts "tie nets [llength $new_nets]"

# Report each island's place and reach
set handle [open $report_dir/spares.txt w]
puts $handle "island x_um y_um cells register"
set island 0
foreach site $sites {
  set box [[$block findInst spare_${island}_sdfrbpq_1] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  puts $handle [format "%d %.2f %.2f %d %s" $island [micron $x] [micron $y] \
    [expr {[llength $island_cells] / 2 + $tie_count}] [lindex $site 2]]
  lappend placed [list $x $y]
  incr island
}
set reach 0
foreach {name x y} $registers {
  set d [lindex [nearest_centre $x $y $placed] 1]
  if {$d > $reach} {
    set reach $d
    set farthest $name
  }
}
puts $handle [format "reach %.1f um (Manhattan, from %s)" [micron $reach] $farthest]
foreach inst $new_cells {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  puts $handle [format "%s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [micron $x] [micron $y] [$inst getOrient]]
}
close $handle
puts [format "reach %.1f um from %s" [micron $reach] $farthest]
if {[micron $reach] > $reach_limit} {
  error "an island lies more than $reach_limit um from a register"
}

# Check that the legalizer kept every start cell
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] lost its place"
  }
}
check_placement -verbose

# Route the tie nets
set handle [open $report_dir/rerouted_nets.txt w]
foreach net $new_nets {
  puts $handle [$net getName]
}
close $handle
puts "nets to route [llength $new_nets]"
global_connect
global_route -end_incremental -allow_congestion
hold_upper_nets $new_nets
detailed_route -output_drc $report_dir/spares_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "antenna violations [check_antennas -report_file $report_dir/spares_antennas.txt]"
puts "router violations [detailed_route_num_drvs]"
write_stage $build_dir/routed.odb
