name,figure,value
rosarno_drx,bench_burst_words_peak,1675
rosarno_drx,bench_cycles,84063
rosarno_drx,bench_delivered_pct,100
rosarno_drx,bench_new_lead_cycles,2839
rosarno_drx,bench_retry_lead_cycles,866
rosarno_drx,bench_turnaround_cycles,130
rosarno_drx,cell_area_um2,716245
rosarno_drx,core_area_um2,2.91742e+06
rosarno_drx,die_area_um2,2.99412e+06
rosarno_drx,excepted_endpoints,12520
rosarno_drx,exceptions,31
rosarno_drx,hold_slack_ns,0.127695
rosarno_drx,max_delays_ns,126.656
rosarno_drx,period_ns,8.333
rosarno_drx,power_mw,43.3514
rosarno_drx,setup_slack_ns,0.134906
rosarno_drx,synth_cells,44098
rosarno_drx,timed_endpoints,30021
rosarno_drx,wire_length_um,4.04347e+06
rosarno_drx_sync,bench_burst_words_peak,1675
rosarno_drx_sync,bench_cycles,84063
rosarno_drx_sync,bench_delivered_pct,100
rosarno_drx_sync,bench_new_lead_cycles,2839
rosarno_drx_sync,bench_retry_lead_cycles,866
rosarno_drx_sync,bench_turnaround_cycles,130
rosarno_drx_sync,cell_area_um2,717915
rosarno_drx_sync,core_area_um2,2.91742e+06
rosarno_drx_sync,die_area_um2,2.99412e+06
rosarno_drx_sync,excepted_endpoints,12564
rosarno_drx_sync,exceptions,31
rosarno_drx_sync,hold_slack_ns,0.136286
rosarno_drx_sync,max_delays_ns,126.656
rosarno_drx_sync,period_ns,8.333
rosarno_drx_sync,power_mw,43.3977
rosarno_drx_sync,setup_slack_ns,0.271965
rosarno_drx_sync,synth_cells,43983
rosarno_drx_sync,timed_endpoints,30078
rosarno_drx_sync,wire_length_um,4.06753e+06
