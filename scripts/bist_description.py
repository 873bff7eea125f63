#!/usr/bin/env python3
"""Write the BIST description of lrm_top from a routed netlist and the RTL."""
import argparse
import re
import sys

# specification terms for the macro groups of the rtl
FUNCTIONS = {
    "u_hist.g_row": "sketch",
    "u_index.g_wcb": "write_combining_buffer",
    "u_index.g_bucket": "bucket_cache",
    "u_verify.g_pool": "candidate_pool",
    "u_verify.g_dline": "delay_line",
    "u_resolve.g_fifo": "token_fifo",
}


def fail(message):
    sys.exit(f"bist_description: {message}")


def read(path):
    try:
        with open(path) as handle:
            return re.sub(r"//[^\n]*", "", handle.read())
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def find(pattern, text, what):
    match = re.search(pattern, text, re.S)
    if match is None:
        fail(f"{what} not found in the rtl")
    return match


def require(pattern, text, what):
    find(re.escape(pattern).replace(r"\ ", r"\s+"), text, what)


def number(literal):
    match = re.fullmatch(r"(?:\d+)?'([bdh])([0-9a-fA-F_]+)|(\d+)", literal.strip())
    if match is None:
        fail(f"cannot read the number {literal}")
    if match.group(3):
        return int(match.group(3))
    return int(match.group(2).replace("_", ""), {"b": 2, "d": 10, "h": 16}[match.group(1)])


def localparam(name, text):
    return number(find(rf"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+{name}\s*=\s*([^;]+);", text, name).group(1))


def width(name, text, package):
    match = find(rf"logic\s*(\[([^\]]+?):0\])?\s*{name}\b", text, f"declaration of {name}")
    if match.group(1) is None:
        return 1
    high = match.group(2).replace("lrm_pkg::", "").strip()
    if re.fullmatch(r"\w+-1", high):
        return localparam(high[:-2], package)
    return int(high) + 1


def pin_timing(rtl):
    bist = rtl["lrm_bist"]
    reset = rtl["lrm_reset"]
    ctrl = rtl["lrm_ctrl"]

    # pin registers and the start edge
    for pin in ("mode_pin <= bist_mode;", "start_pin <= bist_start;", "start_last <= start_pin;",
                "sel_pin <= bist_sel;", "bist_done <= flags_done;", "bist_pass <= flags_pass;",
                "bist_flag <= flags_wide[sel_pin];"):
        require(pin, bist, pin)
    require("mode_pin & start_pin & ~start_last", bist, "start edge of launch")

    # march c- length
    address_bits = width("address", bist, "")
    single = find(r"assign\s+last_op\s*=\s*([^;]+);", bist, "last_op").group(1)
    single_elements = {number(value) for value in re.findall(r"element\s*==\s*([\d']+\w+)", single)}
    if "second_op" not in single:
        fail("last_op no longer ends a two-operation element on second_op")
    last_element = number(find(r"else\s+if\s*\(element\s*==\s*([\d']+\w+)\)\s*begin\s*state\s*<=\s*DRAIN",
                               bist, "last march element").group(1))
    operations = sum(1 if element in single_elements else 2 for element in range(last_element + 1))
    drain_sample = localparam("DRAIN_SAMPLE", bist)
    drain_reset = localparam("DRAIN_RESET", bist)
    drain_last = localparam("DRAIN_LAST", bist)
    require("func_reset_req = (state == DRAIN) & (drain_count == DRAIN_RESET)", bist, "reset request")
    require("(state == DRAIN) && (drain_count == DRAIN_SAMPLE)", bist, "flag sample")

    # reset stages
    require("stage_one <= ~rst_n | func_reset_req;", reset, "first reset stage")
    require("stage_two[k] <= stage_one;", reset, "second reset stage")
    require("bist_stage_one <= ~rst_n;", reset, "first bist reset stage")
    require("bist_stage_two <= bist_stage_one;", reset, "second bist reset stage")
    require("assign rst_bist = bist_stage_two;", reset, "bist reset")

    # clear sweep, whose last address is flagged a cycle ahead
    sweep_bits = width("sweep_addr", ctrl, "")
    sweep_last = number(find(r"sweep_last\s*<=\s*sweep_active\s*&\s*\(sweep_addr\s*==\s*([^)]+)\)", ctrl,
                             "sweep_last").group(1))
    if sweep_last != (1 << sweep_bits) - 2:
        fail("the clear sweep no longer flags its last address a cycle ahead")
    sweep_cycles = 1 << sweep_bits

    timing = {}

    # Cycle k is the k-th rising edge counted from the edge that first samples bist_start at 1. bist_mode and
    # bist_start pass one register each, and launch needs both with the start edge, so bist_mode is due at edge 1
    # and is not read again.
    timing["mode_setup"] = 0
    timing["mode_hold"] = 1
    timing["start_low"] = 1
    timing["start_high"] = 1

    # done = 1 (start_pin) + 1 (launch, state to clear) + 1 (clear) + operations x addresses (march)
    #        + DRAIN_SAMPLE (drain count) + 1 (flags_done) + 1 (bist_done pin register)
    march_first = 3
    addresses = 1 << address_bits
    drain_first = march_first + operations * addresses
    timing["done_latency"] = drain_first + drain_sample + 2

    # bist_pass and bist_done load from flags_pass and flags_done in the same cycle. A later launch clears the
    # flags at edge 2 and the pins follow at edge 3. rst_n passes the two bist reset stages and then clears the
    # pin registers.
    timing["pass_valid_from"] = 0
    timing["pass_clear_start"] = 3
    timing["pass_clear_reset"] = 3

    # sel = 1 (sel_pin) + 1 (bist_flag)
    timing["sel_latency"] = 2

    # reset request in drain cycle DRAIN_RESET, then the port stage and the unit stage for one cycle each
    request = drain_first + drain_reset
    timing["port_reset"] = (request + 1, 1)
    timing["functional_reset"] = (request + 2, 1)

    # the sweep starts the cycle after the unit reset, and s_axis_tready rises from its last cycle
    sweep_first = request + 3
    timing["clear_sweep"] = (sweep_first, sweep_cycles)
    if drain_first + drain_last + 1 >= sweep_first + sweep_cycles:
        fail("the run ends after the clear sweep")
    timing["ready_latency"] = sweep_first + sweep_cycles

    timing["march"] = (march_first, operations, addresses)
    return timing


