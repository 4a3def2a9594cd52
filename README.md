# Marmoset-TDU

Marmoset-TDU is the pilot-aided timing and deskew unit of a 4x4 line-of-sight MIMO backhaul
modem, in IHP SG13G2 at 120 MHz. Each of the four receive streams is held in a 1,024-sample
buffer, correlated during pilot blocks against the pilot sequences of the four transmitters, and
released to the MIMO equalizer through a 4-tap, 32-phase interpolator. After each pilot block the
top level collects the correlations over a ring, fits the 16 path delays, splits them by least
squares into common, per-receiver and per-transmitter parts, smooths them and moves the four
interpolators. The four receive chains are one hardened partition (`tdu_rx`) placed four times
around a cross-shaped spine (`tdu`).

<img src="doc/images/tdu_1_5_final.png" alt="Routed top of release 1.5" width="360">

The picture is the routed top of release 1.5 from the clean run `make_signoff_10`. It shows the
four partitions as abstracts around the cross-shaped spine, with the two top SRAMs along the
north side of the horizontal arm. The spare-cell islands of the top are marked in
`doc/images/tdu_1_5_spares.png`, and the routed partition of the same run is in
`doc/images/tdu_rx_1_5_final.png`.

The current design is release 1.5. It has the RTL of release 1.4 and new layouts of both levels
with antenna diodes: the partition's flow fixes a diode on the row site beside each signal input
and puts one beside each SRAM input that a logic cell drives, so that no net of either level
reads over the ratio of 200 on the stricter antenna deck (`runs/antenna_strict.rst`). Its
partition is the lower-power partition of release 1.3 laid out again (`tdu_rx_lp`, signed off
by `signoff/tdu_rx_lp.toml`). Its top is laid out by release 1.0's top flow from the RTL of
releases 1.1 and 1.2 with release 1.4's two repairs of the reset behaviour, and it keeps release
1.2's spare-cell islands (`tdu_reset_safe`, signed off by `signoff/tdu_reset_safe.toml`):

- The memories' pins change only at `clk` edges when `rst_n` falls. The top's control units take
  `rst_n` at `clk` edges through `reset_sync_clocked`, and the enables of both top memories are
  gated with that reset, so a write that the reset cuts is performed whole at its own address or
  not at all.
- The register port takes no transfer from the fall of `rst_n` until its register half is
  released, and then only while the `clk` half reports that it is free, so no acknowledge can
  answer a later transfer, whatever the ratio of the two clocks.

The reset repairs are `eco/reset_safe/rtl.patch` and `eco/reset_safe/tb.patch`, applied after
the patches of releases 1.1 to 1.3 to a copy in `build/reset_safe/src/`. Their plan is in
`doc/plan.rst` (*Resets at the memories and the register port*), their review is DR-56 to DR-61,
and the runs that made release 1.4's layout are in `runs/reset_safe.rst`.

**Both levels of release 1.5 are signed off**. In the clean run `make_signoff_10` (commit
809e3fa) `tdu_rx_lp` gives `SIGNOFF PASS`, and `tdu_reset_safe` fails only `record`, because the
figures recorded for release 1.4 count 1,598 excepted endpoints and this layout has 1,602. The
run `make_signoff_10_record` on the same build, with `--record`, gives `SIGNOFF PASS` at
`tdu_reset_safe` (32 checks, `record` not compared) and at `tdu_rx_lp` (30 checks), with the
same figures, and wrote the figures of `runs/signoff.csv`. Every own check of the assembled block passes but one: the spine's rows
keep plain stretches over 30 um, which the specification does not allow. That miss is open in
`signoff/pending` with its figure and cause.

## Targets and results

Every figure comes from the clean run `make_signoff_10` at commit 809e3fa
(`runs/make_signoff.rst`), unless the row names another source.

