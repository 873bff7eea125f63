ECO 1 run record
================

ECO 1 adds the bytes under the match records of the last pass 2 to status word 0, bits 63:32, on release 1.2's
final routed database (specification, sections "Configuration, status and errors" and "ECO 1: match
coverage"). Release 1.2's RTL, bench, cases, constraints and flow scripts stay as released, and ``make`` still
builds its final layout. The change lives in ``eco/``: the patch of the RTL, model, bench and cases, applied to a
copy in ``build/eco1/src``, and the scripts that edit release 1.2's ``6_final.odb`` step by step into
``build/eco1/flow``. ``signoff/lrm_eco1.toml`` judges the patched copy and the ECO layout with release 1.2's
limits and a frozen table.

Synthesis of the change
-----------------------

The patched RTL is synthesized whole, by the release's synthesis script, into ``build/eco1/synth``. That netlist
is ``files.synth`` of the ECO configuration, the reference of its equivalence check. The script
``eco/eco1_cone.py`` takes from it the fan-in cones of the new registers, back to registers and ports:

.. code-block:: text

   cone: 32 registers, 188 cells, 194 nets

The cone holds the adder (six full adders on the carry of the low bits, the increment of the upper bits) and a
copy of the record counters' enable and clear, whose leaves are the tail's decision registers, the words unit's
queue count, the pass-start registers and the reset stage. Synthesis merges status word 0's new bits into the
word multiplexer of ``held_data``, so the terms have no count of their own there. They are built by the script
from the released multiplexer: an AND3 and an OR2 a bit, two select cells, one inverter for each of the two load
selects and one for each of the four count bits that the cone does not invert already (72 cells). The change alone
is therefore 292 cells, and the goal on cells added is twice that, 584.

ECO steps
---------

Each step saves its database in ``build/eco1/flow/results/asap7/lrm/base``.

=====================  ===================================================================================
step                   what it does
=====================  ===================================================================================
``eco1_0_start``       copy of release 1.2's ``6_final.odb`` and its constraints
``eco1_1_logic``       new cells created and connected, placed round the tail's length registers, legalized
                       with every released cell locked, and repaired for setup on their own nets
``eco1_2_route``       incremental global route, wires removed on the touched nets alone, detailed route
``eco1_3_repair``      threshold swaps for setup, hold buffers on the ECO's ends, routed again
``6_final``            fill, the final report on extracted wires, GDS with the L-shaped boundary, DEF, netlist
=====================  ===================================================================================

The logic step places the new flops and the cone at the mean of the pins that they share nets with, counting
a released pin further than 30 um from the tail's length registers as if it were there. The first try (run e1),
without that bound and without a repair of the new logic, spread the adder from x = 102 to 298 um, because its
clear reads the pass-start registers at x = 91 um, and the routed count then missed setup by 429 ps at SS, 900 ps
of it in six full adders whose output slew reached 226 ps. Runs e2 and e3 and the release run have the bound. The repair of the new logic runs on placement
estimates, with every released cell and untouched net held, and with the released paths taken out of timing for
that repair alone:

.. code-block:: text

   [INFO RSZ-0051] Resized 254 instances: 14 up, 0 up match, 20 down, 220 VT
   [INFO RSZ-9903] Rebuilt 7 cones of logic
   eco: setup on placement estimates, u_resolve.u_tail.match_bytes* 90.0 ps, u_resolve.held_data* 15.3 ps
   eco: 323 cells added, 8 leaf clock nets take new flops
   [INFO GRT-0752] Incremental routing of 422 nets left an overflow of 25. Rerouting them with the nets around the congestion, in up to 3 passes.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 422 nets routed again

The 32 flops hang on eight ungated leaf nets, four on each, at most 24.5 um from the mean of the leaf's
registers. Each joins its chain just ahead of the nearest register of its own leaf, so the chains grow to 1,710,
1,718 and 1,722 flops, and the 16 chains hold 1,706 to 1,722 flops (0.9% spread).

The repair step extracts the routed layout and reads the ECO's ends at both corners: the new flops' data and scan
inputs, ``held_data[63:32]``, and the data and scan inputs of every register on the eight leaves (848 ends).

.. code-block:: text

   eco: routed, 848 ends, setup -3.0 ps at slow, hold 6.7 ps; whole layout setup -3.0 ps at slow, hold 16.5 and 6.7 ps
   eco: after 3 threshold swaps, 848 ends, setup 4.1 ps at slow, hold 6.7 ps; whole layout setup 3.2 ps at slow, hold 16.5 and 6.7 ps
   eco: round 1, u_verify.u_line_fetch.cnt_candidates\[20\]$_SDFFE_PP0P_/SI hold 7.5 ps, setup 546.4 ps, 1 buffers
   eco: round 1, u_hist.ha_pos\[9\]$_DFFE_PP_/SI hold 6.7 ps, setup 525.2 ps, 1 buffers
   eco: round 1, u_hist.ha_pos\[14\]$_DFFE_PP_/SI hold 6.8 ps, setup 524.7 ps, 1 buffers
   eco: round 1, 3 buffers, 848 ends, setup 4.1 ps at slow, hold 8.1 ps; whole layout setup 3.2 ps at slow, hold 18.2 and 7.1 ps

The three ends that took a hold buffer are scan inputs on touched leaves, which the release's repair had left
between its floor of 6 ps and the ECO's floor of 8 ps. The whole layout's FF hold of 7.1 ps is at released ends
that the ECO does not touch, as in release 1.2.

Terms into held_data
--------------------

In run e2 the term was one AO31 a bit at the flop's data input, whose OR input carried the word. The word's path into
``held_data[59]`` is release 1.2's latest path family, and the AO31 cost it about 72 ps at SS: the routed
layout missed setup by 12.5 ps there. Threshold swaps left it at -6.0 ps. In run e3 and the release run an AND3 of load select, status
word 0 select and count bit, off the word's path, and an OR2 at the data input cost the word 28.8 ps instead (``eco1_term_30`` on ``held_data[62]``). The
three threshold swaps of the repair step take the rest back on released cells, which keep their layout, place and
wires.

Paths through the new logic
---------------------------

Flow's final report on extracted wires, SS, setup:

.. code-block:: text

   u_resolve.u_tail.match_bytes[30]$_SDFFE_PP0P_/D  945.98  931.80   14.18 (MET)
   u_resolve.held_data[62]$_DFFE_PP_/D              968.60  964.64    3.96 (MET)

   Startpoint: u_ctrl.cfg_pass[0]$_SDFFE_PP0P_
   Endpoint: u_resolve.u_tail.match_bytes[30]$_SDFFE_PP0P_
     65.0  406.3 v u_ctrl.cfg_pass[0]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)
     59.9  466.2 v load_slew35539/Y (BUFx2_ASAP7_75t_SL)
    137.8  604.0 v load_slew35540/Y (BUFx3_ASAP7_75t_L)
     60.3  664.3 v eco1_cell_185/Y (AND2x2_ASAP7_75t_SL)
     ...
     24.2  931.4 ^ eco1_cell_182/Y (AOI21x1_ASAP7_75t_L)
           14.2   slack (MET)

   Startpoint: u_resolve.u_words.high_held$_DFFE_PP_
   Endpoint: u_resolve.held_data[62]$_DFFE_PP_
     38.6  935.7 v u_resolve._6811_/Y (AO32x1_ASAP7_75t_L)
     28.8  964.5 v eco1_term_30/Y (OR2x2_ASAP7_75t_L)
           4.0   slack (MET)

