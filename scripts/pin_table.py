"""Write the signal pins of a LEF abstract as a table, or compare an abstract with such a table.

Usage: pin_table.py LEF WIDTH HEIGHT [--write TABLE | --against TABLE]

A line is one pin shape: edge, position along the edge, name, direction, layer and the box in um. Lines are
sorted by edge and position, so the table also fixes the order of the pins on each edge. With --against, every
line must be equal and the exit status is 1 on any difference.
"""

import argparse
import sys

from check_views import edges, read_lef


def table(path, width, height):
    grain, _, pins, _ = read_lef(path)
    lines = []
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shape")
        for layer, rect, _ in shapes:
            found = edges(rect, width, height, grain)
            if len(found) != 1:
                raise ValueError(f"{path}: pin {name} stands on {len(found)} edges")
            edge = found.pop()
            along = rect[1] if edge in ("west", "east", "notch") else rect[0]
            lines.append((edge, along, name, direction, layer, rect))
    lines.sort(key=lambda line: (line[0], line[1], line[2]))
    return [f"{edge} {along:.4f} {name} {direction} {layer} " + " ".join(f"{value:.4f}" for value in rect)
            for edge, along, name, direction, layer, rect in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write")
    group.add_argument("--against")
    arguments = parser.parse_args()

    lines = table(arguments.lef, arguments.width, arguments.height)
    if arguments.write:
        with open(arguments.write, "w") as file:
            file.write("# signal pins of release 1.2's abstract, written by scripts/pin_table.py --write\n")
            file.write("# edge, position in um, pin, direction, layer, box in um; sorted by edge and position\n")
            file.write("\n".join(lines) + "\n")
        print(f"pin table: {len(lines)} pin shapes written to {arguments.write}")
        return 0

    with open(arguments.against) as file:
        expected = [line.rstrip("\n") for line in file if line.strip() and not line.startswith("#")]
    if not expected:
        print(f"FAIL: pins: {arguments.against} holds no pin")
        return 1
    missing = [line for line in expected if line not in set(lines)]
    extra = [line for line in lines if line not in set(expected)]
    order = lines == expected
    if not missing and not extra and order:
        print(f"pass: pins: {len(lines)} pin shapes equal to {arguments.against} in name, direction, layer, "
              "place and order")
        return 0
    detail = missing[:1] + extra[:1]
    print(f"FAIL: pins: {len(missing)} pin shapes of {arguments.against} not found, {len(extra)} not in it"
          + ("" if missing or extra else ", same shapes in another order")
          + (f" (expected '{detail[0]}'" + (f", found '{detail[1]}'" if len(detail) > 1 else "") + ")" if detail else ""))
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: pins: {error}")
        sys.exit(1)
