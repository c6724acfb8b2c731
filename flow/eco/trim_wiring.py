"""Trim the dead ends that moved pins leave on routed nets.

When a pin leaves a routed net, the router takes away the via onto the pin
but leaves the wire that led to it. This removes, one at a time, every
segment with an end that touches nothing, and every via with a side that
touches nothing, until none is left. A via onto Metal1 counts as touching
its pin. Only the named nets are trimmed.

usage: trim_wiring.py LAYOUT.def NETS.txt TRIMMED.def
NETS.txt holds one net name a line. The removed shapes are printed with
their layers.
"""

import collections
import re
import sys

ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")


def via_layers(bottom):
    """Return the layers that a via joins: the wiring names its lower one."""
    return bottom, ROUTING_LAYERS[ROUTING_LAYERS.index(bottom) + 1]


def elements(routing):
    """Split a net's routing into its NEW elements: (text, layer, points, vias)."""
    found = []
    for text in re.split(r"\s*\bNEW\b\s*", routing.strip()):
        tokens = text.split()
        layer, points, vias = tokens[0], [], []
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if tokens[index - 1] != "RECT":
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if values[0] == "*" else int(values[0]),
                                   last[1] if values[1] == "*" else int(values[1])))
                index = close + 1
            elif tokens[index] in ("RECT", "TAPER", "VIRTUAL"):
                index += 1
            elif tokens[index] in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            else:
                vias.append(tokens[index])
                index += 1
        found.append((text, layer, points, vias))
    return found


def on_segment(point, first, second):
    x, y = point
    return (min(first[0], second[0]) <= x <= max(first[0], second[0])
            and min(first[1], second[1]) <= y <= max(first[1], second[1])
            and (first[0] == second[0] == x or first[1] == second[1] == y))


def trim(routing):
    """Return the kept and the removed elements of one net's routing."""
    kept = elements(routing)
    removed = []
    while True:
        ends = collections.Counter()
        segments = []
        for _, layer, points, vias in kept:
            for first, second in zip(points, points[1:]):
                segments.append((layer, first, second))
            if vias:
                bottom, top = via_layers(layer)
                ends[(bottom, points[-1])] += 1
                ends[(top, points[-1])] += 1
        dangling = None
        for index, (text, layer, points, vias) in enumerate(kept):
            if vias:
                bottom, top = via_layers(layer)
                sides = [(top, points[-1])] if bottom == "Metal1" else [(bottom, points[-1]), (top, points[-1])]
                for side_layer, point in sides:
                    touching = ends[(side_layer, point)] - 1 + sum(
                        1 for segment_layer, first, second in segments
                        if segment_layer == side_layer and on_segment(point, first, second))
                    if touching == 0:
                        dangling = index
            elif len(points) >= 2:
                for point in (points[0], points[-1]):
                    touching = ends[(layer, point)] + sum(
                        1 for segment_layer, first, second in segments
                        if segment_layer == layer and on_segment(point, first, second)) - 1
                    if touching == 0:
                        dangling = index
            elif len(points) == 1:
                # a patch keeps its place only beside a via or a wire end
                point = points[0]
                touching = ends[(layer, point)] + sum(
                    1 for segment_layer, first, second in segments
                    if segment_layer == layer and on_segment(point, first, second))
                if touching == 0:
                    dangling = index
            if dangling is not None:
                break
        if dangling is None:
            return kept, removed
        removed.append(kept.pop(dangling))


def main():
    layout, names_file, trimmed = sys.argv[1:4]
    text = open(layout).read()
    names = {line.strip() for line in open(names_file) if line.strip()}
    layers = collections.Counter()
    done = set()

    def replace(match):
        head, routing, tail = match.group(1), match.group(2), match.group(3)
        name = head.split()[1]
        if name not in names:
            return match.group(0)
        done.add(name)
        kept, removed = trim(routing)
        for text_, layer, _, vias in removed:
            layers[vias[0] if vias else layer] += 1
            print(f"{name}: removed {text_}")
        if not kept:
            return head.rstrip() + tail
        return head + "+ ROUTED " + "\n      NEW ".join(element[0] for element in kept) + tail

    nets_start = text.index("\nNETS ")
    body = re.sub(r"(\n\s*- [^;]*?)\+ ROUTED ([^;]*?)(\s*(?:\+ [A-Z][^;]*)?;)", replace, text[nets_start:])
    missing = names - done
    if missing:
        sys.exit(f"nets without wiring or not found: {sorted(missing)}")
    with open(trimmed, "w") as out:
        out.write(text[:nets_start] + body)
    shapes = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
    print(f"trimmed {sum(layers.values())} dead-end shapes of {len(names)} nets" + (f": {shapes}" if shapes else ""))


if __name__ == "__main__":
    main()
