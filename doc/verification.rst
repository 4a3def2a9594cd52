Marmoset-TDU verification
=========================

The top level is verified by one self-checking testbench, ``tb/tdu_tb.sv``,
written from ``doc/interface.rst``. It drives the pins of ``tdu`` and judges
only what the pins show. Every output sample of every stream is compared in
every cycle with the output equation of the sample path, and every register
that the bench reads is compared with a reference of the solve in
``tb/tdu_tb_pkg.sv``. When the specification leaves the arrival cycle of a new
interpolator setting open, the bench keeps each timing that the outputs still
allow and drops the others, so the values are checked exactly and the timing
within the limits of the specification.

The partition has no bench of its own. Its coverage and mutants are measured
on the same runs with ``u_rx0`` as the instance (``designs/tdu_rx.json``).

Running the bench
-----------------

Each run is one line of ``plusargs`` in ``designs/tdu.json`` and ends with
``BENCH PASS`` or ``BENCH FAIL`` and the first error. You run all of them, and
the coverage and mutant checks, with:

.. code-block:: text

   signoff run signoff/tdu.toml --only design,bench --out build/tb_review/so_bench
   signoff run signoff/tdu.toml --only coverage --out build/tb_review/so_cov_top
   signoff run signoff/tdu_rx.toml --only coverage --out build/tb_review/so_cov_rx
   signoff run signoff/tdu.toml --only mutants -j 2 --out build/tb_review/so_mut

``coverage/uncovered.txt`` in each output folder lists the lines and branches
that no run reached. To repeat one run, use the ``.cmd`` file next to its log.
A run stops after 12 errors, and a watchdog ends a run that hangs.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it checks
   * - ``workload``
     - The ``workload`` case (6 blocks with the reset values of every
       register) against its expected values, and the figures
       ``samples_per_kcycle``, ``solve_cycles`` and ``sample_latency_cycles``
   * - ``smooth``
     - The ``smooth`` case (26 blocks, shifts 0 to 5), then smoothing to the
       exact measurement from the reset state (see below)
   * - ``rst_core``
     - ``rst_n`` alone in every ``clk`` cycle of a transfer, for reads and
       writes of registers and pilot words, with the request held or dropped,
       then the same with ``test_mode`` at 1 and samples through every stream
   * - ``rst_reg``
     - ``reg_rst_n`` alone in every ``clk`` cycle of a transfer, then
       ``reg_rst_n`` in a stream of writes (see below)
   * - ``rst_min`` (2 seeds)
     - Each reset and both together at their minimum length in every cycle of
       a transfer, with random register traffic and pilot blocks around them
   * - ``collide``
     - Strobes during the hold-off after ``rst_n``, the prefetch of pilot
       words 0 and 1, and every row of the requests that meet
   * - ``lags``
     - A pilot on every lag, in every pilot set, on a different lag per path,
       ``CONTROL.restart``, and the reset values after a drain into bank 1
   * - ``gaps``
     - ``rx_valid`` gaps on each stream, a block with gaps, and ``rst_n``
       during gaps
   * - ``steps``
     - Offset steps through gaps, new targets while stepping, and moves
       checked output by output (see below)
   * - ``limits``
     - Offsets at and beyond both ends, and solved settings clamped at both
       ends

Directed cases
--------------

