Spare cells and the metal-only change of release 1.2
====================================================

Release 1.2 has two layouts of the top, both rebuilt and signed off in the clean run
``make_signoff_7`` (``runs/make_signoff.rst``), whose final data equal the adopted runs below
byte for byte. Layout A (``make spares-top``,
``eco/spares/spares.tcl``) adds 20 islands of spare cells to the base layers of the release 1.1
top. Layout B (``make metal-top``, ``eco/hold_sync/metal.tcl``) then makes the change of
function of release 1.2, ``update_hold[3:0]``, from A's spares in metal and vias only. Both
start from a database that make rebuilds, and the partitions keep their 1.0 layout and views.
The plan is in ``doc/plan.rst`` (Spare cells), and the review of the change is DR-37 to DR-45
in ``doc/design_review.rst``.

Layout A
--------

The stage seeds 20 island centres over the 1,844 registers of the 1.1 top, stands each island
on the register nearest its centre, creates its 14 spares and 5 ``sg13g2_tielo`` there, and
legalizes only the new cells with every start cell locked. Every spare input is tied low, at
most 7 on a tie.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``spares_1``
     - Legalizer and router free
     - 100 tie nets and 131 existing nets routed again, 15 of them clock nets (``clk_spine``
       among them). Sign-off (``spares_signoff_1``) failed ``frozen``, whose ``logic`` and
       ``clock_tree`` listed the 40 spare flops as added, and ``goals`` with 231 nets
       rerouted against 200
   * - ``spares_2``
     - Clock nets and nets on Metal5 held by dropping their guides
     - Stopped after 5 iterations at 59 Metal2 shorts between tie nets and held nets over the
       new cells' pins
   * - ``spares_3``
     - Placement blockages over the existing Metal2 near the islands (176,494 shapes read from
       the start's DEF), 60 um vertical reach of the legalizer
     - Four spare flops found no place
   * - ``spares_4``
     - The same with 200 um
     - No new cell under existing Metal2, 3 existing nets moved, reach 323.9 um. Two tie nets
       of island 19 climbed to Metal5, which layout B then changed (``hold_sync_4``)
   * - ``spares_5``
     - Global routing of the tie nets below Metal5
     - One tie net (``spare_10_zero_1``) still reached Metal5 through the detailed router
   * - ``spares_6``
     - Detailed routing below Metal5 too, with every net that reaches Metal5 held
     - Adopted: 0 router violations, 4 existing nets moved, no tie net above Metal4

The stage writes the count and place of every spare cell to
``build/spares/reports/spares.txt``. The islands of ``make_signoff_7``, each given by the
place of its first spare flop, and the register that the stage stood it on:

======  ==========  ==========  ==========================================
Island  x (um)      y (um)      Register it stands on
======  ==========  ==========  ==========================================
0       1284.96     1081.08     ``u_peak.q_square[9]$_DFF_P_``
1       44.16       1103.76     ``sample_q[33]$_DFF_P_``
2       2310.72     1103.76     ``eq_q[45]$_DFF_P_``
3       1234.56     60.48       ``reg_rdata[0]$_DFF_PN0_``
4       1303.68     536.76      ``tx_smooth[73]$_DFFE_PN0P_``
5       1253.28     1753.92     ``u_peak.q_square[32]$_DFF_P_``
6       1670.40     1156.68     ``u_peak.peak_lag[25]$_DFFE_PP_``
7       849.12      1031.94     ``u_pilot.prefetch1[7]$_DFFE_PP_``
8       1276.80     733.32      ``u_solve.base[2]$_DFFE_PP_``
9       1081.92     1398.60     ``u_peak.power_before[30]$_DFFE_PP_``
10      1394.88     1031.94     ``tau_matrix[213]$_DFFE_PN0P_``
11      1046.88     559.44      ``tx_delay[76]$_DFFE_PN0P_``
12      1449.60     1031.94     ``corr_rdata[25]$_DFF_P_``
13      1231.20     1462.86     ``u_peak.i_low[9]$_DFF_P_``
14      59.04       1266.30     ``sample_i[2]$_DFF_P_``
15      2311.20     1273.86     ``eq_i[14]$_DFF_P_``
16      1010.40     1115.10     ``u_peak.remainder[23]$_DFF_P_``
17      1164.00     102.06      ``pilot_wdata[14]$_DFF_P_``
18      1127.52     1617.84     ``u_peak.i_high_low[10]$_DFF_P_``
19      917.28      1031.94     ``set_phase[5]$_DFFE_PP_``
======  ==========  ==========  ==========================================

The farthest register from an island's first flop is ``set_offset[35]``, 323.9 um away
(Manhattan), against the plan's 400 um.

The spare flops are new, tied and unread, so ``signoff/tdu_spares.toml`` lists them in
``frozen.except`` with that reason. The check then holds the top's logic and clock tree
against the 1.1 database. The scan trace counts the 40 as unused spares apart from the
registers (``tests/scan/chains.py``), and ``make scan-shift-spares-bad`` shows that a spare
flop with a real clock is still reported as a register on no chain.

The flow's own timing of the routed wires (setup at the slow corner, hold at the fast
corner, functional mode, partition views):

