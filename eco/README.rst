ECO 1 of release 1.3
====================

ECO 1 adds the bytes under the match records to status word 0 by a patch of the sources and a script on release
1.2's routed database. Since release 1.4 the change is part of the sources and every release is a new layout, so
these files are outside the build and CI. They run at commit 1bb695a, where ``mk/eco.mk`` (here ``eco.mk``) is
included by the Makefile and the ECO's sign-off configuration stands in ``signoff/lrm_eco1.toml`` (here
``lrm_eco1.toml``). The run and its figures are in ``runs/r16_eco1.rst``.

==================================  ====================================================================
file                                content
==================================  ====================================================================
``eco1.patch``                      the change of the RTL, model, testbench and cases
``eco1_design.py``                  points the patched copy's design description at the copy
``eco1_cone.py``                    the fan-in cones of the new registers, for the netlist edit
``eco1_logic.tcl``                  the netlist edit on the routed database
``eco1_repair.tcl``                 the routed repair after the edit
``eco1_finish.tcl``                 the final stage of the edited layout
``eco1_picture.py``                 the picture of the edited cells
``eco1_fault_*.patch``              faults that the ECO's tests were seen to fail on
``eco.mk``, ``lrm_eco1.toml``       the ECO's make steps and sign-off configuration
==================================  ====================================================================
