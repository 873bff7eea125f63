Hold margin of the routed repair
================================

Release 1.1 passed sign-off with FF hold at +2.0 ps, and the record Hold buffers (section Runs) found the
sign-off reading FF hold up to 3.4 ps below the flow's figure at macro inputs. The routed repair mended ends
within 2 ps of failing, to 3 ps. This record measures the gap between the two readings on release 1.1's final
layout, finds its causes and sets the routed repair's floor and margin from it. Timing figures rest on the abstract
SRAM models and are estimates.

Measuring the gap
-----------------

``make hold-gap`` (``scripts/hold_gap.tcl``) times the FF hold slack of every end of a final layout twice, in two
sessions of the router. The first session reads the sign-off's extraction of the layout with the fast corner
alone and the functional constraints. The second reads the flow's own extraction at both corners with the flow's
constraints, as the routed repair does. For the ends within 25 ps of failing in either session, it reports the
flow's slack less the sign-off's by path class, with the classes of ``make hold-buffers``, and the ten ends with
the largest gap. The 1st percentile is the gap that one end in a hundred exceeds. The target stops on a missing
database, constraint or SPEF file and when no end is read. With a SPEF that does not exist it failed (the folder's path shortened):

.. code-block:: text

   $ make hold-gap FLOW_BUILD=build/rel11 HOLD_GAP_SPEF=build/rel11/signoff/missing.spef
   Error: hold_gap.tcl, 12 hold gap: build/rel11/signoff/missing.spef cannot be read
   make: *** [Makefile:72: hold-gap] Error 2

On release 1.1's final layout (the release run's flow build and its sign-off's FF extraction, copied to the build
folder ``rel11``), in picoseconds:

.. code-block:: text

   class             ends    median   1st pct       max     least   here only
   scan shift       14130      0.48      1.66      5.46     -2.96           0
   input port         652      1.55      2.91      3.78     -5.83           5
   macro input        588      1.39      4.77      5.83     -1.13           0
   one leaf             2      1.03      1.03      1.03      0.62           0
   across leaves     1482      1.03      3.51      6.97     -2.33           0
   all              16854      0.53      2.82      6.97     -5.83           5

   class               gap     flow  against  end
   across leaves      6.97    18.11    11.13  u_hist.g_row[7].u_row_ram.compare_next$_DFF_P_/D
   across leaves      6.05    30.10    24.05  u_resolve.g_fifo[0].u_fifo_ram.compare_next$_DFF_P_/D
   across leaves      5.90    16.92    11.02  u_index.g_bucket[5].u_bucket_ram.compare_next$_DFF_P_/D
   macro input        5.83    27.86    22.03  u_index.g_wcb[6].u_wcb_ram.g_256x64.u_macro/addr_in[6]
   macro input        5.47    26.82    21.36  u_index.g_bucket[6].u_bucket_ram.g_256x64.u_macro/wd_in[56]
   scan shift         5.46    16.64    11.19  u_hash.u_queue.g_entry[7].value[42]$_DFF_P_/SI
   scan shift         5.44    17.41    11.96  u_index.u_lookup.rreq_addr[21]$_DFF_P_/SI
   macro input        5.30    25.63    20.33  u_index.g_wcb[6].u_wcb_ram.g_256x64.u_macro/addr_in[1]
   macro input        5.00    22.35    17.34  u_index.g_bucket[9].u_bucket_ram.g_256x64.u_macro/we_in
   macro input        4.92    21.30    16.39  u_index.g_bucket[6].u_bucket_ram.g_256x64.u_macro/addr_in[4]

The five input ends timed by the flow alone are fed by test pins, which the functional constraints hold constant.
On run h8's layout below the table is the same to 0.1 ps but at input ports (median 1.13 ps).

Causes
------

The same script was run with one setting at a time moved from the flow's reading towards the sign-off's, each
session compared with the next. The sign-off's own timer was then stood in for by the same script run in OpenROAD
on the sign-off's database, whose slack matched the sign-off's report at every end within 25 ps to 0.001 ps.

