"""Cells that the layout adds to a level, by kind, from its synthesized
netlist and its final DEF (fill, decap and tap cells left out)."""
import re
import sys

KINDS = [
    ("Repair buffers (setup, slew, capacitance, fanout)", r"^(rebuffer|fanout|load_slew|max_|split|wire|remap)"),
    ("Tie cells", None),
    ("Spare cells", r"^spare_"),
    ("Delay cells after the spare flops", r"^scan_delay_spare_"),
    ("Clock tree", r"^(clkbuf|clkload|clk_core_|clk_link_|sram_clock|cts_)"),
    ("Port buffers", r"^(input|output)\d"),
    ("Hold buffers", r"^hold\d"),
    ("Antenna diodes", None),
]


def synthesized(path):
    text = open(path).read()
    count = 0
    for module in re.finditer(r"^module\s.*?^endmodule", text, re.S | re.M):
        count += len(re.findall(r"^\s*sg13g2_\w+\s+\S+\s*\(", module.group(0), re.M))
    return count


def placed(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if re.match(r"sg13g2_(fill|decap)", master) or not master.startswith("sg13g2_"):
            continue
        cells.append((name, master))
    return cells


def main():
    netlist, def_file = sys.argv[1], sys.argv[2]
    total = synthesized(netlist)
    cells = placed(def_file)
    counts = {label: 0 for label, _ in KINDS}
    for name, master in cells:
        if master.startswith("sg13g2_tie"):
            counts["Tie cells"] += 1
        elif master == "sg13g2_antennanp":
            counts["Antenna diodes"] += 1
        else:
            for label, pattern in KINDS:
                if pattern and re.match(pattern, name):
                    counts[label] += 1
                    break
    added = sum(counts.values())
    print("cells: synthesized %d, placed %d" % (total, len(cells)))
    for label, _ in KINDS:
        print("cells: %-52s %6d" % (label, counts[label]))
    print("cells: %-52s %6d" % ("Synthesized cells removed or merged by the repair", len(cells) - total - added))
    print("cells: %-52s %6d" % ("Added in all", len(cells) - total))


main()
