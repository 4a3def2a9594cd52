#!/usr/bin/env python3
# Hand-off views read back

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).parent
LEVELS = ["tdu", "tdu_rx"]
CORNERS = ["slow", "typ", "fast"]
CHECKS = ["lef", "gds", "parasitics", "sdc", "model"]
MODES = ["func", "shift"]
THREADS = "2"

# The model must time each port within 10 ps of the netlist with its parasitics. With both sides
# timed alike, what remains is the port driver's table read at a lumped load, which misses the
# wire resistance between the driver and the pin (about 1 ps at 0.02 pF, 2 ps at 0.1 pF here).
TOLERANCE_NS = 0.010
LOAD_PF = 0.02

# compared ports and their clocks, port-to-register arcs then register-to-port arcs
ARCS = {
    "tdu": [("rx_i[0]", "clk"), ("rx_q[47]", "clk"), ("rx_valid[2]", "clk"), ("pilot_strobe", "clk"),
            ("scan_in[1]", "clk"), ("reg_wdata[0]", "reg_clk"), ("reg_addr[9]", "reg_clk"),
            ("eq_i[0]", "clk"), ("eq_q[47]", "clk"), ("eq_valid[3]", "clk"), ("scan_out[0]", "clk"),
            ("reg_rdata[5]", "reg_clk"), ("reg_ack", "reg_clk")],
    "tdu_rx": [("rx_i[0]", "clk"), ("pl_chip[0]", "clk"), ("ring_in_data[0]", "clk"), ("ip_load", "clk"),
               ("eq_i[0]", "clk"), ("eq_valid", "clk"), ("ring_out_data[0]", "clk"), ("scan_out[0]", "clk")],
}


class Failed(Exception):
    pass


PRINTING = threading.Lock()


def say(text):
    with PRINTING:
        print(f"views-check: {text}", flush=True)


def run(command, env, log, timeout=1800):
    """Run one tool session and return its '@' records, which must end with '@ done'."""
    log.parent.mkdir(parents=True, exist_ok=True)
    full_env = dict(os.environ)
    full_env.update({key: str(value) for key, value in env.items()})
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=full_env, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failed(f"timed out, see {log}")
    records = [line[1:].split(None, 1) for line in log.read_text().splitlines() if line.startswith("@")]
    records = [(fields[0], fields[1] if len(fields) > 1 else "") for fields in records]
    if status != 0 or not records or records[-1][0] != "done":
        raise Failed(f"session ended without a result (exit {status}), see {log}")
    return records


def outcome(records, summary):
    """The summary with the session's figures filled in, '?' for any it lacks, and its failures."""
    figures = defaultdict(lambda: "?", records)
    return summary.format_map(figures), [value for key, value in records if key == "fail"]


def sta(script):
    return ["sta", "-no_init", "-no_splash", "-threads", THREADS, "-exit", str(HERE / script)]


def openroad(script):
    return ["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit", str(HERE / script)]


def die_outline(def_path):
    """Width and height in um from the DIEAREA of a DEF."""
    units = None
    with open(def_path) as reader:
        for line in reader:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise Failed(f"{def_path} gives DIEAREA before its units")
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return f"{(x1 - x0) / units:g} {(y1 - y0) / units:g}"
            if line.startswith("COMPONENTS"):
                break
    raise Failed(f"no DIEAREA in {def_path}")


class Views:
    def __init__(self, options):
        self.root = Path(options.views)
        self.replaced = {}
        for item in options.replace:
            name, _, path = item.partition("=")
            self.replaced[name] = Path(path)
        self.out = Path(options.out)
        self.defs = {"tdu": options.top_def, "tdu_rx": options.rx_def}

    def path(self, level, name):
        path = self.replaced.get(name, self.root / level / name)
        if not path.is_file() or path.stat().st_size == 0:
            raise Failed(f"missing view {path}")
        return path


def check_lef(views, level, corner):
    env = {"LEVEL": level, "LEF": views.path(level, f"{level}.lef"), "NETLIST": views.path(level, f"{level}.v"),
           "OUTLINE": die_outline(views.defs[level]), "OVERHANG": 1.0}
    records = run(openroad("check_lef.tcl"), env, views.out / f"lef_{level}.log")
    return outcome(records, "size {size}, pins found/missing/extra/turned {pins}, "
                            "obstructions past the outline {obstruction_reach} um")


def check_gds(views, level, corner):
    gds = views.path(level, f"{level}.gds")
    command = ["klayout", "-b", "-rd", f"gds={gds}", "-rd", f"level={level}",
               "-rd", f"outline={die_outline(views.defs[level])}", "-rd", "overhang=1.0",
               "-rd", "allow_empty=RM_IHPSG13_[12]P_BITKIT_16x2_.*", "-r", str(HERE / "check_gds.py")]
    records = run(command, {}, views.out / f"gds_{level}.log")
    return outcome(records, "top cells {tops}, box {box}, reach {reach} um, empty cells {empty}")


def check_parasitics(views, level, corner):
    env = {"LEVEL": level, "CORNER": corner, "NETLIST": views.path(level, f"{level}.v"),
           "SPEF": views.path(level, f"{level}_{corner}.spef"),
           "REPORT": views.out / f"unannotated_{level}_{corner}.txt",
           "RX_VIEW_DIR": views.path("tdu_rx", f"tdu_rx_{corner}.lib").parent}
    records = run(sta("check_parasitics.tcl"), env, views.out / f"parasitics_{level}_{corner}.log")
    return outcome(records, "unannotated {unannotated}, unloaded drivers {unloaded}, "
                            "read_spef warnings {spef_warnings}")


