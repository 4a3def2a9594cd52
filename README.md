# Marmoset-TDU

Marmoset-TDU is the pilot-aided timing and deskew unit of a 4x4 line-of-sight MIMO backhaul
modem, in IHP SG13G2 at 120 MHz. Each of the four receive streams is held in a 1,024-sample
buffer, correlated during pilot blocks against the pilot sequences of the four transmitters, and
released to the MIMO equalizer through a 4-tap, 32-phase interpolator. After each pilot block the
top level collects the correlations over a ring, fits the 16 path delays, splits them by least
squares into common, per-receiver and per-transmitter parts, smooths them and moves the four
interpolators. The four receive chains are one hardened partition (`tdu_rx`) placed four times
around a cross-shaped spine (`tdu`).

![Routed top](doc/images/tdu_final.png)

The picture is the routed top (run `tdu_signoff_6`): the four partitions as abstracts around
the cross-shaped spine, with the two top SRAMs along the north side of the horizontal arm. The
routed partition alone is in `doc/images/tdu_rx_final.png`.

**Both levels pass the sign-off command** (`SIGNOFF PASS`, runs `tdu_rx_signoff_5` and
`tdu_signoff_6`), and flat timing of the assembled block meets setup and hold in both modes at
both corners. **The design is not handed off**, because two targets that the project's own
checks measure are missed: skew over every register of the block is 0.774 ns against 0.6 ns,
and the spine's rows keep plain stretches over 30 um.

The RTL is frozen (see *RTL freeze* in `doc/plan.rst`). From here an RTL change needs a reason
from a report, a review or a failing test. The partition's outline is fixed at 1,027.20 x
1,028.16 um and the top's at 2,377.62 x 2,377.62 um, with arms sized for the wires along them.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Cells, all levels | about 77,000 | 76,408 placed (sign-off's `all_levels_cells`) | `tdu_signoff_6` |
| Partition size | about 16,000 cells | 15,859 cells without buffers and ties, LAGS = 4 | `tdu_rx_synth_2`, 4cb7b58 |
| Top size | about 13,000 cells | 12,972 cells without buffers and ties | `tdu_signoff_6` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `tdu_rx_signoff_5`, d98113d |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `tdu_signoff_6`, 39aa1a3 |
| Partition setup, slow corner, 5% OCV, 250 ps | met | +0.374 ns, TNS 0, extracted | `tdu_rx_signoff_5` |
| Partition hold, fast corner | met | +0.035 ns, both modes | `tdu_rx_signoff_5` |
| Partition skew | at most 0.35 ns | 0.336 ns | `tdu_rx_signoff_5` |
| Top setup and hold, partitions by their views | met | +0.275 ns and +0.063 ns | `tdu_signoff_6` |
| Main clock 120 MHz, flat, both levels extracted | met | setup +0.275 ns (slow), hold +0.027 ns (fast), both modes, no net unannotated | own check `flat_timing` on `tdu_signoff_6` |
| Tap spread | at most 60 ps | 4.9 ps slow (taps 1.156 to 1.160 ns), 3.4 ps fast | own check `tap_spread` on `tdu_signoff_6` |
| Insertion | at most 5.1 ns | 2.984 ns slow, 1.257 ns fast | own check `clock_insertion` on `tdu_signoff_6` |
| Skew over every register | at most 0.6 ns | not met: 0.774 ns slow (top registers 2.210 to 2.589 ns, partition registers 2.623 to 2.984 ns), 0.314 ns fast | own check `clock_insertion` on `tdu_signoff_6` |
| Slew | at most 1 ns | met at both levels, every corner and mode | `tdu_rx_signoff_5`, `tdu_signoff_6` |
| DRC, LVS, routing, antenna | clean | clean at both levels | `tdu_rx_signoff_5`, `tdu_signoff_6` |
| IR drop | 1.5% a level | partition 0.04%, top 0.10% | `tdu_rx_signoff_5`, `tdu_signoff_6` |
| Power, workload | | partition 19.4 mW each, top 85.8 mW with the four partitions | `tdu_rx_signoff_5`, `tdu_signoff_6` |
| Partition utilization | 56% | 56.0% at floorplan, 59.5% routed (own check within 55.8 to 60.5%) | `tdu_rx_eco_2` |
| Hold buffers | under 8% of cell area | partition 2.32%, top 2.99%, block 2.45% | own check `hold_share` on `tdu_signoff_6` |
| Plain channels at the top | at most 30 um | not met: 1,003 empty row stretches over 30 um, the longest 812.16 um | own check `channels` on `tdu_signoff_6` |
| TopMetal2 spacing | 5 um beside wide lines | met, closest pair 20 um | own check `tm2_spacing` on `tdu_signoff_6` |
| Scan shift through every chain | every chain shifts | met: partition chains of 472 to 473 flops, top chains of 2,327 to 2,332 and 69 | `make scan-shift` on the final netlists |
| `samples_per_kcycle` | at least 1,000 | 1,000 | `tdu_signoff_6` |
| `solve_cycles` | at most 700 | 206 | `tdu_signoff_6` |
| `sample_latency_cycles` | at most 13 | 12 | `tdu_signoff_6` |
| Coverage, lines and branches | 90% each | top 100% and 99.7%, partition 100% and 100% | `tdu_signoff_6`, `tdu_rx_signoff_5` |
| Gate-level runs | every run from every start | pass at both levels from three random starts and all ones | `tdu_signoff_6`, `tdu_rx_signoff_5` |

