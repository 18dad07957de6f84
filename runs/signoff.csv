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
mawenzi_icf,bench_capture_latency_cycles,2
mawenzi_icf,bench_lane_rate_ksps,17280
mawenzi_icf,bench_loop_clocks,26
mawenzi_icf,cell_area_um2,743487
mawenzi_icf,core_area_um2,1.03909e+07
mawenzi_icf,die_area_um2,1.05484e+07
mawenzi_icf,excepted_endpoints,2416
mawenzi_icf,exceptions,12
mawenzi_icf,hold_slack_ns,0.16129
mawenzi_icf,max_delays_ns,15
mawenzi_icf,period_ns,7.2337
mawenzi_icf,power_mw,339.643
mawenzi_icf,setup_slack_ns,0.474026
mawenzi_icf,synth_cells,22090
mawenzi_icf,timed_endpoints,28024
mawenzi_icf,wire_length_um,3.53239e+06
