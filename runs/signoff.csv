name,figure,value
rosarno_drx,bench_burst_words_peak,1680
rosarno_drx,bench_cycles,84063
rosarno_drx,bench_delivered_pct,100
rosarno_drx,bench_new_lead_cycles,2556
rosarno_drx,bench_retry_lead_cycles,598
rosarno_drx,bench_turnaround_cycles,130
rosarno_drx,cell_area_um2,741377
rosarno_drx,core_area_um2,2.91742e+06
rosarno_drx,die_area_um2,2.99412e+06
rosarno_drx,excepted_endpoints,13138
rosarno_drx,exceptions,32
rosarno_drx,hold_slack_ns,-0.08766
rosarno_drx,max_delays_ns,126.656
rosarno_drx,period_ns,8.333
rosarno_drx,power_mw,53.1514
rosarno_drx,setup_slack_ns,-0.696492
rosarno_drx,synth_cells,44098
rosarno_drx,timed_endpoints,30021
rosarno_drx,wire_length_um,4.00674e+06
