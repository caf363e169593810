name,figure,value
otm_slice,bench_cycles,34131
otm_slice,bench_dequeue_per_kcycle,1000
otm_slice,bench_enqueue_per_kcycle,1000
otm_slice,cell_area_um2,4334.05
otm_slice,core_area_um2,18554.5
otm_slice,die_area_um2,19446.8
otm_slice,excepted_endpoints,0
otm_slice,exceptions,2
otm_slice,hold_slack_ns,0.008675
otm_slice,period_ns,1.25
otm_slice,power_mw,32.6872
otm_slice,setup_slack_ns,0.047188
otm_slice,synth_cells,23133
otm_slice,timed_endpoints,22596
otm_slice,wire_length_um,262550
otm_slice_eco,bench_cycles,34131
otm_slice_eco,bench_dequeue_per_kcycle,1000
otm_slice_eco,bench_enqueue_per_kcycle,1000
otm_slice_eco,cell_area_um2,4403.74
otm_slice_eco,core_area_um2,18554.5
otm_slice_eco,die_area_um2,19446.8
otm_slice_eco,excepted_endpoints,0
otm_slice_eco,exceptions,2
otm_slice_eco,hold_slack_ns,0.011661
otm_slice_eco,period_ns,1.25
otm_slice_eco,power_mw,32.7194
otm_slice_eco,setup_slack_ns,0.047994
otm_slice_eco,synth_cells,23133
otm_slice_eco,timed_endpoints,22596
otm_slice_eco,wire_length_um,263319
otm_top,bench_cycles,34131
otm_top,bench_dequeue_per_kcycle,1000
otm_top,bench_enqueue_per_kcycle,1000
otm_top,cell_area_um2,7838.66
otm_top,core_area_um2,110929
otm_top,die_area_um2,113799
otm_top,excepted_endpoints,2660
otm_top,exceptions,14
otm_top,hold_slack_ns,0.008797
otm_top,max_delays_ns,1.25
otm_top,period_ns,1.25
otm_top,power_mw,238.341
otm_top,setup_slack_ns,0.033854
otm_top,synth_cells,44861
otm_top,timed_endpoints,35230
otm_top,wire_length_um,799882
otm_top16,bench_cycles,39451
otm_top16,bench_dequeue_per_kcycle,1000
otm_top16,bench_enqueue_per_kcycle,1000
otm_top16,cell_area_um2,11185.8
otm_top16,core_area_um2,122339
otm_top16,die_area_um2,125242
otm_top16,excepted_endpoints,5924
otm_top16,exceptions,14
otm_top16,hold_slack_ns,0.009304
otm_top16,max_delays_ns,1.25
otm_top16,period_ns,1.25
otm_top16,power_mw,243.121
otm_top16,setup_slack_ns,0.053173
otm_top16,synth_cells,65989
otm_top16,timed_endpoints,46686
otm_top16,wire_length_um,976591
otm_top_eco,bench_cycles,34131
otm_top_eco,bench_dequeue_per_kcycle,1000
otm_top_eco,bench_enqueue_per_kcycle,1000
otm_top_eco,cell_area_um2,7887.56
otm_top_eco,core_area_um2,110929
otm_top_eco,die_area_um2,113799
otm_top_eco,excepted_endpoints,2660
otm_top_eco,exceptions,14
otm_top_eco,hold_slack_ns,0.011674
otm_top_eco,max_delays_ns,1.25
otm_top_eco,period_ns,1.25
otm_top_eco,power_mw,238.717
otm_top_eco,setup_slack_ns,0.029773
otm_top_eco,synth_cells,44861
otm_top_eco,timed_endpoints,35230
otm_top_eco,wire_length_um,799027
