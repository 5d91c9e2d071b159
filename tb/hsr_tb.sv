// Hit steering and road collection testbench

`timescale 1ns/1ps

module hsr_tb;

  localparam int LANES = 4;
  localparam int SECTORS = 16;
  localparam int UNLIMITED = 32'h7FFF_FFFF;
  localparam int LATENCY = 6;
  localparam real RING_PERIOD = 40.0;

  // registers
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] ENABLE_MASK = 8'h01;
  localparam logic [7:0] ROAD_LIMIT = 8'h02;
  localparam logic [7:0] TABLE_ADDR = 8'h03;
  localparam logic [7:0] TABLE_DATA_HI = 8'h04;
  localparam logic [7:0] TABLE_DATA_LO = 8'h05;
  localparam logic [7:0] TABLE_CMD = 8'h06;
  localparam logic [7:0] READ_HI = 8'h07;
  localparam logic [7:0] READ_LO = 8'h08;
  localparam logic [7:0] SNAPSHOT = 8'h09;
  localparam logic [7:0] CONTROL = 8'h0A;

  // ring status bits
  localparam logic [7:0] EXECUTED = 8'h01;
  localparam logic [7:0] REJECTED = 8'h02;
  localparam logic [7:0] UNKNOWN = 8'h04;

  // flags of an expected sector word
  localparam int MEASURE = 1;
  localparam int GROUP = 2;
  localparam int EITHER = 4;

  // register check kinds and points
  localparam int EXACT = 0;
  localparam int DROPPED = 1;
  localparam int NONZERO = 2;
  localparam int AT_START = 0;
  localparam int AT_END = 1;

  // parameters common to every run
  localparam int P_ENABLE_MASK = 0;
  localparam int P_ROAD_LIMIT = 1;
  localparam int P_READY_LOW = 2;
  localparam int P_BANK_GAP = 3;
  localparam int P_BANK_DELAY = 4;
  localparam int P_EPOCHS = 5;
  localparam int P_FINAL_EVENTS = 6;
  localparam int P_MAX_CYCLES = 7;
  localparam int P_HOLD = 8;
  localparam int P_CONTROL = 12;
  localparam int P_CONTROL_DELAY = 13;
  localparam int P_RUN = 16;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the design

  string test;
  string cases;
  real   period_ns;
  bit    clock_ready = 0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic [31:0] hit_data [LANES];
  logic        hit_valid [LANES];
  logic        hit_ready [LANES];

  logic [15:0] sector_superstrip [SECTORS];
  logic [2:0]  sector_layer [SECTORS];
  logic        sector_valid [SECTORS];
  logic        sector_end [SECTORS];
  logic        sector_terminate [SECTORS];
  logic [1:0]  sector_terminate_event [SECTORS];
  logic [23:0] road_in [SECTORS];
  logic        road_in_valid [SECTORS];
  logic        road_in_last [SECTORS];
  logic        road_credit [SECTORS];

  logic [23:0] bank_road [SECTORS];
  logic        bank_road_valid [SECTORS];
  logic        bank_road_last [SECTORS];

  logic [31:0] road_data;
  logic        road_valid;
  logic        road_ready = 1'b0;

  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  logic [8:0]  scan_out;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    clock_ready = 1;
  end

  initial begin
    wait (clock_ready);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock starts out of phase with the core clock
  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  hsr dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'h000),
    .scan_out(scan_out),
    .road_data(road_data),
    .road_valid(road_valid),
    .road_ready(road_ready),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .hit0_data(hit_data[0]),
    .hit0_valid(hit_valid[0]),
    .hit0_ready(hit_ready[0]),
    .hit1_data(hit_data[1]),
    .hit1_valid(hit_valid[1]),
    .hit1_ready(hit_ready[1]),
    .hit2_data(hit_data[2]),
    .hit2_valid(hit_valid[2]),
    .hit2_ready(hit_ready[2]),
    .hit3_data(hit_data[3]),
    .hit3_valid(hit_valid[3]),
    .hit3_ready(hit_ready[3]),
    .sector0_superstrip(sector_superstrip[0]),
    .sector0_layer(sector_layer[0]),
    .sector0_valid(sector_valid[0]),
    .sector0_end(sector_end[0]),
    .sector0_terminate(sector_terminate[0]),
    .sector0_terminate_event(sector_terminate_event[0]),
    .sector0_road(road_in[0]),
    .sector0_road_valid(road_in_valid[0]),
    .sector0_road_last(road_in_last[0]),
    .sector0_road_credit(road_credit[0]),
    .sector1_superstrip(sector_superstrip[1]),
    .sector1_layer(sector_layer[1]),
    .sector1_valid(sector_valid[1]),
    .sector1_end(sector_end[1]),
    .sector1_terminate(sector_terminate[1]),
    .sector1_terminate_event(sector_terminate_event[1]),
    .sector1_road(road_in[1]),
    .sector1_road_valid(road_in_valid[1]),
    .sector1_road_last(road_in_last[1]),
    .sector1_road_credit(road_credit[1]),
    .sector2_superstrip(sector_superstrip[2]),
    .sector2_layer(sector_layer[2]),
    .sector2_valid(sector_valid[2]),
    .sector2_end(sector_end[2]),
    .sector2_terminate(sector_terminate[2]),
    .sector2_terminate_event(sector_terminate_event[2]),
    .sector2_road(road_in[2]),
    .sector2_road_valid(road_in_valid[2]),
    .sector2_road_last(road_in_last[2]),
    .sector2_road_credit(road_credit[2]),
    .sector3_superstrip(sector_superstrip[3]),
    .sector3_layer(sector_layer[3]),
    .sector3_valid(sector_valid[3]),
    .sector3_end(sector_end[3]),
    .sector3_terminate(sector_terminate[3]),
    .sector3_terminate_event(sector_terminate_event[3]),
    .sector3_road(road_in[3]),
    .sector3_road_valid(road_in_valid[3]),
    .sector3_road_last(road_in_last[3]),
    .sector3_road_credit(road_credit[3]),
    .sector4_superstrip(sector_superstrip[4]),
    .sector4_layer(sector_layer[4]),
    .sector4_valid(sector_valid[4]),
    .sector4_end(sector_end[4]),
    .sector4_terminate(sector_terminate[4]),
    .sector4_terminate_event(sector_terminate_event[4]),
    .sector4_road(road_in[4]),
    .sector4_road_valid(road_in_valid[4]),
    .sector4_road_last(road_in_last[4]),
    .sector4_road_credit(road_credit[4]),
    .sector5_superstrip(sector_superstrip[5]),
    .sector5_layer(sector_layer[5]),
    .sector5_valid(sector_valid[5]),
    .sector5_end(sector_end[5]),
    .sector5_terminate(sector_terminate[5]),
    .sector5_terminate_event(sector_terminate_event[5]),
    .sector5_road(road_in[5]),
    .sector5_road_valid(road_in_valid[5]),
    .sector5_road_last(road_in_last[5]),
    .sector5_road_credit(road_credit[5]),
    .sector6_superstrip(sector_superstrip[6]),
    .sector6_layer(sector_layer[6]),
    .sector6_valid(sector_valid[6]),
    .sector6_end(sector_end[6]),
    .sector6_terminate(sector_terminate[6]),
    .sector6_terminate_event(sector_terminate_event[6]),
    .sector6_road(road_in[6]),
    .sector6_road_valid(road_in_valid[6]),
    .sector6_road_last(road_in_last[6]),
    .sector6_road_credit(road_credit[6]),
    .sector7_superstrip(sector_superstrip[7]),
    .sector7_layer(sector_layer[7]),
    .sector7_valid(sector_valid[7]),
    .sector7_end(sector_end[7]),
    .sector7_terminate(sector_terminate[7]),
    .sector7_terminate_event(sector_terminate_event[7]),
    .sector7_road(road_in[7]),
    .sector7_road_valid(road_in_valid[7]),
    .sector7_road_last(road_in_last[7]),
    .sector7_road_credit(road_credit[7]),
    .sector8_superstrip(sector_superstrip[8]),
    .sector8_layer(sector_layer[8]),
    .sector8_valid(sector_valid[8]),
    .sector8_end(sector_end[8]),
    .sector8_terminate(sector_terminate[8]),
    .sector8_terminate_event(sector_terminate_event[8]),
    .sector8_road(road_in[8]),
    .sector8_road_valid(road_in_valid[8]),
    .sector8_road_last(road_in_last[8]),
    .sector8_road_credit(road_credit[8]),
    .sector9_superstrip(sector_superstrip[9]),
    .sector9_layer(sector_layer[9]),
    .sector9_valid(sector_valid[9]),
    .sector9_end(sector_end[9]),
    .sector9_terminate(sector_terminate[9]),
    .sector9_terminate_event(sector_terminate_event[9]),
    .sector9_road(road_in[9]),
    .sector9_road_valid(road_in_valid[9]),
    .sector9_road_last(road_in_last[9]),
    .sector9_road_credit(road_credit[9]),
    .sector10_superstrip(sector_superstrip[10]),
    .sector10_layer(sector_layer[10]),
    .sector10_valid(sector_valid[10]),
    .sector10_end(sector_end[10]),
    .sector10_terminate(sector_terminate[10]),
    .sector10_terminate_event(sector_terminate_event[10]),
    .sector10_road(road_in[10]),
    .sector10_road_valid(road_in_valid[10]),
    .sector10_road_last(road_in_last[10]),
    .sector10_road_credit(road_credit[10]),
    .sector11_superstrip(sector_superstrip[11]),
    .sector11_layer(sector_layer[11]),
    .sector11_valid(sector_valid[11]),
    .sector11_end(sector_end[11]),
    .sector11_terminate(sector_terminate[11]),
    .sector11_terminate_event(sector_terminate_event[11]),
    .sector11_road(road_in[11]),
    .sector11_road_valid(road_in_valid[11]),
    .sector11_road_last(road_in_last[11]),
    .sector11_road_credit(road_credit[11]),
    .sector12_superstrip(sector_superstrip[12]),
    .sector12_layer(sector_layer[12]),
    .sector12_valid(sector_valid[12]),
    .sector12_end(sector_end[12]),
    .sector12_terminate(sector_terminate[12]),
    .sector12_terminate_event(sector_terminate_event[12]),
    .sector12_road(road_in[12]),
    .sector12_road_valid(road_in_valid[12]),
    .sector12_road_last(road_in_last[12]),
    .sector12_road_credit(road_credit[12]),
    .sector13_superstrip(sector_superstrip[13]),
    .sector13_layer(sector_layer[13]),
    .sector13_valid(sector_valid[13]),
    .sector13_end(sector_end[13]),
    .sector13_terminate(sector_terminate[13]),
    .sector13_terminate_event(sector_terminate_event[13]),
    .sector13_road(road_in[13]),
    .sector13_road_valid(road_in_valid[13]),
    .sector13_road_last(road_in_last[13]),
    .sector13_road_credit(road_credit[13]),
    .sector14_superstrip(sector_superstrip[14]),
    .sector14_layer(sector_layer[14]),
    .sector14_valid(sector_valid[14]),
    .sector14_end(sector_end[14]),
    .sector14_terminate(sector_terminate[14]),
    .sector14_terminate_event(sector_terminate_event[14]),
    .sector14_road(road_in[14]),
    .sector14_road_valid(road_in_valid[14]),
    .sector14_road_last(road_in_last[14]),
    .sector14_road_credit(road_credit[14]),
    .sector15_superstrip(sector_superstrip[15]),
    .sector15_layer(sector_layer[15]),
    .sector15_valid(sector_valid[15]),
    .sector15_end(sector_end[15]),
    .sector15_terminate(sector_terminate[15]),
    .sector15_terminate_event(sector_terminate_event[15]),
    .sector15_road(road_in[15]),
    .sector15_road_valid(road_in_valid[15]),
    .sector15_road_last(road_in_last[15]),
    .sector15_road_credit(road_credit[15])
  );

  // ---------------------------------------------------------------------------
  // Vectors

  logic [47:0] lane_file [0:65535];
  logic [79:0] table_file [0:4095];
  logic [79:0] hit_file [0:131071];
  logic [63:0] event_file [0:4095];
  logic [79:0] register_file [0:1023];
  logic [31:0] params [0:255];

  logic [31:0] lane_word [LANES][0:16383];
  int          lane_gap [LANES][0:16383];
  int          lane_count [LANES];
  int          lane_xfer [LANES][0:16383];

  int          expect_queue [SECTORS * LANES][$];
  logic [31:0] trailer_expected [int];
  int          roads_expected [int];
  int          epoch_events [16];

  function automatic logic [31:0] param(input int index);
    return params[index + 1];
  endfunction

  task automatic load_vectors();
    int total;
    int lane;
    string folder;
    folder = {cases, "/", test};
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/lanes.hex"}, lane_file);
    $readmemh({folder, "/table.hex"}, table_file);
    $readmemh({folder, "/hits.hex"}, hit_file);
    $readmemh({folder, "/events.hex"}, event_file);
    $readmemh({folder, "/regs.hex"}, register_file);
    for (int l = 0; l < LANES; l++) lane_count[l] = 0;
    total = int'(lane_file[0]);
    for (int i = 1; i <= total; i++) begin
      lane = int'(lane_file[i][47:44]);
      lane_word[lane][lane_count[lane]] = lane_file[i][31:0];
      lane_gap[lane][lane_count[lane]] = int'(lane_file[i][43:32]);
      lane_xfer[lane][lane_count[lane]] = 0;
      lane_count[lane]++;
    end
    total = int'(hit_file[0]);
    for (int i = 1; i <= total; i++)
      expect_queue[int'(hit_file[i][79:76]) * LANES + int'(hit_file[i][75:72])].push_back(i);
    for (int e = 0; e < 16; e++) epoch_events[e] = 0;
    total = int'(event_file[0]);
    for (int i = 1; i <= total; i++) begin
      trailer_expected[int'(event_file[i][63:60]) * 4096 + int'(event_file[i][59:48])] = event_file[i][31:0];
      roads_expected[int'(event_file[i][63:60]) * 4096 + int'(event_file[i][59:48])] = int'(event_file[i][47:32]);
      epoch_events[int'(event_file[i][63:60])]++;
    end
    $display("[%0t] %s: %0d/%0d/%0d/%0d lane words, %0d sector words, %0d events, %0d table entries",
             $time, test, lane_count[0], lane_count[1], lane_count[2], lane_count[3], int'(hit_file[0]),
             int'(event_file[0]), int'(table_file[0]));
  endtask

  // ---------------------------------------------------------------------------
  // Failures

  int errors = 0;

  // Every process at an edge reads the count of the edges before it.
  int unsigned cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%0t] cycle %0d: %s", $time, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run state

  int          epoch = 0;
  int          discard_correction = 0;
  bit          checking = 0;
  bit          lanes_go = 0;
  int          max_cycles = UNLIMITED;
  int unsigned last_progress = 0;
  int unsigned core_release_cycle = 0;
  realtime     reset_fall_time = -1.0;
  realtime     ring_reset_fall_time = -1.0;
  realtime     clk_edge_time = -1.0;
  realtime     ring_edge_time = -1.0;
  int          ring_reset_edges = 0;

  // ---------------------------------------------------------------------------
  // Hit lanes

  int          lane_index [LANES];
  int          lane_wait [LANES];
  int          lane_hold [LANES];
  logic [31:0] lane_junk = 32'h1357_9BDF;

  // hit words sent outside any event, which the lanes discard and count
  int          lane_stray [LANES];
  bit          stray_offered [LANES];

  // workload window: accepted hits over a stretch inside one event
  int          hit_window_start = -1;
  int          hit_window_hits = 0;
  bit          hit_window_done = 0;
  int          hit_window_index = UNLIMITED;
  int          hit_window_length = 0;

  // the lanes must keep taking words while a ring reset runs
  bit          watch_ready = 0;

  // CONTROL as last written, and lanes that must stay closed until CONFIGURED is set after a core reset
  bit          configured = 0;
  bit          lanes_closed = 1;

  always @(posedge clk) begin
    bit offer;
    cycle <= cycle + 1;
    clk_edge_time = $realtime;
    hsr_sram_watch::clock_edge = $realtime;
    lane_junk = {lane_junk[30:0], lane_junk[31] ^ lane_junk[21] ^ lane_junk[1] ^ lane_junk[0]};
    for (int l = 0; l < LANES; l++) begin
      if (hit_valid[l] && hit_ready[l] && rst_n && stray_offered[l]) begin
        lane_stray[l]--;
        last_progress = cycle;
      end else if (hit_valid[l] && hit_ready[l] && rst_n) begin
        lane_xfer[l][lane_index[l]] = int'(cycle);
        if (hit_window_start >= 0 && !hit_window_done) begin
          if (lane_word[l][lane_index[l]][31:30] != 2'b00)
            fail($sformatf("lane %0d took a framing word inside the hit window", l));
          hit_window_hits++;
        end
        if (l == 0 && lane_index[l] == hit_window_index && hit_window_start < 0) begin
          hit_window_start = int'(cycle);
          hit_window_hits = 1;
        end
        lane_index[l]++;
        lane_wait[l] = lane_index[l] < lane_count[l] ? lane_gap[l][lane_index[l]] : 0;
        last_progress = cycle;
      end
      if (checking && watch_ready && !hit_ready[l])
        fail($sformatf("lane %0d dropped its ready while the ring was reset", l));
      if (checking && rst_n && cycle < core_release_cycle + 3 && hit_ready[l])
        fail($sformatf("lane %0d ready while the core reset synchronizer was still releasing", l));
      if (checking && rst_n && lanes_closed && hit_ready[l])
        fail($sformatf("lane %0d ready before CONFIGURED was set after the core reset", l));
      offer = 0;
      if (lanes_go && lane_index[l] < lane_count[l] && lane_index[l] < lane_hold[l]) begin
        if (lane_wait[l] > 0) lane_wait[l]--;
        else offer = 1;
      end
      stray_offered[l] = !offer && lane_stray[l] > 0;
      hit_valid[l] <= offer || stray_offered[l];
      hit_data[l] <= offer ? lane_word[l][lane_index[l]] : stray_offered[l] ? 32'(l + 1) : lane_junk ^ 32'(l);
    end
    if (hit_window_start >= 0 && !hit_window_done && int'(cycle) == hit_window_start + hit_window_length - 1) begin
      hit_window_done = 1;
      $display("[%0t] hit window: %0d hits in %0d cycles", $time, hit_window_hits, hit_window_length);
      $display("FIGURE hits_per_cycle %0.4f", real'(hit_window_hits) / real'(hit_window_length));
    end
  end

  // ---------------------------------------------------------------------------
  // Sector buses

  int          sector_ends [SECTORS];
  int          events_seen = 0;
  int          max_latency = 0;
  int          measured = 0;

  // table switch during traffic, per lane: transfers before start see the old entry, after done the new
  int          switch_start [LANES];
  int          switch_done [LANES];
  int          last_old [LANES];
  int          first_new [LANES];

  // same-cycle copies into one FIFO
  int          group_count [SECTORS];
  int          group_lane [SECTORS];
  int          group_xfer [SECTORS];

  // fairness between lanes competing for one FIFO
  int          fair_sector = -1;
  int          fair_event = 0;
  int          fair_skip = 0;
  int          fair_hits = 0;
  int          fair_number = 0;
  int          fair_position [LANES];

  task automatic sector_hit(input int s);
    int l;
    int index;
    int latency;
    int xfer;
    logic [79:0] item;
    logic [15:0] superstrip;
    l = int'(sector_layer[s][2:1]);
    superstrip = sector_superstrip[s];
    if (sector_ends[s] + 1 > events_seen) events_seen = sector_ends[s] + 1;
    if (expect_queue[s * LANES + l].size() == 0) begin
      fail($sformatf("sector %0d: unexpected hit of lane %0d, superstrip %h layer %0d", s, l, superstrip, sector_layer[s]));
      return;
    end
    item = hit_file[expect_queue[s * LANES + l].pop_front()];
    index = int'(item[51:36]);
    if (int'(item[67:64]) != epoch || int'(item[63:52]) != sector_ends[s]) begin
      fail($sformatf("sector %0d lane %0d: hit of event %0d came in event %0d (superstrip %h, expected %h)",
                     s, l, int'(item[63:52]), sector_ends[s], superstrip, item[31:16]));
      return;
    end
    if (sector_layer[s] != item[34:32])
      fail($sformatf("sector %0d: layer %0d, expected %0d", s, sector_layer[s], item[34:32]));
    xfer = lane_xfer[l][index];
    latency = int'(cycle) - xfer - 1;
    if (item[70]) begin
      if (superstrip == item[31:16] && superstrip == item[15:0]) begin
      end else if (superstrip == item[31:16]) begin
        if (xfer > switch_done[l])
          fail($sformatf("lane %0d word %0d: looked up after the table write completed but saw the old entry", l, index));
        if (index > first_new[l])
          fail($sformatf("lane %0d word %0d: old entry after word %0d saw the new one", l, index, first_new[l]));
        if (index > last_old[l]) last_old[l] = index;
      end else if (superstrip == item[15:0]) begin
        if (xfer < switch_start[l])
          fail($sformatf("lane %0d word %0d: transferred before the table write but saw the new entry", l, index));
        if (index < last_old[l])
          fail($sformatf("lane %0d word %0d: new entry before word %0d saw the old one", l, index, last_old[l]));
        if (index < first_new[l]) first_new[l] = index;
      end else begin
        fail($sformatf("sector %0d lane %0d word %0d: superstrip %h, expected %h (old) or %h (new)",
                       s, l, index, superstrip, item[31:16], item[15:0]));
      end
    end else if (superstrip != item[31:16]) begin
      fail($sformatf("sector %0d lane %0d word %0d: superstrip %h, expected %h", s, l, index, superstrip, item[31:16]));
    end
    if (item[68]) begin
      measured++;
      if (latency > max_latency) max_latency = latency;
      if (latency != LATENCY)
        fail($sformatf("sector %0d lane %0d word %0d: latency %0d cycles without contention, expected %0d",
                       s, l, index, latency, LATENCY));
    end
    if (item[69]) begin
      if (group_count[s] > 0 && (l <= group_lane[s] || xfer != group_xfer[s]))
        fail($sformatf("sector %0d: copies written in one cycle left out of lane order (lane %0d after lane %0d)",
                       s, l, group_lane[s]));
      group_count[s]++;
      group_lane[s] = l;
      group_xfer[s] = xfer;
    end
    if (s == fair_sector && sector_ends[s] == fair_event && epoch == 0) begin
      if (fair_number >= fair_skip && fair_number < fair_skip + fair_hits && fair_position[l] >= 0)
        for (int m = 0; m < LANES; m++)
          if (m != l && fair_position[m] < fair_position[l])
            fail($sformatf("sector %0d: lane %0d granted twice while lane %0d waited", s, l, m));
      fair_position[l] = fair_number;
      fair_number++;
    end
  endtask

  task automatic sector_close(input int s);
    int key;
    for (int l = 0; l < LANES; l++) begin
      while (expect_queue[s * LANES + l].size() > 0) begin
        key = expect_queue[s * LANES + l][0];
        if (int'(hit_file[key][67:64]) != epoch || int'(hit_file[key][63:52]) != sector_ends[s]) break;
        fail($sformatf("sector %0d: event %0d ended without hit %0d of lane %0d (superstrip %h)",
                       s, sector_ends[s], int'(hit_file[key][51:36]), l, hit_file[key][31:16]));
        void'(expect_queue[s * LANES + l].pop_front());
      end
    end
    if (sector_ends[s] >= epoch_events[epoch])
      fail($sformatf("sector %0d: end of event %0d, but only %0d events end", s, sector_ends[s], epoch_events[epoch]));
    if (group_count[s] != 0 && group_count[s] != LANES)
      fail($sformatf("sector %0d: %0d of %0d same-cycle copies seen", s, group_count[s], LANES));
    group_count[s] = 0;
    sector_ends[s]++;
    if (sector_ends[s] > events_seen) events_seen = sector_ends[s];
  endtask

  bit reset_outputs_reported = 0;

  always @(posedge clk) begin
    string high;
    if (checking && !rst_n) begin
      high = "";
      for (int s = 0; s < SECTORS; s++)
        if (sector_valid[s] || sector_end[s] || sector_terminate[s] || road_credit[s] || sector_superstrip[s] != 0
            || sector_layer[s] != 0 || sector_terminate_event[s] != 0)
          high = $sformatf("%s sector%0d", high, s);
      for (int l = 0; l < LANES; l++) if (hit_ready[l]) high = $sformatf("%s hit%0d_ready", high, l);
      if (road_valid) high = {high, " road_valid"};
      if (high != "" && !reset_outputs_reported) fail({"outputs not low in core reset:", high});
      if (high != "") reset_outputs_reported = 1;
    end else if (checking) begin
      reset_outputs_reported = 0;
      for (int s = 0; s < SECTORS; s++) begin
        if (sector_valid[s] && sector_end[s]) fail($sformatf("sector %0d: valid and end together", s));
        if (!sector_valid[s] && (sector_superstrip[s] != 0 || sector_layer[s] != 0))
          fail($sformatf("sector %0d: superstrip or layer not zero without a hit", s));
        if (sector_valid[s] || sector_end[s]) last_progress = cycle;
        if (sector_end[s]) sector_close(s);
        else if (sector_valid[s]) sector_hit(s);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern banks

  int bank_gap = 0;
  int bank_delay = 0;
  int bank_hold [SECTORS];
  int bank_errors [SECTORS];
  int bank_ignored [SECTORS];
  int bank_ignored_age [SECTORS];
  bit inject_junk = 0;
  int junk_sector = 0;

  for (genvar s = 0; s < SECTORS; s++) begin : g_bank
    hsr_bank_model #(.SECTOR(s)) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .epoch(epoch),
      .gap(bank_gap),
      .delay(bank_delay),
      .hold_from(bank_hold[s]),
      .sector_end(sector_end[s]),
      .terminate(sector_terminate[s]),
      .terminate_event(sector_terminate_event[s]),
      .road_credit(road_credit[s]),
      .road(bank_road[s]),
      .road_valid(bank_road_valid[s]),
      .road_last(bank_road_last[s]),
      .errors(bank_errors[s]),
      .ignored(bank_ignored[s]),
      .ignored_age(bank_ignored_age[s])
    );

    // junk on a road return while the core is in reset, which the design must ignore
    assign road_in[s] = inject_junk && junk_sector == s ? 24'hBADBAD : bank_road[s];
    assign road_in_valid[s] = inject_junk && junk_sector == s ? 1'b1 : bank_road_valid[s];
    assign road_in_last[s] = inject_junk && junk_sector == s ? cycle[0] : bank_road_last[s];
  end

  // ---------------------------------------------------------------------------
  // Road output

  logic [35:0] sent_queue [SECTORS][$];
  int          bank_events [SECTORS];
  int          bank_road_event [SECTORS];
  int          last_edge [SECTORS][$];

  int          out_event = 0;
  int          event_roads = 0;
  int          dropped_total = 0;
  int          ready_low = 0;
  bit          ready_force_low = 0;
  logic [15:0] ready_lfsr = 16'hB5A3;
  bit          stalled = 0;
  logic [31:0] stalled_word = 0;

  int          terminate_cycle = -1;
  int          terminate_event_index = -1;
  bit          terminated [SECTORS];
  int          crossings = 0;
  int          roads_in_ring_reset = 0;

  int          road_window_event = -1;
  int          road_window_skip = 0;
  int          road_window_length = 0;
  int          road_window_start = -1;
  int          road_window_roads = 0;
  bit          road_window_done = 0;

  int unsigned traffic_end_cycle = 0;

  // record what the banks hand to the design, as it samples it
  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SECTORS; s++) begin
        if (road_in_valid[s]) begin
          if (road_in_last[s]) begin
            last_edge[s].push_back(int'(cycle));
            bank_events[s]++;
          end else begin
            sent_queue[s].push_back({12'(bank_events[s]), road_in[s]});
            bank_road_event[s] = bank_events[s];
          end
        end
      end
    end
  end

  task automatic road_trailer(input logic [31:0] word);
    int key;
    int dropped;
    key = epoch * 4096 + out_event;
    if (!trailer_expected.exists(key)) begin
      fail($sformatf("trailer %h for event %0d, which should not close", word, out_event));
      return;
    end
    if (word != trailer_expected[key])
      fail($sformatf("event %0d: trailer %h, expected %h", out_event, word, trailer_expected[key]));
    dropped = 0;
    for (int s = 0; s < SECTORS; s++) begin
      while (sent_queue[s].size() > 0 && int'(sent_queue[s][0][35:24]) == out_event) begin
        void'(sent_queue[s].pop_front());
        dropped++;
      end
      if (bank_events[s] <= out_event)
        fail($sformatf("event %0d: trailer before the last word of sector %0d", out_event, s));
    end
    if (word[15]) begin
      if (event_roads != int'(word[11:0]))
        fail($sformatf("event %0d: %0d roads emitted, trailer says %0d", out_event, event_roads, word[11:0]));
    end else begin
      if (dropped != 0) fail($sformatf("event %0d: %0d roads lost without the truncated flag", out_event, dropped));
      if (event_roads != roads_expected[key])
        fail($sformatf("event %0d: %0d roads emitted, expected %0d", out_event, event_roads, roads_expected[key]));
    end
    if (terminate_event_index == out_event && !word[15])
      fail($sformatf("event %0d: terminated but its trailer is not flagged", out_event));
    dropped_total += dropped;
    $display("[%0t] event %0d trailer %h: %0d roads, %0d dropped", $time, out_event, word, event_roads, dropped);
    out_event++;
    event_roads = 0;
    traffic_end_cycle = cycle;
  endtask

  always @(posedge clk) begin
    logic [31:0] word;
    int sector;
    if (checking && rst_n && core_release_cycle + 3 < cycle) begin
      if (stalled && (!road_valid || road_data != stalled_word))
        fail($sformatf("road output changed from %h while road_ready was low", stalled_word));
      if (road_valid && road_ready) begin
        word = road_data;
        last_progress = cycle;
        if (!ring_rst_n) roads_in_ring_reset++;
        case (word[31:30])
          2'b01: begin
            sector = int'(word[27:24]);
            if (word[29:28] != 2'(out_event))
              fail($sformatf("road %h carries event %0d while event %0d is at the merge", word, word[29:28], out_event));
            if (sent_queue[sector].size() == 0) begin
              fail($sformatf("road %h that sector %0d never sent", word, sector));
            end else begin
              if (int'(sent_queue[sector][0][35:24]) != out_event || sent_queue[sector][0][23:0] != word[23:0])
                fail($sformatf("road %h, expected road %h of event %0d from sector %0d", word,
                               sent_queue[sector][0][23:0], int'(sent_queue[sector][0][35:24]), sector));
              void'(sent_queue[sector].pop_front());
            end
            event_roads++;
            if (road_window_start >= 0 && !road_window_done) road_window_roads++;
            if (out_event == road_window_event && event_roads == road_window_skip && road_window_start < 0)
              road_window_start = int'(cycle) + 1;
          end
          2'b11: begin
            if (road_window_start >= 0 && !road_window_done)
              fail("the road window left its event");
            road_trailer(word);
          end
          default: fail($sformatf("road output word %h of reserved type", word));
        endcase
      end
      if (road_window_start >= 0 && !road_window_done) begin
        if (!road_ready) fail("road_ready low inside the road window");
        if (int'(cycle) == road_window_start + road_window_length - 1) begin
          road_window_done = 1;
          $display("[%0t] road window: %0d roads in %0d cycles", $time, road_window_roads, road_window_length);
          $display("FIGURE roads_per_cycle %0.4f", real'(road_window_roads) / real'(road_window_length));
        end
      end
      if (events_seen - out_event > 3)
        fail($sformatf("%0d events between end-of-event and trailer", events_seen - out_event));
    end
    stalled = rst_n && road_valid && !road_ready;
    stalled_word = road_data;
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    road_ready <= !ready_force_low && int'(ready_lfsr[7:0]) >= ready_low;
  end

  // terminate pulses: one cycle, for the event at the merge, all at once
  always @(posedge clk) begin
    int target;
    bit first_of_event;
    if (checking && rst_n && core_release_cycle + 3 < cycle) begin
      first_of_event = 0;
      for (int s = 0; s < SECTORS; s++) begin
        if (sector_terminate[s]) begin
          target = out_event + ((int'(sector_terminate_event[s]) - out_event) & 3);
          if (target > out_event + 1)
            fail($sformatf("sector %0d: terminate for event %0d while event %0d is at the merge", s, target, out_event));
          if (target != terminate_event_index) begin
            terminate_event_index = target;
            terminate_cycle = int'(cycle);
            first_of_event = 1;
            for (int k = 0; k < SECTORS; k++) terminated[k] = 0;
          end else if (int'(cycle) != terminate_cycle) begin
            fail($sformatf("sector %0d: terminate for event %0d in a later cycle than the others", s, target));
          end
          if (terminated[s]) fail($sformatf("sector %0d: second terminate for event %0d", s, target));
          terminated[s] = 1;
          if (bank_road_event[s] > target) crossings++;
        end
      end
      if (first_of_event)
        for (int s = 0; s < SECTORS; s++) begin
          if (!terminated[s] && (bank_events[s] <= terminate_event_index
                                 || (last_edge[s].size() > terminate_event_index
                                     && last_edge[s][terminate_event_index] >= int'(cycle) - 1)))
            fail($sformatf("sector %0d not terminated for event %0d although its last word had not reached the merge",
                           s, terminate_event_index));
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs move only after a clock edge, or when a reset clears them

  wire [SECTORS * 25 + LANES + 34 - 1:0] core_outputs = {
    sector_superstrip[0], sector_superstrip[1], sector_superstrip[2], sector_superstrip[3],
    sector_superstrip[4], sector_superstrip[5], sector_superstrip[6], sector_superstrip[7],
    sector_superstrip[8], sector_superstrip[9], sector_superstrip[10], sector_superstrip[11],
    sector_superstrip[12], sector_superstrip[13], sector_superstrip[14], sector_superstrip[15],
    sector_layer[0], sector_layer[1], sector_layer[2], sector_layer[3],
    sector_layer[4], sector_layer[5], sector_layer[6], sector_layer[7],
    sector_layer[8], sector_layer[9], sector_layer[10], sector_layer[11],
    sector_layer[12], sector_layer[13], sector_layer[14], sector_layer[15],
    sector_valid[0], sector_valid[1], sector_valid[2], sector_valid[3],
    sector_valid[4], sector_valid[5], sector_valid[6], sector_valid[7],
    sector_valid[8], sector_valid[9], sector_valid[10], sector_valid[11],
    sector_valid[12], sector_valid[13], sector_valid[14], sector_valid[15],
    sector_end[0], sector_end[1], sector_end[2], sector_end[3],
    sector_end[4], sector_end[5], sector_end[6], sector_end[7],
    sector_end[8], sector_end[9], sector_end[10], sector_end[11],
    sector_end[12], sector_end[13], sector_end[14], sector_end[15],
    sector_terminate[0], sector_terminate[1], sector_terminate[2], sector_terminate[3],
    sector_terminate[4], sector_terminate[5], sector_terminate[6], sector_terminate[7],
    sector_terminate[8], sector_terminate[9], sector_terminate[10], sector_terminate[11],
    sector_terminate[12], sector_terminate[13], sector_terminate[14], sector_terminate[15],
    sector_terminate_event[0], sector_terminate_event[1], sector_terminate_event[2], sector_terminate_event[3],
    sector_terminate_event[4], sector_terminate_event[5], sector_terminate_event[6], sector_terminate_event[7],
    sector_terminate_event[8], sector_terminate_event[9], sector_terminate_event[10], sector_terminate_event[11],
    sector_terminate_event[12], sector_terminate_event[13], sector_terminate_event[14], sector_terminate_event[15],
    road_credit[0], road_credit[1], road_credit[2], road_credit[3],
    road_credit[4], road_credit[5], road_credit[6], road_credit[7],
    road_credit[8], road_credit[9], road_credit[10], road_credit[11],
    road_credit[12], road_credit[13], road_credit[14], road_credit[15],
    hit_ready[0], hit_ready[1], hit_ready[2], hit_ready[3],
    road_data, road_valid, scan_out[0]
  };

  always @(core_outputs)
    if (checking && $realtime != clk_edge_time && !(!rst_n && $realtime == reset_fall_time))
      fail("a core output changed between clock edges");

  always @(ring_out_data or ring_out_frame)
    if (checking && $realtime != ring_edge_time)
      fail("ring output changed between ring clock edges");

  always @(negedge rst_n) reset_fall_time = $realtime;
  always @(negedge ring_rst_n) begin
    ring_reset_fall_time = $realtime;
    ring_reset_edges = 0;
    configured = 0;
  end

  // ring outputs are cleared at the first ring edge of a ring reset and stay low
  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (checking && ring_reset_edges >= 2 && (ring_out_frame || ring_out_data != 0))
        fail("ring output not low in ring reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Ring

  bit ring_listening = 0;
  bit node_strict = 1;
  bit ring_idle_check = 0;
  int ring_steady = 0;

  // idle bytes are compared once the node has been out of reset for a whole round trip
  always @(posedge ring_clk) begin
    ring_steady = ring_rst_n ? ring_steady + 1 : 0;
    ring_idle_check = ring_listening && ring_steady > 6;
  end

  hsr_ring_driver u_ring (
    .ring_clk(ring_clk),
    .listening(ring_listening),
    .idle_check(ring_idle_check),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  hsr_ring_node_model u_node (
    .ring_clk(ring_clk),
    .listening(ring_listening),
    .strict(node_strict),
    .upstream_rst_n(ring_rst_n),
    .ring_data(ring_out_data),
    .ring_frame(ring_out_frame)
  );

  int core_release_edge = 0;

  logic [6:0] command_spare = 7'h00;

  function automatic logic [127:0] packet_bytes(input logic [7:0] hop, input logic write, input logic [7:0] address,
                                                input logic [31:0] data, input logic [7:0] status);
    return {64'h0, status, data[7:0], data[15:8], data[23:16], data[31:24], address, write, command_spare, hop};
  endfunction

  // one packet through the node; the forwarded copy must come back two cycles after each byte arrives
  task automatic ring_packet(input logic [7:0] hop, input logic write, input logic [7:0] address, input logic [31:0] data,
                             input logic [7:0] status_in, output logic [31:0] read_data, output logic [7:0] status,
                             output int start);
    logic [127:0] bytes;
    logic [127:0] back;
    int length;
    int back_start;
    bit found;
    bytes = packet_bytes(hop, write, address, data, status_in);
    u_ring.receive(0, back, length, back_start, found);
    if (found) fail($sformatf("ring returned a run of %0d bytes that no packet explains", length));
    u_ring.send(bytes, 8, 1, start);
    u_ring.receive(16, back, length, back_start, found);
    read_data = 0;
    status = 8'hFF;
    if (!found) begin
      fail($sformatf("ring packet to register %h was not forwarded", address));
      return;
    end
    if (length != 8) fail($sformatf("ring packet forwarded as %0d bytes", length));
    if (back_start != start + 4)
      fail($sformatf("ring packet forwarded %0d cycles after it arrived, expected 2", back_start - start - 2));
    if (back[7:0] != hop - 8'd1) fail($sformatf("hop count %0d forwarded as %0d", hop, back[7:0]));
    if (back[23:8] != bytes[23:8]) fail("ring command or address changed on the way");
    read_data = {back[31:24], back[39:32], back[47:40], back[55:48]};
    status = back[63:56];
    if (hop != 0 && back[63:24] != bytes[63:24]) fail("a packet for another node was changed");
    if (hop == 0 && write && read_data != data) fail("a write packet's data changed on the way");
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input logic [7:0] expected = EXECUTED);
    logic [31:0] read_data;
    logic [7:0] status;
    int start;
    ring_packet(8'h00, 1'b1, address, data, 8'h00, read_data, status, start);
    if (status != expected)
      fail($sformatf("write of %h to register %h: status %h, expected %h", data, address, status, expected));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data, input logic [7:0] expected = EXECUTED);
    logic [7:0] status;
    int start;
    ring_packet(8'h00, 1'b0, address, 32'h0, 8'h00, data, status, start);
    if (status != expected)
      fail($sformatf("read of register %h: status %h, expected %h", address, status, expected));
  endtask

  // poll a busy bit; a request must complete within 40 ring cycles while the core is out of reset
  task automatic wait_not_busy(input logic [7:0] address, input int request_edge);
    logic [31:0] data;
    logic [7:0] status;
    int start;
    int origin;
    for (int poll = 0; poll < 100; poll++) begin
      ring_packet(8'h00, 1'b0, address, 32'h0, 8'h00, data, status, start);
      if (status != EXECUTED) fail($sformatf("poll of register %h: status %h", address, status));
      if (!data[0]) return;
      origin = request_edge > core_release_edge ? request_edge : core_release_edge;
      if (start + 4 - origin > 40)
        fail($sformatf("register %h still busy %0d ring cycles after the request", address, start + 4 - origin));
    end
    fail($sformatf("register %h never left busy", address));
  endtask

  task automatic table_command(input logic [31:0] command, output int request_edge);
    logic [31:0] read_data;
    logic [7:0] status;
    int start;
    ring_packet(8'h00, 1'b1, TABLE_CMD, command, 8'h00, read_data, status, start);
    if (status != EXECUTED) fail($sformatf("table command %0d: status %h", command, status));
    request_edge = start + 9;
  endtask

  task automatic table_write(input logic [31:0] address, input logic [31:0] high, input logic [31:0] low,
                             input int lane = -1);
    int request_edge;
    ring_write(TABLE_ADDR, address);
    ring_write(TABLE_DATA_HI, high);
    ring_write(TABLE_DATA_LO, low);
    if (lane >= 0) switch_start[lane] = int'(cycle);
    table_command(32'd1, request_edge);
    wait_not_busy(TABLE_CMD, request_edge);
    if (lane >= 0) switch_done[lane] = int'(cycle);
  endtask

  task automatic table_check(input logic [31:0] address, input logic [31:0] high, input logic [31:0] low);
    int request_edge;
    logic [31:0] data;
    ring_write(TABLE_ADDR, address);
    table_command(32'd2, request_edge);
    wait_not_busy(TABLE_CMD, request_edge);
    ring_read(READ_HI, data);
    if (data != high) fail($sformatf("table entry %h reads back %h in [63:32], expected %h", address, data, high));
    ring_read(READ_LO, data);
    if (data != low) fail($sformatf("table entry %h reads back %h in [31:0], expected %h", address, data, low));
    $display("[%0t] table entry %h read back", $time, address);
  endtask

  task automatic load_table();
    int total;
    total = int'(table_file[0]);
    $display("[%0t] loading %0d table entries", $time, total);
    for (int i = 1; i <= total; i++)
      table_write({21'h0, table_file[i][77:76], table_file[i][72:64]}, table_file[i][63:32], table_file[i][31:0]);
  endtask

  task automatic snapshot();
    logic [31:0] read_data;
    logic [7:0] status;
    int start;
    ring_packet(8'h00, 1'b1, SNAPSHOT, 32'h1, 8'h00, read_data, status, start);
    if (status != EXECUTED) fail($sformatf("snapshot: status %h", status));
    wait_not_busy(SNAPSHOT, start + 9);
  endtask

  task automatic check_registers(input int point);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    int kind;
    int total;
    int checked;
    total = int'(register_file[0]);
    checked = 0;
    for (int i = 1; i <= total; i++) begin
      if (int'(register_file[i][75:72]) != point) continue;
      kind = int'(register_file[i][79:76]);
      expected = register_file[i][63:32];
      mask = register_file[i][31:0];
      if (register_file[i][71:64] == 8'h15) expected += 32'(discard_correction);
      ring_read(register_file[i][71:64], data);
      checked++;
      case (kind)
        EXACT:
          if (((data ^ expected) & mask) != 0)
            fail($sformatf("register %h reads %h, expected %h", register_file[i][71:64], data, expected));
        DROPPED:
          if (data != 32'(dropped_total))
            fail($sformatf("register %h reads %0d roads dropped, the output lost %0d", register_file[i][71:64], data,
                           dropped_total));
        NONZERO:
          if (data == 0) fail($sformatf("register %h reads zero", register_file[i][71:64]));
        default: fail("bad register check kind");
      endcase
    end
    $display("[%0t] %0d registers checked", $time, checked);
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic ring_wait(input int count);
    repeat (count) @(posedge ring_clk);
    #1;
  endtask

  task automatic wait_admitted(input int seq);
    while (events_seen <= seq) clk_wait(1);
  endtask

  task automatic wait_lane(input int lane, input int index);
    while (lane_index[lane] < index) clk_wait(1);
  endtask

  task automatic wait_events_ended(input int count);
    for (int s = 0; s < SECTORS; s++) while (sector_ends[s] < count) clk_wait(1);
  endtask

  // every lane must turn ready within 16 ring cycles of origin_edge, give or take the core clock synchronizer
  task automatic wait_lanes_ready(input int origin_edge, input string after);
    bit seen [LANES];
    bit all_seen;
    int late;
    for (int l = 0; l < LANES; l++) seen[l] = 0;
    all_seen = 0;
    late = 0;
    while (!all_seen) begin
      clk_wait(1);
      all_seen = 1;
      for (int l = 0; l < LANES; l++) begin
        if (hit_ready[l]) seen[l] = 1;
        if (!seen[l]) all_seen = 0;
      end
      if (u_ring.edge_count > origin_edge + 16) late++;
      if (!all_seen && late > 8) begin
        fail($sformatf("a lane stayed not ready 16 ring cycles after %s", after));
        return;
      end
    end
  endtask

  // write CONTROL; commit_edge is the ring edge at which the node commits it
  task automatic control_write(input logic [31:0] value, output int commit_edge);
    logic [31:0] read_data;
    logic [7:0] status;
    int start;
    configured = value[0];
    if (value[0]) lanes_closed = 0;
    ring_packet(8'h00, 1'b1, CONTROL, value, 8'h00, read_data, status, start);
    if (status != EXECUTED) fail($sformatf("write of %h to CONTROL: status %h", value, status));
    commit_edge = start + 9;
  endtask

  task automatic set_config();
    int commit_edge;
    if (param(P_ENABLE_MASK) != 32'hFFFF) ring_write(ENABLE_MASK, param(P_ENABLE_MASK));
    if (param(P_ROAD_LIMIT) != 0) ring_write(ROAD_LIMIT, param(P_ROAD_LIMIT));

    // the lanes stay closed until CONFIGURED is set
    ring_wait(int'(param(P_CONTROL_DELAY)));
    control_write(param(P_CONTROL), commit_edge);
    wait_lanes_ready(commit_edge, "CONFIGURED was set");
  endtask

  // assert a reset between edges, so that it acts asynchronously
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.4);
    core_reset_now();
  endtask

  task automatic core_reset_now();
    rst_n = 1'b0;
    epoch++;
    discard_correction = 0;
    for (int s = 0; s < SECTORS; s++) begin
      for (int l = 0; l < LANES; l++)
        while (expect_queue[s * LANES + l].size() > 0 && int'(hit_file[expect_queue[s * LANES + l][0]][67:64]) < epoch)
          void'(expect_queue[s * LANES + l].pop_front());
      sector_ends[s] = 0;
      group_count[s] = 0;
      sent_queue[s].delete();
      last_edge[s].delete();
      bank_events[s] = 0;
      bank_road_event[s] = -1;
    end
    events_seen = 0;
    out_event = 0;
    event_roads = 0;
    dropped_total = 0;
    terminate_event_index = -1;
    $display("[%0t] core reset asserted, epoch %0d", $time, epoch);
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_release_edge = u_ring.edge_count;
    lanes_closed = !configured;
    $display("[%0t] core reset released", $time);
  endtask

  task automatic wait_done();
    bit done;
    done = 0;
    while (!done) begin
      clk_wait(1);
      done = out_event == epoch_events[epoch];
      for (int l = 0; l < LANES; l++) if (lane_index[l] < lane_count[l]) done = 0;
      for (int s = 0; s < SECTORS; s++) if (sector_ends[s] < epoch_events[epoch]) done = 0;
    end
    clk_wait(100);
    $display("[%0t] all %0d events of the last epoch closed", $time, epoch_events[epoch]);
  endtask

  task automatic finish_run();
    for (int s = 0; s < SECTORS; s++) begin
      for (int l = 0; l < LANES; l++)
        if (expect_queue[s * LANES + l].size() > 0)
          fail($sformatf("sector %0d: %0d hits of lane %0d never came", s, expect_queue[s * LANES + l].size(), l));
      if (sent_queue[s].size() > 0) fail($sformatf("sector %0d: %0d roads never came out", s, sent_queue[s].size()));
      if (sector_ends[s] != epoch_events[epoch])
        fail($sformatf("sector %0d: %0d ends, expected %0d", s, sector_ends[s], epoch_events[epoch]));
      errors += bank_errors[s];
      if (bank_errors[s] != 0) $display("ERROR bank %0d reported errors", s);
    end
    if (u_ring.errors != 0) begin
      errors += u_ring.errors;
      $display("ERROR the ring driver reported errors");
    end
    if (u_node.errors != 0) begin
      errors += u_node.errors;
      $display("ERROR the downstream ring node reported errors");
    end
    if (u_ring.received_length.size() != 0) fail("ring returned runs that no packet explains");
    if (hsr_sram_watch::errors != 0) begin
      errors += hsr_sram_watch::errors;
      $display("ERROR %0d table SRAM input changes between clk edges", hsr_sram_watch::errors);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog

  always @(posedge clk) begin
    if (int'(cycle) > max_cycles) begin
      $display("ERROR watchdog: run %s exceeded %0d cycles", test, max_cycles);
      $display("BENCH FAIL: time-out");
      $finish;
    end
    if (checking && cycle - last_progress > 30000) begin
      $display("ERROR watchdog: nothing moved for 30000 cycles (lanes at %0d %0d %0d %0d, event %0d at the merge)",
               lane_index[0], lane_index[1], lane_index[2], lane_index[3], out_event);
      $display("BENCH FAIL: deadlock");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Runs

  task automatic start_traffic();
    load_table();
    set_config();
    $display("[%0t] traffic starts", $time);
    lanes_go = 1;
  endtask

  // sustained traffic: hits and roads per cycle inside one event
  task automatic run_workload();
    road_window_event = int'(param(P_RUN));
    road_window_skip = int'(param(P_RUN + 1));
    road_window_length = int'(param(P_RUN + 2));
    hit_window_index = int'(param(P_RUN + 3));
    hit_window_length = int'(param(P_RUN + 4));
    start_traffic();
    $display("FIGURE traffic_start_ns %0.1f", $realtime);
    wait_done();
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    if (!hit_window_done) fail("the hit window was never completed");
    if (!road_window_done) fail("the road window was never completed");
  endtask

  // uncontended hits: transfer to sector bus
  task automatic run_latency();
    check_registers(AT_START);
    start_traffic();
    wait_done();
    if (measured == 0) fail("no latency was measured");
    $display("[%0t] %0d hits measured", $time, measured);
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // one sector returns roads alone
  task automatic run_one_sector();
    road_window_event = int'(param(P_RUN));
    road_window_skip = int'(param(P_RUN + 1));
    road_window_length = int'(param(P_RUN + 2));
    start_traffic();
    wait_done();
    if (!road_window_done) fail("the road window was never completed");
  endtask

  // core reset with skewed lanes and every sector bus busy, ring traffic during it and a header waiting at
  // the release; further core resets meet an end-of-event on every sector bus and a burst of credits
  task automatic run_core_reset();
    int request_edge;
    int snapshot_edge;
    int correction;
    logic [31:0] data;
    logic [7:0] status;
    int start;
    int commit_edge;
    junk_sector = int'(param(P_RUN + 21));
    start_traffic();
    for (int l = 1; l < LANES; l++) wait_lane(l, lane_hold[l]);
    for (int s = 0; s < SECTORS; s++) while (sector_ends[s] < 4) clk_wait(1);

    // The trailer barrier may stop lane 0 short of its hold; what it still offers is discarded after the reset.
    for (int quiet = 0; quiet < 200 && lane_index[0] < lane_hold[0]; quiet++) begin
      int previous;
      previous = lane_index[0];
      clk_wait(1);
      if (lane_index[0] != previous) quiet = 0;
    end
    if (lane_index[0] < int'(param(P_RUN))) fail("lane 0 never got inside the next event");
    clk_wait(20);
    $display("[%0t] lanes skewed at %0d %0d %0d %0d, events 0 to 3 ended", $time,
             lane_index[0], lane_index[1], lane_index[2], lane_index[3]);

    // let lane 3 send hits to every sector and reset while the first of them is on the sector buses
    correction = lane_hold[0] - lane_index[0];
    lane_hold[3] = int'(param(P_RUN + 2));
    @(posedge sector_valid[0]);
    #(period_ns * 0.4);
    correction += lane_hold[3] - lane_index[3];
    core_reset_now();
    discard_correction = correction;
    for (int s = 0; s < SECTORS; s++)
      if (!sector_valid[s]) fail($sformatf("sector %0d carried no hit when the reset came", s));
    lane_hold[0] = int'(param(P_RUN + 3));
    lane_hold[1] = int'(param(P_RUN + 4));
    lane_hold[2] = int'(param(P_RUN + 1));
    lane_hold[3] = int'(param(P_RUN + 6));
    inject_junk = 1;
    clk_wait(6);
    inject_junk = 0;

    // ring writes while the core is held in reset
    ring_write(ENABLE_MASK, param(P_RUN + 15));
    ring_write(ROAD_LIMIT, param(P_RUN + 16));
    ring_write(TABLE_ADDR, param(P_RUN + 17));
    ring_write(TABLE_DATA_HI, param(P_RUN + 18));
    ring_write(TABLE_DATA_LO, param(P_RUN + 19));
    table_command(32'd1, request_edge);
    ring_write(TABLE_DATA_HI, param(P_RUN + 20), REJECTED);
    ring_read(TABLE_CMD, data);
    if (data != 32'h1) fail($sformatf("TABLE_CMD reads %h during the core reset, expected busy", data));
    ring_packet(8'h00, 1'b1, SNAPSHOT, 32'h1, 8'h00, data, status, start);
    if (status != EXECUTED) fail($sformatf("snapshot in core reset: status %h", status));
    snapshot_edge = start + 9;
    ring_write(SNAPSHOT, 32'h1, REJECTED);
    core_reset_release();

    // ready rises once the first configuration transfer has completed
    wait_lanes_ready(core_release_edge, "the core reset");
    wait_not_busy(TABLE_CMD, request_edge);
    wait_not_busy(SNAPSHOT, snapshot_edge);
    table_check(param(P_RUN + 17), param(P_RUN + 18), param(P_RUN + 19));
    check_registers(2);
    lane_hold[2] = int'(param(P_RUN + 5));

    // counters of the events since the reset
    for (int l = 0; l < LANES; l++) wait_lane(l, lane_hold[l]);
    while (out_event < 4) clk_wait(1);
    snapshot();
    check_registers(3);

    // an empty event; reset while its end-of-event is on the sector buses
    for (int l = 0; l < LANES; l++) lane_hold[l] = int'(param(P_RUN + 7 + l));
    for (int l = 0; l < LANES; l++) wait_lane(l, lane_hold[l]);
    @(posedge sector_end[0]);
    #(period_ns * 0.4);
    for (int s = 0; s < SECTORS; s++)
      if (!sector_end[s]) fail($sformatf("sector %0d carried no end-of-event when the reset came", s));
    core_reset_now();
    for (int l = 0; l < LANES; l++) lane_hold[l] = int'(param(P_RUN + 11 + l));
    bank_gap = 0;
    bank_delay = 0;
    clk_wait(20);
    core_reset_release();

    // reset again while the last words of an empty event return their credits
    @(posedge road_credit[0]);
    #(period_ns * 0.4);
    begin
      int high;
      high = 0;
      for (int s = 0; s < SECTORS; s++) if (road_credit[s]) high++;
      $display("[%0t] %0d road credits high when the third reset came", $time, high);
    end
    core_reset_now();
    for (int l = 0; l < LANES; l++) lane_hold[l] = UNLIMITED;

    // clear CONFIGURED during the reset: the lanes stay closed until it is set again
    control_write(32'h0, commit_edge);
    core_reset_release();
    ring_wait(int'(param(P_RUN + 22)));
    control_write(32'h1, commit_edge);
    wait_lanes_ready(commit_edge, "CONFIGURED was set again");
    $display("[%0t] lanes open after CONFIGURED was set again", $time);
  endtask

  // a forwarded run must be the packet sent, or a prefix of it when a reset cut it
  task automatic check_run(input logic [127:0] sent, input int sent_start, input logic [127:0] back, input int length,
                           input int start, input bit whole);
    if (whole && length != 8) fail($sformatf("ring run of %0d bytes, expected a whole packet", length));
    if (!whole && (length == 0 || length >= 8)) fail($sformatf("cut ring run of %0d bytes", length));
    if (start != sent_start + 4) fail($sformatf("ring run forwarded %0d cycles late", start - sent_start - 4));
    if (length > 0 && back[7:0] != sent[7:0] - 8'd1) fail("hop count not decremented");
    for (int i = 1; i < 3 && i < length; i++)
      if (back[8 * i +: 8] != sent[8 * i +: 8]) fail($sformatf("ring byte %0d changed on the way", i));
  endtask

  // ring reset asserted and released mid-packet, a second node downstream
  task automatic run_ring_reset();
    logic [127:0] cut_packet;
    logic [127:0] late_packet;
    logic [127:0] next_packet;
    logic [127:0] back;
    logic [31:0] data;
    logic [7:0] status;
    int cut_start;
    int late_start;
    int next_start;
    int length;
    int start;
    int target;
    int held_sector;
    int commit_edge;
    bit found;
    held_sector = int'(param(P_RUN + 4));
    bank_hold[held_sector] = 0;
    start_traffic();
    wait_admitted(1);
    clk_wait(20);

    // a snapshot that the reset abandons
    ring_packet(8'h00, 1'b1, SNAPSHOT, 32'h1, 8'h00, data, status, start);
    watch_ready = 1;

    // packet for the next node, cut by the assertion after its fourth byte
    cut_packet = packet_bytes(8'h01, 1'b1, ENABLE_MASK, param(P_RUN + 2), 8'h00);
    target = u_ring.runs_driven + 1;
    u_ring.push(cut_packet, 8, 1);
    while (u_ring.runs_driven < target) ring_wait(1);
    cut_start = u_ring.first_edge;
    while (u_ring.edge_count < cut_start + 4) ring_wait(1);
    #(RING_PERIOD * 0.25);
    ring_rst_n = 1'b0;
    bank_hold[held_sector] = 2;
    $display("[%0t] ring reset asserted after byte 4 of a packet, sector %0d returns its roads", $time, held_sector);
    ring_wait(3);

    // packet whose first bytes arrive in reset, then a read right behind it
    late_packet = packet_bytes(8'h00, 1'b1, ENABLE_MASK, param(P_RUN + 2), 8'h00);
    next_packet = packet_bytes(8'h00, 1'b0, ENABLE_MASK, 32'h0, 8'h00);
    target = u_ring.runs_driven + 1;
    u_ring.push(late_packet, 8, 1);
    u_ring.push(next_packet, 8, 1);
    while (u_ring.runs_driven < target) ring_wait(1);
    late_start = u_ring.first_edge;
    next_start = late_start + 9;
    while (u_ring.edge_count < late_start + 2) ring_wait(1);
    #(RING_PERIOD * 0.25);
    ring_rst_n = 1'b1;
    $display("[%0t] ring reset released after byte 2 of a packet", $time);
    while (u_ring.transmit.size() > 0) ring_wait(1);
    ring_wait(16);

    // the cut run, then only the read
    u_ring.receive(0, back, length, start, found);
    if (!found) fail("the packet cut by the ring reset left no run");
    else check_run(cut_packet, cut_start, back, length, start, 0);
    u_ring.receive(0, back, length, start, found);
    if (!found) begin
      fail("the packet after the ring reset was not forwarded");
    end else begin
      check_run(next_packet, next_start, back, length, start, 1);
      data = {back[31:24], back[39:32], back[47:40], back[55:48]};
      if (back[63:56] != EXECUTED) fail($sformatf("read after the ring reset: status %h", back[63:56]));
      if (data != 32'hFFFF) fail($sformatf("ENABLE_MASK reads %h after the ring reset", data));
    end
    u_ring.receive(0, back, length, start, found);
    if (found) fail($sformatf("a run of %0d bytes came out of the packet cut by the release", length));
    clk_wait(20);
    watch_ready = 0;
    if (roads_in_ring_reset == 0) fail("no road came out while the ring was in reset");
    check_registers(2);

    // write into the next node through this one
    ring_packet(8'h01, 1'b1, 8'(param(P_RUN)), param(P_RUN + 1), 8'h00, data, status, start);
    if (status != 8'h00) fail($sformatf("status of a packet for the next node changed to %h", status));
    if (u_node.executed != 1 || u_node.registers[8'(param(P_RUN))] != param(P_RUN + 1))
      fail($sformatf("next node executed %0d packets, register %h", u_node.executed, u_node.registers[8'(param(P_RUN))]));
    if (u_node.cut_runs != 1) fail($sformatf("next node saw %0d cut runs, expected 1", u_node.cut_runs));

    // event 302 keeps the mask and limit of before the ring reset; new values wait in the ring with CONFIGURED at 0
    for (int l = 0; l < LANES; l++) lane_hold[l] = int'(param(P_RUN + 8 + l));
    wait_events_ended(3);
    ring_write(ENABLE_MASK, param(P_RUN + 5));
    ring_write(ROAD_LIMIT, param(P_RUN + 6));
    ring_wait(20);
    if (out_event != 2) fail($sformatf("event %0d at the merge, expected event 2 held by sector %0d", out_event, held_sector));
    $display("[%0t] new mask and limit written with CONFIGURED at 0", $time);
    for (int l = 0; l < LANES; l++) lane_hold[l] = int'(param(P_RUN + 12 + l));
    bank_hold[held_sector] = 3;

    // event 303 keeps them too; setting CONFIGURED brings the new values to event 304
    wait_events_ended(4);
    while (out_event < 3) clk_wait(1);
    control_write(32'h1, commit_edge);
    ring_wait(20);
    if (out_event != 3) fail($sformatf("event %0d at the merge, expected event 3 held by sector %0d", out_event, held_sector));
    $display("[%0t] CONFIGURED set while event 3 is at the merge", $time);
    for (int l = 0; l < LANES; l++) lane_hold[l] = int'(param(P_RUN + 16 + l));
    bank_hold[held_sector] = 4;

    // writing 0 stops the copies, so event 305 keeps the values of event 304
    wait_events_ended(5);
    while (out_event < 4) clk_wait(1);
    control_write(32'h0, commit_edge);
    ring_write(ENABLE_MASK, param(P_RUN + 7));
    ring_write(ROAD_LIMIT, 32'h0);
    ring_wait(20);
    if (out_event != 4) fail($sformatf("event %0d at the merge, expected event 4 held by sector %0d", out_event, held_sector));
    $display("[%0t] CONFIGURED cleared and a third mask written", $time);
    for (int l = 0; l < LANES; l++) lane_hold[l] = UNLIMITED;
    bank_hold[held_sector] = UNLIMITED;
    wait_done();

    // second ring reset on an idle ring; a packet at the first cycle the node may take one
    @(posedge ring_clk);
    #(RING_PERIOD * 0.25);
    ring_rst_n = 1'b0;
    ring_wait(4);
    #(RING_PERIOD * 0.25);
    ring_rst_n = 1'b1;
    late_packet = packet_bytes(8'h00, 1'b1, ENABLE_MASK, param(P_RUN + 3), 8'h00);
    @(posedge ring_clk);
    #1;
    u_ring.push(late_packet, 8, 1);
    target = u_ring.runs_driven + 1;
    while (u_ring.runs_driven < target) ring_wait(1);
    late_start = u_ring.first_edge;
    u_ring.receive(20, back, length, start, found);
    if (!found) begin
      fail("the packet in the first ring cycles after the release was not forwarded");
    end else begin
      check_run(late_packet, late_start, back, length, start, 1);
      if (back[63:56] != EXECUTED) fail($sformatf("write right after the ring reset: status %h", back[63:56]));
    end
    ring_read(ENABLE_MASK, data);
    if (data != param(P_RUN + 3)) fail($sformatf("ENABLE_MASK reads %h after the early write", data));
  endtask

  // enable mask changed while lanes are skewed
  task automatic run_mask_change();
    start_traffic();
    wait_admitted(1);
    clk_wait(200);
    $display("[%0t] lanes at %0d %0d %0d %0d, new enable mask", $time,
             lane_index[0], lane_index[1], lane_index[2], lane_index[3]);
    ring_write(ENABLE_MASK, param(P_RUN));
    ring_wait(20);
    lane_hold[3] = UNLIMITED;
    wait_admitted(3);
    clk_wait(200);
    $display("[%0t] lanes at %0d %0d %0d %0d, new enable mask", $time,
             lane_index[0], lane_index[1], lane_index[2], lane_index[3]);
    ring_write(ENABLE_MASK, param(P_RUN + 1));
    ring_wait(20);
    lane_hold[0] = UNLIMITED;
  endtask

  // table writes and read-backs during lookups of the same entries
  task automatic run_table();
    logic [31:0] data;
    start_traffic();
    wait_lane(1, int'(param(P_RUN)));
    table_write(param(P_RUN + 3), param(P_RUN + 4), param(P_RUN + 5), 1);
    if (lane_index[1] >= int'(param(P_RUN + 1))) fail("the lane 1 table write ended after its traffic");
    table_write(param(P_RUN + 6), param(P_RUN + 7), param(P_RUN + 8), 2);
    if (lane_index[2] >= int'(param(P_RUN + 2))) fail("the lane 2 table write ended after its traffic");
    table_check(param(P_RUN + 3), param(P_RUN + 4), param(P_RUN + 5));
    table_check(param(P_RUN + 12), param(P_RUN + 13), param(P_RUN + 14));

    // a write leaves the read-back registers alone
    table_write(param(P_RUN + 9), param(P_RUN + 10), param(P_RUN + 11));
    ring_read(READ_HI, data);
    if (data != param(P_RUN + 13)) fail($sformatf("READ_HI changed to %h by a table write", data));
    ring_read(READ_LO, data);
    if (data != param(P_RUN + 14)) fail($sformatf("READ_LO changed to %h by a table write", data));
    table_check(param(P_RUN + 6), param(P_RUN + 7), param(P_RUN + 8));

    // other command values start nothing: no busy, no read-back, no write
    ring_write(TABLE_ADDR, param(P_RUN + 3));
    ring_write(TABLE_DATA_HI, 32'h0);
    ring_write(TABLE_DATA_LO, 32'h0);
    for (int command = 0; command < 8; command++) begin
      logic [31:0] data;
      if (command == 1 || command == 2) continue;
      ring_write(TABLE_CMD, 32'(command));
      ring_read(TABLE_CMD, data);
      if (data != 0) fail($sformatf("TABLE_CMD reads %h after command %0d", data, command));
    end
    ring_read(READ_HI, data);
    if (data != param(P_RUN + 7)) fail($sformatf("READ_HI changed to %h without a read-back", data));
    table_check(param(P_RUN + 3), param(P_RUN + 4), param(P_RUN + 5));
    $display("[%0t] table accesses done, lanes at %0d %0d %0d %0d", $time,
             lane_index[0], lane_index[1], lane_index[2], lane_index[3]);
    for (int l = 0; l < LANES; l++) lane_hold[l] = int'(param(P_RUN + 18 + l));
    while (out_event < epoch_events[0]) clk_wait(1);
    for (int l = 1; l <= 2; l++)
      if (last_old[l] < 0 || first_new[l] == UNLIMITED)
        fail($sformatf("lane %0d did not see both the old and the new entry", l));
    run_table_resets();
  endtask

  // core resets during table writes and lookups; afterwards every entry must read back and look up as written
  task automatic run_table_resets();
    int sweeps;
    int length;
    int offset;
    int request_edge;
    int correction;
    int in_write;
    logic [127:0] bytes;
    logic [127:0] back;
    int target;
    int length_back;
    int back_start;
    bit found;
    bit met;
    sweeps = int'(param(P_RUN + 15));
    length = int'(param(P_RUN + 16));
    in_write = 0;
    for (int k = 0; k < sweeps; k++) begin
      ring_write(TABLE_ADDR, param(P_RUN + 26 + 3 * k));
      ring_write(TABLE_DATA_HI, param(P_RUN + 27 + 3 * k));
      ring_write(TABLE_DATA_LO, param(P_RUN + 28 + 3 * k));

      // send the write command and let the lanes start looking up a few cycles before the node commits it
      bytes = packet_bytes(8'h00, 1'b1, TABLE_CMD, 32'h1, 8'h00);
      target = u_ring.runs_driven + 1;
      u_ring.push(bytes, 8, 1);
      while (u_ring.runs_driven < target) ring_wait(1);
      request_edge = u_ring.first_edge + 9;
      while (u_ring.edge_count < request_edge - 3) ring_wait(1);
      for (int l = 0; l < LANES; l++)
        lane_hold[l] = k + 1 < sweeps ? int'(param(P_RUN + 18 + l)) + (k + 1) * length : int'(param(P_RUN + 22 + l));
      while (u_ring.edge_count < request_edge) ring_wait(1);

      // assert the reset 1 ns before a core clock edge, one edge later in each pass
      offset = int'(param(P_RUN + 17)) + k;
      repeat (offset) @(posedge clk);
      #(period_ns - 1.0);
      correction = 0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_index[l] >= lane_hold[l] - 1) fail($sformatf("lane %0d ran out of hits before the reset", l));
        correction += lane_hold[l] - lane_index[l];
      end
      met = hsr_sram_watch::writes_up > 0;
      if (met) in_write++;
      core_reset_now();
      discard_correction = correction;
      $display("[%0t] core reset %0d clk edges after the table write command, %0s", $time, offset,
               met ? "in its SRAM write cycle" : "outside its SRAM write cycle");
      u_ring.receive(16, back, length_back, back_start, found);
      if (!found || length_back != 8 || back[63:56] != EXECUTED)
        fail($sformatf("table command in the core reset: run of %0d bytes, status %h", length_back, back[63:56]));
      clk_wait(6);
      core_reset_release();
      wait_lanes_ready(core_release_edge, "the core reset");
      wait_not_busy(TABLE_CMD, request_edge);
      for (int l = 0; l < LANES; l++) wait_lane(l, lane_hold[l]);
    end
    if (in_write == 0) fail("no core reset met a table write in its SRAM cycle");

    // read back every entry, then look each up
    for (int i = 0; i < int'(param(P_RUN + 62)); i++)
      table_check(param(P_RUN + 63 + 3 * i), param(P_RUN + 64 + 3 * i), param(P_RUN + 65 + 3 * i));
    $display("[%0t] %0d of %0d core resets met a table write, every entry read back", $time, in_write, sweeps);
    for (int l = 0; l < LANES; l++) lane_hold[l] = UNLIMITED;
  endtask

  // road limit reached while a last word is in flight, limits changed between events
  task automatic run_road_limit();
    bit ready;
    int hold_sector;
    hold_sector = int'(param(P_RUN + 2));
    ready_force_low = 1;
    bank_hold[hold_sector] = 2;
    start_traffic();
    ready = 0;
    while (!ready) begin
      clk_wait(1);
      ready = sent_queue[0].size() >= 5;
      for (int s = 0; s < SECTORS; s++) if (bank_events[s] < 1) ready = 0;
    end
    clk_wait(20);
    $display("[%0t] every bank has closed event 0, sector 0 is in event 1", $time);
    ready_force_low = 0;
    while (!(out_event == 2 && event_roads >= 10) && out_event < 3) clk_wait(1);
    ring_write(ROAD_LIMIT, param(P_RUN));
    ring_wait(20);
    bank_hold[hold_sector] = 3;
    while (!(out_event == 3 && event_roads >= int'(param(P_RUN))) && out_event < 4) clk_wait(1);
    ring_write(ROAD_LIMIT, param(P_RUN + 1));
    ring_wait(20);
    bank_hold[hold_sector] = UNLIMITED;
    while (out_event < epoch_events[0]) clk_wait(1);
    if (crossings == 0) fail("no terminate crossed a bank that had moved on to the next event");
    $display("[%0t] %0d terminates crossed a closed event", $time, crossings);

    // a limit written before a core reset applies to the first event after it
    ring_write(ROAD_LIMIT, param(P_RUN + 3));
    ring_wait(20);
    core_reset_assert();
    clk_wait(8);
    for (int l = 0; l < LANES; l++) lane_hold[l] = int'(param(P_RUN + 5 + l));
    core_reset_release();
    wait_lanes_ready(core_release_edge, "the core reset");
    stall_short_of_limit(int'(param(P_RUN + 3)));
    while (out_event < 1) clk_wait(1);
    clk_wait(30);
    snapshot();
    check_registers(2);

    // so does a limit written while the core is in reset
    core_reset_assert();
    ring_write(ROAD_LIMIT, param(P_RUN + 4));
    for (int l = 0; l < LANES; l++) lane_hold[l] = UNLIMITED;
    core_reset_release();
    wait_lanes_ready(core_release_edge, "the core reset");
    stall_short_of_limit(int'(param(P_RUN + 4)));
  endtask

  // Hold the road output ten roads short of the limit until every bank has sent its last word of the event. The
  // roads past the limit are then all taken and dropped, where a terminate would otherwise stop some in the banks.
  task automatic stall_short_of_limit(input int limit);
    int deadline;
    while (event_roads < limit - 10) clk_wait(1);
    ready_force_low = 1;
    deadline = int'(cycle) + 500;
    for (int s = 0; s < SECTORS; s++)
      while (bank_events[s] <= out_event && int'(cycle) < deadline) clk_wait(1);
    for (int s = 0; s < SECTORS; s++)
      if (bank_events[s] <= out_event) fail($sformatf("sector %0d kept roads back with the road output stalled", s));
    ready_force_low = 0;
    $display("[%0t] every sector has sent its roads of event %0d, %0d emitted", $time, out_event, event_roads);
  endtask

  // the road model's counterexamples: a terminate that reaches a bank three events late, then one that
  // crosses a last word sent right behind the road that reached the limit
  task automatic run_road_return();
    int first_event;
    int late_sector;
    int limit_sector;
    int hold_sector;
    int second_event;
    int crossing_sector;
    int ignored_before;
    int deadline;
    bit ready;
    first_event = int'(param(P_RUN));
    late_sector = int'(param(P_RUN + 1));
    limit_sector = int'(param(P_RUN + 2));
    hold_sector = int'(param(P_RUN + 3));
    second_event = int'(param(P_RUN + 4));
    crossing_sector = int'(param(P_RUN + 5));
    for (int s = 0; s < SECTORS; s++) bank_hold[s] = second_event;
    bank_hold[late_sector] = first_event;
    bank_hold[limit_sector] = first_event;
    bank_hold[hold_sector] = second_event - 1;
    start_traffic();

    // hold the first event at the merge three roads short of its limit, with the next two ended everywhere
    ready = 0;
    while (!ready) begin
      clk_wait(1);
      ready = out_event == first_event && event_roads == int'(param(P_RUN + 7));
      for (int s = 0; s < SECTORS; s++) if (sector_ends[s] < first_event + 3) ready = 0;
    end
    clk_wait(30);
    if (out_event != first_event || event_roads != int'(param(P_RUN + 7)))
      fail($sformatf("event %0d at the merge with %0d roads before sectors %0d and %0d started", out_event, event_roads,
                     late_sector, limit_sector));
    $display("[%0t] event %0d at the merge with %0d roads, sectors %0d and %0d start", $time, first_event, event_roads,
             late_sector, limit_sector);
    ignored_before = bank_ignored[late_sector];
    bank_hold[late_sector] = second_event;
    bank_hold[limit_sector] = second_event;
    while (out_event <= first_event) clk_wait(1);
    if (bank_ignored[late_sector] != ignored_before + 1 || bank_ignored_age[late_sector] != 3)
      fail($sformatf("sector %0d: %0d terminates ignored, the last %0d events late; expected one, 3 events late",
                     late_sector, bank_ignored[late_sector] - ignored_before, bank_ignored_age[late_sector]));
    else
      $display("[%0t] sector %0d ignored the terminate of event %0d after closing events up to %0d", $time,
               late_sector, first_event, first_event + 2);

    // change the limit while the event before the crossing waits at the merge for one sector
    while (out_event < second_event - 1) clk_wait(1);
    for (int s = 0; s < SECTORS; s++) while (sector_ends[s] < second_event + 2) clk_wait(1);
    ring_write(ROAD_LIMIT, param(P_RUN + 6));
    ring_wait(20);
    bank_delay = int'(param(P_RUN + 8));
    bank_hold[hold_sector] = second_event;
    while (out_event < second_event) clk_wait(1);

    // one sector alone sends two roads and its last word; the others wait for the terminate
    ignored_before = bank_ignored[crossing_sector];
    bank_hold[crossing_sector] = UNLIMITED;
    deadline = int'(cycle) + 200;
    while (terminate_event_index != second_event && int'(cycle) < deadline) clk_wait(1);
    if (terminate_event_index != second_event)
      fail($sformatf("no terminate for event %0d after sector %0d reached the limit", second_event, crossing_sector));
    for (int s = 0; s < SECTORS; s++) bank_hold[s] = UNLIMITED;
    while (out_event <= second_event + 1) clk_wait(1);
    if (bank_ignored[crossing_sector] != ignored_before + 1 || bank_ignored_age[crossing_sector] != 1)
      fail($sformatf("sector %0d: %0d terminates ignored, the last %0d events late; expected one, 1 event late",
                     crossing_sector, bank_ignored[crossing_sector] - ignored_before, bank_ignored_age[crossing_sector]));
    else
      $display("[%0t] sector %0d ignored the terminate of event %0d that crossed its last word", $time,
               crossing_sector, second_event);
  endtask

  // the hit model's counterexamples: a lost trailer right behind a hit, then a core reset with lane 0 two
  // events behind the others; last a core reset during which the ring writes a new mask and limit
  task automatic run_hit_admission();
    int deadline;
    start_traffic();
    deadline = int'(cycle) + 2000;
    for (int l = 1; l < LANES; l++)
      while (lane_index[l] < lane_hold[l] && int'(cycle) < deadline) clk_wait(1);
    while (out_event < int'(param(P_RUN)) && int'(cycle) < deadline) clk_wait(1);
    if (int'(cycle) >= deadline)
      fail($sformatf("lanes at %0d %0d %0d %0d and %0d events closed before the core reset", lane_index[0],
                     lane_index[1], lane_index[2], lane_index[3], out_event));
    clk_wait(30);
    snapshot();
    check_registers(2);
    $display("[%0t] lanes at %0d %0d %0d %0d, core reset with lane 0 two events behind", $time,
             lane_index[0], lane_index[1], lane_index[2], lane_index[3]);
    core_reset_assert();
    clk_wait(10);
    for (int l = 0; l < LANES; l++) lane_hold[l] = int'(param(P_RUN + 2 + l));
    core_reset_release();

    // reset again with every lane at a header, and write a new mask and limit while the core is in reset
    for (int l = 0; l < LANES; l++) wait_lane(l, lane_hold[l]);
    while (out_event < int'(param(P_RUN + 1))) clk_wait(1);
    clk_wait(30);
    snapshot();
    check_registers(3);
    core_reset_assert();
    ring_write(ENABLE_MASK, param(P_RUN + 6));
    ring_write(ROAD_LIMIT, param(P_RUN + 7));
    for (int l = 0; l < LANES; l++) lane_hold[l] = UNLIMITED;
    core_reset_release();
    $display("[%0t] core reset released with a header offered on every lane", $time);
  endtask

  // all lanes on one FIFO, then road_ready held low
  task automatic run_backpressure();
    fair_sector = int'(param(P_RUN));
    fair_event = int'(param(P_RUN + 1));
    fair_skip = int'(param(P_RUN + 2));
    fair_hits = int'(param(P_RUN + 3));
    start_traffic();
    while (sector_ends[0] <= int'(param(P_RUN + 4))) clk_wait(1);
    $display("[%0t] road_ready held low for %0d cycles", $time, param(P_RUN + 5));
    ready_force_low = 1;
    clk_wait(int'(param(P_RUN + 5)));
    ready_force_low = 0;
    $display("[%0t] road_ready released, lanes at %0d %0d %0d %0d", $time,
             lane_index[0], lane_index[1], lane_index[2], lane_index[3]);
    wait_done();
    if (fair_number < fair_skip + fair_hits) fail("too few hits on the shared sector to judge fairness");
  endtask

  // framing of lane words and of ring runs
  task automatic run_framing();
    logic [127:0] bytes;
    logic [127:0] back;
    logic [31:0] data;
    logic [7:0] status;
    logic [7:0] unknown [6];
    int start;
    int length;
    int back_start;
    int deadline;
    bit found;
    node_strict = 0;
    start_traffic();

    // runs of other lengths are forwarded and never executed
    bytes = packet_bytes(8'h00, 1'b1, ENABLE_MASK, param(P_RUN), 8'h00);
    for (int n = 5; n <= 9; n += 4) begin
      u_ring.send(bytes, n, 1, start);
      u_ring.receive(16, back, length, back_start, found);
      // Only the first three bytes are defined, so they are compared as a cut run of three.
      if (!found || length != n) fail($sformatf("a run of %0d bytes came back as %0d", n, length));
      else check_run(bytes, start, back, 3, back_start, 0);
    end

    // a packet for a node further on passes unchanged
    ring_packet(8'(param(P_RUN + 1)), 1'b1, ENABLE_MASK, param(P_RUN), 8'h5A, data, status, start);
    if (status != 8'h5A) fail($sformatf("status of a passing packet changed to %h", status));

    // unknown addresses
    unknown = '{8'h0B, 8'h0F, 8'h1B, 8'h20, 8'h7F, 8'hFF};
    foreach (unknown[i]) begin
      ring_read(unknown[i], data, UNKNOWN);
      if (data != 0) fail($sformatf("unknown register %h reads %h", unknown[i], data));
    end
    ring_write(8'h0B, 32'h1234_5678, UNKNOWN);
    ring_read(ENABLE_MASK, data);
    if (data != 32'hFFFF) fail($sformatf("ENABLE_MASK reads %h after runs that must not execute", data));

    // writes to read-only registers are executed and change nothing
    ring_write(ID, 32'h0BAD_F00D);
    ring_write(8'h10, 32'h0BAD_F00D);
    ring_read(ID, data);
    if (data != 32'h4853_5201) fail($sformatf("ID reads %h after a write", data));
    ring_read(8'h10, data);
    if (data != 32'h0) fail($sformatf("EVENTS reads %h after a write, before any snapshot", data));

    // spare command bits are ignored
    command_spare = 7'h7F;
    ring_read(ENABLE_MASK, data);
    if (data != 32'hFFFF) fail($sformatf("ENABLE_MASK reads %h with spare command bits set", data));
    ring_write(ROAD_LIMIT, 32'h0000_0ABC);
    command_spare = 7'h00;
    ring_read(ROAD_LIMIT, data);
    if (data != 32'h0000_0ABC) fail($sformatf("ROAD_LIMIT reads %h after a write with spare command bits set", data));
    ring_write(ROAD_LIMIT, 32'h0);
    ring_wait(20);

    // only CONFIGURED is kept in CONTROL
    ring_write(CONTROL, 32'hFFFF_FFFF);
    ring_read(CONTROL, data);
    if (data != 32'h1) fail($sformatf("CONTROL reads %h after a write of all ones", data));

    // a lost trailer, then a lost header, with the counters read before and after each
    for (int l = 0; l < LANES; l++) wait_lane(l, lane_hold[l]);
    while (out_event < int'(param(P_RUN + 2))) clk_wait(1);
    clk_wait(30);
    snapshot();
    check_registers(2);
    $display("[%0t] lane 0 loses trailer 5", $time);
    for (int l = 0; l < LANES; l++) lane_hold[l] = int'(param(P_RUN + 4 + l));
    deadline = int'(cycle) + 1000;
    while (out_event < int'(param(P_RUN + 3)) && int'(cycle) < deadline) clk_wait(1);
    if (out_event < int'(param(P_RUN + 3)))
      fail($sformatf("%0d events closed 1000 cycles after the lost trailer, expected %0d", out_event, param(P_RUN + 3)));
    clk_wait(30);
    snapshot();
    check_registers(3);
    $display("[%0t] lane 0 loses header 7", $time);
    for (int l = 0; l < LANES; l++) lane_hold[l] = UNLIMITED;
  endtask

  // core resets swept over one ring period late in a snapshot handshake; the counts taken before the reset must
  // reach the ring whole, so the hold registers may not load again before the ring node captures them
  task automatic sweep_snapshot_resets();
    logic [31:0] held [11];
    logic [31:0] data;
    logic [7:0] status;
    int start;
    int first;
    int target;
    int misses;
    misses = 0;
    for (int step = 0; step < 20; step++) begin
      real offset_ns;
      offset_ns = 2.0 * step;

      // count discarded words, so that the counts differ from the cleared ones
      for (int l = 0; l < LANES; l++) lane_stray[l] = 2;
      for (int l = 0; l < LANES; l++) while (lane_stray[l] > 0) clk_wait(1);
      clk_wait(8);
      snapshot();
      for (int i = 0; i < 11; i++) ring_read(8'h10 + 8'(i), held[i]);

      // snapshot again and reset the core once the acknowledge has crossed
      target = u_ring.runs_driven + 1;
      fork
        ring_packet(8'h00, 1'b1, SNAPSHOT, 32'h1, 8'h00, data, status, start);
        begin
          while (u_ring.runs_driven < target) ring_wait(1);
          first = u_ring.first_edge;
          while (u_ring.edge_count < first + 12) ring_wait(1);
          #(offset_ns);
          rst_n = 1'b0;
          #(2.0 * period_ns + 0.1);
          rst_n = 1'b1;
          core_release_cycle = cycle;
          core_release_edge = u_ring.edge_count;
        end
      join
      if (status != EXECUTED) fail($sformatf("snapshot of reset step %0d: status %h", step, status));
      wait_not_busy(SNAPSHOT, first + 9);

      for (int i = 0; i < 11; i++) begin
        ring_read(8'h10 + 8'(i), data);
        if (data != held[i]) begin
          misses++;
          fail($sformatf("core reset %0.1f ns into ring period %0d of a snapshot: counter %0d reads %0d, held %0d",
                         offset_ns, first + 12, i, data, held[i]));
        end
      end
      wait_lanes_ready(core_release_edge, "a core reset during a snapshot");
    end
    $display("[%0t] snapshot under core reset: 20 reset moments, %0d counter reads changed", $time, misses);
  endtask

  task automatic run_sequence();
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "one_sector": run_one_sector();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "mask_change": run_mask_change();
      "table": run_table();
      "road_limit": run_road_limit();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "road_return": run_road_return();
      "hit_admission": run_hit_admission();
      default: begin
        $display("BENCH FAIL: unknown run %s", test);
        $finish;
      end
    endcase
  endtask

  initial begin
    wait (clock_ready);
    for (int l = 0; l < LANES; l++) begin
      hit_valid[l] = 1'b0;
      hit_data[l] = 32'h0;
      lane_index[l] = 0;
      lane_hold[l] = UNLIMITED;
      lane_stray[l] = 0;
      stray_offered[l] = 0;
      switch_start[l] = UNLIMITED;
      switch_done[l] = UNLIMITED;
      last_old[l] = -1;
      first_new[l] = UNLIMITED;
      fair_position[l] = -1;
    end
    for (int s = 0; s < SECTORS; s++) begin
      sector_ends[s] = 0;
      group_count[s] = 0;
      group_lane[s] = 0;
      group_xfer[s] = 0;
      bank_events[s] = 0;
      bank_road_event[s] = -1;
      bank_hold[s] = UNLIMITED;
      terminated[s] = 0;
    end
    load_vectors();
    for (int l = 0; l < LANES; l++) begin
      lane_wait[l] = lane_count[l] > 0 ? lane_gap[l][0] : 0;
      if (param(P_HOLD + l) != 32'hFFFF_FFFF) lane_hold[l] = int'(param(P_HOLD + l));
    end
    max_cycles = int'(param(P_MAX_CYCLES));
    ready_low = int'(param(P_READY_LOW));
    bank_gap = int'(param(P_BANK_GAP));
    bank_delay = int'(param(P_BANK_DELAY));

    // power-up: both resets, ring released first
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(3);
    clk_wait(4);
    checking = 1;
    hsr_sram_watch::enabled = 1;
    #(RING_PERIOD * 0.3);
    ring_rst_n = 1'b1;
    ring_wait(3);
    ring_listening = 1;
    core_reset_release();
    ring_wait(2);

    run_sequence();

    wait_done();
    snapshot();
    check_registers(AT_END);
    if (test == "core_reset") sweep_snapshot_resets();
    finish_run();
  end

endmodule
