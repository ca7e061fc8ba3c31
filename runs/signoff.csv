name,figure,value
member_rx,bench_member_gbps,111.808
member_rx,cell_area_um2,3720.45
member_rx,core_area_um2,6011.04
member_rx,die_area_um2,6362.6
member_rx,excepted_endpoints,12004
member_rx,exceptions,19
member_rx,hold_slack_ns,0.012595
member_rx,max_delays_ns,0.8
member_rx,period_ns,1
member_rx,power_mw,8.5615
member_rx,setup_slack_ns,0.23025
member_rx,synth_cells,20288
member_rx,timed_endpoints,29039
member_rx,wire_length_um,87671
realigner,bench_output_gbps,223.645
realigner,cell_area_um2,5139.61
realigner,core_area_um2,80536.9
realigner,die_area_um2,81968.4
realigner,excepted_endpoints,15846
realigner,exceptions,19
realigner,hold_slack_ns,0.010126
realigner,max_delays_ns,0.8
realigner,period_ns,1
realigner,power_mw,135.701
realigner,setup_slack_ns,0.033209
realigner,synth_cells,16955
realigner,timed_endpoints,39828
realigner,wire_length_um,666298
