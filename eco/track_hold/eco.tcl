# Track-hold ECO stage

source flow/tdu/setup.tcl
source flow/tdu/clock.tcl

open_top_stage $::env(START_DB)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_constraints $sdc_files $report_dir/eco_sdc.log
constrain_partition_resets
set block [ord::get_db_block]

# Hold every start cell where it is. Fill comes out, and is placed again at the end.
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend start_cells [$inst getName]
  }
}
remove_fillers
puts "start cells [llength $start_cells]"

global_route -start_incremental

# the functional change
source eco/track_hold/change.tcl

# Legalize the new cells only
proc legalize {start_cells} {
  set block [ord::get_db_block]
  foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {200 40}
  foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}
legalize $start_cells

# Give the new loads of a start net a buffer of their own where they take it past the fanout
# limit, because sizing or buffering the start net would change start cells.
set fanout_limit 8
foreach net $touched_nets {
  if {[lsearch -exact $new_nets $net] >= 0 || [$net getSigType] ne "SIGNAL"} continue
  set added {}
  set count 0
  foreach pin [sinks $net] {
    incr count
    if {[lsearch -exact $new_cells [$pin getInst]] >= 0} {
      lappend added $pin
    }
  }
  if {$count <= $fanout_limit || [llength $added] == 0} continue
  lassign [[lindex $added 0] getInst] first
  set buffer [new_cell sg13g2_buf_2 [next_name] {*}[$first getLocation]]
  set output [new_net [next_net]]
  foreach pin $added {
    connect [$pin getInst] [[$pin getMTerm] getName] $output
  }
  # Take the buffer's input from the net itself, or from a net ahead of its buffers that has room
  set source $net
  set room [expr {$fanout_limit - ($count - [llength $added])}]
  while {$room < 1} {
    set pin [driver $source]
    if {$pin eq "NULL" || ![is_buffer [$pin getInst]]} {
      error "no net ahead of [$net getName] has room for a buffer"
    }
    set source [[[$pin getInst] findITerm A] getNet]
    set room [expr {$fanout_limit - [llength [sinks $source]]}]
  }
  connect $buffer A $source
  connect $buffer X $output
  place_at_loads $buffer
  note "added [$buffer getName] (sg13g2_buf_2) on [$source getName] for the [llength $added] new loads of [$net getName], which has $count"
}
legalize $start_cells

# Repair slew, load and fanout of the new nets. Every start net is dont_touch here, so that the
# repair buffers only new nets and sizes only their drivers. Start cells stay free, because
# a dont_touch load stops the buffering of a new net (RSZ-3006), and a check afterwards stops
# the stage if one of them was resized.
set start_masters [dict create]
foreach name $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set start_masters $name [[$inst getMaster] getName]
  }
}
set fixed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $new_nets $net] >= 0} continue
  lappend fixed_nets $net
}
foreach net $fixed_nets {
  $net setDoNotTouch 1
}
puts "repair on [llength $new_nets] new nets"
estimate_parasitics -placement
set before_repair [llength [$block getInsts]]
repair_design -slew_margin 30 -cap_margin 20
puts "repair_design added [expr {[llength [$block getInsts]] - $before_repair}] cells"
foreach net $fixed_nets {
  $net setDoNotTouch 0
}
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "repair_design changed the start cell $name"
  }
}
legalize $start_cells

# Route the touched nets again, and the new ones
set cleared 0
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "cleared the wires of $cleared touched nets"

# list the nets to route: the touched ones and every new one, repair buffers' too
set handle [open $report_dir/rerouted_nets.txt w]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts $handle [$net getName]
  incr rerouted
}
close $handle
puts "nets to route $rerouted"
global_connect
global_route -end_incremental -allow_congestion
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set route_args [list -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the rerouted nets
foreach pass {1 2} {
  if {[check_antennas -report_file $report_dir/eco_antennas_$pass.txt] == 0} break
  puts "antenna repair pass $pass"
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_route {*}$route_args
}
puts "antenna violations [check_antennas -report_file $report_dir/eco_antennas.txt]"
puts "router violations [detailed_route_num_drvs]"

close $change_log
write_stage $build_dir/routed.odb
