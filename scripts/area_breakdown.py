import argparse
import collections
import re
import sys

COUNTED = {"CORE", "CORE_ANTENNACELL", "CORE_TIEHIGH", "CORE_TIELOW"}
PROTECTED = re.compile(r"^(input|output|clkbuf|clkload|sram_clock|spare|tie|ANTENNA)")
REPAIR = re.compile(r"^(rebuffer|fanout|max_cap|load_slew|wire|split|hold|remap)(\d+)$")
FAMILY = re.compile(r"^(sg13g2_.+)_(\d+)$")


def read_cells(path):
    cells = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"breakdown: {path}: line not understood: {line.strip()}")
            name, master, area, kind = fields
            if kind in COUNTED:
                cells[name] = (master, float(area))
    if not cells:
        sys.exit(f"breakdown: {path}: no cells")
    return cells


def kind_of(name, master=""):
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    match = REPAIR.match(name)
    if match:
        return match.group(1)
    if name.startswith(("clkbuf", "clkload", "sram_clock")):
        return "clock tree"
    if name.startswith(("input", "output")):
        return "port buffer"
    if name.startswith("spare"):
        return "spare"
    if name.startswith("ANTENNA"):
        return "diode"
    return "synthesized"


def smallest_sizes(stages):
    areas = {}
    for cells in stages.values():
        for master, area in cells.values():
            areas[master] = area
    families = collections.defaultdict(list)
    for master, area in areas.items():
        match = FAMILY.match(master)
        if match:
            families[match.group(1)].append((int(match.group(2)), master, area))
    smallest = {}
    for sizes in families.values():
        sizes.sort()
        for _, master, _ in sizes:
            smallest[master] = sizes[0][1:]
    return smallest


def stage_table(names, stages, out):
    out.write("Cells and area at each stage\n")
    for name in names:
        cells = stages[name]
        area = sum(area for _, area in cells.values())
        out.write(f"  {name:20s} {len(cells):6d} cells {area:10.0f} um2\n")
    for before, after in zip(names, names[1:]):
        old, new = stages[before], stages[after]
        added = [n for n in new if n not in old]
        removed = [n for n in old if n not in new]
        resized = [n for n in new if n in old and new[n][0] != old[n][0]]
        up = [n for n in resized if new[n][1] > old[n][1]]
        out.write(f"\n{before} -> {after}: {len(added)} added ({sum(new[n][1] for n in added):.0f} um2), "
                  f"{len(removed)} removed ({sum(old[n][1] for n in removed):.0f} um2), "
                  f"{len(resized)} resized, {len(up)} up ({sum(new[n][1] - old[n][1] for n in resized):+.0f} um2)\n")
        for label, group, cells in (("added", added, new), ("removed", removed, old)):
            counts = collections.Counter(kind_of(n, cells[n][0]) for n in group)
            areas = collections.Counter()
            for n in group:
                areas[kind_of(n, cells[n][0])] += cells[n][1]
            for kind, count in counts.most_common():
                out.write(f"    {label:8s} {kind:14s} {count:5d} {areas[kind]:9.0f} um2\n")


