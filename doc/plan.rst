Marmoset-TDU plan
=================

Marmoset-TDU is built as four copies of one hardened partition, ``tdu_rx``,
placed in a 2x2 arrangement around a cross-shaped spine that holds the top
level ``tdu``. Each partition buffers, correlates and interpolates one receive
stream. The spine registers the samples in and out, broadcasts the pilot
chips, collects the correlations over a ring, solves the delays and reprograms
the four interpolators. The block runs at 120 MHz (8.333 ns) in IHP SG13G2.
What you see at the ports and registers, and the arithmetic, is specified in
*Marmoset-TDU interface*. ``LAGS`` is 4, within the accepted 4 to 8 (see the
``LAGS`` choice below).

Units
-----

=================  ============================================================
Partition unit     Function
=================  ============================================================
``rx_input``       Pin registers for the sample and valid, write index
``rx_buffer``      Two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` banks (even samples
                   in bank 0), read offset stepping one sample per cycle
``rx_interp``      4-tap, 32-phase interpolator, eight 12x12 multipliers in two
                   stages, adder tree, rounding and saturation
``rx_corr``        16 complex accumulators (4 x ``LAGS``) of 2 x 20 bits, chip
                   delay lines, one-cycle add or subtract of the clipped sample
``rx_ring``        Ring node, upstream words first and then its own 16
=================  ============================================================

=================  ============================================================
Top unit           Function
=================  ============================================================
``tdu_ingress``    Input registers next to the west pins
``tdu_egress``     Output registers next to the east pins
``tdu_pilot``      ``RM_IHPSG13_1P_256x16_c2_bm_bist`` and broadcast sequencer
``tdu_collect``    Ring sink into ``RM_IHPSG13_1P_256x48_c2_bm_bist``
``tdu_peak``       Powers from one pair of 20x20 squarers, peak lag, parabolic
                   fit on one iterative divider
``tdu_solve``      Least-squares split, smoothing, the four settings
``tdu_regs``       Register port on ``reg_clk``, level handshake into ``clk``
``tdu_seq``        Pilot interval sequencing
=================  ============================================================

Wrappers hold the SRAMs (``sram_2p_512x32``, ``sram_1p_256x16``,
``sram_1p_256x48``), the clock gate (``clock_gate`` on ``sg13g2_slgcp_1``) and
the synchronizers (``reset_sync``, ``sync_bit``). The SRAM BIST inputs are
tied off, and ``A_DLY`` and ``B_DLY`` are tied to 1 as the kit requires.

Floorplan
---------

Each partition is 1,027.20 x 1,028.16 um, with a core of 1,007.04 x
1,005.48 um sized for 56% of cells and macros (derivation below). It is drawn
in its north-west orientation, with the spine on its east and south edges.
Bank 0 lies along the north edge in R0 with its pins facing south. Bank 1 lies
along the west edge below bank 0, rotated R90, with its pins facing east. A
channel of 20.16 um keeps the banks apart, so both pin rows face the logic
region of about 777 x 776 um at the spine corner. Every macro has a halo of
10.08 um, and no unit is fenced inside the partition.

=========  ============  ========================================
Macro      Orientation   Place in the partition (um)
=========  ============  ========================================
Bank 0     R0            (250.16, 797.05) to (935.65, 1,016.82)
Bank 1     R90           (10.08, 91.40) to (229.85, 776.89)
=========  ============  ========================================

Bank 1 in R90 was tried on a placement of this floorplan (run
``tdu_rx_route_trial``, ``runs/tdu_rx_bank1.rst``). Every pin of both banks had
an access point, detailed routing ended with no violations, every supply pin
of bank 1 was reached by a via stack, and with fillers the kit's main DRC
rules left no marker on a window around bank 1 apart from those on the
window's cut lines. Bank 1 therefore stays in R90, and the fallback with both banks in R0
is dropped. DRC of the whole partition is left to sign-off.

======  ==============================================================  =====
Edge    Partition pins, from the outer end toward the inner corner      Pins
======  ==============================================================  =====
South   ``rx_*``, ``eq_*``, ``ip_*``, ``clk`` at the middle of the      115
        logic region, ``pl_*``, ``ring_out_*``
East    ``ring_in_*`` from the inner corner, then ``rst_n``,            53
        ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
======  ==============================================================  =====

The top is a square die of 2,377.62 um. ``u_rx0`` is north-west (R0),
``u_rx1`` north-east (MY), ``u_rx2`` south-west (MX) and ``u_rx3`` south-east
(R180), so that every partition's two pin edges face the cross. The horizontal
arm is 321.30 um (85 rows) and the vertical arm 322.56 um. The arms are sized
for the wires that run along them, not for the spine's cells (see *Partition
area, die and arms*), so the spine is about a quarter full. The odd row count
puts the middle of the horizontal arm between two rails, where the clock's
Metal5 run lies. The specification limits plain channels between partitions to
30 um. Every arm carries cells, but at this fill the rows keep empty stretches
over 30 um (see DR-9 in *Marmoset-TDU design review*).

Both SRAMs lie against the hub along the north side of the horizontal arm, in
R0 with their pins facing south. The pilot SRAM is in the west arm at
(786.66, 1,223.04) um and the 256x48 in the east arm at (1,354.02, 1,223.04)
um, under the ring's last hop from ``u_rx1``. Each fence is one rectangle and
excludes every other cell.

==========  ===================================================================
Region      Contents
==========  ===================================================================
West arm    ``tdu_ingress`` fenced at the west end, the 256x16 pilot SRAM
            against the hub
South arm   ``tdu_regs``, ``tdu_solve`` and the delay registers of
            ``tdu_peak``, fenced over the whole arm
East arm    The 256x48 SRAM at the hub with ``tdu_collect`` fenced in a strip
            under it, ``tdu_egress`` fenced at the east end
Unfenced    ``tdu_peak``, ``tdu_pilot``, ``tdu_seq`` and the reset
            synchronizer, in the rest of the arms and the hub
==========  ===================================================================

The delay registers of ``tdu_peak`` sit with ``tdu_solve`` and ``tdu_regs``
because both read all 256 bits of them, so only the narrow write port crosses
the hub. Fence sizes follow the units' cell area at 50% density, and the
collector's strip its cells at 40%. The global placer packs every unit at the
partition's density of 56% rather than spreading it over the arms. Spread
evenly over arms a quarter full, ``tdu_peak``'s squarers ran from the east end
back to the hub and setup missed by 0.91 ns at global route (run
``tdu_global_route_4``), against 0.62 ns packed (run ``tdu_global_route_5``).

The ring runs from ``tdu_seq`` through ``u_rx0``, ``u_rx2``, ``u_rx3`` and
``u_rx1`` to ``tdu_collect``. Ring output pins are on the partition edge that
faces the horizontal arm and ring input pins on the edge that faces the
vertical arm, both near the inner corner, so every hop is a few hundred
microns across the hub.

A partition uses every layer up to TopMetal1, so no top-level signal crosses
one. Each top pin therefore lies within the span of the arm that meets its
edge. The 100 sample inputs (west) and 100 sample outputs (east) sit within the
horizontal arm, and the 94 clock, reset, strobe, register and scan pins
(south) within the vertical arm. The north edge has no pins.

Clock plan
----------

``clk`` enters on the south edge at the vertical arm. A trunk on TopMetal1 runs
up the middle of the south arm to the hub. From the hub a scripted, symmetric
H-tree runs on Metal5 along the middle of the horizontal arm to the point
opposite each partition's clock pin, and on TopMetal1 legs up and down to the
four pins. All four branches use the same buffers, wire lengths and layers.
The spine's own registers hang on a tree from the hub whose latency is matched
to the partitions' register latency (tap arrival plus partition insertion).
``reg_clk`` has its own small tree from its south pin to ``tdu_regs``.

No tree buffer is placed over an SRAM. The SRAM views obstruct Metal1 to
Metal4 only. The root buffer (``clk_root``, ``sg13g2_buf_16``) sits on the
trunk at the south edge of the hub, and one H-tree buffer (``clk_htree``,
``sg13g2_buf_16``) at the hub drives all four branches without further
buffers: 560.16 um of Metal5 along the middle of the horizontal arm to each
side, then a TopMetal1 leg of 158.15 um up or down to each partition's clock
pin (x = 628.32 and 1,748.64 um). The trunk is 1,028.85 um of TopMetal1. The
script stops if a Metal5 supply shape comes within 0.6 um of the run.

The spine's registers hang on the stock tree builder's trees, one under the
spine root and one under each of the 14 clock gates. Each gate is moved to the
centre of its registers first, and each early entry (gate, memory or register
tree) then gets ``sg13g2_buf_4`` delay buffers ahead of it until its mean
arrival meets the latest entry or the partitions' register latency. The SRAM
clock pins are balanced with the registers in this way, and the SRAMs' input
hold is met with delay cells.

The clock stage sees the trunk and the H-tree only through a lumped model of
their shapes, and the partitions' insertion only as their views give it, so
its estimate of the partitions' register latency falls short by about
0.36 ns. The first ECO round therefore balances the spine again on the routed
layout. It times the block flat, with the partitions as netlists and every
wire extracted, and puts ``sg13g2_buf_4`` buffers ahead of each tree entry
until the middle of the entry's register range meets the middle of the
partitions' range at the slow corner (``clock_balance.tcl``). Hold is repaired
after it in the same round.

=======================================================  ======================
Clock budget at the slow corner                          Plan
=======================================================  ======================
Insertion, trunk from the south pin to the hub           0.8 ns
Insertion, H-tree from the hub to a tap                  0.8 ns
Insertion inside a partition, tap to register            at most 1.6 ns
Insertion in all, against the specification's 5.1 ns     3.2 ns
Skew inside a partition                                  0.35 ns
Skew between the four taps, against 60 ps                0.06 ns
Skew between the spine's tree and the partitions         0.15 ns
Skew over every register, against 0.6 ns                 0.56 ns
=======================================================  ======================

Power plan
----------

==========  ===================================================================
Level       Grid
==========  ===================================================================
``tdu_rx``  Metal1 rails, Metal5 stripes over bank 0 that cross its Metal4
            supply pins, TopMetal1 stripes and supply pins. Bank 1's pins run
            horizontally after rotation and are reached by via stacks
Spine       Metal1 rails, TopMetal1 stripes clear of the clock trunk and
            legs, Metal5 stripes over the two SRAMs that cross their Metal4
            supply pins
Die         TopMetal2 straps over the whole die, joined to the partitions'
            TopMetal1 pins and the spine's TopMetal1 stripes
==========  ===================================================================

The SRAMs' ``VDDARRAY`` is joined to ``VDD`` at both levels, so the block has
one supply pair. TopMetal2 lines wider than 5 um keep 5 um apart where they
run side by side for more than 50 um (the kit's TM2.bR), in straps and rings
too. The specification's static drop of 3% per rail is split as 1.5% at the top
and 1.5% in each partition, because a cell in a partition sees the top's drop
to the partition's TopMetal1 pins plus the partition's own drop from them.

Test plan
---------

Both levels use full scan. The floorplan step swaps every register for the
kit's scan flop (``sg13g2_sdfrbpq_1``), and repair may size some up. Each
partition has four chains. At the top, chain k runs from ``scan_in[k]``
through chain k of ``u_rx0``, ``u_rx2``, ``u_rx3`` and ``u_rx1`` and then
through the top's own ``clk`` flops, and chain 4 holds the ``reg_clk`` flops.
In the placed top (run ``tdu_place_2``) chains 0 to 3 carry 439 or 440 of the
top's registers each and chain 4 carries 67.
No chain mixes clocks or ends on a synchronizer's first stage. Clock gates sit
behind ``clock_gate`` with their test enable on ``scan_en``, on the
accumulators (idle outside pilot blocks and drains), the fit and solve
registers, and the register file.

=========  =============  ===========  ========================================
Mode       ``test_mode``  ``scan_en``  Clocks and state
=========  =============  ===========  ========================================
``func``   0              0            ``clk`` 120 MHz, ``reg_clk`` 30 MHz
``shift``  1              1            25 MHz tester clock on both clock ports,
                                       synchronizers bypassed, gates open
=========  =============  ===========  ========================================

Release 1.3 adds 11 gates in each partition, on the groups listed under Power
recovery, with the same test enable. Shift opens them, so every gated
register stays on its chain. A gate's ``GATE`` input is not observed by the
chains: ``GATE`` or ``SCE`` stuck at 1, and a compare fault that only opens a
gate more often, make a register load its own value and cannot be detected
by any pattern. These faults are untestable by design. ``GATE`` stuck at 0
can be found by a capture cycle that changes a gated group, which the scan
shift simulation does not yet run.

Spare cells
-----------

Release 1.2 adds spare cells to the top's base layers, so that a later change
of function can be made in the metal and via masks alone. The spares are
grouped in islands. Every island contains the same 19 cells:

=====================  =====  ==============================================
Cell                   Count  Use in a late fix
=====================  =====  ==============================================
``sg13g2_sdfrbpq_1``   2      register with reset, on a scan chain
``sg13g2_inv_1``       2      inversion, constant 1 from a tie
``sg13g2_nand2_1``     2      gating, decode
``sg13g2_nor2_1``      2      gating, decode
``sg13g2_a21oi_1``     1      AND-OR (inverted), a select or a set term
``sg13g2_o21ai_1``     1      OR-AND (inverted), a mask with an override
``sg13g2_mux2_1``      2      a register's enable, a bypass
``sg13g2_buf_2``       2      a second driver where a net would exceed its
                              fanout of 8
``sg13g2_tielo``       5      ties of the island's own inputs
=====================  =====  ==============================================

The 14 spares have 34 inputs, and every one of them is tied low through a
tie cell of its own island, at most 7 inputs on a tie, so that no tie net
passes the fanout limit of 8. A fix cuts a tie connection and makes the new
one in metal only. Outputs are left unconnected.

There are 20 islands, 380 cells in all, which is 2.0% of the 18,599 placed
cells of the release 1.1 top. The islands stand where the top's registers are: the
stage seeds 20 centres over the 1,844 registers of the top by farthest point,
moves each centre to the mean of its registers ten times, and stands each
island on the register nearest its centre, so that none falls into the empty
ends of the arms or a gap between units. The legalizer then moves the island's
cells into free sites nearby, with every start cell locked, and keeps them
from under the Metal2 of existing routes, so that the tie nets reach their
pins without moving other nets. In the dense middle of the spine this spreads
an island over up to about 220 um. Every register of the top must have an
island's first spare flop within 400 um (Manhattan), which the stage checks.
The tie nets are routed below Metal5, so that a fix that cuts them leaves the
upper masks alone.

The spare flops are neither clocked nor in a scan chain in the base layout
(``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` all tied low). Therefore the
base keeps the top's logic, clock tree and chains exactly as in release 1.1,
and its ``[frozen]`` table holds them. A fix that uses a spare flop connects
its clock to a leaf net of the register's own clock, ungated where the
register is ungated (most of the top's leaves are gated, and a gated leaf
would clock the spare only when its gate opens). Its reset comes from a
branch of the synchronized reset of that domain, never from the pin, and its
``SCE`` from the ``scan_en`` tree. The spare is stitched in metal into a chain
just ahead of a register on the same leaf, so that full scan holds in the
fixed layout and the shift path into that register sees no skew. Each of
these nets must have room under the fanout limit of 8. A spare buffer of the
island takes the new loads where no net near the island has room.

