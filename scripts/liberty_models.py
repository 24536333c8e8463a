#!/usr/bin/env python3
"""Verilog models of library cells, written from their Liberty functions, for a zero-delay simulation."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def cell_bodies(text, wanted):
    """Yields (name, body) of each cell in wanted, by matching braces."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        yield name, text[match.end():index - 1]


def groups(body, kind):
    """Top-level groups of one kind in a cell body: (argument, text)."""
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", body):
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, index)
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        found.append((match.group(1).strip().strip('"'), body[match.end():index - 1]))
    return found


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def expression(function):
    """Liberty boolean function to Verilog."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)\s*'", r"~\1", text)
    text = re.sub(r"\b([01])\b", lambda match: "1'b" + match.group(1), text)
    return text


def edge(condition):
    """Sensitivity and test of an asynchronous clear or preset such as "!SETN"."""
    condition = condition.strip()
    match = re.fullmatch(r"!\s*([A-Za-z_][A-Za-z0-9_]*)", condition)
    if match:
        return f"negedge {match.group(1)}", f"!{match.group(1)}"
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", condition):
        return f"posedge {condition}", condition
    raise ValueError(f"unsupported asynchronous condition {condition}")


def model(name, body):
    pins = {}
    for pin, text in groups(body, "pin"):
        direction = attribute(text, "direction")
        if direction in ("input", "output"):
            pins[pin] = (direction, attribute(text, "function"))
    lines = []
    ports = sorted(pins)
    lines.append(f"module {name} ({', '.join(ports)});")
    for pin in ports:
        lines.append(f"  {pins[pin][0]} {pin};")
    flops = groups(body, "ff")
    gate = attribute(body, "clock_gating_integrated_cell")
    if flops:
        states, text = flops[0]
        state, inverse = [part.strip() for part in states.split(",")]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clocked_on = attribute(text, "clocked_on")
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", clocked_on):
            raise ValueError(f"{name}: unsupported clock {clocked_on}")
        sensitivity = [f"posedge {clocked_on}"]
        branches = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            condition = attribute(text, kind)
            if condition:
                trigger, test = edge(condition)
                sensitivity.append(trigger)
                branches.append((test, value))
        lines.append(f"  always @({' or '.join(sensitivity)})")
        keyword = "if"
        for test, value in branches:
            lines.append(f"    {keyword} ({test}) {state} <= {value};")
            keyword = "else if"
        if branches:
            lines.append(f"    else {state} <= {expression(attribute(text, 'next_state'))};")
        else:
            lines.append(f"    {state} <= {expression(attribute(text, 'next_state'))};")
    elif gate == "latch_posedge_precontrol":
        # The enable latch is open while the clock is low; the statetable holds no more than that.
        clock = next(pin for pin, text in groups(body, "pin") if attribute(text, "clock_gate_clock_pin") == "true")
        enable = next(pin for pin, text in groups(body, "pin") if attribute(text, "clock_gate_enable_pin") == "true")
        test = next(pin for pin, text in groups(body, "pin") if attribute(text, "clock_gate_test_pin") == "true")
        output = next(pin for pin, text in groups(body, "pin") if attribute(text, "clock_gate_out_pin") == "true")
        lines.append("  reg IQ;")
        lines.append(f"  always_latch if (!{clock}) IQ = {enable} | {test};")
        lines.append(f"  assign {output} = {clock} & IQ;")
        pins[output] = ("output", None)
    elif gate:
        raise ValueError(f"{name}: unsupported clock gate {gate}")
    for pin in ports:
        direction, function = pins[pin]
        if direction != "output" or (gate and function is None):
            continue
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="file with one cell name a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    wanted = set(open(args.cells).read().split())
    models = {}
    for path in args.liberty:
        for name, body in cell_bodies(read_text(path), wanted - set(models)):
            models[name] = model(name, body)
    missing = sorted(wanted - set(models))
    if missing:
        sys.exit(f"liberty_models: no Liberty cell for {' '.join(missing[:10])}")
    with open(args.output, "w") as file:
        file.write("// Generated by scripts/liberty_models.py from the kit's Liberty files\n")
        for name in sorted(models):
            file.write(models[name] + "\n\n")
    print(f"liberty_models: {len(models)} cells")


if __name__ == "__main__":
    main()
