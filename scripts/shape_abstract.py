#!/usr/bin/env python3
"""Cuts the obstructions of the block's LEF abstract to its L-shaped outline."""

import argparse
import re
import sys

# A signal pin further than this from the outline is no edge pin, and the abstract is refused.
EDGE_REACH_UM = 1.0


class AbstractError(Exception):
    pass


def read_outline(config_path):
    """The L of DIE_AREA as its bounding box and the notch's inner corner, in microns."""
    for line in open(config_path):
        match = re.match(r"\s*(?:export\s+)?DIE_AREA\s*\??=\s*(.*?)\s*$", line)
        if match:
            values = [float(value) for value in match.group(1).split()]
            break
    else:
        raise AbstractError(f"{config_path} sets no DIE_AREA")
    points = list(zip(values[0::2], values[1::2]))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    inner = [(x, y) for x, y in points if x0 < x < x1 and y0 < y < y1]
    if len(points) != 6 or len(inner) != 1:
        raise AbstractError("DIE_AREA is not an L with its notch at the upper right")
    notch_x, notch_y = inner[0]
    if (notch_x, y1) not in points or (x1, notch_y) not in points:
        raise AbstractError("DIE_AREA is not an L with its notch at the upper right")
    return x0, y0, x1, y1, notch_x, notch_y


def statements(body):
    """The statements of a LEF section as word lists, comments removed."""
    body = re.sub(r"#[^\n]*", "", body)
    found = [part.split() for part in body.split(";")]
    if found and found[-1]:
        raise AbstractError(f"statement without ';': {' '.join(found[-1])}")
    return [words for words in found if words]


def to_dbu(word, units):
    try:
        return round(float(word) * units)
    except ValueError:
        raise AbstractError(f"'{word}' is no number") from None


def read_rect(words, units):
    if len(words) != 5 or words[0] != "RECT":
        raise AbstractError(f"cannot read '{' '.join(words)}' as a rectangle")
    x1, y1, x2, y2 = (to_dbu(word, units) for word in words[1:])
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def read_obstructions(body, units):
    """Layers of the OBS section in their order, each with its rectangles."""
    layers = {}
    layer = None
    for words in statements(body):
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            if layer in layers:
                raise AbstractError(f"layer {layer} appears twice among the obstructions")
            layers[layer] = []
        elif words[0] == "RECT" and layer is not None:
            layers[layer].append(read_rect(words, units))
        else:
            raise AbstractError(f"cannot read the obstruction statement '{' '.join(words)}'")
    if not layers:
        raise AbstractError("the obstructions name no layer")
    empty = [name for name, rects in layers.items() if not rects]
    if empty:
        raise AbstractError(f"obstruction layers without rectangles: {' '.join(empty)}")
    if "OVERLAP" in layers:
        raise AbstractError("the obstructions already hold an OVERLAP layer")
    return layers


def read_signal_pins(macro_body, units):
    """(pin, layer, rectangle) for every shape of a pin that is not a supply."""
    shapes = []
    for match in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", macro_body, re.M | re.S):
        name, body = match.groups()
        if re.search(r"\bUSE\s+(POWER|GROUND)\b", body):
            continue
        for port in re.finditer(r"^[ \t]*PORT[ \t]*$(.*?)^[ \t]*END[ \t]*$", body, re.M | re.S):
            layer = None
            for words in statements(port.group(1)):
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer is not None:
                    shapes.append((name, layer, read_rect(words, units)))
                else:
                    raise AbstractError(f"cannot read the shape '{' '.join(words)}' of pin {name}")
    if not shapes:
        raise AbstractError("the abstract has no signal pin shapes")
    return shapes


def access_window(rect, outline, clearance):
    """The pin shape grown by the clearance and stretched to the outline edge nearest to it."""
    x0, y0, x1, y1, notch_x, notch_y = outline
    left, bottom, right, top = rect
    # edges of the L: vertical ones as (x, low y, high y), horizontal ones as (y, low x, high x)
    vertical = [(x0, y0, y1), (x1, y0, notch_y), (notch_x, notch_y, y1)]
    horizontal = [(y0, x0, x1), (y1, x0, notch_x), (notch_y, notch_x, x1)]
    best = None
    for x, low, high in vertical:
        if bottom < high and top > low:
            distance = max(x - right, left - x, 0)
            if best is None or distance < best[0]:
                best = (distance, (min(left, x), bottom, max(right, x), top))
    for y, low, high in horizontal:
        if left < high and right > low:
            distance = max(y - top, bottom - y, 0)
            if best is None or distance < best[0]:
                best = (distance, (left, min(bottom, y), right, max(top, y)))
    if best is None or best[0] > EDGE_REACH_UM * 1000:
        return None
    left, bottom, right, top = best[1]
    return left - clearance, bottom - clearance, right + clearance, top + clearance