def status_path(rtl, package):
    resolve = rtl["lrm_resolve"]
    words = rtl["lrm_resolve_words"]
    require("status_second_word ? status_second : status_first", words, "status word order")
    items = find(r"assign\s+status_first\s*=\s*\{([^}]+)\};", resolve, "status_first").group(1)
    fields = {}
    bit = 0
    for item in reversed([part.strip() for part in items.split(",")]):
        if "'" in item:
            size = int(item.split("'")[0])
            if bit == 0:
                fields["kind"] = (bit, size, number(item))
        else:
            size = width(item, resolve, package)
            fields[item] = (bit, size)
        bit += size
    if bit != 128:
        fail(f"status_first is {bit} bits wide")
    if "kind" not in fields:
        fail("the status record kind is not in bits 1:0")
    return {
        "request": localparam("OP_STATUS", package),
        "kind": fields["kind"],
        "done": fields["status_bist_done"][0],
        "pass": fields["status_bist_pass"][0],
        "flags": fields["status_bist_flags"],
    }


def macro_cells(sram):
    cells = {}
    for depth, width_bits, block, cell in re.findall(
            r"if\s*\(DEPTH\s*==\s*(\d+)\s*&&\s*WIDTH\s*==\s*(\d+)\)\s*begin\s*:\s*(\w+)\s*(\w+)\s+u_macro", sram):
        cells[(int(depth), int(width_bits))] = (block, cell)
    default = find(r"end\s+else\s+begin\s*:\s*(\w+)\s*(\w+)\s+u_macro", sram, "last macro branch")
    return cells, default.groups()


def flag_map(rtl, package, rtl_dir):
    top = rtl["lrm_top"]
    cells, default_cell = macro_cells(rtl["lrm_sram"])
    flags = {}
    for module, instance, ports in re.findall(r"\n\s*(lrm_\w+)\s+(u_\w+)\s*\((.*?)\n\s*\);", top, re.S):
        fail_ports = re.findall(r"\.(bist_fail\w*)\s*\(\s*bist_fail\s*\[(\d+):(\d+)\]\s*\)", ports)
        if not fail_ports:
            continue
        groups = dict(re.findall(r"\.bist_active(\w*)\s*\(\s*bist_active_g(\d+)\s*\)", ports))
        unit = rtl.get(module) or read(f"{rtl_dir}/{module}.sv")
        for port, high, low in fail_ports:
            suffix = port[len("bist_fail"):]
            group = groups.get(suffix, groups.get(""))
            if group is None:
                fail(f"no command group for {instance}.{port}")

            # the collar whose fail output takes bit k of the port, inside a generate loop over k
            collar = find(rf"lrm_sram\s*#\(([^;]*?)\)\s*(u_\w+)\s*\(((?:(?!\);).)*?\.bist_fail\s*\(\s*{port}\s*"
                          rf"\[(\w+)\]\s*\))", unit, f"collar of {module}.{port}")
            parameters, sram_instance, _, variable = collar.groups()
            loops = re.findall(rf"for\s*\(genvar\s+{variable}\s*=\s*0;\s*{variable}\s*<\s*(\w+);\s*{variable}\+\+\)"
                               rf"\s*begin\s*:\s*(\w+)", unit[:collar.start()])
            if not loops:
                fail(f"no generate loop around {module}.{sram_instance}")
            count, block = loops[-1]
            count = int(count) if count.isdigit() else localparam(count, unit)
            if count != int(high) - int(low) + 1:
                fail(f"{module}.{port} has {int(high) - int(low) + 1} bits for {count} macros")
            depth = number(find(r"\.DEPTH\((\w+)\)", parameters, "DEPTH").group(1))
            width_bits = number(find(r"\.WIDTH\((\w+)\)", parameters, "WIDTH").group(1))
            branch, cell = cells.get((depth, width_bits), default_cell)
            function = FUNCTIONS.get(f"{instance}.{block}", block.removeprefix("g_"))
            for k in range(count):
                path = f"{instance}.{block}[{k}].{sram_instance}.{branch}.u_macro"
                flags[int(low) + k] = (path, cell, function, int(group))
    macros = localparam("BIST_MACROS", package)
    if sorted(flags) != list(range(macros)):
        fail(f"flags {sorted(set(range(macros)) - set(flags))} have no macro")
    return flags


