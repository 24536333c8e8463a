#!/usr/bin/env python3
"""Hand-off views read back and judged against the documents and against flat timing."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
from views_geometry import clip_to_region, def_outline, overlap_area, polygon_rects, region_rects, union_area

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

# A pin may start this far short of the documented start point, since pins snap to the nearest track.
TRACK_ALLOWANCE = 0.05


class ParseError(Exception):
    pass


# Documents

def list_tables(path):
    """Every list-table of a reStructuredText file: (section title, rows of cell texts)."""
    lines = open(path).read().split("\n")
    tables = []
    section = None
    i = 0
    while i < len(lines):
        line = lines[i]
        if i + 1 < len(lines) and re.fullmatch(r"([=~\-^])\1{2,}", lines[i + 1].strip()) and line.strip():
            section = line.strip()
        if line.strip().startswith(".. list-table::"):
            rows = []
            i += 1
            while i < len(lines) and (not lines[i].strip() or lines[i].startswith(" ")):
                text = lines[i].strip()
                if text == "* -" or text.startswith("* - "):
                    rows.append([text[4:]])
                elif (text == "-" or text.startswith("- ")) and rows:
                    rows[-1].append(text[2:])
                elif text and rows and not text.startswith(":"):
                    rows[-1][-1] += " " + text
                i += 1
            tables.append((section, rows))
            continue
        i += 1
    return tables


def find_table(path, section, header):
    for title, rows in list_tables(path):
        if title == section and rows and [cell.strip() for cell in rows[0]][:len(header)] == header:
            return rows[1:]
    raise ParseError(f"{path}: no table with the columns {', '.join(header)} in section {section}")


def evaluate(expression, side):
    text = expression.replace("um", "").strip()
    if not re.fullmatch(r"[0-9.a+\-*/ ()]+", text):
        raise ParseError(f"can't read the coordinate '{expression}'")
    return eval(text, {"__builtins__": {}}, {"a": side})


def edge_key(text):
    match = re.search(r"\b([xy])\s*=\s*([^,]+)", text)
    if not match:
        raise ParseError(f"no coordinate in the edge '{text}'")
    return match.group(1), re.sub(r"\s+", "", match.group(2))


def pin_table(interface, spec):
    """Ports by name, and the edges of the pin order table with their layer and pin count."""
    ports = {}
    for row in find_table(interface, "Ports", ["Port", "Dir", "Width", "Clock"]):
        name = re.fullmatch(r"``(\w+)``", row[0].strip())
        if not name or row[1].strip() not in ("in", "out") or not row[2].strip().isdigit():
            raise ParseError(f"{interface}: can't read the port row {row[:3]}")
        ports[name.group(1)] = {"direction": row[1].strip(), "width": int(row[2])}

    layers = {}
    for row in find_table(spec, "Pins", ["Edge", "Interfaces", "Pins", "Layer"]):
        if not re.fullmatch(r"M\d+", row[3].strip()) or not row[2].strip().isdigit():
            raise ParseError(f"{spec}: can't read the pins row {row}")
        layers[edge_key(row[0])] = (row[3].strip(), int(row[2]))

    edges = []
    placed = set()
    for row in find_table(interface, "Pin order", ["Edge", "Pin order"]):
        match = re.fullmatch(r"(.*?),\s*([xy])\s*=\s*([^,]+?),\s*from\s+([xy])\s*=\s*(.+?)\s+(north|east)",
                             row[0].strip())
        if not match:
            raise ParseError(f"{interface}: can't read the edge '{row[0]}'")
        name, axis, value, start_axis, start, direction = match.groups()
        if start_axis == axis or {"x": "north", "y": "east"}[axis] != direction:
            raise ParseError(f"{interface}: the edge '{row[0]}' does not run along its own line")
        pins = []
        for port in re.findall(r"``(\w+)``", row[1]):
            if port not in ports:
                raise ParseError(f"{interface}: {port} of the pin order is not in the port table")
            if port in placed:
                raise ParseError(f"{interface}: {port} stands twice in the pin order")
            placed.add(port)
            width = ports[port]["width"]
            pins += [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
        key = (axis, re.sub(r"\s+", "", value))
        if key not in layers:
            raise ParseError(f"{spec}: no layer for the edge '{row[0]}' in the pins table")
        layer, count = layers[key]
        if count != len(pins):
            raise ParseError(f"{spec} gives {count} pins on the edge '{name}', the pin order {len(pins)}")
        edges.append({"name": name, "axis": axis, "value": value, "start": start, "layer": layer, "pins": pins})
    missing = sorted(set(ports) - placed)
    if missing:
        raise ParseError(f"{interface}: ports without a place in the pin order: {' '.join(missing)}")
    return ports, edges


def supply_layer(spec):
    layers = set(re.findall(r"supply pins are on (M\d+)", open(spec).read()))
    if len(layers) != 1:
        raise ParseError(f"{spec}: the supply pins' layer is given {len(layers)} times, not once")
    return layers.pop()


def interface_driver(interface):
    cells = set(re.findall(r"driven by ``(\w+)``", open(interface).read()))
    if len(cells) != 1:
        raise ParseError(f"{interface}: the input driver is named {len(cells)} times, not once")
    return cells.pop()


def tolerance(notes):
    values = set(re.findall(r"tolerance of (\d+(?:\.\d+)?) ps", re.sub(r"\s+", " ", open(notes).read())))
    if len(values) != 1:
        raise ParseError(f"{notes}: the timing models' tolerance is given {len(values)} times, not once")
    return float(values.pop())


# LEF

def read_lef(path, top):
    """The macro's size, pins (direction, use, shapes) and obstructions (layer and rectangle)."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = text.split()
    macro = None
    i = 0

    def statement():
        nonlocal i
        start = i
        while tokens[i] != ";":
            i += 1
        i += 1
        return tokens[start:i - 1]

    def shapes(layer_shapes, stop):
        nonlocal i
        layer = None
        while tokens[i] != stop:
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                numbers = [float(v) for v in words[1:] if v != "MASK"]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                if layer is None:
                    raise ParseError(f"{path}: a shape before its LAYER")
                rects = [tuple(numbers)] if words[0] == "RECT" else polygon_rects(numbers)
                layer_shapes += [(layer, rect) for rect in rects]
            elif words[0] in ("VIA", "ITERATE"):
                raise ParseError(f"{path}: {words[0]} in a pin or obstruction is not read")
        i += 1

    try:
        while i < len(tokens):
            if tokens[i] == "MACRO" and tokens[i + 1] == top:
                macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
                i += 2
                while not (tokens[i] == "END" and tokens[i + 1] == top):
                    if tokens[i] == "PIN":
                        name = tokens[i + 1]
                        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                        i += 2
                        while not (tokens[i] == "END" and tokens[i + 1] == name):
                            if tokens[i] == "PORT":
                                i += 1
                                shapes(pin["shapes"], "END")
                                continue
                            words = statement()
                            if words[0] == "DIRECTION":
                                pin["direction"] = words[1]
                            elif words[0] == "USE":
                                pin["use"] = words[1]
                        i += 2
                        macro["pins"][name] = pin
                    elif tokens[i] == "OBS":
                        i += 1
                        shapes(macro["obstructions"], "END")
                    else:
                        words = statement()
                        if words[0] == "SIZE":
                            macro["size"] = (float(words[1]), float(words[3]))
                        elif words[0] == "ORIGIN":
                            macro["origin"] = (float(words[1]), float(words[2]))
                break
            i += 1
    except (IndexError, ValueError) as fault:
        raise ParseError(f"{path}: can't read the macro {top} ({fault})")
    if macro is None:
        raise ParseError(f"{path}: no macro {top}")
    return macro


