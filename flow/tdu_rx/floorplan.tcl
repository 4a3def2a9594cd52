# Receive partition floorplan

source flow/tdu_rx/setup.tcl

read_views $macros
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

# size the core for 56% of cells and macros
# The rows sit on multiples of their own height from the die origin, so the margins are a
# whole number of sites across and of rows up.
set utilization 0.56
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set area [design_area]
set side [expr {sqrt($area / $utilization)}]
set core_width [expr {round($side / $site_width) * $site_width}]
set core_height [expr {round($side / $row_height) * $row_height}]

# keep the core of an earlier layout when one is given (CORE_SIZE, width and height in um)
if {[info exists ::env(CORE_SIZE)]} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells and macros %.0f um2, core %.2f x %.2f um" $area $core_width $core_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay the tracks on the cells' own grid, because the platform's pitches miss the pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# find the two banks by master, bank 0 first by name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
if {[llength $banks] != 2} {
  error "expected two buffer banks, found [llength $banks]"
}
lassign $banks bank0 bank1

# Place bank 0 along the north edge with its pins facing south, and bank 1 rotated along the
# west edge with its pins facing east. Both stay clear of the north-west corner by a channel,
# so every pin of both rows faces the logic region.
set core_left $margin_x
set core_top [expr {$margin_y + $core_height}]
set master [[$block findInst $bank0] getMaster]
set macro_long [ord::dbu_to_microns [$master getWidth]]
set macro_short [ord::dbu_to_microns [$master getHeight]]
set channel 20.16
set halo 10.08
set bank0_x [expr {$core_left + $macro_short + $channel}]
set bank0_y [expr {$core_top - $macro_short}]
set bank1_x $core_left
set bank1_y [expr {$core_top - $macro_short - $channel - $macro_long}]
place_macro -macro_name $bank0 -location [list $bank0_x $bank0_y] -orientation R0
place_macro -macro_name $bank1 -location [list $bank1_x $bank1_y] -orientation R90
foreach name $banks {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.2f %.2f %.2f %.2f" $name [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# cut the rows under the macros and their halos, and keep the placer out of the halos
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach name $banks {
  set box [[$block findInst $name] getBBox]
  set keepout [ord::microns_to_dbu $halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
}

# signal pins
# The south edge runs west to east: samples, interpolator settings, clk in the middle of the
# logic region, then the pilot chips and the ring output toward the inner corner. The east
# edge runs south to north: the ring input from the inner corner, then reset and scan.
set logic_left [expr {$bank0_x - $halo}]
set logic_right [expr {$margin_x + $core_width}]
set logic_middle [expr {($logic_left + $logic_right) / 2}]
set south_step 4.8
set east_step 5.04

proc place_pin_row {names edge start step layer} {
  global die_width
  set position $start
  foreach name $names {
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer -location [list $position 0] \
        -pin_size {0.3 1.0} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $die_width $position] \
        -pin_size {1.0 0.3} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
  return $position
}

set west_group [pin_names {rx_valid rx_i[*] rx_q[*] eq_valid eq_i[*] eq_q[*] ip_load ip_offset[*] ip_phase[*]}]
set east_group [pin_names {pl_start pl_valid pl_chip[*] ring_out_valid ring_out_last ring_out_data[*]}]
set west_start [expr {$logic_middle - 20 - [llength $west_group] * $south_step}]
place_pin_row $west_group south $west_start $south_step Metal2
place_pin -pin_name clk -layer Metal4 -location [list $logic_middle 0] -pin_size {0.6 2.0} \
  -force_to_die_boundary
set east_start [expr {$logic_right - 40 - [llength $east_group] * $south_step}]
place_pin_row $east_group south $east_start $south_step Metal2

set ring_group [pin_names {ring_in_valid ring_in_last ring_in_data[*]}]
set test_group [pin_names {rst_n test_mode scan_en scan_in[*] scan_out[*]}]
set next [place_pin_row $ring_group east [expr {$margin_y + 40}] $east_step Metal3]
place_pin_row $test_group east [expr {$next + 20}] $east_step Metal3

check_macros
report_floorplan $report_dir/floorplan.txt
write_stage $build_dir/floorplan.odb
