"""Release 1.2 against release 4.0"""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
import textwrap
import tomllib

sys.dont_write_bytecode = True
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)
from grade_release_table import (NOT_RECORDED, SLACK_CHECKS, fail, flat_timing, paragraph, read_lines,  # noqa: E402
                                 rst_table, unread)
from release_table import ORDER, slack_items  # noqa: E402

ROOT = os.path.dirname(SCRIPTS)
POWER_CLASSES = (("clock", "Clock"), ("sequential", "Sequential"), ("combinational", "Combinational"),
                 ("macro", "Macro"), ("pad", "Pad"))
CELL_CLASSES = ("flip-flops and latches", "clock gates", "clock buffers", "hold buffers",
                "repair and synthesis buffers", "logic", "ties", "antenna diodes", "SRAMs", "partitions", "fill")
UNTIMED_LOGS = re.compile(r"(synth|abstract|gds|image|netlist|view_\w+|sdc_\w+)\.log$")

# Each release's levels, and the folders of each layout's history, oldest
# first: a layout routed whole by the flow, then the ECOs made on it
RELEASES = {
    "before": {
        "name": "Release 1.2",
        "partition": ("channel_eco", (("channel", "layout"), ("channel_eco", "ECO"))),
        "top": ("combiner_base_eco", (("combiner", "layout"), ("combiner_eco", "ECO"), ("combiner_metal_eco", "ECO"),
                                      ("combiner_base_eco", "ECO"))),
        "flat": "checks/flat_base_eco/timing.log",
        "flat_target": "make flat-timing-base-eco",
    },
    "after": {
        "name": "Release 4.0",
        "partition": ("channel_lp", (("channel_lp", "layout"),)),
        "top": ("combiner_lp", (("combiner_lp", "layout"),)),
        "flat": "checks/flat_lp/func/timing.log",
        "flat_target": "make flat-timing-lp",
    },
}
SIDES = ("partition", "top")


def change(before, after):
    if isinstance(before, str) or isinstance(after, str) or abs(before) < 0.001:
        return ""
    return f"{100 * (after - before) / before:+.1f}%"


def shown(value, digits=3):
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return f"{value:,}"
    return f"{value:,.{digits}f}"


