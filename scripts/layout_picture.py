#!/usr/bin/env python3
"""Picture of the final layout from its DEF: outline, macros, cells by unit and pins by interface, and for an
ECO the cells that it added, against the DEF that it started from."""

import argparse
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units by hierarchical name prefix, sub-units ahead of the unit that holds them
UNITS = [
    ("u_prim_in", "prim_in", 0x882D17),
    ("u_setup", "setup", 0x0067A5),
    ("u_raster_coarse", "raster_coarse", 0xA1CAF1),
    ("u_raster_fine.g_pixel", "pixel_eval", 0x604E97),
    ("u_raster_fine", "raster_fine", 0xE68FAC),
    ("u_depth", "depth", 0x008856),
    ("u_dispatch", "dispatch", 0xF3C300),
    ("u_rob", "rob", 0x00A0A0),
    ("u_stall", "stall", 0x000000),
    ("u_color.blend", "blend", 0xF38400),
    ("u_color", "color", 0xBE0032),
    ("u_resolve", "resolve", 0x8DB600),
    ("u_regs", "regs", 0x2B3D26),
    ("u_state_cdc", "state_cdc", 0xD000D0),
    ("u_reset_sync", "reset_sync", 0x875692),
]
UNIT_COLOURS = {unit: colour for _, unit, colour in UNITS}
UNIT_NAMES = {prefix: unit for prefix, unit, _ in UNITS}
UNIT_PREFIX = re.compile("^(" + "|".join(re.escape(prefix) for prefix, *_ in UNITS) + r")[.\[]")

# Cells of no unit, in greys
NEUTRAL = [
    ("clock tree", 0x505050),
    ("repair buffers", 0x9A9A9A),
    ("scan enable tree", 0x707070),
    ("taps, fill, decap", 0xE6E6E6),
    ("not assigned", 0xC8C8C8),
]
ECO_LEGEND = "ECO cells, ringed"
ECO_COLOUR = 0xFF0000
MARK_COLOURS = [0x000000, 0xFF0000, 0x008080]
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|macro_clkbuf)")
REPAIR_NAME = re.compile(r"^(rebuffer|split|input|output|load_slew|hold|wire|max_length|fanout)\d")

# Pins by interface, in the colour of the unit that they serve
INTERFACES = [
    (re.compile(r"^(clk|hclk|rst_n|ahb_hresetn)$"), "clocks and resets", 0x000000),
    (re.compile(r"^prim_"), "prim_*", UNIT_COLOURS["prim_in"]),
    (re.compile(r"^ahb_"), "ahb_*", UNIT_COLOURS["regs"]),
    (re.compile(r"^disp_"), "disp_*", UNIT_COLOURS["dispatch"]),
    (re.compile(r"^shd_"), "shd_*", UNIT_COLOURS["rob"]),
    (re.compile(r"^axi_"), "axi_*", UNIT_COLOURS["resolve"]),
    (re.compile(r"^scan_"), "scan_*", 0x707070),
    (re.compile(r""), "other", 0xC8C8C8),
]

# Macro roles by instance name, the reorder buffer's files first
MACRO_ROLES = [
    (re.compile(r"^u_rob\..*g_color\[(\d+)\]"), "reorder color {}"),
    (re.compile(r"^u_rob\..*meta"), "reorder metadata"),
    (re.compile(r"^u_depth\..*\[(\d+)\]"), "depth bank {}"),
    (re.compile(r"^u_color\..*\[(\d+)\]"), "color bank {}"),
]

# Nets with more pins than this (clocks, resets, scan enable) tell nothing of a cell's unit.
FANOUT_LIMIT = 24

# Mean advance of a character of KLayout's vector font, in text heights
CHARACTER_WIDTH = 0.82

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for words in map(str.split, lef):
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = macros.setdefault(words[1], [0.0, 0.0, "CORE"])
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    macro[2] = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    macro[:2] = float(words[1]), float(words[3])
    return macros


def def_statements(path):
    """Statements of the DEF sections read here, each joined into one line."""
    section, parts, routing = None, [], False
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            words = text.split()
            if section is None:
                if words and words[0] in ("DIEAREA", "UNITS"):
                    yield words[0], text
                elif words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if text.startswith("- "):
                parts, routing = [], False

            # The routing of a net can run to many lines and is of no use here.
            routing = routing or section == "NETS" and text.startswith("+")
            if not routing:
                parts.append(text)
            if text.endswith(";"):
                yield section, " ".join(parts)
                parts = []
    if section:
        raise SystemExit(f"layout_picture: {path} ends inside its {section}")


