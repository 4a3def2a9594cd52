# Top level clock trees

source flow/tdu/setup.tcl
source flow/tdu/units.tcl
source flow/tdu/clock.tcl

open_top_stage $build_dir/place.odb
read_constraints $sdc_files $report_dir/cts_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30
constrain_partition_resets
set block [ord::get_db_block]
set db [ord::get_db]
drop_fences

# spine outline
set west_end [micron [[[$block findInst u_rx0] getBBox] xMax]]
set east_end [micron [[[$block findInst u_rx1] getBBox] xMin]]
set south_end [micron [[[$block findInst u_rx2] getBBox] yMax]]
set north_end [micron [[[$block findInst u_rx0] getBBox] yMin]]

# clock pin of each partition
set taps {}
foreach name {u_rx0 u_rx1 u_rx2 u_rx3} {
  set box [[[$block findInst $name] findITerm clk] getBBox]
  dict set taps $name [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [micron [$box yMin]] [micron [$box yMax]]]
}
set west_leg [lindex [dict get $taps u_rx0] 0]
set east_leg [lindex [dict get $taps u_rx1] 0]
if {[lindex [dict get $taps u_rx2] 0] != $west_leg || [lindex [dict get $taps u_rx3] 0] != $east_leg} {
  error "the partitions' clock pins do not pair up: $taps"
}
set hub_x [expr {($west_leg + $east_leg) / 2}]
set clk_box [[$block findBTerm clk] getBBox]
if {abs([micron [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]] - $hub_x) > 0.01} {
  error "clk pin is not midway between the legs at $hub_x"
}
puts [format "legs at x %.2f and %.2f um, hub at %.2f um" $west_leg $east_leg $hub_x]

# Run the Metal5 line exactly along the arm's middle, so that the four legs come out equal,
# and stop if it comes within 0.6 um of the memories' Metal5 stripes, which the grid places
# clear of it. The middle lies between two rails and half a track off the Metal5 tracks.
set arm_middle [expr {($south_end + $north_end) / 2}]
set run_y [format %.3f $arm_middle]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
      if {[micron [$box xMax]] < $west_leg || [micron [$box xMin]] > $east_leg} continue
      if {$run_y + 0.31 + 0.6 > [micron [$box yMin]] && $run_y - 0.31 - 0.6 < [micron [$box yMax]]} {
        error "Metal5 supply shape at [micron [$box xMin]] [micron [$box yMin]] is too near the clock run at $run_y"
      }
    }
  }
}
puts "Metal5 run at y $run_y um"

# split the clk sinks into the partitions' pins and the spine's own
set trunk [$block findNet clk]
set spine_sinks {}
set partition_pins {}
foreach iterm [$trunk getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $partition} {
    lappend partition_pins $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
foreach iterm [concat $spine_sinks $partition_pins] {
  $iterm disconnect
}
puts "clk: [llength $partition_pins] partition pins, [llength $spine_sinks] spine sinks"

# tree cells
set buffer [$db findMaster sg13g2_buf_16]
set root [odb::dbInst_create $block $buffer clk_root]
set root_diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] clk_root_diode]
set htree [odb::dbInst_create $block $buffer clk_htree]
set spine_root [odb::dbInst_create $block $buffer clk_spine_root]

# Put the root on the hub's south row with its input pin on the trunk line, and the diode
# beside it. The trunk is over 1 mm of TopMetal1 on one gate, far past the antenna ratio.
set site 0.48
set root_x [expr {ceil(($hub_x - 10.85) / $site) * $site}]
set root_y [row_near $root_x $south_end]
place_fixed $root $root_x $root_y
place_fixed $root_diode [expr {$root_x + 12.0}] $root_y

# Put the H-tree buffer near the arm's middle with its output finger at 1.92 um on the hub line.
set htree_x [expr {$hub_x - 1.92}]
set htree_y [row_near $htree_x [expr {$run_y - 1.89}]]
place_fixed $htree $htree_x $htree_y
$spine_root setLocation [dbu [expr {$hub_x + 14.4}]] [dbu $htree_y]
$spine_root setPlacementStatus PLACED

# nets
set hub [odb::dbNet_create $block clk_hub]
set tap_net [odb::dbNet_create $block clk_taps]
set spine [odb::dbNet_create $block clk_spine]
[$root findITerm A] connect $trunk
[$root_diode findITerm A] connect $trunk
[$root findITerm X] connect $hub
[$htree findITerm A] connect $hub
[$spine_root findITerm A] connect $hub
[$htree findITerm X] connect $tap_net
foreach iterm $partition_pins {
  $iterm connect $tap_net
}
[$spine_root findITerm X] connect $spine
foreach iterm $spine_sinks {
  $iterm connect $spine
}
foreach net [list $hub $tap_net $spine] {
  $net setSigType CLOCK
}
global_connect

