#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_slack.py
# Worst slack of a layout stage against the pending list
# -----------------------------------------------------------------------------
#
# Usage: check_slack.py SUMMARY_REPORT PENDING_FILE
#
# The summary is the one that the layout's stage report writes (setup WNS
# at SS, hold WNS at FF and at SS). A negative figure passes only if the
# pending list has the row named below for it, and the row's reason starts
# with a slack in ps that is no better than the one measured. A missing
# figure, file or row count fails the check.

import re
import sys

FIGURES = {
    "setup WNS at SS": "routed_setup_slack",
    "hold WNS at FF": "routed_hold_slack",
    "hold WNS at SS": "routed_hold_slack",
}


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for line in summary:
            match = re.match(r"(.+?)\s+(-?[0-9]+\.[0-9]+) ps$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    for name in FIGURES:
        if name not in figures:
            sys.exit(f"MISS unparsed: no '{name}' line in {path}")
    return figures


def read_rows(path):
    rows = {}
    with open(path) as pending:
        for line in pending:
            fields = line.split(None, 1)
            if not fields or fields[0] not in FIGURES.values():
                continue
            match = re.match(r"(-?[0-9]+\.[0-9]+) ps", fields[1] if len(fields) > 1 else "")
            if not match:
                sys.exit(f"MISS pending_row: the {fields[0]} row of {path} does not start with a slack in ps")
            rows[fields[0]] = float(match.group(1))
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_slack.py SUMMARY_REPORT PENDING_FILE")
    summary_path, pending_path = sys.argv[1:]
    figures = read_summary(summary_path)
    rows = read_rows(pending_path)

    misses = []
    for name, key in FIGURES.items():
        slack = figures[name]
        if slack >= 0:
            print(f"PASS {name}: {slack:.1f} ps")
        elif key not in rows:
            misses.append(f"{name}: {slack:.1f} ps and no {key} row in {pending_path}")
        elif slack < rows[key]:
            misses.append(f"{name}: {slack:.1f} ps, worse than the {rows[key]:.1f} ps that {key} lists")
        else:
            print(f"PASS {name}: {slack:.1f} ps, listed as open ({key}, {rows[key]:.1f} ps)")
    for key, listed in rows.items():
        if all(figures[name] >= 0 for name, row in FIGURES.items() if row == key):
            print(f"note: {key} lists {listed:.1f} ps, but every figure it covers is met")

    for miss in misses:
        print(f"MISS slack: {miss}")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
