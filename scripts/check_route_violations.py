#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_route_violations.py
# Routing violations of a DRC report against the project's pending list
# -----------------------------------------------------------------------------
#
# Usage: check_route_violations.py DRC_REPORT PENDING_FILE
#
# The router writes each violation as three lines: its type, the nets and
# cells involved, and its box and layer. The check counts them, by type,
# and passes only if there are none, or if the pending list has a
# route_violations row whose reason starts with a count at least as large.
# Any other line in the report, a missing file or a row without a count
# fails the check.

import re
import sys
from collections import Counter

ROW_KEY = "route_violations"


def read_violations(path):
    """Types and layers of the violations in a router DRC report."""
    violations = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            match = re.match(r"violation type: (.+)$", text)
            if match:
                kind = match.group(1)
                continue
            if text.startswith("srcs:") and kind is not None:
                continue
            match = re.match(r"bbox = \(\s*[-0-9.]+,\s*[-0-9.]+\s*\) - "
                             r"\(\s*[-0-9.]+,\s*[-0-9.]+\s*\) on Layer (\S+)$", text)
            if match and kind is not None:
                violations.append((kind, match.group(1)))
                kind = None
                continue
            sys.exit(f"MISS unparsed: line {number} of {path}: {text}")
    if kind is not None:
        sys.exit(f"MISS unparsed: {path} ends inside a violation")
    return violations


def pending_count(path):
    """Count at the start of the route_violations row, or None."""
    with open(path) as pending:
        for line in pending:
            fields = line.split(None, 1)
            if not fields or fields[0] != ROW_KEY:
                continue
            reason = fields[1] if len(fields) > 1 else ""
            match = re.match(r"([0-9][0-9,]*) ", reason)
            if not match:
                sys.exit(f"MISS pending_row: the {ROW_KEY} row of {path} does not start with a count")
            return int(match.group(1).replace(",", ""))
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_route_violations.py DRC_REPORT PENDING_FILE")
    report_path, pending_path = sys.argv[1:]
    violations = read_violations(report_path)
    listed = pending_count(pending_path)

    print(f"Routing violations in {report_path}: {len(violations)}")
    for (kind, layer), count in sorted(Counter(violations).items()):
        print(f"  {count:6d}  {kind} on {layer}")

    if not violations:
        print("PASS route_violations: none")
        return
    if listed is None:
        sys.exit(f"MISS route_violations: {len(violations)} violations and no {ROW_KEY} row in {pending_path}")
    if len(violations) > listed:
        sys.exit(f"MISS route_violations: {len(violations)} violations, more than the {listed} "
                 f"that {pending_path} lists")
    print(f"PASS route_violations: {len(violations)} violations, listed as open ({listed}) in {pending_path}")


if __name__ == "__main__":
    main()
