Power of the receive partition
==============================

Release 1.0's partition takes 20.30 mW at sign-off's workload, and the four copies take 81.2 of
the block's 89.5 mW. This record breaks that figure down by group and by unit, measures how
often its registers are clocked without changing, and compares the workload with the modem's
operation. The plan drawn from it is in ``doc/plan.rst`` (Power recovery).

Every figure below comes from one of two runs on release 1.0's final partition, whose database
equals the one in ``make_signoff_7`` byte for byte:

=======================  ======================================================================
Run                      Source
=======================  ======================================================================
``rx_power_measure_1``   The power check of the ``tdu_rx`` sign-off run in ``make_signoff_7``
                         (the whole workload run, 21,683 cycles), broken down by
                         ``make power-breakdown-rx`` (``flow/power/breakdown.py``)
``rx_power_stream_1``    ``signoff run signoff/tdu_rx_stream.toml --only power``, the same
                         workload counted from 65,150 to 125,710 ns (cycles 7,818 to 15,086),
                         broken down the same way
=======================  ======================================================================

The breakdown sums sign-off's ``power/instances.tsv``. Registers are assigned to units by their
names in the flat netlist, memories to ``rx_buffer``, and every other cell of the synthesized
logic to the unit of the registers that it feeds, found by a walk forward through the netlist.
Cells that the flow adds are assigned by their names: clock tree (``clkbuf``, ``clkload``,
``delaybuf`` and the clock gates), hold buffers and repair buffers. The group sums equal
sign-off's figures within 6 uW.

By group
--------

============== ============= ============= ============= =============
Group          Workload, mW  Share         Streaming, mW Share
============== ============= ============= ============= =============
Clock          6.07          30%           6.49          23%
Sequential     6.91          34%           9.80          35%
Combinational  2.45          12%           6.37          23%
Macro          4.87          24%           5.03          18%
Total          20.30                       27.69
============== ============= ============= ============= =============

Internal power is 16.21 mW of the workload's total, switching power 4.09 mW and leakage 5 uW
(typical corner). The clock group is the tree's 588 buffers and 26 delay buffers, all
``sg13g2_buf_8``, its 144 dummy loads (0.37 mW) and the 17 clock gates. Most of its power is
spent whether data moves or not.

By unit
-------

================== ======= ============= ============== ======= ============= ==============
Unit               Cells   Workload, mW  Of it, regs    Share   Streaming, mW Of it, regs
================== ======= ============= ============== ======= ============= ==============
``rx_buffer``      934     6.33          1.37           31%     6.91          1.72
Clock tree         776     6.07                         30%     6.49
``rx_interp``      7,787   4.40          3.36           22%     7.25          4.39
``rx_corr``        5,662   2.16          1.43           11%     4.81          2.77
``rx_ring``        1,198   0.53          0.53           3%      0.62          0.59
Repair buffers     1,622   0.46                         2%      1.03
``rx_input``       56      0.23          0.23           1%      0.33          0.32
Hold buffers       440     0.11                         1%      0.25
``rx_coeff``       205     0.00                         0%      0.00
================== ======= ============= ============== ======= ============= ==============

``rx_buffer`` includes its tap line and both memories (4.87 mW, one write and one read a cycle).
``rx_interp`` includes the coefficient registers, and ``rx_coeff`` is the table that feeds them,
whose inputs change only with the phase. The reset synchronizer takes 11 uW.

Registers clocked while they hold
---------------------------------

The share below counts, for each unit, the register cycles in which the register is clocked
but its value does not change, out of all cycles in which it is clocked.

===============  ==========  ==================  ===============  ================
Unit             Registers   Clocked, workload   Idle, workload   Idle, streaming
===============  ==========  ==================  ===============  ================
``rx_input``     35          100%                82%              61%
``rx_buffer``    244         100%                89%              75%
``rx_corr``      772         23%                 83%              68%
``rx_interp``    583         100%                87%              64%
``rx_ring``      255         38%                 99.5%            98.6%
===============  ==========  ==================  ===============  ================

The accumulators of ``rx_corr`` (640 registers) and ``lag_word`` of ``rx_ring`` (160) already
have clock gates, which is why those units are clocked in fewer cycles. In the sample path a
register changes in about a third of the cycles even while samples stream, because data bits
toggle at random. The groups below are clocked in every cycle and change in almost none, in
both windows, so they are the candidates for new clock gates (workload run):

=========================================================== ===== ============= ==========
Registers                                                   Count Power, uW     Changed
=========================================================== ===== ============= ==========
``ring_out_data``                                           40    208           0.25%
``u_ring.in_data``                                          40    207           0.00%
``u_interp.coeff``                                          36    164           0.01%
``u_buffer`` setting (``offset_*``, ``phase_*``,            42    182           0.01%
``step_*``)
``u_corr`` pilot lines (``valid_line``, ``chip_line``,      36    192           0.06 to 3.7%
``start_line``)
``u_buffer`` read control (``read_phase``, ``read_up``,     27    140           0.01%
``read_down``, ``read_fresh_*``, the tap phase)
``u_ring`` drain state                                      11    57            0.08%
=========================================================== ===== ============= ==========

