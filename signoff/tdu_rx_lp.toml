# release 1.3: the receive partition at lower power, with release 1.0's function, outline and pins
include = "signoff/tdu_rx.limits.toml"
name = "tdu_rx_lp"
design = "designs/tdu_rx_lp.json"

[files]
synth = "build/tdu_rx_lp/synth.v"
odb = "build/tdu_rx_lp/final.odb"
gds = "build/tdu_rx_lp/final.gds"

# The new views must drop into the released top, so the pins and the outline stay as placed.
[frozen]
start = "build/tdu_rx/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The partition is laid out again from the patched RTL, and only its ports, pin shapes, pin order and outline are held to release 1.0, because the top's layout is not changed."

# the plan's targets (doc/plan.rst, Power recovery): 10% below release 1.0's 20.30 mW at the same
# workload, and release 1.0's bench figures (run make_signoff_3)
[[goal]]
figure = "power_mw"
max = 18.27

[[goal]]
figure = "bench_solve_cycles"
max = 206

[[goal]]
figure = "bench_sample_latency_cycles"
max = 12

[timing]
max_slew_ns = 1.0
max_fanout = 8

[[mode]]
name = "func"
sdc = ["constraints/tdu_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu_rx.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the top's memories, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift test_mode takes the pin reset past the synchronizer to every register, and the tester holds it deasserted"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, asserted asynchronously and released through reset_sync"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

# functional port budgets, 30% of the period outside the partition
[[timing.port]]
name = ["rx_*", "pl_*", "ring_in_*", "ip_*", "scan_in*", "eq_*", "ring_out_*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20

# shift port budgets, the same split of the tester's period
[[timing.port]]
name = ["rx_*", "pl_*", "ring_in_*", "ip_*", "scan_in*", "eq_*", "ring_out_*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clock, reset and test inputs
[[timing.port]]
name = ["clk", "rst_n", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"
