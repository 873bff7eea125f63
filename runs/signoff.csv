name,figure,value
lrm,bench_drain_cycles,2295
lrm,bench_lanes,8
lrm,bench_pass1_repeat_rate,8
lrm,bench_segment_bytes,262144
lrm,bench_segment_cycles,67831
lrm,cell_area_um2,20845.3
lrm,core_area_um2,96748
lrm,die_area_um2,99530.5
lrm,drain_cycles,2295
lrm,excepted_endpoints,0
lrm,exceptions,8
lrm,hold_slack_ns,0.004281
lrm,period_ns,0.709
lrm,power_mw,155.086
lrm,setup_slack_ns,0.008987
lrm,synth_cells,117472
lrm,timed_endpoints,177616
lrm,wire_length_um,1.88106e+06