def read_def(path):
    design = {"units": 1000, "die": [], "components": [], "pins": [], "nets": []}
    for section, text in def_statements(path):
        place = PLACEMENT.search(text)
        if section == "UNITS":
            design["units"] = int(text.split()[3])
        elif section == "DIEAREA":
            design["die"] = [(int(x), int(y)) for x, y in POINT.findall(text)]
        elif section == "COMPONENTS" and place:
            name, master = text.split()[1:3]
            design["components"].append((name.replace("\\", ""), master, int(place[1]), int(place[2]), place[3]))
        elif section == "PINS" and place and not re.search(r"\+ SPECIAL|USE (POWER|GROUND)", text):
            design["pins"].append((text.split()[1], int(place[1]), int(place[2])))
        elif section == "NETS":
            connections = CONNECTION.findall(text.split(" +")[0])
            design["nets"].append(([pin for inst, pin in connections if inst == "PIN"],
                                   [inst.replace("\\", "") for inst, _ in connections if inst != "PIN"]))
    if len(design["die"]) == 2:
        (left, bottom), (right, top) = design["die"]
        design["die"] = [(left, bottom), (left, top), (right, top), (right, bottom)]
    return design


def unit_of(name):
    match = UNIT_PREFIX.match(name.replace("/", "."))
    return UNIT_NAMES[match[1]] if match else None


def assign_units(components, nets):
    units = {name: unit_of(name) for name, *_ in components if unit_of(name)}
    logic = {name for name, master, *_ in components if not PHYSICAL_MASTER.match(master)}

    # Synthesis names most combinational cells flat (_012345_), so such a cell takes the unit of most
    # of the cells that it connects to, one ring of neighbours further out on each pass.
    nets = [members for _, members in nets if len(members) <= FANOUT_LIMIT]
    while True:
        votes = defaultdict(Counter)
        for members in nets:
            known = [units[member] for member in members if member in units]
            if known:
                for member in members:
                    if member not in units and member in logic:
                        votes[member].update(known)
        if not votes:
            return units
        units.update((name, count.most_common(1)[0][0]) for name, count in votes.items())


def scan_enable_tree(components, nets):
    """Buffers and inverters that the scan_en port reaches through buffers and inverters."""
    buffers = {name for name, master, *_ in components if BUFFER_MASTER.match(master)}
    nets_of = defaultdict(list)
    for _, members in nets:
        for member in members:
            nets_of[member].append(members)
    tree, queue = set(), [members for ports, members in nets if "scan_en" in ports]
    while queue:
        for member in queue.pop():
            if member in buffers and member not in tree:
                tree.add(member)
                queue.extend(nets_of[member])
    return tree


def class_of(name, master, units, scan_tree):
    if PHYSICAL_MASTER.match(master):
        return "taps, fill, decap"
    if name in scan_tree:
        return "scan enable tree"
    if not unit_of(name) and CLOCK_TREE_NAME.match(name):
        return "clock tree"
    if not unit_of(name) and REPAIR_NAME.match(name):
        return "repair buffers"
    return units.get(name, "not assigned")


def macro_role(name):
    for pattern, role in MACRO_ROLES:
        if match := pattern.search(name):
            return role.format(*match.groups())
    return name


