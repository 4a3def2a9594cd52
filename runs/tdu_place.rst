Top level through placement
===========================

The top was built with ``make place-top`` (synthesis, partition views, floorplan, grid, global
placement with scan, repair and legalization) on views of the placed partition at its
1,027.20 x 1,028.16 um outline. The partition is a macro with a LEF abstract and one Liberty
view a corner, each written in a session of its own. Timing is read at the slow corner with
ideal clocks, 5% OCV and 250 ps of setup uncertainty, from ``constraints/tdu.func.sdc``. No
clock tree exists yet.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, all
     - 15,470
   * - Buffers, tie cells
     - 1,094, 1,408
   * - Cells without buffers and ties
     - 12,968 (plan 13,000)
   * - Registers
     - 1,826
   * - Cell area (um2)
     - 213,632

The count is within 1% of the planned 13,000. ``tdu_peak`` holds half of the spine's cell area
(110,096 um2 after scan) and ``tdu_solve`` another 44,054 um2.

Arms and regions
----------------

With 50% density over cells and memories and a tenth added to the cells for repair and the
tree, the arms came out 166.32 um (horizontal) and 168.00 um (vertical) and the die
2,222.64 um square. After placement the spine holds 263,863 um2 of cells and 98,977 um2 of
memory in 715,130 um2, 50.7%.

The planned arrangement puts ``tdu_collect`` and ``tdu_peak`` in the east arm. By the
synthesized areas, with the 256x48 taking 70,850 um2 of it, that arm would need 223,000 um2 for
155,000 um2 of room, so it was not run and ``tdu_peak`` was moved out. A first run gave ``tdu_peak`` one fence of two boxes (west and
north arm). The global placer then put 6,353 of its 8,607 cells over ``u_rx0``, inside the
bounding box of the two boxes, and legalization failed on 526 cells:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 526 instances:
   [ERROR DPL-0036] Detailed placement failed.

Every fence is now one rectangle. ``tdu_peak``, ``tdu_pilot`` and ``tdu_seq`` stay unfenced in
the west arm, the hub, the north arm and the east arm beyond the collector, where the placer
keeps them off the partitions.

Tool faults met
---------------

- Timing-driven global placement stopped with ``[CRITICAL RSZ-2008] buffering pin
  _26186_/Y: wire step options empty`` on the synchronized reset (616 loads). The net is
  dont_touch during global placement and is buffered by ``repair_design``.
- The legalizer crashed (signal 11 in ``PlacementDRC::checkPadding`` from ``placeGroups2``)
  with global padding and fences. Legalization runs without padding; global placement pads
  one site each side.
- Routability-driven placement read 70% of the tiles as overflowed, because the partitions
  block every layer, and inflated the spine's cells. It is left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, functional (ns)
     - TNS, functional (ns)
     - WNS, flow (ns)
   * - Global placement
     -
     -
     - -37.264
   * - Repair (``repair_design``, ``repair_timing -setup``)
     - 0.007
     - 0.000
     - -1.865
   * - Legalized
     - -0.300
     - -0.578
     - -1.894

The functional figures hold ``scan_en`` and ``test_mode`` at 0. The flow figure frees them
with 30% of the 8.333 ns period as input delay, and its worst paths are the scan enable tree,
which sign-off times only in shift mode at 40 ns. The three functional misses after
legalization are in the squarer of ``tdu_peak`` (``u_peak.operand[25]`` to
``u_peak.q_high_low[17]``), against the target of -0.42 ns.

The TopMetal1 stripes of the spine lie 10.38 um from the clock trunk line and the tree's legs,
as measured on the built grid. Scan chains 0 to 3 carry 439 or 440 of the top's ``clk``
registers after the partitions, and chain 4 the 67 ``reg_clk`` registers.

``signoff run signoff/tdu.toml --early`` passed lock, sdc, constrained and exceptions on both
``build/tdu/synth.v`` and ``build/tdu/place.odb`` (SIGNOFF PARTIAL, the best an early run
gives).

Not met or not checked
----------------------

- Inside the rows 241 stretches without cells are longer than 30 um, the longest 591 um in the
  bottom row of the east arm, where the placer leaves the unfenced cells short of the east end.
  Gaps without rows next to a partition are at most the 3.84 um halo plus the partition's own
  margin of 10.08 um (11.34 um in y).
- No clock tree, routing, hold, fast corner or flat timing has been run. The partition views
  come from an unrouted partition with ideal clocks, so every figure that crosses a partition
  edge is an estimate.
