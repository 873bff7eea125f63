Workload power of release 1.0 by part
=====================================

Sign-off gives release 1.0 309.8 mW on the workload at SS. This record splits that figure by the step that made
each cell, and measures how often each macro is enabled. The layout is the flow of commit 22d7ecb, which equals
release 1.0's, built in ``build/base10``. ``scripts/cell_kinds.py`` gives its final DEF the same counts as run
20's final layout. All figures rest on the abstract SRAM models and are estimates.

Power check
-----------

``signoff run signoff/lrm.toml --only power -D flow=build/base10 -j 4 --out build/signoff/base10_power`` ran the
workload on the final netlist with extracted parasitics and passed in 12 min 37 s:

.. code-block:: text

   PASS  power        3 of 3 items passed, 754 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram_256x64, fakeram_256x128, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=309.83

Its report holds these items, and the workload's log these lines:

.. code-block:: text

   annotated    100 % (at least 95), of 609743 pins
   total        309.8 mW on the run test=workload, mode func, corner SS
   period/clk   the workload test=workload runs clk at 0.71 ns, and the mode func signs it off at 0.709 ns

   checked: 10183 token words, 32771 input beats, 68571 cycles
   BENCH PASS
   SIGNOFF clock clk 0.710000 68571

The workload ran the clock at 710 ps, as the last line shows, for 48,686 ns or 68,571 cycles. The check
writes each instance's internal, switching and leakage power to ``power/instances.tsv``, 221.8 mW in all, and adds
the per-macro powers that the specification states for the drop analysis (``power.macro_mw`` of the limits: 3 mW
per 256x128 or 64x256, 2 mW per 256x64, 1.5 mW per 256x32), 88.0 mW for the 42 macros.

Split
-----

The instances were sorted by the name patterns of ``scripts/cell_kinds.py``, with the clock gates (``ICG`` cells)
moved to the clock tree and the scan flops (``SDFH`` cells) to the flops. ``scripts/power_breakdown.py
build/signoff/base10_power`` does the sorting and stops when the parts do not add up to the check's figure, when
a macro's activity is missing or when a line of the activity file cannot be read. It was seen to stop on a cut
``instances.tsv`` and on an activity file without one macro's ``ce_in``. They add up to 309.827 mW, and they
agree with the check's own figures (clock 14.31 mW, sequential 27.61 mW, combinational 14.26 mW, macro
253.65 mW).

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - share
   * - macros, from the models' pins
     - 42
     - 159.19
     - 1.05
     - 5.41
     - 165.65
     - 53.5%
   * - macros, stated power added per instance
     - 42
     - 
     - 
     - 
     - 88.00
     - 28.4%
   * - flops
     - 27,299
     - 26.10
     - 1.21
     - 0.30
     - 27.61
     - 8.9%
   * - clock tree, leaf buffers
     - 1,269
     - 3.69
     - 6.28
     - 0.23
     - 10.21
     - 3.3%
   * - clock tree, trunk buffers
     - 494
     - 1.59
     - 1.26
     - 0.12
     - 2.97
     - 1.0%
   * - clock tree, macro clock buffers
     - 42
     - 0.41
     - 0.59
     - 0.01
     - 1.01
     - 0.3%
   * - clock tree, delay buffers
     - 25
     - 0.03
     - 0.02
     - 0.00
     - 0.05
     - 0.0%
   * - clock tree, clock gates
     - 157
     - 0.07
     - 0.00
     - 0.00
     - 0.07
     - 0.0%
   * - synthesized logic
     - 87,266
     - 3.41
     - 5.88
     - 0.77
     - 10.07
     - 3.2%
   * - setup and slew buffers
     - 15,980
     - 0.35
     - 1.86
     - 0.67
     - 2.88
     - 0.9%
   * - hold buffers
     - 16,402
     - 0.70
     - 0.19
     - 0.04
     - 0.93
     - 0.3%
   * - rebuilt logic, port and scan output buffers
     - 3,218
     - 0.10
     - 0.14
     - 0.13
     - 0.38
     - 0.1%
   * - taps, row ends, fill and decap
     - 188,672
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
   * - total
     - 340,866
     - 195.64
     - 18.50
     - 7.69
     - 309.83
     - 100%

The macros draw 253.7 mW, 81.9% of the block. Of the 165.7 mW from their pins, 159.1 mW is the clock pin. The
Liberty models charge 1.345 pJ at every clock edge, rising and falling, whether ``ce_in`` is high or not, so each
macro draws 3.79 mW (3.789 mW at 710 ps) however seldom it is used. The rest is leakage (0.129 mW a macro),
``rd_out`` switching (1.05 mW) and ``ce_in`` with ``we_in`` (0.07 mW). A line of ``power/instances.tsv`` (internal, switching, leakage and total, in watts), folded:

.. code-block:: text

   u_verify.g_dline[0].u_dline_ram.g_256x128.u_macro   fakeram_256x128   0.003793428186327219
   0.00014475849457085133   0.00012889999197795987   0.004067087080329657

