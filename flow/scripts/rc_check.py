#!/usr/bin/env python3
"""Judge the flow's wire estimates against sign-off's extraction of the final layout."""

import argparse
import csv
import hashlib
import json
import os
import statistics
import sys

# the specification's limits on the global-route estimate, and its number of worst setup paths
CAPACITANCE_LIMIT = 0.05
PATH_DELAY_LIMIT = 0.03
PATH_COUNT = 1000


class CheckError(Exception):
    pass


def read_table(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_lines(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} is missing")
    with open(path) as stream:
        return stream.read().split("\n")


def number(row, key):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"unreadable {key} in {row}")


def spread(errors):
    if not errors:
        raise CheckError("no values to take a median of")
    ordered = sorted(errors)
    tenth = ordered[int(0.1 * (len(ordered) - 1))]
    ninetieth = ordered[int(0.9 * (len(ordered) - 1))]
    return statistics.median(ordered), tenth, ninetieth


def line(label, count, errors):
    median, tenth, ninetieth = spread(errors)
    return median, (f"{label:54s} {count:7d}  median {100 * median:+6.2f}%"
                    f"  10th to 90th {100 * tenth:+6.2f}% to {100 * ninetieth:+6.2f}%")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_layout(signoff_report, def_file):
    if not os.path.exists(def_file):
        raise CheckError(f"{def_file} is missing")
    if not os.path.exists(signoff_report):
        raise CheckError(f"{signoff_report} is missing: run sign-off on the final layout first")
    with open(signoff_report) as stream:
        inputs = json.load(stream).get("inputs", {})
    if inputs.get(def_file) != sha256(def_file):
        raise CheckError(f"sign-off's extraction is not of the current {def_file}: run sign-off again")


def judge(nets, paths):
    lines = []
    verdicts = []

    # net capacitance
    signal = [row for row in nets if row["type"] != "CLOCK"]
    clock = [row for row in nets if row["type"] == "CLOCK"]
    if not signal:
        raise CheckError("no signal nets")
    for row in signal + clock:
        if number(row, "extracted_ff") <= 0:
            raise CheckError(f"net {row['net']} has no extracted capacitance: the extraction lacks it")
    for stage, key in (("global-route estimate", "global_route_ff"), ("placement estimate", "placement_ff")):
        total = [(number(row, key) - number(row, "extracted_ff")) / (number(row, "pin_ff") + number(row, "extracted_ff"))
                 for row in signal]
        wire = [(number(row, key) - number(row, "extracted_ff")) / number(row, "extracted_ff") for row in signal]
        median, text = line(f"{stage}, signal net capacitance", len(total), total)
        lines.append(text)
        if key == "global_route_ff":
            verdicts.append(("global-route net capacitance", median, CAPACITANCE_LIMIT))
        lines.append(line(f"{stage}, signal wire capacitance", len(wire), wire)[1])
        if clock:
            clock_wire = [(number(row, key) - number(row, "extracted_ff")) / number(row, "extracted_ff")
                          for row in clock]
            lines.append(line(f"{stage}, clock wire capacitance", len(clock_wire), clock_wire)[1])

    # worst setup paths
    if len(paths) != PATH_COUNT:
        raise CheckError(f"{len(paths)} setup paths found, {PATH_COUNT} asked for")
    for row in paths:
        if number(row, "extracted_ps") <= 0:
            raise CheckError(f"the path to {row['endpoint']} has no delay")
    for stage, key in (("global-route estimate", "global_route"), ("placement estimate", "placement")):
        delay = [(number(row, f"{key}_ps") - number(row, "extracted_ps")) / number(row, "extracted_ps")
                 for row in paths]
        median, text = line(f"{stage}, path delay", len(delay), delay)
        lines.append(text)
        if key == "global_route":
            verdicts.append(("global-route path delay", median, PATH_DELAY_LIMIT))
        wired = [row for row in paths if number(row, "extracted_wire_ps") > 0]
        wire = [(number(row, f"{key}_wire_ps") - number(row, "extracted_wire_ps")) / number(row, "extracted_wire_ps")
                for row in wired]
        lines.append(line(f"{stage}, net delay on the paths", len(wire), wire)[1])
        clocked = [row for row in paths if row["extracted_clock_ps"]]
        clock = [(number(row, f"{key}_clock_ps") - number(row, "extracted_clock_ps")) / number(row, "extracted_clock_ps")
                 for row in clocked]
        lines.append(line(f"{stage}, clock arrival at the path ends", len(clock), clock)[1])
    slacks = [number(row, "slack_ps") for row in paths]
    lines.append(f"setup slack of those paths at SS, extracted: {min(slacks):+.1f} to {max(slacks):+.1f} ps")
    return lines, verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder with nets.tsv and paths.tsv from rc_check.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that sign-off extracted")
    parser.add_argument("--signoff-report", required=True, help="sign-off's report.json")
    args = parser.parse_args()

    report = os.path.join(args.folder, "rc_check.txt")
    try:
        same_layout(args.signoff_report, args.def_file)
        nets = read_table(os.path.join(args.folder, "nets.tsv"))
        paths = read_table(os.path.join(args.folder, "paths.tsv"))
        lines, verdicts = judge(nets, paths)
        table = read_lines(os.path.join(args.folder, "table.txt"))[0]
    except CheckError as error:
        message = f"rc check: FAIL, cannot compute the figures: {error}"
        os.makedirs(args.folder, exist_ok=True)
        with open(report, "w") as stream:
            stream.write(message + "\n")
        print(message)
        return 1

    lines.insert(0, f"rc check: values of {table}, errors as (estimate - extracted) / extracted")
    failed = []
    for name, median, limit in verdicts:
        state = "within" if abs(median) <= limit else "OUT OF"
        lines.append(f"{name}: median {100 * median:+.2f}% {state} +-{100 * limit:.0f}%")
        if abs(median) > limit:
            failed.append(name)
    lines.append(f"rc check: {'FAIL, ' + ' and '.join(failed) + ' out of bounds' if failed else 'PASS'}")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
