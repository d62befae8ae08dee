#!/usr/bin/env python3
"""Holds a placed DEF of lz4_append_engine and the layout settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

PLANNED_CELLS = 100000
SLVT_LIMIT = 0.25
UTILIZATION_TARGET = 0.52
# the outline is kept while the placed utilization over the L lies in this band
UTILIZATION_BAND = (0.515, 0.525)
CHANNEL_UM = 40.0
TOP_SIGNAL_LAYER = "M7"
CHAINS = 8
APB_CHAIN = 7
WINDOW_MACRO = "fakeram7_256x256"
HASH_MACRO = "fakeregfile_128x64"
FIRST_STAGE = re.compile(r"(^|\.)stage(\$|$)")
EPSILON = 0.002
# pins on the notch's edges may stand this far inside them (the line-end keep-out)
NOTCH_SETBACK_UM = 0.15


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class, pin directions and the side of the signal pins of each LEF macro."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)\s*;", body)
            pins, xs = {}, []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
                if "USE POWER" not in pin.group(2) and "USE GROUND" not in pin.group(2):
                    for rect in re.finditer(r"RECT\s+([\d.\-]+)\s+[\d.\-]+\s+([\d.\-]+)", pin.group(2)):
                        xs.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            width, height = float(size.group(1)), float(size.group(2))
            side = None
            if xs:
                side = "west" if sum(xs) / len(xs) < width / 2 else "east"
            macros[name] = {"width": width, "height": height, "class": kind.group(1) if kind else "CORE",
                            "pins": pins, "pin_side": side}
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"^DIEAREA(.*?);", text, re.M).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, nx, ny, sx, sy = match.groups()
        rows.append((int(x) / units, int(y) / units, (int(x) + int(nx) * int(sx)) / units, int(y) / units + 0.27))

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", item)
        placed = status and status.group(1) != "UNPLACED"
        components[words[1]] = {
            "master": words[2],
            "status": status.group(1) if status else "UNPLACED",
            "x": int(status.group(2)) / units if placed else None,
            "y": int(status.group(3)) / units if placed else None,
            "orient": status.group(4) if placed else None,
        }

    pins = {}
    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        if "+ SPECIAL" in item:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        entry = {"direction": direction.group(1) if direction else "INPUT", "layer": None, "box": None}
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            llx, lly, urx, ury = (int(value) for value in layer.groups()[1:])
            entry["layer"] = layer.group(1)
            entry["box"] = ((x + llx) / units, (y + lly) / units, (x + urx) / units, (y + ury) / units)
        pins[name] = entry

    nets, wire_layers = {}, defaultdict(set)
    for item in statements(section(text, "NETS")):
        name = item.split()[1]
        head = re.split(r"\s\+\s", item, maxsplit=1)
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        if len(head) > 1:
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", head[1]):
                wire_layers[layer].add(name)
            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", head[1]):
                wire_layers["points"].add((name, int(x) / units, int(y) / units))

    special_points = []
    for item in statements(section(text, "SPECIALNETS")):
        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", item.split("+", 1)[1] if "+" in item else ""):
            special_points.append((int(x) / units, int(y) / units))
    return die, rows, components, pins, nets, wire_layers, special_points


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def plain(name):
    return name.replace("\\", "")


class Checks:
    def __init__(self):
        self.failed = []

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<16} {detail}")
        if not ok:
            self.failed.append(name)

    def report(self, name, detail):
        print(f"INFO  {name:<16} {detail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", choices=("placed", "final"), required=True)
    args = parser.parse_args()

    config = read_config(args.config)
    lef = read_lefs(args.lef)
    die, rows, components, pins, nets, wire_layers, special_points = read_def(args.def_file)
    checks = Checks()

    def box_of(name):
        entry = components[name]
        master = lef[entry["master"]]
        width, height = master["width"], master["height"]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)

    # outline
    xs, ys = [x for x, _ in die], [y for _, y in die]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    inner = [(x, y) for x, y in die if x not in (x0, x1) and y not in (y0, y1)]
    is_l = len(die) == 6 and len(inner) == 1
    notch_x, notch_y = inner[0] if is_l else (x1, y1)
    quarter = is_l and abs(notch_x - (x0 + x1) / 2) < 0.01 * (x1 - x0) and abs(notch_y - (y0 + y1) / 2) < 0.01 * (y1 - y0)
    ratio = (x1 - x0) / (y1 - y0)
    checks.result("outline", is_l and quarter and abs(ratio - 1.5) < 0.015,
                  f"bounding box {x1 - x0:.2f} x {y1 - y0:.2f} um (ratio {ratio:.3f}), notch from ({notch_x:.2f}, {notch_y:.2f})")
    notch = (notch_x, notch_y, x1, y1)

    # components by kind
    macros = [name for name, entry in components.items() if lef[entry["master"]]["class"].startswith("BLOCK")]
    physical = {name for name, entry in components.items()
                if re.match(r"(TAPCELL|FILLER|DECAP)", entry["master"])}
    taps = {name for name in physical if components[name]["master"].startswith("TAPCELL")}
    logic = [name for name in components if name not in physical and name not in macros]
    unplaced = [name for name, entry in components.items() if entry["status"] == "UNPLACED"]
    checks.result("placed", not unplaced, f"{len(components) - len(unplaced)} of {len(components)} instances placed")

    # utilization over the L
    core = [float(value) for value in config["CORE_AREA"].split()]
    core_points = list(zip(core[0::2], core[1::2]))
    if len(core_points) == 2:
        (cx0, cy0), (cx1, cy1) = core_points
        core_points = [(cx0, cy0), (cx1, cy0), (cx1, cy1), (cx0, cy1)]
    core_area = polygon_area(core_points)

    def area(names):
        return sum(lef[components[name]["master"]]["width"] * lef[components[name]["master"]]["height"] for name in names)

    # Utilization is measured after the placement repair, so the final layout's tree and hold
    # buffers are only reported.
    used = area(logic) + area(taps) + area(macros)
    utilization = used / core_area
    low, high = UTILIZATION_BAND
    detail = (f"{100 * utilization:.2f}% over the L core of {core_area:.0f} um2 "
              f"(cells {area(logic):.0f}, taps {area(taps):.0f}, macros {area(macros):.0f} um2; "
              f"{100 * UTILIZATION_TARGET:.0f}% planned at RTL freeze, {100 * low:.1f}% to {100 * high:.1f}% after placement)")
    if args.stage == "placed":
        checks.result("utilization", low <= utilization <= high, detail)
    else:
        checks.report("utilization", detail)

    # notch
    in_notch = [plain(name) for name in components if components[name]["x"] is not None and overlaps(box_of(name), notch)]
    rows_in = [row for row in rows if overlaps(row, notch)]
    wires_in = [point for point in special_points if notch[0] + EPSILON < point[0] < notch[2] and notch[1] + EPSILON < point[1] < notch[3]]
    wires_in += [point for point in wire_layers.get("points", ()) if notch[0] + EPSILON < point[1] < notch[2] and notch[1] + EPSILON < point[2] < notch[3]]
    pins_in = [name for name, pin in pins.items() if pin["box"] and overlaps(pin["box"], notch)]
    checks.result("notch", not (in_notch or rows_in or wires_in or pins_in),
                  f"{len(in_notch)} cells, {len(rows_in)} rows, {len(wires_in)} wire points, {len(pins_in)} pins inside"
                  + (f", such as {in_notch[0]}" if in_notch else ""))

    # keep-outs
    halo_x, halo_y = float(config.get("MACRO_ROWS_HALO_X", 0)), float(config.get("MACRO_ROWS_HALO_Y", 0))
    keepouts = [(name, (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)) for name in macros for b in [box_of(name)]]
    intruders = [plain(cell) for cell in logic + sorted(taps) if components[cell]["x"] is not None
                 and any(overlaps(box_of(cell), keepout) for _, keepout in keepouts)]
    macro_overlaps = [(a, b) for i, a in enumerate(macros) for b in macros[i + 1:] if overlaps(box_of(a), box_of(b))]
    checks.result("keep-outs", not intruders and not macro_overlaps,
                  f"{len(intruders)} cells within {halo_x:g} x {halo_y:g} um of a macro, {len(macro_overlaps)} macro overlaps"
                  + (f", such as {intruders[0]}" if intruders else ""))

    # macros: orientation, groups, pins facing a channel or the logic
    window = sorted((name for name in macros if components[name]["master"] == WINDOW_MACRO), key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    hash_banks = [name for name in macros if components[name]["master"] == HASH_MACRO]
    problems = []
    for name in macros:
        if components[name]["orient"] not in ("N", "FN"):
            problems.append(f"{plain(name)} is {components[name]['orient']}")
    if len(window) != 8 or len(hash_banks) != 2:
        problems.append(f"{len(window)} window and {len(hash_banks)} hash macros")
    else:
        core_top = max(y for _, y in core_points)
        core_bottom = min(y for _, y in core_points)
        core_right = max(x for x, _ in core_points)
        even = [window[index] for index in (0, 2, 4, 6)]
        odd = [window[index] for index in (1, 3, 5, 7)]
        if not all(box_of(name)[2] <= notch_x for name in even) or max(box_of(name)[3] for name in even) < core_top - 0.1:
            problems.append("even banks not in the left leg flush north")
        if not all(box_of(name)[3] <= notch_y for name in odd) or min(box_of(name)[1] for name in odd) > core_bottom + 0.1 \
                or max(box_of(name)[2] for name in odd) < core_right - 0.1:
            problems.append("odd banks not in the bottom band flush south and east")
        for name in window:
            box = box_of(name)
            side = lef[WINDOW_MACRO]["pin_side"]
            if components[name]["orient"] == "FN":
                side = "east" if side == "west" else "west"
            facing = [box_of(other) for other in window if other != name and box_of(other)[1] < box[3] and box[1] < box_of(other)[3]]
            if side == "east":
                gaps = [other[0] - box[2] for other in facing if other[0] >= box[2] - EPSILON]
            else:
                gaps = [box[0] - other[2] for other in facing if other[2] <= box[0] + EPSILON]
            if not gaps or min(gaps) < CHANNEL_UM - 0.1:
                problems.append(f"{plain(name)} pins face {min(gaps) if gaps else 'no'} um, not a {CHANNEL_UM:g} um channel")
        for name in hash_banks:
            side = lef[HASH_MACRO]["pin_side"] if components[name]["orient"] == "N" else "other"
            if side != "west" or box_of(name)[2] < notch_x - 1.2 or box_of(name)[1] < notch_y:
                problems.append(f"{plain(name)} not against the notch's west edge with its pins west")
    checks.result("macros", not problems, f"{len(macros)} macros, R0 and MY only, pins facing the channels"
                  + (f"; {'; '.join(problems[:3])}" if problems else ""))

    # pin sides
    if len(window) == 8:
        even_bottom = min(box_of(window[index])[1] for index in (0, 2, 4, 6))
        odd_west = min(box_of(window[index])[0] for index in (1, 3, 5, 7))
    else:
        even_bottom, odd_west = y1, x1

    def edge(box):
        if box[0] <= x0 + EPSILON:
            return "west"
        if box[1] <= y0 + EPSILON:
            return "south"
        if notch_x - NOTCH_SETBACK_UM - EPSILON <= box[2] <= notch_x + EPSILON and box[1] >= notch_y:
            return "notch west"
        if notch_y - NOTCH_SETBACK_UM - EPSILON <= box[3] <= notch_y + EPSILON and box[0] >= notch_x:
            return "notch south"
        return "other"

    wrong = []
    cand_edges = set()
    for name, pin in pins.items():
        if not pin["box"]:
            wrong.append(f"{name} unplaced")
            continue
        side = edge(pin["box"])
        if name.startswith(("cmp_t", "new_t")):
            ok = side == "west" and pin["box"][3] <= even_bottom
        elif name.startswith("cand_"):
            ok = side in ("notch west", "notch south")
            cand_edges.add(side)
        elif name.startswith(("apb_", "scan_", "core_clk", "core_rst_n")):
            ok = side == "south" and pin["box"][2] <= odd_west
        else:
            ok = False
        if not ok:
            wrong.append(f"{name} on {side}")
    if len(cand_edges) != 2:
        wrong.append("cand_* not split over both inner edges of the notch")
    checks.result("pin sides", not wrong, f"{len(pins)} signal pins by the plan" + (f"; {', '.join(wrong[:3])}" if wrong else ""))

    # routing layers
    top = config.get("MAX_ROUTING_LAYER")
    layer_number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer or "") else 0
    high_pins = [name for name, pin in pins.items() if layer_number(pin["layer"]) > layer_number(TOP_SIGNAL_LAYER)]
    high_wires = [layer for layer in wire_layers if layer != "points" and layer_number(layer) > layer_number(TOP_SIGNAL_LAYER)]
    checks.result("routing layers", top == TOP_SIGNAL_LAYER and not high_pins and not high_wires,
                  f"MAX_ROUTING_LAYER {top}, {len(high_pins)} signal pins and {len(high_wires)} signal layers above {TOP_SIGNAL_LAYER}")

    # scan chains
    drivers, loads_of = {}, defaultdict(list)
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads_of[net].append(("PIN", pin))
            elif inst in components:
                direction = lef[components[inst]["master"]]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    drivers[net] = (inst, pin)
                else:
                    loads_of[net].append((inst, pin))

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]]["master"]
            if not re.match(r"(BUF|INV|CKINV|ICG|HB)", master):
                return None
            net = pin_net.get((driver[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    def reached(net):
        """SI pins and ports that a net reaches through buffers and inverters."""
        flops, ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads_of.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    flops.append(inst)
                elif sorted(lef[components[inst]["master"]]["pins"]) == ["A", "VDD", "VSS", "Y"]:
                    todo.append(pin_net.get((inst, "Y")))
        return flops, ports

    scan_flops = {name for name, entry in components.items() if "SI" in lef[entry["master"]]["pins"]}
    chained, chain_problems, lengths = set(), [], []
    for index in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain, ports = [], []
        while net is not None:
            flops, ports = reached(net)
            if len(flops) != 1:
                break
            flop = flops[0]
            if flop in chained or flop in chain:
                chain_problems.append(f"chain {index} loops at {plain(flop)}")
                break
            chain.append(flop)
            net = pin_net.get((flop, "QN"))
        if not chain or f"scan_out[{index}]" not in ports:
            chain_problems.append(f"chain {index} broken after {len(chain)} flops")
        clocks = {clock_of(flop) for flop in chain}
        expected = {"apb_clk"} if index == APB_CHAIN else {"core_clk"}
        if chain and clocks != expected:
            chain_problems.append(f"chain {index} clocked by {sorted(map(str, clocks))}")
        if chain and FIRST_STAGE.search(plain(chain[-1])):
            chain_problems.append(f"chain {index} ends on {plain(chain[-1])}, a synchronizer's first stage")
        chained.update(chain)
        lengths.append(len(chain))
    left_out = scan_flops - chained
    checks.result("scan chains", not chain_problems and not left_out,
                  f"{CHAINS} chains of {', '.join(map(str, lengths))} flops, {len(left_out)} scan flops left out"
                  + (f"; {'; '.join(chain_problems[:3])}" if chain_problems else ""))

    # Vt mix and size
    slvt = [name for name in logic if components[name]["master"].endswith("_ASAP7_75t_SL")]
    share = len(slvt) / len(logic) if logic else 0
    checks.result("slvt share", share <= SLVT_LIMIT, f"{100 * share:.1f}% of {len(logic)} cells (at most {100 * SLVT_LIMIT:.0f}%)")
    checks.report("placed cells", f"{len(logic)} cells ({100 * len(logic) / PLANNED_CELLS:.0f}% of the planned {PLANNED_CELLS}), "
                  f"{len(taps)} taps, {len(macros)} macros")

    if checks.failed:
        print(f"check_floorplan: failed: {', '.join(checks.failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
