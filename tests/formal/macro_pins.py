#!/usr/bin/env python3
# Memory pins of the top held between clk edges

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

NAME = "macro_pins"
HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SBY_FILE = "macro_pins.sby"
TOOLS = ("sby", "yosys", "yosys-smtbmc", "yices-smt2")

# proof tasks and the memory each one checks, then the cover run
MEMORIES = {"pilot": "u_dut.u_pilot.u_memory.u_macro", "correlation": "u_dut.u_collect.u_memory.u_macro"}
TASKS = ["pilot", "correlation", "reach"]
PINS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN"]
TOP_PINS = ["clk", "rst_n", "reg_clk", "reg_rst_n"]
RESETS = ["u_dut.sync_rst_n", "u_dut.ctl_rst_n"]


class CannotRun(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def design_files(design):
    names = json.loads(design.read_text())["files"]
    for name in names:
        if not (ROOT / name).is_file():
            raise CannotRun(f"missing source {name}")
    return [ROOT / name for name in names]


def run_task(task, files, out, cores, timeout_s):
    workdir = out / task
    env = dict(os.environ, FORMAL_FILES=" ".join(str(path) for path in files))
    command = ["sby", "-f", "-j", str(cores), "-d", str(workdir), SBY_FILE, task]
    log = out / f"{task}.log"
    started = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=HERE, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout_s)
        except subprocess.TimeoutExpired:
            # stop the solvers too, which sby starts in the same session
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise CannotRun(f"{task} ran over {timeout_s} s, see {log}")
    status_file = workdir / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
    say(f"{task}: {status} in {time.time() - started:.0f} s, log in {log}")
    return status, log.read_text()


def read_vcd(path):
    """Values of every signal at each solver step, by full name below the top."""
    codes = {}
    scope = []
    steps = {}
    values = {}
    step = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                codes.setdefault(fields[3], []).append(".".join(scope[1:] + [fields[4]]))
            elif fields[0].startswith("#"):
                if step is not None and step not in steps:
                    steps[step] = dict(values)
            elif fields[0].startswith("b"):
                values[fields[1]] = fields[0][1:]
            elif fields[0][0] in "01xz" and len(fields) == 1:
                values[fields[0][1:]] = fields[0][0]
            if fields[0].startswith("b") and codes.get(fields[1]) == ["smt_step"]:
                step = int(fields[0][1:], 2)
    if step is not None and step not in steps:
        steps[step] = dict(values)
    named = {}
    for code, names in codes.items():
        for name in names:
            named[name] = [steps[number].get(code) for number in sorted(steps)]
    return named


def show(value):
    if value is None:
        return "?"
    if len(value) == 1:
        return value
    return f"0x{int(value, 2):0{(len(value) + 3) // 4}x}" if set(value) <= {"0", "1"} else value


def tell_failure(task, text, workdir):
    """Print which pins moved between clk edges and which registers moved with them."""
    failed = sorted(set(re.findall(r"failed assertion \S+\.u_check\.(\w+)_held", text)))
    step_match = re.search(r"failed assertion \S+ at \S+ step (\d+)", text)
    trace = workdir / "engine_0" / "trace.vcd"
    if not failed or not step_match or not trace.is_file():
        return None
    step = int(step_match.group(1))
    signals = read_vcd(trace)
    before, after = step - 1, step

    def moved(name):
        values = signals.get(name)
        return values is not None and len(values) > after and values[before] != values[after]

    say(f"{task}: counterexample at step {step}, trace {trace}")
    for pin in TOP_PINS:
        values = signals.get(pin, [None] * (after + 1))
        say(f"  top pin {pin}: {show(values[before])} -> {show(values[after])}")
    for net in RESETS:
        if net in signals:
            say(f"  reset {net}: {show(signals[net][before])} -> {show(signals[net][after])}")
    memory = MEMORIES[task]
    pins = [pin for pin in PINS if moved(f"{memory}.{pin}")]
    for pin in pins:
        values = signals[f"{memory}.{pin}"]
        say(f"  {memory}.{pin}: {show(values[before])} -> {show(values[after])}")
    registers_file = workdir / "src" / "pin_registers.txt"
    registers = [line.split("/", 1)[1] for line in registers_file.read_text().split()] \
        if registers_file.is_file() else []
    for register in registers:
        if moved(register):
            values = signals[register]
            say(f"  register {register}: {show(values[before])} -> {show(values[after])}")
    return f"{task} memory pins {', '.join(pins) or ', '.join(failed)} change between clk edges"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON whose files are read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cores", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each task")
    options = parser.parse_args()
    out = Path(options.out).resolve()
    started = time.time()
    problems = []
    try:
        for tool in TOOLS:
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} not found")
        design = Path(options.design)
        if not design.is_absolute():
            design = ROOT / design
        if not design.is_file():
            raise CannotRun(f"missing design {options.design}")
        files = design_files(design)
        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)
        say(f"{len(files)} sources from {options.design}, results in {out}")
        for task in TASKS:
            say(f"{task}: running")
            status, text = run_task(task, files, out, options.cores, options.timeout)
            if status == "ERROR":
                problems.append(f"cannot run: {task} ended with an error, see {out / task}.log")
            elif task == "reach":
                if status == "FAIL":
                    problems.append("reach failed, so some pin never moves even at clk edges")
                elif status != "PASS":
                    problems.append(f"reach undecided ({status})")
            elif status == "PASS" and "successful proof by k-induction" in text:
                say(f"{task}: proven by k-induction")
            elif status == "FAIL":
                story = tell_failure(task, text, out / task)
                problems.append(story or f"cannot run: {task} failed without a macro pin counterexample")
            else:
                problems.append(f"{task} undecided ({status})")
    except CannotRun as error:
        problems.append(f"cannot run: {error}")
    except Exception as error:
        problems.append(f"cannot run: {type(error).__name__}: {error}")
    say(f"{time.time() - started:.0f} s")
    if problems:
        print(f"FAIL {NAME}: {'; '.join(problems)}", flush=True)
        return 1
    print(f"PASS {NAME}: the pins of both memories change only at clk edges", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
