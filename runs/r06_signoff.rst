Sign-off of the final layouts
=============================

The integration run of the previous stop failed after 559 s, in the extraction of the routed layout: the build
machine's disk was full (``No space left on device``), because old build folders of earlier runs had filled it.
They were removed, which freed about 90 GB, and the run below was repeated from a clean checkout.

Run 13 in sign-off
------------------

Sign-off judged run 13's layout (commit 633cfca) with ``--only`` in two runs of their own. DRC alone
(``--only drc -j 8``) passed in 1,986 s on 200 of the die's 1,000 windows of 10 um:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1986 s
         note: the deck ran on 200 of the die's 1000 windows; --seed draws others
         note: 285473 markers lie in 14 rules that stock blocks break too, and are not judged

The stock markers are via enclosures under the supply straps (V7.M8.AUX.2 112,447, V2.M3.AUX.2 88,891,
V5.M6.AUX.2 44,815, V4.M5.AUX.2 4,504), the cells' own abutment rules (M1.S.2 12,042, LIG.S.4-5 11,732) and M4
and M5 spacing (M4.S.5 8,003, M5.S.5 2,699). The deck's window reports also hold markers of rules that no stock
block breaks (GCUT.AUX.1, M4.W.5, M2.A.1 and four more); sign-off counts only markers that touch a window, and
its verdict counted none of them, so they lie in the margins that each window is cut with. In the stopped
whole run on run 12, 29 windows ended in 77 minutes beside the other checks; one of them, run alone on one
thread, took 72 s.

The layout and timing checks (``--only slack,clocks,sdc,constrained,exceptions,electrical,placement,routing,
parasitics,corners -j 4``) gave:

.. code-block:: text

   FAIL  placement    4 of 5 items passed
         fail pending/legal: nothing fails under the pending row lrm:placement:legal: remove the row
   PASS  routing      6 of 6 items passed, 2319 s
   FAIL  electrical   18 of 19 items passed, 2540 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[4]
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        52 of 54 items passed
         fail setup/func/SS: -0.003666 ns, u_index.u_writeout.clear_sent[0]$_DFFE_PP_/QN to
         u_index.u_writeout.wreq_addr[35]$_DFF_P_/D; 8 of 58615 endpoints miss, by 0.01068 ns in all
         fail setup/bist/SS: the same
   PASS  corners      14 of 14 items passed

Placement is legal once the regions no longer overlap, so the pending row went. The clocks, sdc, constrained
and exceptions checks gave no verdict: the run was stopped after 95 minutes, with the timing audits of func and
bist at SS still running after 55 minutes (that of shift took 11). Sign-off's setup slack (-3.7 ps) was 4.7 ps
better than the flow's own (-8.4 ps) on the same layout.

Scan outputs and the input paths
--------------------------------

The scan stitch had connected each ``scan_out`` port to the net of its chain's last flop, which also feeds logic;
``scan_out[4]`` kept no buffer of its own. The stitch now puts a buffer between them, inside the core at the
pin, for every chain (all 16 needed one in run 14).

The DRAM read inputs carried five or six hold buffers into their pin registers. Timed on run 13's routed
netlist at FF alone, the path from ``m_axi_rdata[153]`` met hold by 50.5 ps: the input delay counts from the
reference pin's early arrival (185.0 ps), the capture register's clock arrives late with the 5% derate
(218.9 ps), and uncertainty and hold time add 16 ps, so the path needs about 50 ps at FF; each BUFx4 adds
16.5 ps there and 41 ps at SS. With its buffers the path met hold by 50.5 ps, where the flow's margin is 15 ps:
they had been added before routing, on estimated parasitics and clocks.

Repair on the routed layout
---------------------------

The routed stage (``flow/eco.tcl``) now works on extracted parasitics in three steps before its hold rounds:

- port registers over 15 ps from the register mean move to the leaf net nearby that brings them closest, and
  macros outside -26/+16 ps of their registers take their buffer's clock from a better trunk net within 60 um;
  a macro that stays early slows its own buffer (a higher threshold, else a BUFx6f, with 50 ps of slew at
  most). The touched clock nets are routed again, and a second pass mends what the new wires moved;
- setup is mended by threshold swaps and sizes, with the clock tree left alone; a threshold swap keeps the
  layout and pins, and resized cells are legalized near their place and their nets routed again;
- hold is mended as before where it comes within 2 ps of failing.

Trials of the first steps on run 13's routed layout took the port registers from 38.7 ps to 20.0 ps at SS and
setup from -8.4 ps to +0.1 ps with 139 threshold swaps.

Run 14
------

Run 14 (flow of commit 84f85b2) is a clean build of the frozen RTL. Its routed stage logged:

.. code-block:: text

   eco: routed, setup -11.7 ps at slow, hold 15.0 ps at slow and 10.6 ps at fast
   eco: pass 1, 56 port registers moved to another leaf, from up to 34.4 ps off the register mean of 355.0 ps
   eco: u_index.g_bucket\[9\].u_bucket_ram.g_256x64.u_macro -66.7 ps from its registers, its clock buffer now BUFx12f_ASAP7_75t_R, -36.1 ps
   eco: pass 1, 2 macro clock buffers moved to another tree net; macros stood -66.7 to 34.7 ps from their registers
   eco: pass 2, 13 port registers moved to another leaf, from up to 32.3 ps off the register mean of 354.8 ps
   eco: round 1, after 11 threshold swaps and 19 sizes, setup 2.0 ps at slow, hold 13.1 ps at slow and 1.3 ps at fast
   eco: round 1, setup 2.0 ps at slow, hold 26.0 ps at slow and 13.7 ps at fast
   eco: 11 threshold swaps and 19 sizes for setup, 1 rounds, 1084 buffers added

