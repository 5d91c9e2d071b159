// Reset rule and lane watch for the lane reset proof

`ifndef HSR_RESET_CYCLES
`define HSR_RESET_CYCLES 2
`endif

// Assume that every run of clk cycles with rst_n low is at least CYCLES long
module hsr_reset_rule #(
  parameter int CYCLES = 2
) (
  input  logic clk,
  input  logic rst_n
);

  logic [1:0] low_cycles;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= 2'd0;
    end else if (low_cycles != 2'd3) begin
      low_cycles <= low_cycles + 2'd1;
    end
  end

  always_comb begin
    assume (!(rst_n && (low_cycles != 2'd0) && (low_cycles < 2'(CYCLES))));
  end

endmodule

// Signals of one lane that the two sides must agree on, beside its ports and registers
module hsr_lane_watch (
  input  logic                  clk,
  input  logic                  lane_rst_n,
  input  logic                  input_valid,
  input  logic                  stage1_valid,
  input  logic [1:0]            stage1_kind,
  input  logic [29:0]           stage1_word,
  input  logic                  stage1_read,
  input  logic                  stage1_bank,
  input  logic [1:0]            bank_enable,
  input  logic [1:0]            bank_write,
  input  logic [7:0]            address,
  input  logic [63:0]           write_data,
  input  logic                  token_valid,
  input  logic [34:0]           token_word,
  (* keep *) output logic       input_valid_outside_reset,
  (* keep *) output logic [31:0] stage1_token,
  (* keep *) output logic [1:0] bank_written,
  (* keep *) output logic [71:0] write_pins,
  (* keep *) output logic [75:0] pins_outside_reset,
  (* keep *) output logic [34:0] token_offered
);

  logic       started;
  logic [1:0] read_outside_reset;

  // Mask the registers that may differ, by the states in which they are not used
  assign input_valid_outside_reset = input_valid & lane_rst_n;
  assign stage1_token = stage1_valid ? {stage1_kind, stage1_word} : 32'd0;

  // Take the token fields only while the lane offers a token
  assign token_offered = token_valid ? token_word : 35'd0;

  // Take the SRAM writes in every cycle and every SRAM pin outside the lane reset
  assign bank_written = bank_enable & bank_write;
  assign write_pins = (bank_written != 2'd0) ? {address, write_data} : 72'd0;
  assign pins_outside_reset = lane_rst_n ? {bank_enable, bank_write, address, write_data} : 76'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    read_outside_reset <= {2{lane_rst_n}} & bank_enable & ~bank_write;
  end

  // Check that read data is taken only in the cycle after a read made outside the lane reset. The data of
  // the first cycle comes from before the start, where both sides are equal.
  always_comb begin
    a_read_taken : assert (!started || !stage1_read || read_outside_reset[stage1_bank]);
  end

endmodule

bind hsr hsr_reset_rule #(
  .CYCLES(`HSR_RESET_CYCLES)
) u_reset_rule (
  .clk,
  .rst_n
);

bind hsr_lane_2 hsr_lane_watch u_lane_watch (
  .clk,
  .lane_rst_n,
  .input_valid,
  .stage1_valid,
  .stage1_kind,
  .stage1_word,
  .stage1_read,
  .stage1_bank,
  .bank_enable              ({u_bank_1.enable, u_bank_0.enable}),
  .bank_write               ({u_bank_1.write, u_bank_0.write}),
  .address,
  .write_data               (table_wdata),
  .token_valid,
  .token_word,
  .input_valid_outside_reset(),
  .stage1_token             (),
  .bank_written             (),
  .write_pins               (),
  .pins_outside_reset       (),
  .token_offered            ()
);