def pale(colour):
    return sum(((colour >> shift & 0xFF) + 3 * 0xFF) // 4 << shift for shift in (0, 8, 16))


def label(shapes, string, x, y, size, bold, centre=False, upright=False):
    """Text drawn twice, bold dbu apart, because the vector font's strokes are one pixel wide."""
    for shift in {0, bold}:
        text = db.Text(string, db.Trans(db.Trans.R90 if upright else db.Trans.R0, x + shift, y), size, -1)
        if centre:
            text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
        shapes.insert(text)


def label_in(shapes, string, box, size, bold):
    """Label centred in box, upright when the box is tall, and shrunk to fit."""
    upright = box.height() > box.width()
    long_side, short_side = sorted((box.width(), box.height()), reverse=True)
    size = round(min(size, 0.9 * long_side / (CHARACTER_WIDTH * len(string)), 0.5 * short_side))
    label(shapes, string, box.center().x, box.center().y, size, bold, centre=True, upright=upright)


def pin_marker(die, x, y, length, width):
    """Box on the die edge nearest to the pin, pointing out of the die."""
    edge = min(die.each_edge(), key=lambda edge: edge.distance_abs(db.Point(x, y)))
    if edge.dx() == 0:
        side = -length if die.inside(db.Point(edge.p1.x + 1, y)) else length
        return db.Box(edge.p1.x, y - width // 2, edge.p1.x + side, y + width // 2)
    side = -length if die.inside(db.Point(x, edge.p1.y + 1)) else length
    return db.Box(x - width // 2, edge.p1.y, x + width // 2, edge.p1.y + side)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--start", help="DEF that an ECO started from; the cells it added are ringed")
    parser.add_argument("--mark", action="append", default=[], metavar="LABEL=REGEX",
                        help="ring the cells whose instance names match REGEX, under LABEL in the legend")
    args = parser.parse_args()
    marks = []
    for number, entry in enumerate(args.mark):
        label_text, _, pattern = entry.partition("=")
        if not pattern or number >= len(MARK_COLOURS):
            raise SystemExit(f"layout_picture: --mark {entry!r} is not LABEL=REGEX, or there are too many marks")
        marks.append((label_text, re.compile(pattern), MARK_COLOURS[number]))

    sizes = read_lef_macros(args.lef)
    design = read_def(args.def_file)
    if len(design["die"]) < 4 or not design["components"]:
        raise SystemExit(f"layout_picture: no outline or no components in {args.def_file}")
    missing = sorted({master for _, master, *_ in design["components"]} - sizes.keys())
    if missing:
        raise SystemExit(f"layout_picture: no LEF size for {', '.join(missing[:5])}")
    units = assign_units(design["components"], design["nets"])
    scan_tree = scan_enable_tree(design["components"], design["nets"])

    # Sizes in dbu, all from the die so that another outline keeps the proportions
    micron = design["units"]
    layout = db.Layout()
    layout.dbu = 1.0 / micron
    top = layout.create_cell("picture")
    die = db.Polygon([db.Point(x, y) for x, y in design["die"]])
    frame = die.bbox()
    size = frame.width() // 75
    row = 8 * size // 5
    legend_top = frame.bottom - 3 * row
    caption_lines = 3 + bool(args.start) + bool(marks)
    view_box = db.Box(frame.left - 2 * size, legend_top - (10 + caption_lines) * row, frame.right + 2 * size,
                      frame.top + 3 * row)
    bold = max(1, view_box.width() // args.width)
    styles = []

    def layer(colour, pattern=0, frame_width=0, frame_colour=None):
        styles.append((colour, pattern, frame_width, colour if frame_colour is None else frame_colour))
        return top.shapes(layout.layer(len(styles) - 1, 0))

    # Layers from the bottom up
    notch_shapes = layer(0xB0B0B0, pattern=9)
    colours = UNIT_COLOURS | dict(NEUTRAL)
    cell_shapes = {name: layer(colour) for name, colour in colours.items()}
    macro_units = {unit_of(name) for name, master, *_ in design["components"] if sizes[master][2] == "BLOCK"}
    macro_shapes = {unit: layer(pale(colours.get(unit, 0xFFFFFF)), frame_width=2, frame_colour=0x000000)
                    for unit in macro_units}
    pin_shapes = {name: layer(colour) for _, name, colour in INTERFACES}
    eco_shapes = layer(ECO_COLOUR, frame_width=3, frame_colour=ECO_COLOUR, pattern=1)
    mark_shapes = [layer(colour, frame_width=3, frame_colour=colour, pattern=1) for _, _, colour in marks]
    outline_shapes = layer(0x000000, pattern=1, frame_width=2)
    swatches = {colour: layer(colour) for colour in set(colours.values()) | {c for *_, c in INTERFACES} | {ECO_COLOUR}
                | {colour for *_, colour in marks}}
    texts = layer(0x000000)

    # Outline and notch
    outline_shapes.insert(die)
    notch = db.Region(frame) - db.Region(die)
    notch_shapes.insert(notch)
    for piece in notch.each():
        box = piece.bbox()
        label_in(texts, f"notch {box.width() / micron:.2f} x {box.height() / micron:.2f} um, reserved for the top",
                 box, size, bold)
    label(texts, f"L outline {frame.width() / micron:.2f} x {frame.height() / micron:.2f} um less the notch, "
          f"{die.area() / micron ** 2:,.0f} um2", frame.left, frame.top + row, size, bold)

    # Cells and macros
    count = Counter()
    for name, master, x, y, orient in design["components"]:
        width, height = (round(side * micron) for side in sizes[master][:2])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if sizes[master][2] == "BLOCK":
            macro_shapes[unit_of(name)].insert(box)
            label_in(texts, macro_role(name), box, size, bold)
            count["macro"] += 1
        else:
            cell_class = class_of(name, master, units, scan_tree)
            cell_shapes[cell_class].insert(box)
            count[cell_class] += 1

    # Cells that an ECO added, each ringed, because one cell is below a pixel at this scale
    eco_cells = []
    if args.start:
        started = {name for name, *_ in read_def(args.start)["components"]}
        eco_cells = [(name, x, y) for name, master, x, y, _ in design["components"]
                     if name not in started and not PHYSICAL_MASTER.match(master)]
        if not eco_cells:
            raise SystemExit(f"layout_picture: no cell of {args.def_file} is new against {args.start}")
        ring = size // 2
        for name, x, y in eco_cells:
            eco_shapes.insert(db.Box(x - ring, y - ring, x + ring, y + ring))
        count[ECO_LEGEND] = len(eco_cells)

    # Cells that a --mark names, each ringed
    for (label_text, pattern, _), shapes in zip(marks, mark_shapes):
        marked = [(x, y) for name, master, x, y, _ in design["components"] if pattern.search(name)]
        if not marked:
            raise SystemExit(f"layout_picture: no cell of {args.def_file} matches --mark {label_text}")
        ring = size // 2
        for x, y in marked:
            shapes.insert(db.Box(x - ring, y - ring, x + ring, y + ring))
        count[label_text] = len(marked)

    # Pins. Clock and reset pins stick out further, so that they show among the buses.
    for name, x, y in design["pins"]:
        interface = next(interface for pattern, interface, _ in INTERFACES if pattern.match(name))
        length = (2 if interface == INTERFACES[0][1] else 1) * 3 * size // 4
        pin_shapes[interface].insert(pin_marker(die, x, y, length, micron // 2))
        count[interface] += 1

    # Legend below the die, each column as wide as its longest line
    columns = [
        ("Cells by unit", UNITS[:8]),
        ("", UNITS[8:]),
        ("Other cells", [(None, name, colour) for name, colour in NEUTRAL]
         + ([(None, ECO_LEGEND, ECO_COLOUR)] if eco_cells else [])
         + [(None, label_text, colour) for label_text, _, colour in marks]),
        ("Pins by interface", INTERFACES),
    ]
    left = frame.left
    widths = [CHARACTER_WIDTH * max(len(heading), *(len(f"{name} ({count[name]:,})") + 2 for _, name, _ in entries))
              + 1.5 for heading, entries in columns]
    legend_size = min(size, frame.width() / sum(widths))
    for (heading, entries), width in zip(columns, widths):
        label(texts, heading, left, legend_top, round(legend_size), bold)
        for number, (_, name, colour) in enumerate(entries, 1):
            y = legend_top - number * row
            swatches[colour].insert(db.Box(left, y, left + round(legend_size), y + round(legend_size)))
            label(texts, f"{name} ({count[name]:,})", left + round(1.5 * legend_size), y, round(legend_size), bold)
        left += round(width * legend_size)
    caption = [f"limmat_rop, run {args.run}, drawn from {args.def_file.split('/')[-1]} by scripts/layout_picture.py",
               "Cells that synthesis named flat take the unit of most of the cells they connect to.",
               "Pins take the colour of the unit that they serve."]
    if eco_cells:
        caption.append(f"Rings mark the {len(eco_cells)} cells that are not in {args.start.split('/')[-1]}, "
                       "fill aside.")
    if marks:
        caption.append("Rings mark " + ", ".join(f"{label_text.lower()} ({count[label_text]:,})"
                                                for label_text, _, _ in marks) + ".")
    for number, line in enumerate(caption):
        label(texts, line, frame.left, legend_top - (10 + number) * row, 4 * size // 5, 0)

    # Drawing
    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (colour, pattern, frame_width, frame_colour) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = frame_colour
        node.dither_pattern = pattern
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.max_hier()
    height = int(args.width * view_box.height() / view_box.width())
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0, view_box.to_dtype(layout.dbu), False)
    cells = sum(count[name] for name in colours)
    print(f"layout_picture: {args.output} {args.width} x {height}, {cells} cells, {count['macro']} macros, "
          f"{len(design['pins'])} pins, {count['not assigned']} cells of no unit"
          + (f", {len(eco_cells)} ECO cells" if eco_cells else ""))


if __name__ == "__main__":
    main()
