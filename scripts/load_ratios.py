import argparse
import re
import statistics
import sys


def spef_wire_loads(path):
    names, loads, scale = {}, {}, None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                key, load = line.split()[1:3]
                loads[names.get(key, key).replace("\\", "")] = float(load)
    if scale is None or not loads:
        sys.exit(f"ratios: {path} has no *C_UNIT line or no nets")
    return {name: load * scale for name, load in loads.items()}


def memory_loads(path, skip_header):
    loads = {}
    with open(path) as lines:
        for number, line in enumerate(lines):
            if skip_header and number == 0:
                continue
            fields = line.split()
            loads[fields[0]] = float(fields[2])
    if len(loads) != 160:
        sys.exit(f"ratios: {path} holds {len(loads)} memory outputs, 160 expected")
    return loads


def spread(label, ratios):
    ratios = sorted(ratios)
    return (f"{label:32s} n={len(ratios):5d} min {ratios[0]:.2f} median {statistics.median(ratios):.2f} "
            f"p90 {ratios[int(0.9 * len(ratios))]:.2f} p99 {ratios[int(0.99 * len(ratios))]:.2f} max {ratios[-1]:.2f}")


parser = argparse.ArgumentParser()
parser.add_argument("--estimate-list", required=True)
parser.add_argument("--extraction-list", required=True)
parser.add_argument("--grounded-list", required=True)
parser.add_argument("--estimate-spef", required=True)
parser.add_argument("--extraction-spef", required=True)
parser.add_argument("--grounded-spef", required=True)
args = parser.parse_args()

# MEMORY OUTPUTS
estimate = memory_loads(args.estimate_list, False)
extraction = memory_loads(args.extraction_list, False)
grounded = memory_loads(args.grounded_list, True)
if set(estimate) != set(extraction) or set(estimate) != set(grounded):
    sys.exit("ratios: the three lists name different nets")
print(spread("memory outputs, extraction", [extraction[n] / estimate[n] for n in estimate]))
print(spread("memory outputs, grounded", [grounded[n] / estimate[n] for n in estimate]))
for name in sorted(estimate, key=lambda n: -grounded[n] / estimate[n])[:5]:
    print(f"  {name} estimate {estimate[name]:.2f} fF, extraction {extraction[name]:.2f} fF, grounded {grounded[name]:.2f} fF")

# ALL OTHER NETS
wire_estimate = spef_wire_loads(args.estimate_spef)
for label, path in (("extraction", args.extraction_spef), ("grounded", args.grounded_spef)):
    other = spef_wire_loads(path)
    nets = [n for n in wire_estimate if n in other and n not in estimate and wire_estimate[n] >= 50.0]
    if not nets:
        sys.exit(f"ratios: no net of 50 fF or more in both {args.estimate_spef} and {path}")
    print(spread(f"other nets >= 50 fF, {label}", [other[n] / wire_estimate[n] for n in nets]))
