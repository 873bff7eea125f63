First layouts at 8 lanes
========================

Runs 1 to 3 placed the whole design in the notched outline at 62% utilization and took runs 2 and 3 through the
clock tree and global routing. The RTL changed between runs, so the figures follow both the layout scripts and the
units as they were written.

Scan enable timed at speed
--------------------------

The first clock-tree run showed 1,548 failing endpoints from ``scan_en`` into the scan muxes. The flow leaves the
test enables free so that shift paths get hold repair, and the timer then timed ``scan_en`` as a 709 ps input. The
flow's constraints now carry a setup-only false path from ``scan_en`` and ``test_mode``, with its reason, and keep
their hold checks. The sign-off modes hold both pins by case analysis.

Macro clock taps
----------------

In run 2 the macros' clock pins hung on long clock wires and were clocked 146 ps after the registers around them
at the fast corner. Hold repair put chains of about eleven buffers (400 ps) in front of the macro write inputs,
which broke setup. Each macro clock pin is now joined to the leaf net whose driver is nearest.

======================  =======  =======
figure                  run 2    run 3
======================  =======  =======
hold buffers            22,053   12,533
fast hold WNS (ps)        -65.1     +0.9
setup WNS at CTS (ps)      -366     -308
======================  =======  =======

Worst paths
-----------

After run 3 most failing endpoints lie inside the verifier (about 2,500) and the index (about 1,200), where
synthesis alone already estimates misses of 500 to 870 ps: the line fetch address, the line pool's tag search and
the look-up's reorder head into the fill position. Global routing overflowed on 5,657 gcell edges, 4,513 of them
on M6, where the straps stand at a 10.8 um pitch, with a hot spot at the west input pins. Routing waits until
these are fixed.