Together these 232 registers take about 1.15 mW of the sequential group, and the tree's leaves
that clock them take a share of the clock group.

Workload and field
------------------

The workload run is the testbench's ``workload`` case (``tb/tdu_tb.sv``, ``run_workload``). Its
21,683 cycles are, in order, the reset, 64 cycles of random samples for the latency
measurement, a reset pulse, the loading of 256 register words over ``reg_clk`` with the sample
source quiet, the case itself (cycles 7,818 to 15,086) and the polling of the last results.
``rx_valid`` is high in 36.5% of the cycles and ``pl_valid`` in 7.1% (six pilot blocks of 256
chips).

In the modem every stream carries one sample per cycle, the buffer spans one pilot interval
(1,024 cycles), and each pilot block of up to 256 chips is followed by a solve, a ring drain and
a move of the interpolators (*Marmoset-TDU interface*, sample path and pilot blocks). The case
stretch of the workload matches that mix: samples on every stream in every cycle, a pilot block
of 256 chips every 1,024 cycles, and a solve after each. The rest of the workload, 64% of its
cycles, is idle, which the modem is not in operation. For that reason the partition takes
27.69 mW over the case stretch and 20.30 mW over the whole run.

A saving counts in the field only if it holds over the case stretch. Gating the sample path
while ``rx_valid`` is low would save in the idle 64% of the workload and nothing while samples
stream, so it is not planned. The new gates above, the clock tree and the repair buffers save in
both windows, and each of them is given for both in the plan and in the release 1.3 record.

Clock tree trials
-----------------

Before the plan was written, the tree was built seven times on release 1.0's placement
(``build/tdu_rx/place.odb``) with the clock tree command alone, to see what the settings cost
in latency and spread. Each trial is the first part of the partition's tree stage (tree,
legalization, placement parasitics), and its power is OpenSTA's ``report_power`` at the typical
corner with default activity, so only the clock group's change is meaningful. All use a
``sg13g2_buf_8`` root, sink clusters of 8 and a cluster diameter of 60 um unless named.

=============  ===============================================  ========  ==============  =========
Run            Settings                                         Clock mW  Mean slow, ns   Spread ns
=============  ===============================================  ========  ==============  =========
``lp_tree_a``  release 1.0: BUF4 and BUF8, repeaters 100 um     8.88      1.653           0.340
``lp_tree_b``  BUF2 and BUF4, BUF4 leaves, 200 um, no dummies   5.71      1.773           0.511
``lp_tree_c``  as b with repeaters every 100 um                 6.29      2.109           0.494
``lp_tree_d``  as b with dummy loads                            6.11      1.778           0.504
``lp_tree_e``  as b with a BUF8 trunk                           6.14      1.564           0.306
``lp_tree_f``  as b with a cluster diameter of 40 um            6.00      1.765           0.511
``lp_tree_g``  BUF4 and BUF8, 200 um, no dummies                7.15      1.442           0.268
=============  ===============================================  ========  ==============  =========

BUF4 leaves take most of the saving, and repeaters every 200 um a further share. With BUF4 in
the trunk as well (b), the latency rises by 0.12 ns and the spread by half, because the long
trunk wires are driven weakly. A BUF8 trunk (e) keeps 31% of the saving at a lower latency and
a narrower spread than release 1.0's settings, so it is the plan's tree. Run ``a`` reproduces
release 1.0's own tree stage before repair (1.653 ns, 0.340 ns).

The new partition
-----------------

The layout of release 1.3 (``make final-rx-lp``, ``build/tdu_rx_lp``) runs release 1.0's stage
scripts on the synthesis of the patched RTL, with release 1.0's core size (``CORE_SIZE``) and
the tree of ``flow/tdu_rx_lp/cts.tcl``. Two runs were made:

==========  ==============================================================================
Run         Change and result
==========  ==============================================================================
``lp_1``    A draft of the patch whose gates did not open in reset, laid out before the plan
            and the review were written. The outline came out 1,030.08 x 1,031.94 um, because
            the floorplan sized the core for the larger netlist, so the stage was stopped and
            the core fixed to release 1.0's. With it the layout completed in 19.5 minutes at
            4 threads, but its sign-off run failed every bench run (the gated registers with
            an asynchronous reset never took it in simulation, DR-46) and was stopped. It
            taught the latency, 0.111 ns below release 1.0's at the slow corner.
