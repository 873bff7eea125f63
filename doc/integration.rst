Integration notes
=================

The block is delivered flat, as one level with 42 SRAM macros inside it. The chip carries four copies, each ahead
of its own LZ stage. This note gives what the chip integrator needs beyond the port list of *Interface of the
long-range match preprocessor*.

Release 1.5
-----------

Release 1.5 is a new layout of the block at release 1.2's outline, pins and port budgets, so the footprint and
the pin plan do not change. The integrator gets the differences below against release 1.4.

=============  ====================================================================================================
item           release 1.5 against release 1.4
=============  ====================================================================================================
pass 2 tags    A pass 2 is checked against a record of every tag whose pass 1 has completed since the last pass 2,
               reset or BIST run, so after several pass 1 segments a pass 2 may take the tag of any of them.
               Release 1.4 compared it with the last pass 1 alone.
BIST start     A BIST configuration beat and a start from the pins both wait until no word waits in the span
               resolver or on the token port. During a run started from the pins inside a segment the card keeps
               ``tok_ready`` high (section Memory BIST).
pass 2 output  The verifier drops a candidate while a chain of an earlier candidate runs at its allocation beat,
               so the match records of some segments differ from release 1.4's (specification, section Candidates
               and the verifier). The workload run gives about 5% fewer match bytes.
pass 2 end     A pass 2 completes only when every candidate line read has returned, so a configuration beat
               behind it can wait longer.
pass 2 rate    The line fetch's candidate queue holds 16 entries, and the next new offset is fetched ahead of
               its allocation, so mixed data and most edited copies keep full rate at 300 cycles of DRAM latency.
               Pass 2 passes over an anchor whose key was looked up less than 256 bytes before, so short
               periods keep full rate too. Dense anchors of many keys still fall below it (section Known
               weaknesses).
pass 2 counts  The status record's anchor count holds only the anchors that pass 2 looked up or skipped by
               their count, not those that the recent-key table passed over.
pass 1         Repeated data runs at full rate. The DRAM index after pass 1 is unchanged, and only the number of
               write-outs can differ.
constraints    The macros' setup and hold checks carry a derate of 1.10 in every mode. In ``shift``, ``scan_en``
               and ``test_mode`` are timed as ports at 4 ns, so every clock gate is timed open.
