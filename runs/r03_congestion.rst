Global-route congestion and the AXI write registers
===================================================

Runs 4 to 8 took the layout from the floorplan to global routing to find what
overflowed and to mend it. Runs 4 to 7 share one netlist (119,100 cells), so
that they differ only by the layout scripts. Run 8 starts from an empty build
folder on the RTL of its day. Overflow is counted in gcell edges after the
router's last iteration, and WNS is the router's own figure with global-route
parasitics at the slow corner.

Cause
-----

The macro library blocks M1 to M4, so over the macros the only horizontal
signal layer is M6. The delay line and candidate line macros form one block of
about 140 by 135 um in the centre of the lower band, and every horizontal net
between the hash lanes in the west and the index, resolver and AXI master in
the east crosses it on M6. The M6 straps stood at a 10.8 um pitch, which takes
about one gcell row in nineteen off M6. Run 4 showed the result.

.. code-block:: text

   M6   1446702   801282   55.39%   3 / 0 / 8519
   Total                   39.10%   8 / 4 / 11783
   Tightest area (160.7, 27.4) (163.0, 29.6) um: 120% of what detailed routing can fill

The worst gcells lay in the channel between the first two candidate line
macros and under them along the south edge, where the read data pins enter,
and along the west face of the macro block. On this netlist the west input pins
were no longer a hot spot, and their placement was left as it was.

The write data registers of the AXI master (``u_axi.u_w.out_data``) were placed
near (95, 85) um, beside the write-out logic, while their pins lie between 285
and 384 um on the south edge. Each output went through seven to nine buffers.
At the clock tree 246 AXI outputs, nearly all of them write data, missed the
390 ps output budget, the worst by about 500 ps during repair.

Fix
---

* Power grid. M6 straps at 21.6 um, M7 straps at 10.8 um and the power-only M8
  straps at 10.8 um. M7 has room (37% used) and M8 carries no signal. The
  static drop estimate stays at what the old grid gave (below).
* Macro channels. A soft placement blockage covers each channel between a
  facing pair of macros, so that global placement leaves the channels and
  their mouths to the router and to the repair and hold buffers. The channels
  of the candidate line macros widen from 14 to 20 um for their 521 pins.
* AXI request channels. The cells of ``u_axi.u_w``, ``u_axi.u_aw`` and
  ``u_axi.u_ar`` are each held by an inclusive region, 20 um deep along the
  south edge, over the span of their own pins.

Results
-------

Run 5 changes only the power grid. Run 6 adds the channel blockages, the wider
channels and the write channel regions. Run 7 adds the read address region. Runs 4
and 5 differ in WNS through their placements, which the grid moves by way of
the placer's routability estimate. The grid itself adds no delay before
routing.

==========================  =========  =========  =========  =========  =========
figure                      run 4      run 5      run 6      run 7      run 8
==========================  =========  =========  =========  =========  =========
overflow (gcell edges)      11,783     10,654     3,357      4,976      3,237
overflow on M6              8,519      8,051      2,871      3,515      2,238
die above 100%              3.7%       3.2%       1.7%       2.5%       2.2%
wire length (um)            2,497,006  2,446,006  2,201,679  2,279,700  2,251,831
setup WNS (ps)              -498       -301       -357       -272       -184
setup TNS (ns)              -184.6     -135.2     -108.9     -130.6     -102.8
AXI outputs failing at CTS  246        247        9          0          3
==========================  =========  =========  =========  =========  =========

TNS is from the stage report, with placement parasitics. The nine outputs left
in run 6 were read address bits, which run 7 took into a region of their own.
The region holds only 305 cells, so the higher overflow of run 7 is taken to
come from a different placement rather than from the region. No repeat run
measured that spread. In both runs, what
is left lies along the west face of the macro block (x from 100 to 125 um) and
in the channel between the last two delay line macros. Run 8, on the RTL of
its day (120,593 cells), ends at 3,237 edges, with three write
address outputs still failing at the clock tree.

Static drop
-----------

The drop was estimated on the placed design of run 4 with each grid, with the
requirement's macro powers, the cells' power at the flow's default activity
(277 mW in all) and the supply fed over the top straps.

================================================  ==============
grid                                              worst VDD drop
================================================  ==============
M6 10.8 um, M7 21.6 um, M8 32.4 um (run 4)        11.8%
M6 21.6 um alone                                  16.2%
M6 21.6 um, M7 10.8 um, M8 10.8 um (runs 5 to 8)  11.4%
the same with M5 at 5.4 um                        7.2%
================================================  ==============

On the placed design of run 8 the new grid gives 11.5% on VDD and 12.8% on VSS
at 262 mW (``make ir``). Both grids are far from the 3% limit at this power.
The cell power here is the default activity's, not the workload's, so the
figure sets the direction and not the margin. The drop must be measured again at the workload's power, and
the M5 pitch and the M1 and M2 rails are the next levers.

Not checked
-----------

* No run was routed in detail, so the remaining overflow (mostly along the west
  face of the macro block and in the delay line channels) is untried against
  the detailed router.
* Hold at the fast corner, with placement parasitics after global routing,
  reads between -116 and -272 ps in every run, the old grid included, while
  it was met after the clock tree in runs 4 to 6. It appears with the repair
  that follows global routing, and its cause was not looked into.
* In run 7 the fast-corner hold after the clock tree was -62 ps, into the
  write enables of two histogram macros and the write data of two bucket cache
  macros. Their clock pins were joined to a tap that clocks them 130 ps after
  the registers that feed them. The tap choice was not changed here. Run 8
  showed -137 ps at the same step, which was not traced.
* The layer adjustments of the global router were left at the kit's 25%.
* The early sign-off on the placed layout (``make early``) did not run,
  because the repository held two lists of open items at the time.
* The notch stays a cut-out of a rectangular die. A polygon die was not
  tried, because the tap, grid and abstract steps have not been seen to take
  one.
