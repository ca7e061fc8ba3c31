// Two of four logic cells in the fastest threshold: an SLVT share of 50%
module member_rx (core_clk, data_in, data_out);
 input core_clk;
 input data_in;
 output data_out;

 wire q;
 wire q_buffered;
 wire q_inverted;

 DFFHQNx1_ASAP7_75t_R data_register (.CLK(core_clk),
    .D(data_in),
    .QN(q));
 BUFx2_ASAP7_75t_SL data_buffer (.A(q),
    .Y(q_buffered));
 INVx1_ASAP7_75t_SL data_inverter (.A(q_buffered),
    .Y(q_inverted));
 BUFx2_ASAP7_75t_L output_buffer (.A(q_inverted),
    .Y(data_out));
 TAPCELL_ASAP7_75t_R tap_0 ();
 FILLER_ASAP7_75t_SL filler_0 ();
endmodule
