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
  logic       scan_mode;
  bit         core_clock_on;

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
    .scan_mode           (scan_mode),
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
  // The scan run stops core_clk, since test_clk then drives every register.
  initial begin
    core_clk = 1'b0;
    forever begin
      #(0.5 * core_period_ns);
      if (core_clock_on) begin
        core_clk = ~core_clk;
      end
    end
  end

  // test_clk runs only in the scan run: a quiet test_clk keeps the clock muxes from waking the
  // simulator on its edges in every other run.
  initial begin
    test_clk = 1'b0;
    forever begin
      #5.0;
      if (!core_clock_on) begin
        test_clk = ~test_clk;
      end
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
  int     beat_gap;
  int     gap_longest;
  int     gap_at_unlock;
  int     stream_next;
  bit     stream_marker;
  logic [3:0] lock_seen_locked = 4'h0;
  int     lock_changes [4] = '{default: 0};
  real    lock_change_ns [4];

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
    beat_gap = 0;
    gap_longest = 0;
    gap_at_unlock = 0;
    stream_next = -1;
    stream_marker = 1'b0;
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

  // Both beat checks ask for the same position in turn, so the last expected beat is kept
  int           expected_position = -1;
  int           expected_events = -1;
  logic [127:0] expected_beat;

  function automatic logic [127:0] expected_member_beat(int position);
    if (position != expected_position || error_events.size() != expected_events) begin
      expected_position = position;
      expected_events = error_events.size();
      expected_beat = member_beat(member, position);
    end
    return expected_beat;
  endfunction

  function automatic bit is_marker_beat(logic [127:0] beat);
    for (int lane = 0; lane < 4; lane++) begin
      if (beat[32 * lane +: 32] != (MARKER | 32'(lane))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Position of a beat whose four words carry payload codes of one position in lane order
  function automatic bit payload_beat(logic [127:0] beat, output int position);
    int decoded_member;
    int decoded_position;
    int decoded_lane;
    position = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (!payload_fields(beat[32 * lane +: 32], decoded_member, decoded_position, decoded_lane) ||
          decoded_lane != lane || (lane != 0 && decoded_position != position)) begin
        return 1'b0;
      end
      position = decoded_position;
    end
    return 1'b1;
  endfunction

  // Beat order, locked or not
  // Every beat of an alignment is a member beat one position after the one before. The position is
  // found again after each alignment from the header that follows the marker beat, or from a payload
  // beat, and beats that carry neither are passed over until then.
  function automatic void check_stream();
    int position;
    if (stream_next >= 0) begin
      position = stream_next;
    end else if (stream_marker && beat_data[127:112] == 16'b0) begin
      position = frame_of_header(member, int'(beat_data[31:24]), newest_position()) * FRAME_BEATS + 1;
    end else if (!payload_beat(beat_data, position)) begin
      stream_marker = is_marker_beat(beat_data);
      return;
    end
    stream_marker = 1'b0;
    if (beat_data !== expected_member_beat(position)) begin
      fail($sformatf("beat %h out of order, expected position %0d: %h", beat_data, position,
                     expected_member_beat(position)));
      stream_next = -1;
      return;
    end
    stream_next = wrap(longint'(position) + 1);
  endfunction

  always @(negedge core_clk) begin
    if (stat_lane_locked !== lock_seen_locked) begin
      for (int n = 0; n < 4; n++) begin
        if (stat_lane_locked[n] !== lock_seen_locked[n]) begin
          lock_changes[n]++;
          lock_change_ns[n] = $realtime;
        end
      end
      lock_seen_locked = stat_lane_locked;
    end
    if (!monitor_on) begin
      stream_next = -1;
      stream_marker = 1'b0;
    end else begin
      cycle++;

      // beats in order, and the gaps between them
      if (beat_valid) begin
        check_stream();
        beat_gap = 0;
      end else begin
        beat_gap++;
        if (beat_gap > gap_longest) begin
          gap_longest = beat_gap;
        end
      end
      if (!stat_deskew_aligned) begin
        stream_next = -1;
      end

      // every beat while locked, and positions without a slip
      if (beat_valid && beat_locked) begin
        logic [127:0] expected;
        int lag;
        if (previous_valid && beat_pos != 21'(wrap(longint'(previous_position) + 1))) begin
          fail($sformatf("beat_pos %0d after %0d while locked", beat_pos, previous_position));
          trace($sformatf("kind=jump from=%0d to=%0d", previous_position, beat_pos));
        end
        expected = expected_member_beat(int'(beat_pos));
        if (beat_data !== expected) begin
          fail($sformatf("beat at %0d is %h, expected %h", beat_pos, beat_data, expected));
        end
        lag = distance(newest_position(), int'(beat_pos));
        if (lag < 0 || lag > 400) begin
          fail($sformatf("beat_pos %0d is %0d beats from the lanes' newest word", beat_pos, lag));
        end
        if (beat_of(int'(beat_pos)) == 1 && (!header_crc_fails(member, int'(beat_pos)) || !cfg_crc_check)) begin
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
        gap_at_unlock = beat_gap;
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

      // captured overhead, whose fields the overhead check below compares
      if (oh_update) begin
        last_update_mfas = frame_of_header(member, int'(oh_mfas), newest_position());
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

  // Captured overhead in every cycle
  // The oh_ fields and oh_update leave one register stage together, so the fields may change only
  // in a sample that shows oh_update, and they must then hold a good header's fields. The one other
  // change is the clear by core_rst_n, which acts up to three edges after the port and so is taken
  // in the four samples after it was last seen low. The scan run clocks the member on test_clk.
  localparam int RESET_SAMPLES = 4;

  logic [59:0] overhead_fields;
  logic [59:0] overhead_held;
  bit          overhead_armed = 1'b0;
  int          reset_low_samples = 0;
  int          samples_since_reset = RESET_SAMPLES;

  assign overhead_fields = {oh_mfas, oh_stat, oh_iid, oh_map, oh_avail, oh_gid};

  function automatic void check_overhead();
    int frame_mfas;
    int age;
    frame_mfas = frame_of_header(member, int'(oh_mfas), newest_position());
    age = distance(newest_position(), frame_mfas * FRAME_BEATS + 1);
    if (oh_stat != header_stat(member, frame_mfas) || oh_iid != header_iid(member) ||
        oh_map != header_map(frame_mfas) || oh_gid != header_gid(member, frame_mfas) ||
        oh_avail != header_avail(member, frame_mfas)) begin
      fail($sformatf("overhead of MFAS %0d does not match its header", frame_mfas));
    end
    if (cfg_crc_check && header_crc_fails(member, frame_mfas * FRAME_BEATS + 1)) begin
      fail($sformatf("overhead taken from frame %0d, whose CRC fails", frame_mfas));
    end
    if (age < 0 || age > 600) begin
      fail($sformatf("overhead of MFAS %0d is %0d beats old", frame_mfas, age));
    end
  endfunction

  always @(negedge core_clk or negedge test_clk) begin
    if (core_rst_n !== 1'b1) begin
      reset_low_samples++;
      samples_since_reset = 0;
    end else begin
      reset_low_samples = 0;
      if (samples_since_reset < RESET_SAMPLES) begin
        samples_since_reset++;
      end
    end
    if (reset_low_samples >= RESET_SAMPLES) begin
      overhead_armed = 1'b1;
    end

    if (overhead_armed) begin
      if (oh_update === 1'b1) begin
        check_overhead();
      end else if (overhead_fields !== overhead_held &&
                   !(samples_since_reset < RESET_SAMPLES && overhead_fields === '0)) begin
        fail($sformatf("oh_ fields (MFAS STAT IID MAP AVAIL GID) went from %h %h %h %h %h %h to %h %h %h %h %h %h without oh_update",
                       overhead_held[59:52], overhead_held[51:44], overhead_held[43:36], overhead_held[35:28],
                       overhead_held[27:20], overhead_held[19:0], oh_mfas, oh_stat, oh_iid, oh_map, oh_avail, oh_gid));
      end
    end
    overhead_held = overhead_fields;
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

  // Lane lock after a release: never before the marker that completes it is sent, and soon after
  task automatic expect_lane_lock(int n, int marker);
    while (!stat_lane_locked[n]) begin
      cycles(16);
      if (distance(lane_position[n], marker) > 100) begin
        fail($sformatf("lane %0d not locked %0d words after marker %0d", n, distance(lane_position[n], marker),
                       marker));
        return;
      end
    end
    if (distance(lane_position[n], marker) < 0) begin
      fail($sformatf("lane %0d locked with its stream at %0d, before the marker at %0d", n, lane_position[n],
                     marker));
    end
  endtask

  // Lane reset alone, with lane words flowing before, during and in the first cycle after it
  //
  // The release is placed two or three words ahead of a marker. The two lane edges after the release
  // still meet the reset inside its synchronizer, so a marker sent on one of them is lost and the
  // lane locks on the two markers after it. A marker on the third edge is the first word taken.
  task automatic lane_reset_before_marker(int n, int lead, output int marker);
    stim($sformatf("kind=reset domain=lane lane=%0d value=0", 4 * member + n));
    @(negedge lane_clk[n]);
    lane_rst_n[n] = 1'b0;
    unlock_deadline = cycle + 4;
    repeat (12) @(posedge lane_clk[n]);
    marker = wrap(longint'((lane_position[n] + lead) / FRAME_BEATS + 1) * FRAME_BEATS);
    while (distance(lane_position[n], marker) < -40) begin
      cycles(16);
    end
    do begin
      @(negedge lane_clk[n]);
    end while (lane_position[n] != wrap(longint'(marker) - lead));
    lane_rst_n[n] = 1'b1;
    stim($sformatf("kind=reset domain=lane lane=%0d value=1", 4 * member + n));
    if (!lane_valid[n]) begin
      fail("lane word missing in the first cycle after the lane reset");
    end
    map_stable[n] = 0;
  endtask

  task automatic lane_reset(int n, bit marker_in_reset);
    int marker;
    lane_reset_before_marker(n, marker_in_reset ? 2 : 3, marker);
    expect_lane_lock(n, wrap(longint'(marker) + (marker_in_reset ? 2 : 1) * FRAME_BEATS));
  endtask

  // A lane that confirms its first marker after a reset while the member's lane clocks stop, and
  // that comes back with another bit rotation. The marker at the expected word then shows at a new
  // offset, so the lane takes that offset and locks on the marker after it.
  task automatic lane_reset_new_rotation(int n);
    int marker;
    lane_reset_before_marker(n, 3, marker);
    while (distance(lane_position[n], wrap(longint'(marker) + 300)) < 0) begin
      cycles(16);
    end
    stim($sformatf("kind=valid_stop member=%s lanes=0,1,2,3 clock=1 ns=60", MEMBER_NAME[member]));
    for (int k = 0; k < 4; k++) begin
      lane_clock_enable[k] = 1'b0;
    end
    wait_ns(60.0);
    lane_rotation[n] = (lane_rotation[n] + 11) % 32;
    stim($sformatf("kind=lane_delay lane=%0d rotation=%0d", 4 * member + n, lane_rotation[n]));
    for (int k = 0; k < 4; k++) begin
      lane_clock_enable[k] = 1'b1;
    end
    expect_lane_lock(n, wrap(longint'(marker) + 2 * FRAME_BEATS));
  endtask

  // Core reset alone: the lane aligners stay locked and the member relocks
  //
  // The reset acts in core_clk behind the two stages of its synchronizer, on assertion and on
  // release, and stat_lane_locked shows both edges from its output register.
  task automatic core_reset();
    stim("kind=reset domain=core value=0");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int count = 1; count <= 3; count++) begin
      @(negedge core_clk);
      if (count <= 2 && (stat_lane_locked != 4'hF || !beat_locked)) begin
        fail($sformatf("core_rst_n acted %0d core cycles after the port, inside its synchronizer", count));
      end
    end
    if (stat_lane_locked != 4'h0 || beat_locked || beat_valid || stat_frame_locked || stat_mf_locked ||
        stat_deskew_aligned) begin
      fail($sformatf("lanes %b, beat_locked %b, beat_valid %b, locks %b%b, aligned %b three cycles into core_rst_n",
                     stat_lane_locked, beat_locked, beat_valid, stat_frame_locked, stat_mf_locked,
                     stat_deskew_aligned));
    end
    monitor_on = 1'b0;
    for (int count = 0; count < 8; count++) begin
      if (beat_locked || beat_valid || stat_mf_locked || stat_lane_locked != 4'h0) begin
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
    for (int count = 1; count <= 3; count++) begin
      cycles(1);
      if (count <= 2 && stat_lane_locked != 4'h0) begin
        fail($sformatf("stat_lane_locked %b %0d core cycles after core_rst_n rose, inside its synchronizer",
                       stat_lane_locked, count));
      end
    end
    if (stat_lane_locked != 4'hF) begin
      fail($sformatf("lane lock %b three core cycles after core_rst_n alone", stat_lane_locked));
    end
  endtask

  // Releases next to the markers
  //
  // The lane that a release is timed on follows the earliest lane by six words, and the two other
  // lanes follow it by four and eight more, so the releases split the marker set. After a lane
  // reset the deskew starts again about eight core cycles after the release, and after core_rst_n
  // each lane takes the words that it sends from about the second edge after the release. Either
  // way the earliest lane's marker has gone by and the last two lanes' markers are still to come.
  localparam int SPLIT_WORDS [4] = '{6, 10, 14, 0};
  localparam real FRAME_NS = real'(FRAME_BEATS) * LANE_PERIOD_NS;

  task automatic sent_at(int n, int position, output real time_ns);
    do begin
      @(negedge lane_clk[n]);
    end while (lane_position[n] != position);
    time_ns = $realtime;
  endtask

  // Delay of each lane in words, from the times at which the lanes send one position
  task automatic lane_delays(output real delay [4]);
    real sent [4];
    real earliest;
    int position;
    position = wrap(longint'(newest_position()) + 40);
    fork
      sent_at(0, position, sent[0]);
      sent_at(1, position, sent[1]);
      sent_at(2, position, sent[2]);
      sent_at(3, position, sent[3]);
    join
    earliest = sent[0];
    for (int n = 1; n < 4; n++) begin
      if (sent[n] < earliest) begin
        earliest = sent[n];
      end
    end
    for (int n = 0; n < 4; n++) begin
      delay[n] = (sent[n] - earliest) / lane_period[n];
    end
  endtask

  // Hold the lanes back until they follow the earliest lane by the split delays, counted from the
  // lane that the releases are timed on. The lane that is furthest behind its place is not held.
  task automatic split_lanes(int timed);
    real delay [4];
    real ahead;
    int hold [4];
    lane_delays(delay);
    ahead = -1.0e9;
    for (int step = 0; step < 4; step++) begin
      if (delay[(timed + step) % 4] - real'(SPLIT_WORDS[step]) > ahead) begin
        ahead = delay[(timed + step) % 4] - real'(SPLIT_WORDS[step]);
      end
    end
    for (int step = 0; step < 4; step++) begin
      hold[(timed + step) % 4] = $rtoi(real'(SPLIT_WORDS[step]) + ahead - delay[(timed + step) % 4] + 0.5);
    end
    shift_lanes(hold);
    lane_delays(delay);
    trace($sformatf("kind=status lane_words=%.2f,%.2f,%.2f,%.2f", delay[0], delay[1], delay[2], delay[3]));
    for (int step = 0; step < 4; step++) begin
      if (delay[(timed + step) % 4] < real'(SPLIT_WORDS[step]) - 0.6 ||
          delay[(timed + step) % 4] > real'(SPLIT_WORDS[step]) + 0.6) begin
        fail($sformatf("lane %0d follows the earliest lane by %.2f words, not %0d", (timed + step) % 4,
                       delay[(timed + step) % 4], SPLIT_WORDS[step]));
      end
    end
  endtask

  // First marker of a lane at least 100 words ahead of its stream
  function automatic int next_marker(int n);
    return wrap(longint'((lane_position[n] + 100) / FRAME_BEATS + 1) * FRAME_BEATS);
  endfunction

  // Deskew alignment and beat_locked back within a bound from a release
  task automatic expect_recovery(real release_ns, real bound_ns, string what);
    real aligned_ns;
    aligned_ns = -1.0;
    while (!(locked_seen && beat_locked)) begin
      @(negedge core_clk);
      if (aligned_ns < 0.0 && stat_deskew_aligned) begin
        aligned_ns = $realtime;
      end
      if ($realtime > release_ns + bound_ns) begin
        fail($sformatf("no %s within %.1f us %s", aligned_ns < 0.0 ? "deskew alignment" : "beat_locked",
                       bound_ns / 1000.0, what));
        return;
      end
    end
    trace($sformatf("kind=status aligned_us=%.2f locked_us=%.2f", (aligned_ns - release_ns) / 1000.0,
                    ($realtime - release_ns) / 1000.0));
  endtask

  // Lane reset released on the edge that sends the word at an offset from the lane's marker
  //
  // The lane takes its marker in hunt only when it comes on the third edge after the release, as
  // in lane_reset_before_marker, and otherwise locks two frames later.
  task automatic lane_release_at_marker(int n, int offset);
    int marker;
    real release_ns;
    string what;
    marker = next_marker(n);
    what = $sformatf("after lane %0d was released %0d words from its marker", n, offset);
    while (distance(lane_position[n], marker) < -60) begin
      cycles(16);
    end
    stim($sformatf("kind=reset domain=lane lane=%0d value=0", 4 * member + n));
    @(negedge lane_clk[n]);
    lane_rst_n[n] = 1'b0;
    unlock_deadline = cycle + 4;
    do begin
      @(negedge lane_clk[n]);
    end while (lane_position[n] != wrap(longint'(marker) + offset - 1));
    lane_rst_n[n] = 1'b1;
    release_ns = $realtime;
    stim($sformatf("kind=reset domain=lane lane=%0d value=1", 4 * member + n));
    trace($sformatf("kind=status lane=%0d offset=%0d marker=%0d", 4 * member + n, offset, marker));
    if (!lane_valid[n]) begin
      fail("lane word missing in the first cycle after the lane reset");
    end
    if (stat_deskew_aligned || beat_locked) begin
      fail($sformatf("deskew alignment %b and beat_locked %b at the release of lane %0d", stat_deskew_aligned,
                     beat_locked, n));
    end
    map_stable[n] = 0;
    fork
      expect_lane_lock(n, wrap(longint'(marker) + (offset == -2 ? 1 : 2) * FRAME_BEATS));
      expect_recovery(release_ns, 6.0 * FRAME_NS, what);
    join
  endtask

  // core_rst_n released on the edge at which a lane sends the word at an offset from its marker
  task automatic core_release_at_marker(int timed, int offset);
    int marker;
    real release_ns;
    string what;
    marker = next_marker(timed);
    what = $sformatf("after core_rst_n was released %0d words from the marker of lane %0d", offset, timed);
    while (distance(lane_position[timed], marker) < -40) begin
      cycles(16);
    end
    stim("kind=reset domain=core value=0");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(3);
    if (stat_lane_locked != 4'h0 || beat_locked || beat_valid || stat_deskew_aligned) begin
      fail($sformatf("lanes %b, beat_locked %b, beat_valid %b, aligned %b three cycles into core_rst_n",
                     stat_lane_locked, beat_locked, beat_valid, stat_deskew_aligned));
    end
    monitor_on = 1'b0;
    do begin
      @(negedge lane_clk[timed]);
    end while (lane_position[timed] != wrap(longint'(marker) + offset - 1));
    core_rst_n = 1'b1;
    release_ns = $realtime;
    stim("kind=reset domain=core value=1");
    trace($sformatf("kind=status lane=%0d offset=%0d marker=%0d", 4 * member + timed, offset, marker));
    locked_seen = 1'b0;
    previous_valid = 1'b0;
    beats_since_unlock = FRAME_BEATS;
    map_stable = '{default: 0};
    monitor_on = 1'b1;
    cycles(4);
    if (stat_lane_locked != 4'hF) begin
      fail($sformatf("lane lock %b four core cycles after core_rst_n", stat_lane_locked));
    end
    expect_recovery(release_ns, 4.0 * FRAME_NS, what);
  endtask

  // Lane resets next to the end of a marker
  //
  // A lane word holds the 32 bits that arrived, most significant first, in the lane cycle that ends
  // with the edge that clocks it. With a rotation of r bits the last bit of a marker therefore reaches
  // the pins r/32 of a lane cycle after the edge that clocks the marker's own word. Wherever a lane
  // reset is asserted, stat_lane_locked must fall, stay low until the second marker after the release
  // has ended, and rise at most RELOCK_MARGIN_NS after that. Finding and confirming the marker takes
  // about four lane cycles and the lock crosses into core_clk in three core cycles, about 8 ns in all.
  localparam real RELOCK_MARGIN_NS = 12.0;

  int  round_changes [4];
  real lane_edge_ns [4] = '{default: 0.0};

  // last rising edge of each lane clock, which clocked the word at lane_position
  for (genvar n = 0; n < 4; n++) begin : edge_time
    always @(posedge lane_clk[n]) begin
      lane_edge_ns[n] = $realtime;
    end
  end

  // A position and the edge that clocked it, from which the resets below are timed. Every lane sends
  // a word on every edge here. A task that waits on lane clock edges itself adds work to every
  // evaluation in Verilator, in every run, so the resets are timed by delays instead. A read in the
  // time step of a lane edge can see the new position with the old edge time, and is made again.
  task automatic lane_reference(int n, output int position, output real edge_ns);
    while ($realtime - lane_edge_ns[n] > 0.99 * lane_period[n]) begin
      #0.01;
    end
    position = lane_position[n];
    edge_ns = lane_edge_ns[n];
  endtask

  // End of the marker at a position, from the edge that clocks another position
  function automatic real marker_end_ns(int n, int marker, int position, real edge_ns);
    return edge_ns + (real'(distance(marker, position)) + real'(lane_rotation[n]) / 32.0) * lane_period[n];
  endfunction

  // Every lane locked and the member deskewed, after the relocks of a round
  task automatic wait_lanes_aligned();
    real deadline;
    deadline = $realtime + 2.5 * FRAME_NS;
    while (!(stat_lane_locked == 4'hF && stat_deskew_aligned)) begin
      cycles(16);
      if ($realtime > deadline) begin
        fail($sformatf("lanes %b locked and deskew alignment %b, 2.5 frames after the last relock",
                       stat_lane_locked, stat_deskew_aligned));
        return;
      end
    end
    trace($sformatf("kind=status lanes=%b aligned=%b", stat_lane_locked, stat_deskew_aligned));
  endtask

  // A round starts with every lane locked and the member deskewed, at the next marker of one lane
  task automatic begin_round(int first, output int marker);
    wait_lanes_aligned();
    round_changes = lock_changes;
    marker = next_marker(first);
  endtask

  // A round ends with the lanes that it did not reset still locked throughout
  task automatic end_round(bit [3:0] lanes);
    for (int n = 0; n < 4; n++) begin
      if (!lanes[n] && lock_changes[n] != round_changes[n]) begin
        fail($sformatf("lane %0d lost its lock while other lanes of the member were reset", n));
      end
    end
  endtask

  // Reset of lane n from now, held for a number of lane cycles, and its relock. The lane may come
  // back with another rotation, which the PHY may choose while the lane is down.
  task automatic lane_reset_point(int n, int marker, string point, real edge_ns, int position, int hold,
                                  int rotation);
    real assert_ns;
    real marker_ns;
    real release_ns;
    real second_ns;
    real third_ns;
    int changes;
    string what;
    assert_ns = $realtime;
    marker_ns = marker_end_ns(n, marker, position, edge_ns);
    changes = lock_changes[n];
    stim($sformatf("kind=reset domain=lane lane=%0d value=0", 4 * member + n));
    lane_rst_n[n] = 1'b0;
    unlock_deadline = cycle + 4;
    what = $sformatf("lane %0d reset %s at t=%.3f with rotation %0d", n, point, assert_ns, lane_rotation[n]);

    // release on the falling edge after the last of the held rising edges
    release_ns = edge_ns + ($ceil((assert_ns - edge_ns) / lane_period[n]) + real'(hold) - 0.5) * lane_period[n];
    #(release_ns - 0.25 * lane_period[n] - $realtime);
    if (rotation != lane_rotation[n]) begin
      lane_rotation[n] = rotation;
      stim($sformatf("kind=lane_delay lane=%0d rotation=%0d", 4 * member + n, rotation));
    end
    #(release_ns - $realtime);
    lane_rst_n[n] = 1'b1;
    stim($sformatf("kind=reset domain=lane lane=%0d value=1", 4 * member + n));
    what = $sformatf("%s, held %0d cycles, released t=%.3f", what, hold, release_ns);
    if (!lane_valid[n]) begin
      fail("lane word missing in the first cycle after the lane reset");
    end
    if (release_ns <= marker_ns) begin
      fail($sformatf("%s, before the end of marker %0d", what, marker));
    end
    map_stable[n] = 0;

    // relock at the second marker after the release
    second_ns = marker_end_ns(n, wrap(longint'(marker) + 2 * FRAME_BEATS), position, edge_ns);
    third_ns = second_ns + real'(FRAME_BEATS) * lane_period[n];
    #(second_ns + RELOCK_MARGIN_NS - $realtime);
    if (lock_changes[n] == changes) begin
      fail($sformatf("%s: stat_lane_locked never fell", what));
    end else if (lock_changes[n] == changes + 1) begin
      fail($sformatf("%s: stat_lane_locked not back by t=%.3f, %.1f ns after the end of marker %0d, the second after the release",
                     what, $realtime, RELOCK_MARGIN_NS, wrap(longint'(marker) + 2 * FRAME_BEATS)));
      #(third_ns + RELOCK_MARGIN_NS - $realtime);
    end else if (lock_changes[n] == changes + 2 && lock_change_ns[n] <= second_ns) begin
      fail($sformatf("%s: stat_lane_locked back at t=%.3f, before marker %0d, the second after the release, ended at t=%.3f",
                     what, lock_change_ns[n], wrap(longint'(marker) + 2 * FRAME_BEATS), second_ns));
    end else if (lock_changes[n] > changes + 2) begin
      fail($sformatf("%s: stat_lane_locked changed %0d times up to the second marker after the release", what,
                     lock_changes[n] - changes));
    end
    trace($sformatf("kind=status lane=%0d hold=%0d rotation=%0d relock_ns=%.3f lock=%0d second_marker_ns=%.3f",
                    4 * member + n, hold, lane_rotation[n], lock_change_ns[n], stat_lane_locked[n], second_ns));
  endtask

  // Reset asserted a number of lane words before the end of a marker, or after it when negative.
  // The reset comes 20 ps ahead of the point, so that a point on a lane clock edge is taken there.
  task automatic reset_at_marker_end(int n, int marker, real words, int hold);
    real edge_ns;
    int position;
    while (distance(lane_position[n], marker) < -100) begin
      cycles(16);
    end
    lane_reference(n, position, edge_ns);
    #(marker_end_ns(n, marker, position, edge_ns) - words * lane_period[n] - 0.02 - $realtime);
    lane_reset_point(n, marker, $sformatf("%.2f lane words %s the end of marker %0d", words < 0.0 ? -words : words,
                                          words < 0.0 ? "after" : "before", marker),
                     edge_ns, position, hold, lane_rotation[n]);
  endtask

  // Reset asserted in the frame that a marker opens, on the falling edge after the word at an offset
  task automatic reset_in_frame(int n, int marker, int offset, int hold, int rotation);
    real edge_ns;
    int position;
    while (distance(lane_position[n], wrap(longint'(marker) + offset)) < -100) begin
      cycles(16);
    end
    lane_reference(n, position, edge_ns);
    #(edge_ns + (real'(distance(wrap(longint'(marker) + offset), position)) + 0.5) * lane_period[n] - $realtime);
    lane_reset_point(n, marker, $sformatf("%0d lane words after marker %0d", offset, marker), edge_ns, position,
                     hold, rotation);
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

  task automatic mfas_errors(int count, int frames_ahead);
    int first;
    first = next_header(frames_ahead);
    add_error(member, first, (count - 1) * FRAME_BEATS + 1, 4'b1001, ERROR_MFAS);
    trace($sformatf("kind=status injected=mfas_error member=%s mfas=%0d frames=%0d", MEMBER_NAME[member],
                    mfas_of(first), count));
  endtask

  task automatic wait_past(int position);
    while (distance(newest_position(), position) < 200) begin
      cycles(16);
    end
    cycles(400);
  endtask

  // Hold a lane back by whole words, which moves its delay against the other lanes
  task automatic hold_lane(int n, int words);
    if (words > 0) begin
      @(posedge lane_clk[n]);
      lane_valid_enable[n] = 1'b0;
      repeat (words) @(posedge lane_clk[n]);
      lane_valid_enable[n] = 1'b1;
    end
  endtask

  // Lane delays move in steps of at most six words on every lane at once, so each pair of lanes
  // moves straight from its old skew to its new one and no beat gap nears the no-beat limit
  task automatic shift_lanes(int words [4]);
    int remaining [4];
    int step [4];
    remaining = words;
    stim($sformatf("kind=valid_stop member=%s words=%0d,%0d,%0d,%0d", MEMBER_NAME[member], words[0], words[1],
                   words[2], words[3]));
    while (remaining[0] + remaining[1] + remaining[2] + remaining[3] > 0) begin
      for (int n = 0; n < 4; n++) begin
        step[n] = remaining[n] < 6 ? remaining[n] : 6;
        remaining[n] -= step[n];
      end
      fork
        hold_lane(0, step[0]);
        hold_lane(1, step[1]);
        hold_lane(2, step[2]);
        hold_lane(3, step[3]);
      join
      wait_ns(300.0);
    end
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

  // Full skew in one phase order, a lane reset, and then the deepest lane moves: another lane leads by
  // the full tolerance while the first earliest lane sits at seven words
  task automatic run_tolerance(real ppm, bit reverse, int reset_lane);
    int rotation [4];
    int logical [4];
    int words [4];
    int shift [4];
    real skew [4];
    real period;
    int earliest;
    int latest;
    int middle;
    int leader;
    random_lanes(rotation, logical);
    if (reverse) begin
      rotation = '{31, 16, 0, 1};
    end else begin
      rotation = '{1, 0, 31, 7};
    end
    // the latest lane's edges fall just before the earliest lane's, by a little or by half a cycle
    period = LANE_PERIOD_NS / (1.0 + ppm * 1.0e-6);
    earliest = reverse ? 3 : 0;
    latest = reverse ? 0 : 3;
    leader = reverse ? 1 : 2;
    middle = reverse ? 2 : 1;
    for (int n = 0; n < 4; n++) begin
      words[n] = random_range(1, 10);
      skew[n] = real'(words[n]) * period - 0.02 * real'(n);
    end
    words[earliest] = 0;
    words[latest] = DESKEW_WORDS;
    skew[earliest] = 0.0;
    skew[latest] = real'(DESKEW_WORDS) * period - (reverse ? 0.6 : 0.05);
    configure(ppm, 253, 5300, skew, rotation, logical);
    power_up();
    wait_lock(32.0, "with full lane skew");
    expect_locked_through(8000.0, "with full lane skew");
    lane_reset(reset_lane, !reverse);
    wait_lock(40.0, "after a lane reset");
    expect_locked_through(2000.0, "after relock");

    shift[leader] = 0;
    shift[latest] = words[leader];
    shift[earliest] = DESKEW_WORDS + words[leader] - 7;
    shift[middle] = DESKEW_WORDS + words[leader] - 11 - words[middle];
    if (shift[middle] < 0) begin
      shift[middle] = 0;
    end
    shift_lanes(shift);
    expect_locked_through(2000.0, "with another lane leading by the full skew");

    // One word more than the tolerance, once aligned, fits in some phase orders and raises
    // stat_deskew_error in others, and every beat stays in order either way.
    deskew_errors_allowed = 1'b1;
    shift = '{default: 0};
    shift[latest] = 1;
    shift_lanes(shift);
    wait_ns(2000.0);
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
    int marker;
    random_lanes(rotation, logical);
    for (int n = 0; n < 4; n++) begin
      skew[n] = real'(random_range(0, 10000)) / 1000.0;
    end
    configure(-100.0, 254, 5000, skew, rotation, logical);
    power_up();
    wait_lock(32.0, "from power-up");
    lane_reset(0, 1'b1);
    wait_lock(40.0, "after the reset of lane 0");
    expect_locked_through(2000.0, "after relock");
    lane_reset(3, 1'b0);
    wait_lock(40.0, "after the reset of lane 3");
    expect_locked_through(2000.0, "after relock");
    lane_reset_new_rotation(0);
    wait_lock(40.0, "after lane 0 came back with another bit rotation");
    expect_locked_through(2000.0, "after relock");

    // each lane released two words before, on and two words after its own marker
    // One word before acts as the marker word, and one word after as two after, since the lane
    // takes its marker in hunt only on the third edge after the release. The top's bench takes
    // every offset.
    for (int n = 0; n < 4; n++) begin
      split_lanes(n);
      expect_locked_through(1000.0, "with the lanes split around the markers");
      for (int offset = -2; offset <= 2; offset += 2) begin
        lane_release_at_marker(n, offset);
      end
    end

    // Each lane reset alone, one to two and a half lane words before the end of its marker, at
    // several rotations. Resets in the middle of the frame, and at the next marker just outside that
    // span, go alongside on other lanes. Those of the first round give lanes 0 to 2 the rotations of
    // the later rounds.
    begin_round(3, marker);
    fork
      reset_at_marker_end(3, marker, 1.75, 4);
      reset_in_frame(0, marker, 1500, 100, 0);
      reset_in_frame(1, marker, 2600, 23, 31);
      reset_in_frame(2, marker, 3700, 61, 2);
    join
    end_round(4'b1111);

    begin_round(0, marker);
    fork
      reset_at_marker_end(0, marker, 1.0, 100);
      reset_in_frame(3, marker, 2000, 4, 1);
    join
    end_round(4'b1001);

    begin_round(2, marker);
    fork
      reset_at_marker_end(2, marker, 1.5, 9);
      reset_at_marker_end(1, wrap(longint'(marker) + FRAME_BEATS), 3.5, 12);
    join
    end_round(4'b0110);

    begin_round(1, marker);
    fork
      reset_at_marker_end(1, marker, 2.5, 4);
      reset_at_marker_end(0, wrap(longint'(marker) + FRAME_BEATS), -0.5, 40);
    join
    end_round(4'b0011);

    begin_round(3, marker);
    reset_at_marker_end(3, marker, 1.25, 51);
    end_round(4'b1000);

    begin_round(2, marker);
    reset_at_marker_end(2, marker, 2.0, 77);
    end_round(4'b0100);
    wait_lanes_aligned();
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

    // core_rst_n released at every word from two before to two after the marker of lane 0
    split_lanes(0);
    expect_locked_through(1000.0, "with the lanes split around the markers");
    for (int offset = -2; offset <= 2; offset++) begin
      core_release_at_marker(0, offset);
    end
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

    // two unexpected MFAS values in a row drop multiframe lock and keep frame lock
    mfas_errors(2, 0);
    first = error_events[error_events.size() - 1].first;
    wait_past(wrap(longint'(first) + FRAME_BEATS));
    if (beat_locked || stat_mf_locked || !stat_frame_locked) begin
      fail($sformatf("after two unexpected MFAS values beat_locked %b, multiframe lock %b, frame lock %b",
                     beat_locked, stat_mf_locked, stat_frame_locked));
    end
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

    // one missing marker, and an unexpected MFAS with a good CRC in the same frame, are tolerated
    first = next_header(0) - 1;
    add_error(member, first, 1, 4'b0100, ERROR_MARKER);
    trace($sformatf("kind=status injected=marker_loss member=%s logical=2 frames=1", MEMBER_NAME[member]));
    mfas_errors(1, 0);
    wait_past(first);
    expect_locked_through(1000.0, "after one missing marker and one unexpected MFAS");

    // Three in a row lose the lane, which then finds the next marker in hunt. A copy of its marker
    // passes in the payload while it confirms, and only the marker at the expected word counts, so
    // the lane locks on the marker after the one that it found.
    lost_lane = 2;
    deskew_errors_allowed = 1'b1;
    first = next_header(0) - 1;
    add_error(member, first, 2 * FRAME_BEATS + 1, 1 << logical[lost_lane], ERROR_MARKER);
    trace($sformatf("kind=status injected=marker_loss member=%s logical=%0d frames=3", MEMBER_NAME[member],
                    logical[lost_lane]));
    add_error(member, wrap(longint'(first) + 3 * FRAME_BEATS + 2000), 1, 1 << logical[lost_lane], ERROR_MARKER_COPY);
    trace($sformatf("kind=status injected=marker_copy member=%s logical=%0d position=%0d", MEMBER_NAME[member],
                    logical[lost_lane], wrap(longint'(first) + 3 * FRAME_BEATS + 2000)));
    wait_past(wrap(longint'(first) + 2 * FRAME_BEATS));
    cycles(200);
    if (stat_lane_locked[lost_lane]) begin
      fail($sformatf("lane %0d still locked after three frames without its marker", lost_lane));
    end
    if (beat_locked || stat_frame_locked) begin
      fail("member still locked after three frames without a marker beat");
    end
    trace($sformatf("kind=status lanes=%b frame_locked=%b", stat_lane_locked, stat_frame_locked));
    expect_lane_lock(lost_lane, wrap(longint'(first) + 4 * FRAME_BEATS));
    wait_lock(40.0, "after the lane's markers returned");
    deskew_errors_allowed = 1'b0;
    expect_locked_through(2000.0, "after relock");
  endtask

  // Two lanes with the same logical lane number, each number missing in turn, then every lane is
  // given its own number again and lane 2 relocks
  task automatic run_duplicate_lane();
    int rotation [4];
    int logical [4];
    real skew [4];
    int pulses;
    random_lanes(rotation, logical);
    for (int n = 0; n < 4; n++) begin
      skew[n] = real'(random_range(0, 6000)) / 1000.0;
    end
    deskew_errors_allowed = 1'b1;
    configure(0.0, 254, 5300, skew, rotation, logical);
    lane_logical[2] = logical[0];
    stim($sformatf("kind=lane_delay lane=%0d logical=%0d", 4 * member + 2, logical[0]));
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

    // the marker number changes with no lane reset, so the lanes stay locked
    for (int copy = 0; copy < 4; copy++) begin
      if (copy == 2) begin
        continue;
      end
      while (beat_of(newest_position()) < 200 || beat_of(newest_position()) > FRAME_BEATS - 200) begin
        cycles(50);
      end
      lane_logical = logical;
      lane_logical[copy] = logical[copy == 0 ? 1 : 0];
      stim($sformatf("kind=lane_delay lane=%0d logical=%0d", 4 * member + copy, lane_logical[copy]));
      pulses = deskew_pulses;
      wait_past(wrap(longint'(mfas_of(newest_position()) + 1) * FRAME_BEATS));
      if (deskew_pulses == pulses) begin
        fail($sformatf("no stat_deskew_error with logical lane %0d missing", logical[copy]));
      end
    end
    if (lock_count != 0) begin
      fail("beat_locked with two lanes on one logical lane number");
    end

    lane_logical = logical;
    stim($sformatf("kind=lane_delay lane=%0d logical=%0d", 4 * member, logical[0]));
    lane_reset(2, 1'b1);
    wait_lock(40.0, "after lane 2 took its own logical lane number");
    deskew_errors_allowed = 1'b0;
    expect_locked_through(2000.0, "after relock");
  endtask

  // Pauses of every lane, lengthened by a fraction of a word each time until the member has gone
  // exactly 31 core cycles without a beat, which keeps the lock. A pause that reaches 32 cycles must
  // drop it within three cycles, and the member then relocks before the next pause.
  task automatic beat_gap_steps();
    real pause_ns;
    longint unlocks;
    bit reached;
    pause_ns = 25.0 * lane_period[0];
    reached = 1'b0;
    for (int step = 0; step < 40 && !reached; step++) begin
      unlocks = unlock_count;
      gap_longest = 0;
      stim($sformatf("kind=valid_stop member=%s lanes=0,1,2,3 ns=%.1f", MEMBER_NAME[member], pause_ns));
      for (int n = 0; n < 4; n++) begin
        lane_valid_enable[n] = 1'b0;
      end
      #(pause_ns);
      for (int n = 0; n < 4; n++) begin
        lane_valid_enable[n] = 1'b1;
      end
      wait_ns(100.0);
      if (unlock_count != unlocks) begin
        if (gap_at_unlock < 32 || gap_at_unlock > 35) begin
          fail($sformatf("beat_locked fell after %0d cycles without a beat", gap_at_unlock));
        end
        wait_lock(40.0, "after a pause of every lane");
      end else if (gap_longest >= 32) begin
        fail($sformatf("beat_locked held through %0d cycles without a beat", gap_longest));
      end else if (gap_longest == 31) begin
        reached = 1'b1;
        trace($sformatf("kind=status gap_cycles=%0d beat_locked=%0d", gap_longest, beat_locked));
      end
      pause_ns += 0.3;
    end
    if (!reached) begin
      fail("no pause left a gap of exactly 31 cycles without a beat");
    end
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
    if (!stop_clock) begin
      beat_gap_steps();
    end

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
    end else if (gap_at_unlock < 32 || gap_at_unlock > 35) begin
      fail($sformatf("beat_locked fell after %0d cycles without a beat", gap_at_unlock));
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

  // Scan mode with scan_en low: test_clk drives every register and the reset synchronizers are
  // bypassed, so each reset acts on the next test_clk edge. The lanes send one word a test_clk cycle
  // in step with it, and core_clk is stopped.
  task automatic run_scan();
    int rotation [4];
    int logical [4];
    real skew [4];
    real deadline;
    random_lanes(rotation, logical);
    skew = '{default: 0.0};
    configure(0.0, 100, 5420, skew, rotation, logical);
    for (int n = 0; n < 4; n++) begin
      lane_period[n] = 10.0;
      lane_origin[n] = 5.0;
    end
    stim("kind=reset domain=core value=0");
    repeat (8) @(negedge test_clk);
    core_rst_n = 1'b1;
    lane_rst_n = 4'hF;
    stim("kind=reset domain=core value=1");

    // lane lock and deskew on test_clk
    deadline = $realtime + 130000.0;
    while (!(stat_lane_locked == 4'hF && stat_deskew_aligned) && $realtime < deadline) begin
      @(negedge test_clk);
    end
    trace($sformatf("kind=status scan_mode=1 lanes=%b aligned=%b map=%h", stat_lane_locked, stat_deskew_aligned,
                    stat_lane_map));
    if (stat_lane_locked != 4'hF || !stat_deskew_aligned) begin
      fail("lanes not locked and deskewed on test_clk in scan mode");
      return;
    end

    // core reset
    @(negedge test_clk);
    core_rst_n = 1'b0;
    stim("kind=reset domain=core value=0");
    @(negedge test_clk);
    if (stat_lane_locked != 4'h0 || stat_deskew_aligned) begin
      fail($sformatf("core_rst_n in scan mode left lanes %b and aligned %b after one test_clk edge",
                     stat_lane_locked, stat_deskew_aligned));
    end
    repeat (4) @(negedge test_clk);
    core_rst_n = 1'b1;
    stim("kind=reset domain=core value=1");
    @(negedge test_clk);
    if (stat_lane_locked != 4'hF) begin
      fail($sformatf("lane lock %b one test_clk edge after core_rst_n in scan mode", stat_lane_locked));
    end

    // Lane resets: the lane registers clear on the first edge, the lane clear reaches the deskew on the
    // second, and lane lock shows on the fourth, through its two-stage synchronizer and the output
    // register.
    deadline = $realtime + 60000.0;
    while (!stat_deskew_aligned && $realtime < deadline) begin
      @(negedge test_clk);
    end
    if (!stat_deskew_aligned) begin
      fail("no deskew alignment after core_rst_n in scan mode");
    end
    @(negedge test_clk);
    lane_rst_n = 4'h0;
    for (int n = 0; n < 4; n++) begin
      stim($sformatf("kind=reset domain=lane lane=%0d value=0", 4 * member + n));
    end
    repeat (2) @(negedge test_clk);
    if (stat_deskew_aligned) begin
      fail("stat_deskew_aligned still set two test_clk edges into the lane resets in scan mode");
    end
    repeat (2) @(negedge test_clk);
    if (stat_lane_locked != 4'h0) begin
      fail($sformatf("stat_lane_locked %b four test_clk edges into the lane resets in scan mode",
                     stat_lane_locked));
    end
    repeat (4) @(negedge test_clk);
    lane_rst_n = 4'hF;
    for (int n = 0; n < 4; n++) begin
      stim($sformatf("kind=reset domain=lane lane=%0d value=1", 4 * member + n));
    end
    repeat (4) @(negedge test_clk);
  endtask

  // Watchdog
  initial begin
    #1;
    #(run_limit_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    lane_rst_n = 4'h0;
    core_rst_n = 1'b0;
    scan_mode = 1'b0;
    core_clock_on = 1'b1;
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
    run_limit_ns = test_name == "lane_reset" ? 720000.0 : test_name == "core_reset" ? 250000.0 : 160000.0;
    scan_mode = test_name == "scan";
    core_clock_on = test_name != "scan";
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
      "scan": run_scan();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
