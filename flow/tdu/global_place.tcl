# Top level global placement

source flow/tdu/setup.tcl
source flow/tdu/scan.tcl

open_top_stage $build_dir/pdn.odb
read_constraints $sdc_files $report_dir/global_place_sdc.log
free_test_inputs {scan_en test_mode} clk 0.30
constrain_partition_resets

# Spread the cells of each region evenly over it, so that every arm carries cells over its
# whole length. Routability is left out, because the partitions block every layer that the
# placer's congestion estimate counts, which then inflates the spine's cells. The timing-driven
# passes stop in the resizer (RSZ-2008) when they buffer the synchronized reset, which reaches
# registers all over the spine, so that net is left alone until repair.
set reset_net [widest_reset_net]
set_dont_touch $reset_net
global_placement -density uniform -timing_driven -pad_left 1 -pad_right 1
unset_dont_touch $reset_net

# stitch the top's chains behind the partitions'
stitch_top_chains $report_dir/scan_chains.txt
global_connect

# check constraints, macros and supplies
estimate_parasitics -placement
check_stage $report_dir 0
report_stage_timing $report_dir global_place
write_stage $build_dir/global_place.odb
