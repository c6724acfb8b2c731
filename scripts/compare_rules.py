#!/usr/bin/env python3
"""Wire capacitance of the kit update's rules against the kit's own."""

import re
import sys

LOWER = {"Metal1", "Metal2", "Metal3", "Metal4"}
UPPER = {"Metal5", "TopMetal1", "TopMetal2"}
SCALE = 1.12
TOLERANCE = 0.002
# A net routed on the upper metals still has via landings on Metal1 to
# Metal4, which the DEF's segments leave out
LANDING_ALLOWANCE = 0.01


def layer_lengths(def_path):
    """Return each routed net's wire length by layer, in database units."""
    lengths = {}
    in_nets = False
    name = None
    with open(def_path) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                name = start.group(1).replace("\\", "")
                lengths[name] = {}
            for layer, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                lengths[name][layer] = lengths[name].get(layer, 0) + length
    return lengths


def net_capacitance(spef_path):
    """Return each net's total capacitance from a SPEF, in pF."""
    names = {}
    totals = {}
    unit = None
    with open(spef_path) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                unit = float(line.split()[1]) * {"PF": 1.0, "FF": 1e-3}[line.split()[2]]
            mapped = re.match(r"\*(\d+) (\S+)$", line)
            if mapped:
                names["*" + mapped.group(1)] = mapped.group(2).replace("\\", "")
            net = re.match(r"\*D_NET (\S+) (\S+)", line)
            if net:
                totals[names.get(net.group(1), net.group(1))] = float(net.group(2)) * unit
    if unit is None or not totals:
        sys.exit(f"FAIL rules: no capacitance read from {spef_path}")
    return totals


def main():
    def_path, old_path, new_path = sys.argv[1:4]
    lengths = layer_lengths(def_path)
    old = net_capacitance(old_path)
    new = net_capacitance(new_path)
    print(f"comparing {len(old)} nets of {old_path} and {new_path}")

    # Pick the longest net wholly on Metal1 to Metal4, and the net with the
    # largest share of its wire above Metal4
    lower = [name for name, layers in lengths.items() if layers and set(layers) <= LOWER and name in old]
    upper = [name for name, layers in lengths.items() if layers and set(layers) & UPPER and name in old]
    if not lower or not upper:
        sys.exit("FAIL rules: no net found on the lower or the upper metals")
    lower_net = max(lower, key=lambda name: sum(lengths[name].values()))
    upper_net = max(upper, key=lambda name: sum(lengths[name].get(layer, 0) for layer in UPPER)
                    / sum(lengths[name].values()))

    failed = 0
    for name, expected in ((lower_net, SCALE), (upper_net, None)):
        layers = lengths[name]
        share = sum(layers.get(layer, 0) for layer in LOWER) / sum(layers.values())
        ratio = new[name] / old[name]
        if expected is None:
            expected = 1 + (SCALE - 1) * share
            allowed = (1.0, expected + LANDING_ALLOWANCE)
        else:
            allowed = (expected - TOLERANCE, expected + TOLERANCE)
        status = "PASS" if allowed[0] <= ratio <= allowed[1] else "FAIL"
        failed += status == "FAIL"
        shown = ", ".join(f"{layer} {length / 1000:.1f} um" for layer, length in sorted(layers.items()))
        print(f"{status} {name}: {old[name] * 1000:.3f} fF -> {new[name] * 1000:.3f} fF, ratio {ratio:.4f}, "
              f"expected {allowed[0]:.4f} to {allowed[1]:.4f} ({shown})")

    # Sum the whole layout
    total_old = sum(old.values())
    total_new = sum(new.values())
    print(f"all nets: {total_old:.3f} pF -> {total_new:.3f} pF, ratio {total_new / total_old:.4f}")
    print(f"{2 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
