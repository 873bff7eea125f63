name,figure,value
lrm,bench_drain_cycles,2572
lrm,bench_lanes,8
lrm,bench_pass1_repeat_rate,8
lrm,bench_repeat_segment_bytes,262144
lrm,bench_repeat_segment_cycles,67843
lrm,bench_segment_bytes,262144
lrm,bench_segment_cycles,68108
lrm,cell_area_um2,21995.4
lrm,core_area_um2,96748
lrm,die_area_um2,99530.5
lrm,drain_cycles,2572
lrm,excepted_endpoints,0
lrm,exceptions,6
lrm,hold_slack_ns,0.003876
lrm,period_ns,0.709
lrm,power_mw,156.511
lrm,repeat_drain_cycles,2307
lrm,setup_slack_ns,0.004649
lrm,synth_cells,123837
lrm,timed_endpoints,213493
lrm,wire_length_um,2.04899e+06
