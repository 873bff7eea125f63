# Long-range match preprocessor

`lrm_top` is the long-range match preprocessor of an archive compression card: one flat block on ASAP7 at
1.41 GHz (709 ps) with 42 SRAM macros in a notched outline. It streams every segment twice. Pass 1 hashes the data,
samples anchors, counts them in a count-min sketch and writes an index of anchor positions to card DRAM. Pass 2
looks every anchor up, fetches the earlier copy from DRAM, verifies and extends the match, and sends literal runs
and match tokens to the LZ stage. The size parameter `LANES` is 8.

![layout](doc/images/layout.png)

The picture shows run 8 at global routing (run 9 has the same floorplan): the 42 macros by region, the notch at the north-east corner (filled),
the input stream on the west edge, the DRAM master on the south edge, the token port on the notch's vertical edge
and the AXI register regions over their pins. Standard cells are not drawn at this scale.

**Status: not signed off.** The RTL is complete at full size and the testbench passes all 12 runs. The design is
placed and taken through the clock tree and global routing, but setup still misses 709 ps. Nothing has been
detail-routed, and no whole sign-off run has been made. The RTL is not frozen. Layout figures come from run 9 of
`runs/runs.rst`, the integration run on a clean checkout of commit 03a8fd4; bench and mutant figures from the
sign-off run on commit de7b8fe, which changed only the bench and its cases.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | 709 ps, 21 ps uncertainty | WNS -199 ps at global route | run 9 |
| hold at SS and FF | 8 ps uncertainty, no negative slack | -122 ps at FF after global route, +5.8 ps at SS | run 9 |
| synthesized cells | 160,000 ceiling, 80,000 planned | 123,680 | run 9 |
| utilization of the L-shaped core | 62% at the start | 63.8% placed, die 399.6 x 249.5 um | run 9, floorplan check |
| SLVT share | at most 25% | 18.3% | run 9, floorplan check |
| signal layers | M1 to M7, M8 and M9 power only | no signal on M8 or M9 | run 9, floorplan check |
| global-route overflow | none | 3,420 gcell edges | run 9 |
| scan | 16 chains within 10% | 16 chains of 1,614 to 1,615 flops, shift simulation passes | run 9, global-route netlist |
| BIST over 42 macros | under 40,000 cycles | 2,568 cycles, all flags pass, a planted fault flags its own macro | bench run bist, netlist BIST check |
| segment of 256 KiB, drain | at most 4,096 cycles | 67,555 cycles for 262,144 bytes at 8 lanes, drain 2,019 | bench run workload |
| mutants | 85% of 30, 70% of 20 in control | 86.7% of 30, 70% of 20 in control | sign-off mutants at de7b8fe |
| static IR drop | 3% a rail | 11.5% VDD, 12.8% VSS, estimate at placement with default activity | run 8 |
| equivalence, layout netlist and RTL | proved | proved at global route, scan shift held off | run 9 |
| routing, DRC, LVS, antennas | clean | not run | |

Timing and IR figures rest on the abstract SRAM models and are estimates.

## Closed and open

Closed: the specification with its design-review table, the Murphi models of the index, the reference model and
its 14 cases, the RTL of every unit at full size, the testbench with all 12 runs passing, the constraints of the
three modes, the notched floorplan with macro regions, pins and power grid, scan insertion, and the own checks on
the layout netlist (scan shift, unknown outputs after reset, BIST with planted faults).

Open, each listed in `signoff/pending` with its figure:
- setup and hold timing at 709 ps: the verifier, the index insert and write-out, and the resolver compares still
  need pipelining;
- the static IR drop of the power grid;
- detailed routing, GDS, the hand-off views and the whole sign-off run, which follow timing closure.

## Building

The tools the project needs are the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Python 3 and Debian's `rumur` for the protocol models. `tools/README.rst` names the synthesis,
layout, simulation and equivalence programs and which step each one runs.

| command | what it does |
|---|---|
| `make ci` | the integration test: model self-test, case check, the flow through global route, the flow check, the early sign-off on the placed DEF, the floorplan check, equivalence, the netlist checks, and `signoff run --only lock,design,bench,mutants` |
| `make synth floorplan place cts grt route finish` | the flow by stage; a stage reruns only when the content of its inputs changes |
| `make model` | the Murphi models (outside CI) |
| `make netlist-checks` | scan shift, unknown outputs after reset and BIST on the newest layout netlist |
| `make signoff` | every level from a clean checkout to GDS and the whole sign-off |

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
