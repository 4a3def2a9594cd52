# Receive partition global placement

source flow/tdu_rx/setup.tcl
source flow/lib/scan.tcl

open_stage $macros $build_dir/pdn.odb
check_macros
read_constraints $sdc_files $report_dir/global_place_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30

# signals stay on Metal1 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# spread the cells
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# stitch four chains between the scan pins
stitch_chains 4 scan_in scan_out scan_en $report_dir/scan_chains.txt
global_connect

# check constraints, macros and supplies
estimate_parasitics -placement
check_stage $report_dir 0
report_stage_timing $report_dir global_place
write_stage $build_dir/global_place.odb