| Target | Limit | Result | Source |
|---|---|---|---|
| Cells, all levels | about 77,000 | 76,897 placed (sign-off's `all_levels_cells`) | top sign-off |
| Partition size | about 16,000 cells | 16,164 cells without buffers and ties, LAGS = 4 | partition sign-off |
| Top size | about 13,000 cells | 12,241 cells without buffers and ties | top sign-off |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | `signoff run signoff/tdu_rx_lp.toml` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks, faults 6 of 6, in run `make_signoff_10_record` (the clean run fails `record` only) | `signoff run signoff/tdu_reset_safe.toml` |
| Partition setup, slow corner, 5% OCV, 250 ps | met | +0.319 ns, TNS 0, extracted | partition sign-off |
| Partition hold, fast corner | met | +0.034 ns, both modes | partition sign-off |
| Partition skew | at most 0.35 ns | 0.325 ns | partition sign-off |
| Top setup and hold, partitions by their views | met | +0.459 ns and +0.038 ns | top sign-off |
| Main clock 120 MHz, flat, both levels extracted | met | setup +0.310 ns (slow), hold +0.026 ns (fast), both modes, no net unannotated | own check `flat_timing` |
| Tap spread | at most 60 ps | 3.5 ps slow (taps 1.151 to 1.154 ns), 2.5 ps fast | own check `tap_spread` |
| Insertion | at most 5.1 ns | 2.812 ns slow, 1.225 ns fast | own check `clock_insertion` |
| Skew over every register | at most 0.6 ns | 0.348 ns slow, 0.198 ns fast | own check `clock_insertion` |
| Partition port budgets, four placements | inside every budget | met at every placement, corner and mode: worst late margin 0.151 ns (`u_rx0/scan_in[0]`, slow), worst early margin 0.259 ns | own check `port_budgets` |
| Memories idle from the clocked reset's edge | met | setup +3.248 ns (pilot `A_MEN`, slow), hold +0.883 ns (correlation `A_MEN`, fast) | own check `memory_gate` |
| Memory pins change only at `clk` edges | proven | both memories, by induction from any state | `make formal-macro-pins` |
| Slew | at most 1 ns | met at both levels, every corner and mode | sign-off of both levels, own check `clock_slew` |
| DRC, LVS, routing, antenna | clean | clean at both levels | sign-off of both levels |
| Antenna, stricter deck | ratio at most 200 | met: no net over 200 at either level; the worst partition net reads 197.7 | `make antenna-strict` in run `make_signoff_10`; the worst figure from a copy of the deck at 120 (`runs/antenna_strict.rst`) |
| IR drop | 1.5% a level | partition 0.03%, top 0.09% | sign-off of both levels |
| Power, workload | | partition 16.51 mW each, block 74.54 mW with the four partitions | sign-off of both levels |
| Partition utilization | 56% | 56.0% at floorplan, 59.4% routed (own check within 55.8 to 60.5%) | own check `utilization` |
| Hold buffers | under 8% of cell area | partition 1.83%, top 2.80%, block 2.02% | own check `hold_share` |
| Plain channels at the top | at most 30 um | **not met**: 1,014 empty row stretches over 30 um, the longest 787.20 um | own check `channels` |
| TopMetal2 spacing | 5 um beside wide lines | met, closest pair 20 um | own check `tm2_spacing` |
| Scan shift through every chain | every chain shifts | met: partition chains of 472 to 473 flops, top chains of 2,330, 2,334, 2,334, 2,334 and 72 | `make scan-shift-reset-safe`, `make scan-shift-rx-lp` |
| `samples_per_kcycle` | at least 1,000 | 1,000 | both levels' sign-off |
| `solve_cycles` | at most 700 | 206 | both levels' sign-off |
| `sample_latency_cycles` | at most 13 | 12 | both levels' sign-off |
| Coverage, lines and branches | 90% each | top 100% and 99.7%, partition 100% and 100% | both levels' sign-off |
| Gate-level runs | every run from every start | pass at both levels | both levels' sign-off |

The flat tables of the assembled block (timing by mode and corner, taps, insertion and skew,
hold buffers, IR drop) are in `doc/block_tables_1_5.rst`, written by `make tables-reset-safe`
from the data of run `make_signoff_10`. The run records are in `runs/` (`runs/runs.csv` and one `.rst` for
each deciding run), and `runs/signoff.csv` holds the figures that `signoff run --record` wrote
for each level of every release.

## What is open

One target is missed, and it is the only row in `signoff/pending`:

- **Plain channels at the top** (DR-9, DR-18, DR-24). Arms sized for the wires along them are
  about a quarter full of the spine's cells, which are packed at 56% to meet timing, so long
  row stretches stay empty. Release 1.5's top has 1,014 stretches, the longest 787.20 um. The best outline tried, run
  `tdu_channels_14` (2,350.08 x 2,196.18 um, 8.7% less area), cuts the stretches to 251 at
  global route, routes without violations and meets functional setup after its first ECO, but
  keeps 141 long stretches in the horizontal arm. It is not adopted: its trial sign-off run
  failed on the scan chain's last crossing, on slew, load and clock fanout limits and on two
  Metal4 spacing markers beside the clock trunk at the hub, and the review of it raised DR-28
  to DR-31 (`runs/tdu_channels.rst`). Release 1.5 keeps release 1.0's floorplan, so that the
  block's outline and pins do not change.

These are not failing checks, so they have no row there, but they are weaknesses of the
release:

- A partition clears its ring register as soon as `rst_n` falls, and `ring_valid_q` in the
  collector samples it. A reset that falls within that register's setup window during a drain
  can make it metastable one edge before the clocked reset holds the correlation memory idle
  (DR-58). Neither simulation nor the proof models metastability.
- `clk` must run while `rst_n` is asserted, because the top's control units take the reset at
  its edges (DR-57). The integration guide states the rule.
- After `reg_rst_n` drops a `PILOT` or `CORR` access, the next transfer waits for the dropped
  access to end, so its acknowledge can come later than the interface's bound for a transfer,
  which states this exception (DR-61). The bench does not measure it.
- The bench can't show that a write raised across `rst_n` is performed once, because doing the
  same write twice leaves no difference at the pins. The run `rst_core` checks its one
  acknowledge, its timing and its effect.
- A `clk_free` set from the reset alone, without the request level, passes every bench run,
  because `clk_ready` still keeps the port correct and only an earlier first acknowledge at
  a fast `reg_clk` would show it. `reg_clk` is stopped in the bench only across an `rst_n`
  pulse (`doc/verification.rst`).
- The spare cells of the top and the slew and fanout repair are placed by scripts on the routed
  top (`eco/spares/spares.tcl`, `eco/reset_safe/slew.tcl`), not by the flow before routing.
  The repair resized one buffer and split one clock buffer of the `INTERP` gate's tree in two
  (`runs/reset_safe.rst`).
- On the stricter antenna deck the partition's logic nets come close to the limit: the worst
  reads 197.7, and 59 read over 120. Their drivers join them only on a higher layer, which the
  router's own check passes, so no flow step lowers them, and a new route can move one over
  200. `make signoff` runs the deck on both levels and fails then; `make ci` does not run it.
- The top's diode beside each partition pin is legalized where there is room, up to 130 um
  from the pin in release 1.4's layout, and the router joined that one only through Metal5.
  The diode fixed beside the pin inside the partition protects the top's wire instead.
- The partition has no spare cells, so a change of function inside `tdu_rx` still needs new
  base layers, a partition layout with its own sign-off and new partition views.
- A restart written in the first cycle of a solve that takes a pending restart is lost
  (DR-38), which the interface states.
- The four spare flops join scan chain 2, the longest (DR-41 asked for chain 0 or 1).
- Six of sign-off's mutants survive on the partition of release 1.3 (a missing reset flushed
  while the reset is held, a select stuck at the value that the top drives, and two that only
  read a memory more often), and no test was added for them (`doc/verification.rst`).
