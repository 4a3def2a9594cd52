#!/usr/bin/env python3
# Metal2 shapes of a routed DEF

import argparse
import re

# half widths in DEF units: a 0.2 um wire, and the larger side of a via's Metal2 pad
HALF_WIDTH = 100
VIA_HALF = 360

# the layers that each via joins, lower first
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
              "TopVia2": ("TopMetal1", "TopMetal2")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    start = text.index("\nNETS ")
    body = text[start:text.index("END NETS", start)]
    token = re.compile(r"(ROUTED|NEW)\s+(\w+)|\(\s*([\d*]+)\s+([\d*]+)(?:\s+\d+)?\s*\)|((?:Top)?Via\d)_\w+|;")

    # walk each routed path, keeping the layer and the last point
    rects = []
    layer = None
    last = None
    for match in token.finditer(body):
        if match.group(1):
            layer = match.group(2)
            last = None
        elif match.group(3):
            x = last[0] if match.group(3) == "*" else int(match.group(3))
            y = last[1] if match.group(4) == "*" else int(match.group(4))
            if layer == "Metal2" and last is not None:
                rects.append((min(x, last[0]) - HALF_WIDTH, min(y, last[1]) - HALF_WIDTH,
                              max(x, last[0]) + HALF_WIDTH, max(y, last[1]) + HALF_WIDTH))
            last = (x, y)
        elif match.group(5):
            lower, upper = VIA_LAYERS[match.group(5)]
            if last is not None and "Metal2" in (lower, upper):
                rects.append((last[0] - VIA_HALF, last[1] - VIA_HALF, last[0] + VIA_HALF, last[1] + VIA_HALF))
            layer = upper if layer == lower else lower
        else:
            layer = None
            last = None

    with open(args.out, "w") as handle:
        for rect in rects:
            handle.write("%d %d %d %d\n" % rect)
    print(f"metal2: {len(rects)} shapes from {args.def_file}")


if __name__ == "__main__":
    main()
