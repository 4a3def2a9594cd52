Marmoset-TDU block tables, release 1.3
======================================

These tables describe the assembled block of release 1.3, the top with its four receive partitions, on the final data of run ``make_signoff_8``. They are written by ``tests/tables/block_tables.py`` from the own checks' outputs and the ``signoff`` reports of both levels, so do not edit them by hand. To write them again, run ``make tables-lp TABLES_RUN=<run>``.

Flat timing
-----------

Flat timing of the whole block in OpenSTA. Each partition copy is read as its netlist with its own parasitics, and the top with its extracted parasitics. Slack is in ns and includes recovery and removal checks. The start and end points are those of the path with the least slack. The ``flat_timing`` check passes.

Setup:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - WNS
     - TNS
     - Failing
     - Start point
     - End point
     - Unannotated nets
   * - func
     - slow
     - 0.326
     - 0.000
     - 0
     - ``run$_DFFE_PN1P_``
     - ``u_pilot.prefetch0[11]$_DFFE_PP_``
     - 0
   * - func
     - fast
     - 3.422
     - 0.000
     - 0
     - ``eq_valid[3]$_DFF_PN0_``
     - ``eq_valid[3]``
     - 0
   * - shift
     - slow
     - 24.993
     - 0.000
     - 0
     - ``scan_in[3]``
     - ``u_rx0/corr_word[575]$_DFF_PN0_``
     - 0
   * - shift
     - fast
     - 26.593
     - 0.000
     - 0
     - ``scan_in[3]``
     - ``u_rx0/corr_word[575]$_DFF_PN0_``
     - 0

Hold:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - WNS
     - TNS
     - Failing
     - Start point
     - End point
     - Unannotated nets
   * - func
     - slow
     - 0.193
     - 0.000
     - 0
     - ``u_peak.peak_lag[19]$_DFFE_PP_``
     - ``u_peak.slot[3]$_DFFE_PN0P_``
     - 0
   * - func
     - fast
     - 0.024
     - 0.000
     - 0
     - ``u_rx1/u_buffer.u_bank0.wr_addr[2]$_DFF_PN0_``
     - ``u_rx1/u_buffer.u_bank1.u_macro``
     - 0
   * - shift
     - slow
     - 0.193
     - 0.000
     - 0
     - ``u_peak.peak_lag[19]$_DFFE_PP_``
     - ``u_peak.slot[3]$_DFFE_PN0P_``
     - 0
   * - shift
     - fast
     - 0.024
     - 0.000
     - 0
     - ``u_rx1/u_buffer.u_bank0.wr_addr[2]$_DFF_PN0_``
     - ``u_rx1/u_buffer.u_bank1.u_macro``
     - 0


Partition clock taps
--------------------

Clock arrival from the ``clk`` port at the four partition clock pins, in the functional mode, in ps. The spread must stay within 60 ps at each corner, late and early alike. The ``tap_spread`` check passes.

.. list-table::
   :header-rows: 1

   * - Tap
     - Slow late
     - Slow early
     - Fast late
     - Fast early
   * - ``u_rx0/clk``
     - 1167.1
     - 1044.2
     - 485.3
     - 429.6
   * - ``u_rx1/clk``
     - 1171.4
     - 1048.1
     - 488.3
     - 432.3
   * - ``u_rx2/clk``
     - 1167.2
     - 1044.3
     - 485.4
     - 429.6
   * - ``u_rx3/clk``
     - 1171.4
     - 1048.1
     - 488.3
     - 432.3
   * - Spread
     - 4.2
     - 3.9
     - 3.0
     - 2.8

Clock insertion and skew
------------------------

