Marmoset-TDU block tables, release 1.1
======================================

These tables describe the assembled block of release 1.1, the top with its four receive partitions, on the final data of run ``make_signoff_7``. They are written by ``tests/tables/block_tables.py`` from the own checks' outputs and the ``signoff`` reports of both levels, so do not edit them by hand. To write them again, run ``make tables-eco TABLES_RUN=<run>``.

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
     - 0.356
     - 0.000
     - 0
     - ``u_rx0/u_buffer.u_bank1.u_macro``
     - ``u_rx0/u_buffer.bank1_word[7]$_DFF_P_``
     - 0
   * - func
     - fast
     - 3.473
     - 0.000
     - 0
     - ``eq_valid[3]$_DFF_PN0_``
     - ``eq_valid[3]``
     - 0
   * - shift
     - slow
     - 24.943
     - 0.000
     - 0
     - ``scan_in[3]``
     - ``u_rx0/corr_word[639]$_DFF_PN0_``
     - 0
   * - shift
     - fast
     - 26.588
     - 0.000
     - 0
     - ``scan_in[3]``
     - ``u_rx0/corr_word[639]$_DFF_PN0_``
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
     - 0.092
     - 0.000
     - 0
     - ``u_rx0/sample_i[1]$_DFF_P_``
     - ``u_rx0/u_buffer.u_bank1.u_macro``
     - 0
   * - func
     - fast
     - 0.020
     - 0.000
     - 0
     - ``u_rx1/sample_q[7]$_DFF_P_``
     - ``u_rx1/u_buffer.u_bank1.u_macro``
     - 0
   * - shift
     - slow
     - 0.092
     - 0.000
     - 0
     - ``u_rx1/sample_i[1]$_DFF_P_``
     - ``u_rx1/u_buffer.u_bank1.u_macro``
     - 0
   * - shift
     - fast
     - 0.020
     - 0.000
     - 0
     - ``u_rx1/sample_q[7]$_DFF_P_``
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
     - 1173.5
     - 1050.8
     - 487.8
     - 432.4
   * - ``u_rx1/clk``
     - 1177.8
     - 1054.7
     - 490.8
     - 435.2
   * - ``u_rx2/clk``
     - 1173.6
     - 1050.8
     - 487.9
     - 432.4
   * - ``u_rx3/clk``
     - 1177.8
     - 1054.7
     - 490.8
     - 435.2
   * - Spread
     - 4.3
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
     - 1761
     - 2.688
     - 2.975
     - 0.287
     - 2.432
     - 2.692
     - 0.260
   * - Slow
     - Partition registers
     - 7564
     - 2.644
     - 3.000
     - 0.356
     - 2.392
     - 2.714
     - 0.322
   * - Slow
     - SRAM clock pins
     - 18
     - 2.739
     - 2.927
     - 0.187
     - 2.478
     - 2.648
     - 0.170
   * - Slow
     - Every register
     - 9325
     - 2.644
     - 3.000
     - 0.356
     - 2.392
     - 2.714
     - 0.322
   * - Fast
     - Spine registers
     - 1761
     - 1.142
     - 1.286
     - 0.144
     - 1.033
     - 1.163
     - 0.130
   * - Fast
     - Partition registers
     - 7564
     - 1.114
     - 1.263
     - 0.149
     - 1.008
     - 1.143
     - 0.135
   * - Fast
     - SRAM clock pins
     - 18
     - 1.136
     - 1.205
     - 0.069
     - 1.028
     - 1.090
     - 0.062
   * - Fast
     - Every register
     - 9325
     - 1.114
     - 1.286
     - 0.171
     - 1.008
     - 1.163
     - 0.155

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Limit
     - Skew
     - Limit
     - Result
   * - Slow
     - 3.000
     - 5.1
     - 0.356
     - 0.6
     - met
   * - Fast
     - 1.286
     - 5.1
     - 0.171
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
     - 440
     - 7185
     - 303558
     - 2.37%
   * - Top (``tdu``)
     - 1
     - 530
     - 8646
     - 290043
     - 2.98%
   * - Block
     -
     - 2290
     - 37386
     - 1504275
     - 2.49%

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
     - 0.427
     - 0.036%
     - 1.313
     - 0.109%
     - met
   * - VSS
     - 1.210
     - 0.101%
     - 0.843
     - 0.070%
     - 2.053
     - 0.171%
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
     - 0.373
     - 0.193
     - 3.318
     - 0.108
     - 3.508
     - 0.039
   * - ``tdu``
     - shift
     - 24.987
     - 0.193
     - 26.025
     - 0.108
     - 26.604
     - 0.039
   * - ``tdu_rx``
     - func
     - 0.364
     - 0.100
     - 3.082
     - 0.058
     - 3.513
     - 0.029
   * - ``tdu_rx``
     - shift
     - 19.719
     - 0.100
     - 20.499
     - 0.058
     - 20.930
     - 0.029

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
     - 90
   * - ``tap_spread``
     - PASS
     -
     - 36
   * - ``clock_insertion``
     - PASS
     -
     - 40
   * - ``hold_share``
     - PASS
     -
     - 5
   * - ``utilization``
     - PASS
     -
     - 3
   * - ``channels``
     - FAIL
     - 1008 empty row stretches over 30 um, longest 812.16 um in row ROW_315
     - 3
   * - ``tm2_spacing``
     - PASS
     -
     - 2
   * - ``clock_slew``
     - PASS
     -
     - 32
   * - ``port_budgets``
     - PASS
     -
     - 91
