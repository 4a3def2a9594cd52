# Receive partition, functional mode

source /opt/signoff/sdc.tcl

set period 8.333

# clk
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

# Hold scan shift and the reset bypass off, because neither is used in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# reset
# rst_n is asserted asynchronously and reaches only the reset synchronizer. Bound it to one
# period and drop its hold check, because the synchronizer accepts an arrival at any time.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# partition ports
# Both ends of every port are registers beside the pins. Outside the partition an input
# carries the far register's clock-to-output (about 0.5 ns at the slow corner), up to about
# 1.9 mm of repeated top-level wire (about 1.25 ns) and the clock divergence at the hub
# (0.24 ns of OCV and 0.06 ns between taps), 2.05 ns in all. An output carries the same wire
# and clock terms plus the far register's setup (0.35 ns), 1.9 ns in all. Both are budgeted at 30% of
# the period (2.5 ns), which leaves the top its margin and the partition 5.6 ns from pin to
# register. The early budgets are -0.2 ns on inputs and -0.3 ns on outputs, because at the fast
# corner a far register can launch or capture about 0.27 ns away from the mean arrival, and
# each partition must carry that hold margin itself at all four placements.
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
