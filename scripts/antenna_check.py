#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
KIT_RULES = "sg13g2_tech_default.json"
KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
RATIO_RULES = "abcdef"
REPORTED_MARKERS = 20


class CheckError(Exception):
    pass


def say(text):
    print(f"antenna: {text}", flush=True)


def replace(text, pattern, replacement, expected, what):
    result, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != expected:
        raise CheckError(f"kit deck: {what} found {count} times, {expected} expected")
    return result


def match(text, pattern, what):
    found = re.search(pattern, text, flags=re.M)
    if not found:
        raise CheckError(f"kit deck: {what} not found")
    return found


# KIT DECK AND LIMITS
def read_kit(pdk_root):
    deck = Path(pdk_root) / KIT_DECK
    rules = deck.parent / KIT_RULES
    for path in (deck, rules):
        if not path.is_file():
            raise CheckError(f"kit file missing: {path}")
    limits = {}
    for key, value in json.loads(rules.read_text())["drc_rules"].items():
        found = re.fullmatch(r"Ant_([a-z])", key)
        if found:
            limits[found.group(1)] = float(value)
    missing = [letter for letter in RATIO_RULES if letter not in limits]
    if missing:
        raise CheckError(f"{rules}: no value for Ant.{', Ant.'.join(missing)}")
    if any(limits[letter] <= 0 for letter in RATIO_RULES):
        raise CheckError(f"{rules}: a ratio limit is not positive")
    return deck, rules, deck.read_text(), limits


# STRICTER DECK
# The kit's deck takes a gate as protected when any diffusion joins its net
# through the whole stack, so a driver that only a higher metal reaches still
# counts at every lower step. Here each step takes its own diode flag from
# the net as it stands at that step. The deck also measures every gate's
# worst ratio as a fraction of its limit, because its rules only select
# gates above the limit.
MEASUREMENT = """
# MEASURED RATIOS
measured = (ar_all_layers + front_ratios).merged_props
terms = []
steps.each do |step|
  terms << ["to #{step[:met_name]}", step[:ratio], "d_#{step[:add] || step[:ratio]}", ant_b_ratio, ant_e_ratio, 'b', 'e']
end
via_steps.each do |step|
  terms << ["to #{step[:via_name]}", step[:ratio], "d_#{step[:add]}", ant_d_ratio, ant_f_ratio, 'd', 'f']
end
terms << ['GatPoly on field', 'a_ratio', nil, ant_a_ratio, ant_a_ratio, 'a', 'a']
terms << ['Cont', 'c_ratio', nil, ant_c_ratio, ant_c_ratio, 'c', 'c']
measured.evaluate("put('worst', -1); put('worst_term', -1)", {}, true)
terms.each_with_index do |(_name, ratio, flag, bare, protected), index|
  limit = flag ? "(value('#{flag}') == 1 ? #{protected} : #{bare})" : bare.to_s
  measured.evaluate("var f = value('#{ratio}') / #{limit}; " \\
    "put('worst_term', f > value('worst') ? #{index} : value('worst_term')); " \\
    "put('worst', f > value('worst') ? f : value('worst'))", {}, true)
end

gates = measured.count
unmeasured = measured.selected_if("value('worst_term') < 0").count
bins = [1.0, 0.5, 0.25, 0.1, 0.05, 0.02, 0.01, 0.001, 0.0]
histogram = bins.map { |bound| [bound, measured.selected_if("value('worst') >= #{bound}").count] }
worst = []
bins.each do |bound|
  chosen = measured.selected_if("value('worst') >= #{bound}")
  next if chosen.count.zero?
  chosen.data.each do |polygon|
    values = polygon.properties
    name, ratio, flag, bare, protected, bare_rule, protected_rule = terms[values['worst_term'].to_i]
    guarded = flag && values[flag].to_i == 1
    box = polygon.bbox
    worst << { 'fraction' => values['worst'], 'term' => name, 'ratio' => values[ratio],
               'limit' => guarded ? protected : bare, 'rule' => guarded ? protected_rule : bare_rule,
               'kit_diode' => values['has_diode'].to_i, 'x' => box.center.x * dbu, 'y' => box.center.y * dbu,
               'gate_area' => polygon.area * dbu * dbu }
  end
  break
end
worst = worst.sort_by { |gate| -gate['fraction'] }.first(#{count})
File.write($summary, JSON.pretty_generate({
  'limits' => { 'a' => ant_a_ratio, 'b' => ant_b_ratio, 'c' => ant_c_ratio, 'd' => ant_d_ratio,
                'e' => ant_e_ratio, 'f' => ant_f_ratio },
  'diode_area' => #{diode_area}, 'terms' => terms.map(&:first), 'gates' => gates,
  'unmeasured' => unmeasured, 'histogram' => histogram, 'worst' => worst }))
measured.forget
"""


