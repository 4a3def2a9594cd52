Marmoset-TDU release results
============================

Each section below gives how a release was made and the figures that its clean run reached,
target by target. The current release, 1.5, is described in the README. The layouts of the tops
of releases 1.0 to 1.3 are built by ``make signoff`` at commit fc5b328, and the scripts of their
changes on the released top stay in ``eco/``.

Release 1.0
-----------

Release 1.0 is commit ecaf4c1. It quotes the clean run ``make_signoff_3`` at commit a94a0da
(4,980 s), in which ``tdu_rx`` passes sign-off with 30 checks and ``tdu`` with 31, and every own
check passes except ``channels``. Its figures are in the table below. The RTL and
testbench of release 1.0 are locked as they stand at edc4981.

These items are open in release 1.0 (see the README at the release commit, *What is open*):

- Plain channels at the top, 1,009 empty row stretches over 30 um, the one row in
  ``signoff/pending``
- Two SRAM input nets of the partition over 200 on the stricter antenna deck
- Mutant survivors that change no pin value
- The ECO's repeater search between partitions, which follows one buffer on each net

The commits after the release up to edc4981 add ``make interface-slack`` and otherwise change
documents, run records and one comment, with no flow stage touched (``runs/make_signoff.rst``,
*Changes after the releases*). The clean run ``make_signoff_7`` rebuilt both levels byte for byte.

At commit fc5b328, ``make signoff`` builds the hand-off views of both levels under ``build/views/tdu/`` and
``build/views/tdu_rx/``, and ``make views`` writes them again from the final data:

.. list-table::
   :header-rows: 1

   * - View
     - ``tdu``
     - ``tdu_rx``
   * - Layout
     - ``tdu.gds``
     - ``tdu_rx.gds``
   * - Abstract
     - ``tdu.lef``
     - ``tdu_rx.lef``
   * - Netlist
     - ``tdu.v``
     - ``tdu_rx.v``
   * - Timing model, slow, typical and fast
     - ``tdu_slow.lib``, ``tdu_typ.lib``, ``tdu_fast.lib``
     - ``tdu_rx_slow.lib``, ``tdu_rx_typ.lib``, ``tdu_rx_fast.lib``
   * - Parasitics at each corner
     - ``tdu_slow.spef``, ``tdu_typ.spef``, ``tdu_fast.spef``
     - ``tdu_rx_slow.spef``, ``tdu_rx_typ.spef``, ``tdu_rx_fast.spef``
   * - Constraints by mode
     - ``tdu.func.sdc``, ``tdu.shift.sdc``
     - ``tdu_rx.func.sdc``, ``tdu_rx.shift.sdc``


How to place and time the block is in ``doc/integration.rst``.

