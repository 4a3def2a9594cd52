# Top level floorplan

source flow/tdu/setup.tcl
source flow/tdu/units.tcl

read_top_views
read_verilog $build_dir/synth.v
link_design $design
read_constraints $sdc_files $report_dir/floorplan_sdc.log
set_parasitics
set block [ord::get_db_block]

# remove the buffers that ABC inserted
remove_buffers

# swap every register for its scan twin while no grid exists yet
scan_replace
report_scan_cells $report_dir/scan_replace.txt

# find the partitions and memories by master
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [master_name $inst]
  if {$master eq $partition} {
    dict set partitions [$inst getName] $inst
  } elseif {$master in $macros} {
    dict set memories $master $inst
  }
}
if {[dict size $partitions] != 4 || [dict size $memories] != 2} {
  error "expected four partitions and two memories, found [dict keys $partitions] [dict keys $memories]"
}
set rx_master [[dict get $partitions u_rx0] getMaster]
set rx_width [micron [$rx_master getWidth]]
set rx_height [micron [$rx_master getHeight]]

# spine cell area after scan, and the memories
set spine_cells 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set spine_cells [expr {$spine_cells + [inst_area $inst]}]
  }
}
set memory_area 0.0
dict for {master inst} $memories {
  set memory_area [expr {$memory_area + [inst_area $inst]}]
}

# Size the arms for the wires that run along them, because every partition pin and every wire
# between the spine's units lies in the arms. In an outline sized for cell area at 50%, the
# busiest cut of the east arm was crossed by 752 nets and global routing overflowed by 54,335
# (run tdu_route_2). Each of those nets needs a horizontal track on Metal3 or Metal5, and
# about half the tracks are left once the cells' own wiring and the grid are in. The arm is
# also at least tall enough for the spine's cells and memories at 50% density once repair,
# ties and the tree have added about a tenth to the cells. The horizontal arm is an odd
# number of rows, so that its middle, where the H-tree's Metal5 run lies, falls between two
# rails and clear of the grid's via stacks there. The vertical arm is wider by twice the
# partitions' excess of height over width, so that the die stays square, and is cut down to
# an even number of sites, so that the east partitions' pins stay on the tracks and the hub,
# midway between the clock pins, falls on a site.
set density 0.50
set growth 1.10
set row_height 3.78
set site_width 0.48
set needed [expr {($spine_cells * $growth + $memory_area) / $density}]
set crossing_nets 752
set free_tracks 0.50
set wire_height [expr {$crossing_nets * 0.42 / 2 / $free_tracks}]
set rows 20
while 1 {
  set arm_height [expr {$rows * $row_height}]
  set arm_width [expr {floor(($arm_height + 2 * ($rx_height - $rx_width)) / (2 * $site_width)) * 2 * $site_width}]
  set die [expr {2 * $rx_height + $arm_height}]
  set spine [expr {$die * ($arm_height + $arm_width) - $arm_height * $arm_width}]
  if {$spine >= $needed && $arm_height >= $wire_height && $rows % 2} break
  incr rows
}
puts [format "spine cells %.0f um2, memories %.0f um2, spine %.0f um2 needed" \
  $spine_cells $memory_area $needed]
puts [format "arms %.2f um (horizontal) and %.2f um (vertical), die %.2f um" \
  $arm_height $arm_width $die]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die $die] -core_area [list 0 0 $die $die]

# Lay the tracks on the cells' own grid, because the platform's pitches miss the pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# spine edges
set west_end $rx_width
set east_end [expr {$rx_width + $arm_width}]
set south_end $rx_height
set north_end [expr {$rx_height + $arm_height}]

# Place the partitions in the four corners, mirrored so that both pin edges of each face the
# cross. The ring then runs u_rx0, u_rx2, u_rx3, u_rx1 around the hub.
set corners [dict create \
  u_rx0 [list 0 $north_end R0] \
  u_rx1 [list $east_end $north_end MY] \
  u_rx2 [list 0 0 MX] \
  u_rx3 [list $east_end 0 R180]]
