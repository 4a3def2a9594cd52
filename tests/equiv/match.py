#!/usr/bin/env python3
# Flops matched by name

import sys


def read(path):
    return [line.split() for line in open(path) if line.strip()]


gold = read(sys.argv[1])
gate = read(sys.argv[2])
gold_names = {name for names in gold for name in names}
gate_names = {name for names in gate for name in names}

# count the bits with a name in the other design
lost = [names[0] for names in gold if not gate_names.intersection(names)]
added = [names[0] for names in gate if not gold_names.intersection(names)]
print(f"gold: {len(gold) - len(lost)} of {len(gold)} flop bits matched by name in gate")
print(f"gate: {len(gate) - len(added)} of {len(gate)} flop bits matched by name in gold")
for name in added[:20]:
    print(f"new flop in gate: {name}")

# a released register must keep its name
for name in lost[:20]:
    print(f"FAIL released flop not found in gate: {name}")
sys.exit(1 if lost else 0)
