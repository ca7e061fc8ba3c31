// Reset synchronizer with scan bypass
//
// ASAP7 scan flops have no asynchronous reset, so the reset is synchronized on both edges and
// every register behind it resets synchronously. The clock must run while the reset is held.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic rst_n_synced;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  assign rst_n_out = scan_mode ? rst_n_in : rst_n_synced;

endmodule
