Routing of tdu_rx
=================

Routing runs ``make final-rx`` from the clock tree database. Global routing uses Metal2 to
Metal5 on tracks of 0.48 um (x) and 0.42 um (y), with layer adjustments of 0.65 on Metal2, 0.5
on Metal3 and 0.15 on Metal4 and Metal5. The stage then repairs design rules, setup and hold on
the routed estimates, legalizes, reroutes what moved and repairs antennas. Detailed routing is
followed by up to three rounds of antenna repair and, from the third run on, a hold ECO on
extracted wires. The final stage adds plain fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``),
runs ``global_connect`` and writes the database, DEF and netlists. The GDS is streamed from the
DEF with KLayout.

First and second runs (``tdu_rx_route_1``, ``tdu_rx_route_2``)
---------------------------------------------------------------

The first run stopped at the start of detailed routing, because this OpenROAD no longer takes
the layer range on ``detailed_route``:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The range now comes from ``set_routing_layers`` alone. The second run routed globally without
overflow on the first pass:

.. code-block:: text

   Metal2           62853         35403           56.33%             0 /  0 /  0
   Metal3          116217         43277           37.24%             0 /  0 /  0
   Metal4          152640         30904           20.25%             0 /  0 /  0
   Metal5          205692          2456            1.19%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1151424 um

Global-route repair resized 4 cells for slew and added 11 hold cells. Antenna repair inserted
13 jumpers and 5 diodes. The detailed router started at 3,903 violations and ended with none
after 14 minutes. One antenna violation was left, and one round of repair with one diode and
a second detailed route (5 minutes) cleared it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 812034 um.
   Total number of vias = 123392.
   antenna violations 0
   router violations 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route, before repair
     - Global route, after repair
   * - Setup WNS, slow (ns)
     - 0.356
     - 0.339
     - 0.340
   * - Setup TNS, slow (ns)
     - 0
     - 0
     - 0
   * - Hold WNS, fast (ns)
     - 0.050
     - 0.015
     - 0.051
   * - Hold cells, share of cell area
     - 291, 1.59%
     - 291
     - 302, 1.65%
   * - Overflow
     -
     - 0
     - 0

Cells and macros take 600,223 um2, 59% of the core. The GDS needed one change: the kit's own
GDS of the 2P SRAM holds eight empty ``RM_IHPSG13_2P_BITKIT_16x2_*`` cells, which the stream
script reports as errors, so they are let through by name. Every other cell has its layout.

From placement to GDS and views the run took 30 minutes with 5 threads, 20 of them in
detailed routing. Its sign-off run (``tdu_rx_signoff_1`` in ``tdu_rx_signoff.rst``) found hold
misses of up to 0.058 ns on SRAM data inputs.

Third run (``tdu_rx_route_3``)
------------------------------

The third run starts again from the clock tree database with three changes. Global routing
repairs hold to 0.1 ns in place of 0.05 ns, because its estimates had read the SRAM data
inputs 0.12 ns too well. A hold ECO on extracted wires follows detailed routing
(``tdu_rx_eco.rst``). Before global routing, an ``sg13g2_antennanp`` is placed beside every
input pin (97 diodes, the clock included), because the top's wires reach the gates behind these
pins and the partition's abstract carries no antenna figures.

Global routing again ended without overflow, and its hold repair added 135 delay cells. The
detailed router started at 3,891 violations and ended with none after 10 minutes. One antenna
round placed 3 diodes. The ECO found 2 endpoints under its 0.03 ns margin, added 2 delay cells
and routed them clean:

.. code-block:: text

   hold slow wns 0.121 ns tns 0.000 ns
   hold fast wns 0.017 ns tns 0.000 ns
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   eco cells 2
   antenna violations 0
   router violations 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run, global route
     - Third run, global route
     - Third run, after the ECO (extracted)
   * - Setup WNS, slow (ns)
     - 0.340
     - 0.339
     - 0.374
   * - Hold WNS, slow (ns)
     - 0.127
     - 0.258
     - 0.107
   * - Hold WNS, fast (ns)
     - 0.051
     - 0.101
     - 0.033
   * - Hold cells, share of cell area
     - 302, 1.65%
     - 426, 2.31%
     - 428, 2.32%
   * - Overflow, router violations
     - 0, 0
     - 0
     - 0, 0

Cells and macros take 602,830 um2, 59.5% of the core, with 817,427 um of wire
and 124,419 vias. The run took 26 minutes from the clock tree database to the
views, 13 of them in detailed routing and 9 in the ECO.
