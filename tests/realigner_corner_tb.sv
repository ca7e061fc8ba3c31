// Corner runs of the realigner top: full lane skew, MFAS faults on the protect members and the
// accuracy of the read-rate loop
module realigner_corner_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import flexo_stream_pkg::*;

  // Register map
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] FILL_TARGET_ADDRESS = 12'h008;
  localparam logic [11:0] DPLL_GAIN_ADDRESS = 12'h010;
  localparam logic [11:0] DPLL_SLEW_ADDRESS = 12'h014;
  localparam logic [11:0] GOVERN_ADDRESS = 12'h018;
  localparam logic [11:0] MEMBER_CFG_ADDRESS = 12'h01C;
  localparam logic [11:0] SETTINGS_STATUS_ADDRESS = 12'h020;
  localparam logic [11:0] STATUS_ADDRESS = 12'h040;
  localparam logic [11:0] FILL_ADDRESS = 12'h044;
  localparam logic [11:0] SETPOINT_ADDRESS = 12'h054;
  localparam logic [11:0] MEMBER_STATUS_ADDRESS = 12'h080;
  localparam logic [11:0] MEMBER_OH0_ADDRESS = 12'h084;
  localparam logic [11:0] MEMBER_ERRORS_ADDRESS = 12'h08C;

  localparam string MEMBER_NAME [4] = '{"W0", "W1", "P0", "P1"};
  localparam string GROUP_NAME [3] = '{"none", "W", "P"};

  // The read strobe is high in 7 of 8 cycles and never misses two cycles in a row, even with the
  // loop pulling hard, so this many cycles without odu_valid mean that no group is selected.
  localparam int GAP_CYCLES = 4;

  // Deskew tolerance at DESKEW_DEPTH = 16, as the specification states it
  localparam real TOLERANCE_NS = 18.32;

  // Run settings
  string test_name;
  int    seed;
  real   core_period_ns;
  real   lane_period_ns;
  bit    monitor_on;

  // Clocks, resets and control inputs
  logic        core_clk;
  logic        core_rst_n;
  logic        apb_clk;
  logic        apb_presetn;
  logic [15:0] lane_rst_n;
  logic [3:0]  signal_fail;

  // Lane sources
  bit          lane_enable [16];
  int          lane_member [16];
  int          lane_logical [16];
  int          lane_rotation [16];
  real         lane_period [16];
  real         lane_origin [16];
  int          lane_origin_position [16];
  bit          lane_valid_enable [16];
  bit          lane_clock_enable [16];
  logic        lane_clk [16];
  logic [31:0] lane_data [16];
  logic        lane_valid [16];
  int          lane_position [16];

  for (genvar n = 0; n < 16; n++) begin : lane
    flexo_lane_source u_source (
      .enable          (lane_enable[n]),
      .member          (lane_member[n]),
      .logical_lane    (lane_logical[n]),
      .rotation        (lane_rotation[n]),
      .period_ns       (lane_period[n]),
      .origin_ns       (lane_origin[n]),
      .origin_position (lane_origin_position[n]),
      .valid_enable    (lane_valid_enable[n]),
      .clock_enable    (lane_clock_enable[n]),
      .lane_clk        (lane_clk[n]),
      .lane_data       (lane_data[n]),
      .lane_valid      (lane_valid[n]),
      .position        (lane_position[n])
    );
  end

  // Design under test
  logic [255:0] odu_data;
  logic         odu_valid;
  logic         odu_mf_start;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [39:0]  scan_out;

  realigner dut (
    .rx_lane_clk_0    (lane_clk[0]),
    .rx_lane_rst_n_0  (lane_rst_n[0]),
    .rx_lane_data_0   (lane_data[0]),
    .rx_lane_valid_0  (lane_valid[0]),
    .rx_lane_clk_1    (lane_clk[1]),
    .rx_lane_rst_n_1  (lane_rst_n[1]),
    .rx_lane_data_1   (lane_data[1]),
    .rx_lane_valid_1  (lane_valid[1]),
    .rx_lane_clk_2    (lane_clk[2]),
    .rx_lane_rst_n_2  (lane_rst_n[2]),
    .rx_lane_data_2   (lane_data[2]),
    .rx_lane_valid_2  (lane_valid[2]),
    .rx_lane_clk_3    (lane_clk[3]),
    .rx_lane_rst_n_3  (lane_rst_n[3]),
    .rx_lane_data_3   (lane_data[3]),
    .rx_lane_valid_3  (lane_valid[3]),
    .rx_lane_clk_4    (lane_clk[4]),
    .rx_lane_rst_n_4  (lane_rst_n[4]),
    .rx_lane_data_4   (lane_data[4]),
    .rx_lane_valid_4  (lane_valid[4]),
    .rx_lane_clk_5    (lane_clk[5]),
    .rx_lane_rst_n_5  (lane_rst_n[5]),
    .rx_lane_data_5   (lane_data[5]),
    .rx_lane_valid_5  (lane_valid[5]),
    .rx_lane_clk_6    (lane_clk[6]),
    .rx_lane_rst_n_6  (lane_rst_n[6]),
    .rx_lane_data_6   (lane_data[6]),
    .rx_lane_valid_6  (lane_valid[6]),
    .rx_lane_clk_7    (lane_clk[7]),
    .rx_lane_rst_n_7  (lane_rst_n[7]),
    .rx_lane_data_7   (lane_data[7]),
    .rx_lane_valid_7  (lane_valid[7]),
    .rx_lane_clk_8    (lane_clk[8]),
    .rx_lane_rst_n_8  (lane_rst_n[8]),
    .rx_lane_data_8   (lane_data[8]),
    .rx_lane_valid_8  (lane_valid[8]),
    .rx_lane_clk_9    (lane_clk[9]),
    .rx_lane_rst_n_9  (lane_rst_n[9]),
    .rx_lane_data_9   (lane_data[9]),
    .rx_lane_valid_9  (lane_valid[9]),
    .rx_lane_clk_10   (lane_clk[10]),
    .rx_lane_rst_n_10 (lane_rst_n[10]),
    .rx_lane_data_10  (lane_data[10]),
    .rx_lane_valid_10 (lane_valid[10]),
    .rx_lane_clk_11   (lane_clk[11]),
    .rx_lane_rst_n_11 (lane_rst_n[11]),
    .rx_lane_data_11  (lane_data[11]),
    .rx_lane_valid_11 (lane_valid[11]),
    .rx_lane_clk_12   (lane_clk[12]),
    .rx_lane_rst_n_12 (lane_rst_n[12]),
    .rx_lane_data_12  (lane_data[12]),
    .rx_lane_valid_12 (lane_valid[12]),
    .rx_lane_clk_13   (lane_clk[13]),
    .rx_lane_rst_n_13 (lane_rst_n[13]),
    .rx_lane_data_13  (lane_data[13]),
    .rx_lane_valid_13 (lane_valid[13]),
    .rx_lane_clk_14   (lane_clk[14]),
    .rx_lane_rst_n_14 (lane_rst_n[14]),
    .rx_lane_data_14  (lane_data[14]),
    .rx_lane_valid_14 (lane_valid[14]),
    .rx_lane_clk_15   (lane_clk[15]),
    .rx_lane_rst_n_15 (lane_rst_n[15]),
    .rx_lane_data_15  (lane_data[15]),
    .rx_lane_valid_15 (lane_valid[15]),
    .odu_data         (odu_data),
    .odu_valid        (odu_valid),
    .odu_mf_start     (odu_mf_start),
    .signal_fail      (signal_fail),
    .apb_clk          (apb_clk),
    .apb_presetn      (apb_presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_clk         (1'b0),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (40'h0),
    .scan_out         (scan_out)
  );

  // Reporting
  int error_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("BENCH FAIL t=%.1f %s", $realtime, message);
    end
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endfunction

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #(0.5 * core_period_ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #1.3;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  // APB requester
  bit apb_busy;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    while (apb_busy) begin
      @(posedge apb_clk);
    end
    apb_busy = 1'b1;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #2.5;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 8) begin
      @(negedge apb_clk);
      #2.5;
      waits++;
    end
    if (waits != 0) begin
      fail($sformatf("apb_pready low for %0d cycles at 0x%03h", waits, address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("apb_pslverr on a read of 0x%03h", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, write_data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("apb_pslverr on a write of 0x%03h", address));
    end
  endtask

  task automatic wait_settings();
    logic [31:0] value;
    for (int count = 0; count < 100; count++) begin
      apb_read(SETTINGS_STATUS_ADDRESS, value);
      if (value == 0) begin
        return;
      end
    end
    fail("SETTINGS_STATUS.PENDING still set after 100 reads");
  endtask

  // Lines
  // Every lane of a member runs from one source period. A lane leads the member's latest lane by
  // lane_lead_ns, and the member's delay is that of its latest lane.
  real lane_lead_ns [4][4];
  int  member_logical [4][4];
  int  start_position;

  task automatic configure(real ppm, int first_mfas, int first_beat, real delay_beats [4]);
    lane_period_ns = LANE_PERIOD_NS / (1.0 + ppm * 1.0e-6);
    start_position = first_mfas * FRAME_BEATS + first_beat;
    for (int member = 0; member < 4; member++) begin
      for (int n = 0; n < 4; n++) begin
        member_logical[member][n] = n;
      end
      for (int n = 3; n > 0; n--) begin
        int other;
        int swap;
        other = random_range(0, n);
        swap = member_logical[member][n];
        member_logical[member][n] = member_logical[member][other];
        member_logical[member][other] = swap;
      end
    end
    for (int n = 0; n < 16; n++) begin
      lane_member[n] = n / 4;
      lane_logical[n] = member_logical[n / 4][n % 4];
      lane_rotation[n] = random_range(0, 31);
      lane_period[n] = lane_period_ns;
      lane_origin[n] = 40.0 + delay_beats[n / 4] * lane_period_ns - lane_lead_ns[n / 4][n % 4];
      lane_origin_position[n] = start_position;
      lane_valid_enable[n] = 1'b1;
      lane_clock_enable[n] = 1'b1;
      lane_enable[n] = 1'b1;
    end
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    lane_rst_n = '0;
    signal_fail = 4'h0;
    #60.0;
    @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    lane_rst_n = '1;
    repeat (4) @(negedge core_clk);
    monitor_on = 1'b1;
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
    @(negedge core_clk);
  endtask

  // Latest word sent on a member's lanes
  function automatic int member_latest(int member);
    int latest;
    latest = lane_position[4 * member];
    for (int n = 4 * member + 1; n < 4 * member + 4; n++) begin
      if (distance(lane_position[n], latest) < 0) begin
        latest = lane_position[n];
      end
    end
    return latest;
  endfunction

  // Wait until every lane of a member has sent a position
  task automatic wait_member(int member, int position);
    while (distance(member_latest(member), position) < 0) begin
      cycles(16);
    end
  endtask

  // Output monitor, sampled at the falling edge of core_clk
  //
  // Every word must be the expected word of one group at the next read position. The group may
  // change only at a frame start while switch_allowed is set, and the output may not stop once
  // it has started.
  int     output_group;
  int     expected_group;
  bit     switch_allowed;
  bit     have_position;
  bit     pending_marker;
  int     last_position;
  int     invalid_run;
  longint group_words [3];
  int     group_changes;
  int     switch_position;

  function automatic bit is_marker_beat(logic [127:0] beat);
    for (int lane = 0; lane < 4; lane++) begin
      if (beat[32 * lane +: 32] != (MARKER | 32'(lane))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [255:0] group_word(int group, int position);
    int first;
    first = group == 2 ? 2 : 0;
    return {member_beat(first + 1, position), member_beat(first, position)};
  endfunction

  function automatic void check_word();
    int position;
    int decoded_member;
    int decoded_lane;
    int other;

    // position of the word
    if (have_position) begin
      position = wrap(longint'(last_position) + 1);
    end else if (is_marker_beat(odu_data[127:0]) && is_marker_beat(odu_data[255:128])) begin
      pending_marker = 1'b1;
      return;
    end else if (!payload_fields(odu_data[95:64], decoded_member, position, decoded_lane) || decoded_lane != 2 ||
                 beat_of(position) == 0) begin
      fail($sformatf("unrecognised first output word %h", odu_data));
      return;
    end else begin
      if (pending_marker && beat_of(position) != 1) begin
        fail($sformatf("marker word ahead of position %0d", position));
      end
      have_position = 1'b1;
      output_group = expected_group;
    end

    // group of the word
    other = output_group == 1 ? 2 : 1;
    if (odu_data == group_word(output_group, position)) begin
      group_words[output_group]++;
    end else if (odu_data == group_word(other, position) && switch_allowed &&
                 (beat_of(position) == 0 || beat_of(position) == 1)) begin
      group_words[other]++;
      group_changes++;
      switch_position = position;
      output_group = other;
      $display("NOTE t=%.1f output moves to group %s at position %0d", $realtime, GROUP_NAME[other], position);
    end else begin
      fail($sformatf("output word at position %0d of group %s is %h, expected %h", position, GROUP_NAME[output_group],
                     odu_data, group_word(output_group, position)));
    end
    if (odu_mf_start != (position == 0)) begin
      fail($sformatf("odu_mf_start %b at position %0d", odu_mf_start, position));
    end
    last_position = position;
  endfunction

  initial begin
    monitor_on = 1'b0;
    output_group = 1;
    expected_group = 1;
    switch_allowed = 1'b0;
    have_position = 1'b0;
    pending_marker = 1'b0;
    last_position = 0;
    invalid_run = 0;
    group_words = '{default: 0};
    group_changes = 0;
    switch_position = 0;
    error_count = 0;
  end

  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (odu_valid) begin
        check_word();
        invalid_run = 0;
      end else begin
        invalid_run++;
        if (invalid_run == GAP_CYCLES && have_position) begin
          fail($sformatf("output stopped after position %0d", last_position));
        end
      end
    end
  end

  // Member status
  task automatic expect_member_status(int member, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    apb_read(12'(MEMBER_STATUS_ADDRESS + 32 * member), status);
    if ((status & mask) != value) begin
      fail($sformatf("MEMBER_STATUS of %s is 0x%08h, expected 0x%08h under 0x%08h, %s", MEMBER_NAME[member], status,
                     value, mask, what));
    end
  endtask

  task automatic wait_all_locked(real limit_us);
    real deadline;
    logic [31:0] status;
    bit all_locked;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      all_locked = 1'b1;
      for (int member = 0; member < 4; member++) begin
        apb_read(12'(MEMBER_STATUS_ADDRESS + 32 * member), status);
        all_locked &= status[7:0] == 8'hFF;
      end
      if (!all_locked) begin
        wait_ns(500.0);
      end
    end while (!all_locked && $realtime < deadline);
    if (!all_locked) begin
      fail($sformatf("the members are not all multiframe locked %.1f us after power-up", limit_us));
      finish_run();
    end
  endtask

  task automatic wait_output(int group, real limit_us);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!(have_position && output_group == group)) begin
      if ($realtime > deadline) begin
        fail($sformatf("no output from group %s within %.1f us", GROUP_NAME[group], limit_us));
        finish_run();
      end
      cycles(16);
    end
  endtask

  // Lanes, locks, map, errors and overhead of every member, in steady traffic
  task automatic check_members_clean(string what);
    logic [31:0] value;
    for (int member = 0; member < 4; member++) begin
      logic [7:0] map;
      for (int n = 0; n < 4; n++) begin
        map[2 * n +: 2] = 2'(member_logical[member][n]);
      end
      apb_read(12'(MEMBER_STATUS_ADDRESS + 32 * member), value);
      if (value != {16'h0000, map, 8'hFF}) begin
        fail($sformatf("MEMBER_STATUS of %s is 0x%08h %s, expected 0x%08h", MEMBER_NAME[member], value, what,
                       {16'h0000, map, 8'hFF}));
      end
      apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * member), value);
      if (value != 0) begin
        fail($sformatf("MEMBER_ERRORS of %s is 0x%08h %s", MEMBER_NAME[member], value, what));
      end
    end
  endtask

  // Deep lane skew
  //
  // The leading lane takes another physical position in each member, and the other lanes spread
  // over the depths in between (W1 lane 3 at 13 words). Every leading lane is at the stated
  // tolerance of 18.32 ns. With every lane on one period, the latest lane can cross into core_clk
  // a cycle late only when its next word then crosses a cycle late as well, so at this skew the
  // leading lane holds 17 words at most and the last deskew entry stays unused. A value of 0.0
  // below stands for the latest lane, and a negative one for the tolerance.
  localparam real LEAD_WORDS [4][4] = '{
    '{0.0, 11.0, 4.0, -1.0},
    '{0.0, -1.0, 7.0, 13.0},
    '{9.0, 2.0, -1.0, 0.0},
    '{-1.0, 0.0, 14.0, 5.0}
  };

  task automatic run_deep_skew();
    real delay [4];
    delay = '{1.0, 2.0, 0.0, 1.5};
    for (int member = 0; member < 4; member++) begin
      for (int n = 0; n < 4; n++) begin
        lane_lead_ns[member][n] = LEAD_WORDS[member][n] < 0.0 ? TOLERANCE_NS : LEAD_WORDS[member][n] * LANE_PERIOD_NS;
      end
    end
    configure(0.0, 100, 5380, delay);
    power_up();
    apb_write(CONTROL_ADDRESS, 32'h1);
    wait_settings();
    expected_group = 2;

    wait_all_locked(40.0);
    wait_output(2, 5.0);
    check_members_clean("with the lanes at full skew");

    // P for a few microseconds, then W from the next frame start
    wait_ns(3000.0);
    switch_allowed = 1'b1;
    apb_write(CONTROL_ADDRESS, 32'h0);
    wait_settings();
    wait_output(1, 8.0);
    switch_allowed = 1'b0;
    wait_ns(3000.0);
    check_members_clean("after both groups were read out");
    if (group_words[1] < 2000 || group_words[2] < 2000) begin
      fail($sformatf("only %0d words of W and %0d of P were checked", group_words[1], group_words[2]));
    end
    $display("NOTE words checked: W %0d, P %0d", group_words[1], group_words[2]);
  endtask

  // Unexpected MFAS values on the protect members
  //
  // FRAME_LOSS is 2, so one unexpected MFAS keeps multiframe lock and two in a row drop it, while
  // frame lock stays. P0 gets frames F0 and F1 wrong and P1 frames F1 and F2. W governs and stays
  // selected, and its output is checked throughout.
  localparam logic [31:0] MF_LOCKED = 32'h0000_00FF;
  localparam logic [31:0] MF_LOST = 32'h0000_003F;

  task automatic run_protect_mfas();
    real delay [4];
    int first_frame;
    int newest;
    int header;
    logic [31:0] value;
    logic [31:0] expected [3][4];
    delay = '{3.0, 4.0, 0.0, 1.0};
    configure(0.0, 40, 5380, delay);
    power_up();
    apb_write(MEMBER_CFG_ADDRESS, 32'h0000_0012);
    wait_settings();
    wait_all_locked(40.0);
    wait_output(1, 5.0);
    check_members_clean("before the MFAS faults");

    // the first faulty frame is one whose header no protect lane has sent yet
    newest = lane_position[8];
    for (int n = 9; n < 16; n++) begin
      if (distance(lane_position[n], newest) > 0) begin
        newest = lane_position[n];
      end
    end
    first_frame = mfas_of(wrap(longint'(newest) + 100)) + 1;
    for (int frame = 0; frame < 3; frame++) begin
      header = wrap(longint'(first_frame + frame) * FRAME_BEATS + 1);
      if (frame <= 1) begin
        add_error(2, header, 1, 4'hF, ERROR_MFAS);
      end
      if (frame >= 1) begin
        add_error(3, header, 1, 4'hF, ERROR_MFAS);
      end
    end
    expected[0] = '{MF_LOCKED, MF_LOCKED, MF_LOCKED, MF_LOCKED};
    expected[1] = '{MF_LOCKED, MF_LOCKED, MF_LOST, MF_LOCKED};
    expected[2] = '{MF_LOCKED, MF_LOCKED, MF_LOST, MF_LOST};

    // status half a frame after each header
    for (int frame = 0; frame < 3; frame++) begin
      header = wrap(longint'(first_frame + frame) * FRAME_BEATS + 1);
      wait_member(2, wrap(longint'(header) + 2500));
      wait_member(3, wrap(longint'(header) + 2500));
      for (int member = 0; member < 4; member++) begin
        expect_member_status(member, 32'h0000_00FF, expected[frame][member],
                             $sformatf("after %0d faulty headers of P0 and %0d of P1", frame < 2 ? frame + 1 : 2, frame));
      end
      for (int member = 2; member < 4; member++) begin
        int mfas;
        mfas = (first_frame + frame) % 256;
        apb_read(12'(MEMBER_OH0_ADDRESS + 32 * member), value);
        if (value[7:0] != 8'(sent_mfas(member, mfas))) begin
          fail($sformatf("MEMBER_OH0 of %s holds MFAS %0d after the header of frame %0d, which carried %0d",
                         MEMBER_NAME[member], value[7:0], mfas, sent_mfas(member, mfas)));
        end
        apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * member), value);
        if (value != 0) begin
          fail($sformatf("MEMBER_ERRORS of %s is 0x%08h after headers with a good CRC", MEMBER_NAME[member], value));
        end
      end
    end
    if (group_words[1] < 10000 || group_words[2] != 0) begin
      fail($sformatf("%0d words of W and %0d of P left while W was preferred", group_words[1], group_words[2]));
    end
  endtask

  // Loop accuracy
  //
  // Fast loop settings with 100 ppm between line and core, W governing. With the fill resting at
  // the setpoint the error only takes the values 0 and +1, so T is raised by 24 beats once the
  // output runs. The fill then lags the slewing setpoint and comes back to it from above, past
  // errors of 4 to 7 beats. The loop is critically damped with a time constant of 2 us, so 12 us
  // (six time constants) after the setpoint has reached T an overshoot of up to 12 beats has
  // decayed to 12 * 7 * exp(-6) = 0.2 beats. The error is zero in steady state, so from then on
  // every sample of the governing fill must lie within the one-beat dither, SETPOINT - 1 to
  // SETPOINT + 1.
  localparam int RAISED_TARGET = 536;
  localparam int LOOP_SAMPLES = 40;

  task automatic run_loop_accuracy();
    real delay [4];
    real deadline;
    logic [31:0] value;
    logic [31:0] status;
    int setpoint;
    int low_fill;
    int high_fill;
    delay = '{0.0, 2.0, 4.5, 6.5};
    configure(100.0, 251, 5390, delay);
    power_up();
    apb_write(DPLL_GAIN_ADDRESS, {18'd0, 6'd26, 2'd0, 6'd38});
    apb_write(DPLL_SLEW_ADDRESS, 32'd64);
    apb_write(GOVERN_ADDRESS, {16'd64, 16'd16});
    wait_settings();
    wait_output(1, 40.0);

    // raise of the target, at one beat every 64 cycles
    apb_write(FILL_TARGET_ADDRESS, RAISED_TARGET);
    wait_settings();
    deadline = $realtime + 4000.0;
    setpoint = 0;
    while (setpoint != RAISED_TARGET && $realtime < deadline) begin
      apb_read(SETPOINT_ADDRESS, value);
      setpoint = int'(signed'(value));
    end
    if (setpoint != RAISED_TARGET) begin
      fail($sformatf("SETPOINT %0d 4 us after FILL_TARGET became %0d", setpoint, RAISED_TARGET));
    end
    wait_ns(12000.0);

    // governing fill over the window
    low_fill = 1 << 20;
    high_fill = -(1 << 20);
    for (int sample = 0; sample < LOOP_SAMPLES; sample++) begin
      int fill_w0;
      int fill_w1;
      int fill;
      apb_read(FILL_ADDRESS, value);
      fill_w0 = int'(signed'(value));
      apb_read(FILL_ADDRESS + 12'h4, value);
      fill_w1 = int'(signed'(value));
      fill = fill_w0 < fill_w1 ? fill_w0 : fill_w1;
      low_fill = fill < low_fill ? fill : low_fill;
      high_fill = fill > high_fill ? fill : high_fill;
      if (fill < RAISED_TARGET - 1 || fill > RAISED_TARGET + 1) begin
        fail($sformatf("governing fill %0d (W0 %0d, W1 %0d), outside %0d +/- 1", fill, fill_w0, fill_w1, RAISED_TARGET));
      end
    end
    apb_read(SETPOINT_ADDRESS, value);
    apb_read(STATUS_ADDRESS, status);
    if (int'(signed'(value)) != RAISED_TARGET || status[2] != 1'b0 || status[3] != 1'b0 || status[1:0] != 2'd1) begin
      fail($sformatf("SETPOINT %0d and STATUS 0x%08h after the window, expected %0d with W selected and governing",
                     int'(signed'(value)), status, RAISED_TARGET));
    end
    $display("NOTE governing fill from %0d to %0d over %0d samples", low_fill, high_fill, LOOP_SAMPLES);
  endtask

  // Watchdog
  initial begin
    #150000.0;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    lane_rst_n = '0;
    signal_fail = 4'h0;
    apb_busy = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    lane_period_ns = LANE_PERIOD_NS;
    start_position = 0;
    for (int n = 0; n < 16; n++) begin
      lane_enable[n] = 1'b0;
      lane_member[n] = n / 4;
      lane_logical[n] = n % 4;
      lane_rotation[n] = 0;
      lane_period[n] = LANE_PERIOD_NS;
      lane_origin[n] = 0.0;
      lane_origin_position[n] = 0;
      lane_valid_enable[n] = 1'b1;
      lane_clock_enable[n] = 1'b1;
      lane_lead_ns[n / 4][n % 4] = 0.0;
    end
    error_events.delete();
    payload_events = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "deep_skew";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    seed_random(seed);
    $display("SCENARIO run=%s seed=%0d", test_name, seed);

    case (test_name)
      "deep_skew": run_deep_skew();
      "protect_mfas": run_protect_mfas();
      "loop_accuracy": run_loop_accuracy();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
