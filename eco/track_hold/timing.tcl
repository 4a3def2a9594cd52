# Track-hold timing on the extracted wires

source flow/tdu/setup.tcl

open_top_stage $::env(ROUTED_DB)
set ::clock_tree_built 1
read_constraints $sdc_files $report_dir/timing_sdc.log
constrain_partition_resets
read_spef -corner slow $build_dir/eco_slow.spef
read_spef -corner fast $build_dir/eco_fast.spef

# functional mode, then the shift paths with the test inputs free
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage_timing $report_dir $::env(TAG)
set setup [sta::worst_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $report_dir/$::env(TAG)_hold.txt
free_test_inputs {scan_en test_mode} clk 0.30
set shift_hold [sta::worst_slack -min -corner fast]
puts [format "setup %.3f ns, hold %.3f ns, hold with the test inputs free %.3f ns" $setup $hold $shift_hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$::env(TAG)_drv_all.txt
set handle [open $report_dir/$::env(TAG)_drv_all.txt]
set over [regexp -all -line {VIOLATED} [read $handle]]
close $handle
puts "slew, load and fanout: $over pins over their limits"
