Clean make signoff
==================

Each run starts from a fresh clone with an empty ``build/`` linked to a folder under
``/var/cache``, and runs ``make signoff SIGNOFF_RUN=<run>``. That builds the partition to GDS
and its views at five threads, then the top to GDS at eight threads beside the partition's
sign-off run, then the top's sign-off run, the own checks, the scan shift simulation, the
four-state simulation, the hand-off views with their read-back and the block tables.

Run ``make_signoff_1``
----------------------

Commit 6f7686b. The machine was shut down while the top was in detailed routing, about
50 minutes in, so the run has no verdict. Its partition reached GDS with the same figures as
run ``make_signoff_2`` (ECO setup +0.364 ns, hold +0.029 ns at the fast corner, 440 hold
buffers).

Run ``make_signoff_2``
----------------------

Commit 18ccc7d, 4,413 s (the partition's GDS was written 22 minutes in, the top's 46 minutes
in). Both layouts were built and every layout, timing and function check of the
sign-off command passed, but neither level was signed off:

.. code-block:: text

   FAIL  record       17 of 18 items passed
         fail power_mw: 20.299, recorded as 19.428 (within 0.389)
   SIGNOFF FAIL tdu_rx (not signed off): 29 passed; failed: record
   FAIL  record       16 of 18 items passed
         fail excepted_endpoints: 1552, recorded as 1550 (within 0.02)
         fail power_mw: 89.489, recorded as 85.789 (within 1.72)
   SIGNOFF FAIL tdu (not signed off): 29 passed; failed: levels, record

   channels      FAIL channels: 1010 empty row stretches over 30 um, longest 812.16 um
   port_budgets  FAIL port_budgets: pins outside the late budget: func slow
                 u_rx0/ring_out_data[23] -0.321 ns, func slow u_rx3/ring_out_data[27] -0.202 ns
   views         Error: abstract.tcl, 5 cannot read file build/views/tdu_rx/tdu_rx_typ.lib.

The causes, and what changed for the next run:

- ``runs/signoff.csv`` still held the figures of runs ``tdu_rx_signoff_5`` and
  ``tdu_signoff_6``. The partition's power rose by 4.5% with the later changes to its flow
  (the scan input budget and the antenna margin), and the top's with them and with the 40
  clock balance buffers. The partition's figures were recorded again from this run's layout
  by ``signoff run --record`` (run ``tdu_rx_signoff_6``, SIGNOFF PASS), and the top's from
  the layout with the hop repeaters below (run ``tdu_signoff_7``).
- The top's abstract session reads the partition's typical view, which the rule for
  ``tdu.lef`` in ``flow/views/Makefile.inc`` did not list as a prerequisite. ``make views``
  builds the top's views before the partition's, so in a clean build that file was missing. The rule now names it, and ``make views
  views-check views-check-bad`` then passed on this run's data.
- The two ring hops that cross the horizontal arm (``u_rx0`` to ``u_rx2`` and ``u_rx3`` to
  ``u_rx1``) are driven across it by one ``sg13g2_buf_1`` each, with a slew of 0.61 ns at the
  receiving pin. Behind that pin the receiving partition's port register has two hold cells
  (1.66 ns at the slow corner), which its early input budget of -0.2 ns needs. Both count
  against the sending partition's output budget of 2.5 ns. The hops themselves meet setup
  by 3.97 ns. The top's ECO now puts ``sg13g2_buf_4`` in place of any weaker buffer on a
  wire from one partition to another (``flow/tdu/hops.tcl``).
- The plain-channel rule stays open (``runs/tdu_channels.rst``).

The clock balance of the ECO brought the skew over every register to 0.356 ns at the slow
corner and 0.169 ns at the fast corner (``runs/tdu_clock_balance.rst``).

Run ``tdu_eco_10`` rebuilt the top of this run from its floorplan with the hop step, on the same
partition views. The first ECO round resized four repeaters and the second one more. Its
sign-off run ``tdu_signoff_7`` passed and recorded the top's figures, and ``port_budgets`` then
passed on it, the worst pin being the ring hop that failed before:

.. code-block:: text

   SIGNOFF PASS tdu: 30 passed; not applicable: frozen, rebuilt, faults, record
   func   slow    u_rx0  ring out      ring_out_data[23]   2.292   2.500   0.207
   PASS port_budgets

Run ``make_signoff_3``
----------------------

Commit a94a0da, 4,980 s at the same thread counts. Both levels are signed off, and every step passed except the own
check ``channels``:

