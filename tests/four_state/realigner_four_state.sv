// Four-state run of realigner: every register and the SRAM contents start unknown, and no control
// output may be unknown once the resets have acted
module realigner_four_state;

  timeunit 1ns;
  timeprecision 1ps;

  import four_state_pkg::*;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 10.0;
  localparam real TEST_PERIOD = 10.0;
  localparam logic [31:0] MARKER = 32'h9A4F_C100;

  // Sampling starts after three cycles of the slowest clock under reset, which covers the reset
  // synchronizer and the register behind it.
  localparam real CHECK_START = 40.0;
  localparam real RUN_END = 3000.0;

  // Clocks and resets
  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        test_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [15:0] lane_clk = '0;
  logic [15:0] lane_rst_n = '0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(APB_PERIOD / 2) apb_clk = !apb_clk;
  always #(TEST_PERIOD / 2) test_clk = !test_clk;

  // Lane words: random, valid most of the time, with a marker every 64 words. Each lane runs at
  // its own period within the 100 ppm band and a little beyond, so that no two lanes stay in step.
  logic [31:0] lane_data [16];
  logic [15:0] lane_valid;

  for (genvar n = 0; n < 16; n++) begin : g_lane
    localparam real PERIOD = 1.138 + 0.0009 * n;
    int unsigned count = 0;

    initial begin
      lane_data[n] = '0;
      lane_valid[n] = 1'b0;
    end

    always #(PERIOD / 2) lane_clk[n] = !lane_clk[n];

    always @(posedge lane_clk[n]) begin
      count <= count + 1;
      lane_valid[n] <= ($urandom_range(0, 15) != 0);
      lane_data[n] <= (count % 64 == 0) ? (MARKER | (n % 4)) : $urandom;
    end
  end

  // Static and slow inputs
  logic [3:0]  signal_fail = '0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;

  // APB requester
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  // Outputs
  logic [255:0] odu_data;
  logic         odu_valid;
  logic         odu_mf_start;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [39:0]  scan_out;

  realigner u_dut (
    .rx_lane_clk_0      (lane_clk[0]),
    .rx_lane_rst_n_0    (lane_rst_n[0]),
    .rx_lane_data_0     (lane_data[0]),
    .rx_lane_valid_0    (lane_valid[0]),
    .rx_lane_clk_1      (lane_clk[1]),
    .rx_lane_rst_n_1    (lane_rst_n[1]),
    .rx_lane_data_1     (lane_data[1]),
    .rx_lane_valid_1    (lane_valid[1]),
    .rx_lane_clk_2      (lane_clk[2]),
    .rx_lane_rst_n_2    (lane_rst_n[2]),
    .rx_lane_data_2     (lane_data[2]),
    .rx_lane_valid_2    (lane_valid[2]),
    .rx_lane_clk_3      (lane_clk[3]),
    .rx_lane_rst_n_3    (lane_rst_n[3]),
    .rx_lane_data_3     (lane_data[3]),
    .rx_lane_valid_3    (lane_valid[3]),
    .rx_lane_clk_4      (lane_clk[4]),
    .rx_lane_rst_n_4    (lane_rst_n[4]),
    .rx_lane_data_4     (lane_data[4]),
    .rx_lane_valid_4    (lane_valid[4]),
    .rx_lane_clk_5      (lane_clk[5]),
    .rx_lane_rst_n_5    (lane_rst_n[5]),
    .rx_lane_data_5     (lane_data[5]),
    .rx_lane_valid_5    (lane_valid[5]),
    .rx_lane_clk_6      (lane_clk[6]),
    .rx_lane_rst_n_6    (lane_rst_n[6]),
    .rx_lane_data_6     (lane_data[6]),
    .rx_lane_valid_6    (lane_valid[6]),
    .rx_lane_clk_7      (lane_clk[7]),
    .rx_lane_rst_n_7    (lane_rst_n[7]),
    .rx_lane_data_7     (lane_data[7]),
    .rx_lane_valid_7    (lane_valid[7]),
    .rx_lane_clk_8      (lane_clk[8]),
    .rx_lane_rst_n_8    (lane_rst_n[8]),
    .rx_lane_data_8     (lane_data[8]),
    .rx_lane_valid_8    (lane_valid[8]),
    .rx_lane_clk_9      (lane_clk[9]),
    .rx_lane_rst_n_9    (lane_rst_n[9]),
    .rx_lane_data_9     (lane_data[9]),
    .rx_lane_valid_9    (lane_valid[9]),
    .rx_lane_clk_10     (lane_clk[10]),
    .rx_lane_rst_n_10   (lane_rst_n[10]),
    .rx_lane_data_10    (lane_data[10]),
    .rx_lane_valid_10   (lane_valid[10]),
    .rx_lane_clk_11     (lane_clk[11]),
    .rx_lane_rst_n_11   (lane_rst_n[11]),
    .rx_lane_data_11    (lane_data[11]),
    .rx_lane_valid_11   (lane_valid[11]),
    .rx_lane_clk_12     (lane_clk[12]),
    .rx_lane_rst_n_12   (lane_rst_n[12]),
    .rx_lane_data_12    (lane_data[12]),
    .rx_lane_valid_12   (lane_valid[12]),
    .rx_lane_clk_13     (lane_clk[13]),
    .rx_lane_rst_n_13   (lane_rst_n[13]),
    .rx_lane_data_13    (lane_data[13]),
    .rx_lane_valid_13   (lane_valid[13]),
    .rx_lane_clk_14     (lane_clk[14]),
    .rx_lane_rst_n_14   (lane_rst_n[14]),
    .rx_lane_data_14    (lane_data[14]),
    .rx_lane_valid_14   (lane_valid[14]),
    .rx_lane_clk_15     (lane_clk[15]),
    .rx_lane_rst_n_15   (lane_rst_n[15]),
    .rx_lane_data_15    (lane_data[15]),
    .rx_lane_valid_15   (lane_valid[15]),
    .odu_data            (odu_data),
    .odu_valid           (odu_valid),
    .odu_mf_start        (odu_mf_start),
    .signal_fail         (signal_fail),
    .apb_clk             (apb_clk),
    .apb_presetn         (apb_presetn),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .test_clk            (test_clk),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Output tally
  port_tally tally = new();

  initial begin
    tally.add("odu_data", 256, "data");
    tally.add("odu_valid", 1, "control");
    tally.add("odu_mf_start", 1, "control");
    tally.add("apb_prdata", 32, "read");
    tally.add("apb_pready", 1, "control");
    tally.add("apb_pslverr", 1, "control");
    tally.add("scan_out", 40, "control");
  end

  // Every output is sampled in the middle of each core_clk cycle, and apb_prdata in the access
  // phase of every transfer, where the requester takes it.
  always @(negedge core_clk) begin
    if ($realtime >= CHECK_START) begin
      tally.sample("odu_data", $isunknown(odu_data), $realtime);
      tally.sample("odu_valid", $isunknown(odu_valid), $realtime);
      tally.sample("odu_mf_start", $isunknown(odu_mf_start), $realtime);
      if (apb_psel && apb_penable) begin
        tally.sample("apb_prdata", $isunknown(apb_prdata), $realtime);
      end
      tally.sample("apb_pready", $isunknown(apb_pready), $realtime);
      tally.sample("apb_pslverr", $isunknown(apb_pslverr), $realtime);
      tally.sample("scan_out", $isunknown(scan_out), $realtime);
    end
  end

  // APB transfers
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Every listed register, one unlisted address and one unaligned address
  task automatic read_all();
    for (int address = 'h000; address <= 'h020; address += 4) begin
      apb_transfer(1'b0, 12'(address), '0);
    end
    for (int address = 'h040; address <= 'h05C; address += 4) begin
      apb_transfer(1'b0, 12'(address), '0);
    end
    for (int member = 0; member < 4; member++) begin
      for (int offset = 'h0; offset <= 'h10; offset += 4) begin
        apb_transfer(1'b0, 12'('h080 + 'h20 * member + offset), '0);
      end
    end
    apb_transfer(1'b0, 12'h100, '0);
    apb_transfer(1'b0, 12'h002, '0);
  endtask

  // Reset sequence
  // All resets are held from the start and released one by one, with an APB read in the first
  // cycle after apb_presetn rises. Each reset is then asserted again alone in mid-traffic, for at
  // least eight cycles of its own clock.
  task automatic phase(string name);
    $display("FOUR_STATE phase %s %0.3f", name, $realtime);
  endtask

  initial begin
    phase("all_resets_held");
    #100;
    core_rst_n = 1'b1;
    for (int n = 0; n < 16; n++) begin
      #0.7 lane_rst_n[n] = 1'b1;
    end
    @(negedge apb_clk);
    apb_presetn = 1'b1;
    phase("released");
    apb_transfer(1'b0, 12'h000, '0);
    read_all();

    phase("settings_written");
    apb_transfer(1'b1, 12'h004, 32'h1);
    apb_transfer(1'b1, 12'h008, 32'd300);
    apb_transfer(1'b1, 12'h01C, 32'h13);
    apb_transfer(1'b0, 12'h020, '0);
    signal_fail = 4'b0101;

    phase("apb_reset");
    @(negedge apb_clk);
    apb_presetn = 1'b0;
    #80;
    @(negedge apb_clk);
    apb_presetn = 1'b1;
    apb_transfer(1'b0, 12'h004, '0);
    apb_transfer(1'b0, 12'h040, '0);

    phase("core_reset");
    core_rst_n = 1'b0;
    #10 core_rst_n = 1'b1;
    signal_fail = 4'b0000;
    read_all();

    phase("lane_5_reset");
    lane_rst_n[5] = 1'b0;
    #12 lane_rst_n[5] = 1'b1;
    apb_transfer(1'b0, 12'h0A0, '0);

    #(RUN_END - $realtime);
    tally.report();
    $display("FOUR_STATE end %0.3f", $realtime);
    $finish;
  end

endmodule
