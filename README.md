# Long-range match preprocessor

`lrm_top` is the long-range match preprocessor of an archive compression card: one flat block on ASAP7 at
1.41 GHz (709 ps) with 42 SRAM macros in a notched outline. It streams every segment twice. Pass 1 hashes the data,
samples anchors, counts them in a count-min sketch and writes an index of anchor positions to card DRAM. Pass 2
looks every anchor up, fetches the earlier copy from DRAM, verifies and extends the match, and sends literal runs
and match tokens to the LZ stage. The size parameter `LANES` is 8. Each macro's clock is gated in its collar, so a
macro is clocked only at the edges at which it is enabled.

![placement](doc/images/placement.png)

The picture is the placement of release 1.2's final layout (`make pictures` on the release run of commit
066c2e5), with the cells shaded by unit, the macros named by function and the notch at the north-east corner.
`doc/images/layout.png` shows the same layout with its signal wires, and `doc/images/macros.png` the 42 macros
and the outline alone.

**Release 1.2: SIGNOFF PASS with the lock judged, every own check passing and `signoff/pending` empty.** The
release run cloned commit 066c2e5 into an empty folder beside the locked files, so that the lock item was judged,
and ran `make signoff` with an empty `HOME`: the flow to GDS, the hand-off views with their check, the whole
sign-off in the modes func, shift and bist with the outline goal, which wrote `runs/signoff.csv`, and every own
check, with exit status 0 after 1 h 26 min (`runs/r15_release.rst`). Release 1.2 keeps release 1.1's function,
RTL, ports, outline (398.952 x 249.480 um, die 99,530.5 um2 with the notch), macros, `LANES` = 8 and bench. It
builds each macro's clock branch from cells in about the same share as its registers' branches, with channel
buffers near the gates (`runs/r13_macro_clock_branches.rst`, specification section "Macro clock branches"), and
sets the routed repair's FF hold floor and margin from the measured gap between the flow's and the sign-off's
hold (`runs/r14_hold_margin.rst`). The hand-off package is written by `make views` and described in
`doc/integration.rst`.

| target | release 1.1 | release 1.2, measured | from |
|---|---|---|---|
| macro clocks at the pin behind the gate, from their registers (-30 to +20 ps) | -25.3 to +14.5 ps at SS; -9.9 to +28.3 ps at FF, four over | -25.0 to +14.4 ps at SS; -10.6 to +12.5 ps at FF, 42 of 42 within | release run, own clock check |
| `signoff/pending` | one row (clock tree) | empty | release commit |
| hold at FF, TT, SS in every mode (at least 1.987 ps at FF, 0 elsewhere) | +2.0, +6.8, +6.0 ps | +3.3 ps at FF, +12.1 ps at TT, +17.8 ps at SS | release run, sign-off |
| setup at SS, 21 ps uncertainty, 5% OCV (at least +1.8 ps) | +9.6 ps | +4.6 ps in func and bist; +90.5 ps at TT, +136.9 ps at FF; shift +5.66 ns; the loss is explained in `runs/r15_release.rst` | release run, sign-off |
| workload power at SS, estimate (at most 160 mW) | 153.9 mW | 154.2 mW | release run, sign-off |
| hold buffers in the final layout (at most 4,000) | 2,263 | 2,662 | release run, `make hold-buffers` |
| SIGNOFF PASS in func, shift and bist with the outline goal | yes | yes, 28 passed, lock judged and passed | release run |
| own checks: flow, floorplan, clock, gate slack, equivalence, scan shift, unknown outputs, BIST with 42 planted faults, views and their check | all but the clock check at FF | all pass | release run, `make gate-slack` on its layout |

The other targets of the specification, all from the release run:

| target | limit | release 1.2, measured | from |
|---|---|---|---|
| synthesized cells | 160,000 ceiling | 117,671 standard cells | sign-off (size) |
| utilization of the L-shaped core | 62% at the start | 63.3% placed | floorplan check |
| SLVT share | at most 25% | 12.6% placed | floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | no signal on M8 or M9 | floorplan check |
| router DRC, antennas, unrouted nets | none | none | flow check |
| clock at the port registers | within 30 ps of the register mean | 23.5 ps at SS, 19.0 ps at FF | own clock check |
| macro clock gates | one a macro, enabled by `ce_in` | 42 of 42 macros clocked through their own gate and one buffer; enable setup 26.8 ps or more at SS, hold 97.1 ps or more at FF | own clock check, `make gate-slack` |
| static IR drop | 3% a rail | 0.60% on the worse rail (3.8 mV), fed at the M9 pins | sign-off |
| scan | 16 chains within 10% | 16 chains of 1,706 to 1,707 flops, shift simulation passes on the package's scan description | routed netlist |
| BIST over 42 macros | under 40,000 cycles | 2,570 cycles on the routed netlist, a fault in each of the 42 macros raises its described flag | netlist BIST check |
| segment of 256 KiB, drain | at most 4,096 cycles | 67,831 cycles for 262,144 bytes at 8 lanes, drain 2,295 | sign-off (bench) |
| pass 1 rate on a repeated block | full rate | 8 bytes a cycle | sign-off (bench) |
| mutants | 85% of 30, 70% of 20 in control | 90.0%, 95.0% in control; four survivors | sign-off |
| coverage | 90% of lines and branches | 99.3% of lines, 99.3% of branches | sign-off |
| DRC | no rule beyond a stock block's | none on 200 of 1,000 windows; 288,650 stock markers | sign-off |
| LVS, equivalence, rtl, structure, crossings, electrical, gatesim, clocks, outline goal | pass | pass | sign-off |
| equivalence, routed netlist and RTL | proved | proved, scan shift held off | own check |
| hand-off package | GDS, LEF, Liberty per corner, netlist, SPEF, SDC of each mode, scan and BIST descriptions, at the frozen outline and pins | written, views check passes its 31 items, the GDS boundary the L-shaped outline | `make views` |

