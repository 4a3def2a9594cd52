# Trace the ring hop from u_rx0 into u_rx2 flat, at the slow corner in func mode
#
# Run from the top of the repository with the partition's sign-off folder in RXS:
#   RXS=build/tdu_rx_lp/signoff_full sta -no_init -no_splash -threads 2 -exit runs/scripts/ring_hop_trace.tcl
#   RXS=build/tdu_rx/signoff_full sta -no_init -no_splash -threads 2 -exit runs/scripts/ring_hop_trace.tcl

set kit_corner slow_1p08V_125C
array set ::env [list \
  CORNER slow MODE func SDC constraints/tdu.func.sdc \
  TOP_NETLIST build/hold_sync/signoff_full/layout/final.v \
  RX_NETLIST $::env(RXS)/layout/final.v \
  TOP_SPEF build/hold_sync/signoff_full/parasitics/$kit_corner.spef \
  RX_SPEF $::env(RXS)/parasitics/$kit_corner.spef]
source tests/signoff/flat_design.tcl
report_checks -path_delay max -through [get_pins u_rx2/ring_in_data[23]] -format full_clock_expanded -digits 3 -fields {cap slew}
