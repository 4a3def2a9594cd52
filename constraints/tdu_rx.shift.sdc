# Receive partition, scan shift

source /opt/signoff/sdc.tcl

set period 40.0

# tester clock on clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Hold the chains in shift and the resets on the pin, because that is how the tester drives the partition.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# reset
# rst_n is asserted asynchronously and, with test_mode high, reaches every register. Bound it
# to one period and drop its hold check, because the tester holds it still while shifting.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# partition ports
# The same split as in functional mode, 30% of the period outside for each direction, holds
# the tester's top-level scan wiring with a wide margin, and the early budgets are those of
# functional mode, since the hold terms do not depend on the period.
set outside [at_mean_arrival clk]
set input_budget [expr {0.30 * $period}]
set output_budget [expr {0.30 * $period}]
set inputs [get_ports {rx_valid rx_i[*] rx_q[*] pl_start pl_valid pl_chip[*]
                       ring_in_valid ring_in_last ring_in_data[*]
                       ip_load ip_offset[*] ip_phase[*]}]
set outputs [get_ports {eq_valid eq_i[*] eq_q[*] ring_out_valid ring_out_last ring_out_data[*]
                        scan_out[*]}]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min -0.2 $inputs

# Give scan_in 45% of the period outside, because in u_rx0 it comes straight from the top's
# port, which keeps 30% for the chip, and the top's wire from the south edge adds 0.59 ns
# (run tdu_signoff_6). Each scan input reaches only the first flop of its chain.
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -0.2 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min -0.3 $outputs