dict for {name place} $corners {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# Place the pilot memory in the west arm and the correlation memory in the east arm, both
# against the hub and the north side of the arm, with their pins facing south. The 256x48
# then lies under the ring's last hop, the output of u_rx1 at its inner corner.
# Both stand two rows below the north partitions. The 256x48 has a Metal4 ground strap right
# under the clock pin of u_rx1, so the clock leg needs that strip for its via stack and stub,
# and the signals into u_rx1 above the memory get a channel to reach their pins.
set memory_gap 3.84
set memory_drop [expr {2 * $row_height}]
set pilot [dict get $memories RM_IHPSG13_1P_256x16_c2_bm_bist]
set collect [dict get $memories RM_IHPSG13_1P_256x48_c2_bm_bist]
set pilot_width [micron [[$pilot getMaster] getWidth]]
set memory_height [micron [[$pilot getMaster] getHeight]]
set memory_y [expr {floor(($north_end - $memory_drop - $memory_height) / 0.42) * 0.42}]
set pilot_x [expr {floor(($west_end - $memory_gap - $pilot_width) / 0.48) * 0.48}]
set collect_x [expr {ceil(($east_end + $memory_gap) / 0.48) * 0.48}]
place_macro -macro_name [$pilot getName] -location [list $pilot_x $memory_y] -orientation R0
place_macro -macro_name [$collect getName] -location [list $collect_x $memory_y] -orientation R0
foreach inst [list $pilot $collect] {
  $inst setPlacementStatus FIRM
}

# cut the rows under the partitions and memories
cut_rows -halo_width_x $memory_gap -halo_width_y $row_height

# units and the region that holds each
# tdu_peak, the largest unit, stays free in the west arm, the hub, the north arm and the east
# arm below the collector, which no fence covers, together with tdu_pilot, tdu_seq and the
# reset synchronizer, so that every arm carries cells over its whole length. Its delay
# registers go south with tdu_solve and tdu_regs, which read all 256 bits of them, so that
# only the narrow write port crosses the hub.
set units {u_ingress u_egress u_pilot u_collect u_peak u_solve u_regs u_seq u_reset_sync}
set patterns {tau_matrix* delay}
set owner [assign_units $units [unit_nets rtl/tdu.sv] $patterns]

# Size the end regions for their registers at the target density, and the collector's region
# for its cells at 40% in a strip under its memory, as wide as the memory and its halo. At 72%
# there the legalizer gave up on its cells (DPL-0017, run tdu_place_4). The rest of the arm
# under the strip stays free for tdu_peak, which reads the memory.
set areas [unit_areas $owner]
set collect_width [micron [[$collect getMaster] getWidth]]
set collect_end [expr {$collect_x + $collect_width + $memory_gap}]
set collect_rows [expr {int(ceil([dict get $areas u_collect] * $growth / 0.40 / ($collect_end - $east_end) / $row_height))}]
set collect_bottom [expr {$north_end - $memory_drop - ceil($memory_height / $row_height) * $row_height - ($collect_rows + 1) * $row_height}]
set ingress_length [expr {max(40.0, ceil([dict get $areas u_ingress] * $growth / ($density * $arm_height) / $site_width) * $site_width)}]
set egress_length [expr {max(40.0, ceil([dict get $areas u_egress] * $growth / ($density * $arm_height) / $site_width) * $site_width)}]
set regions [dict create \
  ingress [list {u_ingress} [list [list 0 $south_end $ingress_length $north_end]]] \
  south   [list {u_regs u_solve delay} [list [list $west_end 0 $east_end $south_end]]] \
  collect [list {u_collect} [list [list $east_end $collect_bottom $collect_end $north_end]]] \
  egress  [list {u_egress} [list [list [expr {$die - $egress_length}] $south_end $die $north_end]]]]

# Make each region a fence and put its units' cells in it.
set members {}
dict for {region entry} $regions {
  lassign $entry region_units boxes
  set fence [odb::dbRegion_create $block $region]
  $fence setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $fence [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }
  set group [odb::dbGroup_create $fence $region]
  foreach unit $region_units {
    dict set members $unit $group
  }
}
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![dict exists $owner $name]} continue
  set unit [dict get $owner $name]
  if {![dict exists $members $unit]} continue
  [dict get $members $unit] addInst $inst
  dict incr counts [[dict get $members $unit] getName]
}

