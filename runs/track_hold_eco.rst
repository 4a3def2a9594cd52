Track-hold ECO of the released top
==================================

Release 1.1 adds ``CONTROL.hold`` (bits 11:8) as a functional ECO on the routed top of release
1.0. The RTL and testbench changes are patches in ``eco/track_hold/``, which make applies to a
copy under ``build/track_hold/src/``. The layout change is the stage ``make eco-top``
(``eco/track_hold/eco.tcl``, which sources ``eco/track_hold/change.tcl``). It starts from
``build/tdu/final.odb``, which the 1.0 flow rebuilds, and leaves every partition, pin and start
cell where it was.

Difference and plan
-------------------

The patched top synthesizes to 15,632 cells against 15,527 for the release, and
``eco/track_hold/registers.py`` finds exactly four new registers
(``u_regs.track_hold[0..3]``) and none removed or changed. Besides those, the patch changes
the next state of the 40 ``ip_offset``, 20 ``ip_phase`` and 4 ``ip_load`` registers and of
``read_data[8..11]``, and sign-off's equivalence check proves the ECO netlist against the
patched synthesis for every register. The change is made in four parts, each found by query in
the frozen netlist:

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Cells
   * - Hold registers
     - Four scan flops beside ``pilot_set[0]``, on its gated clock, reset and scan enable. Their D
       logic is cloned from ``pilot_set[0]``'s, with write data bit 8 + r in place of bit 1.
     - 4 flops, 12 gates
   * - Update strobes
     - ``set_load`` and not ``hold[r]``, true and inverted, for each stream. Every gate that
       ``set_load`` or its buffers reach is given to the streams it serves: a gate of one
       stream is rewired in place (124 pins), and a gate shared by streams or with the
       interpolator clock gate is cloned for each stream.
     - 8 strobe gates, 45 clones
   * - Read-back
     - ``read_data[8 + r]`` ORs ``hold[r]`` gated by address 0x100 in the engine states that
       pass the register file's word (not PILOT, not CORR).
     - 4 decode gates, 4 ``sg13g2_a21o_1``
   * - Scan
     - ``pilot_set[0]`` shifts into ``track_hold[0]``, and ``track_hold[3]`` into
       ``pilot_set[1]``, which ``pilot_set[0]`` fed before. Chain 2 grows from 2,331 to
       2,335 flops.
     - none

New loads that would take a start net past the fanout limit of 8 get a buffer of their own,
so that no start cell is resized or moved. Four such buffers were needed (the reset and scan
enable nets of ``pilot_set``, the write-enable net of the hold registers' D logic, and
``set_load``). The eight buffers of ``set_load`` whose loads all moved to the masked strobes
are removed. ``repair_design`` then works on the new nets only, with every start net
``dont_touch``, and the stage stops if it resized a start cell. The new cells are legalized
with every start cell locked, the wires of the 63 touched start nets are removed, and the
touched and new nets are routed again by incremental global and detailed routing.

Tries
-----

The stage was run five times (``track_hold_eco_1`` to ``_5``) before sign-off:

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - Cause and fix
   * - ``track_hold_eco_1``
     - Stopped in ``repair_design``: ``[ERROR RSZ-3006] Failed to insert buffer before loads
       for net net1939``
     - A start net with new loads was free while its loads were ``dont_touch``. New loads now
       get their own buffer, and start nets are ``dont_touch``.
   * - ``track_hold_eco_2``
     - Routed clean, setup +0.155 ns, but the extracted SPEF read back with
       ``[WARNING STA-1652] ... pin track_hold_eco_10:14 not found``
     - New nets were named like their driving cells, so SPEF nodes read as pins. New nets
       now have names of their own. The read-back gates were placed at the centre of their
       nets, which put ``read_data[11]`` at the end of a 90 fF wire. They now sit at their
       registers.
   * - ``track_hold_eco_3``
     - Fill check failed: ``u_regs.read_data[0]$_DFF_P__1247 (sg13g2_tiehi) overlaps
       corr_entry[7]$_DFF_P_ (sg13g2_sdfrbpq_2)``
     - ``repair_design`` had resized 7 locked start cells in place. Start cells now stay as
       they were, and the stage checks it.
   * - ``track_hold_eco_4``
     - Equivalence failed on ``read_data[8..11]``; setup -0.094 ns on ``pilot_addr[0]`` to
       ``read_data[31]``
     - The read-back was gated by ``engine[2]`` (ACCESS), but the register file's word passes
       in every state but PILOT and CORR, which differ in the one-hot engine's unreachable
       states. The decode now uses ``pilot_req`` and ``engine[3]``. Its new gate was placed
       toward the far loads of those two nets and hung 0.12 pF on ``pilot_addr[0]``; the
       decode now sits at ``read_data[8]``.
   * - ``track_hold_eco_5``
     - Routed clean, setup +0.379 ns and hold +0.041 ns on the stage's own extraction, no
       slew, load or fanout over its limit
     - Adopted

