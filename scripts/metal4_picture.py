import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# METAL4 PICTURE
# The level's Metal4 from the final GDS, over the whole level or a window.
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--dummy", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
metal4 = layout.find_layer(50, 0)
if metal4 is None:
    sys.exit("picture: no Metal4 in %s" % args.gds)

# Every Metal4 shape in grey, and the dummy pieces of the list drawn over
# them in orange.
routed = layout.layer(1050, 0)
dummy = layout.layer(1050, 1)
for number, datatype in ((50, 0), (50, 2), (50, 22)):
    index = layout.find_layer(number, datatype)
    if index is not None:
        for cell in layout.each_cell():
            cell.shapes(routed).insert(cell.shapes(index))
count = 0
for line in open(args.dummy):
    words = line.split()
    if len(words) != 5 or words[0] != "Metal4":
        sys.exit("picture: cannot read '%s' in %s" % (line.rstrip(), args.dummy))
    top.shapes(dummy).insert(db.Box(*(int(value) for value in words[1:])))
    count += 1
if not count:
    sys.exit("picture: %s holds no dummy" % args.dummy)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, colour in ((routed, 0x707070), (dummy, 0xe07000)):
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@1" % (layout.get_info(index).layer, layout.get_info(index).datatype)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
box = db.DBox(*args.window) if args.window else top.dbbox()
height = round(args.width * box.height() / box.width())
view.save_image_with_options(args.out, args.width, height, 0, 0, 0, box, False)
print("picture: %s, %.1f x %.1f um" % (args.out, box.width(), box.height()))
