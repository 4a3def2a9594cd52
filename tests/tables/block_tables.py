#!/usr/bin/env python3
# Tables of the assembled block

import argparse
import json
import math
import re
import sys
from pathlib import Path

PARTITIONS = ["u_rx0", "u_rx1", "u_rx2", "u_rx3"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
KIT_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
RAILS = ["VDD", "VSS"]

# limits of the block, as the own checks and the integration notes state them
TAP_LIMIT_PS = 60.0
INSERTION_LIMIT_NS = 5.1
SKEW_LIMIT_NS = 0.6
HOLD_LIMIT_PCT = 8.0
IR_LEVEL_PCT = 1.5
IR_BLOCK_PCT = 3.0


class Missing(Exception):
    pass


def say(text):
    print(f"block_tables: {text}", flush=True)


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"missing input {path}")
    return path.read_text()


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise Missing(f"{what}: '{text}' is no number")
    if not math.isfinite(value):
        raise Missing(f"{what}: {text}")
    return value


def records(path):
    """The '@' result lines of a session log, which must end with '@ done'."""
    found = [line[1:].split() for line in read(path).splitlines() if line.startswith("@")]
    if not found or found[-1] != ["done"]:
        raise Missing(f"{path} has no complete results")
    return found[:-1]


def verdict(log, name):
    """A sentence with the check's last verdict."""
    lines = [line for line in read(log).splitlines() if re.match(rf"(PASS|FAIL) {name}\b", line)]
    if not lines:
        raise Missing(f"{log} has no verdict")
    result, _, reason = lines[-1].partition(":")
    if result.startswith("PASS"):
        return f"The ``{name}`` check passes."
    return f"The ``{name}`` check fails ({reason.strip()})."


def table(headers, rows):
    """An RST list-table."""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return "\n".join(lines) + "\n"


def section(title, text):
    return f"{title}\n{'-' * len(title)}\n\n{text}"


def literal(name):
    return f"``{name}``"


# flat timing

def worst_path(report, slack):
    """Start and end of the path with the least slack in a report_checks file."""
    paths = []
    start = end = None
    for line in read(report).splitlines():
        match = re.match(r"Startpoint: (\S+)", line)
        if match:
            start, end = match.group(1), None
            continue
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
            continue
        match = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if start is None or end is None:
                raise Missing(f"{report}: a slack line without its start and end point")
            paths.append((float(match.group(1)), start, end))
            start = end = None
    if not paths:
        raise Missing(f"{report} holds no path")
    least = min(paths)
    # The report prints three decimals, the session's figure four.
    if abs(least[0] - slack) > 0.0006:
        raise Missing(f"{report}: least slack {least[0]:.3f} ns, but the session gives {slack:.4f} ns")
    return least


def flat_timing(checks):
    out = Path(checks) / "flat_timing"
    status = verdict(Path(checks) / "flat_timing.log", "flat_timing")
    rows = {"setup": [], "hold": []}
    for mode in MODES:
        for corner in CORNERS:
            say(f"flat timing, {mode} {corner}")
            figures = {fields[0]: fields[1:] for fields in records(out / f"{mode}_{corner}.log")}
            for key in ("unannotated", "setup", "hold"):
                if key not in figures:
                    raise Missing(f"{out}/{mode}_{corner}.log gives no {key} figure")
            unannotated = int(number(figures["unannotated"][0], "unannotated nets"))
            for check in ("setup", "hold"):
                worst, total, failing = (number(value, f"{check} {mode} {corner}") for value in figures[check])
                slack, start, end = worst_path(out / f"{mode}_{corner}" / f"{check}.txt", worst)
                rows[check].append([mode, corner, f"{worst:.3f}", f"{total:.3f}", int(failing), literal(start),
                                    literal(end), unannotated])
    text = ("Flat timing of the whole block in OpenSTA. Each partition copy is read as its netlist with its own "
            "parasitics, and the top with its extracted parasitics. Slack is in ns and includes recovery and "
            "removal checks. The start and end points are those of the path with the least slack. "
            f"{status}\n\n")
    for check in ("setup", "hold"):
        text += f"{check.capitalize()}:\n\n"
        text += table(["Mode", "Corner", "WNS", "TNS", "Failing", "Start point", "End point", "Unannotated nets"],
                      rows[check]) + "\n"
    return section("Flat timing", text)


