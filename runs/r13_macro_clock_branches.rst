Macro clock branches
====================

Release 1.1 left four bucket-cache macros (``u_index.g_bucket[0]``, ``[2]``, ``[4]`` and ``[6]``) clocked up to
+28.3 ps after their registers at FF, against the specification's +20 ps, while they stood within +14.5 ps at SS
(``r10_macro_clock_gates.rst``). ``make macro-branches`` (``scripts/macro_branches.tcl``) splits each macro's
clock branch, and the mean branch of the registers that it exchanges data with, into cell delay and wire delay,
one corner a session, on the final layout with the flow's extraction. All figures rest on the abstract SRAM
models and are estimates.

Cause
-----

On release 1.1's layout (release run of commit 8da1e21) a register's branch is 276 ps of cells and 52 ps of wire at
SS, and 156 ps of cells and the same 52 ps of wire at FF. The late macros' branches carried about 100 ps of wire,
65 ps of it on one net: their gates hung on the output of a BUFx4 (``clkbuf_6_0_0_clk``) below the bucket-cache
block, 103 to 150 um away. Cells fall to 0.56 of their SS delay at FF and wire does not, so 50 ps of extra wire
puts a macro about 22 ps later at FF, relative to its registers, than at SS:

.. code-block:: text

   corner   macro                                              offset    cells     wire  count    reach
   slow     u_index.g_bucket\[6\].u_bucket_ram.g_256x64.u_macro   +14.5    241.9    101.6      9    149.9
   fast     u_index.g_bucket\[6\].u_bucket_ram.g_256x64.u_macro   +28.3    134.1    102.0      9    149.9

The tree stage had put them there. Each gate first takes the nearest tap, and a gate still over 10 ps late at SS
moves one level nearer the root, up to three times. The macro block holds no registers and so no tree buffers,
and each move up a level bought time at SS with a longer wire.

Fix
---

The gates that face one channel between macro columns now share a channel buffer (BUFx12f in SLVT) placed
between them, once any of them would hang more than 60 um of wire from the driver of its net. The buffer hangs
on the tree net, among the gates' own nets and one level above each, whose arrival plus the foretold wire and
buffer delay brings the gates nearest their aim at SS and at FF alike. The flow loads both corners, so the late
arrival stands for SS and the early one for FF. The routed repair does not move a gate off its channel buffer.
The specification (section Macro clock branches) derives the 60 um bound from the measured delays.

Run c1 reran release 1.1's flow from the tree stage with this change, at 8 threads, in 3 min 53 s to the final
layout. The tree stage placed 12 channel buffers for all 42 gates:

.. code-block:: text

   clock: channel buffer 2 for 4 macro clock gates up to 141 um from their drivers, on clknet_6_0_0_clk 118 um
     away, foretold +8.8 ps at SS and +17.0 ps at FF from the aim
   clock: channel buffer 5 for 4 macro clock gates up to 150 um from their drivers, on clknet_6_0_0_clk 127 um
     away, foretold +13.0 ps at SS and +21.3 ps at FF from the aim

The own clock check passed at both corners on c1's final layout:

.. code-block:: text

   release 1.1
   FAIL: fast: 42 macros clocked -9.9 to 28.3 ps from their registers, slew 13.3 to 15.6 ps (4 outside +20/-30 ps
     or over 60 ps, such as u_index.g_bucket[0].u_bucket_ram.g_256x64.u_macro)
   c1
   pass: slow: 42 macros clocked -25.0 to 14.4 ps from their registers, slew 22.3 to 23.8 ps (0 outside +20/-30 ps
     or over 60 ps)
   pass: fast: 42 macros clocked -10.6 to 12.5 ps from their registers, slew 13.3 to 14.9 ps (0 outside +20/-30 ps
     or over 60 ps)

By macro group, from ``make macro-branches``, the offset from the registers at each corner, the wire delay of the
macro's branch against the mean of its registers' branches at SS, the cells on the branch, and the wire length
from the gate to the driver of its clock net:

.. list-table::
   :header-rows: 1

   * - group
     - layout
     - offset at SS (ps)
     - offset at FF (ps)
     - wire, macro (ps)
     - wire, registers (ps)
     - cells
     - gate to driver (um)
   * - bucket cache, 16
     - release 1.1
     - -13.9 to +14.5
     - +0.9 to +28.3
     - 54.3 to 101.6
     - 52.1
     - 9 to 11
     - 0 to 156
   * - 
     - c1
     - -20.9 to -1.1
     - -5.9 to +7.8
     - 56.5 to 68.2
     - 52.2
     - 10 to 11
     - 22 to 24
   * - sketch, 8
     - release 1.1
     - -19.2 to +7.8
     - -3.5 to +3.2
     - 47.7 to 66.2
     - 50.2
     - 11 to 12
     - 0 to 104
   * - 
     - c1
     - -25.0 to -11.7
     - -10.6 to -4.0
     - 54.6 to 56.4
     - 51.2
     - 11
     - 1 to 56
   * - write-combining buffer, 8
     - release 1.1
     - -25.3 to -2.4
     - -0.7 to +11.3
     - 52.3 to 68.6
     - 52.6
     - 10 to 11
     - 0 to 148
   * - 
     - c1
     - -5.2 to -1.3
     - +9.3 to +12.5
     - 68.8 to 71.6
     - 52.8
     - 10
     - 22 to 24
   * - delay line, 4
     - release 1.1
     - -18.4 to -0.4
     - -7.4 to +0.2
     - 54.2 to 66.0
     - 52.7
     - 10 to 11
     - 35 to 78
   * - 
     - c1
     - -13.7 to +14.4
     - -2.9 to +10.0
     - 54.5 to 56.7
     - 53.0
     - 11 to 12
     - 1 to 3
   * - candidate lines, 4
     - release 1.1
     - -12.8 to -0.4
     - -4.0 to +9.4
     - 50.9 to 65.3
     - 46.1
     - 10 to 11
     - 39 to 93
   * - 
     - c1
     - -14.2 to -5.5
     - -3.4 to +0.7
     - 52.7 to 56.6
     - 45.1
     - 10 to 11
     - 6 to 49
   * - token FIFO, 2
     - release 1.1
     - -17.7 to -15.5
     - -9.9 to -9.8
     - 56.4 to 59.9
     - 56.4
     - 10
     - 22 to 66
   * - 
     - c1
     - +8.1 to +10.8
     - +5.7 to +7.5
     - 60.8 to 61.1
     - 56.0
     - 11
     - 22

A gate 1 to 3 um from its driver stands behind delay buffers, which the tree stage adds after global routing to
an early macro. No macro branch carries more than 20 ps of wire beyond its registers' mean now. The
write-combining buffers come closest (19 ps), and they are the latest at FF.

Sign-off on c1
--------------

``signoff run --only slack`` on c1's build folder passed its 54 items, with setup +4.8 ps at SS and hold +0.7 ps at FF
in every mode. Release 1.1 had +9.6 ps and +2.0 ps. The worst hold end moved to a bucket-cache macro input
(``u_index.g_bucket[7]`` ``addr_in[2]`` from its collar's command register), one of the ends at which the sign-off
reads FF hold below the routed repair's figure, so the repair's hold margin is taken up in
``r14_hold_margin.rst``. The worst setup path is now ``m_axi_arready`` into the load enable of the AR slice
(``u_axi.u_ar.out_data[13]``), whose register the rebalanced tree clocks about 14 ps before the port's reference
register, through an input hold buffer of 36 ps. Neither path touches a channel buffer.

On c1's final layout the flow counted 2,521 hold buffers (``make hold-buffers``), against 2,263 in release 1.1, and
the enables of the macro clock gates kept 26.8 ps of setup slack or more at SS and 97.1 ps of hold slack or more
at FF (``make gate-slack``).

Not checked
-----------

c1 had no whole sign-off, equivalence check, scan or BIST netlist run; the release run covers them. The wire and
buffer delays that the tree stage foretells were compared with the routed result only as the group ranges above.
