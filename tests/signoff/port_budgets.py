#!/usr/bin/env python3
# Partition pins against their budgets

import re
from collections import defaultdict
from pathlib import Path

from checklib import (Check, CannotRun, chosen_modes_corners, existing, flat_jobs, number, parse_flat_options,
                      run_sessions, table)

SCRIPT = Path(__file__).with_name("port_budgets.tcl")
PARTITIONS = ["u_rx0", "u_rx1", "u_rx2", "u_rx3"]
GROUPS = [
    ("samples in", r"rx_.*"),
    ("samples out", r"eq_.*"),
    ("pilot", r"pl_.*"),
    ("ring in", r"ring_in_.*"),
    ("ring out", r"ring_out_.*"),
    ("interpolator", r"ip_.*"),
    ("scan in", r"scan_in.*"),
    ("scan out", r"scan_out.*"),
    ("scan enable", r"scan_en"),
    ("reset", r"rst_n"),
    ("test mode", r"test_mode"),
    ("clock", r"clk"),
]


def sta_command(script):
    # run sta on one thread
    return ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    raise CannotRun(f"partition pin {port} is in no group")


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*"))


class Constraints:
    """The partition SDC's view of each pin, as the session read it."""

    def __init__(self, records, where):
        self.period = None
        self.uncertainty = {}
        self.kinds = []
        self.budgets = defaultdict(dict)
        self.unchecked = set()
        for fields in records:
            kind = fields[0]
            if kind == "clock" and len(fields) == 4:
                self.kinds.append((pattern_regex(fields[1]), "clock", f"clock {fields[2]}", fields[1]))
                if fields[2] == "clk":
                    self.period = number(fields[3], "clk period")
            elif kind == "uncertainty" and len(fields) == 3:
                self.uncertainty[fields[1]] = number(fields[2], f"{fields[1]} uncertainty")
            elif kind == "constant" and len(fields) == 3:
                self.kinds.append((pattern_regex(fields[1]), "constant", f"constant {fields[2]} by case analysis",
                                   fields[1]))
            elif kind == "bound" and len(fields) == 3:
                self.kinds.append((pattern_regex(fields[1]), "bound", f"set_max_delay {fields[2]} ns from the pin",
                                   fields[1]))
            elif kind == "unchecked" and len(fields) == 3:
                self.unchecked.add(fields[1])
            elif kind == "budget" and len(fields) == 6:
                _, pattern, direction, side, value, clock = fields
                if clock != "clk":
                    raise CannotRun(f"{where}: budget of {pattern} on clock {clock}")
                self.budgets[(pattern, direction)][side] = number(value, f"{pattern} {side} budget")
            elif kind in ("mean", "pin"):
                pass
            else:
                raise CannotRun(f"{where}: unparsed result {' '.join(fields)}")
        for (pattern, direction), sides in self.budgets.items():
            if set(sides) != {"max", "min"}:
                raise CannotRun(f"{where}: {pattern} has only a {', '.join(sides)} budget")
            self.kinds.append((pattern_regex(pattern), "budget", direction, pattern))
        if self.period is None or set(self.uncertainty) != {"setup", "hold"}:
            raise CannotRun(f"{where}: the partition SDC gave no clk period or uncertainty")

    def kind(self, port):
        for regex, kind, text, pattern in self.kinds:
            if regex.fullmatch(port):
                return kind, text + (", no hold check" if pattern in self.unchecked else "")
        return None, "no constraint in the partition SDC"

    def budget(self, port, direction):
        for (pattern, side_direction), sides in self.budgets.items():
            if side_direction == direction and pattern_regex(pattern).fullmatch(port):
                return sides["max"], sides["min"]
        raise CannotRun(f"no {direction} budget for {port}")


def bus_names(ports):
    """Short names for a set of pins, with runs of bus bits joined (ring_in_data[0:39])."""
    bits = defaultdict(list)
    names = []
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            names.append(port)
    for base, indices in bits.items():
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            names.append(f"{base}[{start}]" if start == previous else f"{base}[{start}:{previous}]")
            if index is not None:
                start = previous = index
    return ", ".join(sorted(names))


def read_session(where, records):
    """The constraints, mean clock arrivals and pin records of one session."""
    constraints = Constraints(records, where)
    means = {}
    pins = []
    for fields in records:
        if fields[0] == "mean" and len(fields) == 4:
            means[fields[1]] = number(fields[2], f"{fields[1]} mean arrival")
        elif fields[0] == "pin" and len(fields) == 11:
            pins.append(fields[1:])
        elif fields[0] in ("mean", "pin"):
            raise CannotRun(f"{where}: unparsed result {' '.join(fields)}")
    missing = [name for name in PARTITIONS if name not in means]
    if missing:
        raise CannotRun(f"{where}: no mean clock arrival for {', '.join(missing)}")
    return constraints, means, pins


