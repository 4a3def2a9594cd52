Marmoset-TDU block tables
=========================

These tables describe the assembled block, the top with its four receive partitions, on the final data of run ``tdu_signoff_6``. They are written by ``tests/tables/block_tables.py`` from the own checks' outputs and the ``signoff`` reports of both levels, so do not edit them by hand. To write them again, run ``make tables TABLES_RUN=<run>``.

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
     - 0.275
     - 0.000
     - 0
     - ``corr_entry[1]$_DFF_P_``
     - ``u_regs.read_data[8]$_DFF_P_``
     - 0
   * - func
     - fast
     - 3.656
     - 0.000
     - 0
     - ``eq_valid[3]$_DFF_PN0_``
     - ``eq_valid[3]``
     - 0
   * - shift
     - slow
     - 25.052
     - 0.000
     - 0
     - ``scan_in[3]``
     - ``u_rx0/corr_word[637]$_DFF_PN0_``
     - 0
   * - shift
     - fast
     - 26.642
     - 0.000
     - 0
     - ``scan_in[3]``
     - ``u_rx0/corr_word[637]$_DFF_PN0_``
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
     - 0.095
     - 0.000
     - 0
     - ``eq_i[3]$_DFF_P_``
     - ``eq_i[3]``
     - 0
   * - func
     - fast
     - 0.027
     - 0.000
     - 0
     - ``u_rx0/sample_q[8]$_DFF_P_``
     - ``u_rx0/u_buffer.u_bank1.u_macro``
     - 0
   * - shift
     - slow
     - 0.095
     - 0.000
     - 0
     - ``eq_i[3]$_DFF_P_``
     - ``eq_i[3]``
     - 0
   * - shift
     - fast
     - 0.027
     - 0.000
     - 0
     - ``u_rx0/sample_q[8]$_DFF_P_``
     - ``u_rx0/u_buffer.u_bank1.u_macro``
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
     - 1155.6
     - 1033.0
     - 481.1
     - 425.3
   * - ``u_rx1/clk``
     - 1160.4
     - 1037.5
     - 484.6
     - 428.5
   * - ``u_rx2/clk``
     - 1155.6
     - 1033.1
     - 481.2
     - 425.3
   * - ``u_rx3/clk``
     - 1160.4
     - 1037.5
     - 484.6
     - 428.5
   * - Spread
     - 4.9
     - 4.5
     - 3.4
     - 3.2

Clock insertion and skew
------------------------

Clock arrival from the ``clk`` port at every clock pin of the block, in the functional mode, in ns. Spine registers are the top's own flip-flops, partition registers those of all four copies, and the SRAM clock pins those of every memory at both levels. A range is the maximum less the minimum. Insertion is the latest arrival and skew the larger range over every register, SRAMs aside. The ``clock_insertion`` check fails (skew 0.774 ns at slow).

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
     - 1757
     - 2.210
     - 2.589
     - 0.379
     - 2.000
     - 2.342
     - 0.343
   * - Slow
     - Partition registers
     - 7564
     - 2.623
     - 2.984
     - 0.362
     - 2.373
     - 2.700
     - 0.327
   * - Slow
     - SRAM clock pins
     - 18
     - 2.452
     - 2.868
     - 0.417
     - 2.218
     - 2.595
     - 0.377
   * - Slow
     - Every register
     - 9321
     - 2.210
     - 2.984
     - 0.774
     - 2.000
     - 2.700
     - 0.700
   * - Fast
     - Spine registers
     - 1757
     - 0.943
     - 1.083
     - 0.139
     - 0.854
     - 0.980
     - 0.126
   * - Fast
     - Partition registers
     - 7564
     - 1.106
     - 1.257
     - 0.151
     - 1.001
     - 1.137
     - 0.137
   * - Fast
     - SRAM clock pins
     - 18
     - 1.015
     - 1.188
     - 0.173
     - 0.919
     - 1.075
     - 0.156
   * - Fast
     - Every register
     - 9321
     - 0.943
     - 1.257
     - 0.314
     - 0.854
     - 1.137
     - 0.284

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Limit
     - Skew
     - Limit
     - Result
   * - Slow
     - 2.984
     - 5.1
     - 0.774
     - 0.6
     - **missed**
   * - Fast
     - 1.257
     - 5.1
     - 0.314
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
     - 428
     - 6985
     - 301550
     - 2.32%
   * - Top (``tdu``)
     - 1
     - 529
     - 8622
     - 288354
     - 2.99%
   * - Block
     -
     - 2241
     - 36564
     - 1494552
     - 2.45%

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
     - 0.913
     - 0.076%
     - 0.509
     - 0.042%
     - 1.422
     - 0.118%
     - met
   * - VSS
     - 1.210
     - 0.101%
     - 0.465
     - 0.039%
     - 1.675
     - 0.140%
     - met

Sign-off timing of each level
-----------------------------

Worst slack of each level on its own, in ns, from the ``signoff`` command's timing check, with the partitions at the top read as their Liberty views. The sign-off verdicts are ``tdu`` PASS and ``tdu_rx`` PASS.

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
     - 0.275
     - 0.212
     - 3.375
     - 0.114
     - 3.550
     - 0.063
   * - ``tdu``
     - shift
     - 25.433
     - 0.212
     - 26.306
     - 0.114
     - 26.796
     - 0.063
   * - ``tdu_rx``
     - func
     - 0.374
     - 0.116
     - 3.496
     - 0.070
     - 4.762
     - 0.035
   * - ``tdu_rx``
     - shift
     - 25.727
     - 0.116
     - 26.497
     - 0.071
     - 26.929
     - 0.035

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
     - 129
   * - ``tap_spread``
     - PASS
     -
     - 73
   * - ``clock_insertion``
     - FAIL
     - skew 0.774 ns at slow
     - 67
   * - ``hold_share``
     - PASS
     -
     - 7
   * - ``utilization``
     - PASS
     -
     - 4
   * - ``channels``
     - FAIL
     - 1003 empty row stretches over 30 um, longest 812.16 um in row ROW_315
     - 4
   * - ``tm2_spacing``
     - PASS
     -
     - 2
   * - ``clock_slew``
     - PASS
     -
     - 53
