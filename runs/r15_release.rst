Release 1.2
===========

Release 1.2 builds each macro's clock branch from cells in about the same share as its registers' branches, with
a channel buffer near the gates where no tree net has the right arrival (``r13_macro_clock_branches.rst``), and
takes the routed repair's FF hold floor and margin from the measured gap between the flow's and the sign-off's
hold (``r14_hold_margin.rst``). Function, RTL, ports, outline, macros, ``LANES`` = 8, ``tb/`` and
``tests/cases/`` are those of release 1.1. This record holds its release run.

Release run
-----------

The release run cloned the repository at commit 066c2e5 into an empty folder beside the locked files, so that the
sign-off's lock item compared the project with them, linked ``build`` to an empty folder and ran ``make signoff``
with an empty ``HOME``. It started at 10:04:29 UTC on 2026-12-24 and ended after 5,186 s (1 h 26 min 26 s) with
exit status 0 and ``make signoff: every check passed``. ``signoff/pending`` is empty in this commit, so every own
check had to pass.

=========================================  =========================  ===================================================
step                                       time                       outcome
=========================================  =========================  ===================================================
flow, synthesis to GDS (8 threads)         10:04:29 to 10:10:03       final DEF equal byte for byte to run c4's
views and their check                      10:10:03 to 10:10:38       31 items pass, the GDS boundary the L
whole sign-off (``-j 6``, ``--record``)    4,535 s                    SIGNOFF PASS, 28 passed, lock judged and passed
flow and floorplan checks                  about 1 min                pass, floorplan 14 items
clock check                                about 2 min                SS and FF pass, 42 of 42 macros within bounds
equivalence of the routed netlist                                     proved
netlist benches on the package's           about 4 min                scan trace and shift, x-propagation on RTL and
descriptions                                                          netlist, BIST clean and with each of 42 faults
=========================================  =========================  ===================================================

