Marmoset-TDU integration
========================

Marmoset-TDU is the hard block ``tdu`` that times and deskews the four receive
streams of the modem, in IHP SG13G2 at 120 MHz. Four placements of one
hardened receive partition (``u_rx0`` to ``u_rx3`` of ``tdu_rx``) fill the
corners of the block, and the top level lies in the cross-shaped spine between
them. The ports and registers are specified in *Marmoset-TDU interface*
(``doc/interface.rst``), and the figures measured on the final layout are in
*Marmoset-TDU block tables* (``doc/block_tables_1_5.rst``). The outline and the pin
plan are fixed, so the positions in this guide hold for later runs as well.
They were read from the routed top of release 1.0 (run ``make_signoff_3``). Every later
release keeps them, which the ``frozen`` check of each top's sign-off shows (ports, pins, pin
order and outline unchanged from release 1.0's top).

Outline
-------

The outline is a square of 2,377.62 x 2,377.62 um with its lower-left corner
at (0, 0). Positions in this guide are given for the block placed in R0.

Each partition is 1,027.20 x 1,028.16 um, with ``u_rx0`` in the north-west
corner, ``u_rx1`` north-east, ``u_rx2`` south-west and ``u_rx3`` south-east.
The horizontal arm of the spine runs from y = 1,028.16 to 1,349.46 um and the
vertical arm from x = 1,027.20 to 1,349.76 um. They cross at the hub in the
middle of the block.

The arms are sized for the wires that run along them rather than for the
cells of the spine, because all partition pins and all wires between the
units of the spine lie in the arms. In the placement of run ``tdu_route_2``,
752 nets crossed the busiest cut of the east arm. Each of them needs a
horizontal track on Metal3 or Metal5 (two tracks in 0.42 um), and about half
of the tracks are free once the cell wiring and the grid are in, which asks
for 752 x 0.42 / 2 / 0.5 = 316 um. The horizontal arm is therefore 85 rows
(321.30 um), the next odd count, which puts the Metal5 clock run in its middle
between two rails. The side of the block is 2 x 1,028.16 + 321.30 =
2,377.62 um.
The vertical arm is 322.56 um, so that the block stays square. The full
derivation is in *Marmoset-TDU plan* under *Partition area, die and arms*.

Signals are routed on all layers up to TopMetal1, and the supply straps are
on TopMetal2. The LEF view obstructs each layer that the block uses over the
whole outline, so none of your wires may cross the block.

Pins
----

All 294 signal pins lie on the west, east and south edges, within the span of
the arm that meets each edge, because no top-level wire can cross a partition.
The north edge has no pins. Each port is registered beside its pin inside the
block.

The sample pins are Metal3 shapes of 1.0 x 0.3 um on a pitch of 1.26 um (every
third Metal3 track), reaching 1.0 um into the outline. Stream k uses bits
[12k+11:12k] of each sample bus. Within a group, from south to north, the pins
are the valid bit, the I bits from the lowest up and then the Q bits from the
lowest up. Positions are pin centres in y.

.. list-table:: West edge (x = 0)
   :header-rows: 1

   * - Pins
     - Count
     - Layer
     - Centres in y (um)
   * - ``rx_valid[2]``, ``rx_i[35:24]``, ``rx_q[35:24]``
     - 25
     - Metal3
     - 1,126.02 to 1,156.26
   * - ``rx_valid[3]``, ``rx_i[47:36]``, ``rx_q[47:36]``
     - 25
     - Metal3
     - 1,157.52 to 1,187.76
   * - ``rx_valid[1]``, ``rx_i[23:12]``, ``rx_q[23:12]``
     - 25
     - Metal3
     - 1,189.02 to 1,219.26
   * - ``rx_valid[0]``, ``rx_i[11:0]``, ``rx_q[11:0]``
     - 25
     - Metal3
     - 1,220.52 to 1,250.76