class Release:
    """The figures of one release's two levels in one build folder"""

    def __init__(self, role, folder, flat, time_line, notes):
        setup = RELEASES[role]
        self.name = setup["name"]
        self.short = self.name.split()[-1]
        self.folder = os.path.realpath(folder)
        if not os.path.isdir(self.folder):
            fail(f"{folder} is not a folder")
        self.levels = {side: setup[side][0] for side in SIDES}
        self.history = {side: setup[side][1] for side in SIDES}
        self.flat = os.path.join(self.folder, flat or setup["flat"])
        self.flat_target = setup["flat_target"] if not flat else None
        self.time_line = time_line
        self.notes = notes
        self.reports = {}
        self.breakdowns = {}
        for side in SIDES:
            level = self.levels[side]
            path = self.file("signoff", level, "report.json")
            print(f"reading {path}", file=sys.stderr)
            if not os.path.isfile(path):
                fail(f"{path} is missing: sign-off has not run {level} in {self.folder}")
            try:
                with open(path) as handle:
                    report = json.load(handle)
            except json.JSONDecodeError as error:
                fail(f"{path} is not a whole sign-off report ({error})")
            for key in ("verdict", "not_run", "checks", "figures"):
                if key not in report:
                    fail(f"{path} has no {key}")
            if report.get("name") != level:
                fail(f"{path} is the report of {report.get('name')}, not of {level}")
            slack, _ = slack_items(path)
            self.reports[side] = (path, report, slack)

    def file(self, *parts):
        return os.path.join(self.folder, *parts)

    def note(self, text):
        self.notes.append(f"{self.name}: {text}")

    # Sign-off report
    def check(self, side, name):
        _, report, _ = self.reports[side]
        if name in report["not_run"] or name not in report["checks"]:
            self.note(f"sign-off's run of {self.levels[side]} did not run its {name} check")
            return None
        return report["checks"][name]

    def figure(self, side, check, name):
        found = self.check(side, check)
        if found is None:
            return NOT_RECORDED
        figure = found.get("figures", {}).get(name)
        if figure is None or figure.get("value") is None:
            self.note(f"sign-off's {check} check of {self.levels[side]} ({found['status']}) gave no figure {name}")
            return NOT_RECORDED
        return figure["value"]

    def verdict(self, side):
        _, report, _ = self.reports[side]
        if report["not_run"]:
            return f"{report['verdict']}, {len(report['not_run'])} checks not run"
        return report["verdict"]

    # Sign-off power
    def power(self, side):
        path, report, _ = self.reports[side]
        found = self.check(side, "power")
        if found is None:
            fail(f"{path} has no power check, and the table is about power")
        if found["status"] != "pass":
            fail(f"{path}: sign-off's power check did not pass ({found['status']}), so it gives no figures")
        total = next((item for item in found["items"] if item["name"] == "total"), None)
        if total is None:
            fail(f"{path} has no power item total")
        match = re.match(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\S+)$", total["text"])
        if not match:
            unread(path, total["text"])
        if match.group(2) != "test=workload":
            fail(f"{path}: power is taken on {match.group(2)}, not the sustained workload")
        figures = {}
        for name in ["power"] + [name for name, _ in POWER_CLASSES] + ["leakage"]:
            value = found["figures"].get(f"{name}_power_mw" if name != "power" else "power_mw")
            if value is None or not isinstance(value.get("value"), (int, float)):
                fail(f"{path}: the power check gives no {name} figure")
            figures[name] = value["value"]
        classes = sum(figures[name] for name, _ in POWER_CLASSES)
        if abs(classes - figures["power"]) > 1e-6 * figures["power"]:
            fail(f"{path}: the power classes sum to {classes:.6f} mW against a total of {figures['power']:.6f} mW")
        return figures, match.group(4), found.get("notes", [])

    def top_power(self):
        """The top's own power and the block's, each by class"""
        top, corner, notes = self.power("top")
        partition, partition_corner, _ = self.power("partition")
        if corner != partition_corner:
            fail(f"{self.name}: the top's power is taken at {corner}, the partition's at {partition_corner}")
        copies = self.breakdown("top")["cells"].get("partitions", 0)
        if copies == 0:
            fail(f"{self.name}: the power table of {self.levels['top']} has no partition instance")
        path, _, _ = self.reports["top"]
        counted = [re.match(r"each (\S+) counts with the (\S+) mW of its own run$", note) for note in notes]
        counted = [match for match in counted if match]
        estimated = [note for note in notes if re.match(r"the power of .* is only what Liberty", note)]
        partition_path, partition_report, _ = self.reports["partition"]
        run = "whole" if not partition_report["not_run"] else "partial"
        if counted and not estimated:
            if len(counted) != 1 or counted[0].group(1) != "channel":
                fail(f"{path}: unread power notes {[match.group(0) for match in counted]}")
            if counted[0].group(2) != f"{partition['power']:.4g}":
                fail(f"{path}: each partition counts with {counted[0].group(2)} mW, but {partition_path} gives "
                     f"{partition['power']:.4g} mW, so the top read another run of the partition")
            own = dict(top)
            own["power"] -= copies * partition["power"]
            own["macro"] -= copies * partition["power"]
            how = (f"sign-off's figure for {self.levels['top']} counts each of its {copies} partitions with the "
                   f"{partition['power']:.3f} mW of the {run} run in {os.path.dirname(partition_path)} (its power "
                   f"check's note), so the top's own figure is that less {copies} times the partition's")
        elif estimated and not counted:
            own = dict(top)
            how = (f"sign-off's figure for {self.levels['top']} counts the partitions only by their Liberty, which "
                   f"states no internal power (its power check's note), so the block's figure is the top's plus "
                   f"{copies} times the {partition['power']:.3f} mW of the {run} run in "
                   f"{os.path.dirname(partition_path)}, added here")
        else:
            fail(f"{path}: the power check's notes say neither that the partitions count with their own run nor "
                 f"that they are estimated: {notes}")
        for name in own:
            if own[name] < 0:
                fail(f"{path}: the top's own {name} power comes out below zero")
        block = {name: own[name] + copies * partition[name] for name in own}
        return own, block, how

    # Power breakdown
    def breakdown(self, side):
        if side in self.breakdowns:
            return self.breakdowns[side]
        level = self.levels[side]
        netlist = self.file(level, "final.v")
        folder = self.file("signoff", level)
        for path in (netlist, os.path.join(folder, "power", "instances.tsv"),
                     os.path.join(folder, "activity", "activity.tcl")):
            if not os.path.isfile(path):
                fail(f"{path} is missing, so the power of {level} cannot be broken down")
        print(f"power breakdown of {level}", file=sys.stderr)
        with tempfile.TemporaryDirectory() as scratch:
            output = os.path.join(scratch, "breakdown.json")
            command = [sys.executable, os.path.join(SCRIPTS, "power_breakdown.py"), level.split("_")[0], netlist,
                       folder, "--json", output]
            result = subprocess.run(command, stdout=sys.stderr)
            if result.returncode != 0 or not os.path.isfile(output):
                fail(f"the power breakdown of {level} stopped (exit {result.returncode}): {shlex.join(command)}")
            with open(output) as handle:
                self.breakdowns[side] = json.load(handle)
        return self.breakdowns[side]

    # Flow records
    def overflow(self, side):
        """Each layout of the level's history with its overflow after each global route"""
        layouts = []
        for folder, kind in self.history[side]:
            path = self.file(folder, "route.overflow.txt")
            if kind == "ECO":
                if os.path.exists(path):
                    fail(f"{path} exists, but {folder} is taken for an ECO, which records no overflow")
                layouts.append((folder, kind, NOT_RECORDED))
                self.note(f"the flow records no global route overflow for the ECO in build/{folder}, "
                          f"only for a layout that it routes whole")
                continue
            routes = {}
            for line in read_lines(path):
                match = re.match(r"overflow_(\w+)_(tracks|edges) (\d+)$", line)
                if not match:
                    unread(path, line)
                routes.setdefault(match.group(1), {})[match.group(2)] = int(match.group(3))
            if not routes or any(set(figures) != {"tracks", "edges"} for figures in routes.values()):
                fail(f"{path} lacks a route's tracks or edges")
            layouts.append((folder, kind, ", ".join(f"{name} {figures['tracks']} ({figures['edges']})"
                                                    for name, figures in routes.items())))
        return layouts

    def flow_seconds(self, side):
        if self.time_line is None:
            self.note(f"no pattern of the layout tool's timing lines was given, so the flow's run time of "
                      f"{self.levels[side]} is not read")
            return NOT_RECORDED
        pattern = re.compile(self.time_line)
        if pattern.groups != 2:
            fail(f"the timing line pattern {self.time_line!r} must have two groups, the command and its seconds")
        seconds = 0.0
        lines = 0
        logs = []
        for folder, _ in self.history[side]:
            found = sorted(path for path in glob.glob(self.file(folder, "*.log")) if not UNTIMED_LOGS.search(path))
            if not found:
                fail(f"{self.file(folder)} has no layout log")
            logs += found
        for path in logs:
            for line in read_lines(path):
                match = pattern.search(line)
                if match:
                    seconds += float(match.group(2))
                    lines += 1
        if lines == 0:
            fail(f"no line of the layout logs of {self.levels[side]} matches {self.time_line!r}")
        return seconds

    def signoff_seconds(self, side):
        path, report, _ = self.reports[side]
        marker = os.path.join(os.path.dirname(path), ".signoff")
        if not os.path.isfile(marker):
            fail(f"{marker} is missing, so the run's start is not known")
        wall = os.path.getmtime(path) - os.path.getmtime(marker)
        longest = None
        for name, check in report["checks"].items():
            if not isinstance(check.get("seconds"), (int, float)):
                fail(f"{path}: the {name} check gives no seconds")
            if longest is None or check["seconds"] > longest[0]:
                longest = (check["seconds"], name)
        if longest is None:
            fail(f"{path} holds no check")
        return wall, longest

    def flat_timing(self):
        if not os.path.isfile(self.flat):
            where = f"{self.flat_target} writes it" if self.flat_target else "named by the command line"
            self.note(f"there is no flat timing log at {self.flat} ({where})")
            return None
        for level in self.levels.values():
            if not any(line.startswith("reading ") and level in line for line in read_lines(self.flat)):
                fail(f"{self.flat} did not read a netlist or parasitics of {level}")
        return flat_timing(self.flat)

    def ir_drop(self, side):
        found = self.check(side, "ir")
        if found is None:
            return NOT_RECORDED
        rails = []
        for item in found["items"]:
            if not item["name"].startswith("drop/"):
                continue
            match = re.match(r"(-?[\d.]+) % \(at most ([\d.]+)\)", item["text"])
            if not match:
                unread(self.reports[side][0], item["text"])
            rails.append(f"{item['name'][5:]} {float(match.group(1)):.3f}")
            limit = match.group(2)
        if not rails:
            self.note(f"sign-off's ir check of {self.levels[side]} ({found['status']}) gave no drop item")
            return NOT_RECORDED
        return ", ".join(rails) + f" (at most {limit})"

    def clock_arrival(self, side, clock):
        corners = sorted({key[2] for key in self.reports[side][2]}, key=lambda corner: ("slow", "typ", "fast").index(
            corner.split("_")[0]))
        found = self.check(side, "clocks")
        if found is None:
            return NOT_RECORDED
        values = []
        for corner in corners:
            figure = found.get("figures", {}).get(f"clock_arrival_{clock}_func_{corner}_ns")
            if figure is None:
                self.note(f"sign-off's clocks check of {self.levels[side]} gives no arrival of {clock} at {corner}")
                values.append(NOT_RECORDED)
            else:
                values.append(f"{figure['value']:.3f}")
        return ", ".join(values)


