#!/usr/bin/env python3
"""Count the cells of a placed or routed DEF by the step that added them."""
import re
import sys

# name patterns of the cells that each step adds, in the order they are tried
KINDS = [
    ("fill and decap", r"^FILLER_"),
    ("tap and row end", r"^(TAP_|PHY_EDGE_ROW)"),
    ("clock tree", r"^(clkbuf_|clkload|macro_clock_buffer_|clock_channel_|clock_delay_)"),
    ("hold repair", r"^(hold|hold_end_)"),
    ("logic rebuilt by repair", r"^remap\d"),
    ("setup and slew buffers", r"^(rebuffer|split|load_slew|wire|max_length|gate_clone|place)\d"),
    ("port buffers", r"^(input|output)\d+$"),
    ("scan output buffers", r"^scan_out_buffer_"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_kinds.py DEF")
    counts = {name: 0 for name, _ in KINDS}
    counts["synthesized"] = 0
    total = 0
    in_components = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            name, master = fields[1], fields[2]
            if master.startswith("fakeram"):
                continue
            total += 1
            for kind, pattern in KINDS:
                if re.match(pattern, name):
                    counts[kind] += 1
                    break
            else:
                counts["synthesized"] += 1
    if not in_components or total == 0:
        sys.exit("cell_kinds.py: no COMPONENTS section read")
    for kind in ["synthesized"] + [name for name, _ in KINDS]:
        print(f"{kind:24s} {counts[kind]:8d}")
    print(f"{'total':24s} {total:8d}")


if __name__ == "__main__":
    main()