def check_sdc(views, level, mode):
    env = {"LEVEL": level, "CORNER": "slow", "SDC": views.path(level, f"{level}.{mode}.sdc"),
           "NETLIST": views.path(level, f"{level}.v"), "SPEF": views.path(level, f"{level}_slow.spef"),
           "RX_VIEW_DIR": views.path("tdu_rx", "tdu_rx_slow.lib").parent}
    records = run(sta("check_sdc.tcl"), env, views.out / f"sdc_{level}_{mode}.log")
    return outcome(records, "clocks {clocks}, read_sdc warnings {sdc_warnings}, "
                            "slow setup {setup} ns, hold {hold} ns")


def check_model(views, level, corner):
    view_dir = views.out / f"model_{level}_{corner}"
    view_dir.mkdir(parents=True, exist_ok=True)
    # The model side reads its files from one folder, so the chosen views are linked there.
    for name in (f"{level}.v", f"{level}_{corner}.lib", f"{level}_{corner}.spef"):
        link = view_dir / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(views.path(level, name).resolve())
    arcs = " ".join(f"{port} {clock}" for port, clock in ARCS[level])
    slacks = {}
    for side in ("flat", "model"):
        env = {"LEVEL": level, "SIDE": side, "CORNER": corner, "VIEW_DIR": view_dir, "LOG_DIR": view_dir,
               "ARCS": arcs, "LOAD": LOAD_PF, "RX_VIEW_DIR": views.path("tdu_rx", f"tdu_rx_{corner}.lib").parent}
        records = run(sta("check_model.tcl"), env, views.out / f"model_{level}_{corner}_{side}.log")
        for key, value in records:
            if key == "missing":
                slacks[(side, *value.split())] = None
            elif key == "arc":
                port, direction, check, slack = value.split()[:4]
                slacks[(side, port, check)] = float(slack)
    rows = []
    failures = []
    worst = 0.0
    for port, clock in ARCS[level]:
        for check in ("setup", "hold"):
            flat = slacks.get(("flat", port, check))
            model = slacks.get(("model", port, check))
            if flat is None or model is None:
                failures.append(f"{port} {check}: no path on the {'flat' if flat is None else 'model'} side")
                continue
            difference = model - flat
            worst = max(worst, abs(difference))
            rows.append((port, check, flat, model, difference))
            if abs(difference) > TOLERANCE_NS:
                failures.append(f"{port} {check} off by {difference * 1000:.1f} ps")
    table = views.out / f"model_{level}_{corner}.txt"
    with open(table, "w") as writer:
        writer.write(f"{'port':<18}{'check':<7}{'flat ns':>10}{'model ns':>10}{'diff ps':>9}\n")
        for port, check, flat, model, difference in rows:
            writer.write(f"{port:<18}{check:<7}{flat:>10.4f}{model:>10.4f}{difference * 1000:>9.1f}\n")
    summary = f"{len(rows)} slacks compared, largest difference {worst * 1000:.1f} ps " \
              f"(limit {TOLERANCE_NS * 1000:.0f} ps), table {table}"
    if len(failures) > 3:
        failures = failures[:3] + [f"{len(failures) - 3} more arcs off"]
    return summary, failures


RUNNERS = {"lef": check_lef, "gds": check_gds, "parasitics": check_parasitics, "sdc": check_sdc,
           "model": check_model}


def chosen(text, allowed, what):
    values = [value for value in text.split(",") if value]
    for value in values:
        if value not in allowed:
            sys.exit(f"unknown {what} {value}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--rx-def", required=True)
    parser.add_argument("--checks", default=",".join(CHECKS))
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--model-levels", default="tdu")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--replace", action="append", default=[], help="NAME=PATH reads PATH for view NAME")
    parser.add_argument("--parallel", type=int, default=2)
    options = parser.parse_args()
    views = Views(options)
    views.out.mkdir(parents=True, exist_ok=True)
    checks = chosen(options.checks, CHECKS, "check")
    levels = chosen(options.levels, LEVELS, "level")
    corners = chosen(options.corners, CORNERS, "corner")
    modes = chosen(options.modes, MODES, "mode")

    # one job for each check, level and corner that applies
    jobs = []
    for check in checks:
        check_levels = chosen(options.model_levels, LEVELS, "level") if check == "model" else levels
        for level in check_levels:
            cases = corners if check in ("parasitics", "model") else modes if check == "sdc" else ["-"]
            for case in cases:
                jobs.append((check, level, case))

    def one(job):
        check, level, case = job
        label = f"{check} {level}" + ("" if case == "-" else f" {case}")
        say(f"{label}: started")
        started = time.time()
        try:
            summary, failures = RUNNERS[check](views, *job[1:])
        except Failed as error:
            summary, failures = "could not run", [str(error)]
        say(f"{label}: {'FAIL' if failures else 'pass'} in {time.time() - started:.0f} s")
        return label, summary, failures

    with ThreadPoolExecutor(max_workers=options.parallel) as pool:
        results = list(pool.map(one, jobs))

    failed = []
    for label, summary, failures in results:
        print(f"{'FAIL' if failures else 'pass'}  {label:<24} {summary}")
        for failure in failures:
            print(f"      {label}: {failure}")
            failed.append(f"{label}: {failure}")
    if not results:
        failed.append("nothing was checked")
    if failed:
        print(f"FAIL views-check: {'; '.join(failed)}")
        sys.exit(1)
    print(f"PASS views-check ({len(results)} read-backs)")


if __name__ == "__main__":
    main()
