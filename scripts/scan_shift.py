#!/usr/bin/env python3
"""Scan shift of a gate netlist: traces every chain, then shifts a pattern through all chains at once
in a zero-delay simulation with cell models from Liberty, and compares what leaves each chain."""

import argparse
import fnmatch
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

INVERTING = re.compile(r"^(INV|CKINV)")
BUFFERING = re.compile(r"^(BUF|HB)")


def name_of(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def parse_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"scan: {path} has no module {top}")
    body = match.group(1)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\b\s*(\[\d+:\d+\])?\s*([^;]*);", body):
        for port in names.split(","):
            port = name_of(port)
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{port}[{bit}]"] = direction
            else:
                ports[port] = direction
    aliases = [(name_of(left), name_of(right))
               for left, right in re.findall(r"\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body)]
    instances = []
    pattern = re.compile(r"(?:^|;)\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S)
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "assign", "inout", "reg"):
            continue
        found = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            continue
        cell, instance, connections = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[\d+\])?)\s*\)", connections):
            if net:
                pins[pin] = name_of(net)
        instances.append((cell, name_of(instance), pins))
    return ports, aliases, instances


class Netlist:
    def __init__(self, ports, aliases, instances, directions):
        self.ports = ports
        self.parent = {}
        for left, right in aliases:
            self.union(left, right)
        self.instances = {name: (cell, pins) for cell, name, pins in instances}
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                if directions.get(cell, {}).get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def clock_port(self, name):
        net = self.find(self.instances[name][1]["CLK"])
        for _ in range(64):
            for port, direction in self.ports.items():
                if direction == "input" and self.find(port) == net:
                    return port
            if net not in self.driver:
                return None
            inst, _ = self.driver[net]
            cell, pins = self.instances[inst]
            source = "CLK" if cell.startswith("ICG") else "A"
            if source not in pins:
                return None
            net = self.find(pins[source])
        return None

    def next_in_chain(self, net, out_port):
        """The flop whose SI the net reaches through buffers and inverters, the parity on the way, and
        whether the scan output hangs on it."""
        found = []
        reaches_out = False
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.find(out_port) == net:
                reaches_out = True
            for inst, pin in self.loads[net]:
                cell, pins = self.instances[inst]
                if pin == "SI":
                    found.append((inst, parity))
                elif pin == "A" and (BUFFERING.match(cell) or INVERTING.match(cell)) and "Y" in pins:
                    queue.append((self.find(pins["Y"]), parity ^ bool(INVERTING.match(cell))))
        return found, reaches_out


def trace(netlist, chains, clock_chain, spares="", spare_count=None):
    faults = []
    results = []
    notes = []
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SI" in pins}
    chained = set()
    for chain in range(chains):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if port_in not in netlist.ports or port_out not in netlist.ports:
            faults.append(f"chain {chain} has no ports")
            continue
        net, parity, length, clocks, ended = port_in, 0, 0, set(), False
        while length <= len(scan_flops):
            found, reaches_out = netlist.next_in_chain(net, port_out)
            if len(found) > 1:
                faults.append(f"chain {chain} forks after {length} flops")
                break
            if not found:
                ended = reaches_out
                break
            flop, inverted = found[0]
            if flop in chained:
                faults.append(f"chain {chain} reaches {flop} a second time")
                break
            chained.add(flop)
            parity ^= inverted
            cell, pins = netlist.instances[flop]
            output = "QN" if "QN" in pins else "Q"
            parity ^= output == "QN"
            clocks.add(netlist.clock_port(flop))
            net = pins[output]
            length += 1
        # The output port may also sit behind buffers after the last flop.
        if not ended:
            faults.append(f"chain {chain} does not end on {port_out} after {length} flops")
        wanted = "hclk" if chain == clock_chain else "clk"
        if clocks != {wanted}:
            faults.append(f"chain {chain} runs on {sorted(str(clock) for clock in clocks)}, not {wanted}")
        results.append((chain, length, parity))
    left = scan_flops - chained
    if spares:
        named = {name for name in scan_flops if fnmatch.fnmatchcase(name, spares)}
        for name in sorted(named & chained):
            faults.append(f"spare flop {name} is on a chain")
        off = sorted(named - chained)
        notes.append(f"chains leave out {len(off)} spare flops ({spares})" + (f": {' '.join(off)}" if off else ""))
        if spare_count is not None and len(off) != spare_count:
            faults.append(f"{len(off)} spare flops are off the chains, not {spare_count}")
        left -= named
    if left:
        faults.append(f"{len(left)} scan flops are in no chain, such as {sorted(left)[:3]}")
    return results, faults, notes


