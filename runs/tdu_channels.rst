Routing demand by class and outlines for the plain-channel rule
===============================================================

The top's rows keep 1,003 stretches without cells over 30 um (run ``tdu_signoff_6``), because
the arms were sized for 752 nets across the east arm's busiest cut and the spine's cells fill
them to about a quarter. Earlier attempts changed the arm width for that demand or spread the
cells. These runs count the demand by class and change what sets it. Every trial runs the top
from its floorplan to global route on the partition's final views, at four threads, and none
was routed in detail.

Count
-----

``flow/tdu/cut_count.tcl`` counts the nets with pins on both sides of cuts 2 um apart across
each arm of the packed placement of run ``tdu_place_6``, and classes each by its ends, looking
through buffers, with the units of ``units.tcl``.

=========================  ======  ======  =========  ======  ======  ======
Class                      W 1024  E 1352  E 1526 *   S 962   S 1022  N 1356
=========================  ======  ======  =========  ======  ======  ======
Samples in and out         100     101     100        2       2       0
Ring hops                  84      42      37         78      84      43
Pilot broadcast            6       6       6          0       0       0
Interpolator settings      32      32      32         38      64      0
Register port              36      74      13         99      167     0
Memory buses               18      5       67         16      16      0
Scan                       8       15      13         33      26      20
Clock, reset and ties      5       3       30         10      5       9
Between units              9       15      15         30      41      1
``tdu_peak`` own wiring    75      108     68         0       0       188
Other units' own wiring    28      4       12         172     20      0
Total                      401     405     393        478     425     261
=========================  ======  ======  =========  ======  ======  ======

Cuts are named by arm and coordinate in um; the one marked * runs through the 256x48. The
busiest horizontal cut now carries 405 nets, not 752: the packed placement of run
``tdu_place_6`` keeps each unit together, and the old figure came from the spread placement
of run ``tdu_route_2``. The 23 overflows of run ``tdu_global_route_5`` all lie in the 7.64 um
between the 256x48 and ``u_rx1``.

Trials
------

======================  ====================================  ========  ===============  =========  =========  =========
Run                     Arms (um), die (um)                   Overflow  WNS / TNS (ns)   Hold (ns)  Skew (ns)  Stretches
======================  ====================================  ========  ===============  =========  =========  =========
``tdu_global_route_5``  321.30 / 322.56, square               23        -0.619 / -17.52  0.017      0.439      1,008
``tdu_channels_1``      as above                              0         -0.386 / -19.35  -0.005     0.510      782
``tdu_channels_2``      139.86 / 322.56, 2,376.96 x 2,196.18  0         -0.620 / -35.70  -0.002     1.106      578
``tdu_channels_4``      as 2                                  0         -0.510 / -26.08  -0.027     0.750      542
``tdu_channels_5``      as 2                                  54        -1.013 / -37.33  0.002      0.748      620
``tdu_channels_6``      as 2                                  0         -0.492 / -18.80  0.053      0.362      491
``tdu_channels_7``      as 2                                  0         -0.591 / -30.67  0.021      0.423      407
``tdu_channels_8``      as 2                                  0         -0.585 / -22.80  0.042      0.349      323
======================  ====================================  ========  ===============  =========  =========  =========

WNS and TNS are at global route (slow corner, functional mode), hold at the fast corner, and
skew is the clock stage's estimate, which read 0.439 ns for an outline whose sign-off skew was
0.774 ns. Stretches are counted at global route. Run ``tdu_channels_3`` stopped after
placement at -1.667 ns and is not in the table.

- ``tdu_channels_1`` turns both memories upright (R90) into the vertical arms, with their own
  TopMetal1 stripes in the grid, and moves ``tdu_peak`` and ``tdu_collect`` to the north arm
  with the 256x48 at the end of the ring. The register port, the solver, the delay registers,
  the pilot and the sequencer are fenced in the south arm beside the register pins. This took
  the memory buses and the unit wiring out of the horizontal arm, and the overflow from 23 to
  0 on the same die.
