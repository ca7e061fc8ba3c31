// Partition clocks without a core tree: the lane clock has one tree buffer, while the core
// registers hang straight on the clock-root mux, as they do before clock tree synthesis.
module member_rx (core_clk, rx_lane_clk_0, test_clk, scan_mode, data_in, data_out);
 input core_clk;
 input rx_lane_clk_0;
 input test_clk;
 input scan_mode;
 input data_in;
 output data_out;

 wire scan_mode_n;
 wire core_root;
 wire lane_root;
 wire lane_leaf;
 wire q0;
 wire q1;
 wire q2;
 wire q3;

 INVx1_ASAP7_75t_R scan_mode_inverter (.A(scan_mode),
    .Y(scan_mode_n));
 AO22x1_ASAP7_75t_R core_clock_mux (.A1(core_clk),
    .A2(scan_mode_n),
    .B1(test_clk),
    .B2(scan_mode),
    .Y(core_root));
 AO22x1_ASAP7_75t_R lane_clock_mux (.A1(rx_lane_clk_0),
    .A2(scan_mode_n),
    .B1(test_clk),
    .B2(scan_mode),
    .Y(lane_root));
 BUFx12f_ASAP7_75t_SL clkbuf_0_lane_root (.A(lane_root),
    .Y(lane_leaf));
 DFFHQNx1_ASAP7_75t_R lane_register (.CLK(lane_leaf),
    .D(data_in),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_R core_register_0 (.CLK(core_root),
    .D(q0),
    .QN(q1));
 DFFHQNx1_ASAP7_75t_R core_register_1 (.CLK(core_root),
    .D(q1),
    .QN(q2));
 DFFHQNx1_ASAP7_75t_R core_register_2 (.CLK(core_root),
    .D(q2),
    .QN(q3));
 BUFx2_ASAP7_75t_R output_buffer (.A(q3),
    .Y(data_out));
endmodule
