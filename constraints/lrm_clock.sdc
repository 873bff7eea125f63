create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays get twice the derate of the cells. The checks at their
# inputs grow by the same 10%, from 50 to 55 ps of setup and of hold.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram*}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram*}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram*}]
