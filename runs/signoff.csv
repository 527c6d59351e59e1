name,figure,value
stash_cluster,bench_core_read_permille,1000
stash_cluster,bench_cycles,10605
stash_cluster,bench_egress_latency_cycles,9
stash_cluster,bench_idle_end_ns,5409
stash_cluster,bench_idle_start_ns,4609
stash_cluster,bench_ingress_latency_cycles,6
stash_cluster,bench_ingress_permille,1000
stash_cluster,bench_load_end_ns,7349
stash_cluster,bench_load_start_ns,5649
stash_cluster,cell_area_um2,7200.27
stash_cluster,core_area_um2,538104
stash_cluster,die_area_um2,539715
stash_cluster,excepted_endpoints,7405
stash_cluster,exceptions,24
stash_cluster,hold_slack_ns,0.007502
stash_cluster,max_delays_ns,5.8
stash_cluster,period_ns,6.4
stash_cluster,power_mw,843.587
stash_cluster,setup_slack_ns,0.000597
stash_cluster,synth_cells,27324
stash_cluster,timed_endpoints,85047
stash_cluster,wire_length_um,2.12367e+06
stash_tile,bench_core_read_permille,1000
stash_tile,bench_cycles,10605
stash_tile,bench_egress_latency_cycles,9
stash_tile,bench_idle_end_ns,5409
stash_tile,bench_idle_start_ns,4609
stash_tile,bench_ingress_latency_cycles,6
stash_tile,bench_ingress_permille,1000
stash_tile,bench_load_end_ns,7349
stash_tile,bench_load_start_ns,5649
stash_tile,cell_area_um2,5342.01
stash_tile,core_area_um2,49081.2
stash_tile,die_area_um2,50052.6
stash_tile,excepted_endpoints,0
stash_tile,exceptions,2
stash_tile,hold_slack_ns,0.00983
stash_tile,period_ns,0.8
stash_tile,power_mw,101.333
stash_tile,setup_slack_ns,0.060991
stash_tile,synth_cells,23884
stash_tile,timed_endpoints,62613
stash_tile,wire_length_um,1.128e+06
