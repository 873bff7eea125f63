Clock tree balanced before routing
==================================

Run 14 closed at +2.0 ps only after the repair on the routed layout, which moved 69 port registers and two macro
clock buffers and changed 30 cells. Three macros stayed outside the macro clock bound of -30/+20 ps. The runs
below trace both to the clock tree as the tree builder leaves it and as ``flow/cts_post.tcl`` balanced it, and
move the balancing into the clock-tree stage. Runs 15 to 20 start from run 14's placement (floorplan and
placement unchanged, RTL of 9dfa70f).

Causes
------

Run 14's placed-and-clocked database was timed again with the estimates of placement and of global routing,
and its routed database with extracted parasitics, register by register (27,299 clock pins). The mean clock
arrival is 365.0 ps with placement estimates, 389.1 ps after global routing and 355.2 ps once routed, but the
offset of each register from the mean is foretold within a standard deviation of 4.2 ps (placement) and 3.3 ps
(global routing). Per leaf, the offsets correlate at 0.93 and 0.97 with the routed ones. The estimates were
therefore good enough to balance on. What went wrong was what the scripts did with them.

Gated branches. The tree builder hangs clock gates high in the tree with short branches below them. Seven gates
came out 25 to 68 ps early once routed:

.. code-block:: text

   routed  placement  global route  registers  gate
   -68.0     -72.0       -72.7          48     u_index.u_lookup.u_fill_info_gate
   -56.0     -61.9       -63.7         256     u_index.u_capture_gate
   -54.6     -60.6       -59.9         128     u_verify.u_delay_line.u_write_gate
   -26.5     -31.1       -30.9          73     u_hist.g_slot[3].u_gate
   -25.9     -31.6       -33.1          73     u_hist.g_slot[4].u_gate
   -25.2     -29.8       -29.7          88     u_hash.u_queue.g_entry[12].u_gate
   -24.7     -31.5       -32.7          88     u_hash.u_queue.g_entry[10].u_gate

The capture registers of the bucket and write-combining reads lie under ``u_capture_gate``, so the worst path at
global route was a macro read into a capture register clocked 84 ps earlier, derates included (-48.5 ps). These
registers are also neighbours of the bucket and write-combining macros, and pulled the mean that the macro clock
bound counts from. The script balanced only gates that came out late.

A foretold shift counted twice. After global routing the script moved whole branches and then port registers
and macros, each judged on the arrival that the timer gave plus the change foretold for its branch. The timer
already shows a reconnected branch at its new place, so the foretold change counted twice. Branch
``clknet_leaf_1_clk`` (1,380 registers, among them the capture gate) moved by -47 ps, and the port registers
were then judged up to 75 ps off the mean where they stood near it: 150 of them moved. Once the moved branches
are routed again and timed afresh before anything else is judged, 92 port registers move, from at most 25.8 ps
off. This is also the way in which a small change of the placement reached the whole tree. The 26 ps shift of
the mean latency between runs 13 and 14 was not traced further, because run 13's database is no longer at hand.

Macros. A macro's clock buffer was tapped from the nearest tree net and then moved one level up while late on
placement estimates. The bucket buffers ended on early leaf nets (``u_index.g_bucket[9]`` -66.5 ps routed) and
the delay-line buffers on a late trunk net (``g_dline[0]`` +51.5 ps), and the routed repair could not bring them
in.

Global route against the routed layout. The 37 ps between run 14's -48.5 ps at global route and -11.7 ps routed
come from the estimates of global routing: its clock latencies are 34 ps longer on average, which the 5% derates
turn into more skew on every path, and the long data wires of the read paths carry chains of buffers with slews
near 150 ps. The offsets of the branches, which the balancing uses, are foretold well.

Fix
---

The clock-tree stage now balances once after a global route, reading every arrival before any buffer is added:

* moved branches are routed again and timed afresh before anything else is judged;
* a gate or a leaf buffer whose registers are over 15 ps before the register mean gets delay buffers
  (``BUFx2_ASAP7_75t_R``) in front of its clock input, one for each 27 ps, the delay that one such buffer adds
  once routed;
* a macro over 10 ps after its registers takes a trunk net nearby, and one over 25 ps before them gets delay
  buffers in front of its own clock buffer, towards 10 ps before them, because its read paths are the long ones;
* on the routed layout a late macro behind delay buffers speeds them up by threshold, and an early one slows its
  own buffer, as before.

Runs
----

