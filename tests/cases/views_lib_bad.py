#!/usr/bin/env python3
# Damaged timing model: every clock-to-output delay 100 ps longer

import re
import sys

from damaged_copy import rewrite

ADDED_NS = 0.1

changed = 0
table = None


def later(line):
    # follow each rising-edge arc to its cell_rise and cell_fall tables
    global changed, table
    if re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", line):
        table = "arc"
    elif table == "arc" and re.match(r"\s*cell_(rise|fall)\s*\(", line):
        table = "delay"
    elif table == "delay" and re.match(r"\s*values\s*\(", line):
        line = re.sub(r"-?\d+\.\d+(e-?\d+)?", lambda number: f"{float(number.group(0)) + ADDED_NS:.5f}", line)
        changed += 1
        table = "arc"
    elif re.match(r"\s*timing\s*\(", line):
        table = None
    return line


source, target = rewrite(later)
if not changed:
    sys.exit(f"{source} has no clock-to-output delay tables")
print(f"added {ADDED_NS} ns to {changed} delay tables of {source} in {target}")
