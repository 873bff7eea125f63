#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLOP = re.compile(r"^SDF[HL]x\d+_")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def net_name(text):
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    cells = {}
    loads = {}
    aliases = {}
    statement = []
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if not statement:
                if stripped.startswith("assign "):
                    left, right = stripped[len("assign "):].rstrip(";").split("=")
                    left = net_name(left)
                    right = net_name(right)
                    aliases.setdefault(right, []).append(left)
                    aliases.setdefault(left, []).append(right)
                    continue
                if not stripped or stripped.split()[0] in ("module", "input", "output", "wire", "endmodule"):
                    continue
                if "(" not in stripped:
                    continue
            statement.append(line)
            if not stripped.endswith(");"):
                continue
            text = "".join(statement)
            statement = []
            master, rest = text.split(None, 1)
            if rest.startswith("\\"):
                name, rest = rest.split(None, 1)
            else:
                name, rest = rest.split("(", 1)
                rest = "(" + rest
            pins = {}
            for pin, connected in PIN.findall(rest):
                if "{" in connected or "'" in connected or not connected.strip():
                    continue
                pins[pin] = net_name(connected)
            cells[name.strip()] = (master, pins)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                loads.setdefault(net, []).append((name, pin))
    return cells, loads, aliases


# Spare flops, known by name, stand off the chains with SE and SI tied low, and hold the value of their tied D.
def spare_flops(cells, aliases):
    holds = []
    errors = []
    ties = {}
    for name, (master, pins) in cells.items():
        for pin, value in (("L", 0), ("H", 1)):
            if master.startswith("TIE") and pin in pins:
                for alias in same_nets(pins[pin], aliases):
                    ties[alias] = value
    spares = sorted(name for name, (master, _) in cells.items() if FLOP.match(master) and name.startswith("spare_"))
    for name in spares:
        pins = cells[name][1]
        for pin in ("SE", "SI"):
            if ties.get(pins.get(pin)) != 0:
                errors.append(f"spare flop {name}: {pin} on {pins.get(pin, 'no net')}, which no TIELO drives")
        data = ties.get(pins.get("D"))
        if data is None:
            errors.append(f"spare flop {name}: D on {pins.get('D', 'no net')}, which no tie cell drives")
        else:
            holds.append((name, 1 - data))
    return len(spares), holds, errors


def same_nets(net, aliases):
    found = {net}
    pending = [net]
    while pending:
        for other in aliases.get(pending.pop(), []):
            if other not in found:
                found.add(other)
                pending.append(other)
    return found


# scan sinks reachable from a net through buffers and inverters, with the inversions on the way
def sinks(net, cells, loads, aliases):
    result = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        for alias in same_nets(current, aliases):
            if alias in seen:
                continue
            seen.add(alias)
            port = re.fullmatch(r"scan_out\[(\d+)\]", alias)
            if port:
                result.append(("port", int(port.group(1)), inversions))
            for name, pin in loads.get(alias, []):
                master, pins = cells[name]
                if FLOP.match(master) and pin == "SI":
                    result.append(("flop", name, inversions))
                elif BUFFER.match(master) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions))
                elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
    return result


def trace(chain, cells, loads, aliases):
    net = f"scan_in[{chain}]"
    flops = []
    hops = []
    visited = set()
    while True:
        found = sinks(net, cells, loads, aliases)
        if len(found) != 1:
            places = ", ".join(f"{kind} {where}" for kind, where, _ in found) or "nothing"
            after = flops[-1] if flops else f"scan_in[{chain}]"
            return flops, hops, f"chain {chain}: after {after} the scan path reaches {places}"
        kind, where, steps = found[0]
        hops.append(steps)
        if kind == "port":
            if where != chain:
                return flops, hops, f"chain {chain} ends at scan_out[{where}]"
            return flops, hops, None
        if where in visited:
            return flops, hops, f"chain {chain} loops at {where}"
        visited.add(where)
        flops.append(where)
        net = cells[where][1].get("QN")
        if net is None:
            return flops, hops, f"chain {chain}: {where} has no QN net"


