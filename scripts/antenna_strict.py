"""Strict antenna report of a merged GDS.

usage: antenna_strict.py --report antenna.lyrdb --gds LAYOUT.gds --top CELL
                         --time-log time.log [--def final.def] [--partition channel]

Reads the report of the strict copy of the kit's antenna deck, finds the
net and the cell pin of each flagged gate in the merged GDS, and prints one
line a net with its rule, place and ratio. A metal ratio above the deck's
limit of 200 stands as a note up to 220, the allowance of the sign-off's
notes on closing (ihp-sg13g2). Exits 1 on a higher ratio, on any other
rule's marker, and on a report or run that can't be read in full.
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

METAL_LIMIT = 200.0
METAL_ALLOWANCE = 220.0

# Cumulative and own ratio of each layer, in the deck's order
METALS = [("Metal1", "m1_ratio", "m1_ratio"), ("Metal2", "sum_m1_m2", "m2_ratio"),
          ("Metal3", "sum_m1_m3", "m3_ratio"), ("Metal4", "sum_m1_m4", "m4_ratio"),
          ("Metal5", "sum_m1_m5", "m5_ratio"), ("TopMetal1", "sum_m1_tm1", "tm1_ratio"),
          ("TopMetal2", "sum_m1_tm2", "tm2_ratio")]
VIAS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
        ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]

# Rules that the deck writes, the last of them only once it has run through
EXPECTED = (["Ant.a", "Ant.c"] + ["Ant.%s_%s" % (rule, name) for rule in "be" for name, _, _ in METALS]
            + ["Ant.%s_%s" % (rule, name) for rule in "df" for name, _ in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])

# GDS layers of the kit
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_LABEL = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
PIN_LAYERS = [(8, 2), (10, 2), (30, 2), (50, 2), (67, 2), (126, 2), (134, 2)]
NAME_PROPERTY = 1


def fail(message):
    print("strict antenna check FAIL: %s" % message)
    sys.exit(1)


def read_run(time_log):
    if not os.path.isfile(time_log):
        fail("no time log %s, so the run did not finish" % time_log)
    text = open(time_log).read()
    status = re.search(r"Exit status: (\d+)", text)
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    if not (status and wall and memory):
        fail("unread time log %s" % time_log)
    if status.group(1) != "0":
        fail("the deck exited with status %s" % status.group(1))
    print("run: %s wall time, %.2f GB peak memory (%s)" % (wall.group(1), int(memory.group(1)) / 1048576.0, time_log))


def read_report(path, top):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("report %s is missing or empty" % path)
    report = rdb.ReportDatabase("antenna")
    try:
        report.load(path)
    except Exception as error:
        fail("unread report %s: %s" % (path, str(error).splitlines()[0]))
    if report.top_cell_name != top:
        fail("report %s is of cell %s, not %s" % (path, report.top_cell_name, top))
    if "strict.drc" not in report.generator:
        fail("report %s was not written by the strict deck (%s)" % (path, report.generator))
    categories = set(category.name() for category in report.each_category())
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        fail("report %s lacks rules %s, so the deck stopped early" % (path, " ".join(missing)))
    return report


def placements(report, cell, seen=()):
    """Transformations from an RDB cell to the top, one for each instance."""
    if cell.name() == report.top_cell_name:
        return [db.DCplxTrans()]
    result = []
    for reference in cell.each_reference():
        parent = report.cell_by_id(reference.parent_cell_id)
        if parent is None or parent.rdb_id() in seen:
            continue
        for trans in placements(report, parent, seen + (cell.rdb_id(),)):
            result.append(trans * reference.trans)
    return result


class NetFinder:
    """Finds the net and the cell pin of a gate in the merged GDS, whose wires
    and instances carry their names as property 1."""

    def __init__(self, gds, top, partition):
        print("reading %s" % gds)
        self.layout = db.Layout()
        self.layout.read(gds)
        self.top = self.layout.cell(top)
        if self.top is None:
            fail("GDS %s has no cell %s" % (gds, top))
        self.partition = partition
        self.layers = {}

    def layer(self, pair):
        if pair not in self.layers:
            self.layers[pair] = self.layout.find_layer(*pair)
        return self.layers[pair]

    def instance_name(self, element):
        name = element.inst().property(NAME_PROPERTY)
        return name if name is not None else self.layout.cell(element.inst().cell_index).name

    def find(self, point):
        """Instance path, pin, net and edge note of the gate at a point in um."""
        dbu = self.layout.dbu
        spot = db.Point(round(point.x / dbu), round(point.y / dbu))
        layer = self.layer(GATPOLY)
        if layer is None:
            return None
        shapes = self.top.begin_shapes_rec_touching(layer, db.Box(spot, spot).enlarged(1))
        while not shapes.at_end():
            polygon = shapes.shape().polygon
            if polygon is not None and polygon.transformed(shapes.trans()).inside(spot):
                return self.describe(shapes.path(), shapes.cell(), polygon)
            shapes.next()
        return None

    def describe(self, path, leaf, poly):
        names = [self.instance_name(element) for element in path]
        pin_shapes, pin = self.cell_pin(leaf, poly)
        parent = self.top
        for element in path[:-1]:
            parent = self.layout.cell(element.inst().cell_index)
        net = None
        if path and pin_shapes:
            net = self.wire_name(parent, pin_shapes.transformed(path[-1].specific_cplx_trans()))
        block = self.layout.cell(path[0].inst().cell_index).name if path else ""
        if block.startswith("RM_"):
            edge = ("sram", names[0])
        elif net is None:
            edge = None
        elif block == self.partition:
            edge = self.partition_port(parent, net, names[0])
        else:
            edge = ("top", net)
        return {"instance": "/".join(names), "pin": pin, "net": net, "edge": edge}

    def cell_pin(self, leaf, poly):
        """Metal1 shapes and label of the pin whose contact lands on the gate's poly."""
        if None in (self.layer(CONT), self.layer(METAL1)):
            return None, None
        poly = db.Region(leaf.shapes(self.layer(GATPOLY))).merged().interacting(db.Region(poly))
        contacts = db.Region(leaf.shapes(self.layer(CONT))).interacting(poly)
        metal = db.Region(leaf.shapes(self.layer(METAL1))).merged().interacting(contacts)
        if metal.is_empty():
            return None, None
        pin = None
        if self.layer(METAL1_LABEL) is not None:
            for text in leaf.shapes(self.layer(METAL1_LABEL)).each():
                spot = db.Region(db.Box(text.text_pos, text.text_pos).enlarged(1))
                if text.is_text() and not metal.interacting(spot).is_empty():
                    pin = text.text_string
        return metal, pin

    def named_shapes(self, cell, pair, region):
        """Names of the wires of one layer in a cell that touch a region."""
        names = set()
        layer = self.layer(pair)
        if layer is None or region.is_empty():
            return names
        for shape in cell.shapes(layer).each_touching(region.bbox()):
            if not shape.prop_id or db.Region(shape.polygon).interacting(region).is_empty():
                continue
            names.update(value for key, value in self.layout.properties(shape.prop_id) if key == NAME_PROPERTY)
        return names

    def wire_name(self, parent, pin_region):
        """Name of the wires that land on a pin: Metal1 on it, or Metal2 over a Via1 on it."""
        found = self.named_shapes(parent, METAL1, pin_region)
        if self.layer(VIA1) is not None:
            vias = db.Region(parent.begin_shapes_rec_touching(self.layer(VIA1), pin_region.bbox())) & pin_region
            found |= self.named_shapes(parent, METAL2, vias)
        if not found:
            return None
        return " or ".join(sorted(found))

    def partition_port(self, partition_cell, net, instance):
        for pair in PIN_LAYERS:
            layer = self.layer(pair)
            if layer is None:
                continue
            for shape in partition_cell.shapes(layer).each():
                if shape.prop_id and [NAME_PROPERTY, net] in self.layout.properties(shape.prop_id):
                    return ("port", "%s/%s" % (instance, net))
        return ("inside", instance)


