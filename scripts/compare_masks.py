"""Masks that differ between two layouts.

usage: klayout -zz -r compare_masks.py -rd before=A.gds -rd after=B.gds -rd map_file=MAP
Every layer of either layout is compared over the whole top cell, its cells
included, by an exclusive OR. A layer that differs by any area is a mask
that changes. Layers are named from the kit's map file.
"""

import sys

import klayout.db as db


def layer_names(path):
    names = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, kind, number, datatype = words
        key = (int(number), int(datatype))
        if key not in names or "NET" in kind or "VIA" in kind:
            names[key] = name if int(datatype) == 0 else f"{name} {kind.split(',')[0].lower()}"
    return names


def main():
    names = layer_names(map_file)
    layouts = []
    for path in (before, after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        sys.exit("the two layouts have different database units")
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    changed = []
    print(f"{'layer':<22} {'number':>7} {'before':>10} {'after':>10} {'xor um2':>10}")
    for number, datatype in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        name = names.get((number, datatype), "other")
        print(f"{name:<22} {number:>4}/{datatype:<2} {regions[0].count():>10} {regions[1].count():>10} {area:>10.3f}")
        if not difference.is_empty():
            changed.append(name)
    print("masks changed: " + (", ".join(changed) if changed else "none"))


main()
