# Long-range match preprocessor

`lrm_top` is the long-range match preprocessor of an archive compression card: one flat block on ASAP7 at
1.41 GHz (709 ps) with 42 SRAM macros in a notched outline. It streams every segment twice. Pass 1 hashes the data,
samples anchors, counts them in a count-min sketch and writes an index of anchor positions to card DRAM. Pass 2
looks every anchor up, fetches the earlier copy from DRAM, verifies and extends the match, and sends literal runs
and match tokens to the LZ stage. The size parameter `LANES` is 8.

![placement](doc/images/placement.png)

The picture is the placement of run 20's final layout (`make pictures`, flow of commit 9038820), with the cells
shaded by unit, the macros named by function and the notch at the north-east corner. `doc/images/layout.png`
shows the same layout with its signal wires, and `doc/images/macros.png` the 42 macros and the outline alone.

**Status: signed off (SIGNOFF PASS), with nothing open.** The whole sign-off run on run 20's layout passed every
check in the modes func, shift and bist, the outline goal among them, and the own checks pass on the same layout,
the macro clock bound included. The next whole run is compared with `runs/signoff.csv`, which this one wrote
(`signoff run --record`). The RTL is frozen at commit 9dfa70f and the outline at 398.952 x 249.480 um (die
99,530.5 um2, notch included). The design runs from a clean checkout to GDS and the hand-off views. Layout figures
come from run 20 of `runs/runs.rst` (flow of commit 9038820; the integration run on a clean clone of commit
239eaf6 logged the same routed figures), and sign-off figures from the whole sign-off run on run 20's layout
recorded in `runs/r07_clock_tree.rst`. That run judged the bench of commit 9038820; the two cases added after it
were judged by a partial run of the mutant and bench checks, recorded there too.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 709 ps, 21 ps uncertainty | +1.8 ps in func and bist (flow's own timing +0.9 ps); +91.0 ps at TT, +141.7 ps at FF | whole sign-off on run 20 |
| hold, every mode and corner | 8 ps uncertainty, no negative slack | +11.7 ps at FF, +18.3 ps at TT, +22.2 ps at SS | whole sign-off on run 20 |
| placed timing | within 5% of 709 ps | -20.7 ps at global route, +0.9 ps routed before any repair | run 20 |
| synthesized cells | 160,000 ceiling, 117,431 planned at 8 lanes (specification, Sizes) | 117,431 | whole sign-off on run 20 (size) |
| utilization of the L-shaped core | 62% at the start | 63.4% placed | run 20, floorplan check |
| SLVT share | at most 25% | 15.5% placed | run 20, floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | no signal on M8 or M9 | run 20, floorplan check |
| router DRC, antennas, unrouted nets | none | none | run 20, flow check |
| clock at the port registers | within 30 ps of the register mean | 12.9 ps at SS, 10.3 ps at FF | run 20, own clock check |
| macro clocks | -30 to +20 ps from their registers | -25.3 to +2.6 ps at SS, -12.4 to +8.6 ps at FF | run 20, own clock check |
| scan | 16 chains within 10% | 16 chains of 1,706 to 1,707 flops, shift simulation passes | run 20, routed netlist |
| BIST over 42 macros | under 40,000 cycles | 2,570 cycles on the routed netlist, planted faults each flag their macro | run 20, netlist BIST check |
| segment of 256 KiB, drain | at most 4,096 cycles | 67,831 cycles for 262,144 bytes at 8 lanes, drain 2,295 | bench run workload |
| pass 1 rate on a repeated block | full rate | 8 bytes a cycle | bench run review, case review_repeat |
| mutants | 85% of 30, 70% of 20 in control | passed; three survivors with the two new cases, five in the whole run without them (`runs/r07_clock_tree.rst`) | partial run with the new cases; whole sign-off on run 20 |
| coverage | 90% of lines and branches | passed | whole sign-off on run 20 |
| power, workload at SS | | 309.8 mW | whole sign-off on run 20 |
| static IR drop | 3% a rail | 1.79% on the worse rail (11.3 mV), fed at the M9 pins | whole sign-off on run 20 |
| DRC | no rule beyond a stock block's | none on 200 of 1,000 windows; 286,262 stock markers | whole sign-off on run 20 |
| LVS, equivalence, rtl, structure, crossings, electrical, gatesim, outline goal | pass | pass | whole sign-off on run 20 |
| equivalence, routed netlist and RTL | proved | proved, scan shift held off | run 20, own check |
| hand-off views | LEF, Liberty per corner, netlist, SPEF, SDC, GDS | written, views check passes | run 20, `make views` |

Timing, power and drop figures rest on the abstract SRAM models and are estimates.

## Closed and open

Closed: the specification with its design-review table, the Murphi models of the index, the reference model and
its generated cases, the RTL of every unit at full size and pipelined (frozen), the testbench with all 12 runs
passing, coverage and mutants above their bars, the constraints of the three modes, the notched floorplan with
macro regions, pins and power grid, scan insertion and stitching with a buffer at each scan output, the clock tree
balanced before routing, with a buffer at every macro and delay buffers at early gates, leaves and macros, routing to GDS with a repair of clocks, setup and hold on the routed layout,
equivalence of the routed netlist, the hand-off views with their check, and the own checks on the routed
netlist (scan shift, unknown outputs after reset, BIST with planted faults) and on the layout (floorplan
targets, flow results, clock at the port registers and the macros).

Open: nothing is listed in `signoff/pending`.

Weaknesses, listed: three mutants survive, two that need segments of 128 MiB and 256 MiB, which no bench run can
feed in its time, and one in control that cannot act below the 4 GiB segment limit, shown by reasoning and not
proved (`runs/r07_clock_tree.rst`); the case `review_staging` is placed to the cycle and must be placed again after
a change of the pass 1 pipeline; setup closes at +0.9 ps, so the margin is thin, though it now stands before any
repair on the routed layout; 689 edges overflowed at global route in run 20, against 153 in run 14, and still
routed clean, which was not traced.

## Building

The tools the project needs are the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Python 3 and Debian's `rumur` for the protocol models. `tools/README.rst` names the synthesis,
layout, simulation and equivalence programs and which step each one runs.

| command | what it does |
|---|---|
| `make ci` | the integration test: model self-test, case check, the flow through detailed routing and hold repair, the flow check, the clock check, the early sign-off on the placed DEF, the floorplan check, equivalence of the routed netlist, the netlist checks, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth floorplan place cts grt route eco finish` | the flow by stage; a stage reruns only when the content of its inputs changes |
| `make pictures` | the pictures of the final layout in `doc/images` |
| `make views` | the hand-off views in `build/flow/views` and their check (`doc/integration.rst`) |
| `make model` | the Murphi models (outside CI) |
| `make netlist-checks` | scan shift, unknown outputs after reset and BIST on the newest layout netlist |
| `make signoff` | the block from a clean checkout to GDS, the whole sign-off and every own check |

`make ci` is the test command that CI runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `lrm_pkg.sv` holds `LANES` |
| `tb/` | the self-checking testbench and the behavioural macro models |
| `model/` | reference model, case generator, hash table generator, Murphi models |
| `tests/cases/` | generated test cases (by `model/make_cases.py`) |
| `tests/` | own netlist benches: scan shift, unknown outputs, BIST |
| `constraints/` | SDC by clock and interface, one file per mode |
| `flow/` | flow settings and Tcl hooks: outline, macros, pins, power grid, scan, clock tree, reports |
| `tools/` | the tool-specific synthesis script, make include and versions |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review |
