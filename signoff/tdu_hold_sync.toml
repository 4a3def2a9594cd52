# release 1.2: the spares' top with the taken hold bits made in metal and vias, held to the top's limits
include = "signoff/tdu.limits.toml"
name = "tdu_hold_sync"
design = "designs/tdu_hold_sync.json"
patience = 3

[vars]
# partition views: its final ones (-D views=...)
views = "build/tdu_rx/views"

[files]
synth = "build/hold_sync/synth.v"
odb = "build/hold_sync/final.odb"
gds = "build/hold_sync/final.gds"

# The change is made in metal and vias from the spares of layout A, so the base layers and the
# upper masks stay as they are.
[frozen]
start = "build/spares/final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_regs.track_hold[0]", "u_regs.track_hold[1]", "u_regs.track_hold[2]", "u_regs.track_hold[3]"]
reason = "The change moves two loads of each track_hold net to the taken bit and adds the spare MUX2, so the four nets are routed again below Metal5. In layout A each of them climbed to Metal5 through one Via4, which the new route below Metal5 no longer has (run hold_sync_3, runs/release_1_2.rst). Every other net keeps Via4 and Metal5 as they are."

# the change's own targets, from the spare-cell plan (doc/plan.rst)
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
max = 60

# release 1.0's bench figures (run make_signoff_3) stand for release 1.2
[[goal]]
figure = "bench_solve_cycles"
max = 206

[[goal]]
figure = "bench_sample_latency_cycles"
max = 12

# Faults of the taken hold bits, each planted in the patched copy of the RTL, that the bench's
# run hold must catch. tests/cases/hold_sync_faults.sh writes the patches. A fault that drops
# the reset of update_hold is left out, because no output shows it (DR-39, DR-44).
[[fault]]
patch = "tests/cases/hold_sync_fault_hold_not_taken.patch"
fails = "bench:run/test=hold,seed=12"

[[fault]]
patch = "tests/cases/hold_sync_fault_hold_taken_late.patch"
fails = "bench:run/test=hold,seed=12"

[[fault]]
patch = "tests/cases/hold_sync_fault_hold_taken_at_update.patch"
fails = "bench:run/test=hold,seed=12"

[[fault]]
patch = "tests/cases/hold_sync_fault_hold_streams_swapped.patch"
fails = "bench:run/test=hold,seed=12"

[[fault]]
patch = "tests/cases/hold_sync_fault_hold_kept_forever.patch"
fails = "bench:run/test=hold,seed=12"

[[fault]]
patch = "tests/cases/hold_sync_fault_hold_lost_in_port_reset.patch"
fails = "bench:run/test=hold,seed=12"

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
gds = "build/tdu_rx/final.gds"
lib = { slow = "$views/tdu_rx_slow.lib", typical = "$views/tdu_rx_typ.lib", fast = "$views/tdu_rx_fast.lib" }
report = "build/tdu_rx/signoff_full/report.json"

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
