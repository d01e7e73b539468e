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
