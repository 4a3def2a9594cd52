# Top level design repair

source flow/tdu/setup.tcl
source flow/tdu/units.tcl

open_top_stage $build_dir/global_place.odb
read_constraints $sdc_files $report_dir/repair_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30
constrain_partition_resets
estimate_parasitics -placement

# buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design

# repair setup in functional mode, because the freed test inputs only matter at 25 MHz
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup
free_test_inputs {scan_en test_mode} clk 0.30

# bring new cells into the spine and their fences
pull_into_spine
join_regions
global_connect

estimate_parasitics -placement
report_stage_timing $report_dir repair
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage_timing $report_dir repair_func
write_stage $build_dir/repair.odb
