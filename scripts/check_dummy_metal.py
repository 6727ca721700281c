import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit("Error: %s" % message)


def map_layer(map_file, name, purpose):
    for line in open(map_file):
        words = line.split()
        if len(words) == 4 and words[0] == name and purpose in words[1].split(","):
            return int(words[2]), int(words[3])
    fail("no %s layer for %s in %s" % (purpose, name, map_file))


# DUMMY LIST
# Lines "Metal4 x1 y1 x2 y2" in DEF units of 1 nm. A line of any other form,
# or an empty list, stops the check.
def read_dummy(path, dbu):
    if not os.access(path, os.R_OK):
        fail("cannot read the dummy metal list '%s'" % path)
    scale = 0.001 / dbu
    if abs(scale - round(scale)) > 1e-9:
        fail("a GDS unit of %g um does not divide 1 nm" % dbu)
    boxes = []
    for number, line in enumerate(open(path), 1):
        match = re.fullmatch(r"Metal4\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*", line.rstrip("\n"))
        x1, y1, x2, y2 = (int(value) * round(scale) for value in match.groups()) if match else (0, 0, 0, 0)
        if not match or x1 >= x2 or y1 >= y2:
            fail("line %d of %s is no Metal4 rectangle: '%s'" % (number, path, line.rstrip()))
        boxes.append(db.Box(x1, y1, x2, y2))
    if not boxes:
        fail("%s lists no dummy metal" % path)
    return boxes


# Each listed rectangle must be covered by the cell's own shapes on the
# drawing datatype, and none may overlap a fill shape of the cell or below.
def check_cell(layout, name, boxes, drawing, filler):
    cell = layout.cell(name)
    if cell is None:
        fail("no cell %s in the GDS" % name)
    listed = db.Region()
    listed.merged_semantics = False
    for box in boxes:
        listed.insert(box)
    drawn = db.Region(cell.shapes(drawing)) if drawing is not None else db.Region()
    filled = db.Region(cell.begin_shapes_rec(filler)) if filler is not None else db.Region()
    missing = listed.not_inside(drawn).count()
    on_fill = listed.overlapping(filled).count()
    return [name, len(boxes), len(boxes) - missing, missing, on_fill]


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--list", required=True)
parser.add_argument("--block")
parser.add_argument("--block-list")
parser.add_argument("--streamed", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

if os.path.exists(args.report):
    os.remove(args.report)
if not os.access(args.gds, os.R_OK):
    fail("cannot read %s" % args.gds)
drawing_layer = map_layer(args.map, "Metal4", "NET")
fill_layer = map_layer(args.map, "Metal4", "FILL")
layout = db.Layout()
layout.read(args.gds)
drawing = layout.find_layer(*drawing_layer)
filler = layout.find_layer(*fill_layer)

# CELLS
rows = [check_cell(layout, args.top, read_dummy(args.list, layout.dbu), drawing, filler)]
if args.block:
    if not args.block_list:
        fail("no dummy metal list for %s" % args.block)
    rows.append(check_cell(layout, args.block, read_dummy(args.block_list, layout.dbu), drawing, filler))

# ADDED SHAPES
# The level's top cell may gain on Metal4 only the listed pieces between the
# GDS as streamed from the layout and the final GDS.
if not os.access(args.streamed, os.R_OK):
    fail("cannot read %s" % args.streamed)
streamed = db.Layout()
streamed.read(args.streamed)
if streamed.cell(args.top) is None:
    fail("no cell %s in %s" % (args.top, args.streamed))


def count(target, number, datatype):
    index = target.find_layer(number, datatype)
    return 0 if index is None else target.cell(args.top).shapes(index).size()


added_drawing = count(layout, *drawing_layer) - count(streamed, *drawing_layer)
added_fill = count(layout, *fill_layer) - count(streamed, *fill_layer)

# REPORT
drawing_name = "%d/%d" % drawing_layer
fill_name = "%d/%d" % fill_layer
listed = sum(row[1] for row in rows)
found = sum(row[2] for row in rows)
on_fill = sum(row[4] for row in rows)
added_passed = added_drawing == rows[0][1] and added_fill == 0
passed = found == listed and on_fill == 0 and added_passed
title = "Dummy metal in the GDS of %s" % args.top
summary = "%d of %d on %s, %d on %s" % (found, listed, drawing_name, on_fill, fill_name)
limit = "all on %s, none on %s" % (drawing_name, fill_name)
result = "pass" if found == listed and on_fill == 0 else "FAIL"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  " + "   ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows] + [""]


text = [title, "=" * len(title), "", "GDS: %s" % args.gds, ""]
added = "%d on %s, %d on %s added to %s" % (added_drawing, drawing_name, added_fill, fill_name, args.top)
added_limit = "the %d listed on %s, none on %s" % (rows[0][1], drawing_name, fill_name)
text += table([["Rule", "Measured", "Limit", "Result"], ["dummy-datatype", summary, limit, result],
               ["dummy-added", added, added_limit, "pass" if added_passed else "FAIL"]])
text += ["Each rectangle of a cell's dummy list must be drawn in that cell on the",
         "Metal4 drawing layer %s, and none may lie on the fill datatype %s." % (drawing_name, fill_name), ""]
text += table([["Cell", "Listed", "On %s" % drawing_name, "Missing", "On %s" % fill_name]] +
              [[str(value) for value in row] for row in rows])
text += ["compliance: %s" % ("PASS" if passed else "FAIL")]
with open(args.report + ".tmp", "w") as stream:
    stream.write("\n".join(text) + "\n")
os.replace(args.report + ".tmp", args.report)
print("compliance: %-16s %-6s %s (limit %s)" % ("dummy-datatype", "pass" if found == listed and on_fill == 0 else "FAIL",
                                                summary, limit))
print("compliance: %-16s %-6s %s (limit %s)" % ("dummy-added", "pass" if added_passed else "FAIL", added, added_limit))
sys.exit(0 if passed else 1)