Targets of the base layout (``signoff/tdu_spares.toml``): 380 cells added, no
start cell moved, removed or resized, and at most 200 nets routed again, which
are the 100 new tie nets and room for the router to move as many neighbours.
A fix of a few registers from the spares (``signoff/tdu_hold_sync.toml``) adds,
removes, moves and resizes nothing and routes at most 60 nets again: per
register its data, output, select, clock, reset and scan nets, the chain links
it cuts into, the tie nets it cuts and the nets whose loads it moves.
The partitions have no spares. A change inside ``tdu_rx`` still needs a new
partition layout with its own sign-off.

Power recovery
--------------

Release 1.3 lowers the power of the receive partition and leaves its function,
outline and pins as they are, so that its new views drop into the release 1.2
top without a change to the top's layout. The partition takes 20.30 mW at
sign-off's workload, of which the clock group takes 30%, the registers 34%,
the memories 24% and the logic 12% (``runs/rx_power.rst``). The workload is
idle for 64% of its cycles, which the modem never is in operation, so every
estimate below is also given for the stretch in which all streams carry
samples and pilot blocks repeat (27.69 mW).

Two measures are planned:

==================================  ===========  ===========  ===========
Measure                             Group cut    Workload     Streaming
==================================  ===========  ===========  ===========
Clock gates on 192 registers that   sequential,  -1.2 mW      -1.2 mW
hold in almost every cycle          clock
Clock tree built for power          clock        -1.8 mW      -1.9 mW
Total (estimate)                                 17.3 mW      24.6 mW
==================================  ===========  ===========  ===========

