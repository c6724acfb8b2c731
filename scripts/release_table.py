"""Slack of two sign-off runs side by side.

usage: release_table.py BEFORE/report.json AFTER/report.json
Prints an RST table of the worst slack of every timing check, mode and
corner that the two runs' slack check gives, and the run's figures, for a
run record. An item that one run lacks stops the table.
"""

import json
import re
import sys

ORDER = ("setup", "hold", "recovery", "removal", "output_setup", "output_hold")
FIGURES = ("setup_slack_ns", "hold_slack_ns", "ir_drop_pct", "cells_added", "cells_removed", "cells_resized",
           "cells_moved", "nets_rerouted", "placed_cells", "drc_violations")


def slack_items(path):
    report = json.load(open(path))
    if "slack" not in report["checks"]:
        sys.exit(f"{path} has no slack check")
    items = {}
    for item in report["checks"]["slack"]["items"]:
        check, mode, corner = item["name"].split("/")
        if check not in ORDER:
            continue
        match = re.match(r"(-?[\d.]+) ns \(at least [^)]*\), (.*)", item["text"])
        if not match:
            sys.exit(f"unread item in {path}: {item['name']}: {item['text']}")
        items[(check, mode, corner)] = (float(match.group(1)), match.group(2))
    return items, report.get("figures", {})


def shown(value):
    if value is None:
        return "n/a"
    return f"{value:.3f}" if isinstance(value, float) else str(value)


def main():
    before, before_figures = slack_items(sys.argv[1])
    after, after_figures = slack_items(sys.argv[2])
    if set(before) != set(after):
        sys.exit(f"the runs time different checks: {sorted(set(before) ^ set(after))}")
    rows = [("Check", "Mode", "Corner", "Before (ns)", "After (ns)", "Worst path after")]
    for key in sorted(before, key=lambda key: (ORDER.index(key[0]), key[1], key[2])):
        rows.append((*key, f"{before[key][0]:.3f}", f"{after[key][0]:.3f}", after[key][1]))
    for name in FIGURES:
        if name in before_figures or name in after_figures:
            rows.append((name, "", "", shown(before_figures.get(name)), shown(after_figures.get(name)), ""))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
