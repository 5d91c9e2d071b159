// Four-state reset testbench

`timescale 1ns/10ps

module hsr_reset_tb;

  parameter real CORE_PERIOD = 7.5;
  parameter real RING_PERIOD = 40.0;
  parameter integer RESET_RING_CYCLES = 4;
  parameter integer SYNC_STAGES = 2;
  parameter integer CHECK_CYCLES = 600;
  parameter integer REPORT_LIMIT = 20;

  // Ports, every input low
  `include "hsr_ports.vh"

  integer core_unknown = 0;
  integer ring_unknown = 0;
  integer core_samples = 0;
  integer ring_samples = 0;
  integer reported = 0;
  reg quiet = 1'b0;
  reg done = 1'b0;

  // Control outputs of each domain
  `include "reset_controls.vh"

  // Run the core clock
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  // Run the ring clock, offset from the core clock
  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Assert both resets with every input idle, then release them between clock edges
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    road_ready = 1'b1;
    $timeformat(-9, 2, " ns", 0);
    $display("reset_sim: both resets asserted, every flop and SRAM output starts unknown");
    quiet = 1'b1;
    @(posedge clk);
    check_core;
    check_ring;
    $display("reset_sim: %0d control outputs unknown at the first core edge in reset", core_unknown + ring_unknown);
    core_unknown = 0;
    ring_unknown = 0;
    quiet = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #1.3;
    rst_n = 1'b1;
    $display("reset_sim: rst_n released at %0t", $realtime);
    #1.1;
    ring_rst_n = 1'b1;
    $display("reset_sim: ring_rst_n released at %0t", $realtime);
  end

  // Sample the core outputs at every clock edge once the synchronizer has released
  initial begin
    wait (rst_n === 1'b1);
    repeat (SYNC_STAGES) @(posedge clk);
    $display("reset_sim: core synchronizer released at %0t, checking %0d cycles", $realtime, CHECK_CYCLES);
    repeat (CHECK_CYCLES) begin
      @(posedge clk);
      check_core;
      core_samples = core_samples + 1;
      if (core_samples % 100 == 0) begin
        $display("reset_sim: core cycle %0d, %0d unknown core and %0d unknown ring samples so far",
                 core_samples, core_unknown, ring_unknown);
      end
    end
    done = 1'b1;
  end

  // Sample the ring outputs alike, for as long as the core is checked
  initial begin
    wait (ring_rst_n === 1'b1);
    repeat (SYNC_STAGES) @(posedge ring_clk);
    $display("reset_sim: ring synchronizer released at %0t", $realtime);
    while (!done) begin
      @(posedge ring_clk);
      check_ring;
      ring_samples = ring_samples + 1;
    end
  end

  // Report the result
  initial begin
    wait (done === 1'b1);
    #1;
    $display("reset_sim: %0d core samples of %0d outputs, %0d ring samples of %0d outputs",
             core_samples, CORE_CONTROLS, ring_samples, RING_CONTROLS);
    if (core_unknown + ring_unknown == 0 && core_samples == CHECK_CYCLES && ring_samples > 0) begin
      $display("PASS reset: no control output unknown after reset");
    end else begin
      $display("FAIL reset: %0d unknown core and %0d unknown ring samples", core_unknown, ring_unknown);
    end
    $finish;
  end

endmodule