# tap arrivals

def taps(checks):
    out = Path(checks) / "tap_spread"
    status = verdict(Path(checks) / "tap_spread.log", "tap_spread")
    arrivals = {}
    for corner in CORNERS:
        say(f"tap arrivals, {corner}")
        for fields in records(out / f"func_{corner}.log"):
            if fields[0] != "tap" or len(fields) != 6:
                raise Missing(f"{out}/func_{corner}.log: unparsed result {' '.join(fields)}")
            arrivals[(corner, fields[1])] = (number(fields[2], fields[1]) * 1000, number(fields[3], fields[1]) * 1000)
        absent = [name for name in PARTITIONS if (corner, name) not in arrivals]
        if absent:
            raise Missing(f"{out}/func_{corner}.log has no arrival for {', '.join(absent)}")
    rows = []
    for name in PARTITIONS:
        rows.append([literal(f"{name}/clk")] + [f"{arrivals[(corner, name)][side]:.1f}"
                                                for corner in CORNERS for side in (0, 1)])
    spread_row = ["Spread"]
    for corner in CORNERS:
        for side in (0, 1):
            values = [arrivals[(corner, name)][side] for name in PARTITIONS]
            spread_row.append(f"{max(values) - min(values):.1f}")
    rows.append(spread_row)
    text = ("Clock arrival from the ``clk`` port at the four partition clock pins, in the functional mode, in ps. "
            f"The spread must stay within {TAP_LIMIT_PS:.0f} ps at each corner, late and early alike. "
            f"{status}\n\n")
    text += table(["Tap", "Slow late", "Slow early", "Fast late", "Fast early"], rows)
    return section("Partition clock taps", text)


# clock insertion and skew

def pin_table(path, expected):
    pins = []
    for index, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise Missing(f"unparsed line {index} of {path}")
        pins.append((fields[0], fields[1], number(fields[2], fields[0]), number(fields[3], fields[0])))
    if len(pins) != expected:
        raise Missing(f"{path} holds {len(pins)} of {expected} pins")
    return pins


def group(pin, cell):
    if cell.startswith("RM_IHPSG13_"):
        return "memories"
    return "partitions" if re.match(r"u_rx\d/", pin) else "spine"


def insertion(checks):
    out = Path(checks) / "clock_insertion"
    status = verdict(Path(checks) / "clock_insertion.log", "clock_insertion")
    labels = {"spine": "Spine registers", "partitions": "Partition registers", "memories": "SRAM clock pins",
              "block": "Every register"}
    rows = []
    judged = []
    for corner in CORNERS:
        say(f"clock insertion, {corner}")
        results = records(out / f"func_{corner}.log")
        if len(results) != 1 or results[0][0] != "registers":
            raise Missing(f"{out}/func_{corner}.log: unexpected results {results}")
        pins = pin_table(out / f"func_{corner}.tsv", int(results[0][1]))
        groups = {}
        for pin, cell, late, early in pins:
            groups.setdefault(group(pin, cell), []).append((late, early))
        groups["block"] = groups.get("spine", []) + groups.get("partitions", [])
        for name in ("spine", "partitions", "memories", "block"):
            if not groups.get(name):
                raise Missing(f"{out}/func_{corner}.tsv has no {labels[name].lower()}")
            late = [entry[0] for entry in groups[name]]
            early = [entry[1] for entry in groups[name]]
            rows.append([corner.capitalize(), labels[name], len(late), f"{min(late):.3f}", f"{max(late):.3f}",
                         f"{max(late) - min(late):.3f}", f"{min(early):.3f}", f"{max(early):.3f}",
                         f"{max(early) - min(early):.3f}"])
        late = [entry[0] for entry in groups["block"]]
        early = [entry[1] for entry in groups["block"]]
        skew = max(max(late) - min(late), max(early) - min(early))
        judged.append([corner.capitalize(), f"{max(late):.3f}", f"{INSERTION_LIMIT_NS}",
                       f"{skew:.3f}", f"{SKEW_LIMIT_NS}",
                       "met" if max(late) <= INSERTION_LIMIT_NS and skew <= SKEW_LIMIT_NS else "**missed**"])
    text = ("Clock arrival from the ``clk`` port at every clock pin of the block, in the functional mode, in ns. "
            "Spine registers are the top's own flip-flops, partition registers those of all four copies, and the "
            "SRAM clock pins those of every memory at both levels. A range is the maximum less the minimum. "
            f"Insertion is the latest arrival and skew the larger range over every register, SRAMs aside. "
            f"{status}\n\n")
    text += table(["Corner", "Group", "Pins", "Late min", "Late max", "Late range", "Early min", "Early max",
                   "Early range"], rows)
    text += "\n" + table(["Corner", "Insertion", "Limit", "Skew", "Limit", "Result"], judged)
    return section("Clock insertion and skew", text)


