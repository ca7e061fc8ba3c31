name,figure,value
member_rx,bench_member_gbps,111.808
member_rx,cell_area_um2,3699.69
member_rx,core_area_um2,5785.23
member_rx,die_area_um2,6130.13
member_rx,excepted_endpoints,594
member_rx,exceptions,18
member_rx,hold_slack_ns,-0.020872
member_rx,max_delays_ns,0.8
member_rx,period_ns,1
member_rx,power_mw,8.55291
member_rx,setup_slack_ns,-0.225801
member_rx,synth_cells,20288
member_rx,timed_endpoints,29031
member_rx,wire_length_um,87708.3
realigner,bench_output_gbps,223.645
realigner,cell_area_um2,5172.31
realigner,core_area_um2,78712.6
realigner,die_area_um2,80123.2
realigner,excepted_endpoints,2390
realigner,exceptions,18
realigner,hold_slack_ns,-0.135083
realigner,max_delays_ns,0.8
realigner,period_ns,1
realigner,setup_slack_ns,0.059979
realigner,synth_cells,16925
realigner,timed_endpoints,37774
realigner,wire_length_um,614441
