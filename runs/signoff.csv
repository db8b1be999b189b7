name,figure,value
elbaite_tq,bench_inserts_per_kcycle,998
elbaite_tq,bench_inserts_per_kcycle_spread4096,999
elbaite_tq,bench_window4096_end_ns,49978
elbaite_tq,bench_window4096_start_ns,32186
elbaite_tq,bench_window_end_ns,24758
elbaite_tq,bench_window_start_ns,6966
elbaite_tq,cell_area_um2,6759.04
elbaite_tq,core_area_um2,116085
elbaite_tq,die_area_um2,116294
elbaite_tq,excepted_endpoints,408
elbaite_tq,exceptions,18
elbaite_tq,hold_slack_ns,0.010119
elbaite_tq,max_delays_ns,3.111
elbaite_tq,period_ns,1.111
elbaite_tq,power_mw,176.363
elbaite_tq,setup_slack_ns,0.015296
elbaite_tq,synth_cells,32705
elbaite_tq,timed_endpoints,45126
elbaite_tq,wire_length_um,561046
tq_shard,bench_inserts_per_kcycle,998
tq_shard,bench_inserts_per_kcycle_spread4096,999
tq_shard,bench_window4096_end_ns,49978
tq_shard,bench_window4096_start_ns,32186
tq_shard,bench_window_end_ns,24758
tq_shard,bench_window_start_ns,6966
tq_shard,cell_area_um2,5692.89
tq_shard,core_area_um2,12481.6
tq_shard,die_area_um2,12727.8
tq_shard,excepted_endpoints,0
tq_shard,exceptions,4
tq_shard,hold_slack_ns,0.006858
tq_shard,period_ns,1.111
tq_shard,power_mw,16.0782
tq_shard,setup_slack_ns,0.037302
tq_shard,synth_cells,40562
tq_shard,timed_endpoints,24584
tq_shard,wire_length_um,268788
