"""Rectilinear outlines and rectangles in microns, for the hand-off views and their check."""

import re

# Coordinates are compared on a grid of 0.1 nm, finer than any database unit of the kit.
SCALE = 10000


def grid(value):
    return round(value * SCALE)


def def_outline(path):
    """Corner points of a DEF's DIEAREA, in microns."""
    units = None
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith("COMPONENTS"):
                raise ValueError(f"{path}: no DIEAREA before the components")
        else:
            raise ValueError(f"{path}: no DIEAREA")
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS before DIEAREA")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return [(x / units, y / units) for x, y in points]


def region_rects(polygon):
    """A rectilinear polygon as rectangles in horizontal bands, each band's pieces merged upward."""
    points = [(grid(x), grid(y)) for x, y in polygon]
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
        elif y0 != y1:
            raise ValueError("the outline is not rectilinear")
    levels = sorted({y for _, y in points})
    rects = []
    open_pieces = {}
    for bottom, top in zip(levels, levels[1:]):
        crossings = sorted(x for x, low, high in edges if low <= bottom and high >= top)
        pieces = list(zip(crossings[0::2], crossings[1::2]))
        still_open = {}
        for piece in pieces:
            still_open[piece] = open_pieces.pop(piece, bottom)
        for (x0, x1), start in open_pieces.items():
            rects.append((x0, start, x1, bottom))
        open_pieces = still_open
        last = top
    for (x0, x1), start in open_pieces.items():
        rects.append((x0, start, x1, last))
    return [tuple(v / SCALE for v in rect) for rect in sorted(rects)]


def clip_to_region(rects, region):
    """Each rectangle cut to the region, pieces of zero area dropped."""
    clipped = []
    for x0, y0, x1, y1 in rects:
        for rx0, ry0, rx1, ry1 in region:
            piece = (max(x0, rx0), max(y0, ry0), min(x1, rx1), min(y1, ry1))
            if grid(piece[2]) > grid(piece[0]) and grid(piece[3]) > grid(piece[1]):
                clipped.append(piece)
    return clipped


def union_area(rects):
    """Area of the union of rectangles, in square microns, on the comparison grid."""
    boxes = [tuple(grid(v) for v in rect) for rect in rects]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in boxes if x0 <= left and x1 >= right)
        covered = 0
        reach = None
        for y0, y1 in spans:
            if reach is None or y0 > reach:
                covered += y1 - y0
                reach = y1
            elif y1 > reach:
                covered += y1 - reach
                reach = y1
        total += covered * (right - left)
    return total / SCALE / SCALE


def overlap_area(rect, region):
    """Area of a rectangle inside the region, in square microns."""
    return union_area(clip_to_region([rect], region))


def polygon_rects(points):
    """A rectilinear polygon given as a flat list of coordinates, as rectangles."""
    return region_rects(list(zip(points[0::2], points[1::2])))
