"""Spare cell connections

usage: python3 spare_connections.py NETLIST [MODULE]
Each spare gate must have every input on a tie net of its own group and no
output connected, each diode no pin connected, each tie cell its own net,
and no other cell may touch a spare net. MODULE is the level's module in
the netlist, combiner unless given.
"""

import collections
import re
import sys

INPUTS = {
    "sg13g2_nand2_1": {"A", "B"},
    "sg13g2_nor2_1": {"A", "B"},
    "sg13g2_inv_1": {"A"},
    "sg13g2_buf_2": {"A"},
    "sg13g2_buf_8": {"A"},
    "sg13g2_mux2_1": {"A0", "A1", "S"},
    "sg13g2_a21oi_1": {"A1", "A2", "B1"},
    "sg13g2_o21ai_1": {"A1", "A2", "B1"},
    "sg13g2_antennanp": set(),
}


def group_of(name):
    words = name.split("_")
    return "_".join(words[:-2])


def main():
    path = sys.argv[1]
    module_name = sys.argv[2] if len(sys.argv) > 2 else "combiner"
    text = open(path).read()
    module = re.search(rf"^module {module_name}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"FAIL spare connections: no module {module_name} in {path}")
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", module.group(0), re.S | re.M)
    failures = []
    spare_count = 0
    net_users = collections.defaultdict(set)
    for master, name, body in instances:
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body))
        pins = {pin: net.strip().lstrip("\\") for pin, net in pins.items() if net.strip()}
        for net in pins.values():
            if net.startswith("spare_"):
                net_users[net].add(name)
        if not name.startswith("spare_"):
            continue
        spare_count += 1
        group = group_of(name)
        if master == "sg13g2_tielo":
            if pins != {"L_LO": f"{name}_net"}:
                failures.append(f"{name} drives {pins}, not {name}_net")
            continue
        if master not in INPUTS:
            failures.append(f"{name} is a {master}, which no spare group holds")
            continue
        if set(pins) != INPUTS[master]:
            failures.append(f"{name} ({master}) has pins {sorted(pins)} connected, expected {sorted(INPUTS[master])}")
        for pin, net in pins.items():
            if not re.fullmatch(re.escape(group) + r"_tie_\d+_net", net):
                failures.append(f"{name}/{pin} is on {net}, not a tie net of {group}")
    for net, users in sorted(net_users.items()):
        outsiders = sorted(user for user in users if not user.startswith("spare_") or group_of(user) != group_of(net[:-4]))
        if outsiders:
            failures.append(f"{net} reaches {len(outsiders)} cells outside its group, first {outsiders[0]}")
    print(f"spare connections: {spare_count} spare cells and {len(net_users)} spare nets in {path}")
    if spare_count == 0:
        failures.append("no spare cell")
    for failure in failures[:20]:
        print(f"FAIL spare connections: {failure}")
    if failures:
        print(f"FAIL spare connections: {len(failures)} faults")
        sys.exit(1)
    print("PASS spare connections: every spare input on its group's ties, no output connected, no other cell on a spare net")


main()
