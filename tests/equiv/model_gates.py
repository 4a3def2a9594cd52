#!/usr/bin/env python3
# Clock gates as enables, SRAM macros cut

# The gate cell sg13g2_slgcp_1 drives GCLK = CLK & L, where the latch L follows GATE | SCE while
# CLK is low and holds while CLK is high. When GATE | SCE settles before the rising edge of CLK
# (the clock gating setup check of the layout's timing) and changes only after it (the hold
# check), L is constant over each high phase and equals GATE | SCE at the edge. GCLK then rises
# exactly at the CLK edges where GATE | SCE is 1 and at no other time, so a rising-edge flop on
# GCLK loads exactly when the same flop on CLK with enable GATE | SCE would. The asynchronous
# reset of the flop does not pass through the gate and stays as it is.

# The asynchronous resets then become synchronous ones with priority over the enable, on both
# sides alike. They are the same nets on both sides, so this moves only the edge at which both
# take their reset values, and every flop keeps a single named state for the induction.

import argparse
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
MACRO_CELL = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TOP = "tdu_rx"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}


def fail(message):
    print(f"model_gates: {message}")
    sys.exit(1)


def bit_names(netnames):
    names = {}
    for name, net in sorted(netnames.items()):
        if not net.get("hide_name", 0):
            for index, bit in enumerate(net["bits"]):
                names.setdefault(bit, []).append(f"{name}[{index}]")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--flops", required=True, help="names of each flop bit, a line each, written here")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    design = json.load(open(args.netlist_in))
    if TOP not in design["modules"]:
        fail(f"{args.netlist_in} has no module {TOP}")
    top = design["modules"][TOP]
    cells = top["cells"]
    netnames = top["netnames"]
    ports = top["ports"]

    # index the loads and drivers of every net
    loads = {}
    drivers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if pin not in directions:
                fail(f"cell {name} of type {cell['type']} has no direction for {pin}")
            for bit in bits:
                if isinstance(bit, int):
                    table = drivers if directions[pin] == "output" else loads
                    table.setdefault(bit, []).append((name, pin))
    for name, port in ports.items():
        for bit in port["bits"]:
            if isinstance(bit, int):
                table = drivers if port["direction"] == "input" else loads
                table.setdefault(bit, []).append((f"port {name}", None))

    next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        netnames[f"$equiv_model$net${next_bit - 1}"] = {"hide_name": 1, "bits": [next_bit - 1], "attributes": {}}
        return next_bit - 1

    def add_cell(name, kind, params, connections, directions):
        cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": params,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def logic(kind, a, b=None):
        y = new_bit()
        connections = {"A": [a], "Y": [y]}
        directions = {"A": "input", "Y": "output"}
        params = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
        if b is not None:
            connections["B"] = [b]
            directions["B"] = "input"
            params.update({"B_SIGNED": 0, "B_WIDTH": 1})
        add_cell(f"$equiv_model$cell${y}", kind, params, connections, directions)
        return y

    # find the gates and check that only rising-edge flops load their clocks
    gates = {name: cell for name, cell in cells.items() if cell["type"] == GATE_CELL}
    gated = {}
    for name, cell in sorted(gates.items()):
        pins = cell["connections"]
        for pin in ("CLK", "GATE", "SCE", "GCLK"):
            if len(pins.get(pin, [])) != 1:
                fail(f"gate {name} has no single-bit {pin}")
        clock_out = pins["GCLK"][0]
        if not isinstance(clock_out, int) or drivers.get(clock_out) != [(name, "GCLK")]:
            fail(f"gate {name} is not the only driver of its gated clock")
        if any(pins["CLK"][0] == other["connections"]["GCLK"][0] for other in gates.values()):
            fail(f"gate {name} is clocked by another gate")
        for load, pin in loads.get(clock_out, []):
            kind = cells[load]["type"] if load in cells else load
            if pin != "CLK" or kind not in ENABLED:
                fail(f"gated clock of {name} drives {kind} {load} pin {pin}, which is not modelled")
            if int(cells[load]["parameters"]["CLK_POLARITY"], 2) != 1:
                fail(f"gated clock of {name} drives the falling-edge flop {load}")
        gated[name] = loads.get(clock_out, [])

    # move each gated flop to the free clock with the gate's enable
    moved_bits = 0
    for name, flops in sorted(gated.items()):
        pins = cells[name]["connections"]
        enable = logic("$or", pins["GATE"][0], pins["SCE"][0])
        for flop_name, _ in flops:
            flop = cells[flop_name]
            params = flop["parameters"]
            flop_enable = enable
            if flop["type"] in ("$dffe", "$adffe"):
                own = flop["connections"]["EN"][0]
                if int(params["EN_POLARITY"], 2) != 1:
                    own = logic("$not", own)
                flop_enable = logic("$and", own, enable)
            flop["type"] = ENABLED[flop["type"]]
            flop["connections"]["CLK"] = list(pins["CLK"])
            flop["connections"]["EN"] = [flop_enable]
            flop["port_directions"]["EN"] = "input"
            params["EN_POLARITY"] = "1"
            moved_bits += int(params["WIDTH"], 2)
        del cells[name]

    # drop the names of the gated clocks, which are now undriven
    clock_bits = {cell["connections"]["GCLK"][0] for cell in gates.values()}
    for name in [name for name, net in netnames.items() if clock_bits & set(net["bits"])]:
        if name in ports:
            fail(f"gated clock {name} is a pin of {TOP}")
        del netnames[name]

    # cut the macros: outputs become pins to drive, inputs pins to compare
    macros = {name: cell for name, cell in cells.items() if cell["type"] == MACRO_CELL}
    cut_pins = 0
    for name, cell in sorted(macros.items()):
        for pin, bits in sorted(cell["connections"].items()):
            port_name = f"{name}.{pin}"
            if port_name in netnames or port_name in ports:
                fail(f"{port_name} is taken")
            if cell["port_directions"][pin] == "output":
                for bit in bits:
                    if not isinstance(bit, int) or drivers.get(bit) != [(name, pin)]:
                        fail(f"{port_name} bit {bit} has another driver")
                    if any(load.startswith("port ") for load, _ in loads.get(bit, [])):
                        fail(f"{port_name} drives a pin of {TOP}")
                ports[port_name] = {"direction": "input", "bits": list(bits)}
            else:
                ports[port_name] = {"direction": "output", "bits": list(bits)}
            netnames[port_name] = {"hide_name": 0, "bits": list(bits), "attributes": {}}
            cut_pins += 1
        del cells[name]

    # list the flop bits by name
    names = bit_names(netnames)
    flop_bits = []
    for name, cell in cells.items():
        if cell["type"].startswith("$") and "CLK" in cell["connections"] and "Q" in cell["connections"]:
            if cell["type"] not in ENABLED.values() and cell["type"] not in ENABLED:
                fail(f"flop {name} of type {cell['type']} is not expected after dffunmap")
            for index, bit in enumerate(cell["connections"]["Q"]):
                flop_bits.append(" ".join(names.get(bit, [f"{name}.Q[{index}]"])))
        elif "latch" in cell["type"] or cell["type"] in ("$sr", "$aldff", "$aldffe", "$dffsr", "$dffsre"):
            fail(f"{cell['type']} {name} is not modelled")
        elif not cell["type"].startswith("$"):
            fail(f"cell {name} of type {cell['type']} is left in {TOP}")
    with open(args.flops, "w") as handle:
        handle.write("".join(f"{bit}\n" for bit in sorted(flop_bits)))

    # model the asynchronous resets as synchronous
    for cell in cells.values():
        if cell["type"] in ("$adff", "$adffe"):
            cell["type"] = "$sdff" if cell["type"] == "$adff" else "$sdffe"
            for old, new in (("ARST_POLARITY", "SRST_POLARITY"), ("ARST_VALUE", "SRST_VALUE")):
                cell["parameters"][new] = cell["parameters"].pop(old)
            cell["connections"]["SRST"] = cell["connections"].pop("ARST")
            cell["port_directions"]["SRST"] = cell["port_directions"].pop("ARST")

    # keep the partition alone
    design["modules"] = {TOP: top}
    with open(args.netlist_out, "w") as handle:
        json.dump(design, handle, indent=1)

    print(f"{args.label}: {len(flop_bits)} flop bits, {len(gates)} clock gates modelled as enables "
          f"of {moved_bits} flop bits, {len(macros)} macros cut at {cut_pins} pins")


if __name__ == "__main__":
    main()
