#!/usr/bin/env python3
"""Antenna markers of a KLayout report"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def rule_ratio(rule, values):
    layer = rule.split("_", 1)[1]
    name = CUMULATIVE.get(layer)
    if name is None:
        # via rules sum the cuts up to their own layer
        sums = [value for key, value in values.items() if key.startswith("sum_v")]
        return max(sums) if sums else None
    return values.get(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=200.0)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna: cannot read {args.report}: {error}")
        return 1
    items = root.find("items")
    if items is None:
        print(f"FAIL antenna: {args.report} has no items section")
        return 1

    # group the gates of one net by their ratios, which the deck gives per net
    nets = {}
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        values = {}
        gate = None
        for value in item.find("values").findall("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:"):
                gate = text.split("(", 1)[1].split(";", 1)[0]
        ratio = rule_ratio(rule, values)
        if ratio is None or gate is None:
            print(f"FAIL antenna: unparsed marker of {rule}")
            return 1
        # one net gives the same ratios at every gate and every rule it breaks
        key = tuple(sorted((name, round(value, 4)) for name, value in values.items() if not name.startswith("sum_")))
        net = nets.setdefault(key, {"rules": [], "gates": set(), "ratio": 0.0, "values": values})
        net["rules"].append(rule)
        net["gates"].add(gate)
        net["ratio"] = max(net["ratio"], ratio)

    print(f"antenna: {len(items.findall('item'))} markers on {len(nets)} nets in {args.report}")
    if nets:
        print(f"{'ratio':>8} {'diode':>5} {'gates':>5}  {'first rule':<16} first gate at (x,y um)")
    over_limit = 0
    for net in sorted(nets.values(), key=lambda net: -net["ratio"]):
        over = "  over the limit" if net["ratio"] > args.limit else ""
        over_limit += 1 if over else 0
        print(f"{net['ratio']:8.1f} {int(net['values'].get('has_diode', 0)):>5} {len(net['gates']):>5}  "
              f"{net['rules'][0]:<16} {sorted(net['gates'])[0]}{over}")
    if over_limit:
        print(f"FAIL antenna: {over_limit} nets over the ratio of {args.limit:g}")
        return 1
    print(f"PASS antenna: no net over the ratio of {args.limit:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
