# Marmoset-TDU

Marmoset-TDU is the pilot-aided timing and deskew unit of a 4x4 line-of-sight MIMO backhaul
modem, in IHP SG13G2 at 120 MHz. Each of the four receive streams is held in a 1,024-sample
buffer, correlated during pilot blocks against the pilot sequences of the four transmitters, and
released to the MIMO equalizer through a 4-tap, 32-phase interpolator. After each pilot block the
top level collects the correlations over a ring, fits the 16 path delays, splits them by least
squares into common, per-receiver and per-transmitter parts, smooths them and moves the four
interpolators. The four receive chains are one hardened partition (`tdu_rx`) placed four times
around a cross-shaped spine (`tdu`).

![Routed partition](doc/images/tdu_rx_final.png)

The picture is the routed partition `tdu_rx` (run `tdu_rx_eco_2`), with bank 0 along the north
edge and bank 1 rotated along the west edge. The placed top, with the four partitions as
abstracts around the spine (run `tdu_place_4`), is in `doc/images/tdu_place.png`.

**The design is not signed off.** The partition is routed to GDS, and every layout and timing
check of its sign-off run passes, but its gate-level runs fail from random and all-ones starts.
The top does not route in its current outline, so it has no GDS and no sign-off run yet.

The RTL is frozen (see *RTL freeze* in `doc/plan.rst`). From here an RTL change needs a reason
from a report, a review or a failing test. The partition's outline is fixed at 1,027.20 x
1,028.16 um. The top's outline is not fixed yet.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Partition size | about 16,000 cells | 15,859 cells without buffers and ties, LAGS = 4 | `tdu_rx_synth_2`, 4cb7b58 |
| Top size | about 13,000 cells | 12,972 cells without buffers and ties | synthesis of the level handshake, 6b58cdd |
| Partition setup, slow corner, 5% OCV, 250 ps | met | +0.374 ns, TNS 0, extracted | `tdu_rx_signoff_3`, b4ae76d |
| Partition hold, fast corner | met | +0.035 ns, both modes | `tdu_rx_signoff_3` |
| Partition skew | at most 0.35 ns | 0.336 ns | `tdu_rx_signoff_3` |
| Partition insertion | | 1.608 ns slow, 0.667 ns fast | `tdu_rx_signoff_3` |
| Partition DRC, LVS, routing, antenna, IR | clean, 1.5% drop | 0 markers, LVS clean, 0 router violations, 0.04% drop | `tdu_rx_signoff_3` |
| Partition utilization | 56% | 56.0% at floorplan, 59.5% routed (own check passes within 55.8 to 60.5%) | `tdu_rx_eco_2` |
| Hold buffers under 8% of cell area | | partition 2.32%, top 1.64% (global route), block 2.18%; open until the top is routed | `tdu_rx_eco_2`, `tdu_route_2`, 200d938 |
| Main clock 120 MHz, slow corner, flat | met after routing | not met: the top does not route (global route overflow 54,335, setup -4.722 ns at global route) | `tdu_route_2`, 200d938 |
| Insertion 5.1 ns | | 3.55 ns at the top before routing, 4.635 ns flat on global-route estimates | `tdu_cts_1`, `tdu_route_2` |
| Skew over every register | at most 0.6 ns | not met: 0.74 ns at the top before routing, 1.991 ns flat on global-route estimates | `tdu_cts_1`, `tdu_route_2` |
| Tap spread | at most 60 ps | 0 ps before routing and at global route (estimates without the last H-tree net); open | `tdu_cts_1`, `tdu_route_2` |
| Flat timing, both levels extracted | met | not run on a routed top; setup -4.486 ns and hold -0.918 ns (fast) on the top's global-route estimates | `tdu_route_2`, 200d938 |
| Scan shift through every chain | every chain shifts | partition passes on its final netlist (472 to 473 flops a chain); top fails on its placed netlist (stitcher net short) | `make scan-shift`, e293433 |
| TopMetal2 spacing | 5 um beside wide lines | passes on the top's global-route DEF (closest 20 um); no top GDS | `tdu_route_2` |
| Partition gate-level runs | every run from every start | fail from random and all-ones starts (22 items) | `tdu_rx_signoff_3`, b4ae76d |
| Plain channels at the top | at most 30 um | not met: 30 stretches over 30 um, the longest 71.04 um | `tdu_route_2` |
| `samples_per_kcycle` | at least 1,000 | 1,000 | `signoff run signoff/tdu.toml --only design,bench`, 6b58cdd |
| `solve_cycles` | at most 700 | 206 | the same run |
| `sample_latency_cycles` | at most 13 | 12 | the same run |
| Coverage, lines and branches | 90% each | top 100% and 99.7%, partition 100% and 100% | `--only coverage` at both levels, 6b58cdd |
| Mutants, top | 26 of 30 and 14 of 20 in control | 27 of 30, 16 of 20 | `--only mutants`, 6b58cdd |
| Mutants, partition | 26 of 30 and 14 of 20 in control | 30 of 30, 15 of 20 | `--only mutants`, 6b58cdd |

The run records are in `runs/` (`runs/runs.csv` and one `.rst` for each deciding run). Every
miss stands in `signoff/pending` with its figure.

## What is open

- The top's outline is sized for cell area and does not route, because every partition pin
  enters through the arms. It must be derived again from the arms' routing demand, with wider
  arms or top-level wires over the partitions on TopMetal1.
- Skew over the top's registers, from the two `tdu_peak` clock gates whose registers spread
  over three arms.
- Gate-level runs of the partition fail from random and all-ones starts. The RTL bench built
  with random initial values fails the same way, while the partition's own `eq_valid` rises
  normally in that run, so the cause lies between the partition's pins and the bench's count
  (the top's egress or the bench's checker after its first report), not in the layout.
- The top's scan stitcher leaves nets named `scan_out[0..3]` on their old drivers, which the written netlist shorts to the ports (seen by the scan shift simulation).
- The top's plain channels (DR-9), timing-driven placement at the top (it stops the session
  with RSZ-2008), and the stricter antenna deck on a top GDS.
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
