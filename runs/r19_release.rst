Release 1.5, second layout
==========================

The first layout of release 1.5 (commit f828e01, ``r18_release.rst``) was not signed off. Simulation at the ports
then showed two hangs of pass 2 and a pin start of the memory BIST held a cycle too long, all brought by the
release's own repairs, and a loss of rate on mixed data and on edited copies. The hangs and the held start are
repaired, each with a test that fails on commit 4d20ae4 and passes on the repair, and the block is laid out again
from synthesis at release 1.2's outline, pins and port budgets. The rate is measured by new runs and stays open.
The runs below were made in working folders with the router's 8 threads. Figures at SS and FF rest on the
abstract SRAM models and are estimates.

Candidate allocated a beat late
-------------------------------

The line fetch registers, a cycle ahead, whether a second candidate of the same allocation beat follows the one
at the head of its queue, so that the compare pointer waits for it. That flag counted only entries already
written. A candidate written into the queue in the cycle before the head was taken was missed, the compare
pointer compared the beat, and the candidate was allocated a beat late with the start line of the beat before.
Its lines then reached it one line out of step, and the compare waited for a line that had passed. The flag now
counts an entry that arrives in the same cycle, with the arriving beat as the beat behind the head (commit
99c3d9b).

The testbench's ``queue_arrival`` case is an 8-byte pattern with one anchor in every lane group, all of one hash,
with 40 anchor windows of other buckets written over it every 48 to 240 bytes, and every DRAM response after one
cycle. On commit 4d20ae4, in the seed-8 run of the sign-off's bench list:

.. code-block:: text

   ERROR cycle 35071: queue_arrival stalled : beat 814 of 896 taken, word 261 of 380 received, 0 memory transfers open

With the repair it completes and its 380 token words equal the model's. Eight other draws of the same kind, made
outside the project, failed on commit 4d20ae4, five with wrong token words and three stalled, and passed on the
repair.

Held line at a rewind
---------------------

A line that the pool pops ahead of its beat waits in a hold register until the next compare. When the compare
pointer waited at the horizon, a candidate of that beat could still arrive, take a free comparator and rewind the
fetch. Its start lines were then fetched behind the held line, the start steps waited for the hold to clear, and
only a compare could clear it. A rewind now drops the held line with the other lines in flight, and the context
that owned it steps back one line to fetch it again (commit 99c3d9b). The specification's rewind paragraph says so.

The ``horizon_pop`` case runs three segments of random data with runs of short patterns, at DRAM latencies of 1 to
100 cycles with responses of different IDs out of order and random ready on every port. On commit 4d20ae4, in the
seed-1 run of the bench list:

.. code-block:: text

   ERROR cycle 55587: horizon_pop stalled : beat 3299 of 3624 taken, word 486 of 596 received, 0 memory transfers open

It passes on the repair. Of thirteen such draws written outside the project, five stalled on commit 4d20ae4 and
all passed on the repair. The first repair alone did not cure them, and the second alone cured the one tried.

Pin start after a run
---------------------

The span resolver's drained flag was reset to 0, so after the functional reset at the end of a BIST run it read
0 for one cycle although no word was left, and a pin start sampled in that cycle was held a cycle. It now comes
out of reset set (commit 1db26ff). The ``bist_restart`` test starts a run from the pins at cycle 1 and again at
cycle 2,571, 2,572 and 2,575, and checks ``bist_done`` and ``s_axis_tready`` against the integration notes'
table:

=================================  ===================================  ===================================
second start sampled at cycle      commit 4d20ae4                       repair
=================================  ===================================  ===================================
2,571                              5,141 and 5,398: fail                5,140 and 5,397: pass
2,572                              5,141 and 5,398                      5,141 and 5,398
2,575                              5,144 and 5,401                      5,144 and 5,401
=================================  ===================================  ===================================

Rate of pass 2
--------------

``make repeat-rate`` now runs three cases at 300 cycles of DRAM latency, each against full rate (2.05 cycles a
beat in the bench) and, on 256 KiB, against the drain limit of 4,096 cycles: the short periods (8, 64 and 128
bytes), ``repeat_mixed`` (120 copies of 200 to 2,000 bytes within 256 KiB of random data; generator seed 44, the
only one of seeds 1 to 48 that missed the rate) and ``repeat_edits`` (32 copies of an 8 KiB block with one byte
changed in each). On commit 2c614eb:

==================  ============================  ======================  =========
case                pass 2                        pass 1 start to status  drain
==================  ============================  ======================  =========
``repeat_periods``  26.8 cycles a beat (8-byte    stopped                 stopped
                    period), run stops there