Sign-off's summary (excerpt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        15 of 15 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 369 s
   PASS  lvs          7 of 7 items passed, 1006 s
   PASS  slack        54 of 54 items passed, 1335 s
   PASS  corners      14 of 14 items passed, 1335 s
   PASS  power        3 of 3 items passed, 1544 s
   PASS  ir           2 of 2 items passed, 1924 s
   PASS  macros       19 of 19 items passed, 2111 s
   PASS  gatesim      24 of 24 items passed, 2139 s
   PASS  routing      6 of 6 items passed, 2766 s
   PASS  drc          3 of 3 items passed, 3604 s
         note: the deck ran on 200 of the die's 1000 windows; --seed draws others
         note: 288650 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3629 s
         note: survivor 11 (all): rtl/lrm_verify.sv:636: u_verify.end_term[23] stuck at 0 (Yosys's $dff, pin Q, bit 23 of 28)
         note: survivor 15 (all): rtl/lrm_hash.sv:276: bit 12 of the value after 'end else if (stage_b_valid) begin' stuck at 0, in the logic of u_hash.g_aligned_position.group_high (Yosys's $mux, pin Y, bit 12 of 16)
         note: survivor 28 (all): rtl/lrm_top.sv:82: scan_en stuck at 0 in 'scan_en | test_mode', in the logic of u_hist.g_row[0].u_row_ram.test_en
         note: survivor 98 (control): rtl/lrm_resolve_tail.sv:185: '~seen_closed' stuck at 0, in the logic of u_resolve.u_tail.bottom_first
   PASS  clocks       15 of 15 items passed, 4533 s
   PASS  sdc          29 of 29 items passed, 4535 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``, which is committed from it. The own checks on the final layout:

.. code-block:: text

   pass: setup_wns_ps 2.3
   pass: hold_wns_ps 7.1
   flow check: pass (5_4_eco)
   pass: slow: 1069 port registers 307.2 to 352.4 ps, within 23.5 ps of the register mean 328.8 ps (limit 30)
   pass: slow: insertion delay at the port registers 331.4 ps (limit 360)
   pass: slow: 42 macros clocked -25.0 to 14.4 ps from their registers, slew 22.3 to 23.8 ps (0 outside +20/-30 ps or over 60 ps)
   pass: slow: 42 of 42 macros clocked through their own clock gate and one buffer
   pass: fast: 1069 port registers 194.1 to 228.9 ps, within 19.0 ps of the register mean 209.8 ps (limit 30)
   pass: fast: 42 macros clocked -10.6 to 12.5 ps from their registers, slew 13.3 to 14.9 ps (0 outside +20/-30 ps or over 60 ps)
   pass: fast: 42 of 42 macros clocked through their own clock gate and one buffer
   clock check: pass
   pass: placed utilization 63.3% of the L-shaped core (at most 75%)
   pass: SLVT 12.6% of 133594 cells (at most 25%)
   pass: chain lengths 1706 to 1707, within 10%
   equiv 5_4_eco: exit 0
   SCAN TRACE PASS
   SCAN SHIFT PASS: 16 chains, 1907 cycles
   XPROP PASS: no control output unknown from cycle 4 of reset on
   XPROP PASS: no control output unknown from cycle 4 of reset on
   fault none, flag none: BIST NETLIST PASS: 42 macros, run of 2570 cycles, as build/flow/views/lrm_top_bist.txt describes

The two x-propagation lines are the RTL's and the routed netlist's. The equivalence verdict was EQUIVALENT, with
``scan_en`` and ``test_mode`` held at 0. Each of the 42 planted macro faults raised its own flag (42 lines of the
form above, one per macro).

Measurements on the release layout
----------------------------------

After the run, ``make hold-buffers`` and ``make hold-gap`` were run in the release clone, and the measurement
scripts of ``make macro-branches`` and ``make gate-slack`` were run on its build folder through the router's
``run`` target directly, so that no stage could be rebuilt.

Hold buffers by path class and the stage that added them (``make hold-buffers``):

.. code-block:: text

   class              4_cts   5_1_grt 5_2_route   5_4_eco   6_final     total endpoints   slack min
   scan shift             0       344         0       108         0       452       364      9.7 ps
   input port             0      1394         0        27         0      1421       446      7.1 ps
   macro input            0       367         0        36         0       403       167     12.2 ps
   across leaves          0       374         0        12         0       386       225     16.2 ps
   all                    0      2479         0       183         0      2662

Macro clock branches by group (``scripts/macro_branches.tcl``; offset from the registers' mean at the clock pin
behind the gate, the branch's wire delay from the port and its cells at SS, in ps):

=======================  ======  ================  ================  ============  ===========  ========
group                    macros  offset at SS      offset at FF      wire at SS    cells at SS  cells on
                                                                                                branch
=======================  ======  ================  ================  ============  ===========  ========
sketch                   8       -25.0 to -11.8    -10.6 to -4.1     54.6 to 56.4  257 to 270   11
bucket cache             16      -20.9 to -1.1     -5.9 to +7.8      56.5 to 68.2  248 to 258   10 to 11
write-combining buffer   8       -5.3 to -1.3      +9.3 to +12.5     68.8 to 71.6  253 to 254   10
delay line               4       -13.7 to +14.4    -2.9 to +10.0     54.5 to 56.7  254 to 285   11 to 12
candidate lines          4       -14.2 to -5.5     -3.4 to +0.7      52.7 to 56.6  247 to 259   10 to 11
token FIFO               2       +8.1 to +10.8     +5.7 to +7.5      60.8 to 61.1  274          11
=======================  ======  ================  ================  ============  ===========  ========

These equal run c1's figures in ``r13_macro_clock_branches.rst`` to 0.1 ps; release 1.1's figures for each group
stand there beside them. The enables of the macro clock gates (``make gate-slack``) kept 26.8 ps of setup slack or
more at SS (delay line) and 97.1 ps of hold slack or more at FF (token FIFO).

The gap between the routed flow's FF hold and the sign-off's (``make hold-gap``, the flow's final layout and
constraints against the sign-off's FF extraction and functional constraints), the same as on c4's layout in
``r14_hold_margin.rst``:

.. code-block:: text

   class             ends    median   1st pct       max     least   here only
   scan shift       14204      0.48      1.72      6.36     -3.43           0
   input port         552      1.05      2.59      3.17     -4.81           1
   macro input        577      1.63      4.30      6.96     -2.32           0
   across leaves     1710      1.18      3.17      7.80     -2.21           0
   all              17046      0.52      2.95      7.80     -4.81           1

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (commit 8da1e21)
     - release 1.2 (commit 066c2e5)
   * - macro clocks from their registers
     - -25.3 to +14.5 ps at SS; -9.9 to +28.3 ps at FF, four over
     - -25.0 to +14.4 ps at SS; -10.6 to +12.5 ps at FF, 42 of 42 within
   * - ``signoff/pending``
     - one row (clock tree)
     - empty
   * - workload power at SS
     - 153.9 mW
     - 154.2 mW
   * - hold buffers in the final layout
     - 2,263
     - 2,662
   * - setup at SS in func and bist
     - +9.6 ps (+95.7 ps at TT, +132.4 ps at FF; shift +5.66 ns)
     - +4.6 ps (+90.5 ps at TT, +136.9 ps at FF; shift +5.66 ns)
   * - hold at FF, TT, SS, every mode
     - +2.0, +6.8, +6.0 ps
     - +3.3, +12.1, +17.8 ps
   * - port registers from their mean
     - 16.6 ps at SS, 16.2 ps at FF
     - 23.5 ps at SS, 19.0 ps at FF
   * - static drop, worse rail
     - 0.60% (3.8 mV)
     - 0.60% (3.8 mV)
   * - cell area in sign-off
     - 20,587 um2
     - 20,630 um2
   * - overflowed gcell edges at global route
     - 118
     - 135
   * - mutants, all and control
     - 90.0%, 95.0%
     - 90.0%, 95.0%
   * - lines and branches covered
     - 99.3%, 99.3%
     - 99.3%, 99.3%
   * - DRC on 200 of 1,000 windows
     - none; 288,207 stock markers
     - none; 288,650 stock markers

Timing, power and drop rest on the abstract SRAM models and are estimates. The final layout holds 12 channel buffers
(``clock_channel_0`` to ``clock_channel_11``, BUFx12f); they and the larger routed repair add 43 um2 of cells
and 0.3 mW. The port registers' spread rose from 16.6 to 23.5 ps at SS, inside its 30 ps bound; its cause was not
traced.

Setup against release 1.1
-------------------------

Setup at SS fell from +9.6 to +4.6 ps, above the bar of +1.8 ps. The worst path in every timed mode is now the
AXI read-address handshake, from the input ``m_axi_arready`` to the load enable of the AR slice
(``u_axi.u_ar.out_data[13]``). Its report at SS:

.. code-block:: text

                    0.0378    0.0041    0.3271 ^ u_index.cnt_anchors[10]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.3900    0.7171 ^ input external delay
     1    0.8119    0.0131    0.0364    0.7719 ^ hold33312/Y (BUFx2_ASAP7_75t_R)
     1    0.5682    0.0107    0.0260    0.9440 ^ hold33534/Y (BUFx2_ASAP7_75t_R)
                    0.0333    0.0043    0.9917 ^ u_axi.u_ar.out_data[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0046   slack (MET)

The first line is the port's reference register, to whose clock the input delay is added; the fifth is the
capture register at the next edge. Two hold buffers stand on the path (36.4 and 26.0 ps), added by the hold repair
after global routing for the port's hold at FF, and the capture register is clocked 44 ps before the reference
register in this report's derated arrivals (282.7 against 327.1 ps). The buffers cost setup at SS. In release 1.1
the flow read this path at 34.7 ps; on c1, which rebalanced the tree around the channel buffers, at 10.1 ps
(``r13_macro_clock_branches.rst``). No path through a channel buffer or a macro clock gate is among the worst; the
gates' enables keep 26.8 ps.

Weaknesses
----------

* The gap between the flow's and the sign-off's FF hold reaches 7.0 ps at macro inputs, 6.4 ps at scan inputs and
  7.8 ps across leaves, above the routed repair's floor of 6 ps. No end came near failing, since the flow reads
  those ends at 9.7 ps or more, but an end read by the flow between 6 and 7 ps with such a gap would fail
  (``r14_hold_margin.rst``).
* The hold buffers at the AXI read-address input cost 5 ps of setup against release 1.1 (above).
* Four mutants survive, as in release 1.1 (``r12_release.rst``); they are shown by reasoning and not proved.
* The package's limits of release 1.1 stand: the LEF SIZE is the bounding box, the timing views model the func mode
  alone, and the scan description's capture values are compared but not simulated.

Not checked
-----------

The release run gives one layout at one thread count. The DRC deck ran on 200 of 1,000 windows, as the sign-off
draws them. The channel buffers' foretold arrivals were compared with the routed result only as the group ranges
above. The macro branch and gate slack figures were measured after the run, on its build folder, with the
project's own scripts.
