Macro clocks, the routed flow and the pipelined units
=====================================================

Run 10 repeated run 9 on commit fb094a1 and gave the same figures to the picosecond (WNS -198.8 ps at global
route), so the flow repeats exactly at 8 threads. Its paths decided the work that followed.

Macro clocks
------------

The worst path of run 10 started at a write-combining macro whose clock arrived 492 ps after the source with a slew
of 445 ps, against 291 ps at the register that took its data. The macros were hung back on the tree after it was
built, each on the net above the nearest leaf buffer, and the long unbuffered wire both delayed and slowed their
clocks. Across the 42 macros the offset from their registers ran from -24 to +106 ps at SS, with slews of 42 to
297 ps. Each macro now has its own clock buffer beside its clock pin, fed from a tap above the leaves. In routed run
f2 the macros were clocked -33 to +9 ps from their registers at SS with slews of 23 to 28 ps.

The fast-corner hold miss of -122 ps in run 9 and run 10 came from the stage report, which timed the global-routed
layout with placement estimates of those long clock wires. With the router's own estimates run 10 held +2.8 ps at
FF. The stage reports now use global-route parasitics at global route and extracted ones after routing.

The routed flow
---------------

Runs f1 to f4 took the RTL of run 10 through detailed routing, fill and the GDS merge, with the flow changes of
commit b2ebb3c. They change only the flow, so their setup figures say little about the RTL.

=========================================  =========  =========  =========  =========
figure                                     f1         f2         f3         f4
=========================================  =========  =========  =========  =========
overflow at global route (gcell edges)     128        420        146        32
router DRC markers                         13         0          0          0
hold routed, SS / FF (ps)                  +10 / +1   +8 / +2    -1 / -4    -2 / -4
setup WNS routed, SS (ps)                  -167       -208       -157       -157
drop estimate VDD / VSS at SS              3.1 / 2.6  1.7 / 1.4  1.8 / 1.8  1.7 / 1.8
hold buffers                               12,800     15,200     14,300     26,900
=========================================  =========  =========  =========  =========

The overflow of run 10 lay along the west face of the delay-line and candidate-line macros and in the band between
the delay line and the bucket cache, mostly on M6. Lower global-route track reserves on M5 to M7, which carry no
cell pins, a soft placement blockage over the band and a wider gap between the macro rows took it from 3,420 to
146 edges. The 13 DRC markers of f1 were M4 spacing at the corners of abutted macros in a column, which now stand
0.54 um apart. The drop was set by how far current runs along the thin M5 and M6 straps; the grid of f2 onwards
has M5 at a 2.7 um pitch. Drop figures are the flow's estimate at default activity fed over the M9 straps, with the
specification's macro powers, and rest on the abstract macro models. f4 raised the hold margin from 15 to 25 ps,
which added 12,600 buffers and did not mend the routed misses, so the margin stays at 15 ps.

Pipelined units
---------------

Synthesis relaxes every path to the miss of the latest one while the clock is out of reach, so the verifier's
-194 ps path held the whole netlist back. Each unit was then pipelined against its own worst paths: registered
unit inputs before arithmetic, 32-bit compares and adds split into halves with a registered carry, a capture
register after every bucket and write-combining macro read, registered decision flags in the verifier's loops, and
AND or OR reductions in the macro collars. Run 11 on commit 7baaa93 gave 115,540 cells and WNS -68 ps at global
route (TNS -8.5 ns), with hold at -0.6 ps at FF and 245 overflowing edges.

The paths of run 11 worse than -35 ps are long wires, not deep logic: the segment start from control into the
hash's 64-bit registers (-68 ps, with hold buffers on the same pins), the write-out data across the die to the AXI
write slice (-54 ps), and the write-combining read data into the insert compare (-52 ps).

Final run and sign-off
----------------------

