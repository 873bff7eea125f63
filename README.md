# Long-range match preprocessor

`lrm_top` is the long-range match preprocessor of an archive compression card: one flat block on ASAP7 at
1.41 GHz (709 ps) with 42 SRAM macros in a notched outline, four of which sit on the chip, each ahead of its own
LZ stage. Pass 1 hashes a segment, samples anchors, counts them in a count-min sketch and writes an index of
anchor positions to card DRAM. Pass 2 looks every anchor up, fetches the earlier copy, verifies and extends the
match, and sends literal runs and match tokens to the LZ stage. The size parameter `LANES` is 8.

![Release 1.4 with its spare cells](doc/images/spares.png)

Release 1.4's final layout, with the 77 clusters of spare cells in red over the other cells and the macros
(`make pictures`, on a final DEF equal byte for byte to the release run's; `doc/images/layout.png` shows the wires and `doc/images/placement.png` the cells by unit).

**Release 1.4** is a new base layout at release 1.2's outline, pins and port budgets. ECO 1 of release 1.3 (the
bytes under the match records in status word 0) is part of the RTL. Spare cells for metal-only fixes are designed
into the floorplan (specification, section Spare cells), and the routed hold repair works by path class.
The release run cloned commit 0e1390f beside the locked files and ran `make signoff` with an empty `HOME`: SIGNOFF
PASS in func, shift and bist, every own check passing, and `signoff/pending` empty (`runs/r17_release.rst`).

| target | limit | release 1.3 | release 1.4, measured |
|---|---|---|---|
| `signoff run signoff/lrm.toml --record`, lock judged | SIGNOFF PASS | SIGNOFF PASS (`lrm` and `lrm_eco1`) | SIGNOFF PASS, 28 passed |
| setup at SS, 21 ps uncertainty, 5% OCV | at least +4.8 ps | +4.8 ps | +9.0 ps; shift +5.65 ns |
| hold at FF, TT, SS in every mode | at least 0 | +3.4 ps at FF | +4.3 ps at FF, +10.6 at TT, +12.8 at SS |
| hold gap by class, flow less sign-off | below each class's floor | one floor of 6 ps, gaps up to 7.8 ps | 3.0, 4.5, 6.2, 0.6 and 10.3 ps below floors of 5, 7, 8, 11 and 11 ps |
| workload power at SS (estimate) | at most 160 mW | 154.3 mW | 155.1 mW |
| hold buffers | at most 4,000 | 2,665 | 2,054 cells named hold* in the final DEF |
| spare cells | 40 to 60 clusters, every cell within 30 um | none | 77 clusters of 20 cells (the reach takes 77), 28.3 um at most; check fails on a lost or resized spare |
| scan | 16 chains within 10%, spares off the chains | 1,706 to 1,722 | 1,708 to 1,709, 154 spare flops held; shift through all 16 |
| clock | 42 of 42 macros; port registers within 30 ps | port registers within 23.4 ps | 42 of 42; port registers within 16.1 ps (SS), 15.6 ps (FF) |
| `m_axi_arready` | cause fixed | worst path, two hold buffers | stale port reference fixed; one buffer left, +12.9 ps, off the worst path |
| outline, pins, port budgets | release 1.2's | release 1.2's | equal to release 1.2's table of 1,007 pin shapes |
| SLVT, IR drop, BIST, segment of 256 KiB | 25%, 3% a rail, 40,000, drain 4,096 | 14.1%, 0.60%, 2,570, 67,831 | 13.6%, 0.61%, 2,570 cycles, 67,831 cycles with drain 2,295 |
| mutants, coverage | 85% and 70%; 90% | 90.0%, 95.0%; 99.3% | 90%, 95%; 99.3% lines and branches |
| own checks and hand-off views | all pass | all pass | all pass, spare check and slack table included |

Timing, power and drop rest on the abstract SRAM models and are estimates. The figures come from the release run
of commit 0e1390f (`runs/r17_release.rst`); the commits after it change documents only.

## Releases

| release | commit | sign-off | power at SS | hold buffers | setup at SS | hold at FF | record |
|---|---|---|---|---|---|---|---|
| 1.0 | bbb3786 | SIGNOFF PASS, nothing open | 309.8 mW | 16,402 | +1.8 ps | +11.7 ps | `runs/r08_release.rst` |
| 1.1 | 8da1e21 | SIGNOFF PASS; macro clock bound at FF open | 153.9 mW | 2,263 | +9.6 ps | +2.0 ps | `runs/r12_release.rst` |
| 1.2 | 066c2e5 | SIGNOFF PASS, nothing open | 154.2 mW | 2,662 | +4.6 ps | +3.3 ps | `runs/r15_release.rst` |
| 1.3 (1.2 with ECO 1) | 5ee89bd | SIGNOFF PASS for `lrm` and `lrm_eco1`, nothing open | 154.3 mW | 2,665 | +4.8 ps | +3.4 ps | `runs/r16_eco1.rst` |
| 1.4 | 0e1390f | SIGNOFF PASS, nothing open | 155.1 mW | 2,054 | +9.0 ps | +4.3 ps | `runs/r17_release.rst` |

Each release builds from its commit with `make signoff`. Only the branch main is kept, so releases are named by
commit.

## Closed and open

Closed: ECO 1 in the sources, with the bench and cases equal to the lock; spare clusters inserted, tied, fixed
and checked on the final layout; the routed hold repair by class, with the gap check; the port reference read
afresh by the repairs; whole-leaf balancing of the port registers; the channel buffers' drivers sized; the views
held to release 1.2's pins; all run in the release run.

Open: nothing in `signoff/pending`. Not met as planned: the clusters are 77, not 40 to 60, and `m_axi_arready`
still takes one hold buffer, whose second cause, the global routes' reading of its leaves, is traced but not
fixed.

The weaknesses that are known and listed, with their causes, are in *Integration notes*, section Known
weaknesses (`doc/integration.rst`).

## Building

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Python 3 and Debian's `rumur`. `tools/README.rst` names the synthesis, layout, simulation and equivalence programs
and the step each one runs.

| command | what it does |
|---|---|
| `make ci` | the integration test that CI runs: model and case checks, the flow through detailed routing and hold repair, the flow, clock, floorplan and spare checks, the early sign-off, equivalence, the netlist checks, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth floorplan place cts grt route eco finish` | the flow by stage; a stage reruns only when the content of its inputs changes |
| `make views`, `make pictures` | the hand-off package in `build/flow/views` with its check against the frozen outline and release 1.2's pins, and the pictures in `doc/images` |
| `make signoff` | the block from a clean checkout to GDS and the views, the whole sign-off, which renews `runs/signoff.csv`, and every own check |
| `make spares`, `make spares-faults` | the spare check on the final layout, and the check run on copies with a spare removed and one resized |
| `make slack-table`, `make hold-gap` | setup slack at SS by path family and region, and the gap between the flow's and the sign-off's FF hold by class |
| `make model` | the Murphi models of the index (outside CI) |

The folders are `rtl/`, `tb/`, `model/`, `tests/`, `constraints/`, `flow/` (settings and hooks), `scripts/`
(own checks), `tools/`, `signoff/`, `runs/` and `doc/` (specification, interface, design review, integration
notes).
