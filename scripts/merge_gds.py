#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cells' and macros' own layouts merged in.

Usage: merge_gds.py LYT DEF OUT.gds --lef LEF... --gds GDS...
"""
import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
FILL_DATATYPE = 28
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyt")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    args = parser.parse_args()

    # The technology's layer map and LEF/DEF settings, with the LEF files given by full path: the technology's own
    # LEF paths count from the DEF's folder, and a DEF streamed from elsewhere would lose its vias. Placement
    # blockages and regions are left out, since they have no GDS layer.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Cells from the DEF hold only their LEF outline; their content is cleared and the kit's layout read into them.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    from_lef = {name for name in placed if not name.startswith("VIA_")}
    for name in from_lef:
        layout.cell(name).clear()
    provided = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        provided.update(cell.name for cell in library.each_cell())
        read_options = db.LoadLayoutOptions()
        read_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(gds, read_options)
    missing = sorted(from_lef - provided)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # PINS AND FILL
    # The block's pins are drawn as metal too, so that a wire of the level above that ends on a pin reaches metal.
    # Fill shapes of the DEF go to each metal's fill datatype.
    copied = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is not None:
            drawing = layout.layer(number, DRAWING_DATATYPE)
            region = db.Region(top.shapes(pin_layer))
            top.shapes(drawing).insert(region)
            copied += region.count()
        for info_index in layout.layer_indexes():
            info = layout.get_info(info_index)
            if info.name == f"{name}.FILL":
                top.shapes(layout.layer(number, FILL_DATATYPE)).insert(top.shapes(info_index))
                top.shapes(info_index).clear()

    layout.write(args.out)
    print(f"{args.out}: top {top.name}, {len(from_lef)} cell layouts merged, {copied} pin shapes drawn as metal")


main()
