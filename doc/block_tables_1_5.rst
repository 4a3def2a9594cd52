Marmoset-TDU block tables, release 1.5
======================================

These tables describe the assembled block of release 1.5, the top with its four receive partitions, on the final data of run ``make_signoff_10``. They are written by ``tests/tables/block_tables.py`` from the own checks' outputs and the ``signoff`` reports of both levels, so do not edit them by hand. To write them again, run ``make tables-reset-safe TABLES_RUN=<run>``.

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
     - 0.310
     - 0.000
     - 0
     - ``u_rx1/u_buffer.u_bank1.u_macro``
     - ``u_rx1/u_buffer.bank1_word[16]$_DFF_P_``
     - 0
   * - func
     - fast
     - 3.504
     - 0.000
     - 0
     - ``eq_q[19]$_DFF_P_``
     - ``eq_q[19]``
     - 0
   * - shift
     - slow
     - 24.765
     - 0.000
     - 0
     - ``scan_in[0]``
     - ``u_rx0/u_ring.in_data[15]$_DFF_PN0_``
     - 0
   * - shift
     - fast
     - 26.555
     - 0.000
     - 0
     - ``scan_in[0]``
     - ``u_rx0/u_ring.in_data[15]$_DFF_PN0_``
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
     - 0.134
     - 0.000
     - 0
     - ``u_rx1/sample_i[4]$_DFF_P_``
     - ``u_rx1/u_buffer.u_bank1.u_macro``
     - 0
   * - func
     - fast
     - 0.026
     - 0.000
     - 0
     - ``u_rx0/sample_i[7]$_DFF_P_``
     - ``u_rx0/u_buffer.u_bank0.u_macro``
     - 0
   * - shift
     - slow
     - 0.135
     - 0.000
     - 0
     - ``u_rx0/sample_i[4]$_DFF_P_``
     - ``u_rx0/u_buffer.u_bank1.u_macro``
     - 0
   * - shift
     - fast
     - 0.026
     - 0.000
     - 0
     - ``u_rx0/sample_i[7]$_DFF_P_``
     - ``u_rx0/u_buffer.u_bank0.u_macro``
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
     - 1150.6
     - 1033.4
     - 477.6
     - 425.8
   * - ``u_rx1/clk``
     - 1154.2
     - 1036.6
     - 480.1
     - 428.1
   * - ``u_rx2/clk``
     - 1150.7
     - 1033.4
     - 477.6
     - 425.8
   * - ``u_rx3/clk``
     - 1154.1
     - 1036.6
     - 480.1
     - 428.1
   * - Spread
     - 3.5
     - 3.2
     - 2.5
     - 2.3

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
     - 2.530
     - 2.804
     - 0.274
     - 2.289
     - 2.537
     - 0.248
   * - Slow
     - Partition registers
     - 7564
     - 2.464
     - 2.812
     - 0.348
     - 2.229
     - 2.544
     - 0.314
   * - Slow
     - SRAM clock pins
     - 18
     - 2.665
     - 2.727
     - 0.063
     - 2.411
     - 2.468
     - 0.057
   * - Slow
     - Every register
     - 9332
     - 2.464
     - 2.812
     - 0.348
     - 2.229
     - 2.544
     - 0.314
   * - Fast
     - Spine registers
     - 1768
     - 1.068
     - 1.225
     - 0.157
     - 0.966
     - 1.108
     - 0.142
   * - Fast
     - Partition registers
     - 7564
     - 1.027
     - 1.156
     - 0.129
     - 0.929
     - 1.046
     - 0.117
   * - Fast
     - SRAM clock pins
     - 18
     - 1.098
     - 1.131
     - 0.033
     - 0.993
     - 1.024
     - 0.030
   * - Fast
     - Every register
     - 9332
     - 1.027
     - 1.225
     - 0.198
     - 0.929
     - 1.108
     - 0.179

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion
     - Limit
     - Skew
     - Limit
     - Result
   * - Slow
     - 2.812
     - 5.1
     - 0.348
     - 0.6
     - met
   * - Fast
     - 1.225
     - 5.1
     - 0.198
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
     - 337
     - 5496
     - 300200
     - 1.83%
   * - Top (``tdu``)
     - 1
     - 496
     - 8099
     - 289203
     - 2.80%
   * - Block
     -
     - 1844
     - 30083
     - 1490002
     - 2.02%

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
     - 0.957
     - 0.080%
     - 0.364
     - 0.030%
     - 1.321
     - 0.110%
     - met
   * - VSS
     - 1.100
     - 0.092%
     - 0.378
     - 0.032%
     - 1.478
     - 0.123%
     - met

Sign-off timing of each level
-----------------------------

Worst slack of each level on its own, in ns, from the ``signoff`` command's timing check, with the partitions at the top read as their Liberty views. The sign-off verdicts are ``tdu`` FAIL and ``tdu_rx`` PASS.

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
     - 0.459
     - 0.219
     - 3.356
     - 0.108
     - 3.525
     - 0.038
   * - ``tdu``
     - shift
     - 24.876
     - 0.219
     - 25.975
     - 0.108
     - 26.575
     - 0.038
   * - ``tdu_rx``
     - func
     - 0.319
     - 0.143
     - 3.114
     - 0.075
     - 3.527
     - 0.034
   * - ``tdu_rx``
     - shift
     - 19.775
     - 0.143
     - 20.531
     - 0.075
     - 20.944
     - 0.034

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
     - 133
   * - ``tap_spread``
     - PASS
     -
     - 69
   * - ``clock_insertion``
     - PASS
     -
     - 75
   * - ``hold_share``
     - PASS
     -
     - 9
   * - ``utilization``
     - PASS
     -
     - 2
   * - ``channels``
     - FAIL
     - 1014 empty row stretches over 30 um, longest 787.20 um in row ROW_314
     - 4
   * - ``tm2_spacing``
     - PASS
     -
     - 2
   * - ``clock_slew``
     - PASS
     -
     - 52
   * - ``port_budgets``
     - PASS
     -
     - 183
   * - ``memory_gate``
     - PASS
     -
     - 87
