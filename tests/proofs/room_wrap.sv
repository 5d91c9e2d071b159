// Wrappers of the crossbar for the room prediction proofs (scripts/prove_room_mutants.sh)
//
// Each wrapper drives the crossbar's fifo_empty from its fifo_free, one FIFO at a time, as
// empty == (free == 8). The sector FIFO holds that relation after every clock edge and during its reset
// (proved by the same script on hsr_sector_fifo), and hsr.sv wires each FIFO's free and empty outputs
// straight to these crossbar inputs. HSR_CROSSBAR names the crossbar's module: the design's or a mutant's.

`define HSR_ROOM_WRAPPER(NAME, CROSSBAR) \
module NAME ( \
  input  logic        clk, \
  input  logic        rst_n, \
  input  logic        scan_en, \
  input  logic [3:0]  token_valid, \
  output logic [3:0]  token_ready, \
  input  logic [7:0]  token_kind, \
  input  logic [63:0] token_superstrip, \
  input  logic [3:0]  token_layer, \
  input  logic [63:0] token_mask, \
  input  logic [55:0] token_tag, \
  input  logic [15:0] cfg_enable_mask, \
  output logic [63:0] fifo_write, \
  output logic [15:0] fifo_write_end, \
  output logic [255:0] write_superstrip, \
  output logic [47:0] write_layer, \
  input  logic [63:0] fifo_free, \
  output logic        event_open, \
  output logic [13:0] event_open_tag, \
  input  logic        event_slots_full, \
  output logic [3:0]  count_hit_written, \
  output logic [3:0]  count_drop_disabled, \
  output logic [3:0]  count_event_discard, \
  output logic        count_event_admitted, \
  output logic        count_stall \
); \
  logic [15:0] fifo_empty; \
  for (genvar sector = 0; sector < 16; sector++) begin : g_flag \
    assign fifo_empty[sector] = (fifo_free[sector*4 +: 4] == 4'd8); \
  end \
  CROSSBAR u_crossbar (.*); \
endmodule

`HSR_ROOM_WRAPPER(room_gold, hsr_crossbar)
`HSR_ROOM_WRAPPER(room_gate, `HSR_CROSSBAR)
