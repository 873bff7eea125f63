Release 1.5 run record
======================

Release 1.5 repairs three faults of release 1.4's RTL and two constraints that timed less than the specification
states, and lays the block out again from synthesis at release 1.2's outline, pins and port budgets. Each repair
has a test that failed on release 1.4 and passes on the repair. The runs below were made in working folders on the
commits named, with the router's 8 threads. Figures at SS and FF rest on the abstract SRAM models and are
estimates.

Pass 2 after two pass 1 segments
--------------------------------

The controller kept one pass 1 valid flag and the tag of the last completed pass 1, and every pass start cleared
the flag. A pass 2 of the first of two pass 1 segments therefore set error bit 2, the presweep zeroed the sketch,
and the pass emitted literals only. The controller now keeps one bit for each of the 256 tags, set when a pass 1
of that tag completes and cleared by reset, the functional reset and every pass 2 start (commit 16d8c0d). The
reference model kept one tag too and was changed the same way; its output on every earlier case stayed equal.

The testbench's ``tag_order`` case (clear two index regions, pass 1 with tags 1 and 2, pass 2 with tag 1, status)
checks from the specification that error bit 2 is clear and that pass 2 emits matches, and compares every record
with the model. On release 1.4's RTL:

.. code-block:: text

   ERROR cycle 10715: tag_order: the status record has error bit 2 set (...040103)
   ERROR ...: tag_order: the pass 2 emits no match record

It passes on the repair, in the seed-7 review run of the sign-off's bench list.

Token word withdrawn by a BIST run
----------------------------------

A pass or a status record completed with its last word still in the token output register, and neither the
configuration beat's BIST start nor the pin start waited for it. The functional reset at the end of the run
cleared ``tok_valid`` whatever ``tok_ready`` was. The span resolver now gives a registered ``tok_drained`` (no word
in the resolver or on the port), and both starts wait for it (commit 3f63ba8). The interface's Token port section
states that ``tok_valid``, once high, stays high until the word is taken and only ``rst_n`` lowers it.

The testbench's ``token_hold`` test holds ``tok_ready`` low for 4,000 cycles on the last word before each BIST
start: after a pass 2, after a status record, and before a run from the test pins. An assertion and the handshake
checker require ``tok_valid`` and ``tok_data`` to hold until the word is taken. On release 1.4's RTL:

.. code-block:: text

   ERROR cycle 7883: token port valid fell without a transfer

2,828 cycles after the word first showed, and 2,625 cycles for the run from the pins alone. It passes on the
repair, in the seed-5 BIST run.

Repeated data
-------------

Pass 1 had two limits. The write-combining buffer read the four slots of a line for every anchor, so it took an
anchor every two cycles, and the sketch joined an anchor only to the one update in flight, so three or more
hashes in turn took an update every two cycles. The insert now drops an anchor whose bucket and check bits equal
one of the last four anchors at one a cycle, a drop that the sequential rule of the final index also makes
(commit 5c074b9), and the sketch gathers the increments of four hashes in pending entries that go to the macros as
one update each (commit c73a0af).

