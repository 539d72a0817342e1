#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change adds or rewires, for the ECO stage.

Reads the resynthesized netlist (Yosys JSON) and the release netlist (Verilog), and writes a Tcl file
of plain lists that flow/eco_patch.tcl turns into cells and nets of the routed database.
"""

import argparse
import json
import os
import re
import sys

FLOP = "sg13g2_dfrbp_1"
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
SEQUENTIAL = re.compile(r"^(sg13g2_dfrbp_|sg13g2_sdfrbp_|sg13g2_slgcp_|sg13g2_lgcp_|sg13g2_dll|RM_IHPSG13_)")


def tcl_word(text):
    return "{" + text + "}"


def release_registers(path):
    names = set()
    pattern = re.compile(r"^\s*" + FLOP + r"\s+(\S+)")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesized netlist as Yosys JSON")
    parser.add_argument("--release", required=True, help="release synthesized netlist (Verilog)")
    parser.add_argument("--rewired", nargs="*", default=[], help="existing registers whose next state changes")
    parser.add_argument("--top", default="launeddas_wbd")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.netlist))["modules"][args.top]
    cells = design["cells"]

    # DRIVERS
    driver = {}
    for name, port in design["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                driver[bit] = ("port", label)
    for name, cell in cells.items():
        for pin, direction in cell["port_directions"].items():
            if direction != "output":
                continue
            bits = cell["connections"][pin]
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{index}]"
                driver[bit] = ("cell", name, label)

    # Synthesis buffers are passed through: the copy joins their input net, and the placement's own
    # repair buffers where the load needs it.
    def source_bit(bit):
        while not isinstance(bit, str) and bit in driver and driver[bit][0] == "cell" \
                and BUFFER.match(cells[driver[bit][1]]["type"]):
            bit = cells[driver[bit][1]]["connections"]["A"][0]
        return bit

    loads = {}
    for name, cell in cells.items():
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                for bit in cell["connections"][pin]:
                    loads.setdefault(bit, []).append(name)

    # CHANGED REGISTERS
    old = release_registers(args.release)
    registers = {name for name, cell in cells.items() if cell["type"] == FLOP}

    # Synthesis keeps one of a set of equal registers, and may keep another copy's name than the
    # release did (u_history_b/addr_q[0] for u_history_a/addr_q[0]). Such a register is taken under
    # the release's name: the same register path in the instance whose name is most like its own.
    alias = {}
    release_only = old - registers
    for name in sorted(registers - old):
        twins = [other for other in release_only if other.split("/", 1)[-1] == name.split("/", 1)[-1]]
        shared = {other: len(os.path.commonprefix([name, other])) for other in twins}
        best = [other for other in twins if shared[other] == max(shared.values())]
        if len(best) == 1:
            alias[name] = best[0]
            release_only.discard(best[0])
    added = sorted(registers - old - set(alias))
    missing = [name for name in args.rewired if name not in registers]
    if missing:
        sys.exit(f"rewired register(s) not in the netlist: {missing}")
    changed = added + sorted(args.rewired)
    if not changed:
        sys.exit("the resynthesized netlist adds and rewires no register")

    # CONES
    cone = set()
    boundary = {}
    stack = []
    for name in changed:
        stack.extend(cells[name]["connections"]["D"])
    seen = set()
    while stack:
        bit = source_bit(stack.pop())
        if bit in seen:
            continue
        seen.add(bit)
        if isinstance(bit, str):
            sys.exit(f"constant {bit} in a cone; the netlist should carry tie cells")
        source = driver.get(bit)
        if source is None:
            sys.exit(f"net bit {bit} in a cone has no driver")
        if source[0] == "port":
            boundary[bit] = ("port", source[1])
            continue
        cell = cells[source[1]]
        if SEQUENTIAL.match(cell["type"]):
            boundary[bit] = ("pin", source[1], source[2])
            continue
        cone.add(source[1])
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                stack.extend(cell["connections"][pin])

    # A new register may only feed the cones copied here
    for name in added:
        for pin in ("Q", "Q_N"):
            for bit in cells[name]["connections"].get(pin, []):
                reached = []
                pending = [bit]
                while pending:
                    for load in loads.get(pending.pop(), []):
                        if BUFFER.match(cells[load]["type"]):
                            pending.extend(cells[load]["connections"]["X"])
                        else:
                            reached.append(load)
                outside = [load for load in reached if load not in cone and load not in changed]
                if outside:
                    sys.exit(f"new register {name} also feeds {outside[:5]}: list them as rewired")

    # Clock and reset pins follow an unchanged register on the same net
    def sibling(name, pin):
        bit = cells[name]["connections"][pin][0]
        bit = source_bit(bit)
        for load_bit in [bit] + [other for other in driver if source_bit(other) == bit and other != bit]:
            for load in sorted(loads.get(load_bit, [])):
                if load not in changed and cells[load]["type"] == FLOP \
                        and cells[load]["connections"][pin][0] == load_bit:
                    return alias.get(load, load)
        sys.exit(f"no unchanged register shares {name}/{pin}")

    net_names = {}

    def net(bit):
        bit = source_bit(bit)
        if bit in boundary:
            return None
        if bit not in net_names:
            net_names[bit] = f"{args.prefix}_net_{len(net_names)}"
        return net_names[bit]

    def connection(bit):
        bit = source_bit(bit)
        if bit in boundary:
            kind = boundary[bit]
            if kind[0] == "port":
                return ["port", kind[1]]
            return ["pin", alias.get(kind[1], kind[1]), kind[2]]
        return ["net", net(bit)]

    cell_names = {}
    for index, name in enumerate(sorted(cone)):
        cell_names[name] = f"{args.prefix}_cell_{index}"

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the resynthesized netlist\n")
        out.write("set eco_registers {\n")
        for name in changed:
            kind = "added" if name in added else "rewired"
            d_bit = cells[name]["connections"]["D"][0]
            fields = [tcl_word(name), kind, tcl_word(" ".join(connection(d_bit))),
                      tcl_word(sibling(name, "CLK")), tcl_word(sibling(name, "RESET_B"))]
            out.write("    {" + " ".join(fields) + "}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone, key=lambda item: cell_names[item]):
            cell = cells[name]
            pins = []
            for pin, direction in sorted(cell["port_directions"].items()):
                bit = cell["connections"][pin][0]
                if direction == "output":
                    if bit in boundary:
                        sys.exit(f"cone cell {name} drives a boundary net")
                    pins.append(tcl_word(f"{pin} net {net(bit)}"))
                else:
                    pins.append(tcl_word(f"{pin} " + " ".join(connection(bit))))
            out.write(f"    {{{cell_names[name]} {cell['type']} {{{' '.join(pins)}}}}}\n")
        out.write("}\n")

    masters = {}
    for name in cone:
        masters[cells[name]["type"]] = masters.get(cells[name]["type"], 0) + 1
    print(f"eco cones: {len(added)} added and {len(args.rewired)} rewired registers, {len(cone)} cone cells, "
          f"{len(boundary)} boundary nets")
    for name, twin in sorted(alias.items()):
        print(f"  {name} is kept under the release name {twin}")
    for name in changed:
        print(f"  {name}")
    print("  " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
