Marmoset-TDU interface
======================

Marmoset-TDU takes the four receive streams of the modem's digital front end,
delays each of them by a programmable whole and fractional number of samples,
and hands them to the MIMO equalizer. Pilot blocks, announced by
``pilot_strobe``, are correlated against the pilot sequences of the four
transmitters, and after each block the unit measures the 16 path delays,
solves them into a common, a per-receiver and a per-transmitter part, and
moves the four interpolators so that the streams leave aligned.

This document gives what you see at the ports of the top level ``tdu`` and of
the partition ``tdu_rx``, and every register. Times are given in cycles of
``clk`` (120 MHz) unless ``reg_clk`` is named. Cycle ``n`` is the clock period
that ends at rising edge ``n + 1``; a value "at the pins in cycle n" is
sampled by the edge that ends the cycle.

Sizes
-----

``LAGS``, the number of lags per transmitter, is a package constant in
``tdu_pkg`` and is the same at both levels. Every figure below that depends on
it names it.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - ``LAGS``
     - 4 (accepted range 4 to 8)
   * - Streams, transmitters
     - 4, 4
   * - Sample
     - 12-bit two's complement I and Q
   * - Correlation accumulator
     - 20-bit two's complement I and Q
   * - Buffer
     - 1,024 samples per stream
   * - Interpolator
     - 4 taps, 32 phases, 12-bit coefficients

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 30 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Reset of the register port, active low
   * - ``rx_valid``
     - in
     - 4
     - clk
     - Sample valid, bit k for stream k
   * - ``rx_i``, ``rx_q``
     - in
     - 48, 48
     - clk
     - Samples, stream k in bits [12k+11:12k]
   * - ``eq_valid``
     - out
     - 4
     - clk
     - Output valid, bit k for stream k
   * - ``eq_i``, ``eq_q``
     - out
     - 48, 48
     - clk
     - Interpolated samples, stream k in bits [12k+11:12k]
   * - ``pilot_strobe``
     - in
     - 1
     - clk
     - Start of a pilot block, taken on its rising edge
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Register request
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 10
     - reg_clk
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - Register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 under test: reset synchronizers are bypassed
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 while scan chains shift; also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - shift
     - Scan chains 0 to 3 on ``clk`` (through the partitions), chain 4 on
       ``reg_clk``

Sample path
-----------

A sample at the ``rx_*`` pins of stream k in cycle m is written into that
stream's buffer. Every cycle writes one word, whether ``rx_valid`` is high or
not, so that the four streams keep their relative timing. With the
interpolator of stream k at offset ``D`` and phase 0, the sample appears at the
``eq_*`` pins of stream k in cycle ``m + D + 12``. The same count holds for
every stream. The fixed part of 12 cycles is the figure
``sample_latency_cycles``.

At phase ``p`` (0 to 31) the output is the sample stream interpolated at a
delay of ``D + p/32`` samples. Let ``x[j]`` be the sample at the pins in cycle
``j``. The output in cycle ``n`` is

.. code-block:: text

   y[n] = sat12((h[p][0] x[j+1] + h[p][1] x[j] + h[p][2] x[j-1] + h[p][3] x[j-2] + 512) >> 10)

with ``j = n - D - 12``, computed separately for I and Q. ``>>`` is an
arithmetic shift, so the rounding is half up, and ``sat12`` saturates to -2048
and 2047. At phase 0 the coefficients are 0, 1024, 0, 0 and the output is
``x[j]`` exactly.

The coefficients are the cubic Lagrange weights for the points ``+1, 0, -1,
-2`` evaluated at ``-p/32``, scaled by 1,024 and rounded to the nearest
integer, halves away from zero:

.. code-block:: text

   u = -p/32
   h[p][0] = round(1024 * u (u + 1) (u + 2) / 6)
   h[p][1] = round(-1024 * (u - 1) (u + 1) (u + 2) / 2)
   h[p][2] = round(1024 * (u - 1) u (u + 2) / 2)
   h[p][3] = round(-1024 * (u - 1) u (u + 1) / 6)

