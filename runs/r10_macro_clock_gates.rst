Macro clock gates
=================

Release 1.0 drew 309.8 mW on the workload at SS, and 159.1 mW of it were the 42 macro clock pins, clocked in every
cycle while the macros are enabled at 4.2% of the edges (``r09_power_breakdown.rst``). Each collar now gates its
macro's clock with the kit's ICG, enabled by ``ce_in`` itself (specification, section Macro clock gates). The runs
below, g1 to g7, are full flows of that RTL in ``build/gN``, at 8 threads. All power and timing figures rest on
the abstract SRAM models and are estimates.

RTL and bench
-------------

``signoff run --only design,bench`` passed with the gates and the collar assertion (14 and 15 items). The
assertion was seen to fail on two copies of the RTL with a wrong enable, each run with ``--only bench``:

.. code-block:: text

   enable without the BIST term (ce & ~collar_active)
   fail run/test=bist,seed=5: %Error: lrm_sram.sv:106: Assertion failed in lrm_tb.dut.u_verify.g_dline[0].u_dline_ram:
     ... ce_in high at a clock edge that the macro clock gate did not pass
   enable one cycle late (a register of macro_ce)
   fail run/test=ready_toggle,case=review_spans: %Error: lrm_sram.sv:108: Assertion failed in
     lrm_tb.dut.u_index.g_bucket[0].u_bucket_ram: ... ce_in high at a clock edge that the macro clock gate did not pass

A simulation-only x on the read data outside the cycle after an access was tried as well, to keep a late use of
read data failing as it did with the model alone. The sign-off's design check refused it
(``rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside``), so it was taken
out (design review, row 30).

Clock tree
----------

g1 kept release 1.0's tree stage but for the gates: each gate's clock pin came off the clock before the tree and
went to the nearest tap after it, with the ICGx1 in RVT beside the macro's BUFx12f. Gate and buffer took 36 to
58 ps and 31 ps at SS, where the buffer alone had taken about 25 ps, so the macros came out late and the tree's
balancing moved many more branches and port registers. The own clock check failed at both corners and the flow
ended 0.9 ps short of setup. g2 made the gate the ICGx2 in SLVT and brought the macros inside their bound at SS.
Two delay-line macros stood 9 ps later at FF than at SS. Three attempts followed on that: the routed repair's late
bound went from +16 to +10 ps at SS (g3), larger gates (ICGx3 to ICGx5 in SLVT) were tried on the late macros in
the routed repair, which gained under 1 ps and was taken out again (g3), and with the hold work of
``r11_hold_buffers.rst`` in place the routed repair judged macros on their early arrivals as well and aimed an
FF-late macro earlier (g6), but found no tree net within 60 um that would do it. In g5 and g6 four bucket-cache
macros stood 25 to 28 ps late at FF. Their gates hang on one BUFx4 trunk net, 95 to 150 um of wire from its
driver, which keeps them about 14 ps later at FF than at SS:

.. code-block:: text

   macro                                              tree driver        in      gate clk  gate+buffer  wire
   u_index.g_bucket[6].u_bucket_ram.g_256x64.u_macro  clkbuf_6_0_0_clk   181.6   295.2     53.9 ps      149.6 um
   u_index.g_bucket[8].u_bucket_ram.g_256x64.u_macro  clock_delay_20     243.8   291.7     47.9 ps        0.5 um

g7 kept the tree stage from moving a gate up to a net driven from beyond 60 um. The late macros then stayed on
their nearest taps and stood up to +48.0 ps after their registers at SS once routed, so g7 was stopped in its
routed repair and the change taken out. The four FF-late macros stand open in ``signoff/pending`` with g6's
figures, and g6's tree stage is the one of release 1.1.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, flow (ps)
     - hold, flow (ps)
     - port registers from the mean (ps)
     - macros from their registers (ps)
     - power (mW)
   * - release 1.0
     - no gates
     - +0.9
     - +13.0 FF
     - 12.9 SS, 10.3 FF
     - -25.3 to +2.6 SS, -12.4 to +8.6 FF
     - 309.8
   * - g1
     - ICGx1, nearest tap
     - -0.9
     - +6.2 FF
     - 54.9 SS (fails), 20.4 FF
     - -24.2 to +46.5 SS, -14.0 to +25.6 FF (fail)
     - 
   * - g2
     - ICGx2 in SLVT beside the buffer
     - +2.2
     - +11.2 FF
     - 25.7 SS, 17.3 FF
     - -25.9 to +13.6 SS, -11.5 to +22.4 FF (2 fail)
     - 155.9
   * - g5
     - g2 with the hold work
     - +2.2
     - +3.1 FF
     - 16.6 SS, 16.2 FF
     - -25.3 to +14.5 SS, -9.9 to +28.3 FF (4 fail)
     - 
   * - g6
     - g5, routed repair aims FF-late macros earlier
     - +2.2
     - +3.1 FF
     - 16.6 SS, 16.2 FF
     - -25.3 to +14.5 SS, -9.9 to +28.3 FF (4 fail)
     - 
   * - g7
     - g6, no gate moved to a net driven from beyond 60 um
     - 
     - 
     - 22.0 SS (routed repair, pass 2)
     - -16.2 to +48.0 SS (routed repair, pass 2)
     - 

