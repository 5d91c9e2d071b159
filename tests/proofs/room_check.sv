// Room invariant of the crossbar and the sector FIFOs

`ifndef HSR_ROOM_ASSUME
`define HSR_ROOM_ASSUME 0
`endif

module hsr_room_check #(
  parameter bit ASSUME = 1'b0
) (
  input  logic [63:0]    fifo_write,
  input  logic [15:0]    fifo_write_end,
  input  logic [63:0]    fifo_free,
  input  logic [15:0]    fifo_empty,
  (* keep *) output logic ok
);

  logic [15:0] sector_ok;

  // Check each FIFO's count and flag, and that this cycle's writes fit
  for (genvar sector = 0; sector < 16; sector++) begin : g_sector
    logic [3:0] free;
    logic [2:0] writes;
    logic [4:0] credit;

    assign free = fifo_free[sector*4 +: 4];
    assign writes = 3'(fifo_write[sector*4]) + 3'(fifo_write[sector*4 + 1]) + 3'(fifo_write[sector*4 + 2])
                  + 3'(fifo_write[sector*4 + 3]) + 3'(fifo_write_end[sector]);
    // The entry that the FIFO reads, or sends straight on when empty, makes room for one more write
    assign credit = {1'b0, free} + {4'd0, ~fifo_empty[sector] | (writes != 3'd0)};
    assign sector_ok[sector] = (free <= 4'd8) && ({2'b00, writes} <= credit) && (fifo_empty[sector] == (free == 4'd8));
  end

  assign ok = &sector_ok;

  if (ASSUME) begin : g_assume
    always_comb begin
      assume (ok);
    end
  end

endmodule

bind hsr hsr_room_check #(
  .ASSUME(`HSR_ROOM_ASSUME)
) u_room_check (
  .fifo_write,
  .fifo_write_end,
  .fifo_free,
  .fifo_empty,
  .ok()
);
