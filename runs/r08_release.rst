Release 1.0
===========

This record holds the hand-off package of release 1.0, the bad inputs on which its checks were seen to fail, and
the release run: ``make signoff`` on a clean clone of the release commit, from the sources to GDS and the views,
with the whole sign-off and every own check.

Package
-------

``make views`` now writes the constraints of all three modes resolved on the routed block, one mode a session, and
the scan and BIST descriptions from the netlist. The router's LEF abstract obstructed the block's whole box on
every layer, the notch included, so a chip placer could have put nothing there. ``scripts/lef_notch.py`` cuts
the obstructions to the L-shaped outline. The kit's technology LEF defines no overlap layer, so the abstract's
size stays the bounding box, which a chip flow must know when it places the LZ stage's memories in the notch.

Checks seen to fail
-------------------

The views check was run on copies of run 20's package (``make views`` on run 20, flow of commit 9038820), each with
one fault. The package itself passed all 30 items, and each copy failed with these lines and exit status 1.

=====================================  ==========================================================================
copy                                   lines
=====================================  ==========================================================================
``tok_data[0]`` moved to the north     ``FAIL: pins tok_*: 129 of 130 on the notch edge ... tok_data[0] on north``
edge
``lrm_top_bist.sdc`` removed           ``FAIL: lrm_top_bist.sdc: [Errno 2] No such file or directory``,
                                       ``FAIL: bist constraints: no readable lrm_top_bist.sdc or netlist``
the LEF abstract as the router writes  ``FAIL: LEF notch: OBS over the notch on 16 layers``
it
``test_mode`` 0 in the shift file and  ``FAIL: shift constraints: ... held scan_en 1, test_mode 0``,
``tok_valid`` left out of the slow     ``FAIL: slow view: 1006 pins; 1 missing from it ... (tok_valid ...)``
view
a ``source`` line in the func file     ``FAIL: lrm_top_func.sdc: line 10: source reads another file``
an unknown command in the func file    ``FAIL: lrm_top_func.sdc: line 13: cannot read the command set_clock_jitter``
a pin without a shape                  ``FAIL: pins: 1006 of 1007 signal pins on exactly one edge; 1 not``
the fast view cut off                  ``FAIL: lrm_top_fast.lib: unbalanced braces in cell(lrm_top)``
=====================================  ==========================================================================

The last four and the fourth copy were run on the package before the LEF's obstructions were cut, so they also
showed the notch line.

The scan shift bench was run on run 20's netlist with wrong copies of its description. Each failed the check
(make exit status 2).

=================================================  ===============================================================
copy                                               outcome
=================================================  ===============================================================
chain 3 one flop longer                            101 of 200 bits wrong on chain 3, ``SCAN SHIFT FAIL: 1 of 16``
chain 5 parity flipped                             every checked bit wrong on chain 5
``scan_en`` 0 in shift                             every chain wrong, ``SCAN SHIFT FAIL: 16 of 16 chains``
``test_mode``, ``bist_mode`` or ``rst_n`` changed  the bench's comparison of pin values fails (the chains still
                                                   shift, so the simulation alone passed them)
a first flop that the netlist lacks                fails to elaborate
a first flop of another chain                      ``chain 7 first flop ... does not hold the bit last shifted in``
a last flop of another chain                       ``chain 2 last flop ... does not drive scan_out``
=================================================  ===============================================================

The BIST netlist bench was run on run 20's netlist with wrong copies of its description, planting faults in the
first and last macro of each function.

=================================  ===============================================================================
copy                               outcome
=================================  ===============================================================================
``done_latency`` 2,571             all 13 runs fail, ``bist_done after 2570 cycles, described 2571``
flags 7 and 8 swapped              the two runs that plant those macros fail on the pin and in the status record
``sel_latency`` 3                  all 12 fault runs fail, ``bist_flag changed before sel_latency``
``mode_setup`` 1, the clear        each fails its run
offsets, the ready latency, a
macro that the netlist lacks
=================================  ===============================================================================

With no failing flag, ``bist_flag`` never changes, so the clean run alone cannot see a wrong ``sel_latency``, which
the fault runs see. The capture pin values of the scan description are read and compared but not simulated, and the
shift period is not checked, since the simulation has no delays.

On the run-20 package, the netlist checks with the package's own descriptions passed: scan trace and shift (16
chains, 1,907 cycles), x-propagation on the RTL and the netlist, and BIST clean and with a fault in each of the 42
macros (9 min 48 s for all).

Release run
-----------

The release run cloned the repository at commit bbb3786 into an empty folder and ran ``make signoff`` there with
nothing built (``git clone``, ``git checkout bbb3786``, ``/usr/bin/time -v make signoff``). It started at 19:36 UTC
and ended after 3 h 28 min 18 s with exit status 0 and ``make signoff: every check passed``, at a peak of 18.9 GB.
The clean-clone integration run (``.ci/run``) of the same commit ran beside its first 40 minutes and passed in
2,401 s.

=========================================  =========================  ===================================================
step                                       time                       outcome
=========================================  =========================  ===================================================
flow, synthesis to GDS (8 threads)         19:36 to 19:47             final DEF equal byte for byte to run 20's
views and their check                      19:47 to 19:52             30 items pass
whole sign-off (``-j 6``)                  11,029 s                   SIGNOFF PASS, 28 passed
flow, clock and floorplan checks           about 2 min                pass, clock at SS and FF, floorplan 14 items
equivalence of the routed netlist                                     proved
netlist benches on the package's           9 min                      scan trace and shift, x-propagation on RTL and
descriptions                                                          netlist, BIST clean and with each of 42 faults
=========================================  =========================  ===================================================

Sign-off's summary:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 3545 s
   PASS  drc          3 of 3 items passed, 7353 s
         note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeram_256x128, fakeram_256x64
         note: the deck ran on 200 of the die's 1000 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 7397 s
   PASS  clocks       15 of 15 items passed, 11027 s
   PASS  sdc          29 of 29 items passed, 11029 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lrm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock item does not apply on a clean clone, which holds only the committed limits and nothing to compare them
with. The record item compared the run with ``runs/signoff.csv``, written by the whole sign-off of run 20, and
passed. The run did not rewrite that file.

Figures of the release run: setup +1.8 ps at SS in func and bist (+91.0 ps at TT, +141.7 ps at FF), shift +5.61 ns
at SS, hold +11.7 ps at FF, +18.3 ps at TT and +22.2 ps at SS in every mode, power 309.8 mW on the workload at SS,
static drop 1.79% (11.3 mV) on the worse rail, no DRC beyond the 286,262 stock markers, 117,431 synthesized
cells, die 99,530.5 um2, mutants 93.3% (95.0% in control) with three survivors, lines 99.3% and branches 99.3%.
These equal run 20's, since the layout is the same. Timing, power and drop rest on the abstract SRAM models and
are estimates. This run judged the bench with the two cases added after run 20's sign-off.

The timing views, the three constraint files, the LEF and both descriptions of the release package equal those
that ``make views`` wrote from run 20 apart from their comment lines, so the tables of the integration notes hold
for the release. The views check's highest fast-to-slow ratio of clock-to-output was 0.66, at ``scan_out[3]``.