layout         Rebuilt from synthesis to GDS: every cell, wire and the clock tree are new. The outline, the pin
               names, layers, places and order on each edge are release 1.2's, which the views check compares.
               The 77 spare clusters of 20 cells (``spare_c<N>_*``, FIXED and dont-touch, every input on the
               cluster's TIELO) are placed again by the rules of the specification, section Spare cells.
netlist        New cell and net names for everything that synthesis or the layout made. Registers keep their RTL
               names, and the spare cells appear with their tie nets.
scan chains    16 chains of new lengths (below). The 154 spare flops are on no chain.
views          Written from the new layout: GDS, LEF, timing views, netlist, SPEF, constraints of each mode, and
               the scan and BIST descriptions.
=============  ====================================================================================================

Views
-----

The hand-off views are written from the routed block at the frozen outline by ``make views``, into
``build/flow/views``, and the views check (``scripts/check_views.py``) judges them there. The release run
(``runs/r08_release.rst``) wrote the set below and the check passed on it.

=====================  ========================================================================================
file                   contents
=====================  ========================================================================================
``lrm_top.gds``        the block, bounded by the L-shaped outline on 235/0, with its 42 macros as references by
                       cell name
``lrm_top.lef``        the outline, pins and obstructions; obstructions cover the L-shaped core on every layer
``lrm_top_slow.lib``   timing view at SS, written from the routed and extracted block in the ``func`` mode
``lrm_top_fast.lib``   timing view at FF, written in a session of its own
``lrm_top.v``          the routed Verilog netlist with the scan chains stitched
``lrm_top.spef``       extracted parasitics; ASAP7 has one set of RC rules for both corners
``lrm_top_func.sdc``   constraints of the ``func`` mode as the timer holds them, every number resolved
``lrm_top_shift.sdc``  constraints of the ``shift`` mode, written the same way
``lrm_top_bist.sdc``   constraints of the ``bist`` mode, written the same way
``lrm_top_scan.txt``   scan description, written from the netlist by ``scripts/scan_chains.py``
``lrm_top_bist.txt``   BIST description, written from the netlist and the RTL by ``scripts/bist_description.py``
=====================  ========================================================================================

Each timing view is written in a session with only its corner loaded, because with several corners loaded the
fast view takes the slow clock-to-output and hides hold misses at the top. The clock port carries no driving
cell while they are written, so that no driver's delay is counted into every arc; the other inputs keep the
constraints' driver. The views hold the clock tree's own latency and no source latency. The tree's insertion
delay at the port registers is 367 ps at SS (release run of commit 37b7d44), which the chip's tree balances
against.

Each mode's constraints are read on the routed and extracted block at the slow corner, in a session of its own,
and written back by the timer. The port budgets then stand as delays against one register's clock pin, the one
nearest the mean clock arrival of the registers, so no file is sourced and no helper is needed. That pin lies
inside the block: a flat chip flow finds it under the block's instance, and a flow on the timing views takes the
budgets from the table under Timing budgets.

The views check reads the eight files of the package other than the SPEF and the two descriptions. It holds them
to the frozen outline and pin plan and to each other, one line an item:

* the LEF's size and the extent of the GDS top cell's boundary are 398.952 by 249.480 um, and every GDS shape
  lies inside that extent;
* the GDS boundary is the L-shaped outline, six corners with the notch corner within a site of 2W/3 and a row
  of 0.6H, so that a rectangle fails, and no GDS shape and no pin, supply or obstruction of the LEF lies in the
  notch;
* the 42 macro references of the GDS name cells without layout and match the netlist's macros by cell;
* every signal pin lies on the edge of its pin plan (below), and on one edge only;
* the ports of the LEF, the netlist and both timing views are the same, with the same directions;
* each mode's constraints give every input other than ``clk`` a minimum and maximum input delay and every
  output a minimum and maximum output delay, create the clock on ``clk`` at the mode's period, hold the mode's
  case values, name no port, pin or cell that the design lacks, and read no other file;
* ``VDD`` and ``VSS`` are on M9 alone;
* every output other than the 73 constant ones that the sign-off configuration allows has a clock-to-output arc
  in both views, and the fast view's clock-to-output lies below 80% of the slow one's on every output.

A second step compares the LEF's signal pins with those of release 1.2's abstract, kept in
``tests/cases/views/release_1_2_pins.txt``, one pin shape a line with its edge, place, layer and box, sorted by
edge and position. Any pin whose name, direction, layer, box or order on its edge differs fails, so the footprint
and pins stay those of release 1.2. The table was written from release 1.2's abstract by ``python3
scripts/pin_table.py LEF 398.952 249.480 --write FILE``, and the comparison failed on copies with one layer
changed and with two pins swapped.

The check was seen to fail on bad copies of run 20's package, recorded in ``runs/r08_release.rst``: a token pin
moved to the north edge, the ``bist`` constraints removed, a case value changed and a pin left out of one view,
and the LEF abstract as the router writes it, whose obstructions cover the notch.

Timing views and test modes
---------------------------

The timing views model the ``func`` mode: ``test_mode``, ``scan_en`` and ``bist_mode`` are held at 0 while they
are written. The ``bist`` mode runs on the same 709 ps clock with the same port budgets, and every BIST pin is
registered next to its pin in both modes, so the views serve the chip's ``bist`` mode at the ports. The paths
from the BIST controller through the collars to the macros lie inside the block and are signed off there. The
``shift`` mode runs at 10 ns and gives every port 4 ns outside the block, ``scan_en`` and ``test_mode`` among them,
so that the clock passes every clock gate and the gated registers' shift paths are timed. The chip times it flat,
on the netlist and the SPEF with ``lrm_top_shift.sdc``, or holds its own side of each scan port within those 4 ns.

Macros
------

The ASAP7 SRAM macros have abstract views and models in the kit but no layout. The GDS therefore holds each of
the 42 macros as a reference to an empty cell of the macro's name (``fakeram7_256x32``, ``fakeram_256x64``,
``fakeram_256x128``, ``fakeram7_64x256``), which the chip's merge replaces with the memory's layout. The sign-off's
DRC reads this GDS as delivered, with those cells empty.

