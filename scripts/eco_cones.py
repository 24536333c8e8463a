#!/usr/bin/env python3
"""Functional ECO: the endpoints whose logic changed between two synthesized netlists, as a Tcl edit list."""

import argparse
import hashlib
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_models import attribute, cell_bodies, groups, read_text  # noqa: E402

WIDTH = 2048
ONES = (1 << WIDTH) - 1
EXHAUSTIVE_LEAVES = 16


class EcoError(Exception):
    pass


# Library cells: combinational functions, flops, clock gates, and blocks whose outputs have no function

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = set()
        self.outputs = {}
        self.clock = None
        self.inverting = set()


def python_function(text, pins):
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)\s*'", r"!\1", text)
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "ones", text)
    names = sorted(pins)
    return eval(f"lambda ones, {', '.join(names)}: {text}"), names


def flop_inverting_outputs(name, flop, cell):
    """Outputs of a flop that give the complement of what D loaded, with any scan enable low."""
    states, text = flop
    state, inverse = [part.strip() for part in states.split(",")]
    function, names = python_function(attribute(text, "next_state"), cell.inputs)
    if "D" not in names:
        raise EcoError(f"{name}: next state {attribute(text, 'next_state')} does not read D")
    one = function(1, *[int(pin == "D") for pin in names]) & 1
    zero = function(1, *[0 for pin in names]) & 1
    if one == zero:
        raise EcoError(f"{name}: next state {attribute(text, 'next_state')} does not follow D")
    state_inverts = one == 0
    inverting = set()
    for pin, output in cell.outputs.items():
        if output == state:
            inverted = state_inverts
        elif output == inverse:
            inverted = not state_inverts
        else:
            raise EcoError(f"{name}: output {pin} is {output}")
        if inverted:
            inverting.add(pin)
    return inverting


def read_library(paths, wanted):
    cells = {}
    for path in paths:
        for name, body in cell_bodies(read_text(path), wanted - set(cells)):
            cell = Cell(name)
            flops = groups(body, "ff")
            if flops:
                cell.kind = "flop"
                cell.clock = attribute(flops[0][1], "clocked_on")
            elif attribute(body, "clock_gating_integrated_cell"):
                cell.kind = "icg"
            for group in ("pin", "bus"):
                for pin, text in groups(body, group):
                    direction = attribute(text, "direction")
                    if direction == "input":
                        cell.inputs.add(pin)
                        if attribute(text, "clock_gate_clock_pin") == "true" or (
                                cell.kind != "flop" and attribute(text, "clock") == "true"):
                            cell.clock = pin
                    elif direction == "output":
                        cell.outputs[pin] = attribute(text, "function")
            if flops:
                cell.inverting = flop_inverting_outputs(name, flops[0], cell)
            if cell.kind == "comb" and any(function is None for function in cell.outputs.values()):
                cell.kind = "block"
            if cell.kind == "comb":
                cell.outputs = {pin: python_function(function, cell.inputs) for pin, function in cell.outputs.items()}
            cells[name] = cell
    missing = sorted(wanted - set(cells))
    if missing:
        raise EcoError(f"no Liberty cell for {' '.join(missing[:10])}")
    return cells


# Gate netlists

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    return name.split("$", 1)[0]


def base_pin(pin):
    return pin.split("[", 1)[0]


