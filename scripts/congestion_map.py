#!/usr/bin/env python3
"""Congestion map of a global route from its guides: heat map of the L and a table by region and layer."""

import argparse
import re
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Usage bins of the heat map: lower bound and colour. A bin holds its upper bound, so that a gcell whose
# tracks are all taken, but not overfilled, shows below 100%.
BINS = [(0.0, 0xEAF2F8), (0.3, 0xAED6F1), (0.5, 0x5DADE2), (0.7, 0xF9E79F), (0.8, 0xF5B041),
        (0.9, 0xE74C3C), (1.0, 0x922B21), (1.1, 0x4A0E0A)]

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*" + POINT + r"\s*(N|S|FN|FS)\b")
WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+\S+\s+\d+\s+\+\s+SHAPE\s+\w+\s+" + POINT + r"\s*" + POINT)
BLOCKAGE = re.compile(r"^-\s+LAYER\s+(\S+).*RECT\s*" + POINT + r"\s*" + POINT)


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_lines(path):
    try:
        with open(path) as text:
            yield from enumerate(text, 1)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_tech(path):
    """Direction and pitch (um) of each routing layer."""
    layers, name = {}, None
    for _, line in read_lines(path):
        words = line.replace(";", " ").split() or [""]
        if len(words) == 2 and words[0] == "LAYER" and ";" not in line:
            name = words[1]
            layers[name] = {}
        elif name and words[0] == "DIRECTION":
            layers[name]["horizontal"] = words[1] == "HORIZONTAL"
        elif name and words[0] == "PITCH" and "pitch" not in layers[name]:
            layers[name]["pitch"] = [float(word) for word in words[1:3] if word[0].isdigit()]
    for name in LAYERS:
        if not {"horizontal", "pitch"} <= layers.get(name, {}).keys():
            fail(f"{path}: no direction or pitch for {name}")
        # PITCH x y gives the pitch across vertical and horizontal wires.
        layers[name]["pitch"] = layers[name]["pitch"][-1 if layers[name]["horizontal"] else 0]
    return layers


def read_macros(paths):
    """Size and obstructions (um) of each block macro."""
    macros, macro, layer, obstruction = {}, None, None, False
    for path in paths:
        for number, line in read_lines(path):
            words = line.replace(";", " ").split() or [""]
            if words[0] == "MACRO":
                macro = macros[words[1]] = {"class": None, "size": None, "obs": []}
            elif macro and words[0] in ("CLASS", "SIZE", "OBS", "END"):
                macro["class"] = words[1] if words[0] == "CLASS" else macro["class"]
                macro["size"] = (float(words[1]), float(words[3])) if words[0] == "SIZE" else macro["size"]
                obstruction = words[0] == "OBS"
            elif obstruction and words[0] == "LAYER":
                layer = words[1]
            elif obstruction and words[0] == "RECT":
                try:
                    macro["obs"].append((layer, *map(float, words[-4:])))
                except ValueError:
                    fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    return {name: macro for name, macro in macros.items() if macro["class"] == "BLOCK"}


def read_def(path, macros):
    """Units, die polygon, placed block macros, and straps and routing blockages by layer (dbu)."""
    design = {"units": None, "die": None, "macros": [], "rects": []}
    section = None
    for number, line in read_lines(path):
        words, text = line.split() or [""], line.strip()
        if words[0] in ("UNITS", "DIEAREA", "COMPONENTS", "SPECIALNETS", "BLOCKAGES", "END"):
            section = words[0]
            if section == "UNITS":
                design["units"] = int(words[3])
            elif section == "DIEAREA":
                design["die"] = [tuple(map(int, point)) for point in re.findall(POINT, text)]
        elif section == "COMPONENTS" and len(words) > 2 and words[2] in macros:
            match = COMPONENT.match(text) or fail(f"{path}:{number}: cannot parse (or rotated macro) '{text}'")
            design["macros"].append((match[1].replace("\\", ""), match[2], int(match[3]), int(match[4]), match[5]))
        elif section == "SPECIALNETS" and (wire := WIRE.search(text)) and wire[1] in LAYERS and int(wire[2]):
            match = STRIPE.search(text) or fail(f"{path}:{number}: cannot parse '{text}'")
            x1, y1, x2, y2 = map(int, match.groups())
            half = int(wire[2]) // 2
            design["rects"].append((wire[1], min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                                    max(y1, y2) + half))
        elif section == "BLOCKAGES" and (match := BLOCKAGE.match(text)) and match[1] in LAYERS:
            design["rects"].append((match[1], *map(int, match.groups()[1:])))
    if not design["units"] or not design["die"]:
        fail(f"{path}: no UNITS or DIEAREA")
    if len(design["die"]) == 2:
        (x1, y1), (x2, y2) = design["die"]
        design["die"] = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return design