# hold buffers

def hold_share(checks):
    log = Path(checks) / "hold_share.log"
    say("hold buffer share")
    status = verdict(log, "hold_share")
    lines = read(log).splitlines()
    header = [index for index, line in enumerate(lines) if re.match(r"level\s+copies\s+hold cells", line)]
    if len(header) != 1:
        raise Missing(f"{log} has no single table of levels")
    found = {}
    for line in lines[header[0] + 2:]:
        fields = line.split()
        if not fields or fields[0] not in ("tdu_rx", "tdu", "block"):
            break
        if fields[0] == "block":
            fields.insert(1, "")
        if len(fields) != 6 or not fields[5].endswith("%"):
            raise Missing(f"{log}: unparsed line '{line}'")
        found[fields[0]] = fields
    for level in ("tdu_rx", "tdu", "block"):
        if level not in found:
            raise Missing(f"{log} has no {level} row")
    rows = []
    labels = {"tdu_rx": "Partition (``tdu_rx``)", "tdu": "Top (``tdu``)", "block": "Block"}
    for level in ("tdu_rx", "tdu", "block"):
        name, copies, count, hold, cells, share = found[level]
        rows.append([labels[level], copies, count, hold, cells, share])
    text = ("Hold cells (named ``hold<n>`` or of a ``sg13g2_dlygate*`` master) as a share of standard-cell area, "
            "which leaves out macros, fill and decap. The block counts the partition four times. Areas are in "
            f"um2, and each share must stay under {HOLD_LIMIT_PCT:.0f}%. {status}\n\n")
    text += table(["Level", "Copies", "Hold cells", "Hold area", "Cell area", "Share"], rows)
    return section("Hold buffers", text)


# static IR drop

def ir_log(path):
    text = read(path)
    figures = {}
    for key, pattern in (("net", r"^Net\s+:\s+(\S+)"), ("supply", r"^Supply voltage\s+:\s+(\S+) V"),
                         ("worst", r"^Worstcase IR drop\s*:\s+(\S+) V")):
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            raise Missing(f"{path} has no {key} line")
        figures[key] = match.group(1)
    return figures["net"], number(figures["supply"], f"{path} supply"), number(figures["worst"], f"{path} drop")


def ir_drop(signoffs):
    drops = {}
    supply = None
    for level, folder in signoffs.items():
        for rail in RAILS:
            say(f"static IR drop, {level} {rail}")
            net, volts, worst = ir_log(Path(folder) / "ir" / f"{rail}.log")
            if net != rail:
                raise Missing(f"{folder}/ir/{rail}.log reports net {net}")
            if rail == "VDD":
                supply = volts if supply is None else supply
                if abs(volts - supply) > 1e-6:
                    raise Missing(f"{folder}/ir/VDD.log gives a supply of {volts} V, not {supply} V")
            drops[(level, rail)] = worst * 1000
    if not supply:
        raise Missing("no supply voltage in the VDD reports")
    supply_mv = supply * 1000
    rows = []
    for rail in RAILS:
        top, rx = drops[("tdu", rail)], drops[("tdu_rx", rail)]
        total = top + rx
        rows.append([rail, f"{top:.3f}", f"{100 * top / supply_mv:.3f}%", f"{rx:.3f}", f"{100 * rx / supply_mv:.3f}%",
                     f"{total:.3f}", f"{100 * total / supply_mv:.3f}%",
                     "met" if 100 * total / supply_mv <= IR_BLOCK_PCT else "**missed**"])
    text = ("Worst static drop on each rail at the workload's power, from each level's sign-off run, in mV. Each "
            "level is fed at its own supply pins, so the drop at a partition cell is the top's drop at the "
            "partition's pins plus the partition's own, and the sum of the two worst drops bounds it. Percentages are of "
            f"the {supply:g} V supply. Each level is budgeted {IR_LEVEL_PCT}% and the block {IR_BLOCK_PCT:g}% "
            f"({IR_BLOCK_PCT / 100 * supply_mv:.0f} mV).\n\n")
    text += table(["Rail", "Top", "Top share", "Partition", "Partition share", "Sum", "Sum share", "Result"], rows)
    return section("Static IR drop", text)


