Placement of tdu_rx
===================

Placement runs ``make place-rx``: global placement with timing and routability, scan stitching,
port buffers, ``repair_design`` and legalization. Timing is read at the slow corner with ideal
clocks, 5% OCV and 250 ps of setup uncertainty, from ``constraints/tdu_rx.func.sdc``.

First run
---------

The flow read the functional constraints as they stand, with ``scan_en`` and ``test_mode`` held
at 0 by case analysis. ``repair_design`` treats a constant net as settled and left the scan
enable unbuffered on all 2,228 scan inputs:

.. code-block:: text

   u_interp.low_i[1][18]$_DFF_P_/SCE       1.00   27.15  -26.15 (VIOLATED)

The flow now frees both inputs after reading the constraints (``free_test_inputs``) and gives
them an input delay of 30% of the period, so that they are buffered and their paths are timed.
Sign-off holds them again by case analysis in each mode.

Second and third runs
---------------------

With the enable free, the slew violations were gone and the worst path of the flow was the
scan enable tree (0.383 ns), while the functional worst path stayed the bank 1 read. After the
RTL had moved on, one bank 1 output was left 0.01 pF over its 0.06 pF limit, so
``repair_design`` now runs with 10% slew and capacitance margins.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan enable
     - WNS, flow (ns)
     - WNS, functional (ns)
     - TNS (ns)
     - Design rule violations
   * - 1
     - held at 0
     - 0.531
     - 0.531
     - 0
     - 2,228 slew
   * - 2
     - free
     - 0.383
     - 0.531
     - 0
     - none
   * - 3
     - free, 10% margins
     - 0.504
     - 0.504
     - 0
     - none
   * - 4 (``LAGS`` = 4)
     - free, 10% margins
     - 0.500
     - 0.500
     - 0
     - none

The fourth run has a core of 1,007 x 1,005 um and 580,847 um2 of cells and macros (57.4% of
the core), legalized with an average move of 3.2 um and a largest of 27 um. ``make ci-flow``
took 3 minutes 5 seconds from synthesis to the early sign-off with 4 threads, 100 s of it in
global placement. The third run's worst path, like the fourth's, is the bank 1 read:

.. code-block:: text

   u_buffer.u_bank1.u_macro/B_DOUT[7] (RM_IHPSG13_2P_512x32_c2_bm_bist)   6.962
   wire5593/X (sg13g2_buf_4)                                              0.241
   u_buffer.bank1_word[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)                    7.224 arrival
   library setup time                                                    -0.356
   slack (MET)                                                            0.504

The slack is taken with ideal clocks, so the 0.16 ns of OCV on the partition's tree is still to
come out of it. Hold, clock tree, routing and extraction were not run in these records.
