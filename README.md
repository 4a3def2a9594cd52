# Marmoset-TDU

Marmoset-TDU is the pilot-aided timing and deskew unit of a 4x4 line-of-sight MIMO backhaul
modem, in IHP SG13G2 at 120 MHz. Each of the four receive streams is held in a 1,024-sample
buffer, correlated during pilot blocks against the pilot sequences of the four transmitters, and
released to the MIMO equalizer through a 4-tap, 32-phase interpolator. After each pilot block the
top level collects the correlations over a ring, fits the 16 path delays, splits them by least
squares into common, per-receiver and per-transmitter parts, smooths them and moves the four
interpolators. The four receive chains are one hardened partition (`tdu_rx`) placed four times
around a cross-shaped spine (`tdu`).

![Placed top level](doc/images/tdu_place.png)

The picture is the placed top (run `tdu_place_2`), with the four partitions as abstracts around
the spine. The placed partition is in `doc/images/tdu_rx_place.png` (run `tdu_rx_place_4`).

**The design is not signed off.** It is synthesized and placed at both levels. Clock tree,
routing, extraction, flat timing, power and the decks have not been run yet.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Partition size | about 16,000 cells | 15,859 cells without buffers and ties, LAGS = 4 | `tdu_rx_synth_2`, 4cb7b58 |
| Top size | about 13,000 cells | 12,968 cells without buffers and ties | `tdu_synth_1`, 889795d |
| Partition placed setup, slow corner, 5% OCV, 250 ps | WNS no worse than -0.42 ns at placement | +0.500 ns, TNS 0 (ideal clocks) | `tdu_rx_place_4`, 4cb7b58 |
| Top placed setup, slow corner, 5% OCV, 250 ps | WNS no worse than -0.42 ns at placement | -0.300 ns, TNS -0.578 ns (ideal clocks, partition views from its placed database) | `tdu_place_2`, 889795d |
| Partition utilization | 56% | 56.0% at floorplan, 57.4% placed | `tdu_rx_place_4` |
| Bank 1 rotated R90 | pin access, grid, DRC | all pins accessed, 0 routing violations, windowed DRC clean | `tdu_rx_route_trial` |
| Plain channels at the top | at most 30 um | not met: 241 empty row stretches over 30 um | `tdu_place_2` |
| `samples_per_kcycle` | at least 1,000 | 1,000 | `signoff run signoff/tdu.toml --only bench`, run `test=workload,seed=1`, 29d6eab |
| `solve_cycles` | at most 700 | 206 | the same run |
| `sample_latency_cycles` | at most 13 | 12 | the same run |
| Mutants, partition | 26 of 30 and 14 of 20 in control | 30 of 30, 14 of 20 | `signoff run signoff/tdu_rx.toml --only mutants`, 29d6eab with the gap steps of the next commit |
| Mutants, top | 26 of 30 and 14 of 20 in control | 27 of 30, 14 of 20 | `signoff run signoff/tdu.toml --only mutants`, 29d6eab |
| Main clock 120 MHz at slow corner, hold at fast corner | met flat after routing | not run | |
| Insertion 5.1 ns, skew 0.6 ns, taps within 60 ps | | not run (no clock tree) | |
| Hold buffers under 8% of cell area | | not run | |
| Static IR drop 3% per rail | 1.5% per level | not run | |

The run records are in `runs/` (`runs/runs.csv` and one `.rst` for each deciding run).

## What is open

- Clock tree (the scripted H-tree), routing, extraction, flat timing and every sign-off check
  after placement.
- The top's empty row stretches in the arms (review finding DR-9).
- Scan shift simulation through every chain.
- Mutant survivors that no test catches yet. In the partition: `valid_rounded` and
  `ring_out_valid` without reset (both flushed while the synchronized reset is held), the
  setting registers loading without `ip_load` (the top holds `ip_offset` and `ip_phase` between
  loads, so the ports never show it), and bank 0 read on every cycle. At the top: the peak
  unit's operand valid and slot decode, the solve's error step, the pilot's first read, a
  partition's ring last flag without reset, and two reset synchronizer bypass faults. Both
  levels pass the control bar with no margin (14 of 20).
- Every check that needs the clock tree, routing or a full run, listed in `signoff/pending`.

## Using the repository

The project needs the `signoff` command installed on the machine, which is the project's
sign-off, together with Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 PDK at `$PDK_ROOT` with OpenROAD-flow-scripts' platform at
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command (13 minutes from a clean checkout on 15 cores): model self-tests and cases, four-state simulation, `signoff run --only lock,design,bench` at both levels, the partition through placement with its floorplan check and early sign-off, and the top's early sign-off |
| `make place-rx` | Partition synthesis, floorplan, grid and placement in `build/tdu_rx/` |
| `make place-top` | Top synthesis, partition views, floorplan, grid and placement in `build/tdu/` |
| `make check-floorplan-rx` | Holds the placed partition to its floorplan and scan targets |
| `make fourstate` | Four-state simulation of the RTL after reset (Icarus) |
| `make model-check` | Model self-tests, and the committed cases against their generator |

`build/` may be a link to a folder outside the checkout.

## Documents

- `doc/interface.rst`: ports, registers, arithmetic and timing at the pins of both levels.
- `doc/plan.rst`: floorplan, clocking, power, test and the derivation of sizes and margins.
- `doc/design_review.rst`: the review table with the test or run that covers each finding.
- `doc/integration.rst`: notes for the team that places the block.
