Bank 1 turned by R90
====================

The floorplan turns bank 1 (``RM_IHPSG13_2P_512x32_c2_bm_bist``) by R90 along the west edge, so
that its pin row faces east. The LEF puts every signal pin of the macro on its bottom edge in
Metal2 and its supply pins on upright Metal4 straps. After the turn all 372 signal pins lie on the
east edge of the bank, and the supply straps run horizontally.

Pin access, grid connection and DRC were tried on a placement of the same floorplan, made before
the halos got their placement blockages. The trial is not part of the flow: it used a stock clock tree (``clock_tree_synthesis`` with clusters of 8), global and
detailed routing on Metal2 to Metal5 with 4 threads, filler cells, and the kit's KLayout deck.

Pin access and routing
----------------------

.. code-block:: text

   #macroValidPlanarAp    = 1963
   #macroNoAp             = 0
   #stdCellPinNoAp        = 0
   [INFO DRT-0199]   Number of violations = 0.

Every pin of both banks has an access point. The router started at 2,701 violations, was down
to 5 by the fifth iteration and finished with none after 16 minutes (18 minutes with the tree
and global routing), for 1.02 m of wire and 151,412 vias.

Grid connection
---------------

Every supply port of bank 1 has a Via4 on it, from the TopMetal1 stripes through Via4 and
TopVia1 stacks (40 of 40 VSS!, 40 of 40 VDD!, 32 of 32 VDDARRAY!). ``tdu_rx_grid.rst`` has the
figures for both banks.

DRC
---

The GDS was clipped to the window from (0, 110) to (300, 860) um, which holds bank 1, its halo
and 70 um of logic beside its pins, and checked with the kit's ``run_drc.py`` without density.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers on the clip's cut lines
     - Markers elsewhere
   * - No fillers, main and extra rules
     - 1,961
     - 857 (851 NW.b, 6 pSD.b)
   * - Fillers, main rules
     - 890
     - 0

The DRC count of this trial in the run table is the second row's.

The NW.b and pSD.b markers of the first run lie between standard cells one site apart, at
x = 242 to 298 um, and the fillers close them. No marker lies on the bank or its grid. The
markers on the cut lines come from shapes that the clip cuts open.

Bank 1 therefore stays turned, and the fallback with both banks in R0 is not needed. The extra
rules were not run on the filled window, and the check of the whole partition is left to
sign-off.
