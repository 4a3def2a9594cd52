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

# Read the functional constraints with set_driving_cell and set_load turned into no-ops,
# because the model would count the ports' driving cell and load into every arc, and the top
# then counts its own a second time (0.02 pF put 44 to 48 ps on every output at the slow corner).
foreach command {set_driving_cell set_load} {
  rename $command ${command}_kept
  proc $command {args} {}
}
if {$::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc constraints/tdu_rx.func.sdc
foreach command {set_driving_cell set_load} {
  rename $command ""
  rename ${command}_kept $command
}

# Free the test inputs, so that the view carries the scan paths for the shift mode too.
unset_case_analysis [get_ports {scan_en test_mode}]

# time the placed wires
estimate_parasitics -placement

write_timing_model -scene $corner -library_name tdu_rx_$corner -cell_name tdu_rx \
  $view_dir/tdu_rx_$corner.lib
puts "wrote $view_dir/tdu_rx_$corner.lib"
