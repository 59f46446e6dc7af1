#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_verdict.py : a timing view against the routed top
# ---------------------------------------------------------------------------

import argparse
import sys

CHECKS = ("setup", "hold", "late", "early")


def read_figures(path):
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"views: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in CHECKS:
            sys.exit(f"views: {path}:{number}: unparsed line '{line}'")
        check, port, clock, value = fields
        if value != "none":
            try:
                value = float(value)
            except ValueError:
                sys.exit(f"views: {path}:{number}: unparsed figure '{value}'")
        key = (check, port, clock)
        if key in figures:
            sys.exit(f"views: {path}:{number}: {check} of {port} on {clock} given twice")
        figures[key] = value
    if not figures:
        sys.exit(f"views: {path} holds no figure")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare a view's port timing with the routed top's")
    parser.add_argument("--name", required=True, help="mode and corner of the view")
    parser.add_argument("--top", required=True, help="figures of the routed top")
    parser.add_argument("--view", required=True, help="figures of the view in its wrapper")
    parser.add_argument("--check-tolerance", type=float, required=True, help="setup and hold, ps")
    parser.add_argument("--output-tolerance", type=float, required=True, help="clock to output, ps")
    parser.add_argument("--report", required=True, help="report to write")
    args = parser.parse_args()

    top = read_figures(args.top)
    view = read_figures(args.view)
    faults = []
    for key in sorted(set(top) - set(view)):
        faults.append(f"{key[0]} of {key[1]} on {key[2]}: in the top, not in the view")
    for key in sorted(set(view) - set(top)):
        faults.append(f"{key[0]} of {key[1]} on {key[2]}: in the view, not in the top")

    # The worst difference, and the largest figure, of each check
    worst = {}
    largest = {}
    compared = 0
    for key in sorted(set(top) & set(view)):
        check, port, clock = key
        if (top[key] == "none") != (view[key] == "none"):
            faults.append(f"{check} of {port} on {clock}: top {top[key]}, view {view[key]}")
            continue
        if top[key] == "none":
            continue
        compared += 1
        difference = view[key] - top[key]
        tolerance = args.check_tolerance if check in ("setup", "hold") else args.output_tolerance
        if abs(difference) > tolerance:
            faults.append(f"{check} of {port} on {clock}: top {top[key]:.2f} ps, view {view[key]:.2f} ps, "
                          f"{difference:+.2f} ps against {tolerance} ps")
        if check not in worst or abs(difference) > abs(worst[check][1]):
            worst[check] = (port, difference)
        pick = min if check == "early" else max
        group = (check, clock)
        if group not in largest or pick(top[key], largest[group][1]) == top[key]:
            largest[group] = (port, top[key], view[key])
    if not compared:
        faults.append("no figure to compare")

    lines = [f"views {args.name}: {compared} figures compared, tolerance {args.check_tolerance} ps on "
             f"setup and hold, {args.output_tolerance} ps on clock to output"]
    for check in CHECKS:
        for group in sorted(group for group in largest if group[0] == check):
            port, top_value, view_value = largest[group]
            lines.append(f"views {args.name}: worst {check} on {group[1]} {port}: top {top_value:.2f} ps, "
                         f"view {view_value:.2f} ps")
        if check in worst:
            lines.append(f"views {args.name}: largest {check} difference {worst[check][1]:+.3f} ps "
                         f"at {worst[check][0]}")
    lines += [f"FAIL {args.name} {fault}" for fault in faults]
    lines.append(f"{'FAIL' if faults else 'PASS'} {args.name}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
