name,figure,value
rosarno_drx,bench_burst_words_peak,1677
rosarno_drx,bench_cycles,84142
rosarno_drx,bench_delivered_pct,100
rosarno_drx,bench_new_lead_cycles,2670
rosarno_drx,bench_retry_lead_cycles,833
rosarno_drx,bench_turnaround_cycles,130
rosarno_drx,cell_area_um2,740908
rosarno_drx,core_area_um2,2.91742e+06
rosarno_drx,die_area_um2,2.99412e+06
rosarno_drx,excepted_endpoints,12562
rosarno_drx,exceptions,31
rosarno_drx,hold_slack_ns,0.114328
rosarno_drx,max_delays_ns,126.656
rosarno_drx,period_ns,8.333
rosarno_drx,power_mw,43.4733
rosarno_drx,setup_slack_ns,0.255694
rosarno_drx,synth_cells,44338
rosarno_drx,timed_endpoints,30145
rosarno_drx,wire_length_um,4.08404e+06
rosarno_drx_de,bench_burst_words_peak,1675
rosarno_drx_de,bench_cycles,84063
rosarno_drx_de,bench_delivered_pct,100
rosarno_drx_de,bench_new_lead_cycles,2839
rosarno_drx_de,bench_retry_lead_cycles,866
rosarno_drx_de,bench_turnaround_cycles,130
rosarno_drx_de,cell_area_um2,737615
rosarno_drx_de,core_area_um2,2.91742e+06
rosarno_drx_de,die_area_um2,2.99412e+06
rosarno_drx_de,excepted_endpoints,12554
rosarno_drx_de,exceptions,31
rosarno_drx_de,hold_slack_ns,0.129752
rosarno_drx_de,max_delays_ns,126.656
rosarno_drx_de,period_ns,8.333
rosarno_drx_de,power_mw,43.3804
rosarno_drx_de,setup_slack_ns,0.343714
rosarno_drx_de,synth_cells,44253
rosarno_drx_de,timed_endpoints,30088
rosarno_drx_de,wire_length_um,4.08263e+06
rosarno_drx_sync,bench_burst_words_peak,1675
rosarno_drx_sync,bench_cycles,84063
rosarno_drx_sync,bench_delivered_pct,100
rosarno_drx_sync,bench_new_lead_cycles,2839
rosarno_drx_sync,bench_retry_lead_cycles,866
rosarno_drx_sync,bench_turnaround_cycles,130
rosarno_drx_sync,cell_area_um2,737615
rosarno_drx_sync,core_area_um2,2.91742e+06
rosarno_drx_sync,die_area_um2,2.99412e+06
rosarno_drx_sync,excepted_endpoints,12536
rosarno_drx_sync,exceptions,31
rosarno_drx_sync,hold_slack_ns,0.129752
rosarno_drx_sync,max_delays_ns,126.656
rosarno_drx_sync,period_ns,8.333
rosarno_drx_sync,power_mw,43.3718
rosarno_drx_sync,setup_slack_ns,0.343714
rosarno_drx_sync,synth_cells,43983
rosarno_drx_sync,timed_endpoints,30064
rosarno_drx_sync,wire_length_um,4.07717e+06
