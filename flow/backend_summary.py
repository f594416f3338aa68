#!/usr/bin/env python3
"""Back-end figures of each stage, from the stage reports and logs, as one table."""

import re
import sys
from pathlib import Path

SLACK = re.compile(
    r"setup slow\s+(?P<setup>-?[\d.]+) ps\s+tns\s+(?P<setup_tns>-?[\d.]+) ps\s+"
    r"hold (?P<corner>\w+)\s+(?P<hold>-?[\d.]+) ps\s+tns\s+(?P<hold_tns>-?[\d.]+) ps(?:\s+cells (?P<cells>\d+))?")

# Stage, its logs, and the report whose last slack line it ends on
STAGES = [
    ("cts", ["6_1_cts_tree", "6_1_cts"], "cts_timing.txt"),
    ("route-global", ["6_2_route_global"], "route_global_timing.txt"),
    ("route", ["6_3_route"], None),
    ("finish", ["6_4_finish"], "finish_timing.txt"),
    ("eco", ["7_eco"], "eco_timing.txt"),
]


def seconds(build, logs):
    total = 0.0
    for log in logs:
        path = build / "logs" / f"{log}.time"
        if not path.exists():
            return None
        found = re.search(r"^([\d.]+) s$", path.read_text(), re.M)
        if not found:
            return None
        total += float(found[1])
    return total


def last_slack(path):
    if not path.exists():
        return None
    found = [match.groupdict() for match in map(SLACK.search, path.read_text().splitlines()) if match]
    return found[-1] if found else None


def overflow(build):
    log = build / "logs" / "6_2_route_global.log"
    if not log.exists():
        return None
    totals = re.findall(r"^Total\s.*?(\d+)\s*$", log.read_text(), re.M)
    return int(totals[-1]) if totals else None


def violations(build):
    report = build / "reports" / "route_detail.txt"
    if not report.exists():
        return None
    return int(re.search(r"router violations (\d+)", report.read_text())[1])


def main():
    build = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow")
    rows = [("stage", "time (min)", "setup WNS (ps)", "setup TNS (ps)", "hold WNS (ps)", "hold TNS (ps)",
             "overflow", "DRC", "cells")]
    for stage, logs, report in STAGES:
        time = seconds(build, logs)
        slack = last_slack(build / "reports" / report) if report else None
        row = [stage, f"{time / 60:.1f}" if time is not None else "-"]
        if slack:
            row += [slack["setup"], slack["setup_tns"], f"{slack['hold']} ({slack['corner']})", slack["hold_tns"]]
        else:
            row += ["-"] * 4
        row.append(str(overflow(build)) if stage == "route-global" and overflow(build) is not None else "-")
        row.append(str(violations(build)) if stage == "route" and violations(build) is not None else "-")
        row.append(slack["cells"] if slack and slack["cells"] else "-")
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows]
    text = "\n".join(lines) + "\n"
    (build / "reports" / "backend_summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
