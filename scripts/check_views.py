#!/usr/bin/env python3
"""Reads the hand-off views back and holds them to the routed block."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

TOP = "lz4_append_engine"
PORT_GROUPS = ("cmp_t*", "new_t*", "cand_*", "apb_p*")
MODEL_CORNERS = ("ss", "ff")
MODES = ("func", "shift")

# A view may differ from the flat block on the safe side by up to 2% of the port's clock
# period, and on the other side by at most 0.5 ps, which is twice the rounding of the model's
# tables. The run record views-check lists the differences found and their causes.
PESSIMISM_SHARE = 0.02
OPTIMISM_PS = 0.5
SHOWN_FAILURES = 20


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        position += 1
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = tokens[position + 1].strip('"')
                position += 3 if tokens[position + 2] == ";" else 2
            elif tokens[position] == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = values
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: cannot read '{name} {tokens[position]}'")
        position += 1

    kind = tokens[0]
    position = 1
    library = Group(kind, arguments())
    body(library)
    return library


def numbers(values):
    return [float(word) for value in values for word in value.split(",") if word.strip()]


def interpolate(axis, values, point):
    """Linear in one axis, extrapolated past its ends: the index pair and weight."""
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    weight = (point - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, weight


def table_value(table, templates, conditions):
    template = templates.get(table.args[0]) if table.args else None
    values = numbers(table.attributes["values"])
    if table.args[0] == "scalar":
        return values[0]
    variables = [template.attributes.get(f"variable_{n}") for n in (1, 2) if f"variable_{n}" in template.attributes]
    axes = []
    for n in range(1, len(variables) + 1):
        source = table.attributes.get(f"index_{n}", template.attributes.get(f"index_{n}"))
        axes.append(numbers(source))
    if len(axes) == 1:
        low, high, weight = interpolate(axes[0], values, conditions[variables[0]])
        return values[low] + weight * (values[high] - values[low])
    columns = len(axes[1])
    row_low, row_high, row_weight = interpolate(axes[0], None, conditions[variables[0]])
    col_low, col_high, col_weight = interpolate(axes[1], None, conditions[variables[1]])

    def at(row, column):
        return values[row * columns + column]

    low = at(row_low, col_low) + col_weight * (at(row_low, col_high) - at(row_low, col_low))
    high = at(row_high, col_low) + col_weight * (at(row_high, col_high) - at(row_high, col_low))
    return low + row_weight * (high - low)


def model_figures(library_path, flat):
    """Setup, hold and clock-to-output of every port in the model, at the flat run's slews and loads."""
    library = parse_liberty(library_path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args[0] == TOP]
    if len(cells) != 1:
        raise ValueError(f"{library_path}: no cell {TOP}")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins += bus.find("pin")
    figures = {}
    for pin in pins:
        name = pin.args[0]
        entry = figures.setdefault(name, {})
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if clock not in flat["clocks"]:
                continue
            clock_slew = flat["clocks"][clock]["slew"]
            port = flat["ports"].get(name, {})
            # An output's own capacitance in the model is the block's net behind it, which
            # its tables count in with the load outside.
            own_load = float(pin.attributes.get("capacitance", 0.0)) if pin.attributes.get("direction") == "output" else 0.0
            conditions = {
                "related_pin_transition": clock_slew,
                "constrained_pin_transition": port.get("slew", 0.0),
                "input_net_transition": clock_slew,
                "total_output_net_capacitance": own_load + port.get("load", 0.0),
            }
            if kind in ("setup_rising", "hold_rising"):
                value = max(table_value(table, templates, conditions) for table in timing.groups
                            if table.kind in ("rise_constraint", "fall_constraint"))
                key = kind.split("_")[0]
                entry[key] = max(entry.get(key, -math.inf), value)
                entry["clock"] = clock
            elif kind == "rising_edge":
                tables = [table_value(table, templates, conditions) for table in timing.groups
                          if table.kind in ("cell_rise", "cell_fall")]
                if "sdf_cond" in timing.attributes:
                    entry["early"] = min(entry.get("early", math.inf), min(tables))
                else:
                    entry["late"] = max(entry.get("late", -math.inf), max(tables))
                entry["clock"] = clock
    return figures


# flat timing

def number(word):
    return None if word in ("INF", "-INF") or abs(float(word)) > 1e20 else float(word)


