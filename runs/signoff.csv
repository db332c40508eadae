name,figure,value
rps_slice,bench_bank_miss_gets_per_kcycle,500
rps_slice,bench_bank_pair_gets_per_kcycle,1000
rps_slice,bench_busy_descriptors_per_kcycle,1000
rps_slice,bench_cycles,3064
rps_slice,bench_empty_descriptors_per_kcycle,1000
rps_slice,bench_gets_per_kcycle,1000
rps_slice,bench_hot_peer_gets_per_kcycle,1000
rps_slice,bench_idle_beside_activations_per_kcycle,500
rps_slice,bench_idle_descriptors_per_kcycle,500
rps_slice,bench_multi_transfer_gets_per_kcycle,500
rps_slice,bench_multi_transfer_split_gets_per_kcycle,500
rps_slice,bench_repick_cycles,6
rps_slice,bench_slice_gets_per_kcycle,500
rps_slice,cell_area_um2,6251.16
rps_slice,core_area_um2,15495
rps_slice,die_area_um2,16264.9
rps_slice,excepted_endpoints,0
rps_slice,exceptions,3
rps_slice,hold_slack_ns,0.007256
rps_slice,period_ns,1.111
rps_slice,power_mw,36.0358
rps_slice,setup_slack_ns,0.009212
rps_slice,synth_cells,34938
rps_slice,timed_endpoints,22259
rps_slice,wire_length_um,352643
rps_slice_flits,bench_bank_miss_gets_per_kcycle,500
rps_slice_flits,bench_bank_pair_gets_per_kcycle,1000
rps_slice_flits,bench_busy_descriptors_per_kcycle,1000
rps_slice_flits,bench_cycles,3064
rps_slice_flits,bench_empty_descriptors_per_kcycle,1000
rps_slice_flits,bench_gets_per_kcycle,1000
rps_slice_flits,bench_hot_peer_gets_per_kcycle,1000
rps_slice_flits,bench_idle_beside_activations_per_kcycle,500
rps_slice_flits,bench_idle_descriptors_per_kcycle,500
rps_slice_flits,bench_multi_transfer_gets_per_kcycle,500
rps_slice_flits,bench_multi_transfer_split_gets_per_kcycle,500
rps_slice_flits,bench_repick_cycles,6
rps_slice_flits,bench_slice_gets_per_kcycle,500
rps_slice_flits,cell_area_um2,6254.98
rps_slice_flits,core_area_um2,15495
rps_slice_flits,die_area_um2,16264.9
rps_slice_flits,excepted_endpoints,0
rps_slice_flits,exceptions,3
rps_slice_flits,hold_slack_ns,0.006943
rps_slice_flits,period_ns,1.111
rps_slice_flits,power_mw,35.9958
rps_slice_flits,setup_slack_ns,0.009772
rps_slice_flits,synth_cells,34344
rps_slice_flits,timed_endpoints,22235
rps_slice_flits,wire_length_um,354321
rps_top,bench_bank_miss_gets_per_kcycle,500
rps_top,bench_bank_pair_gets_per_kcycle,1000
rps_top,bench_busy_descriptors_per_kcycle,1000
rps_top,bench_cycles,3064
rps_top,bench_empty_descriptors_per_kcycle,1000
rps_top,bench_gets_per_kcycle,1000
rps_top,bench_hot_peer_gets_per_kcycle,1000
rps_top,bench_idle_beside_activations_per_kcycle,500
rps_top,bench_idle_descriptors_per_kcycle,500
rps_top,bench_multi_transfer_gets_per_kcycle,500
rps_top,bench_multi_transfer_split_gets_per_kcycle,500
rps_top,bench_repick_cycles,6
rps_top,bench_slice_gets_per_kcycle,500
rps_top,cell_area_um2,7296.01
rps_top,core_area_um2,96986.6
rps_top,die_area_um2,97129.4
rps_top,excepted_endpoints,1256
rps_top,exceptions,13
rps_top,hold_slack_ns,0.008652
rps_top,max_delays_ns,27.111
rps_top,period_ns,1.111
rps_top,power_mw,169.643
rps_top,setup_slack_ns,0.005436
rps_top,synth_cells,33093
rps_top,timed_endpoints,30100
rps_top,wire_length_um,607219
rps_top_flits,bench_bank_miss_gets_per_kcycle,500
rps_top_flits,bench_bank_pair_gets_per_kcycle,1000
rps_top_flits,bench_busy_descriptors_per_kcycle,1000
rps_top_flits,bench_cycles,3064
rps_top_flits,bench_empty_descriptors_per_kcycle,1000
rps_top_flits,bench_gets_per_kcycle,1000
rps_top_flits,bench_hot_peer_gets_per_kcycle,1000
rps_top_flits,bench_idle_beside_activations_per_kcycle,500
rps_top_flits,bench_idle_descriptors_per_kcycle,500
rps_top_flits,bench_multi_transfer_gets_per_kcycle,500
rps_top_flits,bench_multi_transfer_split_gets_per_kcycle,500
rps_top_flits,bench_repick_cycles,6
rps_top_flits,bench_slice_gets_per_kcycle,500
rps_top_flits,cell_area_um2,7296.01
rps_top_flits,core_area_um2,96986.6
rps_top_flits,die_area_um2,97129.4
rps_top_flits,excepted_endpoints,1256
rps_top_flits,exceptions,13
rps_top_flits,hold_slack_ns,0.008652
rps_top_flits,max_delays_ns,27.111
rps_top_flits,period_ns,1.111
rps_top_flits,power_mw,169.49
rps_top_flits,setup_slack_ns,0.005436
rps_top_flits,synth_cells,33093
rps_top_flits,timed_endpoints,30100
rps_top_flits,wire_length_um,607219