Each macro is clocked through a clock gate in its collar and a buffer beside its clock pin, and the gate passes
only the edges at which the macro is enabled. With ``scan_en`` or ``test_mode`` at 1 every gate is open, so in
scan shift and capture the macros see every edge, as the release 1.0 block did. Since release 1.2 the gates that
face one channel between macro columns take their clock from a shared channel buffer, so that a macro's clock
branch carries about as much wire as its registers' and stays within its bound at SS and at FF alike. A memory
with real layout in place of the abstract one should keep its clock pin where the kit's view has it, or the
macro clock check of the block must be run again.

Estimates
---------

Every timing figure of the block, the timing views, the sign-off's setup, hold and port figures, and the power
and IR-drop figures rest on the abstract SRAM models, which have one typical view, and are estimates. The macros
are timed with twice the cells' derate for that reason, on their delays and on the setup and hold checks at
their inputs, in every mode.

Outline and pins
----------------

The outline is a 1.6:1 rectangle with a notch at the north-east corner, one third of the width by 40% of the
height, for the LZ stage's history SRAMs. No cell, wire or strap of the block lies in the notch. The outline was
frozen at RTL freeze from the frozen design's area at 62% utilization: 398.952 by 249.480 um.

The GDS top cell's boundary on 235/0 is the L, with the notch corner at 265.950, 149.580 um, snapped to the
placement site and row. The layout database keeps the rectangle as its die, because the sign-off measures the
frozen die area over it, so the flow cuts the boundary to the L after streaming (``scripts/gds_outline.py``).
The LEF's SIZE is the bounding rectangle, since the kit's technology LEF has no overlap layer, and its
obstructions are cut at the same notch corner (``scripts/lef_notch.py``).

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
shift   10 ns           none (all timed as ports at 4 ns)                scan load, unload and capture
bist    709 ps          ``bist_mode`` 1, ``test_mode`` 0, ``scan_en`` 0  memory BIST from the pins
======  ==============  ===============================================  =============================

The pin sequences of scan and BIST are in the two descriptions of the package, which the project's netlist benches
read: the scan shift bench shifts with the described pin values, lengths and parities and checks the described
first and last flops, and the BIST bench runs the described sequence, checks every described latency, and plants a
fault in each described macro and expects its described flag on the pin and in the status record. A wrong length,
parity, pin value, flop name, latency or flag number was seen to fail them (``runs/r08_release.rst``). The tables
below are those of the release run's package.

Scan
~~~~

The shift clock is ``clk`` at 100 MHz (10 ns), and every chain flop captures on its rising edge. Scan has 16 chains
from ``scan_in[i]`` to ``scan_out[i]``, 30,286 flops in all. Every flop is a scan flop whose output is inverted, so
a chain passes the data through an odd or an even number of inversions, given as the parity below: with parity 1,
``scan_out`` shows the complement of what entered ``scan_in``. Clock gates take ``scan_en`` or ``test_mode`` as
their test enable, so every gate is open while shifting.

=============  =====  =======
pin            shift  capture
=============  =====  =======
``test_mode``  1      1
``scan_en``    1      0
``bist_mode``  0      0
``rst_n``      1      1
=============  =====  =======

``rst_n`` is registered inside the block and does not affect shifting. In capture, ``test_mode`` keeps the clock
gates open with ``scan_en`` at 0. The capture values are read by the scan bench but not simulated.