=========================  =========  ========
Layout                     Setup, ns  Hold, ns
=========================  =========  ========
Release 1.1                0.379      0.041
A, ``spares_6``            0.366      0.041
B, ``hold_sync_5``         0.326      0.041
=========================  =========  ========

Layout B
--------

The stage finds each part of the change by query and writes it to
``build/hold_sync/reports/change.txt``. For each stream r it takes a spare flop and a spare
MUX2 from the island nearest the strobes and ``track_hold[r]``, loads ``track_hold[r]`` when
``fit_done`` is high and keeps the flop's value otherwise, resets the flop from the reset tree
of ``u_solve.update``, and moves the hold inputs of the two masked strobes of the stream (A of
``track_hold_eco_58`` to ``_61``, A_N of ``track_hold_eco_62`` to ``_65``) to the flop's
output. The flops hang on ungated ``clk`` leaves and go into a chain ahead of a register on
the same leaf. In the adopted run the spares come from islands 16, 19 and 0, 260 to 279 um
from their loads, and all four join chain 2, which grows from 2,335 to 2,339 flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``hold_sync_1``
     - On ``spares_1``, touched nets routed again on every layer
     - 37 nets rerouted, ``equiv`` passes, ``frozen`` finds 7 Via4 changes on Metal5, one of
       them on ``ring0_data[28]``, which the change does not touch
   * - ``hold_sync_2``
     - Router held below Metal5 by dropping the guides of every other net
     - Stopped at 4 Metal2 shorts against nets that could not move
   * - ``hold_sync_3``
     - Only nets on Metal5 held, and the taps pass over nets with a Via4
     - 0 violations. The four ``track_hold`` nets each lose the Via4 to Metal5 that they had
       in A, because they must be routed again. It also put two spares ahead of
       ``u_reset_sync.stage1``, so synchronizer stages are now passed over
   * - ``hold_sync_4``
     - On ``spares_4``
     - Two tie nets of island 19 lose their Via4, which led to ``spares_5`` and ``spares_6``
   * - ``hold_sync_5``
     - On ``spares_6``
     - Adopted: 35 nets routed, 0 violations, 37 nets rerouted in all, ``frozen``,
       ``equiv``, ``structure``, ``crossings``, ``slack`` and ``electrical`` pass

The frozen check of ``signoff/tdu_hold_sync.toml`` holds Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2, with the four ``track_hold`` nets in ``frozen.except``. A probe with
every layer held and no exception (``hold_sync_masks``, not committed) lists the masks that B
changes against A:

===========================  ===================================================
Mask                         Changes
===========================  ===================================================
Metal1, Via1                 32 nets, at the pins of the spares and moved pins
Metal2, Via2, Metal3         37 nets
Via3, Metal4                 23 nets
Via4, Metal5                 one Via4 and its Metal5 pad on each of the four
                             ``track_hold`` nets, removed
TopVia1 to TopMetal2         none
===========================  ===================================================

A branch-only edit of the old ``track_hold`` wires, which would keep their Via4, was not
tried.

Timing before and after
-----------------------

The own check ``flat_timing`` times the block flat, with both levels' extracted parasitics,
in both modes at both corners. Before is layout A (``spares_signoff_2``), after is layout B
(``hold_sync_signoff_1``), and release 1.1 equals A in every figure:

=====  ======  ===============  ===============  ==============  ==============
Mode   Corner  Setup WNS, A     Setup WNS, B     Hold WNS, A     Hold WNS, B
=====  ======  ===============  ===============  ==============  ==============
func   slow    0.356            0.326            0.092           0.092
func   fast    3.473            3.473            0.020           0.020
shift  slow    24.943           24.942           0.092           0.092
shift  fast    26.588           26.588           0.020           0.020
=====  ======  ===============  ===============  ==============  ==============

No path fails. In A the worst setup path lies inside ``u_rx3`` (its bank 1 memory to
``bank1_word[7]``). In B it is ``run`` to ``u_pilot.prefetch0[11]`` at +0.326 ns, and the loss is
traced below. The sign-off runs of A and B time the top with the partitions' views at +0.361
and +0.326 ns of setup and +0.039 ns of hold.

Setup path into ``u_pilot.prefetch0[11]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's worst setup slack falls by 30 ps because A's worst path, inside ``u_rx3``, keeps
its +0.356 ns in B and is overtaken. The path from ``run`` to ``u_pilot.prefetch0[11]`` loses
44 ps, from +0.370 ns in A to +0.326 ns in B. It is absent from A's ``flat_timing`` report,
which keeps one path for each endpoint, because the path from ``pilot_req`` to the same
register is worse in A (+0.361 ns). That path loses 24 ps and ends at +0.337 ns in B.