.. list-table:: East edge (x = 2,377.62 um)
   :header-rows: 1

   * - Pins
     - Count
     - Layer
     - Centres in y (um)
   * - ``eq_valid[3]``, ``eq_i[47:36]``, ``eq_q[47:36]``
     - 25
     - Metal3
     - 1,126.02 to 1,156.26
   * - ``eq_valid[2]``, ``eq_i[35:24]``, ``eq_q[35:24]``
     - 25
     - Metal3
     - 1,157.52 to 1,187.76
   * - ``eq_valid[0]``, ``eq_i[11:0]``, ``eq_q[11:0]``
     - 25
     - Metal3
     - 1,189.02 to 1,219.26
   * - ``eq_valid[1]``, ``eq_i[23:12]``, ``eq_q[23:12]``
     - 25
     - Metal3
     - 1,220.52 to 1,250.76

The south pins are Metal2 shapes of 0.2 x 1.0 um on a pitch of 1.44 um (every
third Metal2 track), listed from west to east. Buses run from bit 0 upward.
``clk`` sits alone on Metal4 (0.6 x 2.0 um) in the middle of the vertical arm,
6.24 um from its neighbours, where the clock trunk starts. Positions are pin
centres in x.

.. list-table:: South edge (y = 0)
   :header-rows: 1

   * - Pins
     - Count
     - Layer
     - Centres in x (um)
   * - ``scan_in[4:0]``
     - 5
     - Metal2
     - 1,110.24 to 1,116.00
   * - ``test_mode``
     - 1
     - Metal2
     - 1,117.44
   * - ``scan_en``
     - 1
     - Metal2
     - 1,118.88
   * - ``reg_req``, ``reg_we``
     - 2
     - Metal2
     - 1,120.32 and 1,121.76
   * - ``reg_addr[9:0]``
     - 10
     - Metal2
     - 1,123.20 to 1,136.16
   * - ``reg_wdata[31:0]``
     - 32
     - Metal2
     - 1,137.60 to 1,182.24
   * - ``clk``
     - 1
     - Metal4
     - 1,188.48
   * - ``rst_n``
     - 1
     - Metal2
     - 1,194.72
   * - ``pilot_strobe``
     - 1
     - Metal2
     - 1,196.16
   * - ``reg_clk``
     - 1
     - Metal2
     - 1,197.60
   * - ``reg_rst_n``
     - 1
     - Metal2
     - 1,199.04
   * - ``reg_ack``
     - 1
     - Metal2
     - 1,200.48
   * - ``reg_rdata[31:0]``
     - 32
     - Metal2
     - 1,201.92 to 1,246.56
   * - ``scan_out[4:0]``
     - 5
     - Metal2
     - 1,248.00 to 1,253.76

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' array supply is
joined to ``VDD`` inside. Both nets come out as horizontal TopMetal2 straps
across the whole block, and each strap is a pin.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centres in y
     - Extent in x
   * - ``VSS``
     - 40
     - 10 um
     - 10 to 2,350 um, every 60 um
     - 0 to 2,377.44 um
   * - ``VDD``
     - 39
     - 10 um
     - 40 to 2,320 um, every 60 um
     - 0 to 2,377.44 um

``VDD`` and ``VSS`` straps alternate every 30 um, with 20 um between
neighbours. TopMetal2 is the kit's top metal and the block obstructs it
between the straps, so your grid joins the straps at their ends, on TopMetal2
in line with each strap. On the west edge the straps start at x = 0. On the
east edge they stop 0.18 um inside the outline, so a join there must reach
0.18 um into the block.

Where your TopMetal2 runs beside that of the block, lines wider than 5 um must
keep 5 um apart wherever they run side by side for more than 50 um (the kit's
rule TM2.bR). The lowest strap (``VSS``, y = 5 to 15 um) lies 5 um inside the
south edge, so a wide TopMetal2 line of yours along that edge must stay outside
the outline. The highest strap lies 22.62 um inside the north edge.

The supply pins also contain the Metal1 rail ends of the horizontal arm on the
west edge (42 per net, x = 0 to 0.16 um, y = 1,031.72 to 1,345.90 um). Keep
your own Metal1 clear of them and join the block on TopMetal2 only.

The static drop of the block is budgeted at 3% of the 1.2 V supply per rail
(36 mV), counted from its TopMetal2 pins. It is split as 1.5% for the spine and
1.5% for each partition, because a cell in a partition sees the drop of the
spine at the partition pins plus the drop inside the partition. The drop of
your grid up to the straps comes on top of the 3%. The measured drop of each
rail is in the block tables under *Static IR drop*.

Clocks
------

