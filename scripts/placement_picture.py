#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# top-level instance prefix, legend text and color of each unit
UNITS = [
    ("u_hash", "hash lanes and anchor queue", 0x1F77B4),
    ("u_hist", "sketch", 0xFF7F0E),
    ("u_index", "index look-up and write-out", 0x2CA02C),
    ("u_verify", "verifier", 0xD62728),
    ("u_resolve", "span resolver", 0x9467BD),
    ("u_axi", "DRAM master", 0x8C564B),
    ("u_ctrl", "configuration and status", 0xE377C2),
    ("u_bist", "BIST controller", 0xBCBD22),
    ("u_reset", "reset synchronizers", 0x17BECF),
]
OTHER = ("clock tree, repair and hold buffers", 0x8C8C8C)

# macro name pattern and function of each macro array
MACRO_GROUPS = [
    (r"^u_index\.g_bucket\\?\[", "bucket cache"),
    (r"^u_index\.g_wcb\\?\[", "write-combining buffer"),
    (r"^u_verify\.g_dline\\?\[", "delay line"),
    (r"^u_verify\.g_pool\\?\[", "candidate lines"),
    (r"^u_hist\.g_row\\?\[", "sketch"),
    (r"^u_resolve\.g_fifo\\?\[", "token FIFO"),
]

# fill, decap and tap cells carry no logic and are left out
PHYSICAL = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_ROW)")
UNIT_PREFIX = re.compile(r"^(u_[a-z]+)\.")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
POINTS = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

DBU = 0.001
LABEL_HEIGHT = 10.0
LEGEND_HEIGHT = 6.5
TEXT_FONT = db.TextGenerator.default_generator()


def to_dbu(microns):
    return int(round(microns / DBU))


def read_masters(lef_files):
    masters = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                    masters[macro] = {"block": False}
                elif macro and len(fields) >= 2 and fields[0] == "CLASS":
                    masters[macro]["block"] = fields[1] == "BLOCK"
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    masters[macro]["size"] = (float(fields[1]), float(fields[3]))
    return masters


def read_def(path):
    design = {"components": [], "blockages": [], "rows": []}
    section = None
    wanted = {"COMPONENTS", "BLOCKAGES"}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [tuple(map(int, point)) for point in POINTS.findall(line)]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4])))
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                wanted.discard(section)
                section = None
                if not wanted:
                    break
            elif words[0] in wanted:
                section = words[0]
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                if "SOFT" not in words and "PARTIAL" not in words:
                    points = POINTS.findall(line)
                    if len(points) == 2:
                        design["blockages"].append(tuple(int(value) for point in points for value in point))
    if wanted or "die" not in design or "units" not in design:
        sys.exit(f"placement_picture.py: {path} lacks a die area, components or blockages")
    return design


def outline(design):
    units = design["units"]
    if len(design["die"]) != 2:
        sys.exit("placement_picture.py: the die area is not a rectangle")
    (x0, y0), (x1, y1) = design["die"]

    # the notch keep-out holds the north-east corner and reaches one core margin past the notch
    corner = [box for box in design["blockages"] if box[2] == x1 and box[3] == y1]
    if len(corner) != 1 or not design["rows"]:
        sys.exit("placement_picture.py: no placement blockage holds the north-east corner")
    margin = min(x for x, _ in design["rows"]) - x0
    notch_x = corner[0][0] + margin
    notch_y = corner[0][1] + margin
    points = [(x0, y0), (x1, y0), (x1, notch_y), (notch_x, notch_y), (notch_x, y1), (x0, y1)]
    return db.DPolygon([db.DPoint(x / units, y / units) for x, y in points])


def cell_box(component, masters, units):
    name, master, x, y, orient = component
    if "size" not in masters.get(master, {}):
        sys.exit(f"placement_picture.py: no LEF size for {master} of {name}")
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / units, y / units, x / units + width, y / units + height)


