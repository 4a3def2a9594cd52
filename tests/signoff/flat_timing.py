#!/usr/bin/env python3
# Flat timing of the assembled block

from pathlib import Path

from checklib import (Check, CannotRun, chosen_modes_corners, flat_jobs, number, parse_flat_options, run_sessions,
                      sta_command, table)

SCRIPT = Path(__file__).with_name("flat_timing.tcl")


def main(check):
    options = parse_flat_options(modes=True)
    out = Path(options.out) / "flat_timing"
    modes, corners = chosen_modes_corners(check, options)
    sessions = [(mode, corner) for mode in modes for corner in corners]

    # run one session for each mode and corner, each writing its worst paths to a folder of its own
    jobs = flat_jobs(options, sta_command(SCRIPT), out, sessions,
                     lambda mode, corner: {"REPORT_DIR": out / f"{mode}_{corner}"})
    check.say(f"top {options.top_netlist}, partition {options.rx_netlist} in u_rx0 to u_rx3")
    results = run_sessions(check, jobs, options.parallel)

    # read the figures of each session
    rows = []
    failing = {"setup": [], "hold": [], "unannotated": []}
    for (mode, corner), records in zip(sessions, results):
        figures = {fields[0]: fields[1:] for fields in records}
        for key in ("unannotated", "setup", "hold"):
            if key not in figures:
                raise CannotRun(f"{mode} {corner} gave no {key} figure")
        unannotated = int(number(figures["unannotated"][0], "unannotated"))
        setup = [number(value, "setup") for value in figures["setup"]]
        hold = [number(value, "hold") for value in figures["hold"]]
        rows.append([mode, corner, f"{setup[0]:.3f}", f"{setup[1]:.3f}", int(setup[2]),
                     f"{hold[0]:.3f}", f"{hold[1]:.3f}", int(hold[2]), unannotated])
        if setup[0] < 0:
            failing["setup"].append(f"{mode} {corner} {setup[0]:.3f} ns")
        if hold[0] < 0:
            failing["hold"].append(f"{mode} {corner} {hold[0]:.3f} ns")
        if unannotated > 0:
            failing["unannotated"].append(f"{mode} {corner} {unannotated}")
    for key, entries in failing.items():
        if entries:
            check.fail(f"{key} {', '.join(entries)}")

    table(["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing",
           "unannotated"], rows)
    print(f"worst paths in {out}/MODE_CORNER/setup.txt and hold.txt")
    print("rule: no negative setup or hold slack (recovery and removal included) in any mode or corner, "
          "and no loaded net without parasitics")


if __name__ == "__main__":
    Check("flat_timing").run(main)
