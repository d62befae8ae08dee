#!/usr/bin/env python3
"""Stage-margin drift: the flow's slack at each stage against sign-off's on the same run."""

import argparse
import json
import re
import sys
from pathlib import Path

MODE = "func"
SLOW = "SS"
FAST = "FF"


def fail(message):
    print(f"stage_drift: {message}")
    sys.exit(1)


def own_report(path, pattern):
    """A figure from one of the flow's stage reports, in ps."""
    if not path.exists():
        fail(f"{path} is missing")
    match = re.search(pattern, path.read_text(), re.M)
    if not match:
        fail(f"no line matching '{pattern}' in {path}")
    return float(match.group(1))


def metric(path, key):
    if not path.exists():
        fail(f"{path} is missing")
    values = json.loads(path.read_text())
    if key not in values:
        fail(f"{key} is not in {path}")
    return float(values[key])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="the layout flow's log folder")
    parser.add_argument("--reports", required=True, help="the layout flow's report folder")
    parser.add_argument("--signoff", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--out", help="table to write")
    args = parser.parse_args()
    logs, reports = Path(args.logs), Path(args.reports)

    # the flow's own figures, by stage
    # Placement gives the worst slack over both corners with ideal clocks, and global route the
    # worst over both corners after its repair. The other stages give each corner.
    stages = [
        ("placement", own_report(reports / "3_report.txt", r"^setup wns (-?[\d.]+) ps"),
         own_report(reports / "3_report.txt", r"^hold wns (-?[\d.]+) ps")),
        ("clock tree", own_report(reports / "4_cts_report.txt", r"^setup slow wns (-?[\d.]+) ps"),
         own_report(reports / "4_cts_report.txt", r"^hold fast wns (-?[\d.]+) ps")),
        ("global route", metric(logs / "5_1_grt.json", "globalroute__timing__setup__ws"),
         metric(logs / "5_1_grt.json", "globalroute__timing__hold__ws")),
        ("detailed route", own_report(reports / "5_route_report.txt", r"^setup slow wns (-?[\d.]+) ps"),
         own_report(reports / "5_route_report.txt", r"^hold fast wns (-?[\d.]+) ps")),
        ("final", own_report(reports / "6_final_report.txt", r"^setup slow wns (-?[\d.]+) ps"),
         own_report(reports / "6_final_report.txt", r"^hold fast wns (-?[\d.]+) ps")),
    ]

    # sign-off's figures
    path = Path(args.signoff)
    if not path.exists():
        fail(f"{path} is missing")
    figures = json.loads(path.read_text()).get("figures", {})

    def figure(name):
        if name not in figures:
            fail(f"{name} is not among the figures of {path}")
        value = figures[name]
        if isinstance(value, dict):
            value = value.get("value")
        if value is None:
            fail(f"{name} has no value in {path}")
        return 1000.0 * float(value)

    setup = figure(f"setup_slack_{MODE}_{SLOW}_ns")
    hold = figure(f"hold_slack_{MODE}_{FAST}_ns")

    lines = [f"sign-off, {MODE} mode: setup {setup:+.1f} ps at {SLOW}, hold {hold:+.1f} ps at {FAST}",
             f"{'stage':<16}{'setup (ps)':>12}{'drift':>10}{'hold (ps)':>12}{'drift':>10}"]
    for name, stage_setup, stage_hold in stages:
        lines.append(f"{name:<16}{stage_setup:>+12.1f}{setup - stage_setup:>+10.1f}"
                     f"{stage_hold:>+12.1f}{hold - stage_hold:>+10.1f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
