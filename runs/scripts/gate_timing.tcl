# Setup and hold at the enable pins of the release 1.3 clock gates, one corner a session
#
# Run from the top of the repository, after the partition's sign-off run has extracted it:
#   BUILD_DIR=build/tdu_rx_lp CORNER=slow openroad -no_init -threads 2 -exit runs/scripts/gate_timing.tcl
#   BUILD_DIR=build/tdu_rx_lp CORNER=fast openroad -no_init -threads 2 -exit runs/scripts/gate_timing.tcl

source flow/tdu_rx/setup.tcl

set corner $::env(CORNER)
set kit_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_views $macros $corner
read_db $build_dir/final.odb
read_spef $build_dir/signoff_full/parasitics/$kit_corner.spef
set ::clock_tree_built 1
read_sdc constraints/tdu_rx.func.sdc

# the gates that release 1.3 adds, by instance
set gates {
  u_buffer.u_setting_in_gate u_buffer.u_setting_gate u_buffer.u_read_control_gate
  u_interp.u_coeff_gate u_ring.u_drain_gate u_ring.u_out_data_gate
  u_corr.u_line_gate u_corr.g_tx[0].u_start_gate u_corr.g_tx[1].u_start_gate
  u_corr.g_tx[2].u_start_gate u_corr.g_tx[3].u_start_gate
}

# report the worst path into each enable, and the worst from an input pin
puts [format "%-32s %-8s %10s %10s %10s %10s" gate corner setup hold "pin setup" "pin hold"]
foreach gate $gates {
  set pin [get_pins "$gate.u_cell/GATE"]
  set slacks {}
  foreach check {max min} {
    lappend slacks [get_property [lindex [find_timing_paths -to $pin -path_delay $check] 0] slack]
  }
  foreach check {max min} {
    set paths [find_timing_paths -from [all_inputs] -to $pin -path_delay $check]
    lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "-"}]
  }
  set columns {}
  foreach slack $slacks {
    if {$slack eq "-"} {
      lappend columns -
    } else {
      lappend columns [format %.3f $slack]
    }
  }
  puts [format "%-32s %-8s %10s %10s %10s %10s" $gate $corner {*}$columns]
}
