import argparse
import sys

import klayout.db as db

# FAULT
# A Metal4 fill shape between two neighbouring lines, 0.31 um from each centre
# line as the block's own wires keep, halfway up their common length. With
# --drawing it is a dummy piece on the drawing layer instead, 0.32 um from
# each centre line, which keeps M4.b but not M4.e.
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lines", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--drawing", action="store_true")
args = parser.parse_args()

fill_layer = None
for line in open(args.map):
    words = line.split()
    if len(words) == 4 and words[0] == "Metal4" and words[1] == ("NET,SPNET,PIN,LEFPIN,VIA" if args.drawing else "FILL"):
        fill_layer = int(words[2]), int(words[3])
if fill_layer is None:
    sys.exit("fault: no Metal4 fill layer in %s" % args.map)

boxes = sorted(db.Box(*(int(value) for value in line.split()[1:])) for line in open(args.lines))
fault = None
for left in boxes:
    for right in boxes:
        bottom, top = max(left.bottom, right.bottom), min(left.top, right.top)
        if right.left > left.right and top - bottom > 20000:
            middle = (bottom + top) // 2
            keep = (320 if args.drawing else 310) - left.width() // 2
            fault = db.Box(left.right + keep, middle, right.left - keep, middle + 5000)
            break
    if fault:
        break
if fault is None:
    sys.exit("fault: no two neighbouring lines in %s" % args.lines)

layout = db.Layout()
layout.read(args.gds)
layout.cell(args.top).shapes(layout.layer(*fill_layer)).insert(fault)
layout.write(args.out)
print("fault: Metal4 %s %s, %.2f um from the centres of the lines beside it" % (
    "dummy" if args.drawing else "fill", fault.to_dtype(layout.dbu), 0.32 if args.drawing else 0.31))