=====  =====  ======  =================================================================  ==================================================================
chain  flops  parity  first flop, next to ``scan_in``                                    last flop, next to ``scan_out``
=====  =====  ======  =================================================================  ==================================================================
0      1893   1       ``u_hash.history[23][9]$_DFF_P_``                                  ``u_index.u_lookup.u_order.g_entry[11].entry_payload[42]$_DFF_P_``
1      1893   1       ``u_ctrl.entry_data[1][36]$_DFFE_PP_``                             ``u_hash.stage_d_hash[55]$_DFF_P_``
2      1893   1       ``u_ctrl.entry_data[1][77]$_DFFE_PP_``                             ``u_index.u_lookup.u_order.g_entry[5].entry_payload[11]$_DFF_P_``
3      1893   1       ``u_index.u_writeout.wreq_data[173]$_DFF_P_``                      ``u_index.line_data[176]$_DFF_P_``
4      1893   1       ``u_index.g_bucket[14].u_bucket_ram.collar_cmd[8]$_DFF_P_``        ``u_index.u_insert.screen_op[66]$_DFF_P_``
5      1893   1       ``u_index.u_lookup.u_order.g_entry[6].entry_pos[26]$_DFF_P_``      ``u_resolve.u_words.g_beat[1].stored[57]$_DFF_P_``
6      1893   1       ``u_index.u_lookup.u_order.g_entry[3].entry_payload[49]$_DFF_P_``  ``u_index.line_data[150]$_DFF_P_``
7      1893   1       ``u_index.line_data[114]$_DFF_P_``                                 ``u_index.u_writeout.wreq_addr[25]$_DFF_P_``
8      1893   1       ``u_index.u_lookup.u_order.g_entry[8].entry_payload[31]$_DFF_P_``  ``u_index.u_lookup.res_pos[23]$_DFF_P_``
9      1893   1       ``u_verify.u_line_fetch.fetch_need[5][3]$_DFFE_PP_``               ``u_index.u_insert.write_op[55]$_DFF_P_``
10     1893   1       ``u_verify.u_line_fetch.horizon[13]$_SDFF_PP0_``                   ``u_verify.g_track[3].u_comparator.cur_line[162]$_DFF_P_``
11     1892   0       ``u_verify.g_track[0].u_comparator.next_line[68]$_DFF_P_``         ``u_axi.front_addr[25]$_DFF_P_``
12     1893   1       ``u_resolve.tok_data[68]$_DFFE_PP_``                               ``u_verify.g_track[3].u_comparator.cur_line[176]$_DFF_P_``
13     1893   1       ``u_verify.g_track[0].u_comparator.cur_line[228]$_DFF_P_``         ``u_resolve.u_trim.g_entry[3].stored_offset[6]$_DFF_P_``
14     1893   1       ``u_verify.u_line_pool.slot_tag[23][0]$_DFFE_PP_``                 ``u_verify.g_track[1].u_comparator.cur_line[248]$_DFF_P_``
15     1892   0       ``u_verify.u_line_pool.slot_tag[85][2]$_DFFE_PP_``                 ``u_axi.front_data[242]$_DFF_P_``
=====  =====  ======  =================================================================  ==================================================================

The table is that of the release run of commit 37b7d44, release 1.5's fourth layout. The 154 spare flops are on no chain. The flop
names are those of the routed netlist, where they are escaped identifiers. The description also gives, for each
chain, the inversions between ``scan_in`` and the first flop and between the last flop and ``scan_out``, which are
0 on every chain.

Memory BIST
~~~~~~~~~~~

One controller runs March C- on all 42 macros at once. Cycle 1 below is the rising clock edge that first samples
``bist_start`` at 1.

================================================  =============================================================================
step                                              cycles
================================================  =============================================================================
``bist_start`` low before its rising edge         1 cycle at least
``bist_mode``                                     1 at the edge that samples the start, not read after it
``bist_start`` high                               1 cycle at least, and a start during a run is ignored
March C-, 10 operations on each of 256 addresses  from cycle 3
``bist_done`` rises                               cycle 2,570
``bist_pass`` valid                               from cycle 2,570 until the next start or reset
``bist_done`` and ``bist_pass`` read 0            from the 3rd cycle after the next start edge, or after ``rst_n`` is sampled 0
port registers reset                              cycle 2,569
functional reset of the units                     cycle 2,570
clear sweep                                       256 cycles from cycle 2,571
``s_axis_tready`` high again                      cycle 2,827
``bist_sel`` to ``bist_flag``                     2 cycles, and a ``bist_sel`` of 42 or more shows 0
================================================  =============================================================================