def compare(where, records):
    """Each budgeted pin's figures as (instance, group, side, port, figure, budget, margin), and the
    reasons why the other pins have none."""
    constraints, means, pins = read_session(where, records)
    period = constraints.period
    setup = constraints.uncertainty["setup"]
    hold = constraints.uncertainty["hold"]
    figures = []
    unbudgeted = defaultdict(set)
    arrivals = []
    foreign = []
    for instance, port, direction, read, sources, late, early, checked_late, checked_early, value in pins:
        if instance not in means:
            raise CannotRun(f"{where}: pin of unknown placement {instance}")
        group = group_of(port)
        kind, text = constraints.kind(port)
        if kind != "budget":
            unbudgeted[(instance, port)].add(text)
            if kind == "bound" and late != "-":
                arrivals.append(number(late, f"{instance}/{port} arrival"))
            continue
        if text != direction:
            raise CannotRun(f"{where}: {instance}/{port} is an {direction} with an {text} budget")
        if value in ("0", "1"):
            unbudgeted[(instance, port)].add(f"tied {value} in the top")
            continue
        others = [source for source in sources.split(",") if source not in ("clk:rise", "none")]
        if others:
            foreign.append(f"{instance}/{port} ({', '.join(others)})")
        late_budget, early_budget = constraints.budget(port, direction)
        mean = means[instance]
        for side, text_value, checked, budget in (("late", late, checked_late, late_budget),
                                                  ("early", early, checked_early, early_budget)):
            if text_value == "-":
                reason = "no clk data at the pin" if direction == "input" else "no timing check beyond the pin"
                unbudgeted[(instance, port)].add(f"{side} side: {reason}")
                continue
            if checked != "1":
                unbudgeted[(instance, port)].add(f"{side} side: no timing check behind the pin")
                continue
            time = number(text_value, f"{instance}/{port} {side}")
            if direction == "input":
                figure = time - mean
            elif side == "late":
                figure = mean + period - setup - time
            else:
                figure = mean + hold - time
            margin = budget - figure if side == "late" else figure - budget
            figures.append((instance, group, side, port, figure, budget, margin))
    return means, figures, unbudgeted, arrivals, foreign


def main(check):
    options = parse_flat_options(modes=True)
    out = Path(options.out) / "port_budgets"
    modes, corners = chosen_modes_corners(check, options)
    sessions = [(mode, corner) for mode in modes for corner in corners]

    # run one session for each mode and corner, with the partition SDC of the mode
    jobs = flat_jobs(options, sta_command(SCRIPT), out, sessions,
                     lambda mode, corner: {"RX_SDC": existing(f"constraints/tdu_rx.{mode}.sdc")})
    check.say(f"top {options.top_netlist}, partition {options.rx_netlist} in {', '.join(PARTITIONS)}")
    results = run_sessions(check, jobs, min(options.parallel, 2))

    # compare the pins of each session with their budgets
    mean_rows = []
    rows = []
    failures = {"late": [], "early": []}
    unbudgeted = defaultdict(lambda: defaultdict(list))
    arrivals = defaultdict(list)
    for (mode, corner), records in zip(sessions, results):
        means, figures, reasons, bound_arrivals, foreign = compare(f"{mode} {corner}", records)
        mean_rows.append([mode, corner] + [f"{means[name]:.3f}" for name in PARTITIONS])
        for (instance, port), texts in reasons.items():
            unbudgeted[(mode, corner, "; ".join(sorted(texts)))][instance].append(port)
        arrivals[mode] += bound_arrivals
        for text in foreign:
            check.note(f"{mode} {corner}: {text} also carries data of another clock or edge, which is not compared")

        # pick the worst pin of each group and side
        worst = {}
        outside = defaultdict(int)
        for instance, group, side, port, figure, budget, margin in figures:
            key = (instance, group, side)
            if key not in worst or margin < worst[key][3]:
                worst[key] = (port, figure, budget, margin)
            outside[key] += margin < 0
        for instance in PARTITIONS:
            for group, _ in GROUPS:
                if not any((instance, group, side) in worst for side in ("late", "early")):
                    continue
                row = [mode, corner, instance, group]
                for side in ("late", "early"):
                    if (instance, group, side) not in worst:
                        row += ["-", "", "", "", ""]
                        continue
                    port, figure, budget, margin = worst[(instance, group, side)]
                    count = outside[(instance, group, side)]
                    row += [port, f"{figure:.3f}", f"{budget:.3f}", f"{margin:.3f}", count or ""]
                    if margin < 0:
                        failures[side].append(f"{mode} {corner} {instance}/{port} {margin:.3f} ns"
                                              + (f" ({count} pins)" if count > 1 else ""))
                rows.append(row)

    print("mean clk arrival at the registers of each placement, ns")
    table(["mode", "corner"] + PARTITIONS, mean_rows)
    print()
    print("worst pin of each group against its budget, ns (outside: pins of the group outside the budget)")
    table(["mode", "corner", "place", "group",
           "late pin", "late", "budget", "margin", "outside",
           "early pin", "early", "budget", "margin", "outside"], rows)
    print()

    # list the pins without a budget
    print("pins without a budget")
    listed = defaultdict(list)
    for (mode, corner, reason), by_instance in unbudgeted.items():
        places = defaultdict(list)
        for instance, ports in by_instance.items():
            places[bus_names(ports)].append(instance)
        for names, instances in places.items():
            listed[(mode, ",".join(sorted(instances)), names, reason)].append(corner)
    for (mode, instances, names, reason), found in sorted(listed.items()):
        print(f"  {mode} {','.join(corner for corner in corners if corner in found)}  {instances}  {names}: {reason}")
    for mode, values in arrivals.items():
        print(f"  {mode}: the latest arrival at a partition's rst_n pin is {max(values):.3f} ns after the top's "
              "pin, which flat_timing checks against the top's own bound")
    print()

    for side, entries in failures.items():
        if entries:
            check.fail(f"pins outside the {side} budget: {', '.join(entries)}")
    print("M: mean clk arrival at the registers of the placement at the corner, each register's arrival taken "
          "midway between its early and late arrival")
    print("input: late = latest clk data arrival at the pin - M, early = earliest arrival - M, both read at "
          "the pin's port diode inside the partition")
    print("output: late = M + period - setup uncertainty - setup required time at the pin, early = M + hold "
          "uncertainty - hold required time at the pin, both read at the partition's driver of the pin")
    print("rule: at every placement, mode and corner, late is at most the late budget and early at least "
          "the early budget of the partition SDC (margin: how far inside the budget)")


if __name__ == "__main__":
    Check("port_budgets").run(main)