The logic around the macros is small beside them. The flops take 27.6 mW, the clock tree 14.3 mW and synthesized
logic 10.1 mW. The 35,600 buffers and rebuilt cells that placement and routing added take 4.2 mW together.

.. list-table:: Macro groups
   :header-rows: 1

   * - group
     - macros
     - clock pins (mW)
     - other pins (mW)
     - stated (mW)
     - total (mW)
   * - bucket cache, 256x64
     - 16
     - 60.62
     - 2.20
     - 32.0
     - 94.82
   * - sketch, 256x32
     - 8
     - 30.31
     - 1.08
     - 12.0
     - 43.39
   * - write-combining buffer, 256x64
     - 8
     - 30.31
     - 1.08
     - 16.0
     - 47.39
   * - delay line, 256x128
     - 4
     - 15.16
     - 1.01
     - 12.0
     - 28.17
   * - candidate lines, 64x256
     - 4
     - 15.16
     - 0.90
     - 12.0
     - 28.05
   * - token FIFO, 256x64
     - 2
     - 7.58
     - 0.26
     - 4.0
     - 11.84
   * - all
     - 42
     - 159.13
     - 6.52
     - 88.0
     - 253.65

Duty of the macros
------------------

The check's activity file (``activity/activity.tcl``) gives every pin its transition density and the share of
the run in which it is high. Each macro's ``ce_in`` pin is in it, so no measurement of our own was needed. The
run has no cell delays, so ``ce_in`` changes only at rising clock edges, and its share of time high equals the
share of rising edges at which it is high: a stretch that is high from edge a to edge b is sampled high at b - a
edges. The window is the whole workload run, reset and drain included. For one delay-line macro the file gives:

.. code-block:: text

   set "::so::activity(u_verify.g_dline\[0\].u_dline_ram.g_256x128.u_macro.ce_in)" {1.93074e+08 0.126699}
   set "::so::activity(u_verify.g_dline\[0\].u_dline_ram.g_256x128.u_macro.clk)" {2.8169e+09 0.5}

.. list-table:: Share of workload cycles with ``ce_in`` high
   :header-rows: 1

   * - group
     - macros
     - mean duty
     - range
     - macros clocked every cycle (sum of duties)
     - clock pins now (mW)
     - clock pins at ``ce_in`` edges only (mW)
   * - bucket cache
     - 16
     - 2.38%
     - 2.06 to 2.82%
     - 0.380
     - 60.62
     - 1.44
   * - sketch
     - 8
     - 5.06%
     - 5.06%
     - 0.405
     - 30.31
     - 1.54
   * - write-combining buffer
     - 8
     - 2.49%
     - 2.35 to 2.74%
     - 0.199
     - 30.31
     - 0.75
   * - delay line
     - 4
     - 12.66%
     - 12.64 to 12.67%
     - 0.506
     - 15.16
     - 1.92
   * - candidate lines
     - 4
     - 6.41%
     - 6.41%
     - 0.256
     - 15.16
     - 0.97
   * - token FIFO
     - 2
     - 1.11%
     - 1.11%
     - 0.022
     - 7.58
     - 0.08
   * - all
     - 42
     - 4.21%
     - 
     - 1.769
     - 159.13
     - 6.70

The 42 macros do the work of 1.8 macros clocked every cycle, and draw the clock pin power of 42. The delay line
is the busiest group at 12.7% of the edges. The token FIFO is the least used, because words go straight to the
port while it is empty, and it is entered only after the port has stalled (``tok_ready`` is low for 0.8% of the
run).

If each macro's clock ran only at the edges at which its ``ce_in`` is high, its clock pin would draw the duty
times 3.79 mW. The macro clock pins would then take 6.7 mW instead of 159.1 mW, and the workload would come to
an estimated 157.4 mW instead of 309.8 mW, 49% less. The estimate keeps the data pins (0.013 pJ a transition,
which gating does not change), the stated 88.0 mW and the 42 macro clock buffers (1.0 mW) as they are. It leaves
out the power of 42 clock gates and of their enables. At the signed-off 709 ps a clock pin draws 3.794 mW, and
the saving is 152.6 mW instead of 152.4 mW.

Not checked
-----------

* The check's timer charges 0.013 pJ only on ``ce_in`` and ``we_in``. Each macro's internal power equals its
  clock pin plus those two pins to 0.00001 mW, and a session of the timer on one ``fakeram_256x128`` with the
  same Liberty, with one transition a cycle on all 138 data pins, added only what the two scalar pins give. The
  address and write-data bits carry their power in the bus groups of the Liberty files, which the timer did not
  apply. At 0.013 pJ those bits would add 2.82 mW (1.17 mW in the delay line, 1.23 mW in the candidate lines),
  which the 309.8 mW does not contain.
* The stated macro powers are the specification's figures for the static drop. The check adds them to the
  Liberty models' own power, and this record takes them as the check does. Whether the two count the same
  current twice was not decided.
* Glitch power is not counted, since the activity comes from a run without cell delays. Only SS and only the
  workload run were judged.
* The gated estimate was not built, timed or simulated. The paths that the hold and rebuffer cells sit on were
  not traced.
