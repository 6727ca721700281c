import argparse
import json
import math
import os
import re
import sys
import time

import klayout.db as db

# KIT RULES
RULE_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ACTIV, GATPOLY, CONT, NSD, PSD, TRANS, SALBLOCK, NWELL, NBULAY, PWELL = 1, 5, 6, 7, 14, 26, 28, 31, 32, 46
BLOCK_DATATYPE = 21
NARROW_STEP = 0.05


def kit_rules():
    path = os.path.join(os.environ["PDK_ROOT"], RULE_DECKS, "sg13g2_tech_default.json")
    return json.load(open(path))["drc_rules"]


def metal_rules(rules, name):
    # Fill of the thin metals is as wide as MFil.a1 at least and as MFil.a2 at
    # most; the kit's generator size and space set the first pattern.
    if name.startswith("TopMetal"):
        key = "TM1Fil" if name == "TopMetal1" else "TM2Fil"
        bounds = (rules["TM1_c"], rules["TM1_d"]) if name == "TopMetal1" else (rules["TM2_c"], rules["TM2_d"])
        return {"min": rules[key + "_a"], "max": rules[key + "_a1"], "space": rules[key + "_b"], "global": bounds,
                "gap_space": rules[key + "_b"],
                "to_metal": rules[key + "_c"], "size": (rules[key + "_size_x"], rules[key + "_size_y"]),
                "pattern_space": rules[key + "_space"]}
    bounds = (rules["M1_j"], rules["M1_k"]) if name == "Metal1" else (rules["Mn_j"], rules["Mn_k"])
    return {"min": rules["MFil_a1"], "max": rules["MFil_a2"], "space": max(rules["MFil_b"], rules["MFil_c"]),
            "global": bounds, "gap_space": max(rules["MFil_b"], rules["MFil_c"]),
            "to_metal": rules["MFil_c"], "size": (rules["MFil_size_x"], rules["MFil_size_y"]),
            "pattern_space": rules["MFil_space"]}


# LAYER NUMBERS
# The metal layers' numbers come from the platform's stream map, the same map
# that writes the GDS, and its fill purpose must be the fill datatype that the
# base-layer fill uses too.
def read_map(path):
    drawing, fill = {}, set()
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = words
        if name not in METALS:
            continue
        if "NET" in purposes.split(","):
            drawing[name] = int(number)
        if purposes == "FILL" and int(datatype) == FILL_DATATYPE:
            fill.add(name)
    missing = [name for name in METALS if name not in drawing or name not in fill]
    if missing:
        sys.exit("fill: no stream layer for %s in %s" % (", ".join(missing), path))
    return drawing


def lef_layer(tech_lef, name, key):
    text = open(tech_lef).read()
    match = re.search(r"LAYER\s+%s\b(.*?)END\s+%s" % (name, name), text, re.S)
    value = match and re.search(r"\b%s\s+([A-Z0-9.]+)" % key, match.group(1))
    if not value:
        sys.exit("fill: no %s of %s in %s" % (key, name, tech_lef))
    return value.group(1)


# DESIGN
def read_design(args):
    cell_layouts = []
    for path in args.cell_gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = [args.tech_lef] + args.lef
    config.read_lef_with_def = False
    config.macro_layouts = cell_layouts
    config.net_property_name = "net"
    config.produce_fills = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout, cell_layouts


def macro_sizes(lefs, names):
    sizes = {}
    for lef in lefs:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(lef).read(), re.S | re.M):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if match.group(1) in names and size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    missing = [name for name in names if name not in sizes]
    if missing:
        sys.exit("fill: no LEF size for %s" % ", ".join(missing))
    return sizes


def def_header(path, sizes):
    die = None
    trunks = set()
    supplies = set()
    components = []
    section = None
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    net_start = re.compile(r"^\s*-\s+(\S+)")
    rule_pattern = re.compile(r"\+\s*NONDEFAULTRULE\s+%s\b" % re.escape(ARGS.trunk_rule))
    net = None
    with open(path) as stream:
        for line in stream:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            if line.startswith(("COMPONENTS", "SPECIALNETS", "NETS", "END ")):
                section = line.split()[0]
            elif section == "COMPONENTS":
                match = placement.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)), int(match.group(4))
                    components.append((match.group(2), db.Box(x, y, x + round(width * 1000), y + round(height * 1000))))
            elif section == "SPECIALNETS" and re.match(r"^\s*-\s", line):
                supplies.add(line.split()[1])
            elif section == "NETS":
                # A net's rule may stand on any line of its statement.
                match = net_start.match(line)
                if match:
                    net = match.group(1).replace("\\", "")
                if net and rule_pattern.search(line):
                    trunks.add(net)
    if die is None:
        sys.exit("fill: no DIEAREA in %s" % path)
    if not re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+1000\b", open(path).read(4000)):
        sys.exit("fill: %s is not in units of 1 nm" % path)
    return die, trunks, supplies, components