# shape coordinates on the manufacturing grid
proc grid {value} {
  return [expr {round($value * 200) / 200.0}]
}

# trunk from the clk pin up TopMetal1 to the root's input, with the diode joined on Metal3
set pin_y [expr {([micron [$clk_box yMin]] + [micron [$clk_box yMax]]) / 2}]
draw_via $trunk Via4_YX $hub_x $pin_y
draw_via $trunk TopVia1EWNS $hub_x $pin_y
lassign [pin_shape_center $root A 0] root_ax root_ay
set root_ay [grid $root_ay]
draw_segment $trunk TopMetal1 $hub_x $pin_y $hub_x $root_ay
set trunk_length [expr {$root_ay - $pin_y}]
draw_stack $trunk $hub_x $root_ay Metal1 TopMetal1 Via1_XY
set diode_index [pin_shape_index $root_diode A {$dx > 500 && $dy > 500}]
lassign [pin_shape_center $root_diode A $diode_index] diode_x diode_y
set diode_x [grid $diode_x]
set diode_y [grid $diode_y]
draw_via $trunk Via1_YY $diode_x $diode_y
draw_segment $trunk Metal2 $diode_x $diode_y $diode_x $root_ay
draw_via $trunk Via2_YX $diode_x $root_ay
draw_segment $trunk Metal3 $hub_x $root_ay $diode_x $root_ay

# H-tree from the buffer's output finger up to Metal5, along the arm and down the legs
set finger_index [pin_shape_index $htree X {$x0 == 1790 && $x1 == 2050}]
lassign [pin_shape_center $htree X $finger_index] finger_x finger_y
set finger_y [grid $finger_y]
if {abs($finger_x - $hub_x) > 0.001} {
  error "H-tree buffer finger at $finger_x, not on the hub line $hub_x"
}
draw_stack $tap_net $hub_x $finger_y Metal1 Metal4
draw_segment $tap_net Metal4 $hub_x $finger_y $hub_x $run_y
draw_via $tap_net Via4_YX $hub_x $run_y
draw_segment $tap_net Metal5 $west_leg $run_y $east_leg $run_y

# Stop each TopMetal1 leg 2.5 um short of the partition, because the abstract blocks TopMetal1
# up to its edge and the kit wants 1.64 um there, and finish on Metal4 into the pin.
set leg_gap 2.5
foreach name {u_rx0 u_rx1 u_rx2 u_rx3} {
  lassign [dict get $taps $name] x y0 y1
  if {$y0 >= $north_end - 0.001} {
    set end_y [expr {$north_end - $leg_gap}]
    set pin_y [expr {$y0 + 1.0}]
  } else {
    set end_y [expr {$south_end + $leg_gap}]
    set pin_y [expr {$y1 - 1.0}]
  }
  draw_via $tap_net TopVia1EWNS $x $run_y
  draw_segment $tap_net TopMetal1 $x $run_y $x $end_y
  draw_via $tap_net TopVia1EWNS $x $end_y
  draw_via $tap_net Via4_YX $x $end_y
  draw_segment $tap_net Metal4 $x $end_y $x $pin_y
  puts [format "tap %s leg %.2f um on TopMetal1 from y %.2f to %.2f" $name [expr {abs($end_y - $run_y)}] $run_y $end_y]
}
puts [format "H-tree arms %.2f um of Metal5 each side, trunk %.2f um of TopMetal1" \
  [expr {$hub_x - $west_leg}] $trunk_length]

# Keep the pre-routed nets special, so that the routers take their shapes as fixed, and keep
# timing repair off them.
foreach net [list $trunk $tap_net] {
  $net setSpecial
  $net setWireOrdered 0
}
set_dont_touch [get_nets {clk clk_taps}]
set_dont_touch [get_cells {clk_root clk_root_diode clk_htree}]

# trees under the spine root and on reg_clk, one under each clock gate
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "[llength $gated] gated clock nets"
centre_clock_gates
pull_into_spine
detailed_placement -max_displacement {2000 400}
clock_tree_synthesis -clk_nets [list clk_spine reg_clk {*}$gated] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -apply_ndr none

