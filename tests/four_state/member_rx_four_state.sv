// Four-state run of member_rx: every register starts unknown, and no control output may be
// unknown once the resets have acted
module member_rx_four_state;

  timeunit 1ns;
  timeprecision 1ps;

  import four_state_pkg::*;

  localparam real CORE_PERIOD = 1.0;
  localparam real TEST_PERIOD = 10.0;
  localparam real LANE_PERIOD [4] = '{1.144, 1.139, 1.149, 1.141};
  localparam logic [31:0] MARKER = 32'h9A4F_C100;

  // Sampling starts after three cycles of the slowest clock under reset, which covers the reset
  // synchronizer and the register behind it.
  localparam real CHECK_START = 40.0;
  localparam real RUN_END = 1500.0;

  // Clocks and resets
  logic       core_clk = 1'b0;
  logic       test_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [3:0] lane_clk = '0;
  logic [3:0] lane_rst_n = '0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(TEST_PERIOD / 2) test_clk = !test_clk;

  // Lane words: random, valid most of the time, with a marker every 64 words
  logic [31:0] lane_data [4];
  logic [3:0]  lane_valid;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    int unsigned count = 0;

    initial begin
      lane_data[n] = '0;
      lane_valid[n] = 1'b0;
    end

    always #(LANE_PERIOD[n] / 2) lane_clk[n] = !lane_clk[n];

    always @(posedge lane_clk[n]) begin
      count <= count + 1;
      lane_valid[n] <= ($urandom_range(0, 15) != 0);
      lane_data[n] <= (count % 64 == 0) ? (MARKER | n) : $urandom;
    end
  end

  // Static inputs
  logic [2:0] cfg_frame_loss = 3'd3;
  logic       cfg_crc_check = 1'b1;
  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  // Outputs
  logic [127:0] beat_data;
  logic         beat_valid;
  logic [20:0]  beat_pos;
  logic         beat_locked;
  logic [3:0]   stat_lane_locked;
  logic         stat_deskew_aligned;
  logic         stat_frame_locked;
  logic         stat_mf_locked;
  logic [7:0]   stat_lane_map;
  logic         stat_crc_error;
  logic         stat_deskew_error;
  logic [7:0]   oh_mfas;
  logic [7:0]   oh_stat;
  logic [7:0]   oh_iid;
  logic [7:0]   oh_map;
  logic [19:0]  oh_gid;
  logic [7:0]   oh_avail;
  logic         oh_update;
  logic [7:0]   scan_out;

  member_rx u_dut (
    .rx_lane_clk_0       (lane_clk[0]),
    .rx_lane_rst_n_0     (lane_rst_n[0]),
    .rx_lane_data_0      (lane_data[0]),
    .rx_lane_valid_0     (lane_valid[0]),
    .rx_lane_clk_1       (lane_clk[1]),
    .rx_lane_rst_n_1     (lane_rst_n[1]),
    .rx_lane_data_1      (lane_data[1]),
    .rx_lane_valid_1     (lane_valid[1]),
    .rx_lane_clk_2       (lane_clk[2]),
    .rx_lane_rst_n_2     (lane_rst_n[2]),
    .rx_lane_data_2      (lane_data[2]),
    .rx_lane_valid_2     (lane_valid[2]),
    .rx_lane_clk_3       (lane_clk[3]),
    .rx_lane_rst_n_3     (lane_rst_n[3]),
    .rx_lane_data_3      (lane_data[3]),
    .rx_lane_valid_3     (lane_valid[3]),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .beat_data           (beat_data),
    .beat_valid          (beat_valid),
    .beat_pos            (beat_pos),
    .beat_locked         (beat_locked),
    .stat_lane_locked    (stat_lane_locked),
    .stat_deskew_aligned (stat_deskew_aligned),
    .stat_frame_locked   (stat_frame_locked),
    .stat_mf_locked      (stat_mf_locked),
    .stat_lane_map       (stat_lane_map),
    .stat_crc_error      (stat_crc_error),
    .stat_deskew_error   (stat_deskew_error),
    .oh_mfas             (oh_mfas),
    .oh_stat             (oh_stat),
    .oh_iid              (oh_iid),
    .oh_map              (oh_map),
    .oh_gid              (oh_gid),
    .oh_avail            (oh_avail),
    .oh_update           (oh_update),
    .cfg_frame_loss      (cfg_frame_loss),
    .cfg_crc_check       (cfg_crc_check),
    .test_clk            (test_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Output tally
  port_tally tally = new();

  initial begin
    tally.add("beat_data", 128, "data");
    tally.add("beat_valid", 1, "control");
    tally.add("beat_pos", 21, "qualified");
    tally.add("beat_locked", 1, "control");
    tally.add("stat_lane_locked", 4, "control");
    tally.add("stat_deskew_aligned", 1, "control");
    tally.add("stat_frame_locked", 1, "control");
    tally.add("stat_mf_locked", 1, "control");
    tally.add("stat_lane_map", 8, "control");
    tally.add("stat_crc_error", 1, "control");
    tally.add("stat_deskew_error", 1, "control");
    tally.add("oh_mfas", 8, "control");
    tally.add("oh_stat", 8, "control");
    tally.add("oh_iid", 8, "control");
    tally.add("oh_map", 8, "control");
    tally.add("oh_gid", 20, "control");
    tally.add("oh_avail", 8, "control");
    tally.add("oh_update", 1, "control");
    tally.add("scan_out", 8, "control");
  end

  // Every output is sampled in the middle of each core_clk cycle. beat_pos is meaningful only
  // while beat_locked is high.
  always @(negedge core_clk) begin
    if ($realtime >= CHECK_START) begin
      tally.sample("beat_data", $isunknown(beat_data), $realtime);
      tally.sample("beat_valid", $isunknown(beat_valid), $realtime);
      if (beat_locked === 1'b1) begin
        tally.sample("beat_pos", $isunknown(beat_pos), $realtime);
      end
      tally.sample("beat_locked", $isunknown(beat_locked), $realtime);
      tally.sample("stat_lane_locked", $isunknown(stat_lane_locked), $realtime);
      tally.sample("stat_deskew_aligned", $isunknown(stat_deskew_aligned), $realtime);
      tally.sample("stat_frame_locked", $isunknown(stat_frame_locked), $realtime);
      tally.sample("stat_mf_locked", $isunknown(stat_mf_locked), $realtime);
      tally.sample("stat_lane_map", $isunknown(stat_lane_map), $realtime);
      tally.sample("stat_crc_error", $isunknown(stat_crc_error), $realtime);
      tally.sample("stat_deskew_error", $isunknown(stat_deskew_error), $realtime);
      tally.sample("oh_mfas", $isunknown(oh_mfas), $realtime);
      tally.sample("oh_stat", $isunknown(oh_stat), $realtime);
      tally.sample("oh_iid", $isunknown(oh_iid), $realtime);
      tally.sample("oh_map", $isunknown(oh_map), $realtime);
      tally.sample("oh_gid", $isunknown(oh_gid), $realtime);
      tally.sample("oh_avail", $isunknown(oh_avail), $realtime);
      tally.sample("oh_update", $isunknown(oh_update), $realtime);
      tally.sample("scan_out", $isunknown(scan_out), $realtime);
    end
  end

  // Reset sequence
  // All resets are held from the start, released one by one, and then asserted again each alone
  // in mid-traffic for at least eight cycles of its own clock.
  task automatic phase(string name);
    $display("FOUR_STATE phase %s %0.3f", name, $realtime);
  endtask

  initial begin
    phase("all_resets_held");
    #100;
    core_rst_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      #1.3 lane_rst_n[n] = 1'b1;
    end
    phase("released");

    #300;
    phase("lane_1_reset");
    lane_rst_n[1] = 1'b0;
    #12 lane_rst_n[1] = 1'b1;

    #200;
    phase("core_reset");
    core_rst_n = 1'b0;
    #10 core_rst_n = 1'b1;

    #200;
    phase("settings_change");
    cfg_frame_loss = 3'd1;
    cfg_crc_check = 1'b0;

    #200;
    phase("all_lane_resets");
    lane_rst_n = '0;
    #12 lane_rst_n = '1;

    #(RUN_END - $realtime);
    tally.report();
    $display("FOUR_STATE end %0.3f", $realtime);
    $finish;
  end

endmodule
