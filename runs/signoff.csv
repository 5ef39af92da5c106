name,figure,value
lionfish_dcc,bench_clean_miss_rate,0.83
lionfish_dcc,bench_cycles,3311
lionfish_dcc,bench_decision_latency,4
lionfish_dcc,bench_decision_latency_exceptions,0
lionfish_dcc,bench_dirty_miss_rate,0.83
lionfish_dcc,bench_dirty_miss_rate_after_stall,0.83
lionfish_dcc,bench_line_rate,1
lionfish_dcc,bench_parked_pass_wait,29
lionfish_dcc,bench_retry_latency,32
lionfish_dcc,bench_retry_stream_cost,4.03
lionfish_dcc,bench_rsp_stall_rate,1
lionfish_dcc,bench_served_rate,1
lionfish_dcc,bench_stream_rate_after,0.937
lionfish_dcc,bench_stream_rate_before,1
lionfish_dcc,bench_stream_rate_with_retries,0.919
lionfish_dcc,bench_update_rate,1
lionfish_dcc,bench_writeback_rate,0.5
lionfish_dcc,bench_writeback_rate_parked,0.5
lionfish_dcc,cell_area_um2,10078.8
lionfish_dcc,core_area_um2,39452.8
lionfish_dcc,die_area_um2,41224.5
lionfish_dcc,excepted_endpoints,14327
lionfish_dcc,exceptions,9
lionfish_dcc,hold_slack_ns,0.00404
lionfish_dcc,max_delays_ns,6.25
lionfish_dcc,period_ns,1.25
lionfish_dcc,power_mw,84.3454
lionfish_dcc,setup_slack_ns,0.005139
lionfish_dcc,synth_cells,50346
lionfish_dcc,timed_endpoints,88772
lionfish_dcc,wire_length_um,984028
lionfish_dcc_eco1,bench_clean_miss_rate,0.83
lionfish_dcc_eco1,bench_cycles,3311
lionfish_dcc_eco1,bench_dirty_miss_rate,0.83
lionfish_dcc_eco1,bench_dirty_miss_rate_after_stall,0.83
lionfish_dcc_eco1,bench_line_rate,1
lionfish_dcc_eco1,bench_retry_latency,32
lionfish_dcc_eco1,bench_retry_stream_cost,4.03
lionfish_dcc_eco1,bench_rsp_stall_rate,1
lionfish_dcc_eco1,bench_served_rate,1
lionfish_dcc_eco1,bench_stream_rate_after,0.937
lionfish_dcc_eco1,bench_stream_rate_before,1
lionfish_dcc_eco1,bench_stream_rate_with_retries,0.919
lionfish_dcc_eco1,bench_update_rate,1
lionfish_dcc_eco1,bench_writeback_rate,0.5
lionfish_dcc_eco1,bench_writeback_rate_parked,0.5
lionfish_dcc_eco1,cell_area_um2,9948.82
lionfish_dcc_eco1,core_area_um2,39452.8
lionfish_dcc_eco1,die_area_um2,41224.5
lionfish_dcc_eco1,excepted_endpoints,14231
lionfish_dcc_eco1,exceptions,9
lionfish_dcc_eco1,hold_slack_ns,0.004416
lionfish_dcc_eco1,max_delays_ns,6.25
lionfish_dcc_eco1,period_ns,1.25
lionfish_dcc_eco1,power_mw,84.0087
lionfish_dcc_eco1,setup_slack_ns,0.006316
lionfish_dcc_eco1,synth_cells,49213
lionfish_dcc_eco1,timed_endpoints,88028
lionfish_dcc_eco1,wire_length_um,983868