- A clock gate's enable or test enable stuck at 1 in the partition makes its registers load
  their own value, so no scan pattern can detect it, and the scan simulation shifts but runs no
  capture cycle that would find an enable stuck at 0 (DR-54). No four-state simulation of the
  netlists was run.
- Two lists of the partition's clock gates are kept by hand: the probed enables of
  `tests/fourstate/gate_enables.sv` and the gates of `runs/scripts/gate_timing.tcl`. The
  partition's tree script, `flow/tdu_rx_lp/cts.tcl`, repeats `flow/tdu_rx/cts.tcl` but for the
  tree command.
- The ECO's search for repeaters between partitions follows one buffer on each net.
- Sign-off draws 30 mutants on the whole top, so the hold logic of releases 1.1 and 1.2 is
  judged by six faults planted there by hand (`[[fault]]` in `signoff/tdu_reset_safe.toml`),
  each of which the run `hold` catches. Eight of the top's mutants survive, none in the logic
  that release 1.4 changes (`doc/verification.rst`).

## Using the repository

The project needs the `signoff` command installed on the machine, which is the project's
sign-off, together with Yosys (with `read_slang`), SBY with Yices, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the IHP SG13G2 PDK at `$PDK_ROOT` with OpenROAD-flow-scripts'
platform at `$FLOW_HOME`.

