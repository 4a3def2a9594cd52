Marmoset-TDU plan
=================

Marmoset-TDU is built as four copies of one hardened partition, ``tdu_rx``,
placed in a 2x2 arrangement around a cross-shaped spine that holds the top
level ``tdu``. Each partition buffers, correlates and interpolates one receive
stream. The spine registers the samples in and out, broadcasts the pilot
chips, collects the correlations over a ring, solves the delays and reprograms
the four interpolators. The block runs at 120 MHz (8.333 ns) in IHP SG13G2.
What you see at the ports and registers, and the arithmetic, is specified in
*Marmoset-TDU interface*. ``LAGS`` is 6 as planned, within the accepted 4 to 8.

Units
-----

=================  ============================================================
Partition unit     Function
=================  ============================================================
``rx_input``       Pin registers for the sample and valid, write index
``rx_buffer``      Two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` banks (even samples
                   in bank 0), read offset stepping one sample per cycle
``rx_interp``      4-tap, 32-phase interpolator, eight 12x12 multipliers in two
                   stages, adder tree, rounding and saturation
``rx_corr``        4 x ``LAGS`` complex accumulators of 2 x 20 bits, chip delay
                   lines, one-cycle add or subtract of the clipped sample
``rx_ring``        Ring node, upstream words first and then its own
=================  ============================================================

=================  ============================================================
Top unit           Function
=================  ============================================================
``tdu_ingress``    Input registers next to the west pins
``tdu_egress``     Output registers next to the east pins
``tdu_pilot``      ``RM_IHPSG13_1P_256x16_c2_bm_bist`` and broadcast sequencer
``tdu_collect``    Ring sink into ``RM_IHPSG13_1P_256x48_c2_bm_bist``
``tdu_peak``       Powers from one pair of 20x20 squarers, peak lag, parabolic
                   fit on one iterative divider
``tdu_solve``      Least-squares split, smoothing, the four settings
``tdu_regs``       Register port on ``reg_clk``, toggle handshake into ``clk``
``tdu_seq``        Pilot interval sequencing
=================  ============================================================

Wrappers hold the SRAMs (``sram_2p_512x32``, ``sram_1p_256x16``,
``sram_1p_256x48``), the clock gate (``clock_gate`` on ``sg13g2_slgcp_1``) and
the synchronizers (``reset_sync``, ``sync_bit``). The SRAM BIST inputs are
tied off, and ``A_DLY`` and ``B_DLY`` are tied to 1 as the kit requires.

Floorplan
---------

Each partition is a rectangle of about 1,040 x 1,040 um at 56% utilization
(cells and macros over the core), fixed at RTL freeze. It is drawn in its
north-west orientation, with the spine on its east and south edges. Bank 0
lies along the north edge in R0 with its pins facing south. Bank 1 lies along
the west edge below bank 0, rotated R90, with its pins facing east. A channel
keeps the banks apart, so both pin rows face the logic region of about
800 x 800 um at the spine corner. ``rx_buffer`` sits along the two pin rows,
``rx_interp`` between bank 0 and the south edge, and ``rx_corr`` near the
inner (south-east) corner beside its inputs. The first floorplan must show
that bank 1 rotated has pin access, grid connection and clean DRC. If it does
not, both banks go in R0 with bank 1 lower on the west side, which leaves a
C-shaped logic region.

======  ==============================================================  =====
Edge    Partition pins, from the outer end toward the inner corner      Pins
======  ==============================================================  =====
South   ``rx_*``, ``eq_*``, ``ip_*``, ``clk`` at the middle of the      115
        logic region, ``pl_*``, ``ring_out_*``
East    ``ring_in_*`` from the inner corner, then ``rst_n``,            53
        ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
======  ==============================================================  =====

The top is a square die of about 2,260 um. ``u_rx0`` is north-west (R0),
``u_rx1`` north-east (MY), ``u_rx2`` south-west (MX) and ``u_rx3`` south-east
(R180), so that every partition's two pin edges face the cross. The arms are
160 to 180 um wide. Partitions may be slightly wider than tall, so that the
two arms can differ in width and the die stays square. Every arm carries cells
over its whole length, because every gap without cells, between partitions or
beside the spine's rows, must stay within the specification's 30 um.

==========  ===================================================================
Region      Contents
==========  ===================================================================
West arm    ``tdu_ingress`` and its hold cells at the west end, ``tdu_solve``
Hub         256x16 pilot SRAM (R0), ``tdu_pilot``, the broadcast register
East arm    256x48 SRAM (R0) and ``tdu_collect`` by the hub, ``tdu_egress``
North arm   ``tdu_peak`` by the hub, ``tdu_seq``
South arm   ``tdu_regs`` by the south pins, the clock trunk
==========  ===================================================================

The ring runs from ``tdu_seq`` through ``u_rx0``, ``u_rx2``, ``u_rx3`` and
``u_rx1`` to ``tdu_collect``. Ring output pins are on the partition edge that
faces the horizontal arm and ring input pins on the edge that faces the
vertical arm, both near the inner corner, so every hop is a few hundred
microns across the hub.

A partition uses every layer up to TopMetal1, so no top-level signal crosses
one. Each top pin therefore lies within the span of the arm that meets its
edge. The 100 sample inputs (west) and 100 sample outputs (east) sit within the
horizontal arm, and the 94 clock, reset, strobe, register and scan pins
(south) within the vertical arm. The north edge has no pins.

Clock plan
----------

``clk`` enters on the south edge at the vertical arm. A trunk on TopMetal1 runs
up the middle of the south arm to the hub. From the hub a scripted, symmetric
H-tree runs on Metal5 along the middle of the horizontal arm to the point
opposite each partition's clock pin, and on TopMetal1 legs up and down to the
four pins. All four branches use the same buffers, wire lengths and layers.
The spine's own registers hang on a tree from the hub whose latency is matched
to the partitions' register latency (tap arrival plus partition insertion).
``reg_clk`` has its own small tree from its south pin to ``tdu_regs``.

No tree buffer is placed over an SRAM. The SRAM views obstruct Metal1 to
Metal4 only, so the Metal5 run and the legs pass over the pilot SRAM and the
256x48. The root buffer sits on the trunk just south of the pilot SRAM, the
branches split without a buffer, and each leaf buffer sits beside its
partition's clock pin, in the same place at all four. The top's Metal5 and
TopMetal1 stripes leave a corridor along the tree. The SRAM clock pins are
balanced with the registers, and the SRAMs' input hold is met with delay cells.

=======================================================  ======================
Clock budget at the slow corner                          Plan
=======================================================  ======================
Insertion, trunk from the south pin to the hub           0.8 ns
Insertion, H-tree from the hub to a tap                  0.8 ns
Insertion inside a partition, tap to register            at most 1.6 ns
Insertion in all, against the specification's 5.1 ns     3.2 ns
Skew inside a partition                                  0.35 ns
Skew between the four taps, against 60 ps                0.06 ns
Skew between the spine's tree and the partitions         0.15 ns
Skew over every register, against 0.6 ns                 0.56 ns
=======================================================  ======================

Power plan
----------

==========  ===================================================================
Level       Grid
==========  ===================================================================
``tdu_rx``  Metal1 rails, Metal5 stripes over bank 0 that cross its Metal4
            supply pins, TopMetal1 stripes and supply pins. Bank 1's pins run
            horizontally after rotation and are reached by via stacks
Spine       Metal1 rails, Metal5 and TopMetal1 stripes clear of the clock
            corridor
Die         TopMetal2 straps over the whole die, joined to the partitions'
            TopMetal1 pins and the spine's TopMetal1 stripes
==========  ===================================================================

The SRAMs' ``VDDARRAY`` is joined to ``VDD`` at both levels, so the block has
one supply pair. TopMetal2 lines wider than 5 um keep 5 um apart where they
run side by side for more than 50 um (the kit's TM2.bR), in straps and rings
too. The specification's static drop of 3% per rail is split as 1.5% at the top
and 1.5% in each partition, because a cell in a partition sees the top's drop
to the partition's TopMetal1 pins plus the partition's own drop from them.

Test plan
---------

Both levels use full scan with the kit's scan flops (``sg13g2_sdfrbp_1``).
Each partition has four chains. At the top, chain k runs from ``scan_in[k]``
through chain k of ``u_rx0``, ``u_rx2``, ``u_rx3`` and ``u_rx1`` and then
through the top's own ``clk`` flops, and chain 4 holds the ``reg_clk`` flops.
No chain mixes clocks or ends on a synchronizer's first stage. Clock gates sit
behind ``clock_gate`` with their test enable on ``scan_en``, on the
accumulators (idle outside pilot blocks and drains), the fit and solve
registers, and the register file.

=========  =============  ===========  ========================================
Mode       ``test_mode``  ``scan_en``  Clocks and state
=========  =============  ===========  ========================================
``func``   0              0            ``clk`` 120 MHz, ``reg_clk`` 30 MHz
``shift``  1              1            25 MHz tester clock on both clock ports,
                                       synchronizers bypassed, gates open
=========  =============  ===========  ========================================

Derivations
-----------

No layout run exists yet, so every figure in this section is a derived plan
figure, worked from this plan and the kit's views. Figures marked as estimates
rest on an assumed cell size or wire delay. The layout runs replace them.

=======================================================  ======================
Kit data (LEF, Liberty and datasheets)                   Value
=======================================================  ======================
``RM_IHPSG13_2P_512x32_c2_bm_bist``                      685.49 x 219.77 um
``RM_IHPSG13_1P_256x48_c2_bm_bist``                      596.48 x 118.78 um
``RM_IHPSG13_1P_256x16_c2_bm_bist``                      236.80 x 118.78 um
2P read at the slow corner (0.1 ns clock slew, 10 fF)    6.62 ns
1P 256x48 and 256x16 reads at the slow corner            5.32 ns, 5.06 ns
2P ``A_DIN`` hold, slow and fast                         1.03 ns, 0.40 ns
``sg13g2_sdfrbp_1`` clock-to-q (10 fF), slow and fast    0.38 ns, 0.17 ns
``sg13g2_sdfrbp_1`` setup, slow and fast                 0.35 ns, 0.14 ns
``sg13g2_sdfrbp_1`` hold, slow and fast                  -0.22 ns, -0.09 ns
``sg13g2_dlygate4sd3_1`` (5 fF), slow and fast           0.63 ns, 0.29 ns
Repeated wire, ``sg13g2_buf_8`` every 400 um (estimate)  about 0.5 ns per mm
=======================================================  ======================

The wire figure uses the flow platform's signal parasitics (2.07 ohm and
0.173 fF per um). The kit's fast corners differ in temperature (cells at
1.32 V and -40 C, SRAMs at 1.32 V and -55 C), and the fast corner pairs them.

Accumulator, buffer and offset range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pilot block has at most 256 chips. The correlator's copy of each sample is
clipped to -2047 ... 2047, so an accumulator reaches at most 256 x 2047 =
524,032 in magnitude, inside the 20-bit range of -524,288 to 524,287. Without
the clip, 256 subtractions of -2048 would give +524,288, one past the top.

The buffer spans one pilot interval of 1,024 samples, in two banks of 512
words of which 25 bits are used (I, Q and valid). Because the tap line holds
the sample after the phase-0 tap, a read at offset D fetches the word written
D + 1 edges earlier. At D = 1,023 that is the word being written at the same
edge, which the 2P macro does not resolve, so the top of the range is 1,022.
At D = 1 the word read was written two edges earlier, and a step down reads
its second word at the old offset's distance, so a read never comes closer
than two edges to the write.

Latencies and solve budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage of the sample path is one register. A sample at the top pins in cycle j, at offset D
and phase 0, moves as follows.

==================================================  ===========================
Stage                                               Edge
==================================================  ===========================
Top input register, partition input register        j + 1, j + 2
SRAM write                                          j + 3
SRAM read, D + 1 edges after the write              j + D + 4
Read-data register                                  j + D + 5
First tap, then second tap (the phase-0 tap)        j + D + 6, j + D + 7
Multiply 1, multiply 2                              j + D + 8, j + D + 9
Adder tree and rounding                             j + D + 10
Partition output register, top output register      j + D + 11, j + D + 12
==================================================  ===========================

That is 12 cycles beyond the programmed delay against the specification's 13,
and every stream has exactly the same count.

A strobe in cycle S enters its pin register at edge S + 1. Chip n enters the
broadcast register at the hub at edge S + n + 2 (words 0 and 1 from the
prefetch registers, word 2 onward addressed by the registered strobe) and the
partition's input register at edge S + n + 3. That is 3 cycles against the
specification's 4, equal at all four partitions because every branch has the
same registers.

At ``LAGS`` = 8, the worst case, the drain moves 128 words plus the node
latencies in about 140 cycles. The fit takes about 20 divider cycles for each
of 16 paths (320), the solve and smoothing about 60 and the update about 10.
Power and peak search overlap the drain. The total of about 530 cycles leaves
170 cycles against the specification's 700.

Partition area, die and arms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two banks take 2 x 150,650 = 301,300 um². The 16,000 planned cells are
taken at 19 um² each, which assumes about one cell in eight is a scan flop
(64 to 69 um²) and the rest average about 12 um². That gives 304,000 um², an
estimate until synthesis. At 56% the core is 605,300 / 0.56 = 1,080,900 um²,
or 1,040 um square, and the cells fill the area outside the banks at about
39%.

The spine holds 13,000 cells (247,000 um², estimate) and the two top SRAMs
(98,977 um²), 692,000 um² at 50% density. A cross of width w between
partitions of 1,040 um covers w (4,160 + w), so w = 160 um and the die is
2,240 um. Arms up to 180 um (a 2,260 um die) leave room for a larger top.

Each arm of 160 x 1,040 um takes 83,200 um² at 50%. The 256x48 uses 70,850 um²
of the east arm's share, so only ``tdu_collect`` and the egress registers join
it there. Taking about 3,000 cells for ``tdu_solve``, 2,500 each for
``tdu_peak`` and ``tdu_regs`` and 500 each for ``tdu_collect`` and ``tdu_seq``
(estimates), the east arm runs at about 52%, the north arm (``tdu_peak`` and
``tdu_seq``) at 34%, the west arm (ingress and ``tdu_solve``) at 39% and the
south arm (``tdu_regs``) at 29%.

SRAM reads and hold across the hub
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2P read of 6.62 ns becomes 6.95 ns with 5% late derate. After 0.25 ns of
uncertainty, 0.16 ns of OCV on the partition's tree (5% of 1.6 ns on each
side) and the capturing scan flop's 0.35 ns of setup, 8.333 - 6.95 - 0.25 -
0.16 - 0.35 = 0.62 ns remains. Read data is therefore registered next to the
pins with no logic between, and any lateness of the SRAM clock against that
register comes out of the 0.62 ns. The same sum leaves 1.98 ns for the 256x48
and 2.25 ns for the 256x16.

Paths between partitions, and between spine and partition, diverge at the hub
over about 2.4 ns of tree on each side at the slow corner and 1.2 ns at the
fast corner. 5% OCV early and late costs 0.24 ns and 0.12 ns of hold. With
0.05 ns of uncertainty and 0.06 ns between taps, a hop needs 0.35 ns (slow)
and 0.23 ns (fast). A direct flop-to-flop hop gives clock-to-q less hold,
0.60 ns and 0.26 ns. The fast corner keeps only 0.03 ns before any offset
between the two registers, so the partition's early port budgets carry the
margin (see the port budgets below).

Each SRAM input carries two ``sg13g2_dlygate4sd3_1`` after its register. That
gives 0.38 + 1.26 = 1.64 ns at the slow corner against 1.03 ns of hold, 0.05 ns
of uncertainty and 0.35 ns of skew, and 0.75 ns at the fast corner against
0.40 + 0.05 ns and half the slow skew, 0.63 ns in all.

=======================================================  =====  ===============
Hold buffers (estimates, limit 8% of cell area)          Cells  Share
=======================================================  =====  ===============
Partition, about 90 driven SRAM inputs                   180    1.0%
Partition, 89 input and 67 output ports                  156    0.8%
Top, 86 driven SRAM inputs                               172    1.1%
Top, 145 input ports against the spine tree's offset     145    1.0%
=======================================================  =====  ===============

With about 1% more at each level for register-to-register paths, that is
about 2.8% in each partition and 3.1% at the top, all of it estimated from
``sg13g2_dlygate4sd3_1`` at 16.33 um².

Port budgets
~~~~~~~~~~~~

Every partition port is registered next to its pin, and so is the register
on the other side, in the spine or in the neighbour partition. Budgets count
from the mean clock arrival at the partition's registers, as in sign-off
timing. The far register's clock is taken within 0.21 ns of that mean (0.15 ns
spine to partition, 0.06 ns between taps). The longest route, from the west
ingress to the sample pins of ``u_rx1`` and ``u_rx3``, is about 2 mm or 1.0 ns
(estimate). One set serves all four placements.

==============  =======  ======================================================
Budget          Value    Derivation
==============  =======  ======================================================
Input, late     2.5 ns   0.38 clock-to-q + 1.0 wire + 0.21 offset + 0.24 OCV =
                         1.83 ns outside, leaving 8.333 - 2.5 - 0.25 - 0.35 =
                         5.23 ns from pin to register
Output, late    2.5 ns   1.0 wire + 0.35 setup + 0.21 offset + 0.24 OCV =
                         1.80 ns outside
Input, early    -0.2 ns  Far data changes 0.17 clock-to-q - 0.21 offset -
                         0.12 OCV = -0.16 ns from the mean (fast corner)
Output, early   -0.3 ns  Far register needs 0.21 offset + 0.12 OCV - 0.09 hold
                         = 0.24 ns of hold after the mean (fast corner)
==============  =======  ======================================================

The slow-corner early figures (-0.09 ns and 0.23 ns) fall inside the same
budgets. The negative early budgets make each partition carry the boundary
hold margin itself, the same at all four placements, so the dense spine needs
no delay cells for it. Flat timing closes the paths that cross, which need
about 3 ns of the period.

The top's port budgets (listed in *Marmoset-TDU integration*) also count from
the mean clock arrival. Outputs leave 3.88 ns for about 0.5 ns of clock-to-q
and pin buffer, and inputs 4.43 ns (samples) and 3.98 ns (strobe) from pin to
register.

``LAGS`` choice
~~~~~~~~~~~~~~~

Only the acquisition range changes with ``LAGS``. The first synthesis is
counted, and ``LAGS`` is then set within 4 to 8 to come nearest 16,000 cells
per partition. The count and the choice are recorded in the run records. The
tag, the correlation banks and the solve budget already cover ``LAGS`` = 8. A
top that is still far from 13,000 cells gets its planned size corrected,
never padded or cut.
