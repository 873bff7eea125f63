create_clock -name clk -period 10000 [get_ports clk]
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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port at the tester's budget. Scan enable and test mode are ports here, not constants, so that the clock
# passes every gate and the shift paths and test enables behind the gates are timed.
set tester_in [get_ports -filter "direction == input" {rst_n s_axis_* m_axi_* tok_ready test_mode scan_en scan_in* bist_*}]
set_input_delay {*}$outside -max 4000 $tester_in
set_input_delay {*}$outside -min 0 $tester_in
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
