# Receive partition placement

source flow/tdu_rx/setup.tcl

open_stage $macros $build_dir/global_place.odb
read_constraints $sdc_files $report_dir/place_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30
estimate_parasitics -placement

# buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design -slew_margin 10 -cap_margin 10
global_connect

# legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $report_dir place

# report functional mode with the test inputs held as sign-off holds them
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage_timing $report_dir place_func

write_stage $build_dir/place.odb