def read_dump(path):
    clocks, ports = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "clock":
            clocks[words[1]] = {"period": float(words[2]), "source": words[3], "slew": float(words[4])}
        elif words[0] == "port":
            arrival_max, arrival_min, slack_max, slack_min, slew = (number(word) for word in words[3:8])
            ports[words[1]] = {"direction": words[2], "arrival_max": arrival_max, "arrival_min": arrival_min,
                               "slack_max": slack_max, "slack_min": slack_min, "slew": slew or 0.0,
                               "load": float(words[8]) * 1e15}
    if not clocks or not ports:
        raise ValueError(f"{path}: no clocks or ports")
    return {"clocks": clocks, "ports": ports}


def flat_figures(flat, clock_of):
    """The same figures from the flat block: what a model would have to give for the same slacks."""
    figures = {}
    for name, port in flat["ports"].items():
        entry = {}
        clock = clock_of.get(name)
        if port["direction"] == "input" and clock:
            period = flat["clocks"][clock]["period"]
            if port["slack_max"] is not None and port["arrival_max"] is not None:
                entry["setup"] = period - port["slack_max"] - port["arrival_max"]
            if port["slack_min"] is not None and port["arrival_min"] is not None:
                entry["hold"] = port["arrival_min"] - port["slack_min"]
        elif port["direction"] == "output":
            if port["arrival_max"] is not None:
                entry["late"] = port["arrival_max"]
            if port["arrival_min"] is not None:
                entry["early"] = port["arrival_min"]
        figures[name] = entry
    return figures


# figure, label, the worse of two values, and +1 where a larger model figure is the safe side
FIGURES = (("setup", "setup", max, 1), ("hold", "hold", max, 1), ("late", "clock to output, late", max, 1),
           ("early", "clock to output, early", min, -1))


def count(ports):
    return f"{len(ports)} port{'' if len(ports) == 1 else 's'}"


def judge(where, label, pairs, period, failures):
    """pairs: (port, pessimism in ps), where a positive pessimism is on the safe side."""
    unsafe = [pair for pair in pairs if pair[1] < -OPTIMISM_PS]
    if unsafe:
        port, worst = min(unsafe, key=lambda pair: pair[1])
        failures.append(f"{where}: {label} of {count(unsafe)} on the unsafe side of the flat block, "
                        f"by up to {-worst:.2f} ps ({port})")
    limit = PESSIMISM_SHARE * period
    too_safe = [pair for pair in pairs if pair[1] > limit]
    if too_safe:
        port, worst = max(too_safe, key=lambda pair: pair[1])
        failures.append(f"{where}: {label} of {count(too_safe)} on the safe side of the flat block by more than "
                        f"{limit:.2f} ps, up to {worst:.2f} ps ({port})")


def read_derates(sdc_path):
    """The design-wide early and late derates of a stand-alone SDC."""
    derates = {}
    for side, value in re.findall(r"^set_timing_derate\s+(?:-cell_delay\s+)?-(early|late)\s+([0-9.]+)\s*$",
                                  Path(sdc_path).read_text(), re.M):
        derates[side] = float(value)
    if set(derates) != {"early", "late"}:
        raise ValueError(f"{sdc_path}: no design-wide early and late derates")
    return derates


