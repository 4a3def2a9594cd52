# Trace the func slow setup path into u_pilot.prefetch0[11] in one layout of release 1.2
#
# The block is timed flat with both levels' extracted parasitics, as the own check flat_timing
# does, and the paths into u_pilot.prefetch0[11] are reported with their clock paths expanded,
# together with the clock leaf nets of the launch and capture registers.
#
# Run from the top of the repository, once for each layout:
#   LAYOUT=build/spares sta -no_init -no_splash -threads 2 -exit runs/scripts/trace_setup_1_2.tcl \
#     > build/spares/checks/trace_setup_1_2.txt
#   LAYOUT=build/hold_sync sta -no_init -no_splash -threads 2 -exit runs/scripts/trace_setup_1_2.tcl \
#     > build/hold_sync/checks/trace_setup_1_2.txt

set layout $::env(LAYOUT)
set kit_corner slow_1p08V_125C
array set ::env [list \
  CORNER slow MODE func SDC constraints/tdu.func.sdc \
  TOP_NETLIST $layout/signoff_full/layout/final.v \
  RX_NETLIST build/tdu_rx/signoff_full/layout/final.v \
  TOP_SPEF $layout/signoff_full/parasitics/$kit_corner.spef \
  RX_SPEF build/tdu_rx/signoff_full/parasitics/$kit_corner.spef]
source tests/signoff/flat_design.tcl

set endpoint {u_pilot.prefetch0[11]$_DFFE_PP_}
set launches {run$_DFFE_PN1P_ pilot_req$_DFF_PN0_}
set fields {slew cap fanout input_pin net}

puts "\n== $layout: worst paths into $endpoint, one for each startpoint"
report_checks -path_delay max -to [get_pins $endpoint/D] -group_path_count 8 -endpoint_path_count 8 \
  -unique_paths_to_endpoint -format end -digits 3
foreach launch $launches {
  set paths [find_timing_paths -path_delay max -from [get_cells $launch] -to [get_pins $endpoint/D]]
  puts [format "slack %s to %s: %.4f ns" $launch $endpoint [get_property [lindex $paths 0] slack]]
}

foreach launch $launches {
  puts "\n== $layout: $launch to $endpoint, clock paths expanded"
  report_checks -path_delay max -from [get_cells $launch] -to [get_pins $endpoint/D] \
    -format full_clock_expanded -fields $fields -digits 3
}

# the clock leaf nets of the registers on the path and of the register the spare flop joins
foreach reg [list {*}$launches $endpoint {u_pilot.prefetch0[14]$_DFFE_PP_}] {
  set net [get_full_name [get_nets -of_objects [get_pins $reg/CLK]]]
  puts "\n== $layout: clock leaf of $reg"
  report_net -digits 4 $net
}

# the nets of the path from run whose delay moved between the layouts
foreach net {clknet_0_u_regs.config_clk _00133_ net2151 net2149 net3708 net4148 _01674_ net1995 net1912} {
  puts "\n== $layout: net $net"
  report_net -digits 4 $net
}