def merge_spans(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def subtract(areas, holes):
    """The areas less the holes, as few rectangles as slabs allow."""
    ys = sorted({y for rect in areas + holes for y in (rect[1], rect[3])})
    open_rects = {}
    done = []
    for bottom, top in zip(ys, ys[1:]):
        spans = merge_spans([(r[0], r[2]) for r in areas if r[1] <= bottom and r[3] >= top])
        cuts = merge_spans([(h[0], h[2]) for h in holes if h[1] <= bottom and h[3] >= top])
        pieces = []
        for low, high in spans:
            for cut_low, cut_high in cuts:
                if cut_high <= low or cut_low >= high:
                    continue
                if cut_low > low:
                    pieces.append((low, cut_low))
                low = max(low, cut_high)
            if low < high:
                pieces.append((low, high))
        still_open = {}
        for low, high in pieces:
            rect = open_rects.pop((low, high), None)
            if rect:
                rect[3] = top
            else:
                rect = [low, bottom, high, top]
            still_open[(low, high)] = rect
        done.extend(open_rects.values())
        open_rects = still_open
    done.extend(open_rects.values())
    return sorted(tuple(rect) for rect in done)


def microns(value, units):
    text = f"{value / units:.6f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def shape(text, outline_um, clearance_um):
    units_match = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    units = int(units_match.group(1)) if units_match else 100
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise AbstractError(f"expected one macro, found {len(macros)}")
    name = macros[0]
    macro = re.search(rf"^[ \t]*MACRO[ \t]+{re.escape(name)}[ \t]*$(.*?)^[ \t]*END[ \t]+{re.escape(name)}[ \t]*$", text, re.M | re.S)
    if not macro:
        raise AbstractError(f"macro {name} has no end")
    body = macro.group(1)

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise AbstractError(f"macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (to_dbu(origin.group(1), units), to_dbu(origin.group(2), units)) != (0, 0):
        raise AbstractError(f"macro {name} has an ORIGIN off (0, 0)")
    outline = tuple(round(value * units) for value in outline_um)
    x0, y0, x1, y1, notch_x, notch_y = outline
    if (x0, y0) != (0, 0) or (to_dbu(size.group(1), units), to_dbu(size.group(2), units)) != (x1, y1):
        raise AbstractError(f"SIZE {size.group(1)} BY {size.group(2)} is not the bounding box of DIE_AREA "
                            f"from (0, 0), {microns(x1, units)} by {microns(y1, units)}")

    obstruction = list(re.finditer(r"^([ \t]*)OBS[ \t]*$(.*?)^[ \t]*END[ \t]*$\n?", body, re.M | re.S))
    if len(obstruction) != 1:
        raise AbstractError(f"expected one OBS section, found {len(obstruction)}")
    layers = read_obstructions(obstruction[0].group(2), units)
    for layer, rects in layers.items():
        for rect in rects:
            if rect[0] < x0 or rect[1] < y0 or rect[2] > x1 or rect[3] > y1:
                raise AbstractError(f"an obstruction on {layer} lies outside the bounding box")

    clearance = round(clearance_um * units)
    windows = {}
    for pin, layer, rect in read_signal_pins(body, units):
        window = access_window(rect, outline, clearance)
        if window is None:
            raise AbstractError(f"pin {pin} on {layer} stands more than {EDGE_REACH_UM} um inside the outline")
        windows.setdefault(layer, []).append(window)

    l_rects = [(x0, y0, x1, notch_y), (x0, notch_y, notch_x, y1)]
    indent = obstruction[0].group(1)
    lines = [f"{indent}OBS"]
    for layer in layers:
        lines.append(f"{indent}  LAYER {layer} ;")
        for rect in subtract(l_rects, windows.get(layer, [])):
            lines.append(f"{indent}    RECT {' '.join(microns(v, units) for v in rect)} ;")

    # The kit's technology LEF has no OVERLAP layer, and OpenROAD then drops the obstructions
    # that follow it, so it goes last.
    lines.append(f"{indent}  LAYER OVERLAP ;")
    lines += [f"{indent}    RECT {' '.join(microns(v, units) for v in rect)} ;" for rect in l_rects]
    lines.append(f"{indent}END\n")

    start = macro.start(1) + obstruction[0].start()
    end = macro.start(1) + obstruction[0].end()
    return text[:start] + "\n".join(lines) + text[end:], layers, windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="layout settings that hold DIE_AREA")
    parser.add_argument("--clearance", type=float, required=True,
                        help="microns kept free around each signal pin and its way to the outline")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        outline = read_outline(args.config)
        text, layers, windows = shape(open(args.input).read(), outline, args.clearance)
    except AbstractError as error:
        sys.exit(f"shape_abstract: {args.input}: {error}")
    with open(args.output, "w") as output:
        output.write(text)
    cut = sum(len(found) for found in windows.values())
    print(f"shape_abstract: {len(layers)} obstruction layers cut to the L, {cut} pin windows on "
          f"{' '.join(sorted(windows))}, written to {args.output}")


if __name__ == "__main__":
    main()
