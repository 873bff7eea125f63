First integration run from a clean checkout
===========================================

Run 9 is ``make ci`` on a fresh clone of commit 03a8fd4 with an empty home folder and an empty build folder: every
unit at full size, the flow from synthesis to global routing, and all the checks that the integration run holds.
The same run on the commit before the last verifier change (7cc73a6) ended with the same verdicts.

=========================================  ============================================================
check                                      result
=========================================  ============================================================
model self-test and generated cases        pass, cases equal to what the generator writes
flow check at global route                 pass: no unconstrained endpoint, unmatched constraint, illegal
                                           macro or unconnected supply pin; slack open (listed)
early sign-off on the placed DEF           placement, exceptions, constrained and sdc pass
floorplan check                            14 of 14, die 399.6 x 249.5 um, 63.8% of the L-shaped core
equivalence of the global-route netlist    proved, with scan shift held off and 42 macros at their pins
scan trace and shift                       16 chains of 1,614 to 1,615 flops, shift passes
unknown outputs after reset                none, on the RTL and on the netlist
BIST on the netlist                        2,569 cycles, six planted faults each flag their own macro
bench (12 runs)                            all pass
mutants                                    21 of 30 over all modules (open, listed), control logic passes
=========================================  ============================================================

.. code-block:: text

   slow  setup wns   -198.8 tns     -65275.6   hold wns      5.8 tns        0.0
   fast  setup wns    -39.6 tns       -532.5   hold wns   -121.7 tns   -39496.5
   [INFO GRT-9038] Overflow: 3527 tracks on 3420 gcell edges, 0 edges short of tracks.

The equivalence proof, undecided on a database older than its RTL before, closed here in a few minutes, because
the netlist and the reference come from one RTL. It allows an unknown of the RTL to take any value in the netlist:
the verifier's line fetch reads one array past its end, which is a weakness of that RTL still to remove.

What was not run: detailed routing, GDS, the whole sign-off, coverage, gate-level simulation of the bench and the
IR drop of the final grid. The mutant survivors were answered afterwards by four new review cases in the bench run
``review_runs``. The sign-off run of lock, design, bench and mutants on commit de7b8fe then caught 26 of 30
mutants over all modules (86.7%, at least 85%) and 14 of 20 in control logic (70%, at least 70%). Four survivors
remain: a shift of 16 or more that is probably equivalent, a span start bit that matters only beyond 1 MiB, a write-out queue
entry whose stale data zeroes only an idle staging line, and a line-fetch context read that no short case reaches.
