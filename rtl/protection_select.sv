// Hitless 2:1 group selector and output register
//
// The selected group follows the preferred group when it is eligible, else the other eligible
// group. A move away from a group that is no longer eligible, or from none, applies to the beat
// strobed in the same cycle, and a move away from a group that is still eligible waits for the
// next frame start. The group is taken with each read strobe and travels two cycles with it, until
// the registered macro words of all four buffers hold the beat at that position, and the chosen
// beats then go into the output register.
module protection_select (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  preferred_group,
  input  logic [1:0]            group_eligible,
  input  logic [3:0]            member_signal_fail,
  input  logic                  read_settling,

  input  logic                  read_strobe,
  input  logic [20:0]           read_position,
  input  logic                  read_frame_start,

  input  logic [3:0][1:0][255:0] word_data,

  output logic [255:0]          odu_data,
  output logic                  odu_valid,
  output logic                  odu_mf_start,

  output logic [1:0]            selected,
  output logic [15:0]           switch_count
);

  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] WORKING = 2'd1;
  localparam logic [1:0] PROTECT = 2'd2;

  // Selection
  // Signal fail from its input register also acts here directly, so the beat strobed in the next
  // cycle already comes from the other group. While p_r settles after a reload, the registered
  // eligibility still describes the old p_r, so no group is taken then.
  logic [1:0] eligible;
  logic [1:0] selected_q;
  logic [1:0] wanted;
  logic [1:0] selected_next;
  logic [1:0] beat_group;
  logic       current_eligible;

  assign eligible[0] = group_eligible[0] && !member_signal_fail[0] && !member_signal_fail[1] && !read_settling;
  assign eligible[1] = group_eligible[1] && !member_signal_fail[2] && !member_signal_fail[3] && !read_settling;

  always_comb begin
    if (eligible[preferred_group]) begin
      wanted = preferred_group ? PROTECT : WORKING;
    end else if (eligible[!preferred_group]) begin
      wanted = preferred_group ? WORKING : PROTECT;
    end else begin
      wanted = NONE;
    end
  end

  assign current_eligible = (selected_q == WORKING && eligible[0]) || (selected_q == PROTECT && eligible[1]);

  always_comb begin
    selected_next = selected_q;
    beat_group = selected_q;
    if (!current_eligible) begin
      selected_next = wanted;
      beat_group = wanted;
    end else if (wanted != selected_q && read_strobe && read_frame_start) begin
      selected_next = wanted;
      beat_group = wanted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_q <= NONE;
      switch_count <= '0;
    end else begin
      selected_q <= selected_next;
      if (selected_next != selected_q && switch_count != 16'hFFFF) begin
        switch_count <= switch_count + 16'd1;
      end
    end
  end

  assign selected = selected_q;

  // Beat pipeline
  // Stage two lines up with the macro word registers, which hold the word of the beat strobed two
  // cycles earlier.
  logic       stage1_valid_q;
  logic       stage1_group_q;
  logic [1:0] stage1_low_q;
  logic       stage1_start_q;
  logic       stage2_valid_q;
  logic       stage2_group_q;
  logic [1:0] stage2_low_q;
  logic       stage2_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage1_start_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage2_start_q <= 1'b0;
    end else begin
      stage1_valid_q <= read_strobe && (beat_group != NONE);
      stage1_start_q <= read_position == 21'd0;
      stage2_valid_q <= stage1_valid_q;
      stage2_start_q <= stage1_start_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_group_q <= beat_group == PROTECT;
    stage1_low_q <= read_position[1:0];
    stage2_group_q <= stage1_group_q;
    stage2_low_q <= stage1_low_q;
  end

  // Output register
  logic [1:0][127:0] member_beat;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      member_beat[k] = stage2_low_q[0] ? word_data[2 * stage2_group_q + k][stage2_low_q[1]][255:128]
                                       : word_data[2 * stage2_group_q + k][stage2_low_q[1]][127:0];
    end
  end

  always_ff @(posedge clk) begin
    odu_data <= member_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odu_valid <= 1'b0;
      odu_mf_start <= 1'b0;
    end else begin
      odu_valid <= stage2_valid_q;
      odu_mf_start <= stage2_valid_q && stage2_start_q;
    end
  end

endmodule
