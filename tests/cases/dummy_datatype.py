import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--list", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# FAULT
# Every listed rectangle of the top cell moves from the Metal4 drawing
# datatype to the fill datatype, as a fill stage that wrote the dummy as fill
# would leave it.
layout = db.Layout(True)
layout.read(args.gds)
cell = layout.cell(args.top)
drawing = layout.layer(50, 0)
filler = layout.layer(50, 22)
listed = set()
for line in open(args.list):
    words = line.split()
    listed.add(tuple(int(value) for value in words[1:5]))
moved = [shape for shape in cell.shapes(drawing).each()
         if shape.is_box() and (shape.box.left, shape.box.bottom, shape.box.right, shape.box.top) in listed]
if not moved:
    sys.exit("fault: no listed rectangle on 50/0 in %s" % args.top)
for shape in moved:
    cell.shapes(filler).insert(shape.box)
    cell.shapes(drawing).erase(shape)
layout.write(args.out)
print("fault: %d of %d listed rectangles moved to 50/22" % (len(moved), len(listed)))
