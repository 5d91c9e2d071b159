// Register ring node

module hsr_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  output logic [15:0]  enable_mask,
  output logic [11:0]  road_limit,
  output logic         configured,
  output logic         table_start,
  output logic         table_write,
  output logic [10:0]  table_address,
  output logic [63:0]  table_wdata,
  input  logic         table_busy,
  input  logic         table_done,
  input  logic [63:0]  table_rdata,
  output logic         snapshot_start,
  input  logic         snapshot_busy,
  input  logic         snapshot_done,
  input  logic [351:0] snapshot_data
);

  localparam logic [31:0] BLOCK_ID = 32'h48535201;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_ENABLE_MASK = 8'h01;
  localparam logic [7:0] ADDRESS_ROAD_LIMIT = 8'h02;
  localparam logic [7:0] ADDRESS_TABLE_ADDR = 8'h03;
  localparam logic [7:0] ADDRESS_TABLE_DATA_HI = 8'h04;
  localparam logic [7:0] ADDRESS_TABLE_DATA_LO = 8'h05;
  localparam logic [7:0] ADDRESS_TABLE_CMD = 8'h06;
  localparam logic [7:0] ADDRESS_READ_HI = 8'h07;
  localparam logic [7:0] ADDRESS_READ_LO = 8'h08;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h09;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h0A;

  logic [7:0]  in_data;
  logic        in_frame;
  logic        history;
  logic        in_packet;
  logic [3:0]  previous_index;
  logic        packet_start;
  logic        packet_byte;
  logic [3:0]  byte_index;
  logic        packet_end;

  logic        selected;
  logic        write_command;
  logic [7:0]  address;
  logic        address_clock;
  logic [31:0] word;
  logic        word_clock;
  logic        word_enable;
  logic [31:0] read_value;

  logic        address_known;
  logic        table_held;
  logic        snapshot_held;
  logic        rejected;
  logic [7:0]  status;
  logic        execute;
  logic        reject_recorded;
  logic        commit;
  logic        reject_commit;
  logic [7:0]  out_data_next;
  logic        output_clear;
  logic [7:0]  forward_data;
  logic        forward_frame;

  logic [31:0] table_data_high;
  logic [31:0] table_data_low;
  logic [7:0]  rejected_packets;
  logic [63:0] read_back;
  logic        read_back_valid;
  logic        read_back_enable;
  logic [31:0] snapshot_copy [11];
  logic        snapshot_valid;

  // Register the ring input
  // The frame bit resets high, so a packet cut by the reset is never taken
  // for a new one.
  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b1;
      history <= 1'b1;
      in_packet <= 1'b0;
      previous_index <= 4'd0;
    end else begin
      in_frame <= ring_in_frame;
      history <= in_frame;
      in_packet <= packet_byte;
      previous_index <= byte_index;
    end
  end

  // Locate the byte within its packet
  assign packet_start = in_frame && !history;
  assign packet_byte = in_frame && (packet_start || in_packet);
  assign packet_end = !in_frame && in_packet && previous_index == 4'd7;

  always_comb begin
    if (packet_start) begin
      byte_index = 4'd0;
    end else if (previous_index == 4'd8) begin
      byte_index = 4'd8;
    end else begin
      byte_index = previous_index + 4'd1;
    end
  end

  // Decode hop count and command
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      selected <= 1'b0;
      write_command <= 1'b0;
    end else if (packet_byte && byte_index == 4'd0) begin
      selected <= in_data == 8'd0;
    end else if (packet_byte && byte_index == 4'd1) begin
      write_command <= in_data[7];
    end
  end

  hsr_clock_gate u_address_gate (
    .clk_in      (ring_clk),
    .enable      (packet_byte && selected && byte_index == 4'd2),
    .test_enable (scan_en),
    .clk_out     (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address <= in_data;
  end

  // Load the read value, then shift the data bytes through
  // One register serves both directions: a read sends its top byte out while
  // the bytes of a write shift in behind it.
  assign word_enable = packet_byte && selected && byte_index >= 4'd2 && byte_index <= 4'd6;

  hsr_clock_gate u_word_gate (
    .clk_in      (ring_clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .clk_out     (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (byte_index == 4'd2) begin
      word <= read_value;
    end else begin
      word <= {word[23:0], in_data};
    end
  end

  // Read the register file
  always_comb begin
    read_value = 32'd0;
    case (in_data)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_ENABLE_MASK: read_value = {16'd0, enable_mask};
      ADDRESS_ROAD_LIMIT: read_value = {20'd0, road_limit};
      ADDRESS_TABLE_ADDR: read_value = {21'd0, table_address};
      ADDRESS_TABLE_DATA_HI: read_value = table_data_high;
      ADDRESS_TABLE_DATA_LO: read_value = table_data_low;
      ADDRESS_TABLE_CMD: read_value = {31'd0, table_held};
      ADDRESS_READ_HI: read_value = read_back_valid ? read_back[63:32] : 32'd0;
      ADDRESS_READ_LO: read_value = read_back_valid ? read_back[31:0] : 32'd0;
      ADDRESS_SNAPSHOT: read_value = {16'd0, rejected_packets, 7'd0, snapshot_held};
      ADDRESS_CONTROL: read_value = {31'd0, configured};
      default: begin
        if (in_data[7:4] == 4'h1 && in_data[3:0] <= 4'hA && snapshot_valid) begin
          read_value = snapshot_copy[in_data[3:0]];
        end
      end
    endcase
  end

  // Decide the status byte
  assign address_known = address <= ADDRESS_CONTROL || (address[7:4] == 4'h1 && address[3:0] <= 4'hA);
  assign table_held = table_busy || table_start;
  assign snapshot_held = snapshot_busy || snapshot_start;

  always_comb begin
    rejected = 1'b0;
    if (write_command && table_held) begin
      rejected = address >= ADDRESS_TABLE_ADDR && address <= ADDRESS_TABLE_CMD;
    end
    if (write_command && snapshot_held && address == ADDRESS_SNAPSHOT) begin
      rejected = 1'b1;
    end
  end

  assign status = {5'd0, !address_known, rejected, address_known && !rejected};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      execute <= 1'b0;
      reject_recorded <= 1'b0;
    end else if (packet_byte && byte_index == 4'd7) begin
      execute <= selected && write_command && address_known && !rejected;
      reject_recorded <= selected && rejected;
    end
  end

  // Commit a write after exactly eight bytes
  assign commit = packet_end && execute;
  assign reject_commit = packet_end && reject_recorded;

  // Modify the bytes of an addressed packet
  // Bytes of a packet that began before the reset are not forwarded.
  always_comb begin
    out_data_next = in_data;
    if (in_frame && !packet_byte) begin
      out_data_next = 8'd0;
    end else if (packet_byte && byte_index == 4'd0) begin
      out_data_next = in_data - 8'd1;
    end else if (packet_byte && selected && !write_command && byte_index >= 4'd3 && byte_index <= 4'd6) begin
      out_data_next = word[31:24];
    end else if (packet_byte && selected && byte_index == 4'd7) begin
      out_data_next = status;
    end
  end

  // Forward every byte two cycles after it arrives
  // A byte taken at edge N leaves the forward register at edge N + 1 and
  // drives the ring output from edge N + 2.
  always_ff @(posedge ring_clk) begin
    forward_data <= out_data_next;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      forward_frame <= 1'b0;
    end else begin
      forward_frame <= packet_byte;
    end
  end

  // Clear the ring outputs on a clock edge, so the next node never sees a
  // frame cut at an arbitrary time.
  assign output_clear = !ring_rst_n;

  always_ff @(posedge ring_clk) begin
    if (output_clear) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= forward_data;
      ring_out_frame <= forward_frame;
    end
  end

  // Configuration registers
  // The enable mask is stored inverted, so every bit resets to zero. A flop
  // on a gated clock gets no clock edge in reset, and a simulator that starts
  // it at zero and sees no falling reset edge would otherwise miss a reset
  // value of one.
  logic enable_mask_clock;
  logic road_limit_clock;
  logic [15:0] enable_mask_inverted;

  hsr_clock_gate u_enable_mask_gate (
    .clk_in      (ring_clk),
    .enable      (commit && address == ADDRESS_ENABLE_MASK),
    .test_enable (scan_en),
    .clk_out     (enable_mask_clock)
  );

  always_ff @(posedge enable_mask_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      enable_mask_inverted <= 16'h0000;
    end else begin
      enable_mask_inverted <= ~word[15:0];
    end
  end

  assign enable_mask = ~enable_mask_inverted;

  hsr_clock_gate u_road_limit_gate (
    .clk_in      (ring_clk),
    .enable      (commit && address == ADDRESS_ROAD_LIMIT),
    .test_enable (scan_en),
    .clk_out     (road_limit_clock)
  );

  always_ff @(posedge road_limit_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      road_limit <= 12'd0;
    end else begin
      road_limit <= word[11:0];
    end
  end

  // Hold the configuration copies until software sets CONFIGURED
  logic control_clock;

  hsr_clock_gate u_control_gate (
    .clk_in      (ring_clk),
    .enable      (commit && address == ADDRESS_CONTROL),
    .test_enable (scan_en),
    .clk_out     (control_clock)
  );

  always_ff @(posedge control_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      configured <= 1'b0;
    end else begin
      configured <= word[0];
    end
  end

  // Table staging
  // These registers have no reset, so a ring reset never changes what the
  // core side of a pending request is reading.
  logic table_address_clock;
  logic table_high_clock;
  logic table_low_clock;
  logic table_command;

  hsr_clock_gate u_table_address_gate (
    .clk_in      (ring_clk),
    .enable      (commit && address == ADDRESS_TABLE_ADDR),
    .test_enable (scan_en),
    .clk_out     (table_address_clock)
  );

  always_ff @(posedge table_address_clock) begin
    table_address <= word[10:0];
  end

  hsr_clock_gate u_table_high_gate (
    .clk_in      (ring_clk),
    .enable      (commit && address == ADDRESS_TABLE_DATA_HI),
    .test_enable (scan_en),
    .clk_out     (table_high_clock)
  );

  always_ff @(posedge table_high_clock) begin
    table_data_high <= word;
  end

  hsr_clock_gate u_table_low_gate (
    .clk_in      (ring_clk),
    .enable      (commit && address == ADDRESS_TABLE_DATA_LO),
    .test_enable (scan_en),
    .clk_out     (table_low_clock)
  );

  always_ff @(posedge table_low_clock) begin
    table_data_low <= word;
  end

  assign table_wdata = {table_data_high, table_data_low};

  // Start a table access on the values 1 and 2 alone
  assign table_command = commit && address == ADDRESS_TABLE_CMD && (word == 32'd1 || word == 32'd2);

  always_ff @(posedge ring_clk) begin
    if (table_command) begin
      table_write <= word[0];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_start <= 1'b0;
      snapshot_start <= 1'b0;
    end else begin
      table_start <= table_command;
      snapshot_start <= commit && address == ADDRESS_SNAPSHOT;
    end
  end

  // Count rejected packets
  logic rejected_clock;

  hsr_clock_gate u_rejected_gate (
    .clk_in      (ring_clk),
    .enable      (reject_commit && rejected_packets != 8'hFF),
    .test_enable (scan_en),
    .clk_out     (rejected_clock)
  );

  always_ff @(posedge rejected_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rejected_packets <= 8'd0;
    end else begin
      rejected_packets <= rejected_packets + 8'd1;
    end
  end

  // Capture the read-back entry
  // The entry is core data held by the table handshake, so it is taken only
  // on table_done, which comes from the acknowledge synchronizer.
  logic read_back_clock;

  assign read_back_enable = table_done && !table_write;

  hsr_clock_gate u_read_back_gate (
    .clk_in      (ring_clk),
    .enable      (read_back_enable),
    .test_enable (scan_en),
    .clk_out     (read_back_clock)
  );

  always_ff @(posedge read_back_clock) begin
    read_back <= table_rdata;
  end

  // Capture the status snapshot
  for (genvar i = 0; i < 11; i++) begin : g_snapshot
    logic snapshot_clock;
    logic [31:0] value;

    hsr_clock_gate u_gate (
      .clk_in      (ring_clk),
      .enable      (snapshot_done),
      .test_enable (scan_en),
      .clk_out     (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
      value <= snapshot_data[i * 32 +: 32];
    end

    assign snapshot_copy[i] = value;
  end

  // Read-back and snapshot registers read zero until their first transfer
  // after a ring reset, which saves a reset on every held bit.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_back_valid <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (read_back_enable) begin
        read_back_valid <= 1'b1;
      end
      if (snapshot_done) begin
        snapshot_valid <= 1'b1;
      end
    end
  end

endmodule
