// Member fills and group eligibility
//
// Each member's write position p_w follows its locked beats, and its fill is p_w - p_r taken
// modulo 1,392,640 and read as negative above 696,320. A member that regains its signal or its
// lock records its write position and stays stale until p_r has passed it. A group is
// eligible when both members are locked, free of signal fail, inside the guard band and not stale,
// and signal fail reaches eligibility one cycle after its input register. A member counts towards
// group lock only once a beat of its present lock has passed the fill pipeline.
module fill_monitor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       beat_valid,
  input  logic [3:0]       beat_locked,
  input  logic [3:0][20:0] beat_position,
  input  logic [3:0]       signal_fail,
  input  logic [20:0]      read_position,
  input  logic [9:0]       guard_low,
  input  logic [9:0]       guard_high,

  output logic [3:0][20:0] write_position,
  output logic [3:0][20:0] fill,
  output logic [3:0]       member_signal_fail,
  output logic [1:0]       group_locked,
  output logic [1:0]       group_signal_fail,
  output logic [1:0]       group_in_band,
  output logic [1:0]       group_eligible,
  output logic [1:0][20:0] group_fill,
  output logic [1:0][20:0] group_high_fill,
  output logic [1:0]       group_fill_current,
  output logic [1:0][20:0] later_position
);

  localparam logic signed [21:0] HALF_COUNT = 22'sd696320;
  localparam logic signed [21:0] POSITION_COUNT = 22'sd1392640;

  // Signal fail input register
  // The input arrives 450 ps into the cycle, so it goes straight into a register without reset.
  logic [3:0] signal_fail_q;

  always_ff @(posedge clk) begin
    signal_fail_q <= signal_fail;
  end

  // Write positions and lock edges
  logic [3:0][20:0] write_position_q;
  logic [3:0]       locked_q;
  logic [3:0]       signal_fail_seen_q;
  logic [3:0]       beat_taken;
  logic [3:0]       signal_return;
  logic [3:0]       lock_return;
  logic [3:0]       recovery;

  assign beat_taken = beat_valid & beat_locked;
  assign signal_return = signal_fail_seen_q & ~signal_fail_q;
  assign lock_return = beat_locked & ~locked_q;
  assign recovery = signal_return | lock_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_position_q <= '0;
      locked_q <= '0;
      signal_fail_seen_q <= '0;
    end else begin
      locked_q <= beat_locked;
      signal_fail_seen_q <= signal_fail_q;
      for (int m = 0; m < 4; m++) begin
        if (beat_taken[m]) begin
          write_position_q[m] <= beat_position[m];
        end
      end
    end
  end

  // Fill readiness
  // After a loss p_w still holds the position from before it, so a relocked member's fill means
  // nothing until its first new beat has passed the fill pipeline. Each flag below is in step with
  // one stage of that pipeline, and the last one gates group lock and eligibility.
  logic [3:0] position_ready_q;
  logic [3:0] difference_ready_q;
  logic [3:0] fill_ready_q;
  logic [3:0] band_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_ready_q <= '0;
      difference_ready_q <= '0;
      fill_ready_q <= '0;
      band_ready_q <= '0;
    end else begin
      position_ready_q <= beat_locked & (position_ready_q | beat_taken);
      difference_ready_q <= beat_locked & position_ready_q;
      fill_ready_q <= beat_locked & difference_ready_q;
      band_ready_q <= beat_locked & fill_ready_q;
    end
  end

  // Current fills
  // A fill is current while its member took a beat at the last or the one before last update of
  // p_w. A member that stops delivering keeps its lock for a while, and its fill then falls with
  // every read, so the loop keeps its hand-over error only from current fills.
  logic [3:0] taken_q;
  logic [3:0] position_current_q;
  logic [3:0] difference_current_q;
  logic [3:0] fill_current_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
      position_current_q <= '0;
      difference_current_q <= '0;
      fill_current_q <= '0;
    end else begin
      taken_q <= beat_taken;
      position_current_q <= beat_taken | taken_q;
      difference_current_q <= position_current_q;
      fill_current_q <= difference_current_q;
    end
  end

  // Stale beats
  // The record is compared with p_r afresh every cycle, because a reload can move p_r back behind
  // it. Once p_w is 1,024 beats past the record, every word of the buffer has been written since
  // the recovery, so the record expires, which also keeps the comparison clear of the wrap.
  logic [3:0][20:0]   record_q;
  logic [3:0]         record_pending_q;
  logic [3:0]         expired_q;
  logic [3:0]         stale_q;
  logic [3:0]         passed;
  logic [3:0]         refreshed;
  logic signed [21:0] record_difference [4];
  logic signed [21:0] record_age [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      record_difference[m] = $signed({1'b0, record_q[m]}) - $signed({1'b0, read_position});
      // p_r is past the record when the wrapped difference is negative
      passed[m] = record_difference[m][21] ? (record_difference[m] > -HALF_COUNT) : (record_difference[m] > HALF_COUNT);
      record_age[m] = $signed({1'b0, write_position_q[m]}) - $signed({1'b0, record_q[m]});
      refreshed[m] = record_age[m][21] ? (record_age[m] + POSITION_COUNT >= 22'sd1024) : (record_age[m] >= 22'sd1024);
    end
  end

  // A returning signal records the present p_w, while a returning lock, whose p_w is still the
  // one from before the loss, waits for its first beat. Each record is clocked only when written.
  logic [3:0] record_waits;
  logic [3:0] record_write;

  assign record_waits = lock_return | (signal_return & ~locked_q) | record_pending_q;
  assign record_write = (record_waits & beat_taken) | (~record_waits & signal_return);

  for (genvar m = 0; m < 4; m++) begin : g_record
    logic record_clk;

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (!rst_n || record_write[m]),
      .test_enable (test_enable),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (!rst_n) begin
        record_q[m] <= '0;
      end else begin
        record_q[m] <= beat_taken[m] ? beat_position[m] : write_position_q[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pending_q <= '0;
      expired_q <= '1;
      stale_q <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (record_waits[m]) begin
          record_pending_q[m] <= !beat_taken[m];
        end else if (signal_return[m]) begin
          record_pending_q[m] <= 1'b0;
        end
        if (recovery[m]) begin
          expired_q[m] <= 1'b0;
        end else if (!record_pending_q[m] && refreshed[m]) begin
          expired_q[m] <= 1'b1;
        end
        stale_q[m] <= recovery[m] || record_pending_q[m] || (!expired_q[m] && !passed[m]);
      end
    end
  end

  // Fill pipeline
  logic signed [21:0] difference_q [4];
  logic [3:0][20:0]   fill_q;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      difference_q[m] <= $signed({1'b0, write_position_q[m]}) - $signed({1'b0, read_position});
      if (difference_q[m] > HALF_COUNT) begin
        fill_q[m] <= 21'(difference_q[m] - POSITION_COUNT);
      end else if (difference_q[m] <= -HALF_COUNT) begin
        fill_q[m] <= 21'(difference_q[m] + POSITION_COUNT);
      end else begin
        fill_q[m] <= difference_q[m][20:0];
      end
    end
  end

  // Guard band and group fills
  // The group fill is the later member's, for governance and the loop error. The high fill is the
  // earlier member's, for the rules that keep the other group below its upper guard.
  logic [3:0]       in_band_q;
  logic [1:0][20:0] group_fill_q;
  logic [1:0][20:0] group_high_fill_q;
  logic [1:0]       group_current_q;
  logic [1:0]       later_member_q;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      in_band_q[m] <= !fill_q[m][20] && (fill_q[m][19:10] == 10'd0) &&
                      (fill_q[m][9:0] >= guard_low) && (fill_q[m][9:0] <= guard_high);
    end
    for (int g = 0; g < 2; g++) begin
      later_member_q[g] <= $signed(fill_q[2 * g + 1]) < $signed(fill_q[2 * g]);
      group_fill_q[g] <= ($signed(fill_q[2 * g + 1]) < $signed(fill_q[2 * g])) ? fill_q[2 * g + 1] : fill_q[2 * g];
      group_high_fill_q[g] <= ($signed(fill_q[2 * g + 1]) < $signed(fill_q[2 * g])) ? fill_q[2 * g] : fill_q[2 * g + 1];
      group_current_q[g] <= fill_current_q[2 * g] && fill_current_q[2 * g + 1];
    end
  end

  // Group state
  // A recovery counts as stale in its own cycle, since stale_q only follows it a cycle later and
  // the group would otherwise be eligible for that one cycle.
  logic [3:0]       stale;
  logic [1:0]       group_locked_q;
  logic [1:0]       group_signal_fail_q;
  logic [1:0]       group_in_band_q;
  logic [1:0]       group_eligible_q;
  logic [1:0][20:0] later_position_q;

  assign stale = stale_q | recovery;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_locked_q <= '0;
      group_signal_fail_q <= '0;
      group_in_band_q <= '0;
      group_eligible_q <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        group_locked_q[g] <= band_ready_q[2 * g] && band_ready_q[2 * g + 1];
        group_signal_fail_q[g] <= signal_fail_q[2 * g] || signal_fail_q[2 * g + 1];
        group_in_band_q[g] <= in_band_q[2 * g] && in_band_q[2 * g + 1];
        group_eligible_q[g] <= band_ready_q[2 * g] && band_ready_q[2 * g + 1] &&
                               !signal_fail_q[2 * g] && !signal_fail_q[2 * g + 1] &&
                               in_band_q[2 * g] && in_band_q[2 * g + 1] &&
                               !stale[2 * g] && !stale[2 * g + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      later_position_q[g] <= later_member_q[g] ? write_position_q[2 * g + 1] : write_position_q[2 * g];
    end
  end

  assign write_position = write_position_q;
  assign fill = fill_q;
  assign member_signal_fail = signal_fail_q;
  assign group_locked = group_locked_q;
  assign group_signal_fail = group_signal_fail_q;
  assign group_in_band = group_in_band_q;
  assign group_eligible = group_eligible_q;
  assign group_fill = group_fill_q;
  assign group_high_fill = group_high_fill_q;
  assign group_fill_current = group_current_q;
  assign later_position = later_position_q;

endmodule