.. code-block:: text

   SIGNOFF PASS tdu_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tdu: 31 passed; not applicable: frozen, rebuilt, faults

   flat_timing         102 s  PASS flat_timing
   tap_spread           48 s  PASS tap_spread
   clock_insertion      54 s  PASS clock_insertion
   hold_share            7 s  PASS hold_share
   utilization           3 s  PASS utilization
   channels              4 s  FAIL channels: 1009 empty row stretches over 30 um, longest 812.16 um in row ROW_315
   tm2_spacing           2 s  PASS tm2_spacing
   clock_slew           44 s  PASS clock_slew
   port_budgets        133 s  PASS port_budgets

   SCAN PASS tdu_rx, SCAN PASS tdu
   PASS views-check (17 read-backs), every damaged view rejected
   signoff: 4980 s
   signoff: failed: own-checks

The partition's DEF and netlist equal those of run ``make_signoff_2`` byte for byte, and the
top's those of run ``tdu_eco_10``, so the flow repeats exactly at these thread counts and the
recorded figures hold. The miss in ``channels`` is open in ``signoff/pending``
(``runs/tdu_channels.rst``).

The main figures, from the sign-off reports and the own checks:

=============================================  =============  =============
Figure                                         ``tdu_rx``     ``tdu``
=============================================  =============  =============
Setup slack, slow, extracted (ns)              +0.364         +0.391
Hold slack, fast (ns)                          +0.029         +0.039
Flat setup and hold of the block (ns)          \-             +0.356, +0.020
Skew over every register, slow and fast (ns)   0.332 (own)    0.356, 0.172
Tap spread, slow and fast (ps)                 \-             4.3, 3.0
Hold cells of standard-cell area               2.37%          2.99%
Power, workload (mW)                           20.3           89.5
Static IR drop                                 0.07%          0.10%
Worst port budget margin (ns)                  \-             0.207 late, 0.263 early
=============================================  =============  =============

The block tables in ``doc/block_tables.rst`` were written by this run.

Run ``make_signoff_4``
----------------------

Commit 86c72cf, 5,938 s at the same thread counts. The run rebuilt and signed off release 1.0,
then ran the release 1.1 ECO on the rebuilt top beside the top's sign-off, and release 1.1's
sign-off, own checks, scan shift, four-state simulation, views and tables beside release
1.0's steps. Every step passed except the two own-check steps, each for ``channels`` alone:

.. code-block:: text

   SIGNOFF PASS tdu_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tdu: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tdu_track_hold: 32 passed; not applicable: rebuilt, faults

   channels   FAIL channels: 1009 empty row stretches over 30 um, longest 812.16 um in row ROW_315
   channels   FAIL channels: 1008 empty row stretches over 30 um, longest 812.16 um in row ROW_315

   SCAN PASS tdu_rx, SCAN PASS tdu, SCAN PASS tdu (release 1.1)
   FOURSTATE PASS, damaged RTL rejected (both releases)
   PASS views-check (17 read-backs) for each release, every damaged 1.0 view rejected
   signoff: 5938 s
   signoff: failed: own-checks own-checks-eco

The partition's and the top's DEF equal those of ``make_signoff_3`` byte for byte, and the ECO'd
top's DEF equals that of run ``track_hold_eco_5``, so both releases repeat exactly. Every figure
of release 1.0 is that of ``make_signoff_3``, and the block tables were written again with only
the run's name and the checks' times changed. Release 1.1's figures are in
``runs/track_hold_eco.rst`` and in ``doc/block_tables_1_1.rst``, which this run wrote.

Run ``make_signoff_5``
----------------------

Commit 1d43b17, 6,296 s at the same thread counts. The commit adds six ``[[fault]]`` entries
to ``signoff/tdu_track_hold.toml`` (faults planted in the hold logic of the patched RTL), and
carries the folded helpers of ``eco/track_hold/change.tcl`` and ``model/gen_cases.py``. The
steps and their outcome are those of ``make_signoff_4``:

.. code-block:: text

   SIGNOFF PASS tdu_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tdu: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  faults       6 of 6 items passed, 427 s
   SIGNOFF PASS tdu_track_hold: 33 passed; not applicable: rebuilt

   channels   FAIL channels: 1009 empty row stretches over 30 um, longest 812.16 um in row ROW_315
   channels   FAIL channels: 1008 empty row stretches over 30 um, longest 812.16 um in row ROW_315

   SCAN PASS tdu_rx, SCAN PASS tdu, SCAN PASS tdu (release 1.1, chain 2 of 2,335 flops)
   FOURSTATE PASS, damaged RTL rejected (both releases)
   PASS views-check (17 read-backs) for each release, every damaged 1.0 view rejected
   signoff: 6296 s
   signoff: failed: own-checks own-checks-eco