def goal(level):
    path = os.path.join(ROOT, "signoff", f"{level}.toml")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    bounds = [entry["max"] for entry in config.get("goal", []) if entry.get("figure") == "power_mw" and "max" in entry]
    return f"at most {bounds[0]:.2f}" if bounds else "none"


def power_table(releases):
    before, after = releases
    figures = {}
    hows = []
    for release in releases:
        partition = release.power("partition")[0]
        own, block, how = release.top_power()
        figures[release] = (partition, own, block)
        hows.append(f"{release.name}: {how}.")
    rows = []
    for name, label in (("power", "Total"),) + POWER_CLASSES + (("leakage", "Leakage, of the total"),):
        if name == "pad" and all(figures[release][column][name] == 0 for release in releases for column in range(3)):
            continue
        row = [label]
        for column in range(3):
            values = [figures[release][column][name] for release in releases]
            row += [shown(values[0]), shown(values[1]), change(*values)]
        rows.append(row)
    rows.append(["Goal of release 4.0", "", goal(after.levels["partition"]), "", "", "", "", "",
                 goal(after.levels["top"]), ""])
    header = ["Power (mW)"]
    for column in ("Partition", "Top's own", "Block"):
        header += [f"{column}, {before.short}", f"{column}, {after.short}", "Change"]
    return rst_table(header, rows), hows


