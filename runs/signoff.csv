name,figure,value
issue_engine,bench_action_latency,4
issue_engine,bench_credits_out,131
issue_engine,bench_full_rate_interval,12
issue_engine,bench_full_rate_latency,100
issue_engine,bench_idle_end_ns,47102.1
issue_engine,bench_idle_start_ns,43745
issue_engine,bench_load_end_ns,43416.9
issue_engine,bench_load_start_ns,43179
issue_engine,bench_packet_interval,9.7
issue_engine,bench_queue_full_peak,127
issue_engine,bench_queue_peak,126
issue_engine,bench_random_latency_interval,11.94
issue_engine,bench_residence_max,408
issue_engine,bench_residence_mean,309.4
issue_engine,bench_residence_min,203
issue_engine,cell_area_um2,11154.4
issue_engine,core_area_um2,44125
issue_engine,die_area_um2,45995.7
issue_engine,excepted_endpoints,8092
issue_engine,exceptions,12
issue_engine,hold_slack_ns,0.007843
issue_engine,max_delays_ns,1.111
issue_engine,period_ns,1.111
issue_engine,power_mw,58.5805
issue_engine,setup_slack_ns,0.061612
issue_engine,synth_cells,57879
issue_engine,timed_endpoints,66730
issue_engine,wire_length_um,915901
