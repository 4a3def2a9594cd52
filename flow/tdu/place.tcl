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

# Fill the row stretches that the placer left without cells, with a margin under the 30 um
# limit for the later repair and legalization. Each round reaches farther, for the middle of
# the egress fence, where the placer leaves several rows nearly empty.
foreach reach {6 12 20 30 40 40} {
  if {[fill_row_gaps 26.0 $reach] == 0} break
  detailed_placement
}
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
