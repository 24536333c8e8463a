#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells that a gate netlist uses, from their Liberty functions."""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
TOKEN = re.compile(r'\n|[ \t\r]+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if (token.isspace() and token != "\n") or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


def parse_group(text):
    stream = list(tokens(text))
    position = 0

    # Newlines end a simple attribute that has no semicolon and mean nothing elsewhere
    def next_token():
        nonlocal position
        while stream[position] == "\n":
            position += 1
        return stream[position]

    def group():
        nonlocal position
        kind = next_token()
        position += 1
        next_token()
        position += 1
        args = []
        while next_token() != ")":
            if stream[position] != ",":
                args.append(unquote(stream[position]))
            position += 1
        position += 1
        if next_token() != "{":
            raise ModelError(f"group {kind} without a body")
        position += 1
        node = Group(kind, args)
        while next_token() != "}":
            start = position
            name = stream[position]
            position += 1
            following = next_token()
            if following == "(":
                end = position + 1
                while stream[end] != ")":
                    end += 1
                after = end + 1
                while after < len(stream) and stream[after] == "\n":
                    after += 1
                if after < len(stream) and stream[after] == "{":
                    position = start
                    node.children.append(group())
                    continue
                position = after
                if position < len(stream) and stream[position] == ";":
                    position += 1
                continue
            if following == ":":
                value = []
                position += 1
                while stream[position] not in (";", "}", "\n"):
                    value.append(stream[position])
                    position += 1
                if stream[position] == ";":
                    position += 1
                node.attributes[name] = unquote(" ".join(value))
                continue
            raise ModelError(f"unexpected {name!r} in group {kind}")
        position += 1
        return node

    return group()


def cell_texts(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        text = library.read()
    found = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text, re.M):
        name = match.group(1)
        if name not in wanted or name in found:
            continue
        depth = 0
        index = match.end() - 1
        in_string = False
        while True:
            char = text[index]
            if in_string:
                if char == "\\":
                    index += 1
                elif char == '"':
                    in_string = False
            elif char == '"':
                in_string = True
            elif char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        found[name] = text[match.start():index + 1]
    return found


# Liberty expressions, from the lowest precedence up: + or |, then * & or juxtaposition, then ^,
# then the prefix ! and the postfix '
def verilog_expression(text, names):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    if "".join(items) != re.sub(r"\s+", "", text):
        raise ModelError(f"unreadable function {text!r}")
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def sum_of_terms():
        parts = [product()]
        while peek() in ("+", "|"):
            take()
            parts.append(product())
        return parts[0] if len(parts) == 1 else "(" + " | ".join(parts) + ")"

    def product():
        parts = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            parts.append(exclusive())
        return parts[0] if len(parts) == 1 else "(" + " & ".join(parts) + ")"

    def exclusive():
        parts = [unary()]
        while peek() == "^":
            take()
            parts.append(unary())
        return parts[0] if len(parts) == 1 else "(" + " ^ ".join(parts) + ")"

    def unary():
        token = take()
        if token == "!":
            value = "~" + unary()
        elif token == "(":
            value = sum_of_terms()
            if take() != ")":
                raise ModelError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif token in names:
            value = token
        else:
            raise ModelError(f"unknown name {token!r} in function {text!r}")
        while peek() == "'":
            take()
            value = "~" + value
        return value

    result = sum_of_terms()
    if position != len(items):
        raise ModelError(f"trailing text in function {text!r}")
    return result


PRESET_CLEAR = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}


