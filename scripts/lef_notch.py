"""Cut the notch out of the obstructions of a block's LEF abstract.

Usage: lef_notch.py LEF WIDTH HEIGHT

The abstract writer obstructs the block's whole box on every layer, the notch at the north-east corner too, so a
chip placer could put nothing there. Each OBS rectangle is replaced by its parts inside the L-shaped outline,
the notch being a third of the width by 40% of the height. The kit's technology LEF defines no overlap layer, so
the abstract's SIZE stays the bounding box. The file is rewritten in place; anything in OBS other than LAYER and
RECT lines stops the script with status 1.
"""

import re
import sys


def cut(rect, width, height):
    """the parts of rect inside the L: the full-width south part and the part west of the notch above it"""
    x0, y0, x1, y1 = rect
    # notch corner on the placement site and row, as the floorplan and the GDS boundary have it
    notch_x = int(2.0 * width / 3.0 / 0.054 + 0.5) * 0.054
    notch_y = int(0.6 * height / 0.27 + 0.5) * 0.27
    parts = []
    for bx0, by0, bx1, by1 in ((0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)):
        px0, py0, px1, py1 = max(x0, bx0), max(y0, by0), min(x1, bx1), min(y1, by1)
        if px0 < px1 and py0 < py1:
            parts.append((px0, py0, px1, py1))
    return parts


def main(path, width, height):
    lines = open(path).read().split("\n")
    out = []
    inside = False
    found = 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not inside:
            out.append(line)
            if stripped == "OBS":
                inside = True
                found += 1
            continue
        if stripped == "END":
            inside = False
            out.append(line)
        elif re.fullmatch(r"LAYER \S+ ;", stripped):
            out.append(line)
        elif match := re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", stripped):
            indent = line[:len(line) - len(line.lstrip())]
            for part in cut(tuple(float(value) for value in match.groups()), width, height):
                out.append(indent + "RECT  " + " ".join(f"{value:g}" for value in part) + " ;")
        else:
            print(f"lef_notch: {path}: line {number}: cannot cut '{stripped}'")
            return 1
    if found != 1 or inside:
        print(f"lef_notch: {path}: {found} OBS sections, expected one, closed")
        return 1
    open(path, "w").write("\n".join(out))
    print(f"lef_notch: obstructions of {path} cut to the L-shaped outline")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], float(sys.argv[2]), float(sys.argv[3])))
