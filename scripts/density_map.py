import argparse
import json
import math
import os
import re
import sys

import klayout.db as db

METAL4 = 50
DATATYPES = [0, 2, 22]
SLIT = 24


def kit_rules():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks",
                        "sg13g2_tech_default.json")
    return json.load(open(path))["drc_rules"]


# DESIGN
def read_def(path, macro_sizes):
    die, components = None, []
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as stream:
        for line in stream:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(*numbers[:4])
            match = placement.match(line)
            if match and match.group(2) in macro_sizes:
                if match.group(5) not in ("N", "FS", "S", "FN"):
                    sys.exit("density map: %s is rotated" % match.group(1))
                width, height = macro_sizes[match.group(2)]
                x, y = int(match.group(3)), int(match.group(4))
                components.append((match.group(1), match.group(2), db.Box(x, y, x + width, y + height)))
            if line.startswith("NETS"):
                break
    if die is None:
        sys.exit("density map: no DIEAREA in %s" % path)
    return die, components


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    return sizes


def read_list(path, moves):
    region = db.Region()
    count = 0
    for line in open(path):
        words = line.split()
        if len(words) != 5 or words[0] != "Metal4":
            sys.exit("density map: cannot read '%s' in %s" % (line.rstrip(), path))
        box = db.Box(*[int(value) for value in words[1:]])
        for move in moves:
            region.insert(box.moved(move))
        count += 1
    if not count:
        sys.exit("density map: %s holds no dummy" % path)
    return region


# REGIONS
# A partition: memories, their halos, the strips above and below the
# memories, the rows between them and the column to their right. The top:
# partitions, channels between them, margins beside them and the strips above
# and below.
def partition_regions(die, memories, halo):
    regions = {}
    boxes = sorted(box for _, _, box in memories)
    boxes.sort(key=lambda box: box.bottom)
    regions["memories"] = db.Region()
    regions["halos"] = db.Region()
    for box in boxes:
        regions["memories"].insert(box)
        regions["halos"].insert(box.enlarged(halo, halo))
    regions["halos"] = (regions["halos"] - regions["memories"]) & db.Region(die)
    right = max(box.right for box in boxes) + halo
    low = boxes[0].bottom - halo
    high = boxes[-1].top + halo
    taken = regions["memories"] + regions["halos"]
    regions["top strip"] = db.Region(db.Box(die.left, high, die.right, die.top)) - taken
    regions["bottom strip"] = db.Region(db.Box(die.left, die.bottom, die.right, low)) - taken
    regions["side column"] = db.Region(db.Box(right, low, die.right, high)) - taken
    regions["rows between memories"] = db.Region(db.Box(die.left, low, right, high)) - taken
    return regions


def top_regions(die, partitions):
    regions = {"partitions": db.Region()}
    boxes = sorted((box for _, _, box in partitions), key=lambda box: box.left)
    for box in boxes:
        regions["partitions"].insert(box)
    low, high = boxes[0].bottom, boxes[0].top
    regions["bottom strip"] = db.Region(db.Box(die.left, die.bottom, die.right, low))
    regions["top strip"] = db.Region(db.Box(die.left, high, die.right, die.top))
    regions["margins"] = db.Region(db.Box(die.left, low, boxes[0].left, high))
    regions["margins"].insert(db.Box(boxes[-1].right, low, die.right, high))
    regions["channels"] = db.Region()
    for left, right in zip(boxes, boxes[1:]):
        regions["channels"].insert(db.Box(left.right, low, right.left, high))
    return regions


