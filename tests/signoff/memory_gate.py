#!/usr/bin/env python3
# Clocked reset to the memory enables

from pathlib import Path

from checklib import (Check, CannotRun, chosen_corners, flat_jobs, number, parse_flat_options, run_sessions,
                      sta_command, table)

SCRIPT = Path(__file__).with_name("memory_gate.tcl")
PINS = 8


def main(check):
    options = parse_flat_options()
    out = Path(options.out) / "memory_gate"
    corners = chosen_corners(check, options)

    # run one functional session for each corner
    jobs = flat_jobs(options, sta_command(SCRIPT), out, [("func", corner) for corner in corners],
                     lambda mode, corner: {"REPORT_DIR": out / f"func_{corner}"})
    results = run_sessions(check, jobs, options.parallel)

    # read the slack from the clocked reset to each enable pin, setup and hold
    rows = []
    for corner, records in zip(corners, results):
        found = [fields for fields in records if fields[0] != "done"]
        if len(found) != PINS:
            raise CannotRun(f"{len(found)} results at {corner}, expected {PINS}")
        for fields in found:
            if fields[0] != "gate" or len(fields) != 4:
                raise CannotRun(f"unparsed result {' '.join(fields)}")
            pin, side, slack = fields[1:]
            kind = "setup" if side == "max" else "hold"
            if slack == "none":
                check.fail(f"no {kind} path from the clocked reset to {pin} at {corner}")
                rows.append([corner, pin, kind, "none"])
                continue
            value = number(slack, f"{pin} {kind} slack")
            rows.append([corner, pin, kind, f"{value:.3f}"])
            if value < 0:
                check.fail(f"{kind} slack {value:.3f} ns from the clocked reset to {pin} at {corner}")
    table(["corner", "pin", "check", "slack ns"], rows)
    print(f"worst paths in {out}/func_CORNER/setup.txt and hold.txt")
    print("rule: the clocked reset reaches A_MEN and A_WEN of both top memories through their gates, and "
          "meets setup and hold there at each corner")


if __name__ == "__main__":
    Check("memory_gate").run(main)
