Hold buffers
============

Release 1.0's final layout held 16,402 hold buffers, 11% of its standard cells. They draw only 0.9 mW, but they
sat on the DRAM read inputs, whose paths set the worst setup slack, and took routing in the channels beside the
macros. The flow repaired hold to a flat ``HOLD_SLACK_MARGIN`` of 15 ps above the 8 ps hold uncertainty, after the
clock tree, after global routing and on the routed layout. The runs below, h1 to h7, are full flows of release
1.0's RTL in a build folder of their own, and g5 and g6 those of release 1.1 with the macro clock gates
(``r10_macro_clock_gates.rst``).

Where they were
---------------

``make hold-buffers`` (``scripts/hold_buffers.tcl``) lists the hold buffers of each stage's database by name, and
sorts those of the final layout by the path that each one serves: scan shift (a flop's output to the scan input
of the next), input port, macro input, macro output, output port, register to register on one leaf, or across
leaves. It stops on a buffer that it cannot place in a class and on a database that it cannot read, and was seen
to stop on a missing stage (``5_3_missing.odb cannot be read``), on a truncated database and on a path that its
first class rules could not place. On release 1.0's layout (flow of commit 22d7ecb):

.. code-block:: text

   class              4_cts   5_1_grt 5_2_route   5_4_eco   6_final     total endpoints   slack min
   scan shift          7768      3961         0       344         0     12073      7783     15.3 ps
   input port          1529        95         0        78         0      1702       471     20.0 ps
   macro input          839       287         0        24         0      1150       686     16.5 ps
   across leaves        180      1242         0        52         0      1474      1165     23.5 ps
   all                10317      5587         0       498         0     16402

Three quarters served scan shift paths, and 10,317 came from the repair after the clock tree, which works on
placement estimates before the tree's branches, port registers and macros are balanced.

Causes and fixes
----------------

Margin. The hold slack of release 1.0's ends was compared between the estimates of global routing and the
extracted routed layout, on the same netlist. On the 12,291 ends within 25 ps of failing at FF the routed slack
was 0.2 ps lower at the median, 3.9 ps at the first percentile and 9.0 ps at most; at SS 3.9 ps at most on 7 ends.
Hold is now repaired once, after global routing, to 4 ps (``GRT_HOLD_SLACK_MARGIN``), and the repair after the
clock tree lets every slack pass (its margin is -1,000 ps), since it works on placement estimates before the
tree's branches, port registers and macros are balanced. The routed repair mends ends within 2 ps of failing, to
3 ps. The scripts that measured the gap were not kept in the project.

Scan stitching. On release 1.0 the 9,357 shift links between flops of different clock gates carried 10,693 hold
buffers, and the 9,659 links within one leaf 210. The chains now keep the flops of one clock net together in each
of the 16 regions, each net in the order of the location snake, which leaves 465 links between clock nets in 16
chains of 1,706 to 1,707 flops. In run h7 429 links between gates carried 41 buffers.

Ends that met hold. The router's hold repair also buffers ends that already meet its margin. On run h3's global
route with its hold buffers taken out, the register of ``m_axi_rdata[153]`` missed hold by 32 ps, and the repair
gave it five buffers and 190 more to ends that met hold by 35 to 45 ps at FF. Told to mend only the ends that miss
(``tools/tools.mk``), it gave that register three and no others. Every hold repair from global routing on does so.

Input ports. The minimum input delay of 0 counts from the mean clock arrival, and the 5% early and late derates on
about 210 ps of FF latency cost about 22 ps at a port register. With 8 ps of uncertainty and about 8 ps of hold
time, less about 13 ps for the port and its input buffer, each input register needs about three BUFx2. The fifth
and sixth came from the 15 ps margin and the padding above. No constraint was changed. The DRAM read registers now
carry 3.4 buffers each (5 at most).

Runs
----

