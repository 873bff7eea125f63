Runs
====

Each row is one run of the flow at full size on the RTL of its day, at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 21 ps of setup uncertainty and 10% on the macros' typical-only views. Slack is in picoseconds, TNS in
nanoseconds. Area is the design area that the flow reports after the stage reached, in um2: the standard and tap
cells with the 42 macros (32,910 um2), without fill. Synthesized cells are the count of the synthesis report,
which includes the macros in runs 12 to 14 (117,473, of which 117,431 are standard cells). Figures that rest on
the abstract macro models are estimates. Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - synthesized cells
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - trial synthesis
     - 16 lanes, units partly written
     - 130,604
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - 1
     - 8 lanes
     - 115,161
     - placement
     - -912
     - -6,205
     - -5
     - 
     - 
     - 
   * - 2
     - 8 lanes
     - 108,462
     - global route
     - -348 (clock tree -366)
     - -788 (clock tree)
     - -7.5 fast
     - 7,804
     - 
     - 
   * - 3
     - 8 lanes
     - 111,132
     - global route
     - -277 (placement -677, clock tree -308)
     - -547 (clock tree)
     - +0.9
     - 5,657
     - 
     - 52,790
   * - 4
     - 8 lanes
     - 119,100
     - global route
     - -498 (clock tree -433)
     - -185 (global route)
     - -130 fast
     - 11,783
     - 
     - 54,989
   * - 5
     - as run 4
     - 119,100
     - global route
     - -301 (clock tree -331)
     - -135 (global route)
     - -116 fast
     - 10,654
     - 
     - 55,031
   * - 6
     - as run 4
     - 119,100
     - global route
     - -357 (clock tree -355)
     - -109 (global route)
     - -120 fast
     - 3,357
     - 
     - 55,026
   * - 7
     - as run 4
     - 119,100
     - global route
     - -272 (clock tree -385)
     - -131 (global route)
     - -272 fast
     - 4,976
     - 
     - 55,094
   * - 8
     - 8 lanes
     - 120,593
     - global route
     - -184 (clock tree -281)
     - -103 (global route)
     - -137 fast
     - 3,237
     - 
     - 55,228
   * - 9
     - commit 03a8fd4, clean checkout
     - 123,680
     - global route
     - -199
     - -65 (global route)
     - -122 fast
     - 3,420
     - 
     - 55,652
   * - 10
     - commit fb094a1, as run 9
     - 123,680
     - global route
     - -199
     - -65 (global route)
     - +2.8 fast with global-route parasitics (-122 with placement estimates)
     - 3,420
     - 
     - 
   * - f1 to f4
     - commit fb094a1, flow changes of commit b2ebb3c
     - 123,680
     - GDS
     - -157 to -208 (routed, extracted)
     - 
     - -3.8 to +10.2 (routed)
     - 32 to 420
     - 0 to 13
     - 
   * - 11
     - commit 7baaa93, every unit pipelined
     - 115,540
     - global route
     - -68
     - -8.5 (global route)
     - -0.6 fast
     - 245
     - 
     - 
   * - 12
     - commit 4d02803, RTL frozen at 9dfa70f
     - 117,473
     - GDS, whole sign-off
     - -10.4 (routed, after hold repair; -33.6 at global route)
     - -0.24 (routed)
     - +12.5 fast, +17.4 slow (routed)
     - 109
     - 0
     - 55,086
   * - 13
     - commit 633cfca, placement regions apart
     - 117,473
     - GDS
     - -8.4 (routed; -39.5 at global route)
     - -0.03 (routed)
     - +12.7 fast, +29.8 slow (routed)
     - 168
     - 0
     - 55,048
   * - 14
     - commit 84f85b2, scan outputs buffered, clocks balanced and setup mended on the routed layout
     - 117,473
     - GDS, views, whole sign-off
     - +2.0 (routed, after the routed-layout repair; -11.7 routed before it, -48.5 at global route)
     - 0 (routed)
     - +13.7 fast, +26.1 slow (routed)
     - 153
     - 0
     - 55,137
   * - 15
     - uncommitted tree script: early gates moved to other tree nets in rounds
     - 117,473
     - global route, stopped
     - -26.0 (global route)
     - -0.12
     - +0.9 fast, +18.2 slow (global route)
     - 
     - 
     - 
   * - 16
     - uncommitted tree script: early gates and macros delayed in rounds
     - 117,473
     - clock tree, stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - 17
     - uncommitted tree script: delays sized on the estimate of each round
     - 117,473
     - routed, repaired
     - -7.5 (after the routed repair; -41.5 routed, -61.9 at global route)
     - -0.02
     - +11.9 fast, +21.7 slow
     - 185
     - 0
     - 55,306
   * - 18
     - uncommitted tree script: one balancing pass, delays of 27 ps a buffer
     - 117,473
     - routed, repaired
     - -1.0 (after the routed repair; -20.6 routed, -36.9 at global route)
     - -0.001
     - +10.7 fast, +23.6 slow
     - 150
     - 0
     - 55,092
   * - 19
     - commit 2102f3e, early leaves delayed too
     - 117,473
     - routed, repaired, GDS
     - +0.9 (after the routed repair; +0.9 routed, -20.7 at global route)
     - 0
     - +13.0 fast, +22.3 slow
     - 689
     - 0
     - 55,100
   * - 20
     - commit 9038820, run 19 with the delay nets renamed
     - 117,473
     - GDS, views, whole sign-off
     - +0.9 (after the routed repair; +0.9 routed, -20.7 at global route)
     - 0
     - +13.0 fast, +22.3 slow
     - 689
     - 0
     - 55,100
   * - release
     - commit bbb3786, clean clone, ``make signoff``
     - 117,473
     - GDS, views, whole sign-off, own checks
     - +0.9 (as run 20; sign-off +1.8)
     - 0
     - +13.0 fast, +22.3 slow
     - 689
     - 0
     - 55,100
   * - h1
     - release 1.0, hold margin 4 ps
     - 117,473
     - GDS
     - +2.4
     - 0
     - +8.4 fast, +17.3 slow
     - 646
     - 0
     - 54,855
   * - h2
     - h1, chains by clock net
     - 117,473
     - GDS
     - +2.3
     - 0
     - +3.0 fast
     - 633
     - 0
     - 54,074
   * - h3
     - h2, no hold repair after the tree
     - 117,473
     - GDS
     - +2.4
     - 0
     - +3.8 fast
     - 150
     - 0
     - 54,220
   * - h4
     - h3, only missed ends repaired
     - 117,473
     - GDS
     - +2.2
     - 0
     - +3.2 fast
     - 150
     - 0
     - 53,980
   * - g1
     - macro clock gates (ICGx1), nearest tap
     - 117,713
     - GDS
     - -0.9
     - -0.002
     - +6.2 fast
     - 
     - 0
     - 
   * - g2
     - ICGx2 in SLVT beside the macro buffer
     - 117,713
     - GDS
     - +2.2
     - 0
     - +11.2 fast, +23.9 slow
     - 125
     - 0
     - 55,139
   * - g5
     - g2 with the hold settings of h4
     - 117,713
     - GDS
     - +2.2
     - 0
     - +3.1 fast, +4.8 slow
     - 118
     - 0
     - 53,881
   * - g6
     - g5, routed repair judges macros at FF
     - 117,713
     - GDS
     - +2.2
     - 0
     - +3.1 fast, +4.8 slow
     - 118
     - 0
     - 53,881
   * - g7
     - g6, gates kept within 60 um of their tree driver
     - 117,713
     - routed repair (stopped)
     - 
     - 
     - 
     - 
     - 
     - 
   * - release 1.1
     - commit 8da1e21, clean clone, ``make signoff``
     - 117,713
     - GDS, views, whole sign-off, own checks
     - +2.2 (as g6; sign-off +9.6)
     - 0
     - +3.1 fast, +4.8 slow (sign-off +2.0 fast, +6.0 slow)
     - 118
     - 0
     - 53,881
   * - h8
     - release 1.1 from the routed layout, routed repair within 6 ps, to 7 ps
     - 117,713
     - GDS
     - +2.1 (sign-off +9.5)
     - 0
     - +7.0 fast, +7.2 slow (sign-off +3.5 fast)
     - 118
     - 0
     - 
   * - h9
     - release 1.1 from the routed layout, constraints read again after extraction
     - 117,713
     - GDS
     - (sign-off +9.6)
     - 
     - (sign-off +1.4 fast)
     - 118
     - 
     - 
   * - h10
     - release 1.1 from the routed layout, routed repair within 4 ps, to 5 ps
     - 117,713
     - GDS
     - (sign-off +9.6)
     - 
     - (sign-off +3.1 fast)
     - 118
     - 
     - 
   * - c1
     - release 1.1 from the tree stage, channel buffers for the macro clock gates
     - 117,713
     - GDS
     - +2.3 (sign-off +4.8)
     - 0
     - +3.1 fast, +11.2 slow (sign-off +0.7 fast)
     - 135
     - 0
     - 53,910
   * - c2
     - c1 from the routed layout, routed repair within 4 ps, to 5 ps
     - 117,713
     - GDS
     - +1.9 (sign-off +3.4)
     - 0
     - +5.1 fast, +14.7 slow (sign-off +1.5 fast)
     - 135
     - 0
     - 53,910
   * - c3
     - c1 from the routed layout, routed repair within 7 ps, to 8 ps
     - 117,713
     - GDS
     - +0.6 (sign-off +4.6)
     - 0
     - +8.0 fast, +18.2 slow (sign-off +3.3 fast)
     - 135
     - 0
     - 53,910
   * - c4
     - c1 from the routed layout, routed repair within 6 ps, to 7 ps
     - 117,713
     - GDS
     - +2.3 (sign-off +4.6)
     - 0
     - +7.1 fast, +18.2 slow (sign-off +3.3 fast)
     - 135
     - 0
     - 53,910
   * - release 1.2
     - commit 066c2e5, clean clone, ``make signoff``
     - 117,713
     - GDS, views, whole sign-off, own checks
     - +2.3 (as c4; sign-off +4.6)
     - 0
     - +7.1 fast, +18.2 slow (sign-off +3.3 fast, +17.8 slow)
     - 135
     - 0
     - 53,910
   * - e1
     - ECO 1 patch on release 1.2's final layout
     - 117,514
     - ECO routed, first repair read
     - -429.2
     - not read
     - +5.2 fast
     - not read
     - 0
     - not read
   * - e2
     - as e1, adder placed round the tail, AO31 terms
     - 117,514
     - ECO routed, threshold swaps
     - -6.0 (routed -12.5)
     - not read
     - +7.0 fast
     - not read
     - 0
     - not read
   * - e3
     - as e2, AND3 and OR2 terms
     - 117,514
     - ECO to GDS, views, own checks, sign-off to slack
     - +2.9 (routed -3.0; sign-off +4.8)
     - 0
     - +7.1 fast, +18.2 slow (sign-off +3.4 fast)
     - 25 at the incremental route, 2 edges left
     - 0
     - 53,961
   * - release 1.3
     - commit 5ee89bd, clean clone, ``make signoff`` (release 1.2 rebuilt, then ECO 1)
     - 117,514
     - GDS, views, both whole sign-offs, own checks
     - +2.9 (as e3; sign-off +4.8)
     - 0
     - +7.1 fast, +18.2 slow (sign-off +3.4 fast, +17.8 slow)
     - 25 at the incremental route, 2 edges left
     - 0
     - 53,961
   * - s0
     - ECO 1 folded (ca9e007), release 1.3's flow
     - 117,514
     - GDS; sign-off slack (h_hold baseline)
     - +8.1 (sign-off +17.2)
     - 0
     - +7.0 fast (sign-off -0.5 fast, fails)
     - 403
     - 0
     - 53,949
   * - h2
     - s0 with hold classes, fresh port reference, whole-leaf balancing (a30e7ec)
     - 117,514
     - GDS, sign-off slack, hold gap, clock check
     - sign-off +12.6
     - 0
     - sign-off +4.8 fast
     - 279
     - 0
     - 54,032
   * - s1
     - s0 with spare clusters
     - 117,514
     - GDS, spare and floorplan checks, clock check (fails)
     - +4.5
     - 0
     - +7.1 fast
     - not read
     - 0
     - not read
   * - s2
     - s1 with the channel buffers' drivers sized (0454cab)
     - 117,514
     - GDS, clock check
     - +1.9
     - 0
     - +7.0 fast
     - not read
     - 0
     - not read
   * - s3
     - s2 merged with h2 (8ac58fb and 6fd9553)
     - 117,514
     - GDS, sign-off slack, hold gap, slack table
     - +2.7 (sign-off +9.0)
     - 0
     - +6.6 fast (sign-off +4.3 fast)
     - 183
     - 0
     - 54,138
   * - s4
     - s3 with the registers' hold floor at 11 ps (c884dcb)
     - 117,514
     - GDS, views and their check, slack table
     - +2.7
     - 0
     - +6.6 fast
     - 183
     - 0
     - 54,128
   * - release 1.4
     - commit 0e1390f, clean clone, ``make signoff``
     - 117,514
     - GDS, views, whole sign-off, own checks
     - +2.7 (as s4; sign-off +9.0)
     - 0
     - +6.6 fast (sign-off +4.3 fast, +12.8 slow)
     - 183
     - 0
     - 54,128
   * - t1
     - release 1.4's RTL with the macros' check derate and the free test pins in shift (5cc63c1)
     - 117,445
     - GDS, sign-off slack item
     - +4.0 (sign-off +11.5)
     - 0
     - +7.1 fast (sign-off +4.7 fast)
     - 105
     - 0
     - 54,095
   * - t2
     - t1 with the tag record, the held BIST start and the verifier's running-chain rule (06fd80d)
     - 120,926
     - GDS, sign-off slack item
     - +7.1 (sign-off +7.8)
     - 0
     - +3.2 fast (sign-off +4.8 fast)
     - 161
     - 0
     - 54,984
   * - t3
     - t2 with pass 1 at one anchor a cycle, the verifier's second round and the tests (6aead92)
     - 122,389
     - GDS, sign-off slack item
     - +0.9 (sign-off +5.9)
     - 0
     - +7.1 fast (sign-off +4.0 fast)
     - 490
     - 0
     - 55,126
   * - release 1.5
     - commit f828e01, clean clone, ``make signoff``
     - 122,389
     - GDS, views, whole sign-off
     - +1.9 (sign-off +4.5)
     - 0
     - +7.1 fast (sign-off +2.3 fast, +14.1 slow)
     - 84
     - 0
     - 55,079
   * - k1
     - commit 2c614eb, tree stage weighing every tree net within 100 um for a channel buffer
     - 123,879
     - GDS
     - +0.6
     - 0
     - +7.1 fast
     - 197
     - 0
     - 55,714
   * - k2
     - release 1.5's second layout after detailed routing, routed repair moving channels and far port registers
     - 123,879
     - routed repair
     - -18.2
     - not read
     - +5.2 fast
     - 185
     - not read
     - not read
   * - release 1.5, second layout
     - commit 2c614eb, clean clone, ``make signoff``
     - 123,879
     - GDS, views, whole sign-off
     - +1.5 (sign-off +4.6)
     - 0
     - +7.1 fast (sign-off +3.9 fast, +19.6 slow)
     - 185
     - 0
     - 55,272
   * - u1
     - commit 92f766d with the prototype of the 16-entry candidate queue, flow of 896e4cc
     - 127,271
     - routed repair
     - +0.9
     - 0
     - +5.8 fast
     - 370
     - 0
     - 55,839
   * - u2
     - u1 with the queue's head in flops and a further change of timing for short periods
     - 126,747
     - routed repair, stopped in its third round
     - -8.1
     - not read
     - +6.2 fast
     - 675
     - not read
     - not read
   * - u3
     - commit 2248688 with a look-up table of recent anchor keys in pass 2
     - 128,980
     - routed repair
     - -60.5
     - -10.5
     - +7.1 fast
     - 378
     - 0
     - not read
   * - release 1.5, third layout
     - commit 2248688, clean clone, ``make signoff``
     - 128,557
     - GDS, views, whole sign-off
     - +2.6 (sign-off +11.1)
     - 0
     - +7.1 fast (sign-off +4.2 fast, +7.4 slow)
     - 648
     - 0
     - 55,744
   * - w1
     - commit a0670d2 with the recent-key table of four entries
     - 128,489
     - global routing, stopped
     - -81.8 (tree)
     - -9.5 (tree)
     - -43.7 fast (tree)
     - not read
     - not read
     - not read
   * - w2
     - the same with eight entries
     - 130,715
     - routed repair
     - -13.3
     - -0.05
     - +7.1 fast
     - 606
     - 0
     - not read
   * - b1
     - w2's routed layout, borrowing after the last round, on the data input's hold
     - 130,715
     - routed repair
     - -1.8
     - not read
     - -3.6 fast
     - 606
     - not read
     - not read
   * - b2
     - the same, on the hold of every input of the register
     - 130,715
     - routed repair
     - -13.3
     - not read
     - +7.1 fast
     - 606
     - not read
     - not read
   * - b3
     - the same, borrowing in the rounds, on the data input's hold
     - 130,715
     - routed repair
     - +2.0
     - 0
     - +7.1 fast
     - 606
     - not read
     - not read
   * - w3
     - commit 454cb1d, synthesis at high effort
     - 125,500
     - routed repair
     - +2.0
     - 0
     - +7.1 fast
     - 630
     - 0
     - not read
   * - release 1.5, fourth layout
     - commit 37b7d44, clean clone, ``make signoff``
     - 125,500
     - GDS, views, whole sign-off (SIGNOFF FAIL on mutants and rtl)
     - +2.0 (sign-off +10.7)
     - 0
     - +7.1 fast (sign-off +4.6 fast, +17.4 slow)
     - 630
     - 0
     - not read
   * - CI of a58d4d9
     - commit a58d4d9, clean clone, ``.ci/run``
     - 125,500
     - routed repair
     - +0.8
     - 0
     - +7.1 fast
     - not read
     - 0
     - not read