Run 15 moved early gates to other tree nets up to 80 um away, in up to three rounds of routing again and timing
afresh. The moves fed back into each other (70 gates moved in the second round, from up to 116.5 ps off) and the
mean rose by 18 ps. It reached -26.0 ps at global route and was stopped there. Run 16 added delay buffers over
several rounds and moved macro buffers onto the delay nets of other macros. It was stopped in the clock-tree
stage. Run 17 sized the delay buffers on the estimate after each round, which gave a new buffer about 14 ps
where routing gave 27 ps, and stacked four buffers on the capture gate. That gate came out 42 ps late once routed:
-61.9 ps at global route, -41.5 ps routed and -7.5 ps after the routed repair. Run 18 balanced once with the
routed delay of a buffer: the macros passed their bound, and setup stood at -36.9 ps at global route, -20.6 ps
routed and -0.7 ps after the repair. The worst routed paths then started at the capture registers, now clocked
at the mean, and ended at registers of early leaves. Run 19 also delays early leaves. Run 20 (commit 9038820) is
run 19 with the delay nets named apart from their buffers, because netlist readers such as Yosys and Icarus refuse
an instance and a net of one name. It gave the same figures as run 19 in every stage report, and it is the run
that the whole sign-off judged. Its clock-tree stage logged:

.. code-block:: text

   clock: after a global route, 4 branches moved to another tree net
   clock: after a global route, 92 port registers moved to another leaf, from up to 25.8 ps off the register mean
   clock: after a global route, 0 macro buffers moved to another tree net, from up to 82.8 ps off their registers
   clock: 12 delay buffers at 8 gates and leaves up to -75.8 ps early, 13 delay buffers at 9 macros

Its own clock check on the routed layout gave:

.. code-block:: text

   pass: slow: 1065 port registers 341.7 to 367.3 ps, within 12.9 ps of the register mean 354.6 ps (limit 30)
   pass: slow: 42 macros clocked -25.3 to 2.6 ps from their registers, slew 22.5 to 31.2 ps
   pass: fast: 1065 port registers 219.9 to 238.8 ps, within 10.3 ps of the register mean 228.5 ps (limit 30)
   pass: fast: 42 macros clocked -12.4 to 8.6 ps from their registers, slew 13.3 to 16.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 20
   * - setup at global route, SS (ps, TNS ns)
     - -48.5, -0.67
     - -20.7, -0.26
   * - setup routed, before the routed repair (ps)
     - -11.7
     - +0.9
   * - setup after the routed repair (ps)
     - +2.0
     - +1.0
   * - hold after the routed repair, FF (ps)
     - +13.7
     - +13.0
   * - routed repair
     - 69 port registers and 2 macro buffers moved, 30 cells swapped or sized, 1,084 buffers
     - 40 port registers moved, no cell swapped or sized, 498 buffers
   * - macros from their registers, SS (ps)
     - -36.0 to +29.7
     - -25.3 to +2.6
   * - macros from their registers, FF (ps)
     - -15.7 to +22.0
     - -12.4 to +8.6
   * - port registers from the register mean, SS / FF (ps)
     - 17.4 / 16.6
     - 12.9 / 10.3
   * - overflow at global route (gcell edges)
     - 153
     - 689
   * - design area after the routed repair (um2)
     - 55,137
     - 55,100

Run 20 reached 689 overflowing edges at global route, against 153 in run 14, and still routed with no DRC
violation. The extra overflow was not traced. Setup after the repair is 1.0 ps, against 2.0 ps in run 14, so the
margin is as thin as before. It now rests on the tree as built, with 0.9 ps routed before any repair. The macro
figures rest on the abstract macro models and are estimates. Runs 15 to 19 were not judged by sign-off.

Whole sign-off of run 20
------------------------

``signoff run signoff/lrm.toml -j 6 --record -D flow=build/r20`` ran on a checkout of commit 9038820 with the
locked limits, which now hold the outline as a goal on the die area, and ended SIGNOFF PASS after 9,214 s. It
wrote ``signoff.csv`` beside this record. A first start on run 19 was stopped after a few minutes, once the own
netlist checks showed instances and nets of one name.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 2786 s
   PASS  drc          3 of 3 items passed, 7139 s
         note: the deck ran on 200 of the die's 1000 windows; --seed draws others
         note: 286262 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 7241 s
   PASS  sdc          29 of 29 items passed, 9214 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS lrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +1.8 ps at SS in func and bist (+91.0 ps at TT, +141.7 ps at FF), hold +11.7 ps at FF, +18.3 ps at TT and
