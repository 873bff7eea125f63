"""Check the hand-off views of the block against each other and against the frozen outline and pins.

Usage: check_views.py VIEWS_DIR WIDTH HEIGHT CONFIG

VIEWS_DIR holds lrm_top.lef, lrm_top.gds, lrm_top.v, lrm_top_slow.lib, lrm_top_fast.lib, the scan description
lrm_top_scan.txt and the constraints lrm_top_func.sdc, lrm_top_shift.sdc and lrm_top_bist.sdc. WIDTH and HEIGHT are the frozen outline in um, and
CONFIG is the sign-off configuration, which gives the constant outputs and the macro cell names. Each line starts
with pass or FAIL; the exit status is 1 on any FAIL. A missing file, or one that cannot be read or parsed, is a
FAIL. The GDS is read with the klayout Python module.
"""

import fnmatch
import os
import re
import sys
import tomllib

# The notch corner is snapped to the placement site (0.054 um) and the row (0.27 um), and the token pins stop
# 0.1 um short of the notch's routing blockage, so the notch edge is matched within these distances.
SITE = 0.054
ROW = 0.27
NOTCH_REACH = 0.2

MODES = {
    "func": (709.0, {"test_mode": 0, "scan_en": 0, "bist_mode": 0}),
    "shift": (10000.0, {}),
    "bist": (709.0, {"bist_mode": 1, "test_mode": 0, "scan_en": 0}),
}

# The layout's DEF reader writes placement blockages and regions to the first layers that the kit's map leaves
# free, 31/0 and 32/0, so these are markers and not drawn shapes.
MARKERS = {"31/0": "placement blockage", "32/0": "region"}

SIDES = [
    ("s_axis_*", "west"),
    ("m_axi_*", "south"),
    ("tok_*", "notch"),
    ("clk rst_n test_mode scan_* bist_*", "north"),
]


def groups(text, kind):
    """(name, body) of each group kind("name") { ... } in text, braces matched"""
    found = []
    for match in re.finditer(r'(?<!\w)' + kind + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        at = match.end()
        while depth and at < len(text):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        if depth:
            raise ValueError(f"unbalanced braces in {kind}({match.group(1)})")
        found.append((match.group(1), text[match.end():at - 1]))
    return found


def read_lib(path):
    """pin name: (direction, fastest clock-to-output or None), buses expanded to bits"""
    text = open(path).read()
    cells = groups(text, "cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    for name, body in groups(cells[0][1], "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise ValueError(f"{path}: pin {name} has no direction")
        fastest = None
        for _, arc in groups(body, "timing"):
            if not re.search(r"timing_type\s*:\s*rising_edge\s*;", arc):
                continue
            for _, table in groups(arc, "cell_rise") + groups(arc, "cell_fall"):
                values = re.search(r'values\s*\(\s*"([^"]*)"', table)
                if not values:
                    raise ValueError(f"{path}: pin {name} has a delay table without values")
                first = float(values.group(1).split(",")[0])
                fastest = first if fastest is None else min(fastest, first)
        pins[name] = (direction.group(1), fastest)

    # a bus may list no bit of its own, so its bits come from its type
    types = {}
    for name, body in groups(text, "type"):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if not start or not end:
            raise ValueError(f"{path}: bus type {name} has no bit range")
        types[name] = (int(start.group(1)), int(end.group(1)))
    for name, body in groups(cells[0][1], "bus"):
        bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", body)
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", body, re.M)
        if not bus_type or bus_type.group(1) not in types or not direction:
            raise ValueError(f"{path}: bus {name} has no known bus_type or no direction")
        start, end = types[bus_type.group(1)]
        for bit in range(min(start, end), max(start, end) + 1):
            pins.setdefault(f"{name}[{bit}]", (direction.group(1), None))
    return pins


def lef_tokens(text):
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            yield token


def read_lef(path):
    """units, size, {pin: (direction, use, shapes)} and the obstructions, each shape (layer, box, points)"""
    tokens = list(lef_tokens(open(path).read()))
    at = 0

    def statement():
        nonlocal at
        end = tokens.index(";", at)
        words = tokens[at:end]
        at = end + 1
        return words

    def geometry(closing):
        nonlocal at
        shapes = []
        layer = None
        while tokens[at] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                numbers = [float(word) for word in (words[3:] if words[1] == "MASK" else words[1:])]
                if layer is None:
                    raise ValueError(f"{path}: {closing} has a shape before its LAYER")
                if words[0] == "RECT":
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: {closing}: bad RECT {' '.join(words)}")
                    x0, y0, x1, y1 = numbers
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                else:
                    if len(numbers) < 6 or len(numbers) % 2:
                        raise ValueError(f"{path}: {closing}: bad POLYGON")
                    points = list(zip(numbers[0::2], numbers[1::2]))
                    xs, ys = numbers[0::2], numbers[1::2]
                    x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), points))
            elif words[0] in ("CLASS", "DESIGNRULEWIDTH", "SPACING", "WIDTH"):
                continue
            else:
                raise ValueError(f"{path}: {closing}: cannot read '{' '.join(words)}'")
        at += 1
        return shapes

    units = None
    size = None
    macros = []
    pins = {}
    obstructions = []
    while at < len(tokens):
        word = tokens[at]
        if word == "UNITS":
            at += 1
            while tokens[at] != "END":
                words = statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = 1.0 / float(words[2])
            at += 2
        elif word == "MACRO":
            macros.append(tokens[at + 1])
            at += 2
            while tokens[at] != "END":
                if tokens[at] == "PIN":
                    name = tokens[at + 1].replace("\\", "")
                    at += 2
                    direction = use = None
                    shapes = []
                    while tokens[at] != "END":
                        if tokens[at] == "PORT":
                            at += 1
                            shapes += geometry(f"pin {name}")
                            continue
                        words = statement()
                        if words[0] == "DIRECTION":
                            direction = words[1].lower()
                        elif words[0] == "USE":
                            use = words[1].upper()
                    if tokens[at + 1].replace("\\", "") != name:
                        raise ValueError(f"{path}: pin {name} ends as {tokens[at + 1]}")
                    at += 2
                    if name in pins:
                        raise ValueError(f"{path}: pin {name} given twice")
                    pins[name] = (direction, use, shapes)
                elif tokens[at] == "OBS":
                    at += 1
                    obstructions += geometry("OBS")
                else:
                    words = statement()
                    if words[0] == "SIZE":
                        if len(words) != 4 or words[2] != "BY":
                            raise ValueError(f"{path}: bad SIZE")
                        size = (float(words[1]), float(words[3]))
            at += 2
        elif word == "END" and tokens[at + 1] == "LIBRARY":
            at += 2
        else:
            statement()
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, expected one")
    if units is None or size is None:
        raise ValueError(f"{path}: no DATABASE MICRONS or no SIZE")
    for name, (direction, use, shapes) in pins.items():
        if direction is None:
            raise ValueError(f"{path}: pin {name} has no direction")
    return units, size, pins, obstructions


