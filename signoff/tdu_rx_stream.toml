# a partition's power over the streaming stretch of sign-off's workload: release 1.0's by
# default, release 1.3's with -D layout=tdu_rx_lp
include = "signoff/tdu_rx.limits.toml"
name = "tdu_rx_stream"
design = "designs/$layout.json"

[vars]
layout = "tdu_rx"

[files]
synth = "build/$layout/synth.v"
odb = "build/$layout/final.odb"
gds = "build/$layout/final.gds"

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

# The workload case runs from cycle 7,818 to 15,086 (tb/tdu_tb.sv, play_case), with samples on
# every stream and a pilot block every 1,024 cycles, as in the modem. The rest of the run is
# reset, register loading and idle.
[power]
from_ns = 65150
to_ns = 125710
