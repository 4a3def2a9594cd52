# Top level ECO on the routed database

source flow/tdu/setup.tcl
source flow/tdu/clock.tcl

# ECO_ROUND=2 repairs the first round's routed database again
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set eco_in $build_dir/route.odb
  set tag eco
} else {
  set eco_in $build_dir/eco.odb
  set tag eco_$round
}

# Extract in a session of its own, because extract_parasitics drops the router's patches from
# the database in memory, and a database written after it had 8,238 Metal2 minimum-area
# markers at sign-off (run tdu_route_6).
exec env ROUTED_DB=$eco_in BUILD_DIR=$build_dir openroad -no_init -exit \
  flow/tdu/extract.tcl > $build_dir/${tag}_extract.log 2>@1

open_top_stage $eco_in
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_constraints $sdc_files $report_dir/${tag}_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30
constrain_partition_resets
set_dont_touch [get_nets {clk clk_taps}]
set block [ord::get_db_block]
read_spef -corner slow $build_dir/eco_slow.spef
read_spef -corner fast $build_dir/eco_fast.spef

# time the routed wires
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage_timing $report_dir ${tag}_before
set setup [sta::worst_slack -max -corner slow]
free_test_inputs {scan_en test_mode} clk 0.30
report_hold $report_dir ${tag}_before
set hold [sta::worst_slack -min -corner fast]
puts [format "routed setup %.3f ns, hold %.3f ns" $setup $hold]

global_route -start_incremental

# Bring the spine's trees to the partitions' registers on the extracted wires, because the
# placement estimates left the partitions' registers 0.36 ns later than the clock stage
# expected (run tdu_signoff_6), and only the spine can move.
source flow/tdu/clock_balance.tcl
write_verilog $build_dir/${tag}_netlist.v
file delete $report_dir/${tag}_clock_balance.txt
flat_clock_arrivals $tag
report_flat_clocks $tag before
if {$round == 1} {
  balance_spine_entries $tag
}

# Repair slew, load, setup and hold on the extracted wires, with sign-off's slew limit of
# 1 ns. Slew and setup keep wide margins, because routing every net again after a repair
# with margins of 10% and 0.1 ns left 16 slews over the limit and setup at -0.405 ns at
# sign-off (run tdu_signoff_2).
repair_design -slew_margin 30 -cap_margin 20

# Strengthen the repeaters between partitions
source flow/tdu/hops.tcl
strengthen_partition_hops
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.50 -skip_pin_swap -skip_gate_cloning
free_test_inputs {scan_en test_mode} clk 0.30
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2
report_stage_timing $report_dir ${tag}_repair
report_hold $report_dir ${tag}_repair
detailed_placement -max_displacement {2000 400}
global_connect
global_route -end_incremental -allow_congestion

# Route every signal net again along its guides. Read back into the router, its own
# off-track accesses to the partitions', memories' and ports' pins came out as diagonal
# wires and stopped it (DRT-1010, run tdu_eco_2).
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "cleared the wires of $cleared nets"
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set route_args [list -output_drc $report_dir/${tag}_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Repair antennas with a margin, because sign-off's checker read 217.6 on one net that the
# router's own check let pass (run tdu_route_6).
foreach pass {1 2} {
  puts "antenna repair pass $pass"
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  detailed_route {*}$route_args
  if {[check_antennas -report_file $report_dir/${tag}_antennas_$pass.txt] == 0} break
}

# Put a diode beside each gate pin that still breaks a ratio, because repair_antennas left
# the scan input of one tdu_peak register at 217.6 on Metal2 (run tdu_eco_5).
proc violating_pins {report} {
  set handle [open $report]
  set pins {}
  set net ""
  set pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst pin_name]} {
      set pin [list $net $inst $pin_name]
      continue
    }
    if {[string match *VIOLATED* $line] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}

# Find a net or instance by the report's name. The database keeps the escaped brackets of
# flattened names (u_peak.power\[30\]), and plain names pass unchanged.
proc find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

if {[check_antennas -report_file $report_dir/${tag}_antennas_left.txt]} {
  global_route -start_incremental
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach pin [violating_pins $report_dir/${tag}_antennas_left.txt] {
    lassign $pin net_name inst_name pin_name
    set net [find_named Net $net_name]
    set gate [find_named Inst $inst_name]
    if {$net eq "NULL" || $gate eq "NULL"} {
      error "antenna report names $net_name at $inst_name, which the database does not hold"
    }
    set diode [odb::dbInst_create $block $diode_master ${tag}_diode_$count]
    lassign [$gate getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts "diode ${tag}_diode_$count on [$net getName] beside [$gate getName]/$pin_name"
    incr count
  }
  detailed_placement -max_displacement {200 20}
  global_connect
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
}
puts "antenna violations [check_antennas -report_file $report_dir/${tag}_antennas.txt]"
puts "router violations [detailed_route_num_drvs]"

write_stage $build_dir/$tag.odb