def net_class(root, sinks, driver):
    if "A_DOUT" in driver or "B_DOUT" in driver:
        return "memory output"
    if sinks > 8:
        return "high fanout"
    if driver.startswith("input") or driver.endswith(" port"):
        return "input port"
    return "data"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", nargs="+", required=True, help="NAME=DUMP pairs, in flow order")
    parser.add_argument("--upsized-out", help="writes the cells that the layout made larger, and stops")
    parser.add_argument("--trees")
    parser.add_argument("--slack")
    parser.add_argument("--report")
    args = parser.parse_args()
    names = []
    stages = {}
    for pair in args.stages:
        name, path = pair.split("=", 1)
        names.append(name)
        stages[name] = read_cells(path)
    final = stages[names[-1]]
    swapped = stages[names[1]]
    smallest = smallest_sizes(stages)

    # UPSIZED CELLS
    # Synthesized cells that end larger than after the scan swap, and repair
    # cells above their family's smallest size.
    upsized = {}
    for name, (master, area) in final.items():
        kind = kind_of(name, master)
        if kind == "synthesized" and name in swapped and area > swapped[name][1]:
            upsized[name] = area - swapped[name][1]
        elif kind in ("rebuffer", "fanout", "max_cap", "load_slew", "wire", "split", "remap") and master in smallest \
                and smallest[master][0] != master:
            upsized[name] = area - smallest[master][1]
    if args.upsized_out:
        with open(args.upsized_out, "w") as out:
            out.write("\n".join(sorted(upsized)) + "\n")
        return

    out = open(args.report, "w")
    stage_table(names, stages, out)

    # FINAL CELLS BY KIND
    out.write("\nFinal cells by kind\n")
    counts = collections.Counter(kind_of(n, m) for n, (m, _) in final.items())
    areas = collections.Counter()
    for n, (m, area) in final.items():
        areas[kind_of(n, m)] += area
    for kind, count in counts.most_common():
        out.write(f"  {kind:14s} {count:6d} {areas[kind]:10.0f} um2\n")

    # REPAIR CELLS BY NET
    trees = {}
    with open(args.trees) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) < 7:
                sys.exit(f"breakdown: {args.trees}: line not understood: {line.strip()}")
            name, master, slack, root, sinks, driver = fields[0], fields[1], fields[2], fields[3], int(fields[4]), " ".join(fields[5:])
            trees[name] = (root, sinks, driver)
    # Logic that the setup repair wrote anew is no buffer and has no tree.
    missing = [n for n in final if REPAIR.match(n) and n not in trees and kind_of(n) != "remap"]
    if missing:
        sys.exit(f"breakdown: {len(missing)} repair cells without a tree, such as {missing[0]}")
    for name in final:
        if kind_of(name) == "remap" and name not in trees:
            trees[name] = (name, 1, "rebuilt logic")
    out.write("\nRepair cells by the net that they serve\n")
    table = collections.defaultdict(lambda: [0, 0.0])
    roots = collections.defaultdict(lambda: [0, 0.0, 0, ""])
    for name, (root, sinks, driver) in trees.items():
        key = (kind_of(name), net_class(root, sinks, driver))
        table[key][0] += 1
        table[key][1] += final[name][1]
        roots[root][0] += 1
        roots[root][1] += final[name][1]
        roots[root][2] = sinks
        roots[root][3] = driver
    for key in sorted(table):
        out.write(f"  {key[0]:10s} {key[1]:14s} {table[key][0]:5d} {table[key][1]:9.0f} um2\n")
    out.write("\nLargest repair trees (cells, area, sinks, fewest buffers for a fanout of 8)\n")
    for root, (count, area, sinks, driver) in sorted(roots.items(), key=lambda item: -item[1][1])[:12]:
        fewest, level = 0, sinks
        while level > 8:
            level = -(-level // 8)
            fewest += level
        out.write(f"  {count:5d} {area:8.0f} um2 {sinks:5d} sinks {fewest:4d} fewest  {root}  from {driver}\n")
    high = [(v[0], v[1], v[2]) for v in roots.values() if v[2] > 8]
    fewest_total = 0
    for _, _, sinks in high:
        level = sinks
        while level > 8:
            level = -(-level // 8)
            fewest_total += level
    out.write(f"  all high-fanout nets: {sum(h[0] for h in high)} repair cells, {sum(h[1] for h in high):.0f} um2, "
              f"fewest {fewest_total} buffers\n")

    # UPSIZED CELLS AND THEIR SLACK
    slacks = {}
    with open(args.slack) as lines:
        for line in lines:
            name, slack = line.split()
            slacks[name] = slack
    out.write("\nCells above their smallest size, by the slack of their worst path (func, slow)\n")
    bands = ((-1e9, 0.2), (0.2, 0.41), (0.41, 1.0), (1.0, 1e9))
    groups = collections.defaultdict(lambda: [0, 0.0])
    for name, extra in upsized.items():
        slack = slacks.get(name, "none")
        value = 1e9 if slack == "none" else float(slack)
        kind = "synthesized" if kind_of(name) == "synthesized" else "repair"
        for low, high_end in bands:
            if low <= value < high_end:
                groups[(kind, low)][0] += 1
                groups[(kind, low)][1] += extra
    for (kind, low), (count, extra) in sorted(groups.items()):
        band = [b for b in bands if b[0] == low][0]
        label = f"{max(band[0], -9):.2f} to {min(band[1], 9):.2f} ns"
        out.write(f"  {kind:12s} {label:18s} {count:5d} cells {extra:8.0f} um2 above the smallest size\n")
    out.close()


if __name__ == "__main__":
    main()
