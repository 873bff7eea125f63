# Long-range match preprocessor

`lrm_top` is the long-range match preprocessor of an archive compression card: one flat block on ASAP7 at
1.41 GHz (709 ps) with 42 SRAM macros in a notched outline, four of which sit on the chip, each ahead of its own
LZ stage. Pass 1 hashes a segment, samples anchors, counts them in a count-min sketch and writes an index of
anchor positions to card DRAM. Pass 2 looks the anchors up, except repeats of a key looked up less than 256 bytes before, fetches the earlier copy, verifies and extends the
match, and sends literal runs and match tokens to the LZ stage. The size parameter `LANES` is 8.

![Release 1.5](doc/images/spares.png)

Release 1.5's final layout, with the 77 clusters of spare cells in red over the other cells and the macros
(`make pictures` on the release run's final DEF; `doc/images/layout.png` shows the wires and
`doc/images/placement.png` the cells by unit).

**Release 1.5** repairs release 1.4's pass 2 tag check, the token word at a BIST start, pass 1 and a repeated
4 KiB block on repeated data, the macros' derated checks and the `shift` mode's timing through the clock gates
(`runs/r18_release.rst`), two pass 2 hangs and a pin start held a cycle (`runs/r19_release.rst`), and the pass 2
rate on mixed data and edited copies. Its third layout, of commit 2248688, adds a routed repair of register clock
slew, late port registers and the setup left after the last round, and is a new layout at release 1.2's outline,
pins and port budgets (`runs/r20_release.rst`).

The release run cloned commit 2248688 beside the locked files and ran `make signoff` with an empty `HOME`. The
sign-off gave **SIGNOFF PASS** with all 28 items passed. Of the own checks, the rate run on short periods missed and
the hold gap failed on one input port, as listed below, and every other check passed, the views check among them.
The design is signed off by the command, and these two own checks stay open.

| target | limit | release 1.4 | release 1.5, measured |
|---|---|---|---|
| `signoff run signoff/lrm.toml --record`, lock judged | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed |
| setup at SS, 21 ps uncertainty, 5% OCV, macro checks derated | at least 0 | +9.0 ps (macro checks at 50 ps) | +11.1 ps; shift +3.58 ns with the gated registers timed |
| hold at FF, TT, SS in every mode | at least 0 | +4.3 ps at FF | +4.2 ps at FF, +8.1 at TT, +7.4 at SS |
| slew, capacitance, fanout | within the library's limits | met | met (electrical, 19 of 19) |
| clock: port registers within 5% of the period, clock-pin slew at TT | 35.45 ps, 60 ps | met | 22.6 ps, 52.9 ps |
| port registers within 30 ps of the register mean, macros within -30/+20 ps of their registers (own clock check) | at SS and FF | met | met: 24.0 ps; macros -29.0 to +9.4 ps at SS |
| repeated data: 256 KiB of one 4 KiB block at 300 cycles | drain at most 4,096 cycles | 7,979 | 2,391 cycles (bench run `repeat`, goals item) |
| pass 2 rate at 300 cycles: short periods, mixed data, edited copies | 2.05 cycles a beat, drain 4,096 | not run | mixed 2.007 and edited 2.000 (drains 2,507 and 2,414); 26.8 on the 8-byte period: open (`make repeat-rate`) |
| pass 2 hangs, pin start after a run | as the specification | not tested | tested and met (`queue_arrival`, `horizon_pop`, `bist_restart`) |
| constraints of every mode | every end timed, macro checks 55 ps | 18,755 shift ends untimed | all timed, 55 ps (`make check-constraints`) |
| workload power at SS (estimate) | at most 160 mW | 155.1 mW | 157.8 mW |
| hold buffers | at most 4,000 | 2,054 | 2,529 cells named hold* in the final DEF |
| IR drop, BIST, workload drain | 3% a rail, 40,000 cycles, 4,096 | 0.61%, 2,570, 2,295 | 0.60%, 2,570 cycles, 2,172 |
| outline, pins, port budgets, views | release 1.2's | equal | equal to release 1.2's 1,007 pin shapes; views check passes |
| mutants, coverage | 85% and 70%; 90% | 90%, 95%; 99.3% | both items passed, five survivors explained |
| own checks | all pass | all pass | rate on short periods open; hold gap fails on one input port (7.80 ps against a floor of 5); the rest pass |

Timing, power and drop rest on the abstract SRAM models and are estimates. The figures come from the release run
of commit 2248688 (`runs/r20_release.rst`). The commits after it add only the run records, `runs/signoff.csv`, the
pictures, the pending list and documents. CI's clean clone of commit 2248688 passed `.ci/run` in 50 minutes.

## Releases

