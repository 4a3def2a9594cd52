# Top level, functional mode

source /opt/signoff/sdc.tcl

set clk_period 8.333
set reg_period 33.333

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# reg_clk
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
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

# Hold scan shift and the reset bypass off, because neither is used in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# register port handshake
# reg_clk and clk are asynchronous. Only the request and acknowledge toggles cross, each into a
# two-stage synchronizer, and the held request and read data are taken once a synchronized
# toggle has settled. Bound every crossing path to one clk period, so that held data is stable
# before the far side can sample it, and drop hold, which has no meaning between the two clocks.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets
# Both resets are asserted asynchronously and reach only reset synchronizers, here and in the
# partitions. Bound each to one clk period and drop its hold check, because a synchronizer
# accepts the release at any time.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# samples in and out
set clk_outside [at_mean_arrival clk]
set sample_inputs [get_ports {rx_valid[*] rx_i[*] rx_q[*]}]
set sample_outputs [get_ports {eq_valid[*] eq_i[*] eq_q[*]}]
set_input_delay {*}$clk_outside -max 3.3 $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs
set_output_delay {*}$clk_outside -max 4.2 $sample_outputs
set_output_delay {*}$clk_outside -min 0.0 $sample_outputs

# pilot strobe
set_input_delay {*}$clk_outside -max 3.75 [get_ports pilot_strobe]
set_input_delay {*}$clk_outside -min 0.0 [get_ports pilot_strobe]

# The chains are idle in this mode, but their ports still reach registers through the
# partitions' views. They get the partitions' share of 30% of the period.
set scan_budget [expr {0.30 * $clk_period}]
set_input_delay {*}$clk_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# register port
set reg_outside [at_mean_arrival reg_clk]
set reg_budget [expr {0.40 * $reg_period}]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max $reg_budget $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs
