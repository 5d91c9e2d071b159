// Table SRAM model comparison

`timescale 1ns/1ps

module hsr_sram_compare_tb;

  localparam real PERIOD = 7.5;
  localparam real SAMPLE_BEFORE = 0.25;
  localparam real SAMPLE_AFTER = 1.5;
  localparam real NEAR_EDGE = 0.2;
  localparam int  ROWS = 256;

  logic        clk = 1'b0;
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [7:0]  address = 8'd0;
  logic [63:0] data = 64'd0;
  logic [63:0] mask = '1;
  logic        delay_select = 1'b1;
  logic        bist_enable = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_address = 8'd0;
  logic [63:0] bist_data = 64'd0;
  logic [63:0] bist_mask = 64'd0;
  logic [63:0] kit_dout;
  logic [63:0] bench_dout;

  string       phase = "start";
  int unsigned cycle = 0;
  int          compared = 0;
  int          nonzero = 0;
  int          mismatches = 0;
  int          phase_mismatches = 0;
  logic [63:0] seed_word = 64'h0123_4567_89AB_CDEF;

  always #(PERIOD / 2.0) clk = ~clk;

  // The kit's model and the bench's own, wired to the same pins
  RM_IHPSG13_1P_256x64_c2_bm_bist u_kit (
    .A_CLK      (clk),
    .A_MEN      (men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (address),
    .A_DIN      (data),
    .A_DLY      (delay_select),
    .A_DOUT     (kit_dout),
    .A_BM       (mask),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN (bist_data),
    .A_BIST_BM  (bist_mask)
  );

  // The bench model keeps the macro's name, so the comparison script compiles a renamed copy
  hsr_bench_sram u_bench (
    .A_CLK      (clk),
    .A_MEN      (men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (address),
    .A_DIN      (data),
    .A_DLY      (delay_select),
    .A_DOUT     (bench_dout),
    .A_BM       (mask),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN (bist_data),
    .A_BIST_BM  (bist_mask)
  );

  // Give the bench model's pin monitor the time of every clock edge, as the block's testbench does
  always @(posedge clk) begin
    cycle <= cycle + 1;
    hsr_sram_watch::clock_edge = $realtime;
  end

  // Compare the outputs just before every edge and once the kit's clock-to-output has passed
  task automatic compare(input string point);
    compared++;
    if (kit_dout != 64'd0) nonzero++;
    if (kit_dout !== bench_dout) begin
      mismatches++;
      phase_mismatches++;
      if (mismatches <= 20)
        $display("MISMATCH cycle %0d %s, phase %s: kit %h bench %h (address %h men %b wen %b ren %b)", cycle, point,
                 phase, kit_dout, bench_dout, address, men, wen, ren);
    end
  endtask

  always @(posedge clk) begin
    #(PERIOD - SAMPLE_BEFORE);
    compare("before the edge");
  end

  always @(posedge clk) begin
    #(SAMPLE_AFTER);
    compare("after the edge");
  end

  function automatic logic [63:0] random_word();
    seed_word = {seed_word[62:0], seed_word[63] ^ seed_word[62] ^ seed_word[60] ^ seed_word[59]};
    return {$urandom(), $urandom()} ^ seed_word;
  endfunction

  task automatic start_phase(input string name);
    phase = name;
    phase_mismatches = 0;
    $display("[%0t] phase %s", $time, name);
  endtask

  task automatic end_phase();
    $display("[%0t] phase %s done, %0d mismatches", $time, phase, phase_mismatches);
  endtask

  // Drive one access right after an edge, as the block's registers do
  task automatic access(input logic enable, input logic write, input logic read, input logic [7:0] row,
                        input logic [63:0] word, input logic [63:0] bits);
    @(posedge clk);
    men <= enable;
    wen <= write;
    ren <= read;
    address <= row;
    data <= word;
    mask <= bits;
  endtask

  task automatic idle(input int count);
    repeat (count) access(1'b0, 1'b0, 1'b0, address, data, mask);
  endtask

  // Fill every row, then read it back in order and at random
  task automatic run_write_read();
    start_phase("write every row");
    for (int row = 0; row < ROWS; row++) access(1'b1, 1'b1, 1'b0, 8'(row), random_word(), '1);
    end_phase();
    start_phase("read every row");
    for (int row = 0; row < ROWS; row++) access(1'b1, 1'b0, 1'b1, 8'(row), random_word(), random_word());
    for (int count = 0; count < 200; count++) access(1'b1, 1'b0, 1'b1, 8'($urandom_range(255)), 64'd0, 64'd0);
    end_phase();
  endtask

  // Read a row in the cycle after it was written, back to back and with a cycle between
  task automatic run_read_after_write();
    logic [7:0] row;
    start_phase("read after write");
    for (int count = 0; count < 64; count++) begin
      row = 8'($urandom_range(255));
      access(1'b1, 1'b1, 1'b0, row, random_word(), '1);
      access(1'b1, 1'b0, 1'b1, row, random_word(), '1);
      access(1'b1, 1'b1, 1'b0, row, random_word(), random_word());
      access(1'b1, 1'b0, 1'b1, row ^ 8'h01, 64'd0, 64'd0);
      access(1'b1, 1'b0, 1'b1, row, 64'd0, 64'd0);
    end
    end_phase();
    start_phase("write with read enable");
    for (int count = 0; count < 64; count++) begin
      row = 8'($urandom_range(255));
      access(1'b1, 1'b1, 1'b1, row, random_word(), random_word());
      access(1'b1, 1'b1, 1'b0, row, random_word(), '1);
      access(1'b1, 1'b0, 1'b1, row, 64'd0, 64'd0);
    end
    end_phase();
  endtask

  // Nothing may change with A_MEN low or with both enables low
  task automatic run_disabled();
    start_phase("A_MEN low");
    access(1'b1, 1'b0, 1'b1, 8'h10, 64'd0, 64'd0);
    for (int count = 0; count < 128; count++)
      access(1'b0, 1'($urandom_range(1)), 1'($urandom_range(1)), 8'($urandom_range(255)), random_word(), random_word());
    for (int row = 0; row < ROWS; row++) access(1'b1, 1'b0, 1'b1, 8'(row), 64'd0, 64'd0);
    end_phase();
    start_phase("A_MEN high, no read or write");
    access(1'b1, 1'b0, 1'b1, 8'h20, 64'd0, 64'd0);
    for (int count = 0; count < 64; count++)
      access(1'b1, 1'b0, 1'b0, 8'($urandom_range(255)), random_word(), random_word());
    for (int row = 0; row < ROWS; row += 4) access(1'b1, 1'b0, 1'b1, 8'(row), 64'd0, 64'd0);
    end_phase();
  endtask

  // Partial writes under A_BM: random, byte, single-bit and empty masks
  task automatic run_bit_mask();
    logic [7:0] row;
    start_phase("A_BM partial writes");
    for (int count = 0; count < 96; count++) begin
      row = 8'($urandom_range(255));
      case (count % 4)
        0: access(1'b1, 1'b1, 1'b0, row, random_word(), random_word());
        1: access(1'b1, 1'b1, 1'b0, row, random_word(), 64'hFF << (8 * (count % 8)));
        2: access(1'b1, 1'b1, 1'b0, row, random_word(), 64'd1 << (count % 64));
        default: access(1'b1, 1'b1, 1'b0, row, random_word(), 64'd0);
      endcase
      access(1'b1, 1'b0, 1'b1, row, random_word(), random_word());
    end
    for (int row = 0; row < ROWS; row++) access(1'b1, 1'b0, 1'b1, 8'(row), 64'd0, 64'd0);
    end_phase();
  endtask

  // Access through the BIST pins, with A_DLY low as well
  task automatic run_bist();
    start_phase("BIST port");
    @(posedge clk);
    bist_enable <= 1'b1;
    delay_select <= 1'b0;
    men <= 1'b1;
    wen <= 1'b1;
    ren <= 1'b1;
    for (int count = 0; count < 64; count++) begin
      @(posedge clk);
      bist_men <= 1'b1;
      bist_wen <= count % 2 == 0;
      bist_ren <= 1'($urandom_range(1));
      bist_address <= 8'(count / 2);
      bist_data <= random_word();
      bist_mask <= random_word();
      address <= 8'($urandom_range(255));
      data <= random_word();
    end
    @(posedge clk);
    bist_enable <= 1'b0;
    bist_men <= 1'b0;
    delay_select <= 1'b1;
    for (int row = 0; row < 32; row++) access(1'b1, 1'b0, 1'b1, 8'(row), 64'd0, 64'd0);
    end_phase();
  endtask

  // Change the pins near the edge and inside the cycle. The bench model reports every such change, which the
  // block's testbench counts as an error; this run counts the reports in each case and compares the data.
  task automatic near_edge_case(input string name, input real offset, input bit pulse, output int reports);
    logic [7:0] row;
    int first_report;
    start_phase(name);
    first_report = hsr_sram_watch::errors;
    for (int count = 0; count < 16; count++) begin
      row = 8'($urandom_range(255));
      access(1'b1, 1'b0, 1'b1, row, 64'd0, 64'd0);
      @(posedge clk);
      #(offset);
      if (pulse) begin
        wen = 1'b1;
        data = random_word();
        mask = '1;
        #(PERIOD / 4.0);
        wen = 1'b0;
      end else begin
        wen = 1'b1;
        ren = 1'b0;
        address = row;
        data = random_word();
        mask = random_word();
      end
      access(1'b1, 1'b0, 1'b1, row, 64'd0, 64'd0);
      access(1'b1, 1'b0, 1'b1, row ^ 8'h80, 64'd0, 64'd0);
    end
    reports = hsr_sram_watch::errors - first_report;
    $display("[%0t] %s: %0d reports from the bench model, %0s data from both models", $time, name, reports,
             phase_mismatches == 0 ? "the same" : "different");
    end_phase();
  endtask

  int at_edge_reports;
  int before_reports;
  int after_reports;
  int pulse_reports;

  task automatic run_near_edge();
    int first_report;
    hsr_sram_watch::enabled = 1;
    start_phase("changes at the edge");
    first_report = hsr_sram_watch::errors;
    for (int count = 0; count < 64; count++)
      access(1'b1, 1'($urandom_range(1)), 1'b1, 8'($urandom_range(255)), random_word(), random_word());
    at_edge_reports = hsr_sram_watch::errors - first_report;
    $display("[%0t] changes at the edge: %0d reports from the bench model", $time, at_edge_reports);
    end_phase();
    near_edge_case("write set up just before the edge", PERIOD - NEAR_EDGE, 0, before_reports);
    near_edge_case("write moved just after the edge", NEAR_EDGE, 0, after_reports);
    near_edge_case("write enable pulse inside the cycle", PERIOD / 2.0 - PERIOD / 8.0, 1, pulse_reports);
    hsr_sram_watch::enabled = 0;
  endtask

  initial begin
    $display("[%0t] kit model against bench model, %0.1f ns clock", $time, PERIOD);
    idle(4);
    run_write_read();
    run_read_after_write();
    run_disabled();
    run_bit_mask();
    run_bist();
    run_near_edge();
    idle(4);

    // The monitor must have fired in every case away from the edge and never at it
    if (at_edge_reports != 0) begin
      $display("FAIL the bench model reported %0d changes made at the edge", at_edge_reports);
      mismatches++;
    end
    if (before_reports == 0 || after_reports == 0 || pulse_reports == 0) begin
      $display("FAIL the bench model missed pin changes between edges");
      mismatches++;
    end
    if (nonzero < compared / 2) begin
      $display("FAIL only %0d of %0d compared outputs were not zero", nonzero, compared);
      mismatches++;
    end
    $display("[%0t] %0d outputs compared, %0d of them not zero", $time, compared, nonzero);
    if (mismatches == 0) $display("COMPARE PASS");
    else $display("COMPARE FAIL: %0d differences", mismatches);
    $finish;
  end

endmodule
