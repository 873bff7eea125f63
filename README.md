# Long-range match preprocessor

`lrm_top` is the long-range match preprocessor of an archive compression card: one flat block on ASAP7 at
1.41 GHz (709 ps) with 42 SRAM macros in a notched outline, four of which sit on the chip, each ahead of its own
LZ stage. Pass 1 hashes a segment, samples anchors, counts them in a count-min sketch and writes an index of
anchor positions to card DRAM. Pass 2 looks every anchor up, fetches the earlier copy, verifies and extends the
match, and sends literal runs and match tokens to the LZ stage. The size parameter `LANES` is 8.

![Release 1.5](doc/images/spares.png)

Release 1.5's final layout, with the 77 clusters of spare cells in red over the other cells and the macros
(`make pictures` on the release run's final DEF; `doc/images/layout.png` shows the wires and
`doc/images/placement.png` the cells by unit).

**Release 1.5** repairs three faults of release 1.4's RTL and two constraints that timed less than the
specification states, and is a new layout at release 1.2's outline, pins and port budgets (`runs/r18_release.rst`):

- a pass 2 may follow any of several pass 1 segments (a record of tags);
- a BIST run waits until the LZ stage has taken the last token word;
- repeated data of a 4 KiB block keeps 8 bytes a cycle in both passes, by a changed verifier rule (design review,
  rows 49 to 55), while data of a short period stays below it;
- the macros' 10% derate reaches their setup and hold checks in every mode;
- the `shift` mode times `scan_en` and `test_mode` as ports, so the clock passes every gate.

The release run cloned commit f828e01 beside the locked files and ran `make signoff` with an empty `HOME`. Every
sign-off item that had ended when this was written passed except electrical (two pins over the slew limit), so the
release is not signed off. The timing audit of the `bist` mode and the own checks after the sign-off had not ended;
CI's clean clone of the same commit passed the flow, clock, constraint, spare, equivalence and netlist checks on
its routed layout.

| target | limit | release 1.4 | release 1.5, measured |
|---|---|---|---|
| `signoff run signoff/lrm.toml --record`, lock judged | SIGNOFF PASS | SIGNOFF PASS, 28 passed | electrical failed (slew), the rest that ended passed; not signed off |
| setup at SS, 21 ps uncertainty, 5% OCV, macro checks derated | at least 0 | +9.0 ps (macro checks at 50 ps) | +4.5 ps; shift +3.57 ns with the gated registers timed |
| hold at FF, TT, SS in every mode | at least 0 | +4.3 ps at FF | +2.3 ps at FF, +11.8 at TT, +14.1 at SS |
| slew, capacitance, fanout | within the library's limits | met | 2 pins over the slew limit (399.5 ps against 320), open; since 45bcdd1 the electrical and slack items pass on the repaired layout (+4.3 ps setup) |
| repeated data: 256 KiB of one 4 KiB block at 300 cycles | drain at most 4,096 cycles | 7,979 (pass 2 at 2.27 cycles a beat) | 2,307 cycles (bench run `repeat`) |
| repeated data, short periods at 300 cycles | 2 cycles a beat | 27.9 on the 8-byte period | 26.8 on the 8-byte period, open (`make repeat-rate`) |
| pass 2 after two pass 1 segments, token word at a BIST start | as the specification | error bit 2, word withdrawn | both tested and met (`tag_order`, `token_hold`) |
| constraints of every mode | every end timed, macro checks 55 ps | 18,755 shift ends untimed, checks 50 ps | all timed, 55 ps (`make check-constraints`) |
| workload power at SS (estimate) | at most 160 mW | 155.1 mW | power item passed; its figure was not read |
| hold buffers | at most 4,000 | 2,054 | 3,008 cells named hold* in the final DEF |
| IR drop, BIST, workload drain | 3% a rail, 40,000 cycles, 4,096 | 0.61%, 2,570, 2,295 | 0.57%, 2,570 cycles, 2,572 |
| outline, pins, port budgets, views | release 1.2's | equal | equal to release 1.2's 1,007 pin shapes; views check passes |
| mutants, coverage | 85% and 70%; 90% | 90%, 95%; 99.3% | mutant and coverage items passed (90% and 85% on commit f448952) |
| own checks | all pass | all pass | views check passed in the release run; the others passed in CI on the same commit |

