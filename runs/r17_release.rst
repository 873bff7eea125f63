Release 1.4 run record
======================

Release 1.4 rebuilds the block from synthesis at release 1.2's outline, pins and port budgets, with ECO 1 of
release 1.3 in the sources, clusters of spare cells in the floorplan, and the routed hold repair set by class.
The runs below were made in the working folder on the commits named, each from the stage that its change
touched, with the router's 8 threads. Figures at SS and FF rest on the abstract SRAM models and are estimates.

Fold of ECO 1
-------------

``eco/eco1.patch`` was applied to the project's own ``rtl/``, ``model/``, ``tb/``, ``tests/cases/`` and
``design.json`` (commit ca9e007). A recursive diff of ``rtl``, ``tb``, ``tests`` and ``model`` against release
1.3's patched copy from its release run was empty, and ``design.json`` differs from release 1.2's only by
``review_carry`` at the end of the seed-10 run. ``signoff lock`` then gave ``LOCK PASS``, 156 locked files
unchanged. The model self-test and the case check passed.

Run s0 is the folded RTL through release 1.3's flow, without spares. The flow read +8.1 ps of setup at SS and
+7.0 ps of hold at FF. The sign-off's slack item on it failed at FF hold, -0.5 ps at ``m_axi_rdata[118]`` in every
mode, which the section on the port reference below traces.

Spare cells
-----------

``flow/spares.tcl`` runs at the end of the power-grid step. On the placed layout of run s1:

.. code-block:: text

   spares: 77 clusters (28 at channel ends, 20 on the grid, 29 to fill), 1540 cells, 194.2 um2, every row site within 28.9 um
   scan stitch: 16 chains, lengths 1708 to 1709, 16 scan outputs given a buffer, 474 links between clock nets
   clock: 154 spare flops held off the tree
   clock: 154 spare flops hung on 86 ungated leaves, up to 88.4 um from a pin of their leaf

The plan expected 40 to 60 clusters. The 14 channels between macros take 28 at their ends, and the 84 um
channels and the strips of rows between macros leave sites beyond 30 um of the grid, which 29 more clusters
cover. A placement of clusters with no grid, greedy on the farthest site, also needed 77. The count stays at 77,
and the spare check holds it to the insertion's list. The early sign-off on the placed DEF passed its five items,
equivalence of the routed netlist with the RTL passed with the spare flops in it, and the router's only new
message is RSZ-9918, five times a run, on the dont-touch tie nets that drive 36 pins each.

On the final layout of run s1 the spare check passed its 12 items, the farthest cell from a cluster being
``clkbuf_8_30_0_clk`` at 28.3 um (cell centre to cluster box). The check was seen to fail on two copies of that
database made by ``make spares-faults``:

.. code-block:: text

   FAIL: 1 of 1540 listed spares missing, such as spare_c0_nand2_1
   FAIL: 1 spares of another master than listed, such as spare_c0_nand2_1 is NAND2x2_ASAP7_75t_R, listed NAND2x2_ASAP7_75t_SL

The floorplan check, the chain trace, the shift bench and the views check were each seen to fail on a scratch
netlist whose spare flop ``spare_c0_sdfh_0`` had its scan enable on ``scan_en`` (the cluster's flops were named so
in that scratch layout):

.. code-block:: text

   FAIL: 84 spare flops off the chains with SE and SI tied low (1 pins not, such as spare_c0_sdfh_0/SE)
   error: spare flop spare_c0_sdfh_0: SE on scan_en, which no TIELO drives
   SCAN SHIFT FAIL: 0 of 16 chains, 0 pin values, 1 held flops

Channel buffers on a small driver
---------------------------------

Run s1 failed the clock check at SS: port registers within 79.0 ps of the register mean and macros clocked up to
+45.4 ps after their registers. The latest port registers stood on leaves 94, 95 and 97 on the west edge, and their
path ran through one small tree buffer:

.. code-block:: text

     4   36.0  201.0   92.0  263.2 ^ clkbuf_5_1_0_clk/Y (BUFx2_ASAP7_75t_SL)

Its net carried three channel buffers (``clock_channel_2``, ``5`` and ``8``), each about 80 um away, which the tree
stage had hung there by arrival alone. The spares changed the placement and so the tree, and this net, which in
run s0 had a BUFx6f and no channel buffer, took them. The tree stage now gives a net that takes a channel buffer a
BUFx12f driver where its own is below BUFx6 (commit 0454cab). Restricting channel buffers to nets with strong
drivers instead left a channel with no candidate and stopped the tree stage. In run s2 the driver was sized,
port registers stood within 16.8 ps of the mean and macros from -19.2 to +5.6 ps, and the clock check passed at
SS and FF.