def compare_model(corner, library_path, dump_path, sdc_path, failures):
    flat = read_dump(dump_path)
    for entry in flat["clocks"].values():
        if entry["slew"] != 0.0:
            failures.append(f"{corner}: clock port {entry['source']} has a {entry['slew']:.2f} ps transition under the "
                            "model's constraints, so the model carries the driver of the clock")
    model = model_figures(library_path, flat)
    # The model's clock-to-output arcs are delays, which the top derates as it derates every
    # cell. Its setup and hold are checks, and hold the block's own derates already.
    derates = read_derates(sdc_path)
    for entry in model.values():
        for side in ("early", "late"):
            if side in entry:
                entry[side] *= derates[side]
    clock_of = {name: entry["clock"] for name, entry in model.items() if "clock" in entry}
    flat_by_port = flat_figures(flat, clock_of)
    print(f"\nLiberty model {Path(library_path).name} against the flat block at {corner.upper()} (ps), "
          f"clock to output derated by {derates['late']:g} late and {derates['early']:g} early")
    print(f"{'ports':9} {'figure':24} {'model':>9} {'flat':>9} {'diff':>7} {'largest':>8}  port")
    for pattern in PORT_GROUPS:
        names = sorted(name for name in flat["ports"] if fnmatch.fnmatchcase(name, pattern))
        if not any(model.get(name) for name in names):
            failures.append(f"{corner}: the model times no port of {pattern}")
        for key, label, worst, safe in FIGURES:
            pairs = []
            for name in names:
                in_model, in_flat = model.get(name, {}).get(key), flat_by_port.get(name, {}).get(key)
                if in_model is None and in_flat is None:
                    continue
                if in_model is None or in_flat is None:
                    failures.append(f"{corner}: {name} {label} only in the {'flat block' if in_model is None else 'model'}")
                    continue
                pairs.append((name, in_model, in_flat))
            if not pairs:
                continue
            period = flat["clocks"][clock_of[pairs[0][0]]]["period"]
            judge(f"{corner} {pattern}", label, [(name, safe * (first - second)) for name, first, second in pairs],
                  period, failures)
            largest = max(pairs, key=lambda pair: abs(pair[1] - pair[2]))
            model_worst = worst(pair[1] for pair in pairs)
            flat_worst = worst(pair[2] for pair in pairs)
            print(f"{pattern:9} {label:24} {model_worst:9.2f} {flat_worst:9.2f} {model_worst - flat_worst:+7.2f} "
                  f"{largest[1] - largest[2]:+8.2f}  {largest[0]}")


# stand-alone constraints

def compare_constraints(mode, corner, own_path, alone_path, failures):
    own, alone = read_dump(own_path), read_dump(alone_path)
    print(f"\nstand-alone SDC {mode} at {corner.upper()} against the mode's own constraints, worst slack (ps)")
    print(f"{'ports':9} {'check':6} {'own':>9} {'alone':>9} {'diff':>7} {'largest':>8}  port")
    period_of = {}
    for clock in own["clocks"].values():
        period_of[clock["source"]] = clock["period"]
    for pattern in PORT_GROUPS:
        names = sorted(name for name in own["ports"] if fnmatch.fnmatchcase(name, pattern))
        period = period_of["apb_clk" if pattern.startswith("apb") else "core_clk"]
        for key, label in (("slack_max", "setup"), ("slack_min", "hold")):
            pairs = []
            for name in names:
                first, second = own["ports"][name][key], alone["ports"].get(name, {}).get(key)
                if first is None and second is None:
                    continue
                if first is None or second is None:
                    failures.append(f"{mode} {corner}: {name} {label} is timed under only one of the two SDCs")
                    continue
                pairs.append((name, first, second))
            if not pairs:
                continue
            judge(f"{mode} {corner} {pattern}", f"{label} slack under the stand-alone SDC",
                  [(name, first - second) for name, first, second in pairs], period, failures)
            largest = max(pairs, key=lambda pair: abs(pair[2] - pair[1]))
            own_worst = min(pair[1] for pair in pairs)
            alone_worst = min(pair[2] for pair in pairs)
            print(f"{pattern:9} {label:6} {own_worst:9.2f} {alone_worst:9.2f} {alone_worst - own_worst:+7.2f} "
                  f"{largest[2] - largest[1]:+8.2f}  {largest[0]}")


def check_standalone_text(path, failures):
    text = Path(path).read_text()
    for what, pattern in (("a source command", r"^\s*source\b"), ("a reference pin", r"-reference_pin\b"),
                          ("a path outside the repository", r"/opt/")):
        if re.search(pattern, text, re.M):
            failures.append(f"{Path(path).name} still holds {what}")


# abstract against the layout

