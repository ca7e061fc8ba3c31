name,figure,value
member_rx,bench_member_gbps,111.808
member_rx,cell_area_um2,3439.76
member_rx,core_area_um2,5616.22
member_rx,die_area_um2,5955.64
member_rx,excepted_endpoints,12018
member_rx,exceptions,19
member_rx,hold_slack_ns,0.009197
member_rx,max_delays_ns,0.8
member_rx,period_ns,1
member_rx,power_mw,4.68504
member_rx,setup_slack_ns,0.091654
member_rx,synth_cells,17041
member_rx,timed_endpoints,29371
member_rx,wire_length_um,73494.2
realigner,bench_output_gbps,223.645
realigner,cell_area_um2,5185.8
realigner,core_area_um2,80536.9
realigner,die_area_um2,81968.4
realigner,excepted_endpoints,15846
realigner,exceptions,19
realigner,hold_slack_ns,0.007419
realigner,max_delays_ns,0.8
realigner,own_logic_power_mw,6.03033
realigner,period_ns,1
realigner,power_mw,119.684
realigner,setup_slack_ns,0.022225
realigner,synth_cells,16739
realigner,timed_endpoints,39873
realigner,wire_length_um,742193
