Spine clock balance on extracted wires
======================================

Skew over every register of the assembled block was 0.774 ns at the slow corner against the
0.6 ns limit (own check ``clock_insertion`` on run ``tdu_signoff_6``). The spine's registers
arrived from 2.210 to 2.589 ns and the partitions' registers from 2.623 to 2.984 ns.

Cause
-----

The clock stage matches every entry of the spine's trees to the mean arrival at the
partitions' registers, which it takes as the tap arrival plus the partition's insertion from
its timing view. Both terms were short of the extracted figures by about 0.18 ns each:

- The trunk and the H-tree are drawn as special wires. The clock stage times them through a pi
  model of their own shapes, which loads the driver but adds no wire delay to the legs. The taps
  arrived at 0.980 ns there and at 1.156 to 1.160 ns in flat timing with extracted wires.
- The partition's view gives its insertion as one figure (1.283 to 1.622 ns), timed with the
  partition's own input slew. Behind the long legs the slew at the partition's clock pin is
  larger, and the partition's registers arrived 1.467 to 1.828 ns after its pin.

The ECO rounds, which time the routed top on extracted wires, could not see the difference
either. Extraction skips special nets, so the trunk and the H-tree carried no parasitics in the
ECO, and flat timing of the routed database read the partitions' registers 0.54 ns early (skew
0.471 ns against 0.780 ns with the two nets extracted).

Fix
---

- ``extract.tcl`` turns the trunk and the H-tree into ordinary wires in its own session before
  extraction. The database it reads is not written back, so the nets stay special for the
  router.
- The first ECO round times the routed top flat, with the partitions as netlists and their
  extracted parasitics, at both corners (``clock_flat.tcl``, one ``sta`` session a corner). It
  then puts ``sg13g2_buf_4`` buffers ahead of each entry of the spine's trees, so that the
  middle of each entry's register range meets the middle of the partitions' range at the slow
  corner, and repairs hold with the rest of the ECO. Every round writes the ranges to
  ``reports/eco_clock_balance.txt`` and ``reports/eco_2_clock_balance.txt``.

Trial on the signed-off route
-----------------------------

Run ``tdu_eco_9`` applied the first ECO round to the routed database of run ``tdu_signoff_6``.
It put 40 buffers ahead of 15 tree entries:

.. code-block:: text

   partitions' registers centred at 2.819 ns, spine flat minus own timing 0.000 ns
   entry u_regs.u_config_gate.u_cell/CLK    2.576 to 2.586 ns, 2 buffers
   entry clkbuf_regs_1_/A                   2.219 to 2.433 ns, 4 buffers
   entry u_collect.u_memory.u_macro/A_CLK   2.461 to 2.461 ns, 3 buffers
   ...
   40 balance buffers ahead of the spine's tree entries
   spine now 2.664 to 2.937 ns against partitions 2.640 to 2.998 ns, own timing

After the round's reroute, the second round's flat timing (before its own repair) read:

=====================  ==========================  ==========================
Late arrival (ns)      ``tdu_signoff_6``, slow     ``tdu_eco_9``, slow
=====================  ==========================  ==========================
Spine registers        2.210 to 2.589              2.682 to 2.962
Partition registers    2.623 to 2.984              2.618 to 2.979
SRAM clock pins        2.452 to 2.518              2.767 to 2.911
Skew, late / early     0.774 / 0.700               0.361 / 0.327
Insertion              2.984                       2.979
=====================  ==========================  ==========================

At the fast corner the skew fell from 0.314 to 0.166 ns. The SRAM rows count the clock pins
of the two top memories only. ``tdu_signoff_6`` is read from sign-off's parasitics and
``tdu_eco_9`` from the ECO's extraction, which gave the same 0.780 ns on the same route.

The trial also stopped once at its diode step, on a leftover antenna of
``u_peak.power\[30\]``: the step looked the net up without the backslashes that the database
keeps. The lookup now tries the name as reported first.

Clean run
---------

Run ``make_signoff_3`` built both levels from a clean checkout with the clock balance in the
top's first ECO round, which put 40 buffers ahead of the spine's tree entries. The own check
``clock_insertion`` then read, from sign-off's parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - Late arrival (ns)
     - ``tdu_signoff_6``, slow
     - ``make_signoff_3``, slow
     - ``tdu_signoff_6``, fast
     - ``make_signoff_3``, fast
   * - Spine registers
     - 2.210 to 2.589
     - 2.677 to 2.964
     - 0.943 to 1.083
     - 1.138 to 1.282
   * - Partition registers
     - 2.623 to 2.984
     - 2.633 to 2.989
     - 1.106 to 1.257
     - 1.110 to 1.259
   * - SRAM clock pins, both levels
     - 2.452 to 2.868
     - 2.728 to 2.910
     - 1.015 to 1.188
     - 1.133 to 1.199
   * - Skew, late / early
     - 0.774 / 0.700
     - 0.356 / 0.322
     - 0.314 / 0.284
     - 0.172 / 0.155
   * - Insertion
     - 2.984
     - 2.989
     - 1.257
     - 1.282

The tap spread is 4.3 ps at the slow corner and 3.0 ps at the fast corner, and hold cells take
2.99% of the top's standard-cell area and 2.49% of the block's. Run ``make_signoff_2``, without
the partition hop repeaters, read the same skew at the slow corner and 0.169 ns at the fast
corner.

Hold across the partitions' pins, flat at the fast corner in the functional mode with both
levels' parasitics (``make interface-slack``, which runs ``tests/tables/interface_slack.tcl``), in ns:

=====================  ==================  ==================
Pin group              ``tdu_signoff_6``   ``make_signoff_3``
=====================  ==================  ==================
Ring in                0.496               0.741
Ring out               not read            0.334
Pilot broadcast        0.404               0.597
Interpolator settings  0.586               0.751
Samples in             0.380               0.578
Samples out            0.539               0.309
=====================  ==================  ==================

The spine now clocks 0.1 to 0.4 ns later, so hold into the partitions gains and hold from the
partitions into the spine's registers loses about as much. The worst, the samples out at
0.309 ns, keeps a wide margin.