The card must hold the input stream and let every DRAM transfer complete before a pin-started run, and keep
``tok_ready`` high during a run started inside a segment, since the pass can still present words that the
functional reset at the end of the run would withdraw. A start edge that comes while a word waits in the span
resolver or on the token port is held, and cycle 1 is then the edge after the one that transfers the last word.
A BIST configuration beat (opcode 4) starts a run as well when the engine is idle and the token port has drained.

The same flags reach the status record. A configuration beat with opcode 3 requests it, and it leaves on the token
port as a record of two words, after every record of earlier beats. Word 0 bits 1:0 are 11, bit 3 is BIST done,
bit 4 is BIST pass, and bit 64 + n is the fail flag of flag number n.

========  ======================  =====================================================  ===================  =====  ==================
flags     function                macro instance, k counting from 0 at the first flag    cell                 group  status record bits
========  ======================  =====================================================  ===================  =====  ==================
0 to 7    sketch                  ``u_hist.g_row[k].u_row_ram.g_256x32.u_macro``         ``fakeram7_256x32``  0      word 0, 64 to 71
8 to 15   write-combining buffer  ``u_index.g_wcb[k].u_wcb_ram.g_256x64.u_macro``        ``fakeram_256x64``   2      word 0, 72 to 79
16 to 31  bucket cache            ``u_index.g_bucket[k].u_bucket_ram.g_256x64.u_macro``  ``fakeram_256x64``   0      word 0, 80 to 95
32 to 35  candidate lines         ``u_verify.g_pool[k].u_pool_ram.g_64x256.u_macro``     ``fakeram7_64x256``  1      word 0, 96 to 99
36 to 39  delay line              ``u_verify.g_dline[k].u_dline_ram.g_256x128.u_macro``  ``fakeram_256x128``  1      word 0, 100 to 103
40 to 41  token FIFO              ``u_resolve.g_fifo[k].u_fifo_ram.g_256x64.u_macro``    ``fakeram_256x64``   3      word 0, 104 to 105
========  ======================  =====================================================  ===================  =====  ==================

The group is the BIST command group of the macro, whose collar applies the broadcast command with that group's
fixed latency.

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