def derive(kit_text, worst_count):
    flag = match(kit_text, r"""^(\w+) = evaluate_nets\((\w+), \{ '(\w+)' => (\w+) \}, "put\('has_diode', """
                 r"""area\(\3\) > ([0-9.]+) \? 1 : 0\)"\)""", "diode flag")
    gate, symbol, diode, diode_area = flag.group(2), flag.group(3), flag.group(4), flag.group(5)
    checks = dict((found.group(4), found.groups()) for found in re.finditer(
        r"^(\w+) = antenna_check\((\w+), (\w+), ant_([a-z])_ratio\)$", kit_text, flags=re.M))
    if set(checks) != {"a", "c"} or {checks[letter][1] for letter in checks} != {gate}:
        raise CheckError(f"kit deck: Ant.a and Ant.c checks not found as expected ({sorted(checks)})")

    text = replace(kit_text, r"\{ var => eval\(layer\.to_s\) \}",
                   lambda found: f"{{ var => eval(layer.to_s), '{symbol}' => {diode} }}", 1, "metal step layers")
    text = replace(text, r"""put\('#\{ratio_name\}', area\(#\{var\}\) / area\)(?=")""",
                   lambda found: found.group(0) + f"; put('d_#{{ratio_name}}', area({symbol}) > {diode_area} ? 1 : 0)",
                   1, "metal step ratio")
    text = replace(text, r"""selected_if\("\(value\('has_diode'\)""",
                   lambda found: """selected_if("(value('d_#{step[:add] || step[:ratio]}')""", 4, "diode conditions")
    front = (f"front_ratios = evaluate_nets({gate}, {{ 'p' => {checks['a'][2]}, 'c' => {checks['c'][2]} }}, "
             """"put('a_ratio', area(p) / area); put('c_ratio', area(c) / area)")\n""")
    text = replace(text, r"^layers = \[", lambda found: front + found.group(0), 1, "layer table")
    measurement = MEASUREMENT.replace("#{count}", str(worst_count)).replace("#{diode_area}", diode_area)
    text = replace(text, r"^(ar_all_layers\.forget)$", lambda found: measurement + found.group(1), 1,
                   "end of the cumulative rules")
    return text, float(diode_area)