The target is 18.27 mW at the workload, 10% below release 1.0, with every
target of the specification still met at both levels. The estimate leaves
about 1.0 mW of margin. The first estimate, with the ring word at the pins
gated as well (see below), was 17.1 mW.

Clock gates
~~~~~~~~~~~

Eight groups of registers are clocked in every cycle and change in fewer
than 0.3% of them (3.7% for the pilot chip line during a block). Each group
gets its own ``clock_gate`` (``sg13g2_slgcp_1``), and the start lines one for
each transmitter group, 11 gates in all:

=============================================  =========  =============
Group                                          Registers  Unit
=============================================  =========  =============
Ring word out (``ring_out_data``)              40         ``rx_ring``
Drain state (``busy``, ``lag_select``,         11         ``rx_ring``
``tx_index``, ``own_*``)
Coefficients (``coeff``)                       36         ``rx_interp``
Setting at the pins (``offset_in``,            15         ``rx_buffer``
``phase_in``)
Setting in use (``offset_target``,             27         ``rx_buffer``
``offset_used``, ``step_*``, ``phase_used``)
Read control (``read_phase``, ``read_up``,     27         ``rx_buffer``
``read_down``, ``read_fresh_*``)
Pilot lines (``valid_line``, ``chip_line``)    20         ``rx_corr``
Start line of each transmitter group           4 x 4      ``rx_corr``
=============================================  =========  =============

