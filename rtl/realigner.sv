// ODUC2 hitless protection realigner
//
// Four member partitions frame the working group (W0, W1) and the protect group (P0, P1), and
// each member's beats are written by frame position into its own deskew buffer. One read position
// p_r, advanced by the read strobe of the DPLL, reads all four buffers in lockstep, and the
// selector passes the beats of one group to the 256-bit output. Settings and status cross between
// apb_clk and core_clk through their own handshakes.
module realigner (
  input  logic         rx_lane_clk_0,
  input  logic         rx_lane_rst_n_0,
  input  logic [31:0]  rx_lane_data_0,
  input  logic         rx_lane_valid_0,

  input  logic         rx_lane_clk_1,
  input  logic         rx_lane_rst_n_1,
  input  logic [31:0]  rx_lane_data_1,
  input  logic         rx_lane_valid_1,

  input  logic         rx_lane_clk_2,
  input  logic         rx_lane_rst_n_2,
  input  logic [31:0]  rx_lane_data_2,
  input  logic         rx_lane_valid_2,

  input  logic         rx_lane_clk_3,
  input  logic         rx_lane_rst_n_3,
  input  logic [31:0]  rx_lane_data_3,
  input  logic         rx_lane_valid_3,

  input  logic         rx_lane_clk_4,
  input  logic         rx_lane_rst_n_4,
  input  logic [31:0]  rx_lane_data_4,
  input  logic         rx_lane_valid_4,

  input  logic         rx_lane_clk_5,
  input  logic         rx_lane_rst_n_5,
  input  logic [31:0]  rx_lane_data_5,
  input  logic         rx_lane_valid_5,

  input  logic         rx_lane_clk_6,
  input  logic         rx_lane_rst_n_6,
  input  logic [31:0]  rx_lane_data_6,
  input  logic         rx_lane_valid_6,

  input  logic         rx_lane_clk_7,
  input  logic         rx_lane_rst_n_7,
  input  logic [31:0]  rx_lane_data_7,
  input  logic         rx_lane_valid_7,

  input  logic         rx_lane_clk_8,
  input  logic         rx_lane_rst_n_8,
  input  logic [31:0]  rx_lane_data_8,
  input  logic         rx_lane_valid_8,

  input  logic         rx_lane_clk_9,
  input  logic         rx_lane_rst_n_9,
  input  logic [31:0]  rx_lane_data_9,
  input  logic         rx_lane_valid_9,

  input  logic         rx_lane_clk_10,
  input  logic         rx_lane_rst_n_10,
  input  logic [31:0]  rx_lane_data_10,
  input  logic         rx_lane_valid_10,

  input  logic         rx_lane_clk_11,
  input  logic         rx_lane_rst_n_11,
  input  logic [31:0]  rx_lane_data_11,
  input  logic         rx_lane_valid_11,

  input  logic         rx_lane_clk_12,
  input  logic         rx_lane_rst_n_12,
  input  logic [31:0]  rx_lane_data_12,
  input  logic         rx_lane_valid_12,

  input  logic         rx_lane_clk_13,
  input  logic         rx_lane_rst_n_13,
  input  logic [31:0]  rx_lane_data_13,
  input  logic         rx_lane_valid_13,

  input  logic         rx_lane_clk_14,
  input  logic         rx_lane_rst_n_14,
  input  logic [31:0]  rx_lane_data_14,
  input  logic         rx_lane_valid_14,

  input  logic         rx_lane_clk_15,
  input  logic         rx_lane_rst_n_15,
  input  logic [31:0]  rx_lane_data_15,
  input  logic         rx_lane_valid_15,

  output logic [255:0] odu_data,
  output logic         odu_valid,
  output logic         odu_mf_start,

  input  logic [3:0]   signal_fail,

  input  logic         apb_clk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // Settings reset values, from bit 0: SELECT, FILL_TARGET, GUARD.LOW, GUARD.HIGH, KP, KI,
  // DPLL_SLEW, HYST, DWELL, FRAME_LOSS, CRC_CHECK
  localparam logic [86:0] SETTINGS_RESET = {1'b1, 3'd3, 16'd1024, 8'd16, 16'd1024, 6'd18, 6'd34,
                                            10'd960, 10'd64, 10'd512, 1'b0};

  // Clock roots and resets
  logic core_root_clk;
  logic apb_root_clk;
  logic core_reset_n;
  logic apb_reset_n;

  clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_test    (test_clk),
    .select_test (scan_mode),
    .clk_out     (core_root_clk)
  );

  clock_mux u_apb_clock_mux (
    .clk_func    (apb_clk),
    .clk_test    (test_clk),
    .select_test (scan_mode),
    .clk_out     (apb_root_clk)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_root_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_root_clk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  // Settings in force
  logic [86:0] apb_settings;
  logic        settings_written;
  logic        settings_pending;
  logic [86:0] core_settings;
  logic        preferred_group;
  logic [9:0]  fill_target;
  logic [9:0]  guard_low;
  logic [9:0]  guard_high;
  logic [5:0]  gain_proportional;
  logic [5:0]  gain_integral;
  logic [15:0] slew_period;
  logic [7:0]  hysteresis;
  logic [15:0] dwell;
  logic [2:0]  frame_loss;
  logic        crc_check;

  assign {crc_check, frame_loss, dwell, hysteresis, slew_period, gain_integral, gain_proportional,
          guard_high, guard_low, fill_target, preferred_group} = core_settings;

  // Member partitions and their deskew buffers
  logic [3:0][127:0]      beat_data;
  logic [3:0]             beat_valid;
  logic [3:0][20:0]       beat_position;
  logic [3:0]             beat_locked;
  logic [3:0][3:0]        lane_locked;
  logic [3:0]             deskew_aligned;
  logic [3:0]             frame_locked;
  logic [3:0]             mf_locked;
  logic [3:0][7:0]        lane_map;
  logic [3:0]             crc_error;
  logic [3:0]             deskew_error;
  logic [3:0][7:0]        oh_mfas;
  logic [3:0][7:0]        oh_stat;
  logic [3:0][7:0]        oh_iid;
  logic [3:0][7:0]        oh_map;
  logic [3:0][7:0]        oh_avail;
  logic [3:0][19:0]       oh_gid;
  // oh_update is not needed, since every snapshot copies the overhead fields whole
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]             oh_update;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]             macro_read;
  logic [1:0][7:0]        read_address;
  logic [1:0]             macro_capture;
  logic [3:0][1:0][255:0] word_data;

  member_rx u_member_w0 (
    .rx_lane_clk_0       (rx_lane_clk_0),
    .rx_lane_rst_n_0     (rx_lane_rst_n_0),
    .rx_lane_data_0      (rx_lane_data_0),
    .rx_lane_valid_0     (rx_lane_valid_0),
    .rx_lane_clk_1       (rx_lane_clk_1),
    .rx_lane_rst_n_1     (rx_lane_rst_n_1),
    .rx_lane_data_1      (rx_lane_data_1),
    .rx_lane_valid_1     (rx_lane_valid_1),
    .rx_lane_clk_2       (rx_lane_clk_2),
    .rx_lane_rst_n_2     (rx_lane_rst_n_2),
    .rx_lane_data_2      (rx_lane_data_2),
    .rx_lane_valid_2     (rx_lane_valid_2),
    .rx_lane_clk_3       (rx_lane_clk_3),
    .rx_lane_rst_n_3     (rx_lane_rst_n_3),
    .rx_lane_data_3      (rx_lane_data_3),
    .rx_lane_valid_3     (rx_lane_valid_3),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .beat_data           (beat_data[0]),
    .beat_valid          (beat_valid[0]),
    .beat_pos            (beat_position[0]),
    .beat_locked         (beat_locked[0]),
    .stat_lane_locked    (lane_locked[0]),
    .stat_deskew_aligned (deskew_aligned[0]),
    .stat_frame_locked   (frame_locked[0]),
    .stat_mf_locked      (mf_locked[0]),
    .stat_lane_map       (lane_map[0]),
    .stat_crc_error      (crc_error[0]),
    .stat_deskew_error   (deskew_error[0]),
    .oh_mfas             (oh_mfas[0]),
    .oh_stat             (oh_stat[0]),
    .oh_iid              (oh_iid[0]),
    .oh_map              (oh_map[0]),
    .oh_avail            (oh_avail[0]),
    .oh_gid              (oh_gid[0]),
    .oh_update           (oh_update[0]),
    .cfg_frame_loss      (frame_loss),
    .cfg_crc_check       (crc_check),
    .test_clk            (test_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:8]),
    .scan_out            (scan_out[15:8])
  );

  deskew_buffer u_buffer_w0 (
    .clk           (core_root_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .beat_data     (beat_data[0]),
    .beat_valid    (beat_valid[0]),
    .beat_locked   (beat_locked[0]),
    .beat_position (beat_position[0][9:0]),
    .macro_read    (macro_read),
    .read_address  (read_address),
    .macro_capture (macro_capture),
    .word_data     (word_data[0])
  );

  member_rx u_member_w1 (
    .rx_lane_clk_0       (rx_lane_clk_4),
    .rx_lane_rst_n_0     (rx_lane_rst_n_4),
    .rx_lane_data_0      (rx_lane_data_4),
    .rx_lane_valid_0     (rx_lane_valid_4),
    .rx_lane_clk_1       (rx_lane_clk_5),
    .rx_lane_rst_n_1     (rx_lane_rst_n_5),
    .rx_lane_data_1      (rx_lane_data_5),
    .rx_lane_valid_1     (rx_lane_valid_5),
    .rx_lane_clk_2       (rx_lane_clk_6),
    .rx_lane_rst_n_2     (rx_lane_rst_n_6),
    .rx_lane_data_2      (rx_lane_data_6),
    .rx_lane_valid_2     (rx_lane_valid_6),
    .rx_lane_clk_3       (rx_lane_clk_7),
    .rx_lane_rst_n_3     (rx_lane_rst_n_7),
    .rx_lane_data_3      (rx_lane_data_7),
    .rx_lane_valid_3     (rx_lane_valid_7),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .beat_data           (beat_data[1]),
    .beat_valid          (beat_valid[1]),
    .beat_pos            (beat_position[1]),
    .beat_locked         (beat_locked[1]),
    .stat_lane_locked    (lane_locked[1]),
    .stat_deskew_aligned (deskew_aligned[1]),
    .stat_frame_locked   (frame_locked[1]),
    .stat_mf_locked      (mf_locked[1]),
    .stat_lane_map       (lane_map[1]),
    .stat_crc_error      (crc_error[1]),
    .stat_deskew_error   (deskew_error[1]),
    .oh_mfas             (oh_mfas[1]),
    .oh_stat             (oh_stat[1]),
    .oh_iid              (oh_iid[1]),
    .oh_map              (oh_map[1]),
    .oh_avail            (oh_avail[1]),
    .oh_gid              (oh_gid[1]),
    .oh_update           (oh_update[1]),
    .cfg_frame_loss      (frame_loss),
    .cfg_crc_check       (crc_check),
    .test_clk            (test_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:16]),
    .scan_out            (scan_out[23:16])
  );

  deskew_buffer u_buffer_w1 (
    .clk           (core_root_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .beat_data     (beat_data[1]),
    .beat_valid    (beat_valid[1]),
    .beat_locked   (beat_locked[1]),
    .beat_position (beat_position[1][9:0]),
    .macro_read    (macro_read),
    .read_address  (read_address),
    .macro_capture (macro_capture),
    .word_data     (word_data[1])
  );

  member_rx u_member_p0 (
    .rx_lane_clk_0       (rx_lane_clk_8),
    .rx_lane_rst_n_0     (rx_lane_rst_n_8),
    .rx_lane_data_0      (rx_lane_data_8),
    .rx_lane_valid_0     (rx_lane_valid_8),
    .rx_lane_clk_1       (rx_lane_clk_9),
    .rx_lane_rst_n_1     (rx_lane_rst_n_9),
    .rx_lane_data_1      (rx_lane_data_9),
    .rx_lane_valid_1     (rx_lane_valid_9),
    .rx_lane_clk_2       (rx_lane_clk_10),
    .rx_lane_rst_n_2     (rx_lane_rst_n_10),
    .rx_lane_data_2      (rx_lane_data_10),
    .rx_lane_valid_2     (rx_lane_valid_10),
    .rx_lane_clk_3       (rx_lane_clk_11),
    .rx_lane_rst_n_3     (rx_lane_rst_n_11),
    .rx_lane_data_3      (rx_lane_data_11),
    .rx_lane_valid_3     (rx_lane_valid_11),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .beat_data           (beat_data[2]),
    .beat_valid          (beat_valid[2]),
    .beat_pos            (beat_position[2]),
    .beat_locked         (beat_locked[2]),
    .stat_lane_locked    (lane_locked[2]),
    .stat_deskew_aligned (deskew_aligned[2]),
    .stat_frame_locked   (frame_locked[2]),
    .stat_mf_locked      (mf_locked[2]),
    .stat_lane_map       (lane_map[2]),
    .stat_crc_error      (crc_error[2]),
    .stat_deskew_error   (deskew_error[2]),
    .oh_mfas             (oh_mfas[2]),
    .oh_stat             (oh_stat[2]),
    .oh_iid              (oh_iid[2]),
    .oh_map              (oh_map[2]),
    .oh_avail            (oh_avail[2]),
    .oh_gid              (oh_gid[2]),
    .oh_update           (oh_update[2]),
    .cfg_frame_loss      (frame_loss),
    .cfg_crc_check       (crc_check),
    .test_clk            (test_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:24]),
    .scan_out            (scan_out[31:24])
  );

  deskew_buffer u_buffer_p0 (
    .clk           (core_root_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .beat_data     (beat_data[2]),
    .beat_valid    (beat_valid[2]),
    .beat_locked   (beat_locked[2]),
    .beat_position (beat_position[2][9:0]),
    .macro_read    (macro_read),
    .read_address  (read_address),
    .macro_capture (macro_capture),
    .word_data     (word_data[2])
  );

  member_rx u_member_p1 (
    .rx_lane_clk_0       (rx_lane_clk_12),
    .rx_lane_rst_n_0     (rx_lane_rst_n_12),
    .rx_lane_data_0      (rx_lane_data_12),
    .rx_lane_valid_0     (rx_lane_valid_12),
    .rx_lane_clk_1       (rx_lane_clk_13),
    .rx_lane_rst_n_1     (rx_lane_rst_n_13),
    .rx_lane_data_1      (rx_lane_data_13),
    .rx_lane_valid_1     (rx_lane_valid_13),
    .rx_lane_clk_2       (rx_lane_clk_14),
    .rx_lane_rst_n_2     (rx_lane_rst_n_14),
    .rx_lane_data_2      (rx_lane_data_14),
    .rx_lane_valid_2     (rx_lane_valid_14),
    .rx_lane_clk_3       (rx_lane_clk_15),
    .rx_lane_rst_n_3     (rx_lane_rst_n_15),
    .rx_lane_data_3      (rx_lane_data_15),
    .rx_lane_valid_3     (rx_lane_valid_15),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .beat_data           (beat_data[3]),
    .beat_valid          (beat_valid[3]),
    .beat_pos            (beat_position[3]),
    .beat_locked         (beat_locked[3]),
    .stat_lane_locked    (lane_locked[3]),
    .stat_deskew_aligned (deskew_aligned[3]),
    .stat_frame_locked   (frame_locked[3]),
    .stat_mf_locked      (mf_locked[3]),
    .stat_lane_map       (lane_map[3]),
    .stat_crc_error      (crc_error[3]),
    .stat_deskew_error   (deskew_error[3]),
    .oh_mfas             (oh_mfas[3]),
    .oh_stat             (oh_stat[3]),
    .oh_iid              (oh_iid[3]),
    .oh_map              (oh_map[3]),
    .oh_avail            (oh_avail[3]),
    .oh_gid              (oh_gid[3]),
    .oh_update           (oh_update[3]),
    .cfg_frame_loss      (frame_loss),
    .cfg_crc_check       (crc_check),
    .test_clk            (test_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[39:32]),
    .scan_out            (scan_out[39:32])
  );

  deskew_buffer u_buffer_p1 (
    .clk           (core_root_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .beat_data     (beat_data[3]),
    .beat_valid    (beat_valid[3]),
    .beat_locked   (beat_locked[3]),
    .beat_position (beat_position[3][9:0]),
    .macro_read    (macro_read),
    .read_address  (read_address),
    .macro_capture (macro_capture),
    .word_data     (word_data[3])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[7:0] = 8'd0;

  // Fills and eligibility
  logic             read_strobe;
  logic [20:0]      read_position;
  logic             read_frame_start;
  logic             read_reload;
  logic [3:0][20:0] write_position;
  logic [3:0][20:0] fill;
  logic [3:0]       member_signal_fail;
  logic [1:0]       group_locked;
  logic [1:0]       group_signal_fail;
  logic [1:0]       group_in_band;
  logic [1:0]       group_eligible;
  logic [1:0][20:0] group_fill;
  logic [1:0][20:0] group_high_fill;
  logic [1:0]       group_fill_current;
  logic [1:0][20:0] later_position;

  fill_monitor u_fill_monitor (
    .clk                (core_root_clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .beat_valid         (beat_valid),
    .beat_locked        (beat_locked),
    .beat_position      (beat_position),
    .signal_fail        (signal_fail),
    .read_position      (read_position),
    .guard_low          (guard_low),
    .guard_high         (guard_high),
    .write_position     (write_position),
    .fill               (fill),
    .member_signal_fail (member_signal_fail),
    .group_locked       (group_locked),
    .group_signal_fail  (group_signal_fail),
    .group_in_band      (group_in_band),
    .group_eligible     (group_eligible),
    .group_fill         (group_fill),
    .group_high_fill    (group_high_fill),
    .group_fill_current (group_fill_current),
    .later_position     (later_position)
  );

  // Read rate
  logic [1:0]  selected;
  logic        read_settling;
  logic        governing;
  logic        excess_delay;
  logic [20:0] setpoint;
  logic [31:0] frequency_upper;

  dpll u_dpll (
    .clk                (core_root_clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .fill_target        (fill_target),
    .gain_proportional  (gain_proportional),
    .gain_integral      (gain_integral),
    .slew_period        (slew_period),
    .hysteresis         (hysteresis),
    .dwell              (dwell),
    .group_locked       (group_locked),
    .group_signal_fail  (group_signal_fail),
    .group_in_band      (group_in_band),
    .group_eligible     (group_eligible),
    .guard_high         (guard_high),
    .group_fill         (group_fill),
    .group_high_fill    (group_high_fill),
    .group_fill_current (group_fill_current),
    .later_position     (later_position),
    .none_selected      (selected == 2'd0),
    .read_strobe        (read_strobe),
    .read_position      (read_position),
    .read_frame_start   (read_frame_start),
    .read_reload        (read_reload),
    .read_settling      (read_settling),
    .governing          (governing),
    .excess_delay       (excess_delay),
    .setpoint           (setpoint),
    .frequency_upper    (frequency_upper)
  );

  read_sequencer u_read_sequencer (
    .clk           (core_root_clk),
    .rst_n         (core_reset_n),
    .read_strobe   (read_strobe),
    .read_position (read_position[9:0]),
    .read_reload   (read_reload),
    .macro_read    (macro_read),
    .read_address  (read_address),
    .macro_capture (macro_capture)
  );

  // Selector and output
  logic [15:0] switch_count;

  protection_select u_protection_select (
    .clk              (core_root_clk),
    .rst_n            (core_reset_n),
    .preferred_group    (preferred_group),
    .group_eligible     (group_eligible),
    .member_signal_fail (member_signal_fail),
    .read_settling      (read_settling),
    .read_strobe        (read_strobe),
    .read_position      (read_position),
    .read_frame_start   (read_frame_start),
    .word_data          (word_data),
    .odu_data           (odu_data),
    .odu_valid          (odu_valid),
    .odu_mf_start       (odu_mf_start),
    .selected           (selected),
    .switch_count       (switch_count)
  );

  // Registers and crossings
  logic [27:0][31:0] status_words;

  apb_regs #(
    .RESET_VALUE (SETTINGS_RESET)
  ) u_apb_regs (
    .clk              (apb_root_clk),
    .rst_n            (apb_reset_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .settings         (apb_settings),
    .settings_written (settings_written),
    .settings_pending (settings_pending),
    .status_words     (status_words)
  );

  settings_transfer #(
    .WIDTH       (87),
    .RESET_VALUE (SETTINGS_RESET)
  ) u_settings_transfer (
    .apb_clk          (apb_root_clk),
    .apb_rst_n        (apb_reset_n),
    .apb_settings     (apb_settings),
    .apb_written      (settings_written),
    .apb_pending      (settings_pending),
    .core_clk         (core_root_clk),
    .core_rst_n       (core_reset_n),
    .test_enable      (scan_en),
    .apb_reset_n      (apb_presetn),
    .core_settings    (core_settings)
  );

  status_snapshot u_status_snapshot (
    .core_clk       (core_root_clk),
    .core_rst_n     (core_reset_n),
    .test_enable    (scan_en),
    .selected       (selected),
    .governing      (governing),
    .excess_delay   (excess_delay),
    .group_locked   (group_locked),
    .group_eligible (group_eligible),
    .fill           (fill),
    .setpoint       (setpoint),
    .frequency      (frequency_upper),
    .switch_count   (switch_count),
    .write_position (write_position),
    .signal_fail    (member_signal_fail),
    .lane_locked    (lane_locked),
    .deskew_aligned (deskew_aligned),
    .frame_locked   (frame_locked),
    .mf_locked      (mf_locked),
    .beat_locked    (beat_locked),
    .lane_map       (lane_map),
    .crc_error      (crc_error),
    .deskew_error   (deskew_error),
    .oh_mfas        (oh_mfas),
    .oh_stat        (oh_stat),
    .oh_iid         (oh_iid),
    .oh_map         (oh_map),
    .oh_avail       (oh_avail),
    .oh_gid         (oh_gid),
    .apb_clk        (apb_root_clk),
    .apb_rst_n      (apb_reset_n),
    .status_words   (status_words)
  );

`ifndef SYNTHESIS
  // Selection checks
  // A reload moves p_r only while no group is selected. A group is taken on fills inside the
  // guard band, read three cycles before it shows in selected, and after that a fill moves by at
  // most one beat a cycle. So while the group stays selected and the band is unchanged, its
  // members' fills never leave the band by more than three beats, whatever the line does.
  localparam int SELECTION_SETTLE = 16;
  localparam int SELECTION_SLACK = 3;

  logic [1:0]         held_selected_q;
  logic [19:0]        held_guard_q;
  logic [4:0]         selection_age_q;
  logic               selection_steady;
  logic signed [21:0] band_floor;
  logic signed [21:0] band_ceiling;

  assign selection_steady = (selected == held_selected_q) && ({guard_high, guard_low} == held_guard_q);
  assign band_floor = $signed({12'd0, guard_low}) - 22'(SELECTION_SLACK);
  assign band_ceiling = $signed({12'd0, guard_high}) + 22'(SELECTION_SLACK);

  always_ff @(posedge core_root_clk) begin
    held_selected_q <= selected;
    held_guard_q <= {guard_high, guard_low};
    if (!core_reset_n || !selection_steady) begin
      selection_age_q <= '0;
    end else if (selection_age_q != 5'h1F) begin
      selection_age_q <= selection_age_q + 5'd1;
    end
  end

  // The checks start with the first reset, since the registers hold any value before it. The
  // flag is read only by the checks, so synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_root_clk) begin
    if (!core_reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_root_clk) begin
    if (core_reset_n && checks_armed) begin
      reload_unselected: assert (!read_reload || selected == 2'd0);
      if (selection_steady && selection_age_q >= 5'(SELECTION_SETTLE) && selected != 2'd0) begin
        for (int k = 0; k < 2; k++) begin
          selected_fill_in_band: assert ($signed({fill[selected[1] ? 2 + k : k][20], fill[selected[1] ? 2 + k : k]}) >= band_floor &&
                                         $signed({fill[selected[1] ? 2 + k : k][20], fill[selected[1] ? 2 + k : k]}) <= band_ceiling);
        end
      end
    end
  end
`endif

  // The chain inputs of the top's own chains join in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] own_scan_in;
  assign own_scan_in = scan_in[7:0];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
