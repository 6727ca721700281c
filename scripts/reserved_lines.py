import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

# Orientations of DEF placements as KLayout rotations and mirrors.
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0}


# TECHNOLOGY
def lef_layer(tech_lef, name, key):
    text = open(tech_lef).read()
    match = re.search(r"LAYER\s+%s\b(.*?)END\s+%s" % (name, name), text, re.S)
    value = match and re.search(r"\b%s\s+([0-9.]+)" % key, match.group(1))
    if not value:
        sys.exit("reserved lines: no %s of %s in %s" % (key, name, tech_lef))
    return float(value.group(1))


# The least Metal4 spacing: the first entry of the spacing table.
def least_spacing(tech_lef, name):
    text = open(tech_lef).read()
    match = re.search(r"LAYER\s+%s\b(.*?)END\s+%s" % (name, name), text, re.S)
    value = match and re.search(r"\bSPACINGTABLE\b.*?\bWIDTH\s+[0.]+\s+([0-9.]+)|\bSPACING\s+([0-9.]+)",
                                match.group(1), re.S)
    if not value:
        sys.exit("reserved lines: no spacing of %s in %s" % (name, tech_lef))
    return float(value.group(1) or value.group(2))


def drawing_layer(map_file, name):
    for line in open(map_file):
        words = line.split()
        if len(words) == 4 and words[0] == name and "NET" in words[1].split(","):
            return int(words[2]), int(words[3])
    sys.exit("reserved lines: no drawing layer for %s in %s" % (name, map_file))


# ABSTRACTS
# The size of each macro, and the Metal4 obstructions of the ones that have
# them, in nm.
def read_lefs(paths):
    macros = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if not size:
                continue
            obstructions = db.Region()
            block = re.search(r"^\s*OBS\b(.*?)^\s*END\b", match.group(2), re.S | re.M)
            if block:
                layer = None
                for statement in block.group(1).split(";"):
                    words = statement.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer == "Metal4":
                        x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                        obstructions.insert(db.Box(x1, y1, x2, y2))
            macros[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000),
                                      obstructions)
    return macros


# LAYOUT
# The die and the placed blocks of a DEF in nm, each block as its master and
# the transformation from the block's own coordinates.
def read_def(path, masters):
    die = None
    placed = []
    inside = False
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS") and not re.search(r"MICRONS\s+1000\b", line):
                sys.exit("reserved lines: %s is not in units of 1 nm" % path)
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placement.match(line)
                if match and match.group(2) in masters:
                    if match.group(5) not in ORIENTATIONS:
                        sys.exit("reserved lines: %s is placed %s in %s" % (match.group(1), match.group(5), path))
                    width, height = masters[match.group(2)][:2]
                    rotation = db.Trans(ORIENTATIONS[match.group(5)], 0, 0)
                    corner = rotation * db.Box(0, 0, width, height)
                    shift = db.Trans(int(match.group(3)) - corner.left, int(match.group(4)) - corner.bottom)
                    placed.append((match.group(2), shift * rotation))
    if die is None:
        sys.exit("reserved lines: no DIEAREA in %s" % path)
    return die, placed


def footprint(masters, name, transform):
    width, height = masters[name][:2]
    return transform * db.Box(0, 0, width, height)