The power of g2 is the sign-off's power check on its final layout
(``signoff run --only power,slack -D flow=build/g2``): 155.86 mW, of which the macro pins draw 12.7 mW, against
165.7 mW ungated. ``scripts/power_breakdown.py`` split it:

.. code-block:: text

   part                          cells  internal switching  leakage    total  share
   macro pins                       42     6.770     0.484    5.414   12.668   8.1%
   macro stated power               42    88.000     0.000    0.000   88.000  56.5%
   flops                         27299    26.210     1.200    0.319   27.729  17.8%
   clock leaf buffers             1383     4.126     6.309    0.251   10.686   6.9%
   clock gates                     199     0.121     0.006    0.010    0.136   0.1%
   sum                          340567                               155.856  report 155.856

The slack check of that run was ended by the system for lack of memory, while other runs shared the machine, and
gave no figure.

Checks
------

The clock check gained an item that traces each macro clock pin through one buffer to its own clock gate, hung on
the tree with a live enable. On the layout of release 1.0 (flow of commit 22d7ecb) it fails at both corners, and
it passes on g2 and later runs:

.. code-block:: text

   FAIL: slow: 0 of 42 macros clocked through their own clock gate and one buffer, not so u_hist.g_row[0].u_row_ram.g_256x32.u_macro
   pass: slow: 42 of 42 macros clocked through their own clock gate and one buffer

On g4 (g2 with the routed repair's bound of +10 ps) the scan shift simulation passed through the 16 chains, no
control output was unknown after reset, the BIST netlist run passed clean and with a fault in each of the 42
macros (2,570 cycles), and the routed netlist was proved equal to the RTL.

Enable slack
------------

``make gate-slack`` (``scripts/gate_slack.tcl``) times the release run's final layout in func with its extracted
parasitics, one corner a session, and gives each group's worst enable and ``ce_in`` slack. It stops when a group
has other than its count of gates, as on release 1.0's layout (``bucket cache has 0 gates and 16 macros``). The
enable of a delay-line gate has 13.2 ps at SS, and the macro's own ``ce_in`` 11.8 ps, so the gate's shorter
window costs no group its timing:

.. code-block:: text

   gate slack: bucket cache             slow, 16 gates, enable setup   25.6 ps, hold  180.7 ps, ce_in setup   39.6 ps
   gate slack: sketch                   slow,  8 gates, enable setup   84.2 ps, hold  203.6 ps, ce_in setup  132.5 ps
   gate slack: write-combining buffer   slow,  8 gates, enable setup   29.5 ps, hold  223.4 ps, ce_in setup   36.3 ps
   gate slack: delay line               slow,  4 gates, enable setup   13.2 ps, hold  209.6 ps, ce_in setup   11.8 ps
   gate slack: candidate lines          slow,  4 gates, enable setup   62.5 ps, hold  244.2 ps, ce_in setup  109.2 ps
   gate slack: token FIFO               slow,  2 gates, enable setup  139.1 ps, hold  215.6 ps, ce_in setup  176.1 ps
   gate slack: bucket cache             fast, 16 gates, enable setup  309.6 ps, hold   94.9 ps, ce_in setup  298.5 ps

Not checked
-----------

The enable slack is the flow's timing of the release layout, not the sign-off's, which times the gates in its
own clock-gating check. The macro
bound at FF was not met by g2 to g7. Runs g5 to g7 are also the runs of ``r11_hold_buffers.rst``.
