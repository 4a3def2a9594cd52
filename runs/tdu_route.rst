Top level from placement to GDS
===============================

These runs take the top from its placed database through the clock trees, global and detailed
routing, fill and the GDS, on the partition's final views (``build/tdu_rx/views``, written with
its routed database). The flow is ``flow/tdu/*.tcl`` with the stages ``cts``, ``clock_repair``,
``global_route``, ``detail_route``, ``eco`` and ``finish`` and the KLayout script ``gds.py``.
Timing is at the slow corner (setup) and the fast corner (hold) with 5% OCV, from
``constraints/tdu.func.sdc`` with ``scan_en`` and ``test_mode`` held at 0.

Row stretches (DR-9)
--------------------

The placer left the rows next to the partitions' edges and the middle of the end fences thin.
``fill_row_gaps`` in ``flow/tdu/units.tcl`` now moves cells from nearby rows of the same fence
into every stretch over 26 um, in up to six rounds, and ``channels.tcl`` measures the result.
On the earlier netlist and 44-row arms (run ``tdu_place_3``) that left no stretch over 30 um.
The final floorplan (run ``tdu_place_4``) had to widen the collector's fence past its memory,
because at 72% in the rows under the memory the legalizer gave up on its cells:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance corr_rdata\[43\]$_DFF_P__1115.

The collector's cells keep to the memory's pins, and 51 places in that strip found no cell to
move, so run ``tdu_place_4`` still has 32 stretches over 30 um (the longest 72.96 um at
x = 1,826 um, beside the 256x48).

=============  ==========  ====================  ================
Run            Stretches   Longest stretch (um)  WNS, func (ns)
=============  ==========  ====================  ================
``tdu_place_2``  241       590.88                -0.300
``tdu_place_3``  0         25.92                 -0.314
``tdu_place_4``  32        72.96                 -1.006
=============  ==========  ====================  ================

Run ``tdu_place_4`` also places without timing. The timing-driven passes stopped the session
on the new netlist (``[CRITICAL RSZ-2008] buffering pin pilot_addr\[0\]$_DFF_P_/Q: wire step
options empty``) although the net was dont_touch, so setup after placement fell from -0.30 to
-1.01 ns.

Clock trees
-----------

The trunk, the H-tree and the legs are drawn by ``cts.tcl`` as special wires, which the global
and detailed routers take as fixed shapes, and ``finish.tcl`` turns them into ordinary routed
wires for extraction. The arm has an odd number of rows (43), so its middle lies between two
rails, and the Metal5 run lies exactly there. The memories' Metal5 stripes are offset to leave
it in the middle of a 10.4 um gap. Both memories stand two rows below the north partitions,
because the 256x48's Metal4 ground strap lies right under the clock pin of ``u_rx1``.

============================================  ======================
Clock net                                     Shapes
============================================  ======================
Trunk, clk pin to ``clk_root`` (buf_16)       1,028.85 um TopMetal1, diode at the root
H-tree, ``clk_htree`` (buf_16) to four pins   2 x 480.96 um Metal5, 4 x 78.77 um TopMetal1,
                                              Metal4 stub into each pin
============================================  ======================

Each clock gate is moved to the centre of its registers before the tree is built. The stock
tree under each gate and under the spine root then differed by up to 1.8 ns in mean latency,
so 160 ``sg13g2_buf_4`` delay buffers in front of the early gates, the memories, the register
tree and the H-tree buffer bring every entry to the latest one (the two ``tdu_peak`` gates).

=================================================  =========  =========
Figure (run ``tdu_cts_1``, placement estimates)    Slow       Fast
=================================================  =========  =========
Tap arrival, all four                              1.770 ns   0.660 ns
Tap spread                                         0.0 ps     0.0 ps
Partition insertion (its Liberty view)             1.27-1.62  0.53-0.69
Spine registers                                    2.81-3.55  1.09-1.60
Insertion, at most                                 3.55 ns
Skew over every register                           0.74 ns
=================================================  =========  =========

The skew misses the 0.6 ns limit. The two ``tdu_peak`` gates each clock about 350 registers
spread over the west, north and east arms, and their own trees spread by 0.5 ns.

Routing
-------

=================================  ==========  ==========  ==========  ==============
Run                                WNS (ns)    TNS (ns)    Hold (ns)   GR overflow
=================================  ==========  ==========  ==========  ==============
``tdu_clock_repair_1``             -0.796      -44.56      -0.006
``tdu_global_route_1`` (stopped)   -13.361                 -4.461      174,226
``tdu_global_route_2``             -4.722      -236.20     -0.915      54,335
=================================  ==========  ==========  ==========  ==============

With derating of 0.35 and 0.25 on Metal2 and Metal3 the layer assignment filled them to 133%
and 114% while Metal5 was at 27%. With 0.6 and 0.5 the overflow fell to 54,335, most of it
still on Metal3 (29,644) and Metal5 (11,334):

.. code-block:: text

   Metal2           62630         44570           71.16%             1 /  5 / 7836
   Metal3          104097         86265           82.87%            12 /  2 / 29644
   Total           578488        268014           46.33%            29 / 19 / 54335

Every partition pin enters through the arms, which are sized for cell area at 50% and not for
the wires of four partitions. The first detailed-routing pass stood at 25,916 violations at 40%
after 14 minutes (run ``tdu_route_1``, stopped). Run ``tdu_route_2`` (``DROUTE_END_ITER=1``,
no antenna round) ended its first pass after 40 minutes with 146,999 violations:

.. code-block:: text

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 146999 violations.

At that count the arms cannot be routed clean by more passes. They need more room, by wider
arms or by letting top-level wires cross the partitions on TopMetal1, before the routing is
worth judging.

Not met or not checked
----------------------

- Row stretches over 30 um remain beside the 256x48 (DR-9).
- Global routing overflows, so detailed routing cannot end clean on this floorplan. No routed
  database, GDS or full sign-off run existed when this record was written. ``finish.tcl``,
  ``gds.py`` and ``signoff run signoff/tdu.toml -D views=build/tdu_rx/views --out
  build/tdu/signoff_full -j 5`` are queued behind the second routing pass.
- The netlist was synthesized from the register port RTL before its last commit, so the flow
  must run again from synthesis.
- Setup and hold are not met, and skew over every register is 0.74 ns against 0.6 ns.
- The placed figures of the clock are estimates with the pre-routes reduced to pi models.
