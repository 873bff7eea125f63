Trial synthesis and the lane count
==================================

The first synthesis of the whole design at ``LANES`` = 16, at the slow corner with registers kept as written, gave
these counts per unit. The verifier and index were not complete, so their counts were low if anything.

=============  ========  =======
unit           16 lanes  8 lanes
=============  ========  =======
hash lanes       39,548   23,912
verifier         44,682   44,966
index            25,993   25,863
span resolver     8,589    8,696
histogram         4,923    4,941
DRAM master       2,245    2,230
control           1,378    1,374
BIST                470      470
top and reset     2,776    2,709
total           130,604  115,161
=============  ========  =======

The plan counted 3,000 cells a lane, which held (about 2,500 a lane, most of it the 256-word table look-up of
each lane). The verifier, planned at 11,000 cells, came out four times larger: four tracks hold two 32-byte lines
each in flops, and every track has its own byte rotator and 16 byte compares. The index, planned at 10,000, carries
the reorder queue and the 32-entry miss table in flops.

At 16 lanes the design is 63% over the planned 80,000 cells and beyond what one sign-off level fits on the build
machine (about 110,000 synthesized cells). ``LANES`` is therefore 8, the bottom of the allowed range, which gives
115,161 cells. The remaining excess lies in the verifier and is work for the RTL, not for the lane count.
