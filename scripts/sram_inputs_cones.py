#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

SYNC_REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_REGISTERS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}

COMBINATIONAL = {
    "$not", "$pos", "$neg", "$buf", "$and", "$or", "$xor", "$xnor",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$mux", "$pmux", "$bmux", "$bwmux", "$demux", "$alu", "$macc", "$lcu", "$fa",
}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path, cells):
    stack = []
    cell = None
    for line in open(path):
        group = GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"kind": "other", "gate": False, "async": False, "falling": False, "clock_pins": set(),
                        "gate_clock_pin": None}
                cells[name] = cell
            elif kind in ("ff", "latch") and cell is not None:
                cell["kind"] = "flop" if kind == "ff" else "latch"
        else:
            for _ in range(line.count("{")):
                stack.append(("", ""))
        attribute = ATTRIBUTE.match(line)
        if attribute and cell is not None and stack:
            key, value = attribute.group(1), attribute.group(2).strip()
            kind, name = stack[-1]
            if key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif kind in ("pin", "bus") and key == "clock" and value == "true":
                cell["clock_pins"].add(name)
            elif kind == "pin" and key == "clock_gate_clock_pin" and value == "true":
                cell["gate_clock_pin"] = name
            elif kind in ("ff", "latch") and key in ("clear", "preset"):
                cell["async"] = True
            elif kind == "ff" and key == "clocked_on" and value.startswith("!"):
                cell["falling"] = True
        for _ in range(line.count("}")):
            if stack:
                kind, _name = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None


def pick(bits, index):
    if not bits:
        return "0"
    return bits[index] if index < len(bits) else bits[-1]


def fan_in(cell, index):
    # Bitwise cells are followed bit by bit, so that a wide data bus does not merge the cones of all its bits. Other
    # cells take every input bit, which can only widen a cone.
    kind = cell["type"]
    connections = cell["connections"]
    if kind in BITWISE:
        return [pick(connections[name], index) for name in ("A", "B") if name in connections]
    if kind == "$mux":
        return [pick(connections["A"], index), pick(connections["B"], index)] + connections["S"]
    if kind == "$bwmux":
        return [pick(connections[name], index) for name in ("A", "B", "S")]
    if kind == "$pmux":
        width = len(connections["Y"])
        cases = connections["B"]
        return [pick(connections["A"], index)] + cases[index::width] + connections["S"]
    directions = cell["port_directions"]
    return [bit for name, bits in connections.items() if directions[name] == "input" for bit in bits]