Every figure comes from the clean run ``make_signoff_3`` at commit a94a0da (``runs/make_signoff.rst``),
unless the row names another run. The clean runs ``make_signoff_4`` (commit 86c72cf),
``make_signoff_5`` (commit 1d43b17), ``make_signoff_6`` (commit 06a6e23) and ``make_signoff_7``
(commit 8197a41), which also signed off the later releases, rebuilt both levels of release 1.0
to the same DEFs and figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Source
   * - Cells, all levels
     - about 77,000
     - 76,408 placed (sign-off's ``all_levels_cells``)
     - top sign-off
   * - Partition size
     - about 16,000 cells
     - 15,859 cells without buffers and ties, LAGS = 4
     - partition sign-off
   * - Top size
     - about 13,000 cells
     - 12,972 cells without buffers and ties
     - top sign-off
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - ``signoff run signoff/tdu_rx.toml``
   * - Top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks
     - ``signoff run signoff/tdu.toml``
   * - Partition setup, slow corner, 5% OCV, 250 ps
     - met
     - +0.364 ns, TNS 0, extracted
     - partition sign-off
   * - Partition hold, fast corner
     - met
     - +0.029 ns, both modes
     - partition sign-off
   * - Partition skew
     - at most 0.35 ns
     - 0.332 ns
     - partition sign-off
   * - Top setup and hold, partitions by their views
     - met
     - +0.391 ns and +0.039 ns
     - top sign-off
   * - Main clock 120 MHz, flat, both levels extracted
     - met
     - setup +0.356 ns (slow), hold +0.020 ns (fast), both modes, no net unannotated
     - own check ``flat_timing``
   * - Tap spread
     - at most 60 ps
     - 4.3 ps slow (taps 1.162 to 1.167 ns), 3.0 ps fast
     - own check ``tap_spread``
   * - Insertion
     - at most 5.1 ns
     - 2.989 ns slow, 1.282 ns fast
     - own check ``clock_insertion``
   * - Skew over every register
     - at most 0.6 ns
     - 0.356 ns slow (spine registers 2.677 to 2.964 ns, partition registers 2.633 to 2.989 ns), 0.172 ns fast
     - own check ``clock_insertion``
   * - Partition port budgets, four placements
     - inside every budget
     - met at every placement, corner and mode: worst late margin 0.207 ns (``u_rx0/ring_out_data[23]``, slow), worst early margin 0.263 ns
     - own check ``port_budgets``
   * - Slew
     - at most 1 ns
     - met at both levels, every corner and mode
     - sign-off of both levels, own check ``clock_slew``
   * - DRC, LVS, routing, antenna
     - clean
     - clean at both levels
     - sign-off of both levels
   * - Antenna, stricter deck
     - ratio at most 200
     - two SRAM input nets of the partition at 219.8 and 205.7, none in the spine
     - ``make antenna-strict``, ``runs/antenna_strict.rst``
   * - IR drop
     - 1.5% a level
     - partition 0.07%, top 0.10%
     - sign-off of both levels
   * - Power, workload
     - 
     - partition 20.3 mW each, top 89.5 mW with the four partitions
     - sign-off of both levels
   * - Partition utilization
     - 56%
     - 56.0% at floorplan, 59.7% routed (own check within 55.8 to 60.5%)
     - own check ``utilization``
   * - Hold buffers
     - under 8% of cell area
     - partition 2.37%, top 2.99%, block 2.49%
     - own check ``hold_share``
   * - Plain channels at the top
     - at most 30 um
     - **not met**: 1,009 empty row stretches over 30 um, the longest 812.16 um
     - own check ``channels``
   * - TopMetal2 spacing
     - 5 um beside wide lines
     - met, closest pair 20 um
     - own check ``tm2_spacing``
   * - Scan shift through every chain
     - every chain shifts
     - met: partition chains of 472 to 473 flops, top chains of 2,327 to 2,332 and 69
     - ``make scan-shift``
   * - ``samples_per_kcycle``
     - at least 1,000
     - 1,000
     - both levels' sign-off
   * - ``solve_cycles``
     - at most 700
     - 206
     - both levels' sign-off
   * - ``sample_latency_cycles``
     - at most 13
     - 12
     - both levels' sign-off
   * - Coverage, lines and branches
     - 90% each
     - top 100% and 99.7%, partition 100% and 100%
     - both levels' sign-off
   * - Gate-level runs
     - every run from every start
     - pass at both levels from three random starts and all ones
     - both levels' sign-off


The flat tables of the assembled block (timing by mode and corner, taps, insertion and skew,
hold buffers, IR drop) are in ``doc/block_tables.rst``, written by ``make tables``, last in run
``make_signoff_7`` with the same figures. The run records are in ``runs/`` (``runs/runs.csv`` and one
``.rst`` for each deciding run), and ``runs/signoff.csv`` holds the figures that
``signoff run --record`` wrote for both levels, for the tops of releases 1.1, 1.2 and 1.3 and
for release 1.3's partition.

Release 1.1
-----------

Release 1.1 adds ``CONTROL.hold`` (bits 11:8, one bit per stream), which holds a stream's
interpolator setting during a fade while the other streams keep tracking
(``doc/interface.rst``, *Holding a stream's setting*). It is an ECO on the released top:

- ``rtl/`` and ``tb/`` stay as released. ``eco/track_hold/rtl.patch`` and ``eco/track_hold/tb.patch``
  are applied by make to a copy in ``build/track_hold/src/``, and ``designs/tdu_track_hold.json``
  names the copy. The bench adds the run ``hold`` (``doc/verification.rst``).
- ``make eco-top`` runs ``eco/track_hold/eco.tcl`` on ``build/tdu/final.odb``, the released top that
  the 1.0 flow rebuilds. It adds four scan flops in chain 2 beside ``pilot_set[0]``, masks the
  solve's update for each stream, adds the read-back bits, and routes the touched nets again.
  No partition, pin or start cell moves (``runs/track_hold_eco.rst``).
- ``signoff/tdu_track_hold.toml`` includes the top's locked limits, proves the ECO netlist
  against the patched synthesis, and has a ``[frozen]`` table and goals of its own.
- The design review of the change is DR-32 to DR-36 in ``doc/design_review.rst``.

Release 1.1 is commit 65727b2, which records the clean run ``make_signoff_4`` at commit 86c72cf
(5,938 s). That run also rebuilt and signed off release 1.0. The figures come from the
clean run ``make_signoff_6`` at commit 06a6e23 (6,246 s), in which ``tdu_rx``, ``tdu`` and
``tdu_track_hold`` pass sign-off and every own check at both tops passes except ``channels``. Its
DEFs and netlists equal those of ``make_signoff_4`` byte for byte, so the layout figures are
those of the release run. The ECO's sign-off passes 33 checks there, one more than in
``make_signoff_4``, because its check ``faults`` now judges the planted faults.
The figures of that run, target by target, are in the table below.

The block tables of the ECO'd block are in ``doc/block_tables_1_1.rst``.
The ECO'd top is in ``doc/images/tdu_1_1_final.png`` (run ``make_signoff_4``, written again
byte for byte by runs ``make_signoff_5`` and ``make_signoff_6``). At the scale of the picture it
looks like release 1.0, because 102 cells were added to 18,496.

These items are open in release 1.1 (see the README at the release commit, *What is open*):

- Plain channels at the top, 1,008 empty row stretches over 30 um on the ECO'd block
- The antenna, mutant and repeater-search items of release 1.0
- A ``CONTROL`` write that releases a hold and restarts the smoothing must wait for
  ``STATUS.busy`` at 0 (DR-33)
- No mutant drawn by sign-off falls on the hold logic, and six planted faults stand in
- The read-back decode adds about 1.9 mm of wire, at no cost in slack

Later commits add the planted faults and fold repeated code of the ECO, the model, the own
checks and the views into helpers and shared files, and the clean runs ``make_signoff_5``,
``make_signoff_6`` and ``make_signoff_7`` rebuilt the same layout (``runs/make_signoff.rst``,
*Changes after the releases*).

The partitions keep their 1.0 layout and views. At commit fc5b328, ``make signoff`` writes the 1.1 views of the top
under ``build/track_hold/views/tdu/``, with the same names as release 1.0's, and copies the partition's
1.0 views beside them in ``build/track_hold/views/tdu_rx/``:

.. list-table::
   :header-rows: 1

   * - View
     - Release
   * - ``tdu`` layout, abstract, netlist, timing models, parasitics and constraints in ``build/track_hold/views/tdu/``
     - 1.1
   * - ``tdu_rx`` views in ``build/track_hold/views/tdu_rx/`` and ``build/views/tdu_rx/``
     - 1.0, used by both releases
   * - ``tdu`` views in ``build/views/tdu/``
     - 1.0

Release 1.1 adds ``CONTROL.hold`` by an ECO on the released top (``tdu_track_hold``). The
figures come from the clean run ``make_signoff_6`` at commit 06a6e23, whose DEFs and netlists
equal those of the release run ``make_signoff_4`` byte for byte.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Result
     - Source
   * - ECO'd top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 33 checks
     - ``signoff run signoff/tdu_track_hold.toml``
   * - Faults planted in the hold logic
     - each caught
     - 6 of 6 caught by the run ``hold``
     - ECO sign-off, ``faults``
   * - Equivalence with the patched synthesis, and the patched RTL
     - proved
     - pass (``equiv``, ``rtl``)
     - ECO sign-off
   * - Frozen partitions, ports, pins, pin order, outline, placement
     - unchanged
     - unchanged, 8 removed buffers of ``set_load`` listed with their reason
     - ECO sign-off, ``frozen``
   * - ``cells_added``
     - at most 130
     - 102
     - ECO sign-off
   * - ``cells_moved``
     - 0
     - 0 (``cells_resized`` 0, ``cells_removed`` 8)
     - ECO sign-off
   * - ``nets_rerouted``
     - at most 250
     - 223
     - ECO sign-off
   * - Top setup and hold, partitions by their views
     - met
     - +0.373 ns and +0.039 ns (1.0: +0.391 and +0.039)
     - ECO sign-off
   * - Main clock, flat, both levels extracted
     - met
     - setup +0.356 ns, hold +0.020 ns, both modes
     - own check ``flat_timing``
   * - Skew, insertion, taps
     - 0.6 ns, 5.1 ns, 60 ps
     - 0.356 ns, 3.000 ns, 4.3 ps
     - own checks
   * - Port budgets, four placements
     - inside every budget
     - worst late margin 0.206 ns
     - own check ``port_budgets``
   * - Hold buffers
     - under 8%
     - top 2.98%, block 2.49%
     - own check ``hold_share``
   * - Plain channels at the top
     - at most 30 um
     - **not met**: 1,008 stretches, the longest 812.16 um
     - own check ``channels``
   * - Scan shift
     - every chain shifts
     - met, chain 2 grows from 2,331 to 2,335 flops
     - ``make scan-shift-eco``
   * - Bench, 12 runs with ``hold``
     - pass, 1.0 figures
     - pass: 1,000 samples per kcycle, 206 solve cycles, 12 cycles latency
     - ECO sign-off
   * - Coverage and mutants
     - 90%, 85% and 70%
     - lines 100%, branches 99.7%, mutants 27 of 30 and 16 of 20
     - ECO sign-off
   * - Four-state simulation of the patched RTL
     - no unknown control output
     - pass, damaged copy rejected
     - ``make fourstate-eco``
   * - Power, IR drop
     - 1.5%
     - 89.5 mW, 0.10%
     - ECO sign-off

Release 1.2
-----------

Release 1.2 makes a solve take ``CONTROL.hold`` in its first cycle, together with ``restart``,
``shift`` and ``update``, so that one ``CONTROL`` write acts on one solve (``doc/interface.rst``,
*Holding a stream's setting*). The change is the kind that comes after the base layers have
gone to the fab, so release 1.2 has two layouts of the top:

- Layout A, ``tdu_spares``: the 1.1 top with 20 islands of spare cells (380 cells) in its base
  layers (``make spares-top``, ``eco/spares/spares.tcl``). No start cell moves, and the top's
  logic, clock tree and chains stay as in release 1.1. The plan of the islands is in
  ``doc/plan.rst`` (*Spare cells*).
- Layout B, ``tdu_hold_sync``: A with the change made in metal and vias only, from A's spares
  (``make metal-top``, ``eco/hold_sync/metal.tcl``). Four spare flops and four spare MUX2 become
  ``update_hold[3:0]``, and the eight hold inputs of the masked update strobes move to them. No
  cell is added, removed, moved or resized. Its views are release 1.2.
- ``eco/hold_sync/rtl.patch`` and ``eco/hold_sync/tb.patch`` apply after release 1.1's patches to
  a copy in ``build/hold_sync/src/``. The bench keeps 12 runs, and the run ``hold`` takes the new
  tests (``doc/verification.rst``). Six faults of the taken bits are planted in
  ``signoff/tdu_hold_sync.toml``.
- The design review of the change is DR-37 to DR-45, and the trial runs of both layouts are in
  ``runs/release_1_2.rst``.

Release 1.2 is commit bd2a3e6, which records the clean run ``make_signoff_7`` at commit 8197a41
(5,968 s). That run also rebuilt and signed off releases 1.0 and 1.1. The final DEFs and
netlists of A and B equal those behind the runs that recorded their figures
(``runs/signoff.csv``) byte for byte, and those of releases 1.0 and 1.1 equal run
``make_signoff_6``. The later commits change documents and run records, and one folds code
that the ECO scripts and fault generators repeated, whose rebuilt layouts equal the run's byte
for byte (``runs/make_signoff.rst``, *Changes after the releases*).

The figures of both layouts, target by target, are in the table below.

Every row is met but plain channels, which stays open as the one row of ``signoff/pending``.
The block tables of release 1.2 are in ``doc/block_tables_1_2.rst``. Layout A with its spare
cells marked is ``doc/images/tdu_1_2_spares.png``.

The masks that B changes against A, from the frozen check with every layer held (a probe, not
committed, see ``runs/release_1_2.rst``), are Metal1 to Metal4 with Via1 to Via3, and one Via4
with its Metal5 pad on each of the four ``track_hold`` nets, which the change routes again below
Metal5. TopVia1, TopMetal1, TopVia2 and TopMetal2 do not change, and Via4 and Metal5 are held
for every other net.

The picture of B is ``doc/images/tdu_1_2_final.png`` (run ``make_signoff_7``). At its scale it
looks like release 1.1, because the spares are 380 small cells among 18,599.

These items are open in release 1.2 (see the README at the release commit, *What is open*):

- Plain channels, 992 stretches on both blocks, the longest 812.16 um
- The partition has no spare cells
- The Via4 and Metal5 points of the four ``track_hold`` nets, and the chain that the spares join
- A restart written in the first cycle of a solve that takes a pending restart is lost (DR-38)
- The antenna, mutant and repeater-search items of release 1.0

At commit fc5b328, ``make signoff`` writes the 1.2 views of the top, from B, under ``build/hold_sync/views/tdu/``,
with the partition's 1.0 views beside them in ``build/hold_sync/views/tdu_rx/``:

.. list-table::
   :header-rows: 1

   * - View
     - Release
   * - ``tdu`` views in ``build/hold_sync/views/tdu/``
     - 1.2, from layout B
   * - ``tdu`` views in ``build/track_hold/views/tdu/``
     - 1.1
   * - ``tdu`` views in ``build/views/tdu/``
     - 1.0
   * - ``tdu_rx`` views in every ``views/tdu_rx/``
     - 1.0, used by all three releases

Release 1.2 has two layouts of the top: A (``tdu_spares``) with spare cells in the base layers,
and B (``tdu_hold_sync``) with the change of function made in metal and vias from A's spares.
The figures come from the clean run ``make_signoff_7`` at commit 8197a41.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - A, ``tdu_spares``
     - B, ``tdu_hold_sync``
     - Source
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 33 checks
     - ``signoff run signoff/tdu_spares.toml``, ``signoff/tdu_hold_sync.toml``
   * - ``cells_added``
     - A: the plan's 380; B: 0
     - 380
     - 0
     - sign-off ``frozen``
   * - ``cells_moved``, ``cells_removed``, ``cells_resized``
     - 0
     - 0, 0, 0
     - 0, 0, 0
     - sign-off ``frozen``
   * - ``nets_rerouted``
     - A: at most 200; B: at most 60
     - 104
     - 37
     - sign-off ``frozen``
   * - Frozen against the layout before
     - A: ports, placement, pins, pin order, outline, logic, clock tree; B: ports, base layers, pins, pin order, outline, Via4 to TopMetal2
     - unchanged, 40 new spare flops listed with their reason
     - unchanged, the four ``track_hold`` nets listed for Via4 and Metal5 with their reason
     - sign-off ``frozen``
   * - Equivalence
     - proved
     - with the 1.1 synthesis
     - with the 1.2 synthesis
     - sign-off ``equiv``
   * - Faults planted in the taken bits
     - each caught
     - not listed
     - 6 of 6 caught by the run ``hold``
     - sign-off ``faults``
   * - Top setup and hold, partitions by their views
     - met
     - +0.361 ns, +0.039 ns
     - +0.326 ns, +0.039 ns
     - sign-off ``slack``
   * - Main clock, flat, both levels extracted
     - met
     - setup +0.356 ns, hold +0.020 ns
     - setup +0.326 ns, hold +0.020 ns
     - own check ``flat_timing``
   * - Skew, insertion, taps
     - 0.6 ns, 5.1 ns, 60 ps
     - 0.356 ns, 3.000 ns, 4.3 ps
     - 0.356 ns, 3.000 ns, 4.3 ps
     - own checks ``clock_insertion``, ``tap_spread``
   * - Hold buffers, top
     - under 8%
     - 2.93%
     - 2.93%
     - own check ``hold_share``
   * - Plain channels at the top
     - at most 30 um
     - **not met**: 992 stretches, the longest 812.16 um
     - **not met**: the same
     - own check ``channels``
   * - Scan shift
     - every chain shifts
     - met, 40 spares unused and off-chain
     - met, chain 2 grows from 2,335 to 2,339 flops, 36 spares unused
     - ``make scan-shift-spares``, ``make scan-shift-hold-sync``
   * - Bench, 12 runs
     - pass, 1.0 figures
     - pass (1.1 bench)
     - pass: 1,000 samples per kcycle, 206 solve cycles, 12 cycles latency
     - sign-off ``bench``
   * - Coverage and mutants
     - 90%, 85% and 70%
     - pass (the 1.1 RTL)
     - lines 100%, branches 99.7%, mutants 27 of 30 and 16 of 20
     - sign-off ``coverage``, ``mutants``
   * - Four-state simulation of the patched RTL
     - no unknown control output
     - the 1.1 RTL (``make fourstate-eco``)
     - pass, damaged copy rejected
     - ``make fourstate-hold-sync``
   * - Power, IR drop
     - 1.5%
     - 89.5 mW, 0.10%
     - 89.5 mW, 0.10%
     - sign-off ``power``, ``ir``

Release 1.3
-----------

Release 1.3 lowers the receive partition's power and keeps its function, outline, pins and
abstract, so that its views drop into release 1.2's layout B with no change to the top
(``runs/rx_power.rst`` for the measurement, ``doc/plan.rst``, *Power recovery*, for the plan):

- ``eco/rx_power/rtl.patch`` applies after the patches of releases 1.1 and 1.2 to a copy in
  ``build/rx_power/src/``. It adds 11 clock gates, on groups of 192 registers that hold in almost
  every cycle, each opened when the group's next value differs from its own or in reset, and
  by ``scan_en`` in shift. The bench of release 1.2 is unchanged.
- ``make equiv-rx-power`` proves the patched partition equal to release 1.2's at its pins and in
  every register, with each gate modelled as an enable, by induction over the matched
  registers (``doc/verification.rst``). It fails on a copy with one enable bit dropped.
- The new layout (``make final-rx-lp``, ``build/tdu_rx_lp``) runs release 1.0's stage scripts with
  release 1.0's core and a clock tree built for power (``flow/tdu_rx_lp/cts.tcl``): BUF4 leaves,
  repeaters every 200 um, no dummy loads.
- ``signoff/tdu_lp.toml`` signs off a copy of layout B with the new partition's views, with
  every layer of the top held by ``[frozen]``.
- The review of the change is DR-46 to DR-55. DR-55 came from the port budgets of the
  assembled block, and dropped a gate on the ring input that an earlier layout had.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 partition
     - Release 1.3 partition
     - Source
   * - Power at sign-off's workload
     - 20.30 mW
     - **16.51 mW** (target at most 18.27)
     - partition sign-off ``power``
   * - Clock, sequential, combinational, macro
     - 6.07, 6.91, 2.45, 4.87 mW
     - 3.21, 5.99, 2.44, 4.87 mW
     - partition sign-off ``power``
   * - Power while all streams carry samples
     - 27.69 mW
     - 23.80 mW
     - ``signoff/tdu_rx_stream.toml``
   * - Setup, hold
     - +0.364, +0.029 ns
     - +0.398, +0.033 ns
     - partition sign-off ``slack``
   * - Cells without buffers and ties
     - 15,859
     - 16,164
     - partition sign-off


The figures come from run ``lp_3`` (the RTL and flow of commit f1a9a45) and the top's sign-off
run on it, ``tdu_lp_record``, which
gave SIGNOFF PASS at ``tdu_rx_lp`` (30 checks) and ``tdu_lp`` (31 checks). The block takes
74.4 mW against 89.5 mW. The clean run ``make_signoff_8`` at commit f1a9a45 rebuilt the
partition to the same DEF byte for byte and passed every own check of the 1.3 block but
``channels``, but started the partition's sign-off before its ``frozen`` start existed, so
``tdu_rx_lp`` failed ``frozen`` and ``tdu_lp`` failed ``levels`` there (``runs/make_signoff.rst``).
Run again on that build after it, they passed with 31 and 32 checks. No clean ``make signoff``
passed release 1.3's top after that, and release 1.4 takes its partition into a new layout of the
top.

The routed partition of run ``lp_3``, whose DEF ``make_signoff_8`` rebuilt byte for byte, is
``doc/images/tdu_rx_1_3_final.png``. The tables by group and by unit are in ``doc/rx_power_tables.rst``, the block tables of
release 1.3 in ``doc/block_tables_1_3.rst``, and the figures of both levels target by target in
the table below. At commit fc5b328, ``make signoff`` writes the 1.3 views of both levels into
``build/tdu_lp/views/``.

These items are open in release 1.3 (see the README at the release commit, *What is open*):

- One clean ``make signoff`` that passes at every level, which ``make_signoff_8`` missed for two
  faults of its own sequence
- Plain channels, 992 stretches on the block, as in release 1.2
- Six mutants survive on the patched partition, and the locked bench takes no new test
- A gate's enable stuck at 1 is untestable by scan, and the scan simulation runs no capture
- A draft of the patch was laid out once before the plan and the review were written

Release 1.3 lays out the receive partition again at lower power (``tdu_rx_lp``) and signs off
release 1.2's layout B unchanged with the new partition's views (``tdu_lp``). The figures come
from run ``lp_3`` of the partition, the top's sign-off run ``tdu_lp_record`` on it, and the
own checks of the assembled block on the same data. The clean run ``make_signoff_8`` rebuilt
the partition's layout to the same DEF byte for byte (``runs/make_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Result
     - Source
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
     - ``signoff run signoff/tdu_rx_lp.toml``
   * - Top sign-off with the new views
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks
     - ``signoff run signoff/tdu_lp.toml``
   * - Partition power at sign-off's workload
     - at most 18.27 mW
     - 16.51 mW (release 1.0: 20.30 mW)
     - partition sign-off ``power``
   * - Block power
     -
     - 74.4 mW (release 1.2: 89.5 mW)
     - top sign-off ``power``
   * - Function at the pins
     - unchanged
     - proved against release 1.2's partition, 7,752 points
     - ``make equiv-rx-power``
   * - Partition frozen against release 1.0
     - ports, pins, pin order, outline
     - unchanged, and the abstract equal
     - partition sign-off ``frozen``, ``make check-abstract-rx-lp``
   * - Top frozen against layout B
     - every layer, cells added, removed, moved and resized 0, nets rerouted 0
     - unchanged (22 items)
     - top sign-off ``frozen``
   * - Partition setup and hold
     - met
     - +0.398 ns and +0.033 ns
     - partition sign-off ``slack``
   * - Main clock, flat, both levels extracted
     - met
     - setup +0.326 ns (slow), hold +0.024 ns (fast), both modes
     - own check ``flat_timing``
   * - Partition port budgets, four placements
     - inside every budget
     - met, worst late margin 0.143 ns (``u_rx2/ring_in_data[23]``, slow), worst early
       margin 0.202 ns (``u_rx1/eq_*``, fast)
     - own check ``port_budgets``
   * - Skew, insertion, taps
     - 0.6 ns, 5.1 ns, 60 ps
     - 0.496 ns, 2.976 ns, 4.2 ps (slow)
     - own checks ``clock_insertion``, ``tap_spread``
   * - Hold buffers
     - under 8%
     - partition 1.86% (flow), block 2.07%
     - own check ``hold_share``
   * - Plain channels at the top
     - at most 30 um
     - **not met**: 992 stretches, the longest 812.16 um
     - own check ``channels``
   * - Scan shift
     - every chain shifts
     - partition chains of 472 and 473 flops, top chains as in release 1.2
     - ``make scan-shift-rx-lp``, ``make scan-shift-lp``
   * - Bench, 12 runs
     - pass, 1.0 figures
     - pass: 1,000 samples per kcycle, 206 solve cycles, 12 cycles latency
     - both sign-off runs
   * - Coverage and mutants, partition
     - 90%, 85% and 70%
     - lines and branches 100%, mutants 29 of 30 and 15 of 20
     - partition sign-off
   * - Four-state simulation of the patched RTL
     - no unknown control output or gate enable
     - pass, two damaged copies rejected
     - ``make fourstate-rx-power``
   * - IR drop
     - 1.5% a level
     - partition 0.03%, top 0.10%
     - sign-off of both levels

Release 1.4
-----------

Release 1.4 repairs the top's reset behaviour and lays the top out again with the partition of
release 1.3 (``tdu_reset_safe``):

- The memories' pins change only at ``clk`` edges when ``rst_n`` falls: the top's control units
  take ``rst_n`` through ``reset_sync_clocked``, and the enables of both top memories are gated
  with that reset.
- The register port takes no transfer from the fall of ``rst_n`` until its register half is
  released, and then only while the ``clk`` half reports that it is free.
- The changes are ``eco/reset_safe/rtl.patch`` and ``eco/reset_safe/tb.patch``; their plan is
  in ``doc/plan.rst`` (*Resets at the memories and the register port*), their review is DR-56 to
  DR-61, and the runs that made the layout are in ``runs/reset_safe.rst``.

Release 1.4 is commit c75c5b7, which records the clean run ``make_signoff_9`` at commit 35c393c
(5,440 s): ``tdu_rx_lp`` passes sign-off with 31 checks and ``tdu_reset_safe`` with 33 (faults 6
of 6), and every own check passes except ``channels``. Its block tables are
``doc/block_tables_1_4.rst``. On the stricter antenna deck, one SRAM input net of the partition
read 230.7 and one net from the top into ``u_rx1`` read 240.2 (``runs/antenna_strict.rst``);
release 1.5 lays both levels out again with diodes that bring every net under 200.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Source
   * - Cells, all levels
     - about 77,000
     - 76,897 placed (sign-off's ``all_levels_cells``)
     - top sign-off
   * - Partition size
     - about 16,000 cells
     - 16,164 cells without buffers and ties, LAGS = 4
     - partition sign-off
   * - Top size
     - about 13,000 cells
     - 12,241 cells without buffers and ties
     - top sign-off
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks
     - ``signoff run signoff/tdu_rx_lp.toml``
   * - Top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 33 checks
     - ``signoff run signoff/tdu_reset_safe.toml``
   * - Partition setup, slow corner, 5% OCV, 250 ps
     - met
     - +0.398 ns, TNS 0, extracted
     - partition sign-off
   * - Partition hold, fast corner
     - met
     - +0.033 ns, both modes
     - partition sign-off
   * - Partition skew
     - at most 0.35 ns
     - 0.339 ns
     - partition sign-off
   * - Top setup and hold, partitions by their views
     - met
     - +0.367 ns and +0.035 ns
     - top sign-off
   * - Main clock 120 MHz, flat, both levels extracted
     - met
     - setup +0.367 ns (slow), hold +0.024 ns (fast), both modes, no net unannotated
     - own check ``flat_timing``
   * - Tap spread
     - at most 60 ps
     - 2.0 ps slow (taps 1.166 to 1.168 ns), 1.4 ps fast
     - own check ``tap_spread``
   * - Insertion
     - at most 5.1 ns
     - 2.842 ns slow, 1.239 ns fast
     - own check ``clock_insertion``
   * - Skew over every register
     - at most 0.6 ns
     - 0.360 ns slow, 0.204 ns fast
     - own check ``clock_insertion``
   * - Partition port budgets, four placements
     - inside every budget
     - met at every placement, corner and mode: worst late margin 0.141 ns (``u_rx2/ring_in_data[30]``, slow), worst early margin 0.266 ns
     - own check ``port_budgets``
   * - Memories idle from the clocked reset's edge
     - met
     - setup +3.113 ns (pilot ``A_MEN``, slow), hold +0.883 ns (correlation ``A_MEN``, fast)
     - own check ``memory_gate``
   * - Memory pins change only at ``clk`` edges
     - proven
     - both memories, by induction from any state
     - ``make formal-macro-pins``
   * - Slew
     - at most 1 ns
     - met at both levels, every corner and mode
     - sign-off of both levels, own check ``clock_slew``
   * - DRC, LVS, routing, antenna
     - clean
     - clean at both levels
     - sign-off of both levels
   * - Antenna, stricter deck
     - ratio at most 200
     - one partition net at 230.7 and one top net into ``u_rx1`` at 240.2
     - ``make antenna-strict`` on the build of run ``reset_safe_2``, whose DEFs the run rebuilt byte for byte
   * - IR drop
     - 1.5% a level
     - partition 0.03%, top 0.09%
     - sign-off of both levels
   * - Power, workload
     - ..
     - partition 16.51 mW each, block 74.52 mW with the four partitions
     - sign-off of both levels
   * - Partition utilization
     - 56%
     - 56.0% at floorplan, 59.4% routed (own check within 55.8 to 60.5%)
     - own check ``utilization``
   * - Hold buffers
     - under 8% of cell area
     - partition 1.86%, top 2.80%, block 2.04%
     - own check ``hold_share``
   * - Plain channels at the top
     - at most 30 um
     - **not met**: 1,011 empty row stretches over 30 um, the longest 798.24 um
     - own check ``channels``
   * - TopMetal2 spacing
     - 5 um beside wide lines
     - met, closest pair 20 um
     - own check ``tm2_spacing``
   * - Scan shift through every chain
     - every chain shifts
     - met: partition chains of 472 to 473 flops, top chains of 2,330, 2,334, 2,334, 2,334 and 72
     - ``make scan-shift-reset-safe``, ``make scan-shift-rx-lp``
   * - ``samples_per_kcycle``
     - at least 1,000
     - 1,000
     - both levels' sign-off
   * - ``solve_cycles``
     - at most 700
     - 206
     - both levels' sign-off
   * - ``sample_latency_cycles``
     - at most 13
     - 12
     - both levels' sign-off
   * - Coverage, lines and branches
     - 90% each
     - top 100% and 99.7%, partition 100% and 100%
     - both levels' sign-off
   * - Gate-level runs
     - every run from every start
     - pass at both levels
     - both levels' sign-off
