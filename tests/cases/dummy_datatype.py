import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--list", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--unlisted", action="store_true")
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
# With --unlisted, one rectangle beside the first listed one is added on the
# drawing datatype instead, as a stage that drew more than it listed would.
if args.unlisted:
    box = moved[0].box
    cell.shapes(drawing).insert(box.moved(0, box.height() + 1000))
    layout.write(args.out)
    print("fault: one unlisted rectangle on 50/0 beside %s" % box)
    sys.exit(0)
for shape in moved:
    cell.shapes(filler).insert(shape.box)
    cell.shapes(drawing).erase(shape)
layout.write(args.out)
print("fault: %d of %d listed rectangles moved to 50/22" % (len(moved), len(listed)))
