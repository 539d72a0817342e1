#!/usr/bin/env python3
"""Nets whose wiring a metal-only ECO changed, from the start and final DEF.

A net counts as rerouted when the set of its routing segments and vias differs. The nets whose pins the
edit changed are expected; any other is a neighbour that the router moved. A supply net (SPECIALNETS)
must come back unchanged. Exits nonzero on a changed supply net, a listed net that was not routed
again, or a section that cannot be read.
"""

import argparse
import re
import sys


def routing(path, section):
    """Net name to the frozen set of its routing statements, for NETS or SPECIALNETS."""
    nets = {}
    inside = False
    name = None
    with open(path) as text:
        for line in text:
            if line.startswith(section + " "):
                inside = True
                continue
            if line.startswith("END " + section):
                return nets
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                nets[name] = []
                continue
            if name is None:
                continue
            # Wiring statements only: the connection list may also change for a rewired net
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", stripped):
                part = part.strip().rstrip(";").strip()
                if part and re.match(r"^[A-Za-z]\w*\s", part) and "(" in part:
                    nets[name].append(part)
    sys.exit(f"{path}: no {section} section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the release's final database")
    parser.add_argument("final", help="DEF of the ECO's final database")
    parser.add_argument("--touched", required=True, help="nets whose pins the edit changed, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.touched) as listing:
        touched = {line.strip().replace("\\", "") for line in listing if line.strip()}

    lines = []
    failures = []
    for section in ("SPECIALNETS", "NETS"):
        start = routing(args.start, section)
        final = routing(args.final, section)
        changed = sorted(name for name in set(start) | set(final)
                         if sorted(start.get(name, [])) != sorted(final.get(name, [])))
        if section == "SPECIALNETS":
            for name in changed:
                failures.append(f"supply net {name} changed")
            lines.append(f"supply nets changed: {len(changed)}")
            continue
        edited = [name for name in changed if name in touched]
        neighbours = [name for name in changed if name not in touched]
        untouched = sorted(touched - set(changed))
        lines.append(f"nets rerouted: {len(changed)}, of which {len(edited)} with changed pins and "
                     f"{len(neighbours)} neighbours")
        lines += [f"neighbour {name}" for name in neighbours]
        for name in untouched:
            failures.append(f"net {name} has changed pins but the same wires")

    with open(args.report, "w") as report:
        report.write("\n".join(lines + failures) + "\n")
    print("\n".join(lines))
    if failures:
        print("\n".join(failures))
        sys.exit(f"{len(failures)} problem(s) in the rerouted nets")


if __name__ == "__main__":
    main()