.. list-table::
   :header-rows: 1

   * - step
     - ends that move
     - median (ps)
     - 1st percentile (ps)
     - max (ps)
   * - extraction, the flow's SPEF against the sign-off's
     - all classes
     - 0.52
     - 2.74
     - 5.83
   * - second corner loaded
     - input ports only
     - 0.72
     - 0.72
     - 0.72
   * - case analysis of the functional constraints
     - 4 ends, all ``compare_next`` of a collar
     - 0.00
     - 0.00
     - 5.92
   * - the router's timer against the sign-off's
     - input ports, and 395 ends by over 1 ps the other way
     - 0.00 (input ports -0.73)
     - 0.06
     - 0.59

Extraction is the main cause. The flow's SPEF of release 1.1 holds 384.1 pF of wire capacitance, against
356.1 pF in the sign-off's, which extracts with via resistances of its own. The flow's wires are therefore slower
by up to about 8%, and its hold slack is higher where much of a path's delay is wire. The largest gaps are at
macro inputs and scan inputs.

The second corner moves only the port delays. They count from the register nearest the mean clock arrival, and
with both corners loaded that is another register than with the fast corner alone. Its early arrival at FF was
0.72 ps later (183.97 against 183.25 ps), which raised every input end by that much. The driving cell plays no
part: naming the fast library's ``BUFx2`` for the input ports changed no slack. The sign-off's timer chooses
yet another register, and reads the input ends 0.73 ps above the router at the median, which cancels the second
corner's share there. The routed repair itself reads the stage's constraints, whose reference
register was chosen at the clock tree. On release 1.1 that gave a gap at input ports of 0.21 ps at the median and
2.51 ps at most, against the sign-off's timer.

Case analysis holds ``bist_mode`` and the test enables at 0, which makes an ``AND3`` ahead of each collar's
``compare_next`` register 5.6 ps faster at FF. The router's timer reads up to 12.4 ps less slack than the
sign-off's at 395 ends, inputs of the candidate pool's and the FIFO's macros and registers of the histogram among
them, so there the flow errs on the safe side.

Floor and margin
----------------

An end that the flow reads at the floor keeps non-negative slack in sign-off if the floor exceeds the largest gap
of its class. On release 1.1 that was 5.8 ps at macro inputs, 5.5 ps at scan inputs and 3.8 ps at input ports,
leaving aside the four ``compare_next`` registers that case analysis speeds, so the routed repair now mends ends
within 6 ps of failing, to 7 ps. The margin of the repair after global routing
(4 ps) covers the drop from global route to routed layout and was left as it is. Raising it would move buffers
from the routed repair to global routing, which was not tried. Each run below is release 1.1's flow build up to
the routed layout, copied to a folder of its own, with ``make eco finish`` and the stage's script changed as
stated. The folders lie under ``build``, with the sign-off's output in ``build/signoff`` under the same
name. Hold and setup are from ``signoff run --only slack`` on its final layout. The modes func, shift and bist
gave the same hold at each corner, and setup is that of func and bist (shift kept about +5.66 ns). Hold buffers
are counted by ``make hold-buffers``.

.. list-table::
   :header-rows: 1

   * - run (folder)
     - routed repair
     - hold buffers
     - added there
     - hold at FF / TT / SS (ps)
     - setup at SS (ps)
   * - release 1.1
     - ends within 2 ps, to 3 ps
     - 2,263
     - 162
     - +2.0 / +6.8 / +6.0
     - +9.6
   * - h8 (``h7``)
     - ends within 6 ps, to 7 ps
     - 2,511
     - 410
     - +3.5 / +12.1 / +9.4
     - +9.5
   * - h9 (``h6``)
     - release 1.1, constraints read again after the first extraction
     - 2,229
     - 128
     - +1.4 / +6.8 / +6.0
     - +9.6
   * - h10 (``f4``)
     - ends within 4 ps, to 5 ps
     - 2,390
     - 289
     - +3.1 / +8.8 / +9.4
     - +9.6

In h8 the sign-off's worst FF ends moved from the input ports to macro inputs and scan inputs, the classes with the
largest gap:

