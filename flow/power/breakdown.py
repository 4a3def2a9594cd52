#!/usr/bin/env python3
"""Partition power by group and by unit, and idle clocking of its registers."""

import argparse
import collections
import re
import sys

FLOP = re.compile(r"sg13g2_(sdfrbpq|dfrbp|sdfbbp|dfrbpq)")
GATE = re.compile(r"sg13g2_(slgcp|lgcp)")
MACRO = re.compile(r"^RM_IHPSG13")
NO_POWER = re.compile(r"sg13g2_(fill|decap|antennanp)")

# register names of the flat netlist, by unit
UNIT_RULES = [
    (r"^(sample_|u_buffer\.u_bank[01]\.wr_)", "rx_input"),
    (r"^(tap_|u_buffer\.)", "rx_buffer"),
    (r"^(corr_word|u_corr\.)", "rx_corr"),
    (r"^u_interp\.coeff", "rx_coeff"),
    (r"^(eq_|u_interp\.)", "rx_interp"),
    (r"^(ring_out_|u_ring\.)", "rx_ring"),
    (r"^u_reset_sync\.", "reset"),
]

# cells added by the flow, by their name
FLOW_RULES = [
    (r"^(clkbuf|clkload|delaybuf|cts)", "clock tree"),
    (r"^hold", "hold buffers"),
    (r"^(place|rebuffer|split|wire|max_length|input|output|fanout|load_slew|gate_resize)", "repair buffers"),
]


def unit_of_register(name):
    for pattern, unit in UNIT_RULES:
        if re.search(pattern, name):
            return unit
    return None