A gate's enable is true when the group's next value differs from its
current value in any bit. The next value is the exact expression that the
register loaded before, so a gate closes only in cycles where every register
behind it would load its own value, and every register holds the same value
as in release 1.2 in every cycle. ``scan_en`` opens every new gate in shift,
and the asynchronous resets do not pass through the gates. The four start
lines keep a gate each, so that the copies stay apart as before.

The groups take 0.94 mW of the sequential group. Gated, they are clocked in
fewer than 1% of the cycles, which saves about 0.9 mW, and the tree's leaves
that drive them (10% of the sinks, about 0.3 mW) stop with them. The gates
and their compare logic cost about 0.04 mW, because the compared bits rarely
change. Synthesis of the patched RTL gives 16,164 cells without buffers and
ties, 305 (1.9%) more than release 1.0, for the compare logic and the gates
(run ``lp_3``). The core keeps release 1.0's size, whose utilization rises
from 56.1% to 56.4% at the floorplan.

Each enable is timed at its gate's ``GATE`` pin, whose clock arrives ahead of
the registers' by the depth of the gated subtree, through the setup and hold
arcs of the gate's Liberty cell. Six gates compare input pins, so 21 inputs
now also reach a ``GATE`` pin besides their register at the pin:

==========================================  ==============================
Inputs                                      Gate
==========================================  ==============================
``pl_valid``, ``pl_chip`` (5)               ``u_corr.u_line_gate``
``pl_start``                                the four ``u_start_gate``
``ip_offset``, ``ip_phase`` (15)            ``u_buffer.u_setting_in_gate``
==========================================  ==============================