def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                   re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not place or place.group(3) != "N":
            raise ValueError(f"{path}: pin {name.group(1)} is not placed in orientation N")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            shapes.append((layer, (origin_x + int(x1), origin_y + int(y1), origin_x + int(x2), origin_y + int(y2))))
        pins[name.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    return units, die, pins


def read_lef(path, units):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    overlap = []
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "OVERLAP":
                overlap.append(tuple(round(float(word) * units) for word in words[1:5]))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"\bUSE\s+(\w+)", body)
        shapes = []
        for port in re.finditer(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
            for rect in re.findall(r"RECT([^;]*);", port.group(2)):
                shapes.append((port.group(1), tuple(round(float(word) * units) for word in rect.split())))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    dimensions = (round(float(size.group(1)) * units), round(float(size.group(2)) * units)) if size else None
    return dimensions, sorted(overlap), pins


def l_rectangles(die):
    xs, ys = [x for x, _ in die], [y for _, y in die]
    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    inner = [(x, y) for x, y in die if x0 < x < x1 and y0 < y < y1]
    if len(die) != 6 or len(inner) != 1:
        return None
    notch_x, notch_y = inner[0]
    return sorted([(x0, y0, x1, notch_y), (x0, notch_y, notch_x, y1)])


def compare_abstract(lef_path, def_path, failures):
    units, die, def_pins = read_def(def_path)
    dimensions, overlap, lef_pins = read_lef(lef_path, units)
    xs, ys = [x for x, _ in die], [y for _, y in die]
    expected = l_rectangles(die)
    print(f"\nLEF abstract {Path(lef_path).name} against {Path(def_path).name}")
    outline_ok = dimensions == (max(xs) - min(xs), max(ys) - min(ys)) and min(xs) == 0 and min(ys) == 0
    overlap_ok = expected is not None and overlap == expected
    print(f"outline: SIZE {'equals' if outline_ok else 'differs from'} the die's bounding box, "
          f"OVERLAP {'covers exactly' if overlap_ok else 'differs from'} the L of DIEAREA")
    if not outline_ok:
        failures.append("abstract: SIZE is not the bounding box of the final DIEAREA")
    if not overlap_ok:
        failures.append("abstract: the OVERLAP rectangles are not the L of the final DIEAREA")

    signal_def = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    signal_lef = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing, extra = sorted(signal_def - signal_lef), sorted(signal_lef - signal_def)
    moved = [name for name in sorted(signal_def & signal_lef) if def_pins[name]["shapes"] != lef_pins[name]["shapes"]]
    supplies = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND"))
    supply_missing = [name for name in supplies if lef_pins.get(name, {}).get("use") != def_pins[name]["use"]]
    print(f"signal pins: {len(signal_def)} in the layout, {len(signal_lef)} in the abstract, "
          f"{len(missing)} missing, {len(extra)} extra, {len(moved)} with other layers or rectangles")
    print(f"supply pins: {', '.join(supplies)}; {len(supply_missing)} missing from the abstract")
    for name in missing[:5]:
        failures.append(f"abstract: pin {name} is missing")
    for name in extra[:5]:
        failures.append(f"abstract: pin {name} is not in the layout")
    for name in moved[:5]:
        failures.append(f"abstract: pin {name} has other layers or rectangles than in the layout "
                        f"({lef_pins[name]['shapes'][:1]} against {def_pins[name]['shapes'][:1]})")
    for name in supply_missing:
        failures.append(f"abstract: supply pin {name} is missing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--timing", required=True, help="folder of the port timing dumps")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    args = parser.parse_args()

    views, timing = Path(args.views), Path(args.timing)
    failures = []
    steps = [(compare_model, (corner, str(views / f"{TOP}_{corner}.lib"), str(timing / f"model_{corner}.tsv"),
                              str(views / f"{TOP}_func_{corner}.sdc")))
             for corner in MODEL_CORNERS]
    steps += [(compare_constraints, (mode, corner, str(timing / f"own_{mode}_{corner}.tsv"),
                                     str(timing / f"alone_{mode}_{corner}.tsv")))
              for mode in MODES for corner in MODEL_CORNERS]
    steps += [(check_standalone_text, (str(views / f"{TOP}_{mode}_{corner}.sdc"),))
              for mode in MODES for corner in MODEL_CORNERS]
    steps += [(compare_abstract, (str(views / f"{TOP}.lef"), args.def_file))]
    for step, step_args in steps:
        try:
            step(*step_args, failures)
        except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
            failures.append(f"{step.__name__} could not run: {type(error).__name__}: {error}")

    print()
    for failure in failures[:SHOWN_FAILURES]:
        print(f"FAIL {failure}")
    if len(failures) > SHOWN_FAILURES:
        print(f"FAIL and {len(failures) - SHOWN_FAILURES} more")
    print(f"check_views: {'FAIL' if failures else 'PASS'} ({len(failures)} failures; views may differ by "
          f"{100 * PESSIMISM_SHARE:g}% of the period on the safe side and {OPTIMISM_PS:g} ps on the other)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
