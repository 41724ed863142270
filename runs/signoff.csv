name,figure,value
gab,bench_load_bytes_per_kcycle,8055
gab,bench_read_request_cycles,5
gab,bench_read_requests_per_kcycle,1000
gab,bench_read_response_cycles,6
gab,bench_requests_per_kcycle,1000
gab,bench_write_requests_per_kcycle,1000
gab,cell_area_um2,21639.9
gab,core_area_um2,60092.9
gab,die_area_um2,62780.3
gab,die_aspect,4
gab,excepted_endpoints,400
gab,exceptions,16
gab,hold_slack_ns,0.003008
gab,max_delays_ns,1.111
gab,period_ns,1.111
gab,power_mw,94.9891
gab,setup_slack_ns,0.001631
gab,synth_cells,112194
gab,timed_endpoints,119816
gab,wire_length_um,1.96577e+06
