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
lrm_eco1,bench_drain_cycles,2295
lrm_eco1,bench_lanes,8
lrm_eco1,bench_pass1_repeat_rate,8
lrm_eco1,bench_segment_bytes,262144
lrm_eco1,bench_segment_cycles,67831
lrm_eco1,cell_area_um2,20667.2
lrm_eco1,core_area_um2,96748
lrm_eco1,die_area_um2,99530.5
lrm_eco1,drain_cycles,2295
lrm_eco1,excepted_endpoints,0
lrm_eco1,exceptions,8
lrm_eco1,hold_slack_ns,0.003351
lrm_eco1,period_ns,0.709
lrm_eco1,power_mw,154.307
lrm_eco1,setup_slack_ns,0.004766
lrm_eco1,synth_cells,117472
lrm_eco1,timed_endpoints,177616
lrm_eco1,wire_length_um,1.91144e+06
