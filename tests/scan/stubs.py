#!/usr/bin/env python3
# Empty SRAM models with their outputs held low

import json
import sys

design = json.load(open(sys.argv[1]))
lines = []
for name, module in sorted(design["modules"].items()):
    ports = module["ports"]
    lines.append(f"module {name} (")
    lines.append(",\n".join(f"  {port}" for port in ports))
    lines.append(");")
    for port, info in ports.items():
        width = len(info["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {info['direction']} {vector}{port};")
    for port, info in ports.items():
        if info["direction"] == "output":
            lines.append(f"  assign {port} = '0;")
    lines.append("endmodule\n")
open(sys.argv[2], "w").write("\n".join(lines))
print(f"stubs: {len(design['modules'])} memories written to {sys.argv[2]}")