``clk`` (120 MHz) clocks the data ports, and ``reg_clk`` (30 MHz) only the
register port. The two clocks need no phase or frequency relation, and
``reg_clk`` may be faster than ``clk``, because each crossing between them is
synchronized inside the block and the register port waits for its ``clk``
half. ``reg_clk`` may stop at any time. ``clk`` may stop as well, and a
register transfer then waits until it runs again, but ``clk`` must run while
``rst_n`` is asserted (see *Resets*).

``clk`` enters through the Metal4 pin at x = 1,188.48 um on the south edge. A
TopMetal1 trunk of 1,028.85 um runs straight north from the pin, up the middle
of the south arm, to the root buffer (``clk_root``, ``sg13g2_buf_16``) at the
south edge of the hub. An antenna diode (``clk_root_diode``) sits beside the
root, because the trunk far exceeds the antenna ratio of one gate. The root
drives two branches:

* The H-tree. One buffer at the hub (``clk_htree``, ``sg13g2_buf_16``) drives
  560.16 um of Metal5 along the middle of the horizontal arm to each side, and
  from there a TopMetal1 leg of 158.15 um north and south to the clock pin of
  each partition (x = 628.32 and 1,748.64 um). The four branches are alike, and
  the spread between their arrivals is limited to 60 ps.
* The trees of the spine. The spine root (``clk_spine_root``) feeds a tree
  for the spine registers and one under each clock gate of the spine. Delay
  buffers ahead of the early entries bring the spine registers to the latency
  of the partition registers, and the first ECO round balances them again on
  extracted wires.

The insertion from the ``clk`` pin to the latest register is limited to
5.1 ns. The measured insertion, tap spread and skew are in the block tables
under *Partition clock taps* and *Clock insertion and skew*.

Balance your tree to the registers of the block, not to its ``clk`` pin. The
budgets at the pins count from the mean clock arrival at the spine registers,
which include the register of each functional port. Give the ``clk`` pin an
insertion delay equal to that mean in your clock tree, so that your tree
reaches the pin that much earlier than your own registers. The arrival range
of the spine registers at each corner is in the *Clock insertion and skew*
table, and the SDC views name the register nearest the mean in
``-reference_pin``.

``reg_clk`` enters through its Metal2 pin at x = 1,197.60 um and has a small
tree of its own from the pin to the 72 registers of the register port in the
south arm. It reaches them 0.82 ns after the pin on average at the slow corner
and 0.36 ns at the fast corner (run ``reset_safe_2``, flat timing with
``runs/scripts/reg_clk_arrival.tcl``). Its budgets count from the mean of those arrivals in the same way.

In scan shift both clock pins carry the 25 MHz tester clock.

Timing at the pins
------------------

A budget is the external delay at the pin, counted from the mean clock arrival
at the spine registers (see *Clocks*). The late budget of an input is the
latest time after that edge at which your data may reach the pin, and its
early budget of 0 ns means that the data must not change before the edge. The
late budget of an output is the time your side may take from the pin to your
register, setup included. Its early budget of 0 ns means that the block holds
the output up to the edge, so your side must cover its own hold.

In the functional mode (``func``, ``constraints/tdu.func.sdc``) ``clk`` has a
period of 8.333 ns and ``reg_clk`` 33.333 ns.

.. list-table:: Functional mode
   :header-rows: 1

   * - Pins
     - Direction
     - Clock
     - Late (ns)
     - Early (ns)
   * - ``rx_valid``, ``rx_i``, ``rx_q``
     - input
     - ``clk``
     - 3.3
     - 0
   * - ``pilot_strobe``
     - input
     - ``clk``
     - 3.75
     - 0
   * - ``eq_valid``, ``eq_i``, ``eq_q``
     - output
     - ``clk``
     - 4.2
     - 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - input
     - ``reg_clk``
     - 13.33
     - 0
   * - ``reg_ack``, ``reg_rdata``
     - output
     - ``reg_clk``
     - 13.33
     - 0
   * - ``scan_in``
     - input
     - ``clk``
     - 1.25
     - 0
   * - ``scan_out``
     - output
     - ``clk``
     - 2.5
     - 0

