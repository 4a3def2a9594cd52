# Top level, scan shift

source /opt/signoff/sdc.tcl

set period 40.0

# tester clock on both clock ports
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Hold the chains in shift and the resets on the pins, because that is how the tester drives the block.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# clock domains
# No chain runs between the two clock ports, and their trees differ in insertion by several
# nanoseconds, so whatever still crosses between them is treated as asynchronous, as in
# functional mode. Bound it to one period and drop hold.
set_max_delay -ignore_clock_latency $period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets
# With test_mode high both resets pass the synchronizers and reach their registers directly.
# Bound them to one period and drop their hold checks, because the tester holds them still
# while shifting.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# scan chains
# Chains 0 to 3 run on clk and chain 4 on reg_clk. Each port gets 30% of the tester's period
# outside the block.
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]
set budget [expr {0.30 * $period}]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$clk_outside -max $budget $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max $budget $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$reg_outside -max $budget [get_ports {scan_in[4]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$reg_outside -max $budget [get_ports {scan_out[4]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[4]}]

# functional ports
# They are still while shifting. The same 30% keeps their paths constrained.
set clk_inputs [get_ports {rx_valid[*] rx_i[*] rx_q[*] pilot_strobe}]
set clk_outputs [get_ports {eq_valid[*] eq_i[*] eq_q[*]}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$clk_outside -max $budget $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max $budget $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs
set_input_delay {*}$reg_outside -max $budget $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max $budget $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs
