#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="overflowed gcell edges by tile and unit")
parser.add_argument("report")
parser.add_argument("--tile", type=float, default=25.0)
parser.add_argument("--top", type=int, default=8)
args = parser.parse_args()

tiles = collections.Counter()
units = collections.defaultdict(collections.Counter)
kinds = collections.Counter()
count = 0
kind = None
nets = []
with open(args.report) as handle:
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("srcs:"):
            nets = re.findall(r"net:(\S+)", line)
        elif line.startswith("comment:"):
            continue
        elif line.startswith("bbox"):
            found = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if not found or kind is None:
                sys.exit(f"{args.report}:{number}: unreadable line {line}")
            x = (float(found.group(1)) + float(found.group(3))) / 2
            y = (float(found.group(2)) + float(found.group(4))) / 2
            tile = (int(x // args.tile), int(y // args.tile))
            tiles[tile] += 1
            kinds[kind] += 1
            for net in nets:
                unit = net.split(".")[0] if "." in net else ("clock" if net.startswith("clknet") else
                                                              "top level" if not net.startswith("net") else "repair")
                units[tile][unit] += 1
            count += 1
            kind = None
        elif line:
            sys.exit(f"{args.report}:{number}: unreadable line {line}")

print(f"{count} overflowed gcell edges: " + ", ".join(f"{n} {k.lower()}" for k, n in kinds.most_common()))
for (tx, ty), n in tiles.most_common(args.top):
    share = ", ".join(f"{u} {c}" for u, c in units[(tx, ty)].most_common(4))
    print(f"  x {tx * args.tile:5.0f}-{(tx + 1) * args.tile:<5.0f} y {ty * args.tile:5.0f}-{(ty + 1) * args.tile:<5.0f}"
          f" {n:4d} edges; nets by unit: {share}")
