Marmoset-TDU design review
==========================

The plan was reviewed against the specification before design work by working
concrete cases through it: area and pin counts against the floorplan, budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each row gives one failing case, its severity, the fix made in
the plan and the test or run that covers it. DR-1 to DR-9 come from that
review, and DR-10 and DR-11 from deriving the plan's sizes and budgets.
Testbench runs are selected with ``+test=NAME``. Scripts marked "not yet run"
belong to later work.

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
     - Either reset clears both halves, each released through its own
       ``reset_sync``. ``reg_ack`` stays low while the clk side is in reset,
       and a transfer in flight is dropped without an acknowledge.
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
     - Testbench run ``gaps``, and the four-state simulation after reset
       (not yet run)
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
     - Clock skew and hold-buffer scripts on the final layout (not yet run)
   * - DR-9
     - medium
     - With nothing in the vertical arm, a 180 um gap without cells lay
       between ``u_rx0`` and ``u_rx1`` against the 30 um limit, and the
       horizontal arm ran at about 76% density.
     - Every arm carries cells, and arm widths follow the spine's cell area
       at about 50% density.
     - Floorplan check script on the placed top (not yet run)
   * - DR-10
     - medium
     - At 50% the east arm (160 x 1,040 um) takes 83,200 um², and the 256x48
       leaves 12,350 um² of it. The 100 egress scan flops (6,900 um²) and the
       two 20x20 squarers of ``tdu_peak`` (at least 170 full adders each, at
       42 um²) need 21,200 um².
     - ``tdu_peak`` moves to the north arm and ``tdu_solve`` to the west arm.
       The east arm keeps the 256x48, ``tdu_collect`` and the egress (about
       52%, estimate).
     - Floorplan check script on the placed top (not yet run)
   * - DR-11
     - medium
     - With early port budgets of 0 ns, at the fast corner a spine register
       0.27 ns before the mean (0.15 offset, 0.06 taps, 0.06 OCV) changes an
       input at -0.10 ns, while the port register needs it held to +0.02 ns.
       The partition passes alone and fails flat by 0.12 ns.
     - Early budgets of -0.2 ns on inputs and -0.3 ns on outputs, so each
       partition carries the margin the same way at all four placements.
     - Flat hold at the fast corner and the hold-buffer script on the final
       layout (not yet run)

These were also worked through and found sound: the accumulator width, the
tag and bank size for ``LAGS`` up to 8, the register-map size, the
least-squares split and the sign of the applied delay, the fit's sign and
denominator for an interior peak, ring order and pin edges in all four
orientations, bank 1's pins in R90, the solve budget, pin counts on every
edge, the insertion, hold OCV across the hub, the IR split and the
hold-buffer share.