``model/coefficients.py`` prints the table, and ``rtl/rx_coeff.sv`` is
generated from it.

``eq_valid`` of stream k is the stored ``rx_valid`` of the taps in use: of
``x[j]`` alone at phase 0, and of all four taps at any other phase. It stays
low after a reset until the buffer reads words written since the reset: a word
counts as written once the write index has passed it after the reset. The
``eq_i`` and ``eq_q`` of an invalid output are don't-care.

Offset and phase changes
~~~~~~~~~~~~~~~~~~~~~~~~

A new setting reaches partition k as a pulse on ``ip_load`` with
``ip_offset`` and ``ip_phase``. The offset in use moves toward the new offset
by one sample per cycle:

* A step down (less delay) reads two consecutive samples in one cycle, one
  from each bank, and the tap line shifts by two. The output sequence skips
  one input sample for each step.
* A step up (more delay) holds the tap line for one cycle. The output repeats
  the taps of the previous output for each step.

Every cycle keeps one output, so the output rate stays one sample per cycle
across steps (``samples_per_kcycle`` is 1,000). A repeated output carries the
``eq_valid`` of its taps. The offset in use is held within 1 to 1,022; a
loaded offset outside that range is taken as the nearest end. Offset 1,023
would read the word that is written at the same edge, which the two-port SRAM
does not resolve.

The new phase is taken by the first buffer read at the first stepped offset,
or by the next read when the offset does not change, and travels with that
read through the SRAM and the read data register to the taps. Offset and phase
of a new setting therefore show in the same output. For a move of several
samples the phase changes at the first step, and the outputs of the later
steps are interpolated at the new phase.

With ``ip_load`` high at the partition pins in cycle c, the partition's
``eq_*`` pins carry the first output of the new setting in cycle c + 10. At
the top pins this is output ``y[n0]`` with ``n0 = c + 11``. In terms of the
output equation, ``p(n)`` is the new phase for every ``n >= n0``, ``D(n0)`` is
the old offset moved by one step toward the new one, and each later output
moves ``D`` by one more step until it equals the new offset. Every output
before ``n0`` follows the old setting.

For example, a load of offset 6 and phase 0 onto offset 5 and phase 31 gives
delay 5 + 31/32 up to output ``n0 - 1`` and delay 6 from ``n0`` on. The step
up holds the taps of output ``n0 - 1`` and applies the phase 0 coefficients to
them, so no output is interpolated at delay 5.

After a reset the partition's offset is 512 and its phase is 0.

Pilot blocks and correlation
----------------------------

The pilot memory holds 256 words. Bit ``4s + t`` of word ``n`` is chip ``n``
of transmitter ``t`` in pilot set ``s``, with 1 meaning -1 and 0 meaning +1.
A pilot block has ``L`` chips, 1 to 256 (register ``PILOT_LENGTH``).

A pilot block starts when ``pilot_strobe`` is high in cycle S after being low
in cycle S - 1, and in cycle S + 1 the unit is idle (``STATUS.busy`` is 0) and
``CONTROL.run`` is 1. A strobe at any other time is ignored and counted in
``STATUS.missed``. The pilot set and the length are taken when the block
starts. The unit is idle from the end of the previous solve (see `Solve`_),
so a strobe in the last busy cycle starts a block whose chip 0 is at the
partition pins one cycle after that solve's update.

Chips 0 and 1 come from copies of pilot words 0 and 1, so that chip n of
every block reaches the partitions n cycles after chip 0. A register write to
word 0 or 1 writes its copy in the same cycle as the memory, so the next block
always starts with the words last written.

After ``rst_n`` the copies are read again from the memory. Let cycle 0 be the
first cycle after the release of the ``clk`` side (see Resets). Words 0 and 1
are read in cycles 0 and 1, and the copies hold them from cycles 3 and 4.
A strobe edge at the pins in cycles 0 to 3 is ignored and counted in
``STATUS.missed``, and a strobe that is already high in cycle 0 counts as an
edge in cycle 0. The earliest block therefore has S = 4 and takes chips 0 and
1 from the copies in cycles 5 and 6, 2 cycles after each copy is complete.
Register accesses to the pilot memory wait until cycle 4.