The final DEFs of the partition, the top and the ECO'd top, and the final netlists of both
tops, equal those of ``make_signoff_4`` byte for byte. Both block tables were written again
with only the run's name and the checks' times changed. The run took 358 s longer than
``make_signoff_4``, of which the ``faults`` check accounts for 427 s inside the ECO's
sign-off run, which runs beside release 1.0's own steps.

Run ``make_signoff_6``
----------------------

Commit 06a6e23, 6,246 s at the same thread counts, from a fresh clone with an empty ``build/``
linked under /var/cache. The commit moves code that the own checks, the view read-backs, the
damaged cases, the layout pictures and the two finish stages of the top had in common into
shared files (``flow/lib/annotation.tcl``, ``flow/views/readback.tcl``,
``flow/lib/layout_picture.py``, ``tests/cases/damaged_copy.py``, ``tests/cases/damaged_wire.tcl``
and ``flow/tdu/outputs.tcl``). It also carries commit 7071247, which writes the planted faults'
patches from ``tests/cases/track_hold_faults.sh`` and gives the two ECO-only sign-off targets one
recipe. The steps and their outcome are those of ``make_signoff_5``:

.. code-block:: text

   SIGNOFF PASS tdu_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tdu: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  faults       6 of 6 items passed, 469 s
   SIGNOFF PASS tdu_track_hold: 33 passed; not applicable: rebuilt

   channels   FAIL channels: 1009 empty row stretches over 30 um, longest 812.16 um in row ROW_315
   channels   FAIL channels: 1008 empty row stretches over 30 um, longest 812.16 um in row ROW_315

   SCAN PASS tdu_rx, SCAN PASS tdu, SCAN PASS tdu (release 1.1)
   FOURSTATE PASS, damaged RTL rejected (both releases)
   PASS views-check (17 read-backs) for each release, every damaged 1.0 view rejected
   signoff: 6246 s
   signoff: failed: own-checks own-checks-eco

The final DEFs of the partition, the top and the ECO'd top, and the final netlists of both
tops, equal those of ``make_signoff_5`` byte for byte, so every figure of both releases is
unchanged. Both block tables were written again with only the run's name and the checks' times
changed. The three layout pictures, drawn again from this run's final data
(``make picture-final-rx``, ``make picture-final-top`` and ``build/track_hold/final.png``),
equal the committed ones byte for byte.

Run ``make_signoff_7``
----------------------

Commit 8197a41, 5,968 s at the same thread counts, from a fresh clone with an empty
``build/`` linked under /var/cache. The run adds release 1.2: after the top's flow it builds
the layouts of releases 1.1 and 1.2 beside the top's sign-off (the ECO, then layout A with
its spare cells and layout B with the change in metal), and then runs the steps of each
release side by side, those of A after release 1.0's. Its outcome:

.. code-block:: text

   SIGNOFF PASS tdu_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tdu: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tdu_track_hold: 33 passed; not applicable: rebuilt        (faults 6 of 6, 404 s)
   SIGNOFF PASS tdu_spares: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tdu_hold_sync: 33 passed; not applicable: rebuilt         (faults 6 of 6, 530 s)

   channels   FAIL channels: 1009 empty row stretches over 30 um, longest 812.16 um in row ROW_315
   channels   FAIL channels: 1008 empty row stretches over 30 um, longest 812.16 um in row ROW_315
   channels   FAIL channels: 992 empty row stretches over 30 um, longest 812.16 um in row ROW_315   (A)
   channels   FAIL channels: 992 empty row stretches over 30 um, longest 812.16 um in row ROW_315   (B)

   SCAN PASS tdu_rx, SCAN PASS tdu for releases 1.0, 1.1, A and B
   SCAN FAIL tdu on the damaged spares' netlist, "scan: clocked spare rejected"
   FOURSTATE PASS, damaged RTL rejected (all three releases)
   PASS views-check (17 read-backs) for releases 1.0, 1.1 and 1.2, every damaged 1.0 view rejected
   signoff: 5968 s
   signoff: failed: own-checks own-checks-eco own-checks-hold-sync own-checks-spares

