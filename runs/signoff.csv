name,figure,value
icf_lane,bench_capture_latency_cycles,2
icf_lane,bench_lane_rate_ksps,8640
icf_lane,bench_loop_clocks,26
icf_lane,cell_area_um2,516491
icf_lane,core_area_um2,1.58354e+06
icf_lane,die_area_um2,1.614e+06
icf_lane,excepted_endpoints,1428
icf_lane,exceptions,8
icf_lane,hold_slack_ns,0.06937
icf_lane,max_delays_ns,15
icf_lane,period_ns,7.2337
icf_lane,power_mw,50.4193
icf_lane,setup_slack_ns,0.441638
icf_lane,synth_cells,30987
icf_lane,timed_endpoints,15123
icf_lane,wire_length_um,1.78504e+06
icf_lane_su2,bench_capture_latency_cycles,2
icf_lane_su2,bench_lane_rate_ksps,17280
icf_lane_su2,bench_loop_clocks,26
icf_lane_su2,cell_area_um2,791316
icf_lane_su2,core_area_um2,2.06854e+06
icf_lane_su2,die_area_um2,2.10335e+06
icf_lane_su2,excepted_endpoints,1692
icf_lane_su2,exceptions,8
icf_lane_su2,hold_slack_ns,0.069269
icf_lane_su2,max_delays_ns,15
icf_lane_su2,period_ns,7.2337
icf_lane_su2,power_mw,76.3293
icf_lane_su2,setup_slack_ns,0.339375
icf_lane_su2,synth_cells,51601
icf_lane_su2,timed_endpoints,20345
icf_lane_su2,wire_length_um,2.35586e+06
icf_lane_su2_mbist,bench_capture_latency_cycles,2
icf_lane_su2_mbist,bench_lane_rate_ksps,17280
icf_lane_su2_mbist,bench_loop_clocks,26
icf_lane_su2_mbist,cell_area_um2,806310
icf_lane_su2_mbist,core_area_um2,2.06854e+06
icf_lane_su2_mbist,die_area_um2,2.10335e+06
icf_lane_su2_mbist,eco_added_area_um2,14994.3
icf_lane_su2_mbist,eco_cells_added,1013
icf_lane_su2_mbist,eco_nets_rerouted,1824
icf_lane_su2_mbist,excepted_endpoints,1808
icf_lane_su2_mbist,exceptions,8
icf_lane_su2_mbist,hold_slack_ns,0.080699
icf_lane_su2_mbist,max_delays_ns,15
icf_lane_su2_mbist,period_ns,7.2337
icf_lane_su2_mbist,power_mw,77.1971
icf_lane_su2_mbist,setup_slack_ns,0.325715
icf_lane_su2_mbist,synth_cells,52433
icf_lane_su2_mbist,timed_endpoints,20497
icf_lane_su2_mbist,wire_length_um,2.52971e+06
mawenzi_icf,bench_capture_latency_cycles,2
mawenzi_icf,bench_lane_rate_ksps,8640
mawenzi_icf,bench_loop_clocks,26
mawenzi_icf,cell_area_um2,631767
mawenzi_icf,core_area_um2,8.54464e+06
mawenzi_icf,die_area_um2,8.68144e+06
mawenzi_icf,excepted_endpoints,2682
mawenzi_icf,exceptions,12
mawenzi_icf,hold_slack_ns,0.075802
mawenzi_icf,max_delays_ns,15
mawenzi_icf,period_ns,7.2337
mawenzi_icf,power_mw,242.431
mawenzi_icf,setup_slack_ns,0.688667
mawenzi_icf,synth_cells,22686
mawenzi_icf,timed_endpoints,28822
mawenzi_icf,wire_length_um,3.21471e+06
mawenzi_icf_su2,bench_capture_latency_cycles,2
mawenzi_icf_su2,bench_lane_rate_ksps,17280
mawenzi_icf_su2,bench_loop_clocks,26
mawenzi_icf_su2,cell_area_um2,630110
mawenzi_icf_su2,core_area_um2,1.07456e+07
mawenzi_icf_su2,die_area_um2,1.0913e+07
mawenzi_icf_su2,excepted_endpoints,2682
mawenzi_icf_su2,exceptions,12
mawenzi_icf_su2,hold_slack_ns,0.104907
mawenzi_icf_su2,max_delays_ns,15
mawenzi_icf_su2,period_ns,7.2337
mawenzi_icf_su2,power_mw,349.784
mawenzi_icf_su2,setup_slack_ns,0.115792
mawenzi_icf_su2,synth_cells,22699
mawenzi_icf_su2,timed_endpoints,28822
mawenzi_icf_su2,wire_length_um,3.52963e+06
mawenzi_icf_su2_mbist,bench_capture_latency_cycles,2
mawenzi_icf_su2_mbist,bench_lane_rate_ksps,17280
mawenzi_icf_su2_mbist,bench_loop_clocks,26
mawenzi_icf_su2_mbist,cell_area_um2,639687
mawenzi_icf_su2_mbist,core_area_um2,1.07456e+07
mawenzi_icf_su2_mbist,die_area_um2,1.0913e+07
mawenzi_icf_su2_mbist,eco_cells_added,541
mawenzi_icf_su2_mbist,eco_nets_rerouted,1404
mawenzi_icf_su2_mbist,excepted_endpoints,2808
mawenzi_icf_su2_mbist,exceptions,12
mawenzi_icf_su2_mbist,hold_slack_ns,0.090561
mawenzi_icf_su2_mbist,max_delays_ns,15
mawenzi_icf_su2_mbist,period_ns,7.2337
mawenzi_icf_su2_mbist,power_mw,354.023
mawenzi_icf_su2_mbist,setup_slack_ns,0.116828
mawenzi_icf_su2_mbist,synth_cells,23510
mawenzi_icf_su2_mbist,timed_endpoints,29171
mawenzi_icf_su2_mbist,wire_length_um,3.6179e+06