With the input budget of 30% the worst of these has +1.588 ns of setup at the
slow corner (``pl_start`` into the start gate of transmitter 1) and +0.320 ns
of hold at the fast corner (``pl_valid`` and ``pl_chip`` into the line gate),
and the worst of all enables has the same figures (run ``lp_3``,
``runs/scripts/gate_timing.tcl``). Every new gate also opens while the
partition's synchronized reset is low (``!rst_n`` in its enable), so the
groups take their reset values, and the two groups without a reset load
their sources, at the clock edges in reset as the released registers do.

The ring word at the pins (``in_data``, 40 registers, 0.21 mW) was gated as
well in run ``lp_2``. Its enable compared ``ring_in_data``, which the
neighbouring partition drives, so the path from that partition's
``ring_out_data`` register ended at a gate behind the pins rather than at the
register beside them. The port budgets of the assembled block then failed by
up to 1.03 ns at the three ``ring_out_data`` outputs that feed another
partition (DR-55). The group was dropped, since no exact enable exists
without that compare.

Clock tree for power
~~~~~~~~~~~~~~~~~~~~

Release 1.0's tree has 588 ``sg13g2_buf_8``, 26 delay buffers and 144 dummy
loads, with repeaters every 100 um. The new tree keeps ``sg13g2_buf_8`` in
the trunk with repeaters every 200 um, drives the leaves (8 sinks, the fanout
limit) with ``sg13g2_buf_4`` and adds no dummy loads
(``flow/tdu_rx_lp/cts.tcl``). Built on release 1.0's placement, it reported
31% less clock power than the stock settings in the same session (default
activity), a mean latency 0.09 ns lower at the slow corner and 0.06 ns lower
at the fast one, and a spread of 0.306 against 0.340 ns (runs ``lp_tree_a`` to
``lp_tree_g`` in ``runs/rx_power.rst``). Applied to the 6.07 mW clock group
less the gated leaves, that is about 1.8 mW. In the new partition's own
layout (run ``lp_3``, after the ECO stage) the mean latency is 1.480 ns at
the slow corner and 0.601 ns at the fast one, 0.109 and 0.059 ns below
release 1.0's, and the spread is 0.339 and 0.139 ns, against 0.332 and
0.138 ns.

The top's tree is not rebuilt, and it was balanced to release 1.0's partition
latency. A lower latency in the partition moves every path that crosses its
pins by the same amount: outputs leave earlier, so the top's capture loses
hold margin, and inputs are captured earlier, so they lose setup margin. The
port budgets count from the mean arrival at the partition's registers and do
not move. Flat timing of the assembled block decides, and if it misses, a
delay ahead of the tree's root brings the mean latency back.

Left out
~~~~~~~~

Gating the sample path while ``rx_valid`` is low would save in the idle part
of the workload only. The memories already write one word and read the one
bank that holds the next word in each cycle, and both are needed at the pins.
The multipliers' results reach ``eq_i`` and ``eq_q`` in every cycle, also
while ``eq_valid`` is low, so gating them would change the pins. Power
recovery by downsizing was not planned, because the logic is 12% of the
power and leakage 5 uW. Hold buffers take 0.11 mW and stay as the flow places
them.

Resets at the memories and the register port
--------------------------------------------

Release 1.4 changes the top's reset wiring and the register port, and lays the
top out again with the partition of release 1.3.

The control and address pins of both top memories are combinational
functions of registers in ``tdu_pilot``, ``tdu_collect``, ``tdu_seq``,
``tdu_peak``, ``tdu_solve`` and the ``clk`` half of ``tdu_regs``. With an
asynchronous assertion, ``rst_n`` clears those registers between clock edges,
and the pins then move at different times inside a memory's setup window. These
units therefore take their reset from ``reset_sync_clocked``, which samples the
pin at ``clk`` edges, so that the reset is asserted at the second edge that
sees the pin low and released at ``clk`` edge 2 as before. The sample path in
and out (``tdu_ingress``, ``tdu_egress``) keeps ``reset_sync``, so that
``eq_valid`` still falls as soon as ``rst_n`` falls. The control units lag
the partitions by up to two cycles at the assertion, and during that time a
partition in reset only presents an idle ring and ignores the pilot.

A clear launched at a ``clk`` edge still moves the pins late in that cycle,
because the reset net reaches about 1,800 registers and the paths behind their
clear pins carry the hold delays of the memories' inputs. Static timing leaves
clear arcs out, and with them included the first layout of this release
reached the correlation memory's ``A_MEN`` 2.77 ns after the next edge's setup
time. ``A_MEN`` and ``A_WEN`` of both memories are therefore also gated with
the clocked reset itself, which is an ordinary timed path from the
synchronizer's last stage. From the edge that asserts the reset, each memory
sees both pins low, so the address and data that the clears move later in the
cycle are never sampled.

