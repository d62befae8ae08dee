#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to sign-off's extraction of the final layout."""

import argparse
import gzip
import re
import sys

import numpy

from rc_check import CheckError, same_layout, sha256

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "")


# technology: layer directions and the cut layer of each via
def read_lef(paths):
    directions = {}
    via_cuts = {}
    for path in paths:
        layer = None
        via = None
        via_layer = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "DIRECTION" and layer is not None:
                    directions[layer] = words[1]
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    via_cuts[via] = [None, 0]
                elif via is not None and words[0] == "LAYER":
                    via_layer = words[1]
                elif via is not None and words[0] == "RECT" and via_layer and via_layer.startswith("V"):
                    via_cuts[via] = [via_layer, via_cuts[via][1] + 1]
                elif words[0] == "END" and len(words) == 2:
                    if via is not None and words[1] == via:
                        via = None
                        via_layer = None
                    elif words[1] == layer:
                        layer = None
    return directions, via_cuts


# routed nets: length per layer and vias per cut layer
def read_def(path, via_cuts):
    nets = {}
    section = None
    net = None
    scale = 1000.0
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
                continue
            if words[0] == "VIAS":
                section = "vias"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "NETS"):
                section = None
                continue
            if section == "vias" and words[0] == "-":
                name = words[1]
                layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", line)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
                if layers and rowcol:
                    via_cuts[name] = [layers.group(1), int(rowcol.group(1)) * int(rowcol.group(2))]
                else:
                    rects = re.findall(r"RECT (V\d+) ", line)
                    if rects:
                        via_cuts[name] = [rects[0], len(rects)]
                continue
            if section != "nets":
                continue
            if words[0] == "-":
                net = {"name": plain(words[1]), "use": "SIGNAL", "length": {}, "vias": {}}
                nets[net["name"]] = net
            if net is None:
                continue
            if "USE" in words:
                net["use"] = words[words.index("USE") + 1]
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    route_statement(net, words[index + 1:], via_cuts, scale)
                    break
            if words[-1] == ";":
                net = None
    return nets


def route_statement(net, words, via_cuts, scale):
    layer = words[0]
    point = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            if point is not None:
                length = abs(x - point[0]) + abs(y - point[1])
                net["length"][layer] = net["length"].get(layer, 0.0) + length / scale
            point = (x, y)
            index = words.index(")", index) + 1
        elif word in ("RECT", "VIRTUAL"):
            index = words.index(")", index) + 1
        elif word == "+":
            break
        elif word in via_cuts:
            cut, count = via_cuts[word]
            vias = net["vias"].setdefault(cut, [0, 0.0])
            vias[0] += 1
            vias[1] += 1.0 / max(count, 1)
            index += 1
        else:
            index += 1


