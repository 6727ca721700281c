"""Compare the total capacitance of each net between two SPEF files.

Usage: spef_cap_delta.py LABEL BEFORE.spef AFTER.spef

Prints one line: how many nets the two files hold, how many grew, and the
largest growth in fF and in percent, with its net. It stops on a net that
only one file holds, on a file without nets and on a *C_UNIT other than PF.
It judges nothing: it gives the figure for a run record.
"""
import re
import sys


def totals(path):
    caps = {}
    names = {}
    scale = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                match = re.fullmatch(r"\*C_UNIT (\S+) PF\s*", line)
                if not match:
                    sys.exit(f"spef_cap_delta: {path}: unknown unit line {line.strip()}")
                scale = float(match.group(1)) * 1000.0  # to fF
            elif line.startswith("*NAME_MAP"):
                names = {}
            elif line.startswith("*") and names is not None and re.match(r"\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET "):
                _, key, cap = line.split()
                if scale is None:
                    sys.exit(f"spef_cap_delta: {path}: *D_NET before *C_UNIT")
                caps[names.get(key, key)] = float(cap) * scale
    if not caps:
        sys.exit(f"spef_cap_delta: {path}: no nets")
    return caps


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    label, before_path, after_path = sys.argv[1:]
    before = totals(before_path)
    after = totals(after_path)
    if set(before) != set(after):
        only = sorted(set(before) ^ set(after))[:3]
        sys.exit(f"spef_cap_delta: {label}: the files hold different nets, e.g. {only}")
    grown = [(after[n] - before[n], n) for n in before if after[n] > before[n] + 1e-6]
    top_ff, top_net = max(grown, default=(0.0, "none"))
    percent = max(((after[n] - before[n]) / before[n] * 100.0 for n in before if before[n] > 0), default=0.0)
    print(f"edge: {label} {len(before)} nets, {len(grown)} with more capacitance, "
          f"largest +{top_ff:.3f} fF ({top_net}), largest share +{percent:.1f}%")


main()