Timing, power and drop rest on the abstract SRAM models and are estimates. The figures come from the release run
of commit f828e01 (`runs/r18_release.rst`). Commit 45bcdd1 after it adds the repair of slew to the routed repair,
which a sign-off of the electrical and slack items passed on its layout and no whole sign-off has judged yet; the
other commits after it change documents only.

## Releases

| release | commit | sign-off | power at SS | hold buffers | setup at SS | hold at FF | record |
|---|---|---|---|---|---|---|---|
| 1.0 | bbb3786 | SIGNOFF PASS, nothing open | 309.8 mW | 16,402 | +1.8 ps | +11.7 ps | `runs/r08_release.rst` |
| 1.1 | 8da1e21 | SIGNOFF PASS; macro clock bound at FF open | 153.9 mW | 2,263 | +9.6 ps | +2.0 ps | `runs/r12_release.rst` |
| 1.2 | 066c2e5 | SIGNOFF PASS, nothing open | 154.2 mW | 2,662 | +4.6 ps | +3.3 ps | `runs/r15_release.rst` |
| 1.3 (1.2 with ECO 1) | 5ee89bd | SIGNOFF PASS for `lrm` and `lrm_eco1`, nothing open | 154.3 mW | 2,665 | +4.8 ps | +3.4 ps | `runs/r16_eco1.rst` |
| 1.4 | 0e1390f | SIGNOFF PASS, nothing open | 155.1 mW | 2,054 | +9.0 ps | +4.3 ps | `runs/r17_release.rst` |
| 1.5 | f828e01 | not signed off; slew and short periods open | not read | 3,008 | +4.5 ps | +2.3 ps | `runs/r18_release.rst` |

Each release builds from its commit with `make signoff`. Only the branch main is kept, so releases are named by
commit. ECO 1's scripts and patch stand in `eco/`, outside the build and CI, and run at commit 1bb695a.

## Closed and open

Closed: the five repairs of release 1.5, each with a test that failed on release 1.4 (the record of pass 1 tags,
the BIST start held until the token port has drained, pass 1 and the repeated 4 KiB block at full rate, the
macros' derated checks, and `shift` timed through the clock gates); the clock check's gated scan-chain register;
the views check's shift constraints; ECO 1's files in `eco/`.

Open in `signoff/pending`: `lrm:electrical:slew/*`, two pins of the release run over the slew limit (399.5 ps
against 320), which the routed repair buffers since 45bcdd1 (the electrical and slack items pass on that layout,
but no whole sign-off has run on it); and `repeat_rate`. Pass 2 on data of a short period (8, 64 and 128 bytes at
300 cycles of DRAM latency) runs below full rate; `make repeat-rate` stops at the 8-byte period with 26.8 cycles a
beat against 2.05. It is a run of the testbench kept apart from the sign-off's bench list, whose runs must all pass
for the mutant check. Not met as planned: the clusters are 77, not 40 to 60, and `m_axi_arready` still takes one
hold buffer after global routing (release 1.4's record).

The weaknesses that are known and listed, with their causes, are in *Integration notes*, section Known
weaknesses (`doc/integration.rst`).

## Building

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator,
Python 3 and Debian's `rumur`. `tools/README.rst` names the synthesis, layout, simulation and equivalence programs
and the step each one runs.

| command | what it does |
|---|---|
| `make ci` | the integration test that CI runs: model and case checks, the short-period run, the flow through detailed routing and hold repair, the flow, clock, constraint, floorplan and spare checks, the early sign-off, equivalence, the netlist checks, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth floorplan place cts grt route eco finish` | the flow by stage; a stage reruns only when the content of its inputs changes |
| `make views`, `make pictures` | the hand-off package in `build/flow/views` with its check against the frozen outline and release 1.2's pins, and the pictures in `doc/images` |
| `make signoff` | the block from a clean checkout to GDS and the views, the whole sign-off, which renews `runs/signoff.csv`, and every own check |
| `make check-constraints` | each mode's constraints on the layout: every register clocked, every end constrained, the macros' checks derated |
| `make repeat-rate` | pass 2 on short periods at 300 cycles of DRAM latency (open) |
| `make spares`, `make spares-faults` | the spare check, and the check on copies with a spare removed and one resized |
| `make slack-table`, `make hold-gap`, `make model` | slack by path family, the hold gap by class, the Murphi models (outside CI) |

The folders are `rtl/`, `tb/`, `model/`, `tests/`, `constraints/`, `flow/` (settings and hooks), `scripts/`
(own checks), `tools/`, `signoff/`, `runs/`, `eco/` and `doc/` (specification, interface, design review,
integration notes).
