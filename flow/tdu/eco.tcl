# Top level ECO on the routed database

source flow/tdu/setup.tcl
source flow/tdu/clock.tcl

open_top_stage $build_dir/route.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_constraints $sdc_files $report_dir/eco_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30
constrain_partition_resets
set_dont_touch [get_nets {clk clk_taps}]
set block [ord::get_db_block]

# time the routed wires on the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage_timing $report_dir eco_before
set setup [sta::worst_slack -max -corner slow]
free_test_inputs {scan_en test_mode} clk 0.30
report_hold $report_dir eco_before
set hold [sta::worst_slack -min -corner fast]
puts [format "routed setup %.3f ns, hold %.3f ns" $setup $hold]

# Repair what is left on the extracted wires. Only the nets on new or resized cells lose their
# wires, and the trunk and H-tree stay special, so the router keeps everything else.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# ECO_REPAIR=0 passes the routed database on unchanged, for a routing that is not clean yet.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {$repair && ($setup < 0.0 || $hold < 0.0)} {
  global_route -start_incremental
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning
  free_test_inputs {scan_en test_mode} clk 0.30
  repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco changed $changed cells"
  detailed_placement -max_displacement {2000 400}
  global_connect
  # The outline's few global overflows stay in the guides, so the incremental pass must not
  # stop on them (GRT-0116). Detailed routing settles them.
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  puts "router violations [detailed_route_num_drvs]"
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
}
report_stage_timing $report_dir eco
report_hold $report_dir eco
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage_timing $report_dir eco_func
write_stage $build_dir/eco.odb
