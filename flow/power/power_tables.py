#!/usr/bin/env python3
"""Partition power tables, before and after"""

import argparse
import sys


def read_breakdown(path):
    """Return the total and the group and unit tables of a breakdown file."""
    sections = {}
    name = None
    total = None
    for line in open(path):
        words = line.split()
        if not words:
            name = None
            continue
        if words[0] == "total_mw":
            total = float(words[1])
        elif name is None:
            name = words[0]
            sections[name] = {}
        else:
            sections[name][words[0]] = words[1:]
    for section in ("group", "unit"):
        if section not in sections:
            sys.exit(f"error: no {section} table in {path}")
    if total is None:
        sys.exit(f"error: no total in {path}")
    return total, sections["group"], sections["unit"]


def table(rows):
    """Return an RST list table."""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def change(before, after):
    return f"{after - before:+.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="breakdown of release 1.0's partition")
    parser.add_argument("--after", required=True, help="breakdown of release 1.3's partition")
    parser.add_argument("--run", required=True, help="name of the run that made the data")
    parser.add_argument("--command", required=True, help="make command that writes the file")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    before_total, before_groups, before_units = read_breakdown(options.before)
    after_total, after_groups, after_units = read_breakdown(options.after)

    rows = [["Group", "Release 1.0, mW", "Release 1.3, mW", "Change, mW"]]
    for group in ("clock", "sequential", "combinational", "macro"):
        before = float(before_groups[group][-1])
        after = float(after_groups[group][-1])
        rows.append([group.capitalize(), f"{before:.2f}", f"{after:.2f}", change(before, after)])
    rows.append(["Total", f"{before_total:.2f}", f"{after_total:.2f}", change(before_total, after_total)])
    groups = table(rows)

    rows = [["Unit", "Cells, 1.0", "Cells, 1.3", "Release 1.0, mW", "Release 1.3, mW", "Change, mW"]]
    for unit in sorted(set(before_units) | set(after_units), key=lambda name: -float(before_units.get(name, [0] * 6)[5])):
        before = before_units.get(unit, ["0"] * 6)
        after = after_units.get(unit, ["0"] * 6)
        rows.append([unit.replace("_", " ") if not unit.startswith("rx_") else f"``{unit}``", before[0], after[0],
                     f"{float(before[5]):.2f}", f"{float(after[5]):.2f}", change(float(before[5]), float(after[5]))])
    units = table(rows)

    title = "Receive partition power, releases 1.0 and 1.3"
    text = f"""{title}
{"=" * len(title)}

These tables give the power of the receive partition at sign-off's workload, before and after
release 1.3's power change, on the final data of run ``{options.run}``. They are written by
``flow/power/power_tables.py`` from the breakdowns of both partitions' sign-off runs
(``flow/power/breakdown.py``), so do not edit them by hand. To write them again, run
``{options.command}``.

By group
--------

{groups}
By unit
-------

Logic is counted with the unit of the registers that it feeds, and cells that the flow adds
with the clock tree, the hold buffers or the repair buffers.

{units}"""
    open(options.out, "w").write(text)
    print(f"wrote {options.out}")


if __name__ == "__main__":
    main()
