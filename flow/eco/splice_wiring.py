"""Join routed branches to their nets.

usage: splice_wiring.py LAYOUT.def ROUTED.def BRANCHES.txt SPLICED.def
BRANCHES.txt holds lines of "NET BRANCH". Each branch's pins and the wiring
that ROUTED.def gives it are added to its net in LAYOUT.def, without the
branch's anchor pin, and the branch's own entry is dropped.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from trim_wiring import elements, on_segment, via_layers  # noqa: E402


def net_statements(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statements = {}
    for match in re.finditer(r"\n\s*- (\S+) .*?;(?=\s*\n)", text[start:end + 1], re.S):
        statements[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return statements


def split(statement):
    """Return a statement's connections, its other attributes and its wiring."""
    body = statement.strip().rstrip(";")
    head, _, routing = body.partition("+ ROUTED")
    connections = re.findall(r"\(\s*\S+\s+\S+\s*\)", head.split("+")[0])
    attributes = "+" + head.partition("+")[2] if "+" in head else ""
    routing = re.split(r"\n\s*\+ (?!ROUTED)", routing)[0].strip()
    return connections, attributes.strip(), routing


def plain_segment(element):
    text, layer, points, vias = element
    return len(points) == 2 and not vias and re.fullmatch(r"\S+ \( -?\d+ -?\d+ \) \( (-?\d+|\*) (-?\d+|\*) \)", text)


def segment_text(layer, first, second):
    return f"{layer} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )"


def join_wiring(routing, branch_routing):
    """Return a net's wiring with its branch's wiring added. A branch
    segment that runs inside one of the net's segments is dropped or cut
    back, and a net's segment is split where the branch meets it, so that
    every joint lies at the ends of segments."""
    net = elements(routing)
    branch = elements(branch_routing)
    kept = []
    for element in branch:
        text, layer, points, vias = element
        if plain_segment(element):
            first, second = points
            for other in net:
                if other[1] == layer and plain_segment(other):
                    low, high = other[2]
                    if on_segment(first, low, high) and on_segment(second, low, high):
                        first = second = None
                        break
                    if on_segment(first, low, high) and (first[0] == second[0] == low[0] or first[1] == second[1] == low[1]):
                        first = min((low, high), key=lambda end: abs(end[0] - second[0]) + abs(end[1] - second[1]))
                    elif on_segment(second, low, high) and (first[0] == second[0] == low[0] or first[1] == second[1] == low[1]):
                        second = min((low, high), key=lambda end: abs(end[0] - first[0]) + abs(end[1] - first[1]))
            if first is None or first == second:
                continue
            element = (segment_text(layer, first, second), layer, [first, second], [])
        kept.append(element)

    # Split the net's segments at every point where the branch meets them
    joints = set()
    for _, layer, points, vias in kept:
        for point in (points[0], points[-1]):
            joints.add((layer, point))
        if vias:
            joints.add((via_layers(layer)[1], points[-1]))
    split = []
    for element in net:
        text, layer, points, vias = element
        if not plain_segment(element):
            split.append(text)
            continue
        low, high = points
        cuts = sorted({point for joint_layer, point in joints
                       if joint_layer == layer and on_segment(point, low, high) and point not in (low, high)})
        if not cuts:
            split.append(text)
            continue
        ends = sorted([low, high] + cuts)
        split += [segment_text(layer, a, b) for a, b in zip(ends, ends[1:])]
    return "\n      NEW ".join(split + [element[0] for element in kept])


def main():
    layout_file, routed_file, branches_file, spliced_file = sys.argv[1:5]
    pairs = [line.split() for line in open(branches_file) if line.strip()]
    layout = open(layout_file).read()
    routed = net_statements(open(routed_file).read())
    statements = net_statements(layout)
    missing = [name for pair in pairs for name in pair if name not in statements]
    missing += [branch for _, branch in pairs if branch not in routed]
    if missing:
        sys.exit(f"nets missing from a layout: {sorted(missing)}")

    edits = []
    for net, branch in pairs:
        connections, attributes, routing = split(statements[net][2])
        branch_connections, _, branch_routing = split(routed[branch][2])
        if not branch_routing:
            sys.exit(f"{branch} has no wiring in {routed_file}")
        connections += [pin for pin in branch_connections if not pin.startswith("( PIN ")]
        name = statements[net][2].split()[1]
        text = f"\n    - {name} " + " ".join(connections) + f" {attributes}\n      + ROUTED " + \
            join_wiring(routing, branch_routing) + " ;"
        edits.append((statements[net][0], statements[net][1], text))
        edits.append((statements[branch][0], statements[branch][1], ""))
        print(f"joined {branch} to {net}: {len(branch_connections) - 1} pins")

    # Edit from the end back, so that earlier offsets hold
    for start, end, text in sorted(edits, reverse=True):
        layout = layout[:start] + text + layout[end:]
    count = int(re.search(r"\nNETS (\d+) ;", layout).group(1))
    layout = re.sub(r"\nNETS \d+ ;", f"\nNETS {count - len(pairs)} ;", layout, count=1)
    with open(spliced_file, "w") as out:
        out.write(layout)


if __name__ == "__main__":
    main()
