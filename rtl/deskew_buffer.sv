// Deskew buffer of one member
//
// Beats are written by position into two macros, p[9:1] selecting the word, p[1] the macro and
// p[9:2] the address, so two beats are packed into each 256-bit write. Reads come from the shared
// read sequencer and always win; a write that meets a read on its macro stays in the write
// register and goes one cycle later. Each macro's read data is registered in the cycle after its
// read, and these two word registers feed the selector.
module deskew_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic [127:0]    beat_data,
  input  logic            beat_valid,
  input  logic            beat_locked,
  input  logic [9:0]      beat_position,

  input  logic [1:0]      macro_read,
  input  logic [1:0][7:0] read_address,
  input  logic [1:0]      macro_capture,

  output logic [1:0][255:0] word_data
);

  // Write packing
  logic         beat_taken;
  logic         even_taken;
  logic         odd_taken;
  logic         pack_clk;
  logic         write_clk;
  logic [127:0] even_beat_q;
  logic [255:0] write_word_q;
  logic [7:0]   write_address_q;
  logic         write_macro_q;
  logic         write_pending_q;
  logic [1:0]   write_granted;

  assign beat_taken = beat_valid && beat_locked;
  assign even_taken = beat_taken && !beat_position[0];
  assign odd_taken = beat_taken && beat_position[0];

  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (even_taken),
    .test_enable (test_enable),
    .gated_clk   (pack_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (odd_taken),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge pack_clk) begin
    even_beat_q <= beat_data;
  end

  always_ff @(posedge write_clk) begin
    write_word_q <= {beat_data, even_beat_q};
    write_address_q <= beat_position[9:2];
    write_macro_q <= beat_position[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
    end else if (odd_taken) begin
      write_pending_q <= 1'b1;
    end else if (write_granted != 2'b00) begin
      write_pending_q <= 1'b0;
    end
  end

  // Macros and word registers
  logic [1:0][255:0] read_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign write_granted[m] = write_pending_q && (write_macro_q == 1'(m)) && !macro_read[m];

    sram_256x256 u_sram (
      .clk          (clk),
      .chip_enable  (macro_read[m] || write_granted[m]),
      .write_enable (write_granted[m]),
      .address      (macro_read[m] ? read_address[m] : write_address_q),
      .write_data   (write_word_q),
      .read_data    (read_data[m])
    );

    logic         word_clk;
    logic [255:0] word_q;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (macro_capture[m]),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= read_data[m];
    end

    assign word_data[m] = word_q;
  end

  // The checks start with the first reset, since the registers hold any value before it. The
  // flag is read only by the checks, so synthesis drops it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The write register is also the holding register, so a new word must never arrive while the
  // previous one is still waiting.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && odd_taken) begin
      write_hold_free: assert (!write_pending_q || write_granted != 2'b00);
    end
  end

endmodule
