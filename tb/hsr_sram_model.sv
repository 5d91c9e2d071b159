// Table SRAM model with pin monitor

package hsr_sram_watch;
  realtime clock_edge = -1.0;
  bit      enabled = 0;
  int      errors = 0;
  int      writes_up = 0;
endpackage

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [0:255];
  logic [63:0] read_data;
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [7:0]  address;
  logic [63:0] data;
  logic [63:0] mask;

  // Take the BIST port while A_BIST_EN is high
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Write under the bit mask, read through on a write with read enable, else read
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= memory[address] & ~mask | data & mask;
      if (read) read_data <= memory[address] & ~mask | data & mask;
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

  // Count the macros whose write pins are up, so that the bench can tell whether a reset met a write cycle
  bit write_up = 0;

  always @(A_MEN or A_WEN)
    if ((A_MEN && A_WEN) != write_up) begin
      write_up = A_MEN && A_WEN;
      if (write_up) hsr_sram_watch::writes_up++;
      else hsr_sram_watch::writes_up--;
    end

  // The macro samples its inputs at its clock edge, so a move between core clock edges can corrupt an access,
  // a core reset included. The testbench gives the time of the last core clock edge.
  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN or A_BM)
    if (hsr_sram_watch::enabled && $realtime != hsr_sram_watch::clock_edge) begin
      hsr_sram_watch::errors++;
      if (hsr_sram_watch::errors <= 10)
        $display("ERROR [%0t] %m: SRAM inputs changed between clk edges (men %b wen %b ren %b address %h)", $time,
                 A_MEN, A_WEN, A_REN, A_ADDR);
    end

endmodule
