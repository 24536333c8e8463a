#!/usr/bin/env python3
"""Worst paths of a sign-off run, and of the timing risks, as reStructuredText tables for a run record."""

import argparse
import json
import re
import sys
from pathlib import Path

SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
ROWS = 5

# Lines of a path report that carry no pin
TIME_LINES = re.compile(
    r"clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
    r"|input external delay|output external delay|data (arrival|required) time|clock uncertainty"
    r"|clock reconvergence pessimism|library (setup|hold|recovery|removal) time|max_delay|min_delay"
    r"|time borrowed from (endpoint|startpoint)|clock gating (setup|hold) time|(setup|hold) time")
NUMBER = re.compile(r"-?\d+(\.\d+)?")


class Unreadable(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    return path.read_text()


# Path reports
def parse_paths(text, source):
    """Every path in a report_checks report: start and end pins, slack, and the data path's pins."""
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    if blocks[0].strip():
        raise Unreadable(f"{source}: text before the first path: {blocks[0].strip().splitlines()[0]}")
    paths = [parse_path(block, source) for block in blocks[1:]]
    if not paths:
        raise Unreadable(f"{source}: no path")
    return paths


def parse_path(block, source):
    lines = block.rstrip("\n").splitlines()
    header = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        found = [line for line in lines if line.startswith(key + ": ")]
        if len(found) != 1:
            raise Unreadable(f"{source}: a path without one '{key}:' line, near {lines[0]}")
        header[key] = found[0].split(": ", 1)[1].split(" (")[0].strip()
    if not any(line.split() == "Fanout Cap Slew Delay Time Description".split() for line in lines):
        raise Unreadable(f"{source}: path to {header['Endpoint']} has no table header")

    # The arrival section runs up to the first 'data arrival time'.
    pins = []
    arrival = None
    slack = None
    table = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "Fanout":
            table = True
            continue
        if not table or set(line.strip()) == {"-"}:
            continue
        if "^" in words or "v" in words:
            edge = words.index("^") if "^" in words else words.index("v")
            if TIME_LINES.fullmatch(" ".join(words[edge + 1:])):
                continue
            if not all(NUMBER.fullmatch(word) for word in words[:edge]) or len(words) != edge + 3 \
                    or not re.fullmatch(r"\(\S+\)", words[edge + 2]):
                raise Unreadable(f"{source}: cannot read the line '{line.strip()}'")
            if arrival is None:
                pins.append((words[edge + 1], words[edge + 2].strip("()")))
            continue
        match = re.fullmatch(r"((?:-?\d+\.\d+\s+)+)(.*?)\s*", line.strip())
        if not match:
            raise Unreadable(f"{source}: cannot read the line '{line.strip()}'")
        if re.fullmatch(r"slack \((MET|VIOLATED)\)", match[2]):
            slack = float(match[1].split()[-1])
        elif not TIME_LINES.fullmatch(match[2]):
            raise Unreadable(f"{source}: cannot read the line '{line.strip()}'")
        elif match[2] == "data arrival time" and arrival is None:
            arrival = float(match[1].split()[-1])
    if arrival is None or slack is None:
        raise Unreadable(f"{source}: path to {header['Endpoint']} has no arrival time or no slack (cut short?)")

    # The data path starts at the start point's own pin, after the clock tree.
    start = header["Startpoint"]
    first = next((index for index, (pin, _) in enumerate(pins) if pin == start or pin.startswith(start + "/")), None)
    if first is None:
        raise Unreadable(f"{source}: path from {start} never reaches it")
    data = pins[first:]
    if len(data) < 2 and "/" in data[0][0]:
        raise Unreadable(f"{source}: path from {start} has no pin after its clock pin")
    drivers = data[1:-1] if "/" in data[0][0] else data[:-1]
    cells = {pin.rsplit("/", 1)[0] for pin, _ in drivers if "/" in pin}
    return {
        "start": drivers[0][0] if drivers else data[0][0],
        "end": data[-1][0],
        "slack": slack,
        "drivers": [pin for pin, _ in drivers],
        "cells": len(cells),
    }


# Routed wire of the data path's nets
def net_lengths(def_path, pins):
    """Routed length in um of the net on each pin (instance/pin, or a port), from the DEF's NETS section."""
    wanted = {}
    for pin in pins:
        instance, _, name = pin.rpartition("/")
        wanted[(instance, name) if instance else ("PIN", name)] = pin
    text = read_text(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise Unreadable(f"{def_path}: no UNITS or NETS section")
    found = {}
    for statement in section[1].split(";"):
        head, _, routing = statement.partition("+")
        net = head.split()[1] if len(head.split()) > 1 else ""
        ends = {(instance.replace("\\", ""), name.replace("\\", ""))
                for instance, name in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)}
        for key in ends & wanted.keys():
            found[wanted[key]] = (net, route_length(routing) / int(units[1]))
    missing = set(pins) - set(found)
    if missing:
        raise Unreadable(f"{def_path}: no net on {' '.join(sorted(missing))}")
    return found


def wire(path, lengths):
    nets = {lengths[pin] for pin in path["drivers"]}
    return sum(length for _, length in nets), len(nets)


def route_length(routing):
    total = 0
    for segment in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b", routing):
        # A patch (RECT) and a virtual hop carry no wire.
        segment = re.sub(r"RECT \([^)]*\)", "", segment)
        x = y = None
        for match in re.finditer(r"(VIRTUAL\s+)?\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            new_x = x if match[2] == "*" else int(match[2])
            new_y = y if match[3] == "*" else int(match[3])
            if x is not None and not match[1]:
                total += abs(new_x - x) + abs(new_y - y)
            x, y = new_x, new_y
    return total


# Sign-off's own findings
def load_report(folder):
    try:
        report = json.loads(read_text(folder / "report.json"))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{folder / 'report.json'}: {error}")
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise Unreadable(f"{folder / 'report.json'}: no '{key}'")
    if "slack" not in report["checks"]:
        raise Unreadable(f"{folder / 'report.json'}: the slack check did not run")
    return report


def parasitics_of(folder, mode, corner):
    """The SPEF that sign-off's own session read, from its script."""
    script = folder / "timing" / mode / corner / "sta.tcl"
    match = re.search(r'^set ::so::spef "(.*)"$', read_text(script), re.M)
    if not match:
        raise Unreadable(f"{script}: no parasitics named")
    if not match[1]:
        raise Unreadable(f"{script}: timed without parasitics")
    # Named from the sign-off folder as given, so that a record shows no build machine's own path
    spef = Path(match[1])
    try:
        return str(folder / spef.relative_to(folder.resolve()))
    except ValueError:
        return match[1]


def worst(report, folder, mode, corner, kind):
    source = folder / "timing" / mode / corner / f"{kind}.rpt"
    paths = sorted(parse_paths(read_text(source), source), key=lambda path: path["slack"])
    figure = f"{kind}_slack_{mode}_{corner}_ns"
    if figure not in report["figures"]:
        raise Unreadable(f"{folder / 'report.json'}: no figure {figure}")
    # The report gives 4 digits, so its worst path lies within half a unit of the last digit of the figure.
    if abs(paths[0]["slack"] - report["figures"][figure]) > 0.00006:
        raise Unreadable(f"{source}: worst slack {paths[0]['slack']} ns is not the figure {figure} = "
                         f"{report['figures'][figure]} ns")
    return paths[:ROWS]


# Timing risks
def read_risks(log_path):
    """The risk session's netlist, parasitics, Liberty, annotation count and the worst path of each row."""
    lines = read_text(log_path).splitlines()
    begin = next((index for index, line in enumerate(lines) if line.startswith("risk ")), None)
    if begin is None or lines[-1:] != ["risk done"]:
        raise Unreadable(f"{log_path}: the risk session did not finish")
    session = {"netlist": [], "parasitics": [], "liberty": [], "annotation": [], "rows": {}}
    texts = {}
    current = None
    for line in lines[begin:-1]:
        if match := re.fullmatch(r"risk (netlist|parasitics|liberty) (\S+)", line):
            session[match[1]].append(match[2])
        elif match := re.fullmatch(r"risk (\w+): (.+)", line):
            current = match[1]
            texts[current] = (match[2], [])
        elif current is None and re.fullmatch(r"Found \d+ (partially )?unannotated drivers\.", line):
            session["annotation"].append(line)
        elif current is not None:
            texts[current][1].append(line)
        elif line.strip():
            raise Unreadable(f"{log_path}: cannot read the line '{line}'")
    if not (session["netlist"] and session["parasitics"] and session["annotation"]) or "0" not in texts:
        raise Unreadable(f"{log_path}: no netlist, parasitics, annotation count or whole-design row")
    if not {number[0] for number in texts} >= set("01234"):
        raise Unreadable(f"{log_path}: not every one of the four risks has a row")
    for number, (label, text) in texts.items():
        paths = parse_paths("\n".join(text) + "\n", f"{log_path} row {number}")
        session["rows"][number] = (label, min(paths, key=lambda path: path["slack"]))
    return session


# Tables
def count(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def literal(name):
    return f"``{name}``"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def excerpt(folder, risks_log):
    report = load_report(folder)
    modes = ["func"] + (["shift"] if (folder / "timing" / "shift").is_dir() else [])
    sections = []
    for mode in modes:
        for kind, corner in (("setup", SETUP_CORNER), ("hold", HOLD_CORNER)):
            sections.append((mode, kind, corner, worst(report, folder, mode, corner, kind),
                             parasitics_of(folder, mode, corner)))
    session = read_risks(risks_log) if risks_log else None

    # One pass over the DEF for every path that the tables measure
    measured = [paths[0] for *_, paths, _ in sections]
    if session:
        measured += [path for _, path in session["rows"].values()]
    lengths = net_lengths(folder / "layout" / "final.def", {pin for path in measured for pin in path["drivers"]})

    status = report["checks"]["slack"].get("status", "unknown")
    out = [f"Sign-off run ``{folder}``: verdict {report['verdict']}, slack check {status}.\n"]
    for mode, kind, corner, paths, spef in sections:
        rows = [[literal(path["start"]), literal(path["end"]), f"{path['slack']:.4f}"] for path in paths]
        out.append(list_table(f"{kind.capitalize()}, {mode} mode at {corner}, five worst paths",
                              ["Start point", "End point", "Slack (ns)"], rows))
        length, nets = wire(paths[0], lengths)
        out.append(f"The worst path has {count(paths[0]['cells'], 'cell')} from launch to capture and {length:.1f} um "
                   f"of routed wire on {count(nets, 'net')}. Parasitics: ``{spef}``, as sign-off's own {mode} {corner} "
                   f"session read them.\n")
    out.append("Wire lengths are not in the reports. They are the routed length of each net that the data path "
               "drives, whole nets with their branches to other loads, from the sign-off run's own DEF.\n")
    notes = [note for check in ("corners", "slack") for note in report["checks"].get(check, {}).get("notes", [])]
    if notes:
        out.append("Sign-off's notes: " + "; ".join(notes) + ".\n")
    if session:
        out.append(risk_table(report, session, lengths))
    return "\n".join(out)


def risk_table(report, session, lengths):
    figure = f"setup_slack_func_{SETUP_CORNER}_ns"
    if figure not in report["figures"]:
        raise Unreadable(f"report.json: no figure {figure}")
    rows = []
    for number, (label, path) in session["rows"].items():
        if number == "0":
            continue
        length, _ = wire(path, lengths)
        rows.append([number, label, f"{path['slack']:.4f}", literal(path["start"]), literal(path["end"]),
                     str(path["cells"]), f"{length:.1f}"])
    mended = sum("/liberty/" in lib for lib in session["liberty"])
    return "\n".join([
        list_table(f"Timing risks, func mode at {SETUP_CORNER}, worst setup path of each",
                   ["Risk", "Paths", "Slack (ns)", "Start point", "End point", "Cells", "Wire (um)"], rows),
        f"Timed in a session of our own on ``{session['netlist'][0]}``, with sign-off's parasitics "
        f"``{session['parasitics'][0]}`` and the {SETUP_CORNER} Liberty files as sign-off read them ({mended} of "
        f"{len(session['liberty'])} are its mended copies). OpenSTA on the annotation: "
        f"{' '.join(session['annotation'])} The session's worst setup path over the whole design has "
        f"{session['rows']['0'][1]['slack']:.4f} ns, against sign-off's "
        f"{report['figures'][figure]:.4f} ns. Paths to ports count from the reference register that the SDC "
        f"picks in each session, which need not be sign-off's.\n"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="output folder of a sign-off run")
    parser.add_argument("--risks", type=Path, help="log of scripts/timing_risks.tcl on the same run")
    arguments = parser.parse_args()
    try:
        print(excerpt(arguments.folder, arguments.risks))
    except Unreadable as error:
        print(f"timing excerpt: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
