# Marmoset-TDU top level (spine and assembled block)
kind = "block"
kit = "ihp-sg13g2"

# the top's own logic is planned at 13,000 cells; the setting is twice that,
# because synthesis settings alone move the count by about half
cells = 26000

[limits]
# static drop of 3% per rail, shared out as 1.5% at the top and 1.5% in each partition
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 33.333
uncertainty_ns = [0.05, 0.25]

# every clock in scan shift runs at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# sample inputs from the front end (west edge)
[[timing.port]]
name = ["rx_valid*", "rx_i*", "rx_q*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# pilot strobe (south edge)
[[timing.port]]
name = ["pilot_strobe"]
modes = ["func"]
input_ns = [0.0, 3.75]

# sample outputs to the MIMO equalizer (east edge)
[[timing.port]]
name = ["eq_valid*", "eq_i*", "eq_q*"]
modes = ["func"]
output_ns = [0.0, 4.2]

# register port on reg_clk (south edge): 40% of its period
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# throughput and latency, from the FIGURE lines of the top-level testbench
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_solve_cycles"
max = 700

[[goal]]
figure = "bench_sample_latency_cycles"
max = 13

# square outline fixed at RTL freeze, 2,377.62 um a side; it may shrink, never grow
[[goal]]
figure = "die_area_um2"
max = 5653100
