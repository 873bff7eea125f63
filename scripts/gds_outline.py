"""Write the L-shaped outline as the boundary of the block's GDS.

Usage: gds_outline.py GDS

The stream writer draws the DEF's DIEAREA, the full rectangle, on 235/0 of the top cell. The database keeps the
rectangle because the sign-off measures the die over it. The rectangle is replaced by the L-shaped polygon, with
the notch corner snapped to the placement site and row as the floorplan snaps it. The file is rewritten in
place. A top cell without exactly one rectangle on 235/0 stops the script with status 1.
"""

import sys

import klayout.db as db

BOUNDARY = (235, 0)
SITE = 0.054
ROW = 0.27


def snap(value, step):
    return int(value / step + 0.5) * step


def main(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_outline: {path}: {len(tops)} top cells, expected one")
        return 1
    top = tops[0]
    shapes = top.shapes(layout.layer(*BOUNDARY))
    found = list(shapes.each())
    if len(found) != 1 or not found[0].polygon.is_box():
        print(f"gds_outline: {path}: {len(found)} shapes on {BOUNDARY[0]}/{BOUNDARY[1]} of {top.name}, "
              f"expected one rectangle")
        return 1

    # notch at the north-east corner, a third of the width by 40% of the height
    die = found[0].bbox()
    site = round(SITE / layout.dbu)
    row = round(ROW / layout.dbu)
    notch_x = die.left + snap(die.width() * 2.0 / 3.0, site)
    notch_y = die.bottom + snap(die.height() * 0.6, row)
    corners = [(die.left, die.bottom), (die.right, die.bottom), (die.right, notch_y), (notch_x, notch_y),
               (notch_x, die.top), (die.left, die.top)]

    shapes.erase(found[0])
    shapes.insert(db.Polygon([db.Point(x, y) for x, y in corners]))
    layout.write(path)
    print(f"gds_outline: boundary of {top.name} in {path} is the L with its notch corner at "
          f"{notch_x * layout.dbu:.3f}, {notch_y * layout.dbu:.3f} um")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
