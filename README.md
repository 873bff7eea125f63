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

**Release 1.0: signed off (SIGNOFF PASS), with nothing open.** The release run cloned commit bbb3786 into an
empty folder and ran `make signoff`: the flow to GDS, the hand-off views with their check, the whole sign-off in
the modes func, shift and bist with the outline goal, and every own check. It ended with every check passed after
3 h 28 min (`runs/r08_release.rst`). Its final DEF is byte for byte that of run 20 in `runs/runs.rst`, so the layout
figures below are those of both. The RTL is frozen at commit 9dfa70f and the outline at 398.952 x 249.480 um
(die 99,530.5 um2, notch included). The hand-off package (GDS, LEF, timing views, netlist, SPEF, constraints of
each mode, scan and BIST descriptions) is written by `make views` and described in `doc/integration.rst`.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 709 ps, 21 ps uncertainty | +1.8 ps in func and bist (flow's own timing +0.9 ps); +91.0 ps at TT, +141.7 ps at FF | release run, sign-off |
| hold, every mode and corner | 8 ps uncertainty, no negative slack | +11.7 ps at FF, +18.3 ps at TT, +22.2 ps at SS | release run, sign-off |
| placed timing | within 5% of 709 ps | -20.7 ps at global route, +0.9 ps routed before any repair | run 20 |
| synthesized cells | 160,000 ceiling, 117,431 planned at 8 lanes (specification, Sizes) | 117,431 | release run, sign-off (size) |
| utilization of the L-shaped core | 62% at the start | 63.4% placed | release run, floorplan check |
| SLVT share | at most 25% | 15.5% placed | release run, floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | no signal on M8 or M9 | release run, floorplan check |
| router DRC, antennas, unrouted nets | none | none | release run, flow check |
| clock at the port registers | within 30 ps of the register mean | 12.9 ps at SS, 10.3 ps at FF | release run, own clock check |
| macro clocks | -30 to +20 ps from their registers | -25.3 to +2.6 ps at SS, -12.4 to +8.6 ps at FF | release run, own clock check |
| scan | 16 chains within 10% | 16 chains of 1,706 to 1,707 flops, shift simulation passes on the package's scan description | release run, routed netlist |
| BIST over 42 macros | under 40,000 cycles | 2,570 cycles on the routed netlist as the package's BIST description gives, a fault in each of the 42 macros raises its described flag | release run, netlist BIST check |
| segment of 256 KiB, drain | at most 4,096 cycles | 67,831 cycles for 262,144 bytes at 8 lanes, drain 2,295 | bench run workload |
| pass 1 rate on a repeated block | full rate | 8 bytes a cycle | bench run review, case review_repeat |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 95.0% in control; three survivors (`runs/r07_clock_tree.rst`) | release run, sign-off |
| coverage | 90% of lines and branches | 99.3% of lines, 99.3% of branches | release run, sign-off |
| power, workload at SS | | 309.8 mW | release run, sign-off |
| static IR drop | 3% a rail | 1.79% on the worse rail (11.3 mV), fed at the M9 pins | release run, sign-off |
| DRC | no rule beyond a stock block's | none on 200 of 1,000 windows; 286,262 stock markers | release run, sign-off |
| LVS, equivalence, rtl, structure, crossings, electrical, gatesim, outline goal | pass | pass | release run, sign-off |
| equivalence, routed netlist and RTL | proved | proved, scan shift held off | release run, own check |
| hand-off package | GDS, LEF, Liberty per corner, netlist, SPEF, SDC of each mode, scan and BIST descriptions, at the frozen outline and pins | written, views check passes its 30 items | release run, `make views` |

Timing, power and drop figures rest on the abstract SRAM models and are estimates.

## Closed and open

Closed: the specification with its design-review table, the Murphi models of the index, the reference model and
its generated cases, the RTL of every unit at full size and pipelined (frozen), the testbench with all 12 runs
passing, coverage and mutants above their bars, the constraints of the three modes, the notched floorplan with
macro regions, pins and power grid, scan insertion and stitching with a buffer at each scan output, the clock tree
balanced before routing, with a buffer at every macro and delay buffers at early gates, leaves and macros, routing to GDS with a repair of clocks, setup and hold on the routed layout,
equivalence of the routed netlist, the hand-off package with the constraints of each mode resolved, the scan and
BIST descriptions read by the netlist benches, and its check against the frozen outline and pins, and the own
checks on the routed netlist (scan shift, unknown outputs after reset, BIST with planted faults) and on the
layout (floorplan targets, flow results, clock at the port registers and the macros), all in the release run.

Open: nothing is listed in `signoff/pending`.

Weaknesses, listed: three mutants survive, two that need segments of 128 MiB and 256 MiB, which no bench run can
feed in its time, and one in control that cannot act below the 4 GiB segment limit, shown by reasoning and not
proved (`runs/r07_clock_tree.rst`); the case `review_staging` is placed to the cycle and must be placed again after
a change of the pass 1 pipeline; setup closes at +0.9 ps, so the margin is thin, though it now stands before any
repair on the routed layout; 689 edges overflowed at global route in run 20, against 153 in run 14, and still
routed clean, which was not traced. In the package, the LEF abstract's size is the bounding box, since the kit's
technology LEF defines no overlap layer, and only its obstructions leave the notch free; the timing views model
the func mode alone; the capture pin values of the scan description are compared but not simulated, and its
shift period is not checked, since the simulation has no delays.

## Building

The tools the project needs are the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Python 3 and Debian's `rumur` for the protocol models. `tools/README.rst` names the synthesis,
layout, simulation and equivalence programs and which step each one runs.

| command | what it does |
|---|---|
| `make ci` | the integration test: model self-test, case check, the flow through detailed routing and hold repair, the flow check, the clock check, the early sign-off on the placed DEF, the floorplan check, equivalence of the routed netlist, the netlist checks, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth floorplan place cts grt route eco finish` | the flow by stage; a stage reruns only when the content of its inputs changes |
| `make pictures` | the pictures of the final layout in `doc/images` |
| `make views` | the hand-off package in `build/flow/views` (GDS, LEF, timing views, netlist, SPEF, constraints of each mode, scan and BIST descriptions) and its check against the frozen outline and pins (`doc/integration.rst`) |
| `make model` | the Murphi models (outside CI) |
| `make netlist-checks` | scan shift, unknown outputs after reset and BIST on the newest layout netlist, the benches reading the scan and BIST descriptions |
| `make signoff` | the block from a clean checkout to GDS and the views, the whole sign-off and every own check, failing on any miss; the release run (`runs/r08_release.rst`) |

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