| release | commit | sign-off | power at SS | hold buffers | setup at SS | hold at FF | record |
|---|---|---|---|---|---|---|---|
| 1.0 | bbb3786 | SIGNOFF PASS, nothing open | 309.8 mW | 16,402 | +1.8 ps | +11.7 ps | `runs/r08_release.rst` |
| 1.1 | 8da1e21 | SIGNOFF PASS; macro clock bound at FF open | 153.9 mW | 2,263 | +9.6 ps | +2.0 ps | `runs/r12_release.rst` |
| 1.2 | 066c2e5 | SIGNOFF PASS, nothing open | 154.2 mW | 2,662 | +4.6 ps | +3.3 ps | `runs/r15_release.rst` |
| 1.3 (1.2 with ECO 1) | 5ee89bd | SIGNOFF PASS for `lrm` and `lrm_eco1`, nothing open | 154.3 mW | 2,665 | +4.8 ps | +3.4 ps | `runs/r16_eco1.rst` |
| 1.4 | 0e1390f | SIGNOFF PASS, nothing open | 155.1 mW | 2,054 | +9.0 ps | +4.3 ps | `runs/r17_release.rst` |
| 1.5, first layout | f828e01 | not signed off; slew and short periods open | not read | 3,008 | +4.5 ps | +2.3 ps | `runs/r18_release.rst` |
| 1.5, second layout | 2c614eb | SIGNOFF FAIL on `clocks`; rate, clock check and hold gap open | 156.5 mW | 3,321 | +4.6 ps | +3.9 ps | `runs/r19_release.rst` |
| 1.5, third layout | 2248688 | SIGNOFF PASS; short-period rate and hold gap open | 157.8 mW | 2,529 | +11.1 ps | +4.2 ps | `runs/r20_release.rst` |

Each release builds from its commit with `make signoff`. Only the branch main is kept, so releases are named by
commit. ECO 1's scripts and patch stand in `eco/`, outside the build and CI, and run at commit 1bb695a.

## Closed and open

Closed: the repairs of release 1.5 (the record of pass 1 tags, the BIST start held until the token port has
drained, pass 1 and the repeated 4 KiB block at full rate, the macros' derated checks, `shift` timed through the
clock gates, the two pass 2 hangs, the pin start held a cycle), each with a test; the pass 2 rate on mixed data and
on edited copies, whose rate runs failed on commit 2c614eb; the sign-off's `clocks` item, the own clock check and
the hold gap at macro inputs, which failed on release 1.5's second layout.

Open in `signoff/pending`, with figures and causes in `runs/r20_release.rst`:

- `repeat_rate`: pass 2 at 26.8 cycles a beat on the 8-byte period at 300 cycles of DRAM latency, where the seven
  fetch contexts stall the look-ups. A look-up rule that skips an anchor whose key was looked up within 256 bytes
  brought every rate run to full rate in simulation, but its layout missed setup by 60.5 ps (run u3), so it is not
  in the design;
- `hold_gap`: the gap between the flow's and the sign-off's FF hold on an input port, 7.80 ps against a floor of
  5 ps; the sign-off's hold passed on that end.

Edited copies of other seeds than the committed case can still miss full rate (four of ten), as listed under
Known weaknesses. Not met as planned: the clusters are 77, not 40 to
60, and `m_axi_arready` still takes one hold buffer after global routing (release 1.4's record).

The weaknesses that are known and listed, with their causes, are in *Integration notes*, section Known
weaknesses (`doc/integration.rst`).

## Building

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Python 3 and Debian's `rumur`. `tools/README.rst` names the synthesis, layout, simulation and equivalence programs
and the step each one runs.

| command | what it does |
|---|---|
| `make ci` | the integration test that CI runs: model and case checks, the rate runs, the flow through detailed routing and hold repair, the flow, clock, constraint, floorplan and spare checks, the early sign-off, equivalence, the netlist checks, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth floorplan place cts grt route eco finish` | the flow by stage; a stage reruns only when the content of its inputs changes |
| `make views`, `make pictures` | the hand-off package in `build/flow/views` with its check against the frozen outline and release 1.2's pins, and the pictures in `doc/images` |
| `make signoff` | the block from a clean checkout to GDS and the views, the whole sign-off, which renews `runs/signoff.csv`, and every own check |
| `make check-clock`, `make check-constraints` | the clock tree at the port registers and macros; each mode's constraints on the layout: every register clocked, every end constrained, the macros' checks derated |
| `make repeat-rate` | pass 2 at 300 cycles of DRAM latency on short periods, mixed data and edited copies (short periods open) |
| `make spares`, `make spares-faults` | the spare check, and the check on copies with a spare removed and one resized |
| `make slack-table`, `make hold-gap`, `make model` | slack by path family, the hold gap by class, the Murphi models (outside CI) |

The folders are `rtl/`, `tb/`, `model/`, `tests/`, `constraints/`, `flow/` (settings and hooks), `scripts/`
(own checks), `tools/`, `signoff/`, `runs/`, `eco/` and `doc/` (specification, interface, design review,
integration notes).