The register half of the port is closed at once by ``rst_n`` (the register
``rejoin``) and opens again at the edge after the one that clears it. From
then on it takes a transfer only while the ``clk`` half reports that it is out
of reset and sees the request level low (``clk_free``, brought to ``reg_clk``
by a two-stage synchronizer). That level is cleared by the pin, and the
``clk`` half raises it only after its own release, so the port can't answer a
transfer with an earlier access's acknowledge, whatever the ratio of the two
clocks. At the rated clocks the first transfer after ``rst_n`` is still taken
at ``reg_clk`` edge 4, and back-to-back transfers keep their pace, because the
free level rises in the same cycle as the acknowledge level falls.

Two rules follow for the integrator. ``clk`` must run while ``rst_n`` is
asserted, because the control units are reset at its edges. A partition's ring
register that ``rst_n`` clears can change inside the setup window of the
collector's input register, so that register can go metastable at a reset
that falls during a drain. Its output drives the correlation memory's enable
and address select, so this hazard is not removed by the new reset, and it is
carried as a weakness of the release.

Both changes are checked by the bench (the register port after a short
``rst_n`` in ``rst_core``, with ``reg_clk`` up to 1 GHz, and ``clk`` stopped in
``rst_reg``), by a proof that no pin of either memory changes between ``clk`` edges while
both resets change at any time (``make formal-macro-pins``), and by the own
check ``memory_gate``, which times the gates from the synchronizer on the
extracted layout. The top keeps release 1.0's floorplan script, outline
and pins, so the partitions and the modem's placement are unchanged, and
release 1.2's spare-cell islands are placed in the new base layers with the
same script.

Derivations
-----------

The figures in this section are worked from this plan, the kit's views and
the run records (``runs/``), and a figure from a run names it. Both levels
have been placed, but no clock tree, routing or extraction has been run, so
every timing figure across a clock tree or a partition edge is still an
estimate. Figures marked as estimates rest on an assumed cell size or wire
delay, or on an unrouted layout.

=======================================================  ======================
Kit data (LEF, Liberty and datasheets)                   Value
=======================================================  ======================
``RM_IHPSG13_2P_512x32_c2_bm_bist``                      685.49 x 219.77 um
``RM_IHPSG13_1P_256x48_c2_bm_bist``                      596.48 x 118.78 um
``RM_IHPSG13_1P_256x16_c2_bm_bist``                      236.80 x 118.78 um
2P read at the slow corner (0.1 ns clock slew, 10 fF)    6.62 ns
1P 256x48 and 256x16 reads at the slow corner            5.32 ns, 5.06 ns
2P ``A_DIN`` hold, slow and fast                         1.03 ns, 0.40 ns
``sg13g2_sdfrbp_1`` clock-to-q (10 fF), slow and fast    0.38 ns, 0.17 ns
``sg13g2_sdfrbp_1`` setup, slow and fast                 0.35 ns, 0.14 ns
``sg13g2_sdfrbp_1`` hold, slow and fast                  -0.22 ns, -0.09 ns
``sg13g2_dlygate4sd3_1`` (5 fF), slow and fast           0.63 ns, 0.29 ns
Repeated wire, ``sg13g2_buf_8`` every 400 um (estimate)  about 0.5 ns per mm
=======================================================  ======================

The flop figures are those of ``sg13g2_sdfrbp_1``. The placed designs use
``sg13g2_sdfrbpq_1``, whose setup on the worst partition path is 0.356 ns
(run ``tdu_rx_place_4``). The wire figure uses the flow platform's signal
parasitics (2.07 ohm and 0.173 fF per um). The kit's fast corners differ in temperature (cells at
1.32 V and -40 C, SRAMs at 1.32 V and -55 C), and the fast corner pairs them.

Accumulator, buffer and offset range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pilot block has at most 256 chips. The correlator's copy of each sample is
clipped to -2047 ... 2047, so an accumulator reaches at most 256 x 2047 =
524,032 in magnitude, inside the 20-bit range of -524,288 to 524,287. Without
the clip, 256 subtractions of -2048 would give +524,288, one past the top.

The buffer spans one pilot interval of 1,024 samples, in two banks of 512
words of which 25 bits are used (I, Q and valid). Because the tap line holds
the sample after the phase-0 tap, a read at offset D fetches the word written
D + 1 edges earlier. At D = 1,023 that is the word being written at the same
edge, which the 2P macro does not resolve, so the top of the range is 1,022.
At D = 1 the word read was written two edges earlier, and a step down reads
its second word at the old offset's distance, so a read never comes closer
than two edges to the write.

Latencies and solve budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage of the sample path is one register. A sample at the top pins in cycle j, at offset D
and phase 0, moves as follows.

==================================================  ===========================
Stage                                               Edge
==================================================  ===========================
Top input register, partition input register        j + 1, j + 2
SRAM write                                          j + 3
SRAM read, D + 1 edges after the write              j + D + 4
Read-data register                                  j + D + 5
First tap, then second tap (the phase-0 tap)        j + D + 6, j + D + 7
Multiply 1, multiply 2                              j + D + 8, j + D + 9
Adder tree and rounding                             j + D + 10
Partition output register, top output register      j + D + 11, j + D + 12
==================================================  ===========================

That is 12 cycles beyond the programmed delay against the specification's 13,
and every stream has exactly the same count.

