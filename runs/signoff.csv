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
member_rx_eco,bench_member_gbps,111.808
member_rx_eco,cell_area_um2,3727
member_rx_eco,core_area_um2,6011.04
member_rx_eco,die_area_um2,6362.6
member_rx_eco,excepted_endpoints,12008
member_rx_eco,exceptions,19
member_rx_eco,hold_slack_ns,0.012983
member_rx_eco,max_delays_ns,0.8
member_rx_eco,period_ns,1
member_rx_eco,power_mw,8.57085
member_rx_eco,setup_slack_ns,0.230251
member_rx_eco,synth_cells,20288
member_rx_eco,timed_endpoints,29045
member_rx_eco,wire_length_um,88782.6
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
realigner_eco,bench_output_gbps,223.645
realigner_eco,cell_area_um2,5139.61
realigner_eco,core_area_um2,80536.9
realigner_eco,die_area_um2,81968.4
realigner_eco,excepted_endpoints,15846
realigner_eco,exceptions,19
realigner_eco,hold_slack_ns,0.010126
realigner_eco,max_delays_ns,0.8
realigner_eco,period_ns,1
realigner_eco,power_mw,135.738
realigner_eco,setup_slack_ns,0.033209
realigner_eco,synth_cells,16955
realigner_eco,timed_endpoints,39828
realigner_eco,wire_length_um,666298
