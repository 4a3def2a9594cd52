Marmoset-TDU design review
==========================

The plan was reviewed against the specification before design work by working
concrete cases through it: area and pin counts against the floorplan, budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each row gives one failing case, its severity, the fix made in
the plan and the test or run that covers it. DR-1 to DR-9 come from that
review, DR-10 and DR-11 from deriving the plan's sizes and budgets, DR-12
to DR-16 from a second reading of the plan against the requirements, and
DR-17 to DR-22 from a review of the top outline that was derived again from
routing demand, DR-23 to DR-27 from a review of the narrower outline of run
``tdu_channels_8`` before it was routed, and DR-28 to DR-31 from a review of
the same outline with the fixes of DR-23, DR-26 and DR-27, on its global route
(run ``tdu_channels_13``) and its routed layout (run ``tdu_channels_14``). See
``runs/tdu_channels.rst``. DR-32 to DR-36 come from a review of the release
1.1 change to ``CONTROL.hold``, its specification and its RTL patch
(``eco/track_hold/rtl.patch``), before the layout was changed. DR-37 to
DR-45 come from a review of the release 1.2 change, its specification, its
RTL patch (``eco/hold_sync/rtl.patch``) and the spare-cell plan. It was
written against the release 1.1 layout, before the stages of layouts A and B
were adopted, and the trial runs of those stages did not feed it. The fixes
of DR-37 to DR-45 describe the release 1.2 layouts as built. The other fixes describe the design as built through
placement. DR-46 to DR-54 come from a review of the release 1.3 change, its
RTL patch (``eco/rx_power/rtl.patch``), its plan and its tree settings
(``flow/tdu_rx_lp/cts.tcl``), written after a trial layout of a draft of the
patch and before the layout of the new partition was adopted. DR-55 comes
from the own checks of the assembled block after that, and the fixes of
DR-46 onward describe release 1.3 as built. DR-56 to DR-61 come from a
review of the release 1.4 change and its RTL patch
(``eco/reset_safe/rtl.patch``), written after the first layout of the new top
(run ``reset_safe_1``). DR-56 was found by the own check of that layout, and
the fixes of DR-56 onward describe release 1.4 as built. Testbench runs are selected with ``+test=NAME`` in
``tb/tdu_tb.sv``, and the four-state simulation runs with ``make fourstate``.
Neither has a run record yet. Checks marked "not yet run" need the clock tree
or the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 7 8 38 30 17

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Each half of the toggle handshake had its own reset. After an odd
       number of transfers, ``rst_n`` alone makes the reg side complete a
       read that never ran, or replays the last write. ``reg_rst_n`` alone
       makes the clk side perform an access that was never requested.
     - Either reset clears both halves of the handshake, as changed again
       by DR-12. ``reg_ack`` stays low while the clk side is in reset, and a
       transfer in flight is dropped without an acknowledge.
     - Testbench runs ``rst_core``, ``rst_reg`` and ``rst_min``
   * - DR-2
     - medium
     - Chip 0 leaves the prefetch register at edge 2, but word 1 could only
       be addressed at edge 2 and reached the broadcast register at edge 4,
       so every peak moved by one lag.
     - Words 0 and 1 are prefetched and the registered strobe addresses
       word 2, so chip n follows the strobe's pin register by n + 1 cycles.
     - Testbench run ``lags``
   * - DR-3
     - medium
     - The buffer word had no valid bit, so an invalid sample left with
       ``eq_valid`` high, and skipping it in the write index would put one
       stream a sample behind. After reset, reads returned unwritten words.
     - The write index advances every cycle and bit 24 stores ``rx_valid``.
       ``eq_valid`` stays low after reset until reads reach new words.
     - Testbench run ``gaps``, and the four-state simulation
       (``tests/fourstate/run.sh``) after reset
   * - DR-4
     - medium
     - With ``CONTROL.shift`` at 1 and a first measurement of 3.0 samples,
       the read index moved by 3 in one cycle with two of the samples in one
       single-read bank (999 samples per 1,000 cycles).
     - The offset moves by at most one sample per cycle. A step down reads
       one sample from each bank and a step up holds the tap line.
     - Testbench run ``steps``
   * - DR-5
     - medium
     - At offset 1,023 port B reads the word port A writes at the same edge,
       which the 2P macro does not resolve. A negative setting (base 2,
       c + a[r] = 2.5) wraps to 1,023.
     - ``tdu_solve`` clamps the setting to offsets 1 to 1,022.
     - Testbench run ``limits``
   * - DR-6
     - medium
     - With shift 3, x = 100 and s = 0, smoothing in 1/32 sample settles at
       93 because (100 - 93) >> 3 is 0, and at shift 5 it stops nearly a
       sample short.
     - The state carries 5 more fraction bits than the setting and is
       rounded only when the setting is formed.
     - Testbench run ``smooth``, against the reference model
   * - DR-7
     - medium
     - The phase-0 output is the second tap, so a sample at the pins in
       cycle n leaves at edge n + 12, not n + 11.
     - The plan counts 12 cycles against the limit of 13.
     - Testbench run ``workload``, figure ``sample_latency_cycles``
   * - DR-8
     - medium
     - An SRAM clock 0.3 ns early, 0.27 to 0.33 ns expected from a gated
       tree of this size and 0.06 ns between taps give 0.63 to 0.69 ns of
       skew against 0.6 ns.
     - SRAM clock pins are balanced with the registers, and their hold is met
       with delay cells. Skew is budgeted as 0.35 + 0.06 + 0.15 ns.
     - Skew and hold after clock tree synthesis (not yet run)
   * - DR-9
     - medium
     - With nothing in the vertical arm, a 180 um gap without cells lay
       between ``u_rx0`` and ``u_rx1`` against the 30 um limit, and the
       horizontal arm ran at about 76% density.
     - Every arm carries cells, and the arms (166.32 and 168.00 um) are
       sized for the spine's cells and SRAMs at 50% density. The placed
       spine runs at 50.7%.
     - Row gaps of the placed top (run ``tdu_place_2``). It still has 241
       stretches without cells longer than 30 um, the longest 591 um in the
       bottom row of the east arm, so the 30 um rule is not met yet.
   * - DR-10
     - medium
     - The east arm cannot hold ``tdu_peak`` beside the 256x48. By the
       synthesized areas (``tdu_peak`` alone is 110,096 um² after the scan
       swap), ``tdu_peak``, ``tdu_collect`` and the egress registers need
       about 223,000 um² there with the memory, against about 155,000 um² of
       room (run ``tdu_place_2``).
     - ``tdu_peak`` is left unfenced, with ``tdu_pilot`` and ``tdu_seq``, in
       the west arm, the hub, the north arm and the middle of the east arm.
       Fences hold the ingress at the west end, ``tdu_regs``, ``tdu_solve``
       and the delay registers of ``tdu_peak`` in the south arm,
       ``tdu_collect`` around the 256x48 at the hub end of the east arm and
       the egress at the east end.
     - Legalized placement of run ``tdu_place_2``. Run ``tdu_place_1``, with
       one fence of two boxes for ``tdu_peak``, failed legalization on 526
       cells.
   * - DR-11
     - medium
     - With early port budgets of 0 ns, at the fast corner a spine register
       0.27 ns before the mean (0.15 offset, 0.06 taps, 0.06 OCV) changes an
       input at -0.10 ns, while the port register needs it held to +0.02 ns.
       The partition passes alone and fails flat by 0.12 ns.
     - Early budgets of -0.2 ns on inputs and -0.3 ns on outputs, so each
       partition carries the margin the same way at all four placements.
       They are set in ``constraints/tdu_rx.func.sdc`` and
       ``constraints/tdu_rx.shift.sdc``.
     - Flat hold at the fast corner (not yet run)
   * - DR-12
     - high
     - Either reset alone cleared the other domain's half of the register
       handshake asynchronously. ``reg_rst_n`` could clear the held address
       and data while the ``clk`` engine, which it does not reset, copied
       them, so a wrong pilot word could be written. ``rst_n`` could clear
       ``reg_ack`` and ``reg_rdata`` between ``reg_clk`` edges.
     - Each half is cleared at once only by its own reset. ``rst_n`` reaches
       the register half through a capture flop and a ``sync_bit``, and
       ``reg_rst_n`` reaches the ``clk`` half by lowering the request level.
       The toggles became a request and an acknowledge level. The held
       request and the read data have no reset, and ``rst_n`` no longer
       clears ``reg_rdata``.
     - Testbench runs ``rst_reg`` (old-or-new check of every pilot word and
       control register) and ``rst_core``. Crossings at sign-off.
   * - DR-13
     - medium
     - A master that holds ``reg_req`` while ``rst_n`` alone is pulsed could
       wait for an acknowledge for ever, or see one write performed twice,
       because the plan gave no rule.
     - A request still high once the port is ready again is a new transfer,
       performed and acknowledged once. A write cut by the reset can so be
       performed twice. A dropped request must be low at a ``reg_clk`` edge.
       The rule and the cycles after each reset are in the interface's
       Resets section.
     - Testbench runs ``rst_core``, ``rst_reg`` and ``rst_min``
   * - DR-14
     - medium
     - The smoother was said to settle from above and below. With a
       truncating shift the state stops up to 31 LSB short of the
       measurement at a shift of 5, about two settings in all.
     - Each update is rounded away from zero, so any nonzero difference
       moves the state by at least one LSB. The design already did this.
     - Testbench run ``smooth`` (every smoothed value reaches the
       measurement exactly after 129 blocks, from below and from above)
   * - DR-15
     - medium
     - Offset and phase of a new setting could reach the taps in different
       cycles. The move from 5 + 31/32 to 6 + 0/32 would then show a delay
       of 5.0 for a few outputs.
     - The phase travels down the read pipeline with its read address and
       takes effect with the first stepped read. For a move of several
       samples it changes at the first step. The design already did this,
       and the interface now states the cycle at the pins.
     - Testbench run ``steps`` (every output across single and multiple
       sample moves, both ways)
   * - DR-16
     - medium
     - A pilot block could start with stale or empty copies of words 0 and
       1, after a reset or after new pilots were written while idle.
     - Every write to word 0 or 1 also writes its copy, and strobes in the
       first cycles after ``rst_n`` are ignored until both copies are loaded.
       The design already did this, and the interface gives the cycles.
     - Testbench run ``collide`` (strobes in the cycles around the end of
       the hold-off, words 0 and 1 rewritten while idle and just after a
       reset, correlations read back)
   * - DR-17
     - high
     - The arm width rests on 752 nets counted across the east arm of the
       evenly spread placement, which has since been replaced. Counted on the
       packed placement with the 256x48's Metal3 blockage taken off, the
       busiest cuts carry 328 and 423 nets, which asks for about 236 um.
     - A 63-row outline (238.14 um arms, die 2,294.46 um) was placed and
       routed globally with the same settings. It overflowed by 165 against
       23, and skew over every register rose to 0.614 ns against 0.6 ns, so
       the 321.30 um arms stay and the plan states where the count came from.
     - Runs ``tdu_global_route_5`` and ``tdu_global_route_6``
   * - DR-18
     - high
     - At this fill the channel rule fails. The spine holds about 250,000
       um² of cells and 98,977 um² of SRAM in 1,427,000 um², so packed at
       56% over 60% of the spine has no cells. The south arm alone keeps
       about 101,000 um² empty between ``u_rx2`` and ``u_rx3``.
     - None that routes: the 43-row outline that the cells could fill
       overflowed by 54,335 (run ``tdu_route_2``), and spreading the cells
       over the wide arms still left over 2,000 empty stretches while
       costing 0.9 ns of setup. The rule stays open.
     - Own check ``channels`` on the final top, listed in
       ``signoff/pending``
   * - DR-19
     - medium
     - The horizontal tracks of Metal3 and Metal5 were taken at the
       platform's 0.48 um pitch, which would give 361 um arms.
     - No change. The floorplan lays Metal1 to Metal5 tracks at 0.42 um in
       y and 0.48 um in x on the cells' grid (``make_tracks`` in the top's
       floorplan script), so 0.42 um is the pitch the routers use.
     - Tracks of the top's DEF
   * - DR-20
     - medium
     - The pins of ``u_rx0`` and ``u_rx1`` above the SRAMs are reached only
       through the 7.64 um between the memories and the partitions, or
       across the memories on Metal5 and TopMetal1.
     - No change. The routed top has no marker there (run ``tdu_route_4``,
       every marker at the south pins).
     - Routing check of the top's sign-off run
   * - DR-21
     - medium
     - The collector's strip covers the middle of the east arm, where leaf
       buffers of the H-tree would have to stand beside the clock pins.
     - The H-tree has no leaf buffers. One buffer at the hub drives the
       four branches, and the Metal5 run and the TopMetal1 legs need no
       rows. The plan now describes the tree as built.
     - Tap arrivals of runs ``tdu_cts_3`` and later (``tap_spread``)
   * - DR-22
     - low
     - Coordinates in the plan still came from the 2,218.86 um die (the
       clock pin of ``u_rx1``, the sample pins of the east partitions).
     - The plan now gives the coordinates of the 2,377.62 um die.
     - This document and the plan
   * - DR-23
     - high
     - The vertical arm is not sized for its wires. Only the horizontal
       arm's count (229 nets) enters the 37-row outline, and the vertical
       arm keeps the 322.56 um of the square die. On the placed top of run
       ``tdu_channels_9`` (``cut_count.tcl``) the cut at y = 1,628 um beside the
       256x48 is crossed by 470 nets (240 of them on the memory's pins and
       206 of ``tdu_peak``'s own), and every cut from y = 1,580 to 1,640 um
       by 439 to 452. The memory leaves Metal2 and Metal4 only the 199.94 um
       from x = 1,149.82 to 1,349.76 um, 416 tracks on each layer. With half
       the tracks free, as the outline's own sizing assumes, that holds 416
       nets, and 470 nets need 225.6 um. The five TopMetal1 stripes in that
       width also carry a Metal1 to TopMetal1 via stack at every rail, which
       takes about six tracks of each layer per stripe. Global routing
       reports no overflow, but 391 Metal4 guides cross that row (286 of
       them longer than a gcell on each side) against 416 tracks.
     - Fixed in the outline of runs ``tdu_channels_12`` to ``_14``, which is
       not adopted yet. Fence ``tdu_collect`` with the ``tdu_peak`` registers that read the
       256x48 in a strip along the memory's pin edge, so that its bus ends
       beside its pins, and count the north arm again. If a cut along the
       memory still carries more than 416 nets, widen the vertical arm to
       348.48 um (726 sites), which gives a die of 2,402.88 x 2,196.18 um
       and 5,277,157 um², within the area goal (see DR-25 for the goal's
       comment). ``floorplan.tcl`` should size the vertical arm from the
       north arm's count, in the same way as the horizontal arm.
     - ``cut_count.tcl`` on the placed top of run ``tdu_channels_12``: 268
       nets beside the 256x48 against 343 free tracks a layer, 289 at global
       route. Run ``tdu_channels_14`` routed it with no violation, and 98
       Metal2 and 185 Metal4 wires cross that cut.
   * - DR-24
     - medium
     - The channel rule still fails. After global routing (run
       ``tdu_channels_9``) 323 stretches exceed 30 um and the longest is
       1,000.32 um (y = 1,050.84 um, from x = 110.88 um), against 782 and
       1,114.08 um for the square outline at the same stage (run
       ``tdu_channels_1``). Once the sample registers' fences are cut to 110.88 um
       at each end, the horizontal arm has no cells between them and the
       hub, so 27 of its rows hold single stretches of over 900 um, which
       ``even_rows`` cannot fill (142 segments with too few cells).
     - No change to the outline, because no outline sized for routing can
       meet the rule with the spine's cells (DR-18). The ``channels`` row in
       ``signoff/pending`` should give the new figures, and the outline must
       not be counted as closing the rule.
     - Own check ``channels`` (``channels_global_route.txt``, then the final
       top)
   * - DR-25
     - medium
     - The integration notes and the plan describe the square outline of
       2,377.62 um. The new outline changes the east edge (x = 2,376.96 um),
       all 200 sample pin positions (now y = 1,035.30 to 1,160.04 um), the
       Metal1 rail ends on the west edge, the TopMetal2 strap positions, the
       leg lengths (67.43 um, not 158.15 um), and the plan's SRAM, fence and
       power tables. The die-area goal in ``signoff/tdu.limits.toml`` is
       commented as a square of 2,377.62 um a side that may shrink but never
       grow, and ``floorplan.tcl`` takes that side as a limit on width
       (``die_limit``). The checked figure itself passes (5,220,232 um²
       against 5,653,100 um²).
     - Open, with the outline. Before it is adopted, regenerate the integration notes'
       outline, pin, strap and clock figures from the new layout, and
       rewrite the plan's floorplan, arm derivation, power table and RTL
       freeze paragraph. Restate the goal's comment as an area limit. The
       run record must give the reason for changing an outline fixed at RTL
       freeze.
     - This document, the plan and the integration notes, and the die-area
       goal at sign-off
   * - DR-26
     - low
     - The register port's pin registers are no longer beside their pins.
       The pilot's fence fills the foot of the south arm (y = 0 to
       270.82 um), so the 86 registers of the ``reg_*`` ports stand at
       y = 272.16 to 430.92 um, while the integration notes say that every
       port is registered beside its pin. The 28 south pins from
       ``scan_in[0]`` to ``reg_wdata[8]`` (x = 1,110.24 to 1,149.12 um) lie
       under the 256x16, so their wires leave through the 30.24 um below
       it, where 103 ties and repair buffers also stand.
     - Fixed in the outline of runs ``tdu_channels_12`` to ``_14``, where the
       registers stand 32 to 126 um from their pins. Give ``tdu_regs`` a fence of its own at the foot of the arm, east of
       the 256x16 and beside its pins, and narrow the pilot's fence to the
       east, or state the distance in the integration notes. Timing does
       not require the move, since hold at the register inputs is
       +0.088 ns at the fast corner at global route.
     - Register-port timing at sign-off, and the integration notes
   * - DR-27
     - low
     - Upright, the memories' Metal2 signal pins (0.26 um squares on the
       east edge) follow their own pitch across the Metal3 tracks. No Metal3
       track passes through 101 of the 256x48's 266 pins or 42 of the
       256x16's 106 pins, so the router must reach them off the track. No
       1P memory has been routed in R90, since bank 1's trial used the 2P
       macro.
     - Fixed in the outline of runs ``tdu_channels_12`` to ``_14``, where
       no memory pin lacks an access point (``#macroNoAp`` 0). Run pin access on the top with the
       upright memories, and make sure that every memory pin has an access
       point before detailed routing. Bank 1 of the partition in R90 had
       access points on every pin (run ``tdu_rx_route_trial``).
     - Pin access and detailed routing of run ``tdu_channels_14``, with no
       router violation
   * - DR-28
     - medium
     - The strip for ``tdu_collect`` and the memory readers is full after
       hold repair. It holds 28,771 um² of rows and was sized for its
       16,158 um² of members at 56%, but at global route it carries
       22,896 um² (80%), with 271 of the 507 delay cells that the clock
       repair adds for the 0.8 ns memory hold margin, 2,642 um² of clock
       tree cells and 2,076 um² of single-load ties. After the first ECO
       the legalizer moved memory ties 38 to 49 um along the pin edge. The
       memory inputs keep 0.703 ns (256x48) and 0.595 ns (256x16) of hold
       slack on extracted wires, so most of the margin is surplus.
     - Open, with the outline. Cut the memory hold margin to about 0.3 ns,
       drive tied memory pins from shared ties, and size the strip for its
       ties, tree cells and hold cells as well as its members.
     - Strip density of at most 65% at global route and after each ECO, no
       strip cell moved more than 10 um by an ECO, and no hold miss at the
       memory inputs on extracted wires
   * - DR-29
     - low
     - The 256x48's clock chain stands about 270 um from its clock pin.
       ``cts.tcl`` places an entry's delay buffers beside the entry cell's
       origin, which for the upright memory is its lower-left corner, so
       the last buffer drives 284.7 um of wire up the pin edge and across
       the busiest cut to ``A_CLK`` at (1,149.56, 1,861.10) um. ``A_CLK``
       arrives at 2.875 ns (slow, extracted), inside the spine's range of
       2.716 to 2.903 ns.
     - Open, with the outline. Place a memory entry's chain at its
       ``A_CLK`` pin.
     - Every memory clock driver within 20 um of ``A_CLK`` after the clock
       stage
   * - DR-30
     - low
     - The longest clock leg, ``clk_hub``, is an ordinary routed net. The
       clock stage put the west and east spine roots at x = 60.00 and
       2,297.76 um, so ``clk_root`` drives 1,104 um west and 1,133 um east,
       and ``clk_east_root/A`` sees 0.251 ns of slew. Skew over every
       register is 0.351 ns after the ECO, so this is a risk to the 0.5 ns
       aim, not a miss.
     - Open, with the outline. Fix both roots beside the hub, so that the
       tree builder buffers the legs.
     - Both roots within 30 um of the hub after the clock stage
   * - DR-31
     - low
     - ``cut_count.tcl`` still assigns units by the old name patterns, so
       its class table counts the memory readers as ``tdu_peak``'s own
       wiring and the register port's nets as register wiring. The totals
       are right.
     - Open. Take the unit patterns from ``units.tcl``.
     - Class table with reader and port rows and unchanged totals
   * - DR-32
     - medium
     - A hold keeps a fade out of a stream's setting only while the hold
       lasts. The smoothed state follows the measurements during the hold,
       and the release sends the setting formed from that state. At shift 5
       with every path on lag 2 (c = 2048, a = 0, ``BASE_DELAY`` 0x4000),
       every stream stands at offset 510, phase 0. Stream 1 is held over 8
       blocks in which its four paths peak on lag 0 (c = 1536, a[1] =
       -1536). The first update after the release, on a clean block, sends
       stream 1 offset 510, phase 14, within 1/32 sample of where it would
       stand without the hold, and it needs 80 clean blocks to return to
       phase 0. The other streams stay at phase 0 throughout, because
       s_c + s_a[r] follows 8 R[r].
     - Fixed in the interface (Holding a stream's setting): a note says
       that the smoothed state follows the held stream, and that a hold
       over a fade is released together with ``CONTROL.restart``, written
       while ``STATUS.busy`` is 0 (see DR-33).
     - Run ``hold`` of the release 1.1 bench (``eco/track_hold/tb.patch``),
       whose case moves the hold to streams 0 and 3 across a
       ``CONTROL.restart``
   * - DR-33
     - low
     - One ``CONTROL`` write can act on two solves. The solve takes shift,
       update and restart with ``fit_done`` (cycle f), but the update reads
       the hold bits with ``set_load`` (cycle f + 17). In the case of DR-32,
       a write of 0x0000_00E9 (hold cleared, restart set) whose access falls
       in cycles f to f + 16 of the first clean block's solve releases
       stream 1 at this update, which smooths at shift 5 and sends offset
       510, phase 14. The restart waits for the next solve. The window is
       17 cycles of every solve.
     - Fixed in the interface (Holding a stream's setting), which gives the
       17 cycles and asks for a ``CONTROL`` write that must release a hold
       and restart the smoothing in one solve while ``STATUS.busy`` is 0.
       The four flops that would take the hold bits with ``update`` are not
       added, because the specified rule reads hold in the update's cycle
       and the change is kept to the register file.
     - Run ``hold``: hold bits flipped at 9 request cycles around the
       update, and ``CONTROL.update`` cleared at 9 request cycles around the
       point 17 cycles before it
   * - DR-34
     - low
     - A read-modify-write of ``CONTROL``, which firmware now performs at
       every fade, can request a second restart. Firmware writes
       0x0000_00D1 and reads 0x0000_00D1 back while the restart is pending.
       The next solve takes the restart, and the write of 0x0000_02D1 that
       sets ``hold[1]`` from that read sets restart again. The following
       solve loads s = x for all nine values, so every tracking stream loses
       its smoothing for one block and the held stream's state is loaded
       from a faded block.
     - Fixed in the interface: the ``CONTROL`` row says that a
       read-modify-write must write bit 7 as 0 unless it wants a new
       restart. The behaviour is that of release 1.0.
     - The interface only. No bench case writes ``CONTROL`` from its
       read-back, because the behaviour is that of release 1.0.
   * - DR-35
     - none
     - The requests that meet in the update's cycle were run in a directed
       simulation of the patched ``tdu_regs``, with ``set_load`` raised in
       the access cycle of each write. A write that sets ``hold[2]`` gives
       ``ip_load`` 1111 and stream 2 the solved setting, and ``CONTROL`` then
       reads 0x0000_0451. A write to ``INTERP[2]`` while it is held gives
       1111 with the written value on stream 2. A write to ``INTERP[1]``
       while it is not held is lost (1011). A write that clears the hold,
       with bits 31 to 16 set, gives 1011 with stream 2 unchanged and reads
       0x0000_0051. ``reg_rst_n`` alone keeps a hold (0x0000_0851) and
       ``rst_n`` alone clears it. Every outcome is the one the interface
       gives, and with every hold bit at 0 the update is that of release
       1.0.
     - None
     - Run ``hold``: writes of ``hold`` and of ``INTERP[2]`` at 9 request
       cycles around the update, read-back of all 16 patterns, and each
       reset with holds set
   * - DR-36
     - none
     - The four flops, on ``config_clk`` and on the reset net of
       ``pilot_set``, shift with the gate opened by ``scan_en`` and the
       reset pin passed straight through by ``test_mode``. In the routed top
       ``pilot_set[0]`` shifts straight into ``pilot_set[1]`` (leaves
       ``clknet_3_7`` and ``clknet_3_6`` of ``config_clk``), so the chain
       grows by four and stays on ``clk``. The scan test takes its lengths
       from the netlist, and the crossings check does not judge scan paths.
       The only load of the new flops across clocks is ``read_data``, which
       is already listed as a qualified crossing. Hold on the new links in
       shift is not known until the ECO is extracted.
     - None
     - ``make scan-shift-top`` with ``SCAN_TOP_NETLIST`` set to the ECO's
       netlist, and the crossings and shift-mode hold of
       ``signoff/tdu_track_hold.toml``
   * - DR-37
     - none
     - The same-cycle cases were run in a directed simulation of the
       patched ``tdu_solve`` and ``tdu_regs`` (Icarus, requests through the
       register port, ``clk`` at 8 ns, ``reg_clk`` at 32 ns, every path on
       lag 2). A ``CONTROL`` write that sets ``hold[2]`` and is performed in
       cycle f - 2 or f - 1 holds stream 2 at the update in f + 17
       (``ip_load`` 1011). Performed in any cycle from f to f + 18,
       including the update's own cycle, it leaves that update whole (1111)
       and holds stream 2 from the next solve. A write that clears the hold
       gives the mirror image. ``INTERP[2]`` written in f + 17 is lost to the
       update when the solve took ``hold[2]`` as 0, and stands (0x452C,
       ``ip_load`` 1111) when it took 1. A write in f + 18 always stands.
       The release 1.1 RTL in the same testbench changes outcome between
       f + 16 and f + 17 instead. Every outcome is the one the interface
       gives.
     - None
     - The directed simulation. Run ``hold`` must first be moved to the
       new timing (DR-43).
   * - DR-38
     - low
     - One ``CONTROL`` write releases a hold and restarts the smoothing in
       two different solves when a restart is already pending. With
       ``hold[1]`` set and a restart written earlier in the block
       (0x0000_02E9), a write of 0x0000_00E9 performed in cycle f lets the
       solve take the pending restart and still hold stream 1 (``ip_load``
       1101). The request is cleared in f + 1, which drops the new restart,
       and the next solve releases stream 1 without a restart (1111), so the
       release sends a setting smoothed from block f. Performed in f - 1,
       both act on this solve, and from f + 1 on both act on the next,
       because a written bit 7 outranks the clear. Without a pending
       restart, every cycle from f - 2 to f + 18 gives both in one solve.
       The interface says that in release 1.2 a ``CONTROL`` write acts on
       exactly one solve, whichever cycle it lands in, and that one write
       does both for the same solve at any time.
     - Fixed in the interface (Holding a stream's setting): the one-write,
       one-solve rule names this exception, and a release with a restart is
       made while ``STATUS.busy`` is 0 when ``CONTROL.restart`` still reads
       1. The RTL keeps the restart behaviour of release 1.0.
     - Directed simulation with a pending restart, writes in f - 1 to
       f + 2. The model performs writes of the first cycle before it clears
       the taken restart, so it gives the same outcome (read, not run).
   * - DR-39
     - none
     - With holds 0110 taken by a solve, ``reg_rst_n`` alone in f + 5
       leaves ``update_hold`` at 0110, the update in f + 17 loads streams 0
       and 3 (``ip_load`` 1001), and ``CONTROL`` reads 0x0000_0651 once the
       port is released. ``rst_n`` alone in f + 5 clears ``hold`` and
       ``update_hold`` and ends the solve without an update. ``CONTROL`` then
       reads 0x0000_0051, and the next solve loads all four streams. Both
       are as the interface gives them. Note that the clearing of
       ``update_hold`` cannot be seen at the pins, because after ``rst_n`` no
       update comes before the next ``fit_done`` loads the register again.
     - None
     - Directed simulation, and the reset cases of run ``hold``, whose
       expectations do not change in release 1.2
   * - DR-40
     - high
     - The plan lets a spare flop take the leaf net of the register that
       precedes it in the chain, but most registers of the top hang on
       gated leaves. Of the 1,830 scan flops of the release 1.1 top, 373 are
       on the 61 nets of ungated ``clk`` (``clknet_*_clk_spine_regs``) and
       363 on ``solve_clk``. The registers beside the strobe gates,
       ``pilot_set[0]`` and ``track_hold[0..3]``, are on ``config_clk``
       (``clknet_3_7`` and ``clknet_3_6``), whose gate opens for a write to
       ``CONTROL``, ``PILOT_LENGTH`` or ``BASE_DELAY``, for
       ``restart_taken`` (cycle f + 1) and in reset. A spare there is clocked
       in cycle f only when such a write is performed in that very cycle, so
       ``update_hold`` stays 0 and no hold ever acts. Scan shift still
       passes, because ``scan_en`` opens every gate. Also, 38 of the 56
       ungated leaf nets already carry 8 loads, the fanout limit.
     - Fixed in the plan (Spare cells) and in ``eco/hold_sync/metal.tcl``,
       which clocks each spare from a ``clknet_*_clk_spine_regs`` leaf with
       room under the fanout limit and no wire on Metal5. Layout B takes
       the leaves 16, 18 and 35 of that tree.
     - A check in layout B that the clock net of every new flop is an
       ungated ``clk`` leaf within the fanout limit, and the equivalence
       check of DR-44
   * - DR-41
     - low
     - The ``clk`` chains of the release 1.1 top hold 2,327, 2,331, 2,335
       and 2,332 flops. Four spares in chain 2 make the longest chain 2,339
       flops, and every pattern shifts four cycles longer. In chain 0 or 1
       the longest stays at 2,335. One of the two new links will usually
       cross to another leaf (as in DR-36, where ``pilot_set[0]`` and
       ``pilot_set[1]`` hang on different leaves). Each island holds two
       flops and two MUX2, so the fix uses two islands, and the spares'
       clock pins stand at the end of new branches of up to about 400 um.
       Their clock is therefore later than that of the leaf's own
       registers, which costs shift hold on the link into the first spare,
       and the branch's load delays every register on that leaf in both
       modes, while the flat hold of release 1.1 is +0.020 ns. With ``SCE``
       at 1 the flop takes ``SCD`` and ignores the MUX2 at ``D``, so the
       feedback from Q adds no shift path, and the loop runs through the
       flop. Under ``test_mode`` the synchronized reset follows the ``rst_n``
       pin, which the tester holds high, so the spares shift.
     - Partly fixed. ``RESET_B`` comes from the reset tree of
       ``u_solve.update``, which is the synchronized reset. The spares go
       ahead of the register nearest their island on their own leaf, which
       puts all four in chain 2 (2,335 to 2,339 flops, four more shift
       cycles per pattern). Chains 0 and 1 were not preferred.
     - ``make scan-shift`` on the netlist of layout B, and shift-mode and
       flat hold at the fast corner on its extracted wires
   * - DR-42
     - none
     - The change adds two kinds of path. From the ``fit_done`` register at
       (1,310.88, 1,058.40) um, and from ``track_hold``, through the MUX2 to
       a spare's ``D`` the budget is one cycle (8.333 ns), because
       ``fit_done`` is high in cycle f only and a write performed in f - 1
       must be taken. From ``update_hold`` through the eight strobe gates to
       ``ip_load`` and the enables of ``ip_offset`` and ``ip_phase`` the
       budget is 17 cycles, from the edge that ends f to the edge that ends
       f + 17. The solve's 16 steps and the ``set_load`` register set it,
       and no ``fit_done`` can load the bits again sooner, because a new
       block never starts before the previous solve and update end. On the
       extracted release 1.1 top the same start and end points have
       +4.14 ns (``fit_done`` to ``u_solve.base[12]``) and +4.32 ns
       (``track_hold`` to ``ip_phase[12]``) of setup at the slow corner, and
       +0.34 ns of hold from ``fit_done`` at the fast corner. ``fit_done``
       drives a single buffer, so four select pins keep it within the
       fanout limit.
     - None. Both paths are timed as single-cycle paths and need no
       exception in the SDC.
     - Setup and hold of layout B at sign-off. The slacks above come from
       OpenSTA on ``build/track_hold/final.odb`` with its SPEF.
   * - DR-43
     - medium
     - The release 1.1 run ``hold`` cannot pass on the release 1.2 RTL. It
       flips hold bits with requests at 9 cycles around the update
       (``HOLD_SWEEP`` 4 on each side) and expects the first write that
       misses the update to lie 17 cycles (``HOLD_AFTER_FIRST``) after the
       first one that misses a cleared ``CONTROL.update``. In release 1.2
       every write of that sweep is performed after cycle f, so every set
       leaves its stream updated and every clear leaves it held.
       ``sweep_edge`` then stops with "every write of the sweep has the
       same outcome", and the distance of the two edges becomes 0. The
       ``INTERP`` sweeps and the reset cases keep their expectations. This
       was read from ``eco/track_hold/tb.patch``. The release 1.1 testbench
       was not run on the 1.2 RTL, because its Verilator build did not
       finish within the review.
     - Fixed in ``eco/hold_sync/tb.patch``: the sweeps of run ``hold``
       expect the release 1.2 outcome, and the run also releases a hold with
       a restart by a write in every cycle from f - 3 to f + 20 and resets
       each domain with holds set and a solve in flight.
     - Run ``hold`` of the release 1.2 testbench, and the faults of DR-44
   * - DR-44
     - medium
     - Three of the six planted faults of release 1.1 (``hold_ignored``,
       ``hold_streams_swapped`` and ``hold_write_early``) edit the line
       ``solve_load = {4{set_load}} & ~track_hold``, which the 1.2 patch
       replaces. Their patches fail on the 1.2 ``tdu_regs.sv``, and
       ``tests/cases/track_hold_faults.sh`` would stop with "changes
       nothing". The other three still apply. The new register has no
       faults of its own: taken every cycle (the 1.1 timing), taken with
       ``set_load``, taken one cycle late, bits swapped, and the mask left
       on ``track_hold``. The fault taken one cycle late differs only for a
       write performed in cycle f, so the sweep must hit f - 1, f and f + 1
       exactly. A fault that drops the reset of ``update_hold`` cannot be
       caught (DR-39) and is left out as equivalent. In layout B a spare
       whose ``RESET_B`` stays on its tie, or whose MUX2 inputs are swapped,
       has another next-state function, and one whose ``SCE`` stays tied
       breaks its chain. An equivalence check that matches registers by name
       does not find ``update_hold`` among the spares, however, and a
       comparison of next-state functions alone does not see a spare on a
       gated leaf (DR-40).
     - Fixed: six faults of the taken bits are planted in
       ``signoff/tdu_hold_sync.toml``, written by
       ``tests/cases/hold_sync_faults.sh``. A fault that drops the reset of
       ``update_hold`` is left out, because no output shows it. The
       equivalence check of layout B matches the spares to
       ``u_solve.update_hold[0..3]``, with their clocks and resets.
     - ``make check-faults-hold-sync``, and the equivalence check of
       layout B
   * - DR-45
     - low
     - The plan moves "the inputs of the gates that form the masked update
       strobes", but each ``track_hold[r]`` net of the release 1.1 top
       drives five loads: a ``sg13g2_nor2b_1`` that forms the true strobe
       (pin A, ``track_hold_eco_58`` to ``_61``), a ``sg13g2_nand2b_1``
       that forms the inverted strobe (pin A_N, ``track_hold_eco_62`` to
       ``_65``), the flop's own enable inverter, the read-back
       ``sg13g2_a21o_1`` through a ``sg13g2_buf_8``, and the next ``SCD``.
       If only the true strobes move, a write between f and f + 17 leaves
       the inverted strobe, which reaches five other gates of the update
       (``_20541_``, ``_20545_``, ``_20548_``, ``_21710_`` and ``_25332_``),
       masking with the written bits while the true strobe masks with the
       taken ones, and the two halves of one stream's update disagree. If
       the read-back moves, ``CONTROL`` no longer reads the written bits at
       once.
     - Fixed in ``eco/hold_sync/metal.tcl``, which moves exactly the pins
       of the loads of ``track_hold[r]`` whose other input lies on the
       ``set_load`` tree, and finds these eight.
     - The equivalence check of layout B against the 1.2 synthesis, and the
       ``CONTROL`` read-back of run ``hold``
   * - DR-46
     - none
     - Reset through the new gates. The pin reset clears ``reset_sync`` at
       once, so ``sync_rst_n`` falls asynchronously, and the flops behind the
       ten gates with ``!rst_n ||`` are cleared through their own ``RESET_B``
       whether the gate is open or closed. A fall while ``CLK`` is high is
       held off by the latch until ``CLK`` falls, and a fall while ``CLK`` is
       low opens the latch while ``GCLK`` is low, so neither makes a pulse. A
       fall right at a rising edge can leave the latch metastable and clip a
       pulse, but every flop behind it is then in reset. The release comes
       from ``stage2`` after edge 2, so the enable reaches the gates as a
       register path timed like any other. The latch took the enable as 1
       before edge 2, so the gated flops see edge 2 as the ungated ones do,
       and recovery and removal at the gated flops are timed through the
       gates. From edge 3 on a gate opens only where the next value differs
       from the reset value. Under ``test_mode`` the term follows the pin,
       which the tester holds high. The two gates without the term clock
       flops that have no reset (DR-47).
     - No change needed for silicon. The term matters only in simulation,
       where a reset that is low from time 0 has no falling edge and is
       applied to the gated flops at a clock edge.
     - Recovery and removal at the gated flops in the partition's sign-off,
       and testbench runs ``rst_core`` and ``rst_min``
   * - DR-47
     - medium
     - ``u_setting_in_gate`` and ``u_coeff_gate`` have no ``!rst_n ||``
       term, and ``offset_in``, ``phase_in`` and ``coeff`` (51 flops) have no
       reset. In a four-state simulation of the netlist with the kit's
       models, these flops start at X, so each enable compares a known value
       with X and is X. The gate's latch then holds X, the gated clock goes
       from 0 to X and back, and the kit's flop primitive (``ihp_dff_r``)
       keeps X on such an edge unless D already equals Q. The flops stay X
       for ever, so ``eq_i`` and ``eq_q`` stay X, and from the first
       ``ip_load`` on, ``offset_target``, the read addresses and ``eq_valid``
       become X too. In RTL simulation the same edge from 0 to X counts as a
       rising edge and loads the flop, so the four-state run of the RTL
       cannot show it. A short Icarus simulation of one gate with an enable
       of this form and two ``sg13g2_sdfrbpq_1`` gave ``xx`` after six
       edges and after a change of the input, while RTL flops on the same
       gate took the input. With ``!rst_n ||`` in the enable the same flops
       took the input. Silicon is not affected, because a random start value
       either differs from the input and is loaded, or equals it.
     - Fixed. Both enables now start with ``!rst_n ||``, so every new gate
       opens in reset and the two groups load the pin setting and the
       coefficients there. The four-state run of the patched RTL checks
       every gate enable of the four partitions from the fourth clock edge
       on (``tests/fourstate/gate_enables.sv``), and rejects a copy whose
       coefficient gate takes an unknown term. It cannot show the case of
       this row itself, because in RTL the edge from 0 to X loads the
       registers. A four-state simulation of the netlist was not run.
     - ``make fourstate-rx-power`` and ``make equiv-rx-power``
   * - DR-48
     - none
     - ``scan_en`` at the mode changes. In shift (``test_mode`` 1,
       ``scan_en`` 1) ``SCE`` holds every new gate open. The latch follows
       ``GATE | SCE`` only while ``CLK`` is low, and ``GCLK`` is the AND of
       ``CLK`` and the latch, so a fall or a rise of ``scan_en`` at any time
       in the cycle makes no glitch, and one during the high phase acts from
       the falling edge. In capture (``test_mode`` 1, ``scan_en`` 0) a gate
       left open by a late fall makes its flops load their next value, which
       equals the held value whenever the enable is 0, so the captured state
       is the functional next state, as in release 1.2. A rise too close to
       the first shift edge could leave a gate closed for that edge and its
       flops one shift behind the rest of the chain. The gate's clock leads
       the flops' clock by the gated subtree, so the gate needs ``scan_en``
       earlier than the flops' own ``SCE`` pins do. ``scan_en`` is a
       constant in both sign-off modes and is timed only in the flow's
       stages, as an input at 30% of the 8.333 ns period.
     - No change needed for the 25 MHz tester of the test plan, which
       changes ``scan_en`` a tester cycle (40 ns) ahead of an edge. An
       at-speed capture would need a capture mode with ``scan_en`` timed at
       the gates.
     - ``make scan-shift-rx-lp`` (a flush through every gated flop), and the
       flow's timing of ``scan_en``
   * - DR-49
     - medium
     - The interface says that every port of ``tdu_rx`` is registered next
       to its pin, and the port budgets in
       ``constraints/tdu_rx.func.sdc`` rest on it. With the change, 61 input
       pins also feed the enable compare of a gate. ``ring_in_data`` (40
       bits) feeds ``u_in_data_gate``, ``pl_valid`` and ``pl_chip`` feed
       ``u_line_gate``, ``pl_start`` feeds the four ``u_start_gate`` and
       ``ip_offset`` and ``ip_phase`` feed ``u_setting_in_gate``. The compare
       of ``ring_in_data`` gathers 40 pins along an edge into one ``GATE``
       pin, whose check is made against the gate's clock, which leads the
       registers' mean arrival by the gated subtree. After the input budget
       such a path has 8.333 - 2.5 - 0.25 ns less that lead and the gate's
       setup, and the plan says only that there are several nanoseconds to
       spare. On the trial layout in ``build/tdu_rx_lp`` the sign-off setup
       at this gate was +1.69 ns at the slow corner from
       ``ring_in_data[14]``, the smallest of all gates, so the budget still
       holds. Hold is easier at the gate than at the registers, because its
       earlier clock adds to the early budget of -0.2 ns (+0.36 ns at the
       fast corner there). No SDC command is needed for these checks, since
       the Liberty cell has ``setup_rising`` and ``hold_rising`` arcs from
       ``GATE`` and ``SCE`` to ``CLK``, which OpenSTA times as ordinary
       checks.
     - Fixed in the plan, which lists the inputs and their gates and gives
       the worst setup (+1.588 ns, slow) and hold (+0.320 ns, fast) at a
       ``GATE`` pin fed by an input, from run ``lp_3``. The gate on
       ``ring_in_data`` was dropped after run ``lp_2`` (DR-55), which leaves
       21 inputs. The interface is not
       changed, because every port is still registered next to its pin, and
       the compare is a second load timed within the same input budget.
     - Setup and hold at the ``GATE`` pins in the partition's sign-off, and
       the top's ``port_budgets`` check, which reads each input at its port
       diode with every check behind it
   * - DR-50
     - none
     - The ring and the pilot broadcast while gated. ``in_data`` and
       ``ring_out_data`` are clocked only when they change, so two equal
       forwarded words, such as two zero accumulators of an absent
       transmitter, leave the gate closed while the register already holds
       the word. ``in_valid``, ``in_last``, ``ring_out_valid`` and
       ``ring_out_last`` stay on the free clock, so the flags are forwarded
       and cleared as before. A drain after a long idle opens
       ``u_drain_gate`` in the cycle in which ``in_last`` is in its pin
       register, because ``reading`` then differs from ``own_valid``, and
       ``u_read_gate`` loads word 0 at the same edge as before. Chip 0 of
       the earliest block after reset (S = 4) reaches the partition pins in
       cycle 6, and ``pl_valid`` opens ``u_line_gate`` for the edge that
       ends that cycle. The accumulators' gates now take ``valid_line`` from
       a gated register, still a register path.
     - No change needed, because every enable is the exact next-state
       compare of its group, which the equivalence proof shows for every
       flop with ``scan_en`` at 0.
     - ``make equiv-rx-power``, and testbench runs ``workload``, ``lags``
       and ``collide``
   * - DR-51
     - none
     - With the top frozen, the new tree's mean latency, 0.11 ns lower at
       the slow corner and 0.06 ns lower at the fast corner after routing,
       moves every partition register earlier against the top's registers
       at all four placements. Inputs from the top (``rx_*``, ``pl_*``,
       ``ip_*``, and ``ring_in_last`` and ``scan_in`` of ``u_rx0``) arrive
       0.11 ns later against the new mean at the slow corner, and outputs
       into the top (``eq_*``, and ``ring_out_*`` and ``scan_out`` of
       ``u_rx1``) must hold 0.06 ns longer at the fast corner. The ring and
       scan hops between partitions move at both ends and do not change. On
       release 1.2's layout B the ``port_budgets`` check
       (``build/hold_sync/checks``) leaves at least 0.495 ns of late margin
       on inputs from the top at the slow corner (``scan_in[2]`` of
       ``u_rx0``, 0.957 ns on the sample pins) and at least 0.263 ns of
       early margin on outputs into the top at the fast corner (``eq_valid``
       of ``u_rx1``), in both modes.
     - No change needed for the latency. After the move the margins are
       about 0.39 ns late and 0.20 ns early, so the budgets of 2.5 ns and
       -0.3 ns still hold at all four placements without a delay ahead of the
       tree's root. The row missed that the ring hops' far end moved too
       (DR-55). In run ``lp_3`` the worst late margin is 0.143 ns
       (``ring_in_data`` of ``u_rx2``, slow, 0.652 ns in release 1.2) and the
       worst early margin 0.202 ns (``eq_*`` of ``u_rx1``, fast).
     - The ``port_budgets`` and ``flat_timing`` checks of the release 1.3
       block (``make own-checks-lp``), both modes at both corners
   * - DR-52
     - low
     - The plan gives the new tree a spread of 0.306 against 0.340 ns and a
       mean latency 0.09 ns lower at the slow corner, from trial
       ``lp_tree_e`` on release 1.0's placement without the new gates. On
       the new placement with 29 gates, the trial layout in
       ``build/tdu_rx_lp`` reports a spread of 0.412 ns at the slow corner
       and 0.175 ns at the fast corner after the tree stage, against 0.340
       and 0.138 ns for release 1.0, and 0.413 and 0.170 ns after the ECO,
       against 0.332 and 0.138 ns, with the mean 0.111 and 0.059 ns lower.
       The tree stage takes the gates' clock pins as macro sinks (33 with
       the SRAM clock pins), and without dummy loads the gated subtrees are
       balanced less closely. A wider spread puts some registers further
       from the mean arrival that the port budgets count from, and adds hold
       repair.
     - Fixed in the plan, which gives the tree's latency and spread in the
       adopted layout. The trial's wide spread did not return: run ``lp_3``
       has 0.339 and 0.139 ns, within 7 ps of release 1.0's at both corners,
       so the tree settings were kept.
     - Skew and hold in the partition's sign-off, ``hold_share`` and the
       block's ``clock_insertion`` check
   * - DR-53
     - low
     - Synthesis keeps the flops' names but not the type suffix that Yosys
       adds. All 1,891 flops of ``build/tdu_rx_lp/synth.v`` have a base name
       of release 1.0 (``build/tdu_rx/synth.v``), but 26 change their suffix,
       because their enable moved into the next-state logic or the gate.
       ``offset_used[0..9]``, ``phase_used[0..4]``, ``u_ring.busy``,
       ``lag_select[0..3]`` and ``tx_index[0..1]`` change from
       ``$_DFFE_PN0P_`` or ``$_DFFE_PN1P_`` to ``$_DFF_PN0_`` or
       ``$_DFF_PN1_``, and ``coeff[0][6]``, ``coeff[0][7]``, ``coeff[1][10]``
       and ``coeff[2][9]`` change from ``$_SDFF_PP0_`` or ``$_SDFF_PP1_`` to
       ``$_DFF_P_``. The proofs match registers by their RTL names and pass,
       but a script or table that names these instances in full, as the
       top's ECO scripts name theirs, would not find them.
     - Not changed. Every comparison of the two releases matches registers
       by their RTL names: the equivalence proof reads the RTL, sign-off's
       ``equiv`` compares each release with its own synthesis, and
       ``eco/track_hold/registers.py`` strips the suffix. No script of the
       project names a partition flop in full, and the top sees only the
       partition's ports.
     - A comparison of the flop instance names of the two synthesized
       netlists, as made for this row
   * - DR-54
     - low
     - No test shows a new gate's enable at work outside the functional
       benches. The scan flush opens every gate through ``SCE``, so it finds
       ``SCE`` stuck at 0 but not a wrong ``GATE``. ``GATE`` stuck at 1,
       ``SCE`` stuck at 1 and every fault of a compare that only adds
       openings can't be detected by any pattern, because a flop that loads
       its own value shows nothing. The test plan still names only the
       earlier gates and says nothing of these faults, which lower the
       stuck-at coverage that full scan can reach.
     - Partly fixed. The test plan names the new gates and lists these
       faults as untestable by design. The capture step that would find
       ``GATE`` stuck at 0 was not added to the scan shift simulation.
     - ``make scan-shift-rx-lp`` (shift only)
   * - DR-55
     - high
     - Found after the review by the ``port_budgets`` check of the assembled
       release 1.3 block on run ``lp_2``, not by the review. DR-51 took the
       ring's hops between partitions as moving at both ends, but the gate on
       ``in_data`` (DR-49) also moved their far end. The path from the
       ``ring_out_data`` register of ``u_rx0``, ``u_rx2`` and ``u_rx3`` now
       ended at ``u_in_data_gate`` of the next partition, behind a 40-bit
       compare and against the gate's earlier clock, instead of at the
       register beside its pins. The output budget of 2.5 ns was exceeded by
       1.034, 0.962 and 0.979 ns at the slow corner, at 40 pins each.
     - Fixed. The ``in_data`` group is clocked on ``clk`` as released, and
       its gate is removed, because no exact enable exists without the
       compare of the pins. This gives up about 0.21 mW. The gates that
       compare the top's pins (pilot and setting inputs) stay, because the
       top's registers drive those pins and the budget counts only the path
       outside the partition.
     - The ``port_budgets`` check of the release 1.3 block (``make
       own-checks-lp``)
   * - DR-56
     - high
     - Found on run ``reset_safe_1`` by timing the clear arcs, which static
       timing leaves out. The clocked reset is launched at a ``clk`` edge,
       but it reaches about 1,800 registers through a buffered net, and the
       paths from their outputs to the memories carry the hold delays of the
       memory inputs. With the clear arcs counted, the fall of
       ``ring_valid_q`` reached the correlation memory's ``A_MEN`` 2.767 ns
       after the next edge's setup time, and the pilot memory's 1.877 ns
       after it, so a pin could still move inside the setup window.
     - Fixed. ``A_MEN`` and ``A_WEN`` of both memories are gated with the
       clocked reset, whose path from the synchronizer is timed like any
       other, so both memories are idle from the edge that asserts the
       reset.
     - Own check ``memory_gate``, ``make formal-macro-pins``
   * - DR-57
     - medium
     - The control units take ``rst_n`` at ``clk`` edges. With ``clk``
       stopped for the whole of a pulse they are not reset, while the
       partitions and the sample path are, and the register half then opens
       on a ``clk`` half that kept its state.
     - Documented. The integration guide (*Clocks*, *Resets*) and the
       interface (*Resets*) require ``clk`` to run while ``rst_n`` is
       asserted, and the minimum length of 2 ``clk`` cycles assumes it.
     - Not testable at the pins, since the rule forbids the case
   * - DR-58
     - low
     - Each partition clears its ring register as soon as ``rst_n`` falls,
       and ``ring_valid_q`` samples it at ``clk`` edges. If ``rst_n`` falls
       within that register's setup window during a drain, it can go
       metastable one edge before the clocked reset gates the memory, and it
       drives ``A_MEN``, ``A_WEN`` and the address select of the correlation
       memory. A late resolution could then write an entry of the bank that
       holds the previous block's results.
     - Not fixed. A second register on the ring input would move every drain
       by one cycle, and the partition is not changed. The window is a
       fraction of a nanosecond once per reset during a drain, and the path
       from ``ring_valid_q`` to the pins leaves the slack that the layout
       gives for resolution. Listed as a weakness of the release.
     - Not covered. Neither simulation nor the proof models metastability
   * - DR-59
     - low
     - ``rejoin`` is cleared by the pin, so ``take`` can change within the
       setup time of ``req_level`` and the hold gate's latch at the edge
       where ``rst_n`` falls, and a request can be half taken.
     - No change. The ``clk`` half is reset within two ``clk`` edges and
       then starts no access until it has seen the request level low, and
       the register half clears the level at the third ``reg_clk`` edge, so
       a half-taken request is never performed after the reset.
     - Bench runs ``rst_core`` and ``rst_min``, whose reset sweeps pulse
       ``rst_n`` across each cycle of a transfer
   * - DR-60
     - low
     - The ``reg_clk`` chain no longer ends on the register port's
       synchronized reset, so the crossing entry for the chain's end must
       follow the register that the layout puts last (a bit of
       ``hold_addr``), and no chain may end on one of the two new first
       stages.
     - Fixed in ``signoff/tdu_reset_safe.toml``. The stitcher keeps each
       first stage with its second (``flow/tdu/scan.tcl``).
     - Sign-off ``crossings``
   * - DR-61
     - low
     - After ``reg_rst_n`` drops a ``PILOT`` or ``CORR`` access, the ``clk``
       half is free at once, but the next access starts only when the
       engine has finished the dropped one, so the acknowledge can come
       later than the bound that the interface gives for a transfer.
     - Documented. The interface gives the bound with this exception.
     - Not measured by the bench

For the outline of run ``tdu_channels_8``, reviewed before detailed routing,
these were also worked through without a failing case. At the hub ends
of the horizontal arm (x = 974 and 1,352 um) 227 nets cross, against 333
Metal3 and 333 Metal5 tracks. The grid's via stacks take about 3 of every 9
tracks on both layers, which leaves about 444, and global routing puts only 89
Metal3 and 140 Metal5 guides across. The south arm carries 412 nets at y = 832
um against 672 tracks on each of Metal2 and Metal4, and 145 to 218 nets beside
the 256x16 against 416. The 100 sample pins at each end fill 124.74 um, 7.14
and 7.98 um inside the arm, and the 94 south pins lie within the vertical arm.
No memory covers a partition pin row. The 53 pins on each partition's
vertical-arm edge end 67.20 um below the 256x48 (north) and 427.64 um above
the 256x16 (south), and the 115 pins on each horizontal-arm edge face an arm
that holds no memory. The clock legs stand in the horizontal arm at x = 628.32
and 1,748.64 um, 67.43 um long and far from both memories, the trunk at x =
1,188.48 um is about 38 um from the nearest memory stripe, the spine's stripes
keep 12.04 um from every clock line, and the Metal5 run passed the script's
0.6 um check. With placement parasitics at the fast corner, the worst hold
through the partition pins is +0.88 ns at the ring inputs, +0.60 ns at the
sample inputs, +0.35 ns from the sample outputs to the egress registers, +0.73
ns at the pilot inputs, +0.84 ns at the settings and +0.90 ns at the scan
inputs (the same in shift mode with the partitions' functional views). Each of
these is within 0.09 ns of the square outline (run ``tdu_channels_1``). Hold at
global route is +0.042 ns at the fast corner, on a path inside the spine. The
spine's registers arrive at 2.412 to 2.696 ns and the partitions' at 2.423 to
2.762 ns, which gives the 0.349 ns skew estimate. Every one of the 152 supply
pin shapes of the 256x48 and the 56 of the 256x16 has a Via4 stack to a memory
TopMetal1 stripe. The stripes reach the TopMetal2 straps through 95 and 40
TopVia2 arrays, and the supply check finds both nets connected. One VSS stripe
ends 0.55 um inside a strap at (1,092.9, 1,565.0) um without a via (PDN-0110),
which leaves only a short unused overlap. Detailed routing, pin access, IR
analysis and extraction were not run on this outline.

For the earlier plan, these were also worked through without a failing case: the accumulator
width, the tag and bank size for ``LAGS`` up to 8, the register-map size, the
least-squares split and the sign of the applied delay, the fit's sign and
denominator for an interior peak, ring order and pin edges in all four
orientations, bank 1's pins in R90 (since tried in run
``tdu_rx_route_trial``), the solve budget, pin counts on every edge, the
insertion, hold OCV across the hub, the IR split and the hold-buffer share.
The second reading also raised clock insertion against the port budgets. It
assumed budgets that count from the ``clk`` pin, but every port budget counts
from the mean clock arrival at the block's registers, so insertion does not
come out of them and the inputs need hold delay only for a register's own
offset from that mean. Insertion keeps its own limit of 5.1 ns.