+22.2 ps at SS, power 309.8 mW on the workload and the static drop 1.79% on the worse rail. Timing, power and drop
rest on the abstract macro models and are estimates. The worst setup path is a write-combining read into its
collar's compare register. The own checks on the same layout passed: flow, clock (above), floorplan (14 items),
equivalence of the routed netlist, scan shift, unknown outputs, BIST with planted faults and the views check.

Mutant survivors
----------------

Sign-off's mutant check draws the same 50 mutants each time and runs the bench with every flop starting at one.
Run 14's sign-off left five survivors. Two got directed cases, written by ``model/make_cases.py`` from the
reference model into ``tests/cases/``, and a partial run (``--only mutants``) with them then passed with three
survivors. The whole sign-off of run 20 judged the committed cases of commit 9038820, without the two new ones.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - outcome
   * - ``u_index.u_insert.zero_early`` stuck at 0
     - Killed by ``review_staging``. A staging slot of the write-combining buffer freed in the cycle in which a
       line's read data returns still reads as taken, so an anchor that finds both slots taken waits for the next
       write-out. The memory contents stay right and only the pass 1 rate drops: 4,848 bytes in 717 cycles
       against 606. The case is placed to the cycle, so a change of the pass 1 pipeline needs it placed again.
   * - ``u_resolve.u_tail.limit_span`` stuck
     - Killed by ``review_pop``. From the all-ones start the cut limit always counts as final, and the tail sends
       a literal run through a span under trim once a cut has left no survivor. Token word 256 differs.
   * - ``u_verify.end_term[23]``
     - Survives. Bit 23 of a beat number is byte 2^27, so the mutant acts only in a segment of 128 MiB or more.
       The configuration has no start position (interface, Input stream), and positions count from the first
       data byte, so only such a segment reaches it. A pass 2 of 1 MiB took 132,104 cycles and 5.9 s in the
       bench, so 128 MiB would take about 750 s for pass 2 alone, against 40 s for all bench runs and a
       12 s limit a mutant run. Not run.
   * - ``u_hash.g_aligned_position.group_high`` bit 12
     - Survives. At 8 lanes the bit is position bit 28, so a segment of 256 MiB or more is needed, about
       3,000 s for both passes at the same speed. Not run.
   * - ``u_resolve.u_tail.bottom_first``, ``~seen_closed`` stuck at 0
     - Survives, and cannot change an output in any state that a segment shorter than 4 GiB reaches. The term
       differs only while the segment is open with the oldest survivor's start at or past ``total_bytes``, the
       count of bytes already taken at the input. Every span is found by comparing delay-line bytes taken cycles
       earlier, so its start lies below that count, and at the start of a pass 2 no survivor is left. Only the
       wrap of the 32-bit counters in a segment of 4 GiB or more could reach it. This reasoning was not proved,
       and the proof engine of the check gave no verdict on it.

The last row is a design finding: for every segment that the specification allows, the ``~seen_closed`` term of
``bottom_first`` never acts. It stays, because it keeps the tail's order rule exact on its own terms, removing it
would change the frozen RTL without a failing test, and it costs a few gates. The specification now states the
segment limit of 4 GiB that the 32-bit positions already set.

Cells added after synthesis
---------------------------

``scripts/cell_kinds.py`` counts the cells of a DEF by the names that each step gives them. Of run 20's 117,431
synthesized cells, 116,759 stand after placement and 114,722 after the routed repair: repair removes buffers of
synthesis and rebuilds cones of logic (``remap``), so a count of the netlist alone understates what was added.

.. code-block:: text

   kind                      placed   final
   synthesized              116,759  114,722
   setup and slew buffers    16,919   15,980    rebuffer 15,577 / 15,082, load_slew 1,342 / 898
   port buffers                 896      835
   scan output buffers           16       16
   clock tree                     0    1,830    tree 1,763, macro clock buffers 42, delay buffers 25
   hold repair                    0   16,402    at global route and detailed routing, 498 of them on the routed layout
   logic rebuilt by repair        0    2,367
   taps and row ends         13,190   13,190
   fill and decap                 0  175,482

The 17,831 cells added by placement (134,590 placed against 116,759 synthesized, taps aside) are not hold buffers:
they are the placement's repair of slew and setup, nearly all of them ``rebuffer`` cells that split long wires,
with the buffers at the ports. Hold buffers come only after the tree is built, 16,402 of them in the final
layout. Which paths carry the rebuffer and hold cells was not counted. Both kinds are the first place to look for
area and power in a later pass.
