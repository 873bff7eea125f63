Integration notes
=================

The block is delivered flat, as one level with 42 SRAM macros inside it. The chip carries four copies, each ahead
of its own LZ stage. This note gives what the chip integrator needs beyond the port list of *Interface of the
long-range match preprocessor*.

Views
-----

The hand-off views are written from the routed block at the frozen outline by ``make views``, into
``build/flow/views``. Run 20 (commit 9038820) wrote the set below; the views check
(``scripts/check_views.py``) then passed all seven of its items on them.

====================  =========================================================================
file                  contents
====================  =========================================================================
``lrm_top.gds``       the block with its macros as references
``lrm_top.lef``       the outline, pins and obstructions; M1 to M9 are obstructed
``lrm_top_slow.lib``  timing view at SS, written from the routed and extracted block
``lrm_top_fast.lib``  timing view at FF, written in a session of its own
``lrm_top.v``         the routed Verilog netlist with scan chains stitched
``lrm_top.spef``      extracted parasitics; ASAP7 has one set of RC rules for both corners
``lrm_top_func.sdc``  the functional constraints as the timer holds them, every number resolved
====================  =========================================================================

Each timing view is written in a session with only its corner loaded, because with several corners loaded the
fast view takes the slow clock-to-output and hides hold misses at the top. The clock port carries no driving
cell while they are written, so that no driver's delay is counted into every arc; the other inputs keep the
constraints' driver. The views hold the clock tree's own latency and no source latency. The views check holds
the LEF to the outline, both views to the LEF's pins and directions, every output except the 73 constant ones
that the sign-off configuration allows to a clock-to-output arc, and the fast view's clock-to-output to below
80% of the slow one's on every output (run 20: at most 0.66). Given the slow view in place of the fast one, the
check fails on that last item. The constraints of the ``shift`` and ``bist`` modes are those in
``constraints/``; they use the sign-off command's port-budget helper, so a chip flow without it takes the
resolved functional file as its model. Timing figures in the views rest on the abstract SRAM models and are
estimates.

Outline and pins
----------------

The outline is a 1.6:1 rectangle with a notch at the north-east corner, one third of the width by 40% of the
height, for the LZ stage's history SRAMs. No cell, wire or strap of the block lies in the notch. The outline was
frozen at RTL freeze from the frozen design's area at 62% utilization: 398.952 by 249.480 um.

======================================  ============================================
pins                                    edge
======================================  ============================================
``s_axis_*``                            west
``m_axi_*``                             south, read side west of the write side
``tok_*``                               the notch's vertical edge, facing the LZ stage
``clk``, ``rst_n``, test and BIST pins  north, west of the notch
supplies ``VDD``, ``VSS``               M9 straps over the whole L-shaped core
======================================  ============================================

Signal routing uses M2 to M7. M8 and M9 carry power only.

Modes and test pins
-------------------

======  ==============  ===============================================  =============================
mode    clock           pins held                                        use
======  ==============  ===============================================  =============================
func    709 ps          ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0  operation
shift   10 ns           ``test_mode`` 1, ``scan_en`` 1                    scan load and unload
bist    709 ps          ``bist_mode`` 1, ``test_mode`` 0, ``scan_en`` 0  memory BIST from the pins
======  ==============  ===============================================  =============================

Scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Every flop is a scan flop whose output is inverted, so
a chain inverts the data an odd or an even number of times; the chain lengths and inversions are written by
``scripts/scan_chains.py``. Clock gates take ``scan_en`` or ``test_mode`` as their test enable, so every gate is
open while shifting.

A BIST run is started by a rising ``bist_start`` while ``bist_mode`` is 1, or by a BIST configuration beat. It
runs March C- on all 42 macros and takes about 2,570 cycles. ``bist_done`` rises at the end and ``bist_pass`` is 1
when no macro failed. ``bist_sel`` selects one of the 42 flags onto ``bist_flag``; the flag numbers are in the
interface description. A run ends with a functional reset and the 256-cycle clear sweep. Before a pin-started run
the card must hold the input stream and let every DRAM transfer complete.

Timing budgets
--------------

Every input is registered next to its pin and every output comes from a flop, except the ready inputs of the
sending sides (``tok_ready``, ``m_axi_awready``, ``m_axi_wready``, ``m_axi_arready``), which drive the output
register's load enable. Budgets outside the block, counted from the mean clock arrival at the port registers:

==================  ==========  ===========
ports               func, bist  shift
==================  ==========  ===========
``s_axis_*``        355 ps      4 ns
``m_axi_*``         390 ps      4 ns
``tok_*``           250 ps      4 ns
other pins          355 ps      4 ns
==================  ==========  ===========

Drivers are ``BUFx2_ASAP7_75t_R`` and loads 4 fF on every port.

Power
-----

The static IR-drop limit is 3% a rail for this block, fed at its M9 pins. In a hierarchy the limit is shared out
between the levels, since their drops add, so the chip's grid above the block must keep its own drop within what
the chip leaves after the block's share.