Chip ``n`` of the block is paired with the samples of every stream. For lag
``l`` (0 to ``LAGS - 1``) the accumulator of transmitter t in stream k is

.. code-block:: text

   A[k][t][l] = sum over n = 0 .. L-1 of  c[t][n] * clip(x_k[S + n + l])

where ``x_k[j]`` is the sample of stream k at the pins in cycle j, ``c`` is +1
or -1, and ``clip`` limits I and Q to -2047 ... 2047 so that 256 terms stay
inside 20 bits. A sample with ``rx_valid`` low contributes 0. I and Q
accumulate separately and wrap in 20 bits (they can't overflow for L up to
256).

A pilot whose chip n reaches the ``rx_*`` pins of a stream in cycle ``S + n +
d`` therefore peaks at lag ``d`` in that stream, and at the same lag in every
stream. The last sample that a block uses is at the pins in cycle ``S + L - 1
+ LAGS - 1``; the figure ``solve_cycles`` counts from that cycle.

Solve
-----

After the block the correlations of the four partitions reach the top over the
ring, are written into the correlation memory, and are reduced as follows.
Powers and fits use exact integer arithmetic.

1. Power of each correlation: ``P = I*I + Q*Q`` (40 bits, unsigned).
2. For each path (receiver r, transmitter t) the peak lag ``k`` is the first
   lag with the largest power. If ``k`` is 0 or ``LAGS - 1`` the fit is
   skipped (``delta = 0``) and the path's bit in ``EDGE_FLAGS`` is set.
3. Otherwise, with ``y0, y1, y2`` the powers at ``k - 1, k, k + 1``,
   ``den = 2 (2 y1 - y0 - y2)`` and ``num = y2 - y0``, the fit in 1/32 sample is
   ``delta = sign(num) * floor((32 |num| + den / 2) / den)`` (rounded half away
   from zero), and 0 when ``den`` is 0. ``|delta|`` is at most 16.
4. The delay of the path in 1/32 sample is ``tau[r][t] = 32 k + delta``.
5. In 1/1,024 sample: ``c = 2 T``, ``a[r] = 8 R[r] - 2 T`` and ``b[t] = 8 C[t] - 2 T``,
   where ``T`` is the sum of all 16 delays, ``R[r]`` the sum of row r and ``C[t]``
   the sum of column t. The sums of ``a`` and of ``b`` are zero.
6. Each of the nine values is smoothed with the shift ``k_s = CONTROL.shift``
   (0 to 5): ``s = s + step(x - s)``, where ``step(d)`` is ``d >> k_s`` for
   ``d < 0`` and ``(d + 2^k_s - 1) >> k_s`` otherwise. The step is rounded away
   from zero, so ``s`` reaches ``x`` exactly from above and from below and
   never passes it. The first solve after a reset, or after
   ``CONTROL.restart`` is written, loads ``s = x``.
7. The setting of stream r in 1/32 sample is
   ``v = (32 BASE_DELAY - s_c - s_a[r] + 16) >> 5``, clamped to 32 ...
   32,735. ``ip_offset`` is ``v >> 5`` and ``ip_phase`` is ``v & 31``.
8. With ``CONTROL.update`` set, the four settings are sent to the partitions
   together, except to a stream whose ``CONTROL.hold`` bit is set (release
   1.1 and later, see below).

A solve's first cycle is the cycle after the one in which steps 1 to 4 write
the last ``DELAY`` and ``EDGE_FLAGS`` value. Steps 5 to 8 follow, and the solve
ends 18 cycles after its first cycle. From then ``STATUS`` and every result
register show it, and its update, if any, is at the partition pins.

The first ``eq_*`` output that shows a new setting leaves the pins at most
700 cycles, plus the sample path's fixed latency, after the last sample of the
block (figure ``solve_cycles``).

Registers
---------

