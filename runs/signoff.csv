name,figure,value
gab,bench_load_bytes_per_kcycle,8062
gab,bench_read_request_cycles,5
gab,bench_read_response_cycles,5
gab,bench_requests_per_kcycle,1000
gab,cell_area_um2,20631.5
gab,core_area_um2,60092.9
gab,die_area_um2,62780.3
gab,die_aspect,4
gab,excepted_endpoints,396
gab,exceptions,16
gab,hold_slack_ns,0.002932
gab,max_delays_ns,1.111
gab,period_ns,1.111
gab,power_mw,92.6282
gab,setup_slack_ns,2.1e-05
gab,synth_cells,106935
gab,timed_endpoints,116070
gab,wire_length_um,1.81581e+06
