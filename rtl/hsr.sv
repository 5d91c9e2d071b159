// Hit steering and road collection block

module hsr #(
  parameter int SECTOR_FIFO_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic [31:0] hit0_data,
  input  logic        hit0_valid,
  output logic        hit0_ready,
  input  logic [31:0] hit1_data,
  input  logic        hit1_valid,
  output logic        hit1_ready,
  input  logic [31:0] hit2_data,
  input  logic        hit2_valid,
  output logic        hit2_ready,
  input  logic [31:0] hit3_data,
  input  logic        hit3_valid,
  output logic        hit3_ready,
  output logic [15:0] sector0_superstrip,
  output logic [2:0]  sector0_layer,
  output logic        sector0_valid,
  output logic        sector0_end,
  output logic        sector0_terminate,
  output logic [1:0]  sector0_terminate_event,
  input  logic [23:0] sector0_road,
  input  logic        sector0_road_valid,
  input  logic        sector0_road_last,
  output logic        sector0_road_credit,
  output logic [15:0] sector1_superstrip,
  output logic [2:0]  sector1_layer,
  output logic        sector1_valid,
  output logic        sector1_end,
  output logic        sector1_terminate,
  output logic [1:0]  sector1_terminate_event,
  input  logic [23:0] sector1_road,
  input  logic        sector1_road_valid,
  input  logic        sector1_road_last,
  output logic        sector1_road_credit,
  output logic [15:0] sector2_superstrip,
  output logic [2:0]  sector2_layer,
  output logic        sector2_valid,
  output logic        sector2_end,
  output logic        sector2_terminate,
  output logic [1:0]  sector2_terminate_event,
  input  logic [23:0] sector2_road,
  input  logic        sector2_road_valid,
  input  logic        sector2_road_last,
  output logic        sector2_road_credit,
  output logic [15:0] sector3_superstrip,
  output logic [2:0]  sector3_layer,
  output logic        sector3_valid,
  output logic        sector3_end,
  output logic        sector3_terminate,
  output logic [1:0]  sector3_terminate_event,
  input  logic [23:0] sector3_road,
  input  logic        sector3_road_valid,
  input  logic        sector3_road_last,
  output logic        sector3_road_credit,
  output logic [15:0] sector4_superstrip,
  output logic [2:0]  sector4_layer,
  output logic        sector4_valid,
  output logic        sector4_end,
  output logic        sector4_terminate,
  output logic [1:0]  sector4_terminate_event,
  input  logic [23:0] sector4_road,
  input  logic        sector4_road_valid,
  input  logic        sector4_road_last,
  output logic        sector4_road_credit,
  output logic [15:0] sector5_superstrip,
  output logic [2:0]  sector5_layer,
  output logic        sector5_valid,
  output logic        sector5_end,
  output logic        sector5_terminate,
  output logic [1:0]  sector5_terminate_event,
  input  logic [23:0] sector5_road,
  input  logic        sector5_road_valid,
  input  logic        sector5_road_last,
  output logic        sector5_road_credit,
  output logic [15:0] sector6_superstrip,
  output logic [2:0]  sector6_layer,
  output logic        sector6_valid,
  output logic        sector6_end,
  output logic        sector6_terminate,
  output logic [1:0]  sector6_terminate_event,
  input  logic [23:0] sector6_road,
  input  logic        sector6_road_valid,
  input  logic        sector6_road_last,
  output logic        sector6_road_credit,
  output logic [15:0] sector7_superstrip,
  output logic [2:0]  sector7_layer,
  output logic        sector7_valid,
  output logic        sector7_end,
  output logic        sector7_terminate,
  output logic [1:0]  sector7_terminate_event,
  input  logic [23:0] sector7_road,
  input  logic        sector7_road_valid,
  input  logic        sector7_road_last,
  output logic        sector7_road_credit,
  output logic [15:0] sector8_superstrip,
  output logic [2:0]  sector8_layer,
  output logic        sector8_valid,
  output logic        sector8_end,
  output logic        sector8_terminate,
  output logic [1:0]  sector8_terminate_event,
  input  logic [23:0] sector8_road,
  input  logic        sector8_road_valid,
  input  logic        sector8_road_last,
  output logic        sector8_road_credit,
  output logic [15:0] sector9_superstrip,
  output logic [2:0]  sector9_layer,
  output logic        sector9_valid,
  output logic        sector9_end,
  output logic        sector9_terminate,
  output logic [1:0]  sector9_terminate_event,
  input  logic [23:0] sector9_road,
  input  logic        sector9_road_valid,
  input  logic        sector9_road_last,
  output logic        sector9_road_credit,
  output logic [15:0] sector10_superstrip,
  output logic [2:0]  sector10_layer,
  output logic        sector10_valid,
  output logic        sector10_end,
  output logic        sector10_terminate,
  output logic [1:0]  sector10_terminate_event,
  input  logic [23:0] sector10_road,
  input  logic        sector10_road_valid,
  input  logic        sector10_road_last,
  output logic        sector10_road_credit,
  output logic [15:0] sector11_superstrip,
  output logic [2:0]  sector11_layer,
  output logic        sector11_valid,
  output logic        sector11_end,
  output logic        sector11_terminate,
  output logic [1:0]  sector11_terminate_event,
  input  logic [23:0] sector11_road,
  input  logic        sector11_road_valid,
  input  logic        sector11_road_last,
  output logic        sector11_road_credit,
  output logic [15:0] sector12_superstrip,
  output logic [2:0]  sector12_layer,
  output logic        sector12_valid,
  output logic        sector12_end,
  output logic        sector12_terminate,
  output logic [1:0]  sector12_terminate_event,
  input  logic [23:0] sector12_road,
  input  logic        sector12_road_valid,
  input  logic        sector12_road_last,
  output logic        sector12_road_credit,
  output logic [15:0] sector13_superstrip,
  output logic [2:0]  sector13_layer,
  output logic        sector13_valid,
  output logic        sector13_end,
  output logic        sector13_terminate,
  output logic [1:0]  sector13_terminate_event,
  input  logic [23:0] sector13_road,
  input  logic        sector13_road_valid,
  input  logic        sector13_road_last,
  output logic        sector13_road_credit,
  output logic [15:0] sector14_superstrip,
  output logic [2:0]  sector14_layer,
  output logic        sector14_valid,
  output logic        sector14_end,
  output logic        sector14_terminate,
  output logic [1:0]  sector14_terminate_event,
  input  logic [23:0] sector14_road,
  input  logic        sector14_road_valid,
  input  logic        sector14_road_last,
  output logic        sector14_road_credit,
  output logic [15:0] sector15_superstrip,
  output logic [2:0]  sector15_layer,
  output logic        sector15_valid,
  output logic        sector15_end,
  output logic        sector15_terminate,
  output logic [1:0]  sector15_terminate_event,
  input  logic [23:0] sector15_road,
  input  logic        sector15_road_valid,
  input  logic        sector15_road_last,
  output logic        sector15_road_credit,
  output logic [31:0] road_data,
  output logic        road_valid,
  input  logic        road_ready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame
);

  // Resets
  logic          core_reset_n;
  logic          lane_reset_n;
  logic          ring_reset_n;
  logic          handshake_reset_n;

  // Configuration, table access and status crossings
  logic [15:0]   ring_enable_mask;
  logic [11:0]   ring_road_limit;
  logic          ring_configured;
  logic          ring_table_start;
  logic          ring_table_write;
  logic [10:0]   ring_table_address;
  logic [63:0]   ring_table_wdata;
  logic          ring_table_busy;
  logic          ring_table_done;
  logic [63:0]   ring_table_rdata;
  logic          ring_snapshot_start;
  logic          ring_snapshot_busy;
  logic          ring_snapshot_done;
  logic [351:0]  snapshot_data;
  logic [15:0]   cfg_enable_mask;
  logic [11:0]   cfg_road_limit;
  logic          cfg_loaded;
  logic          table_request;
  logic          table_write;
  logic [1:0]    table_lane;
  logic [8:0]    table_index;
  logic [63:0]   table_wdata;
  logic          table_done;
  logic [63:0]   table_rdata;
  logic          snapshot_take;

  // Lanes
  logic [3:0]    lane_table_request;
  logic [3:0]    lane_table_done;
  logic [63:0]   lane_table_rdata [4];
  logic [3:0]    token_valid;
  logic [3:0]    token_ready;
  logic [7:0]    token_kind;
  logic [63:0]   token_superstrip;
  logic [3:0]    token_layer;
  logic [63:0]   token_mask;
  logic [55:0]   token_tag;
  logic [3:0]    lane_hit_in;
  logic [3:0]    lane_drop_region;
  logic [3:0]    lane_drop_table;
  logic [3:0]    lane_discard_word;

  // Crossbar and sector FIFOs
  logic [63:0]   fifo_write;
  logic [15:0]   fifo_write_end;
  logic [255:0]  write_superstrip;
  logic [47:0]   write_layer;
  logic [63:0]   fifo_free;
  logic [15:0]   fifo_empty;
  logic          event_open;
  logic [13:0]   event_open_tag;
  logic          event_slots_full;
  logic [3:0]    xbar_hit_written;
  logic [3:0]    xbar_drop_disabled;
  logic [3:0]    xbar_event_discard;
  logic          xbar_event_admitted;
  logic          xbar_stall;

  // Road path
  logic [15:0]   head_valid;
  logic [15:0]   head_last;
  logic [383:0]  taken_road;
  logic [15:0]   second_valid;
  logic [15:0]   second_last;
  logic [15:0]   road_pop;
  logic [15:0]   terminate;
  logic [1:0]    terminate_event;
  logic          merge_road_out;
  logic          merge_road_dropped;
  logic          merge_truncated;

  // Release each domain's reset on its own clock
  hsr_reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  hsr_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_reset_n)
  );

  // Assert the lane reset on a clock edge as well, so that the table SRAM pins change only at edges
  hsr_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_lane_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(lane_reset_n)
  );

  // Release the ring reset on clk for the core side of the snapshot, which a core reset must not clear
  hsr_reset_sync u_handshake_reset (
    .clk      (clk),
    .rst_in_n (ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(handshake_reset_n)
  );

  // Register ring
  hsr_ring_node u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .scan_en       (scan_en),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .enable_mask   (ring_enable_mask),
    .road_limit    (ring_road_limit),
    .configured    (ring_configured),
    .table_start   (ring_table_start),
    .table_write   (ring_table_write),
    .table_address (ring_table_address),
    .table_wdata   (ring_table_wdata),
    .table_busy    (ring_table_busy),
    .table_done    (ring_table_done),
    .table_rdata   (ring_table_rdata),
    .snapshot_start(ring_snapshot_start),
    .snapshot_busy (ring_snapshot_busy),
    .snapshot_done (ring_snapshot_done),
    .snapshot_data (snapshot_data)
  );

  hsr_cdc u_cdc (
    .clk                (clk),
    .lane_rst_n         (lane_reset_n),
    .handshake_rst_n    (handshake_reset_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .scan_en            (scan_en),
    .ring_configured    (ring_configured),
    .ring_enable_mask   (ring_enable_mask),
    .ring_road_limit    (ring_road_limit),
    .ring_table_start   (ring_table_start),
    .ring_table_write   (ring_table_write),
    .ring_table_address (ring_table_address),
    .ring_table_wdata   (ring_table_wdata),
    .ring_table_busy    (ring_table_busy),
    .ring_table_done    (ring_table_done),
    .ring_table_rdata   (ring_table_rdata),
    .ring_snapshot_start(ring_snapshot_start),
    .ring_snapshot_busy (ring_snapshot_busy),
    .ring_snapshot_done (ring_snapshot_done),
    .cfg_enable_mask    (cfg_enable_mask),
    .cfg_road_limit     (cfg_road_limit),
    .cfg_loaded         (cfg_loaded),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_lane         (table_lane),
    .table_index        (table_index),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .snapshot_take      (snapshot_take)
  );

  // Send a table access to its lane only; the others answer with zero
  assign lane_table_request = {4{table_request}} & (4'b0001 << table_lane);
  assign table_done = lane_table_done != 4'd0;
  assign table_rdata = lane_table_rdata[0] | lane_table_rdata[1] | lane_table_rdata[2] | lane_table_rdata[3];

  // Hit lanes
  hsr_lane u_lane_0 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .lane_rst_n        (lane_reset_n),
    .scan_en           (scan_en),
    .hit_data          (hit0_data),
    .hit_valid         (hit0_valid),
    .hit_ready         (hit0_ready),
    .cfg_loaded        (cfg_loaded),
    .table_request     (lane_table_request[0]),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_done        (lane_table_done[0]),
    .table_rdata       (lane_table_rdata[0]),
    .token_valid       (token_valid[0]),
    .token_ready       (token_ready[0]),
    .token_kind        (token_kind[1:0]),
    .token_superstrip  (token_superstrip[15:0]),
    .token_layer       (token_layer[0]),
    .token_mask        (token_mask[15:0]),
    .token_tag         (token_tag[13:0]),
    .count_hit_in      (lane_hit_in[0]),
    .count_drop_region (lane_drop_region[0]),
    .count_drop_table  (lane_drop_table[0]),
    .count_discard_word(lane_discard_word[0])
  );

  hsr_lane u_lane_1 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .lane_rst_n        (lane_reset_n),
    .scan_en           (scan_en),
    .hit_data          (hit1_data),
    .hit_valid         (hit1_valid),
    .hit_ready         (hit1_ready),
    .cfg_loaded        (cfg_loaded),
    .table_request     (lane_table_request[1]),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_done        (lane_table_done[1]),
    .table_rdata       (lane_table_rdata[1]),
    .token_valid       (token_valid[1]),
    .token_ready       (token_ready[1]),
    .token_kind        (token_kind[3:2]),
    .token_superstrip  (token_superstrip[31:16]),
    .token_layer       (token_layer[1]),
    .token_mask        (token_mask[31:16]),
    .token_tag         (token_tag[27:14]),
    .count_hit_in      (lane_hit_in[1]),
    .count_drop_region (lane_drop_region[1]),
    .count_drop_table  (lane_drop_table[1]),
    .count_discard_word(lane_discard_word[1])
  );

  hsr_lane u_lane_2 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .lane_rst_n        (lane_reset_n),
    .scan_en           (scan_en),
    .hit_data          (hit2_data),
    .hit_valid         (hit2_valid),
    .hit_ready         (hit2_ready),
    .cfg_loaded        (cfg_loaded),
    .table_request     (lane_table_request[2]),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_done        (lane_table_done[2]),
    .table_rdata       (lane_table_rdata[2]),
    .token_valid       (token_valid[2]),
    .token_ready       (token_ready[2]),
    .token_kind        (token_kind[5:4]),
    .token_superstrip  (token_superstrip[47:32]),
    .token_layer       (token_layer[2]),
    .token_mask        (token_mask[47:32]),
    .token_tag         (token_tag[41:28]),
    .count_hit_in      (lane_hit_in[2]),
    .count_drop_region (lane_drop_region[2]),
    .count_drop_table  (lane_drop_table[2]),
    .count_discard_word(lane_discard_word[2])
  );

  hsr_lane u_lane_3 (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .lane_rst_n        (lane_reset_n),
    .scan_en           (scan_en),
    .hit_data          (hit3_data),
    .hit_valid         (hit3_valid),
    .hit_ready         (hit3_ready),
    .cfg_loaded        (cfg_loaded),
    .table_request     (lane_table_request[3]),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_done        (lane_table_done[3]),
    .table_rdata       (lane_table_rdata[3]),
    .token_valid       (token_valid[3]),
    .token_ready       (token_ready[3]),
    .token_kind        (token_kind[7:6]),
    .token_superstrip  (token_superstrip[63:48]),
    .token_layer       (token_layer[3]),
    .token_mask        (token_mask[63:48]),
    .token_tag         (token_tag[55:42]),
    .count_hit_in      (lane_hit_in[3]),
    .count_drop_region (lane_drop_region[3]),
    .count_drop_table  (lane_drop_table[3]),
    .count_discard_word(lane_discard_word[3])
  );

  // Replication crossbar
  // It takes the lane reset, because token_ready feeds the lanes' credit counts.
  hsr_crossbar u_crossbar (
    .clk                 (clk),
    .rst_n               (lane_reset_n),
    .scan_en             (scan_en),
    .token_valid         (token_valid),
    .token_ready         (token_ready),
    .token_kind          (token_kind),
    .token_superstrip    (token_superstrip),
    .token_layer         (token_layer),
    .token_mask          (token_mask),
    .token_tag           (token_tag),
    .cfg_enable_mask     (cfg_enable_mask),
    .fifo_write          (fifo_write),
    .fifo_write_end      (fifo_write_end),
    .write_superstrip    (write_superstrip),
    .write_layer         (write_layer),
    .fifo_free           (fifo_free),
    .fifo_empty          (fifo_empty),
    .event_open          (event_open),
    .event_open_tag      (event_open_tag),
    .event_slots_full    (event_slots_full),
    .count_hit_written   (xbar_hit_written),
    .count_drop_disabled (xbar_drop_disabled),
    .count_event_discard (xbar_event_discard),
    .count_event_admitted(xbar_event_admitted),
    .count_stall         (xbar_stall)
  );

  // Sector FIFOs and buses
  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[3:0]),
    .write_end       (fifo_write_end[0]),
    .write_superstrip(write_superstrip[63:0]),
    .write_layer     (write_layer[11:0]),
    .free            (fifo_free[3:0]),
    .empty           (fifo_empty[0]),
    .superstrip      (sector0_superstrip),
    .layer           (sector0_layer),
    .valid           (sector0_valid),
    .end_of_event    (sector0_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[7:4]),
    .write_end       (fifo_write_end[1]),
    .write_superstrip(write_superstrip[63:0]),
    .write_layer     (write_layer[11:0]),
    .free            (fifo_free[7:4]),
    .empty           (fifo_empty[1]),
    .superstrip      (sector1_superstrip),
    .layer           (sector1_layer),
    .valid           (sector1_valid),
    .end_of_event    (sector1_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[11:8]),
    .write_end       (fifo_write_end[2]),
    .write_superstrip(write_superstrip[63:0]),
    .write_layer     (write_layer[11:0]),
    .free            (fifo_free[11:8]),
    .empty           (fifo_empty[2]),
    .superstrip      (sector2_superstrip),
    .layer           (sector2_layer),
    .valid           (sector2_valid),
    .end_of_event    (sector2_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[15:12]),
    .write_end       (fifo_write_end[3]),
    .write_superstrip(write_superstrip[63:0]),
    .write_layer     (write_layer[11:0]),
    .free            (fifo_free[15:12]),
    .empty           (fifo_empty[3]),
    .superstrip      (sector3_superstrip),
    .layer           (sector3_layer),
    .valid           (sector3_valid),
    .end_of_event    (sector3_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_4 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[19:16]),
    .write_end       (fifo_write_end[4]),
    .write_superstrip(write_superstrip[127:64]),
    .write_layer     (write_layer[23:12]),
    .free            (fifo_free[19:16]),
    .empty           (fifo_empty[4]),
    .superstrip      (sector4_superstrip),
    .layer           (sector4_layer),
    .valid           (sector4_valid),
    .end_of_event    (sector4_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_5 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[23:20]),
    .write_end       (fifo_write_end[5]),
    .write_superstrip(write_superstrip[127:64]),
    .write_layer     (write_layer[23:12]),
    .free            (fifo_free[23:20]),
    .empty           (fifo_empty[5]),
    .superstrip      (sector5_superstrip),
    .layer           (sector5_layer),
    .valid           (sector5_valid),
    .end_of_event    (sector5_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_6 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[27:24]),
    .write_end       (fifo_write_end[6]),
    .write_superstrip(write_superstrip[127:64]),
    .write_layer     (write_layer[23:12]),
    .free            (fifo_free[27:24]),
    .empty           (fifo_empty[6]),
    .superstrip      (sector6_superstrip),
    .layer           (sector6_layer),
    .valid           (sector6_valid),
    .end_of_event    (sector6_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_7 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[31:28]),
    .write_end       (fifo_write_end[7]),
    .write_superstrip(write_superstrip[127:64]),
    .write_layer     (write_layer[23:12]),
    .free            (fifo_free[31:28]),
    .empty           (fifo_empty[7]),
    .superstrip      (sector7_superstrip),
    .layer           (sector7_layer),
    .valid           (sector7_valid),
    .end_of_event    (sector7_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_8 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[35:32]),
    .write_end       (fifo_write_end[8]),
    .write_superstrip(write_superstrip[191:128]),
    .write_layer     (write_layer[35:24]),
    .free            (fifo_free[35:32]),
    .empty           (fifo_empty[8]),
    .superstrip      (sector8_superstrip),
    .layer           (sector8_layer),
    .valid           (sector8_valid),
    .end_of_event    (sector8_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_9 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[39:36]),
    .write_end       (fifo_write_end[9]),
    .write_superstrip(write_superstrip[191:128]),
    .write_layer     (write_layer[35:24]),
    .free            (fifo_free[39:36]),
    .empty           (fifo_empty[9]),
    .superstrip      (sector9_superstrip),
    .layer           (sector9_layer),
    .valid           (sector9_valid),
    .end_of_event    (sector9_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_10 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[43:40]),
    .write_end       (fifo_write_end[10]),
    .write_superstrip(write_superstrip[191:128]),
    .write_layer     (write_layer[35:24]),
    .free            (fifo_free[43:40]),
    .empty           (fifo_empty[10]),
    .superstrip      (sector10_superstrip),
    .layer           (sector10_layer),
    .valid           (sector10_valid),
    .end_of_event    (sector10_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_11 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[47:44]),
    .write_end       (fifo_write_end[11]),
    .write_superstrip(write_superstrip[191:128]),
    .write_layer     (write_layer[35:24]),
    .free            (fifo_free[47:44]),
    .empty           (fifo_empty[11]),
    .superstrip      (sector11_superstrip),
    .layer           (sector11_layer),
    .valid           (sector11_valid),
    .end_of_event    (sector11_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_12 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[51:48]),
    .write_end       (fifo_write_end[12]),
    .write_superstrip(write_superstrip[255:192]),
    .write_layer     (write_layer[47:36]),
    .free            (fifo_free[51:48]),
    .empty           (fifo_empty[12]),
    .superstrip      (sector12_superstrip),
    .layer           (sector12_layer),
    .valid           (sector12_valid),
    .end_of_event    (sector12_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_13 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[55:52]),
    .write_end       (fifo_write_end[13]),
    .write_superstrip(write_superstrip[255:192]),
    .write_layer     (write_layer[47:36]),
    .free            (fifo_free[55:52]),
    .empty           (fifo_empty[13]),
    .superstrip      (sector13_superstrip),
    .layer           (sector13_layer),
    .valid           (sector13_valid),
    .end_of_event    (sector13_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_14 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[59:56]),
    .write_end       (fifo_write_end[14]),
    .write_superstrip(write_superstrip[255:192]),
    .write_layer     (write_layer[47:36]),
    .free            (fifo_free[59:56]),
    .empty           (fifo_empty[14]),
    .superstrip      (sector14_superstrip),
    .layer           (sector14_layer),
    .valid           (sector14_valid),
    .end_of_event    (sector14_end)
  );

  hsr_sector_fifo #(
    .SECTOR_FIFO_DEPTH(SECTOR_FIFO_DEPTH)
  ) u_fifo_15 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .write           (fifo_write[63:60]),
    .write_end       (fifo_write_end[15]),
    .write_superstrip(write_superstrip[255:192]),
    .write_layer     (write_layer[47:36]),
    .free            (fifo_free[63:60]),
    .empty           (fifo_empty[15]),
    .superstrip      (sector15_superstrip),
    .layer           (sector15_layer),
    .valid           (sector15_valid),
    .end_of_event    (sector15_end)
  );

  // Road buffers
  hsr_road_buffer u_road_0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector0_road),
    .road_valid_in(sector0_road_valid),
    .road_last_in (sector0_road_last),
    .road_credit  (sector0_road_credit),
    .head_valid   (head_valid[0]),
    .head_last    (head_last[0]),
    .second_valid (second_valid[0]),
    .second_last  (second_last[0]),
    .pop          (road_pop[0]),
    .taken_road   (taken_road[23:0])
  );

  hsr_road_buffer u_road_1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector1_road),
    .road_valid_in(sector1_road_valid),
    .road_last_in (sector1_road_last),
    .road_credit  (sector1_road_credit),
    .head_valid   (head_valid[1]),
    .head_last    (head_last[1]),
    .second_valid (second_valid[1]),
    .second_last  (second_last[1]),
    .pop          (road_pop[1]),
    .taken_road   (taken_road[47:24])
  );

  hsr_road_buffer u_road_2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector2_road),
    .road_valid_in(sector2_road_valid),
    .road_last_in (sector2_road_last),
    .road_credit  (sector2_road_credit),
    .head_valid   (head_valid[2]),
    .head_last    (head_last[2]),
    .second_valid (second_valid[2]),
    .second_last  (second_last[2]),
    .pop          (road_pop[2]),
    .taken_road   (taken_road[71:48])
  );

  hsr_road_buffer u_road_3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector3_road),
    .road_valid_in(sector3_road_valid),
    .road_last_in (sector3_road_last),
    .road_credit  (sector3_road_credit),
    .head_valid   (head_valid[3]),
    .head_last    (head_last[3]),
    .second_valid (second_valid[3]),
    .second_last  (second_last[3]),
    .pop          (road_pop[3]),
    .taken_road   (taken_road[95:72])
  );

  hsr_road_buffer u_road_4 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector4_road),
    .road_valid_in(sector4_road_valid),
    .road_last_in (sector4_road_last),
    .road_credit  (sector4_road_credit),
    .head_valid   (head_valid[4]),
    .head_last    (head_last[4]),
    .second_valid (second_valid[4]),
    .second_last  (second_last[4]),
    .pop          (road_pop[4]),
    .taken_road   (taken_road[119:96])
  );

  hsr_road_buffer u_road_5 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector5_road),
    .road_valid_in(sector5_road_valid),
    .road_last_in (sector5_road_last),
    .road_credit  (sector5_road_credit),
    .head_valid   (head_valid[5]),
    .head_last    (head_last[5]),
    .second_valid (second_valid[5]),
    .second_last  (second_last[5]),
    .pop          (road_pop[5]),
    .taken_road   (taken_road[143:120])
  );

  hsr_road_buffer u_road_6 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector6_road),
    .road_valid_in(sector6_road_valid),
    .road_last_in (sector6_road_last),
    .road_credit  (sector6_road_credit),
    .head_valid   (head_valid[6]),
    .head_last    (head_last[6]),
    .second_valid (second_valid[6]),
    .second_last  (second_last[6]),
    .pop          (road_pop[6]),
    .taken_road   (taken_road[167:144])
  );

  hsr_road_buffer u_road_7 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector7_road),
    .road_valid_in(sector7_road_valid),
    .road_last_in (sector7_road_last),
    .road_credit  (sector7_road_credit),
    .head_valid   (head_valid[7]),
    .head_last    (head_last[7]),
    .second_valid (second_valid[7]),
    .second_last  (second_last[7]),
    .pop          (road_pop[7]),
    .taken_road   (taken_road[191:168])
  );

  hsr_road_buffer u_road_8 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector8_road),
    .road_valid_in(sector8_road_valid),
    .road_last_in (sector8_road_last),
    .road_credit  (sector8_road_credit),
    .head_valid   (head_valid[8]),
    .head_last    (head_last[8]),
    .second_valid (second_valid[8]),
    .second_last  (second_last[8]),
    .pop          (road_pop[8]),
    .taken_road   (taken_road[215:192])
  );

  hsr_road_buffer u_road_9 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector9_road),
    .road_valid_in(sector9_road_valid),
    .road_last_in (sector9_road_last),
    .road_credit  (sector9_road_credit),
    .head_valid   (head_valid[9]),
    .head_last    (head_last[9]),
    .second_valid (second_valid[9]),
    .second_last  (second_last[9]),
    .pop          (road_pop[9]),
    .taken_road   (taken_road[239:216])
  );

  hsr_road_buffer u_road_10 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector10_road),
    .road_valid_in(sector10_road_valid),
    .road_last_in (sector10_road_last),
    .road_credit  (sector10_road_credit),
    .head_valid   (head_valid[10]),
    .head_last    (head_last[10]),
    .second_valid (second_valid[10]),
    .second_last  (second_last[10]),
    .pop          (road_pop[10]),
    .taken_road   (taken_road[263:240])
  );

  hsr_road_buffer u_road_11 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector11_road),
    .road_valid_in(sector11_road_valid),
    .road_last_in (sector11_road_last),
    .road_credit  (sector11_road_credit),
    .head_valid   (head_valid[11]),
    .head_last    (head_last[11]),
    .second_valid (second_valid[11]),
    .second_last  (second_last[11]),
    .pop          (road_pop[11]),
    .taken_road   (taken_road[287:264])
  );

  hsr_road_buffer u_road_12 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector12_road),
    .road_valid_in(sector12_road_valid),
    .road_last_in (sector12_road_last),
    .road_credit  (sector12_road_credit),
    .head_valid   (head_valid[12]),
    .head_last    (head_last[12]),
    .second_valid (second_valid[12]),
    .second_last  (second_last[12]),
    .pop          (road_pop[12]),
    .taken_road   (taken_road[311:288])
  );

  hsr_road_buffer u_road_13 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector13_road),
    .road_valid_in(sector13_road_valid),
    .road_last_in (sector13_road_last),
    .road_credit  (sector13_road_credit),
    .head_valid   (head_valid[13]),
    .head_last    (head_last[13]),
    .second_valid (second_valid[13]),
    .second_last  (second_last[13]),
    .pop          (road_pop[13]),
    .taken_road   (taken_road[335:312])
  );

  hsr_road_buffer u_road_14 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector14_road),
    .road_valid_in(sector14_road_valid),
    .road_last_in (sector14_road_last),
    .road_credit  (sector14_road_credit),
    .head_valid   (head_valid[14]),
    .head_last    (head_last[14]),
    .second_valid (second_valid[14]),
    .second_last  (second_last[14]),
    .pop          (road_pop[14]),
    .taken_road   (taken_road[359:336])
  );

  hsr_road_buffer u_road_15 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .road_in      (sector15_road),
    .road_valid_in(sector15_road_valid),
    .road_last_in (sector15_road_last),
    .road_credit  (sector15_road_credit),
    .head_valid   (head_valid[15]),
    .head_last    (head_last[15]),
    .second_valid (second_valid[15]),
    .second_last  (second_last[15]),
    .pop          (road_pop[15]),
    .taken_road   (taken_road[383:360])
  );

  // Road merge
  hsr_road_merge u_merge (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_last         (head_last),
    .taken_road        (taken_road),
    .second_valid      (second_valid),
    .second_last       (second_last),
    .pop               (road_pop),
    .road_data         (road_data),
    .road_valid        (road_valid),
    .road_ready        (road_ready),
    .terminate         (terminate),
    .terminate_event   (terminate_event),
    .cfg_road_limit    (cfg_road_limit),
    .event_open        (event_open),
    .event_open_tag    (event_open_tag),
    .event_slots_full  (event_slots_full),
    .count_road_out    (merge_road_out),
    .count_road_dropped(merge_road_dropped),
    .count_truncated   (merge_truncated)
  );

  // Send the terminate to every sector
  assign sector0_terminate = terminate[0];
  assign sector1_terminate = terminate[1];
  assign sector2_terminate = terminate[2];
  assign sector3_terminate = terminate[3];
  assign sector4_terminate = terminate[4];
  assign sector5_terminate = terminate[5];
  assign sector6_terminate = terminate[6];
  assign sector7_terminate = terminate[7];
  assign sector8_terminate = terminate[8];
  assign sector9_terminate = terminate[9];
  assign sector10_terminate = terminate[10];
  assign sector11_terminate = terminate[11];
  assign sector12_terminate = terminate[12];
  assign sector13_terminate = terminate[13];
  assign sector14_terminate = terminate[14];
  assign sector15_terminate = terminate[15];
  assign sector0_terminate_event = terminate_event;
  assign sector1_terminate_event = terminate_event;
  assign sector2_terminate_event = terminate_event;
  assign sector3_terminate_event = terminate_event;
  assign sector4_terminate_event = terminate_event;
  assign sector5_terminate_event = terminate_event;
  assign sector6_terminate_event = terminate_event;
  assign sector7_terminate_event = terminate_event;
  assign sector8_terminate_event = terminate_event;
  assign sector9_terminate_event = terminate_event;
  assign sector10_terminate_event = terminate_event;
  assign sector11_terminate_event = terminate_event;
  assign sector12_terminate_event = terminate_event;
  assign sector13_terminate_event = terminate_event;
  assign sector14_terminate_event = terminate_event;
  assign sector15_terminate_event = terminate_event;

  // Counters
  // They take the lane reset, which clears them on a clk edge, so that a snapshot taken at the edge where a core
  // reset arrives holds either the counts or zero and never a mix of the two.
  hsr_status u_status (
    .clk                (clk),
    .rst_n              (lane_reset_n),
    .scan_en            (scan_en),
    .lane_hit_in        (lane_hit_in),
    .lane_drop_region   (lane_drop_region),
    .lane_drop_table    (lane_drop_table),
    .lane_discard_word  (lane_discard_word),
    .xbar_hit_written   (xbar_hit_written),
    .xbar_drop_disabled (xbar_drop_disabled),
    .xbar_event_discard (xbar_event_discard),
    .xbar_event_admitted(xbar_event_admitted),
    .xbar_stall         (xbar_stall),
    .merge_road_out     (merge_road_out),
    .merge_road_dropped (merge_road_dropped),
    .merge_truncated    (merge_truncated),
    .snapshot_take      (snapshot_take),
    .snapshot_data      (snapshot_data)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 9'd0;

endmodule
