"""Port budgets of a partition's sign-off configuration, one port pattern a line.

usage: python3 port_budgets.py CONFIG.toml [MODE]
Prints 'PATTERN input NS', 'PATTERN output NS' or 'PATTERN none -' for
every [[timing.port]] of CONFIG, with the upper bound of its input_ns or
output_ns, in the configuration's order. With MODE, an entry whose modes
leave MODE out is passed over.
"""

import sys
import tomllib


def main():
    path = sys.argv[1]
    mode = sys.argv[2] if len(sys.argv) > 2 else None
    with open(path, "rb") as source:
        config = tomllib.load(source)
    ports = config.get("timing", {}).get("port", [])
    if not ports:
        sys.exit("FAIL port budgets: %s has no [[timing.port]]" % path)
    for port in ports:
        if mode and mode not in port.get("modes", [mode]):
            continue
        name = port.get("name")
        kinds = [kind for kind in ("input", "output") if "%s_ns" % kind in port]
        if not name or len(kinds) > 1:
            sys.exit("FAIL port budgets: unread [[timing.port]] %s in %s" % (port, path))
        if not kinds:
            print("%s none -" % name)
            continue
        bounds = port["%s_ns" % kinds[0]]
        if len(bounds) != 2 or not all(isinstance(bound, (int, float)) for bound in bounds):
            sys.exit("FAIL port budgets: %s of %s is not [min, max]" % (name, path))
        print("%s %s %g" % (name, kinds[0], bounds[1]))


main()
