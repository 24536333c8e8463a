#!/usr/bin/env python3
"""Cells, area and power of a final layout by class, as reStructuredText tables for a run record."""

import argparse
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
MACRO_GATE = re.compile(r"\.u_(clock|read|write)_gate\.")
REPAIR = re.compile(r"^((input|output)(\d|_)|(rebuffer|load_slew|split|wire|max_length|remap)\d)")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|macro_clkbuf|[a-z]*clk_delay\d)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|\S")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

CLASSES = (
    ("flops", "flops"),
    ("logic", "logic, clock gates included"),
    ("spare", "spare cells"),
    ("hold", "hold buffers (``hold*``)"),
    ("repair", "other repair and port buffers"),
    ("clock", "clock tree"),
    ("macro", "macros, by their views"),
)


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror}")


# LEF sizes and pin directions
def read_lef(paths):
    cells = {}
    for path in paths:
        text = read_text(path, "LEF")
        macro = None
        pin = None
        definitions = False
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "area": None, "class": "CORE", "pins": {}}
                cells[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not cells:
        raise InputError("LEF: no MACRO in " + " ".join(paths))
    unsized = sorted(name for name, cell in cells.items() if cell["area"] is None)
    if unsized:
        raise InputError(f"LEF: no SIZE for {', '.join(unsized[:5])}")
    return cells


# Structural netlist: instances with their pin connections
def read_netlist(path):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    instances = {}
    outputs = set()
    index = 0
    count = len(tokens)
    while index < count:
        statement = []
        while index < count and tokens[index] != ";":
            if tokens[index] == "endmodule":
                break
            statement.append(tokens[index])
            index += 1
        index += 1
        if len(statement) < 3 or statement[0] in KEYWORDS:
            if statement and statement[0] == "output":
                outputs.update(net_name(word) for word in statement if not re.match(r"^(output|\[|\]|:|,|\d+)$", word))
            continue
        cell, name = statement[0], net_name(statement[1])
        instances[name] = (cell, parse_pins(statement[2:]))
    if not instances:
        raise InputError(f"netlist {path}: no instances found")
    return instances, outputs


def net_name(word):
    return word[1:] if word.startswith("\\") else word


def parse_pins(tokens):
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == "." and position + 2 < len(tokens):
            pin = tokens[position + 1]
            depth = 0
            nets = []
            position += 2
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ",") and depth > 0:
                    if token == "[":
                        nets[-1] += "[" + tokens[position + 1] + "]"
                        position += 2
                    else:
                        nets.append(net_name(token))
                position += 1
            pins[pin] = nets
        position += 1
    return pins


# Sign-off's power per instance
def read_power(path):
    text = read_text(path, "power table")
    lines = text.splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise InputError(f"power table {path}: no header line starting with instance, cell")
    columns = lines[0].split("\t")
    if "total_w" not in columns:
        raise InputError(f"power table {path}: no total_w column")
    total = columns.index("total_w")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = (fields[1], float(fields[total]))
        except (IndexError, ValueError):
            raise InputError(f"power table {path}: line {number} unreadable")
    return power


def read_activity(path):
    text = read_text(path, "activity file")
    activity = {}
    for match in re.finditer(r'set\s+"::so::activity\((.*?)\)"\s+\{(\S+)\s+(\S+)\}', text):
        activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"activity file {path}: no activity lines")
    return activity


def classify(name, cell):
    if cell["class"] == "BLOCK":
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("hold"):
        return "hold"
    if CLOCK_TREE.match(name):
        return "clock"
    if REPAIR.match(name):
        return "repair"
    if FLOP.match(cell["name"]):
        return "flops"
    return "logic"


# Nets with their loads, and the top's output ports as loads of their own
def net_loads(instances, cells, outputs):
    loads = defaultdict(list)
    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        for pin, nets in pins.items():
            direction = cell["pins"].get(pin) or cell["pins"].get(pin + "[0]")
            for net in nets:
                if direction == "INPUT":
                    loads[net].append((name, pin))
                elif net.split("[")[0] in outputs and ("", net) not in loads[net]:
                    loads[net].append(("", net))
    return loads


