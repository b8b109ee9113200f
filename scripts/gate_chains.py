#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}


def fail(message):
    sys.exit(f"gate_chains: {message}")


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return "\\" + text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_top_level(text, separator=","):
    parts = []
    depth = 0
    start = 0
    escaped = False
    for i, character in enumerate(text):
        if escaped:
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == separator and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            nets = []
            for part in split_top_level(expression[1:-1]):
                nets.extend(self.expand(part))
            return nets
        key = net_key(expression)
        if key in self.widths:
            high, low = self.widths[key]
            step = -1 if high >= low else 1
            return [f"{key}[{i}]" for i in range(high, low + step, step)]
        return [key]


def parse(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement, re.S)
            if declaration:
                for name in split_top_level(declaration.group(5)):
                    key = net_key(name)
                    if declaration.group(2):
                        module.widths[key] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) != "wire":
                        module.directions[key] = declaration.group(1)
                continue
            assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assignment:
                left = module.expand(assignment.group(1))
                right = module.expand(assignment.group(2))
                if len(left) != len(right):
                    fail(f"{module.name}: assignment of unequal widths: {statement[:80]}")
                for target, source in zip(left, right):
                    module.aliases[target] = source
                continue
            instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail(f"{module.name}: statement not understood: {statement[:80]}")
            pins = {}
            for connection in split_top_level(instance.group(3)):
                pin = re.match(r"\.(\w+)\s*\((.*)\)$", connection, re.S)
                if not pin:
                    fail(f"{module.name}: connection not understood: {connection[:80]}")
                pins[pin.group(1)] = pin.group(2)
            module.instances[net_key(instance.group(2))] = (instance.group(1), pins)
        modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.cache = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for name, (cell, pins) in module.instances.items():
            outputs = OUTPUT_PINS
            if cell in self.modules:
                outputs = {pin for pin, direction in self.modules[cell].directions.items() if direction == "output"}
            for pin, expression in pins.items():
                if pin not in outputs:
                    continue
                nets = module.expand(expression)
                if cell in self.modules and len(nets) > 1:
                    high, low = self.modules[cell].widths[pin]
                    bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                    for bit, net in zip(bits, nets):
                        drivers[net] = (name, f"{pin}[{bit}]")
                else:
                    for net in nets:
                        drivers[net] = (name, pin)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module_name, chain):
        key = (module_name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        result = {"flops": 0, "latches": 0, "inverters": 0, "buffers": 0, "hops": [], "ends_in_latch": False,
                  "flop_names": []}
        net = f"scan_out[{chain}]"
        first = True
        for _ in range(1_000_000):
            while net in module.aliases:
                net = module.aliases[net]
            found = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if found and module.directions.get("scan_in") == "input":
                result["from"] = int(found.group(1))
                self.cache[key] = result
                return result
            if net not in drivers:
                fail(f"{module_name} chain {chain}: net {net} has no driver")
            name, pin = drivers[net]
            cell, pins = module.instances[name]
            element = cell.split("_ASAP7")[0]
            if re.match(r"SDFH", element):
                result["flops"] += 1
                result["inverters"] += 1
                result["flop_names"].insert(0, name)
                net = module.expand(pins["SI"])[0]
            elif re.match(r"DLL", element):
                result["latches"] += 1
                if first:
                    result["ends_in_latch"] = True
                net = module.expand(pins["D"])[0]
            elif re.match(r"(BUF|HB)", element):
                result["buffers"] += 1
                net = module.expand(pins["A"])[0]
            elif re.match(r"INV", element):
                result["inverters"] += 1
                net = module.expand(pins["A"])[0]
            # a partition's chain, counted in its own netlist and left again at its scan_in
            elif cell in self.modules and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner_chain = int(re.search(r"\d+", pin).group())
                inner = self.trace(cell, inner_chain)
                if inner["from"] != inner_chain:
                    fail(f"{cell} chain {inner_chain} starts at scan_in[{inner['from']}]")
                for field in ("flops", "latches", "inverters", "buffers"):
                    result[field] += inner[field]
                result["hops"].insert(0, [name, inner_chain])
                net = module.expand(pins["scan_in"])[::-1][inner_chain]
            else:
                fail(f"{module_name} chain {chain}: {cell} {name} (pin {pin}) on the chain")
            first = False
        fail(f"{module_name} chain {chain} does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module whose chains are counted")
    parser.add_argument("--json", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    for netlist in args.netlists:
        modules.update(parse(netlist))
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    if "scan_out" not in top.widths:
        fail(f"{args.top} has no scan_out bus")
    high, low = top.widths["scan_out"]
    tracer = Tracer(modules)
    chains = []
    for index in range(low, high + 1):
        result = tracer.trace(args.top, index)
        if result["from"] != index:
            fail(f"{args.top} scan_out[{index}] starts at scan_in[{result['from']}]")
        result["index"] = index
        chains.append(result)
        hops = f", through {len(result['hops'])} partition chains" if result["hops"] else ""
        print(f"chain {index}: {result['flops']} flops, {result['latches']} lockup latches, "
              f"{result['inverters'] - result['flops']} inverters, {result['buffers']} buffers{hops}")
    Path(args.json).write_text(json.dumps({"top": args.top, "chains": chains}, indent=1) + "\n")


if __name__ == "__main__":
    main()