# sign-off of each level

def signoff_timing(signoffs):
    rows = []
    verdicts = []
    for level, folder in signoffs.items():
        say(f"sign-off report, {level}")
        path = Path(folder) / "report.json"
        try:
            report = json.loads(read(path))
        except json.JSONDecodeError as error:
            raise Missing(f"{path}: {error}")
        figures = report.get("figures", {})
        verdicts.append(f"``{level}`` {report.get('verdict', 'no verdict')}")
        for mode in MODES:
            row = [literal(level), mode]
            for corner in ("slow", "typ", "fast"):
                for check in ("setup", "hold"):
                    key = f"{check}_slack_{mode}_{KIT_CORNERS[corner]}_ns"
                    if key not in figures:
                        raise Missing(f"{path} has no figure {key}")
                    row.append(f"{number(figures[key], key):.3f}")
            rows.append(row)
    text = ("Worst slack of each level on its own, in ns, from the ``signoff`` command's timing check, with the "
            "partitions at the top read as their Liberty views. The sign-off verdicts are "
            f"{' and '.join(verdicts)}.\n\n")
    text += table(["Level", "Mode", "Slow setup", "Slow hold", "Typical setup", "Typical hold", "Fast setup",
                   "Fast hold"], rows)
    return section("Sign-off timing of each level", text)


def own_checks(checks):
    path = Path(checks) / "summary.txt"
    say("own check verdicts")
    rows = []
    for line in read(path).splitlines():
        match = re.match(r"(\S+)\s+(\d+) s\s+(PASS|FAIL) (.*)$", line)
        if not match:
            raise Missing(f"{path}: unparsed line '{line}'")
        name, seconds, result, detail = match.groups()
        reason = detail.split(":", 1)[1].strip() if ":" in detail else ""
        rows.append([literal(name), result, reason, seconds])
    if not rows:
        raise Missing(f"{path} lists no check")
    text = "The verdicts of every own check on the same data, with the reason of each failure.\n\n"
    text += table(["Check", "Verdict", "Reason", "Seconds"], rows)
    return section("Own check verdicts", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run that made the data, e.g. tdu_signoff_6")
    parser.add_argument("--checks", default="build/checks")
    parser.add_argument("--top-signoff", default="build/tdu/signoff_full")
    parser.add_argument("--rx-signoff", default="build/tdu_rx/signoff_full")
    parser.add_argument("--out", default="doc/block_tables.rst")
    parser.add_argument("--release", default="1.0", help="release of the top whose data is read")
    parser.add_argument("--command", default="make tables TABLES_RUN=<run>", help="make command that writes the file")
    options = parser.parse_args()
    signoffs = {"tdu": options.top_signoff, "tdu_rx": options.rx_signoff}

    try:
        sections = [flat_timing(options.checks), taps(options.checks), insertion(options.checks),
                    hold_share(options.checks), ir_drop(signoffs), signoff_timing(signoffs),
                    own_checks(options.checks)]
    except Missing as error:
        say(f"FAIL: {error}")
        sys.exit(1)

    title = "Marmoset-TDU block tables" + ("" if options.release == "1.0" else f", release {options.release}")
    head = (f"{title}\n{'=' * len(title)}\n\n"
            f"These tables describe the assembled block of release {options.release}, the top with its four "
            f"receive partitions, on the final data of run ``{options.run}``. They are written by "
            "``tests/tables/block_tables.py`` from the own checks' outputs and the ``signoff`` reports of both "
            f"levels, so do not edit them by hand. To write them again, run ``{options.command}``.\n\n")
    text = head + "\n".join(sections)
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(text)
    say(f"wrote {options.out} ({len(sections)} sections)")


if __name__ == "__main__":
    main()