The block draws an estimated 159.5 mW on the workload at SS, of which 88.0 mW are the macros' stated powers
and 30.4 mW the 30,440 flops (release run of commit 37b7d44, release 1.5's fourth layout). The static IR-drop limit is 3% a rail for this block, fed at its M9 pins. In a hierarchy the limit is shared out
between the levels, since their drops add, so the chip's grid above the block must keep its own drop within what
the chip leaves after the block's share.

Known weaknesses
----------------

These are known, listed with their causes, and not fixed in release 1.5. The run records named give the readings.

* Pass 2 misses full rate at 300 cycles of DRAM latency where repeated data holds anchors of many keys close
  together. ``repeat_dense``, eight keys in a 256-byte period, runs at 2.85 cycles a beat (``make repeat-rate``,
  open in the pending list). Each key comes back just as the recent-key table lets it be looked up again, so
  every repetition gives a new candidate, which holds a fetch context until its allocation.
* The recent-key table costs matches where short repeated stretches lie between edits, since a stretch whose key
  was looked up less than 256 bytes before gets no look-up of its own. ``queue_arrival`` keeps 955 of 1,953
  match bytes and ``horizon_pop`` 19,367 of 20,348. The workload is unchanged.
* Repeated data with an edit in every copy can also miss full rate where the block holds many anchors. Of ten
  such segments of 256 KiB made with seeds 1 to 10 of the committed case's generator, two, with about 40
  candidates in each 8 KiB copy, ran pass 2 at 2.103 and 2.165 cycles a beat with drains of 4,667 and 5,650,
  because the start steps of every allocated candidate take compare cycles (``runs/r21_release.rst``).
* Which candidate lines are read depends on timing, so error bit 4 can differ with the DRAM latency where an error
  response falls on a line that no compare uses. The reference model sets the bit only for lines that it
  compares, so the bench would fail such a case. No case holds one.
* The running-chain rule drops candidates that a chain which then ends short of them would not have covered. The
  workload run loses about 5% of its match bytes to it.
* The race between a start of lines and a rewind in the next cycle has no directed case or assertion. The bench
  reaches it only by timing, on 4 of 8 workload seeds.
* ``review_repeat`` and ``review_staging`` no longer reach the drop of an anchor equal to a write-out in flight,
  since the insert's drop of a repeat of the last four anchors takes their alternation first. A sketch that sends
  every update as 1 was not caught by the bench, because no case turns on a count of exactly 2. The Murphi model of
  the write-out does not hold the insert's new drop and was not run again.
* A BIST run from the test pins waits for the token port to drain before it starts, but a pass that still runs
  can put words on the port during the run. The card keeps ``tok_ready`` high during such a run (section Memory
  BIST).
* ``m_axi_arready`` still takes one hold buffer after global routing. Its first cause, the stale port reference of
  the repairs, is fixed, but the global routes read the read-address slice's leaves 8 to 18 ps after the register
  mean where the routed layout has about 3 ps, and the derate on the two clock paths takes about 21 ps of a data
  path of about 50 ps (run record Release 1.4).
* The clusters are 77, above the 40 to 60 that the plan expected, since the reach of 30 um takes them on this
  floorplan (specification, section Spare cells). Spare flops at the outer ends of the bucket-cache and sketch
  channels hang up to 88 um of wire on their leaf, because no register stands nearer.
* The scan checks know spare flops by the ``spare_`` prefix alone, and accept a scan enable or scan input on any
  net that a TIELO drives; only the spare check holds each input to its own cluster's tie. The spare check also
  fails a tie net that loads any cell but its own cluster's spares.
* The slack table reads the flow's extraction, not the sign-off's, takes only the worst path to each end, and
  measures reach to the nearest cluster, whatever cells it has left.
* A count bit of the match coverage from 17 up, stuck at 0, survives the bench, since no run's sum reaches 131,072,
  as with the record counters' upper halves. The sign-off allows 12 bench runs, so ``review_carry`` runs at the end
  of the run with seed 10.
* Six mutants survive: two need segments of 128 MiB and 256 MiB, which no bench run can feed in its time, one in
  control cannot act below the 4 GiB segment limit, one holds ``scan_en`` at 0 in the collars' test enable, which
  acts in no mode that the specification allows, since ``test_mode`` is 1 whenever ``scan_en`` is, one repeats in
  the line fetch's ``decide`` at an entry's second start step what its first step wrote, and one clears the line
  fetch's flag of a second queued candidate after a cycle without a take, which matters only where a candidate
  leaves in its allocation cycle while another of its beat waits. No bench run reaches the last one. The others
  are shown by reasoning, and two by a probe over the bench runs, not proved (run records Release 1.5, second
  and fourth layouts).
* A gated macro holds its last read data, where the model gives x after an edge with ``ce_in`` low, so a read used
  a cycle late no longer fails the bench. The collar assertion checks the gate's wiring, and the sign-off's
  clock-gating check its timing.
* The case ``review_staging`` is placed to the cycle and must be placed again after a change of the pass 1
  pipeline.
* In the package, the LEF abstract's size is the bounding box, since the kit's technology LEF defines no overlap
  layer, and its obstructions leave the notch free. The timing views model the ``func`` mode alone. The capture
  values of the scan description are compared but not simulated, and its shift period is not checked, since the
  simulation has no delays.
* A real memory layout must keep the clock pin where the abstract model has it, since the channel buffers stand
  beside it.
* Global routing ends with gcell edges over their adjusted capacity (183 on run s3), most at the DRAM read-data
  pins on the south edge on release 1.1's layout; detailed routing ends with no violation.
