#!/usr/bin/env python3
import re
import sys

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[\[\]():;.,{}=]|\S")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "module"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CORE_CLOCKS = {"clk_core"}


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.instances = {}
        self.assigns = {}


def expression(tokens):
    return "".join(text.rstrip() for text, _, _ in tokens)


def parse(text):
    modules = {}
    module = None
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "endmodule":
            module = None
            statement = []
            continue
        statement.append((token, match.start(), match.end()))
        if token != ";":
            continue
        words = [word for word, _, _ in statement]
        if words[0] == "module":
            module = Module(words[1].rstrip())
            modules[module.name] = module
        elif module is None:
            pass
        elif words[0] == "input":
            names = [word.rstrip() for word in words[1:-1] if word not in {"[", "]", ":", ","} and not word.isdigit()]
            module.inputs.update(names)
        elif words[0] == "assign":
            equals = words.index("=")
            module.assigns[expression(statement[1:equals])] = expression(statement[equals + 1:-1])
        elif words[0] not in KEYWORDS:
            module.instances[words[1].rstrip()] = (words[0], connections(statement))
        statement = []
    return modules


def connections(statement):
    pins = {}
    index = 3
    while index < len(statement):
        if statement[index][0] != ".":
            index += 1
            continue
        pin = statement[index + 1][0]
        depth = 0
        start = index + 3
        end = start
        while True:
            word = statement[end][0]
            if word == "(":
                depth += 1
            elif word == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        pins[pin] = (expression(statement[start:end]), statement[start][1] if end > start else None,
                     statement[end - 1][2] if end > start else None)
        index = end + 1
    return pins


def driven(module):
    result = {}
    for name, (cell, pins) in module.instances.items():
        for pin, (net, _, _) in pins.items():
            if pin in OUTPUT_PINS and net:
                result.setdefault(net, []).append((name, cell, pin))
    return result


def drivers(module):
    return {net: sources[0] for net, sources in driven(module).items()}


# A leftover internal net that is written with a port bit's name gives the port a second driver.
def conflicts(module):
    result = {net: [f"{name} {cell}" for name, cell, _ in sources] for net, sources in driven(module).items()}
    for net, source in module.assigns.items():
        result.setdefault(net, []).append(f"assign from {source}")
    return {net: names for net, names in result.items() if len(names) > 1}


def clock_root(module, driver_of, net):
    for _ in range(100):
        if net in module.inputs or net.split("[")[0] in module.inputs:
            return net
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if net not in driver_of:
            raise ValueError(f"clock net {net} has no driver")
        name, cell, pin = driver_of[net]
        pins = module.instances[name][1]
        if re.match(r"(BUF|INV|HB|CKINV)", cell) and pin == "Y":
            net = pins["A"][0]
        elif cell.startswith("ICG") and pin == "GCLK":
            net = pins["CLK"][0]
        else:
            raise ValueError(f"clock net {net} comes from {cell} {name}")
    raise ValueError(f"clock trace does not end at a port: {net}")


# COUNT
def count(path, module_name):
    modules = parse(open(path).read())
    if module_name not in modules:
        raise ValueError(f"no module {module_name} in {path}")
    module = modules[module_name]
    driver_of = drivers(module)
    families = {"core": 0, "ring": 0}
    other = 0
    for name, (cell, pins) in module.instances.items():
        if cell.startswith("SDFH"):
            root = clock_root(module, driver_of, pins["CLK"][0])
            if root == "clk_ring":
                families["ring"] += 1
            elif root in CORE_CLOCKS:
                families["core"] += 1
            else:
                raise ValueError(f"{name} is clocked from port {root}")
        elif re.match(r"(DFF|DHL|DLL|SDFL)", cell):
            other += 1
    for net, names in sorted(conflicts(module).items()):
        print(f"conflict {net} driven by {', '.join(names)}")
    print(f"core {families['core']}")
    print(f"ring {families['ring']}")
    print(f"other_sequential {other}")


# SKIP ONE LINK
# The first scan flop whose SI comes from another scan flop, through buffers or
# none, takes that flop's own SI instead.
def skip(path, output):
    text = open(path).read()
    modules = parse(text)
    for module in modules.values():
        driver_of = drivers(module)
        for name, (cell, pins) in module.instances.items():
            if not cell.startswith("SDFH") or "SI" not in pins:
                continue
            net, start, end = pins["SI"]
            source = driver_of.get(net)
            while source is not None and re.match(r"(BUF|HB)", source[1]):
                source = driver_of.get(module.instances[source[0]][1]["A"][0])
            if source is None or not source[1].startswith("SDFH"):
                continue
            bypass = module.instances[source[0]][1]["SI"][0]
            open(output, "w").write(text[:start] + bypass + " " + text[end:])
            print(f"{name} takes SI from {bypass}, so {source[0]} drops out of its chain")
            return
    raise ValueError(f"no scan link between two scan flops in {path}")


if __name__ == "__main__":
    try:
        if len(sys.argv) == 4 and sys.argv[1] == "count":
            count(sys.argv[2], sys.argv[3])
        elif len(sys.argv) == 4 and sys.argv[1] == "skip":
            skip(sys.argv[2], sys.argv[3])
        else:
            sys.exit("usage: scan_flops.py count NETLIST MODULE | skip NETLIST OUTPUT")
    except (ValueError, OSError, KeyError, IndexError) as error:
        sys.exit(f"scan_flops: {error}")
