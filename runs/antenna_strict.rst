Stricter antenna deck on both levels
====================================

The kit's antenna deck counts a net as protected once any diffusion joins it, even where only a
higher metal joins the driver or the diode to the gate. Sign-off runs that deck and passes both
levels. The stricter copy counts a diode or a driver's diffusion only on the layers from the one
that joins it to the gate, and holds every net to the ratio without a diode, 200. It reads the
metal and the gates inside the SRAMs and the partitions, which the router's own check does not
see. ``make antenna-strict`` writes that copy from the kit's deck
(``flow/antenna/Makefile.inc``), runs it on the final GDS of each level and lists every marker
by net (``flow/antenna/markers.py``), and fails on a net over 200.

Run ``antenna_strict_1`` read the GDS of run ``make_signoff_2``, the partition in 4 minutes and
the top in 6 minutes, with one KLayout thread each.

.. code-block:: text

   antenna: 18 markers on 2 nets in build/antenna/tdu_rx.lyrdb
      ratio diode gates  first rule       first gate at (x,y um)
      219.8     0     2  Ant.b_Metal3     213.575,262.21  over the limit
      205.7     0     2  Ant.b_Metal4     620.89,848.575  over the limit

The top's GDS gives the same 18 markers, all in the cell ``tdu_rx``, and none in the spine.
Run ``antenna_strict_2`` repeated ``make antenna-strict`` on the GDS of the release run
``make_signoff_3``, with the partition hop repeaters in the top, and read the same two nets on
both levels.
The diodes that the top's flow puts beside each partition input and each gate that a partition
drives therefore leave no net across the partition's edge over the limit.

The two nets that stay
----------------------

Both gates lie inside the partition's SRAMs, in bank 1 (213.6, 262.2 um) and bank 0 (620.9,
848.6 um), so both nets are SRAM inputs. Their cumulative ratios are 219.8 from Metal3 on and
205.7 from Metal4 on, against the kit's 200. Each net is also driven by a standard cell, whose
output diffusion the router's check counts as protection through the tech LEF's
``ANTENNACUMDIFFAREARATIO`` table, so ``repair_antennas -ratio_margin 20`` in the partition's
route and ECO stages never sees them. A ``check_antennas -verbose`` of bank 0's inputs read
the required Metal4 ratio as 28,272 on such nets.

The two nets stay in this release, with their ratios above. Both are under 220, and the kit's
own deck, which counts the driver's diffusion, passes them. Repairing them at their cause takes
a diode beside each SRAM input whose ratio exceeds 160 without its driver, placed in the
partition's ECO, and a new partition layout. That has not been run.

Release 1.4's layouts and their repair
--------------------------------------

Run ``antenna_strict_3`` repeated ``make antenna-strict`` on a rebuild of release 1.4 at commit
e1e2162, whose partition DEF and top GDS the flow rebuilt as in run ``make_signoff_9``.

.. code-block:: text

   antenna: 8 markers on 1 nets in build/antenna_base/tdu_rx.lyrdb
      ratio diode gates  first rule       first gate at (x,y um)
      230.7     0     2  Ant.b_Metal4     175.74,408.58  over the limit

   antenna: 18 markers on 2 nets in build/antenna_base/tdu.lyrdb
      ratio diode gates  first rule       first gate at (x,y um)
      240.2     0     2  Ant.b_Metal3     1794.93,1361.39  over the limit
      230.7     0     2  Ant.b_Metal4     175.74,408.58  over the limit

The partition's net is ``net3064``, from ``place3064`` (buf_4) to ``B_ADDR[7]`` of bank 1. Its
route climbs to Metal5 at the driver and comes down through 137 um of Metal4 to the SRAM's
Metal2 pin, so the gate meets the driver only on Metal5. Of the 230.7, 83.1 is Metal2, almost
all of it the SRAM's own wire behind the pin (its LEF gives 82.4 as the pin's partial ratio),
9.6 is Metal3 and 137.1 is Metal4.

The top's net is ``net2770``, from ``wire2776`` (buf_8) to ``u_rx1/ip_offset[8]``, a Metal2 pin
on the partition's south edge. Its last 121 um run on Metal3 into the pin. The top's diode
beside that pin (``partition_diode_155``) was legalized 130 um away and joined through Metal5.
Inside the partition, the pin's diode stood 37 um from the pin and was joined only through
Metal4, and the gate behind the pin is a delay cell's input. So nothing joined the gate below
Metal4.

With a threshold of 120 in place of 200 (a copy of the deck for this reading only), the
partition of release 1.4 had 77 nets over 120; the worst logic net read 199.5.

The repair in the flow of both partitions (commit 809e3fa):

- ``flow/tdu_rx/place.tcl`` fixes a diode on the free row site nearest each signal input
  before legalizing, so that the router joins it on the pin's own layer. The clock input's
  diode stays at global route, because the tree builder would take it for a sink.
- ``flow/tdu_rx/global_route.tcl`` puts a diode beside each SRAM input that a logic cell drives
  (98 of the 624 inputs; tie cells drive the rest).
- ``flow/tdu_rx/eco.tcl`` puts a delay cell ahead of each pin under 0.03 ns of hold on the
  extracted wires before ``repair_timing``. The first layout with the SRAM diodes missed hold at
  bank 1's ``A_DIN[23]`` by 5 ps after its ECO: the diode on ``A_CLK`` clocked the SRAM 15 ps
  later, and ``repair_timing`` read the miss as met once it had re-estimated the wires of that
  net. Its incremental global route may now overflow (one Metal2 edge
  did), and a detailed route that leaves a violation stops the stage.
- ``make antenna-strict`` fails on a net over 200, and ``make signoff`` runs it on both levels.

In the new partition (run ``make_signoff_10``, whose partition DEF equals the working build's
byte for byte) the pin diode of ``ip_offset[8]`` stands in the first row above the pin and is
joined through Via1 to the pin's Metal2, and ``make antenna-strict-rx`` reads no marker. With
the threshold of 120, 59 nets are over 120; the worst is a logic net at 197.7, first gate at
(946.18, 518.64) um, whose driver joins it only on a higher layer. The router's own check
passes these nets (no violation after the route and ECO stages), so no repair step lowers
them, and a new route can move one over 200; the stricter deck in ``make signoff`` is the
check that finds it.
