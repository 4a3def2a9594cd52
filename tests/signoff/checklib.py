# Shared parts of the own checks

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
THREADS = 2


class CannotRun(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.problems = []
        self.notes = []
        self.started = time.time()

    def say(self, text):
        print(f"{self.name}: {text}", flush=True)

    def fail(self, reason):
        self.problems.append(reason)

    def note(self, text):
        self.notes.append(text)

    def finish(self):
        elapsed = time.time() - self.started
        for text in self.notes:
            print(f"note: {text}")
        print(f"{self.name}: {elapsed:.0f} s")
        if self.problems:
            print(f"FAIL {self.name}: {'; '.join(self.problems)}", flush=True)
            sys.exit(1)
        print(f"PASS {self.name}", flush=True)
        sys.exit(0)

    def run(self, body):
        try:
            body(self)
        except CannotRun as error:
            self.problems.append(f"cannot run: {error}")
        except Exception as error:
            self.problems.append(f"cannot run: {type(error).__name__}: {error}")
        self.finish()


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing input {path}")
    if path.stat().st_size == 0:
        raise CannotRun(f"empty input {path}")
    return path


def corner_path(pattern, corner):
    """A path pattern with {corner} (slow, fast) or {kit_corner} (slow_1p08V_125C, ...)."""
    return Path(pattern.format(corner=corner, kit_corner=CORNER_NAMES[corner]))


def parse_records(text, log):
    """Result lines of a tool script, '@ key values...', ending with '@ done'."""
    records = []
    for line in text.splitlines():
        if not line.startswith("@"):
            continue
        fields = line[1:].split()
        if not fields:
            raise CannotRun(f"empty result line in {log}")
        records.append(fields)
    if not records or records[-1] != ["done"]:
        raise CannotRun(f"no final result line in {log}")
    return records[:-1]


def run_tool(command, env, log, timeout):
    """Run one tool session and return its result lines; a crash or time-out cannot pass."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    full_env = dict(os.environ, TMPDIR="/tmp", **{key: str(value) for key, value in env.items()})
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, env=full_env, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"timed out after {timeout} s, see {log}")
    text = log.read_text(errors="replace")
    missing = re.findall(r"^@ missing (\S+)", text, re.M)
    if missing:
        raise CannotRun(f"missing input {missing[0]}")
    if process.returncode != 0:
        last = [line for line in text.splitlines() if line.strip()][-1:] or ["no output"]
        raise CannotRun(f"exit code {process.returncode} ({last[0].strip()[:160]}), see {log}")
    return parse_records(text, log)


def sta_command(script):
    return ["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)]


def openroad_command(script):
    return ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script)]


def run_sessions(check, jobs, parallel):
    """Run (label, command, env, log, timeout) sessions, a few at a time, in the given order."""
    def one(job):
        label, command, env, log, timeout = job
        check.say(f"{label}: started, log {log}")
        started = time.time()
        records = run_tool(command, env, log, timeout)
        check.say(f"{label}: finished in {time.time() - started:.0f} s")
        return records

    with ThreadPoolExecutor(max_workers=parallel) as pool:
        futures = [pool.submit(one, job) for job in jobs]
        return [future.result() for future in futures]


def flat_env(options, corner, mode, sdc=None):
    """Inputs of the flat session of one corner and mode."""
    damage = {"DAMAGE": existing(options.damage)} if options.damage else {}
    paths = {
        "TOP_NETLIST": existing(options.top_netlist),
        "RX_NETLIST": existing(options.rx_netlist),
        "TOP_SPEF": existing(corner_path(options.top_spef, corner)),
        "RX_SPEF": existing(corner_path(options.rx_spef, corner)),
        "SDC": existing(sdc or f"constraints/tdu.{mode}.sdc"),
    }
    return dict(paths, CORNER=corner, MODE=mode, **damage)


def flat_jobs(options, command, out, sessions, more_env=None, sdc=None):
    """A flat session for each (mode, corner), as run_sessions takes them, logged as out/MODE_CORNER.log.
    more_env gives a session's own inputs, sdc each mode's SDC if not the committed one."""
    jobs = []
    for mode, corner in sessions:
        env = flat_env(options, corner, mode, sdc[mode] if sdc else None)
        if more_env:
            env.update(more_env(mode, corner))
        jobs.append((f"{mode} {corner}", command, env, out / f"{mode}_{corner}.log", options.timeout))
    return jobs


def parse_flat_options(modes=False, more=None):
    """Options of a flat check, with --modes if it times both modes and its own from more(parser)."""
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/tdu/signoff_full/layout/final.v")
    parser.add_argument("--rx-netlist", default="build/tdu_rx/signoff_full/layout/final.v")
    parser.add_argument("--top-spef", default="build/tdu/signoff_full/parasitics/{kit_corner}.spef")
    parser.add_argument("--rx-spef", default="build/tdu_rx/signoff_full/parasitics/{kit_corner}.spef")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--damage", help="Tcl sourced after the flat design is read")
    if more:
        more(parser)
    if modes:
        parser.add_argument("--modes", default="func,shift")
    return parser.parse_args()


def chosen(text, allowed, what):
    names = [name for name in text.split(",") if name]
    wrong = [name for name in names if name not in allowed]
    if wrong or not names:
        raise CannotRun(f"unknown {what} {','.join(wrong) or text}")
    return names


def chosen_corners(check, options):
    corners = chosen(options.corners, ["slow", "fast"], "corners")
    if len(corners) < 2:
        check.note(f"only the {corners[0]} corner was run")
    return corners


def chosen_modes_corners(check, options):
    """The chosen modes and corners, with a note when not every mode is run at every corner."""
    modes = chosen(options.modes, ["func", "shift"], "modes")
    corners = chosen(options.corners, ["slow", "fast"], "corners")
    if len(modes) * len(corners) < 4:
        check.note(f"only {', '.join(modes)} at {', '.join(corners)} were run")
    return modes, corners


def table(headers, rows):
    """Print a plain table with right-aligned numbers."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[index]) for row in cells)) for index, header in enumerate(headers)]
    numeric = re.compile(r"^[-+]?[\d.,]+%?$")

    def line(values):
        parts = []
        for index, value in enumerate(values):
            parts.append(value.rjust(widths[index]) if numeric.match(value) else value.ljust(widths[index]))
        return "  ".join(parts).rstrip()

    print(line([str(header) for header in headers]))
    print("  ".join("-" * width for width in widths))
    for row in cells:
        print(line(row))
    sys.stdout.flush()


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"unparsed value '{text}' for {what}")