The run records are in `runs/` (`runs/runs.csv` and one `.rst` for each deciding run).
`runs/signoff.csv` is written by `signoff run --record`. Every miss stands in
`signoff/pending` with its figure. The own checks are described in `doc/checks.rst`.

## What is open

- Skew over every register of the assembled block (0.774 ns at the slow corner). The spine's
  trees were matched to the partitions' register latency on placement estimates, and after
  routing the top's registers arrive about 0.34 ns ahead of the partitions'. The fix is to
  match them again on extracted wires, with delay buffers ahead of the spine's tree entries.
- The top's plain channels (DR-9, DR-18). Arms sized for routing are about a quarter full, and
  no outline that routes lets the spine's cells fill them.
- The stricter antenna deck has not been run on the top's GDS. Timing-driven placement at the
  top stops the session (RSZ-2008), so placement runs without it.
- Mutant survivors that change no pin value are listed in `doc/verification.rst`.

## Using the repository

The project needs the `signoff` command installed on the machine, which is the project's
sign-off, together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 PDK at `$PDK_ROOT` with OpenROAD-flow-scripts' platform at
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 20 minutes from a clean checkout on 15 cores): model self-tests and cases, four-state simulation, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through placement with its floorplan check and early sign-off, and the top's early sign-off |
| `make signoff` | Both levels to GDS, the sign-off command at each level, the own checks, the scan shift simulation and the four-state simulation (hours; outside CI) |
| `make final-rx`, `make signoff-rx` | The partition to GDS and its views in `build/tdu_rx/views/`, then its full sign-off run |
| `make final-top`, `make signoff-top` | The top to GDS, then its full sign-off run |
| `make own-checks`, `make own-checks-bad` | The project's own sign-off scripts (`doc/checks.rst`), and each on its damaged input |
| `make scan-shift`, `make scan-shift-bad` | Scan shift simulation through every chain at both levels, and a damaged netlist |
| `make place-rx`, `make place-top` | Synthesis through placement of each level |
| `make check-floorplan-rx` | Holds the placed partition to its floorplan and scan targets |
| `make fourstate` | Four-state simulation of the RTL after reset (Icarus) |
| `make model-check` | Model self-tests, and the committed cases against their generator |

Stages are rebuilt when the content of their sources changes, through stamps in `build/stamps/`.
`build/` may be a link to a folder outside the checkout.

## Documents

- `doc/interface.rst`: ports, registers, arithmetic and timing at the pins of both levels.
- `doc/plan.rst`: floorplan, clocking, power, test and the derivation of sizes and margins.
- `doc/design_review.rst`: the review table with the test or run that covers each finding.
- `doc/integration.rst`: notes for the team that places the block.
- `doc/verification.rst`: the testbench's runs, the directed cases and coverage.
- `doc/checks.rst`: the project's own sign-off scripts.
