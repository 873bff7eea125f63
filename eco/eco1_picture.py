#!/usr/bin/env python3
"""Picture of the ECO layout with the cells that the ECO added marked, over the whole die and around them."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import placement_picture as picture  # noqa: E402

RELEASED = 0xC8C8C8
MACRO = 0xE8E8E8
ADDED = 0xD62728


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    masters = picture.read_masters(args.lef_files)
    start = {name for name, *_ in picture.read_def(args.start_def)["components"]}
    design = picture.read_def(args.eco_def)
    units = design["units"]

    layout = db.Layout()
    layout.dbu = picture.DBU
    top = layout.create_cell("eco")
    released_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    added_layer = layout.layer(3, 0)
    outline_layer = layout.layer(4, 0)

    # an added cell is drawn a little larger than it is, so that a single one shows at the die's scale
    added = db.DBox()
    count = 0
    for component in design["components"]:
        name, master = component[0], component[1]
        if picture.PHYSICAL.match(name):
            continue
        box = picture.cell_box(component, masters, units)
        if masters[master]["block"]:
            top.shapes(macro_layer).insert(box)
        elif name in start:
            top.shapes(released_layer).insert(box)
        else:
            top.shapes(added_layer).insert(box.enlarged(0.3))
            added += box
            count += 1
    if count == 0:
        sys.exit("eco1_picture.py: the ECO layout has no cell that the start lacks")
    shape = picture.outline(design)
    top.shapes(outline_layer).insert(shape)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, frame, width in ((released_layer, RELEASED, RELEASED, 1), (macro_layer, MACRO, 0x404040, 1),
                                      (added_layer, ADDED, ADDED, 1), (outline_layer, 0x000000, 0x000000, 2)):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if layer != outline_layer else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # the whole die beside a close view of the added cells
    die = shape.bbox().enlarged(4.0)
    close = added.enlarged(10.0)
    stem, suffix = os.path.splitext(args.png_file)
    for target, path in ((die, args.png_file), (close, f"{stem}_close{suffix}")):
        height = int(round(args.width * target.height() / target.width()))
        view.save_image_with_options(path, args.width, height, 1, 2, 0, target, False)
    print(f"eco1_picture.py: {args.png_file}, {count} cells added within "
          f"{added.left:.1f} to {added.right:.1f} um by {added.bottom:.1f} to {added.top:.1f} um")


if __name__ == "__main__":
    main()