The register stages of commit 9dfa70f took those three paths off the list, and the RTL was frozen there. Run 12
(commit 4d02803, in the build folder of ``make finish``) reached -33.6 ps at global route and -10.4 ps at SS after
detailed routing and the hold repair, on extracted parasitics (TNS -0.24 ns), with hold at +17.4 ps at SS and
+12.5 ps at FF. It routed with no DRC marker, antenna fault or unrouted net, and the routed netlist was proved equal
to the RTL. The floorplan check passed all 14 items (63.3% of the L-shaped core, SLVT 12.0%, 16 chains of 1,706 to
1,707 flops), and the scan shift, unknown-output and BIST checks passed on the routed netlist. The clock check
found the port registers within 73.1 ps of the register mean at SS and 40.8 ps at FF, against 30 ps: the input
stream's skid registers of ``u_ctrl`` sat late on the west edge. The outline of run 12, 398.952 x 249.480 um, is
the frozen one.

The whole sign-off run on run 12's layout found 36 cells outside their placement region: the strip for the
write-address slice overlapped its neighbours' strips. Run 13 (commit 633cfca) keeps the strips apart and holds the
input stream's registers in a strip at their pins. It routed at -8.4 ps at SS (TNS -0.03 ns), with the port
registers within 38.7 ps of the mean at SS and 29.8 ps at FF, and OpenROAD's placement check on its DEF found no
fault. Sign-off has not judged run 13.

Run 12 at global route, from the stage report:

.. code-block:: text

   slow  setup wns    -33.6 tns       -177.1   hold wns     18.2 tns        0.0
   fast  setup wns    104.8 tns          0.0   hold wns     -0.9 tns       -1.1
   failing setup endpoints by unit: u_verify 7, u_index 6, u_hist 2, u_axi 1, u_index -> scan_out 1,
   u_resolve 1, m_axi_rdata -> u_axi 1

After routing and the hold repair the worst setup paths are DRAM read inputs into their pin registers, which carry
the hold buffers that the fast corner asked for, because those registers are clocked later than the mean from
which the port budget counts:

.. code-block:: text

   slow  setup wns    -10.4 tns       -237.4   hold wns     17.4 tns        0.0
   fast  setup wns    139.4 tns          0.0   hold wns     12.5 tns        0.0
   Startpoint: m_axi_rdata[149] (input port clocked by clk)
   Endpoint: u_axi.pin_data[149]$_DFF_P_
                         323.8  323.8   clock network delay (propagated)
                         390.0  713.8 v input external delay
        1    6.0   38.7   45.5  763.7 v input129/Y (BUFx2_ASAP7_75t_R)
        1    0.6   11.2   40.3  804.1 v hold34055/Y (BUFx2_ASAP7_75t_R)
        ...  five more hold buffers
                                990.3   data arrival time
                         302.3 1011.3   clock network delay (propagated)
                                979.9   data required time
                                -10.4   slack (VIOLATED)

The whole sign-off run on run 12's layout (``signoff run signoff/lrm.toml -j 4``, started 04:19 UTC) was stopped
after 91 minutes, before it ended, because its DRC had finished 18 of 200 windows. Checks that had ended by then:

.. code-block:: text

   PASS  size, design, structure, grid, equiv, crossings, coverage, bench, lvs, rtl, macros, electrical,
         parasitics, corners
   PASS  power        3 of 3 items passed (309 mW at SS on the workload; abstract macro models, estimate)
   PASS  ir           2 of 2 items passed (VDD 1.69%, VSS 1.79%, fed at the 37 M9 pin shapes of each rail)
   FAIL  placement    3 of 4 items passed
         fail legal: check_placement: region placement (36): hold32934, hold46089 and 34 more
   N/A   antenna      the kit has no antenna rules

Its timing runs had written their reports: setup -15.6 ps at SS in func and bist, +89.8 ps at TT and +138.2 ps at
FF; hold +17.6 ps at SS, +16.0 ps at TT and +11.9 ps at FF in every mode. The slack, clocks, sdc, constrained,
exceptions, routing, gatesim, mutants and drc checks gave no verdict. The 18 DRC windows held about 41,000
markers, most of them via enclosure rules (V7.M8.AUX.2, V2.M3.AUX.2, V5.M6.AUX.2) and M4 and M5 spacing; whether
these are classes that a stock block also shows is not yet known. The next sign-off run is on run 13's layout,
with drc left out until the rest passes.