def netlist_macros(path):
    macros = {}
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    try:
        with open(path) as handle:
            for line in handle:
                match = instance.match(line)
                if match and "_ASAP7_75t_" not in match.group(1) and match.group(1) != "module":
                    macros[match.group(2).lstrip("\\")] = match.group(1)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return macros


def main():
    parser = argparse.ArgumentParser(description="Write the BIST description of lrm_top.")
    parser.add_argument("netlist", help="routed netlist")
    parser.add_argument("out", help="description to write")
    parser.add_argument("--rtl", default="rtl", help="rtl folder (default rtl)")
    args = parser.parse_args()

    names = ("lrm_pkg", "lrm_top", "lrm_bist", "lrm_reset", "lrm_ctrl", "lrm_sram", "lrm_resolve",
             "lrm_resolve_words", "lrm_hist", "lrm_index", "lrm_verify")
    rtl = {name: read(f"{args.rtl}/{name}.sv") for name in names}
    package = rtl["lrm_pkg"]
    timing = pin_timing(rtl)
    status = status_path(rtl, package)
    flags = flag_map(rtl, package, args.rtl)

    # every flag names a macro of the netlist, and every macro has a flag
    netlist = netlist_macros(args.netlist)
    for flag, (path, cell, _, _) in flags.items():
        if path not in netlist:
            fail(f"flag {flag}: {path} is not in {args.netlist}")
        if netlist[path] != cell:
            fail(f"flag {flag}: {path} is a {netlist[path]} in the netlist and a {cell} in the rtl")
    extra = sorted(set(netlist) - {path for path, _, _, _ in flags.values()})
    if extra:
        fail(f"macros without a flag: {' '.join(extra)}")
    flag_low, flag_width = status["flags"]
    if flag_width != len(flags):
        fail(f"the status record carries {flag_width} flags for {len(flags)} macros")

    march_first, operations, addresses = timing["march"]
    sources = " ".join(f"{args.rtl}/{name}.sv" for name in names)
    lines = [
        f"# lrm_top BIST description, written by scripts/bist_description.py from {args.netlist} and {sources}",
        "# one record a line, the keyword first and then decimal fields",
        "# cycle k is the k-th rising clock edge, counting as 1 the edge that first samples bist_start at 1",
        "design lrm_top",
        f"macros {len(flags)}",
        "# bist_mode is 1 from mode_setup cycles before the start edge for mode_hold cycles",
        f"mode_setup {timing['mode_setup']}",
        f"mode_hold {timing['mode_hold']}",
        "# bist_start is 0 for start_low cycles before its rising edge and 1 for start_high cycles at least",
        f"start_low {timing['start_low']}",
        f"start_high {timing['start_high']}",
        f"# march c- from cycle {march_first}, {operations} operations on each of {addresses} addresses",
        f"march {march_first} {operations} {addresses}",
        "# bist_done rises in cycle done_latency",
        f"done_latency {timing['done_latency']}",
        "# bist_pass is valid from pass_valid_from cycles after bist_done rises, and both read 0 from the",
        "# pass_clear_start cycle after the next start edge or the pass_clear_reset cycle after rst_n is sampled 0",
        f"pass_valid_from {timing['pass_valid_from']}",
        f"pass_clear_start {timing['pass_clear_start']}",
        f"pass_clear_reset {timing['pass_clear_reset']}",
        f"# bist_flag shows flag bist_sel from sel_latency cycles after bist_sel changes, and 0 from {len(flags)} up",
        f"sel_latency {timing['sel_latency']}",
        "# after the run, first cycle and length, then the cycle from which s_axis_tready is 1 again",
        f"port_reset {timing['port_reset'][0]} {timing['port_reset'][1]}",
        f"functional_reset {timing['functional_reset'][0]} {timing['functional_reset'][1]}",
        f"clear_sweep {timing['clear_sweep'][0]} {timing['clear_sweep'][1]}",
        f"ready_latency {timing['ready_latency']}",
        "# status record, requested by the configuration opcode, fields as word, low bit, and width and value",
        f"status_request {status['request']}",
        f"status_kind 0 {status['kind'][0]} {status['kind'][1]} {status['kind'][2]}",
        f"status_done 0 {status['done']}",
        f"status_pass 0 {status['pass']}",
        "# flag, macro instance, cell, function, command group",
    ]
    for flag in sorted(flags):
        path, cell, function, group = flags[flag]
        lines.append(f"flag {flag} {path} {cell} {function} {group}")
    lines.append("# flag, status record word, bit")
    for flag in sorted(flags):
        lines.append(f"status_flag {flag} 0 {flag_low + flag}")
    lines.append("end")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
