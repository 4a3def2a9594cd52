# Receive partition hold ECO

source flow/tdu_rx/setup.tcl

open_stage $macros $build_dir/route.odb
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Spread the extracted wires to the corners as sign-off does, because the estimates of global
# routing read hold on the SRAM inputs about 0.12 ns too well.
proc read_corners {spef} {
  global build_dir
  set input [open $spef]
  set text [read $input]
  close $input
  foreach {corner spread} {slow 1.12 fast 0.88} {
    set copy $build_dir/eco_$corner.spef
    set output [open $copy w]
    puts -nonewline $output [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $spread PF"]
    close $output
    read_spef -corner $corner $copy
    file delete $copy
  }
}
read_corners $build_dir/route.spef

set ::clock_tree_built 1
read_constraints $sdc_files $report_dir/eco_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30
report_clock_tree $report_dir eco_before
report_stage_timing $report_dir eco_before
report_hold $report_dir eco_before

# note every cell and its master before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# group the register latencies at the slow corner by clock gate
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict set gates [$inst getName] [string map {\\ {}} [[[$inst findITerm GCLK] getNet] getName]]
  }
}
set free {}
set gated {}
dict for {pin corners} $latencies {
  set net [sta::get_full_name [$pin net]]
  set time [dict get $corners slow]
  set owner ""
  dict for {gate gated_net} $gates {
    if {[string range $net end-[expr {[string length $gated_net] - 1}] end] eq $gated_net} {
      set owner $gate
      break
    }
  }
  if {$owner eq ""} {
    lappend free $time
  } else {
    dict lappend gated $owner $time
  }
}

# Put a buffer ahead of each clock gate whose registers arrive on average before the earliest
# free register, because the tree builder balances gated branches only coarsely and these set
# the register skew.
set earliest [tcl::mathfunc::min {*}$free]
dict for {gate times} $gated {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$mean >= $earliest} continue
  set clock_pin [get_pins $gate/CLK]
  regsub -all {[^A-Za-z0-9_]} $gate _ name
  lassign [[$block findInst $gate] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
    -buffer_name skew_$name -net_name skew_$name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts [format "skew buffer ahead of %s, its registers at %.3f ns against %.3f ns" $gate \
    [expr {$mean * 1e9}] [expr {$earliest * 1e9}]]
}

# Put a delay cell ahead of each pin that misses hold by 0.03 ns on the extracted wires, before
# repair_timing does the rest, because repair_timing re-estimates the wires of each net that it
# tries and restores, and can then read a miss on a path that it left alone as met. An SRAM
# pin's diode moves to the pin's side of the delay cell, so that the pin stays protected.
set pin_delays 0
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max 0.03] {
  set pin [$path_end pin]
  set pin_name [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  set loads [list $pin]
  set diode [$block findInst [sram_diode_name $pin_name]]
  if {$diode ne "NULL" && [[[$diode findITerm A] getNet] getName] eq [get_full_name $net]} {
    lappend loads [get_pins [$diode getName]/A]
    lassign [$diode getLocation] x y
  } else {
    lassign [[$block findInst [get_full_name [$pin instance]]] getLocation] x y
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins $loads \
    -buffer_name hold_pin_$pin_delays -net_name hold_pin_$pin_delays \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts [format "delay cell hold_pin_%d ahead of %s, hold slack %.3f ns" $pin_delays $pin_name \
    [expr {[$path_end slack] * 1e9}]]
  incr pin_delays
}

# repair the rest of hold on the extracted wires
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10

# find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco cells [llength $changed]"

set violations 0
if {[llength $changed]} {
  # Lock the other cells while legalizing, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Check legality without the padding, which the locked neighbours of a new cell may lack.
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
  global_connect

  # remove the wires of every net on a changed cell and route them again
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco nets [llength $nets]"
  # Let the few rerouted nets overflow the global grid, as one Metal2 edge did in a layout of
  # this partition: detailed routing clears an overflow or leaves a violation,
  # and a violation stops the stage below.
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt

  set route_args [list -output_drc $report_dir/eco_drc.rpt -output_maze $build_dir/eco_maze.log \
    -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args
  check_antennas -report_file $report_dir/eco_antennas_0.txt
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_route {*}$route_args
  set violations [detailed_route_num_drvs]
} else {
  global_route -end_incremental
}

set antennas [check_antennas -report_file $report_dir/eco_antennas.txt]
puts "antenna violations $antennas"
puts "router violations $violations"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
if {$violations > 0} {
  error "detailed routing left $violations violations"
}

write_stage $build_dir/eco.odb

# time the repaired layout on fresh extraction, after the database is written
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/eco.spef
read_corners $build_dir/eco.spef
file delete $build_dir/eco.spef
report_clock_tree $report_dir eco
report_stage_timing $report_dir eco
report_hold $report_dir eco
report_hold_buffers $report_dir/eco_hold_buffers.txt
