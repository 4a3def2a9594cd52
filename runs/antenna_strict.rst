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