# DRAW
def draw(args):
    masters = read_lefs(args.lef)
    pitch = round(lef_layer(args.tech_lef, "Metal4", "PITCH") * 1000)
    width = round(lef_layer(args.tech_lef, "Metal4", "WIDTH") * 1000)
    die, placed = read_def(args.def_file, masters)

    # The memories of this level, and those inside its blocks.
    memories = db.Region()
    blocks = db.Region()
    slots = db.Region()
    inner = read_def(args.block_def, masters)[1] if args.block else []
    for name, transform in placed:
        if name not in args.block:
            memories.insert(footprint(masters, name, transform))
            continue
        outline = footprint(masters, name, transform)
        blocks.insert(outline)
        slots += db.Region(outline) - masters[name][2].transformed(transform)
        for inner_name, inner_transform in inner:
            memories.insert(footprint(masters, inner_name, transform * inner_transform))
    if args.block and blocks.is_empty():
        sys.exit("reserved lines: no instance of %s in %s" % (", ".join(args.block), args.def_file))
    if memories.is_empty():
        sys.exit("reserved lines: no memory placed in %s" % args.def_file)

    # One line on every reserved centre line, counted from the level's own
    # x = 0, cut where it would cross a memory.
    lines = db.Region()
    count = 0
    x = args.phase * pitch
    while x < die.right:
        lines.insert(db.Box(x - width // 2, die.bottom, x + width // 2, die.top))
        count += 1
        x += 4 * pitch
    lines = (lines - memories).merged()

    # Over a block, the line must run in its abstract's slots exactly.
    if not blocks.is_empty():
        inside = lines & blocks
        narrowed = db.Region()
        for polygon in slots.merged().each():
            box = polygon.bbox()
            centre = (box.left + box.right) // 2
            if box.width() > width and box.height() > 0:
                narrowed.insert(db.Box(centre - width // 2, box.bottom, centre + width // 2, box.top))
        difference = inside ^ narrowed
        if not difference.is_empty():
            sys.exit("reserved lines: the lines over the blocks differ from the slots of their abstract "
                     "in %d places, first at %s" % (difference.count(), difference.bbox()))

    # Lines may be made to stop one spacing short of each memory, whose own
    # Metal4 reaches its outline.
    if args.stop_short:
        lines -= memories.sized(0, round(least_spacing(args.tech_lef, "Metal4") * 1000), 2)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("reserved lines: no cell %s in %s" % (args.top, args.gds))
    number, datatype = drawing_layer(args.map, "Metal4")
    top.shapes(layout.layer(number, datatype)).insert(lines)
    layout.write(args.out_gds)
    with open(args.out_gds + ".txt", "w") as stream:
        for polygon in lines.each():
            box = polygon.bbox()
            stream.write("Metal4 %d %d %d %d\n" % (box.left, box.bottom, box.right, box.top))
    length = sum(polygon.bbox().height() for polygon in lines.each()) / 1e6
    print("reserved lines: %d tracks, %d lines, %.1f mm of %.2f um Metal4 on %d/%d, %d memories%s" % (
        count, lines.count(), length, width / 1000, number, datatype, memories.count(),
        ", lines over %d blocks match their slots" % blocks.count() if not blocks.is_empty() else ""))


# MARKERS
# A marker found in a cell of the layout is given in that cell's coordinates,
# with the cell's placements up to the top.
def placements(database, cell_id):
    references = list(database.cell_by_id(cell_id).each_reference())
    if not references:
        return [db.DCplxTrans()]
    return [above * reference.trans for reference in references
            for above in placements(database, reference.parent_cell_id)]


# Every marker of the deck's reports by rule, those within a reach of a drawn
# line, and of those the ones at a line's end, where it stops at a memory. A
# marker without a shape cannot be placed, so it fails as well. The density
# rules mark whole windows of the die, which are counted apart.
WINDOW = 100.0
def markers(args):
    lines = db.Region()
    ends = db.Region()
    reach = round(args.reach * 1000)
    for line in open(args.lines):
        words = line.split()
        if len(words) != 5 or words[0] != "Metal4":
            sys.exit("reserved lines: cannot read '%s' in %s" % (line.strip(), args.lines))
        box = db.Box(*(int(value) for value in words[1:]))
        lines.insert(box)
        for y in (box.bottom, box.top):
            ends.insert(db.Box(box.left, y, box.right, y).enlarged(reach, reach))
    if lines.is_empty():
        sys.exit("reserved lines: no line in %s" % args.lines)
    near = lines.sized(reach)
    reports = sorted(glob.glob(os.path.join(args.run_dir, "*.lyrdb")))
    if not reports:
        sys.exit("reserved lines: no report in %s" % args.run_dir)
    counts = {}
    for path in reports:
        database = rdb.ReportDatabase("")
        database.load(path)
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            box = db.DBox()
            for value in item.each_value():
                for kind in ("box", "polygon", "edge_pair", "edge", "path"):
                    if getattr(value, "is_" + kind)():
                        box += getattr(value, kind)().bbox()
            marker = db.Region()
            if not box.empty():
                # A marker may be a single point.
                for transform in placements(database, item.cell_id()):
                    marker.insert((transform * box).enlarged(0.001, 0.001).to_itype(0.001))
            window = box.width() >= WINDOW and box.height() >= WINDOW
            close = not window and not (near & marker).is_empty()
            at_end = close and not (ends & marker).is_empty()
            count = counts.setdefault(rule, {"total": 0, "along": 0, "end": 0, "unplaced": 0, "window": 0})
            count["total"] += 1
            count["along"] += close and not at_end
            count["end"] += at_end
            count["unplaced"] += marker.is_empty()
            count["window"] += window
    print("reserved lines: %d reports in %s, %d lines" % (len(reports), args.run_dir, lines.count()))
    for rule, count in sorted(counts.items()):
        print("reserved lines: %-12s %6d markers, %d along a line, %d at a line's end%s%s" % (
            rule, count["total"], count["along"], count["end"],
            ", %d without a shape" % count["unplaced"] if count["unplaced"] else "",
            ", %d density windows" % count["window"] if count["window"] else ""))
    along, end, unplaced, window, total = (sum(count[key] for count in counts.values())
                                           for key in ("along", "end", "unplaced", "window", "total"))
    failed = along + end + unplaced
    print("reserved lines: %s, %d markers within %.1f um of a line (%d along it, %d at its end), "
          "%d without a shape, %d density windows, %d elsewhere" % (
              "FAIL" if failed else "PASS", along + end, args.reach, along, end, unplaced, window,
              total - failed - window))
    return 1 if failed else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--gds", required=True)
    drawing.add_argument("--top", required=True)
    drawing.add_argument("--def", dest="def_file", required=True)
    drawing.add_argument("--block", nargs="*", default=[])
    drawing.add_argument("--block-def")
    drawing.add_argument("--tech-lef", required=True)
    drawing.add_argument("--lef", nargs="+", required=True)
    drawing.add_argument("--map", required=True)
    drawing.add_argument("--phase", type=int, required=True)
    drawing.add_argument("--stop-short", action="store_true")
    drawing.add_argument("--out-gds", required=True)
    reading = commands.add_parser("markers")
    reading.add_argument("--lines", required=True)
    reading.add_argument("--run-dir", required=True)
    reading.add_argument("--reach", type=float, default=1.0)
    ARGS = parser.parse_args()
    if ARGS.command == "draw":
        draw(ARGS)
    else:
        sys.exit(markers(ARGS))
