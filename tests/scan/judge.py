#!/usr/bin/env python3
# Scan shift verdict of one level

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--trace", required=True, help="report of chains.py")
    parser.add_argument("runs", nargs="+", help="testbench logs, one for each start")
    args = parser.parse_args()

    traced = {}
    errors = []
    with open(args.trace) as handle:
        for line in handle:
            match = re.match(rf"{args.level} chain (\d+) length (\S+)", line)
            if match:
                traced[int(match.group(1))] = match.group(2)
            match = re.match(r"(\S+) error (.*)", line)
            if match:
                module = "" if match.group(1) == args.level else f" in {match.group(1)}"
                errors.append(f"{module}: {match.group(2)}")
    if not traced:
        errors.append(f": no chain of {args.level} in {args.trace}")

    shift = {}
    capture = {}
    for run in args.runs:
        text = open(run).read()
        if "scan: done" not in text:
            errors.append(f": {run} did not finish")
        for match in re.finditer(r"^SHIFT (PASS|FAIL) chain (\d+) (.*)$", text, re.M):
            shift.setdefault(int(match.group(2)), []).append((run, match.group(1), match.group(3)))
        for match in re.finditer(r"^CAPTURE chain (\d+) bits (\d+) (\S*)$", text, re.M):
            capture.setdefault(int(match.group(1)), []).append((run, match.group(3)))

    # one verdict for each chain
    failed = 0
    for chain in sorted(traced):
        reasons = []
        if not traced[chain].isdigit():
            reasons.append("broken in the netlist")
        results = shift.get(chain, [])
        if len(results) != len(args.runs):
            reasons.append(f"shift result in {len(results)} of {len(args.runs)} runs")
        for run, verdict, detail in results:
            if verdict != "PASS":
                reasons.append(f"shift {detail} ({run.split('/')[-1]})")
                break
        values = [text for _, text in capture.get(chain, [])]
        if len(values) != len(args.runs):
            reasons.append(f"capture result in {len(values)} of {len(args.runs)} runs")
        elif len(set(values)) > 1:
            first = next(i for i, digits in enumerate(zip(*values)) if len(set(digits)) > 1)
            reasons.append(f"captured bits depend on the start from bit {4 * first} out")
        if reasons:
            failed += 1
            print(f"FAIL {args.level} chain {chain}: {'; '.join(reasons)}")
        else:
            print(f"PASS {args.level} chain {chain} length {traced[chain]}")

    # faults that belong to no single chain
    for error in errors[:10]:
        print(f"FAIL {args.level}{error}")
    if len(errors) > 10:
        print(f"FAIL {args.level} {len(errors) - 10} more errors in {args.trace}")

    verdict = "PASS" if failed == 0 and not errors else "FAIL"
    print(f"SCAN {verdict} {args.level}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