The register port is a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, and
hold them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is
high after a read. You then lower ``reg_req``, and ``reg_ack`` falls at the
first ``reg_clk`` edge that samples ``reg_req`` low. You may start the next
transfer once ``reg_ack`` is low. No writable field is wider than 16 bits, so
a write uses ``reg_wdata[15:0]`` and ignores bits 31 to 16.

``reg_ack`` rises at least 3 ``reg_clk`` cycles after the ``reg_clk`` edge
that takes the transfer, and within 3 ``reg_clk`` cycles plus 4 ``clk`` cycles
of it. A read of ``PILOT`` or ``CORR`` takes 3 ``clk`` cycles more and a write
of ``PILOT`` 2 more, plus the wait for the memory (see `Requests that meet`_).
That wait is at most 254 ``clk`` cycles behind a broadcast (L - 2 for a block
of 3 or more chips), 64 behind a drain (16 ``LAGS``) and 3 behind the reads of
the fit. After ``reg_rst_n`` the first transfer also waits for the rest of any
access that the reset dropped (see `Register port`_ under *Resets*). A level
that changes within the setup time of a synchronizer can add one edge of that
synchronizer's clock to each crossing.

Inside, the port has a ``reg_clk`` half, which holds the request, and a
``clk`` half, which performs it. The register half passes a request level to
the ``clk`` half, and the ``clk`` half answers with an acknowledge level once
the access is done. Both levels return to low before the next transfer, so
the port takes a transfer while ``reg_req`` is high, ``reg_ack`` is low, both
levels are low, both halves are out of reset and the ``clk`` half is free (see
`Register port`_ under *Resets*). A transfer whose ``reg_req`` falls before
``reg_ack`` rises is dropped. It may or may not be performed, it is never
acknowledged, and the port takes the next transfer once the ``clk`` half has
finished the dropped one. ``reg_req`` must be low at a ``reg_clk``
edge for the drop to be seen.

Addresses are word addresses. Unlisted addresses read 0 and ignore writes,
and are acknowledged. Fields not listed read 0. Delays are two's complement,
sign-extended to 32 bits.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000-0x0FF
     - ``PILOT[n]``
     - RW
     - none
     - [15:0] pilot word n
   * - 0x100
     - ``CONTROL``
     - RW
     - 0x0000_0051
     - [0] run, [2:1] pilot set, [5:3] shift (6 and 7 are stored as 5),
       [6] update, [7] restart (write 1; reads 1 until the next solve has
       loaded the measurement, so a read-modify-write must write it 0 unless
       it wants a new restart), [11:8] hold, one bit per stream r in bit
       8 + r (release 1.1 and later; release 1.0 reads 0 there and ignores the
       bits)
   * - 0x101
     - ``PILOT_LENGTH``
     - RW
     - 0x0000_00FF
     - [7:0] chips per block minus 1
   * - 0x102
     - ``BASE_DELAY``
     - RW
     - 0x0000_4000
     - [14:0] base delay in 1/32 sample (reset: 512 samples)
   * - 0x103
     - ``STATUS``
     - RO
     - 0
     - [0] busy (block, drain or solve in progress), [1] settings valid (a
       solve has completed since reset), [2] bank of the latest drain,
       [15:8] solves completed (wraps), [23:16] missed strobes (stops at 255)
   * - 0x104
     - ``EDGE_FLAGS``
     - RO
     - 0
     - [4r+t] peak of path (r, t) on the first or last lag in the latest solve
   * - 0x110-0x11F
     - ``DELAY[4r+t]``
     - RO
     - 0
     - tau of path (r, t), 1/32 sample
   * - 0x120
     - ``COMMON``
     - RO
     - 0
     - c, 1/1,024 sample
   * - 0x121-0x124
     - ``RX_DELAY[r]``
     - RO
     - 0
     - a[r], 1/1,024 sample
   * - 0x125-0x128
     - ``TX_DELAY[t]``
     - RO
     - 0
     - b[t], 1/1,024 sample
   * - 0x130
     - ``COMMON_SMOOTH``
     - RO
     - 0
     - smoothed c, 1/1,024 sample
   * - 0x131-0x134
     - ``RX_SMOOTH[r]``
     - RO
     - 0
     - smoothed a[r]
   * - 0x135-0x138
     - ``TX_SMOOTH[t]``
     - RO
     - 0
     - smoothed b[t]
   * - 0x140-0x143
     - ``INTERP[r]``
     - RW
     - 0x0000_0200
     - [9:0] offset, [14:10] phase of stream r. A write sends the value to
       partition r, with ``ip_load`` at the partition pins before ``reg_ack``
       rises. A read returns the value last sent
   * - 0x200-0x3FF
     - ``CORR[e]``
     - RO
     - none
     - Entry e = (address - 0x200) / 2 of the correlation memory: the even
       address gives bits [31:0], the odd one bits [47:32] in [15:0]