# every scan enable pin must hang on the scan_en port through buffers alone
def enable_tree(cells, loads, aliases):
    reached = set()
    inverted = []
    pending = [("scan_en", 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        for alias in same_nets(current, aliases):
            if alias in seen:
                continue
            seen.add(alias)
            for name, pin in loads.get(alias, []):
                master, pins = cells[name]
                if FLOP.match(master) and pin == "SE":
                    if inversions % 2:
                        inverted.append(name)
                    else:
                        reached.add(name)
                elif BUFFER.match(master) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions))
                elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
    return reached, inverted


# shift clock and the pin values of shift and capture
SHIFT_PERIOD_NS = 10
PINS = (("test_mode", 1, 1), ("scan_en", 1, 0), ("bist_mode", 0, 0), ("rst_n", 1, 1))


def write_description(path, netlist, edge, chains, holds):
    with open(path, "w") as out:
        out.write(f"# generated by scripts/scan_chains.py from {netlist}; do not edit\n")
        out.write("# clock PORT PERIOD_NS CAPTURE_EDGE\n")
        out.write("# pin PORT MODE VALUE\n")
        out.write("# chain INDEX SCAN_IN SCAN_OUT LENGTH PARITY FIRST_FLOP LAST_FLOP ENTRY_PARITY EXIT_PARITY\n")
        out.write("# hold FLOP OUTPUT VALUE: a flop on no chain, SE and SI tied low, whose output holds VALUE once clocked\n")
        out.write(f"clock clk {SHIFT_PERIOD_NS} {edge}\n")
        for mode, column in (("shift", 1), ("capture", 2)):
            for pin in PINS:
                out.write(f"pin {pin[0]} {mode} {pin[column]}\n")
        for chain, (members, hops) in enumerate(chains):
            parity = (len(members) + sum(hops)) % 2
            out.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {len(members)} {parity} "
                      f"{members[0]} {members[-1]} {hops[0] % 2} {hops[-1] % 2}\n")
        for name, value in holds:
            out.write(f"hold {name} QN {value}\n")


