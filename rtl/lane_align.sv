// Lane marker lock and bit alignment
//
// Each valid word enters a 64-bit window of the last two words, and the lane marker is searched
// at all 32 bit offsets of that window in two register stages, one for the compares and one to
// encode the offset. A marker found in hunt is confirmed one frame later at the same offset, and
// lock is lost after three missed markers in a row. The aligner takes 32 bits of the window at
// the locked offset, and every word from the marker that completes lock on goes out with a marker
// flag at the frame position.
module lane_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] lane_data,
  input  logic        lane_valid,
  output logic [31:0] word,
  output logic        word_marker,
  output logic        word_valid,
  output logic        locked
);

  // upper 30 bits of the marker 32'h9A4F_C100, whose low two bits carry the lane number
  localparam logic [29:0] MARKER_PATTERN = 30'h2693_F040;
  localparam int FRAME_WORDS = 5440;
  localparam int MISS_LIMIT = 3;

  // input register
  logic [31:0] data_in;
  logic        valid_in;

  always_ff @(posedge clk) begin
    data_in <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= lane_valid;
    end
  end

  // two-word window
  // The upper word is cleared by the lane reset, so a word from before the reset never joins the
  // first word after it in a marker match.
  logic [31:0] history;
  logic [63:0] window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (valid_in) begin
      history <= data_in;
    end
  end

  assign window = {history, data_in};

  // marker compare at every offset
  logic [31:0] match;
  logic        match_valid;

  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 32; offset++) begin
      match[offset] <= window[63 - offset -: 30] == MARKER_PATTERN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= valid_in;
    end
  end

  // offset encode
  // At most one offset matches on a real marker, so the OR of the matching offsets is the offset.
  // Several matches in payload give a wrong offset, which the confirm step then rejects.
  logic [4:0] match_offset;
  logic       found;
  logic [4:0] found_offset;
  logic       found_valid;
  logic       hit;
  logic [4:0] lock_offset;

  always_comb begin
    match_offset = '0;
    for (int offset = 0; offset < 32; offset++) begin
      if (match[offset]) begin
        match_offset = match_offset | 5'(offset);
      end
    end
  end

  // The compare at the locked offset is taken here as well, so that the lock machine reads it
  // from a register. The locked offset changes only in hunt and confirm, a frame ahead of its use.
  always_ff @(posedge clk) begin
    found <= |match;
    found_offset <= match_offset;
    hit <= match[lock_offset];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= match_valid;
    end
  end

  // bit aligner, in step with the search
  // The shift is split over the two stages, whole bytes first and then bits, and it reads its own
  // copy of the offset, a cycle late, to keep the loads on each select bit low. The offset only
  // moves in hunt and confirm, a frame ahead of the words that use it.
  logic [4:0]  shift_offset;
  logic [38:0] coarse;
  logic [38:0] aligned_coarse;
  logic [31:0] aligned_found;

  always_ff @(posedge clk) begin
    shift_offset <= lock_offset;
  end

  assign coarse = window[6'd63 - {shift_offset[4:3], 3'd0} -: 39];

  always_ff @(posedge clk) begin
    aligned_coarse <= coarse;
    aligned_found <= aligned_coarse[6'd38 - {3'd0, shift_offset[2:0]} -: 32];
  end

  // lock machine
  logic        confirming;
  logic [6:0]  pos_high;
  logic [5:0]  pos_low;
  logic        low_full;
  logic        pos_marker;
  logic        pos_end;
  logic [1:0]  misses;
  logic        expected_hit;
  logic        pos_restart;

  assign expected_hit = pos_marker && hit;

  // a marker found in hunt, or another offset at a missed confirm, starts the count again
  assign pos_restart = found && (confirming ? pos_marker && !hit : !locked);

  // The word position counts in two parts with a registered carry, to keep the carry chain short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_high <= '0;
      pos_low <= '0;
      low_full <= 1'b0;
      pos_marker <= 1'b0;
      pos_end <= 1'b0;
    end else if (found_valid) begin
      if (pos_restart) begin
        pos_high <= '0;
        pos_low <= 6'd1;
        low_full <= 1'b0;
        pos_marker <= 1'b0;
        pos_end <= 1'b0;
      end else if (pos_end) begin
        pos_high <= '0;
        pos_low <= '0;
        low_full <= 1'b0;
        pos_marker <= 1'b1;
        pos_end <= 1'b0;
      end else begin
        pos_high <= pos_high + 7'(low_full);
        pos_low <= pos_low + 6'd1;
        low_full <= pos_low == 6'd62;
        pos_marker <= 1'b0;
        pos_end <= {pos_high, pos_low} == 13'(FRAME_WORDS - 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      confirming <= 1'b0;
      lock_offset <= '0;
      misses <= '0;
    end else if (found_valid) begin
      if (!locked && !confirming) begin
        if (found) begin
          confirming <= 1'b1;
          lock_offset <= found_offset;
        end
      end else if (confirming) begin
        if (pos_marker) begin
          if (hit) begin
            confirming <= 1'b0;
            locked <= 1'b1;
            misses <= '0;
          end else if (found) begin
            lock_offset <= found_offset;
          end else begin
            confirming <= 1'b0;
          end
        end
      end else if (pos_marker) begin
        if (hit) begin
          misses <= '0;
        end else if (misses == 2'(MISS_LIMIT - 1)) begin
          locked <= 1'b0;
          misses <= '0;
        end else begin
          misses <= misses + 2'd1;
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    word <= aligned_found;
    word_marker <= expected_hit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= found_valid && (locked || (confirming && expected_hit));
    end
  end

endmodule
