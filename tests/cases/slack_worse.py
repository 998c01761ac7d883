#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slack_worse.py
# Bad case of the slack check: setup 1 ps worse than the pending list allows
# -----------------------------------------------------------------------------
#
# Usage: slack_worse.py SUMMARY_REPORT PENDING_FILE OUT_REPORT
#
# The case copies a stage summary and sets its setup WNS at SS to 1 ps
# below the routed_setup_slack row of the pending list (-1 ps where the
# list has no such row).

import re
import sys

summary_path, pending_path, out_path = sys.argv[1:]

listed = 0.0
with open(pending_path) as pending:
    for line in pending:
        fields = line.split(None, 1)
        if fields and fields[0] == "routed_setup_slack":
            match = re.match(r"(-?[0-9]+\.[0-9]+) ps", fields[1])
            listed = float(match.group(1)) if match else 0.0

worse = min(listed, 0.0) - 1.0
with open(summary_path) as summary, open(out_path, "w") as out:
    for line in summary:
        if line.startswith("setup WNS at SS"):
            line = f"{'setup WNS at SS':<28s} {worse:10.1f} ps\n"
        out.write(line)
