name,figure,value
issue_engine,bench_action_latency,4
issue_engine,bench_full_rate_interval,12
issue_engine,bench_full_rate_latency,23
issue_engine,bench_idle_end_ns,47145.5
issue_engine,bench_idle_start_ns,43788.3
issue_engine,bench_load_end_ns,43419.2
issue_engine,bench_load_start_ns,43221.2
issue_engine,bench_packet_interval,11.03
issue_engine,bench_residence_max,421
issue_engine,bench_residence_mean,351.3
issue_engine,bench_residence_min,248
issue_engine,cell_area_um2,10969.7
issue_engine,core_area_um2,44125
issue_engine,die_area_um2,45995.7
issue_engine,excepted_endpoints,8088
issue_engine,exceptions,12
issue_engine,hold_slack_ns,0.001913
issue_engine,max_delays_ns,1.111
issue_engine,period_ns,1.111
issue_engine,power_mw,58.8598
issue_engine,setup_slack_ns,0.029456
issue_engine,synth_cells,53925
issue_engine,timed_endpoints,60356
issue_engine,wire_length_um,891593
