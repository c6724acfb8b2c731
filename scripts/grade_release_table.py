"""Grade releases side by side"""

import argparse
import json
import os
import re
import shlex
import sys
import textwrap

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from release_table import ORDER, slack_items  # noqa: E402

LEVELS = ("channel", "combiner")
SLACK_CHECKS = ("setup", "hold", "output_setup", "output_hold")
CLASS_NAMES = {
    "sram_read": "SRAM read",
    "sram_address_data": "SRAM address and data",
    "estimate_update": "Estimate update",
    "window_accumulator": "Window accumulator",
    "conjugate_multiply": "Conjugate multiply",
    "link": "Link",
    "adc_inputs": "ADC inputs",
    "partition_reset": "Partition resets",
    "normalizer": "Normalizer",
    "cordic": "CORDIC",
    "unwrap": "Unwrap",
    "axi_feedthrough": "AXI4-Lite feed-through",
    "phase_outputs": "Phase outputs",
    "every_path": "Every path",
}
NOT_RECORDED = "not recorded"


def fail(message):
    sys.exit(f"{os.path.splitext(os.path.basename(sys.argv[0]))[0]}: {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def unread(path, line):
    fail(f"unread line in {path}: {line!r}")


def pair(values, digits=3):
    return ", ".join(value if isinstance(value, str) else f"{value:.{digits}f}" for value in values)


def flat_timing(path):
    """Worst setup, hold, recovery and removal slack of a flat timing log, and its verdict"""
    patterns = {
        "setup": r"setup at the slow corner: worst slack (-?[\d.]+) ns, total negative slack",
        "hold": r"hold at the fast corner: worst slack (-?[\d.]+) ns, total negative slack",
        "recovery": r"recovery at the slow corner: phase_data worst slack (-?[\d.]+) ns, "
                    r"other core reset pins (-?[\d.]+) ns",
        "removal": r"removal at the fast corner: phase_data worst slack (-?[\d.]+) ns, "
                   r"other core reset pins (-?[\d.]+) ns",
    }
    figures = {}
    verdict = None
    for line in read_lines(path):
        if line.startswith("FLAT TIMING"):
            verdict = line.split(":")[0]
        for name, pattern in patterns.items():
            prefix = pattern.split(":")[0]
            if not line.startswith(prefix + ":") or "endpoints timed" in line:
                continue
            match = re.match(pattern, line)
            if not match:
                unread(path, line)
            figures[name] = tuple(float(value) for value in match.groups())
    if verdict is None or set(figures) != set(patterns):
        fail(f"{path} lacks {sorted(set(patterns) - set(figures)) or 'its FLAT TIMING line'}")
    return figures, verdict


class Build:
    """The figures of one release's build, read on demand"""

    def __init__(self, name, folder, log, paths, notes):
        self.name = name
        self.folder = os.path.realpath(folder)
        self.log = log
        self.paths = paths
        self.notes = notes
        if not os.path.isdir(self.folder):
            fail(f"{folder} is not a folder")
        self.reports = {}
        for level in LEVELS:
            path = os.path.join(self.folder, "signoff", f"{level}_111", "report.json")
            if not os.path.isfile(path):
                fail(f"{path} is missing")
            with open(path) as handle:
                report = json.load(handle)
            slack, figures = slack_items(path)
            self.reports[level] = (path, report, slack, figures)

    def file(self, *parts):
        return os.path.join(self.folder, *parts)

    def note(self, text):
        self.notes.append(f"{self.name}: {text}")

    # Sign-off report
    def figure(self, level, name):
        path, report, _, figures = self.reports[level]
        if name not in figures or figures[name] is None:
            fail(f"{path} has no figure {name}")
        return figures[name]

    def item(self, level, check, name):
        path, report, _, _ = self.reports[level]
        if check not in report["checks"]:
            fail(f"{path} has no {check} check")
        for item in report["checks"][check]["items"]:
            if item["name"] == name:
                return item
        fail(f"{path} has no item {check}/{name}")

    def verdict(self, level):
        path, report, _, _ = self.reports[level]
        if report.get("not_run"):
            fail(f"{path} left checks unrun: {report['not_run']}")
        return report["verdict"]

    def power(self, level):
        text = self.item(level, "power", "total")["text"]
        match = re.match(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\S+)$", text)
        if not match:
            unread(self.reports[level][0], text)
        if match.group(2) != "test=workload":
            fail(f"{self.reports[level][0]}: power is taken on {match.group(2)}, not the sustained workload")
        return self.figure(level, "power_mw")

    def check_status(self, level, check):
        path, report, _, _ = self.reports[level]
        if check not in report["checks"]:
            fail(f"{path} has no {check} check")
        return report["checks"][check]["status"]

    # Driver summary
    def driver(self):
        if hasattr(self, "_driver"):
            return self._driver
        lines = read_lines(self.log)
        seconds = {}
        verdict = None
        for line in lines:
            if line.startswith("signoff-"):
                match = re.match(r"signoff-(\S+)\s+([A-Z]+)\s+(\d+) s\s", line + " ")
                if not match:
                    unread(self.log, line)
                seconds[match.group(1)] = (match.group(2), int(match.group(3)))
            elif line.startswith("MAKE SIGNOFF"):
                verdict = line
        if verdict is None:
            fail(f"{self.log} has no MAKE SIGNOFF line; the run has not ended")
        if not lines[0].startswith("scripts/make_signoff.sh"):
            unread(self.log, lines[0])
        self._driver = (seconds, verdict, lines[0])
        return self._driver

    def signoff_seconds(self, level):
        seconds = self.driver()[0]
        if f"{level}_111" not in seconds:
            fail(f"{self.log} has no summary line for signoff-{level}_111")
        return seconds[f"{level}_111"][1]

    # Path classes
    def classes(self, path):
        lines = read_lines(path)
        classes = {}
        for line in lines:
            if line.startswith("#") or line.startswith("class "):
                continue
            match = re.match(r"([a-z_]+)\s+(-?\d+\.\d+)\s+(\d+)\s+(\S+)\s+(.+)$", line)
            if not match:
                unread(path, line)
            classes[match.group(1)] = float(match.group(2))
        if "every_path" not in classes:
            fail(f"{path} has no every_path class")
        return classes

    def routed_classes(self, level):
        path = self.file("checks", "paths_111", f"{level}_routed.rpt")
        if "routed" not in read_lines(path)[0]:
            unread(path, read_lines(path)[0])
        return self.classes(path)

    def signoff_sram_read(self, level):
        log = os.path.join(self.paths, f"{level}_signoff.log")
        spef = None
        done = False
        for line in read_lines(log):
            if line.startswith("timing "):
                match = re.match(r"timing (\S+) with (\S+), clocks propagated, at the slow corner$", line)
                if not match:
                    unread(log, line)
                spef = match.group(2)
            if line.startswith("PATH CLASSES"):
                if not line.startswith("PATH CLASSES DONE"):
                    fail(f"{log}: {line}")
                done = True
        if not done or spef is None:
            fail(f"{log} has no timing line or no PATH CLASSES DONE line")
        if not spef.endswith(f"signoff/{level}_111/parasitics/slow_1p08V_125C.spef"):
            fail(f"{log} read {spef}, not sign-off's slow parasitics")
        inputs = os.path.join(self.paths, "inputs.txt")
        for line in read_lines(inputs):
            match = re.match(r"(\S+) -> (\S+)$", line)
            if not match:
                unread(inputs, line)
            if f"{level}_111/" in match.group(1) and not match.group(2).startswith(self.folder + os.sep):
                fail(f"{inputs}: {match.group(2)} lies outside {self.folder}")
        classes = self.classes(os.path.join(self.paths, f"{level}_signoff.rpt"))
        if "sram_read" not in classes:
            fail(f"{self.paths}/{level}_signoff.rpt has no sram_read class")
        return classes["sram_read"]

    # Own checks
    def flat_timing(self):
        return flat_timing(self.file("checks", "flat_111", "timing.log"))

    def budgets(self):
        path = self.file("make_signoff", "partition-budgets-111.log")
        groups = {}
        mode = None
        table = False
        verdicts = []
        for line in read_lines(path):
            match = re.match(r"budgets from \S+budgets_(\w+)\.txt:", line)
            if match:
                mode = match.group(1)
                continue
            if line.startswith("group "):
                table = True
                continue
            if line.startswith("PARTITION BUDGETS"):
                verdicts.append(line.split(":")[0])
            if not table:
                continue
            match = re.match(r"(\S+)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([+-][\d.]+)\s+(.*)$", line)
            if match:
                if mode is None:
                    unread(path, line)
                groups[(mode, match.group(1))] = (int(match.group(2)), int(match.group(3)), float(match.group(4)),
                                                  float(match.group(5)), float(match.group(6)))
                continue
            if re.match(r"\d+ pins (held|left)", line) or line.startswith("PARTITION BUDGETS"):
                table = False
                continue
            unread(path, line)
        if not groups or len(verdicts) < 2:
            fail(f"{path} has no budget table or lacks a PARTITION BUDGETS line per mode")
        return groups, verdicts

    def sram_registers(self):
        path = self.file("make_signoff", "sram-registers-111.log")
        result = {}
        level = None
        for line in read_lines(path):
            match = re.match(r"SRAM output registers of (\w+)_111$", line)
            if match:
                level = match.group(1)
                result[level] = {"distance": set(), "buffers": set(), "largest": None, "outputs": 0,
                                 "one_buffer": 0, "straight": 0, "verdict": None}
                continue
            if level is None:
                continue
            figures = result[level]
            if line.startswith("FAIL distance"):
                match = re.match(r"FAIL distance: [\d.]+ um from (\S+) to \S+, over ([\d.]+) um$", line)
                if not match:
                    unread(path, line)
                figures["distance"].add(match.group(1))
                figures["bound"] = float(match.group(2))
            elif line.startswith("FAIL buffers"):
                match = re.match(r"FAIL buffers: (\S+) reaches \S+ through (\d+) cells", line)
                if not match:
                    unread(path, line)
                figures["buffers"].add(match.group(1))
            elif line.startswith("sram "):
                match = re.match(r"sram \S+: (\d+) outputs, (\d+) straight and (\d+) through one buffer, "
                                 r"largest ([\d.]+) um", line)
                if not match:
                    unread(path, line)
                figures["outputs"] += int(match.group(1))
                figures["straight"] += int(match.group(2))
                figures["one_buffer"] += int(match.group(3))
                figures["largest"] = max(figures["largest"] or 0.0, float(match.group(4)))
            elif line.startswith("SRAM REGISTERS"):
                match = re.match(r"SRAM REGISTERS (PASS|FAIL): (\w+), .*largest ([\d.]+) um", line)
                if not match or match.group(2) != level:
                    unread(path, line)
                if float(match.group(3)) != figures["largest"]:
                    fail(f"{path}: the summary's largest distance differs from the SRAMs' lines: {line}")
                figures["verdict"] = match.group(1)
        for level in LEVELS:
            if level not in result or result[level]["verdict"] is None or result[level]["outputs"] == 0:
                fail(f"{path} has no whole SRAM register check of {level}_111")
            figures = result[level]
            behind = figures["outputs"] - figures["straight"] - figures["one_buffer"]
            if behind != len(figures["buffers"]):
                fail(f"{path}: {behind} outputs of {level} are behind more than one buffer, "
                     f"but {len(figures['buffers'])} are listed")
        return result

    def spare_cells(self):
        path = self.file("make_signoff", "spare-cells-111.log")
        result = {}
        level = None
        for line in read_lines(path):
            match = re.match(r"reading \S*/(\w+)_111/final\.v$", line)
            if match:
                level = match.group(1)
            if "spare cells:" in line:
                match = re.match(r"PASS spare cells: (\d+) in (\d+) groups", line)
                if not match or level is None:
                    unread(path, line)
                result[level] = (int(match.group(1)), int(match.group(2)))
        for level in LEVELS:
            if level not in result:
                fail(f"{path} has no spare cell count of {level}_111")
        return result

    def cfg_clk(self, corner):
        path = self.file("checks", "clock_111", f"{corner}.txt")
        lines = read_lines(path)
        match = re.match(r"clock arrival at the (\w+) corner in func mode: (\S+) with (\S+)$", lines[0])
        if not match or match.group(1) != corner:
            unread(path, lines[0])
        spef = match.group(3)
        offset = None
        aim = ""
        for line in lines[1:]:
            if line.startswith("offset cfg_clk"):
                match = re.match(r"offset cfg_clk to core_clk at the registers (-?[\d.]+) ns$", line)
                if not match:
                    unread(path, line)
                offset = float(match.group(1))
        if offset is None:
            fail(f"{path} has no cfg_clk offset")
        log = self.file("checks", "clock_111", f"{corner}.log")
        for line in read_lines(log):
            if line.startswith("FAIL offset"):
                aim = " (over the aim)"
        return offset, spef, aim

    def reset_arrival(self):
        path = self.file("combiner_111", "final.reset.rpt")
        arrivals = {}
        for line in read_lines(path):
            if line.startswith("reset_input_"):
                match = re.match(r"reset_input_(\S+)/rst_n_ns (-?[\d.]+) slack (-?[\d.]+)$", line)
                if not match:
                    unread(path, line)
                arrivals[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        if len(arrivals) != 4:
            fail(f"{path} gives {len(arrivals)} partition reset inputs, not 4")
        return arrivals

    def overflow(self, level):
        path = self.file(f"{level}_111", "route.log")
        routes = {}
        for line in read_lines(path):
            if line.startswith("global route overflow"):
                match = re.match(r"global route overflow after the (\w+) route: (\d+) tracks on (\d+) gcell edges$",
                                 line)
                if not match:
                    unread(path, line)
                routes[match.group(1)] = int(match.group(2))
        if not routes:
            fail(f"{path} has no global route overflow line")
        return routes


def paragraph(text):
    return textwrap.fill(text, width=79, break_long_words=False, break_on_hyphens=False)


def rst_table(header, rows):
    rows = [header] + rows
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def slack_table(builds):
    before, after = builds
    keys = set()
    for build in builds:
        for level in LEVELS:
            keys |= {key for key in build.reports[level][2] if key[0] in SLACK_CHECKS}
    rows = []
    for key in sorted(keys, key=lambda key: (ORDER.index(key[0]), key[1], key[2])):
        row = list(key)
        for level in LEVELS:
            for build in builds:
                slack = build.reports[level][2]
                if key in slack:
                    row.append(f"{slack[key][0]:.3f}")
                elif any(key in other.reports[level][2] for other in builds):
                    row.append(NOT_RECORDED)
                    build.note(f"sign-off's slack check of {level}_111 has no {'/'.join(key)} item")
                else:
                    row.append("n/a")
        rows.append(row)
    header = ["Check", "Mode", "Corner", f"Partition, {before.short}", f"Partition, {after.short}",
              f"Top, {before.short}", f"Top, {after.short}"]
    return rst_table(header, rows)


def class_table(builds):
    before, after = builds
    classes = {build: {level: build.routed_classes(level) for level in LEVELS} for build in builds}
    names = []
    for level in LEVELS:
        for build in builds:
            names += [name for name in classes[build][level] if name not in names and name != "every_path"]
    names.append("every_path")
    rows = []
    for name in names:
        row = [CLASS_NAMES.get(name, name)]
        for level in LEVELS:
            present = [name in classes[build][level] for build in builds]
            for build in builds:
                if name in classes[build][level]:
                    row.append(f"{classes[build][level][name]:.3f}")
                elif any(present):
                    row.append(NOT_RECORDED)
                    build.note(f"the routed path classes of {level}_111 have no class {name}")
                else:
                    row.append("n/a")
        rows.append(row)
    row = ["SRAM read, sign-off's parasitics"]
    for level in LEVELS:
        for build in builds:
            row.append(f"{build.signoff_sram_read(level):.3f}")
    rows.append(row)
    header = ["Class", f"Partition, {before.short}", f"Partition, {after.short}", f"Top, {before.short}",
              f"Top, {after.short}"]
    return rst_table(header, rows)


def figure_table(builds, overrides):
    rows = []

    def add(label, source, values):
        rows.append([label] + values + [source])

    add("Sign-off verdict, partition and top", "sign-off report",
        [", ".join(build.verdict(level) for level in LEVELS) for build in builds])

    flat = [build.flat_timing() for build in builds]
    add("Flat setup and hold WNS (ns)", "flat timing",
        [pair((figures["setup"][0], figures["hold"][0])) for figures, _ in flat])
    add("Flat recovery, phase_data and other core reset pins (ns)", "flat timing",
        [pair(figures["recovery"]) for figures, _ in flat])
    add("Flat removal, phase_data and other core reset pins (ns)", "flat timing",
        [pair(figures["removal"]) for figures, _ in flat])

    budgets = [build.budgets()[0] for build in builds]
    keys = []
    for groups in budgets:
        keys += [key for key in groups if key not in keys]
    for mode, group in keys:
        cells = []
        limits = []
        for build, groups in zip(builds, budgets):
            if (mode, group) not in groups:
                cells.append(NOT_RECORDED)
                build.note(f"the partition budget check has no {group} group in {mode} mode")
                continue
            pins, over, budget, worst, margin = groups[(mode, group)]
            limits.append(f"{budget:.1f}")
            cells.append(f"{worst:.3f} ({margin:+.3f})" + (f", {over} of {pins} over" if over else ""))
        limit = " and ".join(dict.fromkeys(limits))
        add(f"Partition pins ``{group}``, {mode}, budget {limit} ns", "partition budgets", cells)

    arrivals = [build.reset_arrival() for build in builds]
    add("Partitions' rst_n arrival (ns)", "top's reset report",
        [f"{min(a for a, _ in values.values()):.3f} to {max(a for a, _ in values.values()):.3f}"
         for values in arrivals])
    add("Partitions' rst_n least slack (ns)", "top's reset report",
        [f"{min(s for _, s in values.values()):.3f}" for values in arrivals])

    cells = []
    for build in builds:
        offsets = [build.cfg_clk(corner) for corner in ("slow", "fast")]
        spefs = [spef for _, spef, _ in offsets]
        if all("/signoff/combiner_111/parasitics/" in spef for spef in spefs):
            cells.append(", ".join(f"{offset:.3f}{aim}" for offset, _, aim in offsets))
        elif build.name in overrides:
            values, source = overrides[build.name]
            cells.append(pair(values) + " (see below)")
            build.note(f"the clock arrival check read {', '.join(spefs)}, the flow's extraction, so the cfg_clk "
                       f"figures on sign-off's parasitics are those of {source}")
        else:
            cells.append(NOT_RECORDED)
            build.note(f"the clock arrival check read {', '.join(spefs)}, not sign-off's parasitics")
    add("cfg_clk ahead of core_clk, slow and fast (ns)", "clock arrival on sign-off's parasitics", cells)

    sram = [build.sram_registers() for build in builds]
    add("SRAM output to register, largest, partition and top (um)", "SRAM register check",
        [pair([figures[level]["largest"] for level in LEVELS], 1) for figures in sram])
    add("SRAM register check, partition and top", "SRAM register check",
        [", ".join(figures[level]["verdict"] for level in LEVELS) for figures in sram])
    add("SRAM outputs beyond 100 um, partition and top", "SRAM register check",
        [", ".join(str(len(figures[level]["distance"])) for level in LEVELS) for figures in sram])
    add("SRAM outputs behind more than one buffer, partition and top", "SRAM register check",
        [", ".join(str(len(figures[level]["buffers"])) for level in LEVELS) for figures in sram])
    for figures in sram:
        for level in LEVELS:
            if figures[level].get("bound", 100.0) != 100.0:
                fail(f"the SRAM register check's bound is {figures[level]['bound']} um, not 100 um")

    add("Placed cells, partition and top", "sign-off placement",
        [", ".join(f"{build.figure(level, 'placed_cells'):,}" for level in LEVELS) for build in builds])
    spare = [build.spare_cells() for build in builds]
    add("Spare cells (groups), partition and top", "spare cell check",
        [", ".join(f"{cells[level][0]} ({cells[level][1]})" for level in LEVELS) for cells in spare])
    add("Utilization, partition and top (%)", "sign-off placement",
        [pair([build.figure(level, "utilisation_pct") for level in LEVELS], 1) for build in builds])

    for level, label in zip(LEVELS, ("partition", "top")):
        routes = [build.overflow(level) for build in builds]
        names = []
        for found in routes:
            names += [name for name in found if name not in names]
        cells = []
        for build, found in zip(builds, routes):
            parts = []
            for name in names:
                if name in found:
                    parts.append(f"{name} {found[name]}")
                else:
                    parts.append(f"{name} {NOT_RECORDED}")
                    build.note(f"the route log of {level}_111 has no overflow line after a {name} route, "
                               f"so that build's flow ran no such global route")
            cells.append(", ".join(parts))
        add(f"Global route overflow, {label} (tracks)", "route log", cells)

    add("Sign-off power, partition and top (mW)", "sign-off power",
        [pair([build.power(level) for level in LEVELS]) for build in builds])
    add("Static IR drop, partition and top (%)", "sign-off IR",
        [pair([build.figure(level, "ir_drop_pct") for level in LEVELS]) for build in builds])
    add("DRC violations, partition and top", "sign-off DRC",
        [", ".join(f"{build.figure(level, 'drc_violations')} ({build.check_status(level, 'drc')})"
                   for level in LEVELS) for build in builds])
    add("Sign-off run time, partition and top (s)", "driver summary",
        [", ".join(str(build.signoff_seconds(level)) for level in LEVELS) for build in builds])

    header = ["Figure", builds[0].short, builds[1].short, "Source"]
    return rst_table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Print RST tables of two builds of the 111 MHz grade.")
    for side in ("before", "after"):
        parser.add_argument(f"--{side}", required=True, metavar="BUILD", help="build folder")
        parser.add_argument(f"--{side}-log", required=True, metavar="LOG", help="make signoff driver log")
        parser.add_argument(f"--{side}-paths", required=True, metavar="FOLDER",
                            help="path classes on sign-off's parasitics, with inputs.txt and command.txt")
        parser.add_argument(f"--{side}-name", required=True, metavar="NAME", help="column name, e.g. 'Release 2.0'")
        parser.add_argument(f"--{side}-run", metavar="TEXT", help="where the build comes from, e.g. 'run 24'")
        parser.add_argument(f"--{side}-cfg-clk", metavar="SLOW,FAST",
                            help="cfg_clk offsets on sign-off's parasitics where the build's check read others")
        parser.add_argument(f"--{side}-cfg-clk-source", metavar="TEXT", help="where those offsets come from")
    arguments = parser.parse_args()

    notes = []
    builds = []
    overrides = {}
    for side in ("before", "after"):
        option = vars(arguments)
        build = Build(option[f"{side}_name"], option[side], option[f"{side}_log"], option[f"{side}_paths"], notes)
        build.short = build.name
        build.run = option[f"{side}_run"]
        if option[f"{side}_cfg_clk"]:
            if not option[f"{side}_cfg_clk_source"]:
                fail(f"--{side}-cfg-clk needs --{side}-cfg-clk-source")
            values = [float(value) for value in option[f"{side}_cfg_clk"].split(",")]
            if len(values) != 2:
                fail(f"--{side}-cfg-clk takes two values, slow and fast")
            overrides[build.name] = (values, option[f"{side}_cfg_clk_source"])
        builds.append(build)
    before, after = builds

    slack = slack_table(builds)
    classes = class_table(builds)
    figures = figure_table(builds, overrides)

    command = "python3 scripts/grade_release_table.py " + " ".join(shlex.quote(value) for value in sys.argv[1:])
    title = f"{before.name} against {after.name}: the 111 MHz grade side by side"
    out = [f".. Generated by scripts/grade_release_table.py; regenerate with: {command} > runs/27-tables.rst",
           "", title, "=" * len(title), ""]
    for build in builds:
        origin = f" ({build.run})" if build.run else ""
        out.append(paragraph(f"{build.name}'s figures come from the build in {build.folder}{origin}, whose "
                             f"driver log {build.log} starts ``{build.driver()[2]}`` and ends "
                             f"``{build.driver()[1]}``."))
        out.append("")
    out += [paragraph("Both levels of the grade are compared, ``channel_111`` (the partition) and "
                      "``combiner_111`` (the top), timed at 9.0 ns on core_clk and 18.0 ns on cfg_clk. Slack is "
                      "in ns, and n/a marks an item that neither build has at that level."), ""]

    out += ["Sign-off slack", "--------------", "",
            paragraph("The worst slack of each setup and hold check at every mode and corner, from sign-off's "
                      "slack check (``report.json``, read by scripts/release_table.py)."), "", slack, ""]

    out += ["Path classes", "------------", "",
            paragraph("The worst setup slack of each path class at the slow corner on the routed layout, from "
                      "``make path-classes-111`` (build/checks/paths_111/\\*_routed.rpt), which reads the flow's "
                      "own extraction. The last row is the SRAM read class of the same script on sign-off's slow "
                      "parasitics (parasitics/slow_1p08V_125C.spef of each level's sign-off run), made by these "
                      "commands:"), ""]
    for build in builds:
        out.append(f"{build.name}::")
        out.append("")
        out += ["   " + line for line in read_lines(os.path.join(build.paths, "command.txt"))]
        out.append("")
    out += [classes, ""]

    out += ["Other figures", "-------------", "",
            paragraph("Flat timing, the partition budgets, the reset arrival and the cfg_clk offset belong to "
                      "the top with its four partitions. A budget row gives the worst arrival and its margin. The "
                      "power is sign-off's on the sustained workload (test=workload) at the typical corner, and "
                      "the IR drop is the worse of VDD and VSS."), "", figures, ""]

    if notes:
        out += ["Figures not in a build", "----------------------", ""]
        out += [textwrap.fill(f"- {note}.", width=79, subsequent_indent="  ", break_long_words=False,
                              break_on_hyphens=False) for note in dict.fromkeys(notes)]
        out.append("")
    print("\n".join(out).rstrip())


if __name__ == "__main__":
    main()