While ``STATUS.busy`` is 1, ``DELAY`` and the bits of ``EDGE_FLAGS`` change
path by path, and ``COMMON`` to ``TX_SMOOTH`` value by value. Read them as a
set while it is 0.

Holding a stream's setting (release 1.1 and later)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CONTROL.hold`` (bits [11:8], reset 0) lets firmware hold the interpolator
setting of one stream, during a fade or while that receive chain's front end
changes its gain, while the other streams keep tracking. With every hold bit
at 0 the unit behaves as release 1.0, and the reset value of ``CONTROL`` stays
0x0000_0051.

From release 1.2 on, a solve takes ``hold`` in its first cycle, together with
``restart``, ``shift`` and ``update``, and its update uses the bits taken
then. A ``CONTROL`` write therefore acts on one solve, whichever cycle it
lands in. The one exception is a restart written in the first cycle of a
solve that takes an earlier, pending restart: that solve takes the pending
one, and the new request is cleared with it (see `Requests that meet`_).

* While the solve has taken ``hold[r]`` as 1, its update leaves
  ``INTERP[r]`` and partition r's setting unchanged: ``ip_load`` of partition
  r does not pulse. The solve, its smoothing, ``STATUS`` and the other
  streams' updates go on as before, and the smoothed state keeps following
  the measurements.
* A write to ``INTERP[r]`` while stream r is held sends the written value to
  partition r, as at any other time.
* When ``hold[r]`` returns to 0, nothing is sent at once. The next solve that
  takes the bit as 0 sends stream r the setting computed from the state
  smoothed meanwhile, together with the other streams.
* A write that lands before a solve's first cycle acts on that solve. A write
  in its first cycle or later acts on the next solve, because the solve has
  taken the bits from before the write.
* ``CONTROL`` reads back the written bits at once, so a read does not show
  which solve the write acts on.
* ``hold`` and the bits that a solve has taken are in the ``clk`` domain:
  ``rst_n`` clears both, ``reg_rst_n`` leaves them as they are.

Release 1.1 differs in one point. Its update reads ``hold`` when it loads the
``INTERP`` registers, 17 cycles after the solve's first cycle, and before a
``CONTROL`` write of that same cycle. A write that lands from the first cycle
up to the cycle before the update therefore acts on the hold of this solve
but on the restart, shift and update of the next.

