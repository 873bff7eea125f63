name,figure,value
lrm,bench_drain_cycles,2199
lrm,bench_lanes,8
lrm,bench_pass1_repeat_rate,8
lrm,bench_repeat_segment_bytes,262144
lrm,bench_repeat_segment_cycles,67935
lrm,bench_segment_bytes,262144
lrm,bench_segment_cycles,67735
lrm,cell_area_um2,22946.9
lrm,core_area_um2,96748
lrm,die_area_um2,99530.5
lrm,drain_cycles,2199
lrm,excepted_endpoints,0
lrm,exceptions,6
lrm,hold_slack_ns,0.004644
lrm,period_ns,0.709
lrm,power_mw,159.542
lrm,repeat_drain_cycles,2399
lrm,setup_slack_ns,0.01067
lrm,synth_cells,125458
lrm,timed_endpoints,225888
lrm,wire_length_um,2.01161e+06