The capture clock does not move. ``u_pilot.prefetch0[11]`` is clocked by
``clknet_leaf_21_clk_spine_regs``, and the spare flop ``spare_19_sdfrbpq_2`` joins another
leaf, ``clknet_leaf_16_clk_spine_regs``, beside ``u_pilot.prefetch0[14]``. The capture leaf
keeps its 8 loads and gains 1.1 fF of wire (16.9 to 18.0 fF), mostly coupling to the new scan
enable tap ``net3209``. Its clock still arrives at 10.934 ns with a slew of 0.037 to 0.038 ns,
the reconvergence credit stays 0.054 ns, and the required time is 10.366 ns in both layouts.
The launch clock at ``run`` arrives 2 ps later (2.872 ns), because the gated
``u_regs.config_clk`` tree now runs beside the rerouted ``u_regs.track_hold[0]`` and
``pilot_rdata[11]``.

The other 43 ps are in the data path. None of its nets is in B's list of rerouted nets
(``build/hold_sync/reports/rerouted_nets.txt``), but several of the listed nets now run beside
it. Six nets of the path get 0.5 to 2.8 fF of new coupling to them in the extraction, which
the flat timing counts as load to ground, since no crosstalk analysis is run. Each stage that
drives such a net slows by 2 to 9 ps and hands a slower slew to the next. Two nets lose a
neighbour and speed up a little. The changed stages are listed below, with wire capacitance
from the slow extraction and delay measured from the previous stage's output, so that wire
delay is included:

==============================  ==============  =============  =============  ==============  ======
Stages                          Net driven      Wire, fF       Slew, ns       Delay, ns       Change
                                                (A / B)        (A / B)        (A / B)         (ps)
==============================  ==============  =============  =============  ==============  ======
Clock tree, arrival at ``run``  see below       45.2 / 47.0    0.090 / 0.091  2.870 / 2.872   +2
``run``, ``_20414_``            ``_00133_``     111.4 / 112.5  0.780 / 0.787  1.213 / 1.219   +6
``fanout2157`` to               ``net2151``     18.9 / 20.5    0.234 / 0.244  1.006 / 1.020   +14
``fanout2155``
``hold3714``, ``wire2028``      ``net3708``     12.4 / 13.4    0.126 / 0.132  1.016 / 1.025   +9
``load_slew4154``               ``net4148``     38.5 / 37.5    0.285 / 0.280  0.320 / 0.316   -4
``_21385_``, ``fanout2001``     ``_01674_``     19.8 / 21.9    0.235 / 0.248  0.627 / 0.639   +12
``fanout1918``                  ``net1912``     35.2 / 35.9    0.394 / 0.399  0.434 / 0.438   +4
Nine other stages                                                             2.510 / 2.512   +2
Data arrival at ``D``                                                         9.996 / 10.041  +45
Slack                                                                         0.370 / 0.326   -44
==============================  ==============  =============  =============  ==============  ======

The clock tree row gives the wire and slew of ``clknet_0_u_regs.config_clk``, the root net of
the gated tree. The slack changes by 44 ps rather than 45 ps because of rounding (0.3698 and
0.3257 ns).

The new neighbours are the rerouted nets of the change: ``spare_19_zero_0`` beside ``net2151``
(2.8 fF), ``clknet_leaf_18_clk_spine_regs`` beside ``net3708`` (2.5 fF), the reset tap
``net2213`` and ``u_solve.update_hold[2]`` beside ``_01674_`` (2.7 and 1.0 fF), and
``hold_sync_net_3`` beside ``net1912`` (1.1 fF). ``net2149``, the next net after ``net2151``,
gains 0.6 fF from ``u_solve.update_hold[2]``. ``net4148`` and ``net1995`` each lose 1.4 fF
that they shared in A with ``clknet_leaf_18_clk_spine_regs`` and ``pilot_rdata[11]``.

The figures come from ``runs/scripts/trace_setup_1_2.tcl``, run in OpenSTA on the data that
``flat_timing`` read for ``spares_signoff_2`` and ``hold_sync_signoff_1`` (the top's
``signoff_full/layout/final.v`` and ``signoff_full/parasitics/slow_1p08V_125C.spef``, and the
partition's from ``build/tdu_rx/signoff_full``). It times the block flat in func mode at the
slow corner, as the check does, and reports the paths into ``u_pilot.prefetch0[11]`` with
their clock paths and the clock leaf nets. The coupling is compared with
``runs/scripts/trace_setup_1_2_coupling.py``. Both are run from the top of the repository::

  LAYOUT=build/spares sta -no_init -no_splash -threads 2 -exit runs/scripts/trace_setup_1_2.tcl
  LAYOUT=build/hold_sync sta -no_init -no_splash -threads 2 -exit runs/scripts/trace_setup_1_2.tcl
  python3 runs/scripts/trace_setup_1_2_coupling.py \
    build/spares/signoff_full/parasitics/slow_1p08V_125C.spef \
    build/hold_sync/signoff_full/parasitics/slow_1p08V_125C.spef net2151 net3708 _01674_

The layouts' own ``eco_slow.spef`` files hold the same wire capacitances in another unit and
were compared for eight of these nets only. The leaf of ``u_pilot.prefetch0[14]`` grows from
18.9 to 26.5 fF of wire and takes a fifth load, which lies outside this path. Only the func
mode at the slow corner was traced, and crosstalk delay was not analysed in either layout.
