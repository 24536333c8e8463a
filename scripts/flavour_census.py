"""Cells of a final layout by unit and threshold flavour, as a reStructuredText table for a run record.
Units are given as in the layout picture: a cell that synthesis named flat takes the unit of most of the
cells that it connects to."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from layout_picture import PHYSICAL_MASTER, assign_units, read_def

FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))
MACRO = re.compile(r"^fake(ram|regfile)_")


def flavour_of(master):
    for label, suffix in FLAVOURS:
        if master.endswith(suffix):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    if not design["components"]:
        print(f"flavour_census: {args.def_file} holds no placed component")
        return 1
    units = assign_units(design["components"], design["nets"])

    counts = defaultdict(Counter)
    for name, master, *_ in design["components"]:
        if PHYSICAL_MASTER.match(master) or MACRO.match(master):
            continue
        flavour = flavour_of(master)
        if flavour is None:
            print(f"flavour_census: {name} is a {master}, of no flavour known here")
            return 1
        if name.startswith("spare_"):
            unit = "spare cells"
        else:
            unit = units.get(name) or "clock, repair and other cells"
        counts[unit][flavour] += 1

    total = Counter()
    rows = []
    for unit in sorted(counts, key=lambda unit: -counts[unit]["SLVT"]):
        total.update(counts[unit])
        rows.append((unit, counts[unit]))
    rows.append(("total", total))

    header = ("Unit", "Cells", "SLVT", "LVT", "RVT", "SLVT share")
    body = []
    for unit, count in rows:
        cells = sum(count.values())
        body.append((unit, f"{cells:,}", f"{count['SLVT']:,}", f"{count['LVT']:,}", f"{count['RVT']:,}",
                     f"{100.0 * count['SLVT'] / cells:.1f}%"))
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Cells by unit and flavour", "", rule, "  ".join(f"{text:{width}}" for text, width in zip(header, widths)),
             rule]
    lines += ["  ".join(f"{text:{width}}" for text, width in zip(row, widths)) for row in body]
    lines += [rule, "", f"Counted on {args.def_file}, taps, decaps, fillers and macros left out."]
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