A strobe in cycle S enters its pin register at edge S + 1. Chip n enters the
broadcast register in ``tdu_pilot`` at edge S + n + 2 (words 0 and 1 from the
prefetch registers, word 2 onward addressed by the registered strobe) and the
partition's input register at edge S + n + 3. That is 3 cycles against the
specification's 4, equal at all four partitions because every branch has the
same registers.

At ``LAGS`` = 8, the worst case of the accepted range, the drain moves 128
words plus the node latencies in about 140 cycles. The fit takes about 20
divider cycles for each of 16 paths (320), the solve and smoothing about 60
and the update about 10. Power and peak search overlap the drain. The total of
about 530 cycles leaves 170 cycles against the specification's 700. At the
chosen ``LAGS`` = 4 a drain is 64 words (16 from each partition), so the
total is about 64 cycles shorter.

Partition area, die and arms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two banks take 2 x 150,650 = 301,300 um². Synthesis at ``LAGS`` = 4
(run ``tdu_rx_synth_2``) gave 15,859 cells without buffers and ties and
249,385 um² of cell area. The floorplan removes ABC's buffers, swaps every
register for its scan flop and sizes a square core for 56% of cells and
macros. That gives a core of 1,007.04 x 1,005.48 um, or 1,012,600 um², which
holds about 567,000 um² of cells and macros, so about 266,000 um² of cells
fill the area outside the banks at about 37%. The die adds 21 sites
(10.08 um) and 3 rows (11.34 um) on each side, 1,027.20 x 1,028.16 um. After
placement (run ``tdu_rx_place_4``) cells and macros take 580,847 um², 57.4%
of the core, and after the tree, hold repair and routing 59.5% (run
``tdu_rx_eco_2``).

RTL freeze
~~~~~~~~~~

The RTL is frozen at the register port's level handshake (review finding
DR-12). From here an RTL change needs a reason from a report, a review or a
failing test. The partition's RTL has not changed since run
``tdu_rx_synth_2``, so its outline is fixed by the derivation above: a core of
1,007.04 x 1,005.48 um at 56% of the measured cell and macro area, in a die of
1,027.20 x 1,028.16 um. The top's outline is fixed at 2,377.62 x 2,377.62 um, with arms derived from
the wires that run along them (below). A known failing test stands against the frozen RTL: the
gate-level runs from random and all-ones starts (``tdu_rx:gatesim`` in
``signoff/pending``).

The spine's synthesis (run ``tdu_synth_1``) gave 12,968 cells without buffers
and ties and 213,632 um². Sized for the spine's cells after the scan swap, with
a tenth added for repair and the tree, and for the two top SRAMs (98,977 um²)
at 50% density, the horizontal arm would be 43 rows (162.54 um) and the die
2,218.86 um (run ``tdu_place_4``). That outline does not route. Global routing
overflowed by 54,335 and the first detailed pass ended with 146,999 violations
(run ``tdu_route_2``), because every partition pin enters through the arms and
the arms hold the spine's wires as well. The routed wires detoured over the
partitions, where the router has no tracks.

The arms are therefore sized for their wires. In the placed top of run
``tdu_route_2``, 752 nets had pins on both sides of the busiest cut of the east
arm, just east of the 256x48. Each needs a horizontal track on Metal3 or Metal5
(two tracks every 0.42 um), and about half of the tracks are free once the
cells' own wiring and the grid are in, so the arm must be at least
752 x 0.42 / 2 / 0.5 = 316 um. The next odd row count is 85 rows, 321.30 um.
The vertical arm is 322.56 um, the horizontal arm plus twice the partitions'
excess of height over width, cut to an even number of sites so that the hub
falls on a site. The die is 2 x 1,028.16 + 321.30 = 2,377.62 um. Global routing
of this outline overflows by 23 on 176,701 units of demand, 14.8% of the
resources (run ``tdu_global_route_5``).

The top's outline is fixed at RTL freeze by this derivation. The 752 nets are
a measured figure of a placement that no longer exists, and the margin is
carried by the 50% share of free tracks.

The east arm was first meant to hold ``tdu_peak`` beside the 256x48. By the
synthesized areas (``tdu_peak`` alone is 110,096 um² after the scan swap),
``tdu_peak``, ``tdu_collect`` and the egress registers need about 223,000 um²
there with the memory, against about 155,000 um² of room (run
``tdu_place_2``). ``tdu_peak`` is therefore left unfenced. A single fence of
two boxes for it (west and north arm) failed legalization on 526 cells (run
``tdu_place_1``), because the global placer put most of its cells over
``u_rx0`` inside the boxes' bounding box, so every fence is one rectangle.

SRAM reads and hold across the hub
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2P read of 6.62 ns becomes 6.95 ns with 5% late derate. After 0.25 ns of
uncertainty, 0.16 ns of OCV on the partition's tree (5% of 1.6 ns on each
side) and the capturing scan flop's 0.35 ns of setup, 8.333 - 6.95 - 0.25 -
0.16 - 0.35 = 0.62 ns remains. Read data is therefore registered next to the
pins with no logic between, and any lateness of the SRAM clock against that
register comes out of the 0.62 ns. The same sum leaves 1.98 ns for the 256x48
and 2.25 ns for the 256x16. In the placed partition (run ``tdu_rx_place_4``)
the worst path is a bank 1 read through one repair buffer, at +0.500 ns with
ideal clocks. Once the 0.16 ns of tree OCV is taken off, about 0.34 ns remains
(estimate).

