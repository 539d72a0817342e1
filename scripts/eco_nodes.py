#!/usr/bin/env python3
"""Finds the nets of a routed netlist that compute given functions of its registers.

Synthesis keeps the names of registers and ports only, so a decode or strobe of the RTL has no net of its
own name. Each node in the node file names the registers whose D cones are searched and a function of
register outputs. Every net of those cones whose support lies within the function's registers is simulated
over all their values, and the nets that equal the function or its complement are written to a Tcl file.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(sg13g2_s?dfrbp_|sg13g2_s?lgcp_|sg13g2_dll|RM_IHPSG13_)")
TIE = ("sg13g2_tielo", "sg13g2_tiehi")


def liberty_functions(path):
    """Output pin functions of the library's cells, as Python expressions over the input pin names."""
    functions = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = text
    return functions


def read_netlist(path):
    """Instances as name -> (master, {pin: net}) from a flat Verilog netlist."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        master, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, connections)
    return instances


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (SEQUENTIAL.match(master) and pin in ("Q", "Q_N", "GCLK")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cone(self, net, depth):
        """Nets of the combinational fan-in of a net, down to registers, ties and ports."""
        seen = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                if current not in self.driver:
                    continue
                name, _ = self.driver[current]
                master, pins = self.instances[name]
                if SEQUENTIAL.match(master) or master in TIE:
                    continue
                following += [pins[pin] for pin in pins if pin not in self.functions.get(master, {})]
            frontier = following
        return seen

    def evaluate(self, net, values, memo):
        """Value of a net as a bit vector, or None where it leaves the given register outputs."""
        if net in memo:
            return memo[net]
        result = None
        if net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if SEQUENTIAL.match(master):
                if name in values and pin in ("Q", "Q_N"):
                    result = values[name] if pin == "Q" else ~values[name] & values["$mask"]
            else:
                inputs = {}
                for input_pin, input_net in pins.items():
                    if input_pin in self.functions[master]:
                        continue
                    inputs[input_pin] = self.evaluate(input_net, values, memo)
                    if inputs[input_pin] is None:
                        break
                else:
                    result = eval(self.functions[master][pin], {}, inputs) & values["$mask"]
        memo[net] = result
        return result


class Registers:
    """Bit-parallel patterns of the registers that a node's function reads."""

    def __init__(self, names):
        self.names = names
        self.size = 1 << len(names)
        self.mask = (1 << self.size) - 1
        self.values = {"$mask": self.mask}
        for index, name in enumerate(names):
            pattern = 0
            for row in range(self.size):
                if row >> index & 1:
                    pattern |= 1 << row
            self.values[name] = pattern

    def bit(self, name):
        return self.values[name + "_reg"]

    def equal(self, name, width, value):
        result = self.mask
        for index in range(width):
            bit = self.values[f"{name}[{index}]_reg"]
            result &= bit if value >> index & 1 else ~bit & self.mask
        return result


def register_names(expression):
    """Register instance names read by a node function: bit(NAME) and equal(NAME, WIDTH, VALUE)."""
    names = [name + "_reg" for name in re.findall(r'bit\("([^"]+)"\)', expression)]
    for name, width in re.findall(r'equal\("([^"]+)",\s*(\d+)', expression):
        names += [f"{name}[{index}]_reg" for index in range(int(width))]
    return sorted(set(names))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the start database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--nodes", required=True, help="lines of NAME ROOTS FUNCTION")
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--out", required=True, help="Tcl file of the nets found")
    args = parser.parse_args()

    netlist = Netlist(read_netlist(args.netlist), liberty_functions(args.liberty))
    lines = []
    missing = []
    for line in open(args.nodes):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        node, roots, expression = line.split(None, 2)
        names = register_names(expression)
        unknown = [name for name in names if name not in netlist.instances]
        if unknown:
            sys.exit(f"{node}: no register {unknown[0]} in the netlist")
        registers = Registers(names)
        target = eval(expression, {"bit": registers.bit, "equal": registers.equal}) & registers.mask

        # Only * is a wildcard in ROOTS, so that bit indices can be written as they are
        pattern = re.compile(re.escape(roots).replace(r"\*", ".*") + "$")
        cone = set()
        root_count = 0
        for name, (master, pins) in netlist.instances.items():
            if pattern.match(name) and "D" in pins:
                root_count += 1
                cone |= netlist.cone(pins["D"], args.depth)
        if root_count == 0:
            sys.exit(f"{node}: no register matches {roots}")

        found = {"true": [], "inverted": []}
        memo = {}
        for net in sorted(cone):
            value = netlist.evaluate(net, registers.values, memo)
            if value is None:
                continue
            if value == target:
                found["true"].append(net)
            elif value == ~target & registers.mask:
                found["inverted"].append(net)
        print(f"{node}: {len(cone)} nets in the cones of {root_count} registers, {len(names)} registers read, "
              f"true {' '.join(found['true']) or '-'}, inverted {' '.join(found['inverted']) or '-'}")
        if not found["true"] and not found["inverted"]:
            missing.append(node)
        for polarity in ("true", "inverted"):
            nets = " ".join("{" + net + "}" for net in found[polarity])
            lines.append(f"dict set eco_nodes {node} {polarity} [list {nets}]")

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_nodes.py, do not edit\n")
        out.write("\n".join(lines) + "\n")
    if missing:
        sys.exit(f"no net computes {' '.join(missing)}")


if __name__ == "__main__":
    main()