Note that the smoothed state follows the held stream's measurements during
the hold, so a fade still reaches the setting that the release sends. To leave
the fade out, release the hold together with ``CONTROL.restart``, so that the
first solve after the release loads its state from a clean block (and the
other streams' state too). From release 1.2 on, one ``CONTROL`` write does both for
the same solve at any time while no restart is pending. If ``CONTROL.restart``
still reads 1, make the write while ``STATUS.busy`` is 0. With release 1.1
you must always make that write while ``STATUS.busy`` is 0 for both to act on
the same solve.

A correlation memory entry holds ``{tag[7:0], Q[19:0], I[19:0]}`` at address
``{bank, r, t, lag[2:0]}``, with ``tag = {bank, r[1:0], t[1:0], lag[2:0]}``.
Drains alternate between bank 0 and bank 1, starting with bank 0 after reset.
Entries of lags at and above ``LAGS`` are never written.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Register access to ``PILOT`` while a block broadcasts
     - The broadcast has priority. The access waits until the last chip has
       been read, then completes.
   * - Register write to ``PILOT`` word 0 or 1 while idle
     - Takes effect for the next block, because the copies of words 0 and 1
       are written together with the memory.
   * - Register access to ``CORR`` during a drain
     - The drain writes have priority. The access waits until the drain ends,
       then completes, and sees the new bank's data.
   * - ``pilot_strobe`` rising in cycle S while the unit is busy in cycle
       S + 1, or in cycles 0 to 3 after ``rst_n``
     - Ignored and counted in ``STATUS.missed``. A new block never starts
       before the previous solve and update end.
   * - Write to ``CONTROL`` (set, length) during a block
     - The block keeps the values taken at its start.
   * - Write to ``CONTROL`` or ``BASE_DELAY`` during a solve
     - The solve takes ``restart``, ``shift``, ``update`` and the base delay,
       and from release 1.2 on also ``hold``, in its first cycle as they stood
       before a write of that cycle. A write in the first cycle or later
       applies to the next solve. A restart written in the first cycle of a
       solve that takes a restart itself is lost, because the request is
       cleared one cycle later.
   * - Write to ``CONTROL.hold`` during a solve (release 1.1)
     - The update reads ``hold`` as it stands before a write of the update's
       own cycle. A write up to the cycle before the update holds or frees
       streams in this update, and a write in the update's cycle or later
       applies from the next one.
   * - Write to ``INTERP[r]`` in the cycle that a solve updates
     - If the update loads stream r, it wins and the write is lost. If the
       update holds stream r, the write stands and is sent. Releases 1.2 and
       later decide this by the ``hold[r]`` that the solve took in its first
       cycle, release 1.1 by ``hold[r]`` before any ``CONTROL`` write of the
       update's cycle. In any other cycle the later of the two stands.
   * - ``ip_load`` while the offset is still stepping
     - The new offset becomes the target at once; stepping continues toward
       it one sample per cycle.

Resets
------

``rst_n`` resets the whole ``clk`` domain of both levels. It clears the
partitions' pipelines, accumulators and offsets and the top's sample registers
in and out as soon as it falls. The top's control units (the pilot broadcast,
the sequencer, the collector, the peak search, the solve, the registers and
the ``clk`` half of the register port) take ``rst_n`` through a synchronizer
that samples the pin at ``clk`` edges, and are cleared at the second ``clk``
edge that sees it low. ``clk`` must therefore run while ``rst_n`` is asserted.
``reg_rst_n`` resets only the ``reg_clk`` half of the register port, at once.
Each domain releases its reset through a two-stage synchronizer, which
``test_mode`` bypasses. In the counts below, edge 1 of a clock is its first
rising edge at which the reset pin is high. A pin that changes within the
setup or recovery time of an edge can move every count by one edge.

The ``clk`` side is released at ``clk`` edge 2, and cycle 0 after ``rst_n``
is the cycle that starts there. While ``rst_n`` is asserted and until its
release reaches the partitions, samples are not written (``eq_valid`` is low)
and ``pilot_strobe`` is ignored. The first sample written after ``rst_n`` is
the one at the pins in cycle 0.

The SRAMs are not cleared. After ``rst_n`` the pilot memory and the
correlation memory keep their contents, and the sample buffers are invalid
until rewritten. Because the units that drive the two memories are cleared at
a ``clk`` edge, no pin of either memory changes between ``clk`` edges, also
when ``rst_n`` falls during a write, and both memories are held idle from that
edge until the release. A write that ``rst_n`` cuts (a register
write to ``PILOT`` or a drain into the correlation memory) is performed whole
at its own address or not at all, and every other word keeps its value.

The outputs are undefined from power-up until the first reset. ``eq_valid``
follows these rules from the first assertion of ``rst_n``, and ``reg_ack``
from the first assertion of ``reg_rst_n``. You must therefore assert both
resets before you use any output.