The test command is `make ci`. From a clean checkout on 15 cores, `.ci/run` passed in 1,902 s
at commit 809e3fa, beside `make signoff`. It was not timed alone.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-tests and cases, the four-state simulation of the top's RTL with its damaged copy, `signoff run --only lock,design,bench,coverage,mutants` on the partition and the top, the planted faults of the hold logic, the partition through placement with its early sign-off, the top's early sign-off, the partition's proof of unchanged function with its damaged case, and the proof of the memories' pins with its failing case |
| `make signoff SIGNOFF_RUN=<run>` | Release 1.5 from scratch: both partitions' layouts (release 1.0's is the start of the new partition's frozen check), the partition's sign-off run, proof, abstract check and scan shift, the top's layout with its spare cells and its slew repair, its sign-off run, own checks, block tables, scan shift, four-state simulation, views with their read-back, the proof of the memories' pins and the stricter antenna deck on both levels' GDS with its failing case |
| `make final-rx-lp`, `make signoff-rx-lp` | The partition to GDS with its views in `build/tdu_rx_lp/views/`, then its full sign-off run |
| `make final-reset-safe`, `make signoff-reset-safe` | The top to GDS in `build/reset_safe/final/`, then its full sign-off run |
| `make own-checks-reset-safe`, `make own-checks-bad-reset-safe` | The project's own sign-off scripts on the block (`doc/checks.rst`), and each on its damaged input |
| `make views-reset-safe` | The hand-off views of both levels in `build/reset_safe/views/`, read back against the layout |
| `make tables-reset-safe TABLES_RUN=<run>` | `doc/block_tables_1_5.rst` from the final data of both levels |
| `make scan-shift-reset-safe`, `make scan-shift-rx-lp` | Scan shift simulation through every chain of the block and of the partition alone |
| `make check-function-reset-safe`, `make check-faults-reset-safe`, `make fourstate-reset-safe` | The top's function checks, the six planted faults of the hold logic, and the four-state simulation with every clock gate enable checked |
| `make formal-macro-pins`, `make formal-macro-pins-bad` | The proof that the memories' pins change only at `clk` edges, and the same proof failing on release 1.2's top |
| `make equiv-rx-power`, `make equiv-rx-power-bad`, `make check-abstract-rx-lp` | The partition's proof of unchanged function against release 1.2's, its damaged case, and its abstract against release 1.0's |
| `make power-breakdown-rx-lp` | The partition's power by group and unit, and its idle clocking, from its sign-off run |
| `make antenna-strict`, `make antenna-strict-bad` | The stricter copy of the kit's antenna deck on both levels' GDS, markers listed by net, failing on a net over 200; and the listing failing on a report with one such net |
| `make model-check` | Model self-tests, and the committed cases against their generator |

