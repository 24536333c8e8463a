#!/usr/bin/env python3
"""A block abstract cut to the outline of its DEF, with the outline as its OVERLAP footprint."""

import argparse
import re
import sys

sys.dont_write_bytecode = True
from views_geometry import clip_to_region, def_outline, region_rects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="abstract written over the bounding box")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose DIEAREA is the outline")
    parser.add_argument("--output", "-o", required=True)
    args = parser.parse_args()

    outline = def_outline(args.def_file)
    region = region_rects(outline)
    text = open(args.abstract).read()

    # Obstructions stop at the supply pins' layer: the top reaches those pins from above.
    obs = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n(?=\s*END \S+\s*\n)", text, re.S | re.M)
    if not obs:
        sys.exit(f"views_lef: no obstruction section in {args.abstract}")
    supply_layers = set()
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            supply_layers.update(re.findall(r"LAYER (\S+) ;", pin.group(2)))
    if len(supply_layers) != 1:
        sys.exit(f"views_lef: the supply pins lie on {sorted(supply_layers) or 'no layer'}, not on one layer")
    supply_layer = supply_layers.pop()

    layers = []
    for layer, body in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^;]*;\n)*)", obs.group(2)):
        rects = [tuple(float(v) for v in rect.split()) for rect in re.findall(r"RECT\s+([^;]*);", body)]
        layers.append((layer, rects))
    names = [layer for layer, _ in layers]
    if supply_layer not in names:
        sys.exit(f"views_lef: {supply_layer} carries the supply pins but no obstruction")
    layers = layers[:names.index(supply_layer) + 1]

    indent = obs.group(1)
    lines = [f"{indent}OBS", f"{indent}  LAYER OVERLAP ;",
             f"{indent}    POLYGON " + " ".join(f"{x:g} {y:g}" for x, y in outline) + " ;"]
    for layer, rects in layers:
        clipped = clip_to_region(rects, region)
        if not clipped:
            continue
        lines.append(f"{indent}  LAYER {layer} ;")
        lines += [f"{indent}    RECT {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in clipped]
    lines.append(f"{indent}END")

    with open(args.output, "w") as output:
        output.write(text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():])


if __name__ == "__main__":
    main()