- ``tdu_channels_2`` then narrows the horizontal arm to 37 rows (139.86 um). It must stay wider
  than the 126 um band of sample pins, and carries 229 nets at its busiest cut. ``tdu_peak``'s
  power-gated registers were pulled beside the 256x16, so that tree spanned about 2 mm and the
  skew estimate rose to 1.106 ns.
- ``tdu_channels_3`` to ``_5`` spread the rows. Spreading without a limit moved cells up to
  276 um and cost about 1 ns; sample fences at the arm ends only let ``tdu_peak`` spread east
  of the hub and overflow by 54.
- ``tdu_channels_6`` fences the arm halves for global placement and then cuts the fences to the
  arm ends, gives the west and east sample registers trees of their own, and skips cells within
  0.5 ns of failing when spreading. ``tdu_channels_8`` raises the spreading cap to 120 um and
  the skip margin to 0.8 ns. A second run of its files from the floorplan gave the same
  figures.

``tdu_channels_8`` beats today's outline on die area (5.220 against 5.653 mm2, 7.7% smaller),
overflow (0 against 23) and skew, with WNS no worse. Its worst paths lie inside ``tdu_solve``.
Run ``tdu_channels_9`` repeated it from the floorplan with the same figures. Run
``tdu_channels_10`` applied the same changes to the current flow (the reset capture flop
ordered in the stitcher) with the partition's final views of run ``make_signoff_1``:

.. code-block:: text

   global_route  overflow 0 / 0 / 0, wns -0.539 ns, tns -22.313 ns, hold fast 0.044 ns
   skew slow over every register 0.350 ns (spine and partition views)
   stage global_route, 581 rows, 327 stretches over 30 um
   longest stretch 1000.32 um

Review and decision
-------------------

The outline was reviewed before detailed routing (DR-23 to DR-27 in ``doc/design_review.rst``).
DR-23 is high: the upright 256x48 leaves Metal2 and Metal4 only 199.94 um of the vertical arm,
416 tracks a layer, while 470 nets cross the cut beside it (240 on the memory's pins, 206 of
``tdu_peak``'s own). Global routing reports no overflow there, but 391 Metal4 guides cross that
row. The fix is to fence ``tdu_collect`` with the ``tdu_peak`` registers that read the memory
along its pin edge and count again, and to size the vertical arm from its own count. DR-25 asks
for the plan and the integration notes to be regenerated for a die that is no longer square.

The outline is therefore not adopted, and the signed-off outline stays the square one. The
changes of ``tdu_channels_8`` are kept as ``runs/tdu_channels_8.patch``, a diff of the top's
flow scripts against commit a0f5c0d, with ``flow/tdu/cut_count.tcl`` committed beside it. No
detailed routing, extraction or sign-off was run on it. The rule stays open in
``signoff/pending``.

Outline with the review's fixes
-------------------------------

Runs ``tdu_channels_11`` to ``_14`` take the outline of ``tdu_channels_8`` with the fixes of
DR-23, DR-26 and DR-27. The memories' ties and the cells over an upright memory now stand at its
pin edge rather than its foot, ``tdu_collect`` and ``tdu_peak``'s operand registers are fenced in
a 48.48 um strip along the 256x48's pin edge, and the register port has a fence of its own at
the foot of the south arm beside its pins. ``floorplan.tcl`` sizes the vertical arm as the
largest of four needs: 268 nets beside the 256x48 (261.87 um), 442 nets at the busiest cut away
from the memories (229.66 um), and the north and south arms' cells at 50% (295.31 and
224.51 um). Each net is given half the free Metal2 and Metal4 tracks, less about six tracks for
each TopMetal1 stripe's via stacks. The die is 2,350.08 x 2,196.18 um (5,161,199 um2, 8.7% under
the square), with arms of 139.86 and 295.68 um.