def region_of(layout, top, number, datatypes, near=None):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if near is None:
            region += db.Region(top.begin_shapes_rec(index))
        else:
            region.insert(db.RecursiveShapeIterator(layout, top, index, near, True))
    return region


# PATTERN
# Rectangles of one size on a regular pitch, placed where they fit whole in
# the allowed region. Returns the placed boxes and the region left over, less
# the given spacing around what was placed.
def place_pattern(layout, region, width, height, pitch_x, pitch_y, spacing):
    if region.is_empty():
        return db.Region(), region
    dbu = layout.dbu
    cell = layout.create_cell("FILL_PATTERN_%d" % layout.cells())
    target = layout.create_cell("FILL_TARGET_%d" % layout.cells())
    marker = layout.layer(999, 0)
    box = db.Box(0, 0, round(width / dbu), round(height / dbu))
    cell.shapes(marker).insert(box)
    target.fill_region(region, cell.cell_index(), box, db.Vector(round(pitch_x / dbu), 0),
                       db.Vector(0, round(pitch_y / dbu)), None, None,
                       db.Vector(0, 0), None)
    # Copy the shapes out: a region made from the iterator would still read
    # the cells deleted below.
    placed = db.Region()
    placed.insert(target.begin_shapes_rec(marker))
    left = region - placed.sized(round(spacing / dbu))
    target.delete()
    cell.delete()
    layout.delete_layer(marker)
    return placed, left


def clean(layout, shapes, allowed, space, grid):
    # Moves each shape onto the manufacturing grid, keeps those inside the
    # allowed region, and drops both shapes of any pair closer than the fill
    # space, which shapes from neighbouring pieces of the region can be.
    snapped = db.Region()
    for polygon in shapes.each():
        box = polygon.bbox()
        snapped.insert(box.moved(-(box.left % grid), -(box.bottom % grid)))
    snapped = snapped.inside(allowed)
    close = snapped.space_check(round(space / layout.dbu)).polygons(1)
    return snapped.not_interacting(close)


def fill_metal(layout, allowed, rule, horizontal, height=None):
    # Squares of the greatest width first, at the kit's generator space, then
    # bars of the least width along the layer's direction, then squares of
    # the least width, both at the least fill space, in the gaps that are
    # left.
    large, small = rule["max"], rule["min"]
    shapes = [(large, height or large, rule["pattern_space"]), (large, small, rule["gap_space"]),
              (small, small, rule["gap_space"])]
    placed = db.Region()
    left = allowed
    for width, length, space in shapes:
        if not horizontal:
            width, length = length, width
        more, left = place_pattern(layout, left, width, length, width + space, length + space, rule["space"])
        placed += more
    return placed


# DUMMY METAL
# Floating rectangles on a layer's drawing datatype, in the room that the
# routed design leaves between the reserved tracks. Bands run along the
# layer: the whole width between two reserved tracks' keep-outs where it is
# free, and otherwise the part beside a wire on the first or the last free
# track. Each band is cut into pieces of the given length and gap, and a
# piece shorter than the least length is dropped.
def dummy_bands(layout, allowed, rules, centres, pitch, width, extent):
    um = lambda value: round(value / layout.dbu)
    keep = width / 2 + rules["Mn_e"]
    beside = width / 2 + rules["MFil_c"]
    spans = [(keep, 4 * pitch - keep), (pitch + beside, 4 * pitch - keep), (keep, 3 * pitch - beside)]
    # Then the narrowest band that M4.e binds, stepped across the period,
    # for the room left beside vias, pins and trunks off the tracks.
    narrow = round((math.floor(rules["Mn_e_w"] / NARROW_STEP + 1e-9) + 1) * NARROW_STEP, 3)
    offset = keep
    while offset + narrow <= 4 * pitch - keep + 1e-9:
        spans.append((offset, offset + narrow))
        offset += NARROW_STEP
    bands = []
    for left, right in spans:
        if right - left < rules["Mn_e_w"]:
            sys.exit("dummy: band %.3f to %.3f um is narrower than M4.e's width" % (left, right))
        stripes = db.Region()
        for centre in centres:
            stripes.insert(db.Box(centre + um(left), extent.bottom, centre + um(right), extent.top))
        bands.append((um(right - left), stripes))
    return bands


