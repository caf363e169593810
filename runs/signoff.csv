name,figure,value
otm_slice,bench_cycles,34356
otm_slice,bench_dequeue_per_kcycle,1000
otm_slice,bench_enqueue_per_kcycle,1000
otm_slice,cell_area_um2,4356.4
otm_slice,core_area_um2,18554.5
otm_slice,die_area_um2,19446.8
otm_slice,excepted_endpoints,0
otm_slice,exceptions,2
otm_slice,hold_slack_ns,0.00658
otm_slice,period_ns,1.25
otm_slice,power_mw,32.801
otm_slice,setup_slack_ns,0.038623
otm_slice,synth_cells,22546
otm_slice,timed_endpoints,22540
otm_slice,wire_length_um,274672
otm_slice_eco,bench_cycles,34356
otm_slice_eco,bench_dequeue_per_kcycle,1000
otm_slice_eco,bench_enqueue_per_kcycle,1000
otm_slice_eco,cell_area_um2,4417.23
otm_slice_eco,core_area_um2,18554.5
otm_slice_eco,die_area_um2,19446.8
otm_slice_eco,excepted_endpoints,0
otm_slice_eco,exceptions,2
otm_slice_eco,hold_slack_ns,0.012943
otm_slice_eco,period_ns,1.25
otm_slice_eco,power_mw,32.8325
otm_slice_eco,setup_slack_ns,0.010705
otm_slice_eco,synth_cells,22546
otm_slice_eco,timed_endpoints,22540
otm_slice_eco,wire_length_um,275315
otm_top,bench_cycles,34356
otm_top,bench_dequeue_per_kcycle,1000
otm_top,bench_enqueue_per_kcycle,1000
otm_top,cell_area_um2,7834.99
otm_top,core_area_um2,110929
otm_top,die_area_um2,113799
otm_top,excepted_endpoints,2908
otm_top,exceptions,14
otm_top,hold_slack_ns,0.003811
otm_top,max_delays_ns,1.25
otm_top,period_ns,1.25
otm_top,power_mw,238.742
otm_top,setup_slack_ns,0.056437
otm_top,synth_cells,44783
otm_top,timed_endpoints,35348
otm_top,wire_length_um,774580
otm_top16,bench_cycles,39411
otm_top16,bench_dequeue_per_kcycle,1000
otm_top16,bench_enqueue_per_kcycle,1000
otm_top16,cell_area_um2,11249.8
otm_top16,core_area_um2,122339
otm_top16,die_area_um2,125242
otm_top16,excepted_endpoints,6940
otm_top16,exceptions,14
otm_top16,hold_slack_ns,0.007766
otm_top16,max_delays_ns,1.25
otm_top16,period_ns,1.25
otm_top16,power_mw,244.004
otm_top16,setup_slack_ns,0.027323
otm_top16,synth_cells,65702
otm_top16,timed_endpoints,47572
otm_top16,wire_length_um,963654
otm_top_eco,bench_cycles,34356
otm_top_eco,bench_dequeue_per_kcycle,1000
otm_top_eco,bench_enqueue_per_kcycle,1000
otm_top_eco,cell_area_um2,7877.59
otm_top_eco,core_area_um2,110929
otm_top_eco,die_area_um2,113799
otm_top_eco,excepted_endpoints,2908
otm_top_eco,exceptions,14
otm_top_eco,hold_slack_ns,0.010398
otm_top_eco,max_delays_ns,1.25
otm_top_eco,period_ns,1.25
otm_top_eco,power_mw,238.911
otm_top_eco,setup_slack_ns,0.024943
otm_top_eco,synth_cells,44783
otm_top_eco,timed_endpoints,35348
otm_top_eco,wire_length_um,774598