Runs 10, f1 to f4 and 11 have no area, because their build folders with the stage reports were removed to free
the disk and their records give none. Runs 12 and 13 added no buffer on the routed layout, so their areas equal
those after detailed routing. Run 14 stood at 55,057 um2 after global and detailed routing, and its routed-layout
repair added 1,084 buffers. Runs 15 to 20 start from run 14's placement with the RTL of 9dfa70f, and are
described in ``r07_clock_tree.rst``. Runs 15 and 16 were stopped before routing, and run 15's folder, with its
overflow, was removed before it was read. Runs h1 to h4 take release 1.0's RTL, runs g1 to g7 and release 1.1
the RTL with the macro clock gates (``r10_macro_clock_gates.rst``, ``r11_hold_buffers.rst``). Run g1's folder
was removed for disk space before its overflow and area were read, and g3 and g4 repeat g2's layout up to its
routed repair. The slack of these runs is the flow's own at its final report. Run c1 takes release 1.1's
placement, and its area is the one after detailed routing, before the routed repair's 42 buffers. Runs h8 to h10
(``r14_hold_margin.rst``) take release 1.1's routed layout and c2 to c4 c1's. The flow's figures of h9 and h10
were not read before their folders were removed for disk space, so only their sign-off figures stand, and those of
c2 and c3 are the last line of their routed repair's log. Areas of c2 to c4 are those after detailed routing. Release 1.2's final DEF equals c4's byte for byte
(``r15_release.rst``).
Runs k1 and k2 (``r19_release.rst``) are trials of the clock tree on the RTL of release 1.5's second layout, k2 on a
copy of its routed layout, whose slack is the last line of the routed repair's log.
Runs u1 to u3 (``r20_release.rst``) are trial layouts of the pass 2 rate repair, whose slack is the last line of
the routed repair's log; u1 repeated its routed repair after the repair of late port leaves was added.
Runs w1 to w3 (``r21_release.rst``) are trial layouts of the recent-key table, and b1 to b3 repeat w2's routed
repair on a copy of its routed layout with three forms of the borrowing step. Their slack is the last line of the
routed repair's log, w1's that of its tree stage.
Runs e1 to e3 (``r16_eco1.rst``) edit release 1.2's final layout with ECO 1, whose synthesis of the patched RTL
gives the cell count shown. Their slack is the flow's own on the ECO's extraction, and hold is the ECO's ends'
in e1 and e2, whose TNS, overflow and area were not read before their databases were written over.

