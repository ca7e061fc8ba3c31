name,figure,value
member_rx,bench_member_gbps,111.808
member_rx,cell_area_um2,3439.19
member_rx,core_area_um2,5616.22
member_rx,die_area_um2,5955.64
member_rx,excepted_endpoints,12018
member_rx,exceptions,19
member_rx,hold_slack_ns,0.00992
member_rx,max_delays_ns,0.8
member_rx,period_ns,1
member_rx,power_mw,4.74839
member_rx,setup_slack_ns,0.095329
member_rx,synth_cells,17054
member_rx,timed_endpoints,29371
member_rx,wire_length_um,72726.3
realigner,bench_output_gbps,223.645
realigner,cell_area_um2,5205.73
realigner,core_area_um2,80536.9
realigner,die_area_um2,81968.4
realigner,excepted_endpoints,16078
realigner,exceptions,19
realigner,hold_slack_ns,0.006563
realigner,max_delays_ns,0.8
realigner,own_logic_power_mw,5.93149
realigner,period_ns,1
realigner,power_mw,119.823
realigner,setup_slack_ns,0.02049
realigner,synth_cells,17156
realigner,timed_endpoints,40453
realigner,wire_length_um,726140