``repeat_mixed``    2.079 cycles a beat           69,234 cycles           3,698
``repeat_edits``    2.322 cycles a beat           74,370 cycles           8,834
``repeat``          2.000 cycles a beat           67,843 cycles           2,307
==================  ============================  ======================  =========

The figures were the same on commit 4d20ae4. The miss stands in the pending list as ``repeat_rate``.

Where the time goes was counted in a copy of the testbench with a monitor of the verifier (not committed), at 300
cycles:

* Edited copies: 30 rewinds, each of which stalls the compare pointer for about one DRAM latency (318 cycles) while
  the start steps wait for the lines fetched again. They account for the cycles over the budget.
* Mixed data: 17 rewinds (5,407 cycles), and the eight-entry candidate queue fills with the candidates of one copy,
  so the look-ups and then the input stall, the lead of the head over the compare pointer falls to about 350
  beats, and candidates that take a free track wait for their start lines (11,974 cycles).
* Short periods: no rewind. Every candidate holds one of the seven fetch contexts until it is allocated, so the
  look-ups stall (18,932 cycles on the 8-byte period), the lead falls to 34 beats, and the compare pointer waits
  for the chain's own lines (16,852 cycles). Each candidate also takes an allocation cycle.

Two trials were run on copies of the RTL and are not in the design:

* The pass-over threshold of 128 compared beats in place of 16 brought ``repeat_mixed`` to 2.015 cycles a beat
  (drain 2,718) and kept ``repeat`` at 2.000 (2,431), but left ``repeat_edits`` at 2.285 (8,442). A threshold of 64
  gave 2.038, 2.393 and 2.000.
* A candidate queue of 16 entries, with the fetch fetching the first new offset that it meets while a long chain
  runs (while the look-ups lead by 128 beats or more), brought ``repeat_edits`` to 2.000 (drain 2,414, 2 rewinds)
  and ``repeat_mixed`` to 2.007 (2,507), and the workload's drain from 2,572 to 2,172, with every run of the bench
  list passing and the records unchanged. The 8-byte period stayed at 11.6 cycles a beat and the 64-byte at 3.13.
  It was not synthesized; it adds about 790 registers and a level of multiplexing on the queue's head.

Short periods need more than a change of timing: a candidate that holds no fetch context until it needs lines, a
drop that takes no compare cycle, and a longer lead than the queue can hold. A rule that drops a candidate whose
earlier position equals that of one of the last kept candidates was tried in the reference model only: with one
such position it costs the workload 0.75% of its match bytes and the mixed case 1.4%.

Mutants
-------

The mutant check of the CI run on commit 2c614eb left three survivors in control. Bit 2 of the constant 64 in
track 1's piece step (a step of 68 or 60 beats) is now caught by the ``track_pieces`` case, a span of four pieces
on track 1, which both hand-made mutants fail (``token word 390 is ..., expected ...``) and the RTL passes (commit
c2ebff5). ``~seen_closed`` stuck at 0 in the resolver's tail acts only where a span starts at or past the bytes
received while the segment is open, which the byte count reaches only on a segment of 4 GiB, beyond the
specification's limit. ``~fetch_step`` stuck at 1 in the line fetch's ``decide`` writes, at an entry's second
start step, the values that its first step wrote. A probe over the twelve runs of the bench list and eight more
found no cycle in which either mutant changes a value. Both are shown by reasoning and the probe, not proved.

Clock check
-----------

The flow of commit 2c614eb fails the project's clock check on its routed layout (``make check-clock``):

.. code-block:: text

   FAIL: slow: 1068 port registers 318.5 to 366.0 ps, within 32.8 ps of the register mean 333.2 ps (limit 30)
   FAIL: slow: 42 macros clocked -23.9 to 25.0 ps from their registers, slew 22.3 to 30.6 ps (2 outside +20/-30 ps or over 60 ps, such as u_verify.g_dline[0].u_dline_ram.g_256x128.u_macro)
   FAIL: fast: 42 macros clocked -12.7 to 33.3 ps from their registers, slew 13.3 to 15.6 ps (8 outside +20/-30 ps or over 60 ps, such as u_hist.g_row[0].u_row_ram.g_256x32.u_macro)

The two delay-line macros hang behind channel buffer 7, which the tree stage hung on ``clknet_leaf_12_clk`` 118 um
away, because the candidates it weighs are the gates' own nets and the nets one level above them. The 96 ps of
wire on their branch, against 59 ps on their registers', puts them 25.0 ps late at SS and 33.3 ps at FF. The late
port register, ``u_index.u_lookup.ram_ce[1]``, stands on a leaf of four registers with no other leaf within 40 um
that brings it nearer the mean. Release 1.5's first layout passed the same check (24.9 ps), so the miss follows the
new placement.

