#!/usr/bin/env python3
"""Timing models of two releases' hand-off views compared on the ports that the views check samples."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
from check_views import ROOT, ParseError, pin_table, sample

CORNERS = ("slow", "typical", "fast")

# Every table is read at one point of its own variables, the same for both releases, and interpolated
# as the timer reads it. 20 ps is an index point of every table of the models and about the output slew
# of the interface's BUFx4 driver into a port pin at the slow corner. 5 fF is the interface's output load.
SLEW_PS = 20.0
LOAD_FF = 5.0

KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "min_clock_tree_path": "insertion min", "max_clock_tree_path": "insertion max",
    "min_pulse_width": "pulse width", "minimum_period": "period",
}
KIND_ORDER = ["setup", "hold", "clock-to-output late", "clock-to-output early", "insertion min",
              "insertion max", "pulse width", "period"]
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as fault:
        raise ParseError(f"{path}: can't read it ({fault})")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def fail(message):
        raise ParseError(f"{path}: {message} (token {position} of {len(tokens)})")

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("the file ends inside a group")
        position += 1
        return tokens[position - 1]

    def arguments():
        values = []
        while True:
            word = take()
            if word == ")":
                return values
            if word != ",":
                values.append(word.strip('"'))

    def body(group):
        while True:
            word = take()
            if word == "}":
                return group
            if word in "{}();:,":
                fail(f"'{word}' where a name was expected")
            mark = take()
            if mark == ":":
                value = take()
                group.attributes[word] = value.strip('"')
                if position < len(tokens) and tokens[position] == ";":
                    take()
            elif mark == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    group.groups.append(body(Group(word, values)))
                else:
                    group.attributes[word] = values
                    if position < len(tokens) and tokens[position] == ";":
                        take()
            else:
                fail(f"'{mark}' after '{word}'")

    if take() != "library" or take() != "(":
        fail("no library group at the start")
    library = Group("library", arguments())
    if take() != "{":
        fail("no brace after the library's name")
    body(library)
    if position != len(tokens):
        fail("text after the library group")
    return library


def numbers(values, what):
    try:
        return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]
    except ValueError:
        raise ParseError(f"{what}: a value that is not a number in {values}")


def interpolate(axis, values, point):
    """Linear in one axis, extrapolated past the ends as the timer does."""
    if len(axis) == 1:
        return values[0]
    upper = next((index for index, value in enumerate(axis) if value >= point), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def table_value(table, templates, what):
    if table.args == ["scalar"]:
        value = numbers(table.attributes.get("values", []), what)
        if len(value) != 1:
            raise ParseError(f"{what}: a scalar table with {len(value)} values")
        return value[0]
    template = templates.get(table.args[0] if table.args else None)
    if template is None:
        raise ParseError(f"{what}: no template {table.args}")
    variables = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        if index is None:
            raise ParseError(f"{what}: no index_{number}")
        if variable.endswith("transition"):
            point = SLEW_PS
        elif variable == "total_output_net_capacitance":
            point = LOAD_FF
        else:
            raise ParseError(f"{what}: the table's variable {variable} is not read")
        variables.append((numbers(index, what), point))
    rows = [numbers([row], what) for row in table.attributes.get("values", [])]
    if not variables or len(variables) > 2 or not rows:
        raise ParseError(f"{what}: a table with {len(variables)} variables and {len(rows)} rows")
    if len(variables) == 1:
        flat = [value for row in rows for value in row]
        if len(flat) != len(variables[0][0]):
            raise ParseError(f"{what}: {len(flat)} values for an index of {len(variables[0][0])}")
        return interpolate(variables[0][0], flat, variables[0][1])
    (first, first_point), (second, second_point) = variables
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise ParseError(f"{what}: the values are not {len(first)} x {len(second)}")
    return interpolate(first, [interpolate(second, row, second_point) for row in rows], first_point)


def model_arcs(path, top):
    """Every delay and constraint of every pin at the fixed point: {pin: {(kind, related pin, edge): ps}}."""
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise ParseError(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    if library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise ParseError(f"{path}: load unit {library.attributes.get('capacitive_load_unit')}, not 1 fF")
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    cells = [cell for cell in library.children("cell") if cell.args == [top]]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells named {top}, not one")

    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group.children("timing")
        elif group.kind == "bus":
            shared = group.children("timing")
            for pin in group.children("pin"):
                pins[pin.args[0]] = shared + pin.children("timing")

    arcs = {}
    for name, timings in pins.items():
        found = arcs.setdefault(name, {})
        for timing in timings:
            kind_name = timing.attributes.get("timing_type", "combinational")
            if kind_name in ("rising_edge", "falling_edge"):
                # The early times stand in the groups with an sdf_cond.
                kind = "clock-to-output early" if "sdf_cond" in timing.attributes else "clock-to-output late"
            else:
                kind = KINDS.get(kind_name, kind_name)
            related = timing.attributes.get("related_pin", "")
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                key = (kind, related, TABLES[table.kind])
                what = f"{path}: {name} {kind} {related} {table.kind}"
                if key in found:
                    raise ParseError(f"{what}: the arc stands twice")
                found[key] = table_value(table, templates, what)
    return arcs


# Comparison

def compare(new_views, old_views, top, ports):
    faults = []
    rows = []
    for folder in (new_views, old_views):
        if not os.path.isdir(folder):
            faults.append(f"no views folder {folder}")
    if faults:
        return rows, faults

    for corner in CORNERS:
        models = {}
        for side, folder in (("new", new_views), ("old", old_views)):
            path = os.path.join(folder, f"{top}_{corner}.lib")
            if not os.path.isfile(path):
                faults.append(f"{corner}: no model {path}")
                continue
            try:
                models[side] = model_arcs(path, top)
            except ParseError as fault:
                faults.append(f"{corner}: {fault}")
        if len(models) != 2:
            continue

        for interface, names in ports.items():
            for name in names:
                missing = [side for side in ("new", "old") if name not in models[side]]
                if missing:
                    faults.append(f"{corner}: {name} is not a pin of the {' or the '.join(missing)} models")
                    continue
                new, old = models["new"][name], models["old"][name]
                for key in sorted(set(new) | set(old), key=lambda key: (KIND_ORDER.index(key[0])
                                  if key[0] in KIND_ORDER else len(KIND_ORDER), key)):
                    kind, related, edge = key
                    if key not in new or key not in old:
                        side = "old" if key in old else "new"
                        against = f" against {related}" if related else ""
                        faults.append(f"{corner}: {name} {kind} {edge}{against} only in the {side} models")
                        continue
                    rows.append({"corner": corner, "interface": interface, "port": name, "kind": kind,
                                 "related": related or "-", "edge": edge, "old": old[key], "new": new[key],
                                 "difference": new[key] - old[key]})
                if not new and not old:
                    rows.append({"corner": corner, "interface": interface, "port": name, "kind": "no arc",
                                 "related": "-", "edge": "-", "old": None, "new": None, "difference": None})
    return rows, faults


def summary(rows):
    lines = [f"{'corner':8} {'arc':22} {'count':>5} {'largest':>9}  {'port':28} {'mean':>7} {'mean abs':>8}"]
    for corner in CORNERS:
        for kind in KIND_ORDER + sorted({row["kind"] for row in rows} - set(KIND_ORDER) - {"no arc"}):
            chosen = [row for row in rows if row["corner"] == corner and row["kind"] == kind]
            if not chosen:
                continue
            worst = max(chosen, key=lambda row: abs(row["difference"]))
            mean = sum(row["difference"] for row in chosen) / len(chosen)
            spread = sum(abs(row["difference"]) for row in chosen) / len(chosen)
            where = f"{worst['port']} {worst['edge']}"
            lines.append(f"{corner:8} {kind:22} {len(chosen):5d} {worst['difference']:+9.2f}  {where:28} "
                         f"{mean:+7.2f} {spread:8.2f}")
    return lines


def table(rows):
    lines = [f"{'corner':8} {'port':16} {'arc':22} {'related':8} {'edge':5} {'old':>9} {'new':>9} {'new-old':>8}"]
    for row in rows:
        if row["difference"] is None:
            values = f"{'-':>9} {'-':>9} {'-':>8}"
        else:
            values = f"{row['old']:9.2f} {row['new']:9.2f} {row['difference']:+8.2f}"
        lines.append(f"{row['corner']:8} {row['port']:16} {row['kind']:22} {row['related']:8} {row['edge']:5} {values}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="views folder of the new release")
    parser.add_argument("--old", required=True, help="views folder of the release it replaces")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "spec.rst"))
    args = parser.parse_args()

    try:
        ports, _ = pin_table(args.interface, args.spec)
    except (ParseError, OSError) as fault:
        print(f"compare_views FAIL: {fault}")
        return 1
    sampled = sample(ports)
    count = sum(len(names) for names in sampled.values())

    rows, faults = compare(args.new, args.old, args.top, sampled)
    heading = [f"Timing models of {args.new} (new) against {args.old} (old)",
               f"{count} sampled ports, every table read at {SLEW_PS:g} ps slew and {LOAD_FF:g} fF load, "
               "differences new - old in ps", ""]
    lines = summary(rows)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as output:
        output.write("\n".join(heading + lines + [""] + table(rows)) + "\n")
        if faults:
            output.write("\nFAIL\n" + "\n".join(faults) + "\n")

    print("\n".join(heading[:2] + lines))
    if faults:
        shown = "; ".join(faults[:8]) + (f"; and {len(faults) - 8} more" if len(faults) > 8 else "")
        print(f"compare_views FAIL: {shown}")
        return 1
    compared = len({row["port"] for row in rows if row["difference"] is not None})
    print(f"compare_views pass: {len([row for row in rows if row['difference'] is not None])} values on "
          f"{compared} of {count} ports in both, table in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