def read_pins(result, texts, numbers):
    """The pin table that a result line 'KIND COUNT PATH' names, one tuple a pin: texts fields as
    they are, then numbers fields as numbers."""
    count, path = result[1], result[2]
    pins = []
    for index, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != texts + numbers:
            raise CannotRun(f"unparsed line {index} of {path}")
        pins.append(tuple(fields[:texts]) + tuple(number(value, fields[0]) for value in fields[texts:]))
    if len(pins) != int(count) or not pins:
        raise CannotRun(f"{path} holds {len(pins)} of {count} pins")
    return pins


class Layout:
    """Instances, rows and keep-outs of one database, from layout_dump.tcl."""

    def __init__(self, path):
        self.insts = []
        self.halos = []
        self.rows = []
        self.blockages = []
        self.regions = []
        self.die = self.core = self.design = None
        for index, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            try:
                if kind == "design":
                    self.design = fields[1]
                elif kind in ("die", "core"):
                    setattr(self, kind, tuple(map(float, fields[1:5])))
                elif kind == "inst":
                    name, master, type_ = fields[1:4]
                    self.insts.append((name, master, type_, tuple(map(float, fields[4:8])), fields[8]))
                elif kind == "halo":
                    self.halos.append((fields[1], tuple(map(float, fields[2:6]))))
                elif kind == "row":
                    self.rows.append((fields[1], tuple(map(float, fields[2:6]))))
                elif kind == "blockage":
                    self.blockages.append((fields[1], float(fields[2]), tuple(map(float, fields[3:7]))))
                elif kind == "region":
                    self.regions.append((fields[1], fields[2], tuple(map(float, fields[3:7]))))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise CannotRun(f"unparsed line {index} of {path}")
        if self.die is None or self.core is None or not self.insts:
            raise CannotRun(f"{path} has no die, core or instances")


def is_fill(master, type_):
    return type_ == "CORE_SPACER" or re.match(r"sg13g2_(fill|decap)_", master) is not None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def read_layout(check, database, out, damage=None, timeout=1800):
    """Dump one database through openroad and read it back."""
    database = existing(database)
    out = Path(out)
    table_path = out.with_suffix(".tsv")
    env = {"DATABASE": database, "TABLE": table_path}
    if damage:
        env["DAMAGE"] = existing(damage)
    check.say(f"reading {database}" + (f" with {damage}" if damage else ""))
    records = run_tool(openroad_command(Path(__file__).with_name("layout_dump.tcl")), env,
                       out.with_suffix(".log"), timeout)
    if len(records) != 1 or records[0][0] != "table":
        raise CannotRun(f"unexpected results from the dump of {database}: {records}")
    layout = Layout(records[0][2])
    if len(layout.insts) != int(records[0][1]):
        raise CannotRun(f"{table_path} holds {len(layout.insts)} of {records[0][1]} instances")
    return layout