# LAYOUT
def layer_numbers(kit_text):
    layers = {name: (int(number), int(datatype)) for name, number, datatype in
              re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", kit_text, flags=re.M)}
    gate = match(kit_text, r"^gate = (\w+)\.and\((\w+)\)$", "gate layer")
    if gate.group(1) not in layers or gate.group(2) not in layers:
        raise CheckError("kit deck: gate layers not found")
    return layers[gate.group(1)], layers[gate.group(2)]


def placements(layout, cell_index, top_index, known):
    if cell_index == top_index:
        return 1
    if cell_index not in known:
        total = 0
        for parent in layout.cell(cell_index).each_parent_inst():
            total += parent.child_inst().size() * placements(layout, parent.parent_cell_index(), top_index, known)
        known[cell_index] = total
    return known[cell_index]


def check_layout(layout, top, full_cells, poly, activ):
    store = db.DeepShapeStore()
    poly_index = layout.find_layer(*poly)
    activ_index = layout.find_layer(*activ)
    if poly_index is None or activ_index is None:
        raise CheckError("the layout has no gate layers")
    known = {}
    total = (db.Region(top.begin_shapes_rec(poly_index), store)
             & db.Region(top.begin_shapes_rec(activ_index), store)).count()
    say(f"layout {top.name}: {total} gates")
    for name in full_cells:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"cell {name} is not in the layout")
        copies = placements(layout, cell.cell_index(), top.cell_index(), known)
        gates = (db.Region(cell.begin_shapes_rec(poly_index), store)
                 & db.Region(cell.begin_shapes_rec(activ_index), store)).count()
        say(f"cell {name}: {gates} gates, {copies} copies in {top.name}")
        if copies == 0:
            raise CheckError(f"cell {name} is not placed in {top.name}")
        if gates == 0:
            raise CheckError(f"cell {name} holds no gates, so its layout was not merged")
    return total


# PLACES
# DEF places a cell by its abstract's outline, which the kit's cells draw on
# their boundary layer. Their shapes reach beyond it.
def boundary_layer(pdk_root):
    path = Path(pdk_root) / KIT_LAYERS
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        if entry.findtext("name") == "prBoundary.boundary":
            number, datatype = re.match(r"(\d+)/(\d+)", entry.findtext("source")).groups()
            return int(number), int(datatype)
    raise CheckError(f"{path}: no cell boundary layer")


def outline(layout, cell, boundary):
    index = layout.find_layer(*boundary)
    box = cell.bbox_per_layer(index) if index is not None else db.Box()
    return cell.bbox() if box.empty() else box


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
BUCKET = 20000