Timing, power and drop figures rest on the abstract SRAM models and are estimates. The figures above come from the
release run of commit 066c2e5 and from the measurement targets run on its build folder afterwards
(`runs/r15_release.rst`); the commits after it change documents only.

## Releases

| release | commit | sign-off | power at SS | hold buffers | setup at SS | hold at FF | record |
|---|---|---|---|---|---|---|---|
| 1.0 | bbb3786 | SIGNOFF PASS, nothing open | 309.8 mW | 16,402 | +1.8 ps | +11.7 ps | `runs/r08_release.rst` |
| 1.1 | 8da1e21 | SIGNOFF PASS, lock judged; macro clock bound at FF open | 153.9 mW | 2,263 | +9.6 ps | +2.0 ps | `runs/r12_release.rst` |
| 1.2 | 066c2e5 | SIGNOFF PASS, lock judged; nothing open | 154.2 mW | 2,662 | +4.6 ps | +3.3 ps | `runs/r15_release.rst` |

Release 1.0 still builds from its commit (`git checkout bbb3786`, then `make signoff`): its flow, rebuilt on this
machine from commit 22d7ecb, which differs from it in documents only, gave its clock-check figures again. Only
the branch main is kept, so the releases are named by commit.

## Closed and open

Closed: the specification with its design-review table, the Murphi models of the index, the reference model and
its generated cases, the RTL of every unit at full size and pipelined, with the macro clock gates behind the
clock-gate wrapper and an assertion in every collar, the testbench with all 12 runs passing, coverage and mutants
above their bars, the constraints of the three modes, the notched floorplan with macro regions, pins and power
grid, scan insertion and stitching by clock net, the clock tree balanced before routing, with each macro's gate
and buffer hung on the tree and a channel buffer near the gates where no tree net has the right arrival at SS and
FF, routing to GDS with hold repaired once after global routing and a repair of clocks, setup and hold on the
routed layout with its FF hold floor set from the measured gap, the GDS bounded by the L-shaped outline,
equivalence of the routed netlist, the hand-off package and its check, and the own checks on the routed netlist
and the layout at both corners, all in the release run.

Open: nothing; `signoff/pending` is empty.

Weaknesses, listed: the gap between the flow's and the sign-off's FF hold reaches 7.0 ps at macro inputs, 6.4 ps
at scan inputs and 7.8 ps across leaves, above the routed repair's floor of 6 ps; no end came near failing, since
the flow reads those ends at 9.7 ps or more, but an end read between 6 and 7 ps with such a gap would
(`runs/r14_hold_margin.rst`). Setup fell from +9.6 to +4.6 ps, because two hold buffers at the AXI read-address
input `m_axi_arready`, added for its FF hold, stand on the worst path (`runs/r15_release.rst`). Four mutants
survive: two need segments of 128 MiB and 256 MiB, which no bench run can feed in its time, one in control cannot
act below the 4 GiB segment limit (`runs/r07_clock_tree.rst`), and one holds `scan_en` at 0 in the collars' test
enable, which acts in no mode that the specification allows, since `test_mode` is 1 whenever `scan_en` is; these
are shown by reasoning and not proved. A gated macro holds its last read data, where the model gives x after an
edge with `ce_in` low, so a read used a cycle late no longer fails the bench; the collar assertion checks the
gate's wiring, and the sign-off's clock-gating check its timing. The case `review_staging` is placed to the cycle
and must be placed again after a change of the pass 1 pipeline. In the package, the LEF abstract's size is the
bounding box, since the kit's technology LEF defines no overlap layer, and its obstructions leave the notch free;
the timing views model the func mode alone; the capture pin values of the scan description are compared but not
simulated, and its shift period is not checked, since the simulation has no delays. A real memory layout must
keep the clock pin where the abstract model has it, since the channel buffers stand beside it
(`doc/integration.rst`). The overflow at global routing is 135 edges; on release 1.1's layout, with 118, most lay at
the DRAM read-data pins on the south edge (`runs/r11_hold_buffers.rst`).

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
| `make signoff` | the block from a clean checkout to GDS and the views, the whole sign-off, which renews `runs/signoff.csv`, and every own check, failing on any miss not listed in `signoff/pending`; the release runs (`runs/r08_release.rst`, `runs/r12_release.rst`, `runs/r15_release.rst`) |
| `make hold-buffers`, `make gate-slack` | the hold buffers of a layout by path class and stage, and the worst slack of the macro clock gates' enables by group |
| `make macro-branches` | each macro's clock branch at SS and FF: offset from its registers, wire and cells on the branch |
| `make hold-gap` | the gap between the routed flow's FF hold and the sign-off's, by path class, on the sign-off's FF extraction |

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