The budgets of the register port are 40% of the ``reg_clk`` period. The scan
pins are idle in this mode but still reach registers in the partitions. The
outputs get 30% of the ``clk`` period and the inputs 15%, because
``scan_in[3:0]`` run straight into ``u_rx0``, whose own 30% must also cover the
top's wire from the south edge. ``test_mode`` and ``scan_en`` are held at 0.
``rst_n`` and ``reg_rst_n`` are asynchronous to both clocks and have no budget.
Inside the block their paths to the reset synchronizers are held within one
``clk`` period.

In scan shift (``shift``, ``constraints/tdu.shift.sdc``) both clock pins run
at the tester period of 40 ns, and each port gets 30% of it outside the block,
except ``scan_in[3:0]`` with 15% for the same reason.

.. list-table:: Scan shift
   :header-rows: 1

   * - Pins
     - Direction
     - Clock
     - Late (ns)
     - Early (ns)
   * - ``scan_in[3:0]``
     - input
     - ``clk``
     - 6
     - 0
   * - ``scan_out[3:0]``
     - output
     - ``clk``
     - 12
     - 0
   * - ``scan_in[4]``
     - input
     - ``reg_clk``
     - 12
     - 0
   * - ``scan_out[4]``
     - output
     - ``reg_clk``
     - 12
     - 0
   * - ``rx_valid``, ``rx_i``, ``rx_q``, ``pilot_strobe``
     - input
     - ``clk``
     - 12
     - 0
   * - ``eq_valid``, ``eq_i``, ``eq_q``
     - output
     - ``clk``
     - 12
     - 0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - input
     - ``reg_clk``
     - 12
     - 0
   * - ``reg_ack``, ``reg_rdata``
     - output
     - ``reg_clk``
     - 12
     - 0

``test_mode`` and ``scan_en`` are held at 1. The tester holds both resets
deasserted while it shifts, and paths between the two clocks are treated as
asynchronous, as in the functional mode.

Both modes add 0.25 ns of setup and 0.05 ns of hold uncertainty on each clock,
and 5% of early and late derate on cells and wires. The block is signed off
with ``sg13g2_buf_4`` driving each input and 0.02 pF on each output, with at
most 1 ns of transition and a fanout of 8. If your driver is weaker or your
load heavier, time the pin in your own run with the Liberty view.

Port budgets of the partition
-----------------------------

The four receive partitions ``u_rx0`` to ``u_rx3`` are placements of one
hardened block, ``tdu_rx``, and one constraint set signs off all four
(``constraints/tdu_rx.func.sdc`` and ``constraints/tdu_rx.shift.sdc``). Its
input and output delays are the partition's port budgets. A budget is the time
that the logic outside a pin may take, counted from the mean clock arrival at
the partition's own registers (``at_mean_arrival``, see ``signoff help
timing``). The reference moves with the clock of each placement, so the same
budget holds at all four.