def testbench(ports, results, cycles, seed):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    buses = defaultdict(int)
    scalars = []
    for port in ports:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        if match:
            buses[match.group(1)] = max(buses[match.group(1)], int(match.group(2)) + 1)
        else:
            scalars.append(port)
    connections = []
    for name in scalars:
        kind = "reg" if ports[name] == "input" else "wire"
        lines.append(f"  {kind} {name};")
        connections.append(f".{name}({name})")
    for name, width in buses.items():
        kind = "reg" if ports[f"{name}[0]"] == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
        connections.append(f".{name}({name})")
    lines.append(f"  limmat_rop dut ({', '.join(connections)});")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:{len(results) - 1}];")
    lines.append("  integer cycle, errors, checked;")
    lines.append("  initial begin")
    random.seed(seed)
    for chain, length, parity in results:
        bits = "".join(random.choice("01") for _ in range(cycles))
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits};")
    for name in scalars:
        if ports[name] == "input":
            value = "1" if name in ("scan_en", "rst_n", "ahb_hresetn") else "0"
            lines.append(f"    {name} = 1'b{value};")
    for name, width in buses.items():
        if ports[f"{name}[0]"] == "input":
            lines.append(f"    {name} = '0;")
    lines.append("    errors = 0; checked = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain, length, parity in results:
        lines.append(f"      scan_in[{chain}] = pattern[{chain}][cycle];")
    lines.append("      #5 clk = 1'b1; hclk = 1'b1;")
    lines.append("      #5 clk = 1'b0; hclk = 1'b0;")
    lines.append("      #1;")
    for chain, length, parity in results:
        lines.append(f"      if (cycle + 1 >= {length}) begin")
        lines.append(f"        checked = checked + 1;")
        lines.append(f"        if (scan_out[{chain}] !== (pattern[{chain}][cycle + 1 - {length}] ^ 1'b{parity})) begin")
        lines.append(f"          if (errors < 20) $display(\"MISMATCH chain {chain} cycle %0d\", cycle);")
        lines.append("          errors = errors + 1;")
        lines.append("        end")
        lines.append("      end")
    lines.append("    end")
    lines.append("    $display(\"checked %0d bits, %0d mismatches\", checked, errors);")
    lines.append("    if (errors == 0 && checked > 0) $display(\"SCAN PASS\"); else $display(\"SCAN FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("  initial begin clk = 1'b0; hclk = 1'b0; end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="limmat_rop")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clock-chain", type=int, default=15)
    parser.add_argument("--drop", default="fakeram_* fakeregfile_* TAPCELL_* FILLER* DECAP*",
                        help="cells left out of the simulation: macros and cells without logic")
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra", type=int, default=64, help="bits checked beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", default=os.environ.get("CHECK_SPARES", ""),
                        help="pattern of the spare flops that stay off the chains")
    parser.add_argument("--spare-count", type=int,
                        default=int(os.environ["CHECK_SPARE_COUNT"]) if os.environ.get("CHECK_SPARE_COUNT") else None)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))

    ports, aliases, instances = parse_netlist(args.netlist, args.top)
    dropped = {cell for cell, name, pins in instances
               if any(fnmatch.fnmatchcase(cell, pattern) for pattern in args.drop.split())}
    cells = sorted({cell for cell, name, pins in instances} - dropped)
    with open(os.path.join(args.work, "cells.txt"), "w") as file:
        file.write("\n".join(cells) + "\n")
    models = os.path.join(args.work, "cells.v")
    subprocess.run([sys.executable, os.path.join(here, "liberty_models.py"), "--cells",
                    os.path.join(args.work, "cells.txt"), "--output", models] + args.liberty, check=True)
    directions = defaultdict(dict)
    module = None
    for line in open(models):
        found = re.match(r"module (\S+)", line)
        if found:
            module = found.group(1)
        found = re.match(r"\s*(input|output) (\S+);", line)
        if found:
            directions[module][found.group(2)] = found.group(1)

    netlist = Netlist(ports, aliases, instances, directions)
    results, faults, notes = trace(netlist, args.chains, args.clock_chain, args.spares, args.spare_count)
    for chain, length, parity in results:
        print(f"chain {chain:2d}: {length} flops, {'inverting' if parity else 'not inverting'}")
    for note in notes:
        print(note)
    if faults:
        for fault in faults:
            print(f"FAULT {fault}")
        print("SCAN FAIL")
        return 1

    # Macros and cells without logic drop out of the simulated netlist: no chain passes through them.
    text = open(args.netlist).read()
    for cell in dropped:
        text = re.sub(r"^\s*" + cell + r"\s+(\\\S+\s|\S+)\s*\(.*?\)\s*;", "", text, flags=re.S | re.M)
    shifted = os.path.join(args.work, "netlist.v")
    open(shifted, "w").write(text)
    cycles = max(length for chain, length, parity in results) + args.extra
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    open(bench, "w").write(testbench(ports, results, cycles, args.seed))
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "--top-module", "scan_shift_tb", "-Mdir", os.path.join(args.work, "obj"),
                            models, shifted, bench], capture_output=True, text=True)
    if build.returncode:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        print("SCAN FAIL (the simulation did not build)")
        return 1
    run = subprocess.run([os.path.join(args.work, "obj", "Vscan_shift_tb")], capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if not line.startswith("-")]
    print("\n".join(lines))
    return 0 if run.returncode == 0 and "SCAN PASS" in lines and "SCAN FAIL" not in lines else 1


if __name__ == "__main__":
    sys.exit(main())
