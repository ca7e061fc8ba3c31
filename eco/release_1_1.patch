--- rtl/lane_deskew.sv
+++ rtl/lane_deskew.sv
@@ -5,7 +5,9 @@
 // at its head. Once all four heads hold markers, one word of every lane is taken per cycle in
 // which all four lanes have one. A lane that gathers more than DESKEW_DEPTH words behind its marker
 // before the take, or two markers with the same lane number, raise the deskew error, and the
-// member aligns again at the next markers.
+// member aligns again at the next markers. After a reset or a lane's lock gain the member settles,
+// and the first overflow with every lane locked restarts it without the error, since the release
+// may have split that marker set.
 module lane_deskew #(
   parameter int DESKEW_DEPTH = 12
 ) (
@@ -86,11 +88,28 @@
 
   // A lane that is not locked yet holds no marker, so the others overflow without any skew. They
   // still start again, but report no error.
+  logic skew_overflow;
+
+  assign skew_overflow = (|overflow) && (&lane_locked);
+
+  // A reset released or a lock gained while the markers pass can split a marker set. The member
+  // settles from then until its first complete set, and the one overflow that the split causes
+  // restarts alignment without an error.
+  logic settling;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || (|lane_clear) || !(&lane_locked)) begin
+      settling <= 1'b1;
+    end else if (take || (skew_overflow && !restart)) begin
+      settling <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error <= 1'b0;
     end else begin
-      error <= (((|overflow) && (&lane_locked)) || duplicate) && !restart;
+      error <= ((skew_overflow && !settling) || duplicate) && !restart;
     end
   end
 
--- tb/member_rx_tb.sv
+++ tb/member_rx_tb.sv
@@ -672,6 +672,174 @@
     end
   endtask
 
