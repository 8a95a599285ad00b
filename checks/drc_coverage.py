#!/usr/bin/env python3
"""DRC window coverage"""

import argparse
import glob
import json
import os
import re
import statistics
import sys

import klayout.db as db


def die_windows(report):
    with open(report) as handle:
        notes = json.load(handle)["checks"]["drc"]["notes"]
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    sys.exit(f"drc coverage: {report} gives no window count")


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    lefts, bottoms, rights, tops = [], [], [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > die.width() / 8 or box.height() > die.height() / 8:
            continue
        lefts.append(box.left)
        bottoms.append(box.bottom)
        rights.append(box.right)
        tops.append(box.top)
    if len(lefts) < 3:
        sys.exit(f"drc coverage: can't place {path}, only {len(lefts)} layers lie within one window")
    centre = ((statistics.median(lefts) + statistics.median(rights)) / 2,
              (statistics.median(bottoms) + statistics.median(tops)) / 2)
    return centre, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="output folders of drc runs")
    parser.add_argument("--columns", type=int, default=27)
    parser.add_argument("--rows", type=int, default=17)
    args = parser.parse_args()

    covered = set()
    total = None
    for run in args.runs:
        drawn, windows = die_windows(os.path.join(run, "report.json"))
        if windows != args.columns * args.rows:
            sys.exit(f"drc coverage: {run} has {windows} windows, not {args.columns} by {args.rows}")
        total = windows
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if len(paths) != drawn:
            sys.exit(f"drc coverage: {run} ran {drawn} windows but holds {len(paths)}")
        cells = set()
        for path in paths:
            (x, y), die = window_centre(path)
            column = int((x - die.left) / (die.width() / args.columns))
            row = int((y - die.bottom) / (die.height() / args.rows))
            cells.add((column, row))
        if len(cells) != drawn:
            sys.exit(f"drc coverage: {run}'s {drawn} windows fall on {len(cells)} grid places")
        new = len(cells - covered)
        covered |= cells
        print(f"drc coverage: {run}: {drawn} windows, {new} new, {len(covered)} of {total} so far "
              f"({100.0 * len(covered) / total:.1f}%)")
    print(f"drc coverage: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}% of the die)")


if __name__ == "__main__":
    main()
