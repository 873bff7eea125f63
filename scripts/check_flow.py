"""Hold the last layout stage of the flow to what the integration run allows.

usage: check_flow.py REPORTS_DIR LOGS_DIR STAGE PENDING
"""
import pathlib
import re
import sys

ALWAYS = ("setup_wns_ps", "hold_wns_ps", "setup_check_warnings", "placement_errors", "unconnected_supply_pins",
          "illegal_macros")
ROUTED = ("unrouted_nets", "router_violations", "antenna_violations")
ZERO_KEYS = ("setup_check_warnings", "placement_errors", "unconnected_supply_pins", "illegal_macros") + ROUTED


def main(reports, logs, stage, pending):
    reports = pathlib.Path(reports)
    logs = pathlib.Path(logs)
    summary = reports / f"{stage}_checks.txt"
    if not summary.exists():
        print(f"FAIL: {summary} is missing")
        return 1
    figures = {}
    for line in summary.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            print(f"FAIL: unreadable line in {summary}: {line!r}")
            return 1
        figures[fields[0]] = float(fields[1])
    needed = ALWAYS + (ROUTED if re.match(r"(5_2|5_route|5_4|6_)", stage) else ())
    for key in needed:
        if key not in figures:
            print(f"FAIL: {summary} has no {key}")
            return 1

    rows = []
    pending_path = pathlib.Path(pending)
    if pending_path.exists():
        rows = [line.split()[0] for line in pending_path.read_text().splitlines()
                if line.strip() and not line.startswith("#")]

    failures = 0
    for key in ZERO_KEYS:
        if key in figures:
            ok = figures[key] == 0
            failures += not ok
            print(f"{'pass' if ok else 'FAIL'}: {key} {figures[key]:g}")

    # constraints that match nothing show as warnings while the constraints are read
    unmatched = []
    for log in sorted(logs.glob("*.log")):
        for line in log.read_text(errors="replace").splitlines():
            if re.search(r"(\[WARNING STA-\d+\]|Warning:) .*(not found|does nothing|matches nothing|no objects)", line):
                unmatched.append(f"{log.name}: {line.strip()}")
    failures += bool(unmatched)
    print(f"{'pass' if not unmatched else 'FAIL'}: constraints that match nothing {len(unmatched)}")
    for line in unmatched[:10]:
        print(f"  {line}")

    for key, item in (("setup_wns_ps", "setup"), ("hold_wns_ps", "hold")):
        value = figures[key]
        if value >= 0:
            print(f"pass: {key} {value:g}")
        elif any(row in ("lrm:slack", f"lrm:slack:{item}/*") or row.startswith(f"lrm:slack:{item}") for row in rows):
            print(f"open: {key} {value:g}, listed in {pending}")
        else:
            failures += 1
            print(f"FAIL: {key} {value:g} is negative and {pending} does not list it")

    print("flow check:", "FAIL" if failures else "pass", f"({stage})")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
