# Top level detailed placement

source flow/tdu/setup.tcl
source flow/tdu/units.tcl

open_top_stage $build_dir/repair.odb
read_constraints $sdc_files $report_dir/place_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30
constrain_partition_resets

# Legalize without padding, because the legalizer's padding check fails on the fences'
# edges (a crash in placeGroups). Global placement already spread the cells with one site
# each side.
pull_into_spine
join_regions
detailed_placement

# Row stretches are left as placed. Filling them moved cells up to 40 rows and took setup from
# -0.21 to -2.53 ns in arms sized for routing (run tdu_place_5), and over 2,000 stretches still
# found no cell.
optimize_mirroring
check_placement -verbose

# check constraints, macros and supplies
estimate_parasitics -placement
check_stage $report_dir 1
report_stage_timing $report_dir place

# report functional mode with the test inputs held as sign-off holds them
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage_timing $report_dir place_func

write_stage $build_dir/place.odb
