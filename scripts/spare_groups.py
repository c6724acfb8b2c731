"""Spare groups of a routed top level, as a table for the integration notes.

usage: python3 spare_groups.py FINAL.def OUT.csv
Each group is the set of components named spare_GROUP_*. Its place is the
box round its cells' origins (their lower left corners), in microns.
"""

import collections
import csv
import re
import sys


def main():
    def_path, out_path = sys.argv[1:3]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"no COMPONENTS section in {def_path}")
    pattern = re.compile(r"- (spare_(\w+?)_(?:tie|nand2|nor2|inv|buf2|buf8|mux2|a21oi|o21ai|diode)_\d+) (\S+)"
                         r" \+ FIXED \( (-?\d+) (-?\d+) \)")
    groups = collections.OrderedDict()
    for name, group, master, x, y in pattern.findall(section.group(1)):
        groups.setdefault(group, []).append((master, int(x) / units, int(y) / units))
    spare_names = re.findall(r"- (spare_\S+) ", section.group(1))
    matched = sum(len(cells) for cells in groups.values())
    if not groups or matched != len(spare_names):
        sys.exit(f"FAIL spare groups: {matched} of {len(spare_names)} spare components matched, FIXED and named")
    with open(out_path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["Group", "x (um)", "y (um)", "Width (um)", "Height (um)", "Cells", "Ties"])
        for group, cells in groups.items():
            xs = [x for _, x, _ in cells]
            ys = [y for _, _, y in cells]
            ties = sum(1 for master, _, _ in cells if master == "sg13g2_tielo")
            writer.writerow([group, f"{min(xs):.2f}", f"{min(ys):.2f}", f"{max(xs) - min(xs):.2f}",
                             f"{max(ys) - min(ys):.2f}", len(cells) - ties, ties])
    print(f"spare groups: {len(groups)} groups, {matched} cells, written to {out_path}")


main()
