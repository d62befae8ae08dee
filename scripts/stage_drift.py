#!/usr/bin/env python3
"""Per-endpoint slack drift from each layout stage to sign-off, and the stage margins it gives."""

import argparse
import json
import math
import sys
from pathlib import Path

MODE = "func"
WINDOW_PS = 50.0
TOLERANCE_PS = 1.0
LEAST_ENDPOINTS = 20

# (stage, label, check, corner). Hold at placement is read with ideal clocks, so it has no row.
ROWS = [
    ("3_place", "placement", "setup", "slow"),
    ("4_cts", "clock tree", "setup", "slow"),
    ("5_1_grt", "global route", "setup", "slow"),
    ("4_cts", "clock tree", "hold", "fast"),
    ("5_1_grt", "global route", "hold", "fast"),
]
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"stage_drift: {message}")
    sys.exit(1)


def read_slacks(path):
    if not path.exists():
        fail(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def percentile(values, share):
    """Linear interpolation between closest ranks, as numpy's default."""
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100.0
    lower = math.floor(position)
    upper = min(lower + 1, len(ordered) - 1)
    return ordered[lower] + (ordered[upper] - ordered[lower]) * (position - lower)


def signoff_figure(report, name):
    figures = report.get("figures", {})
    if name not in figures:
        fail(f"{name} is not among the figures of the sign-off report")
    value = figures[name]
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        fail(f"{name} has no value in the sign-off report")
    return 1000.0 * float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--endpoints", required=True, help="folder of the per-endpoint slack files")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run that was read")
    parser.add_argument("--percentile", type=float, default=10.0,
                        help="drift percentile that sets each stage's margin")
    parser.add_argument("--out", help="table to write")
    args = parser.parse_args()
    folder = Path(args.endpoints)

    report_path = Path(args.signoff)
    if not report_path.exists():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())

    # sign-off's own figures, read again per endpoint
    signoff = {}
    lines = []
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        slacks = read_slacks(folder / f"signoff_{corner}.tsv")
        worst = min(slacks.values())
        expected = signoff_figure(report, f"{check}_slack_{MODE}_{SIGNOFF_CORNER[corner]}_ns")
        lines.append(f"sign-off {check} at {SIGNOFF_CORNER[corner]}: worst {worst:+.1f} ps over "
                     f"{len(slacks)} endpoints, sign-off report {expected:+.1f} ps")
        if abs(worst - expected) > TOLERANCE_PS:
            fail(f"the sign-off reading gives {worst:+.2f} ps of {check} at {SIGNOFF_CORNER[corner]}, "
                 f"the sign-off report {expected:+.2f} ps")
        signoff[corner] = slacks

    # drift of the endpoints within the window of each stage's worst slack
    label = f"P{args.percentile:g}"
    lines.append(f"drift = sign-off slack - stage slack (ps), over endpoints within {WINDOW_PS:.0f} ps "
                 f"of the stage's worst; margin = -{label} rounded up, at least 0")
    lines.append(f"{'stage':<14}{'check':<7}{'worst':>8}{'count':>7}{'mean':>8}{'median':>8}"
                 f"{'P10':>8}{'P5':>8}{'min':>8}{'margin':>8}")
    for stage, name, check, corner in ROWS:
        slacks = read_slacks(folder / f"{stage}_{corner}.tsv")
        worst = min(slacks.values())
        near = [pin for pin, slack in slacks.items() if slack <= worst + WINDOW_PS]
        matched = [pin for pin in near if pin in signoff[corner]]
        if len(matched) < LEAST_ENDPOINTS:
            fail(f"{name} {check}: {len(matched)} near-critical endpoints found at sign-off, "
                 f"fewer than {LEAST_ENDPOINTS}")
        drift = [signoff[corner][pin] - slacks[pin] for pin in matched]
        margin = max(0, math.ceil(-percentile(drift, args.percentile) - 1e-9))
        lines.append(f"{name:<14}{check:<7}{worst:>+8.1f}{len(drift):>7}"
                     f"{sum(drift) / len(drift):>+8.1f}{percentile(drift, 50):>+8.1f}"
                     f"{percentile(drift, 10):>+8.1f}{percentile(drift, 5):>+8.1f}"
                     f"{min(drift):>+8.1f}{margin:>8}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
