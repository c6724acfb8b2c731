"""Spare cell count

usage: python3 count_spare_cells.py EXPECTED NETLIST GDS [MODULE]
MODULE is the level's module in the netlist, combiner unless given.
"""

import collections
import re
import sys

import klayout.db as db

# The GDS merge reads the DEF with KLayout, which keeps each instance name
# in this GDS property
NAME_PROPERTY = 1


def read_expected(path):
    groups = None
    per_group = {}
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or not words[1].isdigit():
            sys.exit(f"FAIL spare cells: unreadable line in {path}: {line.strip()}")
        if words[0] == "groups":
            groups = int(words[1])
        else:
            per_group[words[0]] = int(words[1])
    if groups is None or not per_group:
        sys.exit(f"FAIL spare cells: {path} gives no group count or no masters")
    return groups, per_group


def netlist_spares(path, module_name):
    text = open(path).read()
    module = re.search(rf"^module {module_name}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"FAIL spare cells: no module {module_name} in {path}")
    spares = {}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module.group(0), re.M):
        name = name.lstrip("\\")
        if master != "module" and name.startswith("spare_"):
            spares[name] = master
    return spares


def layout_spares(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    spares = {}
    named = 0
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        if name is None:
            continue
        named += 1
        if str(name).startswith("spare_"):
            spares[str(name)] = instance.cell.name
    print(f"{path}: top cell {top.name}, {named} instances named")
    if named == 0:
        sys.exit(f"FAIL spare cells: no instance of {path} carries its name")
    return spares


def group_of(name):
    words = name.split("_")
    return "_".join(words[:-2] if words[-1].isdigit() else words[:-1])


def main():
    expected_path, netlist_path, gds_path = sys.argv[1:4]
    module_name = sys.argv[4] if len(sys.argv) > 4 else "combiner"
    groups, per_group = read_expected(expected_path)
    expected = {master: count * groups for master, count in per_group.items()}
    print(f"expected: {groups} groups of {sum(per_group.values())} cells, from {expected_path}")

    print(f"reading {netlist_path}")
    netlist = netlist_spares(netlist_path, module_name)
    print(f"reading {gds_path}")
    layout = layout_spares(gds_path)

    # Count each master in both views beside the expected count
    counts = [collections.Counter(netlist.values()), collections.Counter(layout.values())]
    masters = sorted(set(expected) | set(counts[0]) | set(counts[1]))
    print(f"{'master':<18} {'expected':>8} {'netlist':>8} {'gds':>8}")
    for master in masters:
        print(f"{master:<18} {expected.get(master, 0):>8} {counts[0][master]:>8} {counts[1][master]:>8}")
    print(f"{'total':<18} {sum(expected.values()):>8} {len(netlist):>8} {len(layout):>8}")

    failures = []
    for master in masters:
        if not expected.get(master, 0) == counts[0][master] == counts[1][master]:
            failures.append(f"{master} {counts[0][master]} in the netlist and {counts[1][master]} in the GDS,"
                            f" expected {expected.get(master, 0)}")

    # Match the instances by name, master included
    only_netlist = sorted(set(netlist) - set(layout))
    only_layout = sorted(set(layout) - set(netlist))
    other_master = sorted(name for name in set(netlist) & set(layout) if netlist[name] != layout[name])
    for label, names in (("only in the netlist", only_netlist), ("only in the GDS", only_layout),
                         ("of another master in the GDS", other_master)):
        if names:
            failures.append(f"{len(names)} spare cells {label}, first {names[0]}")

    # Check each group's cells, the group being the name without its cell's
# kind and index (spare_x0_y1_nand2_0, spare_channel0_tie_2)
    members = collections.defaultdict(collections.Counter)
    for name, master in netlist.items():
        members[group_of(name)][master] += 1
    wrong = sorted(group for group, cells in members.items() if dict(cells) != per_group)
    print(f"groups: {len(members)} in the netlist, {len(members) - len(wrong)} of them complete")
    if len(members) != groups:
        failures.append(f"{len(members)} spare groups, expected {groups}")
    if wrong:
        failures.append(f"{len(wrong)} groups without exactly their cells, first {wrong[0]}: {dict(members[wrong[0]])}")

    for failure in failures:
        print(f"FAIL spare cells: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS spare cells: {len(netlist)} in {groups} groups, equal in the netlist and the GDS")


main()
