#!/usr/bin/env python3
"""Cell count, threshold-voltage mix and register rules of a gate netlist of limmat_rop."""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 28.0
MACROS = ("fakeram_256x128", "fakeregfile_128x64")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FORBIDDEN = {
    "DFFHQx4": "a flop without a scan twin",
    "DFFLQ": "a falling-edge flop",
    "DHL": "a latch",
    "DLL": "a latch",
}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_instances(path, top):
    cells = []
    in_top = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def stall_copies(package):
    text = open(package).read()
    match = re.search(r"STALL_COPIES\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit(f"{package}: STALL_COPIES not found")
    return int(match.group(1))


def flavour(cell):
    for suffix, name in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if cell.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--limits")
    parser.add_argument("--stall-instance", default="u_stall")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_instances(args.netlist, args.top)
    if not cells:
        raise SystemExit(f"{args.netlist}: no cells in module {args.top}")

    physical = [(m, n) for m, n in cells if m.startswith(PHYSICAL)]
    cells = [(m, n) for m, n in cells if not m.startswith(PHYSICAL)]
    masters = Counter(master for master, _ in cells)
    standard = [(m, n) for m, n in cells if m not in MACROS]
    flavours = Counter(flavour(m) for m, _ in standard)
    unknown = [m for m, _ in standard if flavour(m) is None]
    buffers = sum(1 for m, _ in standard if re.match(r"(BUF|INV|HB|TIE)", m))
    flops = [(m, n) for m, n in standard if re.match(r"(DFF|SDF)", m)]
    gates = [(m, n) for m, n in standard if m.startswith("ICG")]
    slvt_pct = 100.0 * flavours["SLVT"] / len(standard)

    failures = []
    if unknown:
        failures.append(f"{len(unknown)} cells of no known flavour, such as {unknown[0]}")
    for prefix, reason in FORBIDDEN.items():
        found = sum(count for master, count in masters.items() if master.startswith(prefix))
        if found:
            failures.append(f"{found} cells {prefix}*: {reason}")
    if slvt_pct > SLVT_LIMIT_PCT:
        failures.append(f"SLVT share {slvt_pct:.1f}% over {SLVT_LIMIT_PCT:.0f}%")

    copies = stall_copies(args.package)
    stall_bits = sorted({re.sub(r"\$.*", "", n) for m, n in flops if n.startswith(args.stall_instance + ".")})
    if len(stall_bits) < copies:
        failures.append(f"{len(stall_bits)} registers in {args.stall_instance}, STALL_COPIES is {copies}")

    planned = None
    if args.limits:
        match = re.search(r"^cells\s*=\s*(\d+)", open(args.limits).read(), re.M)
        planned = int(match.group(1)) if match else None

    lines = [
        f"netlist {args.netlist}",
        f"cells {len(cells)}",
        f"tap_and_fill_cells {len(physical)}",
        f"macros {len(cells) - len(standard)}",
        f"standard_cells {len(standard)}",
        f"buffers_inverters_ties {buffers}",
        f"logic_cells {len(standard) - buffers}",
        f"flops {len(flops)}",
        f"clock_gates {len(gates)}",
        f"stall_q_copies {len(stall_bits)} ({' '.join(stall_bits)})",
    ]
    for name in ("LVT", "RVT", "SLVT"):
        lines.append(f"{name.lower()}_cells {flavours[name]} ({100.0 * flavours[name] / len(standard):.1f}%)")
    lines.append(f"slvt_share_pct {slvt_pct:.1f} (limit {SLVT_LIMIT_PCT:.0f})")
    if planned:
        lines.append(f"planned_cells_ceiling {planned}")
    lines.append("flop types " + " ".join(f"{m}:{c}" for m, c in sorted(Counter(m for m, _ in flops).items())))
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("PASS" if not failures else "FAIL")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
