name,figure,value
icf_lane,bench_capture_latency_cycles,2
icf_lane,bench_lane_rate_ksps,17280
icf_lane,bench_loop_clocks,26
icf_lane,cell_area_um2,755901
icf_lane,core_area_um2,2.03231e+06
icf_lane,die_area_um2,2.06682e+06
icf_lane,excepted_endpoints,1598
icf_lane,exceptions,8
icf_lane,hold_slack_ns,0.038996
icf_lane,max_delays_ns,15
icf_lane,period_ns,7.2337
icf_lane,power_mw,73.4066
icf_lane,setup_slack_ns,0.354831
icf_lane,synth_cells,50430
icf_lane,timed_endpoints,19507
icf_lane,wire_length_um,2.2234e+06
