Marmoset-TDU own checks
=======================

The ``signoff`` command judges each level on its own, with the partitions at the
top read as their Liberty views. A few targets of the block can only be seen
across both levels, or are not measured by ``signoff`` at all. The scripts in
``tests/signoff`` measure them on the final data of both levels, and each ends
with ``PASS name`` or ``FAIL name: reason`` and a non-zero exit on failure. A
check that cannot run (a missing file, a crash, a time-out or a report line it
cannot read) fails.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - What it measures
     - Limit
     - Input
   * - ``flat_timing``
     - Setup and hold (recovery and removal included) of the flat block in
       OpenSTA, in ``func`` and ``shift`` at the slow and the fast corner, and
       the loaded nets without parasitics
     - No negative slack, no unannotated net
     - Both levels' netlists and SPEF
   * - ``tap_spread``
     - Clock arrival at the four partition clock pins (``u_rx0/clk`` to
       ``u_rx3/clk``)
     - Spread at most 60 ps at each corner
     - Both levels' netlists and SPEF
   * - ``clock_insertion``
     - Arrival from the ``clk`` port at every flip-flop of the block, the
       partitions' included
     - Insertion at most 5.1 ns, skew at most 0.6 ns
     - Both levels' netlists and SPEF
   * - ``hold_share``
     - Hold cells as a share of standard-cell area, per level and for the block
     - Under 8%
     - Both final databases
   * - ``utilization``
     - Standard cells and macros over the partition's core
     - 56%, within 55.8% to 60.5%
     - Partition final database
   * - ``channels``
     - Empty row stretches at the top
     - At most 30 um
     - Top final database
   * - ``tm2_spacing``
     - TopMetal2 space beside lines wider than 5 um, where the run is over
       50 um
     - At least 5 um
     - Top GDS
   * - ``clock_slew``
     - Slew at every leaf pin of the clock network, against the SDC's
       clock-path limit (``set_max_transition -clock_path``)
     - The SDC's limit
     - Both levels' netlists and SPEF
   * - ``port_budgets``
     - The top's side of every partition pin at each of the four placements,
       against that pin's budget in the partition SDC of the same mode, at
       the slow and the fast corner (see *Port budgets of the partition* in
       ``doc/integration.rst``)
     - Inside the late and early budget
     - Both levels' netlists and SPEF
   * - ``memory_gate``
     - Paths from the clocked reset's register (``u_ctl_reset_sync``) to
       ``A_MEN`` and ``A_WEN`` of both top memories, through the gates that
       hold them idle from the edge that asserts the reset, in ``func`` at
       the slow and the fast corner
     - Every path present, no negative setup or hold slack
     - Both levels' netlists and SPEF

Running the checks
------------------

You run every check on the final data with ``make own-checks``. It keeps
going after a failure, prints a summary table, and fails if any check failed.
A single check runs with ``make check-NAME`` (for example
``make check-tap_spread``). Each check writes its log to
``build/checks/NAME.log`` and its reports below ``build/checks/NAME/``, and the
summary is in ``build/checks/summary.txt``.

The flat checks read the netlist and the parasitics that the full sign-off
run of each level leaves behind, so run ``signoff run`` on the partition and
on the top first. The inputs are make variables, and you can point them at
other data:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHECK_TOP_NETLIST``, ``CHECK_RX_NETLIST``
     - ``build/tdu/signoff_full/layout/final.v``,
       ``build/tdu_rx/signoff_full/layout/final.v``
   * - ``CHECK_TOP_SPEF``, ``CHECK_RX_SPEF``
     - ``build/tdu/signoff_full/parasitics/{kit_corner}.spef`` and the same
       under ``build/tdu_rx``
   * - ``CHECK_TOP_DB``, ``CHECK_RX_DB``
     - ``build/tdu/final.odb``, ``build/tdu_rx/final.odb``
   * - ``CHECK_TOP_LAYOUT``
     - ``build/tdu/final.gds``
   * - ``CHECK_OUT``
     - ``build/checks``
   * - ``CHECK_TIMEOUT``
     - 3600 s for each tool session

In a SPEF path, ``{corner}`` stands for ``slow`` or ``fast`` and
``{kit_corner}`` for ``slow_1p08V_125C`` or ``fast_1p32V_m40C``, the names
under which ``signoff`` writes its parasitics.

Before the final data exists, ``make own-checks-placed`` runs the same checks
on the placed databases. It writes netlists and placement-estimated
parasitics of both levels to ``build/checks/placed`` and uses the top's DEF
for TopMetal2. The placed layout has no clock tree, so the clock and timing
figures it gives only show that the scripts run.

Stricter antenna deck
---------------------

``make antenna-strict`` runs a copy of the kit's antenna deck on the final GDS
of both levels (``build/tdu_rx_lp/final.gds`` and
``build/reset_safe/final/final.gds``), with the metal and the gates inside the
SRAMs and the partitions. The kit's deck counts a net as protected once any
diffusion joins it, even where only a higher metal joins the driver or the
diode to the gate. The copy counts a diode or a driver's diffusion only on the
layers from the one that joins it to the gate, and holds every net to the
ratio without a diode, 200. ``flow/antenna/Makefile.inc`` writes the copy from
the kit's deck in every run, and ``flow/antenna/markers.py`` lists the markers
by net and fails on a net over 200, or on a report it cannot read.
``make antenna-strict-bad`` runs the listing on
``tests/cases/antenna_strict_bad.lyrdb``, one marker of release 1.4's first
partition layout (230.7 from Metal4 on), and fails if the listing passes it.
``make signoff`` runs all three.