======================  ===========  ========  ===============  =========  =========  ============
Run                     Change       Overflow  WNS / TNS (ns)   Hold (ns)  Skew (ns)  Stretches
======================  ===========  ========  ===============  =========  =========  ============
``tdu_channels_11``     strip at     0         -0.578 / -21.38  0.035      0.334      293, 970 um
                        40%
``tdu_channels_12``     strip at     0         -0.507 / -17.92  0.060      0.334      251, 984 um
                        56%
``tdu_channels_13``     as 12        0         -0.507 / -17.92  0.060      0.334      251, 984 um
======================  ===========  ========  ===============  =========  =========  ============

The figures are at global route, as in the first table. At 40% the placer packed the strip's
cells into its lower 350 um, which left 45 long stretches at its top. Run ``tdu_channels_13``
changed only comments and constants and repeats run 12 exactly. The cut beside the 256x48 now
carries 268 nets on the placed top and 289 at global route, against 343 free tracks on each of
Metal2 and Metal4 (470 against 416 before), with 201 Metal4 guides across it. The busiest cut of
the south arm (y = 962 um) carries 464 nets against 565 tracks a layer.

Run ``tdu_channels_14`` took the same files from the floorplan to GDS at six threads on the
partition's views of run ``make_signoff_2``. Detailed routing ended with no violation, and the
first ECO round read functional setup at -0.586 ns on extracted wires and +0.493 ns after its
repair, with skew over every register at 0.351 ns. A sign-off run of that layout (without the
partition's own sign-off report, so DRC, LVS, power and IR could not run) failed four checks:

.. code-block:: text

   FAIL  crossings    6 of 8 items passed
         fail static/u_regs.clk_side_up: u_regs.clk_side_up, scan_out: matches no crossing ...
   FAIL  electrical   9 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst _19313_/A2 1.021 ns (at most 1)
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_collect.u_memory.u_macro/A_DOUT[38] 66.42 fF
         fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0_clk_east/X 16 (at most 8)
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/Metal4: 2 ...: clk_taps and net2649 at 1175.040 1097.630 um, ...

A second review on the global route and the routed layout raised DR-28 to DR-31: the strip is
80% full after hold repair, the 256x48's clock chain stands about 270 um from its clock pin, the
spine's two end roots stand 1.1 mm from the hub on an ordinary net, and ``cut_count.tcl`` still
classes nets by the old unit patterns. The outline is therefore not adopted in this release.
What it needs is listed in those findings and in the four failing checks above. It keeps 141 of
its 251 stretches in the horizontal arm, so it would not close the rule either.

The flow scripts of these runs are kept as ``runs/tdu_channels_14.patch``. It applies to the
top's flow at commit a0f5c0d, with ``flow/tdu/cut_count.tcl`` taken from commit 240b21c, and
leaves out the partition hop step that the release's ECO has since gained.

Levers not run
--------------

- Top signals on TopMetal1 over the partitions. The partition's TopMetal1 straps run north to
  south over its whole height and TopMetal1 is the router's vertical layer, so a run between
  straps over a corner partition only reaches the die's outer edge, which has no pins. None of
  the counted nets could use it.
- The partition's pin order. Moving ``ring_in`` beside ``ring_out`` would take the ring out of
  the vertical arm (78 to 84 nets at the south cuts, 43 at the north cut), but not narrow the
  horizontal arm, which the band of sample pins sets. It was estimated from the count only,
  since it changes the partition's layout.

What still limits the rule
--------------------------

Of the 323 stretches of ``tdu_channels_8``, 144 lie in the horizontal arm and 141 in the south
arm. The horizontal arm must be at least 126 um for the sample pins, but only about 14,000 um2
of sample registers belong there against about 287,000 um2 of rows. Keeping every gap of a
row under 30 um would take about 30 cells a row, about 2,100 cells, where about 700 stand.
The only unit large enough to fill the arm is ``tdu_peak``, which would bring about 200 nets of
its own and about 190 to ``tdu_collect`` into it and force the arm wider again. Spreading cells
at about 40% density cost 0.9 to 2.3 ns in earlier runs.
