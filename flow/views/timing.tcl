# Top level timing view of one corner

source flow/views/setup.tcl

set corner $::env(CORNER)

# One corner a session, because with several loaded every view gets the slow clock-to-output.
open_level $corner
read_level_parasitics $corner

# Read the functional constraints with set_driving_cell and set_load turned into no-ops.
# Either would otherwise be counted into every arc, and a user's own driver and load would then
# be counted a second time.
foreach command {set_driving_cell set_load} {
  rename $command ${command}_kept
  proc $command {args} {}
}
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc $log_dir/${level}_${corner}_constraints.log
foreach command {set_driving_cell set_load} {
  rename $command ""
  rename ${command}_kept $command
}

# Free the test inputs, so that the view carries the scan paths for the shift mode too.
unset_case_analysis [get_ports {scan_en test_mode}]

set lib $view_dir/${level}_$corner.lib
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $lib.partial
file rename -force $lib.partial $lib
puts "wrote $lib"