Both ends of every port are registers beside the pins. Outside the partition
an input carries the far register's clock-to-output (about 0.5 ns at the slow
corner), up to about 1.9 mm of repeated top-level wire (about 1.25 ns) and the
clock divergence at the hub (0.24 ns of OCV and 0.06 ns between taps), 2.05 ns
in all. An output carries the same wire and clock terms plus the far
register's setup time of 0.35 ns, 1.9 ns in all. Both directions are budgeted
at 30% of the period, which leaves the top its margin and the partition 5.6 ns
from pin to register in ``func``. The early budgets are negative because at
the fast corner a far register can launch or capture about 0.27 ns away from
the mean arrival, and each partition carries that hold margin itself at all
four placements. ``scan_in`` is budgeted at 45%, because in ``u_rx0`` it
comes straight from the top's port, which keeps 30% for the chip, and the top's
wire from the south edge adds about 0.6 ns. Each scan input reaches only the
first flop of its chain. In ``shift`` the same shares of the 40 ns tester
period hold the top-level scan wiring with a wide margin. The early budgets stay as in
``func``, because the hold terms do not depend on the period.

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - ``func``, late and early
     - ``shift``, late and early
     - Far end outside the partition
   * - ``rx_valid``, ``rx_i``, ``rx_q`` (samples in)
     - in
     - 2.5 ns, -0.2 ns
     - 12 ns, -0.2 ns
     - The top's input register of the stream
   * - ``eq_valid``, ``eq_i``, ``eq_q`` (samples out)
     - out
     - 2.5 ns, -0.3 ns
     - 12 ns, -0.3 ns
     - The top's output register of the stream
   * - ``pl_start``, ``pl_valid``, ``pl_chip`` (pilot broadcast)
     - in
     - 2.5 ns, -0.2 ns
     - 12 ns, -0.2 ns
     - The top's broadcast register, shared by all four partitions
   * - ``ring_in_valid``, ``ring_in_last``, ``ring_in_data``
     - in
     - 2.5 ns, -0.2 ns
     - 12 ns, -0.2 ns
     - The sequencer's register for ``u_rx0``, and the ``ring_out`` register
       of the partition before it in the ring for the others. The top ties
       ``ring_in_valid`` and ``ring_in_data`` of ``u_rx0`` low.
   * - ``ring_out_valid``, ``ring_out_last``, ``ring_out_data``
     - out
     - 2.5 ns, -0.3 ns
     - 12 ns, -0.3 ns
     - The ``ring_in`` register of the next partition in the ring, and the
       top's collector for ``u_rx1``
   * - ``ip_load``, ``ip_offset``, ``ip_phase`` (interpolator settings)
     - in
     - 2.5 ns, -0.2 ns
     - 12 ns, -0.2 ns
     - The top's setting registers of the stream, in the register block
   * - ``scan_in``
     - in
     - 3.75 ns, -0.2 ns
     - 18 ns, -0.2 ns
     - The top's ``scan_in`` pins for ``u_rx0``, and the ``scan_out`` of the
       partition before it in the chain for the others
   * - ``scan_out``
     - out
     - 2.5 ns, -0.3 ns
     - 12 ns, -0.3 ns
     - The ``scan_in`` of the next partition in the chain, and the top's own
       ``clk`` flops for ``u_rx1``
   * - ``scan_en``
     - in
     - Held at 0
     - Held at 1
     - The top's ``scan_en`` pin, static within a mode
   * - ``rst_n``
     - in
     - At most 8.333 ns from the pin, no hold check
     - At most 40 ns from the pin, no hold check
     - The top's ``rst_n`` pin, asserted asynchronously
   * - ``test_mode``
     - in
     - Held at 0
     - Held at 1
     - The top's ``test_mode`` pin, static within a mode

``scan_en`` and ``test_mode`` are constants by case analysis in both SDCs, so
they have no budget. ``rst_n`` is bounded by ``set_max_delay
-ignore_clock_latency`` from the partition's pin and the top's SDC bounds the
same reset by one period from the top's pin. The two bounds are not split
between the levels, so only the flat timing of the whole block checks the
path from the top's pin to the partition's synchronizer.

Checking the budgets
~~~~~~~~~~~~~~~~~~~~

``make check-port_budgets`` times the assembled block flat, with both levels'
final netlists and extracted parasitics as ``check-flat_timing`` reads them,
at the slow and fast corners in ``func`` and ``shift`` (the top's SDC of each
mode). At every placement it compares the top's side of each partition pin
with the budget that the partition SDC of the same mode gives the pin. The
check reads the runs in ``build/tdu/signoff_full`` and
``build/tdu_rx/signoff_full``, and you can point it at other runs with
``CHECK_TOP_SIGNOFF`` and ``CHECK_RX_SIGNOFF``.

The reference ``M`` is the mean ``clk`` arrival at the placement's registers
at the corner. Each register's arrival is taken midway between its early and
late arrival, as ``at_mean_arrival`` does in the partition's own sign-off. All
times are those of paths launched by the rising ``clk`` edge and count from
that edge. The period and the clock uncertainties (0.25 ns for setup, 0.05 ns
for hold) are those of the partition SDC.

.. list-table::
   :header-rows: 1

   * - Pin and side
     - Figure
     - Read at
     - Must be
   * - Input, late
     - Latest data arrival minus ``M``
     - The pin's port diode (``port_diode_*/A``)
     - At most the late budget
   * - Input, early
     - Earliest data arrival minus ``M``
     - The pin's port diode
     - At least the early budget
   * - Output, late
     - ``M`` plus the period, minus the setup uncertainty and the setup
       required time
     - The partition's driver of the pin
     - At most the late budget
   * - Output, early
     - ``M`` plus the hold uncertainty, minus the hold required time
     - The partition's driver of the pin
     - At least the early budget

