// Self-checking testbench of the member_rx partition
module member_rx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import flexo_stream_pkg::*;

  localparam string MEMBER_NAME [4] = '{"W0", "W1", "P0", "P1"};

  // DESKEW_DEPTH as the partition is built: a skew of this many lane words always aligns, and two
  // words more always raise stat_deskew_error
  localparam int DESKEW_WORDS = 16;

  // Run settings
  string test_name;
  int    seed;
  real   core_period_ns;
  int    member;
  real   run_limit_ns;

  // Clocks and resets
  logic       core_clk;
  logic       core_rst_n;
  logic       test_clk;
  logic [3:0] lane_rst_n;

  // Lane sources
  bit          lane_enable [4];
  int          lane_member [4];
  int          lane_logical [4];
  int          lane_rotation [4];
  real         lane_period [4];
  real         lane_origin [4];
  int          lane_origin_position [4];
  bit          lane_valid_enable [4];
  bit          lane_clock_enable [4];
  logic        lane_clk [4];
  logic [31:0] lane_data [4];
  logic        lane_valid [4];
  int          lane_position [4];

  for (genvar n = 0; n < 4; n++) begin : lane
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
  logic [7:0]   oh_avail;
  logic [19:0]  oh_gid;
  logic         oh_update;
  logic [2:0]   cfg_frame_loss;
  logic         cfg_crc_check;
  logic [7:0]   scan_out;

  member_rx dut (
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
    .oh_avail            (oh_avail),
    .oh_gid              (oh_gid),
    .oh_update           (oh_update),
    .cfg_frame_loss      (cfg_frame_loss),
    .cfg_crc_check       (cfg_crc_check),
    .test_clk            (test_clk),
    .scan_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  // Reporting
  int error_count;

  function automatic string now_text();
    return $sformatf("%.1f", $realtime);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("BENCH FAIL t=%s %s", now_text(), message);
    end
  endfunction

  function automatic void stim(string text);
    $display("STIM t=%s %s", now_text(), text);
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
  initial begin
    core_clk = 1'b0;
    forever begin
      #(0.5 * core_period_ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    test_clk = 1'b0;
    forever begin
      #5.0;
      test_clk = ~test_clk;
    end
  end

  // Monitor state, sampled at the falling edge of core_clk
  bit     monitor_on;
  longint cycle;
  bit     previous_valid;
  int     previous_position;
  int     idle_cycles;
  int     beats_since_unlock;
  bit     locked_seen;
  longint lock_count;
  longint unlock_count;
  int     crc_pulses;
  int     deskew_pulses;
  bit     deskew_errors_allowed;
  int     last_update_mfas;
  longint last_update_cycle;
  int     pending_header_mfas;
  longint pending_header_cycle;
  int     mismatch_cycles;
  int     map_stable [4];
  longint unlock_deadline;
  bit     measure_on;
  longint measured_beats;
  int     wrap_count;

  initial begin
    monitor_on = 1'b0;
    cycle = 0;
    previous_valid = 1'b0;
    previous_position = 0;
    idle_cycles = 0;
    beats_since_unlock = FRAME_BEATS;
    locked_seen = 1'b0;
    lock_count = 0;
    unlock_count = 0;
    crc_pulses = 0;
    deskew_pulses = 0;
    deskew_errors_allowed = 1'b0;
    last_update_mfas = -1;
    last_update_cycle = 0;
    pending_header_mfas = -1;
    pending_header_cycle = 0;
    mismatch_cycles = 0;
    map_stable = '{default: 0};
    unlock_deadline = 0;
    measure_on = 1'b0;
    measured_beats = 0;
    wrap_count = 0;
    error_count = 0;
  end

  function automatic int newest_position();
    int newest;
    newest = lane_position[0];
    for (int n = 1; n < 4; n++) begin
      if (distance(lane_position[n], newest) > 0) begin
        newest = lane_position[n];
      end
    end
    return newest;
  endfunction

  always @(negedge core_clk) begin
    if (monitor_on) begin
      cycle++;

      // every beat while locked, and positions without a slip
      if (beat_valid && beat_locked) begin
        logic [127:0] expected;
        int lag;
        if (previous_valid && beat_pos != 21'(wrap(longint'(previous_position) + 1))) begin
          fail($sformatf("beat_pos %0d after %0d while locked", beat_pos, previous_position));
          trace($sformatf("kind=jump from=%0d to=%0d", previous_position, beat_pos));
        end
        expected = member_beat(member, int'(beat_pos));
        if (beat_data !== expected) begin
          fail($sformatf("beat at %0d is %h, expected %h", beat_pos, beat_data, expected));
        end
        lag = distance(newest_position(), int'(beat_pos));
        if (lag < 0 || lag > 400) begin
          fail($sformatf("beat_pos %0d is %0d beats from the lanes' newest word", beat_pos, lag));
        end
        if (beat_of(int'(beat_pos)) == 1 && (!beat_has_error(member, int'(beat_pos)) || !cfg_crc_check)) begin
          pending_header_mfas = mfas_of(int'(beat_pos));
          pending_header_cycle = cycle;
        end
        if (previous_valid && beat_pos == 0) begin
          wrap_count++;
          trace($sformatf("kind=status event=wrap from=%0d to=0", previous_position));
        end
        previous_valid = 1'b1;
        previous_position = int'(beat_pos);
        if (measure_on) begin
          measured_beats++;
        end
      end
      if (!beat_locked) begin
        previous_valid = 1'b0;
      end

      // lock transitions
      if (beat_locked && !locked_seen) begin
        lock_count++;
        if (beats_since_unlock < FRAME_BEATS) begin
          fail($sformatf("beat_locked returned %0d beats after it fell, without a new multiframe lock",
                         beats_since_unlock));
        end
      end
      if (!beat_locked && locked_seen) begin
        unlock_count++;
        beats_since_unlock = 0;
      end
      if (!beat_locked && beat_valid && beats_since_unlock < FRAME_BEATS) begin
        beats_since_unlock++;
      end
      locked_seen = beat_locked;

      // no-beat timeout
      if (beat_locked && !beat_valid) begin
        idle_cycles++;
        if (idle_cycles == 34) begin
          fail("beat_locked held through 34 cycles without a beat");
        end
      end else begin
        idle_cycles = 0;
      end

      // unlock promised by a lane reset
      if (unlock_deadline != 0 && cycle > unlock_deadline) begin
        if (beat_locked) begin
          fail("beat_locked still high 4 cycles after a lane reset was asserted");
        end
        unlock_deadline = 0;
      end

      // lock states agree
      if ((beat_locked && !stat_mf_locked) || (stat_mf_locked && !stat_frame_locked)) begin
        mismatch_cycles++;
        if (mismatch_cycles == 8) begin
          fail($sformatf("beat_locked %b with frame lock %b and multiframe lock %b", beat_locked,
                         stat_frame_locked, stat_mf_locked));
        end
      end else begin
        mismatch_cycles = 0;
      end

      // lane map once deskewed
      for (int n = 0; n < 4; n++) begin
        if (stat_deskew_aligned && stat_lane_locked[n]) begin
          map_stable[n]++;
          if (map_stable[n] == 16 && stat_lane_map[2 * n +: 2] != 2'(lane_logical[n])) begin
            fail($sformatf("stat_lane_map of lane %0d is %0d, expected %0d", n, stat_lane_map[2 * n +: 2],
                           lane_logical[n]));
          end
        end else begin
          map_stable[n] = 0;
        end
      end

      // error pulses
      if (stat_crc_error) begin
        crc_pulses++;
      end
      if (stat_deskew_error) begin
        deskew_pulses++;
        if (!deskew_errors_allowed) begin
          fail("stat_deskew_error with the lane skew inside the tolerance");
        end
      end

      // captured overhead
      if (oh_update) begin
        int frame_mfas;
        int age;
        frame_mfas = int'(oh_mfas);
        age = distance(newest_position(), frame_mfas * FRAME_BEATS + 1);
        if (oh_stat != header_stat(member, frame_mfas) || oh_iid != header_iid(member) ||
            oh_map != header_map(frame_mfas) || oh_gid != header_gid(member, frame_mfas) ||
            oh_avail != header_avail(member, frame_mfas)) begin
          fail($sformatf("overhead of MFAS %0d does not match its header", frame_mfas));
        end
        if (cfg_crc_check && beat_has_error(member, frame_mfas * FRAME_BEATS + 1)) begin
          fail($sformatf("overhead taken from frame %0d, whose CRC fails", frame_mfas));
        end
        if (age < 0 || age > 600) begin
          fail($sformatf("overhead of MFAS %0d is %0d beats old", frame_mfas, age));
        end
        last_update_mfas = frame_mfas;
        last_update_cycle = cycle;
      end
      if (pending_header_mfas >= 0) begin
        if (last_update_mfas == pending_header_mfas && last_update_cycle + 64 >= pending_header_cycle) begin
          pending_header_mfas = -1;
        end else if (cycle > pending_header_cycle + 64) begin
          fail($sformatf("no oh_update for the good header of MFAS %0d", pending_header_mfas));
          pending_header_mfas = -1;
        end
      end
    end
  end

  // Stimulus helpers
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
    @(negedge core_clk);
  endtask

  task automatic wait_lock(real limit_us, string what);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!(locked_seen && beat_locked)) begin
      @(negedge core_clk);
      if ($realtime > deadline) begin
        fail($sformatf("no beat_locked within %.1f us %s", limit_us, what));
        finish_run();
      end
    end
    trace($sformatf("kind=status beat_locked=1 lanes=%b map=%h", stat_lane_locked, stat_lane_map));
  endtask

  task automatic expect_locked_through(real time_ns, string what);
    longint unlocks;
    unlocks = unlock_count;
    wait_ns(time_ns);
    if (unlock_count != unlocks || !beat_locked) begin
      fail($sformatf("beat_locked fell %s", what));
    end
  endtask

  task automatic configure(real ppm, int first_mfas, int first_beat, real skew_ns [4], int rotation [4],
                           int logical [4]);
    real period;
    period = LANE_PERIOD_NS / (1.0 + ppm * 1.0e-6);
    stim($sformatf("kind=lane_ppm member=%s value=%0d", MEMBER_NAME[member], $rtoi(ppm)));
    for (int n = 0; n < 4; n++) begin
      lane_member[n] = member;
      lane_logical[n] = logical[n];
      lane_rotation[n] = rotation[n];
      lane_period[n] = period;
      lane_origin[n] = 30.0 + skew_ns[n];
      lane_origin_position[n] = first_mfas * FRAME_BEATS + first_beat;
      lane_valid_enable[n] = 1'b1;
      lane_clock_enable[n] = 1'b1;
      lane_enable[n] = 1'b1;
      stim($sformatf("kind=lane_delay lane=%0d logical=%0d rotation=%0d skew_ns=%.3f", 4 * member + n,
                     logical[n], rotation[n], skew_ns[n]));
    end
  endtask

  function automatic void random_lanes(output int rotation [4], output int logical [4]);
    for (int n = 0; n < 4; n++) begin
      rotation[n] = random_range(0, 31);
      logical[n] = n;
    end
    for (int n = 3; n > 0; n--) begin
      int other;
      int swap;
      other = random_range(0, n);
      swap = logical[n];
      logical[n] = logical[other];
      logical[other] = swap;
    end
  endfunction

  task automatic power_up();
    core_rst_n = 1'b0;
    lane_rst_n = 4'h0;
    cfg_frame_loss = 3'd3;
    cfg_crc_check = 1'b1;
    stim("kind=reset domain=core value=0");
    cycles(20);
    core_rst_n = 1'b1;
    lane_rst_n = 4'hF;
    stim("kind=reset domain=core value=1");
    cycles(8);
    monitor_on = 1'b1;
  endtask

  // Lane reset alone, with lane words flowing before, during and in the first cycle after it
  task automatic lane_reset(int n);
    stim($sformatf("kind=reset domain=lane lane=%0d value=0", 4 * member + n));
    @(negedge lane_clk[n]);
    lane_rst_n[n] = 1'b0;
    unlock_deadline = cycle + 4;
    repeat (12) @(posedge lane_clk[n]);
    @(negedge lane_clk[n]);
    lane_rst_n[n] = 1'b1;
    stim($sformatf("kind=reset domain=lane lane=%0d value=1", 4 * member + n));
    if (!lane_valid[n]) begin
      fail("lane word missing in the first cycle after the lane reset");
    end
    map_stable[n] = 0;
  endtask

  // Core reset alone: the lane aligners stay locked and the member relocks
  task automatic core_reset();
    stim("kind=reset domain=core value=0");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(3);
    monitor_on = 1'b0;
    cycles(5);
    for (int count = 0; count < 8; count++) begin
      if (beat_locked || beat_valid || stat_mf_locked) begin
        fail("member outputs not cleared during core_rst_n");
      end
      cycles(1);
    end
    core_rst_n = 1'b1;
    stim("kind=reset domain=core value=1");
    locked_seen = 1'b0;
    previous_valid = 1'b0;
    beats_since_unlock = FRAME_BEATS;
    map_stable = '{default: 0};
    monitor_on = 1'b1;
    cycles(64);
    if (stat_lane_locked != 4'hF) begin
      fail($sformatf("lane lock %b 64 cycles after core_rst_n alone", stat_lane_locked));
    end
  endtask

  // Header CRC error in the next frame whose header no lane has sent yet
  function automatic int next_header(int frames_ahead);
    int newest;
    newest = newest_position();
    return wrap(longint'((newest + 40) / FRAME_BEATS + 1 + frames_ahead) * FRAME_BEATS + 1);
  endfunction

  task automatic crc_errors(int count, int frames_ahead);
    int first;
    first = next_header(frames_ahead);
    add_error(member, first, (count - 1) * FRAME_BEATS + 1, 4'b1000, ERROR_CRC);
    trace($sformatf("kind=status injected=crc_error member=%s mfas=%0d frames=%0d", MEMBER_NAME[member],
                    mfas_of(first), count));
  endtask

  task automatic wait_past(int position);
    while (distance(newest_position(), position) < 200) begin
      cycles(16);
    end
    cycles(400);
  endtask

  // Tests
  task automatic run_workload();
    int rotation [4];
    int logical [4];
    real skew [4];
    real window_start;
    real window_ns;
    random_lanes(rotation, logical);
    for (int n = 0; n < 4; n++) begin
      skew[n] = real'(random_range(0, 6000)) / 1000.0;
    end
    configure(0.0, 251, 5200, skew, rotation, logical);
    power_up();
    wait_lock(32.0, "from power-up");
    wait_ns(1000.0);
    measure_on = 1'b1;
    measured_beats = 0;
    window_start = $realtime;
    expect_locked_through(12000.0, "in the workload window");
    measure_on = 1'b0;
    window_ns = $realtime - window_start;
    $display("FIGURE member_gbps %.3f", real'(measured_beats) * 128.0 / window_ns);
    if (wrap_count == 0) begin
      fail("no multiframe wrap while locked");
    end
  endtask

  task automatic run_tolerance(real ppm, bit reverse, int reset_lane);
    int rotation [4];
    int logical [4];
    real skew [4];
    real full;
    random_lanes(rotation, logical);
    if (reverse) begin
      rotation = '{31, 16, 0, 1};
    end else begin
      rotation = '{1, 0, 31, 7};
    end
    // the latest lane's edges fall just before the earliest lane's, by a little or by half a cycle
    full = real'(DESKEW_WORDS) * LANE_PERIOD_NS / (1.0 + ppm * 1.0e-6) - (reverse ? 0.6 : 0.05);
    for (int n = 0; n < 4; n++) begin
      skew[n] = real'(random_range(1000, 12000)) / 1000.0;
    end
    skew[reverse ? 3 : 0] = 0.0;
    skew[reverse ? 0 : 3] = full;
    configure(ppm, 253, 5300, skew, rotation, logical);
    power_up();
    wait_lock(32.0, "with full lane skew");
    expect_locked_through(8000.0, "with full lane skew");
    lane_reset(reset_lane);
    wait_lock(40.0, "after a lane reset");
    expect_locked_through(3000.0, "after relock");
  endtask

  task automatic run_skew_beyond();
    int rotation [4];
    int logical [4];
    real skew [4];
    random_lanes(rotation, logical);
    skew = '{0.0, 5.0, 9.0, real'(DESKEW_WORDS + 2) * LANE_PERIOD_NS};
    deskew_errors_allowed = 1'b1;
    configure(0.0, 254, 5300, skew, rotation, logical);
    power_up();
    wait_ns(20000.0);
    if (deskew_pulses == 0) begin
      fail($sformatf("no stat_deskew_error with a lane skew of %0d words", DESKEW_WORDS + 2));
    end
    if (lock_count != 0) begin
      fail($sformatf("beat_locked with a lane skew of %0d words", DESKEW_WORDS + 2));
    end
    trace($sformatf("kind=status deskew_errors=%0d lanes=%b", deskew_pulses, stat_lane_locked));

    // hold back the early lanes by four words, which brings the skew inside the tolerance
    stim($sformatf("kind=valid_stop member=%s lanes=0,1,2 words=4", MEMBER_NAME[member]));
    for (int n = 0; n < 3; n++) begin
      lane_valid_enable[n] = 1'b0;
    end
    repeat (4) @(posedge lane_clk[0]);
    #0.3;
    for (int n = 0; n < 3; n++) begin
      lane_valid_enable[n] = 1'b1;
    end
    wait_ns(200.0);
    deskew_errors_allowed = 1'b0;
    wait_lock(32.0, "after the skew came back inside the tolerance");
    expect_locked_through(3000.0, "after the skew came back inside the tolerance");
  endtask

  task automatic run_lane_resets();
    int rotation [4];
    int logical [4];
    real skew [4];
    random_lanes(rotation, logical);
    for (int n = 0; n < 4; n++) begin
      skew[n] = real'(random_range(0, 10000)) / 1000.0;
    end
    configure(-100.0, 254, 5000, skew, rotation, logical);
    power_up();
    wait_lock(32.0, "from power-up");
    lane_reset(0);
    wait_lock(40.0, "after the reset of lane 0");
    expect_locked_through(2000.0, "after relock");
    lane_reset(3);
    wait_lock(40.0, "after the reset of lane 3");
    expect_locked_through(2000.0, "after relock");
  endtask

  task automatic run_core_reset();
    int rotation [4];
    int logical [4];
    real skew [4];
    random_lanes(rotation, logical);
    for (int n = 0; n < 4; n++) begin
      skew[n] = real'(random_range(0, 8000)) / 1000.0;
    end
    configure(100.0, 254, 4000, skew, rotation, logical);
    power_up();
    wait_lock(32.0, "from power-up");
    wait_ns(2000.0);
    core_reset();
    wait_lock(32.0, "after core_rst_n alone");
    expect_locked_through(3000.0, "after relock");
  endtask

  task automatic run_crc_errors();
    int rotation [4];
    int logical [4];
    real skew [4];
    int pulses;
    int first;
    random_lanes(rotation, logical);
    for (int n = 0; n < 4; n++) begin
      skew[n] = real'(random_range(0, 8000)) / 1000.0;
    end
    configure(0.0, 254, 5300, skew, rotation, logical);
    power_up();
    cfg_frame_loss = 3'd2;
    stim("kind=apb_write addr=0x01c data=0x00000012");
    wait_lock(32.0, "from power-up");

    // one bad header keeps lock and the last good overhead
    pulses = crc_pulses;
    crc_errors(1, 0);
    first = error_events[error_events.size() - 1].first;
    wait_past(first);
    if (crc_pulses != pulses + 1) begin
      fail($sformatf("%0d stat_crc_error pulses for one bad header", crc_pulses - pulses));
    end
    expect_locked_through(1000.0, "after a single bad header with cfg_frame_loss 2");

    // two in a row drop frame lock, after a good frame that clears the count
    pulses = crc_pulses;
    crc_errors(2, 1);
    first = error_events[error_events.size() - 1].first;
    wait_past(wrap(longint'(first) + FRAME_BEATS));
    if (crc_pulses != pulses + 2) begin
      fail($sformatf("%0d stat_crc_error pulses for two bad headers", crc_pulses - pulses));
    end
    if (beat_locked || stat_frame_locked) begin
      fail("lock held after cfg_frame_loss bad headers in a row");
    end
    wait_lock(32.0, "after frame loss on bad headers");

    // with the check off, bad headers neither count nor act
    cfg_crc_check = 1'b0;
    stim("kind=apb_write addr=0x01c data=0x00000002");
    pulses = crc_pulses;
    crc_errors(3, 0);
    first = error_events[error_events.size() - 1].first;
    wait_past(wrap(longint'(first) + 2 * FRAME_BEATS));
    if (crc_pulses != pulses) begin
      fail("stat_crc_error with cfg_crc_check low");
    end
    expect_locked_through(500.0, "on bad headers with cfg_crc_check low");
  endtask

  task automatic run_lane_lock_loss();
    int rotation [4];
    int logical [4];
    real skew [4];
    int first;
    int lost_lane;
    random_lanes(rotation, logical);
    for (int n = 0; n < 4; n++) begin
      skew[n] = real'(random_range(0, 8000)) / 1000.0;
    end
    configure(0.0, 254, 5300, skew, rotation, logical);
    power_up();
    wait_lock(32.0, "from power-up");

    // one missing marker is tolerated
    first = next_header(0) - 1;
    add_error(member, first, 1, 4'b0100, ERROR_MARKER);
    trace($sformatf("kind=status injected=marker_loss member=%s logical=2 frames=1", MEMBER_NAME[member]));
    wait_past(first);
    expect_locked_through(1000.0, "after one missing marker");

    // three in a row lose the lane, then it relocks
    lost_lane = 0;
    for (int n = 0; n < 4; n++) begin
      if (logical[n] == 1) begin
        lost_lane = n;
      end
    end
    deskew_errors_allowed = 1'b1;
    first = next_header(0) - 1;
    add_error(member, first, 2 * FRAME_BEATS + 1, 4'b0010, ERROR_MARKER);
    trace($sformatf("kind=status injected=marker_loss member=%s logical=1 frames=3", MEMBER_NAME[member]));
    wait_past(wrap(longint'(first) + 2 * FRAME_BEATS));
    cycles(200);
    if (stat_lane_locked[lost_lane]) begin
      fail($sformatf("lane %0d still locked after three frames without its marker", lost_lane));
    end
    if (beat_locked || stat_frame_locked) begin
      fail("member still locked after three frames without a marker beat");
    end
    trace($sformatf("kind=status lanes=%b frame_locked=%b", stat_lane_locked, stat_frame_locked));
    wait_lock(40.0, "after the lane's markers returned");
    deskew_errors_allowed = 1'b0;
    expect_locked_through(2000.0, "after relock");
  endtask

  // Two lanes with the same logical lane number, then the second is given its own and relocks
  task automatic run_duplicate_lane();
    int rotation [4];
    int logical [4];
    real skew [4];
    int missing;
    random_lanes(rotation, logical);
    for (int n = 0; n < 4; n++) begin
      skew[n] = real'(random_range(0, 6000)) / 1000.0;
    end
    missing = logical[2];
    logical[2] = logical[0];
    deskew_errors_allowed = 1'b1;
    configure(0.0, 254, 5300, skew, rotation, logical);
    power_up();
    wait_ns(20000.0);
    if (deskew_pulses == 0) begin
      fail("no stat_deskew_error with two lanes on one logical lane number");
    end
    if (lock_count != 0) begin
      fail("beat_locked with two lanes on one logical lane number");
    end
    trace($sformatf("kind=status deskew_errors=%0d lanes=%b map=%h", deskew_pulses, stat_lane_locked,
                    stat_lane_map));

    lane_logical[2] = missing;
    stim($sformatf("kind=lane_delay lane=%0d logical=%0d", 4 * member + 2, missing));
    lane_reset(2);
    wait_lock(40.0, "after lane 2 took its own logical lane number");
    deskew_errors_allowed = 1'b0;
    expect_locked_through(2000.0, "after relock");
  endtask

  // A lane that stops delivering, then the other lanes stop as long, so the skew is as before
  task automatic run_lane_stop(bit stop_clock);
    int rotation [4];
    int logical [4];
    real skew [4];
    longint unlocks;
    longint stop_cycle;
    random_lanes(rotation, logical);
    for (int n = 0; n < 4; n++) begin
      skew[n] = real'(random_range(0, 6000)) / 1000.0;
    end
    configure(stop_clock ? 100.0 : -100.0, 254, 5300, skew, rotation, logical);
    power_up();
    wait_lock(32.0, "from power-up");
    wait_ns(1500.0);

    deskew_errors_allowed = 1'b1;
    unlocks = unlock_count;
    stim($sformatf("kind=valid_stop lane=%0d clock=%0d ns=60", 4 * member + 2, stop_clock));
    if (stop_clock) begin
      lane_clock_enable[2] = 1'b0;
    end else begin
      lane_valid_enable[2] = 1'b0;
    end
    stop_cycle = cycle;
    while (unlock_count == unlocks && cycle < stop_cycle + 60) begin
      cycles(1);
    end
    if (unlock_count == unlocks) begin
      fail("beat_locked held 60 cycles after a lane stopped");
    end else if (cycle > stop_cycle + 48) begin
      fail($sformatf("beat_locked fell %0d cycles after a lane stopped", cycle - stop_cycle));
    end
    while (cycle < stop_cycle + 60) begin
      cycles(1);
    end
    lane_clock_enable[2] = 1'b1;
    lane_valid_enable[2] = 1'b1;
    for (int n = 0; n < 4; n++) begin
      if (n != 2) begin
        lane_valid_enable[n] = 1'b0;
      end
    end
    stim($sformatf("kind=valid_stop member=%s lanes=0,1,3 ns=60", MEMBER_NAME[member]));
    wait_ns(60.0);
    for (int n = 0; n < 4; n++) begin
      lane_valid_enable[n] = 1'b1;
    end
    wait_lock(40.0, "after the lane resumed");
    deskew_errors_allowed = 1'b0;
    expect_locked_through(2000.0, "after relock");
  endtask

  // Watchdog
  initial begin
    run_limit_ns = 160000.0;
    #1;
    #(run_limit_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    lane_rst_n = 4'h0;
    core_rst_n = 1'b0;
    cfg_frame_loss = 3'd3;
    cfg_crc_check = 1'b1;
    for (int n = 0; n < 4; n++) begin
      lane_enable[n] = 1'b0;
      lane_member[n] = 0;
      lane_logical[n] = n;
      lane_rotation[n] = 0;
      lane_period[n] = LANE_PERIOD_NS;
      lane_origin[n] = 0.0;
      lane_origin_position[n] = 0;
      lane_valid_enable[n] = 1'b1;
      lane_clock_enable[n] = 1'b1;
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
    member = seed % 4;
    $display("SCENARIO run=%s seed=%0d", test_name, seed);

    case (test_name)
      "workload": run_workload();
      "tolerance": run_tolerance(100.0, 1'b0, 1);
      "tolerance_reverse": run_tolerance(-100.0, 1'b1, 2);
      "skew_beyond": run_skew_beyond();
      "lane_reset": run_lane_resets();
      "core_reset": run_core_reset();
      "crc_errors": run_crc_errors();
      "lane_lock_loss": run_lane_lock_loss();
      "duplicate_lane": run_duplicate_lane();
      "valid_stop": run_lane_stop(1'b0);
      "clock_stop": run_lane_stop(1'b1);
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
