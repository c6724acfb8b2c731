#!/usr/bin/env python3
"""Power breakdown of one signed-off level.

Reads the routed netlist, sign-off's power folder (instances.tsv and the
workload's activity) and the kit's typical Liberty, and prints RST tables of
the power by unit, by cell class and by net class, the SRAMs' pin power by
pin group, and the logic that drives the SRAMs' data pins.

    power_breakdown.py LEVEL NETLIST SIGNOFF_FOLDER [--json OUT]
"""

import argparse
import collections
import json
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAM_LIB = os.path.join(KIT, SRAM + "_typ_1p20V_25C.lib")
PARTITION = "channel"

CLOCK_PINS = {"CLK", "A_CLK", "GATE", "clk"}
BUFFER_MASTERS = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)")
SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dl|sdl)")
CLOCK_GATE = re.compile(r"sg13g2_(lgcp|slgcp)")
REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "input", "output", "wire", "max_cap", "split", "remap", "buffer")


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_outputs(path):
    """Map each cell of a Liberty file to its set of output pins."""
    outputs = collections.defaultdict(set)
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(re.sub(r"\[.*", "", pin))
    if not outputs:
        fail(f"no output pins read from {path}")
    return outputs


def sram_pin_energies(path):
    """Rise and fall energy (pJ) of each SRAM input pin group, enabled and not."""
    energies = {}
    pin = None
    when = None
    kind = None
    with open(path) as handle:
        text = handle.read()
    # Walk the file line by line, keeping the pin and condition in force
    for line in text.splitlines():
        match = re.match(r"\s*pin\s*\(\s*(A_\w+)", line)
        if match:
            pin = match.group(1)
            when = None
            continue
        match = re.match(r"\s*when\s*:\s*\"([^\"]*)\"", line)
        if match:
            when = match.group(1).replace(" ", "")
            continue
        match = re.match(r"\s*(rise|fall)_power", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*values\s*\(\s*\"?([-\d.]+)\"?\s*\)", line)
        if match and pin and kind and when in ("A_MEN", "!A_MEN"):
            energies.setdefault(pin, {}).setdefault(when, {})[kind] = float(match.group(1))
            kind = None
    for group in ("A_DIN", "A_ADDR", "A_WEN", "A_REN"):
        if group not in energies or set(energies[group]) != {"A_MEN", "!A_MEN"}:
            fail(f"no enabled and disabled pin energies of {group} in {path}")
    return energies


def read_netlist(path):
    """Instances of a flat Verilog netlist: name -> (master, {pin: [nets]})."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    body = text.split(");", 1)[1] if ");" in text else text
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
            pin, value = pin_match.groups()
            if value.startswith("{"):
                nets = [item.strip() for item in value[1:-1].split(",")]
            else:
                nets = [value.strip()] if value.strip() else []
            pins[pin] = [net.lstrip("\\").strip() for net in nets]
        instances[name.lstrip("\\").strip()] = (master, pins)
    if not instances:
        fail(f"no instances read from {path}")
    return instances


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("foreach"):
                break
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if not match:
                fail(f"unread activity line: {line.strip()}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected columns in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unread line in {path}: {line.strip()}")
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
    return power


def unit_of_name(name, level):
    """The unit of a named register or macro, or None for a generated name."""
    if name.startswith("_") or name.startswith(REPAIR_PREFIXES) or name.startswith(("hold", "clkbuf", "clkload", "FILLER", "TAP", "PHY", "ANTENNA", "spare", "tie")):
        return None
    head = re.split(r"[.\[$]", name, 1)[0]
    if head.startswith("u_"):
        return head
    return f"{level} ports and registers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("signoff")
    parser.add_argument("--json")
    options = parser.parse_args()

    outputs = liberty_outputs(CELL_LIB)
    outputs[SRAM] = {"A_DOUT"}
    outputs[PARTITION] = {"link_valid", "link_first", "link_gauge", "link_re", "link_im",
                          "status_short_shot", "status_overflow", "scan_out"}
    energies = sram_pin_energies(SRAM_LIB)
    instances = read_netlist(options.netlist)
    activity = read_activity(os.path.join(options.signoff, "activity/activity.tcl"))
    power = read_instances(os.path.join(options.signoff, "power/instances.tsv"))
    with open(os.path.join(options.signoff, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    print(f"read {len(instances)} instances, {len(power)} power rows and {len(activity)} pin activities")

    missing = [name for name in power if name not in instances]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[:3]}")

    # Drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                if pin in outputs.get(master, ()):
                    driver[net] = (name, bit)
                else:
                    loads[net].append((name, bit))

    # Clock nets, from the clock ports through buffers and clock gates
    clock_nets = set()
    clock_cells = set()
    queue = [net for net in ("clk", "cfg_clk") if net in loads]
    while queue:
        net = queue.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            master = instances[name][0]
            through = (BUFFER_MASTERS.match(master) and pin == "A") or (CLOCK_GATE.match(master) and pin == "CLK") \
                or (master.startswith("sg13g2_mux2") and pin in ("A0", "A1"))
            if through:
                clock_cells.add(name)
                for out_pin in outputs[master]:
                    queue.extend(instances[name][1].get(out_pin, []))

    # Class of each cell
    def cell_class(name, master):
        if master == SRAM:
            return "SRAMs"
        if master == PARTITION:
            return "partitions"
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            return "fill"
        if master.startswith("sg13g2_antenna"):
            return "antenna diodes"
        if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
            return "ties"
        if CLOCK_GATE.match(master):
            return "clock gates"
        if SEQUENTIAL.match(master):
            return "flip-flops and latches"
        if name in clock_cells:
            return "clock buffers"
        if name.startswith("hold"):
            return "hold buffers"
        if BUFFER_MASTERS.match(master):
            return "repair and synthesis buffers"
        return "logic"

    classes = {name: cell_class(name, master) for name, (master, _) in instances.items()}

    # Unit of each cell: its own name, else the units of the registers and
    # macros that its fan-out reaches first
    units = {}
    for name in instances:
        unit = unit_of_name(name, options.level)
        if unit and classes[name] in ("flip-flops and latches", "SRAMs", "clock gates", "partitions"):
            units[name] = unit
        elif classes[name] == "clock buffers":
            units[name] = "clock tree"
    for name, (master, pins) in instances.items():
        if name in units:
            continue
        seen = set()
        found = collections.Counter()
        frontier = [net for pin in outputs.get(master, ()) for net in pins.get(pin, [])]
        while frontier and len(seen) < 2000:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if not loads[net] and net not in driver:
                continue
            if not loads[net]:
                found[f"{options.level} ports and registers"] += 1
            for load, _ in loads[net]:
                if load in units and classes[load] != "clock buffers":
                    found[units[load]] += 1
                elif classes[load] not in ("fill",):
                    load_master, load_pins = instances[load]
                    frontier.extend(net_ for pin in outputs.get(load_master, ()) for net_ in load_pins.get(pin, []))
        units[name] = found.most_common(1)[0][0] if found else f"{options.level} ports and registers"

    # Net class of each driven net, for the switching power of its driver
    def net_class(net):
        if net in clock_nets:
            return "clock"
        load_pins = [(instances[name][0], pin) for name, pin in loads[net]]
        if any(master == SRAM and pin.startswith("A_DIN") for master, pin in load_pins):
            return "SRAM data inputs"
        if any(master == SRAM and pin.startswith(("A_ADDR", "A_MEN", "A_WEN", "A_REN")) for master, pin in load_pins):
            return "SRAM address and enables"
        if net in driver and instances[driver[net][0]][0] == SRAM:
            return "SRAM outputs"
        if load_pins and all(pin.startswith("RESET_B") or pin.startswith("rst") for _, pin in load_pins):
            return "resets"
        if load_pins and all(pin in ("SCE", "SCD") for _, pin in load_pins):
            return "scan"
        return "data and control"

    # Tables
    totals = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in power.items():
        cls = classes[name]
        totals["class"][cls] += total
        totals["unit"][units[name]] += total
        totals["class_internal"][cls] += internal
        totals["class_switching"][cls] += switching
        master, pins = instances[name]
        driven = [net for pin in outputs.get(master, ()) for net in pins.get(pin, [])]
        share = switching / len(driven) if driven else 0.0
        for net in driven:
            totals["net"][net_class(net)] += share
        if not driven and switching:
            totals["net"]["undriven"] += switching

    # SRAM pin power from the Liberty's energies and the workload's activity
    sram_pins = collections.defaultdict(float)
    sram_toggles = collections.defaultdict(float)
    for name, (master, pins) in instances.items():
        if master != SRAM:
            continue
        men = activity.get(f"{name}.A_MEN")
        if men is None:
            fail(f"no activity of {name}.A_MEN")
        enabled = men[1]
        for pin, nets in pins.items():
            group = pin
            if group not in energies:
                continue
            for index in range(len(nets)):
                bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                key = f"{name}.{bit}"
                if key not in activity:
                    fail(f"no activity of {key}")
                density = activity[key][0]
                energy = 0.0
                for when, weight in (("A_MEN", enabled), ("!A_MEN", 1 - enabled)):
                    pair = energies[group].get(when, energies[group].get("A_MEN"))
                    energy += weight * (pair.get("rise", 0.0) + pair.get("fall", 0.0)) / 2
                sram_pins[group] += density * energy * 1e-12
                sram_toggles[group] += density
    macro_internal = sum(internal for name, (cell, internal, *_rest) in power.items() if cell == SRAM)
    sram_pins["A_CLK (accesses), by difference"] = macro_internal - sum(sram_pins.values())

    # Trace the SRAM data pins back to their registers
    sources = collections.Counter()
    for name, (master, pins) in instances.items():
        if master != SRAM:
            continue
        for net in pins.get("A_DIN", []):
            depth = 0
            while net in driver and depth < 20:
                source, _ = driver[net]
                source_master = instances[source][0]
                if classes[source] in ("flip-flops and latches", "SRAMs") or not BUFFER_MASTERS.match(source_master):
                    break
                net = instances[source][1]["A"][0]
                depth += 1
            if net not in driver:
                sources["a port or constant"] += 1
                continue
            source = driver[net][0]
            label = source if classes[source] == "flip-flops and latches" else f"{classes[source]} ({instances[source][0]})"
            sources[re.sub(r"\[\d+\].*", "", label) if classes[source] == "flip-flops and latches" else label] += 1

    total = sum(row[4] for row in power.values())
    result = {
        "level": options.level,
        "power_mw": figures["power_mw"],
        "table_total_mw": total * 1e3,
        "figures": {key: value for key, value in figures.items() if key.endswith("_mw")},
        "class_mw": {key: value * 1e3 for key, value in totals["class"].items()},
        "class_internal_mw": {key: value * 1e3 for key, value in totals["class_internal"].items()},
        "class_switching_mw": {key: value * 1e3 for key, value in totals["class_switching"].items()},
        "unit_mw": {key: value * 1e3 for key, value in totals["unit"].items()},
        "net_switching_mw": {key: value * 1e3 for key, value in totals["net"].items()},
        "sram_pin_mw": {key: value * 1e3 for key, value in sram_pins.items()},
        "sram_pin_toggles_per_us": {key: value * 1e-6 for key, value in sram_toggles.items()},
        "sram_data_sources": dict(sources),
        "cells": dict(collections.Counter(classes[name] for name in power)),
    }
    print(f"{options.level}: sign-off power {figures['power_mw']:.3f} mW, instance table {total * 1e3:.3f} mW")

    def table(title, rows, header=("Item", "mW", "Share")):
        width = max(len(str(row[0])) for row in rows + [(header[0],)])
        print()
        print(title)
        print()
        rule = "=" * width + " " + "=" * 9 + " " + "=" * 7
        print(rule)
        print(f"{header[0]:<{width}} {header[1]:>9} {header[2]:>7}")
        print(rule)
        for row in rows:
            print(f"{row[0]:<{width}} {row[1]:>9.3f} {row[2]:>6.1f}%")
        print(rule)

    for key, title in (("class_mw", "By cell class"), ("unit_mw", "By unit"), ("net_switching_mw", "Switching power by net class"),
                       ("sram_pin_mw", "SRAM internal power by pin group")):
        data = result[key]
        rows = [(name, value, 100 * value / result["power_mw"]) for name, value in sorted(data.items(), key=lambda item: -item[1])]
        table(title, rows)
    print()
    print("SRAM data pins by the register that drives them (through buffers)")
    for source, count in sources.most_common():
        print(f"  {count:5d} pins  {source}")
    if abs(total * 1e3 - figures["power_mw"]) > 0.01 * figures["power_mw"] and options.level != "combiner":
        print(f"note: the instance table sums to {total * 1e3:.3f} mW against sign-off's {figures['power_mw']:.3f} mW")
    if options.json:
        with open(options.json, "w") as handle:
            json.dump(result, handle, indent=1, sort_keys=True)
            handle.write("\n")


if __name__ == "__main__":
    main()
