// Wrapper of the sector FIFO for the flag proof (scripts/prove_room_mutants.sh): flag_ok is 1 while the
// empty flag equals (free == 8)
module fifo_flag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  write,
  input  logic        write_end,
  input  logic [63:0] write_superstrip,
  input  logic [11:0] write_layer,
  output logic        flag_ok
);
  logic [3:0]  free;
  logic        empty;
  logic [15:0] superstrip;
  logic [2:0]  layer;
  logic        valid;
  logic        end_of_event;

  hsr_sector_fifo u_fifo (.*);

  assign flag_ok = (empty == (free == 4'd8));
endmodule
