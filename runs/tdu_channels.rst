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
