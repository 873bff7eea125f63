Runs
====

Each row is one run of the flow at full size on the RTL of its day, at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 21 ps of setup uncertainty and 10% on the macros' typical-only views. Slack is in picoseconds, TNS in
nanoseconds, area is the standard-cell area after the stage. Figures that rest on the abstract macro models are
estimates. Records of the runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - synthesized cells
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - trial synthesis
     - 16 lanes, units partly written
     - 130,604
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - 1
     - 8 lanes
     - 115,161
     - placement
     - -912
     - -6,205
     - -5
     - 
     - 
     - 
   * - 2
     - 8 lanes
     - 108,462
     - global route
     - -348 (clock tree -366)
     - -788 (clock tree)
     - -7.5 fast
     - 7,804
     - 
     - 
   * - 3
     - 8 lanes
     - 111,132
     - global route
     - -277 (placement -677, clock tree -308)
     - -547 (clock tree)
     - +0.9
     - 5,657
     - 
     - 52,790

Records
-------

* ``r01_trial_synthesis.rst``: cells per unit and the choice of ``LANES``.
* ``r02_first_layouts.rst``: the first placed and clock-tree runs, the scan enable timing and the macro clock taps.