Port reference and hold classes
-------------------------------

The port delays count from the register nearest the mean clock arrival, which the constraints pick when they are
read. The tree stage read them before it balanced the tree, and its saved constraints kept that register for the
repair after global routing and for the routed repair. On release 1.2 that register read the ``m_axi_arready``
ends 6.2 ps worse at FF than a register picked on the global routes (14.65 against 20.80 ps), and on run s0 the
input ports 13 ps better (+3.11 against -10.04 ps), which let ``m_axi_rdata[118]`` through to -0.5 ps in sign-off.
Both repairs now read the project's constraints again on their own wires (commits 3514a67 and 2c701e1).

The routed repair takes its floor and margin by class (commit 2c701e1, floors in ``flow/hold_classes.tcl``). The
largest gaps between the flow's FF hold and the sign-off's, from ``make hold-gap``:

=======================  =================  ===============  ===============  ======================
class                    run s0, one floor  run h2           run s3           floor and margin
=======================  =================  ===============  ===============  ======================
input ports              4.54 ps            2.18 ps          2.97 ps          5 and 6 ps
scan inputs              5.58 ps            4.70 ps          4.50 ps          7 and 8 ps
macro inputs             6.96 ps            5.01 ps          6.18 ps          8 and 9 ps
registers, one leaf      0.95 ps            1.11 ps          0.57 ps          11 and 12 ps
registers across leaves  6.96 ps            7.10 ps          10.34 ps         11 and 12 ps
=======================  =================  ===============  ===============  ======================

Run s0's input gap was measured with a register picked afresh; against the constraints that its routed repair
read, it was 10.10 ps. Runs h2 and s3 had floors of 8 ps for registers, and in run s3 the registers' gap reached
10.34 ps at ``u_index.g_bucket[11].u_bucket_ram.compare_next``, flow 31.24 ps against sign-off 20.89 ps. The next
largest across leaves was 6.03 ps. Registers therefore took 11 and 12 ps, which added 21 buffers (run s4). ``make
hold-gap`` now fails when a class's gap reaches its floor. It was seen to fail when it read run s4's layout
against run s3's sign-off extraction, which lacks run s4's new buffers: ``input port, largest gap 17.26 ps, floor
5 ps: FAIL`` and ``macro input, largest gap 17.72 ps, floor 8 ps: FAIL``.

``m_axi_arready``
-----------------

In release 1.2 two hold buffers after global routing (``hold33312``, ``hold33534``) stood on the read-address
handshake and took the block's setup from +9.6 to +4.6 ps. The first cause was the stale port reference above.
With a fresh reference the end is still close at FF: the AR slice's leaves stood 8 to 18 ps after the mean on the
global routes and about 3 ps after it once routed, and the 5% derate on the two clock paths, with no common path
to credit, takes about 21 ps against a data path of about 50 ps. Unbuffered, the sign-off read +2.66 ps of FF hold
on run s0. Read in the router on the sign-off's extraction:

=================================  ===============================================  ===========================================
                                   FF hold                                          SS setup
=================================  ===============================================  ===========================================
run s0, no buffer                  +2.66 ps at ``out_data[15]``                     +44.00 ps at ``out_data[26]``
run h2, one buffer after routing   +9.34 ps at ``out_data[35]``                     +13.46 ps at ``out_data[26]``, through
                                                                                    ``hold33621`` (BUFx4, 43.03 ps)
=================================  ===============================================  ===========================================

The handshake is no longer on the block's worst path (run s3: +9.0 ps at SS in sign-off, on a register to sketch
macro path), but the repair after global routing still puts one buffer on it, so the second cause, the global
routes' reading of the AR slice's leaves, is not fixed. A tighter aim for those leaves in the tree stage was not
run. The release layout's reading is in the section on the release run.

Port-register spread
--------------------

The spread at SS rose from 16.6 to 23.5 ps in release 1.2, and stood at 28.3 ps on run s0. The late port
registers sit in whole leaves, such as the input stream's ``u_ctrl.entry_data`` leaves on the west edge, 24
registers each and 19 to 28 ps late. The tree stage moved at most four registers onto any one leaf net, and the
branch balance moved their parent branch and then looked no further down. The tree stage now moves a whole leaf
that is at least half port registers and off the mean by more than 10 ps onto the tree net within 60 um that
brings it nearest, and never onto a leaf that moved (commits c032547, a30e7ec). On run s3 the tree stage reported