# legalize the tree's buffers in the spine and their fences
pull_into_spine
join_regions
detailed_placement -max_displacement {2000 400}
check_placement_with_tree

# propagated clocks from here on
set ::clock_tree_built 1
read_constraints $sdc_files $report_dir/cts_sdc_tree.log
free_test_inputs {scan_en test_mode} clk 0.30
constrain_partition_resets
estimate_parasitics -placement
annotate_pre_routes
dict for {name rc} [array get pre_route_rc] {
  puts [format "pre-route %s %.1f ohm %.1f fF" $name [lindex $rc 0] [expr {1000 * [lindex $rc 1]}]]
}

# Bring every entry into the tree to the latest mean arrival, the partitions' registers (tap
# arrival plus the partition's own insertion) included. Each early clock gate, memory and the
# register tree get a chain of buffers ahead of them, and the H-tree gets one ahead of its
# buffer if the partitions are early, so that its four branches stay alike. Three rounds
# settle the chains, because each buffer's delay depends on its neighbours.
proc partition_mean {corner} {
  global taps
  set arrivals {}
  foreach name [dict keys $taps] {
    lappend arrivals [lindex [clock_arrival $name/clk $corner] 1]
  }
  lassign [partition_insertion $corner] shortest longest
  return [expr {[lindex [spread $arrivals] 0] + ($shortest + $longest) / 2}]
}
set step 0.125
set delays 0
unset_dont_touch [get_cells clk_htree]
for {set round 0} {$round < 3} {incr round} {
  set means [entry_means]
  dict set means clk_htree/A [list [partition_mean slow]]
  set target 0.0
  dict for {entry values} $means {
    set target [expr {max($target, [lindex $values 0])}]
  }
  set added 0
  dict for {entry values} $means {
    set count [expr {int(($target - [lindex $values 0]) / $step + 0.3)}]
    if {$round == 0} {
      puts [format "entry %-34s mean %.3f ns, %d buffers" $entry [lindex $values 0] $count]
    }
    set inst [get_cells -of_objects [get_pins $entry]]
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $entry] \
        -location [list [micron [expr {$x + 2000}]] [micron $y]] \
        -buffer_name clk_delay_$delays -net_name clk_delay_$delays
      incr delays
      incr added
    }
  }
  puts [format "round %d: target %.3f ns, %d buffers added" $round $target $added]
  if {$added == 0} break
  pull_into_spine
  join_regions
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
  annotate_pre_routes
}
set_dont_touch [get_cells clk_htree]
puts "$delays delay buffers ahead of the tree entries"
check_placement_with_tree
# report the taps, insertion and skew at both corners
set text ""
foreach corner {slow fast} {
  set arrivals {}
  foreach name [dict keys $taps] {
    lassign [clock_arrival $name/clk $corner] early late
    lappend arrivals $late
    append text [format "tap %s %s %.3f ns\n" $name $corner $late]
  }
  lassign [spread $arrivals] mean least most
  lassign [partition_insertion $corner] shortest longest
  append text [format "tap spread %s %.1f ps, mean %.3f ns\n" $corner [expr {1000 * ($most - $least)}] $mean]
  append text [format "partition insertion %s %.3f to %.3f ns, registers %.3f to %.3f ns\n" \
    $corner $shortest $longest [expr {$least + $shortest}] [expr {$most + $longest}]]
}
set spine_late {}
set spine_early {}
foreach pin [spine_clock_pins clk] {
  lappend spine_late [get_property $pin arrival_max_rise]
  lappend spine_early [get_property $pin arrival_min_rise]
}
lassign [spread $spine_late] mean least most
append text [format "spine registers slow %.3f to %.3f ns, mean %.3f ns\n" $least $most $mean]
lassign [partition_insertion slow] shortest longest
set first [expr {min($least, [partition_mean slow] - ($longest - $shortest) / 2)}]
set last [expr {max($most, [partition_mean slow] + ($longest - $shortest) / 2)}]
append text [format "insertion slow %.3f ns at most\n" $last]
append text [format "skew slow over every register %.3f ns (spine and partition views)\n" [expr {$last - $first}]]
lassign [spread $spine_early] mean least most
append text [format "spine registers fast %.3f to %.3f ns, mean %.3f ns\n" $least $most $mean]
write_report $report_dir/clock_tree.txt $text
puts -nonewline $text
tee -quiet -file $report_dir/clock_latency.txt {report_clock_latency -clock clk -scene slow}

write_stage $build_dir/cts.odb