def cell_model(name, cell):
    pins = {pin.args[0]: pin for pin in cell.find("pin")}
    inputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "input"]
    outputs = [pin for pin, group in pins.items() if group.attributes.get("direction") == "output"]
    lines = [f"module {name} ("]
    ports = [f"  input wire {pin}" for pin in inputs] + [f"  output wire {pin}" for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    names = set(inputs)
    if not outputs:
        raise ModelError(f"{name}: no output pin")

    # State
    for kind in ("ff", "latch"):
        for state in cell.find(kind):
            variable, complement = state.args
            names.update((variable, complement))
            attributes = state.attributes
            lines.append(f"  reg {variable};")
            lines.append(f"  wire {complement} = ~{variable};")
            clear = attributes.get("clear")
            preset = attributes.get("preset")
            if clear:
                lines.append(f"  wire {variable}_clear = {verilog_expression(clear, names)};")
            if preset:
                lines.append(f"  wire {variable}_preset = {verilog_expression(preset, names)};")
            if kind == "ff":
                lines.append(f"  wire {variable}_clock = {verilog_expression(attributes['clocked_on'], names)};")
                events = [f"posedge {variable}_clock"]
                events += [f"posedge {variable}_clear"] if clear else []
                events += [f"posedge {variable}_preset"] if preset else []
                lines.append(f"  always @({' or '.join(events)})")
                load = f"{variable} <= {verilog_expression(attributes['next_state'], names)};"
            else:
                lines.append(f"  wire {variable}_enable = {verilog_expression(attributes['enable'], names)};")
                lines.append("  always @*")
                load = f"if ({variable}_enable) {variable} = {verilog_expression(attributes['data_in'], names)};"
            assign = "<=" if kind == "ff" else "="
            branches = []
            if clear and preset:
                both = attributes.get("clear_preset_var1", "X")
                if both not in PRESET_CLEAR:
                    raise ModelError(f"{name}: clear and preset together give {both}")
                branches.append(f"if ({variable}_clear && {variable}_preset) {variable} {assign} {PRESET_CLEAR[both]};")
            if clear:
                branches.append(f"if ({variable}_clear) {variable} {assign} 1'b0;")
            if preset:
                branches.append(f"if ({variable}_preset) {variable} {assign} 1'b1;")
            branches.append(load)
            lines.append("    " + "\n    else ".join(branches))

    # Integrated clock gate: the enable latch is open while the clock is low
    gating = cell.attributes.get("clock_gating_integrated_cell")
    if gating:
        if gating not in ("latch_posedge", "latch_posedge_precontrol"):
            raise ModelError(f"{name}: clock gate kind {gating} is not modelled")
        clock = [pin for pin, group in pins.items() if group.attributes.get("clock_gate_clock_pin") == "true"]
        enable = [pin for pin, group in pins.items() if group.attributes.get("clock_gate_enable_pin") == "true"]
        test = [pin for pin, group in pins.items() if group.attributes.get("clock_gate_test_pin") == "true"]
        internal = [pin for pin, group in pins.items() if group.attributes.get("direction") == "internal"]
        if len(clock) != 1 or len(enable) != 1 or len(internal) != 1:
            raise ModelError(f"{name}: clock gate pins not recognised")
        latch = internal[0]
        names.add(latch)
        lines.append(f"  reg {latch};")
        lines.append("  always @*")
        lines.append(f"    if (!{clock[0]}) {latch} = {' | '.join(enable + test)};")
    elif cell.find("statetable"):
        raise ModelError(f"{name}: a state table outside a clock gate is not modelled")

    # Outputs
    for pin in outputs:
        attributes = pins[pin].attributes
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_cells(path):
    used = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cell = match.group(1)
                unconnected = match.group(3).strip().startswith(")")
                used[cell] = used.get(cell, True) and unconnected
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, may be gzipped")
    parser.add_argument("--skip", action="append", default=[], help="module defined elsewhere (macros)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    used = netlist_cells(args.netlist)
    wanted = set(used) - set(args.skip)
    texts = {}
    for path in args.lib:
        for name, text in cell_texts(path, wanted - set(texts)).items():
            texts[name] = text

    models = []
    failures = []
    physical = []
    for name in sorted(wanted):
        if name in texts:
            try:
                models.append(cell_model(name, parse_group(texts[name])))
            except (ModelError, KeyError, IndexError) as error:
                failures.append(f"{name}: {error}")
        elif used[name]:
            # A cell with no pins in any instance (tap, filler) has no function
            physical.append(name)
            models.append(f"module {name} ();\nendmodule")
        else:
            failures.append(f"{name}: not in any Liberty file")
    for failure in failures:
        print(f"cell models: {failure}", file=sys.stderr)
    if failures:
        return 1

    with open(args.output, "w") as output:
        output.write(f"// Generated by scripts/liberty_cell_models.py from the Liberty functions of {len(models)} cells\n")
        output.write("\n\n".join(models) + "\n")
    print(f"cell models: {len(models) - len(physical)} from Liberty, {len(physical)} without pins, "
          f"{len(args.skip)} skipped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
