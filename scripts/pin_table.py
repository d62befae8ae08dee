#!/usr/bin/env python3
"""Writes the block's pin map, by edge, from the final DEF as a reStructuredText table."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin_table: {path} has no PINS section")
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not name:
            continue
        if not place or place.group(3) != "N":
            sys.exit(f"pin_table: pin {name.group(1)} is not placed in orientation N")
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        shapes = [(layer, tuple((int(value) + offset) / units for value, offset in
                                zip((x1, y1, x2, y2), (int(place.group(1)), int(place.group(2))) * 2)))
                  for layer, x1, y1, x2, y2 in re.findall(
                      r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        pins.append({"name": name.group(1), "use": use.group(1) if use else "SIGNAL",
                     "direction": direction.group(1).lower() if direction else "", "shapes": shapes})
    return die, pins


def edges_of(die):
    xs, ys = [x for x, _ in die], [y for _, y in die]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    inner = [(x, y) for x, y in die if x0 < x < x1 and y0 < y < y1]
    if len(die) != 6 or len(inner) != 1:
        sys.exit("pin_table: the die is not an L")
    notch_x, notch_y = inner[0]
    # name, vertical, position, low end, high end
    return [("west", True, x0, y0, y1), ("east", True, x1, y0, notch_y), ("notch west", True, notch_x, notch_y, y1),
            ("south", False, y0, x0, x1), ("north", False, y1, x0, notch_x), ("notch south", False, notch_y, notch_x, x1)]


def nearest_edge(box, edges):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    best = None
    for name, vertical, position, low, high in edges:
        along, across = (centre_y, centre_x) if vertical else (centre_x, centre_y)
        if not low <= along <= high:
            continue
        distance = abs(across - position)
        if best is None or distance < best[0]:
            best = (distance, name)
    return best[1]


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bits(indices):
    if indices == [None]:
        return ""
    return f"[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"[{indices[0]}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, pins = read_def(args.def_file)
    edges = edges_of(die)
    order = {name: index for index, (name, *_rest) in enumerate(edges)}
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND") or len(pin["shapes"]) != 1:
            continue
        layer, box = pin["shapes"][0]
        base, index = split_name(pin["name"])
        groups[(nearest_edge(box, edges), base, layer, pin["direction"])].append(
            (index, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))

    rows = []
    for (edge, base, layer, direction), members in groups.items():
        members.sort(key=lambda member: (-1 if member[0] is None else member[0]))
        vertical = edge in ("west", "east", "notch west")
        positions = sorted(centre[1] if vertical else centre[0] for _, centre in members)
        steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
        pitch = "" if not steps else (f"{steps[0]:g}" if len(steps) == 1 else f"{steps[0]:g} to {steps[-1]:g}")
        first, last = members[0], members[-1]
        span = f"({first[1][0]:.3f}, {first[1][1]:.3f})"
        if len(members) > 1:
            span += f" to ({last[1][0]:.3f}, {last[1][1]:.3f})"
        name = base + bits([member[0] for member in members])
        rows.append((order[edge], min(positions), edge, f"``{name}``", direction, layer, str(len(members)), span, pitch))
    rows.sort()

    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["shapes"]})
            supplies.append(f"``{pin['name']}`` has {len(pin['shapes'])} shapes on {', '.join(layers)}")

    header = ("edge", "pins", "dir", "layer", "count", "centres of the lowest and highest bit (um)", "pitch (um)")
    body = [row[2:] for row in rows]
    widths = [max(len(header[column]), *(len(row[column]) for row in body)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/pin_table.py (make pin-table) from {Path(args.def_file).name}; do not edit.",
             "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines += [rule, "", "Supply pins: " + "; ".join(supplies) + ".", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"pin_table: {len(rows)} rows of {sum(int(row[6]) for row in rows)} signal pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
