Timing-driven global placement at the top
=========================================

With ``-timing_driven``, global placement at the top stops twice (at overflow 0.632 and
0.194), runs ``repair_design``, rebuffers every driver and keeps the buffers it inserted. The
rebuffering stops the session on the first pass, so the top is placed without timing (run
``tdu_place_6``). The runs below reduce the stop to its cause. They were made on the
partition's final views, from a fresh floorplan and grid, in a scratch copy of the flow.

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 185, overflow: 0.632, keep resizer changes at: 1, HPWL: 704725626
   ...
   [CRITICAL RSZ-2008] buffering pin pilot_addr\[0\]$_DFF_P_/Q: wire step options empty

Cause
-----

With ``rsz::set_debug_pin`` on the driver, the rebuffering prints the tree it failed on. Nine
of the 16 loads of ``pilot_addr[0]`` lie on one point. These are the ``sg13g2_mux2_1`` select
pins in ``tdu_regs`` that choose between the two halves of ``corr_rdata``:

.. code-block:: text

   [DEBUG RSZ-rebuffer]                       load _19074_/S (1341.02, 1016.54) cap 0.005 slack 5.671 load sl 1.000
   [DEBUG RSZ-rebuffer]                       load _19085_/S (1341.02, 1016.54) cap 0.005 slack 5.669 load sl 1.000
   [DEBUG RSZ-rebuffer]                      junction (1341.02, 1016.54) cap 0.009 slack 5.669 buffers 0 load sl 1.000
   ...
   [DEBUG RSZ-rebuffer]                junction (1341.02, 1016.54) cap 0.038 slack 5.657 buffers 0 load sl 1.000
   [DEBUG RSZ-rebuffer]                load _19016_/S (1341.02, 1016.54) cap 0.005 slack 5.843 load sl 1.000
   [CRITICAL RSZ-2008] buffering pin pilot_addr\[0\]$_DFF_P_/Q: wire step options empty

The rebuffering builds its options from the loads up the Steiner tree, and it can place a buffer
only on a wire. Loads on one point are joined by junctions with no wire between them. A junction
option is kept only if its fanout is within the driver's fanout limit (``Rebuffer::bufferForTiming``
in ``src/rsz/src/Rebuffer.cc`` of OpenROAD, ``if (junc->fanout() <= fanout_limit_)``). The
junction that adds the ninth load therefore has no option, the wire above it gets none either,
and the tool raises RSZ-2008. The limit is 8 for every driver, because the standard cell library
sets ``default_max_fanout : 8``. The SDC can tighten it but not raise it, and
``report_check_types -max_fanout`` still shows 8 with ``set_max_fanout 100 [current_design]``.

The multiplexers are fenced in the south arm with ``tdu_regs``, and their data comes from the
``corr_rdata`` registers in the collector's fence in the east arm. The placer presses them
against the east end of the south arm's rows, beside the halo of ``u_rx3``, and keeps them on
one point until the overflow is close to 0.1. A count over every signal net, after placement
without timing stopped at each overflow, found no other net with more than 8 loads on one point.

.. list-table::
   :header-rows: 1

   * - Overflow
     - Most loads of one net on one point
   * - 0.63, 0.5, 0.3, 0.2, 0.15
     - 9 (``pilot_addr[0]``)
   * - 0.1
     - 3

Reproduction
------------

The failure can be reproduced without the design. ``build/tdu_rsz2008/coincident_loads.tcl``
places one ``sg13g2_dfrbpq_1`` 20 um from a row of ``sg13g2_inv_1`` loads, estimates
placement parasitics with the platform's RC and calls ``rsz::fully_rebuffer`` on the
register's output. Set ``LOADS`` and ``SPREAD`` (um between loads) in the environment.

.. list-table::
   :header-rows: 1

   * - Loads
     - Spread (um)
     - Result
   * - 8
     - 0
     - rebuffered
   * - 9
     - 0
     - ``[CRITICAL RSZ-2008] buffering pin driver/Q: wire step options empty``
   * - 9
     - 2
     - rebuffered
   * - 16
     - 2
     - rebuffered

