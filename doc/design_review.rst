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
routing demand. The
fixes describe the design as built through placement. Testbench runs are
selected with ``+test=NAME`` in ``tb/tdu_tb.sv``, and the four-state
simulation runs with ``make fourstate``. Neither has a run record yet. Checks
marked "not yet run" need the clock tree or the routed layout.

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

These were also worked through without a failing case: the accumulator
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