def read_netlist(path):
    """{port bit: direction} of module lrm_top, and {instance: (cell, body start)} with the text"""
    text = open(path).read()
    module = re.search(r"^\s*module\s+lrm_top\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path}: no module lrm_top")
    end = text.find("endmodule", module.end())
    if end < 0:
        raise ValueError(f"{path}: module lrm_top has no endmodule")
    header = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    declared = set()
    body = text[module.end():end]
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in match.group(4).split(","):
            name = name.strip()
            declared.add(name)
            if match.group(2) is None:
                ports[name] = match.group(1)
            else:
                start, stop = int(match.group(2)), int(match.group(3))
                for bit in range(min(start, stop), max(start, stop) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
    if set(header) != declared:
        raise ValueError(f"{path}: header and declarations differ in {sorted(set(header) ^ declared)[:3]}")
    instances = {}
    keywords = {"wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if match.group(1) in keywords:
            continue
        instances[match.group(2).lstrip("\\")] = (match.group(1), module.end() + match.end())
    return ports, instances, text


def instance_pins(netlist_text, start):
    stop = netlist_text.find(");", start)
    return set(re.findall(r"\.(\w+)\s*\(", netlist_text[start:stop]))


def instance_nets(netlist_text, start):
    stop = netlist_text.find(");", start)
    return {pin: re.sub(r"\s+", "", net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", netlist_text[start:stop])}


def read_scan_description(path):
    """chain end flops and hold records (flop, output, value) of a scan description"""
    ends = set()
    holds = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            if len(fields) != 10:
                raise ValueError(f"{path}: line {number}: a chain record needs 10 fields")
            ends.update(fields[6:8])
        elif fields[0] == "hold":
            if len(fields) != 4 or fields[3] not in ("0", "1"):
                raise ValueError(f"{path}: line {number}: a hold record needs a flop, an output and 0 or 1")
            holds.append((fields[1], fields[2], int(fields[3])))
        elif fields[0] not in ("clock", "pin"):
            raise ValueError(f"{path}: line {number}: unknown record {fields[0]}")
    return ends, holds


def held_flop_faults(description, netlist):
    """faults of the described held flops against the netlist, and the count of its spare flops"""
    ends, holds = description
    _, instances, text = netlist
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+([^=;]+?)\s*=\s*([^=;]+?)\s*;", text, re.M):
        left, right = re.sub(r"\s+", "", left), re.sub(r"\s+", "", right)
        aliases.setdefault(left, set()).add(right)
        aliases.setdefault(right, set()).add(left)
    tied = {}
    for name, (cell, start) in instances.items():
        if cell.startswith(("TIELO", "TIEHI")):
            pending = [instance_nets(text, start).get("L" if cell.startswith("TIELO") else "H")]
            while pending:
                net = pending.pop()
                if net is None or net in tied:
                    continue
                tied[net] = 0 if cell.startswith("TIELO") else 1
                pending.extend(aliases.get(net, ()))
    spares = {name for name, (cell, _) in instances.items() if name.startswith("spare_") and re.match(r"SDF[HL]x", cell)}
    faults = []
    for name, output, value in holds:
        if name not in instances or not re.match(r"SDF[HL]x", instances[name][0]):
            faults.append(f"{name} is no scan flop of the netlist")
            continue
        nets = instance_nets(text, instances[name][1])
        for pin in ("SE", "SI"):
            if tied.get(nets.get(pin)) != 0:
                faults.append(f"{name}/{pin} on {nets.get(pin, 'no net')}, which no TIELO drives")
        if output != "QN" or tied.get(nets.get("D")) != 1 - value:
            faults.append(f"{name} holds {output} {value}, but D is on {nets.get('D', 'no net')}")
    held = {name for name, _, _ in holds}
    faults += [f"{name} is a spare flop without a hold record" for name in sorted(spares - held)]
    faults += [f"{name} ends a chain" for name in sorted(ends & spares)]
    return faults, len(spares)


def tcl_words(text, line):
    """words of one command; ('[', inner) for a bracketed word"""
    words = []
    at = 0
    while at < len(text):
        if text[at].isspace():
            at += 1
            continue
        if text[at] in "{[\"":
            opening = text[at]
            closing = {"{": "}", "[": "]", "\"": "\""}[opening]
            depth = 1
            stop = at + 1
            while stop < len(text) and depth:
                if text[stop] == "\\":
                    stop += 2
                    continue
                if opening != "\"" and text[stop] == opening:
                    depth += 1
                elif text[stop] == closing:
                    depth -= 1
                stop += 1
            if depth:
                raise ValueError(f"line {line}: unbalanced {opening}")
            inner = text[at + 1:stop - 1]
            words.append(("[", inner) if opening == "[" else inner)
            at = stop
            if at < len(text) and not text[at].isspace():
                raise ValueError(f"line {line}: text joined to a quoted word")
            continue
        stop = at
        while stop < len(text) and not text[stop].isspace():
            if text[stop] in "[{\"$":
                raise ValueError(f"line {line}: substitution inside a word")
            stop += 1
        words.append(text[at:stop])
        at = stop
    return words


def sdc_commands(text):
    """(line number, words) of every command, continuation lines joined"""
    commands = []
    pending = ""
    first = 0
    for number, raw in enumerate(text.splitlines(), 1):
        if not pending:
            first = number
        if raw.endswith("\\"):
            pending += raw[:-1] + " "
            continue
        line = (pending + raw).strip()
        pending = ""
        if not line or line.startswith("#"):
            continue
        if ";" in line:
            head, _, rest = line.partition(";")
            if rest.strip() and not rest.strip().startswith("#"):
                raise ValueError(f"line {first}: two commands on one line")
            line = head.strip()
        commands.append((first, tcl_words(line, first)))
    if pending:
        raise ValueError("the file ends in a continuation")
    return commands


# command: (options that take a value, flags, fewest and most positional words)
SDC_SYNTAX = {
    "current_design": (set(), set(), 1, 1),
    "create_clock": ({"-name", "-period", "-waveform", "-comment"}, {"-add"}, 0, 1),
    "set_clock_uncertainty": ({"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
                              {"-setup", "-hold"}, 1, 2),
    "set_propagated_clock": (set(), set(), 1, 1),
    "set_clock_latency": ({"-clock"}, {"-source", "-min", "-max", "-early", "-late", "-rise", "-fall"}, 2, 2),
    "set_clock_transition": (set(), {"-min", "-max", "-rise", "-fall"}, 2, 2),
    "set_input_delay": ({"-clock", "-reference_pin"}, {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall",
                        "-network_latency_included", "-source_latency_included"}, 2, 2),
    "set_output_delay": ({"-clock", "-reference_pin"}, {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall",
                         "-network_latency_included", "-source_latency_included"}, 2, 2),
    "set_load": ({"-pin_load", "-wire_load"}, {"-min", "-max", "-subtract_pin_load"}, 1, 2),
    "set_driving_cell": ({"-lib_cell", "-library", "-pin", "-from_pin", "-input_transition_rise",
                          "-input_transition_fall"}, {"-min", "-max", "-rise", "-fall", "-dont_scale",
                                                      "-no_design_rule"}, 1, 1),
    "set_input_transition": (set(), {"-min", "-max", "-rise", "-fall"}, 2, 2),
    "set_case_analysis": (set(), set(), 2, 2),
    "set_timing_derate": (set(), {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check", "-data", "-clock",
                                  "-rise", "-fall"}, 1, 2),
    "set_max_transition": (set(), {"-clock_path", "-data_path", "-rise", "-fall"}, 2, 2),
    "set_max_capacitance": (set(), set(), 2, 2),
    "set_max_fanout": (set(), set(), 2, 2),
    "set_false_path": ({"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-comment"},
                       {"-setup", "-hold", "-rise", "-fall"}, 0, 0),
    "set_multicycle_path": ({"-from", "-to", "-through", "-comment"}, {"-setup", "-hold", "-start", "-end"}, 1, 1),
    "set_max_delay": ({"-from", "-to", "-through", "-comment"}, {"-ignore_clock_latency"}, 1, 1),
    "set_min_delay": ({"-from", "-to", "-through", "-comment"}, {"-ignore_clock_latency"}, 1, 1),
    "set_clock_groups": ({"-name", "-group", "-comment"}, {"-asynchronous", "-logically_exclusive",
                                                           "-physically_exclusive", "-allow_paths"}, 0, 0),
    "set_disable_timing": ({"-from", "-to"}, set(), 1, 1),
    "group_path": ({"-name", "-from", "-to", "-through", "-weight"}, {"-default"}, 0, 0),
}

FILE_COMMANDS = {"source", "read_sdc", "include", "open", "file", "exec", "read_verilog", "read_liberty", "load"}

QUERIES = {"get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_lib_cells": "lib_cell",
           "get_clocks": "clock", "all_inputs": "input", "all_outputs": "output", "all_clocks": "clock",
           "all_registers": "register"}


def query(word, line):
    """(kind, names) of one object query"""
    if isinstance(word, str):
        return ("name", word.split())
    inner = tcl_words(word[1], line)
    if not inner or inner[0] not in QUERIES:
        raise ValueError(f"line {line}: cannot read the query [{word[1]}]")
    kind = QUERIES[inner[0]]
    if inner[0].startswith("all_"):
        if len(inner) != 1:
            raise ValueError(f"line {line}: options on {inner[0]}")
        return (kind, None)
    if len(inner) != 2 or not isinstance(inner[1], str) or inner[1].startswith("-"):
        raise ValueError(f"line {line}: cannot read the query [{word[1]}]")
    return (kind, inner[1].split())


def read_sdc(path):
    """one record of the clocks, delays, case values and named objects of a constraints file"""
    record = {"clocks": {}, "input": {}, "output": {}, "cases": {}, "objects": [], "commands": 0}
    for line, words in sdc_commands(open(path).read()):
        command = words[0]
        if command in FILE_COMMANDS:
            raise ValueError(f"line {line}: {command} reads another file")
        if command not in SDC_SYNTAX:
            raise ValueError(f"line {line}: cannot read the command {command}")
        valued, flags, fewest, most = SDC_SYNTAX[command]
        options = {}
        positional = []
        at = 1
        while at < len(words):
            word = words[at]
            if isinstance(word, str) and word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
                if word in valued:
                    if at + 1 >= len(words):
                        raise ValueError(f"line {line}: {word} without its value")
                    options.setdefault(word, []).append(words[at + 1])
                    at += 2
                    continue
                if word in flags:
                    options[word] = True
                    at += 1
                    continue
                raise ValueError(f"line {line}: {command} has no option {word}")
            positional.append(word)
            at += 1
        if not fewest <= len(positional) <= most:
            raise ValueError(f"line {line}: {command} takes {fewest} to {most} values, has {len(positional)}")
        record["commands"] += 1

        # named objects, wherever they stand
        for option in ("-reference_pin", "-from", "-to", "-through", "-clock"):
            for value in options.get(option, []):
                record["objects"].append((line, query(value, line)))
        for value in options.get("-lib_cell", []):
            record["objects"].append((line, ("lib_cell", [value] if isinstance(value, str) else query(value, line)[1])))
        if command != "current_design":
            for value in positional:
                if isinstance(value, tuple) or not re.fullmatch(r"-?[\d.]+(e-?\d+)?", value):
                    if command in ("set_clock_uncertainty", "set_propagated_clock", "set_clock_latency") and isinstance(value, str):
                        record["objects"].append((line, ("clock", value.split())))
                    else:
                        record["objects"].append((line, query(value, line)))
        elif positional[0] != "lrm_top":
            raise ValueError(f"line {line}: current_design {positional[0]}")

        # clocks, port delays and case values
        if command == "create_clock":
            if "-period" not in options:
                raise ValueError(f"line {line}: create_clock without -period")
            targets = query(positional[0], line) if positional else ("port", [])
            name = options["-name"][0] if "-name" in options else (targets[1] or ["?"])[0]
            record["clocks"][name] = (float(options["-period"][0]), targets)
        elif command in ("set_input_delay", "set_output_delay"):
            kind, names = query(positional[1], line)
            if kind != "port" or names is None:
                raise ValueError(f"line {line}: {command} on something other than named ports")
            sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
            table = record["input" if command == "set_input_delay" else "output"]
            for name in names:
                table.setdefault(name, set()).update(sides)
        elif command == "set_case_analysis":
            kind, names = query(positional[1], line)
            if positional[0] not in ("0", "1", "zero", "one", "rise", "rising", "fall", "falling"):
                raise ValueError(f"line {line}: case value {positional[0]}")
            value = {"zero": "0", "one": "1"}.get(positional[0], positional[0])
            for name in names or []:
                record["cases"][(kind, name)] = value
    return record


def expand_ports(names, ports):
    """port bits that the names or patterns give, and the names that match none"""
    found = set()
    unknown = []
    for name in names:
        if name in ports:
            bits = [name]
        elif "*" in name or "?" in name:
            bits = matches(name, ports)
        else:
            bits = [port for port in ports if re.sub(r"\[\d+\]$", "", port) == name]
        if not bits:
            unknown.append(name)
        found.update(bits)
    return found, unknown


def matches(name, pool):
    if name in pool:
        return [name]
    if "*" not in name and "?" not in name:
        return []
    pattern = name.replace("[", "[[]")
    return [key for key in pool if fnmatch.fnmatchcase(key, pattern)]


def check_objects(record, ports, instances, netlist_text, lib_cells):
    """names of the objects in the record that the design doesn't have"""
    unknown = []
    clocks = set(record["clocks"])
    for line, (kind, names) in record["objects"]:
        for name in names or []:
            if kind == "port":
                if expand_ports([name], ports)[1]:
                    unknown.append(f"port {name} (line {line})")
            elif kind == "pin":
                instance, _, pin = name.rpartition("/")
                matched = matches(instance, instances)
                if not any(matches(pin, instance_pins(netlist_text, instances[key][1])) for key in matched):
                    unknown.append(f"pin {name} (line {line})")
            elif kind == "cell":
                if not matches(name, instances):
                    unknown.append(f"cell {name} (line {line})")
            elif kind == "lib_cell":
                cell = name.rpartition("/")[2]
                if not matches(cell, lib_cells):
                    unknown.append(f"library cell {name} (line {line})")
            elif kind == "clock":
                if not matches(name, clocks):
                    unknown.append(f"clock {name} (line {line})")
            elif kind == "name":
                if name not in clocks and expand_ports([name], ports)[1]:
                    unknown.append(f"object {name} (line {line})")
    return unknown


def read_gds(path):
    """dbu, top cell name, boundary (layer, points) of the top cell, geometry box, empty cells with reference counts"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    boundaries = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in ((235, 0), (235, 5), (100, 0)):
            continue
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                points = [(point.x, point.y) for point in shape.polygon.each_point_hull()]
                boundaries.append((f"{info.layer}/{info.datatype}", points, index))
    empty = {}
    for cell in layout.each_cell():
        if cell.is_empty():
            count = 0
            for parent in cell.each_parent_inst():
                count += parent.inst().size()
            empty[cell.name] = count
    return layout, top, boundaries, empty


def notch_geometry(layout, top, skip, box):
    """drawn shapes that overlap the box, counted by layer, and the markers that cover the whole box"""
    import klayout.db as db
    found = {}
    covering = set()
    search = db.Box(*box)
    for index in layout.layer_indexes():
        if index in skip:
            continue
        info = layout.get_info(index)
        name = f"{info.layer}/{info.datatype}"
        shapes = top.begin_shapes_rec_overlapping(index, search)
        count = 0
        while not shapes.at_end():
            if name in MARKERS:
                if search.inside(shapes.shape().bbox().transformed(shapes.trans())):
                    covering.add(f"{MARKERS[name]} on {name}")
            else:
                count += 1
            shapes.next()
        if count:
            found[name] = count
    return found, sorted(covering)


def l_corner(points, grain, width, height):
    """inner notch corner in database units when the points are exactly the L outline, else None"""
    right = round(width / grain)
    top = round(height / grain)
    inner = [(x, y) for x, y in points
             if abs(x * grain - 2.0 * width / 3.0) <= SITE and abs(y * grain - 0.6 * height) <= ROW]
    if len(points) != 6 or len(inner) != 1:
        return None
    x, y = inner[0]
    if set(points) != {(0, 0), (right, 0), (right, y), (x, y), (x, top), (0, top)}:
        return None
    return inner[0]


def overlaps(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def edges(rect, width, height, grain):
    """edges of the L outline that a pin rectangle stands on"""
    x0, y0, x1, y1 = rect
    notch_x = 2.0 * width / 3.0
    notch_y = 0.6 * height
    found = set()
    if abs(x0) <= grain:
        found.add("west")
    if abs(y0) <= grain:
        found.add("south")
    if abs(y1 - height) <= grain and x1 <= notch_x + grain:
        found.add("north")
    if abs(x1 - width) <= grain and y1 <= notch_y + ROW:
        found.add("east")
    if notch_x - NOTCH_REACH <= x1 <= notch_x + grain and y0 >= notch_y - ROW and y1 <= height + grain:
        found.add("notch")
    if abs(y1 - notch_y) <= ROW and x0 >= notch_x - SITE:
        found.add("notch floor")
    return found


def main(views, width, height, config):
    results = []

    def result(ok, text):
        results.append(bool(ok))
        print(("pass: " if ok else "FAIL: ") + text)

    def load(name, reader):
        path = os.path.join(views, name)
        try:
            return reader(path)
        except (OSError, ValueError, IndexError) as error:
            result(False, f"{name}: {error}")
        except Exception as error:
            result(False, f"{name}: {type(error).__name__}: {error}")
        return None

    try:
        with open(config, "rb") as file:
            settings = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        result(False, f"{config}: {error}")
        return 1
    constants = {name for entry in settings.get("allow", []) if entry.get("what") == "constant_output"
                 for name in entry.get("names", [])}
    macros = {entry["name"] for entry in settings.get("macro", [])}
    notch_box = (2.0 * width / 3.0, 0.6 * height, width, height)

    lef = load("lrm_top.lef", read_lef)
    views_lib = {corner: load(f"lrm_top_{corner}.lib", read_lib) for corner in ("slow", "fast")}
    netlist = load("lrm_top.v", read_netlist)
    gds = load("lrm_top.gds", read_gds)
    scan = load("lrm_top_scan.txt", read_scan_description)
    sdcs = {mode: load(f"lrm_top_{mode}.sdc", read_sdc) for mode in MODES}

    # abstract outline and pins
    lef_pins = {}
    if lef:
        grain, (lef_width, lef_height), pins, obstructions = lef
        result(abs(lef_width - width) <= grain * 1.001 and abs(lef_height - height) <= grain * 1.001,
               f"LEF SIZE {lef_width} x {lef_height} um, outline {width} x {height} um")
        lef_pins = {name: entry[0] for name, entry in pins.items() if entry[1] not in ("POWER", "GROUND")}
        result(len(lef_pins) > 0, f"LEF abstract has {len(lef_pins)} signal pins")

    # timing views against the abstract
    for corner, pins in views_lib.items():
        if pins is None or not lef:
            result(False, f"{corner} view against the LEF: a file is missing or unreadable")
            result(False, f"{corner} view clock-to-output arcs: a file is missing or unreadable")
            continue
        missing = sorted(set(lef_pins) - set(pins))
        extra = sorted(set(pins) - set(lef_pins))
        turned = sorted(name for name in set(pins) & set(lef_pins) if pins[name][0] != lef_pins[name])
        result(not missing and not extra and not turned,
               f"{corner} view: {len(pins)} pins; {len(missing)} missing from it, {len(extra)} not in the LEF, "
               f"{len(turned)} of another direction" + (f" ({(missing + extra + turned)[0]} ...)" if missing or extra or turned else ""))
        outputs = [name for name, (direction, _) in pins.items() if direction == "output"]
        allowed = [name for name in outputs if name in constants or re.sub(r"\[\d+\]$", "", name) in constants]
        no_arc = sorted(name for name in outputs if pins[name][1] is None and name not in allowed)
        result(outputs and not no_arc, f"{corner} view: {len(outputs)} outputs, {len(no_arc)} without a clock-to-output "
               f"arc, {len(allowed)} allowed as constants" + (f" ({no_arc[0]} ...)" if no_arc else ""))

    slow, fast = views_lib["slow"], views_lib["fast"]
    if slow and fast:
        both = [name for name in slow if slow[name][0] == "output" and name in fast
                and slow[name][1] is not None and fast[name][1] is not None]
        close = sorted(name for name in both if fast[name][1] >= 0.8 * slow[name][1])
        worst = max(both, key=lambda name: fast[name][1] / slow[name][1]) if both else None
        result(both and not close,
               f"fast clock-to-output below 80% of the slow one on {len(both) - len(close)} of {len(both)} outputs"
               + (f"; highest ratio {fast[worst][1] / slow[worst][1]:.2f} at {worst}" if worst else ""))
    else:
        result(False, "fast against slow clock-to-output: a timing view is missing or unreadable")

    # layout extent and the macros it references by name
    boundary_layers = set()
    if gds:
        layout, top, boundaries, empty = gds
        grain = layout.dbu
        boundary_layers = {index for _, _, index in boundaries}
        if len(boundaries) != 1:
            result(False, f"GDS top cell {top.name} has {len(boundaries)} boundary shapes on 235/0, 235/5 or 100/0, "
                          f"expected one")
        else:
            layer, points, _ = boundaries[0]
            xs, ys = [x for x, _ in points], [y for _, y in points]
            extent = ((max(xs) - min(xs)) * grain, (max(ys) - min(ys)) * grain)
            drawn = top.bbox()
            inside = drawn.left >= min(xs) and drawn.bottom >= min(ys) and drawn.right <= max(xs) and drawn.top <= max(ys)
            result(abs(extent[0] - width) <= grain * 1.001 and abs(extent[1] - height) <= grain * 1.001 and inside,
                   f"GDS top cell {top.name}: boundary on {layer} of {len(points)} corners, {extent[0]:.4f} x "
                   f"{extent[1]:.4f} um at a unit of {grain} um; every shape {'inside' if inside else 'NOT inside'} it")
        references = sum(empty.values())
        unknown = sorted(set(empty) - macros)
        result(empty and not unknown, f"GDS: {references} references to {len(empty)} cells without layout "
               f"({', '.join(f'{name} {count}' for name, count in sorted(empty.items()))})"
               + (f"; not macros of the configuration: {', '.join(unknown)}" if unknown else ""))
        if netlist:
            counts = {}
            for cell, _ in netlist[1].values():
                if cell in macros:
                    counts[cell] = counts.get(cell, 0) + 1
            result(counts == empty, f"GDS empty references match the netlist's {sum(counts.values())} macro instances "
                   f"by cell" + ("" if counts == empty else f" (netlist {counts})"))
    else:
        result(False, "GDS extent: no readable GDS")
        result(False, "GDS macro references: no readable GDS")

    # the notch in each file
    if lef:
        grain, _, pins, obstructions = lef
        inner = notch_box
        in_notch = sorted(name for name, (_, _, shapes) in pins.items() if any(overlaps(rect, inner) for _, rect, _ in shapes))
        result(not in_notch, "LEF notch: the abstract SIZE is the full box, and "
               f"{len(in_notch)} pin or supply shapes overlap the notch" + (f" ({in_notch[0]} ...)" if in_notch else ""))
        covering = sorted({layer for layer, rect, _ in obstructions if layer != "OVERLAP" and overlaps(rect, inner)})
        result(not covering, f"LEF notch: OBS over the notch on {len(covering)} layers"
               + (f" ({' '.join(covering)})" if covering else ""))

    else:
        result(False, "LEF notch: no readable LEF")
        result(False, "LEF notch obstructions: no readable LEF")
    if gds and len(gds[2]) == 1:
        layout, top, boundaries, _ = gds
        grain = layout.dbu
        layer, points, _ = boundaries[0]
        corner = l_corner(points, grain, width, height)
        if corner:
            result(True, f"GDS outline: the boundary on {layer} is the L of 6 corners, inner notch corner at "
                         f"{corner[0] * grain:.3f}, {corner[1] * grain:.3f} um")
            box = (corner[0], corner[1], round(width / grain), round(height / grain))
        else:
            result(False, f"GDS outline: the boundary on {layer} has {len(points)} corners"
                          + (", a rectangle," if len(points) == 4 else "") + " and is not the L of the frozen outline")
            box = tuple(round(value / grain) for value in notch_box)
        drawn, covering = notch_geometry(layout, top, boundary_layers, box)
        result(not drawn, f"GDS notch: {sum(drawn.values())} drawn shapes overlap the notch"
               + (f" (layers {' '.join(sorted(drawn))})" if drawn else "")
               + (f"; a {' and a '.join(covering)} covers it" if covering else ""))
    else:
        result(False, "GDS outline: no readable GDS or no single boundary")
        result(False, "GDS notch: no readable GDS or no single boundary")

    # pin sides
    if lef:
        grain, _, pins, _ = lef
        signal = {name: shapes for name, (_, use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
        sides = {}
        trouble = []
        for name, shapes in sorted(signal.items()):
            if not shapes:
                trouble.append(f"{name} has no shape")
                continue
            found = set()
            for _, rect, _ in shapes:
                found |= edges(rect, width, height, grain)
            if len(found) != 1:
                trouble.append(f"{name} on {len(found)} edges ({' '.join(sorted(found)) or 'none'})")
                continue
            sides[name] = found.pop()
        result(not trouble, f"pins: {len(sides)} of {len(signal)} signal pins on exactly one edge"
               + (f"; {len(trouble)} not ({trouble[0]} ...)" if trouble else ""))
        grouped = set()
        for patterns, side in SIDES:
            members = sorted(name for name in signal if any(fnmatch.fnmatchcase(name, p) for p in patterns.split()))
            grouped.update(members)
            wrong = [name for name in members if sides.get(name) != side]
            detail = ""
            if side == "notch" and members:
                gaps = [2.0 * width / 3.0 - max(rect[2] for _, rect, _ in signal[name]) for name in members
                    if sides.get(name) == side]
                detail = f", largest gap to x = 2W/3 {max(gaps):.3f} um" if gaps else ""
            result(members and not wrong, f"pins {patterns}: {len(members) - len(wrong)} of {len(members)} on the {side} "
                   f"edge{detail}" + (f"; {wrong[0]} on {sides.get(wrong[0], 'no edge')} ..." if wrong else ""))
        others = sorted(set(signal) - grouped)
        result(not others, f"pins: {len(others)} signal pins outside the pin plan" + (f" ({others[0]} ...)" if others else ""))

        # supplies
        supplies = {name: (use, shapes) for name, (_, use, shapes) in pins.items() if use in ("POWER", "GROUND")}
        layers = {name: sorted({layer for layer, _, _ in shapes}) for name, (_, shapes) in supplies.items()}
        ok = (set(supplies) == {"VDD", "VSS"} and supplies["VDD"][0] == "POWER" and supplies["VSS"][0] == "GROUND"
              and all(layers[name] == ["M9"] for name in supplies))
        result(ok, "supplies: " + (", ".join(f"{name} {use} on {' '.join(layers[name]) or 'no layer'} "
                                             f"({len(shapes)} shapes)" for name, (use, shapes) in sorted(supplies.items()))
                                   or "none") + ", expected VDD and VSS on M9 alone")
    else:
        result(False, "pin sides: no readable LEF")
        result(False, "supplies: no readable LEF")

    # flops that the scan description holds off the chains
    if scan and netlist:
        faults, spares = held_flop_faults(scan, netlist)
        result(not faults, f"scan description: {len(scan[1])} held flops, {spares} spare flops in the netlist, "
               f"{len(faults)} faults" + (f" ({faults[0]} ...)" if faults else ""))
    else:
        result(False, "scan description held flops: no readable lrm_top_scan.txt or netlist")

    # port lists of the netlist and the constraints
    if netlist and lef:
        ports = netlist[0]
        missing = sorted(set(lef_pins) - set(ports))
        extra = sorted(set(ports) - set(lef_pins))
        turned = sorted(name for name in set(ports) & set(lef_pins) if ports[name] != lef_pins[name])
        result(not missing and not extra and not turned,
               f"netlist: {len(ports)} port bits; {len(missing)} missing from it, {len(extra)} not in the LEF, "
               f"{len(turned)} of another direction" + (f" ({(missing + extra + turned)[0]} ...)" if missing or extra or turned else ""))
    else:
        result(False, "netlist ports against the LEF: a file is missing or unreadable")

    for mode, (period, holds) in MODES.items():
        record = sdcs[mode]
        if record is None or not netlist:
            result(False, f"{mode} constraints: no readable lrm_top_{mode}.sdc or netlist")
            continue
        ports, instances, netlist_text = netlist
        lib_cells = {cell for cell, _ in instances.values()} | macros
        inputs = sorted(name for name, direction in ports.items() if direction == "input" and name != "clk")
        outputs = sorted(name for name, direction in ports.items() if direction == "output")
        expanded = {}
        for side in ("input", "output"):
            expanded[side] = {}
            for name, kinds in record[side].items():
                for bit in expand_ports([name], ports)[0]:
                    expanded[side].setdefault(bit, set()).update(kinds)
        short_in = [name for name in inputs if expanded["input"].get(name) != {"min", "max"}]
        short_out = [name for name in outputs if expanded["output"].get(name) != {"min", "max"}]
        misplaced = sorted(name for name in expanded["input"] if ports.get(name) != "input") + sorted(
            name for name in expanded["output"] if ports.get(name) != "output")
        clock = [(name, value) for name, value in record["clocks"].items() if value[1][1] and "clk" in value[1][1]]
        result(not short_in and not short_out and not misplaced and clock,
               f"{mode} constraints: {len(inputs) - len(short_in)} of {len(inputs)} inputs with min and max input delay, "
               f"{len(outputs) - len(short_out)} of {len(outputs)} outputs with min and max output delay, "
               f"{len(misplaced)} delays on a port of another direction, clock on clk {'present' if clock else 'ABSENT'}"
               + (f" ({(short_in + short_out + misplaced)[0]} ...)" if short_in or short_out or misplaced else ""))
        unknown = check_objects(record, ports, instances, netlist_text, lib_cells)
        result(not unknown, f"{mode} constraints: {record['commands']} commands read, {len(record['objects'])} object "
               f"queries, {len(unknown)} names the design doesn't have" + (f" ({unknown[0]} ...)" if unknown else ""))
        cases = {name: int(value) for (kind, name), value in record["cases"].items() if kind == "port" and value in "01"}
        odd = [f"{kind} {name}" for (kind, name), value in record["cases"].items() if kind != "port" or value not in "01"]
        got_period = clock[0][1][0] if clock else None
        result(cases == holds and not odd and got_period is not None and abs(got_period - period) < 0.001,
               f"{mode} constraints: clk period {got_period} ps (expected {period}), held "
               + (", ".join(f"{name} {value}" for name, value in sorted(cases.items())) or "nothing")
               + f" (expected {', '.join(f'{name} {value}' for name, value in sorted(holds.items())) or 'nothing'})"
               + (f", also held {' '.join(odd)}" if odd else ""))

    return 0 if all(results) else 1


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]))