def text_region(text, height, rotate=False):
    lines = text.split("\n")
    scale = height / 0.7
    region = db.Region()
    for index, line in enumerate(lines):
        glyphs = TEXT_FONT.text(line, DBU, scale)
        glyphs.move(-glyphs.bbox().width() // 2, to_dbu((len(lines) - 1 - index) * height * 1.45))
        region += glyphs
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    return region


def fit_label(function, extent, pad=2.0):
    choices = [(function, False), (function, True)]
    if " " in function:
        choices.append((function.replace(" ", "\n", 1), False))
    best = None
    for text, rotate in choices:
        box = text_region(text, LABEL_HEIGHT, rotate).bbox().to_dtype(DBU)
        scale = min(1.0, (extent.width() - 2 * pad) / box.width(), (extent.height() - 2 * pad) / box.height())
        if best is None or scale > best[2]:
            best = (text, rotate, scale)
    text, rotate, scale = best
    return text, rotate, LABEL_HEIGHT * scale


def place_label(top, layer, backing, text, center, height, rotate, pad=1.5):
    region = text_region(text, height, rotate)
    box = region.bbox()
    region.move(to_dbu(center.x) - box.center().x, to_dbu(center.y) - box.center().y)
    top.shapes(layer).insert(region)
    top.shapes(backing).insert(region.bbox().enlarged(to_dbu(pad)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    masters = read_masters(args.lef_files)
    design = read_def(args.def_file)
    units = design["units"]

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("placement")
    layer_of = {}
    for number, (prefix, _, _) in enumerate(UNITS):
        layer_of[prefix] = layout.layer(number + 1, 0)
    other_layer = layout.layer(20, 0)
    macro_layer = layout.layer(30, 0)
    outline_layer = layout.layer(40, 0)
    backing_layer = layout.layer(50, 0)
    text_layer = layout.layer(60, 0)

    # standard cells by unit, macros by array
    groups = {function: [] for _, function in MACRO_GROUPS}
    for component in design["components"]:
        name, master = component[0], component[1]
        if PHYSICAL.match(name):
            continue
        box = cell_box(component, masters, units)
        if masters[master]["block"]:
            functions = [function for pattern, function in MACRO_GROUPS if re.match(pattern, name)]
            if len(functions) != 1:
                sys.exit(f"placement_picture.py: macro {name} matches no single array")
            groups[functions[0]].append(box)
            top.shapes(macro_layer).insert(box)
            continue
        prefix = UNIT_PREFIX.match(name)
        if prefix and prefix.group(1) not in layer_of:
            sys.exit(f"placement_picture.py: {name} carries an unknown unit prefix")
        top.shapes(layer_of[prefix.group(1)] if prefix else other_layer).insert(box)
    for function, boxes in groups.items():
        if not boxes:
            sys.exit(f"placement_picture.py: no macro of the {function}")

    shape = outline(design)
    top.shapes(outline_layer).insert(shape)

    # one label per macro array, turned or on two lines where it would not fit
    for function, boxes in groups.items():
        extent = db.DBox()
        for box in boxes:
            extent += box
        text, rotate, height = fit_label(function, extent)
        place_label(top, text_layer, backing_layer, text, extent.center(), height, rotate)

    # legend under the die, in two columns
    die = shape.bbox()
    entries = [(description, layer_of[prefix]) for prefix, description, _ in UNITS]
    entries.append((OTHER[0], other_layer))
    rows = (len(entries) + 1) // 2
    pitch = LEGEND_HEIGHT * 2.0
    first_column = max(text_region(description, LEGEND_HEIGHT).bbox().width() for description, _ in entries[:rows])
    column_width = first_column * DBU + LEGEND_HEIGHT * 5
    legend_top = die.bottom - LEGEND_HEIGHT * 2.5
    for index, (description, layer) in enumerate(entries):
        column, row = divmod(index, rows)
        left = die.left + column * column_width
        base = legend_top - row * pitch
        top.shapes(layer).insert(db.DBox(left, base - LEGEND_HEIGHT, left + LEGEND_HEIGHT * 1.6, base))
        label = text_region(description, LEGEND_HEIGHT)
        label.move(to_dbu(left + LEGEND_HEIGHT * 2.4) - label.bbox().left,
                   to_dbu(base - LEGEND_HEIGHT) - label.bbox().bottom)
        top.shapes(text_layer).insert(label)

    # solid fills, each entry drawn over the ones before it
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layer_of[prefix], color, color, 0, 1) for prefix, _, color in UNITS]
    styles += [
        (other_layer, OTHER[1], OTHER[1], 0, 1),
        (macro_layer, 0xE8E8E8, 0x404040, 0, 1),
        (outline_layer, 0x000000, 0x000000, 1, 2),
        (backing_layer, 0xFFFFFF, 0xFFFFFF, 0, 0),
        (text_layer, 0x202020, 0x202020, 0, 0),
    ]
    for layer, fill, frame, dither, width in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    target = top.dbbox().enlarged(LEGEND_HEIGHT)
    height = int(round(args.width * target.height() / target.width()))
    view.save_image_with_options(args.png_file, args.width, height, 1, 2, 0, target, False)
    counts = {function: len(boxes) for function, boxes in groups.items()}
    print(f"placement_picture.py: {args.png_file}, {sum(counts.values())} macros "
          + ", ".join(f"{count} {function}" for function, count in counts.items()))


if __name__ == "__main__":
    main()
