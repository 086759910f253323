#!/usr/bin/env python3
# Windows that sign-off's drc runs covered
import argparse
import glob
import json
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0


def fail(message):
    print("drc_windows: " + message, file=sys.stderr)
    sys.exit(1)


# Find the window of a clip. A clip holds its window and a margin round it, and
# most layers fill it edge to edge, so its box is the largest that is no more than
# a window and a half on a side.
def window_of(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    best = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > 1.5 * width or box.height() > 1.5 * height:
            continue
        if best is None or box.area() > best.area():
            best = box
    if best is None:
        fail("%s holds no layer the size of a window" % path)
    centre = best.center()
    return int(centre.x // width), int(centre.y // height)


parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="sign-off output folders of drc runs")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
arguments = parser.parse_args()

columns = int(-(-arguments.die[0] // WINDOW_UM))
rows = int(-(-arguments.die[1] // WINDOW_UM))
width = arguments.die[0] / columns
height = arguments.die[1] / rows
union = set()
markers = 0
for folder in arguments.folders:
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail("missing %s" % report_path)
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("drc")
    if not check:
        fail("%s has no drc check" % report_path)
    figures = check.get("figures", {})
    if "drc_violations" not in figures or "drc_stock_markers" not in figures:
        fail("%s has no drc figures" % report_path)
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        fail("no window clips in %s/drc" % folder)
    windows = {window_of(clip, width, height) for clip in clips}
    for column, row in windows:
        if not (0 <= column < columns and 0 <= row < rows):
            fail("%s: window %d, %d lies outside the die" % (folder, column, row))
    if len(windows) != len(clips):
        fail("%s: %d clips give %d windows" % (folder, len(clips), len(windows)))
    violations = figures["drc_violations"]["value"]
    markers += violations
    print("%s: %s, %d windows (%d new), %d markers outside the stock rules, %d stock markers" % (
        folder, check.get("status"), len(windows), len(windows - union), violations,
        figures["drc_stock_markers"]["value"]))
    union |= windows

print("union: %d of %d windows, %d markers outside the stock rules" % (len(union), columns * rows, markers))
