#!/usr/bin/env python3
"""Compare the extracted wire capacitance of some nets between two SPEF files of the top.

For each net the total wire capacitance of both files is printed in fF, followed by the
coupling capacitors whose value changed, named by the net or the instance whose pin is on their far
side. OpenSTA grounds the
coupling capacitors, so a changed neighbour changes the load that the timing sees.

Run from the top of the repository:
  python3 runs/scripts/trace_setup_1_2_coupling.py \
    build/spares/signoff_full/parasitics/slow_1p08V_125C.spef \
    build/hold_sync/signoff_full/parasitics/slow_1p08V_125C.spef \
    _00133_ net2151 net3708 _01674_ net1912
"""

import sys

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


def node_name(node, names):
    """A SPEF node (net:index, instance:pin or port) with its mapped name put back."""
    head, _, tail = node.partition(":")
    head = names.get(head, head)
    return f"{head}:{tail}" if tail else head


def read_nets(path, wanted):
    """Wire capacitance and coupling capacitors, in fF, of the wanted nets in one SPEF file."""
    names = {}
    nets = {}
    scale = 1.0
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line[:2].startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                section = None
                _, key, total = line.split()
                name = names.get(key, key)
                net = name if name in wanted else None
                if net:
                    nets[net] = {"total": float(total) * scale, "coupling": {}}
                    own = set()
            elif net is None:
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif section == "conn" and line[:2] in ("*I", "*P"):
                own.add(node_name(line.split()[1], names))
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
                if line.startswith("*END"):
                    net = None
            elif section == "cap":
                fields = line.split()
                if len(fields) != 4:
                    continue
                ends = [node_name(node, names) for node in fields[1:3]]
                far = [end for end in ends if end not in own and end.split(":")[0] != net]
                other = far[0].split(":")[0] if far else net
                coupling = nets[net]["coupling"]
                coupling[other] = coupling.get(other, 0.0) + float(fields[3]) * scale
    return nets


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: trace_setup_1_2_coupling.py BEFORE.spef AFTER.spef NET...")
    before_path, after_path, wanted = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    before = read_nets(before_path, wanted)
    after = read_nets(after_path, wanted)
    print(f"before {before_path}\nafter  {after_path}")
    for net in sys.argv[3:]:
        if net not in before or net not in after:
            print(f"{net}: not in both files")
            continue
        a, b = before[net], after[net]
        print(f"{net}: wire {a['total']:.2f} fF before, {b['total']:.2f} fF after")
        others = set(a["coupling"]) | set(b["coupling"])
        changed = [(other, a["coupling"].get(other, 0.0), b["coupling"].get(other, 0.0)) for other in others]
        changed = [row for row in changed if abs(row[2] - row[1]) >= 0.05]
        for other, old, new in sorted(changed, key=lambda row: -abs(row[2] - row[1])):
            print(f"  coupling to {other}: {old:.2f} fF before, {new:.2f} fF after")


if __name__ == "__main__":
    main()
