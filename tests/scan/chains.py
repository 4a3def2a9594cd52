#!/usr/bin/env python3
# Scan chain trace of a netlist

import argparse
import json
import re
import sys


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
            if match and cell is None:
                cell = {"pins": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text)
                if match and pin is None:
                    pin = cell["pins"].setdefault(match.group(1), {})
                    pin_depth = depth
                elif re.match(r'(ff|latch)\s*\(', text):
                    cell["sequential"] = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', text)
                    if match:
                        pin[match.group(1)] = match.group(2).strip()
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# Classify a cell as a buffer or an inverter from its one output's function
def pass_kind(info):
    inputs = [name for name, pin in info["pins"].items() if pin.get("direction") == "input"]
    outputs = [pin for pin in info["pins"].values() if pin.get("direction") == "output"]
    if info["sequential"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0].get("function", "").replace(" ", "").strip("()")
    if function == inputs[0]:
        return ("buffer", inputs[0])
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return ("inverter", inputs[0])
    return None


def describe(driver):
    if driver[0] == "port":
        return f"port {driver[1]}[{driver[2]}]"
    if driver[0] == "cell":
        return f"{driver[1]}/{driver[2]}"
    return " ".join(driver)


class Module:
    def __init__(self, data):
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.drivers = {}
        self.readers = set()
        self.shorts = []
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "input":
                    self.add_driver(bit, ("port", port, index))
                else:
                    self.readers.add(bit)
        for cell_name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.add_driver(bit, ("cell", cell_name, pin, index))
                else:
                    self.readers.update(bits)

    def add_driver(self, bit, driver):
        if isinstance(bit, str):
            return
        if bit in self.drivers:
            self.shorts.append((self.drivers[bit], driver))
        self.drivers[bit] = driver

    def port_bit(self, port, index):
        return self.ports[port]["bits"][index]

    def pin_bit(self, cell_name, pin, index=0):
        bits = self.cells[cell_name]["connections"].get(pin)
        return bits[index] if bits and index < len(bits) else None


