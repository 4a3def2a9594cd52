#!/usr/bin/env python3
# Hold buffer share of the cell area

import argparse
import re
from collections import Counter
from pathlib import Path

from checklib import Check, area, is_fill, read_layout, table

LIMIT_PCT = 8.0
# repair_timing -hold names its buffers hold<n>, and the kit's delay cells are sg13g2_dlygate*.
NAME_RULE = r"hold\d+"
MASTER_RULE = r"sg13g2_dlygate"


def shares(layout):
    cells = hold = 0.0
    count = 0
    masters = Counter()
    for name, master, type_, box, status in layout.insts:
        if type_ == "BLOCK" or is_fill(master, type_):
            continue
        cells += area(box)
        leaf = name.rsplit("/", 1)[-1]
        if re.fullmatch(NAME_RULE, leaf) or re.match(MASTER_RULE, master):
            hold += area(box)
            count += 1
            masters[master] += 1
    return cells, hold, count, masters


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--rx-database", default="build/tdu_rx/final.odb")
    parser.add_argument("--top-database", default="build/tdu/final.odb")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--rx-damage", help="Tcl sourced on the partition's database")
    options = parser.parse_args()
    out = Path(options.out) / "hold_share"

    levels = {}
    for level, database, damage in (("tdu_rx", options.rx_database, options.rx_damage),
                                    ("tdu", options.top_database, None)):
        layout = read_layout(check, database, out / level, damage)
        levels[level] = shares(layout)

    # count the partition four times in the block
    rows = []
    for level, (cells, hold, count, masters) in levels.items():
        share = 100 * hold / cells
        rows.append([level, 1 if level == "tdu" else 4, count, f"{hold:.0f}", f"{cells:.0f}", f"{share:.2f}%"])
        if share >= LIMIT_PCT:
            check.fail(f"{level} hold cells take {share:.2f}% of its cell area")
        print(f"{level} hold cells by master: " + (", ".join(f"{name} {number}" for name, number in
                                                              sorted(masters.items())) or "none"))
    rx, top = levels["tdu_rx"], levels["tdu"]
    block_hold = 4 * rx[1] + top[1]
    block_cells = 4 * rx[0] + top[0]
    block_share = 100 * block_hold / block_cells
    rows.append(["block", "", 4 * rx[2] + top[2], f"{block_hold:.0f}", f"{block_cells:.0f}", f"{block_share:.2f}%"])
    if block_share >= LIMIT_PCT:
        check.fail(f"hold cells take {block_share:.2f}% of the block's cell area")
    table(["level", "copies", "hold cells", "hold um2", "cell um2", "share"], rows)
    print(f"rule: a hold cell is named {NAME_RULE} or has a {MASTER_RULE}* master. Cell area leaves out "
          f"macros, fill and decap. Each share must stay under {LIMIT_PCT:.0f}%.")


if __name__ == "__main__":
    Check("hold_share").run(main)