Register port
~~~~~~~~~~~~~

``reg_rst_n`` clears the register half of the port at once. ``rst_n`` clears
the ``clk`` half with the other control units at a ``clk`` edge, and reaches
the register half as a synchronized copy that clears it at a ``reg_clk`` edge.
``rst_n`` therefore changes ``reg_ack`` and ``reg_rdata`` only at ``reg_clk``
edges, and no ``clk`` register samples a request that is changing.

* ``rst_n`` closes the port at once. It also clears a flop on ``reg_clk`` at
  once, and the next ``reg_clk`` edge sets it again, so that even the shortest
  ``rst_n`` pulse is seen. A two-stage synchronizer passes it to the register
  half, which is cleared and released at the ``reg_clk`` edges given in the
  table below, and the port opens again at the edge after the release.
* ``reg_rst_n`` clears the register half at once and lowers the request
  level. The ``clk`` half sees the fall within 3 ``clk`` cycles and drops the
  transfer in progress. Its access runs to its end but is never acknowledged,
  and the access of the next transfer starts only after that end.

Once open, the port takes a transfer only while the ``clk`` half is free,
which a two-stage synchronizer brings to ``reg_clk``. The ``clk`` half is free
when it is out of reset and sees the request level low. Every access that it
started has then finished or been abandoned, and it can raise no acknowledge
before the next request. After ``rst_n`` it also starts no access until it has
seen the request level low, so a request that was in flight before the reset
never starts an access after it. No transfer is therefore taken between the
fall of ``rst_n`` and the release of the register half, a transfer dropped by
a reset is never acknowledged, and no acknowledge answers a later transfer,
whatever the ratio of the two clocks.

A transfer is in flight from the edge that takes it until its acknowledge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Register half
     - ``clk`` half
     - First transfer taken
   * - ``rst_n`` alone
     - Closed at once, cleared at the third ``reg_clk`` edge after ``rst_n``
       falls, released at ``reg_clk`` edge 3
     - Cleared at the second ``clk`` edge that sees ``rst_n`` low, released
       at ``clk`` edge 2 and free from ``clk`` edge 3, or, with a transfer in
       flight, from the third ``clk`` edge after the request level falls if
       that is later
     - The later of ``reg_clk`` edge 4 and the third ``reg_clk`` edge after
       the ``clk`` half is free. At the rated clocks this is edge 4, or up to
       edge 6 with a transfer in flight as ``rst_n`` falls
   * - ``reg_rst_n`` alone
     - Cleared at once, released at ``reg_clk`` edge 2
     - Drops the transfer in progress, and is free once it has seen the
       request level fall
     - The later of ``reg_clk`` edge 3 and the third ``reg_clk`` edge after
       the ``clk`` half is free, which is edge 3 at the rated clocks
   * - Both
     - As for each alone
     - As for each alone
     - The later of the two

``reg_ack`` is low while ``reg_rst_n`` is asserted. After ``rst_n`` alone
falls, ``reg_ack`` can still rise, or stay high, until the register half is
cleared at the third ``reg_clk`` edge. Such an acknowledge belongs to a
transfer that the ``clk`` half finished before it was cleared, and its
``reg_rdata`` is the value read then. A write acknowledged in this way was
performed before that clear, so the reset undoes it in a register that
``rst_n`` resets. ``rst_n`` never changes ``reg_rdata``.

