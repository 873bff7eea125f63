name,figure,value
lrm,bench_drain_cycles,2295
lrm,bench_lanes,8
lrm,bench_pass1_repeat_rate,8
lrm,bench_segment_bytes,262144
lrm,bench_segment_cycles,67831
lrm,cell_area_um2,20630.3
lrm,core_area_um2,96748
lrm,die_area_um2,99530.5
lrm,drain_cycles,2295
lrm,excepted_endpoints,0
lrm,exceptions,8
lrm,hold_slack_ns,0.003286
lrm,period_ns,0.709
lrm,power_mw,154.218
lrm,setup_slack_ns,0.004593
lrm,synth_cells,117671
lrm,timed_endpoints,177424
lrm,wire_length_um,1.90711e+06
