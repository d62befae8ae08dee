#!/usr/bin/env python3
"""Holds the block's LEF abstract to the L-shaped outline of DIE_AREA."""

import argparse
import re
import sys


def read_outline(config_path):
    text = open(config_path).read()
    match = re.search(r"^\s*(?:export\s+)?DIE_AREA\s*\??=\s*(.*?)\s*$", text, re.M)
    values = [float(value) for value in match.group(1).split()]
    xs, ys = values[0::2], values[1::2]
    corner = [(x, y) for x, y in zip(xs, ys) if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(xs) != 6 or len(corner) != 1:
        sys.exit("check_abstract: DIE_AREA is not an L")
    return min(xs), min(ys), max(xs), max(ys), corner[0][0], corner[0][1]


def read_lef(path):
    text = open(path).read()
    units = int(re.search(r"DATABASE\s+MICRONS\s+(\d+)", text).group(1))
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*\n", text, re.M | re.S)
    layers = {}
    layer = None
    for line in (obstruction.group(1) if obstruction else "").splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = layers.setdefault(words[1], [])
        elif words[:1] == ["RECT"]:
            layer.append(tuple(round(float(word) * units) for word in words[1:5]))
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*\n", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        for port in re.finditer(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
            for rect in re.findall(r"RECT([^;]*);", port.group(2)):
                pins.append((name, port.group(1), tuple(round(float(word) * units) for word in rect.split())))
    outside = text[:obstruction.start()] + text[obstruction.end():] if obstruction else text
    return units, size, layers, pins, outside


def spans_in(rects, bottom, top):
    """Merged x spans of the rectangles that cover the slab from bottom to top."""
    merged = []
    for left, right in sorted((r[0], r[2]) for r in rects if r[1] <= bottom and r[3] >= top):
        if merged and left <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], right)
        else:
            merged.append([left, right])
    return merged


def minus(span, cuts):
    pieces = []
    low, high = span
    for cut_low, cut_high in cuts:
        if cut_high > low and cut_low < high:
            if cut_low > low:
                pieces.append((low, cut_low))
            low = max(low, cut_high)
    if low < high:
        pieces.append((low, high))
    return pieces


def way_out(rect, outline):
    """The pin's straight way to the outline: the shortest of the four, from the shape to the edge."""
    x0, y0, x1, y1, notch_x, notch_y = outline
    left, bottom, right, top = rect
    in_leg = bottom >= notch_y
    east_edge = notch_x if in_leg else x1
    north_edge = y1 if right <= notch_x else notch_y
    ways = [
        (left - x0, (x0, bottom, left, top), "west"),
        (east_edge - right, (right, bottom, east_edge, top), "notch west" if in_leg else "east"),
        (bottom - y0, (left, y0, right, bottom), "south"),
        (north_edge - top, (left, top, right, north_edge), "north" if right <= notch_x else "notch south"),
    ]
    return min(ways)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--clearance", type=float, required=True)
    parser.add_argument("--source", help="abstract before shaping, whose text outside OBS must be kept")
    parser.add_argument("lef")
    args = parser.parse_args()

    units, size, layers, pins, outside = read_lef(args.lef)
    outline = tuple(round(value * units) for value in read_outline(args.config))
    x0, y0, x1, y1, notch_x, notch_y = outline
    clearance = round(args.clearance * units)
    l_rects = [(x0, y0, x1, notch_y), (x0, notch_y, notch_x, y1)]
    l_area = (x1 - x0) * (notch_y - y0) + (notch_x - x0) * (y1 - notch_y)
    failures = []

    # size and overlap layer
    if not size or (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) != (x1 - x0, y1 - y0):
        failures.append("SIZE is not the bounding box of DIE_AREA")
    if not layers:
        failures.append("no obstructions")
    if "OVERLAP" not in layers:
        failures.append("no OVERLAP layer")
    elif sorted(layers["OVERLAP"]) != sorted(l_rects):
        failures.append("the OVERLAP rectangles are not the two rectangles of the L")

    # pins and their way out
    allowed = {}
    edges = {}
    for name, layer, rect in pins:
        distance, way, edge = way_out(rect, outline)
        edges.setdefault(edge, set()).add(name)
        grown = (min(rect[0], way[0]) - clearance, min(rect[1], way[1]) - clearance,
                 max(rect[2], way[2]) + clearance, max(rect[3], way[3]) + clearance)
        allowed.setdefault(layer, []).append(grown)
        blocked = [r for r in layers.get(layer, []) for box in (rect, way)
                   if r[0] < box[2] and r[2] > box[0] and r[1] < box[3] and r[3] > box[1]]
        if blocked:
            failures.append(f"pin {name} on {layer} is covered or cut off from the {edge} edge")

    # obstructions against the L, layer by layer
    print(f"{'layer':8} {'rects':>6} {'in notch':>9} {'L covered':>10} {'pin windows um2':>16}")
    notch = (notch_x, notch_y, x1, y1)
    for layer, rects in layers.items():
        in_notch = [r for r in rects if r[0] < notch[2] and r[2] > notch[0] and r[1] < notch[3] and r[3] > notch[1]]
        beyond = [r for r in rects if r[0] < x0 or r[1] < y0 or r[2] > x1 or r[3] > y1]
        windows = [] if layer == "OVERLAP" else allowed.get(layer, [])
        ys = sorted({y for r in rects + l_rects + windows for y in (r[1], r[3]) if y0 <= y <= y1})
        covered = free = unexplained = 0
        for bottom, top in zip(ys, ys[1:]):
            span = (x0, x1) if top <= notch_y else (x0, notch_x)
            cover = spans_in(rects, bottom, top)
            covered += (span[1] - span[0] - sum(b - a for a, b in minus(span, cover))) * (top - bottom)
            for piece in minus(span, cover):
                free += (piece[1] - piece[0]) * (top - bottom)
                unexplained += sum(b - a for a, b in minus(piece, spans_in(windows, bottom, top))) * (top - bottom)
        print(f"{layer:8} {len(rects):6} {len(in_notch):9} {100.0 * covered / l_area:9.4f}% {free / units ** 2:16.4f}")
        if in_notch:
            failures.append(f"{len(in_notch)} obstructions on {layer} reach into the notch")
        if beyond:
            failures.append(f"{len(beyond)} obstructions on {layer} lie outside the bounding box")
        if unexplained:
            failures.append(f"{unexplained / units ** 2:.4f} um2 of the L on {layer} is open away from every pin")

    for edge in ("notch west", "notch south"):
        names = sorted(edges.get(edge, ()))
        print(f"pins on the {edge} edge: {len(names)}" + (f" ({names[0]} to {names[-1]})" if names else ""))
    if not edges.get("notch west") or not edges.get("notch south"):
        failures.append("the notch's inner edges hold no pins")

    if args.source:
        source = read_lef(args.source)[4]
        if source != outside:
            failures.append(f"text outside the obstructions differs from {args.source}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_abstract: {args.lef}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
