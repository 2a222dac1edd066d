name,figure,value
qcab_port,bench_cycles,4975
qcab_port,bench_even_tags_slot_rate_pct,100
qcab_port,bench_slot_rate_pct,100
qcab_port,bench_write_latency_cycles,15
qcab_port,cell_area_um2,10199.5
qcab_port,core_area_um2,14721
qcab_port,die_area_um2,15251.6
qcab_port,excepted_endpoints,1434
qcab_port,exceptions,20
qcab_port,hold_slack_ns,0.007581
qcab_port,max_delays_ns,0.7407
qcab_port,period_ns,0.7407
qcab_port,power_mw,20.8935
qcab_port,setup_slack_ns,0.019188
qcab_port,synth_cells,38127
qcab_port,timed_endpoints,82851
qcab_port,wire_length_um,405203
qcab_top,bench_cycles,4975
qcab_top,bench_even_tags_slot_rate_pct,100
qcab_top,bench_slot_rate_pct,100
qcab_top,bench_write_latency_cycles,15
qcab_top,cell_area_um2,16269.3
qcab_top,core_area_um2,135186
qcab_top,die_area_um2,136859
qcab_top,excepted_endpoints,375
qcab_top,exceptions,19
qcab_top,hold_slack_ns,0.000846
qcab_top,max_delays_ns,0.7407
qcab_top,period_ns,0.7407
qcab_top,power_mw,239.723
qcab_top,setup_slack_ns,0.005822
qcab_top,synth_cells,62953
qcab_top,timed_endpoints,104478
qcab_top,wire_length_um,1.88092e+06
