# Partition timing view of one corner

source flow/lib/setup.tcl

set corner $::env(CORNER)
set view_dir $::env(BUILD_DIR)/views
file mkdir $view_dir

# the typical corner is needed only for the views
dict set corner_views typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}

# One corner a session, because with several loaded every view gets the slow clock-to-output.
read_views {RM_IHPSG13_2P_512x32_c2_bm_bist} $corner
read_db $::env(PARTITION_DB)
set_parasitics

# The model would count the ports' driving cell into every arc, so the partition's functional
# constraints are read with set_driving_cell turned into a no-op.
if {$::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/tdu_rx.func.sdc
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell

# Free the test inputs, so that the view carries the scan paths for the shift mode too.
unset_case_analysis [get_ports {scan_en test_mode}]

# time the placed wires
estimate_parasitics -placement

write_timing_model -scene $corner -library_name tdu_rx_$corner -cell_name tdu_rx \
  $view_dir/tdu_rx_$corner.lib
puts "wrote $view_dir/tdu_rx_$corner.lib"