Records
-------

* ``r01_trial_synthesis.rst``: cells per unit and the choice of ``LANES``.
* ``r02_first_layouts.rst``: the first placed and clock-tree runs, the scan enable timing and the macro clock taps.
* ``r03_congestion.rst``: global-route overflow over the macro block, the strap pitches and the AXI request registers.
* ``r04_integration.rst``: the first integration run from a clean checkout, with every unit in place.
* ``r05_timing_closure.rst``: the macro clocks, the routed flow, the grid, the pipelining of every unit and the
  final run with its sign-off.
* ``r06_signoff.rst``: sign-off of run 13's timing and DRC, the repair on the routed layout, and the whole
  sign-off of run 14.
* ``r07_clock_tree.rst``: the clock tree balanced before routing, runs 15 to 20, the whole sign-off of run 20,
  which wrote ``signoff.csv`` (generated by ``signoff run --record``), and the cells added after synthesis.
* ``r08_release.rst``: the hand-off package of release 1.0, the bad inputs on which its checks failed, and the
  release run from a clean clone.
* ``r09_power_breakdown.rst``: release 1.0's workload power by part and each macro group's duty.
* ``r10_macro_clock_gates.rst``: the macro clock gates of release 1.1, runs g1 to g7, and the enable slack.
* ``r11_hold_buffers.rst``: hold buffers by path and stage, their causes and fixes, runs h1 to h4, and the traced
  overflow of global routing.
