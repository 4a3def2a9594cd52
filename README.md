# Marmoset-TDU

Marmoset-TDU is the pilot-aided timing and deskew unit of a 4x4 line-of-sight MIMO backhaul
modem, in IHP SG13G2 at 120 MHz. Each of the four receive streams is held in a 1,024-sample
buffer, correlated during pilot blocks against the pilot sequences of the four transmitters, and
released to the MIMO equalizer through a 4-tap, 32-phase interpolator. After each pilot block the
top level collects the correlations over a ring, fits the 16 path delays, splits them by least
squares into common, per-receiver and per-transmitter parts, smooths them and moves the four
interpolators. The four receive chains are one hardened partition (`tdu_rx`) placed four times
around a cross-shaped spine (`tdu`).

<img src="doc/images/tdu_final.png" alt="Routed top" width="360">

The picture is the routed top of run `make_signoff_3`, which runs `make_signoff_5` and
`make_signoff_6` wrote again byte for byte, as they did the two pictures named below. It shows
the four partitions as abstracts around the cross-shaped spine, with the two top SRAMs along
the north side of the horizontal arm. The routed partition alone is in
`doc/images/tdu_rx_final.png`.

**Both levels are signed off** (`SIGNOFF PASS` at `tdu_rx` and at `tdu` in the clean run
`make_signoff_3`, commit a94a0da, and again in `make_signoff_6` and `make_signoff_7`), and every own
check of the assembled block passes but one: the spine's rows keep plain stretches over
30 um, which the specification does not allow. That miss is open in `signoff/pending` with its
figure and cause, so the block is handed off as release 1.0 with that item open. Release 1.1
adds `CONTROL.hold`, a per-stream hold of the delay tracking, as a functional ECO on the
released top. It is signed off as `tdu_track_hold` with the same open item (see *Release 1.1*
below). Release 1.2 adds spare-cell islands to the top's base layers (`tdu_spares`) and then
makes a solve take the hold bits in its first cycle by a change in metal and vias alone
(`tdu_hold_sync`), both signed off in the clean run `make_signoff_7` (see *Release 1.2*).
Release 1.3 lays out the partition again at lower power (`tdu_rx_lp`, 16.5 mW for 20.3 mW) and
signs off release 1.2's top unchanged with its views (`tdu_lp`, see *Release 1.3*).

## Targets and results

Every figure comes from the clean run `make_signoff_3` at commit a94a0da (`runs/make_signoff.rst`),
unless the row names another run. The clean runs `make_signoff_4` (commit 86c72cf),
`make_signoff_5` (commit 1d43b17), `make_signoff_6` (commit 06a6e23) and `make_signoff_7`
(commit 8197a41), which also signed off the later releases, rebuilt both levels of release 1.0
to the same DEFs and figures.

