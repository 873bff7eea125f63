# Long-range match preprocessor

`lrm_top` is the long-range match preprocessor of an archive compression card: one flat block on ASAP7 at
1.41 GHz (709 ps) with 42 SRAM macros in a notched outline. It streams every segment twice. Pass 1 hashes the data,
samples anchors, counts them in a count-min sketch and writes an index of anchor positions to card DRAM. Pass 2
looks every anchor up, fetches the earlier copy from DRAM, verifies and extends the match, and sends literal runs
and match tokens to the LZ stage. The size parameter `LANES` is 8. Each macro's clock is gated in its collar, so a
macro is clocked only at the edges at which it is enabled.

![ECO 1 on the layout](doc/images/eco1.png)

The picture is release 1.3's final layout (`make eco-pictures`), with the 326 cells of ECO 1 in red over release
1.2's cells in grey; `doc/images/eco1_close.png` shows them closer. `doc/images/placement.png` shows the same
layout with the cells shaded by unit and the macros named by function, `doc/images/layout.png` with its signal
wires, and `doc/images/macros.png` the 42 macros and the outline alone (`make pictures` with the ECO's final DEF).
The ECO layout of the working folder from which they were drawn equals the release run's byte for byte.

**Release 1.3 is release 1.2 with ECO 1, a functional change made on release 1.2's routed database.** Status word
0, bits 63:32, now carry the bytes under the match records of the last pass 2, so that the host can tell how much
of a segment the matches cover (specification, section "ECO 1: match coverage"; `doc/interface.rst`). Release
1.2's RTL, bench, cases, constraints and flow scripts are unchanged, and `make` still builds its final layout, byte
for byte. The change is the patch `eco/eco1.patch`, applied by `make` to a copy in `build/eco1/src`, and the
scripts `eco/eco1_*.tcl`, which edit release 1.2's final database into `build/eco1/flow` and save a database after
each step. `signoff/lrm_eco1.toml` judges the patched copy and the ECO layout with release 1.2's limits, a frozen
table on release 1.2's final DEF and goals on the frozen figures. The release run cloned commit 5ee89bd beside
the locked files and ran `make signoff` with an empty `HOME`, which rebuilt release 1.2 and the ECO and ran both
configurations and every own check on both layouts (`runs/r16_eco1.rst`).

**Release 1.3: SIGNOFF PASS for both configurations, `lrm` on the rebuilt release 1.2 and `lrm_eco1` on the
ECO layout with its frozen table, every own check passing on both layouts, and `signoff/pending` empty.** The
release run took 2 h 52 min and ended with exit status 0.

| target | release 1.2 | release 1.3 (ECO 1), measured | from |
|---|---|---|---|
| `signoff run signoff/lrm_eco1.toml --record`, lock judged | - | SIGNOFF PASS in func, shift and bist, 29 passed, frozen table and goals included | release run |
| `signoff run signoff/lrm.toml` on the rebuilt release 1.2 | SIGNOFF PASS | SIGNOFF PASS, 28 passed, final DEF equal byte for byte to release 1.2's | release run |
| start cells moved or removed (frozen figures) | - | 0 moved, 0 removed; 3 resized by threshold, 579 nets rerouted | release run, sign-off (frozen) |
| cells added (at most twice the change synthesized alone, 2 x 292) | - | 326 | release run, sign-off (frozen, goals) |
| setup at SS, 21 ps uncertainty, 5% OCV (at least +1.8 ps) | +4.6 ps | +4.8 ps in func and bist; +90.5 ps at TT, +137.6 ps at FF; shift +5.66 ns | release run, sign-off |
| hold at FF, TT, SS in every mode (at least 0) | +3.3 ps at FF | +3.4 ps at FF, +12.1 ps at TT, +17.8 ps at SS, at release 1.2's own end; ECO ends repaired to 9 ps in the flow | release run, sign-off |
| workload power at SS, estimate (at most 160 mW) | 154.2 mW | 154.3 mW | release run, sign-off |
| scan: 16 chains within 10%, shift through all 16 on the ECO netlist and its scan description | 16 chains of 1,706 to 1,707 | 16 chains of 1,706 to 1,722 (0.9%), SCAN SHIFT PASS | release run, own checks |
| own checks on the ECO layout: flow, floorplan, clock (42 of 42 macros at SS and FF, port registers), gate slack, equivalence with the patched RTL, x-propagation, BIST with 42 planted faults, views and their check | all pass on release 1.2 | all pass; port registers within 23.4 ps (SS) and 19.0 ps (FF), macros -25.0 to +14.3 ps (SS) and -10.6 to +12.5 ps (FF), EQUIVALENT, views check 31 items | release run |
| bench fails on a wrong count (add removed, last carry dropped) | - | both caught by the bench's status check (`make eco-bench-faults`) | working folder, after the release run |
| `signoff/pending` | empty | empty | release commit |

The other targets of the specification, on the ECO layout:

| target | limit | release 1.3, measured | from |
|---|---|---|---|
| synthesized cells | 160,000 ceiling | 117,472 standard cells (patched RTL) | sign-off (size) |
| utilization of the L-shaped core | 62% at the start | 64.2% placed | floorplan check |
| SLVT share | at most 25% | 14.1% placed | floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | no signal on M8 or M9 | floorplan check |
| router DRC, antennas, unrouted nets | none | none | flow check |
| macro clock gates | one a macro, enabled by `ce_in` | 42 of 42 macros clocked through their own gate and one buffer; enable setup 26.8 ps or more at SS, hold 97.1 ps or more at FF | own clock check, gate slack |
| static IR drop | 3% a rail | 0.60% on the worse rail (3.8 mV), fed at the M9 pins | sign-off |
| BIST over 42 macros | under 40,000 cycles | 2,570 cycles on the ECO netlist, a fault in each of the 42 macros raises its described flag | netlist BIST check |
| segment of 256 KiB, drain | at most 4,096 cycles | 67,831 cycles for 262,144 bytes at 8 lanes, drain 2,295 | sign-off (bench) |
| pass 1 rate on a repeated block | full rate | 8 bytes a cycle | sign-off (bench) |
| mutants | 85% of 30, 70% of 20 in control | 90.0%, 95.0% in control; release 1.2's four survivors | sign-off |
| coverage | 90% of lines and branches | 99.3% of lines, 99.3% of branches | sign-off |
| DRC | no rule beyond a stock block's | none on 200 of 1,000 windows; 289,390 stock markers | sign-off |
| LVS, equivalence, rtl, structure, crossings, electrical, gatesim, clocks, outline goal | pass | pass | sign-off |
| hand-off package | GDS, LEF, Liberty per corner, netlist, SPEF, SDC of each mode, scan and BIST descriptions, at the frozen outline and pins | written from the ECO layout by `make eco-views`, views check passes its 31 items | release run |

Timing, power and drop figures rest on the abstract SRAM models and are estimates. The figures above come from the release run of commit 5ee89bd (`runs/r16_eco1.rst`); the
commits after it add the bench-fault check to the ECO's own checks, name the ECO steps in `tools/README.rst`, and
change documents and pictures.

## Releases

| release | commit | sign-off | power at SS | hold buffers | setup at SS | hold at FF | record |
|---|---|---|---|---|---|---|---|
| 1.0 | bbb3786 | SIGNOFF PASS, nothing open | 309.8 mW | 16,402 | +1.8 ps | +11.7 ps | `runs/r08_release.rst` |
| 1.1 | 8da1e21 | SIGNOFF PASS, lock judged; macro clock bound at FF open | 153.9 mW | 2,263 | +9.6 ps | +2.0 ps | `runs/r12_release.rst` |
| 1.2 | 066c2e5 | SIGNOFF PASS, lock judged; nothing open | 154.2 mW | 2,662 | +4.6 ps | +3.3 ps | `runs/r15_release.rst` |
| 1.3 (1.2 with ECO 1) | 5ee89bd | SIGNOFF PASS for `lrm` and `lrm_eco1`, lock judged; nothing open | 154.3 mW | 2,662 and 3 of the ECO | +4.8 ps | +3.4 ps | `runs/r16_eco1.rst` |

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
and the layout at both corners, all in the release run. ECO 1: the patch of RTL, model, bench and cases with the
new case `review_carry`, the ECO scripts from the new registers' cones to the routed and repaired layout, the ECO's
sign-off configuration with its frozen table and goals, its hand-off views, its documents and design-review rows
39 to 42, and the bench-fault check, all run in the release run of 5ee89bd or, for the bench-fault check, after it.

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

Weaknesses of ECO 1, listed (`runs/r16_eco1.rst`): the term enters each of `held_data[63:32]` after its
multiplexer cell, opened by that cell's own load select, and not inside the cell's load side, because synthesis
spread the multiplexer over AND-OR cells whose groups differ by bit; equivalence proves it equal to the patched RTL.
A count bit from 17 up stuck at 0 survives the bench, since no run's sum reaches 131,072, as with the record
counters' upper halves. The sign-off allows 12 bench runs, so `review_carry` runs at the end of the run with seed
10, whose name changes in the patched design. The flow's FF reading of the paths through the new logic is not
recorded, since the final constraints name the slow library's driving cell; the sign-off's FF hold stands for it.
The sign-off's frozen placement does not count fill cells, which the ECO removes and places again. The ECO's
incremental global route left 2 gcell edges over their adjusted capacity. CI runs the ECO configuration's lock,
design and bench items and the ECO layout through the flow check, not the ECO's whole sign-off. The floorplan
check was mended to read routed layouts for the ECO, and the release run judged release 1.2 with the mended
check.

## Building

The tools the project needs are the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Python 3 and Debian's `rumur` for the protocol models. `tools/README.rst` names the synthesis,
layout, simulation and equivalence programs and which step each one runs.

| command | what it does |
|---|---|
| `make ci` | the integration test: model self-test, case check, the flow through detailed routing and hold repair, the flow check, the clock check, the early sign-off on the placed DEF, the floorplan check, equivalence of the routed netlist, the netlist checks, and `signoff run --only lock,design,bench,coverage,mutants`; then the ECO configuration's lock, design and bench items, and the ECO layout through the flow check |
| `make synth floorplan place cts grt route eco finish` | the flow by stage; a stage reruns only when the content of its inputs changes |
| `make pictures` | the pictures of the final layout in `doc/images` |
| `make views` | the hand-off package in `build/flow/views` (GDS, LEF, timing views, netlist, SPEF, constraints of each mode, scan and BIST descriptions) and its check against the frozen outline and pins (`doc/integration.rst`) |
| `make model` | the Murphi models (outside CI) |
| `make netlist-checks` | scan shift, unknown outputs after reset and BIST on the newest layout netlist, the benches reading the scan and BIST descriptions |
| `make signoff` | the block from a clean checkout to GDS and the views, the whole sign-off, which renews `runs/signoff.csv`, and every own check, then the same for ECO 1 with `signoff/lrm_eco1.toml`, failing on any miss not listed in `signoff/pending`; the release runs (`runs/r08_release.rst`, `runs/r12_release.rst`, `runs/r15_release.rst`, `runs/r16_eco1.rst`) |
| `make hold-buffers`, `make gate-slack` | the hold buffers of a layout by path class and stage, and the worst slack of the macro clock gates' enables by group |
| `make macro-branches` | each macro's clock branch at SS and FF: offset from its registers, wire and cells on the branch |
| `make hold-gap` | the gap between the routed flow's FF hold and the sign-off's, by path class, on the sign-off's FF extraction |
| `make eco`, `make eco-views` | ECO 1: the patched copy, its synthesis and the ECO steps on release 1.2's final layout into `build/eco1/flow`, and the ECO's hand-off views |
| `make eco-checks`, `make eco-bench-faults` | the own checks on the ECO layout, and the bench run on the patched RTL with a wrong count |
| `make eco-pictures` | the picture of the ECO layout with its added cells marked |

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
| `eco/` | ECO 1: the patch applied to a copy, the script of each step, the cone extractor and the bench faults |
| `tools/` | the tool-specific synthesis script, make include and versions |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review |