Clock arrival from the ``clk`` port at every clock pin of the block, in the functional mode, in ns. Spine registers are the top's own flip-flops, partition registers those of all four copies, and the SRAM clock pins those of every memory at both levels. A range is the maximum less the minimum. Insertion is the latest arrival and skew the larger range over every register, SRAMs aside. The ``clock_insertion`` check passes.

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Pins
     - Late min
     - Late max
     - Late range
     - Early min
     - Early max
     - Early range
   * - Slow
     - Spine registers
     - 1765
     - 2.689
     - 2.976
     - 0.287
     - 2.433
     - 2.692
     - 0.259
   * - Slow
     - Partition registers
     - 7564
     - 2.479
     - 2.843
     - 0.364
     - 2.243
     - 2.572
     - 0.329
   * - Slow
     - SRAM clock pins
     - 18
     - 2.684
     - 2.934
     - 0.250
     - 2.428
     - 2.654
     - 0.226
   * - Slow
     - Every register
     - 9329
     - 2.479
     - 2.976
     - 0.496
     - 2.243
     - 2.692
     - 0.449
   * - Fast
     - Spine registers
     - 1765
     - 1.142
     - 1.286
     - 0.143
     - 1.033
     - 1.163
     - 0.130
   * - Fast
     - Partition registers
     - 7564
     - 1.034
     - 1.184
     - 0.150
     - 0.936
     - 1.072
     - 0.136
   * - Fast
     - SRAM clock pins
     - 18
     - 1.109
     - 1.209
     - 0.100
     - 1.003
     - 1.094
     - 0.091
   * - Fast
     - Every register
     - 9329
     - 1.034
     - 1.286
     - 0.251
     - 0.936
     - 1.163
     - 0.227

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Limit
     - Skew
     - Limit
     - Result
   * - Slow
     - 2.976
     - 5.1
     - 0.496
     - 0.6
     - met
   * - Fast
     - 1.286
     - 5.1
     - 0.251
     - 0.6
     - met

Hold buffers
------------

Hold cells (named ``hold<n>`` or of a ``sg13g2_dlygate*`` master) as a share of standard-cell area, which leaves out macros, fill and decap. The block counts the partition four times. Areas are in um2, and each share must stay under 8%. The ``hold_share`` check passes.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Hold cells
     - Hold area
     - Cell area
     - Share
   * - Partition (``tdu_rx``)
     - 4
     - 341
     - 5568
     - 299801
     - 1.86%
   * - Top (``tdu``)
     - 1
     - 530
     - 8646
     - 295559
     - 2.93%
   * - Block
     -
     - 1894
     - 30919
     - 1494761
     - 2.07%

Static IR drop
--------------

Worst static drop on each rail at the workload's power, from each level's sign-off run, in mV. Each level is fed at its own supply pins, so the drop at a partition cell is the top's drop at the partition's pins plus the partition's own, and the sum of the two worst drops bounds it. Percentages are of the 1.2 V supply. Each level is budgeted 1.5% and the block 3% (36 mV).

.. list-table::
   :header-rows: 1

   * - Rail
     - Top
     - Top share
     - Partition
     - Partition share
     - Sum
     - Sum share
     - Result
   * - VDD
     - 0.886
     - 0.074%
     - 0.364
     - 0.030%
     - 1.250
     - 0.104%
     - met
   * - VSS
     - 1.210
     - 0.101%
     - 0.352
     - 0.029%
     - 1.562
     - 0.130%
     - met

Sign-off timing of each level
-----------------------------

Worst slack of each level on its own, in ns, from the ``signoff`` command's timing check, with the partitions at the top read as their Liberty views. The sign-off verdicts are ``tdu`` FAIL and ``tdu_rx`` FAIL.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - ``tdu``
     - func
     - 0.326
     - 0.193
     - 3.319
     - 0.109
     - 3.508
     - 0.039
   * - ``tdu``
     - shift
     - 24.948
     - 0.193
     - 25.987
     - 0.109
     - 26.557
     - 0.039
   * - ``tdu_rx``
     - func
     - 0.398
     - 0.227
     - 3.121
     - 0.091
     - 3.530
     - 0.033
   * - ``tdu_rx``
     - shift
     - 19.791
     - 0.227
     - 20.538
     - 0.091
     - 20.947
     - 0.033

Own check verdicts
------------------

The verdicts of every own check on the same data, with the reason of each failure.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Reason
     - Seconds
   * - ``flat_timing``
     - PASS
     -
     - 98
   * - ``tap_spread``
     - PASS
     -
     - 45
   * - ``clock_insertion``
     - PASS
     -
     - 52
   * - ``hold_share``
     - PASS
     -
     - 7
   * - ``utilization``
     - PASS
     -
     - 3
   * - ``channels``
     - FAIL
     - 992 empty row stretches over 30 um, longest 812.16 um in row ROW_315
     - 3
   * - ``tm2_spacing``
     - PASS
     -
     - 2
   * - ``clock_slew``
     - PASS
     -
     - 36
   * - ``port_budgets``
     - PASS
     -
     - 111
