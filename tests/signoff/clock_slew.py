#!/usr/bin/env python3
# Clock tree slew on the final layout

import argparse
import math
from pathlib import Path

from checklib import Check, CannotRun, add_flat_options, chosen, flat_env, number, run_sessions, sta_command, table

SCRIPT = Path(__file__).with_name("clock_slew.tcl")


def read_table(path):
    pins = []
    for index, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise CannotRun(f"unparsed line {index} of {path}")
        pins.append((fields[0], number(fields[1], fields[0]), number(fields[2], fields[0])))
    return pins


def main(check):
    parser = argparse.ArgumentParser()
    add_flat_options(parser)
    parser.add_argument("--func-sdc", default="constraints/tdu.func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/tdu.shift.sdc")
    parser.add_argument("--modes", default="func,shift")
    options = parser.parse_args()
    modes = chosen(options.modes, ["func", "shift"], "modes")
    corners = chosen(options.corners, ["slow", "fast"], "corners")
    if len(modes) * len(corners) < 4:
        check.note(f"only {', '.join(modes)} at {', '.join(corners)} were run")
    out = Path(options.out) / "clock_slew"
    sdc = {"func": options.func_sdc, "shift": options.shift_sdc}

    def job(mode, corner):
        env = flat_env(options, corner, mode, sdc[mode])
        env["TABLE"] = out / f"{mode}_{corner}.tsv"
        return (f"{mode} {corner}", sta_command(SCRIPT), env, out / f"{mode}_{corner}.log", options.timeout)

    # The first corner shows which modes set a limit, and only those are timed at the other.
    first, others = corners[0], corners[1:]
    sessions = [(mode, first) for mode in modes]
    results = dict(zip(sessions, run_sessions(check, [job(*session) for session in sessions], options.parallel)))
    limited = [mode for mode in modes if results[(mode, first)] != [["limit", "none"]]]
    for mode in modes:
        if mode not in limited:
            check.note(f"{sdc[mode]} sets no clock-path slew limit (set_max_transition -clock_path), "
                       f"so {mode} mode has nothing to judge")
    more = [(mode, corner) for mode in limited for corner in others]
    results.update(zip(more, run_sessions(check, [job(*session) for session in more], options.parallel)))

    rows = []
    for mode in limited:
        for corner in corners:
            records = results[(mode, corner)]
            limits = {fields[1]: fields[2] for fields in records if fields[0] == "limit" and len(fields) == 3}
            tables = [fields for fields in records if fields[0] == "pins" and len(fields) == 3]
            if not limits or len(tables) != 1:
                raise CannotRun(f"unexpected results in {mode} at {corner}: {records}")
            pins = read_table(tables[0][2])
            if len(pins) != int(tables[0][1]) or not pins:
                raise CannotRun(f"{tables[0][2]} holds {len(pins)} of {tables[0][1]} pins")
            undefined = [pin for pin, slew, limit in pins if not math.isfinite(slew)]
            if undefined:
                check.fail(f"{len(undefined)} clock pins without a slew in {mode} at {corner}")
            over = sorted((slew - limit, pin, slew, limit) for pin, slew, limit in pins
                          if math.isfinite(slew) and slew > limit)
            worst = max(pins, key=lambda entry: entry[1] - entry[2])
            rows.append([mode, corner, " ".join(f"{name} {value}" for name, value in limits.items()),
                         len(pins), f"{worst[1] * 1000:.0f}", worst[0], len(over)])
            if over:
                check.fail(f"{len(over)} clock pins over the clock-path limit in {mode} at {corner}, "
                           f"worst {over[-1][1]} at {over[-1][2] * 1000:.0f} ps")
    if rows:
        table(["mode", "corner", "limit ns", "pins", "worst ps", "at", "over"], rows)
    print("rule: every leaf pin of the clock network (buffers, gates, muxes, clock pins) keeps its slew "
          "within the SDC's clock-path limit, at each corner and mode")


if __name__ == "__main__":
    Check("clock_slew").run(main)