The count's latest path starts at the pass-start register, 200 um away, and reaches the count through the
released buffers of that net. Hold of the ECO's ends at FF is read by the sign-off below.

Frozen check and sign-off
-------------------------

The release run cloned the repository at commit 5ee89bd into an empty folder beside the locked files, linked
``build`` to an empty folder and ran ``make signoff`` with an empty ``HOME``. It started at 17:33 UTC on
2026-12-24 and ended after 2 h 52 min with exit status 0 and ``make signoff: every check passed``.
``signoff/pending`` is empty in this commit.

=============================================  ============================================================
step                                           outcome
=============================================  ============================================================
release 1.2's flow, synthesis to GDS           final DEF equal byte for byte to release 1.2's release run
release 1.2's views and whole sign-off         SIGNOFF PASS ``lrm``, 28 passed, lock judged and passed
release 1.2's own checks                       flow, clock at SS and FF, floorplan (14 items), equivalence,
                                               scan trace and shift, x-propagation, BIST with 42 faults
ECO steps and their views                      ECO final DEF equal byte for byte to run e3's; views check
                                               passes its 31 items
ECO's whole sign-off (``-j 6``, ``--record``)  SIGNOFF PASS ``lrm_eco1``, 29 passed, frozen table and goals
ECO's own checks                               flow, clock at SS and FF, floorplan (14 items), gate slack,
                                               equivalence (EQUIVALENT), scan trace and shift through all 16
                                               chains, x-propagation on RTL and netlist, BIST clean and with
                                               each of 42 faults
=============================================  ============================================================

The ECO's sign-off summary (excerpt):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 340 s
   PASS  frozen       5 of 5 items passed, 529 s
   PASS  rtl          6 of 6 items passed, 587 s
   PASS  electrical   19 of 19 items passed, 1045 s
   PASS  slack        54 of 54 items passed, 1059 s
   PASS  power        3 of 3 items passed, 1945 s
   PASS  ir           2 of 2 items passed, 2550 s
   PASS  gatesim      24 of 24 items passed, 2713 s
   PASS  routing      6 of 6 items passed, 3133 s
   PASS  mutants      2 of 2 items passed, 3898 s
   PASS  drc          3 of 3 items passed, 3999 s
   PASS  clocks       15 of 15 items passed, 4456 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS lrm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================================  =====================  =====================  =============================
figure                                          release 1.2            release 1.3            limit or goal
==============================================  =====================  =====================  =============================
cells added, removed, moved (frozen)            -                      326, 0, 0              at most 584, 0, 0
cells resized (threshold swaps), nets rerouted  -                      3, 579
setup at SS, func and bist                      +4.6 ps                +4.8 ps                at least +1.8 ps
setup at TT, FF; shift at SS                    +90.5, +136.9 ps;      +90.5, +137.6 ps;
                                                +5.66 ns               +5.66 ns