# extraction: wire capacitance (fF) and resistor sum (ohm) of each net
def read_spef(path):
    names = {}
    nets = {}
    cap_scale = {"PF": 1000.0, "FF": 1.0}
    res_scale = {"OHM": 1.0, "KOHM": 1000.0}
    cap_unit = 1000.0
    res_unit = 1.0
    section = None
    current = None
    with open_text(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                cap_unit = float(words[1]) * cap_scale[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                res_unit = float(words[1]) * res_scale[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = plain(names.get(words[1], words[1]))
                current = [float(words[2]) * cap_unit, 0.0]
                nets[name] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    current[1] += float(words[3]) * res_unit
    return nets


def read_lengths(path):
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        nets = {}
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(header, fields))
            nets[plain(row["net"])] = row
    return nets


# Rows are weighed by the inverse square root of the extracted value: a net's scatter around the
# fit grows with its length, from the neighbours along it, so its variance goes with its value.
def solve(matrix, target):
    weights = 1.0 / numpy.sqrt(target)
    solution, _, _, _ = numpy.linalg.lstsq(matrix * weights[:, None], target * weights, rcond=None)
    return solution


def spread(errors):
    return (100 * float(numpy.median(errors)), 100 * float(numpy.percentile(errors, 10)),
            100 * float(numpy.percentile(errors, 90)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that was extracted")
    parser.add_argument("--spef", required=True, help="sign-off's extraction of that DEF at SS")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json, to match the DEF")
    parser.add_argument("--lengths", required=True, help="estimated lengths from rc_lengths.tcl")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF")
    parser.add_argument("--run", required=True, help="name of the run, for the table's header")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--report", required=True, help="fit report to write")
    args = parser.parse_args()

    try:
        same_layout(args.signoff_report, args.def_file)
    except CheckError as error:
        sys.exit(f"rc_fit: {error}")
    directions, via_cuts = read_lef(args.lef)
    routed = read_def(args.def_file, via_cuts)
    extracted = read_spef(args.spef)
    estimated = read_lengths(args.lengths)

    # signal and clock nets routed on the fitted layers and present in all three sources
    rows = []
    for name, net in routed.items():
        if net["use"] not in ("SIGNAL", "CLOCK") or name not in extracted or name not in estimated:
            continue
        if not net["length"] or set(net["length"]) - set(LAYERS):
            continue
        rows.append((net, extracted[name], estimated[name]))
    if len(rows) < 1000:
        sys.exit(f"rc_fit: only {len(rows)} routed nets match the extraction and the estimate; they are of other layouts")
    if any(float(row.get("M1", 0.0)) > 0 for _, _, row in rows):
        sys.exit("rc_fit: the global-route estimate puts wire on M1, which the table does not cover")

    routed_length = numpy.array([[net["length"].get(layer, 0.0) for layer in LAYERS] for net, _, _ in rows])
    estimated_length = numpy.array([[float(row[layer]) for layer in LAYERS] for _, _, row in rows])
    cut_counts = numpy.array([[net["vias"].get(cut, [0, 0.0])[0] for cut in CUTS] for net, _, _ in rows], float)
    cut_shares = numpy.array([[net["vias"].get(cut, [0, 0.0])[1] for cut in CUTS] for net, _, _ in rows])
    capacitance = numpy.array([values[0] for _, values, _ in rows])
    resistance = numpy.array([values[1] for _, values, _ in rows])
    pin_capacitance = numpy.array([float(row["pin_ff"]) for _, _, row in rows])
    clock = numpy.array([net["use"] == "CLOCK" for net, _, _ in rows])
    fit = ~clock & (capacitance > 0) & (resistance > 0)
    if fit.sum() < 1000:
        sys.exit(f"rc_fit: only {int(fit.sum())} signal nets carry extracted values")

    # fits, one row a signal net
    # Resistance goes by the detailed routes, length on each layer and cuts on each via layer.
    # Capacitance goes by the lengths that the global-route estimate prices, which run longer than
    # the detailed routes, and without vias, whose capacitance the estimate leaves out.
    cuts = [index for index, cut in enumerate(CUTS) if cut_counts[fit, index].sum() > 0]
    res_matrix = numpy.hstack([routed_length, cut_shares[:, cuts]])
    res_solution = solve(res_matrix[fit], resistance[fit])
    cap_solution = solve(estimated_length[fit], capacitance[fit])
    layer_res = dict(zip(LAYERS, res_solution[:len(LAYERS)]))
    layer_cap = dict(zip(LAYERS, cap_solution))
    cut_res = {CUTS[index]: value for index, value in zip(cuts, res_solution[len(LAYERS):])}
    negative = [f"{name} {key}" for name, values in (("resistance", layer_res), ("capacitance", layer_cap),
                                                      ("via resistance", cut_res))
                for key, value in values.items() if value <= 0]
    if negative:
        sys.exit(f"rc_fit: the fit gives no positive value for {', '.join(negative)}")
    wire_error = (estimated_length[fit] @ cap_solution - capacitance[fit]) / capacitance[fit]
    net_error = (estimated_length[fit] @ cap_solution - capacitance[fit]) / (capacitance[fit] + pin_capacitance[fit])
    res_error = (res_matrix[fit] @ res_solution - resistance[fit]) / resistance[fit]

    # Placement values for each direction: its layers weighed by their routed length. The placement
    # estimate of a signal net has no vias, so the resistance of all signal vias is spread over the
    # routed signal length. Clock wires take the layers alone, near the M5 values that the tree was
    # tuned with, because the estimate prices clock trunks by their layers in any case.
    def reduce(mask, with_vias):
        lengths = routed_length[mask].sum(axis=0)
        via_res = 0.0
        if with_vias:
            via_res = sum(cut_res[CUTS[index]] * cut_shares[mask, index].sum() for index in cuts) / lengths.sum()
        values = {}
        for orientation in ("HORIZONTAL", "VERTICAL"):
            chosen = [index for index, layer in enumerate(LAYERS) if directions.get(layer) == orientation]
            weights = lengths[chosen] / lengths[chosen].sum()
            res = sum(layer_res[LAYERS[index]] * weight for index, weight in zip(chosen, weights)) + via_res
            cap = sum(layer_cap[LAYERS[index]] * weight for index, weight in zip(chosen, weights))
            values[orientation] = (res, cap)
        return values, via_res

    placement = {"signal": reduce(~clock, True), "clock": reduce(clock, False)}

    # table
    def_sum = sha256(args.def_file)[:12]
    lines = [
        f"# Generated by flow/scripts/rc_fit.py (make rc-fit) from {args.run},",
        f"# final DEF sha256 {def_sum} and sign-off's SS extraction of it. Do not edit.",
        "# kohm and fF per um on layers, kohm per cut on vias",
        "",
        "# global-route estimates",
    ]
    for layer in LAYERS:
        lines.append(f"set_layer_rc -layer {layer} -resistance {layer_res[layer] / 1000.0:.5e}"
                     f" -capacitance {layer_cap[layer]:.5e}")
    for cut in CUTS:
        if cut in cut_res:
            lines.append(f"set_layer_rc -via {cut} -resistance {cut_res[cut] / 1000.0:.5e}")
    lines += ["", "# placement estimates and clock wires, from the routed layer mix"]
    for kind in ("signal", "clock"):
        values, _ = placement[kind]
        (h_res, h_cap), (v_res, v_cap) = values["HORIZONTAL"], values["VERTICAL"]
        lines.append(f"set_wire_rc -{kind} -h_resistance {h_res / 1000.0:.5e} -h_capacitance {h_cap:.5e}"
                     f" -v_resistance {v_res / 1000.0:.5e} -v_capacitance {v_cap:.5e}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # report
    report = [
        f"rc_fit: {args.run}, final DEF sha256 {def_sum}",
        f"signal nets fitted {int(fit.sum())}, clock nets {int(clock.sum())} (mix only)",
        "layer  ohm/um    fF/um  routed um  estimated um  clock um",
    ]
    for index, layer in enumerate(LAYERS):
        report.append(f"{layer:5s} {layer_res[layer]:7.2f} {layer_cap[layer]:8.4f} {routed_length[fit, index].sum():10.0f}"
                      f" {estimated_length[fit, index].sum():13.0f} {routed_length[clock, index].sum():9.0f}")
    report.append("via   ohm/cut       cuts")
    for index in cuts:
        report.append(f"{CUTS[index]:5s} {cut_res[CUTS[index]]:7.2f} {cut_counts[fit, index].sum():10.0f}")
    for label, error in (("wire capacitance", wire_error), ("net capacitance with pins", net_error),
                         ("resistance", res_error)):
        report.append("residual of {}: median {:+.2f}%, 10th to 90th percentile {:+.2f}% to {:+.2f}%".format(
            label, *spread(error)))
    for kind in ("signal", "clock"):
        values, via_res = placement[kind]
        for orientation in ("HORIZONTAL", "VERTICAL"):
            res, cap = values[orientation]
            report.append(f"placement {kind} {orientation.lower()}: {res:.2f} ohm/um ({via_res:.2f} of it vias),"
                          f" {cap:.4f} fF/um")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