class Design:
    def __init__(self, path, layout, boundary):
        self.path = path
        self.name = None
        self.components = {}
        self.buckets = {}
        self.sizes = {}
        scale = None
        inside = False
        with open(path) as stream:
            for line in stream:
                if self.name is None and line.startswith("DESIGN "):
                    self.name = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    scale = layout.dbu * int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    found = COMPONENT.match(line)
                    if found:
                        self.add(layout, boundary, scale, *found.groups())
        if not self.name or not self.components:
            raise CheckError(f"{path}: no design or components read")

    def add(self, layout, boundary, scale, name, master, x, y, orient):
        cell = layout.cell(master)
        if cell is None:
            return
        if master not in self.sizes:
            box = outline(layout, cell, boundary)
            self.sizes[master] = (box.width(), box.height())
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = round(int(x) * scale), round(int(y) * scale)
        box = db.Box(left, bottom, left + width, bottom + height)
        self.components[name] = (master, box)
        for column in range(box.left // BUCKET, box.right // BUCKET + 1):
            for row in range(box.bottom // BUCKET, box.top // BUCKET + 1):
                self.buckets.setdefault((column, row), []).append(name)

    def at(self, point):
        names = self.buckets.get((point.x // BUCKET, point.y // BUCKET), [])
        hits = [name for name in names if self.components[name][1].contains(point)]
        return min(hits, key=lambda name: self.components[name][1].area()) if hits else None

    def nets(self, instances):
        found = {}
        net = None
        connecting = False
        inside = False
        with open(self.path) as stream:
            for line in stream:
                if line.startswith("NETS"):
                    inside = True
                    continue
                if not inside:
                    continue
                if line.startswith("END NETS"):
                    break
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    connecting = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if not connecting:
                    continue
                head, plus, _ = stripped.partition("+")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance in instances:
                        found.setdefault(instance, []).append((net, pin))
                if plus or stripped.rstrip().endswith(";"):
                    connecting = False
        return found


class Places:
    def __init__(self, layout, top, def_files, boundary):
        self.layout = layout
        self.top = top
        self.designs = {}
        for path in def_files:
            design = Design(path, layout, boundary)
            self.designs[design.name] = design
        if self.designs and top.name not in self.designs:
            raise CheckError(f"no DEF of the top cell {top.name} given")
        self.instances = {}
        for name, design in self.designs.items():
            cell = layout.cell(name)
            if name == top.name or cell is None:
                continue
            box = outline(layout, cell, boundary)
            for parent in cell.each_parent_inst():
                placed = parent.child_inst()
                corner = box.transformed(placed.cplx_trans).p1
                self.instances.setdefault(name, []).append((corner, placed.cplx_trans))

    def resolve(self, x, y):
        point = db.Point(round(x / self.layout.dbu), round(y / self.layout.dbu))
        design = self.designs.get(self.top.name)
        path = []
        masters = []
        while design is not None:
            name = design.at(point)
            if name is None:
                break
            master, box = design.components[name]
            path.append(name)
            masters.append(master)
            design = self.designs.get(master)
            if design is None:
                break
            placed = [trans for corner, trans in self.instances.get(master, []) if corner == box.p1]
            if len(placed) != 1:
                raise CheckError(f"instance {name} of {master} not matched in the layout")
            point = placed[0].inverted() * point
            point = db.Point(round(point.x), round(point.y))
        return path, masters

    def partition(self, x, y):
        path, masters = self.resolve(x, y)
        return path[0] if path and masters[0] in self.designs else self.top.name

    def describe(self, x, y):
        path, masters = self.resolve(x, y)
        if not path:
            return f"({x:.2f}, {y:.2f}), outside every instance", []
        place = f"({x:.2f}, {y:.2f}) in {'/'.join(path)} ({masters[-1]})"
        if len(path) > 2:
            return place, []
        design = self.designs[masters[0] if len(path) == 2 else self.top.name]
        connections = design.nets({path[-1], "PIN"})
        ports = {net: port for net, port in connections.get("PIN", [])}
        outer = self.designs[self.top.name].nets({path[0]}).get(path[0], []) if len(path) == 2 else []
        nets = []
        for net, pin in connections.get(path[-1], []):
            text = f"{'/'.join(path[:-1] + [net])} at pin {pin}"
            if net in ports:
                joined = [top_net for top_net, port in outer if port == ports[net]]
                text += f", port {ports[net]}" + (f" on {joined[0]} of {self.top.name}" if joined else "")
            nets.append(text)
        return place, nets


# RUN
def run_deck(args, deck_path, rules_path, out):
    report = out / "antenna.lyrdb"
    summary = out / "summary.json"
    log = out / "antenna.log"
    for path in (report, summary, log):
        path.unlink(missing_ok=True)
    # The deck finds its rule values beside itself unless told. Both names
    # point at the kit's defaults, the file whose limits were read above.
    command = [args.klayout, "-b", "-r", str(deck_path), "-rd", f"input={Path(args.gds).resolve()}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"log={log}",
               "-rd", f"summary={summary}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep",
               "-rd", f"drc_json_default={rules_path}", "-rd", f"drc_json={rules_path}"]
    started = time.time()
    with open(out / "klayout.log", "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the deck did not finish in {args.timeout} s")
    elapsed = time.time() - started
    if status != 0:
        tail = (out / "klayout.log").read_text(errors="replace").splitlines()[-10:]
        raise CheckError(f"the deck ended with status {status}:\n" + "\n".join(tail))
    for path in (report, summary):
        if not path.is_file() or path.stat().st_mtime < started:
            raise CheckError(f"the deck wrote no {path.name}")
    return report, json.loads(summary.read_text()), elapsed


def read_markers(report_path):
    database = rdb.ReportDatabase()
    database.load(str(report_path))
    categories = {}
    markers = []
    for category in database.each_category():
        categories[category.name()] = category.num_items()
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                if value.is_polygon():
                    center = value.polygon().bbox().center()
                elif value.is_box():
                    center = value.box().center()
                else:
                    continue
                markers.append((category.name(), center.x, center.y))
                break
            else:
                raise CheckError(f"marker of {category.name()} without a shape")
    return categories, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_files", action="append", default=[])
    parser.add_argument("--full-cell", dest="full_cells", action="append", default=[])
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    args = parser.parse_args()
    # KLayout takes a relative report path from the layout's folder.
    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    kit_path, rules_path, kit_text, limits = read_kit(pdk_root)
    say(f"kit deck {kit_path}, limits " + ", ".join(f"Ant.{letter} {limits[letter]:g}" for letter in RATIO_RULES))
    deck, diode_area = derive(kit_text, REPORTED_MARKERS)
    deck_path = out / "antenna.drc"
    deck_path.write_text(deck)
    say(f"derived deck {deck_path}, each step's diode flag from its own stack, diode above {diode_area:g} um2")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise CheckError(f"{args.gds} has no cell {args.top}")
    poly, activ = layer_numbers(kit_text)
    gates = check_layout(layout, top, args.full_cells, poly, activ)
    places = Places(layout, top, args.def_files, boundary_layer(pdk_root))

    report, summary, elapsed = run_deck(args, deck_path, rules_path, out)
    categories, markers = read_markers(report)
    say(f"deck finished in {elapsed:.0f} s on {summary['gates']} gates")

    # RESULTS
    faults = []
    rule_categories = [name for name in categories if name.startswith("Ant.")]
    for letter in sorted(limits):
        if not any(re.match(rf"Ant\.{letter}(_|$)", name) for name in rule_categories):
            faults.append(f"rule Ant.{letter} did not run")
    for letter in RATIO_RULES:
        if abs(summary["limits"][letter] - limits[letter]) > 1e-9 * limits[letter]:
            faults.append(f"the deck used Ant.{letter} {summary['limits'][letter]:g}, the kit gives {limits[letter]:g}")
    if summary["gates"] == 0 or not summary["worst"]:
        faults.append("no gate was measured")
    elif summary["gates"] != gates:
        faults.append(f"the deck measured {summary['gates']} gates of {gates}")
    if summary["unmeasured"]:
        faults.append(f"{summary['unmeasured']} gates have no measured ratio")

    for bound, count in summary["histogram"]:
        if 0 < bound < 1:
            say(f"gates at {bound:g} of their limit or above: {count}")
    for rank, gate in enumerate(summary["worst"][:5]):
        place, nets = places.describe(gate["x"], gate["y"])
        label = "worst ratio" if rank == 0 else "next ratio"
        say(f"{label} {gate['fraction']:.4f} of the limit: Ant.{gate['rule']} {gate['term']} "
            f"{gate['ratio']:.1f} against {gate['limit']:g}, gate of {gate['gate_area']:.3f} um2 at {place}")
        for net in nets:
            say(f"- net {net}")
    above = dict((bound, count) for bound, count in summary["histogram"])[1.0]

    counted = {}
    for name, x, y in markers:
        key = (name, places.partition(x, y))
        counted[key] = counted.get(key, 0) + 1
    for (name, place), count in sorted(counted.items()):
        say(f"markers {name} in {place}: {count}")
    for name, x, y in markers[:REPORTED_MARKERS]:
        say(f"marker {name} at ({x:.2f}, {y:.2f}) in {places.partition(x, y)}")
    say(f"{len(markers)} markers, {above} gates at or above their limit")
    if markers:
        faults.append(f"{len(markers)} markers")
    if above and not markers:
        faults.append(f"{above} gates above the limit but no marker")
    for fault in faults:
        say(f"FAIL {fault}")
    say("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"FAIL cannot run: {error}")
        sys.exit(1)