def read_instances(path):
    cells = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"error: unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"error: unparsed line in {path}: {line!r}")
            cells[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
    return cells


def read_netlist(path):
    """Return instance -> {pin: net} from a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    pins = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", body))
        if not connections:
            continue
        pins[name.lstrip("\\").strip()] = {pin: net.strip().lstrip("\\") for pin, net in connections.items()}
    return pins


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for line in lines:
            # the annotation loop follows the values
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                sys.exit(f"error: unparsed line in {path}: {line.strip()!r}")
            name = match.group(1).replace("\\", "")
            activity[name] = float(match.group(2))
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_instances(args.instances)
    pins = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    print(f"breakdown: {len(cells)} instances, {len(pins)} in the netlist, {len(activity)} pins with activity")

    # nets driven by each register, and the readers of each net
    outputs = {"Q", "Y", "X", "GCLK", "Q_N", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
    readers = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin not in outputs and not pin.startswith(("A_DOUT", "B_DOUT")):
                readers[net].append(name)

    # The coefficient registers belong to rx_interp, and the table that feeds them to rx_coeff.
    unit = {}
    feeds = {}
    for name, (cell, *_rest) in cells.items():
        if FLOP.search(cell):
            feeds[name] = unit_of_register(name) or "unassigned register"
            unit[name] = "rx_interp" if feeds[name] == "rx_coeff" else feeds[name]
        elif MACRO.search(cell):
            unit[name] = "rx_buffer"
        elif GATE.search(cell):
            unit[name] = "clock tree"
        else:
            for pattern, group in FLOW_RULES:
                if re.search(pattern, name):
                    unit[name] = group
                    break

    # logic goes to the unit of the registers that it feeds
    def fed_units(start):
        seen, found, stack = set(), collections.Counter(), [start]
        while stack and len(seen) < 5000:
            name = stack.pop()
            for pin, net in pins.get(name, {}).items():
                if pin not in outputs:
                    continue
                for reader in readers.get(net, []):
                    if reader in seen:
                        continue
                    seen.add(reader)
                    cell = cells.get(reader, ("",))[0]
                    if FLOP.search(cell) or MACRO.search(cell):
                        found[feeds.get(reader, unit[reader])] += 1
                    elif GATE.search(cell):
                        # an enable compare belongs to the unit of its gate
                        found[unit_of_register(reader) or "clock tree"] += 1
                    elif reader not in unit or unit[reader] in ("repair buffers", "hold buffers"):
                        stack.append(reader)
        return found

    for name, (cell, *_rest) in cells.items():
        if name in unit:
            continue
        if NO_POWER.search(cell) or "tie" in cell:
            unit[name] = "ties, fill and diodes"
            continue
        found = fed_units(name)
        unit[name] = found.most_common(1)[0][0] if found else "logic to the pins"

    # groups as the power report forms them
    clock_nets = set()
    for name, connections in pins.items():
        cell = cells.get(name, ("",))[0]
        for pin, net in connections.items():
            if pin in ("CLK", "A_CLK", "B_CLK"):
                clock_nets.add(net)

    def group_of(name, cell):
        if MACRO.search(cell):
            return "macro"
        if FLOP.search(cell):
            return "sequential"
        if unit[name] == "clock tree":
            return "clock"
        return "combinational"

    by_group = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in cells.items():
        group = group_of(name, cell)
        by_group[group][0] += internal
        by_group[group][1] += switching
        by_group[group][2] += leakage
        row = by_unit[unit[name]]
        row[0] += 1
        row[1 + ["sequential", "combinational", "clock", "macro"].index(group)] += internal + switching + leakage

    # registers that are clocked while their value holds
    cycles_per_s = 1e9 / args.period_ns
    idle = collections.defaultdict(lambda: [0, 0.0, 0.0])
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    missing = 0
    for name, (cell, *_rest) in cells.items():
        if not FLOP.search(cell):
            continue
        clock = activity.get(f"{name}.CLK")
        data = activity.get(f"{name}.Q")
        if clock is None or data is None:
            missing += 1
            continue
        clocked = clock / 2 / cycles_per_s
        changed = data / cycles_per_s
        row = idle[unit[name]]
        row[0] += 1
        row[1] += clocked
        row[2] += max(clocked - changed, 0.0)
        stem = re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "", name))
        group = groups[stem]
        group[0] += 1
        group[1] += cells[name][4]
        group[2] += clocked
        group[3] += changed
    if missing:
        sys.exit(f"error: {missing} registers without clock or output activity")

    total = sum(sum(values) for values in by_group.values())
    with open(args.out, "w") as report:
        report.write(f"total_mw {total * 1e3:.3f}\n\n")
        report.write("group internal_mw switching_mw leakage_mw total_mw\n")
        for group in ["clock", "sequential", "combinational", "macro"]:
            internal, switching, leakage = by_group[group]
            report.write(f"{group} {internal * 1e3:.3f} {switching * 1e3:.3f} {leakage * 1e3:.4f} "
                         f"{(internal + switching + leakage) * 1e3:.3f}\n")
        report.write("\nunit cells sequential_mw combinational_mw clock_mw macro_mw total_mw\n")
        for name, (count, sequential, combinational, clock, macro) in sorted(
                by_unit.items(), key=lambda item: -sum(item[1][1:])):
            report.write(f"{name.replace(' ', '_')} {count} {sequential * 1e3:.3f} {combinational * 1e3:.3f} "
                         f"{clock * 1e3:.3f} {macro * 1e3:.3f} {(sequential + combinational + clock + macro) * 1e3:.3f}\n")
        report.write("\nclocked_unit registers clocked_pct idle_clocked_pct\n")
        for name, (count, clocked, wasted) in sorted(idle.items()):
            report.write(f"{name.replace(' ', '_')} {count} {100 * clocked / count:.1f} {100 * wasted / max(clocked, 1e-12):.1f}\n")
        report.write("\nregister_group count sequential_uw clocked_pct changed_pct\n")
        for stem, (count, power, clocked, changed) in sorted(groups.items(), key=lambda item: -item[1][1]):
            report.write(f"{stem} {count} {power * 1e6:.1f} {100 * clocked / count:.1f} {100 * changed / count:.2f}\n")
    print(open(args.out).read())


if __name__ == "__main__":
    main()