| Target | Limit | Result | Source |
|---|---|---|---|
| Cells, all levels | about 77,000 | 76,408 placed (sign-off's `all_levels_cells`) | top sign-off |
| Partition size | about 16,000 cells | 15,859 cells without buffers and ties, LAGS = 4 | partition sign-off |
| Top size | about 13,000 cells | 12,972 cells without buffers and ties | top sign-off |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `signoff run signoff/tdu_rx.toml` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | `signoff run signoff/tdu.toml` |
| Partition setup, slow corner, 5% OCV, 250 ps | met | +0.364 ns, TNS 0, extracted | partition sign-off |
| Partition hold, fast corner | met | +0.029 ns, both modes | partition sign-off |
| Partition skew | at most 0.35 ns | 0.332 ns | partition sign-off |
| Top setup and hold, partitions by their views | met | +0.391 ns and +0.039 ns | top sign-off |
| Main clock 120 MHz, flat, both levels extracted | met | setup +0.356 ns (slow), hold +0.020 ns (fast), both modes, no net unannotated | own check `flat_timing` |
| Tap spread | at most 60 ps | 4.3 ps slow (taps 1.162 to 1.167 ns), 3.0 ps fast | own check `tap_spread` |
| Insertion | at most 5.1 ns | 2.989 ns slow, 1.282 ns fast | own check `clock_insertion` |
| Skew over every register | at most 0.6 ns | 0.356 ns slow (spine registers 2.677 to 2.964 ns, partition registers 2.633 to 2.989 ns), 0.172 ns fast | own check `clock_insertion` |
| Partition port budgets, four placements | inside every budget | met at every placement, corner and mode: worst late margin 0.207 ns (`u_rx0/ring_out_data[23]`, slow), worst early margin 0.263 ns | own check `port_budgets` |
| Slew | at most 1 ns | met at both levels, every corner and mode | sign-off of both levels, own check `clock_slew` |
| DRC, LVS, routing, antenna | clean | clean at both levels | sign-off of both levels |
| Antenna, stricter deck | ratio at most 200 | two SRAM input nets of the partition at 219.8 and 205.7, none in the spine | `make antenna-strict`, `runs/antenna_strict.rst` |
| IR drop | 1.5% a level | partition 0.07%, top 0.10% | sign-off of both levels |
| Power, workload | | partition 20.3 mW each, top 89.5 mW with the four partitions | sign-off of both levels |
| Partition utilization | 56% | 56.0% at floorplan, 59.7% routed (own check within 55.8 to 60.5%) | own check `utilization` |
| Hold buffers | under 8% of cell area | partition 2.37%, top 2.99%, block 2.49% | own check `hold_share` |
| Plain channels at the top | at most 30 um | **not met**: 1,009 empty row stretches over 30 um, the longest 812.16 um | own check `channels` |
| TopMetal2 spacing | 5 um beside wide lines | met, closest pair 20 um | own check `tm2_spacing` |
| Scan shift through every chain | every chain shifts | met: partition chains of 472 to 473 flops, top chains of 2,327 to 2,332 and 69 | `make scan-shift` |
| `samples_per_kcycle` | at least 1,000 | 1,000 | both levels' sign-off |
| `solve_cycles` | at most 700 | 206 | both levels' sign-off |
| `sample_latency_cycles` | at most 13 | 12 | both levels' sign-off |
| Coverage, lines and branches | 90% each | top 100% and 99.7%, partition 100% and 100% | both levels' sign-off |
| Gate-level runs | every run from every start | pass at both levels from three random starts and all ones | both levels' sign-off |

The flat tables of the assembled block (timing by mode and corner, taps, insertion and skew,
hold buffers, IR drop) are in `doc/block_tables.rst`, written by `make tables`, last in run
`make_signoff_7` with the same figures. The run records are in `runs/` (`runs/runs.csv` and one
`.rst` for each deciding run), and `runs/signoff.csv` holds the figures that
`signoff run --record` wrote for both levels, for the tops of releases 1.1, 1.2 and 1.3 and
for release 1.3's partition.

## What is open

One target is missed, and it is the only row in `signoff/pending`:

- **Plain channels at the top** (DR-9, DR-18, DR-24). Arms sized for the wires along them are
  about a quarter full of the spine's cells, which are packed at 56% to meet timing, so long
  row stretches stay empty. The best outline so far, run `tdu_channels_14`
  (2,350.08 x 2,196.18 um, 8.7% less area), cuts the stretches to 251 at global route, routes
  without violations and meets functional setup after its first ECO, but keeps 141 long
  stretches in the horizontal arm. It is not adopted yet: its trial sign-off run failed on the scan
  chain's last crossing, on slew, load and clock fanout limits and on two Metal4 spacing
  markers beside the clock trunk at the hub, and the review of it raised DR-28 to DR-31
  (`runs/tdu_channels.rst`). The later releases do not move this item: the release 1.1 block
  has 1,008 stretches and both release 1.2 blocks 992, whose spare cells fill a few, the
  longest 812.16 um in each (run `make_signoff_7`).

These are not failing checks, so they have no row there, but they are weaknesses of the
releases:

- Two nets into the partition's SRAMs read 219.8 and 205.7 on the stricter antenna deck, which
  ignores the driver's diffusion. The kit's deck passes both (`runs/antenna_strict.rst`).
- Mutant survivors that change no pin value are listed in `doc/verification.rst`.
- The ECO's search for repeaters between partitions follows one buffer on each net, so a second
  buffered branch of the same net would be left as it is. In the final database of the release
  run no net from a partition output, through its buffers, feeds more than one buffer.
- Release 1.1 reads `hold` 17 cycles after a solve takes `restart`, `shift` and `update`, so a
  `CONTROL` write that must release a hold and restart the smoothing in one solve has to wait
  for `STATUS.busy` at 0 (DR-33). Release 1.2 takes the bits together. In both, a restart
  written in the first cycle of a solve that takes a pending restart is lost (DR-38), which
  the interface states.
- The partition has no spare cells, so a change of function inside `tdu_rx` still needs new
  base layers, a partition layout with its own sign-off and new partition views at every top.
- Release 1.2's metal change routes the four `track_hold` nets again below Metal5, which
  removes one Via4 and its Metal5 pad from each, so the Via4 and Metal5 masks change at those
  four points. A branch-only edit of the old wires was not tried (`runs/release_1_2.rst`).
- The four spare flops of release 1.2 join scan chain 2, the longest, which grows from 2,335
  to 2,339 flops (DR-41 asked for chain 0 or 1).
- None of the 50 mutants that sign-off drew on the patched RTL of release 1.1 or of release 1.2
  fell on the hold logic. Six faults planted there by hand in each release (`[[fault]]` in
  `signoff/tdu_track_hold.toml` and `signoff/tdu_hold_sync.toml`) stand in for them, and the
  run `hold` catches each one (`doc/verification.rst`). A fault that drops the reset of
  `update_hold` is not planted, because no output can show it (DR-39).
- The ECO's read-back decode sits at `read_data[8]`, about 1 mm from the two engine-state
  registers that it reads, which adds about 1.9 mm of wire. It costs no slack
  (`runs/track_hold_eco.rst`).
- Six of sign-off's mutants survive on release 1.3's partition (a missing reset flushed while
  the reset is held, a select stuck at the value that the top drives, and two that only read a
  memory more often). The bench is locked for the release, so no test was added
  (`doc/verification.rst`).
- A new gate's enable or test enable stuck at 1 makes its registers load their own value, so
  no scan pattern can detect it, and the scan simulation shifts but runs no capture cycle that
  would find an enable stuck at 0 (DR-54). A four-state simulation of the new netlist was not
  run, and the RTL's cannot show an enable that is unknown only in the netlist (DR-47).
- A draft of the release 1.3 patch (run `lp_1`) was laid out before the plan and the review
  were written. The adopted layout `lp_3` follows both (`runs/rx_power.rst`).
- Two lists of release 1.3's gates are kept by hand: the probed enables of
  `tests/fourstate/gate_enables.sv` and the gates of `runs/scripts/gate_timing.tcl`. A stale
  entry in the first stopped the four-state step of `make_signoff_8`. The new tree's script,
  `flow/tdu_rx_lp/cts.tcl`, repeats release 1.0's `flow/tdu_rx/cts.tcl` but for the tree
  command, so a later change to one must be made in the other.

## Using the repository

The project needs the `signoff` command installed on the machine, which is the project's
sign-off, together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 PDK at `$PDK_ROOT` with OpenROAD-flow-scripts' platform at
`$FLOW_HOME`.

The test command is `make ci`. From a clean checkout on 15 cores, with release 1.3's checks,
it took 2,023 s (`.ci/run` at commit 7514456, beside two sign-off runs) and 3,550 s at a lower
priority beside `make signoff` (commit d1cb477). It was not timed alone with these checks. At
commit 5a9b572, before them, it took 1,723 s alone, and at commit 06a6e23, before release
1.2's checks, 1,157 s.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-tests and cases, four-state simulation of the four releases, `signoff run --only lock,design,bench,coverage,mutants` at both levels and for releases 1.1, 1.2 and 1.3's partition, the planted faults of releases 1.1 and 1.2, release 1.3's proof and its damaged case, both partitions through placement with their early sign-off, the floorplan check, and the top's early sign-off |
| `make signoff SIGNOFF_RUN=<run>` | Both levels of release 1.0 to GDS, the sign-off command at each level, the own checks, the scan shift simulation, the four-state simulation, the hand-off views with their read-back and the block tables, then the same for release 1.1 on the ECO'd top, for release 1.2's layouts A and B, and for release 1.3's partition and top (5,968 s in run `make_signoff_7`, before release 1.3) |
| `make views`, `make views-check`, `make views-check-bad` | The hand-off views of both levels in `build/views/`, read back against the layout, and each read-back on a damaged view |
| `make tables TABLES_RUN=<run>` | `doc/block_tables.rst` from the final data of both levels |
| `make interface-slack` | Worst flat setup and hold across the partitions' pins by interface, at the slow and fast corners |
| `make final-rx`, `make signoff-rx` | The partition to GDS and its views in `build/tdu_rx/views/`, then its full sign-off run |
| `make final-top`, `make signoff-top` | The top to GDS, then its full sign-off run |
| `make own-checks`, `make own-checks-bad` | The project's own sign-off scripts (`doc/checks.rst`), and each on its damaged input |
| `make scan-shift`, `make scan-shift-bad` | Scan shift simulation through every chain at both levels, and a damaged netlist |
| `make eco-sources`, `make synth-eco` | The patched copy of the RTL and testbench of release 1.1, and its synthesis |
| `make eco-top`, `make final-eco`, `make signoff-eco` | The release 1.1 ECO on the released top, its fill and GDS, and its full sign-off run |
| `make check-faults-eco` | Sign-off's `faults` check of release 1.1: six faults planted in the hold logic, each of which the run `hold` must catch |
| `make own-checks-eco`, `make scan-shift-eco`, `make fourstate-eco`, `make views-eco`, `make tables-eco TABLES_RUN=<run>` | Release 1.1's own checks, scan shift, four-state simulation, views with their read-back, and `doc/block_tables_1_1.rst` |
| `make hold-sync-sources`, `make synth-hold-sync` | The patched copy of the RTL and testbench of release 1.2 (both releases' patches), and its synthesis |
| `make spares-top`, `make final-spares`, `make signoff-spares` | Release 1.2's layout A: spare-cell islands in the 1.1 top, its fill and GDS, and its full sign-off run |
| `make metal-top`, `make final-hold-sync`, `make signoff-hold-sync` | Release 1.2's layout B: the change in metal on A's spares, its GDS, and its full sign-off run |
| `make check-function-hold-sync`, `make check-faults-hold-sync`, `make fourstate-hold-sync` | Release 1.2's function checks, its six planted faults, and its four-state simulation |
| `make own-checks-spares`, `make scan-shift-spares`, `make scan-shift-spares-bad` | Layout A's own checks and scan shift, and the scan trace on a clocked spare |
| `make own-checks-hold-sync`, `make scan-shift-hold-sync`, `make views-hold-sync`, `make tables-hold-sync TABLES_RUN=<run>` | Layout B's own checks, scan shift, views of release 1.2 with their read-back, and `doc/block_tables_1_2.rst` |
| `make rx-power-sources`, `make final-rx-lp`, `make signoff-rx-lp` | Release 1.3: the patched copy of the RTL, the lower-power partition to GDS with its views in `build/tdu_rx_lp/views/`, and its full sign-off run |
| `make final-lp`, `make signoff-lp`, `make own-checks-lp`, `make views-lp`, `make tables-lp TABLES_RUN=<run>`, `make power-tables-lp TABLES_RUN=<run>` | Release 1.3's top (layout B with the new partition's GDS), its sign-off run, own checks, views of both levels with their read-back, `doc/block_tables_1_3.rst` and `doc/rx_power_tables.rst` |
| `make equiv-rx-power`, `make equiv-rx-power-bad`, `make fourstate-rx-power`, `make check-abstract-rx-lp`, `make scan-shift-rx-lp`, `make scan-shift-lp` | Release 1.3's proof of unchanged function and its damaged case, four-state simulation with every gate enable checked, the abstract against release 1.0's, and scan shift of the new partition alone and in the block |
| `make power-breakdown-rx`, `make power-breakdown-rx-lp` | A partition's power by group and unit, and its idle clocking, from its sign-off run |
| `make antenna-strict` | The stricter copy of the kit's antenna deck on both levels' GDS, markers listed by net |
| `make place-rx`, `make place-top` | Synthesis through placement of each level |
| `make check-floorplan-rx` | Holds the placed partition to its floorplan and scan targets |
| `make fourstate` | Four-state simulation of the RTL after reset (Icarus) |
| `make model-check` | Model self-tests, and the committed cases against their generator |

Stages are rebuilt when the content of their sources changes, through stamps in `build/stamps/`.
`build/` may be a link to a folder outside the checkout.

## Release 1.0

Release 1.0 is commit ecaf4c1. It quotes the clean run `make_signoff_3` at commit a94a0da
(4,980 s), in which `tdu_rx` passes sign-off with 30 checks and `tdu` with 31, and every own
check passes except `channels`. Its figures are in *Targets and results* above. The RTL and
testbench of release 1.0 are locked as they stand at edc4981.

These items are open in release 1.0 (see *What is open*):

- Plain channels at the top, 1,009 empty row stretches over 30 um, the one row in
  `signoff/pending`
- Two SRAM input nets of the partition over 200 on the stricter antenna deck
- Mutant survivors that change no pin value
- The ECO's repeater search between partitions, which follows one buffer on each net

The commits after the release up to edc4981 add `make interface-slack` and otherwise change
documents, run records and one comment, with no flow stage touched (`runs/make_signoff.rst`,
*Changes after the releases*). The clean run `make_signoff_7` rebuilt both levels byte for byte.

`make signoff` builds the hand-off views of both levels under `build/views/tdu/` and
`build/views/tdu_rx/`, and `make views` writes them again from the final data:

| View | `tdu` | `tdu_rx` |
|---|---|---|
| Layout | `tdu.gds` | `tdu_rx.gds` |
| Abstract | `tdu.lef` | `tdu_rx.lef` |
| Netlist | `tdu.v` | `tdu_rx.v` |
| Timing model, slow, typical and fast | `tdu_slow.lib`, `tdu_typ.lib`, `tdu_fast.lib` | `tdu_rx_slow.lib`, `tdu_rx_typ.lib`, `tdu_rx_fast.lib` |
| Parasitics at each corner | `tdu_slow.spef`, `tdu_typ.spef`, `tdu_fast.spef` | `tdu_rx_slow.spef`, `tdu_rx_typ.spef`, `tdu_rx_fast.spef` |
| Constraints by mode | `tdu.func.sdc`, `tdu.shift.sdc` | `tdu_rx.func.sdc`, `tdu_rx.shift.sdc` |

How to place and time the block is in `doc/integration.rst`.

## Release 1.1

Release 1.1 adds `CONTROL.hold` (bits 11:8, one bit per stream), which holds a stream's
interpolator setting during a fade while the other streams keep tracking
(`doc/interface.rst`, *Holding a stream's setting*). It is an ECO on the released top:

- `rtl/` and `tb/` stay as released. `eco/track_hold/rtl.patch` and `eco/track_hold/tb.patch`
  are applied by make to a copy in `build/track_hold/src/`, and `designs/tdu_track_hold.json`
  names the copy. The bench adds the run `hold` (`doc/verification.rst`).
- `make eco-top` runs `eco/track_hold/eco.tcl` on `build/tdu/final.odb`, the released top that
  the 1.0 flow rebuilds. It adds four scan flops in chain 2 beside `pilot_set[0]`, masks the
  solve's update for each stream, adds the read-back bits, and routes the touched nets again.
  No partition, pin or start cell moves (`runs/track_hold_eco.rst`).
- `signoff/tdu_track_hold.toml` includes the top's locked limits, proves the ECO netlist
  against the patched synthesis, and has a `[frozen]` table and goals of its own.
- The design review of the change is DR-32 to DR-36 in `doc/design_review.rst`.

Release 1.1 is commit 65727b2, which records the clean run `make_signoff_4` at commit 86c72cf
(5,938 s). That run also rebuilt and signed off release 1.0. The figures come from the
clean run `make_signoff_6` at commit 06a6e23 (6,246 s), in which `tdu_rx`, `tdu` and
`tdu_track_hold` pass sign-off and every own check at both tops passes except `channels`. Its
DEFs and netlists equal those of `make_signoff_4` byte for byte, so the layout figures are
those of the release run. The ECO's sign-off passes 33 checks there, one more than in
`make_signoff_4`, because its check `faults` now judges the planted faults.
The figures of that run, target by target, are in `doc/releases.rst` (*Release 1.1*).

The block tables of the ECO'd block are in `doc/block_tables_1_1.rst`.
The ECO'd top is in `doc/images/tdu_1_1_final.png` (run `make_signoff_4`, written again
byte for byte by runs `make_signoff_5` and `make_signoff_6`). At the scale of the picture it
looks like release 1.0, because 102 cells were added to 18,496.

These items are open in release 1.1 (see *What is open*):

- Plain channels at the top, 1,008 empty row stretches over 30 um on the ECO'd block
- The antenna, mutant and repeater-search items of release 1.0
- A `CONTROL` write that releases a hold and restarts the smoothing must wait for
  `STATUS.busy` at 0 (DR-33)
- No mutant drawn by sign-off falls on the hold logic, and six planted faults stand in
- The read-back decode adds about 1.9 mm of wire, at no cost in slack

Later commits add the planted faults and fold repeated code of the ECO, the model, the own
checks and the views into helpers and shared files, and the clean runs `make_signoff_5`,
`make_signoff_6` and `make_signoff_7` rebuilt the same layout (`runs/make_signoff.rst`,
*Changes after the releases*).

The partitions keep their 1.0 layout and views. `make signoff` writes the 1.1 views of the top
under `build/track_hold/views/tdu/`, with the same names as above, and copies the partition's
1.0 views beside them in `build/track_hold/views/tdu_rx/`:

| View | Release |
|---|---|
| `tdu` layout, abstract, netlist, timing models, parasitics and constraints in `build/track_hold/views/tdu/` | 1.1 |
| `tdu_rx` views in `build/track_hold/views/tdu_rx/` and `build/views/tdu_rx/` | 1.0, used by both releases |
| `tdu` views in `build/views/tdu/` | 1.0 |

## Release 1.2

Release 1.2 makes a solve take `CONTROL.hold` in its first cycle, together with `restart`,
`shift` and `update`, so that one `CONTROL` write acts on one solve (`doc/interface.rst`,
*Holding a stream's setting*). The change is the kind that comes after the base layers have
gone to the fab, so release 1.2 has two layouts of the top:

- Layout A, `tdu_spares`: the 1.1 top with 20 islands of spare cells (380 cells) in its base
  layers (`make spares-top`, `eco/spares/spares.tcl`). No start cell moves, and the top's
  logic, clock tree and chains stay as in release 1.1. The plan of the islands is in
  `doc/plan.rst` (*Spare cells*).
- Layout B, `tdu_hold_sync`: A with the change made in metal and vias only, from A's spares
  (`make metal-top`, `eco/hold_sync/metal.tcl`). Four spare flops and four spare MUX2 become
  `update_hold[3:0]`, and the eight hold inputs of the masked update strobes move to them. No
  cell is added, removed, moved or resized. Its views are release 1.2.
- `eco/hold_sync/rtl.patch` and `eco/hold_sync/tb.patch` apply after release 1.1's patches to
  a copy in `build/hold_sync/src/`. The bench keeps 12 runs, and the run `hold` takes the new
  tests (`doc/verification.rst`). Six faults of the taken bits are planted in
  `signoff/tdu_hold_sync.toml`.
- The design review of the change is DR-37 to DR-45, and the trial runs of both layouts are in
  `runs/release_1_2.rst`.

Release 1.2 is commit bd2a3e6, which records the clean run `make_signoff_7` at commit 8197a41
(5,968 s). That run also rebuilt and signed off releases 1.0 and 1.1. The final DEFs and
netlists of A and B equal those behind the runs that recorded their figures
(`runs/signoff.csv`) byte for byte, and those of releases 1.0 and 1.1 equal run
`make_signoff_6`. The later commits change documents and run records, and one folds code
that the ECO scripts and fault generators repeated, whose rebuilt layouts equal the run's byte
for byte (`runs/make_signoff.rst`, *Changes after the releases*).

The figures of both layouts, target by target, are in `doc/releases.rst` (*Release 1.2*).

Every row is met but plain channels, which stays open as the one row of `signoff/pending`.
The block tables of release 1.2 are in `doc/block_tables_1_2.rst`. Layout A with its spare
cells marked is `doc/images/tdu_1_2_spares.png`.

The masks that B changes against A, from the frozen check with every layer held (a probe, not
committed, see `runs/release_1_2.rst`), are Metal1 to Metal4 with Via1 to Via3, and one Via4
with its Metal5 pad on each of the four `track_hold` nets, which the change routes again below
Metal5. TopVia1, TopMetal1, TopVia2 and TopMetal2 do not change, and Via4 and Metal5 are held
for every other net.

The picture of B is `doc/images/tdu_1_2_final.png` (run `make_signoff_7`). At its scale it
looks like release 1.1, because the spares are 380 small cells among 18,599.

These items are open in release 1.2 (see *What is open*):

- Plain channels, 992 stretches on both blocks, the longest 812.16 um
- The partition has no spare cells
- The Via4 and Metal5 points of the four `track_hold` nets, and the chain that the spares join
- A restart written in the first cycle of a solve that takes a pending restart is lost (DR-38)
- The antenna, mutant and repeater-search items of release 1.0

`make signoff` writes the 1.2 views of the top, from B, under `build/hold_sync/views/tdu/`,
with the partition's 1.0 views beside them in `build/hold_sync/views/tdu_rx/`:

| View | Release |
|---|---|
| `tdu` views in `build/hold_sync/views/tdu/` | 1.2, from layout B |
| `tdu` views in `build/track_hold/views/tdu/` | 1.1 |
| `tdu` views in `build/views/tdu/` | 1.0 |
| `tdu_rx` views in every `views/tdu_rx/` | 1.0, used by all three releases |

## Release 1.3

Release 1.3 lowers the receive partition's power and keeps its function, outline, pins and
abstract, so that its views drop into release 1.2's layout B with no change to the top
(`runs/rx_power.rst` for the measurement, `doc/plan.rst`, *Power recovery*, for the plan):

- `eco/rx_power/rtl.patch` applies after the patches of releases 1.1 and 1.2 to a copy in
  `build/rx_power/src/`. It adds 11 clock gates, on groups of 192 registers that hold in almost
  every cycle, each opened when the group's next value differs from its own or in reset, and
  by `scan_en` in shift. The bench of release 1.2 is unchanged.
- `make equiv-rx-power` proves the patched partition equal to release 1.2's at its pins and in
  every register, with each gate modelled as an enable, by induction over the matched
  registers (`doc/verification.rst`). It fails on a copy with one enable bit dropped.
- The new layout (`make final-rx-lp`, `build/tdu_rx_lp`) runs release 1.0's stage scripts with
  release 1.0's core and a clock tree built for power (`flow/tdu_rx_lp/cts.tcl`): BUF4 leaves,
  repeaters every 200 um, no dummy loads.
- `signoff/tdu_lp.toml` signs off a copy of layout B with the new partition's views, with
  every layer of the top held by `[frozen]`.
- The review of the change is DR-46 to DR-55. DR-55 came from the port budgets of the
  assembled block, and dropped a gate on the ring input that an earlier layout had.

| Figure | Release 1.0 partition | Release 1.3 partition | Source |
|---|---|---|---|
| Power at sign-off's workload | 20.30 mW | **16.51 mW** (target at most 18.27) | partition sign-off `power` |
| Clock, sequential, combinational, macro | 6.07, 6.91, 2.45, 4.87 mW | 3.21, 5.99, 2.44, 4.87 mW | partition sign-off `power` |
| Power while all streams carry samples | 27.69 mW | 23.80 mW | `signoff/tdu_rx_stream.toml` |
| Setup, hold | +0.364, +0.029 ns | +0.398, +0.033 ns | partition sign-off `slack` |
| Cells without buffers and ties | 15,859 | 16,164 | partition sign-off |

The figures come from run `lp_3` (the RTL and flow of commit f1a9a45) and the top's sign-off
run on it, `tdu_lp_record`, which
gave SIGNOFF PASS at `tdu_rx_lp` (30 checks) and `tdu_lp` (31 checks). The block takes
74.4 mW against 89.5 mW. The clean run `make_signoff_8` at commit f1a9a45 rebuilt the
partition to the same DEF byte for byte and passed every own check of the 1.3 block but
`channels`, but started the partition's sign-off before its `frozen` start existed, so
`tdu_rx_lp` failed `frozen` and `tdu_lp` failed `levels` there (`runs/make_signoff.rst`).
Run again on that build after it, they passed with 31 and 32 checks. Release 1.3 is therefore
not yet released: it needs one clean `make signoff` at a commit after e75a621.

The routed partition of run `lp_3`, whose DEF `make_signoff_8` rebuilt byte for byte, is
`doc/images/tdu_rx_1_3_final.png`. The tables by group and by unit are in `doc/rx_power_tables.rst`, the block tables of
release 1.3 in `doc/block_tables_1_3.rst`, and the figures of both levels target by target in
`doc/releases.rst` (*Release 1.3*). `make signoff` writes the 1.3 views of both levels into
`build/tdu_lp/views/`.

These items are open in release 1.3 (see *What is open*):

- One clean `make signoff` that passes at every level, which `make_signoff_8` missed for two
  faults of its own sequence, both corrected since
- Plain channels, 992 stretches on the block, as in release 1.2
- Six mutants survive on the patched partition, and the locked bench takes no new test
- A gate's enable stuck at 1 is untestable by scan, and the scan simulation runs no capture
- A draft of the patch was laid out once before the plan and the review were written

## Documents

- `doc/interface.rst`: ports, registers, arithmetic and timing at the pins of both levels.
- `doc/integration.rst`: the guide for the team that places the block.
- `doc/block_tables.rst`, `doc/block_tables_1_1.rst` and `doc/block_tables_1_2.rst`: flat timing, clock and power tables of the assembled block, releases 1.0, 1.1 and 1.2.
- `runs/make_signoff.rst`: the clean runs of `make signoff`, and what changed after each release.
- `runs/release_1_2.rst`: the trial runs of release 1.2's spare cells and metal change, and the masks it changes.
- `runs/rx_power.rst`: the partition's power by group and unit, the clock tree trials and the layouts of release 1.3.
- `doc/releases.rst`, `doc/block_tables_1_3.rst` and `doc/rx_power_tables.rst`: the figures of releases 1.1 to 1.3 target by target, the block tables of release 1.3, and the partition's power before and after.
- `doc/plan.rst`: floorplan, clocking, power, test, spare cells and the derivation of sizes and margins.
- `doc/design_review.rst`: the review table with the test or run that covers each finding.
- `doc/verification.rst`: the testbench's runs, the directed cases and coverage.
- `doc/checks.rst`: the project's own sign-off scripts.
