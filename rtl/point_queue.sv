module point_queue
  import vsu_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  output logic            busy,
  input  logic [3:0]      in_valid,
  input  logic [3:0][47:0] in_entry,
  output logic            in_ready,
  output logic            point_valid,
  input  logic            point_ready,
  output logic [191:0]    point_data,
  output seq_t            transferred_seq,
  output logic [2:0]      transferred
);

endmodule
