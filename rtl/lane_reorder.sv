// Physical to logical lane crossbar
//
// A beat whose four words are all markers carries the logical lane number of each physical lane in
// the low two bits of its marker. When those numbers form a permutation they set the crossbar,
// already for that beat, and the lane map is kept for the beats that follow.
module lane_reorder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_word,
  input  logic [3:0]   in_marker,
  input  logic         in_valid,
  output logic [127:0] out_word,
  output logic         out_marker,
  output logic         out_valid,
  output logic [7:0]   lane_map
);

  localparam logic [7:0] IDENTITY_MAP = 8'b11_10_01_00;

  // lane numbers of a marker beat
  logic [3:0] claim [4];
  logic [3:0] claimed;
  logic       marker_beat;
  logic       update;
  logic [7:0] marker_map;

  for (genvar physical = 0; physical < 4; physical++) begin : g_number
    assign marker_map[2*physical +: 2] = in_word[32*physical +: 2];
  end

  for (genvar logical = 0; logical < 4; logical++) begin : g_claim
    for (genvar physical = 0; physical < 4; physical++) begin : g_physical
      assign claim[logical][physical] = in_word[32*physical +: 2] == 2'(logical);
    end

    assign claimed[logical] = |claim[logical];
  end

  assign marker_beat = in_valid && (&in_marker);
  assign update = marker_beat && (&claimed);

  // crossbar select, one-hot by physical lane
  logic [3:0] select_kept [4];
  logic [3:0] select [4];

  for (genvar logical = 0; logical < 4; logical++) begin : g_select
    assign select[logical] = update ? claim[logical] : select_kept[logical];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_kept[logical] <= 4'(1 << logical);
      end else if (update) begin
        select_kept[logical] <= claim[logical];
      end
    end

    always_ff @(posedge clk) begin
      out_word[32*logical +: 32] <= ({32{select[logical][0]}} & in_word[31:0])
                                  | ({32{select[logical][1]}} & in_word[63:32])
                                  | ({32{select[logical][2]}} & in_word[95:64])
                                  | ({32{select[logical][3]}} & in_word[127:96]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_map <= IDENTITY_MAP;
    end else if (update) begin
      lane_map <= marker_map;
    end
  end

  // output flags
  always_ff @(posedge clk) begin
    out_marker <= update;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
