# Marmoset-TDU receive partition (hardened, placed four times)
kind = "block"
kit = "ihp-sg13g2"

# the partition is planned at 16,000 cells; the setting is twice that,
# because synthesis settings alone move the count by about half
cells = 32000

[limits]
# static drop of 3% per rail, shared out as 1.5% at the top and 1.5% in each partition
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# main clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# every clock in scan shift runs at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline fixed at RTL freeze: 1,027.20 x 1,028.16 um, the frozen cells and banks at 56%
[[goal]]
figure = "die_area_um2"
min = 1056000
max = 1056200
