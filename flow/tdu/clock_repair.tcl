# Top level timing repair after the clock tree

source flow/tdu/setup.tcl
source flow/tdu/units.tcl
source flow/tdu/clock.tcl

open_top_stage $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_files $report_dir/clock_repair_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30
constrain_partition_resets
set_dont_touch [get_nets {clk clk_taps}]
estimate_parasitics -placement
annotate_pre_routes

# repair slew, load and fanout of the cells that the tree moved
repair_design

# repair setup in functional mode, because the freed test inputs only matter in shift
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
annotate_pre_routes
repair_timing -setup -setup_margin 0.05

# Take out chains of four or more rebuffer cells in a row and repair again without new buffers.
# Setup repair strung up to 17 sg13g2_buf_1 on one tdu_peak path and then left it 1.05 ns short
# at global route (run tdu_global_route_3).
proc rebuffer_chains {length} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {[string match rebuffer* $driver]} continue
    set chain [list [$inst getName]]
    set current $inst
    while 1 {
      set loads {}
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} break
      set current [lindex $loads 0]
      lappend chain [$current getName]
    }
    if {[llength $chain] >= $length} {
      lappend names {*}$chain
    }
  }
  return $names
}
set chained [rebuffer_chains 4]
puts "[llength $chained] buffers in rebuffer chains"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  annotate_pre_routes
  repair_timing -setup -setup_margin 0.05 -skip_buffering
}
free_test_inputs {scan_en test_mode} clk 0.30

# Repair hold with the test inputs free, so that shift paths are repaired too. Both corners are
# loaded, and the fast one binds.
estimate_parasitics -placement
annotate_pre_routes

# Ask for 0.8 ns more hold at the memories' clock pins. The placement estimates put up to
# 0.72 ns more delay on the data paths into the pilot memory than extraction after routing,
# where its inputs then missed hold by 0.48 ns (run tdu_route_4), and setup there has over
# 7 ns to spare.
set memory_clocks [get_pins {u_pilot.u_memory.u_macro/A_CLK u_collect.u_memory.u_macro/A_CLK}]
set_clock_uncertainty -hold 0.80 $memory_clocks
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
unset_clock_uncertainty -hold $memory_clocks

# bring new cells into the spine and their fences
pull_into_spine
join_regions
global_connect
detailed_placement -max_displacement {2000 400}
check_placement_with_tree

# check constraints, macros and supplies
estimate_parasitics -placement
annotate_pre_routes
check_stage $report_dir 1
report_stage_timing $report_dir clock_repair
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage_timing $report_dir clock_repair_func
report_hold $report_dir clock_repair_func

write_stage $build_dir/clock_repair.odb