The following tests answer the review cases on resets, smoothing, moves and
the prefetch. Each is part of an existing run, so the bench still has 11 runs.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Case
     - Run
     - Test
   * - An access across ``reg_rst_n`` alone
     - ``rst_reg``
     - Six streams of 12 writes to pilot words, ``CONTROL``,
       ``PILOT_LENGTH`` and ``BASE_DELAY``. ``reg_rst_n`` falls for 2 to 4
       ``reg_clk`` cycles 1, 5 or 9 ``clk`` cycles into a write of a pilot
       word (word 0 or 1 in three of the streams), at a phase that moves by
       1.03 ns per stream against ``clk``. The interrupted request is dropped
       or held. Afterwards every pilot word and the three registers must hold
       their old or their new value, and every second stream is followed by a
       block whose correlations are read back from the correlation memory.
   * - A read across ``rst_n`` alone
     - ``rst_core``
     - In every sweep case an acknowledged read must return the register's
       value. An acknowledge up to the third ``reg_clk`` edge after ``rst_n``
       falls must carry the value from before the reset, and later ones the
       value after it. Every third case uses a pilot word, which the reset
       does not clear.
   * - A request held across either reset
     - ``rst_core``, ``rst_reg``, ``rst_min``
     - The held request must be acknowledged exactly once, within 12
       ``reg_clk`` cycles of the end of the reset, and its write must take
       effect.
   * - Smoothing reaches the measurement
     - ``smooth``
     - With ``CONTROL.shift`` at 5 and 64 chips, every path is placed on a
       whole lag with no noise, so each block measures the same values.
       After ``rst_n`` the unit first measures c = 3072 (every path on lag
       3), then rows on lags 3, 1, 2 and 2, then lag 3 again. The nine
       smoothed values are compared with the reference near the end of each
       approach, and all of them must equal the measurement. ``BASE_DELAY``
       is chosen so that stream 1 ends at 128 settings (``INTERP[1]`` reads
       4), once from below and once from above.
   * - Offset and phase in one output
     - ``steps``
     - Moves from 5 + 31/32 to 6 + 0/32 and back, then moves of 4, 6 and 5
       samples up and down with and without a phase change. For each stream
       there must be one output before which every output follows the old
       setting, and from which on every output follows the new phase with the
       offset stepped once per cycle.
   * - Prefetch after ``rst_n``
     - ``collide``
     - Pilot words 0 and 1 are rewritten, then ``rst_n`` is pulsed with
       strobes in cycles 1 and 6 after its release (cycle 6 is the first that
       starts a block), and in a second trial in cycles 5 and 7. Words 0 and 1
       are also written in the first ``reg_clk`` cycle after a reset. The
       correlations of each block are read back from the correlation memory.

The measurement of the split placement is c = 2048, a = (1024, -1032, 0, 8)
and b = (256, -256, 16, -16), because the fits of a few interior peaks give a
delta of 1/32. The smoothed values reach it after 129 blocks in both
directions. c = 3072 together with a[r] = 1024 can't be measured at
``LAGS`` = 4, because a[r] = 1024 needs a row one sample above the mean and no
path can lie above lag 3.

Path (1, 3) is kept weaker than the other paths of its receiver in these
blocks. A peak search that took fit reads for drain words would then move its
peak to the last lag.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Bench, 11 runs
     - All pass, 17.0 s of simulation in all (limit 40 s)
     - ``--only design,bench``
   * - Top coverage, lines
     - 993 of 993 (100%)
     - ``--only coverage`` at the top
   * - Top coverage, branches
     - 370 of 371 (99.7%)
     - ``--only coverage`` at the top
   * - Partition coverage, lines
     - 384 of 384 (100%)
     - ``--only coverage`` of ``tdu_rx``
   * - Partition coverage, branches
     - 114 of 114 (100%)
     - ``--only coverage`` of ``tdu_rx``
   * - Top mutants
     - 27 of 30, and 16 of 20 in control logic (bars 26 and 14)
     - ``--only mutants`` at the top
   * - Partition mutants
     - 30 of 30, and 15 of 20 in control logic (bars 26 and 14)
     - ``--only mutants`` of ``tdu_rx``

The figures are for the RTL of commit 8d13435 with this bench. The
``test_mode`` cases catch the two synchronizer bypass faults, the moves
checked output by output catch a phase register that loads without
``ip_load``, and the reset check at the end of ``lags`` catches a drain bank
register without reset.

Before the directed cases were added, the same RTL reached 369 of 371
branches at the top and 113 of 114 in the partition, and every line at both
levels. The ``test_mode`` cases cover the bypass arm of ``reset_sync``.

