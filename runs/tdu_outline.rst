Top outline from routing demand
===============================

These runs replace the top's outline, which was sized for cell area and did not route (run
``tdu_route_2``, see ``tdu_route.rst``), with one sized for the wires that run along the arms.
Every run starts from the netlist of the level handshake and the partition's final views
(``build/tdu_rx/views``). Setup is at the slow corner in functional mode, hold at the fast
corner, both with 5% OCV. Global-route figures use the router's estimates, routed figures the
kit's extraction rules.

Cause
-----

In the 43-row outline, 564 nets were routed over the partitions, where the router has no
tracks, because the arms were full. Counting the nets whose pins lie on both sides of a cut
through an arm gave 752 across the east arm just east of the 256x48 and 528 across the
memory itself. Only Metal3 and Metal5 run along the horizontal arm, two tracks every 0.42 um,
so a 162.54 um arm holds about 770 tracks, fewer than half of them free of the cells' own
wiring and the grid.

Fix
---

``floorplan.tcl`` now sizes the arms so that half the tracks across the busiest cut carry its
752 nets, 316 um, which rounds up to 85 rows (321.30 um). The die becomes 2,377.62 um. The
vertical arm is cut to an even number of sites (322.56 um), because with 673 sites the hub fell
between two sites and ``cts.tcl`` stopped:

.. code-block:: text

   Error: cts.tcl, 37 clk pin is not midway between the legs at 1188.72

The collector's fence became a strip under its memory, sized for its cells at 40%.

==========================  =======  ==========  ==========  ========  ==========
Run                         Arms     WNS (ns)    TNS (ns)    Hold      Overflow
==========================  =======  ==========  ==========  ========  ==========
``tdu_global_route_2``      162.54   -4.722      -236.20     -0.915    54,335
``tdu_global_route_3``      321.30   -1.051      -52.35      0.002     28
``tdu_global_route_4``      321.30   -0.909      -43.37      0.002     17
``tdu_global_route_5``      321.30   -0.619      -17.52      0.017     23
``tdu_global_route_6``      238.14   -0.691      -25.21      -0.025    165
==========================  =======  ==========  ==========  ========  ==========

Run ``tdu_global_route_3`` still spread the cells evenly over the arms, as the old floorplan
did to fill its rows. Its worst paths ran through chains of up to 17 ``sg13g2_buf_1`` that
setup repair had strung on ``tdu_peak`` paths, 1.8 ns of delay on one path. Run
``tdu_global_route_4`` takes out every chain of four or more rebuffer cells (64 buffers) and
repairs again without buffering. Its worst path still ran from ``tdu_peak``'s squarer at the
east end (x = 2,159 um) back to its result register at the hub (x = 1,339 um), because even
spreading had smeared ``tdu_peak`` over three arms. Spreading also no longer filled the rows:
2,036 places of the row-gap filling found no cell, and its moves took setup from -0.21 ns
after repair to -2.53 ns after placement (run ``tdu_place_5``).

Run ``tdu_global_route_5`` places at the partition's density of 56% with no row-gap filling.
Each unit stays together, the routing demand falls from 273,365 to 176,701, setup after the
clock-tree repair is +0.049 ns, and skew over every register falls from 0.509 to 0.439 ns
(run ``tdu_cts_3``). Its global route:

.. code-block:: text

   Metal2          130286         33465           25.69%             0 /  0 /  0
   Metal3          217809         58148           26.70%             2 /  0 /  4
   Metal5          433870         39267            9.05%             1 /  0 / 18
   Total          1193359        176701           14.81%             3 /  1 / 23

Narrower arms
-------------

Counted again on the packed placement, the busiest cuts carry 328 nets through the 256x48's
span and 423 across the south arm. With the memory's Metal3 blockage taken off, that asks for
about 236 um. Run ``tdu_global_route_6`` tried 63 rows (238.14 um, die 2,294.46 um) with the
same placement settings and seven rows between the memories and the north partitions. It
overflowed by 165, setup was 0.07 ns worse, and skew over every register rose to 0.614 ns
against the 0.6 ns limit, so the 321.30 um arms stay.

Routing
-------

Detailed routing of run ``tdu_global_route_5`` took 15 minutes on eight threads and ended with
50 markers, every one a Metal2 spacing marker just above a south pin (run ``tdu_route_4``):

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:scan_in[2]
           bbox = (1113.0150, 1.0000) - (1113.2250, 1.1150) on Layer Metal2