.. code-block:: text

   clock: leaf clknet_leaf_94_clk with 41 port registers of 49 +12.4 ps off the mean, from clknet_9_0__f_clk to clknet_9_4__f_clk, foretold -2.9 ps
   clock: after a global route, 289 port registers moved to another leaf, from up to 24.0 ps off the register mean

and the clock check read the port registers within 16.1 ps at SS and 15.6 ps at FF.

Runs
----

======  ======================================================================  =========  =========  ==========
run     change                                                                  setup SS   hold FF    clock check
======  ======================================================================  =========  =========  ==========
s0      folded RTL, release 1.3's flow                                          +17.2      -0.5       not run
h2      s0 with hold classes, fresh port reference, whole-leaf balancing        +12.6      +4.8       28.3 to 15.6 ps spread
s1      s0 with spares                                                          flow +4.5  flow +7.1  fail, 79.0 ps
s2      s1 with the channel buffers' drivers sized                              flow +1.9  flow +7.0  pass, 16.8 ps
s3      s2 merged with h2                                                       +9.0       +4.3       pass, 16.1 ps
s4      s3 with registers' floor 11 ps                                          flow +2.7  flow +6.6  not run
======  ======================================================================  =========  =========  ==========

Setup and hold without "flow" are the sign-off's slack item in every mode (54 of 54 items passed on runs h2 and
s3); the flow's own figures are from its final report.

Release run
-----------

A clean clone of commit 0e1390f, with the locked files beside it and an empty ``HOME``, ran ``make signoff`` in
1 h 37 min and ended with ``make signoff: every check passed`` and exit status 0. Its final DEF is equal byte for
byte to run s4's. The whole sign-off gave

.. code-block:: text

   SIGNOFF PASS lrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=155.09 period_ns=0.709 setup_slack_ns=0.008987 hold_slack_ns=0.004281 ...

and wrote ``runs/signoff.csv``. The rows of ``lrm_eco1``, which release 1.3's run wrote and which this run left
standing, were taken out, since that configuration is no longer in the repository.

=================================  ===========================================================================
item                               release run
=================================  ===========================================================================
setup at SS, ``func``, ``bist``    +9.0 ps; TT +95.3 ps, FF +136.9 ps; ``shift`` +5.65 ns
hold in every mode                 +4.3 ps at FF, +10.6 ps at TT, +12.8 ps at SS
power, workload at SS              155.1 mW (estimate)
static IR drop                     0.61% on VDD (3.85 mV), 0.60% on VSS
DRC                                no violation; 283,812 markers in the 14 rules that stock blocks break
mutants, coverage                  90% and 95% in control; 99.3% of lines, 99.3% of branches
clock check                        port registers within 16.1 ps at SS and 15.6 ps at FF; macros -18.4 to
                                   +4.0 ps at SS and -11.7 to +9.7 ps at FF
floorplan check                    15 items; utilization 63.6%, SLVT 13.6%, chains 1,708 to 1,709
spare check                        12 items; reach 28.3 um; both faults caught
hold gap                           every class below its floor (3.0, 4.5, 6.2, 0.6 and 10.3 ps)
equivalence, netlist checks        proved; ``SCAN SHIFT PASS: 16 chains, 1909 cycles, 154 held flops``, no unknown
                                   control output after reset, BIST flags each of 42 planted faults
views check                        32 items and the pin table, 1,007 pin shapes equal to release 1.2's
hold buffers                       2,054 cells named ``hold*`` in the final DEF (1,239 BUFx2, 815 BUFx4)
=================================  ===========================================================================

``m_axi_arready`` on the release layout, read in the router with the sign-off's extraction and the ``func``
constraints: FF hold +23.39 ps at ``u_axi.u_ar.out_valid``, and SS setup +12.94 ps at ``u_axi.u_ar.out_data[32]``,
through one buffer after the port that the repair after global routing added:

.. code-block:: text

     1    0.66   11.72   33.07  764.16 ^ hold31741/Y (BUFx2_ASAP7_75t_R)

Against release 1.2, whose two buffers there made the block's worst path (+4.6 ps), the handshake now carries one
and stands 3.9 ps above the block's worst path, which is a register to sketch macro address path.

What was not run: a hold repair on the ready inputs at their cause in the tree stage, a second DRC seed, and the
whole sign-off of any working run other than the release run.
