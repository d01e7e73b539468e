name,figure,value
ipp_port,bench_capacity_pct,100
ipp_port,bench_data_gbps,272
ipp_port,bench_inserts,510
ipp_port,bench_latency_max_cycles,9
ipp_port,bench_lookup_mlps,354.17
ipp_port,bench_one_vl_gbps,272
ipp_port,cell_area_um2,4296.36
ipp_port,core_area_um2,18428.2
ipp_port,die_area_um2,19050.6
ipp_port,excepted_endpoints,0
ipp_port,exceptions,4
ipp_port,hold_slack_ns,0.009663
ipp_port,period_ns,0.941176
ipp_port,power_mw,116.048
ipp_port,setup_slack_ns,0.01647
ipp_port,synth_cells,17054
ipp_port,timed_endpoints,28818
ipp_port,wire_length_um,281480
shiyan_ipp,bench_capacity_pct,100
shiyan_ipp,bench_data_gbps,272
shiyan_ipp,bench_inserts,510
shiyan_ipp,bench_latency_max_cycles,9
shiyan_ipp,bench_lookup_mlps,354.17
shiyan_ipp,bench_one_vl_gbps,272
shiyan_ipp,cell_area_um2,1748.08
shiyan_ipp,core_area_um2,101677
shiyan_ipp,die_area_um2,103196
shiyan_ipp,excepted_endpoints,0
shiyan_ipp,exceptions,4
shiyan_ipp,hold_slack_ns,0.011426
shiyan_ipp,period_ns,0.941176
shiyan_ipp,power_mw,478.773
shiyan_ipp,setup_slack_ns,0.016323
shiyan_ipp,synth_cells,8185
shiyan_ipp,timed_endpoints,16458
shiyan_ipp,wire_length_um,162620