The pins were 0.3 um wide and the router's Via2 pad sat 0.115 um above each pin's end, a
notch narrower than the 0.21 um spacing. The south pins are now 0.2 um wide, as wide as the
wire. Extracted, the routed top had setup +2.064 ns and hold -0.212 ns at the fast corner, on
the pilot memory's data inputs. The ECO round stopped in its incremental global route
(``[ERROR GRT-0116] Global routing finished with congestion``, run ``tdu_eco_1``) and now
allows the outline's few overflows.

Not met or not checked
----------------------

- Plain row stretches over 30 um remain in every arm, since the spine's cells fill about a
  quarter of arms sized for routing (DR-9).
- The 752 nets that size the arms were counted on a placement that no longer exists. The
  packed placement's own count gives narrower arms, which did not route as well (run
  ``tdu_global_route_6``).

Routed top and ECO
------------------

With the south pins narrowed and 0.8 ns of extra hold asked at the memories' clock pins in
the clock-tree repair, detailed routing ended with no marker (run ``tdu_route_6``). The first
sign-off of that layout (run ``tdu_signoff_1``) showed what the flow's own reports had missed:

.. code-block:: text

   fail rules/Min_Area/Metal2: 8238 in .../routing/violations.txt
   fail rules/Cut_Short/TopVia1: 2 ... clk_taps at 1748.640 1188.810 um, clk_taps at 628.320 1188.810 um
   fail setup/func/slow_1p08V_125C: -0.26489 ns ... 24 of 4085 endpoints miss
   fail slew/func/slow_1p08V_125C: 111 pins over; worst u_rx2/ip_offset[6] 1.422 ns (at most 1)
   fail nets: 1 nets break an antenna rule: u_peak.power[30] on Metal2 ... (ratio 217.63, at most 200.00)

The ECO had extracted in the session that wrote its database, which drops the router's
patches, so every minimum-area patch was lost. Its extraction had also not reached the
slow and fast scenes, so it read setup +1.421 ns where sign-off read -0.265 ns. Two legs of
the H-tree each drew a TopVia1 at the same point of the Metal5 run.

The ECO (``eco.tcl``) now extracts in a session of its own (``extract.tcl``), scales the
capacitance by 1.12 and 0.88 as sign-off does, and reads the result back; it then read
-0.263 ns. It repairs slew, load, setup and hold, moves the register port's reset capture
flop ahead of the synchronizer stage that it feeds in the reg_clk chain (crossings rejected
the chain's end there), and routes every signal net again along its guides. An incremental
route of only the changed nets stopped on wires that the router read back from its own
database:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(339.84, 1028.16) end=(340.32, 1034.88), layer Metal3 on net sample_i\[33\]

==================  =========================  ==========  ========  =====================
Run                 ECO margins (slew, setup)  Setup (ns)  Hold      Sign-off misses
==================  =========================  ==========  ========  =====================
``tdu_signoff_1``   none                       -0.265      0.063     routing, drc, slack,
                                                                     electrical, antenna
``tdu_signoff_2``   10%, 0.10 ns               -0.405      0.063     slack, 16 slews,
                                                                     antenna, one Metal4
                                                                     area, a crossing
``tdu_signoff_3``   30%, 0.50 ns               +0.151      0.063     26 slews (worst
                                                                     1.103 ns), Metal4
                                                                     off grid
==================  =========================  ==========  ========  =====================

Setup and hold are sign-off's, at the slow and fast corners in both modes. Each reroute
lengthens some of the wires that the repair had buffered on estimates, which is why the
slews come back. A second ECO round on the extracted wires of the first (``ECO_ROUND=2``)
repairs them.

The first round left 26 slews up to 1.103 ns at the partitions' inputs, every other check
passing (run ``tdu_signoff_4``, ``SIGNOFF OPEN``). The second round read setup +0.152 ns on its
own extraction, as sign-off had read +0.151 ns, repaired the slews and routed the top again
with no marker (run ``tdu_eco_8``). Run ``tdu_signoff_5`` was stopped once its electrical
items had passed, because the pending row for the slews then failed it. Run
``tdu_signoff_6`` passes every check:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tdu: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================  ==================  ==================
Figure                     ``tdu_signoff_4``   ``tdu_signoff_6``
=========================  ==================  ==================
Setup, slow (ns)           +0.151              +0.275
Hold, fast (ns)            +0.063              +0.063
Slews over 1 ns            26                  0
Flat setup, slow (ns)      +0.151              +0.275
Flat hold, fast (ns)       +0.027              +0.027
Skew over every register   0.766 ns            0.774 ns
=========================  ==================  ==================

The flat figures come from the own checks (``make own-checks``) on each run's extracted
netlists. Skew over every register still misses 0.6 ns, because the spine's registers arrive
about 0.34 ns ahead of the partitions' at the slow corner: their trees were matched to the
partitions on placement estimates. The stricter antenna deck was not run on the top's GDS.