Sign-off of the ECO'd top (``track_hold_signoff_1``)
----------------------------------------------------

``signoff run signoff/tdu_track_hold.toml --record`` on the layout of ``track_hold_eco_5``
gave ``SIGNOFF PASS tdu_track_hold: 31 passed; not applicable: rebuilt, faults, record``.
Equivalence against the patched synthesis, the RTL check against the patched RTL, the frozen
table and the ECO's goals all pass. The frozen figures are the change as built:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - ``cells_added``
     - at most 130
     - 102 (77 for the change, 4 buffers for new loads on start nets, 21 repair buffers)
   * - ``cells_removed``
     -
     - 8 (the buffers of ``set_load`` listed under ``except``)
   * - ``cells_resized``
     -
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 250
     - 223

Sign-off timing of the top, partitions by their views, before (release run ``make_signoff_3``)
and after (``track_hold_signoff_1``), worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - Slow, 1.0
     - Slow, 1.1
     - Typical, 1.0
     - Typical, 1.1
     - Fast, 1.0
     - Fast, 1.1
   * - Setup
     - func
     - 0.391
     - 0.373
     - 3.471
     - 3.442
     - 3.859
     - 3.859
   * - Hold
     - func
     - 0.193
     - 0.193
     - 0.108
     - 0.108
     - 0.039
     - 0.039
   * - Setup
     - shift
     - 24.992
     - 24.987
     - 26.028
     - 26.025
     - 26.606
     - 26.604
   * - Hold
     - shift
     - 0.193
     - 0.193
     - 0.108
     - 0.108
     - 0.039
     - 0.039

Flat timing of the whole block (own check ``flat_timing``, both levels extracted), before
(``make_signoff_3``) and after, on the ECO'd top with the sign-off run's parasitics, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - func
     - slow
     - 0.356
     - 0.356
     - 0.092
     - 0.092
   * - func
     - fast
     - 3.472
     - 3.473
     - 0.020
     - 0.020
   * - shift
     - slow
     - 24.947
     - 24.943
     - 0.092
     - 0.092
   * - shift
     - fast
     - 26.590
     - 26.588
     - 0.020
     - 0.020

The first round left no violation at sign-off, so no second round was run. The other own
checks of the ECO'd block pass as for release 1.0 (skew 0.356 ns slow and 0.171 ns fast,
insertion 3.000 ns, taps within 4.3 ps, hold cells 2.98% of the top's cell area, worst port
budget margin 0.206 ns at ``u_rx0/ring_out_data[23]``), and ``channels`` fails as before with
1,008 stretches over 30 um, one fewer than release 1.0 (the longest is the same 812.16 um).

The setup path that lost 18 ps runs from the address registers through the read multiplexer
to ``read_data``, which now passes the read-back gate. Power at the workload is 89.49 mW
against 89.49 mW, IR drop 0.10% as before, and the cell area grows by 1,061 um2 to
290,043 um2. The routed wire grows by 16,821 um (1.3%). A comparison of the two DEFs by net puts 17,429 um
of it on the 162 rerouted nets that changed and -608 um on 48 neighbours that the router
moved. Most of it is new reach: the read-back decode at ``read_data[8]`` lies about 1 mm from
the PILOT and CORR state registers (``pilot_req`` grows from 55 to 955 um and
``u_regs.engine[3]`` from 6 to 1,015 um), and the write data bits 8 to 11 grow by about
500 um each to reach the hold registers' D logic. The register unit is spread over the
spine's hub, so these wires cost no slack, but a decode placed by its inputs would have been
shorter. That was not tried.

Since commit d735461, ``change.tcl`` walks every buffer tree in one procedure,
``buffer_tree``. The stage rebuilt from it wrote a DEF and netlist equal byte for byte to those of
``make_signoff_4``, and so did the clean runs ``make_signoff_5`` and ``make_signoff_6``.
