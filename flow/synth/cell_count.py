#!/usr/bin/env python3
# Cell count from Yosys statistics

import re
import sys

counts = {}
with open(sys.argv[1]) as report:
    for line in report:
        match = re.match(r"\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_\w+)\s*$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))

if not counts:
    sys.exit(f"no cells found in {sys.argv[1]}")

macros = sum(count for name, count in counts.items() if name.startswith("RM_"))
buffers = sum(count for name, count in counts.items() if re.match(r"sg13g2_buf_\d+$", name))
ties = sum(count for name, count in counts.items() if name in ("sg13g2_tiehi", "sg13g2_tielo"))
registers = sum(count for name, count in counts.items() if re.match(r"sg13g2_s?dfrbpq?_\d+$", name))
cells = sum(counts.values()) - macros

print(f"cells            {cells}")
print(f"buffers          {buffers}")
print(f"ties             {ties}")
print(f"without both     {cells - buffers - ties}")
print(f"registers        {registers}")
print(f"macros           {macros}")