def breakdown_table(releases, key, sides, order=None):
    names = []
    for side in sides:
        for release in releases:
            names += [name for name in release.breakdown(side)[key] if name not in names]
    if order:
        names = [name for name in order if name in names] + [name for name in names if name not in order]
    rows = []
    for name in names:
        row = [name]
        for side in sides:
            values = []
            for release in releases:
                found = release.breakdown(side)[key]
                values.append(found[name] if name in found else "no cells")
            row += [shown(value) for value in values] + [change(*values)]
        rows.append(row)
    header = ["Class" if key == "class_mw" else "Unit"]
    before, after = releases
    for side in sides:
        label = "Partition" if side == "partition" else "Top"
        header += [f"{label}, {before.short}", f"{label}, {after.short}", "Change"]
    return rst_table(header, rows)


def slack_table(releases):
    keys = set()
    for release in releases:
        for side in SIDES:
            keys |= {key for key in release.reports[side][2] if key[0] in SLACK_CHECKS}
    rows = []
    for key in sorted(keys, key=lambda key: (ORDER.index(key[0]), key[1], key[2])):
        row = list(key)
        for side in SIDES:
            for release in releases:
                slack = release.reports[side][2]
                if key in slack:
                    row.append(f"{slack[key][0]:.3f}")
                elif any(key in other.reports[side][2] for other in releases):
                    row.append(NOT_RECORDED)
                    release.note(f"sign-off's slack check of {release.levels[side]} has no {'/'.join(key)} item")
                else:
                    row.append("n/a")
        rows.append(row)
    before, after = releases
    header = ["Check", "Mode", "Corner", f"Partition, {before.short}", f"Partition, {after.short}",
              f"Top, {before.short}", f"Top, {after.short}"]
    return rst_table(header, rows)