In pass 2 every repetition of an anchor takes the earliest copy and so a new offset inside the chain that the
first repetition started. It took a free comparator and had its lines fetched, only to be covered at its window
beat. The verifier now drops such a candidate at its allocation beat while a chain is running (commit d7fbffe),
the line fetch passes over its lines while a chain that has run 16 compared beats is running and rewinds when one
is taken after all (commits 173455b, 38c2ddf), and an allocation no longer blocks the next cycle (commit e9aa7b6).
The rule change was reviewed from the requirements and the specification alone (design review, rows 49 to 55).
It costs the workload run about 5% of its match bytes (102,257 to 97,039 in the model's records).

A stall came with the line fetch. A start of lines decided in the cycle before a rewind outlived the rewind, so
an offset's lines were never requested, and the comparator that waited for them held the allocation that would
have freed the ring. The bench's workload run stalled on seeds 1, 3, 4 and 8 of 8 once the pass 1 change had moved
pass 2's timing:

.. code-block:: text

   ERROR cycle 48401: workload stalled : beat 18232 of 32771 taken, word 962 of 10514 received, 0 memory transfers open

A rewind now voids that start (commit 51bb4d2). No directed case holds this race; the workload run met it on 4 of
8 seeds.

The testbench's ``repeat`` test runs 262,144 bytes made of one random 4 KiB block repeated 64 times at 300 cycles
of DRAM latency, prints ``FIGURE repeat_segment_cycles`` and ``FIGURE repeat_segment_bytes`` from the pass 1 start
to the status record, and fails above 4,096 cycles of drain. ``repeat_rate`` runs a 16-byte pattern with two
anchors of different hashes through pass 1 and fails below 8 bytes a cycle.

=========================================  ===================================  ===================================
run                                        release 1.4's RTL                    release 1.5
=========================================  ===================================  ===================================
``repeat``, both passes                    73,515 cycles, drain 7,979: fail     67,843 cycles, drain 2,307: pass
``repeat``, pass 2 from beat 1,040         2.27 cycles a beat                   2.000 cycles a beat
``repeat_rate``, pass 1, two hashes        1,913 cycles for 7,728 bytes: fail   8 bytes a cycle: pass
``make repeat-rate``, pass 2, 8-byte       27.9 cycles a beat: fail             26.8 cycles a beat: fail
period at 300 cycles
workload drain                             2,295 cycles                         2,572 cycles
=========================================  ===================================  ===================================

Pass 2 on short periods still misses full rate. The short-period run (8, 64 and 128 bytes at 300 cycles) stops at
its first slow segment, so its figure is the 8-byte period's. Every new offset holds one of the seven fetch
contexts from its look-up until its allocation, so with a new offset at every repetition the look-ups, and then
the input, stall with a few candidates ahead of the compare pointer, and the fetch cannot run far enough ahead to
hide the latency. A scheme in which a passed-over candidate holds no context was not found safe from stalls in the
time. The run stands apart from the sign-off's bench list, whose every run must pass for the mutant check, as
``make repeat-rate``, and is open in ``signoff/pending`` with its figure.

Constraints
-----------

``set_timing_derate -cell_delay`` on the macros derated their delays but not their checks, so the setup and hold
checks at every macro input stood at the typical 50 ps. The clock and shift constraints now also derate the
macros' checks (``-cell_check``, late 1.10 and early 1.10), which gives 55 ps of setup and of hold. The shift
constraints held ``test_mode`` and ``scan_en`` at 1, and a clock gate whose test enable is held at 1 passes no
clock in the timer, so the shift paths and captures of every gated register went untimed. They now leave the two
pins free as ports at 4 ns, like every other port at the 10 ns clock (commit 5cc63c1).

``make check-constraints`` reads each mode's constraints in OpenROAD's timer on the layout and fails on a
register without a clock, an end without a constraint, or a macro check that is not 1.10 times the library's 50
ps. On the placed layout of release 1.4's RTL, with release 1.4's constraints and then with the new ones:

.. code-block:: text

   FAIL: oldshift: 18755 ends without a constraint
   FAIL: oldshift: u_hist.g_row[0].u_row_ram.g_256x32.u_macro/ce_in has no setup check
   FAIL: oldfunc: u_hist.g_row[0].u_row_ram.g_256x32.u_macro/ce_in setup check 50.00 ps, expected 55.00
   FAIL: oldfunc: u_hist.g_row[0].u_row_ram.g_256x32.u_macro/ce_in hold check 50.00 ps, expected 55.00
   pass: shift: 0 ends without a constraint
   pass: func: u_hist.g_row[0].u_row_ram.g_256x32.u_macro/ce_in setup check 55.00 ps, expected 55.00

Release 1.4's RTL laid out with the new constraints (run c1) passed the sign-off's slack item, 54 of 54: setup
+11.5 ps at SS and hold +4.7 ps at FF in ``func`` and ``bist``, and in ``shift`` setup +3.31 ns (release 1.4:
+5.65 ns with the gated registers untimed) and the same hold.

Mutant check
------------

The sketch's pending entries first wrote one array from four gated clocks. The mutant check's prover could not
read the memory cell that synthesis made of it (``Cannot find the model for subcircuit $mem_v2``), so it proved
no mutant equivalent, and two mutants that release 1.4's run had proved equivalent (``rtl/lrm_bist.sv``
``second_op`` and the anchor queue's copy of the read pointer) counted as survivors: 25 of 30 caught against 26.
Each entry's hash is now a register of its own generate block, as in the anchor queue (commit f448952).
With it the mutant check passed: 27 of 30 caught over all modules and 17 of 20 in control, the two mutants above
proved equivalent again. The survivors over all modules are release 1.4's: ``end_term[23]`` and the hash's
``group_high`` bit 12, which need segments of 128 MiB and more, and ``scan_en`` stuck at 0 in a collar's test
enable, which acts in no mode that the specification allows. In control, ``~seen_closed`` of the resolver's tail
survives as before, and two are new: bit 2 of the constant 64 in track 1's ``cap_beat`` (a piece cap of 68 beats,
which release 1.4's bench caught in the seed-6 review run) and ``~fetch_step`` stuck at 1 in the line fetch's
``decide``. No better test for them was written.

Clock check and views check
---------------------------

The first clean-clone integration run of the merged sources (commit 140253f) failed the clock check at SS:

.. code-block:: text

   FAIL: slow: 1070 port registers 308.9 to 366.8 ps, within 33.7 ps of the register mean 342.7 ps (limit 30)
     earliest port register u_index.line_data[111]$_DFF_P_/CLK                            308.9

``line_data[111]`` is the first register of a scan chain, so ``scan_in`` makes it a port register, and it sits with
24 other ``line_data`` registers on a leaf below ``u_index.u_line_gate``. The leaf stood -17.2 ps from the mean
when the tree stage planned its delay buffers and -32.2 ps once global routing had rerouted the gate's long leaf
nets. A register below a gate cannot move to another leaf, and its gate as a whole was within the 15 ps of the
delay rule, so neither the tree stage nor the routed repair moved it. The routed repair now slows the leaf buffer
of such a register by a threshold of the same size, which keeps its layout and wires (commit f828e01):

.. code-block:: text

   eco: u_index.line_data[111]$_DFF_P_/CLK -34.2 ps off the register mean below a clock gate, its leaf buffer now BUFx6f_ASAP7_75t_L, -25.6 ps
   pass: slow: 1070 port registers 317.8 to 366.8 ps, within 24.9 ps of the register mean 342.7 ps (limit 30)
   pass: fast: 1070 port registers 199.7 to 243.9 ps, within 22.3 ps of the register mean 221.6 ps (limit 30)

On that layout the hold rounds of the routed repair left setup at -1.4 ps, so setup is now mended again in any
round that ends with a miss, which gave +2.3 ps in the flow. A delay rule for gated leaves of port registers in
the tree stage was tried first and planned nothing, since the chain's register is the only port register of its
leaf.

The views check expected the shift constraints to hold ``scan_en`` and ``test_mode`` at 1, and failed on the
package of the first release run: ``FAIL: shift constraints: clk period 10000.0 ps (expected 10000.0), held
nothing (expected scan_en 1, test_mode 1)``. It now expects no held pin in shift, and passed on the same package.

Slew on two long nets
---------------------

The release run of commit f828e01 failed the sign-off's electrical item in every mode:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_axi.u_w._0694_/A 0.3995 ns (at most 0.32), remap28744/A 0.3346 ns (at most 0.32)

Both are flop outputs with long nets to large inverters near the south edge: ``u_axi.front_data[75]`` drives an
``INVx13`` of the write-data slice over 285 um, and ``u_index.u_writeout.request_head`` a ``CKINVDCx16`` over 254
um. The flow's own extraction read 411 ps at the first, but no repair after routing looked at slew. The routed
repair now buffers every net over its slew limit in its first round, with a 10% margin (commit 45bcdd1). On a copy
of the release run's routed layout it read

.. code-block:: text

   eco: routed, 3 pins over their slew limit
   eco: round 1, 0 pins over their slew limit after the repair of slew
   eco: 18 threshold swaps and 33 sizes for setup, 3 rounds, 268 buffers added

with +2.0 ps of setup at SS and +7.1 ps of hold at FF in the flow, and the flow and clock checks passed on it.
The sign-off's electrical and slack items on that layout, after the finish step:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1622 s
   PASS  slack        54 of 54 items passed, 1627 s
   figures: period_ns=0.709 setup_slack_ns=0.004299 hold_slack_ns=0.002276

A clean-clone CI run of commit 4209d98, which holds the repair, passed ``make ci`` in 52 min. No whole sign-off has
run on this layout, so the slew row stays in the pending list.

Runs
----

======  ===============================================================  ==============  ==============
run     change                                                           setup SS        hold FF
======  ===============================================================  ==============  ==============
t1      release 1.4's RTL with the new constraints                       +11.5           +4.7
t2      t1 with the tag record, the held BIST start, the running-chain   +7.8            +4.8
        rule
t3      t2 with pass 1 at one anchor a cycle, the verifier's second      +5.9            +4.0
        round and the tests
======  ===============================================================  ==============  ==============

Each figure is the sign-off's slack item, 54 of 54 items passed in every mode, in picoseconds. In ``shift`` setup
was +3.31, +3.11 and +3.12 ns at SS with the gated registers timed, and hold equalled ``func``'s. The flow's own
final setup at SS read +4.0, +7.1 and +0.9 ps. Run t3's worst flow path runs from a write-combining buffer macro's
read data to ``u_index.capture_entry``, where the macro is clocked 56 ps after its capture flop.

Release run
-----------

A clean clone of commit f828e01, with the locked files beside it and an empty ``HOME``, ran ``make signoff``. The
flow and the views check passed, and the sign-off gave these items:

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, bench, equiv, coverage, crossings, lvs, parasitics
   FAIL  electrical   10 of 19 items passed, 2682 s
   PASS  slack        54 of 54 items passed, 2699 s
   PASS  corners, rtl, power, macros, gatesim, ir, routing, drc, mutants

When this record was written, 2 h 50 min after the run started, the sign-off's timing audit of the ``bist`` mode at
SS was still running, so the verdict line, its figures (the workload power among them) and ``runs/signoff.csv``
had not been written, and the own checks that ``make signoff`` runs after the sign-off had not started.
``runs/signoff.csv`` therefore still holds release 1.4's run. A clean-clone CI run of the same commit passed
``make ci`` in 45 min, which runs the flow, clock, constraint, floorplan and spare checks, the early sign-off,
equivalence and the netlist checks on the routed layout before fill, and the views check passed in the release
run itself. With the electrical item failed, the verdict cannot be a pass.

=================================  ===========================================================================
item                               release run
=================================  ===========================================================================
setup at SS, ``func``, ``bist``    +4.5 ps; TT +78.0 ps, FF +112.7 ps; ``shift`` +3.57 ns
hold in every mode                 +2.3 ps at FF, +11.8 ps at TT, +14.1 ps at SS
static IR drop                     0.57% on VDD (3.58 mV)
slew                               2 pins over in every mode, 399.5 ps at SS against 320 (open)
hold buffers                       3,008 cells named ``hold*`` in the final DEF
repeated block, 256 KiB            67,843 cycles, drain 2,307 (bench run ``latency,repeat``)
=================================  ===========================================================================

The hold buffers rose from 2,054 to 3,008. The macro inputs' hold check grew from 50 to 55 ps with the derate, and
the RTL added about 1,200 registers; the buffers were not split by path class for this record.
