// The crossbar and the sixteen sector FIFOs, wired as hsr.sv wires them, for the room proofs
// (scripts/prove_room_mutants.sh)
//
// The crossbar and the FIFOs take resets of their own, which may rise and fall in any cycle: in hsr.sv the
// crossbar takes the lane reset and the FIFOs the core reset. ok is 1 while every FIFO's free count is at
// most 8, its empty flag equals (free == 8), and the writes that the crossbar sends it in this cycle fit:
// writes <= free + (the entry that it reads, or the one that it sends straight on when empty), which keeps
// the crossbar's predicted free count (free_next) from wrapping. HSR_ROOM_SYSTEM names the module, the
// crossbar module (the design's or a copy) and an optional assumption of ok.

`define HSR_ROOM_SYSTEM(NAME, CROSSBAR, ASSUME) \
module NAME ( \
  input  logic        clk, \
  input  logic        xbar_rst_n, \
  input  logic        fifo_rst_n, \
  input  logic        scan_en, \
  input  logic [3:0]  token_valid, \
  input  logic [7:0]  token_kind, \
  input  logic [63:0] token_superstrip, \
  input  logic [3:0]  token_layer, \
  input  logic [63:0] token_mask, \
  input  logic [55:0] token_tag, \
  input  logic [15:0] cfg_enable_mask, \
  input  logic        event_slots_full, \
  output logic        ok \
); \
  logic [63:0]  fifo_write; \
  logic [15:0]  fifo_write_end; \
  logic [255:0] write_superstrip; \
  logic [47:0]  write_layer; \
  logic [63:0]  fifo_free; \
  logic [15:0]  fifo_empty; \
  logic [15:0]  sector_ok; \
  CROSSBAR u_crossbar ( \
    .clk(clk), .rst_n(xbar_rst_n), .scan_en(scan_en), .token_valid(token_valid), .token_ready(), \
    .token_kind(token_kind), .token_superstrip(token_superstrip), .token_layer(token_layer), \
    .token_mask(token_mask), .token_tag(token_tag), .cfg_enable_mask(cfg_enable_mask), \
    .fifo_write(fifo_write), .fifo_write_end(fifo_write_end), .write_superstrip(write_superstrip), \
    .write_layer(write_layer), .fifo_free(fifo_free), .fifo_empty(fifo_empty), .event_open(), \
    .event_open_tag(), .event_slots_full(event_slots_full), .count_hit_written(), .count_drop_disabled(), \
    .count_event_discard(), .count_event_admitted(), .count_stall()); \
  for (genvar s = 0; s < 16; s++) begin : g_sector \
    logic [2:0] writes; \
    logic [4:0] credit; \
    hsr_sector_fifo u_fifo ( \
      .clk(clk), .rst_n(fifo_rst_n), .scan_en(scan_en), .write(fifo_write[s*4 +: 4]), \
      .write_end(fifo_write_end[s]), .write_superstrip(write_superstrip[(s/4)*64 +: 64]), \
      .write_layer(write_layer[(s/4)*12 +: 12]), .free(fifo_free[s*4 +: 4]), .empty(fifo_empty[s]), \
      .superstrip(), .layer(), .valid(), .end_of_event()); \
    assign writes = 3'(fifo_write[s*4]) + 3'(fifo_write[s*4 + 1]) + 3'(fifo_write[s*4 + 2]) \
                  + 3'(fifo_write[s*4 + 3]) + 3'(fifo_write_end[s]); \
    assign credit = {1'b0, fifo_free[s*4 +: 4]} + {4'd0, ~fifo_empty[s] | (writes != 3'd0)}; \
    assign sector_ok[s] = (fifo_free[s*4 +: 4] <= 4'd8) && ({2'b00, writes} <= credit) \
                          && (fifo_empty[s] == (fifo_free[s*4 +: 4] == 4'd8)); \
  end \
  assign ok = &sector_ok; \
  ASSUME \
endmodule

`HSR_ROOM_SYSTEM(room_system, hsr_crossbar, )
`HSR_ROOM_SYSTEM(system_gold, hsr_crossbar, always_comb assume (ok);)
`HSR_ROOM_SYSTEM(system_gate, `HSR_CROSSBAR, )
