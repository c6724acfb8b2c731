"""Scratch layout for joining branches to routed nets.

Every routed net of the layout becomes a special net with its wiring as
fixed shapes, so that the router can neither move nor reroute it. Each
branch, a routed net that holds a net's new pins, stays regular and gains
an anchor pin on its net's old wiring on Metal2 to Metal4, which the router
must reach. The net's own wiring on that layer is cut around the anchor.

usage: hold_wiring.py LAYOUT.def BRANCHES.txt TECH.lef SCRATCH.def
BRANCHES.txt holds lines of "NET BRANCH".
"""

import re
import sys

ANCHOR_LAYERS = ("Metal2", "Metal3", "Metal4")

ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

# Half the side of the window cleared around an anchor, and the distances
# from an anchor to its segment's ends and the net's vias that are tried in
# turn, in database units
WINDOW = 500
CLEARANCES = (1500, 1000, 600)



def read_sections(text):
    """Split a DEF into the text before NETS, the NETS statements and the rest."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end]
    statements = [part.strip() for part in re.split(r";\s*\n", body + "\n") if part.strip()]
    return text[:start + 1], statements, text[end + 1:]


def layer_widths(lef_text):
    widths = {}
    for name, block in re.findall(r"\nLAYER (\S+)\s*\n(.*?)\nEND \1", lef_text, re.S):
        if re.search(r"TYPE\s+ROUTING", block):
            width = re.search(r"\n\s*WIDTH\s+([\d.]+)\s*;", block)
            widths[name] = round(float(width.group(1)) * 1000)
    return widths


def ndr_spacing(text, lef_text):
    """Return the extra spacing of each non-default rule and layer over the
    layer's own spacing, in database units."""
    default = {}
    for name, block in re.findall(r"\nLAYER (\S+)\s*\n(.*?)\nEND \1", lef_text, re.S):
        spacing = re.search(r"\n\s*SPACING\s+([\d.]+)\s*;", block)
        if spacing:
            default[name] = round(float(spacing.group(1)) * 1000)
    extra = {}
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    if section:
        for rule, body in re.findall(r"-\s+(\S+)(.*?)\n\s*;", section.group(1), re.S):
            for layer, spacing in re.findall(r"LAYER (\S+) WIDTH \d+ SPACING (\d+)", body):
                extra[(rule, layer)] = max(0, int(spacing) - default.get(layer, 0))
    return extra


def parse_net(statement):
    """Return name, connection text, rule and the list of wiring items."""
    head, _, routing = statement.partition("+ ROUTED")
    name = head.split()[1]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    items = []
    if routing:
        routing = re.split(r"\n\s*\+ (?!ROUTED)", routing)[0]
        for element in re.split(r"\bNEW\b", routing):
            items.append(parse_element(element.split()))
    return name, connections, rule.group(1) if rule else None, items


