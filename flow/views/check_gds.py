# Layout read back in KLayout

import re

import pya


def result(*fields):
    print("@ " + " ".join(str(field) for field in fields), flush=True)


# top cell and its extent
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
names = [cell.name for cell in tops]
result("tops", *names)
print(f"{gds}: top cells {', '.join(names)}, database unit {layout.dbu} um")
failures = []
if names != [level]:
    failures.append(f"top cells {', '.join(names)}, not {level} alone")
top = layout.cell(level)
if top is None:
    result("fail", f"no cell {level}")
    result("done")
    raise SystemExit(0)

width, height = (float(value) for value in outline.split())
box = top.dbbox()
result("box", box.left, box.bottom, box.right, box.top)
print(f"{level} spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, die {width} by {height} um")

# The edge rows' cells and the supply straps stick out past the die a little, so the box may
# exceed it by the allowed overhang but must cover it.
limit = float(overhang)
reach = max(0.0, -box.left, -box.bottom, box.right - width, box.top - height)
short = max(box.left, box.bottom, width - box.right, height - box.top)
result("reach", f"{reach:.3f}")
print(f"shapes reach {reach:.3f} um past the die (limit {limit} um), and leave {max(short, 0.0):.3f} um of it bare")
if reach > limit:
    failures.append(f"shapes reach {reach:.3f} um past the die")
if short > 0.001:
    failures.append(f"the box leaves {short:.3f} um of the die uncovered")

# Every cell below the top needs content, except the memory's empty BITKIT cells.
allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        if allowed is None or not allowed.fullmatch(cell.name):
            empty.append(cell.name)
children = len(top.called_cells())
result("empty", len(empty))
print(f"{children} cells below {level}, {len(empty)} of them empty or missing")
if empty:
    failures.append(f"{len(empty)} empty or missing cells ({', '.join(sorted(empty)[:5])})")

for failure in failures:
    result("fail", failure)
result("done")
