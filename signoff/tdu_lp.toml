# release 1.3: layout B of release 1.2 with the lower-power partition, held to the top's limits
include = "signoff/tdu.limits.toml"
name = "tdu_lp"
design = "designs/tdu_lp.json"
patience = 3

[vars]
# partition views: the new partition's final ones (-D views=...)
views = "build/tdu_rx_lp/views"

# The top's database is layout B's, and only the partition's GDS is merged anew.
[files]
synth = "build/hold_sync/synth.v"
odb = "build/tdu_lp/final.odb"
gds = "build/tdu_lp/final.gds"

# The new partition keeps release 1.0's outline, pins and abstract, so the top is not changed.
[frozen]
start = "build/hold_sync/final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 1.3 replaces only the partition's layout and views. The top's database is a copy of release 1.2's layout B, and every layer of it is held. The start is B's DEF, because sign-off takes a start database that equals the final one for the final file itself."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# release 1.0's bench figures (run make_signoff_3) stand for release 1.3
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
sdc = ["constraints/tdu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu.shift.sdc"]

# kit memories, the 2P inside the partition
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# receive partition, with its own full run as its level
[[macro]]
name = "tdu_rx"
lef = "$views/tdu_rx.lef"
gds = "build/tdu_rx_lp/final.gds"
lib = { slow = "$views/tdu_rx_slow.lib", typical = "$views/tdu_rx_typ.lib", fast = "$views/tdu_rx_fast.lib" }
report = "build/tdu_rx_lp/signoff_full/report.json"

# register port
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "no writable field is wider than 16 bits, so writes ignore reg_wdata[31:16] (doc/interface.rst, register port)"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the register port, each into a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write", "u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.read_data"]
reason = "held request and read data, copied through a clock gate opened by the synchronized level of the same transfer"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift test_mode takes the pin resets past the synchronizers to every register, and the tester holds them deasserted"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_rx0.rst_n", "u_rx1.rst_n", "u_rx2.rst_n", "u_rx3.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n through its own reset_sync, which the partition's own sign-off run judges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through reset_sync in each domain and in each partition"

# end of the reg_clk chain
[[crossing]]
scheme = "static"
from = ["u_regs.clk_side_up"]
to = ["scan_out"]
modes = ["func"]
reason = "the synchronized release of rst_n into reg_clk, cleared by rst_n and then held high; scan_out[4] carries it only as the last bit of the reg_clk chain, which is read in shift mode"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement, and the RTL ties scan_out[4] low"

# shift port budgets, 30% of the tester's period outside the block
[[timing.port]]
name = ["scan_in*", "scan_out*", "rx_*", "eq_*", "pilot_strobe", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports in functional mode, the partitions' share
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20

# drivers and loads of the functional ports
[[timing.port]]
name = ["rx_*", "eq_*", "pilot_strobe", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# clock, reset and test inputs
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"