def flat_table(releases):
    found = [release.flat_timing() for release in releases]
    rows = []
    for name, label in (("setup", "Setup WNS, slow corner"), ("hold", "Hold WNS, fast corner"),
                        ("recovery", "Recovery, slow corner, phase_data and other core reset pins"),
                        ("removal", "Removal, fast corner, phase_data and other core reset pins")):
        rows.append([label] + [NOT_RECORDED if result is None else ", ".join(f"{value:.3f}" for value in result[0][name])
                               for result in found])
    rows.append(["Verdict"] + [NOT_RECORDED if result is None else result[1] for result in found])
    rows.append(["Log"] + [os.path.relpath(release.flat, release.folder) for release in releases])
    return rst_table(["Flat timing (ns)"] + [release.name for release in releases], rows)


def overflow_table(releases):
    rows = []
    for side in SIDES:
        for release in releases:
            for folder, kind, text in release.overflow(side):
                rows.append([f"{side.capitalize()}, {release.short}", f"build/{folder}",
                             "routed whole" if kind == "layout" else "ECO", text])
    return rst_table(["Level", "Layout", "Made by", "Overflow, tracks (gcell edges)"], rows)


def layout_table(releases):
    rows = []

    def add(label, source, method):
        row = [label]
        for side in SIDES:
            row += [method(release, side) for release in releases]
        rows.append(row + [source])

    def figure(check, name, digits=3):
        return lambda release, side: shown(release.figure(side, check, name), digits)

    def cells(name):
        return lambda release, side: shown(release.breakdown(side)["cells"].get(name, 0))

    add("Sign-off verdict", "sign-off report", lambda release, side: release.verdict(side))
    add("Standard cells, without fill and decap", "sign-off placement", figure("placement", "placed_cells"))
    add("Standard cell area (um2)", "sign-off placement", figure("placement", "cell_area_um2", 0))
    add("Utilisation (%)", "sign-off placement", figure("placement", "utilisation_pct", 1))
    add("Flip-flops and latches", "power breakdown", cells("flip-flops and latches"))
    add("Clock gates", "power breakdown", cells("clock gates"))
    add("Clock buffers", "power breakdown", cells("clock buffers"))
    add("core_clk insertion delay, slow, typical, fast (ns)", "sign-off clocks",
        lambda release, side: release.clock_arrival(side, "core_clk"))
    add("cfg_clk insertion delay, slow, typical, fast (ns)", "sign-off clocks",
        lambda release, side: release.clock_arrival(side, "cfg_clk") if side == "top" else "n/a")
    add("Clock skew, worst (ns)", "sign-off clocks", figure("clocks", "clock_skew_ns"))
    add("Hold buffers", "power breakdown", cells("hold buffers"))
    add("Wire length (um)", "sign-off routing", figure("routing", "wire_length_um", 0))
    add("Vias", "sign-off routing", figure("routing", "vias"))
    add("Static IR drop (%)", "sign-off IR", lambda release, side: release.ir_drop(side))
    add("Router rule violations", "sign-off routing", figure("routing", "router_violations"))
    add("DRC violations", "sign-off DRC", figure("drc", "drc_violations"))
    add("Sign-off wall time (s)", "sign-off run folder",
        lambda release, side: f"{release.signoff_seconds(side)[0]:,.0f}")
    add("Sign-off's longest check (s)", "sign-off report",
        lambda release, side: "{1} {0:,.0f}".format(*release.signoff_seconds(side)[1]))
    add("Layout tool's timed commands, summed (s)", "flow logs",
        lambda release, side: shown(release.flow_seconds(side), 1))
    before, after = releases
    header = ["Figure", f"Partition, {before.short}", f"Partition, {after.short}", f"Top, {before.short}",
              f"Top, {after.short}", "Source"]
    return rst_table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Print RST tables of release 1.2 against release 4.0 at both levels.")
    parser.add_argument("--before", required=True, metavar="BUILD", help="build folder of release 1.2")
    parser.add_argument("--after", required=True, metavar="BUILD", help="build folder of release 4.0")
    parser.add_argument("--before-flat", metavar="LOG", help="release 1.2's flat timing log, in the build folder")
    parser.add_argument("--after-flat", metavar="LOG", help="release 4.0's flat timing log, in the build folder")
    parser.add_argument("--time-line", metavar="REGEX",
                        help="the layout tool's line for a timed command, with the command and its seconds as groups")
    parser.add_argument("--regenerate", metavar="COMMAND", help="the command that regenerates the table, for its header")
    arguments = parser.parse_args()

    notes = []
    releases = (Release("before", arguments.before, arguments.before_flat, arguments.time_line, notes),
                Release("after", arguments.after, arguments.after_flat, arguments.time_line, notes))
    before, after = releases

    power, hows = power_table(releases)
    classes = breakdown_table(releases, "class_mw", SIDES, CELL_CLASSES)
    partition_units = breakdown_table(releases, "unit_mw", ("partition",))
    top_units = breakdown_table(releases, "unit_mw", ("top",))
    slack = slack_table(releases)
    flat = flat_table(releases)
    layout = layout_table(releases)
    overflow = overflow_table(releases)

    command = arguments.regenerate or "python3 scripts/lp_release_table.py " + shlex.join(sys.argv[1:])
    title = f"{before.name} against {after.name}: the 100 MHz block's power revision"
    out = [f".. Generated by scripts/lp_release_table.py; regenerate with: {command}", "",
           title, "=" * len(title), ""]
    for release in releases:
        levels = " and ".join(f"``{level}``" for level in release.levels.values())
        runs = ", ".join(f"{release.levels[side]} {release.verdict(side)}" for side in SIDES)
        out += [paragraph(f"{release.name}'s levels are {levels}, read from the build in {release.folder}, whose "
                          f"sign-off runs in signoff/ end {runs}."), ""]
    out += [paragraph("Both releases are timed at 10 ns on core_clk and 20 ns on cfg_clk. Slack is in ns, n/a marks "
                      "an item that neither build has at that level, and a change is release 4.0 against release "
                      "1.2."), ""]

    out += ["Sign-off power", "--------------", "",
            paragraph("Sign-off's power on the sustained workload (test=workload) at the typical corner, by the "
                      "classes of its power check. The block is the top level with its four partitions. Leakage is "
                      "a part of the total, not a class of its own."), ""]
    for how in hows:
        out += [paragraph(how), ""]
    out += [power, ""]

    out += ["Power by cell class", "-------------------", "",
            paragraph("Each level's own instance power from sign-off's power table (power/instances.tsv), grouped "
                      "by scripts/power_breakdown.py. Clock buffers are the buffers from the clock ports through "
                      "buffers and clock gates to the registers, hold buffers are the cells that hold repair "
                      "inserted, and at the top the partitions' rows hold only the power at their pins."), "",
            classes, ""]
    out += ["Power by unit", "-------------", "",
            paragraph("The same power by unit: a register or macro belongs to the unit of its name, and other logic "
                      "to the unit that its fan-out reaches first."), "", partition_units, "", top_units, ""]

    out += ["Sign-off slack", "--------------", "",
            paragraph("The worst slack of each setup and hold check at every mode and corner, from sign-off's "
                      "slack check (``report.json``, read by scripts/release_table.py)."), "", slack, ""]

    out += ["Flat timing", "-----------", "",
            paragraph("The top with its four routed partitions, timed flat on the flow's extraction."), "", flat, ""]

    out += ["Layout figures", "--------------", "",
            paragraph("Standard cells are those that sign-off's placement check counts, with signal pins and in "
                      "rows, so fill and decap cells are left out (the kit needs no tap cells). Insertion delay is "
                      "the mean clock arrival at the level's own registers in functional mode, from sign-off's "
                      "clocks check. The IR drop is the worst of each rail. The sign-off wall time runs from the "
                      "run folder's start marker to its report, the checks run side by side, and the layout time "
                      "sums the layout tool's timed commands in the logs of every "
                      "layout in the level's history, the ECOs' included."), "", layout, ""]

    out += ["Global route overflow", "---------------------", "",
            paragraph("The overflow after each global route, from the flow's route.overflow.txt of a layout that "
                      "it routes whole. Release 1.2's levels are ECOs on such a layout, listed oldest first, and "
                      "the flow records no overflow for an ECO's own routes."), "", overflow, ""]

    if notes:
        out += ["Figures not in a build", "----------------------", ""]
        out += [textwrap.fill(f"- {note}.", width=79, subsequent_indent="  ", break_long_words=False,
                              break_on_hyphens=False) for note in dict.fromkeys(notes)]
        out.append("")
    print("\n".join(out).rstrip())


if __name__ == "__main__":
    main()