# Hold chains, each from a hold buffer that no hold buffer drives, with the end loads that the chain reaches.
# Every buffer of a chain takes the chain's kind, so a buffer in front of a branch counts with the branch.
def hold_loads(instances, cells, loads):
    drivers = {}
    for name, (cell_name, pins) in instances.items():
        for pin, nets in pins.items():
            if cells[cell_name]["pins"].get(pin) == "OUTPUT":
                for net in nets:
                    drivers[net] = name

    def outputs(name):
        cell_name, pins = instances[name]
        return [net for pin, nets in pins.items() if cells[cell_name]["pins"].get(pin) == "OUTPUT" for net in nets]

    def inputs(name):
        cell_name, pins = instances[name]
        return [net for pin, nets in pins.items() if cells[cell_name]["pins"].get(pin) == "INPUT" for net in nets]

    kinds = {}
    for head in instances:
        if not head.startswith("hold"):
            continue
        if any(drivers.get(net, "").startswith("hold") for net in inputs(head)):
            continue
        chain = {head}
        ends = set()
        pending = [head]
        while pending:
            for net in outputs(pending.pop()):
                for load, load_pin in loads.get(net, ()):
                    if load.startswith("hold"):
                        if load not in chain:
                            chain.add(load)
                            pending.append(load)
                    else:
                        ends.add((load, load_pin))
        scan = [is_scan_input(load, pin, instances) for load, pin in ends]
        kind = "scan" if scan and all(scan) else "both" if any(scan) else "functional"
        for name in chain:
            kinds[name] = kind

    unreached = [name for name in instances if name.startswith("hold") and name not in kinds]
    if unreached:
        raise InputError(f"hold buffers in a loop of hold buffers: {', '.join(sorted(unreached)[:5])}")
    return kinds


def is_scan_input(name, pin, instances):
    return bool(name) and pin == "SI" and bool(SCAN_FLOP.match(instances[name][0]))


def activity_key(instance, pin):
    return (instance + "." + pin).replace("[", "\\[").replace("]", "\\]")


def census(args):
    cells = read_lef(args.lef)
    instances, outputs = read_netlist(args.netlist)
    power = read_power(args.power)
    activity = read_activity(args.activity) if args.activity else None

    missing = sorted({cell for cell, pins in instances.values() if cell not in cells})
    if missing:
        raise InputError(f"cells not in the LEF files: {', '.join(missing[:5])}" + (" ..." if len(missing) > 5 else ""))

    # Same instances in netlist and power table
    placed = {name for name, (cell, pins) in instances.items() if not PHYSICAL.match(cell)}
    powered = {name for name, (cell, watts) in power.items() if not PHYSICAL.match(cell)}
    problems = []
    for names, where, other in ((placed - powered, "netlist", "power table"),
                                (powered - placed, "power table", "netlist")):
        if names:
            listed = ", ".join(sorted(names)[:5]) + (" ..." if len(names) > 5 else "")
            problems.append(f"{len(names)} instances of the {where} are not in the {other}: {listed}")
    changed = sorted(name for name in placed & powered if power[name][0] != instances[name][0])
    if changed:
        problems.append(f"{len(changed)} instances have another cell in the power table than in the netlist: "
                        + ", ".join(changed[:5]) + (" ..." if len(changed) > 5 else ""))
    if problems:
        raise InputError("; ".join(problems))

    # Classes
    rows = {key: [0, 0.0, 0.0] for key, label in CLASSES}
    gates = [0, 0.0, 0.0]
    # The macro clock gates are logic, and are shown again on a line of their own
    for name in placed:
        cell = cells[instances[name][0]]
        key = classify(name, cell)
        watts = power[name][1]
        for row in (rows[key],) + ((gates,) if key == "logic" and MACRO_GATE.search(name) else ()):
            row[0] += 1
            row[1] += cell["area"]
            row[2] += watts * 1e3

    # Hold buffers by load
    kinds = hold_loads(instances, cells, net_loads(instances, cells, outputs))
    holds = {kind: [0, 0.0, 0.0] for kind in ("scan", "both", "functional")}
    for name, kind in kinds.items():
        holds[kind][0] += 1
        holds[kind][1] += cells[instances[name][0]]["area"]
        holds[kind][2] += power[name][1] * 1e3

    # Macros with their clock pins
    macros = []
    clock_rate = None
    if activity is not None:
        if args.clock not in activity:
            raise InputError(f"activity file {args.activity}: no activity of clock {args.clock}")
        clock_rate = activity[args.clock][0]
    for name in sorted(placed):
        cell_name, pins = instances[name]
        if cells[cell_name]["class"] != "BLOCK":
            continue
        clocks = []
        for pin in sorted(pin for pin in pins if pin.endswith("clk")):
            if activity is None:
                clocks.append((pin, None, None))
                continue
            key = activity_key(name, pin)
            if key not in activity:
                raise InputError(f"activity file {args.activity}: no activity of {name}/{pin}")
            clocks.append((pin, activity[key][0], activity[key][0] / clock_rate))
        macros.append((name, cell_name, power[name][1] * 1e3, clocks))

    return rows, gates, holds, macros, clock_rate