def windows(die, size, step):
    columns = max(1 + math.floor((die.width() - size) / step), 1)
    rows = max(1 + math.floor((die.height() - size) / step), 1)
    xs = [die.left + index * step for index in range(columns)]
    ys = [die.bottom + index * step for index in range(rows)]
    if die.width() > size + (columns - 1) * step:
        xs.append(die.right - size)
    if die.height() > size + (rows - 1) * step:
        ys.append(die.top - size)
    return [db.Box(x, y, x + size, y + size) & die for y in ys for x in xs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--halo", type=float, default=0.0)
    parser.add_argument("--dummy", nargs="*", default=[], help="NAME=LIST, in this level's coordinates")
    parser.add_argument("--partition-dummy", nargs="*", default=[], help="NAME=LIST, placed in every partition")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    rules = kit_rules()
    sizes = lef_sizes(args.lef)
    die, components = read_def(args.def_file, sizes)
    if not components:
        sys.exit("density map: no macro of %s placed in %s" % (", ".join(sizes), args.def_file))
    if args.level == "partition":
        regions = partition_regions(die, components, round(args.halo * 1000))
    else:
        regions = top_regions(die, components)

    layout = db.Layout()
    layout.read(args.gds)
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit("density map: %s is not in units of 1 nm" % args.gds)
    top = layout.top_cell()
    metal = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(METAL4, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    index = layout.find_layer(METAL4, SLIT)
    if index is not None:
        metal -= db.Region(top.begin_shapes_rec(index))
    metal = metal.merged() & db.Region(die)
    if metal.is_empty():
        sys.exit("density map: no Metal4 in %s" % args.gds)

    sets = {}
    for item in args.dummy + args.partition_dummy:
        if "=" not in item:
            sys.exit("density map: dummy set '%s' is not NAME=LIST" % item)
    for item in args.dummy:
        name, path = item.split("=", 1)
        sets[name] = read_list(path, [db.Vector(0, 0)])
    moves = [db.Vector(box.left, box.bottom) for _, _, box in components]
    for item in args.partition_dummy:
        name, path = item.split("=", 1)
        if args.level != "top":
            sys.exit("density map: partition dummy is placed at the top only")
        sets[name] = sets.get(name, db.Region()) + read_list(path, moves)
    for name in sets:
        if not (sets[name] & metal).is_empty():
            sys.exit("density map: dummy set %s overlaps the layout's Metal4" % name)

    combined = {name: (metal + dummy).merged() for name, dummy in sets.items()}
    scale = 1e-6
    lines = ["map: %s %s, die %.2f x %.2f um" % (args.level, args.gds, die.width() / 1000, die.height() / 1000)]
    header = "%-22s %12s %8s" % ("region", "area um2", "Metal4")
    header += "".join(" %10s" % ("+" + name) for name in sets)
    lines.append("map: " + header)
    rows = [("whole", db.Region(die))] + list(regions.items())
    for name, region in rows:
        area = region.area()
        if not area:
            continue
        line = "%-22s %12.0f %7.2f%%" % (name, area * scale, 100 * (metal & region).area() / area)
        for name in sets:
            line += " %9.2f%%" % (100 * (combined[name] & region).area() / area)
        lines.append("map: " + line)

    size = round(rules["MFil_h_w"] * 1000)
    lines.append("map: windows of %.0f um stepped by %.0f um" % (size / 1000, size / 2000))
    worst = {}
    for window in windows(die, size, size // 2):
        area = window.area()
        line = "window (%4.0f, %4.0f) %7.2f%%" % (window.left / 1000, window.bottom / 1000,
                                                   100 * metal.area(window) / area)
        for name in sets:
            ratio = combined[name].area(window) / area
            low, high = worst.get(name, (1.0, 0.0))
            worst[name] = (min(low, ratio), max(high, ratio))
            line += " %9.2f%%" % (100 * ratio)
        low, high = worst.get("", (1.0, 0.0))
        worst[""] = (min(low, metal.area(window) / area), max(high, metal.area(window) / area))
        lines.append("map: " + line)
    for name, (low, high) in worst.items():
        lines.append("map: worst window %s %.2f%% lowest, %.2f%% highest" % (
            "+" + name if name else "Metal4", 100 * low, 100 * high))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.report, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
