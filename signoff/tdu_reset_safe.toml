# release 1.4: a new layout of the top from the reset-safe RTL, with release 1.3's partition, held to the top's limits
include = "signoff/tdu.limits.toml"
name = "tdu_reset_safe"
design = "designs/tdu_reset_safe.json"
patience = 3

[vars]
# partition views: the partition's final ones (-D views=...)
views = "build/tdu_rx_lp/views"

[files]
synth = "build/reset_safe/synth.v"
odb = "build/reset_safe/final/final.odb"
gds = "build/reset_safe/final/final.gds"

# The top is laid out again, so only its ports, outline and pins are held to the released top's.
[frozen]
start = "build/tdu/floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.4 changes the top's RTL and lays the top out again with the same floorplan script. The start is the floorplan of release 1.0's top, whose die, core, pin shapes and pin order every later release kept, so that the block drops into the same place on the modem die."

# release 1.0's bench figures (run make_signoff_3) stand for release 1.4
[[goal]]
figure = "bench_solve_cycles"
max = 206

[[goal]]
figure = "bench_sample_latency_cycles"
max = 12

# Faults of the taken hold bits, each planted in the patched copy of the RTL, that the bench's
# run hold must catch. RELEASE=reset_safe tests/cases/hold_sync_faults.sh writes the patches. A fault that drops
# the reset of update_hold is left out, because no output shows it (DR-39, DR-44).
[[fault]]
patch = "tests/cases/reset_safe_fault_hold_not_taken.patch"
fails = "bench:run/test=hold,seed=12"

[[fault]]
patch = "tests/cases/reset_safe_fault_hold_taken_late.patch"
fails = "bench:run/test=hold,seed=12"

[[fault]]
patch = "tests/cases/reset_safe_fault_hold_taken_at_update.patch"
fails = "bench:run/test=hold,seed=12"

[[fault]]
patch = "tests/cases/reset_safe_fault_hold_streams_swapped.patch"
fails = "bench:run/test=hold,seed=12"

[[fault]]
patch = "tests/cases/reset_safe_fault_hold_kept_forever.patch"
fails = "bench:run/test=hold,seed=12"

[[fault]]
patch = "tests/cases/reset_safe_fault_hold_lost_in_port_reset.patch"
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
from = ["u_regs.req_level", "u_regs.ack_level", "u_regs.clk_free"]
reason = "request, acknowledge and free levels of the register port, each into a sync_bit"

# end of the reg_clk chain
[[crossing]]
scheme = "static"
from = ["u_regs.hold_addr"]
to = ["scan_out"]
modes = ["func"]
reason = "the chain that the layout stitches through the reg_clk registers ends on a bit of the held register address, so scan_out[4] carries that bit only as scan data, which the tester reads in shift mode"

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
scheme = "other"
from = ["rst_n"]
to = ["u_regs.clk_free"]
modes = ["func"]
reason = "rst_n clears the free level of the register port's clk half at once, and the level reaches reg_clk only through the synchroniser u_free_sync, so that the register half never reads a free level from before the reset (doc/interface.rst, register port)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_regs.rejoin"]
modes = ["func"]
reason = "rst_n closes the register port at once, and the register half opens it again only at a reg_clk edge after its synchronized copy of rst_n has cleared the half (doc/interface.rst, register port)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously, and taken through reset_sync in each domain and in each partition, and through reset_sync_clocked, which samples rst_n at clk edges, for the top's control units"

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