Runs h1 to h7 are full flows of release 1.0's RTL in a build folder of their own, each adding one change. Their
setup and hold are from ``signoff run --only timing`` in func at each corner:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - setup at SS (ps)
     - hold at FF / TT / SS (ps)
   * - release 1.0
     - margin 15 ps after the tree, at global route and routed
     - 16,402
     - +1.8
     - +11.7 / +18.3 / +22.2
   * - h1
     - margin 4 ps
     - 14,292
     - +10.0
     - +8.3 / +13.9 / +16.9
   * - h2
     - h1, chains by clock net
     - 4,846
     - +4.8
     - +3.3 / +12.4 / +22.2
   * - h3
     - h2, no hold repair after the tree
     - 5,462
     - not run (flow +2.4)
     - not run (flow +3.8 at FF)
   * - h4
     - h3, only ends that miss are mended
     - 2,626
     - +13.4
     - +0.1 / +7.4 / +13.0
   * - h5
     - h4 with the repair after the tree at 4 ps
     - 2,541
     - +3.1
     - +2.1 / +9.4 / +14.9
   * - h6
     - h4, port delays referred to a register chosen on the extracted layout
     - 2,627
     - +13.4
     - +0.3 / +7.9 / +13.0
   * - h7
     - h6, routed repair of ends within 4 ps, to 5 ps
     - 2,665
     - +13.4
     - +1.3 / +9.4 / +14.2

h3 was worse than h2, so leaving out the repair after the tree pays only together with mending the missed ends
alone. Release 1.1 takes the settings of h4 (runs g5 and g6 of ``r10_macro_clock_gates.rst`` with the macro clock
gates, 2,262 hold buffers in g5). The changes of h6 and h7, which raise the sign-off's FF hold from +0.1 to +1.3 ps,
came after the release commit and are not in release 1.1. On g5:

.. code-block:: text

   class              4_cts   5_1_grt 5_2_route   5_4_eco   6_final     total endpoints   slack min
   scan shift             0       404         0         9         0       413       313     10.6 ps
   input port             0       961         0       148         0      1109       449      3.1 ps
   macro input            0       295         0         4         0       299       121     12.4 ps
   across leaves          0       441         0         0         0       441       241     14.5 ps
   all                    0      2101         0       161         0      2262

Congestion
----------

Run 20 of release 1.0 overflowed 689 gcell edges at global routing and still routed clean, against 153 in run 14;
that was not traced then. ``scripts/congestion_tiles.py`` counts the overflowed edges of the global route's
congestion report by 25 um tile and by the unit of the nets that pass them (``repair`` is a net that a repair
buffer drives). On the flow of commit 22d7ecb (605 edges in the report) and on release 1.1's release run
(97 edges, 118 in the router's last pass):

.. code-block:: text

   release 1.0
     x   225-250   y    50-75     118 edges; nets by unit: u_verify 1702, repair 720, top level 83, u_index 14
     x   150-175   y     0-25     116 edges; nets by unit: u_verify 1769, repair 560, u_axi 190, top level 80
     x   175-200   y    50-75      75 edges; nets by unit: repair 1120, u_verify 300, top level 146, u_index 12
     x   100-125   y   125-150     51 edges; nets by unit: repair 365, u_index 257, u_verify 59, top level 9
   release 1.1
     x   150-175   y     0-25      45 edges; nets by unit: u_verify 614, repair 234, u_axi 107, top level 51
     x   175-200   y    50-75      14 edges; nets by unit: repair 191, u_verify 47, top level 20, u_axi 6
     x   225-250   y    50-75       8 edges; nets by unit: u_verify 146, repair 21, top level 1

The overflow sat at the DRAM read-data pins on the south edge (x 150 to 175 um) and in the channels between the
verifier's macros (y 50 to 75 um), where the repair buffers' nets, most of them hold buffers on the read inputs
and on shift paths, outnumbered the logic's own. With the hold buffers cut by six sevenths, the channels cleared
and the south-edge tile, where the 256 read-data wires meet the verifier, is what remains.

Not checked
-----------

None of the sign-off runs of h1 to h7 finished the clock and constraint audits of the timing check: they were
stopped to free memory for other runs on the machine, after their slack items (54 of 54) had passed. h1 also
failed two slew items at rebuffered cells. No whole sign-off, DRC or equivalence check was run on h1 to h7.
Release 1.0's layout was counted before its build folder was rebuilt from stage 1 by another run, except its final
database, which the count reads last.