def parse_element(tokens):
    """Return the layer, points with their extensions, vias and patches of
    one wiring element."""
    layer = tokens[0]
    points, vias, rects = [], [], []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if index > 0 and tokens[index - 1] == "RECT":
                rects.append((points[-1], [int(value) for value in values]))
            else:
                last = points[-1] if points else (0, 0, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                points.append((x, y, extension))
            index = close + 1
        elif token in ("TAPER", "RECT", "VIRTUAL"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        else:
            vias.append((points[-1], token))
            index += 1
    return layer, points, vias, rects


def special_wiring(items, widths, extra):
    """Turn regular wiring into special wiring: segments and patches as
    rectangles, with the segments' end extensions, and vias at their points."""
    lines = []
    for layer, points, vias, rects in items:
        width = widths[layer]
        bloat = extra.get(layer, 0)
        half = width // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if (x1, y1) > (x2, y2):
                (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
            if y1 == y2:
                box = (x1 - e1, y1 - half, x2 + e2, y2 + half)
            else:
                box = (x1 - half, y1 - e1, x2 + half, y2 + e2)
            lines.append(rect_line(layer, box, bloat))
        for (x, y, _), via in vias:
            lines.append(f"{layer} 0 ( {x} {y} ) {via}")
        for (x, y, _), (dx1, dy1, dx2, dy2) in rects:
            lines.append(rect_line(layer, (x + dx1, y + dy1, x + dx2, y + dy2), 0))
    return lines


def rect_line(layer, box, bloat):
    """Write a rectangle as a flush special path along its longer side. A
    path's width must be even, so an odd side grows by one."""
    x1, y1, x2, y2 = box[0] - bloat, box[1] - bloat, box[2] + bloat, box[3] + bloat
    x2 += (x2 - x1) % 2
    y2 += (y2 - y1) % 2
    if x2 - x1 >= y2 - y1:
        width, middle = y2 - y1, (y1 + y2) // 2
        return f"{layer} {width} ( {x1} {middle} ) ( {x2} {middle} )"
    width, middle = x2 - x1, (x1 + x2) // 2
    return f"{layer} {width} ( {middle} {y1} ) ( {middle} {y2} )"


def segments(items, layers):
    return [(layer, first[:2], second[:2]) for layer, points, _, _ in items if layer in layers
            for first, second in zip(points, points[1:])]


def placements(text):
    found = {}
    for name, x, y in re.findall(r"\n\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        found[name] = (int(x), int(y))
    return found


def anchor(net_items, targets):
    """Return the layer and point on a net's Metal2 to Metal4 segments that
    lies nearest to the targets, as far from the segment's ends and
    from the net's vias on that layer as the first of CLEARANCES allows."""
    for clearance in CLEARANCES:
        found = anchor_with(net_items, targets, clearance)
        if found:
            return found
    sys.exit("no wiring on Metal2 to Metal4 to join a branch to")


def anchor_with(net_items, targets, clearance):
    vias = [(layer, point[:2]) for layer, _, found, _ in net_items for point, _ in found] + \
        [(ROUTING_LAYERS[ROUTING_LAYERS.index(layer) + 1], point[:2])
         for layer, _, found, _ in net_items for point, _ in found]
    best = None
    for layer, (x1, y1), (x2, y2) in segments(net_items, ANCHOR_LAYERS):
        low_x, high_x = sorted((x1, x2))
        low_y, high_y = sorted((y1, y2))
        if max(high_x - low_x, high_y - low_y) < 2 * clearance:
            continue
        for tx, ty in targets:
            if low_y == high_y:
                px, py = min(max(tx, low_x + clearance), high_x - clearance), low_y
            else:
                px, py = low_x, min(max(ty, low_y + clearance), high_y - clearance)
            if any(via_layer == layer and abs(vx - px) + abs(vy - py) < clearance
                   for via_layer, (vx, vy) in vias):
                continue
            distance = abs(px - tx) + abs(py - ty)
            if best is None or distance < best[0]:
                best = (distance, layer, px, py)
    return best[1:] if best else None


def cut_window(line, layer, box):
    """Return the special wiring lines left of one line once the window on
    the anchor's layer is cut out of it."""
    words = line.split()
    if words[0] != layer or len(words) > 1 and words[-1] not in (")",):
        return [line]
    numbers = [int(value) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", line) for value in pair]
    if len(numbers) != 4:
        return [line]
    x1, y1, x2, y2 = numbers
    width = int(words[1])
    half = width // 2
    if y1 == y2 and box[1] - half < y1 < box[3] + half:
        low, high = sorted((x1, x2))
        pieces = [(low, min(high, box[0])), (max(low, box[2]), high)]
        return [f"{layer} {width} ( {a} {y1} ) ( {b} {y1} )" for a, b in pieces if b > a]
    if x1 == x2 and box[0] - half < x1 < box[2] + half:
        low, high = sorted((y1, y2))
        pieces = [(low, min(high, box[1])), (max(low, box[3]), high)]
        return [f"{layer} {width} ( {x1} {a} ) ( {x1} {b} )" for a, b in pieces if b > a]
    return [line]


def main():
    layout, branches_file, lef_file, scratch = sys.argv[1:5]
    text = open(layout).read()
    lef_text = open(lef_file).read()
    widths = layer_widths(lef_text)
    spacing = ndr_spacing(text, lef_text)
    before, statements, after = read_sections(text)
    branch_of = dict(line.split() for line in open(branches_file) if line.strip())

    # Find each branch's anchor on its net's old wiring
    parsed = {}
    for statement in statements:
        name, connections, rule, items = parse_net(statement)
        parsed[name] = (statement, connections, rule, items)
    missing = {name for pair in branch_of.items() for name in pair} - set(parsed)
    if missing:
        sys.exit(f"nets not found: {sorted(missing)}")
    # A branch of one pin has no wiring, so its pin's cell is the target
    places = placements(text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")])
    anchors = {}
    for net, branch in branch_of.items():
        targets = [point[:2] for _, points, _, _ in parsed[branch][3] for point in points]
        targets = targets or [places[instance] for instance, _ in parsed[branch][1]]
        anchors[net] = anchor(parsed[net][3], targets)

    special, regular, pins = [], [], []
    for name, (statement, connections, rule, items) in parsed.items():
        if name in branch_of.values():
            net = next(net for net, branch in branch_of.items() if branch == name)
            layer, x, y = anchors[net]
            half = widths[layer] // 2
            pin = f"{name}_anchor"
            pins.append(f"- {pin} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                        f"  + PORT + LAYER {layer} ( {-half} {-half} ) ( {half} {half} ) + FIXED ( {x} {y} ) N ;")
            head, plus, rest = statement.partition("+")
            regular.append(f"{head} ( PIN {pin} ) {plus}{rest} ;")
            print(f"joining {name} to {net} on {layer} at ( {x} {y} )")
            continue
        extra = {layer: spacing.get((rule, layer), 0) for layer in widths} if rule else {}
        shapes = special_wiring(items, widths, extra)

        # Cut the net's own wiring on the anchor's layer around the anchor,
        # so that the branch can reach it; the wiring comes back whole when
        # the branch joins
        if name in anchors:
            layer, x, y = anchors[name]
            box = (x - WINDOW, y - WINDOW, x + WINDOW, y + WINDOW)
            shapes = [piece for line in shapes for piece in cut_window(line, layer, box)]
        entry = "- " + name + " " + " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        if shapes:
            entry += "\n  + ROUTED " + "\n  NEW ".join(shapes)
        special.append(entry + " ;")

    # Add the anchors to the pins and the held nets to the special nets
    pin_count = int(re.search(r"\nPINS (\d+) ;", before).group(1))
    before = re.sub(r"\nPINS \d+ ;", f"\nPINS {pin_count + len(pins)} ;", before)
    before = before.replace("\nEND PINS", "\n" + "\n".join(pins) + "\nEND PINS")
    special_count = int(re.search(r"\nSPECIALNETS (\d+) ;", before).group(1))
    before = re.sub(r"\nSPECIALNETS \d+ ;", f"\nSPECIALNETS {special_count + len(special)} ;", before)
    before = before.replace("\nEND SPECIALNETS", "\n" + "\n".join(special) + "\nEND SPECIALNETS")
    with open(scratch, "w") as out:
        out.write(before)
        out.write(f"NETS {len(regular)} ;\n" + "\n".join(regular) + "\n")
        out.write(after)
    print(f"held {len(special)} nets as special wiring, {len(regular)} branches to join")


if __name__ == "__main__":
    main()
