set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# input stream
set stream_in [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$outside -max 355 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 355 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# dram master
set dram_in [get_ports -filter "direction == input" m_axi_*]
set dram_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$outside -max 390 $dram_in
set_input_delay {*}$outside -min 0 $dram_in
set_output_delay {*}$outside -max 390 $dram_out
set_output_delay {*}$outside -min 0 $dram_out

# token port
set_input_delay {*}$outside -max 250 [get_ports tok_ready]
set_input_delay {*}$outside -min 0 [get_ports tok_ready]
set_output_delay {*}$outside -max 250 [get_ports {tok_data* tok_valid}]
set_output_delay {*}$outside -min 0 [get_ports {tok_data* tok_valid}]

# reset and test pins
set test_in [get_ports {rst_n test_mode scan_en scan_in* bist_mode bist_start bist_sel*}]
set test_out [get_ports {scan_out* bist_done bist_pass bist_flag}]
set_input_delay {*}$outside -max 355 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 355 $test_out
set_output_delay {*}$outside -min 0 $test_out