Every own check of the four tops passes but ``channels``, whose miss is the one row of
``signoff/pending``. The record check compared the figures of A and B with
``runs/signoff.csv`` (18 of 18 items each). The final DEFs and netlists of the partition and
of the 1.0 and 1.1 tops equal those of ``make_signoff_6`` byte for byte, and those of A and B
equal the layouts of runs ``spares_6`` and ``hold_sync_5`` behind the recorded sign-off runs
(``runs/release_1_2.rst``). ``.ci/run`` ran beside it at a lower priority for its first 30
minutes. The three block tables were written by
this run (``doc/block_tables.rst``, ``doc/block_tables_1_1.rst`` and
``doc/block_tables_1_2.rst``), and the two pictures of release 1.2 (``doc/images/tdu_1_2_final.png``
and ``doc/images/tdu_1_2_spares.png``) come from its final data.

Run ``make_signoff_8``
----------------------

Commit f1a9a45, from a fresh clone with an empty ``build/`` linked under /var/cache, at the
same thread counts. The run adds release 1.3: the new partition's layout and its steps run
beside release 1.0's from the start, and the steps of the 1.3 top beside those of the other
releases. Two defects of the run's own sequence showed:

* The 1.3 partition's sign-off started beside release 1.0's layout, before
  ``build/tdu_rx/final.odb`` existed, so its ``frozen`` check could not read its start and
  failed. Every other check passed (30), and the record check matched ``runs/signoff.csv``.
  Because the partition's run failed, the top's ``levels`` check failed too, while its 31
  other checks passed.
* ``make fourstate-rx-power`` failed to compile, because its list of probed enables still
  named the ring-input gate that run ``lp_3`` had removed.

Commit d1cb477 corrects the probe list, and commit e75a621 starts the 1.3 partition's sign-off
only once release 1.0's partition exists. Outcome of the run:

