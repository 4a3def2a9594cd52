# Top level global placement

source flow/tdu/setup.tcl
source flow/tdu/scan.tcl

open_top_stage $build_dir/pdn.odb
read_constraints $sdc_files $report_dir/global_place_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30
constrain_partition_resets

# Place at the partition's density, so that each unit stays together. Spread evenly over arms
# sized for routing (about 25% full), tdu_peak's squarers ran from the east end back to the
# hub and missed setup by 0.91 ns at global route (run tdu_global_route_4), while the rows
# still kept over 2,000 stretches that no cell could fill. Routability is left out, because
# the partitions block every layer that the placer's congestion estimate counts, which then
# inflates the spine's cells. Timing is left out too, because the resizer's buffering inside
# the timing-driven passes stops the session (RSZ-2008, wire step options empty), first on
# the synchronized reset and then on a 16-load pilot address bit that no dont_touch kept out.
# Repair closes the paths instead.
global_placement -density 0.56 -pad_left 1 -pad_right 1

# stitch the top's chains behind the partitions'
stitch_top_chains $report_dir/scan_chains.txt
global_connect

# check constraints, macros and supplies
estimate_parasitics -placement
check_stage $report_dir 0
report_stage_timing $report_dir global_place
write_stage $build_dir/global_place.odb