def draw_dummy(layout, allowed, bands, length, gap, shortest, extent):
    pieces = db.Region()
    cuts = db.Region()
    y = extent.bottom + length
    while y < extent.top:
        cuts.insert(db.Box(extent.left, y, extent.right, y + gap))
        y += length + gap
    for width, stripes in bands:
        half = width // 2 - 1
        room = (allowed & stripes).sized(-half, 0, 2).sized(half, 0, 2)
        room = (room - cuts).sized(0, -(shortest // 2), 2).sized(0, shortest // 2, 2)
        room = room & stripes
        for polygon in room.each():
            if not polygon.is_box() or polygon.bbox().width() != width:
                sys.exit("dummy: piece %s is not a band-wide rectangle" % polygon)
        pieces += room
        allowed = allowed - room.sized(gap)
    return pieces


def dummy_metal(layout, rules, outline, blocks, macros, metal, filler, fill_drawn, nofill, trunk, pins, centres,
                pitch, width):
    um = lambda value: round(value / layout.dbu)
    to_metal = rules["MFil_c"]
    area = outline.sized(-um(ARGS.dummy_inside)) - blocks.sized(um(ARGS.dummy_outside)) - \
        macros.sized(um(ARGS.dummy_halo))
    blocked = (metal + filler + fill_drawn).sized(um(to_metal)) + nofill
    blocked += (trunk + pins).sized(um(2 * to_metal))
    allowed = (area - blocked).merged()
    extent = outline.bbox()
    bands = dummy_bands(layout, allowed, rules, centres, pitch, width, extent)
    room = (allowed & bands[0][1]).area() / outline.area()
    pieces = draw_dummy(layout, allowed, bands, um(ARGS.dummy_length), um(ARGS.dummy_gap), um(ARGS.dummy_shortest),
                        extent)
    return pieces, room


def main():
    started = time.time()
    rules = kit_rules()
    drawing = read_map(ARGS.map)
    sizes = macro_sizes(ARGS.lef, ARGS.block_cells + ARGS.macro_cells)
    die, trunks, supplies, components = def_header(ARGS.def_file, sizes)
    layout, keep = read_design(ARGS)
    top = layout.top_cell()
    dbu = layout.dbu
    um = lambda value: round(value / dbu)
    grid = um(float(re.search(r"MANUFACTURINGGRID\s+([0-9.]+)", open(ARGS.tech_lef).read()).group(1)))
    print("fill: read %s in %.0f s, %d clock trunk nets" % (ARGS.def_file, time.time() - started, len(trunks)))
    if not trunks:
        sys.exit("fill: no net with rule %s in %s" % (ARGS.trunk_rule, ARGS.def_file))

    outline = db.Region(die)
    blocks = db.Region()
    # Macros are placed by their LEF outline: a block read by its abstract
    # has no layout here.
    macros = db.Region()
    for name, box in components:
        (blocks if name in ARGS.block_cells else macros).insert(box)
    if ARGS.block_cells + ARGS.macro_cells and not components:
        sys.exit("fill: no instance of %s in %s" % (", ".join(ARGS.block_cells + ARGS.macro_cells), ARGS.def_file))

    # RESERVED TRACKS
    # Counted from the level's own x = 0, as the router's obstructions are.
    pitch = float(lef_layer(ARGS.tech_lef, "Metal4", "PITCH"))
    period = 4 * pitch
    keep_out = float(lef_layer(ARGS.tech_lef, "Metal4", "WIDTH")) / 2 + rules["MFil_c"]
    reserved = db.Region()
    x = ARGS.reserved_phase * pitch
    reserved_centres = [um(x - period)]
    while x < die.right * dbu:
        reserved.insert(db.Box(um(x - keep_out), die.bottom, um(x + keep_out), die.top))
        reserved_centres.append(um(x))
        x += period

    # TOPMETAL2 STRAPS
    straps = db.Region()
    if ARGS.strap_width:
        half = ARGS.strap_width / 2 + rules["TM2Fil_c"]
        step = ARGS.strap_pitch / 2
        y = math.fmod(ARGS.strap_phase, step) - step
        while y - half < die.top * dbu:
            straps.insert(db.Box(die.left, um(y - half), die.right, um(y + half)))
            y += step

    # PINS
    # A signal pin keeps fill out from its shape to the nearest edge of the
    # outline, on its own layer and the layers next to it, and twice the fill
    # space around that, so that the wire of the level above can reach it.
    pins = {}
    for name in METALS:
        index = layout.find_layer(drawing[name], 2)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.property("net") in supplies:
                continue
            box = shape.bbox()
            distances = [box.left - die.left, die.right - box.right, box.bottom - die.bottom, die.top - box.top]
            side = distances.index(min(distances))
            if side == 0:
                box = db.Box(die.left, box.bottom, box.right, box.top)
            elif side == 1:
                box = db.Box(box.left, box.bottom, die.right, box.top)
            elif side == 2:
                box = db.Box(box.left, die.bottom, box.right, box.top)
            else:
                box = db.Box(box.left, box.bottom, box.right, die.top)
            level = METALS.index(name)
            for other in METALS[max(level - 1, 0):level + 2]:
                pins.setdefault(other, db.Region()).insert(box)

    # METAL FILL
    report = []
    metal_out = open(os.path.join(ARGS.out, "metal_fill.txt"), "w")
    fill_gds = db.Layout()
    fill_gds.dbu = dbu
    fill_top = fill_gds.create_cell(top.name)
    for name in METALS:
        if ARGS.layers and name not in ARGS.layers:
            continue
        rule = metal_rules(rules, name)
        margin = max(rule["to_metal"], rule["space"] / 2)
        area = outline.sized(-um(margin)) - blocks.sized(um(margin))
        near = area.sized(um(2 * rule["to_metal"]))
        metal = region_of(layout, top, drawing[name], [0, 2, 4], near).merged()
        fill_drawn = region_of(layout, top, drawing[name], [FILL_DATATYPE], near)
        nofill = region_of(layout, top, drawing[name], [NOFILL_DATATYPE], near)
        blocked = metal.sized(um(rule["to_metal"])) + fill_drawn.sized(um(rule["space"])) + nofill
        if name == "Metal4":
            # The chip's lines run outside the memories only.
            blocked += reserved - macros
        if name in ("Metal4", "Metal5") and trunks:
            index = layout.find_layer(drawing[name], 0)
            trunk = db.Region()
            for shape in top.shapes(index).each():
                if shape.property("net") in trunks:
                    trunk.insert(shape.polygon)
            # The via pads of a trunk carry no net name, so they are found
            # as the shapes that touch its wires.
            every = db.Region(top.begin_shapes_rec(index))
            every.merged_semantics = False
            trunk += every.interacting(trunk)
            blocked += trunk.sized(um(2 * rule["to_metal"]))
            report.append("fill: %s clock trunk shapes %d" % (name, trunk.count()))
            print(report[-1], flush=True)
        if name == "TopMetal2":
            blocked += straps
        blocked += pins.get(name, db.Region()).sized(um(2 * rule["to_metal"]))
        if name in ARGS.macro_layers:
            blocked += macros.sized(um(margin))
        allowed = (area - blocked).merged()
        horizontal = lef_layer(ARGS.tech_lef, name, "DIRECTION") == "HORIZONTAL"
        height = None
        if name == "TopMetal2" and ARGS.strap_width:
            # Two rows of fill between two straps' bands, not one.
            gap = ARGS.strap_pitch / 2 - ARGS.strap_width - 2 * rule["to_metal"]
            height = max(rule["min"], min(rule["max"], math.floor(((gap - rule["pattern_space"]) / 2 - 0.01) * 200) / 200))
        shapes = fill_metal(layout, allowed, rule, horizontal, height)
        scale = dbu * dbu
        outline_area = outline.area() * scale
        drawn = (metal & area).area() * scale / outline_area
        filled = shapes.area() * scale / outline_area
        # A layer that the dense pattern would take past the middle of its
        # global bounds is filled again with wider gaps, in proportion.
        middle = (rule["global"][0] + rule["global"][1]) / 2
        if drawn + filled > middle and filled > 0:
            sparse = dict(rule)
            ratio = max(middle - drawn, 0) / filled
            sparse["pattern_space"] = (rule["max"] + rule["pattern_space"]) / math.sqrt(ratio) - rule["max"]
            sparse["gap_space"] = max(sparse["gap_space"], sparse["pattern_space"])
            shapes = fill_metal(layout, allowed, sparse, horizontal, height)
            filled = shapes.area() * scale / outline_area
        shapes = clean(layout, shapes, allowed, rule["space"], grid)
        filled = shapes.area() * scale / outline_area
        count = 0
        for polygon in shapes.each():
            box = polygon.bbox()
            metal_out.write("%s %d %d %d %d\n" % (name, box.left, box.bottom, box.right, box.top))
            count += 1
        report.append("fill: %-9s %7d shapes, drawn %5.1f%%, fill %5.1f%%, %.0f s" % (
            name, count, 100 * drawn, 100 * filled, time.time() - started))
        print(report[-1], flush=True)
        if name == ARGS.dummy_layer:
            dummy_shapes, room = dummy_metal(layout, rules, outline, blocks, macros, metal, shapes, fill_drawn, nofill,
                                       trunk, pins.get(name, db.Region()), reserved_centres, pitch,
                                       float(lef_layer(ARGS.tech_lef, name, "WIDTH")))
            dummy_out = open(os.path.join(ARGS.out, "%s_dummy.txt" % name.lower()), "w")
            # The platform's stream map writes database fill to the filler
            # datatype, so the dummy is kept out of the database and goes
            # into the GDS's top cell on the drawing datatype.
            dummy_gds = db.Layout()
            dummy_gds.dbu = dbu
            dummy_top = dummy_gds.create_cell(top.name)
            dummy_index = dummy_gds.layer(drawing[name], 0)
            for polygon in dummy_shapes.each():
                box = polygon.bbox()
                dummy_out.write("%s %d %d %d %d\n" % (name, box.left, box.bottom, box.right, box.top))
                dummy_top.shapes(dummy_index).insert(box)
            dummy_out.close()
            if not dummy_shapes.count():
                sys.exit("dummy: no %s dummy drawn" % name)
            dummy_gds.write(os.path.join(ARGS.out, "dummy_metal.gds"))
            report.append("fill: %-9s %7d dummy pieces, room %5.1f%%, dummy %5.1f%%, %.0f s" % (
                name, dummy_shapes.count(), 100 * room, 100 * dummy_shapes.area() * scale / outline_area,
                time.time() - started))
            print(report[-1], flush=True)
    metal_out.close()

    # BASE LAYERS
    # Kept off every instance, since no device layer may go over a cell.
    if ARGS.base_fill:
        instances = db.Region()
        for inst in top.each_inst():
            instances.insert(inst.bbox())
        poly_space = max(rules["GFil_d"], rules["GFil_e"], rules["GFil_f"])
        margin = max(rules["AFil_c"], rules["AFil_d"], poly_space)
        area = outline.sized(-um(margin)) - blocks.sized(um(margin)) - instances - macros.sized(um(margin))
        # Only the cells' shapes near the free area can reach it.
        near = area.sized(um(rules["AFil_i"]))
        device = lambda number, datatype=0: region_of(layout, top, number, [datatype], near)
        blocked = device(ACTIV).sized(um(rules["AFil_c1"]))
        blocked += (device(CONT) + device(GATPOLY)).sized(um(poly_space))
        blocked += (device(NWELL) + device(NBULAY)).sized(um(poly_space))
        blocked += device(TRANS).sized(um(poly_space))
        blocked += device(PWELL, BLOCK_DATATYPE).sized(um(rules["AFil_i"]))
        blocked += (device(PSD) + device(NSD, BLOCK_DATATYPE) + device(SALBLOCK)).sized(um(poly_space))
        blocked += device(ACTIV, NOFILL_DATATYPE) + device(GATPOLY, NOFILL_DATATYPE)
        allowed = (area - blocked).merged()
        # A row of the kit's tiles (an Activ square with a GatPoly bar across
        # it, the bar's ends over the square's edges) and then two rows of
        # Activ squares alone, closed up to the least Activ fill space. A
        # square keeps GFil.d from any bar but its own.
        square = rules["AFil_size_x"]
        bar_width, bar_length = rules["GFil_size_y"], rules["GFil_size_x"]
        cap = (bar_length - square) / 2
        pitch_x = square + rules["AFil_b"]
        gap = max(rules["GFil_d"], rules["AFil_b"] - cap)
        unit = layout.create_cell("FILL_UNIT")
        activ_index, poly_index = layout.layer(ACTIV, FILL_DATATYPE), layout.layer(GATPOLY, FILL_DATATYPE)
        left_x, bar_x = 0, um((square - bar_width) / 2)
        unit.shapes(poly_index).insert(db.Box(bar_x, 0, bar_x + um(bar_width), um(bar_length)))
        unit.shapes(activ_index).insert(db.Box(left_x, um(cap), um(square), um(cap + square)))
        y = bar_length + gap
        for _ in range(2):
            unit.shapes(activ_index).insert(db.Box(left_x, um(y), um(square), um(y + square)))
            y += square + rules["AFil_b"]
        pitch_y = y - rules["AFil_b"] + gap
        frame = db.Box(0, 0, um(square), um(y - rules["AFil_b"]))
        target = layout.create_cell("FILL_BASE")
        target.fill_region(allowed, unit.cell_index(), frame, db.Vector(um(pitch_x), 0), db.Vector(0, um(pitch_y)),
                           None, None, db.Vector(0, 0), None)
        activ_fill = db.Region()
        activ_fill.insert(target.begin_shapes_rec(activ_index))
        poly_fill = db.Region()
        poly_fill.insert(target.begin_shapes_rec(poly_index))
        # Activ squares alone where no unit fits.
        left = allowed - (activ_fill.sized(um(rules["AFil_b"])) + poly_fill.sized(um(rules["GFil_d"])))
        for side in (square, rules["AFil_a1"]):
            squares, left = place_pattern(layout, left, side, side, side + rules["AFil_b"], side + rules["AFil_b"],
                                          rules["AFil_b"])
            activ_fill += squares
        activ_fill = clean(layout, activ_fill, allowed, rules["AFil_b"], grid)
        poly_fill = clean(layout, poly_fill, allowed, rules["GFil_c"], grid)
        fill_top.shapes(fill_gds.layer(ACTIV, FILL_DATATYPE)).insert(activ_fill)
        fill_top.shapes(fill_gds.layer(GATPOLY, FILL_DATATYPE)).insert(poly_fill)
        scale = dbu * dbu
        outline_area = outline.area() * scale
        report.append("fill: Activ     %7d shapes, fill %5.1f%%, end cap %.2f um" % (
            activ_fill.count(), 100 * activ_fill.area() * scale / outline_area, cap))
        report.append("fill: GatPoly   %7d shapes, fill %5.1f%%" % (
            poly_fill.count(), 100 * poly_fill.area() * scale / outline_area))
        fill_gds.write(os.path.join(ARGS.out, "base_fill.gds"))
    report.append("fill: done in %.0f s" % (time.time() - started))
    print("\n".join(report[-3:]))
    with open(os.path.join(ARGS.out, "fill.rpt"), "w") as stream:
        stream.write("\n".join(report) + "\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block-cells", nargs="*", default=[])
    parser.add_argument("--macro-cells", nargs="*", default=[])
    parser.add_argument("--macro-layers", nargs="*", default=[])
    parser.add_argument("--reserved-phase", type=int, required=True)
    parser.add_argument("--trunk-rule", required=True)
    parser.add_argument("--strap-width", type=float, default=0.0)
    parser.add_argument("--strap-pitch", type=float, default=0.0)
    parser.add_argument("--strap-phase", type=float, default=0.0)
    parser.add_argument("--layers", nargs="*", default=[])
    parser.add_argument("--dummy-layer", default="")
    parser.add_argument("--dummy-length", type=float, default=20.0)
    parser.add_argument("--dummy-gap", type=float, default=0.42)
    parser.add_argument("--dummy-shortest", type=float, default=1.0)
    parser.add_argument("--dummy-inside", type=float, default=0.84)
    parser.add_argument("--dummy-outside", type=float, default=0.42)
    parser.add_argument("--dummy-halo", type=float, default=0.0)
    parser.add_argument("--no-base-fill", dest="base_fill", action="store_false")
    ARGS = parser.parse_args()
    os.makedirs(ARGS.out, exist_ok=True)
    main()
