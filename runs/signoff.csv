name,figure,value
lrm,bench_drain_cycles,2172
lrm,bench_lanes,8
lrm,bench_pass1_repeat_rate,8
lrm,bench_repeat_segment_bytes,262144
lrm,bench_repeat_segment_cycles,67927
lrm,bench_segment_bytes,262144
lrm,bench_segment_cycles,67708
lrm,cell_area_um2,22475.6
lrm,core_area_um2,96748
lrm,die_area_um2,99530.5
lrm,drain_cycles,2172
lrm,excepted_endpoints,0
lrm,exceptions,6
lrm,hold_slack_ns,0.004183
lrm,period_ns,0.709
lrm,power_mw,157.765
lrm,repeat_drain_cycles,2391
lrm,setup_slack_ns,0.011134
lrm,synth_cells,128515
lrm,timed_endpoints,219296
lrm,wire_length_um,1.96743e+06