class Tracer:
    def __init__(self, design, liberty, scan_in, scan_out, scan_enable):
        self.modules = {name: Module(data) for name, data in design["modules"].items()
                        if not data.get("attributes", {}).get("blackbox")}
        self.liberty = liberty
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.results = {}

    def pass_through(self, cell_type):
        info = self.liberty.get(cell_type)
        return pass_kind(info) if info else None

    # A tie cell's output or a constant, through buffers and inverters
    def is_constant(self, module, bit):
        driver, _ = self.source(module, bit)
        if driver[0] == "constant":
            return True
        if driver[0] != "cell":
            return False
        info = self.liberty.get(module.cells[driver[1]]["type"])
        return bool(info) and not any(pin.get("direction") == "input" for pin in info["pins"].values())

    # An unused spare register: its clock is tied and no cell or port reads its outputs
    def is_unused_spare(self, module, cell_name):
        cell = module.cells[cell_name]
        outputs = [bit for pin, bits in cell["connections"].items()
                   if cell.get("port_directions", {}).get(pin) == "output" for bit in bits]
        clock = module.pin_bit(cell_name, "CLK")
        return (clock is not None and self.is_constant(module, clock)
                and not any(bit in module.readers for bit in outputs))

    def is_scan_flop(self, cell_type):
        info = self.liberty.get(cell_type)
        return bool(info and info["sequential"] and "SCD" in info["pins"] and "SCE" in info["pins"])

    # Follow a bit back through buffers and inverters to its source
    def source(self, module, bit, parity=0):
        steps = 0
        while True:
            if isinstance(bit, str):
                return ("constant", bit), parity
            driver = module.drivers.get(bit)
            if driver is None:
                return ("undriven",), parity
            if driver[0] == "port":
                return driver, parity
            cell = module.cells[driver[1]]
            kind = self.pass_through(cell["type"])
            if kind is None:
                return driver, parity
            if kind[0] == "inverter":
                parity ^= 1
            bit = cell["connections"][kind[1]][0]
            steps += 1
            if steps > 10000:
                return ("loop",), parity

    # Trace every chain of a module from its scan outputs back to its scan inputs
    def trace(self, name):
        if name in self.results:
            return self.results[name]
        module = self.modules[name]
        errors = []
        chains = []
        used = {}
        sub_chains = {}
        enable_bits = set()

        for first, second in module.shorts:
            errors.append(f"one net is driven by both {describe(first)} and {describe(second)}")

        width = len(module.ports.get(self.scan_out, {}).get("bits", []))
        if width == 0:
            errors.append(f"{name} has no port {self.scan_out}")
        for chain in range(width):
            length = 0
            parity = 0
            flops = []
            start = None
            seen = set()
            bit = module.port_bit(self.scan_out, chain)
            while True:
                driver, parity = self.source(module, bit, parity)
                if driver[0] == "port":
                    if driver[1] == self.scan_in:
                        start = driver[2]
                        if start != chain:
                            errors.append(f"chain {chain} starts at {self.scan_in}[{start}]")
                    else:
                        errors.append(f"chain {chain} starts at input {driver[1]}[{driver[2]}]")
                    break
                if driver[0] != "cell":
                    place = f"scan input of {flops[-1]}" if flops else self.scan_out
                    errors.append(f"chain {chain} is broken, {place} comes from {describe(driver)},"
                                  f" {len(flops)} registers from the end")
                    break
                cell_name, pin, index = driver[1], driver[2], driver[3]
                if cell_name in seen:
                    errors.append(f"chain {chain} loops at {cell_name}")
                    break
                seen.add(cell_name)
                cell = module.cells[cell_name]
                cell_type = cell["type"]
                if self.is_scan_flop(cell_type) and pin == "Q":
                    if cell_name in used:
                        errors.append(f"{cell_name} is on chains {used[cell_name]} and {chain}")
                    used[cell_name] = chain
                    flops.append(cell_name)
                    length += 1
                    enable_bits.add((cell_name, module.pin_bit(cell_name, "SCE")))
                    bit = module.pin_bit(cell_name, "SCD")
                elif cell_type in self.modules and pin == self.scan_out:
                    inner = self.trace(cell_type)
                    link = inner["chains"][index]
                    if link["length"] is None:
                        errors.append(f"chain {chain} runs through broken chain {index} of {cell_name}")
                        break
                    if (cell_name, index) in sub_chains:
                        errors.append(f"chain {index} of {cell_name} is used twice")
                        break
                    sub_chains[(cell_name, index)] = chain
                    length += link["length"]
                    parity ^= link["parity"]
                    flops.append(f"{cell_name}/chain{index}")
                    seen.discard(cell_name)
                    enable_bits.add((cell_name, module.pin_bit(cell_name, self.scan_enable)))
                    bit = module.pin_bit(cell_name, self.scan_in, link["start"])
                else:
                    errors.append(f"chain {chain} reaches {cell_type} {cell_name} pin {pin}"
                                  f" after {len(flops)} registers from the end")
                    break
            flops.reverse()
            chains.append({"chain": chain, "length": length if start is not None else None,
                           "start": start, "parity": parity,
                           "first": flops[0] if flops else "", "last": flops[-1] if flops else ""})

        # check the enables
        for cell_name, bit in sorted(enable_bits, key=lambda item: item[0]):
            driver, parity = self.source(module, bit) if bit is not None else (("undriven",), 0)
            if driver[:2] != ("port", self.scan_enable) or parity:
                inverted = ", inverted" if parity else ""
                errors.append(f"scan enable of {cell_name} comes from {describe(driver)}{inverted}")

        # count registers that no chain holds
        registers = 0
        own = 0
        off_chain = []
        spares = []
        macros = 0
        for cell_name, cell in module.cells.items():
            cell_type = cell["type"]
            info = self.liberty.get(cell_type)
            if info and info["sequential"] and cell_name not in used and self.is_unused_spare(module, cell_name):
                spares.append(cell_name)
            elif info and info["sequential"]:
                registers += 1
                own += 1
                if cell_name not in used:
                    off_chain.append(cell_name)
            elif cell_type in self.modules:
                inner = self.trace(cell_type)
                registers += inner["registers"]
                for index in range(len(inner["chains"])):
                    if (cell_name, index) not in sub_chains:
                        errors.append(f"chain {index} of {cell_name} is on no chain")
            elif info is None:
                macros += 1
        if off_chain:
            off_chain.sort()
            more = " and more" if len(off_chain) > 3 else ""
            errors.append(f"{len(off_chain)} of the {own} registers of {name} are on no chain,"
                          f" {', '.join(off_chain[:3])}{more}")

        result = {"module": name, "chains": chains, "registers": registers, "macros": macros,
                  "errors": errors, "off_chain": off_chain, "spares": sorted(spares)}
        self.results[name] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="netlist as written by Yosys write_json")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    liberty = {}
    for path in args.liberty:
        liberty.update(read_liberty(path))
    with open(args.json) as handle:
        design = json.load(handle)

    print(f"chains: tracing {args.top}")
    tracer = Tracer(design, liberty, "scan_in", "scan_out", "scan_en")
    result = tracer.trace(args.top)

    # report the partitions first, then the level itself
    lines = []
    for name, inner in tracer.results.items():
        for chain in inner["chains"]:
            length = chain["length"] if chain["length"] is not None else "broken"
            start = f"scan_in[{chain['start']}]" if chain["start"] is not None else "nowhere"
            lines.append(f"{name} chain {chain['chain']} length {length} from {start}"
                         f" inverted {chain['parity']} first {chain['first']} last {chain['last']}")
        lines.append(f"{name} registers {inner['registers']} macros {inner['macros']}"
                     f" unused spare registers {len(inner['spares'])}")
        for error in inner["errors"]:
            lines.append(f"{name} error {error}")
        for cell_name in inner["off_chain"]:
            lines.append(f"{name} off chain {cell_name}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if " error " not in line and " off chain " not in line))
    errors = [error for inner in tracer.results.values() for error in inner["errors"]]
    for error in errors[:20]:
        print(f"chains: error {error}")
    if len(errors) > 20:
        print(f"chains: {len(errors) - 20} more errors in {args.report}")

    # hand the traced lengths to the testbench, -1 for a broken chain
    plusargs = [f"+chains={len(result['chains'])}"]
    for chain in result["chains"]:
        length = chain["length"] if chain["length"] is not None and chain["start"] == chain["chain"] else -1
        plusargs.append(f"+length{chain['chain']}={length}")
        plusargs.append(f"+invert{chain['chain']}={chain['parity']}")
    with open(args.plusargs, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