.. code-block:: text

   SIGNOFF PASS tdu_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tdu: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tdu_track_hold: 33 passed; not applicable: rebuilt
   SIGNOFF PASS tdu_spares: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tdu_hold_sync: 33 passed; not applicable: rebuilt
   SIGNOFF FAIL tdu_rx_lp (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL tdu_lp (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults

   channels   FAIL channels: 1009 / 1008 / 992 (A) / 992 (B) / 992 (1.3) empty row stretches over 30 um

   SCAN PASS tdu_rx, SCAN PASS tdu for releases 1.0, 1.1, A, B and 1.3, damaged spares' netlist rejected
   PASS equiv: all 7752 points proven; damaged partition rejected
   PASS abstract; damaged abstract rejected
   FOURSTATE PASS for releases 1.0, 1.1 and 1.2; FOURSTATE FAIL compile for release 1.3
   PASS views-check (17 read-backs) for releases 1.0, 1.1, 1.2 and 1.3
   signoff: 6964 s
   signoff: failed: own-checks own-checks-eco own-checks-hold-sync own-checks-spares signoff-lp own-checks-lp signoff-rx-lp fourstate-rx-power

Every own check of the five tops passes but ``channels``. The final DEFs and netlists of
releases 1.0, 1.1 and 1.2 equal those of ``make_signoff_7`` byte for byte, the new partition's
final DEF equals that of run ``lp_3``, and the 1.3 top's database is a copy of B's. The
release 1.3 tables (``doc/block_tables_1_3.rst``, ``doc/rx_power_tables.rst``) come from this
run, and the block tables of the earlier releases were left as ``make_signoff_7`` wrote them,
with the same figures. ``.ci/run`` at commit d1cb477 ran beside it at a lower priority and
passed in 3,550 s. After the run the partition's sign-off was run again on the same build with
its start present (``signoff run signoff/tdu_rx_lp.toml``, run ``make_signoff_8_rx_lp``):
SIGNOFF PASS with 31 checks, the record check included. The top's sign-off was then run again
on that partition run (``signoff run signoff/tdu_lp.toml``, run ``make_signoff_8_lp``):
SIGNOFF PASS with 32 checks, ``levels`` and the record check included, at 74.37 mW. These are
runs on the clean build, not one ``make signoff``, so release 1.3 has no single clean run that
passes everywhere yet.

Run ``make_signoff_9``
----------------------

Commit 35c393c, from a fresh clone with an empty ``build/`` linked under /var/cache, at the
same thread counts. ``make signoff`` now builds release 1.4 only: both partitions' layouts
(release 1.0's is the start of the new partition's ``frozen`` check), the partition's sign-off
run and checks beside the top's layout, then the top's sign-off run and its own checks,
tables, scan shift, four-state simulation, views and proofs. The layouts of the tops of
releases 1.0 to 1.3 are built by ``make signoff`` at commit fc5b328. Outcome of the run:

.. code-block:: text

   SIGNOFF PASS tdu_rx_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tdu_reset_safe: 33 passed; not applicable: rebuilt      (faults 6 of 6, 485 s)

   channels   FAIL channels: 1011 empty row stretches over 30 um, longest 798.24 um in row ROW_283

.. code-block:: text

   own checks: every check PASS but channels (flat_timing, tap_spread, clock_insertion,
     hold_share, utilization, tm2_spacing, clock_slew, port_budgets, memory_gate)
   SCAN PASS tdu_rx (chains 472, 473, 473, 473), SCAN PASS tdu (2,330, 2,334, 2,334, 2,334, 72)
   PASS equiv: all 7752 points proven; damaged partition rejected
   PASS abstract; damaged abstract rejected
   FOURSTATE PASS; damaged patched RTL rejected
   PASS views-check (17 read-backs)
   PASS macro_pins: the pins of both memories change only at clk edges; released top rejected
   signoff: 5440 s
   signoff: failed: own-checks-reset-safe

The one failed step is ``channels``, the row of ``signoff/pending``.

The final DEF and netlist of the top equal those of run ``reset_safe_2`` byte for byte, and so
do the partition's DEF and the two pictures of the top (``doc/images/tdu_1_4_final.png``,
``doc/images/tdu_1_4_spares.png``). The release 1.4 tables (``doc/block_tables_1_4.rst``) come
from this run. ``.ci/run`` at commit 17068e2, which only adds tools to its list, ran beside it
at a lower priority and passed in 1,579 s. The commits after the run add tools to the CI
script's list, the target ``make own-checks-bad-reset-safe`` (no step of ``make signoff``) and
documents and run records, so the run stands for them.

Run ``make_signoff_10``
-----------------------

Commit 809e3fa, from a fresh clone with an empty ``build/`` linked under /var/cache, at the
same thread counts. It builds release 1.5: the partition's flow now fixes a diode beside each
signal input and puts one beside each SRAM input that a logic cell drives, and ``make signoff``
runs the stricter antenna deck on both levels with its failing case. Outcome of the run:

.. code-block:: text

   SIGNOFF PASS tdu_rx_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL tdu_reset_safe (not signed off): 32 passed; failed: record; not applicable: rebuilt
           fail excepted_endpoints: 1602, recorded as 1598 (within 0.02)

   channels   FAIL channels: 1014 empty row stretches over 30 um, longest 787.20 um in row ROW_314

.. code-block:: text

   own checks: every check PASS but channels (flat_timing, tap_spread, clock_insertion,
     hold_share, utilization, tm2_spacing, clock_slew, port_budgets, memory_gate)
   SCAN PASS tdu_rx (chains 472, 473, 473, 473), SCAN PASS tdu (2,330, 2,334, 2,334, 2,334, 72)
   PASS equiv: all 7752 points proven; damaged partition rejected
   PASS abstract; damaged abstract rejected
   PASS antenna: no net over the ratio of 200 (partition)
   FOURSTATE PASS; damaged patched RTL rejected
   PASS views-check (17 read-backs)
   PASS macro_pins: the pins of both memories change only at clk edges; released top rejected
   PASS antenna: no net over the ratio of 200 (top); the report with a net over the limit rejected
   signoff: 10015 s
   signoff: failed: signoff-reset-safe own-checks-reset-safe

The run took 10,015 s, beside ``.ci/run`` (1,902 s), the two ``--record`` runs below and a
stricter-deck run of the top on this GDS, so it was not timed alone. The failed steps are
``record`` of the top, below, and ``channels``, the row of ``signoff/pending``.

The partition's final DEF equals that of the working build whose stricter-deck readings
``runs/antenna_strict.rst`` gives, byte for byte. The top failed only ``record``: the figures
recorded for release 1.4 count 1,598 excepted endpoints, and this layout has 1,602. Its timed
endpoints differ from release 1.4's in ``shift`` by the input pins of the diodes that the top's
antenna repair placed (``ANTENNA_22``, ``ANTENNA_23``, ``ANTENNA_44`` and ``ANTENNA_45`` in place
of ``ANTENNA_17`` and ``ANTENNA_19``), read by ``signoff run --only exceptions,constrained`` on
the rebuilt release 1.4 top and compared with this run's audit. The
sign-off runs with ``--record`` on the same build (``make_signoff_10_record``) wrote the new
figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS tdu_reset_safe: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS tdu_rx_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The commits after the run change documents and run records, the block tables' file name and
release label in ``eco/reset_safe/Makefile.inc`` (``doc/block_tables_1_5.rst`` was written from
this run's data by the same generator), and one comment in ``flow/tdu_rx/eco.tcl``. A later
commit moves the diodes' names and their creation, which ``place.tcl``, ``global_route.tcl`` and
``eco.tcl`` of the partition each wrote out, into ``flow/tdu_rx/setup.tcl``. Run again from this
run's databases with the moved code, the partition's placement, tree, global route and ECO
stages wrote databases equal to this run's byte for byte.

Changes after the releases
--------------------------

Release 1.0 is commit ecaf4c1, which records run ``make_signoff_3`` at commit a94a0da,
release 1.1 is commit 65727b2, which records run ``make_signoff_4`` at commit 86c72cf, and
release 1.2 records run ``make_signoff_7`` at commit 8197a41. What
changed after each of these runs is given below in commit order, with the reruns that checked
it.

The commits after ``make_signoff_3`` up to edc4981, the release 1.0 commit among them, change
documents and run records, with two exceptions that touch no flow stage. Commit 84dac3d adds
the target ``make interface-slack`` to ``flow/views/Makefile.inc`` (its script,
``tests/tables/interface_slack.tcl``, is older), and commit 6754a3f rewrites a comment in
``flow/antenna/Makefile.inc``. The RTL and testbench of release 1.0 are locked as they stand
at edc4981.

The commits after ``make_signoff_4`` up to the release 1.1 commit 65727b2 change only
documents, run records and the figure in ``signoff/pending``.

Commits 36ddcc1 and d735461 fold repeated code of ``model/gen_cases.py`` and
``eco/track_hold/change.tcl`` into helpers. The cases regenerate unchanged, and the ECO
rebuilt from the folded script wrote the same DEF and netlist as ``make_signoff_4`` (compared
byte for byte).

Commit 1d43b17 adds six faults planted in the hold logic to the ECO's sign-off configuration,
so its check ``faults`` now judges the run ``hold``, and runs them in ``make ci``. It changes
no design file. Run ``make_signoff_5`` at this commit signed off all three designs again.

Commit 7071247 writes the planted faults' patches from a generator
(``tests/cases/track_hold_faults.sh``) and gives the two ECO-only sign-off targets one recipe.

Commit 06a6e23 moves code that the own checks, the view read-backs, the damaged cases, the
pictures and the top's two finish stages had in common into shared files. Run
``make_signoff_6`` at this commit signed off all three designs again. The DEFs of both levels
and of the ECO'd top, and the netlists of both tops, equal those of ``make_signoff_4`` and
``make_signoff_5`` byte for byte, and ``channels`` misses by the same figures.

Commit d1dd11b, after run ``make_signoff_6``, lets a view read-back whose read stops end its
session cleanly after the fail record, so that ``views-check`` reports the reason, and gives
``flat_timing``, ``port_budgets`` and ``clock_slew`` one chooser of modes and corners.
``make own-checks``, ``make own-checks-bad``, ``make own-checks-eco``, ``make views-check`` and
``make views-check-bad`` were run again at that commit on final data equal byte for byte to
that run's. The verdicts, the figures and the rejected damaged inputs were the same, and the
logs of the five flat checks of release 1.1 equal those of ``make_signoff_6`` but for the
times.

The commits after run ``make_signoff_7`` at 8197a41 change documents, run records, the
figure in ``signoff/pending`` and the block tables and pictures that the run wrote, with one
exception. Commit 9529609 moves the netlist queries that ``eco/track_hold/change.tcl`` and
``eco/hold_sync/metal.tcl`` both had into ``flow/lib/eco_netlist.tcl``, lets ``metal.tcl`` use
the release 1.1 versions of ``source_net`` and ``buffer_tree`` and derive its free spares from
the list of used ones, and moves the patch writer of the two fault generators into
``tests/cases/fault_patch.sh``. The release 1.1 ECO, layout A and layout B, rebuilt from these
scripts, gave final DEFs, netlists and change logs equal to those of ``make_signoff_7`` byte
for byte, and both generators wrote their 12 patches unchanged. The sign-off runs were not
repeated on this data, because it equals that of the run.