With the driver moved 260 um away, the long-wire branch is taken instead. OpenROAD 26Q2 then prints
``[WARNING RSZ-2007] ... falling back to last valid options`` and
``[logger] argument not found``, and exits with status 1. That second message most likely
comes from RSZ-2009, whose text takes a pin name but is given none in the source. The crash is
a fault of the tool, which could add buffer options at a junction or split coincident loads.
The flow can only keep such a net out of the rebuffering.

Trial workaround and choice
---------------------------

A trial copy of ``flow/tdu/global_place.tcl`` made two changes:

- ``global_placement`` runs with ``-timing_driven``, and ``pilot_addr[0]`` is dont_touch for
  the duration. The net is released before the scan chains are stitched, because stitching
  connects a scan input to it and a dont_touch net refuses that (ODB-0373).
- ``scan_en`` and ``test_mode`` are held at 0 while the placer weights nets, as they are for
  ``repair_timing`` in ``repair.tcl``. With the test inputs free, the weights follow shift
  paths that sign-off times at 40 ns, and the flow figure after placement fell to -2.006 ns
  (run ``tdu_place_7``).

The flow keeps placement without timing. The fault is in the tool, and the workaround names
one net, which a netlist or floorplan change can replace by another (an earlier netlist
stopped on the synchronized reset, 616 loads). Holding every net of more than 8 loads avoids
naming nets, but gave worse timing than no timing at all (run ``tdu_place_8``). The top
closes setup after its ECO rounds without the timing-driven passes, and the workaround was not
run past placement.

Results
-------

Each run was a direct call of the ``global_place``, ``repair`` and ``place`` stages with
``-threads 3`` on the same ``pdn.odb``. The functional figures hold ``scan_en`` and
``test_mode`` at 0. The flow figures free them, and their worst paths start at a test input.
Cell area excludes the partitions and memories.

.. list-table::
   :header-rows: 1

   * - Run after ``place``
     - WNS, func (ns)
     - TNS, func (ns)
     - WNS, flow (ns)
     - TNS, flow (ns)
     - Max slew violations
     - Cell area (um2)
   * - ``tdu_place_6``, no timing (rerun)
     - -0.043
     - -0.104
     - -1.570
     - -84.321
     - 8
     - 248,847
   * - ``tdu_place_7``, timing, test inputs free
     - 0.589
     - 0.000
     - -2.006
     - -6.977
     - 0
     - 247,212
   * - ``tdu_place_8``, timing, all 242 nets over 8 loads held
     - -0.054
     - -0.195
     - -0.531
     - -25.390
     - 8
     - 261,546
   * - ``tdu_place_9``, timing, test inputs held (flow now)
     - 0.498
     - 0.000
     - -0.671
     - -0.862
     - 0
     - 247,286

The rerun of ``tdu_place_6`` matched its recorded -0.043 ns. Without timing, the worst
functional path ran from ``pilot_addr[0]$_DFF_P_`` through the same multiplexers to
``u_regs.read_data[31]``. In ``tdu_place_9`` it runs inside the squarer of ``tdu_peak``
(``u_peak.operand[33]`` to ``u_peak.q_high_low[17]``, +0.498 ns), and the flow figure's worst
path is ``scan_en`` to ``u_rx1`` (-0.671 ns). The timing-driven passes added 4.5% to the cell
area during global placement, and the placed design still has 1,561 um2 less cell area than
without timing. A second run with the changed script gave the same figures as ``tdu_place_9``. The
reproduction script and the logs were kept in the scratch build and are not committed.

Not run or not checked
----------------------

- Nothing past ``place`` was run (no clock tree, routing, hold, fast corner or sign-off).
- Each result comes from one run. The runs were not repeated with other settings of the
  timing-driven passes.
- The held net is named, so the fix does not cover a new cluster on another net.
- The placer reports a worst slack of -13.33 ns at both timing-driven passes in every run, with
  or without the test inputs held. Its source was not traced.
- The stages were run directly at three threads, not through ``make place-top``.