.. code-block:: text

   0.003528  u_index.g_bucket[1].u_bucket_ram.g_256x64.u_macro/addr_in[6]  from collar_cmd[8]
   0.004252  u_hash.u_queue.g_entry[11].value[56]$_DFF_P_/SI               from g_entry[12].value[64]
   0.004301  u_index.g_bucket[7].u_bucket_ram.g_256x64.u_macro/addr_in[3]  from collar_cmd[5]

Reading the constraints again after the first extraction (h9, as in run h6 of release 1.0) chose a register on
the extracted layout whose early arrival raised the flow's reading of the input ends by 0.59 ps, as a trial
session on the routed layout showed at ``u_ctrl.entry_data[1][118]``. The repair
then added 34 buffers fewer, and the sign-off's FF hold fell from +2.0 to +1.4 ps at ``m_axi_rdata[5]``. That
change was not kept.

A floor of 4 ps (h10, the floor of run h7 of release 1.0) gave +3.1 ps at FF with 121 hold buffers fewer than
h8, and its worst end stayed at an input port (``m_axi_rdata[168]``). The macro input at +3.5 ps is the same end
in h8 and h10, which the flow read at 7.7 ps, above both floors. h10 passed on this layout, but a floor of 4 ps does
not cover the 5.8 ps measured at macro inputs, so the floor of 6 ps is kept for 121 hold buffers more.

With the channel buffers
------------------------

The macro clock branches of ``r13_macro_clock_branches.rst`` change the tree and the macros' offsets, so the
routed repair was run again on run c1's routed layout, which has them, with three settings. Each run took c1's
build up to the routed layout (route rerun with the same result), ``make finish`` and ``signoff run --only slack``,
at 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - routed repair
     - hold buffers
     - added there
     - hold at FF / TT / SS (ps)
     - setup at SS (ps)
   * - c1
     - ends within 2 ps, to 3 ps
     - 2,521
     - 42
     - +0.7 / +7.9 / +10.6
     - +4.8
   * - c2
     - ends within 4 ps, to 5 ps
     - 2,577
     - 98
     - +1.5 / +9.6 / +14.8
     - +3.4
   * - c3
     - ends within 7 ps, to 8 ps
     - 2,744
     - 265
     - +3.3 / +12.1 / +17.8
     - +4.6
   * - c4
     - ends within 6 ps, to 7 ps
     - 2,662
     - 183
     - +3.3 / +12.1 / +17.8
     - +4.6

Hold buffers of c1 and c3 are counted by ``make hold-buffers``, those of c2 and c4 as the 2,479 of global routing,
which the four runs share, and the buffers that their routed repair reported. The three modes gave the same hold
and setup at each corner. c1 and c2 failed the release's bar of +2.0 ps at FF, at a bucket-cache macro input and at a scan input of the
hash queue. c3 and c4 ended at the same scan input (``u_hash.u_queue.g_entry[4].value[60]``, +3.3 ps), so the
floor of 6 ps stands. ``make hold-gap`` on c4's final layout and its sign-off's extraction:

.. code-block:: text

   class             ends    median   1st pct       max     least   here only
   scan shift       14204      0.48      1.72      6.36     -3.43           0
   input port         552      1.05      2.59      3.17     -4.81           1
   macro input        577      1.63      4.30      6.96     -2.32           0
   one leaf             3      0.25      0.57      0.57      0.20           0
   across leaves     1710      1.18      3.17      7.80     -2.21           0
   all              17046      0.52      2.95      7.80     -4.81           1

The largest gaps at macro and scan inputs (7.0 and 6.4 ps) now exceed the floor, at ends that the flow reads at 9.7
ps and more, so no end came near failing. An end read by the flow between 6 and 7 ps with such a gap would.

Not checked
-----------

The runs were timed by ``signoff run --only slack`` alone: no whole sign-off, clock check, equivalence, DRC or
netlist bench was run on h8 to h10. The gap was measured on release 1.1's layout and on h8's, not on a layout of
another netlist. The router's reading of the functional constraints and of the sign-off's extraction differs from
the sign-off's own timer at the input ports and at 395 ends by over 1 ps. The script measures with the router, and
the comparison with the sign-off's timer was made once, on release 1.1. The final constraint file that the flow
writes after the routed repair keeps the reference register of the clock tree stage in h9. The sign-off reads the
project's functional constraints, so its figures are not affected.