# hierarchical references to the end flops of every chain and to the pins of every held flop, so that a wrong
# name fails to elaborate
def write_bench_include(path, description, count):
    chains = {}
    holds = []
    with open(description) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "chain":
                if len(fields) != 10:
                    sys.exit(f"{description}: a chain record needs 10 fields: {line.strip()}")
                chains[int(fields[1])] = (fields[6], fields[7])
            if fields and fields[0] == "hold":
                if len(fields) != 4 or fields[3] not in ("0", "1"):
                    sys.exit(f"{description}: a hold record needs a flop, an output and 0 or 1: {line.strip()}")
                holds.append((fields[1], fields[2]))
    missing = [chain for chain in range(count) if chain not in chains]
    if missing:
        sys.exit(f"{description}: no record of chain {missing[0]}")

    def literal(name):
        return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'

    with open(path, "w") as out:
        out.write(f"// generated by scripts/scan_chains.py from {os.path.basename(description)}; do not edit\n")
        for chain in range(count):
            first, last = chains[chain]
            out.write(f"assign first_output[{chain}] = dut.{first} .QN;\n")
            out.write(f"assign last_output[{chain}] = dut.{last} .QN;\n")
        out.write("\n")
        out.write("string first_name [CHAINS] = '{" + ", ".join(literal(chains[c][0]) for c in range(count)) + "};\n")
        out.write("string last_name [CHAINS] = '{" + ", ".join(literal(chains[c][1]) for c in range(count)) + "};\n")

        # an array keeps one slot where no flop is held
        slots = max(1, len(holds))
        out.write("\n")
        out.write(f"localparam int HOLDS = {len(holds)};\n")
        out.write(f"logic hold_enable [{slots}];\n")
        out.write(f"logic hold_input [{slots}];\n")
        out.write(f"logic hold_output [{slots}];\n")
        for index, (name, output) in enumerate(holds):
            out.write(f"assign hold_enable[{index}] = dut.{name} .SE;\n")
            out.write(f"assign hold_input[{index}] = dut.{name} .SI;\n")
            out.write(f"assign hold_output[{index}] = dut.{name} .{output};\n")
        names = [literal(name) for name, _ in holds] or ['""']
        out.write(f"string hold_name [{slots}] = '{{" + ", ".join(names) + "};\n")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a flat netlist")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance", type=float, default=0.10, help="largest allowed (longest - shortest) / shortest")
    parser.add_argument("--description", help="scan description to write from the netlist")
    parser.add_argument("--bench-include", help="hierarchical references of the shift bench, from --from-description")
    parser.add_argument("--from-description", help="scan description that --bench-include is written from")
    args = parser.parse_args()

    if args.bench_include:
        if not args.from_description or args.netlist:
            parser.error("--bench-include takes --from-description and no netlist")
        write_bench_include(args.bench_include, args.from_description, args.chains)
        return 0
    if not args.netlist:
        parser.error("a netlist is needed")

    cells, loads, aliases = read_netlist(args.netlist)
    flops = sorted(name for name, (master, _) in cells.items() if FLOP.match(master) and not name.startswith("spare_"))
    plain = sorted(name for name, (master, _) in cells.items() if PLAIN_FLOP.match(master))
    spares, holds, errors = spare_flops(cells, aliases)

    chains = []
    for chain in range(args.chains):
        members, hops, error = trace(chain, cells, loads, aliases)
        chains.append((members, hops))
        if error:
            errors.append(error)

    lengths = [len(members) for members, _ in chains]
    print("chain  length  inverted")
    for chain, (members, hops) in enumerate(chains):
        print(f"{chain:5d}  {len(members):6d}  {(len(members) + sum(hops)) % 2:8d}")

    on_chains = set()
    for members, _ in chains:
        on_chains.update(members)
    off_chains = [name for name in flops if name not in on_chains]
    if off_chains:
        errors.append(f"{len(off_chains)} scan flops on no chain, first {off_chains[0]}")
    if plain:
        errors.append(f"{len(plain)} flops or latches without scan, first {plain[0]}")

    # SDFH captures on the rising edge, SDFL on the falling one
    edges = {"rising" if cells[name][0].startswith("SDFH") else "falling" for name in on_chains}
    if len(edges) > 1:
        errors.append("the chains mix rising and falling edge scan flops")
    edge = "rising" if edges == {"rising"} else "falling"

    reached, inverted = enable_tree(cells, loads, aliases)
    if inverted:
        errors.append(f"{len(inverted)} scan enable pins see scan_en inverted, first {inverted[0]}")
    missing = [name for name in flops if name not in reached and name not in inverted]
    if missing:
        errors.append(f"{len(missing)} scan enable pins are not driven from scan_en, first {missing[0]}")

    shortest = min(lengths)
    longest = max(lengths)
    spread = (longest - shortest) / shortest if shortest else float("inf")
    print(f"flops {len(flops)}, on chains {sum(lengths)}, lengths {shortest} to {longest}, spread {100 * spread:.1f}%")
    print(f"spare flops {spares}, {len(holds)} holding the value of a tied D")
    if spread > args.balance:
        errors.append(f"chain lengths {shortest} to {longest} differ by {100 * spread:.1f}%, over {100 * args.balance:.0f}%")

    if args.description:
        if errors or not shortest:
            if os.path.exists(args.description):
                os.remove(args.description)
            print("no description written, since the chains do not trace")
        else:
            write_description(args.description, os.path.basename(args.netlist), edge, chains, holds)

    for error in errors:
        print(f"error: {error}")
    print("SCAN TRACE " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