Both sides are checked at both corners, and the margin is how far a figure
lies inside its budget. The port diode sits on the pin's own wire and the
output driver is a buffer beside the pin, so the short wire between either
and the pin is charged to the top. Between two partitions (ring and scan) the
far register lies inside the other partition. An output's figure then holds
the next partition's path from its pin to its register, and an input's figure
holds the previous partition's path from its register to its pin. The next
partition's path includes the hold cells in front of its port register, which
its early input budget needs (about 1.7 ns at the slow corner on the ring
inputs). The top therefore drives every wire between two partitions with
``sg13g2_buf_4`` or a stronger buffer, so that the ring hops across the
horizontal arm stay inside the 2.5 ns output budget.

The check prints the worst pin of each group on each side for every mode,
corner and placement, and fails when any pin lies outside its budget. Pins
without a budget are listed with the reason (the clock, a constant, a bound
or a pin tied in the top), as is a budgeted pin without ``clk`` data at it or
without a timing check behind it. ``make check-port_budgets-bad`` adds 2.5 ns
to the top's wire into ``u_rx3/rx_i[5]`` and succeeds only when the check
fails on that pin.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low. You can assert either of them
alone, at any time and asynchronously. ``rst_n`` reaches the control units of
the top through a synchronizer that samples it at ``clk`` edges, which is why
``clk`` must run while it is asserted. Each domain releases its reset through a
two-stage synchronizer, so the release needs no timing from you either. A
pin that changes within the setup or recovery time of a clock edge can move
the following counts by one edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Minimum length
   * - ``rst_n``
     - The whole ``clk`` domain of both levels. The partitions' pipelines,
       accumulators and interpolator offsets and the top's sample registers
       in and out are cleared at once. The top's control units (pilot
       broadcast, sequencer, collector, peak search, solve, registers and the
       ``clk`` half of the register port) are cleared at the second ``clk``
       edge that sees ``rst_n`` low. The register port closes at once, and a
       synchronized copy clears its ``reg_clk`` half at the third ``reg_clk``
       edge after ``rst_n`` falls.
     - 2 ``clk`` cycles (16.7 ns)
   * - ``reg_rst_n``
     - Only the ``reg_clk`` half of the register port. The ``clk`` half sees
       the request level fall and drops the transfer in progress within
       3 ``clk`` cycles.
     - 2 ``reg_clk`` cycles (66.7 ns)

The outputs are undefined from power-up until the first reset, so you must
assert both resets before you use any output. Neither reset clears the SRAMs.
The pilot memory and the correlation memory keep their contents, and a write
that ``rst_n`` cuts is performed whole or not at all. The sample buffers are
invalid until they are written again. The cycles after each release and the
rules for a register transfer cut by a reset are given in the interface under
*Resets*.

Under ``test_mode`` the synchronizers pass both resets straight to the
registers, so hold ``rst_n`` and ``reg_rst_n`` high while the chains shift.

Scan
----

The block has five scan chains, from ``scan_in[k]`` to ``scan_out[k]``. The
flow replaces every register by the kit's scan flop (``sg13g2_sdfrbpq_1``,
sized up in places by repair).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Order
   * - 0 to 3
     - ``clk``
     - about 2,330 flops each
     - Chain k of ``u_rx0``, ``u_rx2``, ``u_rx3`` and ``u_rx1`` (472 or 473
       flops in each), then about a quarter of the spine's ``clk`` flops
   * - 4
     - ``reg_clk``
     - 72 flops
     - The flops of the register port, in the order of the walk

The spine's ``clk`` flops are stitched in one walk to the nearest flop,
starting where the chains leave ``u_rx1``, and the walk is cut into four runs
of about equal length. Chain 4 is walked the same way from the ``scan_in[4]``
pin. The first stage of a synchronizer is always followed by its second stage,
so that no chain ends on a first stage, and the reset capture flop of the
register port is placed just ahead of the stage that it feeds. The exact length
of each chain is traced from the final netlists by ``make scan-shift`` (in
``build/scan/final/tdu/chains.txt``).

The 40 spare flops of the spare-cell islands are on no chain, with their
clock and inputs tied low and nothing reading them.

No chain mixes clocks, so the chains carry no lockup latches. Shift hold
across the hub, from partition to partition and from ``u_rx1`` into the spine,
is met in the flat timing of the block in ``shift`` (see *Flat timing* in the
block tables).

