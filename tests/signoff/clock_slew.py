#!/usr/bin/env python3
# Clock tree slew on the final layout

import math
from pathlib import Path

from checklib import (Check, CannotRun, chosen_modes_corners, flat_jobs, parse_flat_options, read_pins, run_sessions,
                      sta_command, table)

SCRIPT = Path(__file__).with_name("clock_slew.tcl")


def main(check):
    def sdc_options(parser):
        parser.add_argument("--func-sdc", default="constraints/tdu.func.sdc")
        parser.add_argument("--shift-sdc", default="constraints/tdu.shift.sdc")

    options = parse_flat_options(modes=True, more=sdc_options)
    modes, corners = chosen_modes_corners(check, options)
    out = Path(options.out) / "clock_slew"
    sdc = {"func": options.func_sdc, "shift": options.shift_sdc}

    def jobs(sessions):
        return flat_jobs(options, sta_command(SCRIPT), out, sessions,
                         lambda mode, corner: {"TABLE": out / f"{mode}_{corner}.tsv"}, sdc)

    # The first corner shows which modes set a limit, and only those are timed at the other.
    first, others = corners[0], corners[1:]
    sessions = [(mode, first) for mode in modes]
    results = dict(zip(sessions, run_sessions(check, jobs(sessions), options.parallel)))
    limited = [mode for mode in modes if results[(mode, first)] != [["limit", "none"]]]
    for mode in modes:
        if mode not in limited:
            check.note(f"{sdc[mode]} sets no clock-path slew limit (set_max_transition -clock_path), "
                       f"so {mode} mode has nothing to judge")
    more = [(mode, corner) for mode in limited for corner in others]
    results.update(zip(more, run_sessions(check, jobs(more), options.parallel)))

    rows = []
    for mode in limited:
        for corner in corners:
            records = results[(mode, corner)]
            limits = {fields[1]: fields[2] for fields in records if fields[0] == "limit" and len(fields) == 3}
            tables = [fields for fields in records if fields[0] == "pins" and len(fields) == 3]
            if not limits or len(tables) != 1:
                raise CannotRun(f"unexpected results in {mode} at {corner}: {records}")
            pins = read_pins(tables[0], 1, 2)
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
