// Read sequencing shared by the four deskew buffers
//
// All four buffers hold a position at the same address, so one sequencer drives the read side of
// every buffer. The two macro word registers of a buffer hold consecutive words, and the strobe of
// the last beat of a word starts the read of the word two ahead into the register just freed. A
// reload of p_r primes both registers at once, in the second of the two strobe-free cycles after
// it, so no macro is ever read in two consecutive cycles and a blocked write can retry at once.
module read_sequencer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            read_strobe,
  input  logic [9:0]      read_position,
  input  logic            read_reload,

  output logic [1:0]      macro_read,
  output logic [1:0][7:0] read_address,
  output logic [1:0]      macro_capture
);

  // Steady read of the word two ahead
  logic       steady_q;
  logic       steady_macro_q;
  logic [7:0] steady_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steady_q <= 1'b0;
    end else begin
      steady_q <= read_strobe && read_position[0];
    end
  end

  always_ff @(posedge clk) begin
    steady_macro_q <= read_position[1];
    steady_address_q <= read_position[9:2] + 8'd1;
  end

  // Prime after a reload
  // Word p_r[9:1] goes into its own macro's register and the word after it into the other.
  logic            prime_q;
  logic [1:0][7:0] prime_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prime_q <= 1'b0;
    end else begin
      prime_q <= read_reload;
    end
  end

  always_ff @(posedge clk) begin
    prime_address_q[read_position[1]] <= read_position[9:2];
    prime_address_q[!read_position[1]] <= read_position[9:2] + {7'd0, read_position[1]};
  end

  // Macro controls
  // A steady read that is still in flight at a reload belongs to the old p_r and is dropped.
  logic [1:0]      macro_read_q;
  logic [1:0][7:0] read_address_q;
  logic [1:0]      macro_capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read_q <= 2'b00;
      macro_capture_q <= 2'b00;
    end else begin
      if (prime_q) begin
        macro_read_q <= 2'b11;
      end else if (steady_q && !read_reload) begin
        macro_read_q <= steady_macro_q ? 2'b10 : 2'b01;
      end else begin
        macro_read_q <= 2'b00;
      end
      macro_capture_q <= macro_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (prime_q) begin
      read_address_q <= prime_address_q;
    end else if (steady_q) begin
      read_address_q[steady_macro_q] <= steady_address_q;
    end
  end

  // The checks start with the first reset, since the registers hold any value before it. The
  // flag is read only by the checks, so synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A blocked write retries in the next cycle, which must be free of a read on its macro.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      read_spacing: assert ((macro_read_q & macro_capture_q) == 2'b00);
    end
  end

  assign macro_read = macro_read_q;
  assign read_address = read_address_q;
  assign macro_capture = macro_capture_q;

endmodule
