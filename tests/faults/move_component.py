"""deliberate test bug: one component of a DEF moved

usage: python3 move_component.py IN.def OUT.def NAME DX_UM DY_UM
NAME is given without the DEF's escapes. The copy differs from IN in that
component's place alone.
"""

import re
import sys


def main():
    source, target, name, dx, dy = sys.argv[1:6]
    text = open(source).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("fault: %s has no UNITS line" % source)
    scale = int(units.group(1))
    pattern = re.compile(r"^(\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$", re.M)
    moved = []

    def shift(match):
        if match.group(2).replace("\\", "") != name:
            return match.group(0)
        x = int(match.group(3)) + round(float(dx) * scale)
        y = int(match.group(4)) + round(float(dy) * scale)
        moved.append((match.group(3), match.group(4), x, y))
        return "%s%d %d%s" % (match.group(1), x, y, match.group(5))

    components = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", components)
    body = pattern.sub(shift, text[components:end])
    if len(moved) != 1:
        sys.exit("fault: %d components named %s in %s, 1 expected" % (len(moved), name, source))
    open(target, "w").write(text[:components] + body + text[end:])
    old_x, old_y, x, y = moved[0]
    print("fault: %s moved from (%s %s) to (%d %d) in %s" % (name, old_x, old_y, x, y, target))


main()