Paths between partitions, and between spine and partition, diverge at the hub
over about 2.4 ns of tree on each side at the slow corner and 1.2 ns at the
fast corner. 5% OCV early and late costs 0.24 ns and 0.12 ns of hold. With
0.05 ns of uncertainty and 0.06 ns between taps, a hop needs 0.35 ns (slow)
and 0.23 ns (fast). A direct flop-to-flop hop gives clock-to-q less hold,
0.60 ns and 0.26 ns. The fast corner keeps only 0.03 ns before any offset
between the two registers, so the partition's early port budgets carry the
margin (see the port budgets below).

Each SRAM input carries two ``sg13g2_dlygate4sd3_1`` after its register. That
gives 0.38 + 1.26 = 1.64 ns at the slow corner against 1.03 ns of hold, 0.05 ns
of uncertainty and 0.35 ns of skew, and 0.75 ns at the fast corner against
0.40 + 0.05 ns and half the slow skew, 0.63 ns in all.

=======================================================  =====  ===============
Hold buffers (estimates, limit 8% of cell area)          Cells  Share
=======================================================  =====  ===============
Partition, about 90 driven SRAM inputs                   180    1.0%
Partition, 89 input and 67 output ports                  156    0.8%
Top, 86 driven SRAM inputs                               172    1.1%
Top, 145 input ports against the spine tree's offset     145    1.0%
=======================================================  =====  ===============

With about 1% more at each level for register-to-register paths, that is
about 2.8% in each partition and 3.1% at the top, all of it estimated from
``sg13g2_dlygate4sd3_1`` at 16.33 um².

Port budgets
~~~~~~~~~~~~

Every partition port is registered next to its pin, and so is the register
on the other side, in the spine or in the neighbour partition. Budgets count
from the mean clock arrival at the partition's registers, as in sign-off
timing. The far register's clock is taken within 0.21 ns of that mean (0.15 ns
spine to partition, 0.06 ns between taps). The longest route runs from the
ingress fence at the west end (x below 94 um) to the sample pins of ``u_rx1``
and ``u_rx3`` (x about 1,969 to 2,089 um), about 2.1 mm or 1.1 ns (estimate).
Both late budgets are 30% of the period, and one set serves all four
placements. In shift mode the late budgets are 30% of the 40 ns period and
the early budgets are unchanged.

==============  =======  ======================================================
Budget          Value    Derivation
==============  =======  ======================================================
Input, late     2.5 ns   0.38 clock-to-q + 1.0 wire + 0.21 offset + 0.24 OCV =
                         1.83 ns outside, leaving 8.333 - 2.5 - 0.25 =
                         5.58 ns from pin to register, 5.23 ns after setup
Output, late    2.5 ns   1.0 wire + 0.35 setup + 0.21 offset + 0.24 OCV =
                         1.80 ns outside
Input, early    -0.2 ns  Far data changes 0.17 clock-to-q - 0.21 offset -
                         0.12 OCV = -0.16 ns from the mean (fast corner)
Output, early   -0.3 ns  Far register needs 0.21 offset + 0.12 OCV - 0.09 hold
                         = 0.24 ns of hold after the mean (fast corner)
==============  =======  ======================================================

The slow-corner early figures (-0.09 ns and 0.23 ns) fall inside the same
budgets. The negative early budgets make each partition carry the boundary
hold margin itself, the same at all four placements, so the dense spine needs
no delay cells for it. Flat timing, not yet run, closes the paths that cross,
which need about 3 ns of the period.

The top's port budgets (listed in *Marmoset-TDU integration*) also count from
the mean clock arrival. Outputs leave 3.88 ns for about 0.5 ns of clock-to-q
and pin buffer, and inputs 4.43 ns (samples) and 3.98 ns (strobe) from pin to
register. Clock insertion therefore does not come out of these budgets,
and the chip's tree is balanced to the block's registers rather than to the
``clk`` pin. The minimum input delay of 0 ns also counts from the mean
arrival, so an input register needs hold delay only for its own offset from
that mean, which the partition's early budgets already carry.

``LAGS`` choice
~~~~~~~~~~~~~~~

Only the acquisition range changes with ``LAGS``, so it is set within 4 to 8
to come nearest 16,000 cells per partition. The first synthesis at the planned
6 (run ``tdu_rx_synth_1``) gave 19,010 cells without buffers and ties, 19%
above the plan, and ``LAGS`` = 4 (run ``tdu_rx_synth_2``) gave 15,859, 1% under
it. By these two runs each lag adds about 1,600 cells, so 5 would come to
about 17,400 (estimate), and 4 is the nearest. The tag, the correlation banks
and the solve budget still cover ``LAGS`` = 8. The top came to 12,968 cells
(run ``tdu_synth_1``) against the planned 13,000, so its planned size stands.