No coverage exclusion is used. The one branch left open is the empty arm of
the chip counter in ``tdu_pilot`` (line 114). Its clock gate only opens while
a block starts, sends or reads, and the reading ends two cycles before the
sending, so the arm is reached only when ``scan_en`` holds the gate open.

What the bench does not check
-----------------------------

* The cycle in which a setting reaches a partition is not visible at the top
  pins. The bench accepts the first output of an ``INTERP`` write from its
  request up to 40 cycles after its acknowledge, and of a solved setting up
  to 900 cycles after the last sample of its block. The values of every output
  are checked exactly.
* The pins before the first assertion of ``rst_n``, which each run drives
  1 ns after its start together with ``reg_rst_n``. Until then the unit holds
  its start values, which gate-level runs fill at random or with ones, and
  the bench's cycle loop does not run.
* Resets and strobes never change within the setup or recovery time of a
  clock edge, which RTL simulation does not model. The reset edges lie 0.3
  to 5.5 ns after a falling edge of ``clk``.
* ``scan_en`` stays 0. The scan chains exist only in the layout, and the
  scan shift simulation (``make scan-shift``) flushes them.
* Gate-level runs use zero-delay cells, so they show function only. The
  partition's 22 gate-level items pass on its synthesized and final netlists
  from three random starts and from all ones (run ``tdu_rx_signoff_5``).
* The mutants in the table below survive because they change no value at
  the pins.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Surviving mutant
     - Why no pin shows it
   * - ``tdu_peak`` ``operand_valid`` stuck at 1
     - During the fit the drain counters rest at path 0, lag 0, which never
       updates a peak, so fit reads taken as drain words change nothing.
   * - ``tdu_peak`` ``slot[4]`` stuck at 0 in ``read_now``
     - It adds fit reads after the last path, whose powers arrive after the
       last tau is written.
   * - ``tdu_solve`` step of ``measured[5]`` inverted
     - ``measured[5]`` is then loaded in every other step. The column sums
       repeat every 4 steps, so the last load stores b[0] again.
   * - ``tdu_pilot`` ``first_read`` stuck at 1
     - An extra read of the pilot memory, whose word no chip uses.
   * - ``rx_buffer`` ``bank0_read`` stuck at 1, or ``index_new[0]`` stuck
       at 0 in it
     - Extra reads of bank 0, whose words no tap uses.
   * - ``rx_buffer`` ``load_in`` stuck at 1 for the offset target
     - The top holds ``ip_offset`` between loads, so reloading it every cycle
       gives the same target.
   * - ``rx_interp`` ``valid_rounded``, ``rx_ring`` ``in_last``,
       ``ring_out_valid`` and ``ring_out_last`` never reset
     - Each is reloaded every cycle from a register that the reset clears,
       and every reset lasts at least 2 cycles, so it is flushed before the
       release.

Release 1.1: held streams
-------------------------

Release 1.1 adds ``CONTROL.hold`` as an ECO on the release 1.0 top
(``doc/interface.rst``, "Holding a stream's setting (release 1.1)"). The
released ``rtl/`` and ``tb/`` stay as they are. ``eco/track_hold/rtl.patch``
and ``eco/track_hold/tb.patch`` are applied to copies of them in
``build/track_hold/src``, and ``designs/tdu_track_hold.json`` names those
copies. It keeps the 11 runs of release 1.0, which leave every hold bit at 0,
and adds the run ``hold``. Sign-off takes 12 runs at most, so every test of
the hold is part of that one run.

You build the copies and run the checks with:

.. code-block:: text

   make eco-sources
   signoff run signoff/tdu_track_hold.toml --only lock,design,bench -j 4 --out build/track_hold/signoff_bench
   signoff run signoff/tdu_track_hold.toml --only mutants,coverage -j 4 --out build/track_hold/signoff_mutants
   make check-function-eco
   make check-faults-eco
   make fourstate-eco