def read_guides(path):
    """Boxes (dbu) and layers of every guide, the file's structure checked line by line."""
    boxes, names, net, inside = [], [], None, False
    for number, line in read_lines(path):
        words = line.split()
        if inside and len(words) == 5 and all(word.lstrip("-").isdigit() for word in words[:4]):
            boxes.append(words[:4])
            names.append(words[4])
        elif inside and words == [")"]:
            net, inside = None, False
        elif net and not inside and words == ["("]:
            inside = True
        elif net is None and len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif words:
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    if net is not None:
        fail(f"{path}: ends inside the guides of net {net}")
    if not boxes:
        fail(f"{path}: no guides")
    return np.array(boxes, dtype=np.int64), np.array(names)


def place_macros(design, macros):
    """Each macro's role (depth.bank1, rob.meta), box and obstructions in dbu."""
    placed, units = [], design["units"]
    for name, master, x, y, orient in design["macros"]:
        width, height = macros[master]["size"]
        levels = [re.sub(r"^[ug]_|\[\d+\]$", "", level) for level in name.split(".") if level != "macro"]
        role = f"{levels[0]}.{levels[-1]}" + "".join(re.findall(r"\[(\d+)\]", name))
        obstructions = []
        for layer, x1, y1, x2, y2 in macros[master]["obs"]:
            if orient in ("FN", "S"):
                x1, x2 = width - x2, width - x1
            if orient in ("FS", "S"):
                y1, y2 = height - y2, height - y1
            obstructions.append((layer, *(round(value * units) + offset for value, offset
                                          in zip((x1, y1, x2, y2), (x, y, x, y)))))
        placed.append((role, (x, y, x + round(width * units), y + round(height * units)), obstructions))
    return placed


def regions(die, placed, gcell):
    """Channels of the north macro row, the band south of it and the lower band east of the notch."""
    xs, ys = zip(*die)
    notch_x = max(x for x, y in die if y == max(ys))
    notch_y = max(y for x, y in die if x == max(xs))
    top = max(box[3] for _, box, _ in placed)
    row = sorted((box, role) for role, box, _ in placed if top - box[3] < gcell)
    bottom = min(box[1] for box, _ in row)
    areas = [(f"channel {left}|{right}", (box[2], bottom, next_box[0], max(ys)))
             for (box, left), (next_box, right) in zip(row, row[1:]) if next_box[0] > box[2]]
    return areas + [(f"channel {row[-1][1]}|notch", (row[-1][0][2], bottom, notch_x, max(ys))),
                    ("south band", (min(xs), min(ys), notch_x, bottom)),
                    ("east band", (notch_x, min(ys), max(xs), notch_y))]