Two repairs were tried and are not in the design:

* Every ungated tree net within 100 um of a channel as a candidate for its buffer, in the tree stage. Channel 7
  then hung 82 um away and the delay-line macros came within bounds, but the rebuilt tree put eight bucket-cache
  macros 24 to 27 ps late at SS, and the port registers at 35.7 ps.
* In the routed repair, a late macro behind a channel buffer moves the whole channel to the tree net within 100 um
  that brings it nearest its aim, and a port register over 25 ps from the mean looks for a leaf within 60 um. On a
  copy of the release run's routed layout every macro then stood within bounds at both corners (-25.1 to +11.7 ps
  at SS, -12.7 to +19.3 at FF), but ``ram_ce[1]`` found no leaf, and setup fell to -18.2 ps on the clock-gate
  enable of a delay-line macro, whose gate the move had clocked earlier.

The miss stands in the pending list as ``clock_tree``. The sign-off's own bound on the port registers is given
with the release run below.

Release run
-----------

A clean clone of commit 2c614eb, with the locked files beside it and an empty ``HOME``, ran ``make signoff`` in
3 h 30 min. The flow, the views check and every sign-off item passed except ``clocks``:

.. code-block:: text

   FAIL  clocks       10 of 15 items passed, 10597 s
           fail port_skew/func/SS/clk: 0.036939 ns (at most 0.03545), u_index.u_lookup.ram_ce[1]$_SDFF_PP0_/CLK at 0.3465, mean 0.3095; 1 of 1067 port registers over
           fail slew/func/TT: 67.014 ps (at most 60), spare_c55_flop_1/CLK; 12 of 28675 pins over
   SIGNOFF FAIL lrm (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same two items failed in ``bist`` (port skew at SS) and in ``shift`` and ``bist`` (slew at TT). The port
register is the clock check's late one, the first flop of scan chain 0. The twelve pins over the slew limit at TT
are four spare flops (``spare_c55``, ``c10`` and ``c9``) and eight registers of the bucket cache, the collars'
command registers of macros 4 to 7 and ``u_lookup.ram_ce[2]``, at 63.3 to 67.0 ps. The flow's own checks read no
register's clock slew, and the routed repair mends none, so neither was seen before the sign-off. Both stand in
the pending list (``lrm:clocks:port_skew/*``, ``lrm:clocks:slew/*``), and the release is not signed off.

Of the own checks, the rate runs missed as listed, the flow, spare, scan, BIST and equivalence checks passed, the
clock check failed as above, and the hold gap failed on macro inputs by 0.38 ps:

.. code-block:: text

   class             ends    median   1st pct       max     least   here only
   macro input        746      2.55      6.83      8.38      0.11           0
   hold gap: macro input, largest gap 8.38 ps, floor 8 ps: FAIL

The sign-off's hold passed at +3.9 ps at FF, so no end misses, but the routed repair's floor for macro inputs no
longer covers the largest gap between the two readings. It stands in the pending list as ``hold_gap``. Since the
clock check failed, ``make signoff`` left out the constraint and floorplan checks that followed it in the same
call. Both were run afterwards in the same clone and passed, and the target now keeps going after a failed check
(commit 8b0d818).

=================================  ===========================================================================
item                               release run
=================================  ===========================================================================
setup at SS, ``func``, ``bist``    +4.6 ps; TT +77.8 ps, FF +84.7 ps; ``shift`` +2.64 ns
hold in every mode                 +3.9 ps at FF, +12.1 ps at TT, +19.6 ps at SS
workload power at SS (estimate)    156.5 mW
static IR drop                     0.57% on VDD, 0.62% on VSS
hold buffers                       3,321 cells named ``hold*`` in the final DEF
synthesized cells                  123,837 (sign-off's count), 28,521 registers on the scan chains
repeated block, 256 KiB            67,843 cycles, drain 2,307; workload drain 2,572
mutants                            item passed with six survivors; ``cap_beat``'s is caught since c2ebff5
=================================  ===========================================================================

``runs/signoff.csv`` comes from this run. The views check passed at the frozen outline and release 1.2's 1,007 pin
shapes. A clean-clone CI run of commit 04fa24d, whose flow gives the same layout, passed ``make ci`` in 61 min
beside the release run.

Not checked
-----------

No sign-off or flow has run on a change of the clock tree or the routed repair that mends the ``clocks`` item, the
clock check or the hold gap. The trials above ran on working copies and were not judged by the sign-off. The rate
prototype was not synthesized. The bench's runs of ``queue_arrival`` and ``horizon_pop`` hold one draw each of
their kind, and the thirteen and eight draws of the repairs' own tracing were not committed.
