#!/usr/bin/env python3
"""Changes of a layout against the one it started from: cells added, removed, resized and moved, and nets
whose pins or wires changed, from the two DEF files."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?)(?:\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?\s*;")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                found = COMPONENT.match(text)
                if not found:
                    sys.exit(f"eco_layout: {path}: cannot read '{text[:80]}'")
                name, master, _, x, y, orient = found.groups()
                components[plain(name)] = (master, x, y, orient)
            else:
                head, _, rest = text.partition(" + ")
                name = plain(head.split()[1])
                pins = frozenset((plain(inst), pin) for inst, pin in PIN.findall(head))
                routing = " ".join(rest.split())
                wires = routing[routing.find("ROUTED"):] if "ROUTED" in routing else ""
                nets[name] = (pins, wires)
    if not components or not nets:
        sys.exit(f"eco_layout: {path} has no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the released layout")
    parser.add_argument("layout", help="DEF of the changed layout")
    parser.add_argument("--reroute", help="writes the nets whose pins changed or whose cells moved")
    parser.add_argument("--figures", help="writes the counts of changed cells and nets")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    cells, nets = read_def(args.layout)

    changed_cells = {name for name, entry in cells.items() if start_cells.get(name) != entry}

    if args.reroute:
        touched = sorted(name for name, (pins, wires) in nets.items()
                         if name not in start_nets or start_nets[name][0] != pins
                         or any(inst in changed_cells for inst, pin in pins if inst != "PIN"))
        with open(args.reroute, "w") as file:
            file.write("".join(f"{name}\n" for name in touched))
        print(f"eco_layout: {len(touched)} nets to route again")

    if args.figures:
        counts = {}
        for kind in ("logic", "fill"):
            def wanted(master):
                return bool(PHYSICAL.match(master)) == (kind == "fill")
            counts[f"cells_added_{kind}"] = sum(1 for name, entry in cells.items()
                                               if name not in start_cells and wanted(entry[0]))
            counts[f"cells_removed_{kind}"] = sum(1 for name, entry in start_cells.items()
                                                 if name not in cells and wanted(entry[0]))
            counts[f"cells_resized_{kind}"] = sum(1 for name, entry in cells.items() if name in start_cells
                                                 and start_cells[name][0] != entry[0] and wanted(entry[0]))
            counts[f"cells_moved_{kind}"] = sum(1 for name, entry in cells.items() if name in start_cells
                                               and start_cells[name][1:] != entry[1:] and wanted(entry[0]))
        # A net that only one of the two layouts has counts as rerouted.
        counts["nets_added"] = sum(1 for name in nets if name not in start_nets)
        counts["nets_removed"] = sum(1 for name in start_nets if name not in nets)
        counts["nets_repinned"] = sum(1 for name, (pins, wires) in nets.items()
                                      if name in start_nets and start_nets[name][0] != pins)
        counts["nets_rerouted"] = counts["nets_added"] + counts["nets_removed"] + sum(
            1 for name, (pins, wires) in nets.items() if name in start_nets and start_nets[name][1] != wires)
        with open(args.figures, "w") as file:
            for key, value in counts.items():
                file.write(f"{key} {value}\n")
        for key, value in counts.items():
            print(f"{key} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
