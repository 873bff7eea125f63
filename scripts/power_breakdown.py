#!/usr/bin/env python3
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_kinds

run = sys.argv[1]
report = json.load(open(f"{run}/report.json"))
figures = report["figures"]
stated = {"fakeram_256x128": 3.0, "fakeram7_64x256": 3.0, "fakeram_256x64": 2.0, "fakeram7_256x32": 1.5}
groups = [
    ("bucket cache", r"^u_index\.g_bucket\[\d+\]\.u_bucket_ram\."),
    ("sketch", r"^u_hist\.g_row\[\d+\]\.u_row_ram\."),
    ("write-combining buffer", r"^u_index\.g_wcb\[\d+\]\.u_wcb_ram\."),
    ("delay line", r"^u_verify\.g_dline\[\d+\]\.u_dline_ram\."),
    ("candidate lines", r"^u_verify\.g_pool\[\d+\]\.u_pool_ram\."),
    ("token fifo", r"^u_resolve\.g_fifo\[\d+\]\.u_fifo_ram\."),
]

# clock pin energy, rise and fall, from the macro liberty
clock_pj = 1.345
data_pj = 0.013


def part_of(name, cell):
    if cell.startswith("fakeram"):
        return "macro pins"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf_leaf_"):
        return "clock leaf buffers"
    if name.startswith("clkbuf_") or name.startswith("clkload") or name.startswith("clock_channel_"):
        return "clock trunk buffers"
    if name.startswith("macro_clock_buffer_"):
        return "macro clock buffers"
    if name.startswith("clock_delay_"):
        return "clock delay buffers"
    if re.match(r"^(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "flops"
    for kind, pattern in cell_kinds.KINDS:
        if re.match(pattern, name):
            return kind
    return "synthesized logic"


rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
macros = {}
count = 0
with open(f"{run}/power/instances.tsv") as handle:
    header = handle.readline().split("\t")
    if header[:2] != ["instance", "cell"]:
        sys.exit("instances.tsv: unexpected header")
    for line in handle:
        name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        internal, switching, leakage = float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3
        part = part_of(name, cell)
        row = rows[part]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        count += 1
        if part == "macro pins":
            macros[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage}
if count == 0 or len(macros) != 42:
    sys.exit(f"instances.tsv: {count} instances, {len(macros)} macros")

# pin activity that the power run annotated
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(f"{run}/activity/activity.tcl") as handle:
    for line in handle:
        found = pattern.match(line)
        if not found and not line.startswith("set "):
            continue
        if not found:
            sys.exit(f"activity.tcl: unparsed line {line.strip()}")
        pin = found.group(1).replace("\\", "")
        activity[pin] = (float(found.group(2)), float(found.group(3)))

clock_density = activity["clk"][0]
clock_mw = clock_pj * 1e-12 * clock_density * 1e3
for name, macro in macros.items():
    ce = activity.get(f"{name}.ce_in")
    clk = activity.get(f"{name}.clk")
    if ce is None or clk is None:
        sys.exit(f"no activity for {name}")
    macro["duty"] = ce[1]
    macro["clock_mw"] = clock_pj * 1e-12 * clk[0] * 1e3
    scalar = activity[f"{name}.ce_in"][0] + activity[f"{name}.we_in"][0]
    bus = sum(value[0] for pin, value in activity.items()
              if pin.startswith(name + ".") and re.search(r"\.(addr_in|wd_in)\[\d+\]$", pin))
    macro["data_mw"] = data_pj * 1e-12 * scalar * 1e3
    macro["bus_mw"] = data_pj * 1e-12 * bus * 1e3
    macro["stated"] = stated[macro["cell"]]

rows["macro stated power"] = [len(macros), sum(m["stated"] for m in macros.values()), 0.0, 0.0]

order = ["macro pins", "macro stated power", "flops", "clock leaf buffers", "clock trunk buffers",
         "macro clock buffers", "clock delay buffers", "clock gates", "synthesized logic",
         "setup and slew buffers", "hold repair", "logic rebuilt by repair", "port buffers",
         "scan output buffers", "tap and row end", "fill and decap"]
if set(rows) - set(order):
    sys.exit(f"unplaced parts {set(rows) - set(order)}")
grand = 0.0
print(f"{'part':26s} {'cells':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
for part in order:
    cells, internal, switching, leakage = rows[part]
    total = internal + switching + leakage
    grand += total
    print(f"{part:26s} {cells:8d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total:8.3f} "
          f"{100 * total / figures['power_mw']:5.1f}%")
print(f"{'sum':26s} {count:8d} {'':9s} {'':9s} {'':8s} {grand:8.3f}  report {figures['power_mw']:.3f}")
if abs(grand - figures["power_mw"]) > 0.01:
    sys.exit("parts do not add up to the reported power")

print(f"\nclock density {clock_density:.5g}/s, period {2e9 / clock_density:.4f} ns, "
      f"clock pin {clock_mw:.4f} mW a macro, workload {figures['workload_ns']} ns")
saving_total = 0.0
print(f"\n{'group':24s} {'n':>3s} {'duty mean':>9s} {'min':>6s} {'max':>6s} {'sum':>6s} {'pins mW':>8s} "
      f"{'clock now':>9s} {'clock gated':>11s} {'ce we':>7s} {'bus':>7s} {'stated':>6s}")
for group, expression in groups:
    members = [m for n, m in macros.items() if re.match(expression, n)]
    duties = [m["duty"] for m in members]
    pins = sum(m["internal"] + m["switching"] + m["leakage"] for m in members)
    now = sum(m["clock_mw"] for m in members)
    gated = sum(m["clock_mw"] * m["duty"] for m in members)
    saving_total += now - gated
    print(f"{group:24s} {len(members):3d} {sum(duties) / len(duties):9.4f} {min(duties):6.4f} {max(duties):6.4f} "
          f"{sum(duties):6.3f} {pins:8.3f} {now:9.3f} {gated:11.3f} "
          f"{sum(m['data_mw'] for m in members):7.3f} {sum(m['bus_mw'] for m in members):7.3f} "
          f"{sum(m['stated'] for m in members):6.1f}")
all_duty = sum(m["duty"] for m in macros.values())
print(f"{'all':24s} {len(macros):3d} {all_duty / len(macros):9.4f} {'':6s} {'':6s} {all_duty:6.3f}")
print(f"\nmacro clock pins now {sum(m['clock_mw'] for m in macros.values()):.3f} mW, "
      f"gated {sum(m['clock_mw'] * m['duty'] for m in macros.values()):.3f} mW, saving {saving_total:.3f} mW")
print(f"workload power {figures['power_mw']:.3f} mW, with each macro clocked only at ce_in edges "
      f"{figures['power_mw'] - saving_total:.3f} mW")
print(f"address and write data bits at {data_pj} pJ, not in the timer's figure: "
      f"{sum(m['bus_mw'] for m in macros.values()):.3f} mW")
print("\nmacro internal against clock pin plus data pins (mW):")
for name in sorted(macros):
    m = macros[name]
    print(f"  {name:52s} duty {m['duty']:.4f} internal {m['internal']:.4f} clock {m['clock_mw']:.4f} "
          f"ce we {m['data_mw']:.4f} rest {m['internal'] - m['clock_mw'] - m['data_mw']:+.5f} bus {m['bus_mw']:.4f} switching {m['switching']:.4f} leakage {m['leakage']:.4f}")