``make check-function-eco`` runs lock, design, bench, coverage and mutants
in one call and writes ``build/track_hold/signoff_ci.log``.
``make check-faults-eco`` runs the sign-off check ``faults`` alone (see
"Planted faults of the hold logic" below) and writes
``build/track_hold/signoff_faults.log``.
``make fourstate-eco`` runs the four-state simulation on the patched RTL and
on a copy damaged by ``tests/cases/fourstate_bad.sed``, which must fail on
``eq_valid``. ``tests/fourstate/run.sh`` takes the design from ``DESIGN`` and
its output folder from ``FOURSTATE_DIR``, and defaults to release 1.0.

The bench's reference keeps the hold bits. A held stream is left out of a
solve's update, ``rst_n`` clears the bits and ``reg_rst_n`` keeps them. The
reference model (``model/tdu_model.py``) has the same rules, including the
writes that land in the cycle of an update, and ``model/test_model.py``
tests them. ``model/gen_cases.py`` writes the case ``hold``
(``tests/cases/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part of ``hold``
     - What it checks
   * - Case ``hold``
     - Nine blocks with random data between them. Stream 2 is held over
       three solves while the others track, and is written through
       ``INTERP[2]`` while held. Then the hold moves to streams 0 and 3,
       across a ``CONTROL.restart``, to all four streams, and is released.
       Every register is compared with the case file and the bench's
       reference, and every output sample with the output rule, so a held
       stream that is loaded fails at its next output.
   * - Read-back
     - All 16 hold patterns, written with bits 15 to 12 and 31 to 16 set.
       ``CONTROL`` must read the pattern in bits 11 to 8 and 0 above them.
   * - Hold written near an update
     - 36 solves in which ``CONTROL`` flips ``hold[1]`` or ``hold[3]``, in
       both directions, at 9 consecutive request cycles around the update.
       The flipped stream may be updated or kept, but the stream flipped in
       the trial before is checked exactly, so a written bit must apply from
       the next update.
   * - ``INTERP[2]`` written near an update
     - 18 solves with the write at the same 9 request cycles, with stream 2
       free and held in turn. While free, either the write or the update may
       stand. While held, the write must stand and show at the outputs,
       including the write made in the update's own cycle.
   * - ``CONTROL.update`` cleared near a solve's first cycle
     - 9 solves with the write at 9 request cycles around the point 17 cycles
       before the update. Either every stream is updated or none is.
   * - Resets
     - ``reg_rst_n`` alone during a block with streams 0 and 3 held (the
       bits and both settings must survive the solve), ``rst_n`` alone with
       streams 1 and 2 held, and both resets with every stream held (the
       bits read 0, every register its reset value, and the next solve
       updates every stream).

The pins do not show the cycle of an update, so the bench times each write
from the first output of stream 0 that shows the update. clk runs four times
as fast as reg_clk, so the bench moves the strobe by one clk cycle per trial
to move the request by one cycle. A trial whose request slips by a cycle as
the two clocks drift is repeated. In each of the four open kinds, every
write up to some request offset must act as made before the solve reads it,
and every later one as made after. The last ``INTERP[2]`` write that the
update overrides is the one made in the update's cycle, so the first hold
write that misses the update, in either direction, must lie exactly one
offset earlier. This relies on the port performing a write to ``CONTROL`` and
one to ``INTERP`` the same number of cycles after ``reg_req``, which the
interface does not state. The solve reads ``CONTROL.update`` in its first
cycle and ``hold`` 17 cycles later, so the first write that clears
``update`` too late must lie exactly 17 offsets before the first hold write
that misses the update.

On the RTL of ``eco/track_hold/rtl.patch`` the table below holds, in request
cycles from the first output that shows the update.

.. list-table::
   :header-rows: 1

   * - Write
     - Acts before the read up to
     - Acts after it from
   * - ``hold[1]`` or ``hold[3]`` set
     - -18
     - -17
   * - ``hold[1]`` or ``hold[3]`` cleared
     - -18
     - -17
   * - ``INTERP[2]``, stream 2 free
     - -17
     - -16
   * - ``CONTROL.update`` cleared
     - -35
     - -34

The verdict of each sweep is printed at the end of ``hold`` (``early up to
request offset``). On the release 1.0 RTL, which ignores the hold bits,
``hold`` stops after 12 errors, the first at the first output of the held
stream 2.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, 12 runs
     - All pass, 11.1 s of simulation in all, 1.9 s of it in ``hold``
   * - Coverage, lines
     - 995 of 995 (100%)
   * - Coverage, branches
     - 369 of 370 (99.7%)
   * - Mutants
     - 27 of 30, and 16 of 20 in control logic (bars 26 and 14)
   * - Four-state
     - Passes, and the damaged copy fails on ``eq_valid``

The branch left open is the one in ``tdu_pilot`` described above. The
mutants were drawn with the default seed over all modules, and none of the
50 fell on the hold logic. The six planted faults below stand in for them
there. Three mutants were replaced as equivalent. The seven survivors
are all in logic that the ECO does not change, and each one is listed with
its reason in "What the bench does not check" above:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Surviving mutant
     - Reason
   * - ``tdu_peak`` ``operand_valid`` stuck at 1
     - Fit reads taken as drain words change no peak
   * - ``tdu_peak`` ``slot[4]`` stuck at 0 in ``read_now``
     - Extra fit reads after the last tau
   * - ``tdu_solve`` step of ``measured[5]`` inverted
     - The last load stores b[0] again
   * - ``tdu_pilot`` ``first_read`` stuck at 1
     - An extra pilot read that no chip uses
   * - ``rx_buffer`` ``bank0_read`` stuck at 1 (``u_rx0``)
     - Extra reads whose words no tap uses
   * - ``rx_ring`` ``in_last`` never reset (``u_rx0``), ``ring_out_last``
       never reset (``u_rx2``)
     - Reloaded every cycle from a register that the reset clears

Planted faults of the hold logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/tdu_track_hold.toml`` lists six faults (``[[fault]]``), each a patch
of the patched copy ``build/track_hold/src/rtl/tdu_regs.sv`` in
``tests/cases/track_hold_fault_*.patch``. The sign-off check ``faults``
applies each one to a copy of the project and its build, and passes only when
the run ``hold`` then fails. It is part of the full sign-off run of release
1.1, and ``make ci`` runs it through ``make check-faults-eco``. In the
sign-off run of release 1.1 inside the clean runs ``make_signoff_5`` (427 s)
and ``make_signoff_6`` (469 s) the run ``hold`` caught all six, as it did in
``.ci/run`` at commit 1d43b17 (303 s). The first error of each, from ``make check-faults-eco`` on the same
sources:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Fault
     - Change
     - First error in ``hold``
   * - ``hold_ignored``
     - The solve's update loads every stream, held or not
     - Stream 2's output fits none of its settings, at the first update
       while held
   * - ``hold_streams_swapped``
     - ``hold[r]`` masks stream 3 - r
     - The same, since stream 2 is updated while stream 1 is kept
   * - ``hold_not_read``
     - ``CONTROL`` reads the hold bits as 0
     - ``CONTROL`` reads ``0x04b`` after solve 2, where the case has
       ``0x44b``
   * - ``held_write_lost``
     - A write to ``INTERP[r]`` of a held stream is not sent
     - Stream 2's output after the write to ``INTERP[2]`` fits none of its
       settings
   * - ``hold_not_reset``
     - ``rst_n`` leaves the hold bits as they were
     - ``CONTROL`` reads ``0x651`` after a reset, for its reset value
       ``0x051``
   * - ``hold_write_early``
     - The update sees the hold bits of a ``CONTROL`` write in its own cycle
     - The sweep finds the first write that misses the update at request
       offset -16, for -17

The gate-level runs (``gatesim``) of the patched top are not part of these
checks, and ``make check-function-eco`` leaves them out as ``make
check-function`` does.

Release 1.2: the hold taken with the solve
------------------------------------------

Release 1.2 makes a solve take ``hold`` in its first cycle, together with
``restart``, ``shift`` and ``update`` (``doc/interface.rst``, "Holding a
stream's setting"). ``eco/hold_sync/rtl.patch`` and ``eco/hold_sync/tb.patch``
are applied after the patches of release 1.1 to copies in
``build/hold_sync/src`` (``make hold-sync-sources``), and
``designs/tdu_hold_sync.json`` names those copies. The bench keeps the 12 runs
of release 1.1, and the run ``hold`` takes the new tests, because sign-off
allows 12 runs at most. You run its function checks with ``make
check-function-hold-sync`` and its faults with ``make check-faults-hold-sync``.

The bench's reference masks each update with the hold bits that the solve took
in its first cycle. The run ``hold`` now performs three parts, each after a
reset of both domains:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - What it checks
   * - Release 1.1 tests
     - The case ``hold`` and the sweeps of release 1.1, with the outcomes of
       release 1.2. Every hold write of the sweep around the update now acts
       on the next solve, so each trial has one expected value, and the
       write to ``INTERP`` lies 18 request offsets after the first
       ``CONTROL.update`` write that misses the solve. The relations that held
       only in release 1.1 (the hold edge 17 offsets after the update edge)
       are gone.
   * - ``hold_sync``
     - Finds the solve's first cycle from writes that clear
       ``CONTROL.update``, then releases one held stream, keeps a second
       held and asks for a restart by one ``CONTROL`` write in each cycle
       from f - 3 to f + 20. For every cycle the reference decides which solve
       takes both, and the outputs, ``INTERP``, ``CONTROL``, ``STATUS``, the
       delay registers and the following solve are compared.
   * - ``hold_reset``
     - ``reg_rst_n`` alone at 15 points from before the first cycle to past
       the update, with two streams held (the update still masks them), then
       ``rst_n`` alone at four points of a solve (every stream is updated by
       the next solve).

The run ``hold`` ends in cycle 188,635, about 3 s alone. On the patched RTL
(run ``make_signoff_7``) the 12 runs pass, with the figures of release 1.0 (``samples_per_kcycle``
1,000, ``solve_cycles`` 206, ``sample_latency_cycles`` 12), lines covered
100% and branches 99.73% (the branch left open is the one in ``tdu_pilot``).

``signoff/tdu_hold_sync.toml`` lists six faults of the taken bits, written by
``tests/cases/hold_sync_faults.sh`` against the 1.2 copy of the RTL. The run
``hold`` caught all six in the sign-off run of release 1.2 inside the clean run
``make_signoff_7`` (530 s) and in ``.ci/run`` at commit 8197a41 (452 s). The
first error of each, from ``--only faults`` on the same sources:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Fault
     - Change
     - First error in ``hold``
   * - ``hold_not_taken``
     - The update reads ``track_hold``, as in release 1.1
     - ``INTERP[1]`` reads 0x15ff after ``hold[1]`` was set near an update,
       for 0x2a00
   * - ``hold_taken_at_update``
     - The solve takes the bits with ``set_load``
     - The same
   * - ``hold_streams_swapped``
     - Bit r masks stream 3 - r
     - Stream 2's output fits none of its settings
   * - ``hold_kept_forever``
     - The taken bits never change after the first solve
     - Solve 5 reads a delay register that differs from the case
   * - ``hold_taken_late``
     - The bits are taken one cycle after the first cycle
     - Stream 0's output in ``hold_sync``, for the write in cycle f only
   * - ``hold_lost_in_port_reset``
     - The update ignores the taken bits while ``reg_rst_n`` is low
     - Stream 0's output in ``hold_reset``

A fault that drops the reset of ``update_hold`` is not planted, because no
output can show it: after ``rst_n`` the next update needs a new ``fit_done``,
which loads the bits first (DR-39).

Release 1.3: the partition at lower power
-----------------------------------------

Release 1.3 changes the receive partition's RTL for power and leaves its
function at the pins as it is. ``eco/rx_power/rtl.patch`` is applied after the
patches of releases 1.1 and 1.2 to copies in ``build/rx_power/src``
(``make rx-power-sources``), and ``designs/tdu_rx_lp.json`` and
``designs/tdu_lp.json`` name those copies. The bench is release 1.2's, with
its 12 runs, and does not change. ``make check-function`` runs its lock,
design, bench, coverage and mutant checks on the new partition too.

The checks of the change are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it shows
   * - ``make equiv-rx-power``
     - The patched partition equals release 1.2's at its pins in every cycle
       from reset, and every released register keeps its name and value
       (``tests/equiv``). Each clock gate is modelled as an enable on its
       registers (``GATE | SCE``), the memories are cut so that their inputs
       are compared, and all 7,752 points are proven by induction of one
       step over the 1,902 matched register bits, which holds from any pair
       of equal states and is not bounded in depth.
   * - ``make equiv-rx-power-bad``
     - The same proof on a copy whose outgoing ring data gate ignores bit 39
       (``tests/cases/rx_power_enable_bad.patch``) leaves only
       ``ring_out_data[39]`` unproven, at the port and at its register, and
       the target passes only then.
   * - ``make fourstate-rx-power``
     - The four-state run of the patched block, which also requires every
       clock gate enable of the four partitions to be known from the fourth
       clock edge on (``tests/fourstate/gate_enables.sv``). It rejects the
       usual damaged copy and one whose coefficient gate takes an unknown
       term.
   * - ``make scan-shift-rx-lp``, ``make scan-shift-lp``
     - The flush of every chain of the new partition's netlist (472, 473,
       473 and 473 flops, as in release 1.0) and of the release 1.3 block
       (2,327, 2,331, 2,339, 2,332 and 69), with every new gate opened by
       ``scan_en``.

The proof's limits are these. The enable model is exact only when each
enable meets the gate's setup and hold checks, which the layout's timing
covers. Scan is stitched in the layout and is not in the proof, where
``scan_en`` only opens the gates. The memories' function is not proven, only
that both sides give them the same inputs. Registers without a reset are
taken to start equal on both sides. Asynchronous resets are proven as
synchronous ones with priority over the enable, on both sides alike. The
proof reads the RTL, and sign-off's ``equiv`` check takes the netlist from
there.

In the sign-off run of the new partition (run ``lp_3``) the 12 runs pass
with the figures of release 1.0, and lines and branches are covered 100%.
Sign-off's draw of mutants is caught to 96.7% (29 of 30, one more proved
equivalent) and its control draw to 75% (15 of 20, three more proved
equivalent, at least 70% required). Six mutants survive. The bench is locked
for this release, so no test was added for them:

* ``start_line`` of one transmitter group, ``valid_rounded`` and
  ``ring_out_valid``, each without its reset. Each is loaded from reset
  registers by the clock edges while the reset is held, because the gates
  open in reset and the others are on ``clk``, so no output differs after a
  reset of the bench's length.
* ``load_in`` stuck at 1 as the select of ``offset_goal``. The target then
  follows ``ip_offset`` in every cycle, which the top drives with the value
  that it loads, so no output differs at the top.
* ``bank0_read`` stuck at 1, and ``index_new[0]`` stuck at 0 in its logic.
  Bank 0 is then read in every cycle, and the extra words are never
  selected, so only the power changes.

Mutants that hold a new gate open (its enable stuck at 1) are judged
equivalent, and mutants that close one are caught. A gate's ``GATE`` pin is
not observed by the scan chains, so its stuck-at-1 faults are untestable by
design (*Marmoset-TDU plan*, test plan). A four-state simulation of the
netlist with the kit's models was not run.

Release 1.4: resets at the memories and the register port
---------------------------------------------------------

Release 1.4 changes the top's reset wiring and its register port.
``eco/reset_safe/rtl.patch`` and ``eco/reset_safe/tb.patch`` are applied after
the patches of releases 1.1 to 1.3 to copies in ``build/reset_safe/src``
(``make reset-safe-sources``), and ``designs/tdu_reset_safe.json`` names them.
The bench keeps its 12 runs, and two of them take the new cases after their
earlier ones.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Cases added
   * - ``rst_core``
     - The register port after a short ``rst_n``: ``rst_n`` low for 16.8 ns
       inside one ``reg_clk`` cycle, a read of ``BASE_DELAY`` high at
       ``reg_clk`` edge 2, then either dropped at edge 3 and followed by a
       held read of ``PILOT[2]`` from edge 4, or held itself, and the same
       with a write, at eight phases of the pulse. The surviving transfer
       must be acknowledged exactly once, with its own data, at edge 7 to
       12, and the dropped one never. Then ``reg_clk`` at 2.5 ns and at
       1.0 ns against ``clk`` at 8.333 ns, with ``rst_n`` of its minimum
       length falling in each eighth of a ``clk`` cycle: a read raised
       after the pulse, a read and a write held across it, and the held
       read with ``reg_clk`` stopped until the ``clk`` half is out of reset.
       Each must be acknowledged exactly once with its own data.
   * - ``rst_reg``
     - ``clk`` stopped 0 to 11 edges after a transfer is taken, for reads of
       ``PILOT`` and ``BASE_DELAY`` and a write, ``clk`` stopped 0 to 3 edges
       after an acknowledge with the next read raised at once, and
       ``reg_rst_n`` pulsed with ``clk`` stopped inside a read of
       ``PILOT[2]``, which the pulse drops, followed at once by a read of
       ``BASE_DELAY``. No acknowledge may rise while ``clk`` is stopped, and
       each transfer that follows must be acknowledged with its own data.

