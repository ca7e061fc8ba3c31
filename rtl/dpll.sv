// Read rate control
//
// A 48-bit phase accumulator adds the frequency word every cycle, and its carry is the read strobe
// that advances the read position p_r of all four deskew buffers. The frequency word comes from a
// proportional-integral filter on the fill of the governing group, pipelined over four cycles,
// while the accumulator and its carry stay a single-cycle loop. Governance, the setpoint slew and
// the reload of p_r at acquisition are decided from the registered group state of the fill monitor
// and the selector.
module dpll (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [9:0]       fill_target,
  input  logic [5:0]       gain_proportional,
  input  logic [5:0]       gain_integral,
  input  logic [15:0]      slew_period,
  input  logic [7:0]       hysteresis,
  input  logic [15:0]      dwell,

  input  logic [1:0]       group_locked,
  input  logic [1:0]       group_signal_fail,
  input  logic [1:0]       group_in_band,
  input  logic [1:0]       group_eligible,
  input  logic [9:0]       guard_high,
  input  logic [1:0][20:0] group_fill,
  input  logic [1:0][20:0] group_high_fill,
  input  logic [1:0]       group_fill_current,
  input  logic [1:0][20:0] later_position,
  input  logic             none_selected,

  output logic             read_strobe,
  output logic [20:0]      read_position,
  output logic             read_frame_start,
  output logic             read_reload,
  output logic             read_settling,

  output logic             governing,
  output logic             excess_delay,
  output logic [20:0]      setpoint,
  output logic [31:0]      frequency_upper
);

  localparam logic [47:0] NOMINAL_WORD = 48'hDF9D_B22D_0E56;
  localparam logic [20:0] LAST_POSITION = 21'd1392639;
  localparam logic [21:0] POSITION_COUNT = 22'd1392640;
  localparam logic [12:0] LAST_FRAME_BEAT = 13'd5439;
  localparam logic [13:0] FRAME_LENGTH = 14'd5440;
  localparam logic [20:0] FRAME_LENGTH_WIDE = 21'd5440;
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;
  localparam logic [22:0] RELOAD_LEAD = 23'd4;

  // Saturating shift of the error by a gain, into 49 bits with sign
  function automatic logic [48:0] shift_saturate(input logic [15:0] value, input logic [5:0] amount);
    logic [5:0]  clamped;
    logic [63:0] wide;
    logic [63:0] shifted;
    clamped = (amount > 6'd48) ? 6'd48 : amount;
    wide = {{48{value[15]}}, value};
    shifted = wide << clamped;
    if (shifted[63:48] != {16{shifted[48]}}) begin
      shift_saturate = value[15] ? {1'b1, 48'd0} : {1'b0, {48{1'b1}}};
    end else begin
      shift_saturate = shifted[48:0];
    end
  endfunction

  // Phase accumulator
  logic [47:0] phase_q;
  logic        carry_q;
  logic [48:0] phase_sum;
  logic [47:0] frequency_q;

  assign phase_sum = {1'b0, phase_q} + {1'b0, frequency_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= '0;
      carry_q <= 1'b0;
    end else begin
      phase_q <= phase_sum[47:0];
      carry_q <= phase_sum[48];
    end
  end

  // Reload decision
  // A reload waits one cycle in reload_pending_q so that the target position is registered, and
  // goes ahead only if its conditions still hold then. With no group selected or eligible in that
  // cycle, the selector stays at none across the move of p_r. The settle window then blocks
  // further reloads, new selections, governance moves and filter updates until the fill pipeline
  // shows the new p_r.
  logic        reload_q;
  logic        reload_hold_q;
  logic        reload_pending_q;
  logic        reload_group_q;
  logic [20:0] reload_target_q;
  logic [3:0]  settle_q;
  logic        settling;
  logic [1:0]  candidate;
  logic        reload_wanted;
  logic        reload_group;
  logic        reload_apply;
  logic signed [22:0] target_difference;
  logic [20:0] target_wrapped;

  assign settling = (settle_q != 4'd0);
  assign candidate = group_locked & ~group_signal_fail & ~group_in_band;
  assign reload_wanted = none_selected && (group_eligible == 2'b00) && (candidate != 2'b00) && !settling;
  assign reload_group = !candidate[0];
  // p_r is loaded RELOAD_LEAD beats further on than p_w - T. This takes back the beats that arrive
  // while the registered p_w reaches p_r and during the two strobe-free cycles that follow, so
  // the fill starts at T.
  assign target_difference = $signed({2'b00, later_position[reload_group]}) + $signed(RELOAD_LEAD) -
                             $signed({13'd0, fill_target});
  always_comb begin
    if (target_difference < 23'sd0) begin
      target_wrapped = 21'(target_difference + $signed({1'b0, POSITION_COUNT}));
    end else if (target_difference >= $signed({1'b0, POSITION_COUNT})) begin
      target_wrapped = 21'(target_difference - $signed({1'b0, POSITION_COUNT}));
    end else begin
      target_wrapped = target_difference[20:0];
    end
  end
  assign reload_apply = reload_pending_q && reload_wanted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_pending_q <= 1'b0;
      reload_group_q <= 1'b0;
      settle_q <= 4'd0;
      reload_q <= 1'b1;
      reload_hold_q <= 1'b1;
    end else begin
      reload_pending_q <= reload_wanted && !reload_apply;
      reload_group_q <= reload_group;
      reload_q <= reload_apply;
      reload_hold_q <= reload_q;
      if (reload_apply) begin
        settle_q <= SETTLE_CYCLES;
      end else if (settling) begin
        settle_q <= settle_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    reload_target_q <= target_wrapped;
  end

  // Read position
  // Strobes are dropped for two cycles after a reload while the read side primes its words.
  logic [20:0] position_q;
  logic        strobe;

  assign strobe = carry_q && !reload_q && !reload_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= '0;
    end else if (reload_apply) begin
      position_q <= reload_target_q;
    end else if (strobe) begin
      position_q <= (position_q == LAST_POSITION) ? 21'd0 : position_q + 21'd1;
    end
  end

  // Beat within the frame
  // After a reload the frame beat of the new p_r is found by an eight-step restoring division by
  // 5,440. Strobes during the division are counted in frame_beat_q and the remainder is added at the end.
  logic [12:0] frame_beat_q;
  logic        frame_valid_q;
  logic [20:0] remainder_q;
  logic [3:0]  divide_step_q;
  logic [20:0] divisor;
  logic [13:0] frame_sum;
  logic [12:0] frame_beat_next;

  assign divisor = FRAME_LENGTH_WIDE << (divide_step_q - 4'd1);
  assign frame_beat_next = (frame_beat_q == LAST_FRAME_BEAT) ? 13'd0 : frame_beat_q + 13'd1;
  assign frame_sum = {1'b0, strobe ? frame_beat_next : frame_beat_q} + {1'b0, remainder_q[12:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_beat_q <= '0;
      frame_valid_q <= 1'b1;
      divide_step_q <= 4'd0;
    end else if (reload_apply) begin
      frame_beat_q <= '0;
      frame_valid_q <= 1'b0;
      divide_step_q <= 4'd8;
    end else if (divide_step_q != 4'd0) begin
      divide_step_q <= divide_step_q - 4'd1;
      if (strobe) begin
        frame_beat_q <= frame_beat_next;
      end
    end else if (!frame_valid_q) begin
      frame_valid_q <= 1'b1;
      frame_beat_q <= (frame_sum >= FRAME_LENGTH) ? 13'(frame_sum - FRAME_LENGTH) : frame_sum[12:0];
    end else if (strobe) begin
      frame_beat_q <= frame_beat_next;
    end
  end

  // The remainder moves only in a reload and its division steps, so it is clocked only then.
  logic remainder_clk;

  clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (reload_apply || (divide_step_q != 4'd0 && remainder_q >= divisor)),
    .test_enable (test_enable),
    .gated_clk   (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (reload_apply) begin
      remainder_q <= reload_target_q;
    end else begin
      remainder_q <= remainder_q - divisor;
    end
  end

  assign read_strobe = strobe;
  assign read_position = position_q;
  assign read_frame_start = frame_valid_q && (frame_beat_q == 13'd0);
  assign read_reload = reload_q;
  assign read_settling = settling;

  // Fill difference of the groups
  logic signed [21:0] fill_difference_q;

  always_ff @(posedge clk) begin
    fill_difference_q <= $signed({group_fill[1][20], group_fill[1]}) - $signed({group_fill[0][20], group_fill[0]});
  end

  // Headroom below the upper guard
  // The other group's fill trails a moving setpoint by up to 12 beats and then overshoots it, so
  // the rules that keep it below GUARD.HIGH - 16 look at where it will settle. That is the
  // setpoint plus the other group's high fill minus the governing group's fill, so each entry
  // below is the highest setpoint that keeps group g, as the other group, at the limit. It is
  // registered in the same cycle as group lock, so a group that has just locked is never judged
  // on its fill from before.
  logic signed [21:0] high_limit;
  logic signed [21:0] headroom_q [2];

  assign high_limit = $signed({12'd0, guard_high}) - 22'sd16;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      headroom_q[g] <= high_limit - $signed({group_high_fill[g][20], group_high_fill[g]}) +
                       $signed({group_fill[1 - g][20], group_fill[1 - g]});
    end
  end

  // Governance
  logic        governing_q;
  logic        other;
  logic [16:0] dwell_count_q;
  logic signed [21:0] governing_lead;
  logic        other_leads;
  logic        switch_governance;

  assign other = !governing_q;
  // fill of the governing group minus fill of the other group
  assign governing_lead = governing_q ? fill_difference_q : -fill_difference_q;
  assign other_leads = group_locked[0] && group_locked[1] && (governing_lead > $signed({14'd0, hysteresis}));
  assign switch_governance = !settling && group_locked[other] &&
                             (!group_locked[governing_q] || (other_leads && (dwell_count_q + 17'd1 >= {1'b0, dwell})));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      governing_q <= 1'b0;
      dwell_count_q <= '0;
    end else if (reload_apply) begin
      governing_q <= reload_group_q;
      dwell_count_q <= '0;
    end else if (switch_governance) begin
      governing_q <= other;
      dwell_count_q <= '0;
    end else if (other_leads && !settling) begin
      dwell_count_q <= (dwell_count_q == 17'h1FFFF) ? dwell_count_q : dwell_count_q + 17'd1;
    end else begin
      dwell_count_q <= '0;
    end
  end

  // Setpoint and slew
  logic signed [20:0] setpoint_q;
  logic signed [20:0] target_signed;
  logic [15:0] slew_count_q;
  logic        slew_tick;
  logic        raise;
  logic        lower;
  logic        raise_blocked;
  logic signed [22:0] handover_sum;
  logic signed [20:0] handover_setpoint;
  logic signed [21:0] kept_error_q;
  logic        excess_q;
  logic        high_reached;
  logic        high_passed;

  assign target_signed = $signed({11'd0, fill_target});
  assign slew_tick = (slew_count_q + 16'd1 >= slew_period);
  assign raise = setpoint_q < target_signed;
  // A stopped raise goes on only once the other group would settle four beats lower, so that the
  // dither of the two fills at the limit lets no further step through.
  assign high_reached = 22'(setpoint_q) >= headroom_q[other] - (excess_q ? 22'sd4 : 22'sd0);
  assign high_passed = 22'(setpoint_q) > headroom_q[other];
  assign lower = group_locked[other] && high_passed && (setpoint_q > target_signed);
  assign raise_blocked = group_locked[other] && high_reached;
  // The error stays the same across a change of governance. Once the old group has lost lock its
  // fill no longer means anything, so the error of its last cycle with current fills is used.
  assign handover_sum = group_locked[governing_q] ? 23'(setpoint_q) - 23'(governing_lead) :
                                                    23'($signed(group_fill[other])) - 23'(kept_error_q);
  assign handover_setpoint = (handover_sum > 23'sd1048575) ? 21'sd1048575 :
                             (handover_sum < -23'sd1048576) ? -21'sd1048576 : handover_sum[20:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slew_count_q <= '0;
    end else if (slew_tick) begin
      slew_count_q <= '0;
    end else begin
      slew_count_q <= slew_count_q + 16'd1;
    end
  end

  // The setpoint moves only on a reload, a hand-over or a slew step, so it is clocked only then.
  // A raise and a lower never meet, since one needs the setpoint below the target and the
  // other above it.
  logic setpoint_step;
  logic setpoint_clk;

  assign setpoint_step = slew_tick && !settling && ((raise && !raise_blocked) || lower);

  clock_gate u_setpoint_gate (
    .clk         (clk),
    .enable      (!rst_n || reload_apply || switch_governance || setpoint_step),
    .test_enable (test_enable),
    .gated_clk   (setpoint_clk)
  );

  always_ff @(posedge setpoint_clk) begin
    if (!rst_n || reload_apply) begin
      setpoint_q <= target_signed;
    end else if (switch_governance) begin
      setpoint_q <= handover_setpoint;
    end else if (raise && !raise_blocked) begin
      setpoint_q <= setpoint_q + 21'sd1;
    end else begin
      setpoint_q <= setpoint_q - 21'sd1;
    end
  end

  // Excess differential delay, held from a stopped raise until the setpoint reaches its goal
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excess_q <= 1'b0;
    end else begin
      excess_q <= group_locked[governing_q] && raise && (excess_q || raise_blocked);
    end
  end

  // Loop filter
  logic               run;
  logic signed [21:0] error_wide;
  logic [15:0]        error_q;
  logic [48:0]        proportional_q;
  logic [48:0]        increment_q;
  logic signed [47:0] integral_q;
  logic signed [49:0] integral_sum;
  logic signed [49:0] filter_sum;
  logic signed [49:0] filter_sum_q;
  logic signed [50:0] frequency_sum;

  // The filter also rests while a reload is due, because the fill it would see is the one the
  // reload is about to replace.
  assign run = group_locked[governing_q] && !settling && !reload_wanted && !reload_pending_q;
  assign error_wide = $signed({group_fill[governing_q][20], group_fill[governing_q]}) - 22'(setpoint_q);
  assign integral_sum = 50'(integral_q) + 50'($signed(increment_q));
  assign filter_sum = 50'(integral_q) + 50'($signed(proportional_q));
  assign frequency_sum = 51'(filter_sum_q) + $signed({3'b000, NOMINAL_WORD});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
      proportional_q <= '0;
      increment_q <= '0;
      integral_q <= '0;
      filter_sum_q <= '0;
      frequency_q <= NOMINAL_WORD;
    end else begin
      if (!run) begin
        error_q <= '0;
      end else if (error_wide > 22'sd32767) begin
        error_q <= 16'h7FFF;
      end else if (error_wide < -22'sd32768) begin
        error_q <= 16'h8000;
      end else begin
        error_q <= error_wide[15:0];
      end
      proportional_q <= shift_saturate(error_q, gain_proportional);
      increment_q <= shift_saturate(error_q, gain_integral);
      if (integral_sum > 50'sh7FFF_FFFF_FFFF) begin
        integral_q <= 48'h7FFF_FFFF_FFFF;
      end else if (integral_sum < -50'sh8000_0000_0000) begin
        integral_q <= 48'h8000_0000_0000;
      end else begin
        integral_q <= integral_sum[47:0];
      end
      filter_sum_q <= filter_sum;
      if (frequency_sum < 51'sd0) begin
        frequency_q <= '0;
      end else if (frequency_sum > 51'sh0_FFFF_FFFF_FFFF) begin
        frequency_q <= 48'hFFFF_FFFF_FFFF;
      end else begin
        frequency_q <= frequency_sum[47:0];
      end
    end
  end

  // Error of the last cycle with current fills of the governing group, for a hand-over after a
  // loss of lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_error_q <= '0;
    end else if (reload_apply) begin
      kept_error_q <= '0;
    end else if (run && group_fill_current[governing_q]) begin
      kept_error_q <= error_wide;
    end
  end

  assign governing = governing_q;
  assign excess_delay = excess_q;
  assign setpoint = setpoint_q;
  assign frequency_upper = frequency_q[47:16];

endmodule
