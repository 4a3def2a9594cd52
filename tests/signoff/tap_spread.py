#!/usr/bin/env python3
# Partition tap arrivals

import math
from pathlib import Path

from checklib import (Check, CannotRun, chosen_corners, flat_jobs, number, parse_flat_options, run_sessions,
                      sta_command, table)

SCRIPT = Path(__file__).with_name("tap_spread.tcl")
PARTITIONS = ["u_rx0", "u_rx1", "u_rx2", "u_rx3"]
LIMIT_PS = 60.0


def main(check):
    options = parse_flat_options()
    out = Path(options.out) / "tap_spread"
    corners = chosen_corners(check, options)

    # run one functional session for each corner
    jobs = flat_jobs(options, sta_command(SCRIPT), out, [("func", corner) for corner in corners])
    results = run_sessions(check, jobs, options.parallel)

    # read the late and early arrival at each tap, in ps
    arrivals = {}
    first_pins = {}
    for corner, records in zip(corners, results):
        for fields in records:
            if fields[0] != "tap" or len(fields) != 6:
                raise CannotRun(f"unparsed result {' '.join(fields)}")
            instance = fields[1]
            late = number(fields[2], f"{instance} late arrival") * 1000
            early = number(fields[3], f"{instance} early arrival") * 1000
            if not (math.isfinite(late) and math.isfinite(early)):
                check.fail(f"{instance}/clk has no clock arrival at {corner}")
                continue
            arrivals[(corner, instance)] = (late, early)
            first_pins[instance] = f"{fields[5]} ({fields[4]} pins)"
        missing = [name for name in PARTITIONS if (corner, name) not in arrivals]
        if missing:
            raise CannotRun(f"no arrival for {', '.join(missing)} at {corner}")

    rows = []
    for instance in PARTITIONS:
        row = [instance]
        for corner in corners:
            late, early = arrivals[(corner, instance)]
            row += [f"{late:.1f}", f"{early:.1f}"]
        rows.append(row)
    spreads = []
    for corner in corners:
        late_values = [arrivals[(corner, name)][0] for name in PARTITIONS]
        early_values = [arrivals[(corner, name)][1] for name in PARTITIONS]
        spread = max(max(late_values) - min(late_values), max(early_values) - min(early_values))
        spreads.append(spread)
        if spread > LIMIT_PS:
            check.fail(f"taps spread by {spread:.1f} ps at {corner} (limit {LIMIT_PS:.0f})")
    rows.append(["spread"] + [value for spread in spreads for value in (f"{spread:.1f}", "")])
    table(["tap"] + [f"{corner} {side} ps" for corner in corners for side in ("late", "early")], rows)
    for instance in PARTITIONS:
        print(f"{instance}/clk read at {first_pins[instance]}")
    print(f"rule: at each corner, the larger of the late and the early spread (max - min) is at most {LIMIT_PS:.0f} ps")


if __name__ == "__main__":
    Check("tap_spread").run(main)
