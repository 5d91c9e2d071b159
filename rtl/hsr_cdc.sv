// Ring to core handshakes

module hsr_cdc (
  input  logic        clk,
  input  logic        lane_rst_n,
  input  logic        handshake_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_configured,
  input  logic [15:0] ring_enable_mask,
  input  logic [11:0] ring_road_limit,
  input  logic        ring_table_start,
  input  logic        ring_table_write,
  input  logic [10:0] ring_table_address,
  input  logic [63:0] ring_table_wdata,
  output logic        ring_table_busy,
  output logic        ring_table_done,
  output logic [63:0] ring_table_rdata,
  input  logic        ring_snapshot_start,
  output logic        ring_snapshot_busy,
  output logic        ring_snapshot_done,
  output logic [15:0] cfg_enable_mask,
  output logic [11:0] cfg_road_limit,
  output logic        cfg_loaded,
  output logic        table_request,
  output logic        table_write,
  output logic [1:0]  table_lane,
  output logic [8:0]  table_index,
  output logic [63:0] table_wdata,
  input  logic        table_done,
  input  logic [63:0] table_rdata,
  output logic        snapshot_take
);

  // The ring side raises a new request only while the synchronized
  // acknowledge is low. A ring reset clears that synchronizer, which is safe
  // because every request needs a whole packet after the release (a table
  // command, a snapshot or setting CONFIGURED), and that outlasts any
  // acknowledge of the request that the reset abandoned.
  //
  // The core side of the configuration and table handshakes takes the lane
  // reset, because cfg_loaded and the table request feed the registers that
  // drive the table SRAMs. A core reset can then clear a table acknowledge
  // that the ring side has already sampled, and the access is performed again
  // for the same request. That is safe because the ring holds the command
  // while its request is up, so a repeated read loads the same entry into the
  // read hold and its bits do not change.
  //
  // The core side of the snapshot takes the ring reset, released on clk, and
  // not the core reset. A core reset that cleared its acknowledge would let
  // the request that is still up take a second snapshot, which reloads the
  // hold registers while the ring node captures them. The lane reset, which
  // asserts on a clk edge, only holds back a snapshot that is not yet taken.

  logic        config_request;
  logic        config_request_core;
  logic        config_acknowledge;
  logic        config_acknowledge_ring;
  logic        config_load;
  logic        config_capture;
  logic        config_armed;
  logic [27:0] config_staging;
  logic        config_staging_clock;
  logic        config_shadow_clock;

  logic        table_request_ring;
  logic        table_request_core;
  logic        table_acknowledge;
  logic        table_acknowledge_ring;
  logic        table_capture;
  logic        table_active;
  logic        table_finish;
  logic        table_capture_clock;
  logic        table_rdata_clock;
  logic [10:0] table_address;
  logic [63:0] table_read_hold;

  logic        snapshot_request;
  logic        snapshot_request_core;
  logic        snapshot_acknowledge;
  logic        snapshot_acknowledge_ring;
  logic        snapshot_capture;

  // Configuration, ring side
  // While CONFIGURED is set, the request rises as soon as the acknowledge has
  // fallen, and the staging register is loaded at that same edge. A request
  // that is up completes whatever CONFIGURED does. A ring reset clears
  // CONFIGURED, so the staging takes the registers' reset values only if
  // software sets it again without writing them.
  assign config_load = !config_request && !config_acknowledge_ring && ring_configured;

  hsr_sync u_config_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
    end else begin
      config_request <= !config_acknowledge_ring && (config_request || ring_configured);
    end
  end

  hsr_clock_gate u_config_staging_gate (
    .clk_in      (ring_clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .clk_out     (config_staging_clock)
  );

  always_ff @(posedge config_staging_clock) begin
    config_staging <= {ring_road_limit, ring_enable_mask};
  end

  // Configuration, core side
  hsr_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (lane_rst_n),
    .d     (config_request),
    .q     (config_request_core)
  );

  // Skip the first transfer after a core reset
  // A request that was already up when the reset ended carries staging that
  // was loaded before the release, possibly before a ring write that the
  // first admitted event must see. The second request rose after the first
  // acknowledge, so its staging is fresh.
  assign config_capture = config_request_core && !config_acknowledge;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      config_acknowledge <= 1'b0;
      config_armed <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      config_acknowledge <= config_request_core;
      if (config_capture) begin
        config_armed <= 1'b1;
        cfg_loaded <= config_armed;
      end
    end
  end

  hsr_clock_gate u_config_shadow_gate (
    .clk_in      (clk),
    .enable      (config_capture && config_armed),
    .test_enable (scan_en),
    .clk_out     (config_shadow_clock)
  );

  always_ff @(posedge config_shadow_clock) begin
    {cfg_road_limit, cfg_enable_mask} <= config_staging;
  end

  // Table access, ring side
  hsr_sync u_table_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (table_acknowledge),
    .q     (table_acknowledge_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_request_ring <= 1'b0;
    end else if (table_request_ring) begin
      table_request_ring <= !table_acknowledge_ring;
    end else begin
      table_request_ring <= ring_table_start && !table_acknowledge_ring;
    end
  end

  assign ring_table_done = table_request_ring && table_acknowledge_ring;
  assign ring_table_busy = table_request_ring || table_acknowledge_ring;

  // Table access, core side
  // Address, data and command are copied at the request edge and drive the
  // lane while it writes or reads the entry. The entry read is held until the
  // next access.
  hsr_sync u_table_request_sync (
    .clk   (clk),
    .rst_n (lane_rst_n),
    .d     (table_request_ring),
    .q     (table_request_core)
  );

  assign table_capture = table_request_core && !table_active && !table_acknowledge;
  assign table_finish = table_active && table_done;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      table_request <= 1'b0;
      table_active <= 1'b0;
      table_acknowledge <= 1'b0;
    end else begin
      table_request <= table_capture;
      table_active <= table_capture || (table_active && !table_done);
      table_acknowledge <= table_finish || (table_acknowledge && table_request_core);
    end
  end

  hsr_clock_gate u_table_capture_gate (
    .clk_in      (clk),
    .enable      (table_capture),
    .test_enable (scan_en),
    .clk_out     (table_capture_clock)
  );

  always_ff @(posedge table_capture_clock) begin
    table_write <= ring_table_write;
    table_address <= ring_table_address;
    table_wdata <= ring_table_wdata;
  end

  assign table_lane = table_address[10:9];
  assign table_index = table_address[8:0];

  hsr_clock_gate u_table_rdata_gate (
    .clk_in      (clk),
    .enable      (table_finish),
    .test_enable (scan_en),
    .clk_out     (table_rdata_clock)
  );

  always_ff @(posedge table_rdata_clock) begin
    table_read_hold <= table_rdata;
  end

  assign ring_table_rdata = table_read_hold;

  // Status snapshot, ring side
  hsr_sync u_snapshot_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_ring)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_request) begin
      snapshot_request <= !snapshot_acknowledge_ring;
    end else begin
      snapshot_request <= ring_snapshot_start && !snapshot_acknowledge_ring;
    end
  end

  assign ring_snapshot_done = snapshot_request && snapshot_acknowledge_ring;
  assign ring_snapshot_busy = snapshot_request || snapshot_acknowledge_ring;

  // Status snapshot, core side
  // The hold registers load at the edge where the acknowledge rises.
  hsr_sync u_snapshot_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_core)
  );

  assign snapshot_capture = snapshot_request_core && !snapshot_acknowledge && !snapshot_take && lane_rst_n;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      snapshot_take <= 1'b0;
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_take <= snapshot_capture;
      snapshot_acknowledge <= snapshot_take || (snapshot_acknowledge && snapshot_request_core);
    end
  end

  // Check the request rules: a start while busy, or a table_done that no
  // request asked for, would be lost
  always @(posedge ring_clk) begin
    a_table_start_idle : assert (!(ring_table_start && ring_table_busy));
    a_snapshot_start_idle : assert (!(ring_snapshot_start && ring_snapshot_busy));
  end

  always @(posedge clk) begin
    a_table_done_requested : assert (!table_done || table_active);
  end

endmodule