def edge_capacity(rects, pitch, horizontal, shape, gcell):
    """Free tracks on each gcell edge across the layer, with tracks half a pitch off the die's edge.
    Along the layer there is one edge more than there are gcells."""
    rows, columns = shape if horizontal else shape[::-1]
    centres = (np.arange(rows * gcell // pitch) + 0.5) * pitch
    open_tracks = np.ones((len(centres), columns + 1), dtype=bool)
    for along1, across1, along2, across2 in (rects if horizontal else rects[:, [1, 0, 3, 2]]):
        first, last = along1 // gcell + 1, min(-(-along2 // gcell), columns + 1)
        open_tracks[np.searchsorted(centres, across1):np.searchsorted(centres, across2), first:last] = False
    free = np.zeros((rows, columns + 1))
    np.add.at(free, (centres // gcell).astype(int), open_tracks)
    return free if horizontal else free.T


def edge_demand(boxes, horizontal, shape, gcell):
    """Guide segments crossing each gcell edge, laid out as in edge_capacity."""
    x1, y1 = boxes[:, 0] // gcell + horizontal, boxes[:, 1] // gcell + (not horizontal)
    # The router folds a die's last part gcell into the gcell before it, and so does this count.
    x2, y2 = np.minimum(-(-boxes[:, 2] // gcell), shape[1]), np.minimum(-(-boxes[:, 3] // gcell), shape[0])
    keep = (x2 > x1) & (y2 > y1)
    total = np.zeros((shape[0] + 2, shape[1] + 2))
    for row, column, sign in ((y1, x1, 1), (y1, x2, -1), (y2, x1, -1), (y2, x2, 1)):
        np.add.at(total, (row[keep], column[keep]), sign)
    total = total.cumsum(0).cumsum(1)
    return total[:shape[0], :shape[1] + 1] if horizontal else total[:shape[0] + 1, :shape[1]]


def inside(polygon, x, y):
    """Points inside a rectilinear polygon, by the crossings of its vertical edges east of them."""
    result = np.zeros(np.broadcast(x, y).shape, dtype=bool)
    for (xa, ya), (xb, yb) in zip(polygon, polygon[1:] + polygon[:1]):
        if xa == xb:
            result ^= (x < xa) & (min(ya, yb) <= y) & (y < max(ya, yb))
    return result


def table(name, box, mask, usage, units, gcell, origin):
    """Per layer and for the worst layer: shares of the gcells above 90% and 100%, and the worst gcell.
    Of gcells equally full, the one with the fuller neighbours is taken."""
    um = [value / units for value in box or ()]
    lines = [f"{name}  " + (f"({um[0]:.2f}, {um[1]:.2f})-({um[2]:.2f}, {um[3]:.2f}) um, " if box else "")
             + f"{mask.sum():,} gcells"]
    if not mask.any():
        return lines, None
    for layer, use in zip(LAYERS + ["all"], usage):
        capped = np.minimum(use, 10)
        near = sum(np.roll(capped, (rows, columns), (0, 1)) for rows in (-1, 0, 1) for columns in (-1, 0, 1))
        row, column = np.unravel_index(np.argmax(np.where(mask, capped + 1e-3 * near, -1)), use.shape)
        x, y = (origin[0] + column * gcell) / units, (origin[1] + row * gcell) / units
        lines.append(f"  {layer:<11} {np.mean(use[mask] > 0.9):>7.1%} {np.mean(use[mask] > 1):>7.1%} {use[row, column]:>7.0%}"
                     f"  ({x:.2f}, {y:.2f})-({x + gcell / units:.2f}, {y + gcell / units:.2f})")
    return lines, (round(x * units), round(y * units), f"{use[row, column]:.0%} at ({x:.1f}, {y:.1f}) um")


def draw(path, die_points, units, placed, areas, maps, gcell, caption, worst):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    outline, frames, texts = (layout.layer(len(BINS) + number, 0) for number in range(3))
    die = db.Polygon([db.Point(x, y) for x, y in die_points])
    frame = die.bbox()
    size = frame.width() // 75

    def label(string, x, y, height, upright=False, left=False):
        text = db.Text(string, db.Trans(db.Trans.R90 if upright else db.Trans.R0, int(x), int(y)), int(height), -1)
        text.halign = db.HAlign.HAlignLeft if left else db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(texts).insert(text)

    # A heat map for the worst layer and one for each layer, as runs of gcells in one bin
    cells = []
    for name, bins in maps:
        cell = layout.create_cell(f"map_{name}")
        padded = np.pad(bins, ((0, 0), (1, 1)), constant_values=-2)
        rows, starts = np.nonzero(padded[:, 1:-1] != padded[:, :-2])
        ends = np.nonzero(padded[:, 1:-1] != padded[:, 2:])[1] + 1
        for row, start, end in zip(rows.tolist(), starts.tolist(), ends.tolist()):
            if bins[row, start] >= 0:
                cell.shapes(layout.layer(int(bins[row, start]), 0)).insert(db.Box(
                    frame.left + start * gcell, frame.bottom + row * gcell,
                    frame.left + end * gcell, frame.bottom + (row + 1) * gcell))
        cell.shapes(outline).insert(die)
        for _, box, _ in placed:
            cell.shapes(outline).insert(db.Box(*box))
        cells.append((name, cell))
    top.insert(db.CellInstArray(cells[0][1].cell_index(), db.Trans()))

    # Names of the macros and regions, and the legend in the notch
    for name, (x1, y1, x2, y2), _ in placed:
        label(name, (x1 + x2) / 2, (y1 + y2) / 2, min(size, (x2 - x1) / 2), y2 - y1 > x2 - x1)
    for name, (x1, y1, x2, y2) in areas:
        top.shapes(frames).insert(db.Box(x1, y1, x2, y2))
        upright = y2 - y1 > x2 - x1
        label(name.replace("channel ", ""), (x1 + x2) / 2, (y1 + y2) / 2 if upright else y1 + size,
              min(size, (x2 - x1) / 3), upright)
    notch = max(x for x, y in die_points if y == frame.top)
    label("demand over capacity", notch + 4 * size, frame.top - size, size, left=True)
    for number, (low, _) in enumerate(BINS):
        y = frame.top - (number + 2) * 3 * size // 2
        top.shapes(layout.layer(number, 0)).insert(db.Box(notch + 4 * size, y, notch + 5 * size, y + size))
        high = BINS[number + 1][0] if number + 1 < len(BINS) else None
        name = f"up to {high:.0%}" if not number else f"{low:.0%} to {high:.0%}" if high else f"above {low:.0%}"
        label(name, notch + 6 * size, y + size // 2, size, left=True)

    # The worst gcell, the caption below the die, then a small map of each layer
    x, y, text = worst
    top.shapes(frames).insert(db.Box(x - 5 * gcell, y - 5 * gcell, x + 6 * gcell, y + 6 * gcell))
    for number, line in enumerate(("green square: worst gcell,", text)):
        label(line, notch + 4 * size, frame.top - (len(BINS) + 2.5 + number) * 3 * size // 2, size, left=True)
    for number, line in enumerate(caption):
        label(line, frame.center().x, frame.bottom - (2 + 1.5 * number) * size,
              min(0.8 * size, frame.width() / (0.85 * len(line))))
    scale, gap = 0.31, 3 * size
    panel_top = frame.bottom - (3 + 1.5 * len(caption)) * size
    for number, (name, cell) in enumerate(cells[1:]):
        left = frame.left + (number % 3) * (frame.width() * scale + gap)
        bottom = panel_top - (number // 3 + 1) * (frame.height() * scale + gap)
        top.insert(db.CellInstArray(cell.cell_index(), db.ICplxTrans(scale, 0, False, int(left), int(bottom))))
        label(name, left + frame.width() * scale / 2, bottom + frame.height() * scale + size, size)

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.clear_layers()
    styles = [(colour, 0, 0) for _, colour in BINS] + [(0x000000, 1, 1), (0x1E8449, 1, 2), (0x000000, 1, 0)]
    for number, (colour, pattern, line_width) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color, node.frame_color, node.dither_pattern, node.width = colour, colour, pattern, line_width
        view.insert_layer(view.end_layers(), node)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                       ("text-color", "#000000")):
        view.set_config(key, value)
    view.max_hier()
    box = db.Box(frame.left - size, bottom - size, frame.right + size, frame.top + size).to_dtype(layout.dbu)
    view.save_image_with_options(path, 1600, int(1600 * box.height() / box.width()), 0, 0, 0, box, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the block macros")
    parser.add_argument("--png", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    boxes, names = read_guides(args.guides)
    layers = read_tech(args.tech_lef)
    design = read_def(args.def_file, macros := read_macros(args.lef))
    if set(names) - set(layers):
        fail(f"{args.guides}: layers {', '.join(sorted(set(names) - set(layers)))} are not in {args.tech_lef}")
    if not design["macros"]:
        fail(f"{args.def_file}: no placed block macro of {', '.join(args.lef)}")

    # Gcell grid of the guides, from the die's lower left corner
    units, die = design["units"], design["die"]
    gcell = int(min((boxes[:, 2] - boxes[:, 0]).min(), (boxes[:, 3] - boxes[:, 1]).min()))
    if gcell <= 0:
        fail(f"{args.guides}: a guide box without area")
    placed = place_macros(design, macros)
    areas = regions(die, placed, gcell)
    xs, ys = zip(*die)
    origin = np.array([min(xs), min(ys)])
    shape = (max(ys) - min(ys)) // gcell, (max(xs) - min(xs)) // gcell
    centre_x = origin[0] + (np.arange(shape[1]) + 0.5) * gcell
    centre_y = origin[1] + (np.arange(shape[0])[:, None] + 0.5) * gcell
    die_mask = inside(die, centre_x, centre_y)

    # A gcell cut by the die's edge still carries wires, so an edge counts its tracks where any corner of
    # either gcell lies inside the die. The tracks outside are then counted too, so such a gcell reads low.
    touches = np.zeros(shape, dtype=bool)
    for dx in (-0.5, 0.5):
        for dy in (-0.5, 0.5):
            touches |= inside(die, centre_x + dx * (gcell - 2), centre_y + dy * (gcell - 2))

    # Macro obstructions as drawn. Straps and blockages are widened by a pitch, which stands in for a
    # wire's half width and its spacing to wide metal.
    pitches = {layer: round(layers[layer]["pitch"] * units) for layer in LAYERS}
    rects = {layer: [] for layer in LAYERS}
    for layer, *box in [obstruction for *_, obstructions in placed for obstruction in obstructions]:
        rects.get(layer, []).append(box)
    for layer, x1, y1, x2, y2 in design["rects"]:
        rects[layer].append([x1 - pitches[layer], y1 - pitches[layer], x2 + pitches[layer], y2 + pitches[layer]])

    # Usage of a gcell on a layer: the worse of its two edges across the layer
    usage, totals = [], []
    padded = np.pad(touches, 1)
    for layer in LAYERS:
        horizontal = layers[layer]["horizontal"]
        low, high = (np.s_[:, :-1], np.s_[:, 1:]) if horizontal else (np.s_[:-1], np.s_[1:])
        in_die = padded[1:-1, :-1] & padded[1:-1, 1:] if horizontal else padded[:-1, 1:-1] & padded[1:, 1:-1]
        shifted = np.array(rects[layer], dtype=np.int64).reshape(-1, 4) - np.tile(origin, 2)
        cap = edge_capacity(shifted, pitches[layer], horizontal, shape, gcell) * in_die
        need = edge_demand(boxes[names == layer] - np.tile(origin, 2), horizontal, shape, gcell)
        with np.errstate(divide="ignore", invalid="ignore"):
            edges = np.where(cap > 0, need / cap, np.where(need > 0, np.inf, 0))
        usage.append(np.maximum(edges[low], edges[high]))
        totals.append(f"{layer} {need.sum() / cap.sum():.1%}")
    usage = np.array(usage + [np.max(usage, axis=0)])

    # Table by region
    macro_mask = np.zeros(shape, dtype=bool)
    for _, (x1, y1, x2, y2), _ in placed:
        macro_mask |= (centre_x > x1) & (centre_x < x2) & (centre_y > y1) & (centre_y < y2)
    any_layer = usage[-1][die_mask]
    lines = [f"Congestion from {args.guides}: gcell {gcell / units:.2f} um, {die_mask.sum():,} gcells in the die, "
             f"{np.mean(any_layer > 0.9):.1%} of them above 90% and {np.mean(any_layer > 1):.1%} above 100% on some layer",
             f"Usage by layer (demand over capacity): {', '.join(totals)}", "",
             f"{'region, layer':<13} {'>90%':>7} {'>100%':>7} {'worst':>7}  at (um)"]
    die_box = (min(xs), min(ys), max(xs), max(ys))
    for name, box in areas + [("over macros", None), ("die", die_box)]:
        x1, y1, x2, y2 = box or die_box
        mask = (centre_x > x1) & (centre_x < x2) & (centre_y > y1) & (centre_y < y2)
        mask &= die_mask if box else macro_mask
        rows, worst = table(name, box, mask, usage, units, gcell, origin)
        lines += rows
    with open(args.table, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2]))

    lows = [low for low, _ in BINS]
    maps = [(layer, np.where(die_mask, np.maximum(np.searchsorted(lows, use) - 1, 0), -1))
            for layer, use in zip(["all"] + LAYERS, [usage[-1], *usage[:-1]])]
    caption = [f"Demand over capacity of the worst layer per gcell of {gcell / units:.2f} um, and below of each "
               f"layer, drawn by scripts/congestion_map.py", f"from {args.guides}", f"and {args.def_file}"]
    draw(args.png, die, units, placed, areas, maps, gcell, caption, worst)
    print(f"congestion_map: wrote {args.table} and {args.png}")


if __name__ == "__main__":
    main()
