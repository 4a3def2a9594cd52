# Top level power grid

source flow/tdu/setup.tcl

open_top_stage $build_dir/floorplan.odb
set block [ord::get_db_block]

# supply nets, the SRAM array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Lay the die's straps on TopMetal2, 10 um wide with 20 um between a VDD and a VSS strap. That
# keeps them three times the kit's 5 um apart where lines wider than 5 um run side by side,
# and within its TopMetal2 density window (33%).
define_pdn_grid -name core -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 10.0

# Keep the spine's TopMetal1 stripes clear of the clock trunk above the clk pin and of the
# tree's legs above and below the partitions' clock pins. VDD and VSS stripes alternate every
# 37.8 um, so the offset is chosen where the stripes lie farthest from all of those lines.
set stripe_step 37.8
set stripe_width 2.2
set clock_lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "clk"} {
    set box [$bterm getBBox]
    lappend clock_lines [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  set box [[$inst findITerm clk] getBBox]
  lappend clock_lines [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set best_offset 0.0
set best_clearance -1.0
for {set step 0} {$step < 378} {incr step} {
  set offset [expr {$step * 0.1}]
  set clearance $stripe_step
  foreach line $clock_lines {
    set apart [expr {fmod($line - $offset + 100 * $stripe_step, $stripe_step)}]
    set clearance [expr {min($clearance, $apart, $stripe_step - $apart)}]
  }
  if {$clearance > $best_clearance} {
    set best_offset $offset
    set best_clearance $clearance
  }
}
puts [format "clock lines %s, TopMetal1 stripes at %.1f um, %.2f um from the nearest" \
  [lsort -real -unique $clock_lines] $best_offset $best_clearance]
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch [expr {2 * $stripe_step}] \
  -offset $best_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each partition's TopMetal1 supply pins from the straps above.
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq $partition} {
    lappend partitions [$inst getName]
  } else {
    lappend memories [$inst getName]
  }
}
define_pdn_grid -name partitions -macro -instances $partitions -voltage_domains Core
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# The memories' Metal4 supply pins run upright, so Metal5 stripes cross them and meet the
# TopMetal1 stripes above. A stripe lies every 12.6 um, and the offset (from the memory's lower
# edge to the first stripe's centre) puts the arm's middle, where the H-tree's Metal5 run
# crosses both memories, halfway between two stripes.
set arm_middle [expr {([micron [[[$block findInst u_rx2] getBBox] yMax]] + [micron [[[$block findInst u_rx0] getBBox] yMin]]) / 2}]
set memory_y [micron [[[$block findInst [lindex $memories 0]] getBBox] yMin]]
set memory_offset [expr {fmod($arm_middle - $memory_y - 6.3 + 126.0, 12.6)}]
if {$memory_offset < 3.0} {
  set memory_offset [expr {$memory_offset + 12.6}]
}
puts [format "memory stripes from %.2f um above the memories, arm middle at %.2f um" $memory_offset $arm_middle]
define_pdn_grid -name memories -macro -instances $memories -halo 2.0 -voltage_domains Core
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 25.2 -offset $memory_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# measure the stripes as built against the clock lines
set nearest 1e9
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box getDX] > [$box getDY]} continue
      set middle [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
      foreach line $clock_lines {
        set nearest [expr {min($nearest, abs($middle - $line))}]
      }
    }
  }
}
puts [format "TopMetal1 stripes %.2f um from the nearest clock line" $nearest]

check_supplies 0
write_stage $build_dir/pdn.odb