The memories' pins are judged by the proof of ``make formal-macro-pins``
(*Marmoset-TDU own checks*), since an asynchronous clear takes no time in
simulation.

On release 1.4's RTL the 12 runs pass (16.4 s of simulation), lines are
covered 100% and branches 99.74% (380 of 381, the ``else`` of
``tdu_pilot.sv`` line 114 unreached), sign-off's draw of mutants is caught to
86.7% (26 of 30) and its control draw to 80% (16 of 20). No mutant survives in
``tdu_regs.sv``, ``tdu.sv`` or ``reset_sync_clocked.sv``; the seven drawn there
are caught, and none was drawn in ``rejoin``, ``clk_free`` or ``free_sync``.
The eight survivors lie in ``tdu_peak`` (2), ``rx_ring`` (2), ``rx_corr``,
``tdu_solve``, ``tdu_pilot`` and ``rx_buffer``, in logic that the release does
not change.

The new cases were seen to fail on damaged copies of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Copy
     - ``rst_core``
     - ``rst_reg``
   * - Without ``eco/reset_safe/rtl.patch``
     - read of ``PILOT[2]`` acknowledged at edge 5 with 0x0000_4000, the
       value of ``BASE_DELAY``
     - read of ``BASE_DELAY`` acknowledged with the value of ``PILOT[2]``
   * - ``free_sync`` left out of ``take``
     - no acknowledge for the held read of ``PILOT[2]`` at 1 GHz
     - 9 errors in the ``reg_rst_n`` case with ``clk`` stopped
   * - ``clk_free`` ignoring the request level
     - fails
     - fails

These are the limits of the new cases:

* A write performed twice leaves no difference at the pins, so a held write
  is judged by its one acknowledge, its timing and its effect.
* ``clk_free`` set from the reset alone, without ``~req_sync``, passes every
  run. The port then reports the ``clk`` half free two edges early, and
  ``clk_ready`` still keeps it correct, so only an earlier first acknowledge
  at a fast ``reg_clk`` would show it, and the interface gives no figure that
  a test could hold it to.
* ``reg_clk`` is stopped only across an ``rst_n`` pulse, not on its own.
* The case of ``clk`` stopped between transfers fails only with both
  ``~ack_sync`` and ``free_sync`` left out of ``take``, since either term
  blocks it.

The six faults of the hold logic of release 1.2 are planted in release 1.4's
copy as well (``tests/cases/reset_safe_fault_*.patch``, written by
``RELEASE=reset_safe tests/cases/hold_sync_faults.sh``), and the run ``hold``
must catch each one (sign-off's ``faults`` check, ``make
check-faults-reset-safe``).
