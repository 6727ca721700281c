import sys

import klayout.db as db

# BASE-LAYER FILL AND DUMMY METAL
# Each file's shapes are copied into the design's top cell, beside the
# streamed layout and never inside a cell. The dummy metal keeps the drawing
# datatype that it was written on.
if len(sys.argv) < 4:
    sys.exit("usage: merge_fill.py LAYOUT_GDS FILL_GDS [FILL_GDS ...] OUTPUT_GDS")
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for path in sys.argv[2:-1]:
    fill = db.Layout()
    fill.read(path)
    if fill.top_cell().name != top.name:
        sys.exit("merge fill: %s holds %s, not %s" % (path, fill.top_cell().name, top.name))
    if abs(fill.dbu - layout.dbu) > 1e-9:
        sys.exit("merge fill: database units differ in %s" % path)
    count = 0
    for index in fill.layer_indexes():
        info = fill.get_info(index)
        shapes = fill.top_cell().shapes(index)
        top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
        count += shapes.size()
    if not count:
        sys.exit("merge fill: %s holds no shape" % path)
    print("merge fill: %d shapes from %s into %s" % (count, path, top.name))
layout.write(sys.argv[-1])
