// One PHY lane of a FlexO member: recovered clock, rotated words and valid
module flexo_lane_source (
  input  bit          enable,
  input  int          member,
  input  int          logical_lane,
  input  int          rotation,
  input  var real     period_ns,
  input  var real     origin_ns,
  input  int          origin_position,
  input  bit          valid_enable,
  input  bit          clock_enable,
  output logic        lane_clk,
  output logic [31:0] lane_data,
  output logic        lane_valid,
  output int          position
);

  timeunit 1ns;
  timeprecision 1ps;

  import flexo_stream_pkg::*;

  // Stream word s leaves on the rising edge at origin_ns + (s + held) * period_ns, where held
  // counts the edges that carried no word. The edges are placed on absolute times, so the
  // picosecond rounding of each delay does not add up over a run.
  real    base_ns;
  longint edge_index;
  longint stream_index;
  real    next_rise_ns;
  logic [31:0] filler;

  // The previous and the present stream word are kept, so each edge codes one new word
  longint      cached_index;
  logic [31:0] cached_word;
  logic [31:0] cached_previous;

  function automatic logic [31:0] stream_word(longint index);
    return lane_word(member, wrap(longint'(origin_position) + index), logical_lane);
  endfunction

  function automatic logic [31:0] rotated_word(longint index);
    if (index == cached_index + 1) begin
      cached_previous = cached_word;
      cached_word = stream_word(index);
    end else if (index != cached_index) begin
      cached_previous = stream_word(index - 1);
      cached_word = stream_word(index);
    end
    cached_index = index;
    return 32'({cached_previous, cached_word} >> rotation);
  endfunction

  initial begin
    lane_clk = 1'b0;
    lane_data = '0;
    lane_valid = 1'b0;
    position = 0;
    base_ns = 0.0;
    edge_index = 0;
    stream_index = 0;
    next_rise_ns = 0.0;
    filler = 32'hC3A5_1E0F;
    cached_index = -64'sd1000;
    cached_word = '0;
    cached_previous = '0;

    forever begin
      while (!enable) begin
        #1.0;
      end
      cached_index = -64'sd1000;
      base_ns = origin_ns;
      edge_index = longint'($ceil(($realtime - base_ns) / period_ns)) + 1;
      stream_index = edge_index;

      // disabling the lane drops it, and enabling it again starts from the new origin
      while (enable) begin
        next_rise_ns = base_ns + real'(edge_index) * period_ns;

        // drive the word half a period ahead of its edge
        if (next_rise_ns - 0.5 * period_ns > $realtime) begin
          #(next_rise_ns - 0.5 * period_ns - $realtime);
        end
        lane_clk = 1'b0;
        if (valid_enable && enable) begin
          lane_valid = 1'b1;
          lane_data = rotated_word(stream_index);
        end else begin
          lane_valid = 1'b0;
          filler = {filler[30:0], filler[31] ^ filler[21] ^ filler[1] ^ filler[0]};
          lane_data = filler;
        end

        // a stopped clock resumes on a new phase, half a period after it is enabled again
        if (!clock_enable) begin
          while (!clock_enable && enable) begin
            #(0.5 * period_ns);
          end
          base_ns = $realtime + 0.5 * period_ns - real'(edge_index) * period_ns;
          next_rise_ns = base_ns + real'(edge_index) * period_ns;
        end
        if (!enable) begin
          lane_valid = 1'b0;
          break;
        end

        #(next_rise_ns - $realtime);
        lane_clk = 1'b1;
        if (lane_valid) begin
          position = wrap(longint'(origin_position) + stream_index);
          stream_index++;
        end
        edge_index++;
      end
    end
  end

endmodule
