#!/usr/bin/env python3
# TopMetal2 spacing beside wide lines

import argparse
import os
from pathlib import Path

import klayout.db as db

from checklib import Check, CannotRun, existing, table

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
SEARCH_UM = 25.0
SHOWN = 10


def load(path, top):
    """TopMetal2 of a GDS, or of a DEF read with the kit's layer map."""
    options = db.LoadLayoutOptions()
    if path.suffix.lower() == ".def":
        platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
        config = db.LEFDEFReaderConfiguration()
        config.map_file = str(existing(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
        config.lef_files = [str(existing(platform / "sg13g2_tech.lef"))]
        config.read_lef_with_def = False
        options.lefdef_config = config
    else:
        options.layer_map = db.LayerMap()
        options.layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
        options.create_other_layers = False
    layout = db.Layout()
    layout.read(str(path), options)
    cell = layout.cell(top) if top else layout.top_cell()
    if cell is None:
        raise CannotRun(f"no cell {top} in {path}")
    index = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    if index is None:
        raise CannotRun(f"{path} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
    return layout, cell, db.Region(cell.begin_shapes_rec(index))


def main(check):
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", default="build/tdu/final.gds")
    parser.add_argument("--top", default="tdu")
    parser.add_argument("--damage", help="Python run on the TopMetal2 region before the check")
    parser.add_argument("--out", default="build/checks")
    options = parser.parse_args()
    path = existing(options.layout)

    check.say(f"reading TopMetal2 of {path}")
    layout, cell, metal = load(path, options.top)
    metal.merge()
    if metal.is_empty():
        raise CannotRun(f"{path} holds no TopMetal2 in {cell.name}")
    dbu = layout.dbu
    check.say(f"{metal.count()} merged TopMetal2 shapes in {cell.name}")

    # Opening by just over half the width keeps the parts of lines wider than 5 um.
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal

    # apply a damage case, to show that the check catches it
    if options.damage:
        check.say(f"applying {options.damage}")
        exec(existing(options.damage).read_text(), {"layout": layout, "metal": metal, "wide": wide})
        wide = metal.sized(-half).sized(half) & metal
    check.say(f"{wide.count()} parts wider than {WIDE_UM:.0f} um")

    # Search pairs of facing edges with a parallel run over 50 um out to 25 um, so that the
    # closest legal pair shows the margin too. The check runs unshielded, because every wide
    # part has a coincident edge in the full layer, which would otherwise shield it.
    near = wide.separation_check(metal, int(round(SEARCH_UM / dbu)), False, db.Region.Projection, None,
                                 int(round(RUN_UM / dbu)) + 1, None, False)
    found = {}
    for pair in near.each():
        key = tuple(sorted((str(pair.first.bbox()), str(pair.second.bbox()))))
        run = min(pair.first.length(), pair.second.length()) * dbu
        center = pair.first.bbox().center()
        found[key] = (pair.distance() * dbu, run, center.x * dbu, center.y * dbu)
    found = sorted(found.values())
    violations = [entry for entry in found if entry[0] < SPACE_UM - 1e-9]
    report = Path(options.out) / "tm2_spacing" / "pairs.txt"
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("".join(f"{space:.3f} {run:.1f} {x:.1f} {y:.1f}\n" for space, run, x, y in found))

    rows = [[f"{space:.3f}", f"{run:.1f}", f"{x:.1f}", f"{y:.1f}", "under" if space < SPACE_UM - 1e-9 else "ok"]
            for space, run, x, y in found[:SHOWN]]
    print(f"closest TopMetal2 pairs beside a line wider than {WIDE_UM:.0f} um with a run over {RUN_UM:.0f} um")
    if rows:
        table(["space um", "run um", "x", "y", "result"], rows)
    else:
        print(f"none within {SEARCH_UM:.0f} um")
    print(f"{len(violations)} pairs under {SPACE_UM:.0f} um, {len(found)} within {SEARCH_UM:.0f} um, listed in {report}")
    print(f"rule: TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) keeps {SPACE_UM:.0f} um from any part of a line wider "
          f"than {WIDE_UM:.0f} um where they run side by side for over {RUN_UM:.0f} um")
    if violations:
        space, run, x, y = violations[0]
        check.fail(f"{len(violations)} TopMetal2 spaces under {SPACE_UM:.0f} um, closest {space:.3f} um "
                   f"at ({x:.1f}, {y:.1f})")


if __name__ == "__main__":
    Check("tm2_spacing").run(main)
