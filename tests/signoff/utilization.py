#!/usr/bin/env python3
# Partition utilization

import argparse
from pathlib import Path

from checklib import Check, area, is_fill, read_layout, table

TARGET_PCT = 56.0
LOWEST_PCT = 55.8
HIGHEST_PCT = 60.5


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="build/tdu_rx/final.odb")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--damage", help="Tcl sourced on the database")
    options = parser.parse_args()

    layout = read_layout(check, options.database, Path(options.out) / "utilization" / "tdu_rx", options.damage)
    core = area(layout.core)
    macros = cells = fill = 0.0
    counts = {"macros": 0, "cells": 0, "fill": 0}
    for name, master, type_, box, status in layout.insts:
        if type_ == "BLOCK":
            macros += area(box)
            counts["macros"] += 1
        elif is_fill(master, type_):
            fill += area(box)
            counts["fill"] += 1
        else:
            cells += area(box)
            counts["cells"] += 1
    utilization = 100 * (cells + macros) / core

    table(["item", "count", "um2", "of core"], [
        ["core", "", f"{core:.0f}", "100.0%"],
        ["macros", counts["macros"], f"{macros:.0f}", f"{100 * macros / core:.1f}%"],
        ["standard cells", counts["cells"], f"{cells:.0f}", f"{100 * cells / core:.1f}%"],
        ["fill and decap (left out)", counts["fill"], f"{fill:.0f}", f"{100 * fill / core:.1f}%"],
        ["utilization", "", f"{cells + macros:.0f}", f"{utilization:.2f}%"],
    ])
    print(f"rule: standard cells and macros over the core, {TARGET_PCT:.0f}% with a tolerance of "
          f"{LOWEST_PCT:.1f}% to {HIGHEST_PCT:.1f}%")
    if not LOWEST_PCT <= utilization <= HIGHEST_PCT:
        check.fail(f"utilization {utilization:.2f}% outside {LOWEST_PCT:.1f}% to {HIGHEST_PCT:.1f}%")


if __name__ == "__main__":
    Check("utilization").run(main)