Flat sessions
-------------

Every flat session reads one corner: the kit's standard-cell Liberty, the
Liberty of the three SRAMs, the partition's netlist and the top's netlist
linked as ``tdu``, the top's SPEF, and the partition's SPEF once for each of
``u_rx0`` to ``u_rx3`` (``read_spef -path``). The mode's SDC is read with
``clock_tree_built`` set and the clocks propagated. Because the SDC places its
port delays against the mean clock arrival, the parasitics are read before it,
and read again after it so that its loads are timed. At most two sessions run
at a time, with two threads each.

A driver whose net reaches no load (an unused SRAM output, an unused input
port) is not counted as unannotated.

The tap is a hierarchical pin and has no arrival of its own. Its arrival is
read at the pins that the partition's ``clk`` net reaches inside the
partition, the latest for the late arrival and the earliest for the early one.
The spread is the larger of the late and the early spread.

Insertion is the latest late arrival at a flip-flop clock pin on ``clk``.
Skew is the larger of the late arrivals' and the early arrivals' spread over
all those pins. The SRAM clock pins are listed in the table but not judged,
as in the ``signoff`` clock figures.

``clock_slew`` reads each mode's SDC in the session and keeps every
clock-path limit that it sets. If an SDC sets none, that mode has nothing to
judge, and the check passes with a note. The committed SDCs set no such limit.

Layout checks
-------------

A hold cell is an instance named ``hold<n>``, as ``repair_timing -hold`` names
its buffers, or one with an ``sg13g2_dlygate*`` master, which also covers the
delay cells on the SRAM inputs. Standard-cell area leaves out macros, fill and
decap. The block counts the partition four times.

An empty row stretch is a part of a row that no cell covers, with fill and
decap counted as empty. Parts under a macro, in a halo or in a hard placement
blockage are left out, because no cell can use them. Each stretch is placed in
an arm, the hub or a corner by the partitions' edges.

The TopMetal2 check reads layer 134/0 of the GDS (or of a DEF with the kit's
layer map). It keeps the parts of the layer that are wider than 5 um, and
looks for any TopMetal2 edge that faces such a part closer than 5 um over a
projected run of more than 50 um. Note that the search runs unshielded,
because every wide part has a coincident edge in the full layer.

Utilization tolerance
---------------------

The partition's core (1,012,559 um²) was sized for 56.0% at the floorplan
(run ``tdu_rx_place_4``). After that the figure moves only with the cells
that the flow adds or removes, so the tolerance is built from those steps.

=========================================================  ================
Step                                                       Points of core
=========================================================  ================
Core cut to whole rows, half a row of 3.78 x 1,007.04 um   -0.2
Placement repair, 56.0% to 57.4% (``tdu_rx_place_4``)      +1.4
Clock tree, about 270 ``sg13g2_buf_8`` for 1,891 flops in  +0.6
leaves of 8 (estimate)
Hold cells at the 8% limit, 0.08 / 0.92 x 285,900 um²      +2.5
=========================================================  ================

That gives 55.8% to 60.5%. A figure outside it means that the core, the
clock tree or the repair has moved away from the plan.

Bad cases
---------

Every check must fail once on a damaged input. ``make own-checks-bad`` runs
all of them on the final data (``make own-checks-bad-placed`` on the placed
data), and ``make check-NAME-bad`` runs one. Each target succeeds only when
its check fails with the expected reason, not with ``cannot run``. The cases
are described in ``tests/cases/README.rst``.

The partition's abstract
------------------------

Release 1.3 lays out the partition again, and its abstract must equal release
1.0's, because the top is not changed. ``make check-abstract-rx-lp`` runs
``tests/abstract/compare.py`` on both LEF files and compares the outline, every
pin with its direction, use and shapes (the supply pins included) and the
obstructions layer by layer. It does not compare the files as text, so a
change of order or format alone passes. ``make check-abstract-rx-lp-bad``
moves one VDD stripe and cuts the Metal4 obstruction short
(``tests/cases/abstract_bad.sed``) and succeeds only when both differences
are reported.

The memories' pins at a reset
-----------------------------

``make formal-macro-pins`` proves on the RTL of release 1.4 that no input pin
of the pilot memory or the correlation memory changes except at a rising edge
of ``clk``, for any timing of ``rst_n``, ``reg_rst_n`` and both clocks, with
``test_mode`` and ``scan_en`` at 0 and the partitions' outputs free
(``tests/formal``). Yosys and SBY read the top in multiclock mode, so that an
asynchronous clear acts between clock edges, and each memory is proven by
induction from any state, which holds in every reachable state. A cover task
shows that each functional pin can change at a ``clk`` edge, so the proof is
not vacuous. ``make formal-macro-pins-bad`` runs the same proof on the RTL of
release 1.2's top and succeeds only when both memories fail on their pins.

The proof does not model metastability or delays. That the clocked reset holds
both memories idle before the next edge is timed on the layout by
``memory_gate``, and the later moves of the address and data through the
clear arcs, which static timing leaves out, are then not sampled.

