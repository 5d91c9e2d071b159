// Hit lane

module hsr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_rst_n,
  input  logic        scan_en,
  input  logic [31:0] hit_data,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic        cfg_loaded,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [8:0]  table_index,
  input  logic [63:0] table_wdata,
  output logic        table_done,
  output logic [63:0] table_rdata,
  output logic        token_valid,
  input  logic        token_ready,
  output logic [1:0]  token_kind,
  output logic [15:0] token_superstrip,
  output logic        token_layer,
  output logic [15:0] token_mask,
  output logic [13:0] token_tag,
  output logic        count_hit_in,
  output logic        count_drop_region,
  output logic        count_drop_table,
  output logic        count_discard_word
);

  localparam logic [1:0] TYPE_HIT = 2'b00;
  localparam logic [1:0] TYPE_HEADER = 2'b10;
  localparam logic [1:0] TYPE_TRAILER = 2'b11;
  localparam logic [1:0] KIND_HIT = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;
  localparam logic [1:0] KIND_VOID = 2'd3;

  // Tokens between issue and the crossbar: stages 1 and 2, the queue and the output register
  localparam logic [2:0] SLOTS = 3'd4;

  // Input stage
  logic        transfer;
  logic [1:0]  word_type;
  logic        keep_word;
  logic        in_event;
  logic        input_valid;
  logic        input_valid_next;
  logic        input_close;
  logic        input_close_next;
  logic [1:0]  input_kind;
  logic [29:0] input_word;
  logic        input_clock;
  logic        ready_next;
  logic        accept;

  // Issue
  logic        table_cycle;
  logic [2:0]  credits;
  logic [2:0]  credits_next;
  logic        issue;
  logic        advance;
  logic        lookup;
  logic        bank_select;
  logic [7:0]  address;
  logic        access;
  logic [63:0] bank_data [2];

  // Stages 1 and 2
  logic        stage1_valid;
  logic [1:0]  stage1_kind;
  logic [29:0] stage1_word;
  logic        stage1_clock;
  logic        stage1_read;
  logic        stage1_bank;
  logic        stage1_table;
  logic        stage1_table_read;
  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic [29:0] stage2_word;
  logic        stage2_clock;
  logic [63:0] entry;
  logic [63:28] entry_high;
  logic [27:0] entry_low;
  logic        entry_high_clock;
  logic        entry_low_clock;
  logic        table_read_done;

  // Filter
  logic [15:0] region_mask;
  logic        region_clock;
  logic [19:0] shifted;
  logic [16:0] sum;
  logic        table_error;
  logic [15:0] copy_mask;
  logic        stage2_hit;
  logic        no_copy;
  logic        drop_table;
  logic        drop_region;
  logic        filter_drop;
  logic        push;
  logic [1:0]  new_kind;
  logic [34:0] new_token;

  // Token queue
  logic        output_free;
  logic        output_load;
  logic        output_clock;
  logic        output_valid;
  logic        output_void;
  logic [34:0] token_word;
  logic [34:0] queue [3];
  logic [1:0]  queue_count;
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic        queue_empty;
  logic        queue_push;
  logic        queue_pop;
  logic        token_taken;

  // Classify the word at the port
  assign transfer = hit_valid & accept;
  assign word_type = hit_data[31:30];
  assign keep_word = (word_type == TYPE_HEADER) | (in_event & ((word_type == TYPE_HIT) | (word_type == TYPE_TRAILER)));

  // Issue one token a cycle while a credit is left and the tables are free
  assign issue = input_valid & ~table_cycle & (credits != 3'd0);
  assign advance = issue & ~input_close;
  assign lookup = advance & (input_kind == KIND_HIT);

  assign input_valid_next = transfer ? keep_word : (input_valid & ~advance);
  assign input_close_next = transfer ? ((word_type == TYPE_HEADER) & in_event) : (input_close & ~issue);

  // Return a credit when the crossbar takes a token, the filter drops one or a void token leaves
  assign token_taken = token_valid & token_ready;
  assign credits_next = credits - {2'b00, issue} + {2'b00, token_taken} + {2'b00, filter_drop} + {2'b00, output_void};

  // Take a word next cycle only if the input register can issue it then
  assign ready_next = cfg_loaded & (~input_valid_next | (~input_close_next & ~table_request & (credits_next != 3'd0)));

  // Drop the port's ready at once on a core reset. The lane itself follows a copy that clears with
  // the lane reset, so that no lane register sees an input change between clock edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= ready_next;
    end
  end

  // Clear the registers behind the SRAM inputs synchronously
  // An asynchronous clear reaches the SRAM pins through the reset tree and the clear-to-output arcs,
  // which timing analysis does not follow, and can land at an SRAM clock edge.
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      accept <= 1'b0;
      in_event <= 1'b0;
      input_valid <= 1'b0;
      input_close <= 1'b0;
      table_cycle <= 1'b0;
      credits <= SLOTS;
      count_hit_in <= 1'b0;
      count_discard_word <= 1'b0;
    end else begin
      accept <= ready_next;
      if (transfer && word_type == TYPE_HEADER) begin
        in_event <= 1'b1;
      end else if (transfer && word_type == TYPE_TRAILER) begin
        in_event <= 1'b0;
      end
      input_valid <= input_valid_next;
      input_close <= input_close_next;
      table_cycle <= table_request;
      credits <= credits_next;
      count_hit_in <= transfer & (word_type == TYPE_HIT) & in_event;
      count_discard_word <= transfer & (~keep_word | ((word_type == TYPE_HEADER) & in_event));
    end
  end

  // Capture the word
  hsr_clock_gate u_input_gate (
    .clk_in     (clk),
    .enable     (transfer),
    .test_enable(scan_en),
    .clk_out    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_kind <= {word_type == TYPE_TRAILER, word_type == TYPE_HEADER};
    input_word <= hit_data[29:0];
  end

  // Give the tables to a table access first, else to the lookup
  assign bank_select = table_cycle ? table_index[8] : input_word[28];
  assign address = table_cycle ? table_index[7:0] : input_word[27:20];
  assign access = table_cycle | lookup;

  hsr_table_ram u_bank_0 (
    .clk       (clk),
    .enable    (access & ~bank_select),
    .write     (table_cycle & table_write),
    .address   (address),
    .write_data(table_wdata),
    .read_data (bank_data[0])
  );

  hsr_table_ram u_bank_1 (
    .clk       (clk),
    .enable    (access & bank_select),
    .write     (table_cycle & table_write),
    .address   (address),
    .write_data(table_wdata),
    .read_data (bank_data[1])
  );

  // Stage 1: the banks are reading
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_read <= 1'b0;
      stage1_bank <= 1'b0;
      stage1_table <= 1'b0;
      stage1_table_read <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage1_read <= lookup | (table_cycle & ~table_write);
      stage1_bank <= bank_select;
      stage1_table <= table_cycle;
      stage1_table_read <= table_cycle & ~table_write;
    end
  end

  hsr_clock_gate u_stage1_gate (
    .clk_in     (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .clk_out    (stage1_clock)
  );

  // A header that closes an open event goes out first as a trailer
  always_ff @(posedge stage1_clock) begin
    stage1_kind <= input_close ? KIND_TRAILER : input_kind;
    stage1_word <= input_word;
  end

  // Stage 2: the mux register takes the selected bank's entry
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      stage2_valid <= 1'b0;
      table_done <= 1'b0;
      table_read_done <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      table_done <= stage1_table;
      table_read_done <= stage1_table_read;
    end
  end

  hsr_clock_gate u_stage2_gate (
    .clk_in     (clk),
    .enable     (stage1_valid),
    .test_enable(scan_en),
    .clk_out    (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_kind <= stage1_kind;
    stage2_word <= stage1_word;
  end

  // Keep the reserved field only for a read-back
  hsr_clock_gate u_entry_high_gate (
    .clk_in     (clk),
    .enable     (stage1_read),
    .test_enable(scan_en),
    .clk_out    (entry_high_clock)
  );

  hsr_clock_gate u_entry_low_gate (
    .clk_in     (clk),
    .enable     (stage1_table_read),
    .test_enable(scan_en),
    .clk_out    (entry_low_clock)
  );

  always_ff @(posedge entry_high_clock) begin
    entry_high <= stage1_bank ? bank_data[1][63:28] : bank_data[0][63:28];
  end

  always_ff @(posedge entry_low_clock) begin
    entry_low <= stage1_bank ? bank_data[1][27:0] : bank_data[0][27:0];
  end

  assign entry = {entry_high, entry_low};

  assign table_rdata = {64{table_read_done}} & entry;

  // Follow the region mask of the lane's current header
  hsr_clock_gate u_region_gate (
    .clk_in     (clk),
    .enable     (stage2_valid & (stage2_kind == KIND_HEADER)),
    .test_enable(scan_en),
    .clk_out    (region_clock)
  );

  always_ff @(posedge region_clock) begin
    region_mask <= stage2_word[15:0];
  end

  // Add the shifted coordinate to the base superstrip
  assign shifted = stage2_word[19:0] >> entry[31:28];
  assign sum = {1'b0, entry[47:32]} + {1'b0, shifted[15:0]};
  assign table_error = (shifted[19:16] != 4'd0) | sum[16];

  // Filter by the region mask
  assign copy_mask = entry[63:48] & region_mask;
  assign stage2_hit = stage2_valid & (stage2_kind == KIND_HIT);
  assign no_copy = stage2_hit & (copy_mask == 16'd0);
  assign drop_table = stage2_hit & table_error;
  assign drop_region = no_copy & ~table_error;

  // Push every token that has a copy and let a table error turn it into a void token, so that the
  // queue control does not wait for the carry out of the add. The output register drops a void token.
  assign push = stage2_valid & ~no_copy;
  assign new_kind = drop_table ? KIND_VOID : stage2_kind;

  // Carry a header's or trailer's tag in the superstrip field
  assign new_token = {new_kind,
                      (stage2_kind == KIND_HIT) ? sum[15:0] : {2'b00, stage2_word[29:16]},
                      stage2_word[29],
                      copy_mask};

  // Queue behind the output register, bypassed when empty
  assign output_void = output_valid & (token_word[34:33] == KIND_VOID);
  assign token_valid = output_valid & ~output_void;
  assign output_free = ~token_valid | token_ready;
  assign queue_empty = (queue_count == 2'd0);
  assign output_load = output_free & (~queue_empty | stage2_valid);
  assign queue_push = push & ~(queue_empty & output_free);
  assign queue_pop = output_free & ~queue_empty;

  for (genvar index = 0; index < 3; index++) begin : g_queue
    logic        queue_clock;
    logic [34:0] word;

    // Write the slot whenever a token reaches the filter; the credits keep it free
    hsr_clock_gate u_gate (
      .clk_in     (clk),
      .enable     (stage2_valid & (queue_write_pointer == 2'(index))),
      .test_enable(scan_en),
      .clk_out    (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      word <= new_token;
    end

    assign queue[index] = word;
  end

  hsr_clock_gate u_output_gate (
    .clk_in     (clk),
    .enable     (output_load),
    .test_enable(scan_en),
    .clk_out    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    token_word <= queue_empty ? new_token : queue[queue_read_pointer];
  end

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      output_valid <= 1'b0;
      queue_count <= 2'd0;
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      count_drop_region <= 1'b0;
      count_drop_table <= 1'b0;
      filter_drop <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= ~queue_empty | push;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_push) begin
        queue_write_pointer <= (queue_write_pointer == 2'd2) ? 2'd0 : queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= (queue_read_pointer == 2'd2) ? 2'd0 : queue_read_pointer + 2'd1;
      end
      count_drop_region <= drop_region;
      count_drop_table <= drop_table;
      filter_drop <= no_copy;
    end
  end

  assign token_kind = token_word[34:33];
  assign token_superstrip = token_word[32:17];
  assign token_layer = token_word[16];
  assign token_mask = token_word[15:0];
  assign token_tag = token_word[30:17];

  // Check the credit rules: the port takes a word only when the input register is free or
  // issues, and a token at the filter always finds a free queue slot
  always @(posedge clk) begin
    a_input_free : assert (!transfer || !input_valid || advance);
    a_queue_free : assert (!stage2_valid || (queue_count != 2'd3));
  end

endmodule
