#!/usr/bin/env python3
"""Write the short excerpts of a whole sign-off run that runs/ keeps.

For each mode, the path with the least slack in the run's setup report at ss_100C_1v60 and in its
hold report at ff_n40C_1v95, and the five worst points of each rail's static IR drop. It fails on a
missing report, a report without a path, a path without a slack, or a voltage table that cannot
be read.

    python3 scripts/signoff_excerpts.py build/signoff/kutno_uwd "Run R5: ..." > runs/r5_signoff_excerpts.txt
"""
import csv
import re
import sys
from pathlib import Path

CHECKS = [("func", "setup", "ss_100C_1v60"), ("func", "hold", "ff_n40C_1v95"),
          ("shift", "setup", "ss_100C_1v60"), ("shift", "hold", "ff_n40C_1v95")]
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    raise SystemExit(f"signoff_excerpts: {message}")


def paths_of(report):
    """Split a report into paths, each a list of lines from Startpoint to its slack line."""
    paths, current = [], None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            if current is not None:
                fail(f"a path without a slack line in {report}")
            current = [line]
        elif current is not None:
            current.append(line)
            match = SLACK.match(line)
            if match:
                paths.append((float(match.group(1)), current))
                current = None
    if current is not None:
        fail(f"the last path of {report} has no slack line")
    if not paths:
        fail(f"no path in {report}")
    return paths


def worst_points(table, rail, count=5):
    with open(table) as f:
        rows = list(csv.reader(f))
    if len(rows) < 2 or rows[0][-1] != "Voltage":
        fail(f"{table} has no voltage column")
    try:
        points = [(float(r[-1]), r) for r in rows[1:]]
    except (ValueError, IndexError) as err:
        fail(f"unreadable row in {table}: {err}")
    # VPWR is worst at its lowest voltage, VGND at its highest
    points.sort(key=lambda p: p[0], reverse=(rail == "VGND"))
    return rows[0], [r for _, r in points[:count]], len(points)


def main():
    if len(sys.argv) != 3:
        fail("usage: signoff_excerpts.py SIGNOFF_FOLDER TITLE")
    folder, title = Path(sys.argv[1]), sys.argv[2]
    out = [title, "Each timing excerpt is the path with the least slack in the named report of the run's folder.", ""]
    for mode, check, corner in CHECKS:
        report = folder / "timing" / mode / corner / f"{check}.rpt"
        if not report.is_file():
            fail(f"no {report}")
        paths = paths_of(report)
        slack, lines = min(paths, key=lambda p: p[0])
        out.append(f"== {mode}, {check} at {corner}: least slack {slack:+.4f} ns of {len(paths)} paths in "
                   f"{report.relative_to(folder)}")
        out += lines + [""]
    for rail in ("VPWR", "VGND"):
        table = folder / "ir" / f"{rail}.voltage.csv"
        if not table.is_file():
            fail(f"no {table}")
        header, rows, total = worst_points(table, rail)
        out.append(f"== {rail}, the five worst of {total} points in {table.relative_to(folder)}")
        out += [",".join(header)] + [",".join(r) for r in rows] + [""]
    print("\n".join(out).rstrip())


if __name__ == "__main__":
    main()