class Netlist:
    def __init__(self, path, top):
        self.path = path
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?;(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise EcoError(f"{path} has no module {top}")
        self.ports = {}
        self.parent = {}
        self.instances = {}
        for statement in match.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output", "inout"):
                found = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                for port in found.group(4).split(","):
                    port = unescape(port)
                    if found.group(1):
                        high, low = int(found.group(2)), int(found.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{port}[{bit}]"] = word
                    else:
                        self.ports[port] = word
            elif word in ("wire", "reg", "supply0", "supply1"):
                continue
            elif word == "assign":
                found = re.match(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(.*)$", statement, re.S)
                self.union(unescape(found.group(1)), self.net_name(found.group(2)))
            else:
                self.add_instance(statement)
        self.loads = defaultdict(list)
        self.driver = {}
        self.cones = {}

    def net_name(self, text):
        text = text.strip()
        if re.fullmatch(r"1'[bh]0", text):
            return "const:0"
        if re.fullmatch(r"1'[bh]1", text):
            return "const:1"
        return unescape(text)

    def add_instance(self, statement):
        found = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise EcoError(f"{self.path}: cannot read '{statement[:80]}'")
        cell, name, body = found.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\\\S+\s|\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            pin = unescape(pin)
            if value.startswith("{"):
                for index, bit in enumerate(reversed(value[1:-1].split(","))):
                    if bit.strip():
                        pins[f"{pin}[{index}]"] = self.net_name(bit)
            elif value:
                pins[pin] = self.net_name(value)
        self.instances[unescape(name)] = (cell, pins)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def bind(self, cells):
        self.cells = cells
        for name, (cell_name, pins) in self.instances.items():
            cell = cells[cell_name]
            for pin, net in pins.items():
                net = self.find(net)
                if base_pin(pin) in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def pin_net(self, name, pin):
        pins = self.instances[name][1]
        return self.find(pins[pin]) if pin in pins else "const:0"

    def registers(self):
        return {register_key(name): name for name in self.instances if self.cell(name).kind == "flop"}

    # A net that no combinational cell drives is a leaf: a port, a register, a block or clock gate output.
    def leaf_of(self, net):
        if net.startswith("const:"):
            return net
        if net in self.driver:
            name, pin = self.driver[net]
            cell = self.cell(name)
            if cell.kind == "comb":
                return None
            if cell.kind == "flop":
                return f"reg:{register_key(name)}"
            return f"out:{name}/{pin}"
        if self.ports.get(net) == "input":
            return f"port:{net}"
        return f"undriven:{net}"

    def leaf_value(self, net, leaf, ones):
        key = self.leaf_of(net)
        if key == "const:1":
            return ones
        if key == "const:0" or key.startswith("undriven:"):
            return 0
        if key.startswith("reg:"):
            name, pin = self.driver[net]
            state = leaf(key)
            return ones ^ state if pin in self.cell(name).inverting else state
        return leaf(key)

    # Value of nets for one assignment of the leaves, all patterns at once in the bits of a word
    def evaluate(self, net, values, leaf, ones):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if self.leaf_of(net) is not None:
                values[net] = self.leaf_value(net, leaf, ones)
                stack.pop()
                continue
            name, pin = self.driver[net]
            pins = self.instances[name][1]
            function, inputs = self.cell(name).outputs[pin]
            nets = [self.find(pins[input_pin]) if input_pin in pins else "const:0" for input_pin in inputs]
            pending = [input_net for input_net in nets if input_net not in values]
            if pending:
                stack.extend(pending)
                continue
            values[net] = function(ones, *[values[input_net] for input_net in nets]) & ones
            stack.pop()
        return values[net]

    def cone(self, net):
        """Leaves and combinational cells behind a net."""
        net = self.find(net)
        if net in self.cones:
            return self.cones[net]
        leaves, cells, seen, stack = set(), set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf_of(current)
            if key is not None:
                if not key.startswith("const:"):
                    leaves.add(key)
                continue
            name, pin = self.driver[current]
            cells.add(name)
            pins = self.instances[name][1]
            stack.extend(self.find(pins[input_pin]) for input_pin in self.cell(name).inputs if input_pin in pins)
        self.cones[net] = (frozenset(leaves), cells)
        return self.cones[net]

    # Endpoints: register data and clock pins, clock gate inputs, block inputs and output ports
    def endpoints(self, skip_ports):
        found = {}
        for name, (cell_name, pins) in self.instances.items():
            cell = self.cells[cell_name]
            if cell.kind == "flop":
                key = register_key(name)
                found[f"reg:{key}/D"] = (name, "D")
                found[f"reg:{key}/CLK"] = (name, cell.clock)
            elif cell.kind == "icg":
                for pin in sorted(cell.inputs - {cell.clock}):
                    found[f"icg:{name}/{pin}"] = (name, pin)
            elif cell.kind == "block":
                for pin in pins:
                    if base_pin(pin) in cell.inputs:
                        found[f"block:{name}/{pin}"] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "output" and not any(re.fullmatch(pattern, port) for pattern in skip_ports):
                found[f"port:{port}"] = (None, port)
        return found

    def endpoint_net(self, endpoint):
        name, pin = endpoint
        return self.find(pin) if name is None else self.pin_net(name, pin)

    def clock_source(self, net):
        """The clock port or clock gate output behind a clock pin."""
        leaves, _ = self.cone(net)
        if len(leaves) != 1:
            raise EcoError(f"{self.path}: clock net {net} has the sources {sorted(leaves)}")
        return next(iter(leaves))


def random_leaf(seed):
    cache = {}

    def leaf(key):
        if key not in cache:
            digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
            cache[key] = random.Random(digest).getrandbits(WIDTH)
        return cache[key]
    return leaf


def exhaustive_leaf(support):
    """Every assignment of up to EXHAUSTIVE_LEAVES leaves, one pattern a bit."""
    size = 1 << len(support)
    patterns = {}
    for index, key in enumerate(sorted(support)):
        block = 1 << index
        word = 0
        for start in range(block, size, 2 * block):
            word |= ((1 << block) - 1) << start
        patterns[key] = word
    return (lambda key: patterns.get(key, 0)), (1 << size) - 1


def proven_equal(first, first_net, second, second_net):
    """True where both nets have the same small support and agree on every assignment of it."""
    first_leaves, _ = first.cone(first_net)
    second_leaves, _ = second.cone(second_net)
    if first_leaves != second_leaves or len(first_leaves) > EXHAUSTIVE_LEAVES:
        return False
    leaf, ones = exhaustive_leaf(first_leaves)
    return first.evaluate(first_net, {}, leaf, ones) == second.evaluate(second_net, {}, leaf, ones)


# Placement of the start layout, for choosing among equal nets

def read_locations(path):
    locations = {}
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    locations[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    if not locations:
        raise EcoError(f"{path} places no component")
    return locations


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\;{}\"]", text) else text


class Edits:
    """Tcl edit list that brings the new netlist's cones into the layout."""

    def __init__(self, new, new_values, layout, layout_values, locations, prefix):
        self.new = new
        self.new_values = new_values
        self.layout = layout
        self.locations = locations
        self.prefix = prefix
        self.layout_registers = layout.registers()
        self.new_registers = {}
        self.references = {}
        self.cells = []
        self.net_count = 0
        self.copied = defaultdict(int)
        self.reused = 0

        # Nets of the layout by value, leaving out constants, the clock network and the bare port nets,
        # which keep their buffers
        clocks = set()
        for name, (cell_name, pins) in layout.instances.items():
            clock = layout.cell(name).clock
            if clock and clock in pins:
                clocks.add(layout_values[layout.pin_net(name, clock)])
        self.by_value = defaultdict(list)
        for net, value in layout_values.items():
            if net.startswith("const:") or value in clocks or value in (0, ONES) or net in layout.ports:
                continue
            self.by_value[value].append(net)

    def location(self, net):
        if net in self.layout.driver:
            return self.locations.get(self.layout.driver[net][0])
        return None

    def new_net(self):
        self.net_count += 1
        return f"{{net {self.prefix}_net_{self.net_count}}}"

    def leaf_reference(self, key, net):
        if key.startswith("reg:"):
            name = key[4:]
            if name in self.new_registers:
                return self.new_registers[name]
            if name not in self.layout_registers:
                raise EcoError(f"register {name} is in neither netlist")
            return f"{{pin {tcl_word(self.layout_registers[name])} QN}}"
        if key.startswith("out:"):
            name, pin = key[4:].rsplit("/", 1)
            if name not in self.layout.instances:
                raise EcoError(f"{name} is not in the layout")
            return f"{{pin {tcl_word(name)} {tcl_word(pin)}}}"
        raise EcoError(f"no layout net for the leaf {key} ({net})")

    def reference(self, net, anchor):
        """Layout net that carries a net of the new netlist: the nearest one proven equal, the leaf itself,
        or the output of a copy of the cell that drives it."""
        net = self.new.find(net)
        if net in self.references:
            return self.references[net]
        candidates = sorted(self.by_value.get(self.new_values[net], []),
                            key=lambda candidate: distance(self.location(candidate), anchor))
        for candidate in candidates[:20]:
            if proven_equal(self.new, net, self.layout, candidate):
                name, pin = self.layout.driver[candidate]
                self.reused += 1
                self.references[net] = f"{{pin {tcl_word(name)} {tcl_word(pin)}}}"
                return self.references[net]
        key = self.new.leaf_of(net)
        if key is not None:
            if key.startswith(("const:", "undriven:", "port:")):
                raise EcoError(f"no layout net for {key} ({net})")
            self.references[net] = self.leaf_reference(key, net)
            return self.references[net]

        name, pin = self.new.driver[net]
        cell_name, pins = self.new.instances[name]
        output = self.new_net()
        self.references[net] = output
        connections = {}
        for input_pin in sorted(self.new.cell(name).inputs):
            if input_pin in pins:
                connections[input_pin] = self.reference(pins[input_pin], anchor)
        connections[pin] = output
        self.cells.append((cell_name, connections))
        self.copied[cell_name] += 1
        return output


def distance(location, anchor):
    if location is None or anchor is None:
        return float("inf")
    return abs(location[0] - anchor[0]) + abs(location[1] - anchor[1])


def mean(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def fanout_endpoints(netlist, net):
    """Instances and pins that a net reaches through combinational cells."""
    found, seen, stack = [], set(), [netlist.find(net)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads[net]:
            cell = netlist.cell(name)
            if cell.kind == "comb":
                pins = netlist.instances[name][1]
                stack.extend(netlist.find(pins[output]) for output in cell.outputs if output in pins)
            else:
                found.append((name, pin))
    return found


def signatures(netlist, leaf, skip_ports):
    values = {}
    for net in list(netlist.driver) + list(netlist.ports):
        netlist.evaluate(netlist.find(net), values, leaf, ONES)
    ends = netlist.endpoints(skip_ports)
    return values, ends, {key: values[netlist.endpoint_net(end)] for key, end in ends.items()}


def endpoint_parts(key):
    """Instance (None for a port) and pin of an endpoint key."""
    kind, rest = key.split(":", 1)
    if kind == "port":
        return None, rest
    return tuple(rest.rsplit("/", 1))


def write_edits(args, old_signature, new, new_values, new_ends, new_signature, layout, layout_values):
    changed = sorted(key for key in new_signature if old_signature.get(key) != new_signature[key])
    removed = sorted(key for key in old_signature if key not in new_signature)
    unsupported = [key for key in removed if not key.startswith("reg:")]
    if unsupported:
        raise EcoError(f"endpoints that the flow cannot take away: {unsupported[:5]}")
    layout_registers = layout.registers()
    new_names = new.registers()
    new_registers = sorted({endpoint_parts(key)[0] for key in changed if key.startswith("reg:")}
                           - set(layout_registers))
    removed_registers = sorted({endpoint_parts(key)[0] for key in removed})
    for key in changed:
        if key.startswith("icg:") and endpoint_parts(key)[0] not in layout.instances:
            raise EcoError(f"clock gate {endpoint_parts(key)[0]} is new, and the flow builds no clock tree branch")

    locations = read_locations(args.def_file)
    edits = Edits(new, new_values, layout, layout_values, locations, args.prefix)

    # New registers first, so that the cones can read them, each anchored among the layout's cells that
    # it reads and feeds
    anchors = {}
    for name in new_registers:
        instance = new_names[name]
        neighbours = []
        leaves, _ = new.cone(new.pin_net(instance, "D"))
        for key in leaves:
            if key.startswith("reg:") and key[4:] in layout_registers:
                neighbours.append(locations.get(layout_registers[key[4:]]))
        for load, pin in fanout_endpoints(new, new.pin_net(instance, "QN")):
            target = layout_registers.get(register_key(load), load if load in layout.instances else None)
            if target:
                neighbours.append(locations.get(target))
        anchors[name] = mean(neighbours)
        edits.new_registers[name] = edits.new_net()
    changed_anchor = mean([locations.get(layout_registers[endpoint_parts(key)[0]]) for key in changed
                           if key.startswith("reg:") and endpoint_parts(key)[0] in layout_registers])
    lines = []
    for name in new_registers:
        instance = new_names[name]
        anchors[name] = anchors[name] or changed_anchor
        clock = new.clock_source(new.pin_net(instance, new.cell(instance).clock))
        lines.append(f"eco_flop {tcl_word(instance)} {new.instances[instance][0]} {tcl_word(clock)} "
                     f"{edits.new_registers[name]}")

    # Changed endpoints, each driven by its cone
    connections = []
    for key in changed:
        target, pin = endpoint_parts(key)
        net = new.endpoint_net(new_ends[key])
        if key.startswith("reg:"):
            instance = new_names[target] if target in new_registers else layout_registers[target]
            anchor = anchors.get(target, locations.get(instance))
            if pin == new.cell(new_names[target]).clock:
                if target not in new_registers:
                    connections.append(f"eco_clock {tcl_word(instance)} {tcl_word(new.clock_source(net))}")
                continue
            connections.append(f"eco_connect {tcl_word(instance)} {pin} {edits.reference(net, anchor)}")
        elif target is None:
            connections.append(f"eco_connect_port {tcl_word(pin)} {edits.reference(net, changed_anchor)}")
        else:
            connections.append(f"eco_connect {tcl_word(target)} {tcl_word(pin)} "
                               f"{edits.reference(net, locations.get(target))}")

    for number, (cell_name, pins) in enumerate(edits.cells, 1):
        pin_list = " ".join(f"{pin} {reference}" for pin, reference in pins.items())
        lines.append(f"eco_cell {args.prefix}_cell_{number} {cell_name} {{{pin_list}}}")
    lines += connections
    for name in removed_registers:
        lines.append(f"eco_remove_register {tcl_word(layout_registers[name])}")
    with open(args.edits, "w") as file:
        file.write(f"# Edits from {args.old} to {args.new}\n")
        file.write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"endpoints_compared {len(new_signature)}\n")
        report.write(f"endpoints_changed {len(changed)}\n")
        report.write(f"registers_new {len(new_registers)}\n")
        report.write(f"registers_removed {len(removed_registers)}\n")
        report.write(f"cells_copied {sum(edits.copied.values())}\n")
        report.write(f"nets_reused {edits.reused}\n")
        report.write(f"random_patterns {WIDTH}\n")
        for key in changed:
            report.write(f"  {'changed' if key in old_signature else 'new'} {key}\n")
        for name in removed_registers:
            report.write(f"  removed reg:{name}\n")
        for cell_name, count in sorted(edits.copied.items()):
            report.write(f"  copied {count} {cell_name}\n")
    print(f"eco_cones: {len(changed)} endpoints changed, {len(new_registers)} new registers, "
          f"{len(removed_registers)} removed, {sum(edits.copied.values())} cells copied, {edits.reused} nets reused")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist that the layout holds")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--new", help="synthesized netlist of the changed RTL; without it the layout is only "
                                      "compared with the old netlist")
    parser.add_argument("--def", dest="def_file", help="DEF of the layout")
    parser.add_argument("--top", default="limmat_rop")
    parser.add_argument("--prefix", default="eco", help="start of the names of new cells and nets")
    parser.add_argument("--skip-port", action="append", default=[],
                        help="output ports, as regular expressions, that the layout drives otherwise (scan outputs)")
    parser.add_argument("--edits")
    parser.add_argument("--report")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    if args.new and not (args.def_file and args.edits and args.report):
        parser.error("--new needs --def, --edits and --report")

    try:
        netlists = {"old": Netlist(args.old, args.top), "layout": Netlist(args.layout, args.top)}
        if args.new:
            netlists["new"] = Netlist(args.new, args.top)
        used = {cell for netlist in netlists.values() for cell, pins in netlist.instances.values()}
        cells = read_library(args.liberty, used)
        for netlist in netlists.values():
            netlist.bind(cells)
            if set(netlist.ports) != set(netlists["old"].ports):
                raise EcoError(f"{netlist.path} has other ports than {args.old}")

        leaf = random_leaf(1)
        values, ends, signature = {}, {}, {}
        for label, netlist in netlists.items():
            values[label], ends[label], signature[label] = signatures(netlist, leaf, args.skip_port)

        # The layout must hold the old netlist's logic at every endpoint.
        faults = sorted(key for key in signature["old"] if signature["layout"].get(key) != signature["old"][key])
        extra = sorted(key for key in signature["layout"] if key not in signature["old"])
        if faults or extra:
            raise EcoError(f"the layout differs from {args.old} at {len(faults) + len(extra)} endpoints, "
                           f"such as {(faults + extra)[:5]}")
        if not args.new:
            print(f"eco_cones: {args.layout} agrees with {args.old} at all {len(signature['old'])} endpoints "
                  f"in {WIDTH} random patterns")
            return 0
        write_edits(args, signature["old"], netlists["new"], values["new"], ends["new"], signature["new"],
                    netlists["layout"], values["layout"])
    except EcoError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
