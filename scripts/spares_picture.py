#!/usr/bin/env python3
"""Picture of a layout with its spare cells marked over the other cells and the macros."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

import placement_picture as picture

CELL = 0xC8C8C8
MACRO = 0xE8E8E8
SPARE = 0xD62728


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    masters = picture.read_masters(args.lef_files)
    design = picture.read_def(args.def_file)
    units = design["units"]

    layout = db.Layout()
    layout.dbu = picture.DBU
    top = layout.create_cell("spares")
    cell_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    spare_layer = layout.layer(3, 0)
    outline_layer = layout.layer(4, 0)

    # a cluster is about 5 um wide, so its cells are drawn enlarged to show at the die's scale
    spares = 0
    for component in design["components"]:
        name, master = component[0], component[1]
        if picture.PHYSICAL.match(name):
            continue
        box = picture.cell_box(component, masters, units)
        if masters[master]["block"]:
            top.shapes(macro_layer).insert(box)
        elif name.startswith("spare_"):
            top.shapes(spare_layer).insert(box.enlarged(0.8))
            spares += 1
        else:
            top.shapes(cell_layer).insert(box)
    if spares == 0:
        sys.exit(f"spares_picture.py: {args.def_file} has no spare cell")
    shape = picture.outline(design)
    top.shapes(outline_layer).insert(shape)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, frame, width in ((cell_layer, CELL, CELL, 1), (macro_layer, MACRO, 0x404040, 1),
                                      (spare_layer, SPARE, SPARE, 1), (outline_layer, 0x000000, 0x000000, 2)):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if layer != outline_layer else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    die = shape.bbox().enlarged(4.0)
    height = int(round(args.width * die.height() / die.width()))
    view.save_image_with_options(args.png_file, args.width, height, 1, 2, 0, die, False)
    print(f"spares_picture.py: {args.png_file}, {spares} spare cells marked")


if __name__ == "__main__":
    main()