Stages are rebuilt when the content of their sources changes, through stamps in `build/stamps/`.
`build/` may be a link to a folder outside the checkout. The rules of releases 1.0 to 1.3
(`make final-top`, `make eco-top`, `make spares-top`, `make metal-top`, `make final-lp` and
their checks) are still in the Makefiles, but `make signoff` and `make ci` no longer run them.
They are run by `make signoff` at commit fc5b328, and their results are in
`doc/releases.rst`.

## Releases

| Release | Commit | Change |
|---|---|---|
| 1.0 | ecaf4c1 | Both levels, signed off in run `make_signoff_3` |
| 1.1 | 65727b2 | `CONTROL.hold`, a per-stream hold of the delay tracking, as an ECO on the released top (`tdu_track_hold`) |
| 1.2 | bd2a3e6 | Spare-cell islands in the top's base layers (`tdu_spares`), and the hold bits taken in a solve's first cycle by a change in metal and vias (`tdu_hold_sync`) |
| 1.3 | none | The partition laid out again at lower power (`tdu_rx_lp`, 16.5 mW for 20.3 mW), signed off in release 1.2's top (`tdu_lp`); no clean run passed its top, and release 1.4 takes its partition |
| 1.4 | c75c5b7 | The reset repairs of the top and a new layout of the top with the partition of release 1.3 |
| 1.5 | the commit that records run `make_signoff_10` | Antenna diodes beside the partition's inputs and SRAM inputs, and new layouts of both levels |

The layouts of the tops of releases 1.0 to 1.3, the scripts of their ECOs and metal change
(`eco/track_hold/eco.tcl`, `eco/spares/spares.tcl` on release 1.1's top, `eco/hold_sync/metal.tcl`)
and release 1.3's copy of layout B are built by `make signoff` at commit fc5b328. Release 1.4
runs release 1.0's top flow and the spare-cell script again on its own top, and applies the RTL
and testbench patches of releases 1.1 and 1.2 before its own. Release 1.5 runs the same flows,
with the partition's diodes, on both levels. How each release was made, and its figures target
by target, are in `doc/releases.rst`.

## Documents

- `doc/interface.rst`: ports, registers, arithmetic and timing at the pins of both levels.
- `doc/integration.rst`: the guide for the team that places the block.
- `doc/block_tables_1_5.rst`: flat timing, clock and power tables of the assembled block
  (`doc/block_tables_1_4.rst` for release 1.4).
- `doc/plan.rst`: floorplan, clocking, power, test, spare cells, the power recovery of the
  partition, the reset repairs of release 1.4 and the derivation of sizes and margins.
- `doc/design_review.rst`: the review table with the test or run that covers each finding.
- `doc/verification.rst`: the testbench's runs, the directed cases and coverage.
- `doc/checks.rst`: the project's own sign-off scripts and the proof of the memories' pins.
- `doc/releases.rst`: how releases 1.0 to 1.4 were made and their figures, with their block
  tables in `doc/block_tables.rst`, `doc/block_tables_1_1.rst` to `doc/block_tables_1_4.rst`
  and the partition's power before and after in `doc/rx_power_tables.rst`.
- `runs/reset_safe.rst`: the layouts of release 1.4's top.
- `runs/antenna_strict.rst`: the stricter antenna deck on each release, and the diodes of
  release 1.5.
- `runs/make_signoff.rst`: the clean runs of `make signoff`, and what changed after each release.
- `runs/rx_power.rst`, `runs/release_1_2.rst`: the partition's power and layouts of release 1.3,
  and the trial runs of release 1.2.