+  // Releases next to the markers
+  //
+  // The lane that a release is timed on follows the earliest lane by six words, and the two other
+  // lanes follow it by four and eight more, so the releases split the marker set. After a lane
+  // reset the deskew starts again about eight core cycles after the release, and after core_rst_n
+  // each lane takes the words that it sends from about the second edge after the release. Either
+  // way the earliest lane's marker has gone by and the last two lanes' markers are still to come.
+  localparam int SPLIT_WORDS [4] = '{6, 10, 14, 0};
+  localparam real FRAME_NS = real'(FRAME_BEATS) * LANE_PERIOD_NS;
+
+  task automatic sent_at(int n, int position, output real time_ns);
+    do begin
+      @(negedge lane_clk[n]);
+    end while (lane_position[n] != position);
+    time_ns = $realtime;
+  endtask
+
+  // Delay of each lane in words, from the times at which the lanes send one position
+  task automatic lane_delays(output real delay [4]);
+    real sent [4];
+    real earliest;
+    int position;
+    position = wrap(longint'(newest_position()) + 40);
+    fork
+      sent_at(0, position, sent[0]);
+      sent_at(1, position, sent[1]);
+      sent_at(2, position, sent[2]);
+      sent_at(3, position, sent[3]);
+    join
+    earliest = sent[0];
+    for (int n = 1; n < 4; n++) begin
+      if (sent[n] < earliest) begin
+        earliest = sent[n];
+      end
+    end
+    for (int n = 0; n < 4; n++) begin
+      delay[n] = (sent[n] - earliest) / lane_period[n];
+    end
+  endtask
+
+  // Hold the lanes back until they follow the earliest lane by the split delays, counted from the
+  // lane that the releases are timed on. The lane that is furthest behind its place is not held.
+  task automatic split_lanes(int timed);
+    real delay [4];
+    real ahead;
+    int hold [4];
+    lane_delays(delay);
+    ahead = -1.0e9;
+    for (int step = 0; step < 4; step++) begin
+      if (delay[(timed + step) % 4] - real'(SPLIT_WORDS[step]) > ahead) begin
+        ahead = delay[(timed + step) % 4] - real'(SPLIT_WORDS[step]);
+      end
+    end
+    for (int step = 0; step < 4; step++) begin
+      hold[(timed + step) % 4] = $rtoi(real'(SPLIT_WORDS[step]) + ahead - delay[(timed + step) % 4] + 0.5);
+    end
+    shift_lanes(hold);
+    lane_delays(delay);
+    trace($sformatf("kind=status lane_words=%.2f,%.2f,%.2f,%.2f", delay[0], delay[1], delay[2], delay[3]));
+    for (int step = 0; step < 4; step++) begin
+      if (delay[(timed + step) % 4] < real'(SPLIT_WORDS[step]) - 0.6 ||
+          delay[(timed + step) % 4] > real'(SPLIT_WORDS[step]) + 0.6) begin
+        fail($sformatf("lane %0d follows the earliest lane by %.2f words, not %0d", (timed + step) % 4,
+                       delay[(timed + step) % 4], SPLIT_WORDS[step]));
+      end
+    end
+  endtask
+
+  // First marker of a lane at least 100 words ahead of its stream
+  function automatic int next_marker(int n);
+    return wrap(longint'((lane_position[n] + 100) / FRAME_BEATS + 1) * FRAME_BEATS);
+  endfunction
+
+  // Deskew alignment and beat_locked back within a bound from a release
+  task automatic expect_recovery(real release_ns, real bound_ns, string what);
+    real aligned_ns;
+    aligned_ns = -1.0;
+    while (!(locked_seen && beat_locked)) begin
+      @(negedge core_clk);
+      if (aligned_ns < 0.0 && stat_deskew_aligned) begin
+        aligned_ns = $realtime;
+      end
+      if ($realtime > release_ns + bound_ns) begin
+        fail($sformatf("no %s within %.1f us %s", aligned_ns < 0.0 ? "deskew alignment" : "beat_locked",
+                       bound_ns / 1000.0, what));
+        return;
+      end
+    end
+    trace($sformatf("kind=status aligned_us=%.2f locked_us=%.2f", (aligned_ns - release_ns) / 1000.0,
+                    ($realtime - release_ns) / 1000.0));
+  endtask
+
+  // Lane reset released on the edge that sends the word at an offset from the lane's marker
+  //
+  // The lane takes its marker in hunt only when it comes on the third edge after the release, as
+  // in lane_reset_before_marker, and otherwise locks two frames later.
+  task automatic lane_release_at_marker(int n, int offset);
+    int marker;
+    real release_ns;
+    string what;
+    marker = next_marker(n);
+    what = $sformatf("after lane %0d was released %0d words from its marker", n, offset);
+    while (distance(lane_position[n], marker) < -60) begin
+      cycles(16);
+    end
+    stim($sformatf("kind=reset domain=lane lane=%0d value=0", 4 * member + n));
+    @(negedge lane_clk[n]);
+    lane_rst_n[n] = 1'b0;
+    unlock_deadline = cycle + 4;
+    do begin
+      @(negedge lane_clk[n]);
+    end while (lane_position[n] != wrap(longint'(marker) + offset - 1));
+    lane_rst_n[n] = 1'b1;
+    release_ns = $realtime;
+    stim($sformatf("kind=reset domain=lane lane=%0d value=1", 4 * member + n));
+    trace($sformatf("kind=status lane=%0d offset=%0d marker=%0d", 4 * member + n, offset, marker));
+    if (!lane_valid[n]) begin
+      fail("lane word missing in the first cycle after the lane reset");
+    end
+    if (stat_deskew_aligned || beat_locked) begin
+      fail($sformatf("deskew alignment %b and beat_locked %b at the release of lane %0d", stat_deskew_aligned,
+                     beat_locked, n));
+    end
+    map_stable[n] = 0;
+    fork
+      expect_lane_lock(n, wrap(longint'(marker) + (offset == -2 ? 1 : 2) * FRAME_BEATS));
+      expect_recovery(release_ns, 6.0 * FRAME_NS, what);
+    join
+  endtask
+
+  // core_rst_n released on the edge at which a lane sends the word at an offset from its marker
+  task automatic core_release_at_marker(int timed, int offset);
+    int marker;
+    real release_ns;
+    string what;
+    marker = next_marker(timed);
+    what = $sformatf("after core_rst_n was released %0d words from the marker of lane %0d", offset, timed);
+    while (distance(lane_position[timed], marker) < -40) begin
+      cycles(16);
+    end
+    stim("kind=reset domain=core value=0");
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    cycles(3);
+    if (stat_lane_locked != 4'h0 || beat_locked || beat_valid || stat_deskew_aligned) begin
+      fail($sformatf("lanes %b, beat_locked %b, beat_valid %b, aligned %b three cycles into core_rst_n",
+                     stat_lane_locked, beat_locked, beat_valid, stat_deskew_aligned));
+    end
+    monitor_on = 1'b0;
+    do begin
+      @(negedge lane_clk[timed]);
+    end while (lane_position[timed] != wrap(longint'(marker) + offset - 1));
+    core_rst_n = 1'b1;
+    release_ns = $realtime;
+    stim("kind=reset domain=core value=1");
+    trace($sformatf("kind=status lane=%0d offset=%0d marker=%0d", 4 * member + timed, offset, marker));
+    locked_seen = 1'b0;
+    previous_valid = 1'b0;
+    beats_since_unlock = FRAME_BEATS;
+    map_stable = '{default: 0};
+    monitor_on = 1'b1;
+    cycles(4);
+    if (stat_lane_locked != 4'hF) begin
+      fail($sformatf("lane lock %b four core cycles after core_rst_n", stat_lane_locked));
+    end
+    expect_recovery(release_ns, 4.0 * FRAME_NS, what);
+  endtask
+
   // Header CRC error in the next frame whose header no lane has sent yet
   function automatic int next_header(int frames_ahead);
     int newest;
@@ -876,6 +1044,18 @@
     lane_reset_new_rotation(0);
     wait_lock(40.0, "after lane 0 came back with another bit rotation");
     expect_locked_through(2000.0, "after relock");
+
+    // each lane released two words before, on and two words after its own marker
+    // One word before acts as the marker word, and one word after as two after, since the lane
+    // takes its marker in hunt only on the third edge after the release. The top's bench takes
+    // every offset.
+    for (int n = 0; n < 4; n++) begin
+      split_lanes(n);
+      expect_locked_through(1000.0, "with the lanes split around the markers");
+      for (int offset = -2; offset <= 2; offset += 2) begin
+        lane_release_at_marker(n, offset);
+      end
+    end
   endtask
 
   task automatic run_core_reset();
@@ -893,6 +1073,13 @@
     core_reset();
     wait_lock(32.0, "after core_rst_n alone");
     expect_locked_through(3000.0, "after relock");
+
+    // core_rst_n released at every word from two before to two after the marker of lane 0
+    split_lanes(0);
+    expect_locked_through(1000.0, "with the lanes split around the markers");
+    for (int offset = -2; offset <= 2; offset++) begin
+      core_release_at_marker(0, offset);
+    end
   endtask
 
   task automatic run_crc_errors();
@@ -1241,7 +1428,6 @@
 
   // Watchdog
   initial begin
-    run_limit_ns = 160000.0;
     #1;
     #(run_limit_ns);
     fail("watchdog: the run did not finish");
@@ -1279,6 +1465,7 @@
     end
     seed_random(seed);
     member = seed % 4;
+    run_limit_ns = test_name == "lane_reset" ? 560000.0 : test_name == "core_reset" ? 250000.0 : 160000.0;
     scan_mode = test_name == "scan";
     core_clock_on = test_name != "scan";
     $display("SCENARIO run=%s seed=%0d", test_name, seed);
--- tb/realigner_tb.sv
+++ tb/realigner_tb.sv
@@ -75,6 +75,7 @@
   int    seed;
   real   core_period_ns;
   real   lane_period_ns;
+  real   run_limit_ns;
 
   // Clocks, resets and control inputs
   logic        core_clk;
@@ -438,6 +439,8 @@
   // deskew FIFO runs at several depths. The member's delay is that of its latest lane.
   localparam int LANE_LEAD [4][4] = '{'{15, 10, 5, 0}, '{0, 15, 10, 5}, '{4, 7, 9, 0}, '{5, 0, 15, 10}};
 
+  int lane_lead [4][4];
+
   real member_delay_ns [4];
   int  member_logical [4][4];
   int  start_position;
@@ -479,7 +482,7 @@
       lane_logical[n] = member_logical[n / 4][n % 4];
       lane_rotation[n] = random_range(0, 31);
       lane_period[n] = lane_period_ns;
-      lane_origin[n] = 40.0 + member_delay_ns[n / 4] - real'(LANE_LEAD[n / 4][n % 4]) * lane_period_ns;
+      lane_origin[n] = 40.0 + member_delay_ns[n / 4] - real'(lane_lead[n / 4][n % 4]) * lane_period_ns;
       lane_origin_position[n] = start_position;
       lane_valid_enable[n] = 1'b1;
       lane_clock_enable[n] = 1'b1;
@@ -964,7 +967,7 @@
     member_delay_ns[member] += change_beats * lane_period_ns;
     stim($sformatf("kind=lane_delay member=%s beats=%.1f", MEMBER_NAME[member], member_delay_ns[member] / lane_period_ns));
     for (int n = 4 * member; n < 4 * member + 4; n++) begin
-      lane_origin[n] = 40.0 + member_delay_ns[member] - real'(LANE_LEAD[member][n % 4]) * lane_period_ns;
+      lane_origin[n] = 40.0 + member_delay_ns[member] - real'(lane_lead[member][n % 4]) * lane_period_ns;
       lane_enable[n] = 1'b1;
     end
     wait_ns(20.0);
@@ -2041,6 +2044,350 @@
     end
   endtask
 
+  // Releases next to the markers
+  //
+  // Each member's lanes follow its earliest lane by 0, 6, 10 and 14 words, in an order of its own,
+  // and the members follow W0 by 0 to 3 words. After a lane reset the member's deskew starts again
+  // about eight core cycles after the release, and after core_rst_n each lane takes the words that
+  // it sends from about the second edge after the release. A release timed on a lane six or ten
+  // words behind the earliest lane therefore splits the marker set, since the earliest lane's marker
+  // has gone by and the last lane's is still to come. core_rst_n is timed on the marker of W0's
+  // lane that is six words behind, and every member has such a lane, so one release meets the four
+  // members at four offsets.
+  localparam int SPLIT_LEAD [4][4] = '{'{14, 8, 4, 0}, '{0, 14, 8, 4}, '{4, 0, 14, 8}, '{8, 4, 0, 14}};
+  localparam int SPLIT_LANE [4] = '{1, 2, 3, 0};
+  localparam real FRAME_NS = real'(FRAME_BEATS) * LANE_PERIOD_NS;
+
+  // A snapshot is at most this old when a status read returns it
+  localparam real SNAPSHOT_AGE_NS = 2000.0;
+
+  // Lane resets of each member in the order released, by lane and by offset from the lane's marker.
+  // Every lane position meets four of the five offsets across the members.
+  localparam int RELEASE_LANE [4][4] = '{'{0, 1, 2, 3}, '{0, 1, 2, 3}, '{0, 1, 2, 3}, '{0, 2, 3, 1}};
+  localparam int RELEASE_OFFSET [4][4] = '{'{1, -1, 0, 2}, '{-1, 0, -2, 1}, '{2, 1, -1, -2}, '{-2, 2, 0, -2}};
+
+  // Frames whose markers a lane reset is released at, by MFAS. Only one member releases at each
+  // marker, so the first APB read after every release has the bus to itself.
+  bit release_frames [256];
+
+  // The planned marker, or the first free one after it that the lane has not come near yet
+  function automatic int release_marker(int n, int planned);
+    int marker;
+    marker = planned;
+    while (distance(marker, lane_position[n]) < 300 || release_frames[mfas_of(marker)]) begin
+      marker = wrap(longint'(marker) + FRAME_BEATS);
+    end
+    release_frames[mfas_of(marker)] = 1'b1;
+    return marker;
+  endfunction
+
+  // A read of MEMBER_ERRORS whose setup phase starts at the first falling edge of apb_clk after a
+  // release, by the holder of the APB turn. After core_rst_n the read can still return the snapshot
+  // of before the reset, or already the cleared counts.
+  task automatic first_read(int member, logic [31:0] counts_before, bit after_core_reset, string what);
+    @(negedge apb_clk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = 12'(MEMBER_ERRORS_ADDRESS + 32 * member);
+    @(negedge apb_clk);
+    apb_penable = 1'b1;
+    #2.5;
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 ||
+        (apb_prdata !== counts_before && !(after_core_reset && apb_prdata === 32'h0))) begin
+      fail($sformatf("first read of MEMBER_ERRORS of %s: pready %b pslverr %b prdata 0x%08h after 0x%08h, %s",
+                     MEMBER_NAME[member], apb_pready, apb_pslverr, apb_prdata, counts_before, what));
+    end
+    @(negedge apb_clk);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_serving++;
+  endtask
+
+  // MEMBER_STATUS and MEMBER_ERRORS of a member once a microsecond after a release
+  //
+  // Deskew alignment and beat_locked must read 0 and then 1 again within the bound, and the error
+  // counts must keep their value. Reads that start within a snapshot age of the release are not
+  // judged, so the bound is met when a read that starts no later than the bound plus a snapshot
+  // age shows both bits set. After a lane reset the lane's lock bit must not read 1 before the lane
+  // has sent the marker that completes its lock, and after core_rst_n all four lanes read locked.
+  task automatic expect_member_recovery(int member, real release_ns, real bound_ns, int lane, int lock_marker,
+                                        logic [31:0] errors_expected, string what);
+    logic [31:0] status;
+    logic [31:0] errors;
+    real started_ns;
+    real aligned_ns;
+    bit cleared;
+    bit counted;
+    bit early_lock;
+    bit lanes_down;
+    cleared = 1'b0;
+    counted = 1'b0;
+    early_lock = 1'b0;
+    lanes_down = 1'b0;
+    aligned_ns = -1.0;
+    wait_ns(release_ns + SNAPSHOT_AGE_NS - $realtime);
+    forever begin
+      started_ns = $realtime;
+      apb_read(12'(MEMBER_STATUS_ADDRESS + 32 * member), status);
+      apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * member), errors);
+      if (errors != errors_expected && !counted) begin
+        counted = 1'b1;
+        fail($sformatf("MEMBER_ERRORS of %s is 0x%08h, 0x%08h before, %.2f us %s", MEMBER_NAME[member], errors,
+                       errors_expected, (started_ns - release_ns) / 1000.0, what));
+      end
+      if (lane >= 0 && status[lane] && distance(lane_position[4 * member + lane], lock_marker) < 0 &&
+          !early_lock) begin
+        early_lock = 1'b1;
+        fail($sformatf("lane %0d of %s reads locked with its stream at %0d, before the marker at %0d, %s", lane,
+                       MEMBER_NAME[member], lane_position[4 * member + lane], lock_marker, what));
+      end
+      if (lane < 0 && status[3:0] != 4'hF && !lanes_down) begin
+        lanes_down = 1'b1;
+        fail($sformatf("MEMBER_STATUS of %s is 0x%08h, with lanes not locked, %s", MEMBER_NAME[member], status, what));
+      end
+      if (!status[4] || !status[7]) begin
+        cleared = 1'b1;
+      end
+      if (cleared && status[4] && aligned_ns < 0.0) begin
+        aligned_ns = started_ns;
+      end
+      if (cleared && status[4] && status[7]) begin
+        break;
+      end
+      if (started_ns > release_ns + bound_ns + SNAPSHOT_AGE_NS) begin
+        fail($sformatf("MEMBER_STATUS of %s is 0x%08h %.1f us %s, %s", MEMBER_NAME[member], status,
+                       (started_ns - release_ns) / 1000.0, what,
+                       cleared ? "without deskew alignment and beat_locked" : "and never showed the reset"));
+        return;
+      end
+      wait_ns(started_ns + 1000.0 - $realtime);
+    end
+    trace($sformatf("kind=status member=%s aligned_us=%.1f locked_us=%.1f", MEMBER_NAME[member],
+                    (aligned_ns - release_ns) / 1000.0, (started_ns - release_ns) / 1000.0));
+  endtask
+
+  // Lane reset released on the lane edge that sends the word at an offset from the lane's marker.
+  // The lane takes that marker in hunt only when it comes on the third edge after the release, and
+  // otherwise locks two frames later.
+  task automatic release_lane_at_marker(int n, int offset, int planned);
+    logic [31:0] counts_before;
+    int marker;
+    int release_position;
+    real release_ns;
+    string what;
+    marker = release_marker(n, planned);
+    release_position = wrap(longint'(marker) + offset - 1);
+    what = $sformatf("after lane %0d was released %0d words from its marker", n, offset);
+    wait_lane(n, wrap(longint'(marker) - 300));
+    apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * (n / 4)), counts_before);
+    apb_take_turn();
+    wait_lane(n, wrap(longint'(marker) - 60));
+    lane_reset_assert(n);
+    while (lane_position[n] != release_position) begin
+      @(negedge lane_clk[n]);
+      if (distance(lane_position[n], release_position) > 0) begin
+        fail($sformatf("lane %0d passed its release word %s", n, what));
+        break;
+      end
+    end
+    lane_rst_n[n] = 1'b1;
+    release_ns = $realtime;
+    stim($sformatf("kind=reset domain=lane lane=%0d value=1", n));
+    trace($sformatf("kind=status member=%s lane=%0d offset=%0d marker=%0d", MEMBER_NAME[n / 4], n, offset,
+                    marker));
+    if (!lane_valid[n]) begin
+      fail($sformatf("no word on lane %0d in the first cycle after its reset", n));
+    end
+    first_read(n / 4, counts_before, 1'b0, what);
+    expect_member_recovery(n / 4, release_ns, 6.0 * FRAME_NS, n % 4,
+                           wrap(longint'(marker) + (offset == -2 ? 1 : 2) * FRAME_BEATS), counts_before, what);
+  endtask
+
+  // core_rst_n released on the edge at which W0's split lane sends the word at an offset from its
+  // marker. The split lanes of the other members send that word one, two and three edges later.
+  task automatic release_core_at_marker(int offset);
+    logic [31:0] counts_before [4];
+    int marker;
+    int release_position;
+    real release_ns;
+    string what;
+    marker = wrap(longint'((lane_position[SPLIT_LANE[0]] + 300) / FRAME_BEATS + 1) * FRAME_BEATS);
+    release_position = wrap(longint'(marker) + offset - 1);
+    what = $sformatf("after core_rst_n was released %0d words from the marker of W0's lane %0d", offset,
+                     SPLIT_LANE[0]);
+    wait_lane(SPLIT_LANE[0], wrap(longint'(marker) - 300));
+    for (int member = 0; member < 4; member++) begin
+      apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * member), counts_before[member]);
+    end
+    apb_take_turn();
+    wait_lane(SPLIT_LANE[0], wrap(longint'(marker) - 40));
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    stim("kind=reset domain=core value=0");
+    cycles(4);
+    monitor_on = 1'b0;
+    for (int count = 0; count < 8; count++) begin
+      if (odu_valid !== 1'b0) begin
+        fail("odu_valid during core_rst_n");
+      end
+      cycles(1);
+    end
+    while (lane_position[SPLIT_LANE[0]] != release_position) begin
+      @(negedge lane_clk[SPLIT_LANE[0]]);
+    end
+    core_rst_n = 1'b1;
+    release_ns = $realtime;
+    stim("kind=reset domain=core value=1");
+    for (int member = 0; member < 4; member++) begin
+      trace($sformatf("kind=status member=%s lane=%0d offset=%0d marker=%0d", MEMBER_NAME[member],
+                      4 * member + SPLIT_LANE[member],
+                      distance(lane_position[4 * member + SPLIT_LANE[member]], marker) + 1, marker));
+    end
+    have_last = 1'b0;
+    pending_marker = 1'b0;
+    output_group = 0;
+    monitor_on = 1'b1;
+    first_read(0, counts_before[0], 1'b1, what);
+    fork
+      expect_member_recovery(0, release_ns, 4.0 * FRAME_NS, -1, 0, 32'h0, what);
+      expect_member_recovery(1, release_ns, 4.0 * FRAME_NS, -1, 0, 32'h0, what);
+      expect_member_recovery(2, release_ns, 4.0 * FRAME_NS, -1, 0, 32'h0, what);
+      expect_member_recovery(3, release_ns, 4.0 * FRAME_NS, -1, 0, 32'h0, what);
+    join
+  endtask
+
+  // The four lane resets of a member, one at a time. Each member releases at every fifth marker, one
+  // marker after the member before it, which leaves four frames for the member to relock.
+  task automatic member_lane_releases(int member, int first_marker);
+    for (int step = 0; step < 4; step++) begin
+      release_lane_at_marker(4 * member + RELEASE_LANE[member][step], RELEASE_OFFSET[member][step],
+                             wrap(longint'(first_marker) + (5 * step + member) * FRAME_BEATS));
+    end
+  endtask
+
+  // A skew beyond the tolerance across core_rst_n
+  //
+  // P0's lane 3 (lane 11) is held back until it follows the earliest lane of P0 (lane 10) by 24
+  // words, and core_rst_n is asserted 2.1 ns before lane 11 sends its marker, so P0 loses its whole
+  // marker set and is still settling at the next one. Each frame then overflows twice: lane 10's
+  // marker waits too long for lane 11's, and lane 11's marker, which arrives after that restart,
+  // waits alone. The first of these after the release is dropped and every later one is counted.
+  localparam int SKEW_LANE = 11;
+  localparam int SKEW_EARLIEST = 10;
+  localparam int SKEW_HOLD_WORDS = 18;
+  localparam int SKEW_WORDS = 24;
+  localparam int SKEW_OVERFLOWS = 2;
+
+  task automatic skew_across_core_reset();
+    logic [31:0] value;
+    int counts [3];
+    int marker;
+    int skew;
+    string what;
+
+    // lane 11 held back
+    stim($sformatf("kind=valid_stop lane=%0d words=%0d", SKEW_LANE, SKEW_HOLD_WORDS));
+    @(posedge lane_clk[SKEW_LANE]);
+    lane_valid_enable[SKEW_LANE] = 1'b0;
+    repeat (SKEW_HOLD_WORDS) @(posedge lane_clk[SKEW_LANE]);
+    lane_valid_enable[SKEW_LANE] = 1'b1;
+    wait_ns(100.0);
+    skew = distance(lane_position[SKEW_EARLIEST], lane_position[SKEW_LANE]);
+    if (skew < SKEW_WORDS - 1 || skew > SKEW_WORDS + 1) begin
+      fail($sformatf("lane %0d follows lane %0d by %0d words, not %0d", SKEW_LANE, SKEW_EARLIEST, skew, SKEW_WORDS));
+    end
+
+    // core_rst_n asserted 2.1 ns before lane 11's marker and released after it
+    marker = wrap(longint'((lane_position[SKEW_LANE] + 300) / FRAME_BEATS + 1) * FRAME_BEATS);
+    what = $sformatf("after core_rst_n across the marker at %0d with P0's lanes %0d words apart", marker,
+                     SKEW_WORDS);
+    wait_lane(SKEW_LANE, wrap(longint'(marker) - 40));
+    do begin
+      @(negedge lane_clk[SKEW_LANE]);
+    end while (lane_position[SKEW_LANE] != wrap(longint'(marker) - 3));
+    #0.75;
+    core_rst_n = 1'b0;
+    stim("kind=reset domain=core value=0");
+    cycles(4);
+    monitor_on = 1'b0;
+    cycles(12);
+    core_rst_n = 1'b1;
+    stim("kind=reset domain=core value=1");
+    have_last = 1'b0;
+    pending_marker = 1'b0;
+    output_group = 0;
+    monitor_on = 1'b1;
+
+    // P0's deskew error count half a frame after each of lane 11's markers, which is more than a
+    // snapshot age after the overflows and ahead of the next marker set
+    for (int frame = 0; frame < 3; frame++) begin
+      wait_lane(SKEW_LANE, wrap(longint'(marker) + frame * FRAME_BEATS + FRAME_BEATS / 2));
+      apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * (SKEW_LANE / 4)), value);
+      counts[frame] = int'(value[31:16]);
+      trace($sformatf("kind=status member=P0 deskew_errors=%0d frame=%0d", counts[frame], frame));
+    end
+    if (counts[0] != 0) begin
+      fail($sformatf("P0 counted %0d deskew errors for the marker set lost in core_rst_n, %s", counts[0], what));
+    end
+    if (counts[1] != SKEW_OVERFLOWS - 1) begin
+      fail($sformatf("P0 counted %0d deskew errors at its first marker set, not %0d, %s", counts[1],
+                     SKEW_OVERFLOWS - 1, what));
+    end
+    if (counts[2] - counts[1] != SKEW_OVERFLOWS) begin
+      fail($sformatf("P0 counted %0d deskew errors at its second marker set, not %0d, %s", counts[2] - counts[1],
+                     SKEW_OVERFLOWS, what));
+    end
+    for (int member = 0; member < 4; member++) begin
+      if (member != SKEW_LANE / 4) begin
+        apb_read(12'(MEMBER_ERRORS_ADDRESS + 32 * member), value);
+        if (value != 0) begin
+          fail($sformatf("MEMBER_ERRORS of %s is 0x%08h, %s", MEMBER_NAME[member], value, what));
+        end
+      end
+    end
+  endtask
+
+  // core_rst_n at two markers, which puts it at every offset in some member, then the sixteen lane
+  // resets with the members side by side, and last a core_rst_n with P0 skewed beyond the
+  // tolerance. The first core_rst_n comes as soon as every lane is locked and the members are
+  // aligned, ahead of frame lock.
+  task automatic run_release_at_markers();
+    real delay [4];
+    logic [31:0] value;
+    bit aligned;
+    int first_marker;
+    aligned = 1'b0;
+    delay = '{0.0, 1.0, 2.0, 3.0};
+    lane_lead = SPLIT_LEAD;
+    release_frames = '{default: 1'b0};
+    configure(0.0, 250, 5390, delay);
+    power_up();
+    for (int count = 0; count < 20 && !aligned; count++) begin
+      wait_ns(1000.0);
+      aligned = 1'b1;
+      for (int member = 0; member < 4; member++) begin
+        apb_read(12'(MEMBER_STATUS_ADDRESS + 32 * member), value);
+        aligned = aligned && value[4:0] == 5'h1F;
+      end
+    end
+    if (!aligned) begin
+      fail("members not aligned 20 us after power-up");
+      return;
+    end
+    release_core_at_marker(2);
+    release_core_at_marker(1);
+    first_marker = wrap(longint'((lane_position[0] + 300) / FRAME_BEATS + 1) * FRAME_BEATS);
+    fork
+      member_lane_releases(0, first_marker);
+      member_lane_releases(1, first_marker);
+      member_lane_releases(2, first_marker);
+      member_lane_releases(3, first_marker);
+    join
+    check_member_status();
+    skew_across_core_reset();
+  endtask
+
   // Scan mode with scan_en low: test_clk drives both clock roots of the top and every root of the
   // partitions, and the reset synchronizers are bypassed, so a reset acts and lets go on the next
   // test_clk edge. The APB requester runs on test_clk, and no lane is driven.
@@ -2118,7 +2465,7 @@
   // Watchdog
   initial begin
     #1;
-    #(120000.0);
+    #(run_limit_ns);
     fail("watchdog: the run did not finish");
     finish_run();
   end
@@ -2162,6 +2509,8 @@
       core_period_ns = 1.0;
     end
     seed_random(seed);
+    lane_lead = LANE_LEAD;
+    run_limit_ns = test_name == "release_at_markers" ? 300000.0 : 120000.0;
     scan_mode = test_name == "scan";
     functional_clocks_on = test_name != "scan";
     $display("SCENARIO run=%s seed=%0d", test_name, seed);
@@ -2177,6 +2526,7 @@
       "scan": run_scan();
       "reset_meets_write": run_reset_meets_write();
       "reset_overlap": run_reset_overlap();
+      "release_at_markers": run_release_at_markers();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
