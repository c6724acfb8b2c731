"""Write the cells that a base-layer ECO removed into a sign-off configuration.

usage: python3 frozen_except.py REMOVED.txt CONFIG.toml
The lines between the markers in CONFIG are replaced by the [frozen]
except list of the cells named in REMOVED, one a line as the ECO wrote them.
"""

import sys

BEGIN = "# begin removed cells, written by scripts/frozen_except.py from the ECO's removed_cells.txt"
END = "# end removed cells"


def main():
    removed_path, config_path = sys.argv[1:3]
    names = [line.strip() for line in open(removed_path) if line.strip()]
    if not names:
        sys.exit(f"FAIL frozen except: no cell in {removed_path}")
    lines = open(config_path).read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1:
        sys.exit(f"FAIL frozen except: {config_path} lacks one pair of markers")
    start, end = lines.index(BEGIN), lines.index(END)
    body = ["except = ["] + [f'    "{name}",' for name in sorted(names)] + ["]"]
    text = "\n".join(lines[:start + 1] + body + lines[end:])
    open(config_path, "w").write(text)
    print(f"frozen except: {len(names)} removed cells written to {config_path}")


main()
