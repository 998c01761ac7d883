#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# route_violations_extra.py
# Bad case of the routing violation check: a DRC report with one violation
# more than the pending list counts
# -----------------------------------------------------------------------------
#
# Usage: route_violations_extra.py DRC_REPORT PENDING_FILE OUT_REPORT
#
# The case copies the router's report and appends made-up shorts until it
# holds one more violation than the route_violations row of the pending
# list counts (one, where the list has no such row).

import re
import sys

report_path, pending_path, out_path = sys.argv[1:]

with open(report_path) as report:
    text = report.read()
count = text.count("violation type:")

listed = 0
with open(pending_path) as pending:
    for line in pending:
        fields = line.split(None, 1)
        if fields and fields[0] == "route_violations":
            match = re.match(r"([0-9][0-9,]*) ", fields[1])
            listed = int(match.group(1).replace(",", "")) if match else 0

extra = ("violation type: Short\n"
         "\tsrcs: net:case_net_a net:case_net_b\n"
         "\tbbox = (1.0000, 1.0000) - (1.0100, 1.0100) on Layer M2\n")
with open(out_path, "w") as out:
    out.write(text)
    if text and not text.endswith("\n"):
        out.write("\n")
    out.write(extra * max(1, listed + 1 - count))