* ``r12_release.rst``: the release run of release 1.1 from a clean clone, which wrote ``signoff.csv``.
* ``r13_macro_clock_branches.rst``: the macro clock branches split into cells and wire, the channel buffers, and
  run c1.
* ``r14_hold_margin.rst``: the gap between the flow's and the sign-off's FF hold, its causes, and the routed
  repair's floor and margin, runs h8 to h10 and c2 to c4.
* ``r15_release.rst``: the release run of release 1.2 from a clean clone, which wrote ``signoff.csv``, with the
  macro clock branches, hold buffers and hold gap measured on its layout.
* ``r16_eco1.rst``: ECO 1 on release 1.2's final layout, runs e1 to e3, and the release run of release 1.3 from a
  clean clone, which wrote ``signoff.csv`` for both configurations.
* ``r17_release.rst``: release 1.4, the fold of ECO 1, the spare cells, the channel buffers' drivers, the hold
  classes, the port reference and ``m_axi_arready``, the port-register spread, runs s0 to s4 and h2, and the release
  run from a clean clone.
* ``r18_release.rst``: release 1.5, the repairs of the pass 2 tag check, the token word at a BIST start, the rate on
  repeated data and the two constraints, the mutant check's prover, runs t1 to t3, and the release run from a
  clean clone.
* ``r19_release.rst``: release 1.5's second layout, the repairs of two pass 2 hangs and of a pin start held a cycle,
  the rate runs and their trials, the surviving mutants, the clock check's miss with runs k1 and k2, and the release
  run from a clean clone, which wrote ``signoff.csv``.
* ``r20_release.rst``: release 1.5's third layout, the pass 2 rate on mixed data and edited copies, the short
  periods' third miss, the routed repair of clock pins, late port registers and setup after the last round, runs
  u1 and u2, and the release run from a clean clone, which wrote ``signoff.csv``.
* ``r21_release.rst``: release 1.5's fourth layout, the recent-key table of pass 2, the input ports' hold floor,
  borrowing in the routed repair, synthesis at high effort, runs w1 to w3 and b1 to b3, and the release run from a clean clone, which wrote
  ``signoff.csv``.
