"""Fan-in cones of the new registers of a synthesized netlist, as a Tcl list for the ECO script.

The cone of each register that matches the pattern is followed back to registers, memories and ports. Cells and
nets inside it are written under new names; a register or port at its edge is written by name, so that the ECO
script can find it in the routed database.
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
CELL = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def database_name(name):
    # escaped Verilog names keep their text, with brackets escaped as the database writes them
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("pattern", help="regular expression of the new registers' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    driver = {}
    for master, name, body in CELL.findall(text):
        if master == "module":
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)

    pattern = re.compile(args.pattern)
    roots = sorted(name for name in instances if pattern.search(name))
    if not roots:
        sys.exit(f"no register matches {args.pattern}")
    for name in roots:
        if not instances[name][0].startswith("DFF"):
            sys.exit(f"{name} is a {instances[name][0]}, not a flop")

    def is_edge(master):
        return master.startswith(("DFF", "SDF", "ICG")) or master.startswith("fakeram")

    cone = set()
    pending = [instances[name][1]["D"] for name in roots]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1") or net.startswith(("1'h", "1'b")):
            sys.exit(f"constant {net} in the cone")
        if net not in driver:
            continue
        name, pin = driver[net]
        master = instances[name][0]
        if is_edge(master):
            continue
        cone.add(name)
        for other, source in instances[name][1].items():
            if other not in OUTPUT_PINS:
                pending.append(source)

    # net references: a new cell's net, a register's output or a port
    new_nets = {}

    def reference(net):
        if net in driver:
            name, pin = driver[net]
            if name in cone:
                return "net " + new_nets.setdefault(net, f"eco1_net_{len(new_nets)}")
            if name in roots:
                return "new " + tcl_word(database_name(name)) + " " + pin
            return "pin " + tcl_word(database_name(name)) + " " + pin
        return "port " + tcl_word(database_name(net))

    names = {name: f"eco1_cell_{index}" for index, name in enumerate(sorted(cone))}
    lines = []
    lines.append("# written by eco/eco1_cone.py from " + args.netlist.split("/")[-1] + "; not edited by hand")
    lines.append("set eco_registers {")
    for name in roots:
        master, pins = instances[name]
        lines.append("  " + tcl_word(" ".join([tcl_word(database_name(name)), master,
                                                tcl_word(reference(pins["D"]))])))
    lines.append("}")
    lines.append("set eco_cells {")
    for name in sorted(cone, key=lambda item: names[item]):
        master, pins = instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                connections.append(f"{pin} {{net {new_nets.setdefault(net, f'eco1_net_{len(new_nets)}')}}}")
            else:
                connections.append(f"{pin} {{{reference(net)}}}")
        lines.append(f"  {{{names[name]} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    open(args.out, "w").write("\n".join(lines) + "\n")

    count = collections.Counter(instances[name][0] for name in cone)
    print(f"cone: {len(roots)} registers, {len(cone)} cells, {len(new_nets)} nets")
    for master, number in sorted(count.items()):
        print(f"cone: {number:4d} {master}")


if __name__ == "__main__":
    main()