def parameter(cell, name):
    value = cell["parameters"].get(name, "1")
    return int(value, 2) if isinstance(value, str) else int(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", type=int, required=True)
    parser.add_argument("--sram-library", action="append", default=[])
    parser.add_argument("--cell-library", action="append", default=[])
    arguments = parser.parse_args()

    sram_cells = {}
    for path in arguments.sram_library:
        read_liberty(path, sram_cells)
    kit_cells = dict(sram_cells)
    for path in arguments.cell_library:
        read_liberty(path, kit_cells)

    module = json.load(open(arguments.netlist))["modules"][arguments.top]
    cells = module["cells"]

    # DRIVERS
    net_names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in net_names:
                net_names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] != "output":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    drivers[bit] = ("port", name, None, 0)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = ("cell", name, port, index)

    # A register that the front end left without a name is shown by its output net and source line.
    def register_name(name, cell):
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        if not name.startswith("$"):
            return name
        output = cell["connections"].get("Q") or [None]
        net = net_names.get(output[0], name).split("[")[0]
        source = cell.get("attributes", {}).get("src", "").split("|")[0]
        return f"{net} ({source.rsplit('/', 1)[-1]})" if source else net

    def clock_root(bit):
        gates = []
        for _ in range(16):
            driver = drivers.get(bit)
            if driver is None:
                return None, gates, f"undriven clock net {net_names.get(bit, bit)}"
            driver_kind, name, _port, _index = driver
            if driver_kind == "port":
                return name, gates, None
            cell = cells[name]
            library = kit_cells.get(cell["type"])
            if library is None or not library["gate"] or library["gate_clock_pin"] is None:
                return None, gates, f"clock from {name} ({cell['type']}), not a clock gate"
            gates.append(name)
            bit = cell["connections"][library["gate_clock_pin"]][0]
        return None, gates, "clock path longer than 16 gates"

    # MACROS
    macros = sorted(name for name, cell in cells.items() if cell["type"] in sram_cells)
    findings = []
    if len(macros) < arguments.macros:
        findings.append(f"found {len(macros)} SRAM macros, expected {arguments.macros}")

    # CONES
    all_registers = set()
    register_bits = set()
    all_combinational = set()
    all_macro_outputs = set()
    all_ports = set()
    pin_count = 0
    bit_count = 0
    for macro in macros:
        cell = cells[macro]
        library = sram_cells[cell["type"]]
        if not library["clock_pins"]:
            findings.append(f"{macro}: the library gives no clock pin of {cell['type']}")
            continue
        if len(library["clock_pins"]) > 1:
            findings.append(f"{macro}: {cell['type']} has more than one clock pin")
            continue
        clock_pin = next(iter(library["clock_pins"]))
        macro_root, macro_gates, problem = clock_root(cell["connections"][clock_pin][0])
        if problem:
            findings.append(f"{macro}/{clock_pin}: {problem}")
            continue
        pins = [port for port, direction in sorted(cell["port_directions"].items())
                if direction == "input" and port not in library["clock_pins"]]
        if not pins:
            findings.append(f"{macro}: no input pin besides the clock")
        macro_registers = {}

        for pin in pins:
            pin_count += 1
            bit_count += len(cell["connections"].get(pin, []))
            problems = []
            bits = cell["connections"].get(pin, ["z"])
            if any(bit in ("x", "z") for bit in bits):
                problems.append("unconnected or undefined bits")
            stack = [bit for bit in bits if isinstance(bit, int)]
            seen = set()
            while stack:
                bit = stack.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                driver = drivers.get(bit)
                if driver is None:
                    problems.append(f"undriven net {net_names.get(bit, bit)}")
                    continue
                driver_kind, name, _port, index = driver
                if driver_kind == "port":
                    all_ports.add(name)
                    problems.append(f"input port {name}")
                    continue
                source = cells[name]
                kind = source["type"]
                if kind in COMBINATIONAL:
                    all_combinational.add(name)
                    stack.extend(bit for bit in fan_in(source, index) if isinstance(bit, int))
                    continue

                label = register_name(name, source)
                if kind in ASYNC_REGISTERS:
                    problems.append(f"register with asynchronous set, clear or load {label} ({kind})")
                    continue
                if kind in LATCHES:
                    problems.append(f"latch {label} ({kind})")
                    continue
                if kind in SYNC_REGISTERS:
                    falling = parameter(source, "CLK_POLARITY") == 0
                    source_clock = source["connections"]["CLK"][0]
                elif kind in sram_cells:
                    all_macro_outputs.add(name)
                    falling = False
                    source_clock = source["connections"][sorted(sram_cells[kind]["clock_pins"])[0]][0]
                elif kind in kit_cells and kit_cells[kind]["gate"]:
                    problems.append(f"clock gate output {name} ({kind})")
                    continue
                elif kind in kit_cells and kit_cells[kind]["kind"] == "flop" and kit_cells[kind]["clock_pins"]:
                    if kit_cells[kind]["async"]:
                        problems.append(f"register with asynchronous set or clear {label} ({kind})")
                        continue
                    falling = kit_cells[kind]["falling"]
                    source_clock = source["connections"][sorted(kit_cells[kind]["clock_pins"])[0]][0]
                elif kind in kit_cells and kit_cells[kind]["kind"] == "latch":
                    problems.append(f"latch {label} ({kind})")
                    continue
                else:
                    problems.append(f"cell {name} ({kind}) that the check cannot classify")
                    continue

                if falling:
                    problems.append(f"register on the falling clock edge {label}")
                    continue
                root, gates, problem = clock_root(source_clock)
                if problem:
                    problems.append(f"register {label} with {problem}")
                    continue
                if root != macro_root:
                    problems.append(f"register {label} on clock port {root}, the macro on {macro_root}")
                    continue

                # A register clocked at the root, beside the gates, switches some 400 ps (SS) ahead of the tree.
                if macro_gates and not gates:
                    problems.append(f"register {label} clocked from {root} ahead of the clock gates")
                    continue
                if kind not in sram_cells:
                    macro_registers[name] = gates[0] if gates else root
                    register_bits.add((name, index))

            for problem in sorted(set(problems)):
                findings.append(f"{macro}/{pin}: {problem}")

        all_registers |= set(macro_registers)
        gate = macro_gates[0] if macro_gates else "no gate"
        clocks = Counter(macro_registers.values())
        domains = ", ".join(f"{count} on {name}" for name, count in sorted(clocks.items()))
        print(f"macro {macro} ({cell['type']}), {clock_pin} from {macro_root} through {gate}: "
              f"{len(pins)} input pins ({', '.join(pins)}), {len(macro_registers)} cone registers ({domains or 'none'})")

    for finding in findings:
        print(f"FAIL {finding}")
    print(f"checked {len(macros)} SRAM macros, {pin_count} input pins ({bit_count} bits), "
          f"{len(all_registers)} cone registers ({len(register_bits)} bits), {len(all_combinational)} combinational cells, "
          f"{len(all_macro_outputs)} macro outputs")
    print(f"input ports in the cones: {', '.join(sorted(all_ports)) or 'none'}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
