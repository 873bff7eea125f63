"""Check the hand-off views of the block against each other.

Usage: check_views.py LEF SLOW_LIB FAST_LIB WIDTH HEIGHT CONFIG

Every signal pin of the LEF abstract is a pin of both timing views with the same direction, the abstract has the
outline's size, every output has a clock-to-output arc in both views unless the sign-off configuration CONFIG
allows it as a constant output, and each output's fastest clock-to-output
in the fast view lies below 80% of that in the slow view. The last item catches a fast view that took the slow
corner's delays, which happens when several corners are loaded in the session that writes it. Each line starts
with pass or FAIL; the exit status is 1 on any FAIL, and a file that cannot be read or parsed is a FAIL.
"""

import re
import sys
import tomllib


def groups(text, kind):
    """(name, body) of each top-level group kind("name") { ... } in text, braces matched."""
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
    """pin name: (direction, fastest clock-to-output or None)"""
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
    return pins


def read_lef(path):
    """(width, height, {pin: direction}) of the one macro, supply pins left out"""
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
        body = match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if not direction:
            raise ValueError(f"{path}: pin {match.group(1)} has no direction")
        pins[match.group(1).replace("\\", "")] = direction.group(1).lower()
    return float(size.group(1)), float(size.group(2)), pins


def constant_outputs(config):
    """port names and bus names that the sign-off configuration allows as constant outputs"""
    with open(config, "rb") as file:
        settings = tomllib.load(file)
    return {name for entry in settings.get("allow", []) if entry.get("what") == "constant_output"
            for name in entry.get("names", [])}


def main(lef, slow_lib, fast_lib, width, height, config):
    results = []

    def result(ok, text):
        results.append(ok)
        print(("pass: " if ok else "FAIL: ") + text)

    try:
        lef_width, lef_height, lef_pins = read_lef(lef)
        views = {"slow": read_lib(slow_lib), "fast": read_lib(fast_lib)}
        constants = constant_outputs(config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1

    result(abs(lef_width - width) < 0.001 and abs(lef_height - height) < 0.001,
           f"LEF abstract {lef_width} x {lef_height} um, outline {width} x {height} um")
    result(len(lef_pins) > 0, f"LEF abstract has {len(lef_pins)} signal pins")
    for corner, pins in views.items():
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

    slow, fast = views["slow"], views["fast"]
    both = [name for name in slow if slow[name][0] == "output" and name in fast
            and slow[name][1] is not None and fast[name][1] is not None]
    close = sorted(name for name in both if fast[name][1] >= 0.8 * slow[name][1])
    worst = max(both, key=lambda name: fast[name][1] / slow[name][1]) if both else None
    result(both and not close,
           f"fast clock-to-output below 80% of the slow one on {len(both) - len(close)} of {len(both)} outputs"
           + (f"; highest ratio {fast[worst][1] / slow[worst][1]:.2f} at {worst}" if worst else ""))
    return 0 if all(results) else 1


if __name__ == "__main__":
    if len(sys.argv) != 7:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), float(sys.argv[5]), sys.argv[6]))
