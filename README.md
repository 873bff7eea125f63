# Long-range match preprocessor

`lrm_top` is the long-range match preprocessor of an archive compression card: one flat block on ASAP7 at
1.41 GHz (709 ps) with 42 SRAM macros in a notched outline. It streams every segment twice. Pass 1 hashes the data,
samples anchors, counts them in a count-min sketch and writes an index of anchor positions to card DRAM. Pass 2
looks every anchor up, fetches the earlier copy from DRAM, verifies and extends the match, and sends literal runs
and match tokens to the LZ stage. The size parameter `LANES` is 8. Each macro's clock is gated in its collar, so a
macro is clocked only at the edges at which it is enabled.

![placement](doc/images/placement.png)

The picture is the placement of release 1.1's final layout (`make pictures` on the release run of commit
8da1e21), with the cells shaded by unit, the macros named by function and the notch at the north-east corner.
`doc/images/layout.png` shows the same layout with its signal wires, and `doc/images/macros.png` the 42 macros
and the outline alone.

**Release 1.1: SIGNOFF PASS with the lock judged, and every own check passing but one, which stays open: four macros are clocked up to 28.3 ps after their registers at FF, against 20 ps.** The release run cloned commit 8da1e21 into an empty folder beside the locked files,
so that the lock item was judged, and ran `make signoff`: the flow to GDS, the hand-off views with their check, the
whole sign-off in the modes func, shift and bist with the outline goal, which wrote `runs/signoff.csv`, and every
own check (`runs/r12_release.rst`). Release 1.1 keeps release 1.0's function, ports, outline (398.952 x
249.480 um, die 99,530.5 um2 with the notch), macros and `LANES`, gates the macro clocks
(`runs/r10_macro_clock_gates.rst`) and repairs hold at its causes (`runs/r11_hold_buffers.rst`). The hand-off
package is written by `make views` and described in `doc/integration.rst`.

| target | limit | release 1.1, measured | from |
|---|---|---|---|
| workload power at SS (estimate) | at most 200 mW | 153.9 mW (309.8 mW in release 1.0) | release run, sign-off |
| hold buffers in the final layout | at most 8,000 | 2,263 (16,402 in release 1.0) | release run, `make hold-buffers` |
| setup at SS, 0.63 V, 100 C, 5% OCV | 709 ps, 21 ps uncertainty, at least +1.8 ps | +9.6 ps in func and bist; +95.7 ps at TT, +132.4 ps at FF; shift +5.66 ns | release run, sign-off |
| hold, every mode and corner | 8 ps uncertainty, no negative slack | +2.0 ps at FF, +6.8 ps at TT, +6.0 ps at SS | release run, sign-off |
| sign-off in func, shift and bist with the outline goal | SIGNOFF PASS, lock judged | SIGNOFF PASS, 28 passed, lock passed | release run |
| synthesized cells | 160,000 ceiling | 117,671 standard cells | release run, sign-off (size) |
| utilization of the L-shaped core | 62% at the start | 63.3% placed | release run, floorplan check |
| SLVT share | at most 25% | 12.6% placed | release run, floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | no signal on M8 or M9 | release run, floorplan check |
| router DRC, antennas, unrouted nets | none | none | release run, flow check |
| clock at the port registers | within 30 ps of the register mean | 16.6 ps at SS, 16.2 ps at FF | release run, own clock check |
| macro clocks, at the macro pin behind its gate | -30 to +20 ps from their registers | -25.3 to +14.5 ps at SS; -9.9 to +28.3 ps at FF, four macros late (open) | release run, own clock check |
| macro clock gates | one a macro, enabled by `ce_in` | 42 of 42 macros clocked through their own gate and one buffer; enable setup 13.2 ps or more at SS | release run, own clock check, `make gate-slack` |
| static IR drop | 3% a rail | 0.60% on the worse rail (3.8 mV), fed at the M9 pins | release run, sign-off |
| scan | 16 chains within 10% | 16 chains of 1,706 to 1,707 flops, shift simulation passes on the package's scan description | release run, routed netlist |
| BIST over 42 macros | under 40,000 cycles | 2,570 cycles on the routed netlist, a fault in each of the 42 macros raises its described flag | release run, netlist BIST check |
| segment of 256 KiB, drain | at most 4,096 cycles | 67,831 cycles for 262,144 bytes at 8 lanes, drain 2,295 | release run, sign-off (bench) |
| pass 1 rate on a repeated block | full rate | 8 bytes a cycle | release run, sign-off (bench) |
| mutants | 85% of 30, 70% of 20 in control | 90.0%, 95.0% in control; four survivors | release run, sign-off |
| coverage | 90% of lines and branches | 99.3% of lines, 99.3% of branches | release run, sign-off |
| DRC | no rule beyond a stock block's | none on 200 of 1,000 windows; 288,207 stock markers | release run, sign-off |
| LVS, equivalence, rtl, structure, crossings, electrical, gatesim, clocks, outline goal | pass | pass | release run, sign-off |
| equivalence, routed netlist and RTL | proved | proved, scan shift held off | release run, own check |
| hand-off package | GDS, LEF, Liberty per corner, netlist, SPEF, SDC of each mode, scan and BIST descriptions, at the frozen outline and pins | written, views check passes its 31 items, the GDS boundary the L-shaped outline | release run, `make views` |