def table(header, body):
    widths = [max(len(str(line[column])) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def report(rows, gates, holds, macros, clock_rate, args):
    census_body = []
    for key, label in CLASSES:
        count, area, milliwatts = rows[key]
        census_body.append([label, f"{count:,}", f"{area:,.0f}", f"{milliwatts:.2f}"])
        if key == "logic":
            census_body.append(["of which macro clock gates", f"{gates[0]:,}", f"{gates[1]:,.0f}", f"{gates[2]:.2f}"])
    cell_area = sum(row[1] for key, row in rows.items() if key != "macro")
    total_power = sum(row[2] for row in rows.values()) + args.spec_macro_mw
    census_body.append(["total", f"{sum(row[0] for row in rows.values()):,}", f"{cell_area:,.0f} of cells",
                        f"{total_power:.2f}"])
    text = ["Cells by class", "", table(["Class", "Cells", "Area (um2)", "Power (mW)"], census_body), "",
            f"The total power includes {args.spec_macro_mw:.2f} mW of the macros' specification figures, "
            "which sign-off adds and the power table does not hold.", ""]

    labels = (("scan", "scan inputs alone"), ("both", "scan and functional pins"), ("functional", "functional pins only"))
    hold_body = [[label, f"{holds[key][0]:,}", f"{holds[key][1]:,.0f}", f"{holds[key][2]:.2f}"] for key, label in labels]
    text += ["Hold buffers by load", "", table(["Loads", "Buffers", "Area (um2)", "Power (mW)"], hold_body), ""]

    header = ["Macro", "View", "Power (mW)", "Clock pin"]
    if clock_rate is not None:
        header += ["Toggles (1/s)", "Clocked duty"]
    macro_body = []
    for name, cell_name, milliwatts, clocks in macros:
        for index, (pin, rate, duty) in enumerate(clocks or [("", None, None)]):
            # A simple table's row must not start blank, so the macro is named again on each clock pin.
            line = [name] + ([cell_name, f"{milliwatts:.2f}"] if index == 0 else ["", ""]) + [pin]
            if clock_rate is not None:
                line += [f"{rate:.6g}", f"{duty:.3f}"] if rate is not None else ["", ""]
            macro_body.append(line)
    text += ["Power by macro", "", table(header, macro_body)]
    if clock_rate is not None:
        text += ["", f"The clocked duty is the pin's toggle rate over that of {args.clock} ({clock_rate:.6g} per second)."]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--spec-macro-mw", type=float, default=24.6)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        rows, gates, holds, macros, clock_rate = census(args)
    except InputError as error:
        print(f"census: {error}", file=sys.stderr)
        return 1
    text = report(rows, gates, holds, macros, clock_rate, args)
    if args.out:
        try:
            with open(args.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(f"census: {args.out}: {error.strerror}", file=sys.stderr)
            return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
