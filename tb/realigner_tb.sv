// Self-checking testbench of the realigner top
module realigner_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import flexo_stream_pkg::*;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] FILL_TARGET_ADDRESS = 12'h008;
  localparam logic [11:0] GUARD_ADDRESS = 12'h00C;
  localparam logic [11:0] DPLL_GAIN_ADDRESS = 12'h010;
  localparam logic [11:0] DPLL_SLEW_ADDRESS = 12'h014;
  localparam logic [11:0] GOVERN_ADDRESS = 12'h018;
  localparam logic [11:0] MEMBER_CFG_ADDRESS = 12'h01C;
  localparam logic [11:0] SETTINGS_STATUS_ADDRESS = 12'h020;
  localparam logic [11:0] STATUS_ADDRESS = 12'h040;
  localparam logic [11:0] FILL_ADDRESS = 12'h044;
  localparam logic [11:0] SETPOINT_ADDRESS = 12'h054;
  localparam logic [11:0] FREQUENCY_ADDRESS = 12'h058;
  localparam logic [11:0] SWITCH_COUNT_ADDRESS = 12'h05C;
  localparam logic [11:0] MEMBER_STATUS_ADDRESS = 12'h080;
  localparam logic [11:0] MEMBER_OH0_ADDRESS = 12'h084;
  localparam logic [11:0] MEMBER_OH1_ADDRESS = 12'h088;
  localparam logic [11:0] MEMBER_ERRORS_ADDRESS = 12'h08C;
  localparam logic [11:0] MEMBER_POSITION_ADDRESS = 12'h090;

  localparam logic [31:0] ID_VALUE = 32'h4D52_0001;

  // Settings 0x004 to 0x01C by index: reset values and writable bits
  localparam int SETTINGS = 7;
  localparam int CONTROL = 0;
  localparam int FILL_TARGET = 1;
  localparam int GUARD = 2;
  localparam int DPLL_GAIN = 3;
  localparam int DPLL_SLEW = 4;
  localparam int GOVERN = 5;
  localparam int MEMBER_CFG = 6;

  function automatic logic [31:0] setting_reset(int index);
    case (index)
      CONTROL: return 32'h0000_0000;
      FILL_TARGET: return 32'd512;
      GUARD: return {16'd960, 16'd64};
      DPLL_GAIN: return {18'd0, 6'd18, 2'd0, 6'd34};
      DPLL_SLEW: return 32'd1024;
      GOVERN: return {16'd1024, 16'd16};
      default: return 32'h0000_0013;
    endcase
  endfunction

  function automatic logic [31:0] setting_mask(int index);
    case (index)
      CONTROL: return 32'h0000_0001;
      FILL_TARGET: return 32'h0000_03FF;
      GUARD: return 32'h03FF_03FF;
      DPLL_GAIN: return 32'h0000_3F3F;
      DPLL_SLEW: return 32'h0000_FFFF;
      GOVERN: return 32'hFFFF_00FF;
      default: return 32'h0000_0017;
    endcase
  endfunction

  localparam string GROUP_NAME [3] = '{"none", "W", "P"};

  // Strobes come at 0.87 of the cycles, and well above 0.25 even while the loop corrects a large
  // error, so a gap of this many cycles without odu_valid means that no group is selected.
  localparam int GAP_CYCLES = 4;
  localparam string MEMBER_NAME [4] = '{"W0", "W1", "P0", "P1"};

  // Run settings
  string test_name;
  int    seed;
  real   core_period_ns;
  real   lane_period_ns;
  real   run_limit_ns;

  // Clocks, resets and control inputs
  logic        core_clk;
  logic        core_rst_n;
  logic        apb_clk;
  logic        apb_presetn;
  logic        test_clk;
  logic [15:0] lane_rst_n;
  logic [3:0]  signal_fail;
  logic        scan_mode;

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
    .rx_lane_clk_0      (lane_clk[0]),
    .rx_lane_rst_n_0    (lane_rst_n[0]),
    .rx_lane_data_0     (lane_data[0]),
    .rx_lane_valid_0    (lane_valid[0]),
    .rx_lane_clk_1      (lane_clk[1]),
    .rx_lane_rst_n_1    (lane_rst_n[1]),
    .rx_lane_data_1     (lane_data[1]),
    .rx_lane_valid_1    (lane_valid[1]),
    .rx_lane_clk_2      (lane_clk[2]),
    .rx_lane_rst_n_2    (lane_rst_n[2]),
    .rx_lane_data_2     (lane_data[2]),
    .rx_lane_valid_2    (lane_valid[2]),
    .rx_lane_clk_3      (lane_clk[3]),
    .rx_lane_rst_n_3    (lane_rst_n[3]),
    .rx_lane_data_3     (lane_data[3]),
    .rx_lane_valid_3    (lane_valid[3]),
    .rx_lane_clk_4      (lane_clk[4]),
    .rx_lane_rst_n_4    (lane_rst_n[4]),
    .rx_lane_data_4     (lane_data[4]),
    .rx_lane_valid_4    (lane_valid[4]),
    .rx_lane_clk_5      (lane_clk[5]),
    .rx_lane_rst_n_5    (lane_rst_n[5]),
    .rx_lane_data_5     (lane_data[5]),
    .rx_lane_valid_5    (lane_valid[5]),
    .rx_lane_clk_6      (lane_clk[6]),
    .rx_lane_rst_n_6    (lane_rst_n[6]),
    .rx_lane_data_6     (lane_data[6]),
    .rx_lane_valid_6    (lane_valid[6]),
    .rx_lane_clk_7      (lane_clk[7]),
    .rx_lane_rst_n_7    (lane_rst_n[7]),
    .rx_lane_data_7     (lane_data[7]),
    .rx_lane_valid_7    (lane_valid[7]),
    .rx_lane_clk_8      (lane_clk[8]),
    .rx_lane_rst_n_8    (lane_rst_n[8]),
    .rx_lane_data_8     (lane_data[8]),
    .rx_lane_valid_8    (lane_valid[8]),
    .rx_lane_clk_9      (lane_clk[9]),
    .rx_lane_rst_n_9    (lane_rst_n[9]),
    .rx_lane_data_9     (lane_data[9]),
    .rx_lane_valid_9    (lane_valid[9]),
    .rx_lane_clk_10     (lane_clk[10]),
    .rx_lane_rst_n_10   (lane_rst_n[10]),
    .rx_lane_data_10    (lane_data[10]),
    .rx_lane_valid_10   (lane_valid[10]),
    .rx_lane_clk_11     (lane_clk[11]),
    .rx_lane_rst_n_11   (lane_rst_n[11]),
    .rx_lane_data_11    (lane_data[11]),
    .rx_lane_valid_11   (lane_valid[11]),
    .rx_lane_clk_12     (lane_clk[12]),
    .rx_lane_rst_n_12   (lane_rst_n[12]),
    .rx_lane_data_12    (lane_data[12]),
    .rx_lane_valid_12   (lane_valid[12]),
    .rx_lane_clk_13     (lane_clk[13]),
    .rx_lane_rst_n_13   (lane_rst_n[13]),
    .rx_lane_data_13    (lane_data[13]),
    .rx_lane_valid_13   (lane_valid[13]),
    .rx_lane_clk_14     (lane_clk[14]),
    .rx_lane_rst_n_14   (lane_rst_n[14]),
    .rx_lane_data_14    (lane_data[14]),
    .rx_lane_valid_14   (lane_valid[14]),
    .rx_lane_clk_15     (lane_clk[15]),
    .rx_lane_rst_n_15   (lane_rst_n[15]),
    .rx_lane_data_15    (lane_data[15]),
    .rx_lane_valid_15   (lane_valid[15]),
    .odu_data            (odu_data),
    .odu_valid           (odu_valid),
    .odu_mf_start        (odu_mf_start),
    .signal_fail         (signal_fail),
    .apb_clk             (apb_clk),
    .apb_presetn         (apb_presetn),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_clk            (test_clk),
    .scan_mode           (scan_mode),
    .scan_en             (1'b0),
    .scan_in             (40'h0),
    .scan_out            (scan_out)
  );

  // Reporting
  int error_count;

  function automatic string now_text();
    return $sformatf("%.1f", $realtime);
  endfunction

  // Each case of a run with several gets 30 printed errors of its own
  int print_limit = 30;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= print_limit) begin
      $display("BENCH FAIL t=%s %s", now_text(), message);
    end
  endfunction

  // A case's own findings, each reported once, are printed even after the first 30 errors, which a
  // stream of output word errors can use up
  function automatic void fail_finding(string message);
    error_count++;
    $display("BENCH FAIL t=%s %s", now_text(), message);
  endfunction

  real last_stim_ns = -1.0e9;

  function automatic void stim(string text);
    $display("STIM t=%s %s", now_text(), text);
    last_stim_ns = $realtime;
  endfunction

  function automatic void trace(string text);
    $display("TRACE t=%s %s", now_text(), text);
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
  // The scan run stops core_clk and apb_clk, since test_clk then drives every register.
  bit functional_clocks_on;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(0.5 * core_period_ns);
      if (functional_clocks_on) begin
        core_clk = ~core_clk;
      end
    end
  end

  initial begin
    apb_clk = 1'b0;
    #1.3;
    forever begin
      #5.0;
      if (functional_clocks_on) begin
        apb_clk = ~apb_clk;
      end
    end
  end

  // test_clk runs only in the scan run: a quiet test_clk keeps the clock muxes from waking the
  // simulator on its edges in every other run.
  initial begin
    test_clk = 1'b0;
    forever begin
      #5.0;
      if (!functional_clocks_on) begin
        test_clk = ~test_clk;
      end
    end
  end

  // APB requester
  //
  // One process drives every transfer and callers take turns by ticket, so the tasks that ask for a
  // transfer stay small wherever they are used.
  int          apb_next_ticket;
  int          apb_serving;
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  logic        apb_response_error;

  initial begin
    apb_next_ticket = 0;
    apb_serving = 0;
    apb_request = 1'b0;
    apb_request_write = 1'b0;
    apb_request_address = '0;
    apb_request_data = '0;
    apb_response_data = '0;
    apb_response_error = 1'b0;
    forever begin
      int waits;
      while (!apb_request) begin
        @(posedge apb_clk);
      end
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits = 0;
      #2.5;
      while (apb_pready !== 1'b1 && waits < 8) begin
        @(negedge apb_clk);
        #2.5;
        waits++;
      end
      if (waits != 0) begin
        fail($sformatf("apb_pready low for %0d cycles of the access phase at 0x%03h", waits, apb_request_address));
      end
      apb_response_data = apb_prdata;
      apb_response_error = apb_pslverr;
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_request = 1'b0;
    end
  end

  task automatic apb_take_turn();
    int ticket;
    ticket = apb_next_ticket;
    apb_next_ticket++;
    while (apb_serving != ticket) begin
      @(posedge apb_clk);
    end
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    apb_take_turn();
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request = 1'b1;
    while (apb_request) begin
      @(posedge apb_clk);
    end
    read_data = apb_response_data;
    error = apb_response_error;
    apb_serving++;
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

  // Settings: the APB copy as written, and the copy the core should have in force
  logic [31:0] apb_copy [SETTINGS];
  logic [31:0] in_force [SETTINGS];

  task automatic write_setting(int index, logic [31:0] value);
    stim($sformatf("kind=apb_write addr=0x%03h data=0x%08h", 12'(4 + 4 * index), value));
    apb_write(12'(4 + 4 * index), value);
    apb_copy[index] = value & setting_mask(index);
  endtask

  task automatic wait_settings();
    logic [31:0] value;
    for (int count = 0; count < 100; count++) begin
      apb_read(SETTINGS_STATUS_ADDRESS, value);
      if (value == 0) begin
        for (int index = 0; index < SETTINGS; index++) begin
          in_force[index] = apb_copy[index];
        end
        return;
      end
    end
    fail("SETTINGS_STATUS.PENDING still set after 100 reads");
  endtask

  function automatic int guard_low();
    return int'(in_force[GUARD][9:0]);
  endfunction

  function automatic int guard_high();
    return int'(in_force[GUARD][25:16]);
  endfunction

  function automatic int fill_target();
    return int'(in_force[FILL_TARGET][9:0]);
  endfunction

  // Once a group's signal fail clears, the group is stale until p_r passes the write positions
  // recorded at the clear. It can be taken only with its fills at GUARD.LOW or more, so by then
  // each member has written more than GUARD.LOW beats, at most one a cycle. The lower LOW of the
  // two copies covers a GUARD write still on its way to the core.
  function automatic real stale_ns();
    int low;
    low = int'(in_force[GUARD][9:0]);
    if (int'(apb_copy[GUARD][9:0]) < low) begin
      low = int'(apb_copy[GUARD][9:0]);
    end
    return real'(low + 1) * core_period_ns;
  endfunction

  // Loop settings that make the DPLL 256 times faster than the defaults with the same damping, so
  // that a 400-beat move takes 3.2 us. The fill then lags a moving setpoint by 8 beats.
  task automatic fast_loop();
    write_setting(DPLL_GAIN, {18'd0, 6'd34, 2'd0, 6'd42});
    write_setting(DPLL_SLEW, 32'd8);
    write_setting(GOVERN, {16'd64, 16'd16});
    wait_settings();
  endtask

  // Lines: all four members carry one source, so one period serves every lane. The lanes of a member
  // lead its latest lane by whole words, up to 15, in a different order in each member, so that every
  // deskew FIFO runs at several depths. The member's delay is that of its latest lane.
  localparam int LANE_LEAD [4][4] = '{'{15, 10, 5, 0}, '{0, 15, 10, 5}, '{4, 7, 9, 0}, '{5, 0, 15, 10}};

  int lane_lead [4][4];
  real lane_lead_ns [4][4];
  real line_start_ns = 0.0;

  real member_delay_ns [4];
  int  member_logical [4][4];
  int  start_position;

  function automatic int member_newest(int member);
    int newest;
    newest = lane_position[4 * member];
    for (int n = 4 * member + 1; n < 4 * member + 4; n++) begin
      if (distance(lane_position[n], newest) > 0) begin
        newest = lane_position[n];
      end
    end
    return newest;
  endfunction

  task automatic configure(real ppm, int first_mfas, int first_beat, real delay_beats [4]);
    lane_period_ns = LANE_PERIOD_NS / (1.0 + ppm * 1.0e-6);
    start_position = first_mfas * FRAME_BEATS + first_beat;
    for (int member = 0; member < 4; member++) begin
      stim($sformatf("kind=lane_ppm member=%s value=%0d", MEMBER_NAME[member], $rtoi(ppm)));
    end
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
      member_delay_ns[member] = delay_beats[member] * lane_period_ns;
      stim($sformatf("kind=lane_delay member=%s beats=%.1f", MEMBER_NAME[member], delay_beats[member]));
    end
    for (int n = 0; n < 16; n++) begin
      lane_member[n] = n / 4;
      lane_logical[n] = member_logical[n / 4][n % 4];
      lane_rotation[n] = random_range(0, 31);
      lane_period[n] = lane_period_ns;
      lane_origin[n] = line_start_ns + 40.0 + member_delay_ns[n / 4] -
                       real'(lane_lead[n / 4][n % 4]) * lane_period_ns - lane_lead_ns[n / 4][n % 4];
      lane_origin_position[n] = start_position;
      lane_valid_enable[n] = 1'b1;
      lane_clock_enable[n] = 1'b1;
      lane_enable[n] = 1'b1;
    end
  endtask

  // Output monitor, sampled at the falling edge of core_clk
  bit     monitor_on;
  longint cycle;
  int     output_group;
  int     last_position;
  bit     have_last;
  bit     last_was_marker;
  int     invalid_run;
  bit     pending_marker;
  bit     pending_mf_start;
  longint measured_words;
  bit     measure_on;
  int     output_wraps;
  int     selection_changes;
  longint gap_start_cycle;
  longint switch_cycle;
  int     switch_position;
  bit     switch_at_frame_start;
  longint failed_since [3];
  bit     group_failing [3];
  real    fail_rise_ns [3];
  real    fail_clear_ns [3];
  bit     expect_advance;
  longint jump_cycles;
  int     jump_size;
  longint group_words [3];
  int     output_slips;
  int     first_slip_position;

  initial begin
    monitor_on = 1'b0;
    cycle = 0;
    output_group = 0;
    last_position = 0;
    have_last = 1'b0;
    last_was_marker = 1'b0;
    invalid_run = 0;
    pending_marker = 1'b0;
    pending_mf_start = 1'b0;
    measured_words = 0;
    measure_on = 1'b0;
    output_wraps = 0;
    selection_changes = 0;
    gap_start_cycle = 0;
    switch_cycle = 0;
    switch_position = 0;
    switch_at_frame_start = 1'b0;
    failed_since = '{default: 0};
    group_failing = '{default: 1'b0};
    fail_rise_ns = '{default: -1.0e9};
    fail_clear_ns = '{default: -1.0e9};
    expect_advance = 1'b0;
    jump_cycles = 0;
    jump_size = 0;
    group_words = '{default: 0};
    output_slips = 0;
    first_slip_position = 0;
    error_count = 0;
  end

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

  function automatic void note_selection(int group, int position, bit at_frame_start);
    selection_changes++;
    trace($sformatf("kind=select group=%s pos=%0d", GROUP_NAME[group], position));
    switch_cycle = cycle;
    switch_position = position;
    switch_at_frame_start = at_frame_start;
    output_group = group;
  endfunction

  function automatic void check_word();
    logic [127:0] low_beat;
    logic [127:0] high_beat;
    int position;
    int group;
    bit continuing;
    low_beat = odu_data[127:0];
    high_beat = odu_data[255:128];
    continuing = have_last && invalid_run < GAP_CYCLES;

    // position of the word
    if (continuing) begin
      position = wrap(longint'(last_position) + 1);
    end else if (is_marker_beat(low_beat) && is_marker_beat(high_beat)) begin
      pending_marker = 1'b1;
      pending_mf_start = odu_mf_start;
      return;
    end else begin
      int decoded_member;
      int decoded_lane;
      if (!payload_fields(low_beat[95:64], decoded_member, position, decoded_lane) || decoded_lane != 2 ||
          beat_of(position) == 0) begin
        fail($sformatf("unrecognised output word %h", odu_data));
        have_last = 1'b0;
        return;
      end
      if (pending_marker) begin
        if (beat_of(position) != 1) begin
          fail($sformatf("a marker word came out ahead of position %0d", position));
        end else if (pending_mf_start != (position == 1)) begin
          fail($sformatf("odu_mf_start %b on the marker word of position %0d", pending_mf_start, position - 1));
        end
        pending_marker = 1'b0;
        continuing = 1'b1;
        last_was_marker = 1'b1;
      end
      if (have_last) begin
        trace($sformatf("kind=jump from=%0d to=%0d", last_position, wrap(longint'(position) - continuing)));
        if (expect_advance) begin
          jump_size = distance(wrap(longint'(position) - continuing), last_position);
          jump_cycles = cycle - gap_start_cycle;
        end
      end
    end

    // group of the word, trying the present group first
    if (output_group != 0 && odu_data == group_word(output_group, position)) begin
      group = output_group;
      group_words[group]++;
    end else if (output_group != 1 && odu_data == group_word(1, position)) begin
      group = 1;
      group_words[group]++;
    end else if (output_group != 2 && odu_data == group_word(2, position)) begin
      group = 2;
      group_words[group]++;
    end else begin
      int decoded_member;
      int decoded_position;
      int decoded_lane;
      if (payload_fields(low_beat[95:64], decoded_member, decoded_position, decoded_lane)) begin
        fail($sformatf("output word at %0d holds member %s position %0d", position, MEMBER_NAME[decoded_member],
                       decoded_position));
        if (continuing) begin
          trace($sformatf("kind=jump from=%0d to=%0d", last_position, decoded_position));
          if (output_slips == 0) begin
            first_slip_position = last_position;
          end
          output_slips++;
        end
        position = decoded_position;
      end else begin
        fail($sformatf("output word at %0d is %h", position, odu_data));
      end
      group = output_group;
    end

    if (group != output_group && group != 0) begin
      // the marker word is the same in both groups, so a switch seen on beat 1 may have come on beat 0
      if (continuing && last_was_marker && beat_of(position) == 1) begin
        note_selection(group, wrap(longint'(position) - 1), 1'b1);
      end else begin
        note_selection(group, position, 1'b0);
      end
    end
    if (group != 0) begin
      if (!group_failing[group] && $realtime > fail_rise_ns[group] + 5.0 * core_period_ns &&
          $realtime < fail_clear_ns[group] + stale_ns()) begin
        fail($sformatf("word at %0d from group %s %.0f ns after its signal fail cleared, before its stale beats can have been read",
                       position, GROUP_NAME[group], $realtime - fail_clear_ns[group]));
      end
      if (failed_since[group] != 0 && cycle > failed_since[group] + 5) begin
        fail($sformatf("word at %0d from group %s %0d cycles after its signal fail", position, GROUP_NAME[group],
                       cycle - failed_since[group]));
      end
      if (beat_has_fault(group == 2 ? 2 : 0, position) || beat_has_fault(group == 2 ? 3 : 1, position)) begin
        fail($sformatf("word at %0d from group %s was received during a line fault", position,
                       GROUP_NAME[group]));
      end
    end
    if (odu_mf_start != (position == 0)) begin
      fail($sformatf("odu_mf_start %b at position %0d", odu_mf_start, position));
    end
    if (continuing && position == 0) begin
      output_wraps++;
      trace("kind=status event=wrap pos=0");
    end

    last_was_marker = beat_of(position) == 0;
    last_position = position;
    have_last = 1'b1;
    if (measure_on) begin
      measured_words++;
    end
  endfunction

  always @(negedge core_clk) begin
    for (int group = 1; group < 3; group++) begin
      bit failing;
      failing = signal_fail[2 * group - 2] || signal_fail[2 * group - 1];
      if (failing && !group_failing[group]) begin
        fail_rise_ns[group] = $realtime;
      end else if (!failing && group_failing[group]) begin
        fail_clear_ns[group] = $realtime;
      end
      group_failing[group] = failing;
    end
    if (monitor_on) begin
      cycle++;
      if (odu_valid) begin
        check_word();
        invalid_run = 0;
      end else begin
        invalid_run++;
        if (invalid_run == GAP_CYCLES) begin
          gap_start_cycle = cycle - GAP_CYCLES;
          if (output_group != 0) begin
            note_selection(0, last_position, 1'b0);
          end
        end
      end
    end
  end

  // Status poller over APB
  bit     poll_on;
  real    poll_interval_ns;
  logic [31:0] status_word;
  int     fills [4];
  int     setpoint;
  int     selected;
  int     governing;
  bit     excess;
  bit     group_locked [3];
  bit     group_eligible [3];
  bit     band_armed [4];
  real    excess_seen_ns;
  real    status_valid_from_ns;
  logic [31:0] previous_status;

  initial begin
    poll_on = 1'b0;
    poll_interval_ns = 1000.0;
    status_word = '0;
    fills = '{default: 0};
    setpoint = 0;
    selected = 0;
    governing = 0;
    excess = 1'b0;
    group_locked = '{default: 1'b0};
    group_eligible = '{default: 1'b0};
    band_armed = '{default: 1'b0};
    excess_seen_ns = -1.0e9;
    status_valid_from_ns = 0.0;
    previous_status = 32'hFFFF_FFFF;
  end

  function automatic int signed_register(logic [31:0] value);
    return int'(signed'(value));
  endfunction

  task automatic take_status();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] value;
    real started_ns;
    started_ns = $realtime;
    apb_read(STATUS_ADDRESS, first);
    for (int member = 0; member < 4; member++) begin
      apb_read(12'(FILL_ADDRESS + 4 * member), value);
      fills[member] = signed_register(value);
      if (value[31:21] != {11{value[20]}}) begin
        fail($sformatf("FILL_%s 0x%08h is not sign extended from 21 bits", MEMBER_NAME[member], value));
      end
    end
    apb_read(SETPOINT_ADDRESS, value);
    setpoint = signed_register(value);
    apb_read(STATUS_ADDRESS, second);

    // both status reads agree, or the fills are not judged
    status_word = second;
    selected = int'(second[1:0]);
    governing = second[2] ? 2 : 1;
    excess = second[3];
    group_locked[1] = second[4];
    group_locked[2] = second[5];
    group_eligible[1] = second[6];
    group_eligible[2] = second[7];
    if (second[3] || first[3]) begin
      excess_seen_ns = $realtime;
    end
    if (second[1:0] == 2'd3 || second[31:8] != 0) begin
      fail($sformatf("STATUS 0x%08h has a reserved code or bit", second));
    end
    if ($realtime < status_valid_from_ns) begin
      return;
    end
    // A status line waits for a read that began well after the last stimulus, because the snapshot
    // can be some tens of nanoseconds older than the read.
    if (second[7:0] != previous_status[7:0] && last_stim_ns < started_ns - 100.0) begin
      trace($sformatf("kind=status selected=%s governing=%s excess_delay=%0d w_locked=%0d p_locked=%0d w_eligible=%0d p_eligible=%0d fill_w0=%0d fill_w1=%0d fill_p0=%0d fill_p1=%0d setpoint=%0d",
                      GROUP_NAME[selected], GROUP_NAME[governing], excess, second[4], second[5], second[6], second[7],
                      fills[0], fills[1], fills[2], fills[3], setpoint));
      previous_status = second;
    end

    // a locked member's fill, once inside its band, stays there while EXCESS_DELAY is low
    for (int member = 0; member < 4; member++) begin
      int group;
      bit locked;
      group = member < 2 ? 1 : 2;
      locked = first[3 + group] && second[3 + group];
      if (!locked) begin
        band_armed[member] = 1'b0;
      end else if (fills[member] >= guard_low() && fills[member] <= guard_high()) begin
        band_armed[member] = 1'b1;
      end else if (band_armed[member] && !excess && !first[3] && $realtime > excess_seen_ns + 20000.0 &&
                   (fills[member] < guard_low() - 2 || fills[member] > guard_high() + 2)) begin
        fail($sformatf("fill of %s is %0d, outside its band %0d to %0d", MEMBER_NAME[member], fills[member],
                       guard_low(), guard_high()));
        band_armed[member] = 1'b0;
      end
      if (first[1:0] == 2'(group) && second[1:0] == 2'(group) &&
          (fills[member] < guard_low() - 2 || fills[member] > guard_high() + 2)) begin
        fail($sformatf("group %s selected with the fill of %s at %0d", GROUP_NAME[group], MEMBER_NAME[member],
                       fills[member]));
      end
    end
  endtask

  int status_requests;
  int status_served;

  task automatic read_status();
    int request;
    status_requests++;
    request = status_requests;
    while (status_served < request) begin
      @(posedge apb_clk);
    end
  endtask

  initial begin
    status_requests = 0;
    status_served = 0;
    forever begin
      int request;
      while (status_served == status_requests) begin
        @(posedge apb_clk);
      end
      request = status_requests;
      take_status();
      status_served = request;
    end
  end

  initial begin
    #1;
    forever begin
      while (!poll_on) begin
        @(posedge apb_clk);
      end
      read_status();
      #(poll_interval_ns);
    end
  end

  function automatic int group_fill(int group);
    int first;
    first = group == 2 ? 2 : 0;
    return fills[first] < fills[first + 1] ? fills[first] : fills[first + 1];
  endfunction

  // Stimulus helpers
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
    @(negedge core_clk);
  endtask

  // Lanes that stay in reset after power-up, for a group that is to lock later
  logic [15:0] lanes_held;

  task automatic power_up();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    lane_rst_n = '0;
    signal_fail = 4'h0;
    stim("kind=reset domain=core value=0");
    stim("kind=reset domain=apb value=0");
    for (int n = 0; n < 16; n++) begin
      if (lanes_held[n]) begin
        stim($sformatf("kind=reset domain=lane lane=%0d value=0", n));
      end
    end
    wait_ns(60.0);
    @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    lane_rst_n = ~lanes_held;
    stim("kind=reset domain=core value=1");
    stim("kind=reset domain=apb value=1");
    cycles(4);
    monitor_on = 1'b1;
    for (int index = 0; index < SETTINGS; index++) begin
      apb_copy[index] = setting_reset(index);
      in_force[index] = setting_reset(index);
    end
  endtask

  // Wait for a group to be seen at the output
  task automatic wait_output(int group, real limit_us, string what);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (output_group != group) begin
      @(negedge core_clk);
      if ($realtime > deadline) begin
        fail($sformatf("no output from group %s within %.1f us %s", GROUP_NAME[group], limit_us, what));
        finish_run();
      end
    end
  endtask

  // Status fields over a few polls
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, real limit_us, string what);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    read_status();
    while ((status_word & mask) != value) begin
      if ($realtime > deadline) begin
        fail($sformatf("STATUS 0x%08h, waiting for 0x%08h under 0x%08h, %s", status_word, value, mask, what));
        return;
      end
      wait_ns(200.0);
      read_status();
    end
  endtask

  // Line fault on one member: errored beats at once, signal fail after the detection latency,
  // and signal fail cleared once the last errored beat has passed the member.
  task automatic fault_start(int member);
    int first;
    first = wrap(longint'(member_newest(member)) + 2);
    add_error(member, first, POSITIONS / 2, 4'hF, ERROR_PAYLOAD);
    wait_ns(100.0);
    signal_fail[member] = 1'b1;
    if (failed_since[member < 2 ? 1 : 2] == 0) begin
      failed_since[member < 2 ? 1 : 2] = cycle;
    end
    stim($sformatf("kind=signal_fail member=%s value=1 fault_from=%0d", MEMBER_NAME[member], first));
  endtask

  task automatic fault_end(int member);
    int last;
    last = member_newest(member);
    foreach (error_events[index]) begin
      if (error_events[index].member == member && error_events[index].kind == ERROR_PAYLOAD &&
          error_events[index].length == POSITIONS / 2) begin
        error_events[index].length = distance(last, error_events[index].first) + 2;
      end
    end
    wait_ns(200.0);
    signal_fail[member] = 1'b0;
    if (!signal_fail[member < 2 ? 0 : 2] && !signal_fail[member < 2 ? 1 : 3]) begin
      failed_since[member < 2 ? 1 : 2] = 0;
    end
    stim($sformatf("kind=signal_fail member=%s value=0 fault_to=%0d", MEMBER_NAME[member], last));
  endtask

  // Lane reset alone, with lane words in the first cycle after it ends
  task automatic lane_reset_assert(int n);
    @(negedge lane_clk[n]);
    lane_rst_n[n] = 1'b0;
    stim($sformatf("kind=reset domain=lane lane=%0d value=0", n));
  endtask

  task automatic lane_reset_release(int n);
    @(negedge lane_clk[n]);
    lane_rst_n[n] = 1'b1;
    stim($sformatf("kind=reset domain=lane lane=%0d value=1", n));
    if (!lane_valid[n]) begin
      fail($sformatf("no word on lane %0d in the first cycle after its reset", n));
    end
  endtask

  // Release a lane reset on the lane edge that leaves its stream at a position
  task automatic wait_lane_release(int n, int position);
    while (distance(lane_position[n], position) < -40) begin
      cycles(16);
    end
    do begin
      @(negedge lane_clk[n]);
    end while (lane_position[n] != position);
    lane_rst_n[n] = 1'b1;
    stim($sformatf("kind=reset domain=lane lane=%0d value=1", n));
  endtask

  // A member's route changes while its lanes are held in reset
  task automatic reroute(int member, real change_beats, real outage_ns);
    for (int n = 4 * member; n < 4 * member + 4; n++) begin
      lane_rst_n[n] = 1'b0;
    end
    for (int n = 4 * member; n < 4 * member + 4; n++) begin
      stim($sformatf("kind=reset domain=lane lane=%0d value=0", n));
    end
    wait_ns(20.0);
    for (int n = 4 * member; n < 4 * member + 4; n++) begin
      lane_enable[n] = 1'b0;
    end
    wait_ns(outage_ns);
    member_delay_ns[member] += change_beats * lane_period_ns;
    stim($sformatf("kind=lane_delay member=%s beats=%.1f", MEMBER_NAME[member], member_delay_ns[member] / lane_period_ns));
    for (int n = 4 * member; n < 4 * member + 4; n++) begin
      lane_origin[n] = 40.0 + member_delay_ns[member] - real'(lane_lead[member][n % 4]) * lane_period_ns;
      lane_enable[n] = 1'b1;
    end
    wait_ns(20.0);
    for (int n = 4 * member; n < 4 * member + 4; n++) begin
      lane_rst_n[n] = 1'b1;
    end
    for (int n = 4 * member; n < 4 * member + 4; n++) begin
      stim($sformatf("kind=reset domain=lane lane=%0d value=1", n));
    end
  endtask

  // Check that the output moved to a group at a frame start, soon after a command
  task automatic expect_frame_switch(int group, longint since_cycle, int limit_cycles, string what);
    wait_output(group, 10.0, what);
    if (switch_cycle < since_cycle || !switch_at_frame_start) begin
      fail($sformatf("switch to %s at position %0d, not at a frame start, %s", GROUP_NAME[group], switch_position,
                     what));
    end else if (switch_cycle > since_cycle + limit_cycles) begin
      fail($sformatf("switch to %s %0d cycles %s, after a later frame start", GROUP_NAME[group],
                     switch_cycle - since_cycle, what));
    end
  endtask

  // Check that the output left a failed group at once, without a gap or a slip
  task automatic expect_immediate_switch(int group, longint since_cycle, string what);
    cycles(12);
    if (output_group != group || switch_cycle < since_cycle || switch_cycle > since_cycle + 7) begin
      fail($sformatf("output on %s %0d cycles after %s, expected %s within 7", GROUP_NAME[output_group],
                     switch_cycle - since_cycle, what, GROUP_NAME[group]));
    end
  endtask

  task automatic expect_steady(int group, real time_ns, string what);
    int changes;
    changes = selection_changes;
    wait_ns(time_ns);
    if (selection_changes != changes || output_group != group) begin
      fail($sformatf("output left group %s %s", GROUP_NAME[group], what));
    end
  endtask

  task automatic check_member_status();
    logic [31:0] value;
    for (int member = 0; member < 4; member++) begin
      logic [7:0] map;
      int mfas;
      for (int n = 0; n < 4; n++) begin
        map[2 * n +: 2] = 2'(member_logical[member][n]);
      end
      apb_read(12'(MEMBER_STATUS_ADDRESS + 32 * member), value);
      if (value[7:0] != 8'hFF || value[15:8] != map || value[16] != signal_fail[member] || value[31:17] != 0) begin
        fail($sformatf("MEMBER_STATUS of %s is 0x%08h, expected lanes, locks and map 0x%02h", MEMBER_NAME[member],
                       value, map));
      end
      apb_read(12'(MEMBER_OH0_ADDRESS + 32 * member), value);
      mfas = frame_of_header(member, int'(value[7:0]), member_newest(member));
      if (value != {header_map(mfas), header_iid(member), header_stat(member, mfas), 8'(sent_mfas(member, mfas))}) begin
        fail($sformatf("MEMBER_OH0 of %s is 0x%08h", MEMBER_NAME[member], value));
      end
      apb_read(12'(MEMBER_OH1_ADDRESS + 32 * member), value);
      if (value != {header_avail(member, mfas), 4'b0, header_gid(member, mfas)}) begin
        fail($sformatf("MEMBER_OH1 of %s is 0x%08h for MFAS %0d", MEMBER_NAME[member], value, mfas));
      end
      if (distance(member_newest(member), mfas * FRAME_BEATS + 1) > 2 * FRAME_BEATS) begin
        fail($sformatf("MEMBER_OH0 of %s holds MFAS %0d, which is not recent", MEMBER_NAME[member], mfas));
      end
      apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * member), value);
      if (value != 0) begin
        fail($sformatf("MEMBER_ERRORS of %s is 0x%08h", MEMBER_NAME[member], value));
      end
      apb_read(12'(MEMBER_POSITION_ADDRESS + 32 * member), value);
      if (value[31:21] != 0 || distance(member_newest(member), int'(value)) < 0 ||
          distance(member_newest(member), int'(value)) > 200) begin
        fail($sformatf("MEMBER_POSITION of %s is %0d with the lanes at %0d", MEMBER_NAME[member], value,
                       member_newest(member)));
      end
    end
  endtask

  // Register map before any lock
  task automatic check_register_map();
    logic [31:0] value;
    logic error;
    logic [11:0] unlisted [9];
    unlisted = '{12'h024, 12'h03C, 12'h060, 12'h094, 12'h0FC, 12'h100, 12'hFFC, 12'h006, 12'h041};
    apb_read(ID_ADDRESS, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h", value));
    end
    for (int index = 0; index < SETTINGS; index++) begin
      apb_read(12'(4 + 4 * index), value);
      if (value != setting_reset(index)) begin
        fail($sformatf("setting 0x%03h resets to 0x%08h", 12'(4 + 4 * index), value));
      end
    end
    apb_read(SETTINGS_STATUS_ADDRESS, value);
    if (value != 0) begin
      fail($sformatf("SETTINGS_STATUS reads 0x%08h after reset", value));
    end

    // read-only registers ignore writes
    apb_transfer(1'b1, ID_ADDRESS, 32'hFFFF_FFFF, value, error);
    if (error !== 1'b0) begin
      fail("apb_pslverr on a write to ID");
    end
    apb_transfer(1'b1, SWITCH_COUNT_ADDRESS, 32'h0000_1234, value, error);
    if (error !== 1'b0) begin
      fail("apb_pslverr on a write to SWITCH_COUNT");
    end
    apb_read(ID_ADDRESS, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h after a write", value));
    end

    // unlisted and misaligned addresses
    foreach (unlisted[index]) begin
      logic [11:0] address;
      address = unlisted[index];
      apb_transfer(1'b0, address, 32'h0, value, error);
      if (error !== 1'b1 || value != 0) begin
        fail($sformatf("read of 0x%03h gives 0x%08h with apb_pslverr %b", address, value, error));
      end
      apb_transfer(1'b1, address, 32'hFFFF_FFFF, value, error);
      if (error !== 1'b1) begin
        fail($sformatf("write of 0x%03h without apb_pslverr", address));
      end
    end

    // unused bits read as zero, and PENDING rises with a write
    for (int index = 0; index < SETTINGS; index++) begin
      apb_write(12'(4 + 4 * index), 32'hFFFF_FFFF);
      if (index == 0) begin
        apb_read(SETTINGS_STATUS_ADDRESS, value);
        if (value != 32'h1) begin
          fail($sformatf("SETTINGS_STATUS reads 0x%08h just after a settings write", value));
        end
      end
      apb_read(12'(4 + 4 * index), value);
      if (value != setting_mask(index)) begin
        fail($sformatf("setting 0x%03h reads 0x%08h after writing ones", 12'(4 + 4 * index), value));
      end
      apb_write(12'(4 + 4 * index), setting_reset(index));
    end
    wait_settings();
    for (int index = 0; index < SETTINGS; index++) begin
      apb_read(12'(4 + 4 * index), value);
      if (value != setting_reset(index)) begin
        fail($sformatf("setting 0x%03h reads 0x%08h after restoring it", 12'(4 + 4 * index), value));
      end
    end
  endtask

  // Wait until the output reaches a beat of its frame, to time a command against the next frame start
  task automatic wait_output_beat(int target);
    while (!(output_group != 0 && have_last && beat_of(last_position) >= target &&
             beat_of(last_position) < target + 200)) begin
      cycles(8);
    end
  endtask

  task automatic wait_output_window(int low, int high);
    if (!(output_group != 0 && have_last && beat_of(last_position) >= low && beat_of(last_position) <= high)) begin
      wait_output_beat(low);
    end
  endtask

  // All four lane clocks of a member stop for a while
  task automatic member_clock_stop(int member, real time_ns);
    stim($sformatf("kind=valid_stop member=%s lane=all clock=1 ns=%.0f", MEMBER_NAME[member], time_ns));
    for (int n = 4 * member; n < 4 * member + 4; n++) begin
      lane_clock_enable[n] = 1'b0;
    end
    wait_ns(time_ns);
    for (int n = 4 * member; n < 4 * member + 4; n++) begin
      lane_clock_enable[n] = 1'b1;
    end
  endtask

  task automatic wait_setpoint(int goal, real limit_us, string what);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    read_status();
    while (setpoint != goal) begin
      if ($realtime > deadline) begin
        fail($sformatf("SETPOINT %0d, waiting for %0d, %s", setpoint, goal, what));
        return;
      end
      wait_ns(400.0);
      read_status();
    end
  endtask

  task automatic expect_near(string name, int value, int expected, int margin);
    if (value < expected - margin || value > expected + margin) begin
      fail($sformatf("%s is %0d, expected %0d +/- %0d", name, value, expected, margin));
    end
  endtask

  // All four lanes of a member stop for a while, so it delivers no beats but keeps its lane skew
  task automatic member_pause(int member, real time_ns);
    stim($sformatf("kind=valid_stop member=%s lane=all ns=%.0f", MEMBER_NAME[member], time_ns));
    for (int n = 4 * member; n < 4 * member + 4; n++) begin
      lane_valid_enable[n] = 1'b0;
    end
    wait_ns(time_ns);
    for (int n = 4 * member; n < 4 * member + 4; n++) begin
      lane_valid_enable[n] = 1'b1;
    end
  endtask

  // Governance must leave a group soon after it stops delivering
  task automatic expect_governing_soon(int group, string what);
    real start;
    start = $realtime;
    read_status();
    while (governing != group && $realtime < start + 400.0) begin
      read_status();
    end
    if (governing != group) begin
      fail($sformatf("governance still with %s %.0f ns %s", GROUP_NAME[governing], $realtime - start, what));
    end
  endtask

  // Sustained traffic at 100 ppm across the multiframe wrap, with P 4.5 beats behind W: closer than
  // HYST, so W keeps governing after the acquisition
  task automatic run_workload();
    real delay [4];
    real window_start;
    real window_ns;
    int  first_governing;
    int  changes;
    delay = '{0.0, 2.0, 4.5, 6.5};
    configure(100.0, 251, 5390, delay);
    power_up();
    write_setting(DPLL_GAIN, {18'd0, 6'd26, 2'd0, 6'd38});
    write_setting(DPLL_SLEW, 32'd64);
    write_setting(GOVERN, {16'd64, 16'd16});
    wait_settings();
    poll_interval_ns = 2000.0;
    poll_on = 1'b1;
    wait_output(1, 40.0, "from power-up");
    wait_ns(2000.0);
    read_status();
    first_governing = governing;
    changes = selection_changes;
    if (governing != 1) begin
      fail("P governs although it is only 4.5 beats behind W, inside HYST");
    end

    measure_on = 1'b1;
    measured_words = 0;
    window_start = $realtime;
    repeat (14) begin
      wait_ns(400.0);
      read_status();
      if (governing != first_governing) begin
        fail($sformatf("governance moved to %s with near-equal delays", GROUP_NAME[governing]));
        first_governing = governing;
      end
      if (setpoint != fill_target()) begin
        fail($sformatf("SETPOINT %0d with near-equal delays, expected %0d", setpoint, fill_target()));
      end
      expect_near("governing fill", group_fill(governing), fill_target(), 3);
    end
    measure_on = 1'b0;
    window_ns = $realtime - window_start;
    $display("FIGURE output_gbps %.3f", real'(measured_words) * 256.0 / window_ns);
    if (output_wraps == 0) begin
      fail("no multiframe wrap at the output");
    end
    if (selection_changes != changes) begin
      fail($sformatf("%0d changes of the output group in steady traffic", selection_changes - changes));
    end
  endtask

  // Commanded switches, signal fails on each group, stale beats and the register map, at the
  // default loop settings
  task automatic run_switching();
    real delay [4];
    longint since;
    logic [31:0] value;
    delay = '{0.0, 1.0, 100.0, 101.0};
    configure(-100.0, 252, 5390, delay);
    power_up();
    check_register_map();
    poll_on = 1'b1;
    wait_output(1, 40.0, "from power-up");
    check_member_status();

    // signal fail on the standby group, then on the selected one, which returns at a frame start
    fault_start(3);
    expect_steady(1, 400.0, "on a signal fail of the standby group");
    fault_end(3);
    expect_steady(1, 400.0, "after the standby group recovered");
    wait_output_window(0, 3000);
    fault_start(0);
    expect_immediate_switch(2, failed_since[1], "signal fail on W0");
    wait_ns(300.0);
    fault_end(0);
    since = cycle;
    expect_frame_switch(1, since, 7800, "after W0 recovered");

    // a command meets signal fail of the group it asks for, and takes effect once that group is back
    wait_output_beat(3600);
    fault_start(2);
    write_setting(CONTROL, 32'h1);
    wait_settings();
    expect_steady(1, 2500.0, "on CONTROL.SELECT = 1 while P0 has signal fail");
    fault_end(2);
    since = cycle;
    expect_frame_switch(2, since, 7800, "after P0 recovered with P preferred");

    // a commanded switch back to W at the next frame start
    wait_output_beat(3800);
    since = cycle;
    write_setting(CONTROL, 32'h0);
    wait_settings();
    expect_frame_switch(1, since, 2600, "after CONTROL.SELECT = 0");

    // P recovers from a fault and W fails 100 ns later: P's stored beats from the fault must not leave
    wait_ns(300.0);
    fault_start(2);
    wait_ns(2000.0);
    fault_end(2);
    wait_ns(100.0);
    fault_start(0);
    wait_output(2, 3.0, "after W0 failed with P recovering");
    if (switch_cycle < failed_since[1] + 100) begin
      fail($sformatf("P taken %0d cycles after W0 failed, before its stale beats were read",
                     switch_cycle - failed_since[1]));
    end

    // both groups failing: no output, and the read position runs on
    wait_ns(300.0);
    expect_advance = 1'b1;
    fault_start(3);
    wait_ns(1000.0);
    fault_end(0);
    wait_output(1, 3.0, "after W0 recovered with both groups failed");
    expect_near("read position step without a group", jump_size,
                $rtoi(real'(jump_cycles) * core_period_ns * BEATS_PER_NS), 20);
    expect_advance = 1'b0;
    fault_end(3);
    expect_steady(1, 1000.0, "after both groups recovered");

    apb_read(SWITCH_COUNT_ADDRESS, value);
    if (value != 32'(selection_changes)) begin
      fail($sformatf("SWITCH_COUNT %0d after %0d changes of the output group", value, selection_changes));
    end
  endtask

  // P locks first, W locks 400 beats later and governs. W fails and recovers, the W0 lane clocks
  // stop and W relocks, and at last a W0 lane is held in reset.
  task automatic run_later_working();
    real delay [4];
    longint since;
    delay = '{400.0, 401.0, 0.0, 1.0};
    configure(0.0, 252, 5390, delay);
    power_up();
    write_setting(FILL_TARGET, 32'd480);
    fast_loop();
    poll_on = 1'b1;

    // P is taken first by the acquisition, and W, once locked, governs and slews to T
    wait_status(32'h0000_0020, 32'h0000_0020, 40.0, "waiting for P to lock ahead of W");
    for (int count = 0; count < 10 && (group_fill(2) < 0 || group_fill(2) > 2000); count++) begin
      read_status();
    end
    expect_near("P fill after the acquisition", group_fill(2), fill_target(), 40);
    wait_output(1, 20.0, "once W locked");
    wait_status(32'h0000_0004, 32'h0, 5.0, "waiting for W to govern");
    wait_setpoint(fill_target(), 15.0, "while W slews in");
    wait_ns(2000.0);
    read_status();
    expect_near("W fill after the slew", group_fill(1), fill_target(), 20);
    expect_near("P fill after the slew", group_fill(2), fill_target() + 400, 20);

    // signal fail of the later group: P at once, governance and setpoint stay
    wait_output_window(0, 3000);
    fault_start(0);
    expect_immediate_switch(2, failed_since[1], "signal fail on W0");
    read_status();
    if (governing != 1 || setpoint != fill_target()) begin
      fail($sformatf("signal fail on W0 moved governance to %s or SETPOINT to %0d", GROUP_NAME[governing],
                     setpoint));
    end
    wait_ns(300.0);
    fault_end(0);
    since = cycle;
    expect_frame_switch(1, since, 7800, "after W0 recovered");

    // the W0 lane clocks stop: W loses lock, P governs and is taken at once, and W0 relocks
    wait_ns(1000.0);
    since = cycle;
    member_clock_stop(0, 60.0);
    if (output_group != 2 || switch_cycle < since) begin
      fail("output still on W after the W0 lane clocks stopped");
    end
    read_status();
    if (governing != 2) begin
      fail("governance stayed with W after the W0 lane clocks stopped");
    end
    expect_near("SETPOINT with P governing", setpoint, group_fill(2), 20);
    wait_status(32'h0000_0014, 32'h0000_0010, 40.0, "waiting for W to relock and govern");
    wait_output(1, 10.0, "after W0 relocked");

    // a lane of the governing group held in reset: P governs and is taken at once
    wait_ns(1500.0);
    lane_reset_assert(1);
    expect_governing_soon(2, "after a W0 lane was held in reset");
    if (output_group != 2) begin
      fail("output still on W with a W0 lane held in reset");
    end
    expect_steady(2, 2500.0, "while a W0 lane is held in reset");
  endtask

  // W locks first and P governs 400 beats later. P fails on standby, then returns 800 beats earlier.
  task automatic run_later_protect();
    real delay [4];
    int changes;
    delay = '{0.0, 1.0, 400.0, 401.0};
    configure(100.0, 252, 5390, delay);
    power_up();
    write_setting(FILL_TARGET, 32'd300);
    write_setting(GUARD, {16'd900, 16'd64});
    fast_loop();
    poll_on = 1'b1;
    wait_output(1, 40.0, "from power-up with W ahead");
    read_status();
    expect_near("W fill after the acquisition", group_fill(1), fill_target(), 8);
    wait_status(32'h0000_0024, 32'h0000_0024, 10.0, "waiting for P to lock and govern");
    wait_setpoint(fill_target(), 15.0, "while P slews in");
    wait_ns(2000.0);
    read_status();
    expect_near("W fill after the slew", group_fill(1), fill_target() + 400, 20);

    // signal fail of the later, standby group
    fault_start(2);
    expect_steady(1, 1000.0, "on a signal fail of the later standby group");
    read_status();
    if (governing != 2) begin
      fail("governance left P on its signal fail");
    end
    fault_end(2);
    expect_steady(1, 800.0, "after P0 recovered");

    // P is lost and comes back 400 beats ahead of W, above its band, and the setpoint comes down
    changes = selection_changes;
    fork
      reroute(2, -800.0, 1000.0);
      reroute(3, -800.0, 1000.0);
    join
    wait_ns(200.0);
    read_status();
    if (governing != 1) begin
      fail("governance stayed with P while its lanes were in reset");
    end
    expect_near("SETPOINT after P was lost", setpoint, fill_target() + 400, 20);
    wait_status(32'h0000_00A0, 32'h0000_00A0, 50.0, "waiting for P to become eligible again");
    if (setpoint > fill_target() + 300 || setpoint < fill_target() || group_fill(2) > guard_high() + 1) begin
      fail($sformatf("P eligible with SETPOINT %0d and P at %0d", setpoint, group_fill(2)));
    end
    if (selection_changes != changes) begin
      fail("output left W while P came back");
    end

  endtask

  // Signal fail of W0 for one cycle
  //
  // W is selected and P is locked 1,500 beats earlier, outside its band. W0's signal fail leaves no
  // eligible group, so p_r is loaded from P and W's fill drops to about T - 1,500. P fails three
  // cycles after W0, before the fills of the new p_r have come through, and W must not be taken at
  // a fill below its band. With P failed, W is the only source, so p_r goes back to W and W returns
  // once its stale beats have been read. The status poll rests meanwhile, because W's fill is
  // outside the band for a few cycles.
  task automatic short_fail_case();
    poll_on = 1'b0;
    read_status();
    @(negedge core_clk);
    signal_fail[0] = 1'b1;
    stim("kind=signal_fail member=W0 value=1");
    @(negedge core_clk);
    signal_fail[0] = 1'b0;
    stim("kind=signal_fail member=W0 value=0");
    cycles(2);
    signal_fail[2] = 1'b1;
    stim("kind=signal_fail member=P0 value=1");
    cycles(20);
    if (output_group != 0) begin
      fail($sformatf("output still from %s 20 cycles after a signal fail of W0", GROUP_NAME[output_group]));
    end
    wait_output(1, 3.0, "after a one-cycle signal fail of W0");
    signal_fail[2] = 1'b0;
    stim("kind=signal_fail member=P0 value=0");

    band_armed = '{default: 1'b0};
    wait_status(32'h0000_0007, 32'h0000_0001, 3.0, "W selected and governing after W was loaded back");
    expect_near("W fill after W was loaded back", group_fill(1), fill_target(), 20);
    if (group_fill(2) <= guard_high()) begin
      fail($sformatf("P at %0d after W was loaded back, expected above the band", group_fill(2)));
    end
    poll_on = 1'b1;
  endtask

  // The only healthy group is locked but outside the band when the other is lost, and once that
  // group returns further behind than the band allows, its rise stops with EXCESS_DELAY
  task automatic run_outside_band();
    real delay [4];
    real locked_ns;
    delay = '{1500.0, 1501.0, 0.0, 1.0};
    configure(-100.0, 252, 1000, delay);
    power_up();
    fast_loop();
    poll_on = 1'b1;
    wait_output(1, 40.0, "from power-up with W locking first");
    wait_status(32'h0000_0020, 32'h0000_0020, 20.0, "waiting for P to lock");
    locked_ns = $realtime;
    short_fail_case();
    if ($realtime < locked_ns + 1000.0) begin
      wait_ns(locked_ns + 1000.0 - $realtime);
    end
    read_status();
    if (group_fill(2) < guard_high() || (status_word & 32'h80) != 0 || governing != 1) begin
      fail($sformatf("P locked at %0d with STATUS 0x%08h", group_fill(2), status_word));
    end

    // W stops delivering, and P is loaded and taken
    member_pause(0, 80.0);
    wait_output(2, 3.0, "after W was lost with P outside the band");
    read_status();
    expect_near("P fill after the reload", group_fill(2), fill_target(), 20);
    expect_steady(2, 1500.0, "after the reload");

    // W relocks far behind and governs; the rise stops at P's upper guard
    wait_status(32'h0000_0008, 32'h0000_0008, 40.0, "waiting for EXCESS_DELAY");
    wait_ns(1500.0);
    read_status();
    if (fills[2] > guard_high() || fills[3] > guard_high() || group_fill(2) < guard_high() - 40 || !excess ||
        governing != 1) begin
      fail($sformatf("P at %0d, EXCESS_DELAY %b and governing %s with W 1500 beats behind", group_fill(2), excess,
                     GROUP_NAME[governing]));
    end
    if (output_group != 2) begin
      fail("output left P while W was out of its band");
    end
  endtask

  // Lock bits of MEMBER_STATUS never read set before the marker that completes them has been sent.
  // A snapshot is older than the read, so comparing it with the lane positions at the read is safe.
  bit watch_on [4];
  int lane_lock_from [16];
  int frame_lock_from [4];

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

  task automatic watch_locks();
    logic [31:0] value;
    forever begin
      for (int member = 0; member < 4; member++) begin
        if (watch_on[member]) begin
          apb_read(12'(MEMBER_STATUS_ADDRESS + 32 * member), value);
          for (int lane = 0; lane < 4; lane++) begin
            if (value[lane] && lane_lock_from[4 * member + lane] >= 0 &&
                distance(lane_position[4 * member + lane], lane_lock_from[4 * member + lane]) < 0) begin
              fail($sformatf("lane %0d of %s reads locked with its stream at %0d, before the marker at %0d", lane,
                             MEMBER_NAME[member], lane_position[4 * member + lane], lane_lock_from[4 * member + lane]));
              lane_lock_from[4 * member + lane] = -1;
            end
          end
          if (value[5] && frame_lock_from[member] >= 0 &&
              distance(member_latest(member), frame_lock_from[member]) < 0) begin
            fail($sformatf("%s reads frame locked with its latest lane at %0d, before the marker at %0d",
                           MEMBER_NAME[member], member_latest(member), frame_lock_from[member]));
            frame_lock_from[member] = -1;
          end
        end
      end
      wait_ns(500.0);
    end
  endtask

  task automatic expect_member_status(int member, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    apb_read(12'(MEMBER_STATUS_ADDRESS + 32 * member), status);
    if ((status & mask) != value) begin
      fail($sformatf("MEMBER_STATUS of %s is 0x%08h, expected 0x%08h under 0x%08h, %s", MEMBER_NAME[member], status,
                     value, mask, what));
    end
  endtask

  // Wait until a lane's stream reaches a position
  task automatic wait_lane(int n, int position);
    while (distance(lane_position[n], position) < 0) begin
      cycles(16);
    end
  endtask

  // Member faults seen through the registers of the top. W carries unexpected MFAS values and a CRC
  // error that keep its lock. P1 misses the marker that would confirm one lane and then twice the one
  // that would confirm its frame, P0 loses every lane to three frames without markers, and W0 lanes
  // held in reset are released next to a marker. P is then taken from none once P1, the later of its
  // members to lock, is no longer stale, and a guard band above its fill, with a higher target, moves
  // p_r back.
  task automatic run_member_faults();
    real delay [4];
    int first_marker;
    int marker;
    logic [31:0] value;
    delay = '{0.0, 3.0, 40.0, 41.0};
    configure(0.0, 12, 5390, delay);
    first_marker = wrap(longint'(start_position / FRAME_BEATS + 1) * FRAME_BEATS);
    watch_on = '{default: 1'b0};
    lane_lock_from = '{default: -1};
    frame_lock_from = '{default: -1};

    // P1: a lane confirm missed at power-up, and then two frame confirms
    add_error(3, wrap(longint'(first_marker) + FRAME_BEATS), 1, 1 << member_logical[3][3], ERROR_MARKER);
    add_error(3, wrap(longint'(first_marker) + 4 * FRAME_BEATS), 1, 1 << member_logical[3][0], ERROR_MARKER);
    add_error(3, wrap(longint'(first_marker) + 6 * FRAME_BEATS), 1, 1 << member_logical[3][0], ERROR_MARKER);
    lane_lock_from[15] = wrap(longint'(first_marker) + 3 * FRAME_BEATS);
    frame_lock_from[3] = wrap(longint'(first_marker) + 8 * FRAME_BEATS);
    trace($sformatf("kind=status injected=marker_loss member=P1 from=%0d", first_marker + FRAME_BEATS));

    // P0: three frames without markers once its lanes are locked
    add_error(2, wrap(longint'(first_marker) + 2 * FRAME_BEATS), 2 * FRAME_BEATS + 1, 4'hF, ERROR_MARKER);
    trace($sformatf("kind=status injected=marker_loss member=P0 from=%0d frames=3",
                    first_marker + 2 * FRAME_BEATS));

    // W: one unexpected MFAS on W0 and two in a row on W1, then a CRC error on W0. Once FRAME_LOSS is
    // 2, W1 has single unexpected MFAS values with a good frame between them.
    add_error(0, wrap(longint'(first_marker) + 4 * FRAME_BEATS + 1), 1, 4'hF, ERROR_MFAS);
    add_error(1, wrap(longint'(first_marker) + 4 * FRAME_BEATS + 1), FRAME_BEATS + 1, 4'hF, ERROR_MFAS);
    add_error(0, wrap(longint'(first_marker) + 5 * FRAME_BEATS + 1), 1, 4'b1000, ERROR_CRC);
    add_error(1, wrap(longint'(first_marker) + 7 * FRAME_BEATS + 1), 1, 4'hF, ERROR_MFAS);
    add_error(1, wrap(longint'(first_marker) + 9 * FRAME_BEATS + 1), 1, 4'hF, ERROR_MFAS);
    trace($sformatf("kind=status injected=mfas_error member=W0 mfas=%0d frames=1", mfas_of(first_marker) + 4));
    trace($sformatf("kind=status injected=mfas_error member=W1 mfas=%0d frames=2", mfas_of(first_marker) + 4));
    trace($sformatf("kind=status injected=crc_error member=W0 mfas=%0d", mfas_of(first_marker) + 5));

    power_up();
    watch_on[3] = 1'b1;
    fork
      watch_locks();
    join_none
    wait_output(1, 40.0, "from power-up");

    // P0's lanes are lost after the third frame without markers
    wait_lane(11, wrap(longint'(first_marker) + 4 * FRAME_BEATS + 1500));
    expect_member_status(2, 32'h0000_00FF, 32'h0, "after three frames without markers");

    // W kept its locks through its MFAS and CRC errors, and counted the one CRC error
    wait_lane(1, wrap(longint'(first_marker) + 5 * FRAME_BEATS + 1500));
    expect_member_status(0, 32'h0000_00FF, 32'h0000_00FF, "after one unexpected MFAS and a CRC error");
    expect_member_status(1, 32'h0000_00FF, 32'h0000_00FF, "after two unexpected MFAS values in a row");
    apb_read(MEMBER_ERRORS_ADDRESS, value);
    if (value != 32'h0000_0001) begin
      fail($sformatf("MEMBER_ERRORS of W0 is 0x%08h after one CRC error", value));
    end
    if (output_group != 1 || selection_changes != 1) begin
      fail("output left W during its MFAS and CRC errors");
    end

    // W0 lanes 1 and 2 held in reset, and released next to a marker
    lane_reset_assert(1);
    lane_reset_assert(2);
    write_setting(MEMBER_CFG, 32'h0000_0012);
    wait_settings();
    wait_ns(2500.0);
    expect_member_status(0, 32'h0000_00FF, 32'h0000_0009, "with lanes 1 and 2 held in reset");
    marker = wrap(longint'((lane_position[1] + 20) / FRAME_BEATS + 1) * FRAME_BEATS);
    lane_lock_from[1] = wrap(longint'(marker) + 2 * FRAME_BEATS);
    lane_lock_from[2] = wrap(longint'(marker) + FRAME_BEATS);
    watch_on[0] = 1'b1;
    fork
      wait_lane_release(1, wrap(longint'(marker) - 2));
      wait_lane_release(2, wrap(longint'(marker) - 3));
    join

    // P is taken from none, from P1's first beat after its lock on
    wait_output(2, 60.0, "once P0 and P1 locked");
    if (distance(switch_position, wrap(longint'(first_marker) + 9 * FRAME_BEATS + 16)) < 0) begin
      fail($sformatf("P taken at %0d, before P1's first beat after its lock", switch_position));
    end
    wait_ns(400.0);

    // a guard band above P's fill and a higher target: P is reloaded with p_r moved back
    write_setting(FILL_TARGET, 32'd900);
    write_setting(GUARD, {16'd960, 16'd600});
    wait_settings();
    wait_output(2, 5.0, "after the reload with T = 900");
    wait_ns(800.0);
    if (output_group != 2) begin
      fail("output left P after the reload with T = 900");
    end
    watch_on = '{default: 1'b0};
    apb_read(SWITCH_COUNT_ADDRESS, value);
    if (value != 32'(selection_changes)) begin
      fail($sformatf("SWITCH_COUNT %0d after %0d changes of the output group", value, selection_changes));
    end
    expect_member_status(0, 32'h0000_000F, 32'h0000_000F, "once its lanes relocked");
    wait_lane(5, wrap(longint'(first_marker) + 9 * FRAME_BEATS + 1000));
    expect_member_status(1, 32'h0000_00FF, 32'h0000_00FF, "after single unexpected MFAS values with FRAME_LOSS 2");
  endtask

  // Settings that show at once whether the core took the reset values: P preferred, and the later
  // group W held at T = 300 below GUARD.LOW = 400, which the reset value of 64 would let back in
  task automatic program_witness();
    write_setting(CONTROL, 32'h1);
    write_setting(FILL_TARGET, 32'd300);
    write_setting(GUARD, {16'd960, 16'd400});
    write_setting(MEMBER_CFG, 32'h0000_0002);
  endtask

  task automatic expect_witness(string what);
    repeat (4) begin
      read_status();
      if (selected != 2 || group_eligible[1] || group_fill(1) >= 400) begin
        fail($sformatf("settings in force lost %s: selected %s, W eligible %0d at %0d", what, GROUP_NAME[selected],
                       group_eligible[1], group_fill(1)));
        return;
      end
      wait_ns(200.0);
    end
  endtask

  // Core reset alone after programming, then APB resets after an even and an odd number of writes
  // and one just after a write
  task automatic run_resets();
    real delay [4];
    logic [31:0] value;
    int changes;
    int marker;
    delay = '{200.0, 201.0, 0.0, 1.0};
    configure(100.0, 252, 5390, delay);
    power_up();
    program_witness();
    write_setting(DPLL_GAIN, {18'd0, 6'd34, 2'd0, 6'd42});
    write_setting(DPLL_SLEW, 32'd8);
    wait_settings();
    poll_on = 1'b1;
    wait_output(2, 45.0, "from power-up with P preferred");
    wait_setpoint(300, 10.0, "with FILL_TARGET 300");
    wait_ns(1500.0);
    read_status();
    expect_near("W fill with FILL_TARGET 300", group_fill(1), 300, 10);
    expect_witness("after programming");

    // core_rst_n alone, asserted 2.1 ns before P0's latest lane (lane 11) sends a marker. The marker
    // reaches the lane FIFO after the core has stopped reading it, and words that arrive during a
    // core reset are dropped, so the marker must not come out after the release and start a deskew
    // alignment of its own.
    poll_on = 1'b0;
    marker = wrap(longint'((lane_position[11] + 200) / FRAME_BEATS + 1) * FRAME_BEATS);
    wait_lane(11, wrap(longint'(marker) - 40));
    do begin
      @(negedge lane_clk[11]);
    end while (lane_position[11] != wrap(longint'(marker) - 3));
    #0.75;
    core_rst_n = 1'b0;
    stim("kind=reset domain=core value=0");
    cycles(4);
    monitor_on = 1'b0;
    cycles(4);
    for (int count = 0; count < 8; count++) begin
      if (odu_valid !== 1'b0) begin
        fail("odu_valid during core_rst_n");
      end
      cycles(1);
    end
    core_rst_n = 1'b1;
    stim("kind=reset domain=core value=1");
    have_last = 1'b0;
    pending_marker = 1'b0;
    output_group = 0;
    changes = selection_changes;
    status_valid_from_ns = $realtime + 2500.0;
    band_armed = '{default: 1'b0};
    monitor_on = 1'b1;
    wait_output(2, 40.0, "after core_rst_n alone");
    wait_ns(2500.0);
    poll_on = 1'b1;
    wait_setpoint(300, 10.0, "after core_rst_n, with FILL_TARGET 300 reloaded");
    wait_ns(1500.0);
    read_status();
    expect_near("W fill after core_rst_n", group_fill(1), 300, 10);
    expect_witness("after core_rst_n");
    for (int member = 0; member < 4; member++) begin
      apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * member), value);
      if (value != 0) begin
        fail($sformatf("MEMBER_ERRORS of %s is 0x%08h after core_rst_n", MEMBER_NAME[member], value));
      end
    end
    apb_read(SWITCH_COUNT_ADDRESS, value);
    if (value != 32'(selection_changes - changes)) begin
      fail($sformatf("SWITCH_COUNT %0d after core_rst_n and %0d changes", value, selection_changes - changes));
    end

    // apb_presetn alone after six writes, after four more, and one cycle after a write. A write carries
    // the whole APB copy, so the witness settings are written again after each reset.
    poll_on = 1'b0;
    apb_reset_pulse(1'b0, 0, 32'h0);
    expect_witness("after apb_presetn following six writes");
    program_witness();
    wait_settings();
    apb_reset_pulse(1'b0, 0, 32'h0);
    expect_witness("after apb_presetn following four writes");
    program_witness();
    wait_settings();
    apb_reset_pulse(1'b1, CONTROL, 32'h1);
    expect_witness("after apb_presetn just after a write");
    expect_settings_kept("after apb_presetn just after a write");
  endtask

  // APB reset alone, with the first transfer in the first cycle after it ends
  task automatic apb_reset_pulse(bit with_write, int index, logic [31:0] value);
    logic [31:0] read_value;
    apb_take_turn();
    @(negedge apb_clk);

    // a settings write whose acknowledge cannot have returned when the reset is asserted
    if (with_write) begin
      stim($sformatf("kind=apb_write addr=0x%03h data=0x%08h", 12'(4 + 4 * index), value));
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = 12'(4 + 4 * index);
      apb_pwdata = value;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
    apb_presetn = 1'b0;
    stim("kind=reset domain=apb value=0");
    repeat (6) @(negedge apb_clk);
    apb_presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ID_ADDRESS;
    stim("kind=reset domain=apb value=1");
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #2.5;
    if (apb_pready !== 1'b1 || apb_prdata != ID_VALUE || apb_pslverr !== 1'b0) begin
      fail($sformatf("first read after apb_presetn: pready %b prdata 0x%08h pslverr %b", apb_pready, apb_prdata,
                     apb_pslverr));
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_serving++;
    for (int setting = 0; setting < SETTINGS; setting++) begin
      apb_copy[setting] = setting_reset(setting);
      apb_read(12'(4 + 4 * setting), read_value);
      if (read_value != setting_reset(setting)) begin
        fail($sformatf("setting 0x%03h reads 0x%08h after apb_presetn", 12'(4 + 4 * setting), read_value));
      end
    end
    apb_read(SETTINGS_STATUS_ADDRESS, read_value);
    if (read_value != 0) begin
      fail("SETTINGS_STATUS.PENDING after apb_presetn");
    end
  endtask

  // The core keeps P preferred and the CRC check off through each APB reset
  task automatic expect_settings_kept(string what);
    logic [31:0] count_before;
    logic [31:0] count_after;
    int header;
    apb_read(12'(MEMBER_ERRORS_ADDRESS + 64), count_before);
    header = wrap(longint'(mfas_of(wrap(longint'(member_newest(2)) + 40)) + 1) * FRAME_BEATS + 1);
    add_error(2, header, 1, 4'b1000, ERROR_CRC);
    trace($sformatf("kind=status injected=crc_error member=P0 mfas=%0d", mfas_of(header)));
    expect_steady(2, 3000.0, what);
    apb_read(12'(MEMBER_ERRORS_ADDRESS + 64), count_after);
    if (count_after != count_before) begin
      fail($sformatf("P0 counted a CRC error with the check off, %s", what));
    end
  endtask

  // A settings write whose request toggle reaches the core around the cycle in which the core leaves
  // its reset. The core reloads the APB copy after the reset, so the written target must be in force
  // and PENDING must clear within 1 us wherever the release falls against the toggle. DPLL_SLEW of 1
  // brings the setpoint, which the reset returns to 512, up to the target in force at once.
  task automatic run_reset_meets_write();
    logic [31:0] value;
    real access_ns;
    int target;
    power_up();
    write_setting(DPLL_SLEW, 32'd1);
    wait_settings();
    for (int attempt = 0; attempt < 3; attempt++) begin
      target = 600 + attempt;
      apb_take_turn();
      @(negedge apb_clk);
      core_rst_n = 1'b0;
      stim("kind=reset domain=core value=0");
      stim($sformatf("kind=apb_write addr=0x%03h data=0x%08h", FILL_TARGET_ADDRESS, target));
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = FILL_TARGET_ADDRESS;
      apb_pwdata = 32'(target);
      @(negedge apb_clk);
      apb_penable = 1'b1;
      @(posedge apb_clk);
      access_ns = $realtime;
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_serving++;
      apb_copy[FILL_TARGET] = 32'(target);

      // the request toggle leaves on the second apb_clk edge after the access phase
      #(access_ns + 20.0 - 1.1 + 1.0 * real'(attempt) - $realtime);
      core_rst_n = 1'b1;
      stim("kind=reset domain=core value=1");
      trace($sformatf("kind=status release_ns=%.1f toggle_ns=%.1f", $realtime, access_ns + 20.0));
      wait_ns(2500.0);
      apb_read(SETTINGS_STATUS_ADDRESS, value);
      if (value != 0) begin
        fail($sformatf("SETTINGS_STATUS.PENDING still set 2.5 us after core_rst_n rose %.1f ns from the request toggle",
                       -1.1 + 1.0 * real'(attempt)));
      end
      apb_read(SETPOINT_ADDRESS, value);
      if (value != 32'(target)) begin
        fail($sformatf("SETPOINT %0d after core_rst_n met the write of FILL_TARGET %0d", value, target));
      end
    end
  endtask

  // SETPOINT read until it equals a value. A snapshot can be older than the read, so only the
  // deadline decides.
  task automatic expect_setpoint(int goal, real limit_ns, string what);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + limit_ns;
    do begin
      apb_read(SETPOINT_ADDRESS, value);
    end while (signed_register(value) != goal && $realtime < deadline);
    if (signed_register(value) != goal) begin
      fail($sformatf("SETPOINT %0d, waiting for %0d, %s", signed_register(value), goal, what));
    end
  endtask

  // One overlap of core_rst_n with a 60 ns apb_presetn, from power-up. Two or three writes go
  // first, each carried by a transfer of its own, so that the resets meet the request toggle at
  // either value. From the core reset on, the core holds the reset values and then the APB copy,
  // which is the reset values apart from the FILL_TARGET that the first transfer after the
  // releases writes. The settings of before the resets must never be in force again.
  task automatic reset_overlap_case(int number, int writes, real core_from_ns, real core_to_ns);
    logic [31:0] value;
    real origin_ns;
    real core_release_ns;
    real release_ns;
    int before_target;
    int after_target;
    int setpoint_now;
    int setpoint_last;
    int steps;
    int highest;
    bit settled;
    bit bound_failed;
    string what;
    what = $sformatf("after %0d writes and core_rst_n low from %.1f to %.1f ns of apb_presetn", writes,
                     core_from_ns, core_to_ns);
    before_target = 1000 + number;
    after_target = 800 + number;

    // programming, one transfer per write
    power_up();
    write_setting(DPLL_SLEW, 32'd1);
    wait_settings();
    write_setting(FILL_TARGET, 32'(before_target));
    wait_settings();
    if (writes == 3) begin
      write_setting(GOVERN, {16'd512, 16'd16});
      wait_settings();
    end
    expect_setpoint(fill_target(), 2500.0, {"before the resets ", what});

    // apb_presetn from origin_ns to origin_ns + 60, core_rst_n placed against it
    apb_take_turn();
    @(negedge apb_clk);
    origin_ns = $realtime + 10.0;
    fork
      begin
        #(origin_ns + core_from_ns - $realtime);
        core_rst_n = 1'b0;
        stim("kind=reset domain=core value=0");
        #(core_to_ns - core_from_ns);
        core_rst_n = 1'b1;
        core_release_ns = $realtime;
        stim("kind=reset domain=core value=1");
      end
      begin
        @(negedge apb_clk);
        apb_presetn = 1'b0;
        stim("kind=reset domain=apb value=0");
        repeat (6) @(negedge apb_clk);
        apb_presetn = 1'b1;
        stim("kind=reset domain=apb value=1");
      end
    join
    release_ns = $realtime;

    // first transfer, its setup phase from the first apb_clk edge that sees both resets released
    @(posedge apb_clk);
    @(negedge apb_clk);
    stim($sformatf("kind=apb_write addr=0x%03h data=0x%08h", FILL_TARGET_ADDRESS, after_target));
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = FILL_TARGET_ADDRESS;
    apb_pwdata = 32'(after_target);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #2.5;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail($sformatf("first write after the resets: pready %b pslverr %b, %s", apb_pready, apb_pslverr, what));
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_serving++;
    for (int index = 0; index < SETTINGS; index++) begin
      apb_copy[index] = setting_reset(index);
    end
    apb_copy[FILL_TARGET] = 32'(after_target);

    // PENDING clears within the reload time of a core reset
    do begin
      apb_read(SETTINGS_STATUS_ADDRESS, value);
    end while (value != 0 && $realtime < release_ns + 1000.0);
    if (value != 0) begin
      fail($sformatf("SETTINGS_STATUS.PENDING still set %.0f ns after the resets ended, %s", $realtime - release_ns,
                     what));
    end
    for (int index = 0; index < SETTINGS; index++) begin
      in_force[index] = apb_copy[index];
      apb_read(12'(4 + 4 * index), value);
      if (value != apb_copy[index]) begin
        fail($sformatf("setting 0x%03h reads 0x%08h after the resets, expected 0x%08h, %s", 12'(4 + 4 * index), value,
                       apb_copy[index], what));
      end
    end

    // Setpoint bound
    // The core reset returns the setpoint to 512, and the reset values and the APB copy after them
    // both hold DPLL_SLEW at 1024, so from the core release on the setpoint gains at most one beat
    // in every 1024 cycles, and one more for the phase of its first step. The settings of before the
    // resets (DPLL_SLEW 1 and a target above 1000) would add a beat in every cycle that they were in
    // force. With no group locked the setpoint never falls, so each snapshot taken after the core
    // reset bounds everything in force before it. Until 2 us after the releases a read can still
    // return zeros after the APB reset, or the snapshot of before the core reset with its target.
    setpoint_last = 0;
    bound_failed = 1'b0;
    do begin
      apb_read(SETPOINT_ADDRESS, value);
      setpoint_now = signed_register(value);
      steps = $rtoi(($realtime - core_release_ns) / (1024.0 * core_period_ns)) + 1;
      highest = int'(setting_reset(FILL_TARGET)) + steps;
      settled = $realtime >= release_ns + 2000.0;
      if (!bound_failed && (setpoint_now < int'(setting_reset(FILL_TARGET)) || setpoint_now > highest) &&
          (settled || (value != 0 && setpoint_now != before_target))) begin
        bound_failed = 1'b1;
        fail($sformatf("SETPOINT %0d %.0f ns after core_rst_n rose, at most %0d with DPLL_SLEW %0d in force, %s",
                       setpoint_now, $realtime - core_release_ns, highest, in_force[DPLL_SLEW], what));
      end
      if (!bound_failed && settled && setpoint_now < setpoint_last) begin
        bound_failed = 1'b1;
        fail($sformatf("SETPOINT fell from %0d to %0d with no group locked, %s", setpoint_last, setpoint_now, what));
      end
      if (settled) begin
        setpoint_last = setpoint_now;
      end
    end while ($realtime < release_ns + 2500.0);
    trace($sformatf("kind=status setpoint=%0d", setpoint_now));

    // a later write takes effect
    write_setting(DPLL_SLEW, 32'd1);
    wait_settings();
    expect_setpoint(fill_target(), 1000.0, {"after the resets ", what});
  endtask

  // core_rst_n and apb_presetn overlapping in both orders, each timing after an even and an odd
  // number of settings writes. The core reset is placed in ns from the assertion of apb_presetn,
  // which is released at 60 ns: asserted first and released inside, inside, ending 3, 2, 1 and 0 ns
  // before the APB release, ending 0.5, 4 and 20 ns after it, and around the whole APB reset. A core
  // reset of four or five cycles that ends up to 3 ns before the APB release reaches the settings
  // crossing as the APB side leaves reset, where the request and acknowledge toggles can be left
  // apart.
  task automatic run_reset_overlap();
    real core_from [10];
    real core_to [10];
    core_from = '{-2.0, 25.0, 53.0, 53.0, 55.0, 56.0, 56.0, 58.0, 57.0, -4.0};
    core_to = '{3.0, 30.0, 57.0, 58.0, 59.0, 60.0, 60.5, 64.0, 80.0, 72.0};
    for (int timing = 0; timing < 10; timing++) begin
      reset_overlap_case(2 * timing, 2, core_from[timing], core_to[timing]);
      reset_overlap_case(2 * timing + 1, 3, core_from[timing], core_to[timing]);
    end
  endtask

  // Releases next to the markers
  //
  // Each member's lanes follow its earliest lane by 0, 6, 10 and 14 words, in an order of its own,
  // and the members follow W0 by 0 to 3 words. After a lane reset the member's deskew starts again
  // about eight core cycles after the release, and after core_rst_n each lane takes the words that
  // it sends from about the second edge after the release. A release timed on a lane six or ten
  // words behind the earliest lane therefore splits the marker set, since the earliest lane's marker
  // has gone by and the last lane's is still to come. core_rst_n is timed on the marker of W0's
  // lane that is six words behind, and every member has such a lane, so one release meets the four
  // members at four offsets.
  localparam int SPLIT_LEAD [4][4] = '{'{14, 8, 4, 0}, '{0, 14, 8, 4}, '{4, 0, 14, 8}, '{8, 4, 0, 14}};
  localparam int SPLIT_LANE [4] = '{1, 2, 3, 0};
  localparam real FRAME_NS = real'(FRAME_BEATS) * LANE_PERIOD_NS;

  // A snapshot is at most this old when a status read returns it
  localparam real SNAPSHOT_AGE_NS = 2000.0;

  // Lane resets of each member in the order released, by lane and by offset from the lane's marker.
  // Every lane position meets four of the five offsets across the members.
  localparam int RELEASE_LANE [4][4] = '{'{0, 1, 2, 3}, '{0, 1, 2, 3}, '{0, 1, 2, 3}, '{0, 2, 3, 1}};
  localparam int RELEASE_OFFSET [4][4] = '{'{1, -1, 0, 2}, '{-1, 0, -2, 1}, '{2, 1, -1, -2}, '{-2, 2, 0, -2}};

  // Frames whose markers a lane reset is released at, by MFAS. Only one member releases at each
  // marker, so the first APB read after every release has the bus to itself.
  bit release_frames [256];

  // The planned marker, or the first free one after it that the lane has not come near yet
  function automatic int release_marker(int n, int planned);
    int marker;
    marker = planned;
    while (distance(marker, lane_position[n]) < 300 || release_frames[mfas_of(marker)]) begin
      marker = wrap(longint'(marker) + FRAME_BEATS);
    end
    release_frames[mfas_of(marker)] = 1'b1;
    return marker;
  endfunction

  // A read of MEMBER_ERRORS whose setup phase starts at the first falling edge of apb_clk after a
  // release, by the holder of the APB turn. After core_rst_n the read can still return the snapshot
  // of before the reset, or already the cleared counts.
  task automatic first_read(int member, logic [31:0] counts_before, bit after_core_reset, string what);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(MEMBER_ERRORS_ADDRESS + 32 * member);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #2.5;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 ||
        (apb_prdata !== counts_before && !(after_core_reset && apb_prdata === 32'h0))) begin
      fail($sformatf("first read of MEMBER_ERRORS of %s: pready %b pslverr %b prdata 0x%08h after 0x%08h, %s",
                     MEMBER_NAME[member], apb_pready, apb_pslverr, apb_prdata, counts_before, what));
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_serving++;
  endtask

  // MEMBER_STATUS and MEMBER_ERRORS of a member once a microsecond after a release
  //
  // Deskew alignment and beat_locked must read 0 and then 1 again within the bound, and the error
  // counts must keep their value. Reads that start within a snapshot age of the release are not
  // judged, so the bound is met when a read that starts no later than the bound plus a snapshot
  // age shows both bits set. After a lane reset the lane's lock bit must not read 1 before the lane
  // has sent the marker that completes its lock, and after core_rst_n all four lanes read locked.
  task automatic expect_member_recovery(int member, real release_ns, real bound_ns, int lane, int lock_marker,
                                        logic [31:0] errors_expected, string what);
    logic [31:0] status;
    logic [31:0] errors;
    real started_ns;
    real aligned_ns;
    bit cleared;
    bit counted;
    bit early_lock;
    bit lanes_down;
    cleared = 1'b0;
    counted = 1'b0;
    early_lock = 1'b0;
    lanes_down = 1'b0;
    aligned_ns = -1.0;
    wait_ns(release_ns + SNAPSHOT_AGE_NS - $realtime);
    forever begin
      started_ns = $realtime;
      apb_read(12'(MEMBER_STATUS_ADDRESS + 32 * member), status);
      apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * member), errors);
      if (errors != errors_expected && !counted) begin
        counted = 1'b1;
        fail($sformatf("MEMBER_ERRORS of %s is 0x%08h, 0x%08h before, %.2f us %s", MEMBER_NAME[member], errors,
                       errors_expected, (started_ns - release_ns) / 1000.0, what));
      end
      if (lane >= 0 && status[lane] && distance(lane_position[4 * member + lane], lock_marker) < 0 &&
          !early_lock) begin
        early_lock = 1'b1;
        fail($sformatf("lane %0d of %s reads locked with its stream at %0d, before the marker at %0d, %s", lane,
                       MEMBER_NAME[member], lane_position[4 * member + lane], lock_marker, what));
      end
      if (lane < 0 && status[3:0] != 4'hF && !lanes_down) begin
        lanes_down = 1'b1;
        fail($sformatf("MEMBER_STATUS of %s is 0x%08h, with lanes not locked, %s", MEMBER_NAME[member], status, what));
      end
      if (!status[4] || !status[7]) begin
        cleared = 1'b1;
      end
      if (cleared && status[4] && aligned_ns < 0.0) begin
        aligned_ns = started_ns;
      end
      if (cleared && status[4] && status[7]) begin
        break;
      end
      if (started_ns > release_ns + bound_ns + SNAPSHOT_AGE_NS) begin
        fail($sformatf("MEMBER_STATUS of %s is 0x%08h %.1f us %s, %s", MEMBER_NAME[member], status,
                       (started_ns - release_ns) / 1000.0, what,
                       cleared ? "without deskew alignment and beat_locked" : "and never showed the reset"));
        return;
      end
      wait_ns(started_ns + 1000.0 - $realtime);
    end
    trace($sformatf("kind=status member=%s aligned_us=%.1f locked_us=%.1f", MEMBER_NAME[member],
                    (aligned_ns - release_ns) / 1000.0, (started_ns - release_ns) / 1000.0));
  endtask

  // Lane reset released on the lane edge that sends the word at an offset from the lane's marker.
  // The lane takes that marker in hunt only when it comes on the third edge after the release, and
  // otherwise locks two frames later.
  task automatic release_lane_at_marker(int n, int offset, int planned);
    logic [31:0] counts_before;
    int marker;
    int release_position;
    real release_ns;
    string what;
    marker = release_marker(n, planned);
    release_position = wrap(longint'(marker) + offset - 1);
    what = $sformatf("after lane %0d was released %0d words from its marker", n, offset);
    wait_lane(n, wrap(longint'(marker) - 300));
    apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * (n / 4)), counts_before);
    apb_take_turn();
    wait_lane(n, wrap(longint'(marker) - 60));
    lane_reset_assert(n);
    while (lane_position[n] != release_position) begin
      @(negedge lane_clk[n]);
      if (distance(lane_position[n], release_position) > 0) begin
        fail($sformatf("lane %0d passed its release word %s", n, what));
        break;
      end
    end
    lane_rst_n[n] = 1'b1;
    release_ns = $realtime;
    stim($sformatf("kind=reset domain=lane lane=%0d value=1", n));
    trace($sformatf("kind=status member=%s lane=%0d offset=%0d marker=%0d", MEMBER_NAME[n / 4], n, offset,
                    marker));
    if (!lane_valid[n]) begin
      fail($sformatf("no word on lane %0d in the first cycle after its reset", n));
    end
    first_read(n / 4, counts_before, 1'b0, what);
    expect_member_recovery(n / 4, release_ns, 6.0 * FRAME_NS, n % 4,
                           wrap(longint'(marker) + (offset == -2 ? 1 : 2) * FRAME_BEATS), counts_before, what);
  endtask

  // core_rst_n released on the edge at which W0's split lane sends the word at an offset from its
  // marker. The split lanes of the other members send that word one, two and three edges later.
  task automatic release_core_at_marker(int offset);
    logic [31:0] counts_before [4];
    int marker;
    int release_position;
    real release_ns;
    string what;
    marker = wrap(longint'((lane_position[SPLIT_LANE[0]] + 300) / FRAME_BEATS + 1) * FRAME_BEATS);
    release_position = wrap(longint'(marker) + offset - 1);
    what = $sformatf("after core_rst_n was released %0d words from the marker of W0's lane %0d", offset,
                     SPLIT_LANE[0]);
    wait_lane(SPLIT_LANE[0], wrap(longint'(marker) - 300));
    for (int member = 0; member < 4; member++) begin
      apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * member), counts_before[member]);
    end
    apb_take_turn();
    wait_lane(SPLIT_LANE[0], wrap(longint'(marker) - 40));
    @(negedge core_clk);
    core_rst_n = 1'b0;
    stim("kind=reset domain=core value=0");
    cycles(4);
    monitor_on = 1'b0;
    for (int count = 0; count < 8; count++) begin
      if (odu_valid !== 1'b0) begin
        fail("odu_valid during core_rst_n");
      end
      cycles(1);
    end
    while (lane_position[SPLIT_LANE[0]] != release_position) begin
      @(negedge lane_clk[SPLIT_LANE[0]]);
    end
    core_rst_n = 1'b1;
    release_ns = $realtime;
    stim("kind=reset domain=core value=1");
    for (int member = 0; member < 4; member++) begin
      trace($sformatf("kind=status member=%s lane=%0d offset=%0d marker=%0d", MEMBER_NAME[member],
                      4 * member + SPLIT_LANE[member],
                      distance(lane_position[4 * member + SPLIT_LANE[member]], marker) + 1, marker));
    end
    have_last = 1'b0;
    pending_marker = 1'b0;
    output_group = 0;
    monitor_on = 1'b1;
    first_read(0, counts_before[0], 1'b1, what);
    fork
      expect_member_recovery(0, release_ns, 4.0 * FRAME_NS, -1, 0, 32'h0, what);
      expect_member_recovery(1, release_ns, 4.0 * FRAME_NS, -1, 0, 32'h0, what);
      expect_member_recovery(2, release_ns, 4.0 * FRAME_NS, -1, 0, 32'h0, what);
      expect_member_recovery(3, release_ns, 4.0 * FRAME_NS, -1, 0, 32'h0, what);
    join
  endtask

  // The four lane resets of a member, one at a time. Each member releases at every fifth marker, one
  // marker after the member before it, which leaves four frames for the member to relock.
  task automatic member_lane_releases(int member, int first_marker);
    for (int step = 0; step < 4; step++) begin
      release_lane_at_marker(4 * member + RELEASE_LANE[member][step], RELEASE_OFFSET[member][step],
                             wrap(longint'(first_marker) + (5 * step + member) * FRAME_BEATS));
    end
  endtask

  // A skew beyond the tolerance across core_rst_n
  //
  // P0's lane 3 (lane 11) is held back until it follows the earliest lane of P0 (lane 10) by 24
  // words, and core_rst_n is asserted 2.1 ns before lane 11 sends its marker, so P0 loses its whole
  // marker set and is still settling at the next one. Each frame then overflows twice: lane 10's
  // marker waits too long for lane 11's, and lane 11's marker, which arrives after that restart,
  // waits alone. The first of these after the release is dropped and every later one is counted.
  localparam int SKEW_LANE = 11;
  localparam int SKEW_EARLIEST = 10;
  localparam int SKEW_HOLD_WORDS = 18;
  localparam int SKEW_WORDS = 24;
  localparam int SKEW_OVERFLOWS = 2;

  task automatic skew_across_core_reset();
    logic [31:0] value;
    int counts [3];
    int marker;
    int skew;
    string what;

    // lane 11 held back
    stim($sformatf("kind=valid_stop lane=%0d words=%0d", SKEW_LANE, SKEW_HOLD_WORDS));
    @(posedge lane_clk[SKEW_LANE]);
    lane_valid_enable[SKEW_LANE] = 1'b0;
    repeat (SKEW_HOLD_WORDS) @(posedge lane_clk[SKEW_LANE]);
    lane_valid_enable[SKEW_LANE] = 1'b1;
    wait_ns(100.0);
    skew = distance(lane_position[SKEW_EARLIEST], lane_position[SKEW_LANE]);
    if (skew < SKEW_WORDS - 1 || skew > SKEW_WORDS + 1) begin
      fail($sformatf("lane %0d follows lane %0d by %0d words, not %0d", SKEW_LANE, SKEW_EARLIEST, skew, SKEW_WORDS));
    end

    // core_rst_n asserted 2.1 ns before lane 11's marker and released after it
    marker = wrap(longint'((lane_position[SKEW_LANE] + 300) / FRAME_BEATS + 1) * FRAME_BEATS);
    what = $sformatf("after core_rst_n across the marker at %0d with P0's lanes %0d words apart", marker,
                     SKEW_WORDS);
    wait_lane(SKEW_LANE, wrap(longint'(marker) - 40));
    do begin
      @(negedge lane_clk[SKEW_LANE]);
    end while (lane_position[SKEW_LANE] != wrap(longint'(marker) - 3));
    #0.75;
    core_rst_n = 1'b0;
    stim("kind=reset domain=core value=0");
    cycles(4);
    monitor_on = 1'b0;
    cycles(12);
    core_rst_n = 1'b1;
    stim("kind=reset domain=core value=1");
    have_last = 1'b0;
    pending_marker = 1'b0;
    output_group = 0;
    monitor_on = 1'b1;

    // P0's deskew error count half a frame after each of lane 11's markers, which is more than a
    // snapshot age after the overflows and ahead of the next marker set
    for (int frame = 0; frame < 3; frame++) begin
      wait_lane(SKEW_LANE, wrap(longint'(marker) + frame * FRAME_BEATS + FRAME_BEATS / 2));
      apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * (SKEW_LANE / 4)), value);
      counts[frame] = int'(value[31:16]);
      trace($sformatf("kind=status member=P0 deskew_errors=%0d frame=%0d", counts[frame], frame));
    end
    if (counts[0] != 0) begin
      fail($sformatf("P0 counted %0d deskew errors for the marker set lost in core_rst_n, %s", counts[0], what));
    end
    if (counts[1] != SKEW_OVERFLOWS - 1) begin
      fail($sformatf("P0 counted %0d deskew errors at its first marker set, not %0d, %s", counts[1],
                     SKEW_OVERFLOWS - 1, what));
    end
    if (counts[2] - counts[1] != SKEW_OVERFLOWS) begin
      fail($sformatf("P0 counted %0d deskew errors at its second marker set, not %0d, %s", counts[2] - counts[1],
                     SKEW_OVERFLOWS, what));
    end
    for (int member = 0; member < 4; member++) begin
      if (member != SKEW_LANE / 4) begin
        apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * member), value);
        if (value != 0) begin
          fail($sformatf("MEMBER_ERRORS of %s is 0x%08h, %s", MEMBER_NAME[member], value, what));
        end
      end
    end
  endtask

  // core_rst_n at two markers, which puts it at every offset in some member, then the sixteen lane
  // resets with the members side by side, and last a core_rst_n with P0 skewed beyond the
  // tolerance. The first core_rst_n comes as soon as every lane is locked and the members are
  // aligned, ahead of frame lock.
  task automatic run_release_at_markers();
    real delay [4];
    logic [31:0] value;
    bit aligned;
    int first_marker;
    aligned = 1'b0;
    delay = '{0.0, 1.0, 2.0, 3.0};
    lane_lead = SPLIT_LEAD;
    release_frames = '{default: 1'b0};
    configure(0.0, 250, 5390, delay);
    power_up();
    for (int count = 0; count < 20 && !aligned; count++) begin
      wait_ns(1000.0);
      aligned = 1'b1;
      for (int member = 0; member < 4; member++) begin
        apb_read(12'(MEMBER_STATUS_ADDRESS + 32 * member), value);
        aligned = aligned && value[4:0] == 5'h1F;
      end
    end
    if (!aligned) begin
      fail("members not aligned 20 us after power-up");
      return;
    end
    release_core_at_marker(2);
    release_core_at_marker(1);
    first_marker = wrap(longint'((lane_position[0] + 300) / FRAME_BEATS + 1) * FRAME_BEATS);
    fork
      member_lane_releases(0, first_marker);
      member_lane_releases(1, first_marker);
      member_lane_releases(2, first_marker);
      member_lane_releases(3, first_marker);
    join
    check_member_status();
    skew_across_core_reset();
  endtask

  // Corner cases
  //
  // Two lines, each from power-up: the first with every member's lanes at the full skew, the second
  // at 100 ppm for the accuracy of the read-rate loop and then for MFAS faults on the protect
  // members. Every lane source is restarted between them, and the new line starts on a multiple of
  // 10 ns, so it meets core_clk and apb_clk in the phases of a run of its own.
  task automatic line_restart();
    monitor_on = 1'b0;
    for (int n = 0; n < 16; n++) begin
      lane_enable[n] = 1'b0;
    end
    wait_ns(20.0);
    error_events.delete();
    payload_events = 0;
    have_last = 1'b0;
    last_was_marker = 1'b0;
    pending_marker = 1'b0;
    invalid_run = 0;
    output_group = 0;
    group_words = '{default: 0};
    line_start_ns = 10.0 * $ceil($realtime / 10.0);
    #(line_start_ns - $realtime);
  endtask

  // Multiframe lock of every member, by a time after power-up
  task automatic wait_members_locked(real power_up_ns, real limit_us, string what);
    logic [31:0] value;
    real deadline;
    bit locked;
    deadline = power_up_ns + limit_us * 1000.0;
    do begin
      locked = 1'b1;
      for (int member = 0; member < 4; member++) begin
        apb_read(12'(MEMBER_STATUS_ADDRESS + 32 * member), value);
        locked &= value[7:0] == 8'hFF;
      end
      if (!locked) begin
        wait_ns(500.0);
      end
    end while (!locked && $realtime < deadline);
    if (!locked) begin
      fail($sformatf("the members are not all multiframe locked %.1f us after power-up %s", limit_us, what));
      finish_run();
    end
  endtask

  // Full lane skew
  //
  // One lane of each member leads the latest lane by the stated tolerance of 18.32 ns at
  // DESKEW_DEPTH = 16, at another physical position in each member, and the other lanes sit at
  // depths in between (W1 lane 3 at 13 words). At this skew the leading lane holds 17 words at
  // most, so the last deskew entry stays unused (Specification, Deskew tolerance). In the table 0.0
  // marks the latest lane and -1.0 the leading one.
  localparam real TOLERANCE_NS = 18.32;
  localparam real DEEP_LEAD_WORDS [4][4] = '{
    '{0.0, 11.0, 4.0, -1.0},
    '{0.0, -1.0, 7.0, 13.0},
    '{9.0, 2.0, -1.0, 0.0},
    '{-1.0, 0.0, 14.0, 5.0}
  };

  task automatic deep_skew_case();
    real delay [4];
    real power_up_ns;
    longint since;
    int changes;
    delay = '{1.0, 2.0, 0.0, 1.5};
    for (int member = 0; member < 4; member++) begin
      for (int n = 0; n < 4; n++) begin
        lane_lead[member][n] = 0;
        lane_lead_ns[member][n] = DEEP_LEAD_WORDS[member][n] < 0.0 ? TOLERANCE_NS :
                                  DEEP_LEAD_WORDS[member][n] * LANE_PERIOD_NS;
      end
    end
    group_words = '{default: 0};
    configure(0.0, 100, 5380, delay);
    power_up();
    power_up_ns = $realtime;
    changes = selection_changes;
    write_setting(CONTROL, 32'h1);
    wait_settings();
    wait_members_locked(power_up_ns, 40.0, "with the lanes at full skew");
    wait_output(2, 5.0, "once the members locked at full skew");
    if (selection_changes != changes + 1) begin
      fail("W reached the output ahead of P with P preferred at full skew");
    end
    check_member_status();

    // P for a while, then W from the next frame start
    wait_ns(3000.0);
    since = cycle;
    write_setting(CONTROL, 32'h0);
    wait_settings();
    expect_frame_switch(1, since, 8000, "after CONTROL.SELECT = 0 at full skew");
    wait_ns(3000.0);
    check_member_status();
    if (selection_changes != changes + 2 || output_group != 1) begin
      fail($sformatf("%0d changes of the output group at full skew, expected P and then W without a gap",
                     selection_changes - changes));
    end
    if (group_words[1] < 2000 || group_words[2] < 2000) begin
      fail($sformatf("only %0d words of W and %0d of P checked at full skew", group_words[1], group_words[2]));
    end
    trace($sformatf("kind=status words_w=%0d words_p=%0d", group_words[1], group_words[2]));
  endtask

  // Loop accuracy
  //
  // Fast loop settings at 100 ppm, with W governing. At rest the error is only ever 0 or +1, so T is
  // raised by 24 beats once the output runs, and the fill comes back to the slewing setpoint from
  // above through errors of 4 to 7 beats. The loop is critically damped with a 2 us time constant,
  // so 12 us after the setpoint has reached T an overshoot of up to 12 beats has fallen to
  // 12 * 7 * exp(-6) = 0.2 beats. With no steady error every sample of the governing fill must then
  // lie within one beat of the setpoint.
  localparam int RAISED_TARGET = 536;
  localparam int LOOP_SAMPLES = 40;

  task automatic loop_accuracy_case();
    real delay [4];
    real power_up_ns;
    logic [31:0] value;
    logic [31:0] status;
    int changes;
    int low_fill;
    int high_fill;
    delay = '{0.0, 2.0, 4.5, 6.5};
    for (int n = 0; n < 16; n++) begin
      lane_lead[n / 4][n % 4] = 0;
      lane_lead_ns[n / 4][n % 4] = 0.0;
    end
    configure(100.0, 251, 5390, delay);
    power_up();
    power_up_ns = $realtime;
    changes = selection_changes;
    write_setting(DPLL_GAIN, {18'd0, 6'd26, 2'd0, 6'd38});
    write_setting(DPLL_SLEW, 32'd64);
    write_setting(GOVERN, {16'd64, 16'd16});
    wait_settings();
    wait_output(1, 40.0, "from power-up at 100 ppm");
    if (selection_changes != changes + 1) begin
      fail("P reached the output ahead of W with W preferred at 100 ppm");
    end
    changes = selection_changes;
    wait_members_locked(power_up_ns, 40.0, "at 100 ppm");

    // raise of the target, one beat every 64 cycles
    write_setting(FILL_TARGET, RAISED_TARGET);
    wait_settings();
    expect_setpoint(RAISED_TARGET, 4000.0, "4 us after the raise of FILL_TARGET");
    wait_ns(12000.0);

    // governing fill over the window
    low_fill = 1 << 20;
    high_fill = -(1 << 20);
    for (int sample = 0; sample < LOOP_SAMPLES; sample++) begin
      int fill_w0;
      int fill_w1;
      int fill;
      apb_read(FILL_ADDRESS, value);
      fill_w0 = signed_register(value);
      apb_read(FILL_ADDRESS + 12'h4, value);
      fill_w1 = signed_register(value);
      fill = fill_w0 < fill_w1 ? fill_w0 : fill_w1;
      low_fill = fill < low_fill ? fill : low_fill;
      high_fill = fill > high_fill ? fill : high_fill;
      if (fill < RAISED_TARGET - 1 || fill > RAISED_TARGET + 1) begin
        fail($sformatf("governing fill %0d (W0 %0d, W1 %0d), outside %0d +/- 1", fill, fill_w0, fill_w1,
                       RAISED_TARGET));
      end
    end
    apb_read(SETPOINT_ADDRESS, value);
    apb_read(STATUS_ADDRESS, status);
    if (signed_register(value) != RAISED_TARGET || status[3:0] != 4'b0001) begin
      fail($sformatf("SETPOINT %0d and STATUS 0x%08h after the window, expected %0d with W selected and governing",
                     signed_register(value), status, RAISED_TARGET));
    end
    if (selection_changes != changes || output_group != 1) begin
      fail("output left W or stopped while the loop settled");
    end
    trace($sformatf("kind=status fill_low=%0d fill_high=%0d samples=%0d", low_fill, high_fill, LOOP_SAMPLES));
    slew_rate_check();
  endtask

  // Slew rate
  //
  // The setpoint moves one beat every DPLL_SLEW cycles, here an odd number so that the steps fall
  // at every phase of the core's power-of-two counters. The new target is in force between its
  // write and the clear of PENDING, and the first step follows within one period. A SETPOINT read
  // shows a snapshot up to 2 us older than the start of the read, so each read is held between the
  // steps due by the end of the read and those due 2 us before its start. The last read comes
  // when the whole ramp is due, so it must show the goal.
  localparam int ODD_SLEW = 255;
  localparam int SLEW_BEATS = 64;
  localparam int SLEW_READS = 4;

  task automatic slew_rate_check();
    logic [31:0] value;
    real period_ns;
    real written_ns;
    real in_force_ns;
    real started_ns;
    int goal;
    int low;
    int high;
    period_ns = real'(ODD_SLEW) * core_period_ns;
    goal = RAISED_TARGET + SLEW_BEATS;
    write_setting(DPLL_SLEW, ODD_SLEW);
    wait_settings();
    written_ns = $realtime;
    write_setting(FILL_TARGET, goal);
    wait_settings();
    in_force_ns = $realtime;

    // SETPOINT during the ramp, then at the goal
    for (int read = 1; read <= SLEW_READS; read++) begin
      real due_ns;
      if (read < SLEW_READS) begin
        due_ns = written_ns + real'(read) * real'(SLEW_BEATS) * period_ns / real'(SLEW_READS);
      end else begin
        due_ns = in_force_ns + real'(SLEW_BEATS) * period_ns + 2000.0;
      end
      if (due_ns > $realtime) begin
        wait_ns(due_ns - $realtime);
      end
      started_ns = $realtime;
      apb_read(SETPOINT_ADDRESS, value);
      low = RAISED_TARGET + $floor((started_ns - 2000.0 - in_force_ns) / period_ns);
      high = RAISED_TARGET + $floor(($realtime - written_ns) / period_ns) + 1;
      low = low < RAISED_TARGET ? RAISED_TARGET : low > goal ? goal : low;
      high = high > goal ? goal : high;
      if (signed_register(value) < low || signed_register(value) > high) begin
        fail($sformatf("SETPOINT %0d %.0f ns after FILL_TARGET %0d was written with DPLL_SLEW %0d, expected %0d to %0d",
                       signed_register(value), started_ns - written_ns, goal, ODD_SLEW, low, high));
      end
    end
    trace($sformatf("kind=status setpoint=%0d", signed_register(value)));
  endtask

  // MFAS faults on the protect members
  //
  // With FRAME_LOSS at 2 one unexpected MFAS keeps multiframe lock and two in a row lose it, while
  // frame lock stays. P0 gets frames F0 and F1 wrong and P1 frames F1 and F2, and W stays selected.
  localparam logic [31:0] MF_LOCKED = 32'h0000_00FF;
  localparam logic [31:0] MF_LOST = 32'h0000_003F;

  task automatic protect_mfas_case();
    logic [31:0] value;
    logic [31:0] expected [3][4];
    int changes;
    int first_frame;
    int newest;
    int header;
    write_setting(MEMBER_CFG, 32'h0000_0012);
    wait_settings();
    check_member_status();
    changes = selection_changes;
    group_words = '{default: 0};

    // the first faulty frame is one whose header no protect lane has sent yet
    newest = member_newest(2);
    if (distance(member_newest(3), newest) > 0) begin
      newest = member_newest(3);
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
    trace($sformatf("kind=status injected=mfas_error member=P0 mfas=%0d frames=2", first_frame % 256));
    trace($sformatf("kind=status injected=mfas_error member=P1 mfas=%0d frames=2", (first_frame + 1) % 256));
    expected[0] = '{MF_LOCKED, MF_LOCKED, MF_LOCKED, MF_LOCKED};
    expected[1] = '{MF_LOCKED, MF_LOCKED, MF_LOST, MF_LOCKED};
    expected[2] = '{MF_LOCKED, MF_LOCKED, MF_LOST, MF_LOST};

    // status half a frame after each header
    for (int frame = 0; frame < 3; frame++) begin
      int mfas;
      mfas = (first_frame + frame) % 256;
      header = wrap(longint'(first_frame + frame) * FRAME_BEATS + 1);
      for (int n = 8; n < 16; n++) begin
        wait_lane(n, wrap(longint'(header) + 2500));
      end
      for (int member = 0; member < 4; member++) begin
        expect_member_status(member, 32'h0000_00FF, expected[frame][member],
                             $sformatf("after %0d faulty headers of P0 and %0d of P1", frame < 2 ? frame + 1 : 2, frame));
      end
      for (int member = 2; member < 4; member++) begin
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
    if (selection_changes != changes || output_group != 1) begin
      fail("output left W or stopped during the MFAS faults of P");
    end
  endtask

  // Full lane skew with P and then W selected, then a line at 100 ppm for the loop accuracy and
  // the MFAS faults
  task automatic run_corner_cases();
    deep_skew_case();
    line_restart();
    loop_accuracy_case();
    protect_mfas_case();
  endtask

  // Read rate control
  //
  // Three cases at the default settings, each from power-up. Each case needs the later group to
  // lock first, so the lanes of the earlier group stay in reset until their first marker has gone
  // by. That group then locks one frame after the other, and p_r is loaded from the later group.
  localparam logic [31:0] GOVERNING_BIT = 32'h0000_0004;
  localparam logic [31:0] W_LOCKED_BIT = 32'h0000_0010;
  localparam logic [31:0] W_ELIGIBLE_BIT = 32'h0000_0040;
  localparam logic [31:0] P_ELIGIBLE_BIT = 32'h0000_0080;

  // Output held on one group
  //
  // odu_valid is never low for two cycles in a row while a group is selected, because the read
  // strobe comes in more than half of the cycles at any error that these cases reach. A word lost
  // to a single cycle without a selection shows as a slip of the output position instead.
  bit held_watch;
  int held_group;
  int held_changes;
  int held_invalid;
  int held_gap_from;
  bit held_gap_reported;
  bit held_slip_reported;
  bit held_step_reported;
  bit held_valid_reported;

  always @(negedge core_clk) begin
    if (monitor_on && held_watch) begin
      if (odu_valid) begin
        if (held_invalid >= 2 && !held_valid_reported) begin
          fail_finding($sformatf("odu_valid low for %0d cycles after position %0d with %s selected", held_invalid,
                                 held_gap_from, GROUP_NAME[held_group]));
          held_valid_reported = 1'b1;
        end
        held_invalid = 0;
      end else begin
        // the monitor takes no word in this cycle, so its last position is already settled
        if (held_invalid == 0) begin
          held_gap_from = last_position;
        end
        held_invalid++;
      end
    end else begin
      held_invalid = 0;
    end
  end

  function automatic void hold_output(int group);
    held_group = group;
    held_changes = selection_changes;
    held_gap_reported = 1'b0;
    held_slip_reported = 1'b0;
    held_step_reported = 1'b0;
    held_valid_reported = 1'b0;
    output_slips = 0;
    jump_cycles = 0;
    expect_advance = 1'b1;
    held_watch = 1'b1;
  endfunction

  function automatic void release_output();
    held_watch = 1'b0;
    expect_advance = 1'b0;
  endfunction

  function automatic void check_output_held(string what);
    int expected;
    if (output_slips != 0 && !held_slip_reported) begin
      fail_finding($sformatf("%0d output words lost with %s selected, the first after position %0d, %s", output_slips,
                             GROUP_NAME[held_group], first_slip_position, what));
      held_slip_reported = 1'b1;
    end
    if ((selection_changes != held_changes || output_group != held_group) && !held_gap_reported) begin
      fail_finding($sformatf("output left %s at position %0d, %s", GROUP_NAME[held_group], switch_position, what));
      held_gap_reported = 1'b1;
    end
    if (jump_cycles != 0 && !held_step_reported) begin
      expected = $rtoi(real'(jump_cycles) * core_period_ns * BEATS_PER_NS);
      fail_finding($sformatf("read position stepped %0d beats across a gap of %0d cycles, %0d more than the line rate gives, %s",
                             jump_size, jump_cycles, jump_size - expected, what));
      held_step_reported = 1'b1;
    end
  endfunction

  task automatic rate_case_start(int late_group);
    print_limit = error_count + 30;
    poll_on = 1'b0;
    release_output();
    failed_since = '{default: 0};
    band_armed = '{default: 1'b0};
    excess_seen_ns = -1.0e9;
    status_valid_from_ns = 0.0;
    previous_status = 32'hFFFF_FFFF;
    for (int member = 0; member < 4; member++) begin
      if (signal_fail[member]) begin
        signal_fail[member] = 1'b0;
        stim($sformatf("kind=signal_fail member=%s value=0", MEMBER_NAME[member]));
      end
    end
    lanes_held = late_group == 2 ? 16'hFF00 : 16'h00FF;
    power_up();
    lanes_held = '0;
  endtask

  // Lane resets released once each lane's stream has reached a position
  task automatic release_lanes_at(int first_lane, int count, int position);
    logic [15:0] waiting;
    waiting = '0;
    for (int n = first_lane; n < first_lane + count; n++) begin
      waiting[n] = 1'b1;
    end
    while (waiting != 0) begin
      @(negedge core_clk);
      for (int n = first_lane; n < first_lane + count; n++) begin
        if (waiting[n] && distance(lane_position[n], position) >= 0) begin
          lane_rst_n[n] = 1'b1;
          stim($sformatf("kind=reset domain=lane lane=%0d value=1", n));
          waiting[n] = 1'b0;
        end
      end
    end
  endtask

  // The held lanes of a group leave reset 20 words after their first marker
  task automatic release_group_late(int group);
    release_lanes_at(group == 2 ? 8 : 0, 8, wrap(longint'(start_position / FRAME_BEATS + 1) * FRAME_BEATS + 20));
  endtask

  // Lanes leave reset 20 words before their next marker, which lets them relock in the shortest time
  task automatic release_lanes_before_marker(int first_lane, int count);
    int marker;
    marker = wrap(longint'((member_newest(first_lane / 4) + 200) / FRAME_BEATS + 1) * FRAME_BEATS);
    release_lanes_at(first_lane, count, wrap(longint'(marker) - 20));
  endtask

  task automatic group_signal_fail(int group);
    int first;
    first = group == 2 ? 2 : 0;
    signal_fail[first] = 1'b1;
    signal_fail[first + 1] = 1'b1;
    failed_since[group] = cycle;
    stim($sformatf("kind=signal_fail member=%s value=1", MEMBER_NAME[first]));
    stim($sformatf("kind=signal_fail member=%s value=1", MEMBER_NAME[first + 1]));
  endtask

  // Both members of a group lose their lanes to reset and come back over a route that is longer
  // by a number of beats. The lanes stay in reset until they are released.
  task automatic group_route_change(int group, real change_beats);
    int first;
    first = group == 2 ? 2 : 0;
    for (int n = 4 * first; n < 4 * first + 8; n++) begin
      lane_rst_n[n] = 1'b0;
      stim($sformatf("kind=reset domain=lane lane=%0d value=0", n));
    end
    wait_ns(20.0);
    for (int member = first; member < first + 2; member++) begin
      for (int n = 4 * member; n < 4 * member + 4; n++) begin
        lane_enable[n] = 1'b0;
      end
      wait_ns(20.0);
      member_delay_ns[member] += change_beats * lane_period_ns;
      stim($sformatf("kind=lane_delay member=%s beats=%.1f", MEMBER_NAME[member],
                     member_delay_ns[member] / lane_period_ns));
      for (int n = 4 * member; n < 4 * member + 4; n++) begin
        lane_origin[n] = line_start_ns + 40.0 + member_delay_ns[member] -
                         real'(lane_lead[member][n % 4]) * lane_period_ns - lane_lead_ns[member][n % 4];
        lane_enable[n] = 1'b1;
      end
    end
  endtask

  function automatic int group_highest(int group);
    int first;
    first = group == 2 ? 2 : 0;
    return fills[first] > fills[first + 1] ? fills[first] : fills[first + 1];
  endfunction

  // Raise held at the other group's upper guard
  //
  // P is 400 beats earlier than W, so W governs at T and P sits at T + 400. W has signal fail and P
  // carries the traffic. W is lost and returns over a route 110 beats longer, so it governs from
  // T - 110 and its setpoint rises at the slew limit until P reaches GUARD.HIGH - 16. The fill lags
  // the rising setpoint by up to 12 beats and overshoots once the rise stops, which the 16 beats
  // must cover. The overshoot peaks 40 to 50 us after the stop, so P's fills are read for at least
  // 50 us after EXCESS_DELAY is first seen, and then until P has made no new high for 10 us.
  localparam real GUARD_WATCH_NS = 50000.0;
  localparam real GUARD_WATCH_MAX_NS = 100000.0;
  localparam real PEAK_QUIET_NS = 10000.0;

  task automatic raise_at_guard_case();
    real delay [4];
    real governs_ns;
    real excess_ns;
    real highest_ns;
    int highest;
    int stop_setpoint;
    bit outside [4];
    bit unselected;
    delay = '{400.0, 400.0, 0.0, 0.0};
    configure(0.0, 252, 5390, delay);
    rate_case_start(2);
    release_group_late(2);
    wait_output(1, 30.0, "from power-up with P a frame late");
    wait_status(P_ELIGIBLE_BIT, P_ELIGIBLE_BIT, 15.0, "waiting for P to become eligible");
    read_status();
    expect_near("W fill after the acquisition", group_fill(1), fill_target(), 3);
    expect_near("P fill after the acquisition", group_fill(2), fill_target() + 400, 3);
    if (governing != 1 || setpoint != fill_target()) begin
      fail($sformatf("%s governs with SETPOINT %0d after the acquisition from W", GROUP_NAME[governing], setpoint));
    end

    // P carries the traffic from here on
    group_signal_fail(1);
    expect_immediate_switch(2, failed_since[1], "signal fail on W");
    hold_output(2);

    // W is lost, and P governs at its own fill
    group_route_change(1, 110.0);
    wait_ns(SNAPSHOT_AGE_NS + 500.0);
    read_status();
    if (governing != 2) begin
      fail("governance stayed with W while its lanes were in reset");
    end
    expect_near("P fill with W lost", group_fill(2), fill_target() + 400, 3);
    expect_near("SETPOINT with W lost", setpoint, group_fill(2), 3);

    // W returns 110 beats later and governs after the dwell
    release_lanes_before_marker(0, 8);
    wait_status(W_LOCKED_BIT | GOVERNING_BIT, W_LOCKED_BIT, 30.0, "waiting for W to relock and govern");
    governs_ns = $realtime;
    read_status();
    expect_near("W fill on its return", group_fill(1), fill_target() - 110, 3);
    expect_near("SETPOINT once W governs", setpoint, fill_target() - 110, 5);
    check_output_held("while W returned");

    // the rise, its stop and the overshoot
    highest = group_highest(2);
    highest_ns = $realtime;
    outside = '{default: 1'b0};
    unselected = 1'b0;
    excess_ns = -1.0;
    stop_setpoint = 0;
    forever begin
      wait_ns(500.0);
      read_status();
      if (group_highest(2) > highest) begin
        highest = group_highest(2);
        highest_ns = $realtime;
        trace($sformatf("kind=status fill_p0=%0d fill_p1=%0d setpoint=%0d", fills[2], fills[3], setpoint));
      end
      for (int member = 2; member < 4; member++) begin
        if ((fills[member] > guard_high() || fills[member] < guard_low()) && !outside[member]) begin
          fail_finding($sformatf("fill of %s is %0d, outside GUARD %0d to %0d, with SETPOINT %0d and W at %0d",
                                 MEMBER_NAME[member], fills[member], guard_low(), guard_high(), setpoint,
                                 group_fill(1)));
          outside[member] = 1'b1;
        end
      end
      if (selected != 2 && !unselected) begin
        fail_finding($sformatf("SELECTED reads %s with P at %0d and %0d and SETPOINT %0d", GROUP_NAME[selected],
                               fills[2], fills[3], setpoint));
        unselected = 1'b1;
      end
      check_output_held("while W's setpoint rose against P's upper guard");
      if (excess && excess_ns < 0.0) begin
        excess_ns = $realtime;
        stop_setpoint = setpoint;
        trace($sformatf("kind=status excess_delay=1 setpoint=%0d fill_w0=%0d fill_w1=%0d fill_p0=%0d fill_p1=%0d",
                        setpoint, fills[0], fills[1], fills[2], fills[3]));
      end
      if (excess_ns < 0.0 && $realtime > governs_ns + 80000.0) begin
        fail($sformatf("EXCESS_DELAY not set 80 us after W began to govern, SETPOINT %0d with P at %0d", setpoint,
                       group_highest(2)));
        break;
      end
      if (excess_ns >= 0.0 && $realtime > excess_ns + GUARD_WATCH_NS &&
          ($realtime > highest_ns + PEAK_QUIET_NS || $realtime > excess_ns + GUARD_WATCH_MAX_NS)) begin
        break;
      end
    end
    if (excess_ns >= 0.0 && (!excess || setpoint >= fill_target())) begin
      fail($sformatf("EXCESS_DELAY %b and SETPOINT %0d %.0f us after the stop, with W 510 beats behind P", excess,
                     setpoint, ($realtime - excess_ns) / 1000.0));
    end
    trace($sformatf("kind=status fill_p_highest=%0d stop_setpoint=%0d setpoint=%0d", highest, stop_setpoint, setpoint));
    release_output();
  endtask

  // Relock while no group is selected
  //
  // W is 180 beats earlier than P, so P governs at T and W sits at T + 180, inside the band. W0's
  // lanes are reset, then P0's, so no group is locked. W0 is released while P0 is still held. When
  // W relocks its fills are inside the band, so p_r must be kept: the read position runs on at the
  // line rate through the gap, W keeps its fill, and W is taken once its stale beats are passed.
  task automatic relock_without_selection_case();
    real delay [4];
    int w_before;
    int p_reset_ns;
    delay = '{0.0, 1.0, 180.0, 181.0};
    configure(0.0, 252, 5390, delay);
    rate_case_start(1);
    release_group_late(1);
    wait_output(2, 30.0, "from power-up with W a frame late");
    wait_status(W_ELIGIBLE_BIT, W_ELIGIBLE_BIT, 15.0, "waiting for W to become eligible");
    read_status();
    expect_near("P fill after the acquisition", group_fill(2), fill_target(), 3);
    expect_near("W fill after the acquisition", group_fill(1), fill_target() + 180, 3);
    if (governing != 2 || setpoint != fill_target()) begin
      fail($sformatf("%s governs with SETPOINT %0d after the acquisition from P", GROUP_NAME[governing], setpoint));
    end
    w_before = group_fill(1);

    // W0 and then P0 held in reset
    p_reset_ns = random_range(100, 5000);
    for (int n = 0; n < 4; n++) begin
      lane_reset_assert(n);
    end
    wait_ns(real'(p_reset_ns));
    expect_advance = 1'b1;
    jump_cycles = 0;
    for (int n = 8; n < 12; n++) begin
      lane_reset_assert(n);
    end
    trace($sformatf("kind=status p0_reset_after_ns=%0d", p_reset_ns));
    wait_ns(SNAPSHOT_AGE_NS + 200.0);
    read_status();
    if (selected != 0 || group_locked[1] || group_locked[2]) begin
      fail($sformatf("STATUS 0x%08h with W0 and P0 in reset", status_word));
    end

    // W0 relocks with P0 still held
    release_lanes_before_marker(0, 4);
    wait_output(1, 30.0, "after W0 relocked with P0 held");
    if (jump_cycles == 0) begin
      fail("no gap in the output while no group was locked");
    end else begin
      expect_near("read position step across the gap with no group locked", jump_size,
                  $rtoi(real'(jump_cycles) * core_period_ns * BEATS_PER_NS), 20);
    end
    expect_advance = 1'b0;
    wait_ns(SNAPSHOT_AGE_NS + 500.0);
    read_status();
    expect_near("W fill after W0 relocked", group_fill(1), w_before, 4);
    expect_near("SETPOINT with W governing alone", setpoint, group_fill(1), 3);
    if (selected != 1 || governing != 1) begin
      fail($sformatf("SELECTED %s and GOVERNING %s after W0 relocked with P0 held", GROUP_NAME[selected],
                     GROUP_NAME[governing]));
    end
  endtask

  // Governing member that stops delivering
  //
  // W is 423 beats later than P, just inside the 432 beats that the band holds at T, so W governs
  // at T and P sits at T + 423. CONTROL.SELECT is 1, so P carries the traffic. Then one W0 lane's
  // valid is held low. W0 delivers no beat and drops its lock 32 cycles later, and governance moves
  // to P. W's fill falls in those cycles only because its writes stopped, so the hand-over must
  // leave P where it was and the output must run on.
  localparam real STOP_WATCH_NS = 12000.0;

  task automatic governor_stops_case();
    real delay [4];
    real stop_ns;
    int lane;
    int p_before [4];
    int p_group_before;
    bit moved [4];
    bit setpoint_off;
    bit governance_kept;
    bit unselected;
    delay = '{423.0, 424.0, 0.0, 1.0};
    configure(0.0, 252, 5390, delay);
    rate_case_start(2);
    write_setting(CONTROL, 32'h1);
    wait_settings();
    release_group_late(2);
    wait_output(1, 30.0, "from power-up with P a frame late");
    wait_output(2, 20.0, "once P became eligible with P preferred");
    wait_ns(SNAPSHOT_AGE_NS);
    read_status();
    expect_near("W fill after the acquisition", group_fill(1), fill_target(), 3);
    expect_near("P fill after the acquisition", group_fill(2), fill_target() + 423, 3);
    if (governing != 1 || setpoint != fill_target()) begin
      fail($sformatf("%s governs with SETPOINT %0d after the acquisition from W", GROUP_NAME[governing], setpoint));
    end
    p_before = fills;
    p_group_before = group_fill(2);
    hold_output(2);

    // one W0 lane stops delivering
    lane = random_range(0, 3);
    stim($sformatf("kind=valid_stop member=W0 lane=%0d ns=%.0f", lane, STOP_WATCH_NS));
    lane_valid_enable[lane] = 1'b0;
    stop_ns = $realtime;

    // P's fills and the setpoint hold
    moved = '{default: 1'b0};
    setpoint_off = 1'b0;
    governance_kept = 1'b0;
    unselected = 1'b0;
    wait_ns(SNAPSHOT_AGE_NS);
    while ($realtime < stop_ns + STOP_WATCH_NS) begin
      wait_ns(500.0);
      read_status();
      if (governing != 2 && !governance_kept) begin
        fail_finding($sformatf("governance still with W %.1f us after W0 stopped delivering",
                               ($realtime - stop_ns) / 1000.0));
        governance_kept = 1'b1;
      end
      if (governing == 2 && (setpoint > p_group_before + 2 || setpoint < p_group_before - 2) && !setpoint_off) begin
        fail_finding($sformatf("SETPOINT %0d with P governing, P's fill was %0d when W0 stopped", setpoint,
                               p_group_before));
        setpoint_off = 1'b1;
      end
      for (int member = 2; member < 4; member++) begin
        if ((fills[member] > p_before[member] + 2 || fills[member] < p_before[member] - 2) && !moved[member]) begin
          fail_finding($sformatf("fill of %s moved from %0d to %0d %.1f us after W0 stopped, with SETPOINT %0d",
                                 MEMBER_NAME[member], p_before[member], fills[member], ($realtime - stop_ns) / 1000.0,
                                 setpoint));
          moved[member] = 1'b1;
        end
      end
      if (selected != 2 && !unselected) begin
        fail_finding($sformatf("SELECTED reads %s after W0 stopped, with P at %0d and %0d", GROUP_NAME[selected],
                               fills[2], fills[3]));
        unselected = 1'b1;
      end
      check_output_held("after W0 stopped delivering");
    end
    trace($sformatf("kind=status fill_p0=%0d fill_p1=%0d setpoint=%0d", fills[2], fills[3], setpoint));
    release_output();
  endtask

  // The three cases in one run, each on a line of its own
  task automatic run_rate_control();
    raise_at_guard_case();
    line_restart();
    relock_without_selection_case();
    line_restart();
    governor_stops_case();
  endtask

  // Scan mode with scan_en low: test_clk drives both clock roots of the top and every root of the
  // partitions, and the reset synchronizers are bypassed, so a reset acts and lets go on the next
  // test_clk edge. The APB requester runs on test_clk, and no lane is driven.
  task automatic scan_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                               output logic [31:0] read_data, output logic error);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge test_clk);
    apb_penable = 1'b1;
    #2.5;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready low in the access phase at 0x%03h in scan mode", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge test_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic scan_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    logic error;
    scan_transfer(1'b0, address, 32'h0, value, error);
    if (value !== expected || error !== 1'b0) begin
      fail($sformatf("read of 0x%03h in scan mode gives 0x%08h with apb_pslverr %b, expected 0x%08h, %s", address,
                     value, error, expected, what));
    end
  endtask

  task automatic run_scan();
    logic [31:0] value;
    logic error;
    stim("kind=reset domain=core value=0");
    stim("kind=reset domain=apb value=0");
    repeat (6) @(negedge test_clk);

    // the first transfer starts on the edge that follows the release
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    stim("kind=reset domain=core value=1");
    stim("kind=reset domain=apb value=1");
    scan_expect(ID_ADDRESS, ID_VALUE, "in the first transfer after the resets");
    stim("kind=apb_write addr=0x004 data=0x00000001");
    scan_transfer(1'b1, CONTROL_ADDRESS, 32'h1, value, error);
    scan_expect(CONTROL_ADDRESS, 32'h1, "after a write");
    for (int count = 0; count < 40; count++) begin
      scan_transfer(1'b0, SETTINGS_STATUS_ADDRESS, 32'h0, value, error);
      if (value == 0) begin
        break;
      end
    end
    if (value != 0) begin
      fail("SETTINGS_STATUS.PENDING still set after 40 reads in scan mode");
    end
    scan_expect(STATUS_ADDRESS, 32'h0, "with no lane driven");

    // apb_presetn acts on the next edge, and a write right after its release is taken
    apb_presetn = 1'b0;
    stim("kind=reset domain=apb value=0");
    repeat (4) @(negedge test_clk);
    apb_presetn = 1'b1;
    stim("kind=reset domain=apb value=1");
    stim("kind=apb_write addr=0x008 data=0x00000155");
    scan_transfer(1'b1, FILL_TARGET_ADDRESS, 32'h155, value, error);
    scan_expect(CONTROL_ADDRESS, 32'h0, "after apb_presetn");
    scan_expect(FILL_TARGET_ADDRESS, 32'h155, "written in the first transfer after apb_presetn");
    trace("kind=status selected=none scan_mode=1");
  endtask

  // Watchdog
  initial begin
    #1;
    #(run_limit_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    lane_rst_n = '0;
    signal_fail = 4'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    lane_period_ns = LANE_PERIOD_NS;
    start_position = 0;
    lanes_held = '0;
    for (int index = 0; index < SETTINGS; index++) begin
      apb_copy[index] = setting_reset(index);
      in_force[index] = setting_reset(index);
    end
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

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    seed_random(seed);
    lane_lead = LANE_LEAD;
    case (test_name)
      "release_at_markers": run_limit_ns = 300000.0;
      "corner_cases": run_limit_ns = 200000.0;
      "rate_control": run_limit_ns = 450000.0;
      "raise_at_guard": run_limit_ns = 250000.0;
      default: run_limit_ns = 120000.0;
    endcase
    scan_mode = test_name == "scan";
    functional_clocks_on = test_name != "scan";
    $display("SCENARIO run=%s seed=%0d", test_name, seed);

    case (test_name)
      "workload": run_workload();
      "switching": run_switching();
      "later_working": run_later_working();
      "later_protect": run_later_protect();
      "outside_band": run_outside_band();
      "resets": run_resets();
      "member_faults": run_member_faults();
      "scan": run_scan();
      "reset_meets_write": run_reset_meets_write();
      "reset_overlap": begin
        run_reset_meets_write();
        run_reset_overlap();
      end
      "release_at_markers": run_release_at_markers();
      "corner_cases": run_corner_cases();
      "rate_control": run_rate_control();
      "raise_at_guard": raise_at_guard_case();
      "relock_without_selection": relock_without_selection_case();
      "governor_stops": governor_stops_case();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