Timing, power and drop figures rest on the abstract SRAM models and are estimates. The figures above come from the
release run of commit 8da1e21 (`runs/r12_release.rst`); the commits after it change documents and add
measurement targets only.

## Releases

| release | commit | sign-off | power at SS | hold buffers | setup at SS | hold at FF | record |
|---|---|---|---|---|---|---|---|
| 1.0 | bbb3786 | SIGNOFF PASS, nothing open | 309.8 mW | 16,402 | +1.8 ps | +11.7 ps | `runs/r08_release.rst` |
| 1.1 | 8da1e21 | SIGNOFF PASS, lock judged; macro clock bound at FF open | 153.9 mW | 2,263 | +9.6 ps | +2.0 ps | `runs/r12_release.rst` |

Release 1.0 still builds from its commit (`git checkout bbb3786`, then `make signoff`): its flow, rebuilt on this
machine from commit 22d7ecb, which differs from it in documents only, gave its clock-check figures again. Only
the branch main is kept, so the releases are named by commit.

## Closed and open

Closed: the specification with its design-review table, the Murphi models of the index, the reference model and
its generated cases, the RTL of every unit at full size and pipelined, with the macro clock gates of release 1.1
behind the clock-gate wrapper and an assertion in every collar, the testbench with all 12 runs passing, coverage
and mutants above their bars, the constraints of the three modes, the notched floorplan with macro regions, pins
and power grid, scan insertion and stitching by clock net, the clock tree balanced before routing, with each
macro's gate and buffer hung on the tree, routing to GDS with hold repaired once after global routing and a repair
of clocks, setup and hold on the routed layout, the GDS bounded by the L-shaped outline, equivalence of the routed
netlist, the hand-off package and its check, and the own checks on the routed netlist and the layout, all in the
release run.

Open, in `signoff/pending`: four bucket-cache macros are clocked up to 28.3 ps after their registers at FF
(limit 20 ps), because their gates hang on a trunk net 95 to 150 um from its driver, whose wire is relatively
slower at FF; four attempts missed (`runs/r10_macro_clock_gates.rst`).

Weaknesses, listed: FF hold is +2.0 ps, so its margin is thin, and in run h6 the sign-off read FF hold up to 3.4 ps
below the flow's figure at macro inputs; the refinements that raised it in runs h6 and h7 came after the release commit
(`runs/r11_hold_buffers.rst`). Four mutants survive: two need segments of 128 MiB and 256 MiB, which no bench run
can feed in its time, one in control cannot act below the 4 GiB segment limit (`runs/r07_clock_tree.rst`), and
one holds `scan_en` at 0 in the collars' test enable, which acts in no mode that the specification allows, since
`test_mode` is 1 whenever `scan_en` is; these are shown by reasoning and not proved. A gated macro holds its last
read data, where the model gives x after an edge with `ce_in` low, so a read used a cycle late no longer fails the
bench; the collar assertion checks the gate's wiring, and the sign-off's clock-gating check its timing. The case
`review_staging` is placed to the cycle and must be placed again after a change of the pass 1 pipeline. In the
package, the LEF abstract's size is the bounding box, since the kit's technology LEF defines no overlap layer, and
its obstructions leave the notch free; the timing views model the func mode alone; the capture pin values of the
scan description are compared but not simulated, and its shift period is not checked, since the simulation has no
delays. The overflow at global routing fell from 689 to 118 edges, most of them at the DRAM read-data pins on the
south edge (`runs/r11_hold_buffers.rst`).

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
| `make signoff` | the block from a clean checkout to GDS and the views, the whole sign-off, which renews `runs/signoff.csv`, and every own check, failing on any miss not listed in `signoff/pending`; the release runs (`runs/r08_release.rst`, `runs/r12_release.rst`) |
| `make hold-buffers`, `make gate-slack` | the hold buffers of a layout by path class and stage, and the worst slack of the macro clock gates' enables by group |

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
