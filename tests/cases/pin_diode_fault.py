import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DIODE = "sg13g2_antennanp"
KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)")
PIN_SHAPE = re.compile(r"^\s*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"^\s*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b")


def sections(path):
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                yield "UNITS", words[3]
            elif words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words and words[0] == "END":
                section = None
            elif section:
                yield section, line


def nets(path):
    net = None
    connecting = False
    for section, line in sections(path):
        if section != "NETS":
            continue
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1]
            text = text[2 + len(net):]
            connecting = True
        if connecting:
            head, plus, _ = text.partition("+")
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                yield net, instance, pin
            connecting = not plus and not text.endswith(";")


def kit_layer(name):
    layers = ElementTree.parse(os.path.join(os.environ["PDK_ROOT"], KIT_LAYERS))
    for entry in layers.getroot().iter("properties"):
        if entry.findtext("name") == name:
            return [int(number) for number in re.findall(r"\d+", entry.findtext("source"))[:2]]
    sys.exit(f"pin_diode_fault: no layer {name} in the kit's layer table")


def distance(box, point):
    across = max(box.left - point.x, 0, point.x - box.right)
    along = max(box.bottom - point.y, 0, point.y - box.top)
    return (across ** 2 + along ** 2) ** 0.5


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--partition-def", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--antennas", type=int, default=4)
parser.add_argument("--antenna-width", type=float, default=1.2)
parser.add_argument("--antenna-area", type=float, default=100.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# INPUT PINS OF THE PARTITION
inputs = {}
pin = None
for section, line in sections(args.partition_def):
    if section != "PINS":
        continue
    found = PIN.match(line)
    if found:
        pin = found.group(1) if found.group(2) == "INPUT" else None
    elif pin and PIN_SHAPE.match(line):
        shape = PIN_SHAPE.match(line).groups()
    elif pin and PIN_PLACE.match(line):
        x, y = [int(value) for value in PIN_PLACE.match(line).groups()]
        inputs[pin] = (shape[0], [int(value) for value in shape[1:]], x, y)
if not inputs:
    sys.exit(f"pin_diode_fault: no input pins in {args.partition_def}")

# PLACEMENT OF THE TOP
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
components = {}
for section, line in sections(args.top_def):
    if section == "UNITS":
        scale = 1 / (int(line) * layout.dbu)
    found = COMPONENT.match(line) if section == "COMPONENTS" else None
    if found:
        name, master, x, y = found.groups()
        components[name] = (master, round(int(x) * scale), round(int(y) * scale))
if args.partition not in components:
    sys.exit(f"pin_diode_fault: no instance {args.partition} in {args.top_def}")
master = components[args.partition][0]
partition_cell = layout.cell(master)
size = partition_cell.bbox()
partitions = {name: db.Box(x, y, x + size.width(), y + size.height())
              for name, (cell, x, y) in components.items() if cell == master}

# DIODES ON THOSE NETS NEAREST THE PARTITION
# Legalization moves some diodes tens of microns along the edge, even past
# the partition's corner, so each goes to the nearest partition on its net.
connections = {}
for net, instance, pin in nets(args.top_def):
    connections.setdefault(net, []).append((instance, pin))
chosen = set()
input_nets = 0
for net, pins in connections.items():
    if not any(instance == args.partition and pin in inputs for instance, pin in pins):
        continue
    input_nets += 1
    sharing = [instance for instance, pin in pins if instance in partitions]
    for instance, pin in pins:
        if components.get(instance, ("",))[0] == DIODE:
            corner = db.Point(*components[instance][1:])
            if min(sharing, key=lambda name: distance(partitions[name], corner)) == args.partition:
                chosen.add(instance)
if not chosen:
    sys.exit(f"pin_diode_fault: no {DIODE} beside the inputs of {args.partition}")

# REMOVE THEM
# DEF places a diode by its outline, which the kit draws on the cell boundary
# layer, while its shapes reach beyond it.
boundary = layout.find_layer(*kit_layer("prBoundary.boundary"))
diode_cell = layout.cell(DIODE)
if boundary is None or diode_cell.bbox_per_layer(boundary).empty():
    sys.exit(f"pin_diode_fault: {DIODE} has no outline on the boundary layer")
diode_outline = diode_cell.bbox_per_layer(boundary)
corners = {components[name][1:] for name in chosen}
removed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == diode_cell.cell_index():
        corner = diode_outline.transformed(instance.cplx_trans).p1
        if (corner.x, corner.y) in corners:
            instance.delete()
            removed += 1
if removed != len(chosen):
    sys.exit(f"pin_diode_fault: {removed} instances matched {len(chosen)} diodes")
print(f"pin_diode_fault: {removed} diodes removed from {input_nets} input nets of {args.partition}")

# ANTENNAS AT THE PINS
# Without their diodes the partition's inputs still stay far below the limit,
# because the top's wires leave most pins on Metal5 after a short stub. A
# strip of the pin's layer is therefore drawn outward from a few such pins, as
# a top wire would be that reached the pin on its own layer. A pin qualifies
# if no via from below joins its stub, so that no driver reaches it below the
# pin's layer, if no diode inside the partition sits on its net, and if no
# other net's wire of that layer comes near the strip.
inner_masters = {}
for section, line in sections(args.partition_def):
    found = COMPONENT.match(line) if section == "COMPONENTS" else None
    if found:
        inner_masters[found.group(1)] = found.group(2)
guarded_pins = set()
inner_nets = {}
for net, instance, pin in nets(args.partition_def):
    inner_nets.setdefault(net, []).append((instance, pin))
for net, pins in inner_nets.items():
    if any(inner_masters.get(instance) == DIODE for instance, pin in pins):
        guarded_pins.update(pin for instance, pin in pins if instance == "PIN")

partition_box = partitions[args.partition]
width = round(args.antenna_width / layout.dbu)
length = round(args.antenna_area / args.antenna_width / layout.dbu)
margin = round(0.2 / layout.dbu)
die = top.bbox()
drawn = []
for name, (layer_name, (left, bottom, right, top_edge), x, y) in sorted(inputs.items()):
    if len(drawn) == args.antennas:
        break
    if name in guarded_pins:
        continue
    layer = layout.find_layer(*kit_layer(f"{layer_name}.drawing"))
    via = layout.find_layer(*kit_layer(f"Via{int(layer_name[-1]) - 1}.drawing"))
    pin_box = db.Box(*[round(value * scale) for value in (left + x, bottom + y, right + x, top_edge + y)])
    pin_box = pin_box.moved(partition_box.left, partition_box.bottom)
    if pin_box.center().y > partition_box.center().y:
        strip = db.Box(pin_box.center().x - width // 2, partition_box.top,
                       pin_box.center().x + width // 2, partition_box.top + length)
    else:
        strip = db.Box(pin_box.center().x - width // 2, partition_box.bottom - length,
                       pin_box.center().x + width // 2, partition_box.bottom)
    if not die.enlarged(-margin, -margin).contains(strip.p1) or not die.enlarged(-margin, -margin).contains(strip.p2):
        continue
    shapes = top.begin_shapes_rec_touching(layer, strip.enlarged(margin, margin))
    shapes.unselect_cells([partition_cell.cell_index()])
    wires = db.Region(shapes).merged()
    stub = wires.interacting(db.Region(pin_box.enlarged(0, margin)))
    if not (wires - stub).interacting(db.Region(strip).sized(margin)).is_empty():
        continue
    vias = top.begin_shapes_rec_touching(via, stub.bbox())
    vias.unselect_cells([partition_cell.cell_index()])
    if not db.Region(vias).interacting(stub).is_empty():
        continue
    top.shapes(layer).insert(strip)
    drawn.append(name)
if not drawn:
    sys.exit(f"pin_diode_fault: no free track for an antenna at {args.partition}")
print(f"pin_diode_fault: {args.antenna_area:g} um2 of {layer_name} at {', '.join(drawn)}")
layout.write(args.out)