hold at FF, TT, SS, every mode                  +3.3, +12.1, +17.8     +3.4, +12.1, +17.8     0 (1.987 ps at FF)
workload power at SS (estimate)                 154.2 mW               154.3 mW               at most 160 mW
static IR drop, worse rail (estimate)           0.60%                  0.60%                  3%
registers, synthesized cells                    27,299; 117,671        27,331; 117,472
placed cells, cell area                         138,731; 20,630 um2    139,057; 20,667 um2
port skew, clock slew                           24.5 ps, 41.75 ps      24.4 ps, 41.75 ps
mutants, control mutants                        90.0%, 95.0%           90.0%, 95.0%           85%, 70%
lines, branches covered                         99.3%, 99.3%           99.3%, 99.3%           90%
DRC stock markers on 200 windows                288,650                289,390                no other class
==============================================  =====================  =====================  =============================


The synthesized cell count is the patched RTL's synthesis, which is 199 cells smaller than release 1.2's: the
synthesis of the whole design moves by more than the change, so the change is counted by its cones. The four
surviving mutants are release 1.2's, in released logic. The hold at FF is 0.1 ps better than release 1.2's, at
the same released end; no ECO end is near it. The own clock check on the ECO layout:

.. code-block:: text

   pass: slow: 1069 port registers 307.3 to 352.4 ps, within 23.4 ps of the register mean 328.9 ps (limit 30)
   pass: slow: 42 macros clocked -25.0 to 14.3 ps from their registers, slew 22.3 to 23.8 ps (0 outside +20/-30 ps or over 60 ps)
   pass: fast: 1069 port registers 194.1 to 228.9 ps, within 19.0 ps of the register mean 209.9 ps (limit 30)
   pass: fast: 42 macros clocked -10.6 to 12.5 ps from their registers, slew 13.3 to 14.9 ps (0 outside +20/-30 ps or over 60 ps)
   pass: placed utilization 64.2% of the L-shaped core (at most 75%)
   pass: SLVT 14.1% of 139057 cells (at most 25%)
   pass: chain lengths 1706 to 1722, within 10%
   Verdict: EQUIVALENT (exit 0)

The run wrote ``runs/signoff.csv`` for both configurations, which is committed from it. The bench-fault check
(``make eco-bench-faults``, below) came after commit 5ee89bd and was run on the patched copy of the working
folder, whose sources equal the release run's.

Checks that failed on the way
-----------------------------

* The bench, the first time the sign-off ran it on the copy, read release 1.2's cases, since it opens
  ``tests/cases`` from the project's root. Every run of the copy now names the patched cases with ``+cases``, and
  the workload of the power check is named as that run.
* The sign-off's netlist reader refused the first ECO netlist, in which a new cell and its output net had the same
  name (``eco1_count_19``). The new nets now take names of their own.
* The flow check read ``router_violations -1`` on the ECO layout, because the final report looks for the router's
  markers under the routed repair's name. The ECO copies its last detailed route's report there.
* The floorplan check, until now run on placed layouts alone, stopped at a routed wire on the ECO layout, and on
  release 1.2's final layout it then found one chain cut at 1,352 flops, at a clock inverter that the repair uses
  as a buffer. It now reads wire layers through the wire decoder and traces chains across those inverters, and
  passes its 14 items on both layouts.

Bench failing on a wrong count
------------------------------

Two variants of the patched RTL were run with the patched bench in the simulator, first in scratch copies and
then as the own check ``make eco-bench-faults`` (``eco/eco1_fault_*.patch``), which is part of the ECO's checks
and passes only when the bench fails with its status message. That check failed, as it should, on a variant that
changes a comment alone, whose run passed. With the
add removed (``match_bytes <= match_bytes;``) 11 of 12 runs failed, all but the BIST fault run, which has no
match:

.. code-block:: text

   ERROR cycle 68370: status record at word 10181 carries 0 match bytes, the match records add up to 102257

With the lower half's carry registered and added to the upper half only on the next match record, so that the
last record's carry is dropped, the workload passed and the run with ``review_carry`` failed:

.. code-block:: text

   ERROR cycle 44178: status record at word 1559 carries 343 match bytes, the match records add up to 65879

``review_carry`` takes the sum from 64,855 to 65,879 on its last match record. The sign-off allows 12 bench
runs and release 1.2 has 12, so the case is added to the end of the run with seed 10, whose first five cases give
the output of the released run.

Not checked
-----------

* Mutants of the sign-off did not fall in the new logic. Six mutants of it were run by hand in the simulator; a
  count bit from 17 up stuck at 0 survives, because no run's sum reaches 131,072, as with the record counters'
  upper halves.
* The flow's FF reading of the paths through the new logic is not shown above, because the final constraints name
  the slow library's driving cell, which a fast-only session cannot read; the sign-off's FF hold stands for it.