def routing_layers(tech_lef):
    names = []
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", open(tech_lef).read(), re.S | re.M):
        if re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
            names.append(name)
    return names


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def coordinates(rect):
    return "(" + " ".join(f"{v:g}" for v in rect) + ")"


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, faults, summary):
        if faults:
            self.failed += 1
            shown = "; ".join(faults[:8]) + (f"; and {len(faults) - 8} more" if len(faults) > 8 else "")
            print(f"check {name} FAIL: {shown}")
        else:
            print(f"check {name} pass: {summary}")
        sys.stdout.flush()

    def note(self, name, text):
        print(f"note {name}: {text}")


def check_outline(report, outline):
    """The DEF outline must be the L: 2a x a less the a x a/2 notch in its northeast corner."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    side = max(ys) - min(ys)
    region = region_rects(outline)
    expected = [(0.0, 0.0, 2 * side, side / 2), (0.0, side / 2, side, side)]
    faults = []
    if min(xs) != 0 or min(ys) != 0 or abs(max(xs) - 2 * side) > 1e-6 or len(outline) != 6:
        faults.append(f"the DEF outline {outline} is not 2a x a from the origin with six corners")
    elif abs(union_area(region) - 1.5 * side * side) > 1e-6 or \
            any(abs(overlap_area(rect, region) - area(rect)) > 1e-6 for rect in expected):
        faults.append(f"the DEF outline {outline} is not the L with its notch in the northeast corner")
    report.result("outline", faults, f"the L of side a = {side:g} um from the DEF")
    return (side, region) if not faults else (None, None)


def check_abstract(report, lef, outline, side, region, edges, ports, supply, routing):
    l_area = union_area(region)
    notch = (side, side / 2, 2 * side, side)

    # Footprint
    faults = []
    footprint = [rect for layer, rect in lef["obstructions"] if layer == "OVERLAP"]
    if lef["size"] is None or abs(lef["size"][0] - 2 * side) > 1e-6 or abs(lef["size"][1] - side) > 1e-6:
        faults.append(f"SIZE {lef['size']} is not the L's bounding box {2 * side:g} x {side:g}")
    if lef["origin"] != (0.0, 0.0):
        faults.append(f"ORIGIN {lef['origin']} is not 0 0")
    if not footprint:
        faults.append("no OVERLAP obstruction gives the footprint")
    else:
        inside = union_area([r for rect in footprint for r in clip(rect, region)])
        outside = sum(area(rect) - overlap_area(rect, region) for rect in footprint)
        if abs(inside - l_area) > 1e-6 or outside > 1e-6:
            faults.append(f"the footprint is not the L: its OVERLAP shapes cover {inside:.2f} of the L's "
                          f"{l_area:.2f} um2, and {outside:.2f} um2 outside it")
    report.result("lef_footprint", faults, f"OVERLAP over the L ({l_area:.2f} um2), SIZE {2 * side:g} x {side:g}")

    # Nothing obstructed in the notch or outside the die
    faults = []
    for layer, rect in lef["obstructions"]:
        if layer == "OVERLAP":
            continue
        stray = area(rect) - overlap_area(rect, region)
        if stray > 1e-6:
            place = "in the notch" if overlap_area(rect, [notch]) > 1e-6 else "outside the die"
            faults.append(f"{layer} obstruction {coordinates(rect)} lies {place} ({stray:.3f} um2)")
    layers = sorted({layer for layer, _ in lef["obstructions"] if layer != "OVERLAP"})
    report.result("lef_notch", faults, f"{len(layers)} layers obstructed, none in the notch")

    # Every routing layer up to the supply pins' layer obstructed over the whole L
    faults = []
    if supply not in routing:
        faults.append(f"{supply} is not a routing layer of the technology LEF")
    else:
        for layer in routing[:routing.index(supply) + 1]:
            rects = [r for name, rect in lef["obstructions"] if name == layer for r in clip(rect, region)]
            covered = union_area(rects) if rects else 0.0
            if abs(covered - l_area) > 1e-6:
                faults.append(f"{layer} is obstructed over {covered:.2f} of the L's {l_area:.2f} um2")
    report.result("lef_obstructions", faults, f"every routing layer up to {supply} obstructed over the L")

    # Signal pins on their edge and layer, in order
    faults = []
    expected = set()
    sides = outline_edges(outline)
    names = {}
    for edge in edges:
        names[(edge["axis"], evaluate(edge["value"], side))] = edge["name"]
    for edge in edges:
        axis = edge["axis"]
        line = evaluate(edge["value"], side)
        start = evaluate(edge["start"], side)
        matching = [s for s in sides if s[:2] == (axis, line)]
        if len(matching) != 1:
            faults.append(f"the {edge['name']} edge ({axis} = {edge['value']}) is not one side of the outline")
            continue
        along = 1 if axis == "x" else 0
        previous = None
        for name in edge["pins"]:
            expected.add(name)
            pin = lef["pins"].get(name)
            if pin is None:
                faults.append(f"{name} is missing")
                continue
            port = name.split("[")[0]
            direction = {"in": "INPUT", "out": "OUTPUT"}[ports[port]["direction"]]
            if pin["direction"] != direction:
                faults.append(f"{name} is {pin['direction']}, not {direction}")
            if not pin["shapes"]:
                faults.append(f"{name} has no shape")
                continue
            on_edge = [rect for _, rect in pin["shapes"] if touches(rect, matching[0])]
            if not on_edge or any(area(rect) - overlap_area(rect, region) > 1e-6 for _, rect in pin["shapes"]):
                found = edge_name(pin["shapes"][0][1], outline, names)
                faults.append(f"{name} is on {found}, not the {edge['name']} edge")
                continue
            wrong = sorted({layer for layer, _ in pin["shapes"] if layer != edge["layer"]})
            if wrong:
                faults.append(f"{name} is on {' '.join(wrong)}, not {edge['layer']}")
            position = min((rect[along] + rect[along + 2]) / 2 for rect in on_edge)
            if previous is None and position < start - TRACK_ALLOWANCE:
                faults.append(f"{name} starts the {edge['name']} edge at {position:g} um, before {start:g}")
            if previous is not None and position <= previous[1]:
                faults.append(f"{name} at {position:g} um is not after {previous[0]} at {previous[1]:g} um")
            previous = (name, position)
    extra = sorted(name for name, pin in lef["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND") and name not in expected)
    if extra:
        faults.append(f"pins that the pin order lacks: {' '.join(extra[:10])}")
    report.result("lef_pins", faults, f"{len(expected)} signal pins on their documented edge and layer, in order")

    # Supply pins
    faults = []
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            faults.append(f"no {use.lower()} pin")
    for name, pin in sorted(supplies.items()):
        wrong = sorted({layer for layer, _ in pin["shapes"] if layer != supply})
        if wrong or not pin["shapes"]:
            faults.append(f"{name} has shapes on {' '.join(wrong) or 'no layer'}, not only {supply}")
        if any(area(rect) - overlap_area(rect, region) > 1e-6 for _, rect in pin["shapes"]):
            faults.append(f"{name} has shapes outside the L")
    counts = ", ".join(f"{name} {len(pin['shapes'])} straps" for name, pin in sorted(supplies.items()))
    report.result("lef_supply", faults, f"{counts}, all on {supply}")


def clip(rect, region):
    return clip_to_region([rect], region)


def outline_edges(outline):
    """Each side of the outline as (axis, line, low, high): x = line from y low to high, or y = line."""
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            edges.append(("x", x0, min(y0, y1), max(y0, y1)))
        else:
            edges.append(("y", y0, min(x0, x1), max(x0, x1)))
    return edges


def touches(rect, edge):
    axis, line, low, high = edge
    index = 0 if axis == "x" else 1
    on_line = abs(rect[index] - line) < 1e-6 or abs(rect[index + 2] - line) < 1e-6
    return on_line and low - 1e-6 <= rect[1 - index] and rect[3 - index] <= high + 1e-6


def edge_name(rect, outline, names):
    """The documented name of the outline side that a pin shape touches, for messages."""
    for edge in outline_edges(outline):
        if touches(rect, edge):
            return "the " + names.get(edge[:2], f"{edge[0]} = {edge[1]:g} um") + " edge"
    return f"no edge, at {coordinates(rect)}"


def overlap_layer_tech(tech_lef, work):
    """A run-time copy of the technology LEF with the OVERLAP layer, which the kit leaves commented out."""
    text = open(tech_lef).read()
    if not re.search(r"^LAYER OVERLAP\b", text, re.M):
        commented = re.search(r"^#\s*LAYER OVERLAP\s*\n#\s*TYPE OVERLAP ;\s*\n#\s*END OVERLAP", text, re.M)
        definition = "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n"
        if commented:
            text = text[:commented.start()] + definition + text[commented.end():]
        else:
            first = re.search(r"^LAYER ", text, re.M)
            text = text[:first.start()] + definition + "\n" + text[first.start():]
    path = os.path.join(work, "tech_overlap.lef")
    with open(path, "w") as output:
        output.write(text)
    return path


def messages(text):
    """What the timer printed while it read the constraints."""
    match = re.search(r"^constraints begin\n(.*?)^constraints end$", text, re.S | re.M)
    if not match:
        return ["the constraints were not read to the end"]
    return [line for line in match.group(1).split("\n") if line.strip()]


def run(command, env, log):
    with open(log, "w") as output:
        status = subprocess.run(command, env={**os.environ, **env}, stdout=output, stderr=subprocess.STDOUT,
                                timeout=3600).returncode
    return status, open(log).read()


def check_lef_read(report, args, lef, work):
    """OpenROAD reads the abstract without a message, with the footprint and every pin."""
    tech = overlap_layer_tech(args.tech_lef, work)
    script = os.path.join(work, "read_lef.tcl")
    with open(script, "w") as output:
        output.write(f"read_lef {{{tech}}}\nread_lef {{{os.path.join(args.views, args.top + '.lef')}}}\n"
                     f"set master [[ord::get_db] findMaster {args.top}]\n"
                     "set overlap 0\n"
                     "foreach box [$master getObstructions] {\n"
                     "  if {[[$box getTechLayer] getName] eq \"OVERLAP\"} { incr overlap }\n"
                     "}\n"
                     "puts \"read [llength [$master getMTerms]] pins $overlap overlap\"\n")
    status, text = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], {},
                       os.path.join(work, "read_lef.log"))
    faults = [line for line in text.split("\n") if re.search(r"WARNING|ERROR|Error", line)]
    match = re.search(r"^read (\d+) pins (\d+) overlap", text, re.M)
    if status != 0 or not match:
        faults.append(f"openroad ended with {status} before reading the macro (read_lef.log)")
    elif int(match.group(1)) != len(lef["pins"]) or int(match.group(2)) == 0:
        faults.append(f"openroad read {match.group(1)} pins and {match.group(2)} footprint shapes, "
                      f"the abstract has {len(lef['pins'])} pins")
    report.result("lef_read", faults, f"OpenROAD reads the abstract: {match.group(1) if match else '?'} pins, "
                  "the footprint on OVERLAP")


# Constraints

def check_constraints(report, args, mode, jobs):
    path = os.path.join(args.views, f"{args.top}_{mode}.sdc")
    faults = []
    if not os.path.exists(path):
        report.result(f"constraints_{mode}", [f"{path} is missing"], "")
        return
    for number, line in enumerate(open(path), 1):
        code = line.split("#")[0]
        if re.search(r"(^|[;\[\s])source\s", code) or "/opt/" in line or re.search(r"\bset_driving_cell\b", code):
            faults.append(f"line {number} reads or names the installation or drives the inputs: {line.strip()}")
    status, text = jobs[f"constraints_{mode}"].result()
    clocks = re.search(r"^clocks (.*)$", text, re.M)
    if status != 0 or not clocks:
        faults.append(f"the timer stopped on the constraints (exit {status})")
    faults += [f"message: {message}" for message in messages(text)]
    report.result(f"constraints_{mode}", faults,
                  f"standalone, read on the netlist without a message, clocks {clocks.group(1) if clocks else '?'}")


# Timing models

def write_wrapper(netlist, top, path):
    """A module with the block's ports that holds the model as its only cell."""
    text = open(netlist).read()
    body = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise ParseError(f"{netlist}: no module {top}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body.group(2), re.M)
    if not declarations:
        raise ParseError(f"{netlist}: no ports in module {top}")
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in declarations]
    lines.append(f"  {top} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def sample(ports):
    """Every single-bit port and the first, middle and last bit of every bus, by interface."""
    chosen = {}
    for port, info in sorted(ports.items()):
        width = info["width"]
        bits = [port] if width == 1 else [f"{port}[{bit}]" for bit in sorted({0, width // 2, width - 1})]
        chosen.setdefault(port.split("_")[0], []).extend(bits)
    return chosen


def timing_values(text):
    values = {}
    for line in text.split("\n"):
        fields = line.split()
        if fields[:1] == ["slack"] and len(fields) == 7:
            condition, name, direction, delay, edge, slack = fields[1:]
            values[(condition, name, direction, delay, edge)] = None if slack == "none" else float(slack)
    return values


def check_model(report, corner, jobs, limit):
    faults = []
    flat_status, flat_text = jobs[f"flat_{corner}"].result()
    model_status, model_text = jobs[f"model_{corner}"].result()
    for side, status, text in (("flat", flat_status, flat_text), ("model", model_status, model_text)):
        if status != 0 or "slack " not in text:
            faults.append(f"the {side} timing stopped (exit {status}, see check_views/{side}_{corner}.log)")
        faults += [f"{side}: {message}" for message in messages(text)]
    if faults:
        report.result(f"model_{corner}", faults, "")
        return None
    flat = timing_values(flat_text)
    model = timing_values(model_text)
    inner = sorted({line[10:] for line in model_text.split("\n") if line.startswith("inner_pin ")})
    if inner:
        report.note(f"model_{corner}", f"the constraints name {len(inner)} inner pins, the port budgets' "
                    f"reference registers, which the model has not: {' '.join(inner)}")
    unclocked = sorted({line[10:] for line in flat_text.split("\n") if line.startswith("unclocked ")})
    if unclocked:
        report.note(f"model_{corner}", f"no port delay in the constraints, so not compared: {' '.join(unclocked)}")

    kinds = {("input", "max"): "setup", ("input", "min"): "hold",
             ("output", "max"): "clock-to-output late", ("output", "min"): "clock-to-output early"}
    worst = {}
    compared = {}
    by_interface = {}
    for key, reference in flat.items():
        condition, name, direction, delay, edge = key
        value = model.get(key, "absent")
        interface = name.split("_")[0]
        kind = kinds[(direction, delay)]
        if value == "absent":
            faults.append(f"{name} {kind} {edge} ({condition}) was not timed on the model")
            continue
        if (reference is None) != (value is None):
            faults.append(f"{name} {kind} {edge} ({condition}) has a path only in the "
                          f"{'model' if reference is None else 'netlist'}")
            continue
        if reference is None:
            continue
        difference = value - reference
        compared[interface] = compared.get(interface, 0) + 1
        by_interface[interface] = max(by_interface.get(interface, 0.0), abs(difference))
        if abs(difference) > abs(worst.get(kind, (0.0,))[0]):
            worst[kind] = (difference, name, edge, condition)
        if abs(difference) > limit:
            faults.append(f"{name} {kind} {edge} ({condition}) differs by {difference:+.2f} ps "
                          f"(netlist slack {reference:.2f}, model {value:.2f})")
    clocked = {name.split("_")[0] for _, name, _, _, _ in flat}
    for interface in sorted(clocked):
        if not compared.get(interface):
            faults.append(f"no port of the {interface} interface has an arc to compare")
    report.note(f"model_{corner}", "largest difference by interface: " + ", ".join(
        f"{interface} {value:.2f} ps ({compared[interface]} values)" for interface, value in sorted(by_interface.items())))
    summary = ", ".join(f"{kind} {value[0]:+.2f} ps ({value[1]} {value[2]}, {value[3]})"
                        for kind, value in sorted(worst.items()))
    report.result(f"model_{corner}", faults,
                  f"{sum(compared.values())} values on {len(compared)} interfaces within {limit:g} ps; "
                  f"largest differences: {summary}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--corner", nargs=2, action="append", default=[], metavar=("NAME", "LIBRARIES"),
                        help="a corner of the models and the libraries of its flat timing")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", choices=["lef", "constraints", "models"], action="append")
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "spec.rst"))
    parser.add_argument("--notes", default=os.path.join(ROOT, "doc", "integration.rst"))
    args = parser.parse_args()
    groups = args.only or ["lef", "constraints", "models"]
    os.makedirs(args.work, exist_ok=True)
    report = Report()

    views = {name: os.path.join(args.views, f"{args.top}{suffix}") for name, suffix in
             (("lef", ".lef"), ("def", ".def"), ("netlist", ".v"), ("spef", ".spef"), ("gds", ".gds"))}
    missing = [path for path in views.values() if not os.path.isfile(path) or not os.path.getsize(path)]
    missing += [os.path.join(args.views, f"{args.top}_{corner}.lib") for corner, _ in args.corner
                if not os.path.isfile(os.path.join(args.views, f"{args.top}_{corner}.lib"))]
    report.result("files", [f"{path} is missing or empty" for path in missing], "every view is there")
    if missing:
        return 1

    try:
        ports, edges = pin_table(args.interface, args.spec)
        supply = supply_layer(args.spec)
        driver = interface_driver(args.interface)
        limit = tolerance(args.notes)
    except (ParseError, OSError) as fault:
        report.result("documents", [str(fault)], "")
        return 1
    report.result("documents", [], f"{len(ports)} ports on {len(edges)} edges, supply pins on {supply}, "
                  f"inputs driven by {driver}, model tolerance {limit:g} ps")

    # The timing runs go first, in parallel, while the abstract is judged.
    jobs = {}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs))
    sta = os.path.join(HERE, "check_views.tcl")
    sampled = sample(ports)
    if "models" in groups:
        wrapper = os.path.join(args.work, "wrapper.v")
        write_wrapper(views["netlist"], args.top, wrapper)
        names = " ".join(name for bits in sampled.values() for name in bits)
        for corner, libraries in args.corner:
            common = {"CHECK_LIBS": libraries, "CHECK_TOP": args.top, "CHECK_PORTS": names,
                      "CHECK_SDC": os.path.join(args.views, f"{args.top}_func.sdc"), "CHECK_DRIVER": driver}
            jobs[f"flat_{corner}"] = pool.submit(
                run, ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", sta],
                {**common, "CHECK_SIDE": "flat", "CHECK_NETLIST": views["netlist"], "CHECK_SPEF": views["spef"]},
                os.path.join(args.work, f"flat_{corner}.log"))
            jobs[f"model_{corner}"] = pool.submit(
                run, ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", sta],
                {**common, "CHECK_SIDE": "model", "CHECK_WRAPPER": wrapper,
                 "CHECK_MODEL": os.path.join(args.views, f"{args.top}_{corner}.lib")},
                os.path.join(args.work, f"model_{corner}.log"))
    if "constraints" in groups:
        libraries = dict(args.corner)[args.corner[0][0]]
        for mode in ("func", "shift"):
            jobs[f"constraints_{mode}"] = pool.submit(
                run, ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", sta],
                {"CHECK_SIDE": "constraints", "CHECK_LIBS": libraries, "CHECK_TOP": args.top,
                 "CHECK_NETLIST": views["netlist"], "CHECK_SDC": os.path.join(args.views, f"{args.top}_{mode}.sdc")},
                os.path.join(args.work, f"constraints_{mode}.log"))

    if "lef" in groups:
        outline = def_outline(views["def"])
        side, region = check_outline(report, outline)
        if side is not None:
            try:
                lef = read_lef(views["lef"], args.top)
            except ParseError as fault:
                report.result("lef", [str(fault)], "")
            else:
                check_abstract(report, lef, outline, side, region, edges, ports, supply, routing_layers(args.tech_lef))
                check_lef_read(report, args, lef, args.work)

    if "constraints" in groups:
        for mode in ("func", "shift"):
            check_constraints(report, args, mode, jobs)

    if "models" in groups:
        for corner, _ in args.corner:
            check_model(report, corner, jobs, limit)
    pool.shutdown()

    print(f"checked {args.views}: {'FAIL' if report.failed else 'pass'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
