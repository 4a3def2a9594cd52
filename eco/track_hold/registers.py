#!/usr/bin/env python3
# Register difference of two netlists

import argparse
import re
import sys

# Flops and latches of the sg13g2 library. Clock gates are not registers.
REGISTER_CELL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\($")
PIN = re.compile(r"^\s*\.\w+\(.*\),?$")
STATEMENT = re.compile(r"^\s*(input|output|inout|wire|reg|assign)\b.*;$")
MODULE = re.compile(rf"^module\s+({IDENTIFIER})\s*\(")

# Yosys names a register after its output bit and appends the type it inferred.
INFERRED_TYPE = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(path, number, line, reason):
    sys.exit(f"registers: {path}:{number}: {reason}: {line.strip()[:120]}")


def read_registers(path):
    print(f"registers: reading {path}")
    registers = {}
    module = None
    in_header = False
    in_instance = False
    in_comment = False

    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()

            # skip comments and blank lines
            if in_comment:
                in_comment = "*/" not in text
                continue
            if text.startswith("/*"):
                in_comment = "*/" not in text
                continue
            if not text:
                continue

            # follow the module header to its end
            if in_header:
                in_header = not text.endswith(");")
                continue
            if module is None:
                match = MODULE.match(text)
                if not match:
                    fail(path, number, line, "expected a module")
                module = match.group(1).lstrip("\\")
                in_header = not text.endswith(");")
                continue
            if text == "endmodule":
                module = None
                continue

            # pins of the current instance
            if in_instance:
                if text == ");":
                    in_instance = False
                elif not PIN.match(line):
                    fail(path, number, line, "unparsed pin connection")
                continue

            if STATEMENT.match(line):
                continue

            match = INSTANCE.match(line)
            if not match:
                fail(path, number, line, "unparsed statement")
            in_instance = True
            cell = match.group(1)
            if not REGISTER_CELL.match(cell):
                continue
            name = INFERRED_TYPE.sub("", match.group(2).lstrip("\\"))
            key = f"{module}/{name}"
            if key in registers:
                fail(path, number, line, f"register {key} appears twice")
            registers[key] = cell

    if module is not None or in_instance or in_header:
        sys.exit(f"registers: {path} ends inside a module")
    if not registers:
        sys.exit(f"registers: no registers found in {path}")

    # flag names that Yosys made up, which differ from run to run
    unnamed = [key for key in registers if re.match(r"[^/]*/[_$]", key)]
    print(f"registers: {len(registers)} registers in {path}, {len(unnamed)} without a wire name")
    return registers


def main():
    parser = argparse.ArgumentParser(description="List registers added, removed or remapped between two netlists.")
    parser.add_argument("before", help="released netlist")
    parser.add_argument("after", help="changed netlist")
    args = parser.parse_args()

    before = read_registers(args.before)
    after = read_registers(args.after)

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    remapped = sorted(key for key in set(before) & set(after) if before[key] != after[key])

    # print the difference
    for key in added:
        print(f"added    {key} ({after[key]})")
    for key in removed:
        print(f"removed  {key} ({before[key]})")
    for key in remapped:
        print(f"remapped {key} ({before[key]} to {after[key]})")
    print(f"registers: {len(before)} before, {len(after)} after, "
          f"{len(added)} added, {len(removed)} removed, {len(remapped)} remapped")


if __name__ == "__main__":
    main()