# report the regions
set text [format "die %.2f x %.2f um\n" $die $die]
append text [format "arm horizontal %.2f um, vertical %.2f um\n" $arm_height $arm_width]
append text [format "partition %.2f x %.2f um\n" $rx_width $rx_height]
dict for {name place} $corners {
  append text [format "partition %s %s at %.2f %.2f\n" $name [lindex $place 2] {*}[lrange $place 0 1]]
}
dict for {unit area} $areas {
  append text [format "unit %-14s %9.0f um2\n" $unit $area]
}
dict for {region count} $counts {
  append text [format "region %-8s %6d cells\n" $region $count]
}
write_report $report_dir/spine.txt $text
puts -nonewline $text

# Pin rows, one pin name a step. The south pins are as wide as a Metal2 wire, because with
# 0.3 um pins the router's Via2 pad just above each pin's end left a 0.115 um notch against
# the pin, 25 spacing markers in run tdu_route_4.
proc place_pin_row {names edge start step layer} {
  global die
  set position $start
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer -location [list 0 $position] \
          -pin_size {1.0 0.3} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list $die $position] \
          -pin_size {1.0 0.3} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer $layer -location [list $position 0] \
          -pin_size {0.2 1.0} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
  return $position
}

# stream k of a bus of 12-bit streams
proc stream_pins {ports stream} {
  set names {}
  foreach port $ports {
    if {[string match *valid $port]} {
      lappend names "$port\[$stream\]"
      continue
    }
    for {set bit [expr {12 * $stream}]} {$bit < 12 * $stream + 12} {incr bit} {
      lappend names "$port\[$bit\]"
    }
  }
  return $names
}

# Samples in on the west edge and out on the east edge, within the horizontal arm, north
# partitions' streams to the north.
set side_step 1.26
set arm_middle [expr {($south_end + $north_end) / 2}]
set inputs {}
foreach stream {2 3 1 0} {
  lappend inputs {*}[stream_pins {rx_valid rx_i rx_q} $stream]
}
set outputs {}
foreach stream {3 2 0 1} {
  lappend outputs {*}[stream_pins {eq_valid eq_i eq_q} $stream]
}
set start [expr {round(($arm_middle - [llength $inputs] * $side_step / 2) / 0.42) * 0.42}]
place_pin_row $inputs west $start $side_step Metal3
place_pin_row $outputs east $start $side_step Metal3

# The south edge carries clk in the middle of the vertical arm, the register port and reset
# pins beside it, and test pins at both ends.
set south_step 1.44
set clk_x [expr {round(($west_end + $east_end) / 2 / 0.48) * 0.48}]
set west_group [pin_names {scan_in[*] test_mode scan_en reg_req reg_we reg_addr[*] reg_wdata[*]}]
set east_group [pin_names {rst_n pilot_strobe reg_clk reg_rst_n reg_ack reg_rdata[*] scan_out[*]}]
place_pin -pin_name clk -layer Metal4 -location [list $clk_x 0] -pin_size {0.6 2.0} \
  -force_to_die_boundary
place_pin_row $west_group south [expr {$clk_x - 4.8 - [llength $west_group] * $south_step}] \
  $south_step Metal2
place_pin_row $east_group south [expr {$clk_x + 4.8 + $south_step}] $south_step Metal2

report_floorplan $report_dir/floorplan.txt
write_stage $build_dir/floorplan.odb