``lp_2``    The reviewed patch with the fix of DR-47. 16.3 minutes at 5 threads. SIGNOFF PASS
            at 16.21 mW (run ``lp_2_record``), but the assembled block failed the
            ``port_budgets`` check: the gate on ``in_data`` compared ``ring_in_data``, so the
            ring hop from the neighbouring partition ended at a gate behind a 40-bit compare,
            and the three ``ring_out_data`` outputs that feed another partition exceeded their
            late budget by up to 1.034 ns (DR-55). The top's sign-off run on it was stopped.
``lp_3``    The ``in_data`` gate removed, 11 gates left. 13.5 minutes at 6 threads. SIGNOFF PASS
            with 30 checks, and every own check of the assembled block passes but
            ``channels``. Adopted. Its picture is ``doc/images/tdu_rx_1_3_final.png``.
==========  ==============================================================================

Run ``lp_3`` against release 1.0 (``make_signoff_7``), both from their sign-off runs:

==========================================  ==============  ==============
Figure                                      Release 1.0     Release 1.3
==========================================  ==============  ==============
Power at the workload                       20.30 mW        16.51 mW
Clock, sequential, combinational, macro     6.07, 6.91,     3.21, 5.99,
(mW)                                        2.45, 4.87      2.44, 4.87
Setup and hold slack                        +0.364, +0.029  +0.398, +0.033
                                            ns              ns
Clock latency and skew, slow corner         1.589, 0.332    1.480, 0.339
                                            ns              ns
Cells without buffers and ties              15,859          16,164
Placed cells, cell area                     20,378,         20,361,
                                            303,558 um2     299,801 um2
Hold buffers (flow)                         440, 2.37%      341, 1.86%
Wire length                                 822,428 um      840,886 um
IR drop                                     0.070%          0.030%
==========================================  ==============  ==============

At the workload the saving is 3.79 mW (18.7%), against the plan's estimate of 3.0 mW for
these gates. The clock group falls by 2.86 mW: the tree has 513 cells against 776, with BUF4
leaves and no dummy loads, and the gated leaves stop. The registers save 0.92 mW, nearly all
in the gated groups: ``rx_ring`` falls from 0.53 to 0.27 mW, and the registers of
``rx_buffer`` from 1.37 to 1.06 mW and of ``rx_corr`` from 1.43 to 1.25 mW. The logic and
the memories do not change. The tables of both releases by group and by unit are in
``doc/rx_power_tables.rst``. Run ``lp_2``, with the ``in_data`` gate as well, took 16.21 mW.

Over the streaming stretch (``signoff run signoff/tdu_rx_stream.toml -D layout=tdu_rx_lp --only
power``, run ``rx_power_stream_2``) the partition takes 23.80 mW against 27.69 mW, a saving of
3.89 mW (14.1%): the clock group falls from 6.49 to 3.57 mW and the registers from 9.80 to 8.87
mW, and the logic (6.34 mW) and the memories (5.03 mW) stay. The saving holds in operation.

Setup slack rises by 0.03 ns and hold slack by 4 ps. The partition's abstract equals release
1.0's (``make check-abstract-rx-lp``), and its timing views differ by the lower latency, which
the release 1.3 block absorbs: flat timing, the port budgets at all four placements, taps,
skew and insertion all pass there (``doc/block_tables_1_3.rst``). The worst late margin of
the port budgets moved to the ring hop into ``u_rx2`` (``ring_in_data[23]``, 0.143 ns at the
slow corner, against 0.652 ns in release 1.2). A flat trace of that path
(``runs/scripts/ring_hop_trace.tcl``, OpenSTA on the block's extracted netlists, slow corner)
shows the launching register ``ring_out_data[23]`` of ``u_rx0``, now behind ``u_out_data_gate``,
clocked at 2.614 ns (2.794 ns in release 1.0), and two hold buffers (``sg13g2_dlygate4sd3_1``,
1.32 ns together) between it and its output buffer, where release 1.0 has one (0.64 ns). The
partition's hold repair places them for the output's early budget. The output buffer switches at
4.815 ns against 4.251 ns, so the second hold buffer takes the margin less the earlier clock.
Why the repair needed a second one on this output was not traced. The path itself has 3.764 ns
of setup slack.

Reproducing the figures
-----------------------

With ``build/tdu_rx/signoff_full`` from a ``make signoff``, ``make power-breakdown-rx`` writes
``build/tdu_rx/power_breakdown.txt``. The streaming window is measured by::

  signoff run signoff/tdu_rx_stream.toml --only power -j 4 --out build/tdu_rx/power_stream

for release 1.0, and with ``-D layout=tdu_rx_lp --out build/tdu_rx_lp/power_stream`` for release
1.3 (``make power-breakdown-rx-lp`` breaks down its full sign-off run). Each is broken down
by ``flow/power/breakdown.py`` with that folder's files. Glitch power is not counted in any of
these runs, because the workload runs on the netlist without cell delays.
