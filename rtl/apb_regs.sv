// APB3 completer with the settings and status registers
//
// Read data and the error flag are registered in the setup phase, so every access phase completes
// at once, and writes take effect at the end of the access phase. A write that arrives while the
// APB reset is still being released is ignored, because the registers are held in reset. The
// settings written here are the APB copy, and status reads come from the APB copy of the snapshot.
module apb_regs #(
  parameter logic [86:0] RESET_VALUE = '0
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            psel,
  input  logic            penable,
  input  logic            pwrite,
  input  logic [11:0]     paddr,
  input  logic [31:0]     pwdata,
  output logic [31:0]     prdata,
  output logic            pready,
  output logic            pslverr,

  output logic [86:0]     settings,
  output logic            settings_written,
  input  logic            settings_pending,
  input  logic [27:0][31:0] status_words
);

  localparam logic [31:0] IDENTIFICATION = 32'h4D52_0001;

  // Settings, APB copy
  logic        select_q;
  logic [9:0]  fill_target_q;
  logic [9:0]  guard_low_q;
  logic [9:0]  guard_high_q;
  logic [5:0]  gain_proportional_q;
  logic [5:0]  gain_integral_q;
  logic [15:0] slew_q;
  logic [7:0]  hysteresis_q;
  logic [15:0] dwell_q;
  logic [2:0]  frame_loss_q;
  logic        crc_check_q;

  assign settings = {crc_check_q, frame_loss_q, dwell_q, hysteresis_q, slew_q, gain_integral_q,
                     gain_proportional_q, guard_high_q, guard_low_q, fill_target_q, select_q};

  // Address decode
  logic        aligned;
  logic [9:0]  word;
  logic        settings_hit;
  logic        status_hit;
  logic        member_hit;
  logic [4:0]  status_index;
  logic [2:0]  member_register;
  logic [1:0]  member;
  logic        listed;

  assign aligned = (paddr[1:0] == 2'b00);
  assign word = paddr[11:2];
  assign settings_hit = (word <= 10'd8);
  assign status_hit = (word >= 10'h010) && (word <= 10'h017);
  assign member = word[4:3];
  assign member_register = word[2:0];
  assign member_hit = (word[9:5] == 5'b00001) && (member_register <= 3'd4);
  assign listed = aligned && (settings_hit || status_hit || member_hit);

  always_comb begin
    if (member_hit) begin
      status_index = 5'(8 + 5 * member + member_register);
    end else begin
      status_index = {2'b00, word[2:0]};
    end
  end

  // Read data
  // The status table is padded to 32 words so that every index reads a defined word.
  logic [31:0][31:0] status_table;
  logic [31:0]       read_value;

  assign status_table = {128'd0, status_words};

  always_comb begin
    read_value = '0;
    if (!listed) begin
      read_value = '0;
    end else if (settings_hit) begin
      case (word[3:0])
        4'd0: read_value = IDENTIFICATION;
        4'd1: read_value = {31'd0, select_q};
        4'd2: read_value = {22'd0, fill_target_q};
        4'd3: read_value = {6'd0, guard_high_q, 6'd0, guard_low_q};
        4'd4: read_value = {18'd0, gain_integral_q, 2'd0, gain_proportional_q};
        4'd5: read_value = {16'd0, slew_q};
        4'd6: read_value = {dwell_q, 8'd0, hysteresis_q};
        4'd7: read_value = {27'd0, crc_check_q, 1'b0, frame_loss_q};
        default: read_value = {31'd0, settings_pending};
      endcase
    end else begin
      read_value = status_table[status_index];
    end
  end

  // Transfer phases
  logic setup;
  logic write_access;

  assign setup = psel && !penable;
  assign write_access = psel && penable && pwrite && listed && settings_hit;

  // A write marks the copy dirty in the same cycle, so PENDING reads as 1 from the next transfer on.
  assign settings_written = write_access && (word[3:0] >= 4'd1) && (word[3:0] <= 4'd7);

  // The read data register loads in every setup phase, also while the APB reset is still being
  // released, so a read in the first cycle after apb_presetn rises returns the reset values.
  always_ff @(posedge clk) begin
    if (setup) begin
      prdata <= pwrite ? 32'd0 : read_value;
      pslverr <= !listed;
    end else if (!rst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
    end
  end

  assign pready = psel && penable;

  // Register writes
  // ID and SETTINGS_STATUS are read-only, so writes to them are ignored without an error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {crc_check_q, frame_loss_q, dwell_q, hysteresis_q, slew_q, gain_integral_q,
       gain_proportional_q, guard_high_q, guard_low_q, fill_target_q, select_q} <= RESET_VALUE;
    end else begin
      if (write_access) begin
        case (word[3:0])
          4'd1: begin
            select_q <= pwdata[0];
          end
          4'd2: begin
            fill_target_q <= pwdata[9:0];
          end
          4'd3: begin
            guard_low_q <= pwdata[9:0];
            guard_high_q <= pwdata[25:16];
          end
          4'd4: begin
            gain_proportional_q <= pwdata[5:0];
            gain_integral_q <= pwdata[13:8];
          end
          4'd5: begin
            slew_q <= pwdata[15:0];
          end
          4'd6: begin
            hysteresis_q <= pwdata[7:0];
            dwell_q <= pwdata[31:16];
          end
          4'd7: begin
            frame_loss_q <= pwdata[2:0];
            crc_check_q <= pwdata[4];
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
