Receive partition power, releases 1.0 and 1.3
=============================================

These tables give the power of the receive partition at sign-off's workload, before and after
release 1.3's power change, on the final data of run ``make_signoff_8``. They are written by
``flow/power/power_tables.py`` from the breakdowns of both partitions' sign-off runs
(``flow/power/breakdown.py``), so do not edit them by hand. To write them again, run
``make power-tables-lp TABLES_RUN=<run>``.

By group
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0, mW
     - Release 1.3, mW
     - Change, mW
   * - Clock
     - 6.07
     - 3.21
     - -2.86
   * - Sequential
     - 6.91
     - 5.99
     - -0.92
   * - Combinational
     - 2.45
     - 2.44
     - -0.01
   * - Macro
     - 4.87
     - 4.87
     - +0.00
   * - Total
     - 20.30
     - 16.51
     - -3.79

By unit
-------

Logic is counted with the unit of the registers that it feeds, and cells that the flow adds
with the clock tree, the hold buffers or the repair buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 1.0
     - Cells, 1.3
     - Release 1.0, mW
     - Release 1.3, mW
     - Change, mW
   * - ``rx_buffer``
     - 934
     - 1000
     - 6.33
     - 6.01
     - -0.31
   * - clock tree
     - 776
     - 541
     - 6.07
     - 3.21
     - -2.86
   * - ``rx_interp``
     - 7787
     - 7857
     - 4.40
     - 4.23
     - -0.18
   * - ``rx_corr``
     - 5663
     - 5691
     - 2.16
     - 1.98
     - -0.19
   * - ``rx_ring``
     - 1198
     - 1326
     - 0.53
     - 0.27
     - -0.26
   * - repair buffers
     - 1622
     - 1650
     - 0.46
     - 0.47
     - +0.02
   * - ``rx_input``
     - 56
     - 53
     - 0.23
     - 0.23
     - -0.00
   * - hold buffers
     - 440
     - 341
     - 0.11
     - 0.10
     - -0.01
   * - reset
     - 2
     - 2
     - 0.01
     - 0.01
     - +0.00
   * - ties, fill and diodes
     - 47674
     - 47976
     - 0.00
     - 0.00
     - +0.00
   * - ``rx_coeff``
     - 205
     - 209
     - 0.00
     - 0.00
     - +0.00
