#!/usr/bin/env python3
"""Compares two GDS files layer by layer: the XOR of each drawn layer, as shapes and area."""
import argparse
import sys

import klayout.db as db

# Layers of the kit by GDS number, lowest first; the rest are printed by number.
NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1",
    (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2", (70, 20): "met3",
    (70, 44): "via3", (71, 20): "met4", (71, 44): "via4", (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm",
    (95, 20): "npc", (75, 20): "hvi", (78, 44): "hvtp", (81, 4): "areaid", (236, 0): "prBoundary",
    (67, 16): "li1 pin", (68, 16): "met1 pin", (69, 16): "met2 pin", (70, 16): "met3 pin", (71, 16): "met4 pin",
    (72, 16): "met5 pin",
}

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"layer_diff: {path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

store = db.DeepShapeStore()
store.threads = args.threads
print(f"{'layer':<14} {'shapes before':>14} {'shapes after':>13} {'changed shapes':>15} {'changed um2':>12}")
changed_layers = []
for key in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(db.LayerInfo(*key))
        top = layout.top_cell()
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(db.RecursiveShapeIterator(layout, top, index), store))
    difference = regions[0] ^ regions[1]
    shapes = difference.count()
    area = difference.area() * layouts[0].dbu ** 2
    name = NAMES.get(key, f"{key[0]}/{key[1]}")
    print(f"{name:<14} {regions[0].count():>14} {regions[1].count():>13} {shapes:>15} {area:>12.3f}")
    if shapes:
        changed_layers.append(name)

print("changed layers: " + (", ".join(changed_layers) if changed_layers else "none"))
