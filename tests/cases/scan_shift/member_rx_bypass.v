// Two chains of three scan flops, the first through a lockup latch into a deeper clock branch.
// Chain 1 bypasses its middle flop, so it shifts in two cycles where its record says three.
module member_rx (core_clk, test_clk, scan_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input test_clk;
 input scan_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clock_root;
 wire branch_a;
 wire branch_b;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_lockup_q;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;

 BUFx4_ASAP7_75t_R clock_root_buffer (.A(test_clk),
    .Y(clock_root));
 BUFx4_ASAP7_75t_R branch_a_buffer (.A(clock_root),
    .Y(branch_a));
 BUFx4_ASAP7_75t_R branch_b_buffer (.A(branch_a),
    .Y(branch_b));
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clock_root),
    .D(chain0_q0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_q0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clock_root),
    .D(chain0_q1),
    .SE(scan_en),
    .SI(chain0_q0),
    .QN(chain0_q1));
 DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(clock_root),
    .D(chain0_q1),
    .Q(chain0_lockup_q));
 SDFHx2_ASAP7_75t_L chain0_flop2 (.CLK(branch_b),
    .D(chain0_q2),
    .SE(scan_en),
    .SI(chain0_lockup_q),
    .QN(chain0_q2));
 BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(chain0_q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_SL chain1_flop0 (.CLK(branch_a),
    .D(chain1_q0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_q0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(branch_a),
    .D(chain1_q1),
    .SE(scan_en),
    .SI(chain1_q0),
    .QN(chain1_q1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(branch_b),
    .D(chain1_q2),
    .SE(scan_en),
    .SI(chain1_q0),
    .QN(chain1_q2));
 BUFx2_ASAP7_75t_R scan_out_1_buffer (.A(chain1_q2),
    .Y(scan_out[1]));
 FILLER_ASAP7_75t_R filler_0 ();
endmodule
