module triangle_queue
  import vsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  output logic                  busy,
  input  slot_code_t            slot_code,
  input  logic [LANES-1:0]      in_valid,
  output logic [LANES-1:0]      in_ready,
  input  triangle_t [LANES-1:0] in_triangle,
  input  logic [LANES-1:0]      in_tag,
  input  logic                  patch_done,
  input  seq_t                  transferred_seq,
  output logic                  tri_valid,
  input  logic                  tri_ready,
  output logic [191:0]          tri_data,
  output logic [2:0]            transferred
);

endmodule
