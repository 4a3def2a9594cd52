#!/usr/bin/env python3
"""Partition abstract comparison"""

import argparse
import re
import sys


def read_abstract(path, macro):
    """Return size, pins (name -> direction, use, shapes) and obstructions (layer -> shapes)."""
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL abstract: no macro {macro} in {path}")
    body = match.group(1)

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"FAIL abstract: no SIZE in {path}")
    size = (float(size.group(1)), float(size.group(2)))

    # split the body into PIN blocks and the OBS block
    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", block)
        use = re.search(r"USE (\S+) ;", block)
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL",
                      shapes(block, path, f"pin {name}"))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obstruction:
        sys.exit(f"FAIL abstract: no OBS block in {path}")
    return size, pins, shapes(obstruction.group(1), path, "OBS")


def shapes(block, path, where):
    """Return the sorted (layer, rectangle) pairs of a PORT or OBS block."""
    found = []
    layer = None
    for line in block.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS", "ANTENNAGATEAREA",
                                     "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 5:
            found.append((layer, tuple(round(float(value), 3) for value in words[1:])))
        else:
            sys.exit(f"FAIL abstract: unparsed line in {where} of {path}: {line.strip()!r}")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="release 1.0's abstract")
    parser.add_argument("candidate", help="the new layout's abstract")
    parser.add_argument("--macro", default="tdu_rx")
    args = parser.parse_args()

    print(f"abstract: {args.candidate} against {args.reference}")
    reference_size, reference_pins, reference_obstruction = read_abstract(args.reference, args.macro)
    size, pins, obstruction = read_abstract(args.candidate, args.macro)
    misses = []

    # outline
    if size != reference_size:
        misses.append(f"size {size[0]} x {size[1]} against {reference_size[0]} x {reference_size[1]}")

    # pins, supply pins included
    for name in sorted(set(reference_pins) | set(pins)):
        if name not in pins:
            misses.append(f"pin {name} missing")
        elif name not in reference_pins:
            misses.append(f"pin {name} added")
        elif pins[name] != reference_pins[name]:
            misses.append(f"pin {name} differs in direction, use or shapes")

    # obstructions by layer
    layers = sorted({layer for layer, _ in reference_obstruction + obstruction})
    for layer in layers:
        old = [shape for name, shape in reference_obstruction if name == layer]
        new = [shape for name, shape in obstruction if name == layer]
        if old != new:
            misses.append(f"obstruction on {layer} differs ({len(new)} shapes against {len(old)})")

    supplies = sum(1 for _, use, _ in pins.values() if use in ("POWER", "GROUND"))
    shape_count = sum(len(entry[2]) for entry in pins.values())
    print(f"abstract: {len(pins)} pins ({supplies} supply) with {shape_count} shapes, "
          f"{len(obstruction)} obstruction shapes on {len(layers)} layers")
    for miss in misses:
        print(f"  {miss}")
    if misses:
        print(f"FAIL abstract: {len(misses)} differences")
        return 1
    print("PASS abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
