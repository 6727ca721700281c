import json
import math
import os
import sys

import klayout.db as db

# LAYERS
# Each layer counts its drawing, fill and mask shapes less its slits, as the
# kit's density deck does.
LAYERS = [
    ("Activ", 1, [0, 20, 22]),
    ("GatPoly", 5, [0, 22]),
    ("Metal1", 8, [0, 22]),
    ("Metal2", 10, [0, 22]),
    ("Metal3", 30, [0, 22]),
    ("Metal4", 50, [0, 22]),
    ("Metal5", 67, [0, 22]),
    ("TopMetal1", 126, [0, 22]),
    ("TopMetal2", 134, [0, 22]),
]
SLIT = 24

# KIT BOUNDS
rules_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks",
                          "sg13g2_tech_default.json")
rules = json.load(open(rules_file))["drc_rules"]
bounds = {
    "Activ": (rules["AFil_g"], rules["AFil_g1"], rules["AFil_g2"], rules["AFil_g3"]),
    "GatPoly": (rules["GFil_g"], None, None, None),
    "Metal1": (rules["M1_j"], rules["M1_k"], rules["MFil_h"], rules["MFil_k"]),
    "TopMetal1": (rules["TM1_c"], rules["TM1_d"], None, None),
    "TopMetal2": (rules["TM2_c"], rules["TM2_d"], None, None),
}
for n in range(2, 6):
    bounds["Metal%d" % n] = (rules["Mn_j"], rules["Mn_k"], rules["MFil_h"], rules["MFil_k"])
window = rules["MFil_h_w"]


def window_boxes(chip):
    # Windows as the deck lays them: a regular grid from the lower left, plus
    # a row and a column that end on the top and right edges.
    step = window / 2
    columns = max(1 + math.floor((chip.width() - window) / step), 1)
    rows = max(1 + math.floor((chip.height() - window) / step), 1)
    xs = [chip.left + i * step for i in range(columns)]
    ys = [chip.bottom + j * step for j in range(rows)]
    if chip.width() > window + (columns - 1) * step:
        xs.append(chip.right - window)
    if chip.height() > window + (rows - 1) * step:
        ys.append(chip.top - window)
    for x in xs:
        for y in ys:
            yield db.DBox(x, y, x + window, y + window) & chip


def main(gds, report):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    boundary = layout.find_layer(189, 0)
    if boundary is not None and not db.Region(top.begin_shapes_rec(boundary)).is_empty():
        chip = db.Region(top.begin_shapes_rec(boundary)).bbox().to_dtype(layout.dbu)
    else:
        chip = top.dbbox()
    chip_region = db.Region(chip.to_itype(layout.dbu))
    boxes = list(window_boxes(chip))

    lines = ["density: file %s" % gds,
             "density: chip %.2f x %.2f um, %d windows of %.0f um" % (chip.width(), chip.height(), len(boxes), window)]
    failed = False
    for name, number, datatypes in LAYERS:
        region = db.Region()
        for datatype in datatypes:
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        index = layout.find_layer(number, SLIT)
        if index is not None:
            region -= db.Region(top.begin_shapes_rec(index))
        region.merge()
        region &= chip_region
        scale = layout.dbu * layout.dbu
        global_ratio = region.area() * scale / (chip.width() * chip.height())
        ratios = []
        for box in boxes:
            ibox = box.to_itype(layout.dbu)
            ratios.append((region.area(ibox) * scale / (box.width() * box.height()), box))
        low, high = min(ratios, key=lambda r: r[0]), max(ratios, key=lambda r: r[0])
        global_min, global_max, window_min, window_max = bounds[name]
        verdict = []
        if global_ratio < global_min:
            verdict.append("global under %.0f%%" % (100 * global_min))
        if global_max is not None and global_ratio > global_max:
            verdict.append("global over %.0f%%" % (100 * global_max))
        if window_min is not None and low[0] < window_min:
            verdict.append("window under %.0f%%" % (100 * window_min))
        if window_max is not None and high[0] > window_max:
            verdict.append("window over %.0f%%" % (100 * window_max))
        failed |= bool(verdict)
        lines.append("density: %-9s global %6.2f%%  window min %6.2f%% at (%.0f, %.0f)  max %6.2f%%  %s" % (
            name, 100 * global_ratio, 100 * low[0], low[1].left, low[1].bottom, 100 * high[0],
            "; ".join(verdict) if verdict else "ok"))
    lines.append("density: %s" % ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if report:
        with open(report, "w") as stream:
            stream.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: measure_density.py GDS [REPORT]")
    sys.exit(main(sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else None))
