// Frame and multiframe lock, beat position and the output register
//
// Frame lock follows the marker beats, found again 5,440 beats after the first, and is lost after
// cfg_frame_loss bad frames in a row, a frame being bad when its marker beat is missing or its
// header CRC fails with the check on. Multiframe lock needs two good headers in a row whose MFAS
// steps by one. The beat position p = MFAS * 5440 + beat is then loaded at a fixed beat of that
// frame and counts on by itself, and beat_locked rises with it.
module frame_sync (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_reset,
  input  logic [127:0] in_word,
  input  logic         in_marker,
  input  logic         in_valid,
  input  logic [2:0]   cfg_frame_loss,
  input  logic         cfg_crc_check,
  output logic         header_strobe,
  input  logic         header_done,
  input  logic         header_good,
  input  logic [7:0]   header_mfas,
  output logic [127:0] beat_data,
  output logic         beat_valid,
  output logic [20:0]  beat_pos,
  output logic         beat_locked,
  output logic         frame_locked,
  output logic         mf_locked,
  output logic         crc_error
);

  localparam int FRAME_BEATS = 5440;
  localparam int LOAD_BEAT = 15;
  localparam int IDLE_LIMIT = 32;

  logic clear;

  assign clear = !rst_n || lane_reset;

  // 0 frames read as 1
  logic [2:0] loss_limit;

  assign loss_limit = cfg_frame_loss == 3'd0 ? 3'd1 : cfg_frame_loss;

  // beat index within the frame
  logic        frame_confirm;
  logic [12:0] beat_index;
  logic [6:0]  index_high;
  logic [5:0]  index_low;
  logic        low_full;
  logic        index_zero;
  logic        index_one;
  logic        index_load;
  logic        index_end;
  logic        frame_start;
  logic        index_restart;

  // a marker in hunt, or one out of place while confirming, starts the count again
  assign index_restart = in_marker && (frame_confirm ? !index_zero : !frame_locked);

  // The index counts in two parts, with the carry into the upper part kept in a register, so that
  // no 13-bit carry chain stands in the cycle.
  assign beat_index = {index_high, index_low};

  always_ff @(posedge clk) begin
    if (clear) begin
      index_high <= '0;
      index_low <= '0;
      low_full <= 1'b0;
      index_zero <= 1'b0;
      index_one <= 1'b0;
      index_load <= 1'b0;
      index_end <= 1'b0;
    end else if (in_valid) begin
      if (index_restart) begin
        index_high <= '0;
        index_low <= 6'd1;
        low_full <= 1'b0;
        index_zero <= 1'b0;
        index_one <= 1'b1;
        index_load <= 1'b0;
        index_end <= 1'b0;
      end else begin
        if (index_end) begin
          index_high <= '0;
          index_low <= '0;
          low_full <= 1'b0;
        end else begin
          index_high <= index_high + 7'(low_full);
          index_low <= index_low + 6'd1;
          low_full <= index_low == 6'd62;
        end
        index_zero <= index_end;
        index_one <= index_zero;
        index_load <= beat_index == 13'(LOAD_BEAT - 1);
        index_end <= beat_index == 13'(FRAME_BEATS - 2);
      end
    end
  end

  assign frame_start = in_valid && frame_locked && index_zero;

  // frame judgement at the header result
  // The header is read at beat 1 of every locked frame, even one whose marker beat was incomplete,
  // and the frame counts as bad if either failed.
  logic judge;
  logic header_ok;
  logic judge_good;
  logic marker_seen;

  assign judge = header_done && frame_locked;
  assign header_ok = header_good || !cfg_crc_check;
  assign judge_good = marker_seen && header_ok;
  assign header_strobe = in_valid && frame_locked && index_one;

  // starvation
  logic [4:0] idle_cycles;
  logic       starved;

  assign starved = !in_valid && idle_cycles == 5'(IDLE_LIMIT - 1);

  always_ff @(posedge clk) begin
    if (clear || in_valid) begin
      idle_cycles <= '0;
    end else if (!starved) begin
      idle_cycles <= idle_cycles + 5'd1;
    end
  end

  // frame lock
  logic [2:0] bad_frames;
  logic       frame_loss;

  // The counts change only at a judgement, thousands of cycles apart, so whether the next bad
  // frame is the last one allowed is kept in a register.
  logic frame_last_chance;

  always_ff @(posedge clk) begin
    frame_last_chance <= bad_frames + 3'd1 >= loss_limit;
  end

  assign frame_loss = judge && !judge_good && frame_last_chance;

  // A starved member drops frame and multiframe lock together, so that beat_locked comes back only
  // with a new lock.
  always_ff @(posedge clk) begin
    if (clear) begin
      frame_confirm <= 1'b0;
      frame_locked <= 1'b0;
      marker_seen <= 1'b0;
      bad_frames <= '0;
    end else begin
      if (in_valid && !frame_locked && !frame_confirm && in_marker) begin
        frame_confirm <= 1'b1;
      end else if (in_valid && frame_confirm && index_zero) begin
        frame_confirm <= 1'b0;
        frame_locked <= in_marker;
        marker_seen <= in_marker;
      end else if (frame_start) begin
        marker_seen <= in_marker;
      end

      if (frame_loss || starved) begin
        frame_confirm <= 1'b0;
        frame_locked <= 1'b0;
        bad_frames <= '0;
      end else if (judge) begin
        bad_frames <= judge_good ? '0 : bad_frames + 3'd1;
      end
    end
  end

  // multiframe lock
  logic       mf_pending;
  logic [7:0] mf_previous;
  logic       mf_previous_good;
  logic [7:0] mf_count;
  logic [2:0] mf_misses;
  logic       mf_hit;
  logic       mf_step;
  logic       mf_loss;
  logic       position_load;

  // The header is held from two cycles before its result, and the counts it is compared with
  // change only at the frame start or at a judgement, so the compares are taken from registers.
  logic mfas_expected;
  logic mfas_next;
  logic mf_last;
  logic mf_last_chance;

  always_ff @(posedge clk) begin
    mf_last_chance <= mf_misses + 3'd1 >= loss_limit;
    mfas_expected <= header_mfas == mf_count;
    mfas_next <= header_mfas == mf_previous + 8'd1;
    mf_last <= mf_count == 8'd255;
  end

  assign mf_hit = judge && header_ok && mfas_expected;
  assign mf_step = judge && header_ok && mf_previous_good && mfas_next;
  assign mf_loss = frame_loss || starved || ((mf_locked || mf_pending) && judge && !mf_hit && mf_last_chance);

  always_ff @(posedge clk) begin
    if (clear || mf_loss) begin
      mf_pending <= 1'b0;
      mf_locked <= 1'b0;
      mf_previous_good <= 1'b0;
      mf_misses <= '0;
    end else begin
      if (!mf_locked && !mf_pending && judge) begin
        mf_previous_good <= header_ok;
        mf_pending <= mf_step;
      end else if (position_load) begin
        mf_pending <= 1'b0;
        mf_locked <= 1'b1;
      end

      if ((mf_locked || mf_pending) && judge) begin
        mf_misses <= mf_hit ? '0 : mf_misses + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (judge) begin
      mf_previous <= header_mfas;
    end
  end

  always_ff @(posedge clk) begin
    if (!mf_locked && !mf_pending && mf_step) begin
      mf_count <= header_mfas;
    end else if (frame_start) begin
      mf_count <= mf_count + 8'd1;
    end
  end

  // beat position
  // p is a multiple of 64 at the frame start (5440 = 85 * 64), so the load at beat 15 needs only the
  // product MFAS * 85, which is built in two stages well before that beat. The position counts in
  // three 7-bit parts whose carries are kept in registers.
  logic [14:0] product_high;
  logic [14:0] product_low;
  logic [14:0] product;
  logic [20:0] position;
  logic [6:0]  position_low;
  logic [6:0]  position_mid;
  logic [6:0]  position_high;
  logic        low_ones;
  logic        mid_ones;
  logic        position_wrap;

  always_ff @(posedge clk) begin
    product_high <= 15'({mf_count, 6'd0}) + 15'({mf_count, 4'd0});
    product_low <= 15'({mf_count, 2'd0}) + 15'(mf_count);
    product <= product_high + product_low;
  end

  assign position_load = mf_pending && in_valid && index_load;
  assign position_wrap = index_end && mf_last;
  assign position = {position_high, position_mid, position_low};

  always_ff @(posedge clk) begin
    if (position_load) begin
      {position_high, position_mid, position_low} <= {product, 6'(LOAD_BEAT + 1)};
      low_ones <= 1'b0;
      mid_ones <= product[7:1] == 7'h7F;
    end else if (in_valid) begin
      if (position_wrap) begin
        position_high <= '0;
        position_mid <= '0;
        position_low <= '0;
        low_ones <= 1'b0;
        mid_ones <= 1'b0;
      end else begin
        position_low <= position_low + 7'd1;
        low_ones <= position_low == 7'h7E;
        if (low_ones) begin
          position_mid <= position_mid + 7'd1;
          mid_ones <= position_mid == 7'h7E;
        end
        if (low_ones && mid_ones) begin
          position_high <= position_high + 7'd1;
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    beat_data <= in_word;
    beat_pos <= position;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      beat_valid <= 1'b0;
      beat_locked <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_locked <= mf_locked && !mf_loss;
      crc_error <= header_done && frame_locked && cfg_crc_check && !header_good;
    end
  end

endmodule
