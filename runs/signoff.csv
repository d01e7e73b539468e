name,figure,value
ipp_port,bench_capacity_pct,100
ipp_port,bench_data_gbps,272
ipp_port,bench_inserts,150
ipp_port,bench_latency_max_cycles,9
ipp_port,bench_lookup_mlps,354.17
ipp_port,bench_one_vl_gbps,272
ipp_port,bench_window_end_ns,13648
ipp_port,bench_window_start_ns,122
ipp_port,cell_area_um2,4014.79
ipp_port,core_area_um2,18428.2
ipp_port,die_area_um2,19050.6
ipp_port,excepted_endpoints,0
ipp_port,exceptions,2
ipp_port,hold_slack_ns,0.011929
ipp_port,period_ns,0.941176
ipp_port,power_mw,115.474
ipp_port,setup_slack_ns,0.042073
ipp_port,synth_cells,17120
ipp_port,timed_endpoints,28818
ipp_port,wire_length_um,283401
ipp_port_1g2,bench_capacity_pct,100
ipp_port_1g2,bench_data_gbps,272
ipp_port_1g2,bench_inserts,150
ipp_port_1g2,bench_latency_max_cycles,9
ipp_port_1g2,bench_lookup_mlps,354.17
ipp_port_1g2,bench_one_vl_gbps,272
ipp_port_1g2,bench_window_end_ns,13648
ipp_port_1g2,bench_window_start_ns,122
ipp_port_1g2,cell_area_um2,3899.92
ipp_port_1g2,core_area_um2,18428.2
ipp_port_1g2,die_area_um2,19050.6
ipp_port_1g2,excepted_endpoints,0
ipp_port_1g2,exceptions,2
ipp_port_1g2,hold_slack_ns,0.006449
ipp_port_1g2,period_ns,0.83333
ipp_port_1g2,power_mw,130.321
ipp_port_1g2,setup_slack_ns,0.0153
ipp_port_1g2,synth_cells,17466
ipp_port_1g2,timed_endpoints,28834
ipp_port_1g2,wire_length_um,287021
ipp_port_eco,bench_capacity_pct,100
ipp_port_eco,bench_data_gbps,272
ipp_port_eco,bench_inserts,150
ipp_port_eco,bench_latency_max_cycles,9
ipp_port_eco,bench_lookup_mlps,354.17
ipp_port_eco,bench_one_vl_gbps,272
ipp_port_eco,bench_window_end_ns,13648
ipp_port_eco,bench_window_start_ns,122
ipp_port_eco,cell_area_um2,4017.17
ipp_port_eco,core_area_um2,18428.2
ipp_port_eco,die_area_um2,19050.6
ipp_port_eco,excepted_endpoints,0
ipp_port_eco,exceptions,2
ipp_port_eco,hold_slack_ns,0.011929
ipp_port_eco,period_ns,0.941176
ipp_port_eco,power_mw,115.477
ipp_port_eco,setup_slack_ns,0.036244
ipp_port_eco,synth_cells,17093
ipp_port_eco,timed_endpoints,28822
ipp_port_eco,wire_length_um,283890
ipp_port_r13,bench_capacity_pct,100
ipp_port_r13,bench_data_gbps,272
ipp_port_r13,bench_inserts,150
ipp_port_r13,bench_latency_max_cycles,9
ipp_port_r13,bench_lookup_mlps,354.17
ipp_port_r13,bench_one_vl_gbps,272
ipp_port_r13,bench_window_end_ns,13648
ipp_port_r13,bench_window_start_ns,122
ipp_port_r13,cell_area_um2,3835.02
ipp_port_r13,core_area_um2,18428.2
ipp_port_r13,die_area_um2,19050.6
ipp_port_r13,excepted_endpoints,0
ipp_port_r13,exceptions,2
ipp_port_r13,hold_slack_ns,0.006091
ipp_port_r13,period_ns,0.941176
ipp_port_r13,power_mw,115.176
ipp_port_r13,setup_slack_ns,0.02945
ipp_port_r13,synth_cells,17093
ipp_port_r13,timed_endpoints,28822
ipp_port_r13,wire_length_um,281111
ipp_port_r15,bench_capacity_pct,100
ipp_port_r15,bench_data_gbps,272
ipp_port_r15,bench_inserts,150
ipp_port_r15,bench_latency_max_cycles,9
ipp_port_r15,bench_lookup_mlps,354.17
ipp_port_r15,bench_one_vl_gbps,272
ipp_port_r15,bench_window_end_ns,13648
ipp_port_r15,bench_window_start_ns,122
ipp_port_r15,cell_area_um2,3856.02
ipp_port_r15,core_area_um2,18428.2
ipp_port_r15,die_area_um2,19050.6
ipp_port_r15,excepted_endpoints,0
ipp_port_r15,exceptions,2
ipp_port_r15,hold_slack_ns,0.005784
ipp_port_r15,period_ns,0.941176
ipp_port_r15,power_mw,115.345
ipp_port_r15,setup_slack_ns,0.028238
ipp_port_r15,synth_cells,17585
ipp_port_r15,timed_endpoints,28834
ipp_port_r15,wire_length_um,283434
shiyan_ipp,bench_capacity_pct,100
shiyan_ipp,bench_data_gbps,272
shiyan_ipp,bench_inserts,150
shiyan_ipp,bench_latency_max_cycles,9
shiyan_ipp,bench_lookup_mlps,354.17
shiyan_ipp,bench_one_vl_gbps,272
shiyan_ipp,bench_window_end_ns,13648
shiyan_ipp,bench_window_start_ns,122
shiyan_ipp,cell_area_um2,2068.22
shiyan_ipp,core_area_um2,101677
shiyan_ipp,die_area_um2,103196
shiyan_ipp,excepted_endpoints,0
shiyan_ipp,exceptions,4
shiyan_ipp,hold_slack_ns,0.013809
shiyan_ipp,period_ns,0.941176
shiyan_ipp,power_mw,476.644
shiyan_ipp,setup_slack_ns,0.049589
shiyan_ipp,synth_cells,11270
shiyan_ipp,timed_endpoints,17524
shiyan_ipp,wire_length_um,186081
shiyan_ipp_1g2,bench_capacity_pct,100
shiyan_ipp_1g2,bench_data_gbps,272
shiyan_ipp_1g2,bench_inserts,150
shiyan_ipp_1g2,bench_latency_max_cycles,9
shiyan_ipp_1g2,bench_lookup_mlps,354.17
shiyan_ipp_1g2,bench_one_vl_gbps,272
shiyan_ipp_1g2,bench_window_end_ns,13648
shiyan_ipp_1g2,bench_window_start_ns,122
shiyan_ipp_1g2,cell_area_um2,2067.39
shiyan_ipp_1g2,core_area_um2,101677
shiyan_ipp_1g2,die_area_um2,103196
shiyan_ipp_1g2,excepted_endpoints,0
shiyan_ipp_1g2,exceptions,4
shiyan_ipp_1g2,grade_data_gbps,307.2
shiyan_ipp_1g2,grade_lookup_mlps,400.004
shiyan_ipp_1g2,grade_one_vl_gbps,307.2
shiyan_ipp_1g2,hold_slack_ns,0.007908
shiyan_ipp_1g2,period_ns,0.83333
shiyan_ipp_1g2,power_mw,538.571
shiyan_ipp_1g2,setup_slack_ns,0.010045
shiyan_ipp_1g2,synth_cells,11403
shiyan_ipp_1g2,timed_endpoints,17532
shiyan_ipp_1g2,wire_length_um,186900
shiyan_ipp_eco,bench_capacity_pct,100
shiyan_ipp_eco,bench_data_gbps,272
shiyan_ipp_eco,bench_inserts,150
shiyan_ipp_eco,bench_latency_max_cycles,9
shiyan_ipp_eco,bench_lookup_mlps,354.17
shiyan_ipp_eco,bench_one_vl_gbps,272
shiyan_ipp_eco,bench_window_end_ns,13648
shiyan_ipp_eco,bench_window_start_ns,122
shiyan_ipp_eco,cell_area_um2,2078.35
shiyan_ipp_eco,core_area_um2,101677
shiyan_ipp_eco,die_area_um2,103196
shiyan_ipp_eco,excepted_endpoints,0
shiyan_ipp_eco,exceptions,4
shiyan_ipp_eco,hold_slack_ns,0.010614
shiyan_ipp_eco,period_ns,0.941176
shiyan_ipp_eco,power_mw,476.661
shiyan_ipp_eco,setup_slack_ns,0.039432
shiyan_ipp_eco,synth_cells,11200
shiyan_ipp_eco,timed_endpoints,17532
shiyan_ipp_eco,wire_length_um,187026
shiyan_ipp_r13,bench_capacity_pct,100
shiyan_ipp_r13,bench_data_gbps,272
shiyan_ipp_r13,bench_inserts,150
shiyan_ipp_r13,bench_latency_max_cycles,9
shiyan_ipp_r13,bench_lookup_mlps,354.17
shiyan_ipp_r13,bench_one_vl_gbps,272
shiyan_ipp_r13,bench_window_end_ns,13648
shiyan_ipp_r13,bench_window_start_ns,122
shiyan_ipp_r13,cell_area_um2,2003.85
shiyan_ipp_r13,core_area_um2,101677
shiyan_ipp_r13,die_area_um2,103196
shiyan_ipp_r13,excepted_endpoints,0
shiyan_ipp_r13,exceptions,4
shiyan_ipp_r13,hold_slack_ns,0.007431
shiyan_ipp_r13,period_ns,0.941176
shiyan_ipp_r13,power_mw,475.446
shiyan_ipp_r13,setup_slack_ns,0.03672
shiyan_ipp_r13,synth_cells,11200
shiyan_ipp_r13,timed_endpoints,17532
shiyan_ipp_r13,wire_length_um,190967
shiyan_ipp_r15,bench_capacity_pct,100
shiyan_ipp_r15,bench_data_gbps,272
shiyan_ipp_r15,bench_inserts,150
shiyan_ipp_r15,bench_latency_max_cycles,9
shiyan_ipp_r15,bench_lookup_mlps,354.17
shiyan_ipp_r15,bench_one_vl_gbps,272
shiyan_ipp_r15,bench_window_end_ns,13648
shiyan_ipp_r15,bench_window_start_ns,122
shiyan_ipp_r15,cell_area_um2,1970.2
shiyan_ipp_r15,core_area_um2,101677
shiyan_ipp_r15,die_area_um2,103196
shiyan_ipp_r15,excepted_endpoints,0
shiyan_ipp_r15,exceptions,4
shiyan_ipp_r15,hold_slack_ns,0.004498
shiyan_ipp_r15,period_ns,0.941176
shiyan_ipp_r15,power_mw,476.124
shiyan_ipp_r15,setup_slack_ns,0.035659
shiyan_ipp_r15,synth_cells,11200
shiyan_ipp_r15,timed_endpoints,17532
shiyan_ipp_r15,wire_length_um,189674