The spine's part of the chains is stitched after global placement, so the
synthesized netlist lacks it and the RTL ties ``scan_out[4]`` low. Take the
chains from the routed netlist view.

``test_mode`` and ``scan_en`` are static within a mode. ``test_mode`` makes the
reset synchronizers transparent, and ``scan_en`` shifts the chains and opens
every clock gate. Only ``func`` and ``shift`` are constrained. Capture
(``test_mode`` at 1, ``scan_en`` at 0) has no constraint set of its own.

Views
-----

The views are written from the final databases of both levels into
``build/reset_safe/views/<level>/``, for ``tdu`` and for ``tdu_rx``. From a
clean checkout, run ``make signoff``, which builds both levels to GDS, signs
them off and writes the views. After that, ``make views-reset-safe`` writes
again only the views whose inputs have changed and reads each view back
against the layout and the netlist. It never runs the flow, and it stops with
``views: missing input`` when the final data of a level is not in ``build/``.
Its reports are in ``build/reset_safe/views/check/`` and the logs of the view
sessions in ``build/reset_safe/views/logs/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/reset_safe/views/tdu/``
     - Contents
   * - Layout
     - ``tdu.gds``
     - The routed top with the partitions, SRAMs and standard cells merged in
   * - Abstract
     - ``tdu.lef``
     - Outline, signal pins, the TopMetal2 supply pins, and an obstruction
       over the whole outline on each layer that the block uses
   * - Netlist
     - ``tdu.v``
     - Verilog of the routed top, with the partitions as instances of
       ``tdu_rx``
   * - Timing model
     - ``tdu_slow.lib``, ``tdu_typ.lib``, ``tdu_fast.lib``
     - One Liberty model per corner
   * - Parasitics
     - ``tdu_slow.spef``, ``tdu_typ.spef``, ``tdu_fast.spef``
     - The top's extracted wires at each corner, partitions excluded
   * - Constraints
     - ``tdu.func.sdc``, ``tdu.shift.sdc``
     - Each mode's SDC as read on the final database, with the reference
       registers of the budgets resolved

``build/reset_safe/views/tdu_rx/`` holds the same set for the partition, named
``tdu_rx.*``. When you time the block from its netlist, read the netlist and
parasitics of the partition together with those of the top.

The partition's views are those of the lower-power partition of release 1.3,
whose abstract equals release 1.0's. Use the views of one release together,
and never mix a partition model of one release with a partition netlist or
parasitics of another.

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast
(1.32 V, -40 C). Each Liberty model times the ports from the ``clk`` or
``reg_clk`` pin with the clock insertion of the block included and without
derates. It leaves out
the SDC's drivers and loads, so that yours are counted only once, and it
carries the scan paths as well as the functional ones. The SPEF files are
extracted on the kit's nominal rules, and each corner scales the capacitance
through its ``*C_UNIT`` line (1.12, 1.0 and 0.88) as the sign-off does, so your
reader must honour that line.

What is not signed off
----------------------

Both levels pass the sign-off command, and every own check of the assembled
block passes except one. That target is listed with its reason in
``signoff/pending``.

Empty row stretches in the spine (check ``channels``)
   The specification allows at most 30 um of row without cells between the
   partitions, and the rows of the spine keep many longer stretches (the
   figures are in the README). The arms are sized for routing and are about a
   quarter full, and the units are packed at 56% to meet timing, so no outline
   that routes lets its cells fill the rows (DR-18 and DR-24 in *Marmoset-TDU
   design review*). The empty stretches hold fill cells. A narrower outline
   with fewer stretches has been routed but is not adopted in this release,
   and adopting it would change the outline and pin positions in this guide.

Antennas
   Each signal input of the partition has a diode inside the partition on the
   row site nearest its pin, which protects the top's wire into the pin from
   the layer that joins them. A stricter copy of the kit's antenna deck, which
   counts a diode or a driver only from the layer that joins it to the gate,
   reads no net over 200 at either level, the top's GDS with the partitions'
   wires included (``make antenna-strict``). The worst partition net reads 197.7, a logic net
   whose driver joins it only on a higher layer: a change of the routing can
   take such a net over 200, so run the stricter deck on every new layout.
