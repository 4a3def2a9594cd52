Release 1.4 layouts of the top
==============================

Release 1.4 lays out the top again from the RTL of releases 1.1 and 1.2 with the reset repairs
of ``eco/reset_safe/rtl.patch``, with the partition of release 1.3 (``build/tdu_rx_lp``, the
same DEF as run ``lp_3``, and its sign-off run of this release again SIGNOFF PASS with 31 checks,
16.511 mW, setup +0.398 ns and hold +0.033 ns). The stages are release 1.0's top flow
(``flow/tdu``) with the top's new netlist and the partition's views, then release 1.2's
spare-cell script (``eco/spares/spares.tcl``) on the routed top, then a slew repair of the
last misses on the extracted wires (``eco/reset_safe/slew.tcl``). Every run used 8 threads for
the top and 5 for the partition, as ``make signoff`` does.

Run reset_safe_1
----------------

The first layout, of a patch without the memory gates (the clocked reset of the control
units and the register port's ``rejoin`` and ``clk_free`` only).

==========================================  =====================================
Stage                                       Result
==========================================  =====================================
Synthesis                                   12,961 cells without buffers and
                                            ties, 1,840 registers
Global route                                setup -0.641 ns, TNS -21.6 ns
After the two ECO rounds                    setup +0.528 ns, hold +0.033 ns
                                            (fast), no router or antenna
                                            violation
Spare cells                                 380 cells in 20 islands
Slew on the extracted wires                 3 pins at 1.02 ns against 1.0, on
                                            the net from ``wire4222`` to
                                            ``u_rx3/ip_phase[0]``
==========================================  =====================================

The first sign-off run, on the layout with the spares but before the slew repair, failed
three checks:

* ``design``: the bench listed 13 runs, and sign-off allows 12. The run for the register port
  after ``rst_n`` was then folded into ``rst_core``.
* ``crossings``: the ``reg_clk`` chain now ends on ``u_regs.hold_addr[0]`` rather than on the
  port's synchronized reset, so the old entry for ``clk_side_up`` matched nothing, and the
  chain's end and the pin-cleared ``clk_free`` needed entries of their own
  (``signoff/tdu_reset_safe.toml``).
* ``electrical``: the three slew misses above, in both modes.

``eco/reset_safe/slew.tcl`` resized the one driver, ``wire4222``, from ``sg13g2_buf_1`` to
``sg13g2_buf_2`` and routed its two nets again, which left no pin over a limit. Sign-off on the
repaired layout then passed every check but ``design``. The own checks passed but
``channels`` (1,008 stretches, the longest 845.76 um) and a first form of the clocked reset's
check, which timed the clear arcs from ``u_ctl_reset_sync`` to the memory pins:

.. code-block:: text

   slow  u_collect.u_memory.u_macro  setup  -2.767  18  u_collect.u_memory.u_macro/A_MEN
   slow  u_pilot.u_memory.u_macro    setup  -1.877  11  u_pilot.u_memory.u_macro/A_MEN

The worst path runs from the synchronizer through four buffers of the reset net (2.7 ns at
the slow corner) to the clear pin of ``u_collect.ring_valid_q``, and from its output through
six hold delay cells to ``A_MEN``. Static timing leaves clear arcs out, so neither the flow nor
sign-off saw it. The patch then gated ``A_MEN`` and ``A_WEN`` of both memories with the clocked
reset (DR-56), and the check became ``memory_gate``, which times those gates.

Run reset_safe_2
----------------

The adopted layout, of the patch with ``A_MEN`` and ``A_WEN`` of both memories gated by the
clocked reset.

==========================================  =====================================
Stage                                       Result
==========================================  =====================================
Synthesis                                   12,961 cells without buffers and
                                            ties, 1,840 registers
Global route                                setup -0.635 ns, TNS -34.0 ns
After the two ECO rounds                    setup +0.500 ns, hold +0.039 ns
                                            (fast), no router or antenna
                                            violation
Spare cells                                 380 cells in 20 islands
Slew and fanout on the extracted wires      5 pins at up to 1.22 ns on the net
                                            from ``wire4194`` to
                                            ``u_rx2/ip_offset[0]``, and
                                            ``clkbuf_0_u_regs.interp_clk``
                                            driving 16 leaf buffers against a
                                            fanout limit of 8
After the repair                            setup +0.367 ns, hold +0.036 ns,
                                            no pin over a limit
==========================================  =====================================

``eco/reset_safe/slew.tcl`` resized ``wire4194`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` and
split the clock buffer in two, the new ``clkbuf_0_u_regs.interp_clk_split`` taking the eight
leaf buffers farther from it, and routed the five touched nets again. The tree builder had
made the ``INTERP`` gate's tree as one root over 16 leaves, which the first layout did not.

The GDS that the first sign-off run read had release 1.0's partition merged in, because
``make views-reset-safe``, called outside the top flow, rebuilt it from the GDS that the
calling make named, and LVS failed ``gds/macros`` on ``tdu_rx``. The spare, repair and finish
stages now name the new partition's views and GDS themselves. On the GDS written again,
sign-off passed every check but ``faults``, whose patches still named release 1.2's copy of the
RTL and so planted nothing in release 1.4's, and ``record``, which had no row yet. With the
faults written for release 1.4's copy, the run with ``--record`` (``reset_safe_2_record``)
passed 32 checks with 6 of 6 faults caught.

============================================  ==========  ==========
Figure                                        Limit       Result
============================================  ==========  ==========
Setup and hold, partitions by their views     met         +0.367, +0.035 ns
Flat setup (slow) and hold (fast)             met         +0.367, +0.024 ns
Skew over every register, slow                0.6 ns      0.360 ns
Worst late and early port budget margin       inside      0.141, 0.266 ns
``memory_gate`` setup and hold                met         +3.113, +0.883 ns
Plain channels                                30 um       1,011 stretches
Block power at the workload                               74.52 mW
============================================  ==========  ==========

``make antenna-strict`` on this build found two nets over 200: 230.7 on an input of a memory
inside the partition, and 240.2 on a net from the top into ``u_rx1`` (first gate at
(1,794.93, 1,361.39) um). The kit's deck passes both.


Function
--------

``make formal-macro-pins`` proves both memories' pins stable between ``clk`` edges on the
patched RTL in about 5 s. On release 1.2's top, ``make formal-macro-pins-bad`` fails as it
must:

.. code-block:: text

   FAIL macro_pins: pilot memory pins A_WEN, A_REN change between clk edges; correlation memory pins A_DIN change between clk edges

In the counterexample ``rst_n`` falls while ``clk`` stays high, and ``reset_sync`` clears
``engine`` in ``tdu_regs`` and ``prefetch_ready`` in ``tdu_pilot`` at once, which drops
``access_grant``. In the correlation memory the clear of ``lag`` moves the write address bits
that ``A_DIN[47:40]`` carries.

Bench
-----

The bench's new cases (*Marmoset-TDU verification*, release 1.4) fail on the RTL without the
patch:

.. code-block:: text

   ERROR cycle 147: read of PILOT[2] acknowledged at edge 5 with 00004000, expected 00003222, a value of BASE_DELAY

They pass on the patched RTL, with design, bench, coverage and mutants passing, and each new
case fails on a damaged copy of the patch (``free_sync`` left out of ``take``, or ``clk_free``
ignoring the request level).