At global route it stood at -48.5 ps (TNS -0.67 ns), worse than runs 12 and 13 (-33.6 and -39.5 ps): the 16 new
scan-output buffers changed the placement, and with it a clock tree whose mean latency at SS is 355 ps against
329 ps in run 13. The flow's final timing, the flow check and the floorplan check:

.. code-block:: text

   slow  setup wns      2.0 tns          0.0   hold wns     26.1 tns        0.0
   fast  setup wns    100.3 tns          0.0   hold wns     13.7 tns        0.0
   flow check: pass (5_4_eco)
   pass: placed utilization 63.4% of the L-shaped core (at most 75%)
   pass: SLVT 15.5% of 134590 cells (at most 25%)
   pass: chain lengths 1706 to 1707, within 10%

The own clock check:

.. code-block:: text

   pass: slow: 1065 port registers 344.0 to 372.3 ps, within 17.4 ps of the register mean 354.9 ps (limit 30)
   pass: fast: 1065 port registers 224.0 to 245.8 ps, within 16.6 ps of the register mean 229.2 ps (limit 30)
   FAIL: slow: 42 macros clocked -36.0 to 29.7 ps from their registers, slew 22.6 to 33.6 ps (3 outside +20/-30 ps)
   FAIL: fast: 42 macros clocked -15.7 to 22.0 ps from their registers, slew 13.6 to 18.0 ps (2 outside +20/-30 ps)

The macros outside their bounds are ``u_index.g_bucket[9]`` (-36.0 ps at SS, already on the slowest buffer
whose slew stays under 50 ps) and ``u_verify.g_dline[0]`` and ``g_dline[1]`` (+29.6 and +29.7 ps at SS, +21.8
and +22.0 ps at FF, with no earlier trunk net within reach). They stay in ``signoff/pending`` under
``clock_tree``.

The hand-off views of run 14 (``make views``) passed the views check:

.. code-block:: text

   pass: LEF abstract 398.952 x 249.48 um, outline 398.952 x 249.48 um
   pass: slow view: 557 outputs, 0 without a clock-to-output arc, 73 allowed as constants
   pass: fast clock-to-output below 80% of the slow one on 484 of 484 outputs; highest ratio 0.67 at scan_out[2]

Given the slow view as the fast one, the check failed its last item (ratio 1.00), as it should.

Whole sign-off of run 14
------------------------

``signoff run signoff/lrm.toml -j 6 --record`` on run 14's layout (commit 2046293, whose flow is that of
84f85b2), started 07:41 UTC, ended after 8,215 s with every check in all three modes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 106 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  bench        15 of 15 items passed, 137 s
   PASS  structure    7 of 7 items passed, 175 s
   PASS  placement    4 of 4 items passed, 179 s
   PASS  grid         7 of 7 items passed, 368 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  crossings    4 of 4 items passed, 414 s
   PASS  equiv        6 of 6 items passed, 725 s
   PASS  lvs          7 of 7 items passed, 1744 s
   PASS  rtl          6 of 6 items passed, 1783 s
   PASS  electrical   19 of 19 items passed, 2095 s
   PASS  parasitics   3 of 3 items passed, 2104 s
   PASS  slack        54 of 54 items passed, 2122 s
   PASS  corners      14 of 14 items passed, 2126 s
   PASS  macros       19 of 19 items passed, 2583 s
   PASS  power        3 of 3 items passed, 2814 s
   PASS  gatesim      24 of 24 items passed, 4428 s
   PASS  ir           2 of 2 items passed, 4443 s
   PASS  routing      6 of 6 items passed, 5770 s
   PASS  drc          3 of 3 items passed, 6648 s
   PASS  mutants      2 of 2 items passed, 6728 s
   PASS  exceptions   3 of 3 items passed, 8207 s
   PASS  clocks       15 of 15 items passed, 8212 s
   PASS  constrained  26 of 26 items passed, 8212 s
   PASS  sdc          29 of 29 items passed, 8215 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, from the report: setup +1.9 ps at SS in func and bist (+72.6 ps at TT, +103.7 ps at FF), hold
+12.8 ps at FF (+20.5 ps at TT, +27.1 ps at SS) in every mode; port registers within 17.4 ps of the register
mean, clock latency 331.8 ps, clock slew 50.1 ps; 309.6 mW on the workload at SS, of which 253.6 mW is the
macros' stated power, and a static drop of 1.79% on the worse rail (11.3 mV), fed at the 37 M9 pin shapes of
each rail; no DRC marker beyond the 286,902 stock ones on 200 of 1,000 windows; 117,431 synthesized cells. Power
and drop rest on the abstract SRAM models and are estimates. The run wrote its main figures to
``runs/signoff.csv`` (``--record``), against which the next whole run is compared.

The mutant survivors are the five listed before (``u_index.u_insert.zero_early``, ``u_resolve.u_tail.limit_span``,
``u_verify.end_term[23]``, ``u_hash.g_aligned_position.group_high`` bit 12, and in control
``u_resolve.u_tail.bottom_first`` with ``~seen_closed``); the check passed with them.

Sign-off judges the macros' clocks only as registers of the tree; the requirement's bound of -30/+20 ps from the
registers that each macro exchanges data with is the own clock check's, and three macros miss it (above). That
item stays open under ``clock_tree``; it is the only open item.

The own checks ran on run 14 after the sign-off: the flow, floorplan and clock checks (above), equivalence of
the routed netlist to the RTL (proved), the scan trace and shift through all 16 chains (1,907 cycles), no
control output unknown from cycle 4 of reset on, in the RTL and the routed netlist, and BIST on the routed
netlist with each of six planted faults flagged on its own macro (2,570 cycles).
