#!/usr/bin/env python3
"""Outline at 3:2 with the notch at the upper right, sized for a utilization over the L core."""
import argparse
import math

SITE = 0.054
ROW = 0.27
EDGE = 1.08
SETBACK = 1.1


def down(value, pitch):
    return math.floor(round(value / pitch, 6)) * pitch


def outline(unit):
    width, height = 3 * unit, 2 * unit
    notch_x, notch_y = width / 2, height / 2
    core = {
        "x1": down(width - SETBACK, SITE), "y1": down(height - SETBACK, ROW),
        "notch_x": down(notch_x - SETBACK, SITE), "notch_y": down(notch_y - SETBACK, ROW),
    }
    area = (core["x1"] - EDGE) * (core["notch_y"] - EDGE) + (core["notch_x"] - EDGE) * (core["y1"] - core["notch_y"])
    return width, height, notch_x, notch_y, core, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", type=float, required=True, help="cell area after the placement repair, um2")
    parser.add_argument("--taps", type=float, required=True, help="tap area at the present outline, um2")
    parser.add_argument("--macros", type=float, required=True, help="macro area, um2")
    parser.add_argument("--core", type=float, required=True, help="L core area of the present outline, um2")
    parser.add_argument("--target", type=float, default=0.52)
    parser.add_argument("--grid", type=float, default=0.4, help="step of the outline's unit (a third of its width), um")
    args = parser.parse_args()

    # taps follow the rows, so they scale with the core
    best = None
    unit = args.grid * math.floor(100.0 / args.grid)
    while unit < 400.0:
        width, height, notch_x, notch_y, core, area = outline(unit)
        used = args.cells + args.taps * area / args.core + args.macros
        error = abs(used / area - args.target)
        if best is None or error < best[0]:
            best = (error, unit, used / area, area)
        unit = round(unit + args.grid, 6)
    _, unit, utilization, area = best
    width, height, notch_x, notch_y, core, area = outline(unit)
    print(f"outline {width:.1f} x {height:.1f} um, bounding box {width * height:.0f} um2, "
          f"L core {area:.0f} um2, utilization {100 * utilization:.2f}%")
    print(f"export DIE_AREA = 0 0 {width:g} 0 {width:g} {notch_y:g} {notch_x:g} {notch_y:g} {notch_x:g} {height:g} 0 {height:g}")
    print(f"export CORE_AREA = {EDGE:g} {EDGE:g} {core['x1']:g} {EDGE:g} {core['x1']:g} {core['notch_y']:g} "
          f"{core['notch_x']:g} {core['notch_y']:g} {core['notch_x']:g} {core['y1']:g} {EDGE:g} {core['y1']:g}")


if __name__ == "__main__":
    main()
