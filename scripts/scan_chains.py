#!/usr/bin/env python3
import argparse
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
    visited = set()
    inversions = 0
    while True:
        found = sinks(net, cells, loads, aliases)
        if len(found) != 1:
            places = ", ".join(f"{kind} {where}" for kind, where, _ in found) or "nothing"
            after = flops[-1] if flops else f"scan_in[{chain}]"
            return flops, 0, f"chain {chain}: after {after} the scan path reaches {places}"
        kind, where, steps = found[0]
        inversions += steps
        if kind == "port":
            if where != chain:
                return flops, 0, f"chain {chain} ends at scan_out[{where}]"
            return flops, inversions % 2, None
        if where in visited:
            return flops, 0, f"chain {chain} loops at {where}"
        visited.add(where)
        flops.append(where)
        inversions += 1
        net = cells[where][1].get("QN")
        if net is None:
            return flops, 0, f"chain {chain}: {where} has no QN net"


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


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance", type=float, default=0.10, help="largest allowed (longest - shortest) / shortest")
    parser.add_argument("--plusargs", help="file for the shift bench: one +chain_length_N and +chain_invert_N a line")
    args = parser.parse_args()

    cells, loads, aliases = read_netlist(args.netlist)
    flops = sorted(name for name, (master, _) in cells.items() if FLOP.match(master))
    plain = sorted(name for name, (master, _) in cells.items() if PLAIN_FLOP.match(master))
    errors = []

    chains = []
    for chain in range(args.chains):
        members, invert, error = trace(chain, cells, loads, aliases)
        chains.append((members, invert))
        if error:
            errors.append(error)

    lengths = [len(members) for members, _ in chains]
    print("chain  length  inverted")
    for chain, (members, invert) in enumerate(chains):
        print(f"{chain:5d}  {len(members):6d}  {invert:8d}")

    on_chains = set()
    for members, _ in chains:
        on_chains.update(members)
    off_chains = [name for name in flops if name not in on_chains]
    if off_chains:
        errors.append(f"{len(off_chains)} scan flops on no chain, first {off_chains[0]}")
    if plain:
        errors.append(f"{len(plain)} flops or latches without scan, first {plain[0]}")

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
    if spread > args.balance:
        errors.append(f"chain lengths {shortest} to {longest} differ by {100 * spread:.1f}%, over {100 * args.balance:.0f}%")

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for chain, (_, invert) in enumerate(chains):
                out.write(f"+chain_length_{chain}={lengths[chain]}\n")
                out.write(f"+chain_invert_{chain}={invert}\n")

    for error in errors:
        print(f"error: {error}")
    print("SCAN TRACE " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
