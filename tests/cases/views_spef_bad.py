#!/usr/bin/env python3
# Damaged parasitics: drop the first nets of a SPEF

import sys

DROPPED = 20

source, target = sys.argv[1], sys.argv[2]
dropped = 0
skipping = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("*D_NET") and dropped < DROPPED:
            skipping = True
            dropped += 1
        if not skipping:
            writer.write(line)
        elif line.startswith("*END"):
            skipping = False
if dropped < DROPPED:
    sys.exit(f"{source} has only {dropped} nets")
print(f"dropped {dropped} nets of {source} in {target}")
