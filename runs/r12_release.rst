Release 1.1
===========

Release 1.1 gates each macro's clock in its collar (``r10_macro_clock_gates.rst``), repairs hold at its causes
(``r11_hold_buffers.rst``) and writes the GDS boundary as the L-shaped outline. Function, ports, outline, macros
and ``LANES`` are those of release 1.0. This record holds its release run.

Release run
-----------

The release run cloned the repository at commit 8da1e21 into an empty folder beside the locked files, so that the
sign-off's lock item compared the project with them, linked ``build`` to an empty folder and ran ``make signoff``
with an empty ``HOME``. It started at 03:45 UTC and ended after 5,487 s (1 h 31 min 27 s) with exit status 0 and
``make signoff: every check passed``. The clock check's miss at FF stands in ``signoff/pending``, which is how the
make file lets it pass (below).

=========================================  =========================  ===================================================
step                                       time                       outcome
=========================================  =========================  ===================================================
flow, synthesis to GDS (8 threads)         03:45 to 03:53             final DEF equal byte for byte to run g6's
views and their check                      about 4 min                31 items pass, the GDS boundary the L
whole sign-off (``-j 6``, ``--record``)    4,714 s                    SIGNOFF PASS, 28 passed, lock judged and passed
flow and floorplan checks                  about 1 min                pass, floorplan 14 items
clock check                                about 2 min                SS passes; FF misses the macro bound at 4 macros,
                                                                      open in ``signoff/pending``
equivalence of the routed netlist                                     proved
netlist benches on the package's           about 10 min               scan trace and shift, x-propagation on RTL and
descriptions                                                          netlist, BIST clean and with each of 42 faults
=========================================  =========================  ===================================================

Sign-off's summary:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 619 s
   PASS  lvs          7 of 7 items passed, 1132 s
   PASS  slack        54 of 54 items passed, 1280 s
   PASS  power        3 of 3 items passed, 1876 s
   PASS  ir           2 of 2 items passed, 2438 s
   PASS  drc          3 of 3 items passed, 3800 s
         note: the deck ran on 200 of the die's 1000 windows; --seed draws others
         note: 288207 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3954 s
         note: survivor 28 (all): rtl/lrm_top.sv:82: scan_en stuck at 0 in 'scan_en | test_mode', in the logic of u_hist.g_row[0].u_row_ram.test_en
   PASS  clocks       15 of 15 items passed, 4713 s
   PASS  sdc          29 of 29 items passed, 4714 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lrm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``, which is committed from it. The own checks on the final layout:

.. code-block:: text

   pass: slow: 1069 port registers 320.7 to 348.5 ps, within 16.6 ps of the register mean 331.9 ps (limit 30)
   pass: slow: 42 macros clocked -25.3 to 14.5 ps from their registers, slew 22.4 to 30.7 ps (0 outside +20/-30 ps or over 60 ps)
   pass: slow: 42 of 42 macros clocked through their own clock gate and one buffer
   pass: fast: 1069 port registers 199.6 to 227.6 ps, within 16.2 ps of the register mean 211.4 ps (limit 30)
   FAIL: fast: 42 macros clocked -9.9 to 28.3 ps from their registers, slew 13.3 to 15.6 ps (4 outside +20/-30 ps or over 60 ps, such as u_index.g_bucket[0].u_bucket_ram.g_256x64.u_macro)
   clock check: missed, open in signoff/pending
   equiv: proved
   SCAN SHIFT PASS: 16 chains, 1907 cycles
   XPROP PASS: no control output unknown from cycle 4 of reset on
   fault none, flag none: BIST NETLIST PASS: 42 macros, run of 2570 cycles, as build/flow/views/lrm_top_bist.txt describes

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (commit bbb3786)
     - release 1.1 (commit 8da1e21)
   * - workload power at SS
     - 309.8 mW
     - 153.9 mW
   * - hold buffers in the final layout
     - 16,402
     - 2,263
   * - setup at SS in func and bist
     - +1.8 ps
     - +9.6 ps (+95.7 ps at TT, +132.4 ps at FF; shift +5.66 ns)
   * - hold at FF, TT, SS, every mode
     - +11.7, +18.3, +22.2 ps
     - +2.0, +6.8, +6.0 ps
   * - static drop, worse rail
     - 1.79%
     - 0.60% (3.8 mV)
   * - synthesized standard cells
     - 117,431
     - 117,671
   * - overflowed gcell edges at global route
     - 689
     - 118
   * - mutants, all and control
     - 93.3%, 95.0%
     - 90.0%, 95.0%
   * - lines and branches covered
     - 99.3%, 99.3%
     - 99.3%, 99.3%

Timing, power and drop rest on the abstract SRAM models and are estimates. The drop fell with the power, since
the grid is unchanged. The hold buffers were counted by ``make hold-buffers`` on the release run's layout: 414 on
scan shift paths, 1,109 at input ports, 299 at macro inputs and 441 across leaves.

Survivor 28 is new. It holds ``scan_en`` at 0 in the collars' test enable ``scan_en | test_mode``. The bench, held
as released, has no scan run, and in every mode that the specification allows ``test_mode`` is 1 whenever
``scan_en`` is, so the mutant acts in none of them. The three other survivors are those of release 1.0.

Release 1.0 still builds from its commit: the flow of commit 22d7ecb, whose build equals bbb3786's, was rebuilt
on this machine from an empty folder, and its clock check gave release 1.0's figures (port registers 12.9 ps at
SS, macros -25.3 to +2.6 ps at SS and -12.4 to +8.6 ps at FF).

Open
----

Four bucket-cache macros are clocked up to 28.3 ps after their registers at FF, against 20 ps, after four
attempts (``signoff/pending``, ``r10_macro_clock_gates.rst``). FF hold stands at +2.0 ps, which is thin. Runs h6
and h7 of ``r11_hold_buffers.rst`` raised the sign-off's FF hold of release 1.0's RTL from +0.1 to +1.3 ps with a
port reference chosen on the extracted layout and a wider routed repair, after the release commit, and are not
in release 1.1.
