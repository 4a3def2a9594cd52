#!/usr/bin/env python3
# Clock insertion and skew over the block

import math
import re
from pathlib import Path

from checklib import (Check, CannotRun, chosen_corners, flat_jobs, parse_flat_options, read_pins, run_sessions,
                      sta_command, table)

SCRIPT = Path(__file__).with_name("clock_insertion.tcl")
INSERTION_LIMIT = 5.1
SKEW_LIMIT = 0.6


def level(pin, cell):
    if cell.startswith("RM_IHPSG13_"):
        return "memories"
    match = re.match(r"(u_rx\d)/", pin)
    return match.group(1) if match else "top"


def summary(values):
    return [f"{min(values):.3f}", f"{sum(values) / len(values):.3f}", f"{max(values):.3f}"]


def main(check):
    options = parse_flat_options()
    out = Path(options.out) / "clock_insertion"
    corners = chosen_corners(check, options)

    # run one functional session for each corner, each writing a table of its clock pins
    jobs = flat_jobs(options, sta_command(SCRIPT), out, [("func", corner) for corner in corners],
                     lambda mode, corner: {"TABLE": out / f"{mode}_{corner}.tsv"})
    results = run_sessions(check, jobs, options.parallel)

    for corner, records in zip(corners, results):
        if len(records) != 1 or records[0][0] != "registers":
            raise CannotRun(f"unexpected results at {corner}: {records}")
        # read clock pins as (pin, cell, late, early), in ns
        pins = read_pins(records[0], 2, 2)

        # reject clock pins without an arrival
        unclocked = [pin for pin, cell, late, early in pins if not (math.isfinite(late) and math.isfinite(early))]
        if unclocked:
            check.fail(f"{len(unclocked)} clock pins without an arrival at {corner}, first {unclocked[0]}")
        pins = [entry for entry in pins if math.isfinite(entry[2]) and math.isfinite(entry[3])]

        # summarize each level, then every register of the block
        groups = {}
        for pin, cell, late, early in pins:
            groups.setdefault(level(pin, cell), []).append((late, early))
        registers = [(late, early) for pin, cell, late, early in pins if level(pin, cell) != "memories"]
        if not registers:
            raise CannotRun(f"no register on clk at {corner}")
        rows = []
        order = sorted(name for name in groups if name.startswith("u_rx")) + ["top", "memories"]
        for name in order:
            if name not in groups:
                continue
            late = [entry[0] for entry in groups[name]]
            early = [entry[1] for entry in groups[name]]
            rows.append([name, len(late)] + summary(late) + [f"{max(late) - min(late):.3f}",
                                                            f"{max(early) - min(early):.3f}"])
        late = [entry[0] for entry in registers]
        early = [entry[1] for entry in registers]
        insertion = max(late)
        skew = max(max(late) - min(late), max(early) - min(early))
        rows.append(["block", len(late)] + summary(late) + [f"{max(late) - min(late):.3f}",
                                                            f"{max(early) - min(early):.3f}"])
        print(f"{corner} corner, late arrivals from the clk port in ns")
        table(["level", "pins", "min", "mean", "max", "late skew", "early skew"], rows)
        print(f"{corner}: insertion {insertion:.3f} ns (limit {INSERTION_LIMIT}), skew {skew:.3f} ns (limit {SKEW_LIMIT})")
        if insertion > INSERTION_LIMIT:
            check.fail(f"insertion {insertion:.3f} ns at {corner}")
        if skew > SKEW_LIMIT:
            check.fail(f"skew {skew:.3f} ns at {corner}")

    print("rule: every flip-flop on clk, the partitions' included, has a late arrival of at most "
          f"{INSERTION_LIMIT} ns, and the late and the early arrivals each spread by at most {SKEW_LIMIT} ns. "
          "Memory clock pins are listed but not judged.")
    print(f"pin tables in {out}")


if __name__ == "__main__":
    Check("clock_insertion").run(main)
