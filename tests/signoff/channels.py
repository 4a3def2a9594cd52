#!/usr/bin/env python3
# Plain channels at the top

import argparse
from pathlib import Path

from checklib import Check, CannotRun, is_fill, read_layout, table

LIMIT_UM = 30.0
SHOWN = 10


def subtract(spans, cuts):
    """Spans [x0, x1) less the cuts, both lists of pairs."""
    for cut0, cut1 in sorted(cuts):
        left = []
        for x0, x1 in spans:
            if cut1 <= x0 or x1 <= cut0:
                left.append((x0, x1))
                continue
            if x0 < cut0:
                left.append((x0, cut0))
            if cut1 < x1:
                left.append((cut1, x1))
        spans = left
    return spans


def overlapping(box, y0, y1):
    return box[1] < y1 and y0 < box[3]


def place_of(x, y, west, east, south, north):
    """Where a point lies in the cross: an arm, the hub or a partition corner."""
    across = south <= y <= north
    upright = west <= x <= east
    if across and upright:
        return "hub"
    if across:
        return "west arm" if x < west else "east arm"
    if upright:
        return "south arm" if y < south else "north arm"
    return "corner"


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="build/tdu/final.odb")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--damage", help="Tcl sourced on the database")
    options = parser.parse_args()

    layout = read_layout(check, options.database, Path(options.out) / "channels" / "tdu", options.damage)

    # find the cross between the four partitions
    partitions = [box for name, master, type_, box, status in layout.insts if master == "tdu_rx"]
    if len(partitions) != 4:
        raise CannotRun(f"found {len(partitions)} partitions, expected 4")
    middle_x = (layout.die[0] + layout.die[2]) / 2
    middle_y = (layout.die[1] + layout.die[3]) / 2
    west = max(box[2] for box in partitions if box[2] <= middle_x)
    east = min(box[0] for box in partitions if box[0] >= middle_x)
    south = max(box[3] for box in partitions if box[3] <= middle_y)
    north = min(box[1] for box in partitions if box[1] >= middle_y)
    check.say(f"arms {west:.2f} to {east:.2f} um across, {south:.2f} to {north:.2f} um up")

    # Leave out what no cell may use (macros, halos, hard blockages), and count fill and decap as empty.
    cells = [box for name, master, type_, box, status in layout.insts
             if type_ != "BLOCK" and not is_fill(master, type_)]
    keepouts = [box for name, master, type_, box, status in layout.insts if type_ == "BLOCK"]
    keepouts += [box for name, box in layout.halos]
    keepouts += [box for kind, density, box in layout.blockages if kind == "hard"]
    if not layout.rows:
        raise CannotRun("the database has no rows")

    # collect the empty stretches of every row
    by_row = {}
    for box in cells:
        by_row.setdefault((box[1], box[3]), []).append((box[0], box[2]))
    stretches = []
    for name, row in layout.rows:
        x0, y0, x1, y1 = row
        occupied = [span for (cell0, cell1), spans in by_row.items() if cell0 < y1 and y0 < cell1
                    for span in spans]
        blocked = [(box[0], box[2]) for box in keepouts if overlapping(box, y0, y1)]
        for gap0, gap1 in subtract(subtract([(x0, x1)], occupied), blocked):
            length = gap1 - gap0
            if length > 1e-6:
                stretches.append((length, name, y0, gap0, gap1))
    over = [entry for entry in stretches if entry[0] > LIMIT_UM + 1e-6]
    stretches.sort(reverse=True)

    rows = []
    for length, name, y, gap0, gap1 in stretches[:SHOWN]:
        place = place_of((gap0 + gap1) / 2, y, west, east, south, north)
        rows.append([f"{length:.2f}", name, f"{y:.2f}", f"{gap0:.2f}", f"{gap1:.2f}", place])
    print(f"longest {SHOWN} empty row stretches")
    table(["um", "row", "y", "from x", "to x", "place"], rows)

    counts = {}
    for length, name, y, gap0, gap1 in over:
        place = place_of((gap0 + gap1) / 2, y, west, east, south, north)
        counts[place] = counts.get(place, 0) + 1
    print(f"{len(stretches)} empty stretches in {len(layout.rows)} rows, {len(over)} over {LIMIT_UM:.0f} um"
          + (": " + ", ".join(f"{count} in the {place}" for place, count in sorted(counts.items())) if over else ""))
    print("rule: every empty row stretch (fill and decap count as empty) outside macros, halos and hard "
          f"blockages is at most {LIMIT_UM:.0f} um long")
    if over:
        check.fail(f"{len(over)} empty row stretches over {LIMIT_UM:.0f} um, longest {stretches[0][0]:.2f} um "
                   f"in row {stretches[0][1]}")


if __name__ == "__main__":
    Check("channels").run(main)