Any other transfer in flight when either reset is asserted is dropped. It is
not acknowledged, and it may or may not have been performed. If ``reg_req`` is
still high once the port takes transfers again, the port takes it as a new
transfer, performs it once and acknowledges it. This includes a request whose
``reg_ack`` was high when the register half was cleared. A write interrupted
by a reset can therefore be performed twice, and a read returns the value read
by the new transfer. While ``clk`` runs the port never hangs, so a request
that you hold across either reset is always acknowledged.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Derivation
   * - ``rst_n``
     - 2 ``clk`` cycles (16.7 ns)
     - The control units see the pin only at ``clk`` edges. A pulse of
       2 cycles is sampled low by at least one ``clk`` edge with half a cycle
       of margin on either side, and one such edge clears them at the next.
       The length also covers the minimum pulse width of the flops that the
       pin clears at once. The register half needs no longer pulse, because
       the capture flop holds it until the next ``reg_clk`` edge.
   * - ``reg_rst_n``
     - 2 ``reg_clk`` cycles (66.7 ns)
     - Every flop that it clears has an asynchronous reset, so the length
       covers the minimum pulse width of those pins with a margin. The port
       then waits until the ``clk`` half has seen the request level low, so
       the length does not depend on ``clk``.

Partition ports
---------------

Every port of ``tdu_rx`` is registered next to its pin, on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock, and the raw reset (synchronized inside)
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - Four scan chains
   * - ``rx_valid``, ``rx_i``, ``rx_q``
     - in
     - 1, 12, 12
     - Sample from the top's input register
   * - ``eq_valid``, ``eq_i``, ``eq_q``
     - out
     - 1, 12, 12
     - Interpolated sample to the top's output register
   * - ``pl_start``
     - in
     - 1
     - High with chip 0 of a block
   * - ``pl_valid``
     - in
     - 1
     - High with each chip of a block
   * - ``pl_chip``
     - in
     - 4
     - Chip of transmitter t in bit t, 1 for -1
   * - ``ring_in_valid``, ``ring_in_last``, ``ring_in_data``
     - in
     - 1, 1, 40
     - Ring word from the upstream node
   * - ``ring_out_valid``, ``ring_out_last``, ``ring_out_data``
     - out
     - 1, 1, 40
     - Ring word to the downstream node
   * - ``ip_load``, ``ip_offset``, ``ip_phase``
     - in
     - 1, 10, 5
     - Interpolator setting

Timing at the partition pins, with the top's strobe in cycle S and the
sample ``x`` at the top pins in cycle j:

* ``rx_*`` of sample ``x[j]`` is at the partition pins in cycle ``j + 1``, and
  the partition's ``eq_*`` pins carry output ``y[n]`` in cycle ``n - 1``.
* Chip n of a block is at the partition's ``pl_*`` pins in cycle ``S + n + 2``.
  Chip 0 thus reaches the partition three register stages after the strobe at
  the top pin (the pin register, the broadcast register and the partition's
  input register), the same for all four partitions.

Ring
----

A ring word is ``{Q[19:0], I[19:0]}`` of one accumulator. The ring runs from
the top's sequencer through ``u_rx0``, ``u_rx2``, ``u_rx3`` and ``u_rx1`` to
the top's collector. Each node forwards the words it receives, in order, and
clears ``ring_in_last`` on the way. When it receives a word with
``ring_in_last`` high, whether or not ``ring_in_valid`` is high, it forwards
that word if valid and then sends its own ``4 * LAGS`` words (16 at
``LAGS`` = 4) in consecutive cycles, transmitter-major and lag-minor, with
``ring_out_last`` on the final one. The sequencer starts a drain with a single
cycle of ``ring_in_last`` high and ``ring_in_valid`` low into ``u_rx0``, once
the last accumulation of the block has ended. The collector then receives
``16 * LAGS`` words (64 at ``LAGS`` = 4), receivers in ring order.

The accumulators keep their values until the next block's chip 0 reaches them,
so a drain may start any time after the block.

Scan
----

Under test, ``test_mode`` is 1 and the reset synchronizers pass the reset pins
straight through. With ``scan_en`` at 1 the chains shift on the 25 MHz tester
clock, which drives both ``clk`` and ``reg_clk``, and every clock gate is
open. Chains 0 to 3 of the top run from ``scan_in[k]`` through chain k of
``u_rx0``, ``u_rx2``, ``u_rx3`` and ``u_rx1``, then through the top's own
``clk`` flops, to ``scan_out[k]``. Chain 4 holds the ``reg_clk`` flops. No
chain mixes clocks or ends on a synchronizer's first stage.
