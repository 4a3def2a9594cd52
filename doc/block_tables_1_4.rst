Marmoset-TDU block tables, release 1.4
======================================

These tables describe the assembled block of release 1.4, the top with its four receive partitions, on the final data of run ``make_signoff_9``. They are written by ``tests/tables/block_tables.py`` from the own checks' outputs and the ``signoff`` reports of both levels, so do not edit them by hand. To write them again, run ``make tables-reset-safe TABLES_RUN=<run>``.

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
     - 0.367
     - 0.000
     - 0
     - ``u_peak.phase[2]$_DFFE_PN0P_``
     - ``tau_matrix[165]$_DFFE_PN0P_``
     - 0
   * - func
     - fast
     - 3.515
     - 0.000
     - 0
     - ``eq_q[19]$_DFF_P_``
     - ``eq_q[19]``
     - 0
   * - shift
     - slow
     - 24.955
     - 0.000
     - 0
     - ``scan_in[3]``
     - ``u_rx0/corr_word[575]$_DFF_PN0_``
     - 0
   * - shift
     - fast
     - 26.580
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
     - 0.218
     - 0.000
     - 0
     - ``reg_addr[1]``
     - ``u_regs.hold_addr[1]$_DFF_P_``
     - 0
   * - func
     - fast
     - 0.024
     - 0.000
     - 0
     - ``u_rx0/u_buffer.u_bank0.wr_addr[2]$_DFF_PN0_``
     - ``u_rx0/u_buffer.u_bank1.u_macro``
     - 0
   * - shift
     - slow
     - 0.218
     - 0.000
     - 0
     - ``reg_addr[1]``
     - ``u_regs.hold_addr[1]$_DFF_P_``
     - 0
   * - shift
     - fast
     - 0.024
     - 0.000
     - 0
     - ``u_rx0/u_buffer.u_bank0.wr_addr[2]$_DFF_PN0_``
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
     - 1165.8
     - 1043.1
     - 485.6
     - 429.8
   * - ``u_rx1/clk``
     - 1167.8
     - 1044.9
     - 487.0
     - 431.1
   * - ``u_rx2/clk``
     - 1165.9
     - 1043.1
     - 485.6
     - 429.8
   * - ``u_rx3/clk``
     - 1167.8
     - 1044.9
     - 487.0
     - 431.1
   * - Spread
     - 2.0
     - 1.8
     - 1.4
     - 1.3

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
     - 1768
     - 2.526
     - 2.838
     - 0.311
     - 2.286
     - 2.567
     - 0.282
   * - Slow
     - Partition registers
     - 7564
     - 2.481
     - 2.842
     - 0.360
     - 2.245
     - 2.571
     - 0.326
   * - Slow
     - SRAM clock pins
     - 18
     - 2.674
     - 2.759
     - 0.085
     - 2.419
     - 2.496
     - 0.077
   * - Slow
     - Every register
     - 9332
     - 2.481
     - 2.842
     - 0.360
     - 2.245
     - 2.571
     - 0.326
   * - Fast
     - Spine registers
     - 1768
     - 1.071
     - 1.239
     - 0.168
     - 0.969
     - 1.121
     - 0.152
   * - Fast
     - Partition registers
     - 7564
     - 1.035
     - 1.183
     - 0.148
     - 0.937
     - 1.071
     - 0.134
   * - Fast
     - SRAM clock pins
     - 18
     - 1.100
     - 1.136
     - 0.036
     - 0.995
     - 1.028
     - 0.032
   * - Fast
     - Every register
     - 9332
     - 1.035
     - 1.239
     - 0.204
     - 0.937
     - 1.121
     - 0.185

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Limit
     - Skew
     - Limit
     - Result
   * - Slow
     - 2.842
     - 5.1
     - 0.360
     - 0.6
     - met
   * - Fast
     - 1.239
     - 5.1
     - 0.204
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
     - 497
     - 8107
     - 289304
     - 2.80%
   * - Block
     -
     - 1861
     - 30380
     - 1488507
     - 2.04%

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
     - 0.963
     - 0.080%
     - 0.364
     - 0.030%
     - 1.327
     - 0.111%
     - met
   * - VSS
     - 1.100
     - 0.092%
     - 0.352
     - 0.029%
     - 1.452
     - 0.121%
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
     - 0.367
     - 0.218
     - 3.368
     - 0.114
     - 3.530
     - 0.035
   * - ``tdu``
     - shift
     - 25.074
     - 0.218
     - 26.068
     - 0.114
     - 26.613
     - 0.035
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
     - 81
   * - ``tap_spread``
     - PASS
     -
     - 38
   * - ``clock_insertion``
     - PASS
     -
     - 41
   * - ``hold_share``
     - PASS
     -
     - 5
   * - ``utilization``
     - PASS
     -
     - 2
   * - ``channels``
     - FAIL
     - 1011 empty row stretches over 30 um, longest 798.24 um in row ROW_283
     - 2
   * - ``tm2_spacing``
     - PASS
     -
     - 1
   * - ``clock_slew``
     - PASS
     -
     - 29
   * - ``port_budgets``
     - PASS
     -
     - 88
   * - ``memory_gate``
     - PASS
     -
     - 34