class TopNets:
    """Pins of partitions and SRAMs on the top level's nets, from its routed DEF."""

    def __init__(self, def_file):
        print("reading %s" % def_file)
        masters = {}
        self.ends = {}
        section = None
        net = None
        with open(def_file) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    continue
                if words[0] == "END":
                    section = None
                    continue
                if section == "COMPONENTS" and words[0] == "-":
                    masters[words[1]] = words[2]
                elif section == "NETS":
                    if words[0] == "-":
                        net = words[1].replace("\\", "")
                        self.ends[net] = []
                    for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        master = masters.get(component, "")
                        if net is not None and (master == "channel" or master.startswith("RM_")):
                            self.ends[net].append("%s/%s" % (component, pin.replace("\\", "")))
        if not self.ends:
            fail("no nets in %s" % def_file)

    def outside(self, net):
        return self.ends.get(net.replace("\\", ""))

    def at_pin(self, end):
        return sorted(net for net, ends in self.ends.items() if end in ends)


def edge_note(found, top_nets):
    """Where a flagged net meets a partition or an SRAM."""
    kind, name = found["edge"] if found and found["edge"] else (None, None)
    if kind == "sram":
        return "gate inside SRAM %s" % name
    if kind == "inside":
        return "net inside partition %s" % name
    if kind == "port":
        outside = " or ".join(top_nets.at_pin(name)) if top_nets else ""
        return "across the partition edge at %s%s" % (name, ", top net " + outside if outside else "")
    if kind == "top" and top_nets:
        ends = top_nets.outside(name)
        if ends is None:
            return "top net not in the DEF"
        return "across the edge at %s" % " ".join(ends) if ends else "top level only"
    if kind == "top":
        return "top net"
    return "edge unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--time-log", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--partition", default="channel")
    options = parser.parse_args()

    read_run(options.time_log)
    report = read_report(options.report, options.top)
    print("report %s: %d markers" % (options.report, report.num_items()))

    # Gather markers by rule family and by their values, which every gate of
    # one net shares
    groups = {}
    for item in report.each_item():
        category = report.category_by_id(item.category_id()).name()
        values = {}
        gates = []
        for value in item.each_value():
            if value.is_float() and value.tag_id:
                values[report.tag_name(value.tag_id)] = value.float()
            elif value.is_polygon():
                gates.append(value.polygon().bbox().center())
            elif value.is_box():
                gates.append(value.box().center())
        family = category.split("_")[0]
        cell = report.cell_by_id(item.cell_id())
        places = [trans * gate for trans in placements(report, cell) for gate in gates]
        key = (family, tuple(sorted((name, round(number, 6)) for name, number in values.items()
                                    if not name.startswith("sum_"))))
        if not values:
            key = key + (tuple((round(place.x, 3), round(place.y, 3)) for place in places),)
        group = groups.setdefault(key, {"family": family, "rules": [], "values": {}, "places": []})
        group["rules"].append(category)
        group["values"].update(values)
        for place in places:
            if place not in group["places"]:
                group["places"].append(place)

    finder = None
    top_nets = None
    above = 0
    within = 0
    other = 0
    for group in sorted(groups.values(), key=lambda entry: (entry["family"], entry["rules"][0])):
        values = group["values"]
        family = group["family"]
        if family in ("Ant.b", "Ant.e"):
            steps = METALS
        elif family in ("Ant.d", "Ant.f"):
            steps = [(name, total, None) for name, total in VIAS]
        else:
            steps = []
        flagged = [step for step in steps if "%s_%s" % (family, step[0]) in group["rules"]]
        for name, total, _ in flagged:
            if total not in values:
                fail("marker %s_%s carries no value %s" % (family, name, total))

        # Take the whole net's ratio and the first layer that breaks the rule
        ratio = None
        shown = "no ratio"
        if flagged:
            ratio = max(values[total] for _, total, _ in flagged)
            name, total, own = flagged[0]
            shown = "ratio %.1f, over the limit from %s" % (ratio, name)
            if own in values:
                shown += " (%s adds %.1f)" % (name, values[own])

        # Find the net, cell pin and partition edge of the first gate
        where = "place unknown"
        found = None
        if group["places"]:
            place = group["places"][0]
            where = "(%.3f, %.3f) um" % (place.x, place.y)
            if finder is None:
                finder = NetFinder(options.gds, options.top, options.partition)
            found = finder.find(place)
        net = "net unknown"
        if found:
            pin = "%s/%s" % (found["instance"], found["pin"] or "?")
            net = "net %s at %s" % (found["net"] or "unknown", pin)
        if options.def_file and top_nets is None and found and found["edge"] and found["edge"][0] in ("top", "port"):
            top_nets = TopNets(options.def_file)
        edge = edge_note(found, top_nets)

        group["rules"].sort(key=EXPECTED.index)
        rules = group["rules"][0] if len(group["rules"]) == 1 else "%s to %s" % (group["rules"][0], group["rules"][-1])
        count = len(group["places"])
        gates = "%d gate%s" % (count, "" if count == 1 else "s")
        if family == "Ant.b" and ratio is not None and ratio <= METAL_ALLOWANCE:
            within += 1
            verdict = "NOTE"
        elif ratio is not None:
            above += 1
            verdict = "FAIL"
        else:
            other += 1
            verdict = "FAIL"
        print("%s %s: %s, %s, %s, %s, %s" % (verdict, rules, net, where, shown, edge, gates))

    summary = "%d net%s above %g, %d between %g and %g, %d other marker%s" % (
        above, "" if above == 1 else "s", METAL_ALLOWANCE, within, METAL_LIMIT, METAL_ALLOWANCE, other,
        "" if other == 1 else "s")
    if above or other:
        fail(summary)
    print("strict antenna check PASS: %s" % summary)


if __name__ == "__main__":
    main()
