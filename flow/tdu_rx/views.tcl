# Receive partition timing view of one corner

source flow/tdu_rx/setup.tcl

set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Load one corner only, because with several loaded every view gets the slow clock-to-output.
read_views $macros $corner
read_db $build_dir/final.odb

# extract the routed wires
# The kit's rules are nominal, so the corner's spread is applied through the capacitance unit,
# as sign-off applies it.
set spread [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set nominal $build_dir/rx_${corner}_nominal.spef
write_spef $nominal
set spef $view_dir/tdu_rx_$corner.spef
set input [open $nominal]
set output [open $spef w]
puts -nonewline $output [regsub {\*C_UNIT 1 PF} [read $input] "*C_UNIT $spread PF"]
close $input
close $output
file delete $nominal
puts "wrote $spef"
read_spef $spef

# Read the functional constraints with set_driving_cell and set_load turned into no-ops,
# because the model would count the ports' driving cell and load into every arc, and the top
# then counts its own a second time (0.02 pF put 44 to 48 ps on every output at the slow corner).
foreach command {set_driving_cell set_load} {
  rename $command ${command}_kept
  proc $command {args} {}
}
set ::clock_tree_built 1
read_constraints $sdc_files $report_dir/views_${corner}_sdc.log
foreach command {set_driving_cell set_load} {
  rename $command ""
  rename ${command}_kept $command
}

# Free the test inputs, so that the view carries the scan paths for the shift mode too.
unset_case_analysis [get_ports {scan_en test_mode}]

write_timing_model -scene $corner -library_name tdu_rx_$corner -cell_name tdu_rx \
  $view_dir/tdu_rx_$corner.lib
puts "wrote $view_dir/tdu_rx_$corner.lib"

# keep the constraints as read for this corner
write_sdc $view_dir/tdu_rx_$corner.sdc
puts "wrote $view_dir/tdu_rx_$corner.sdc"
