module slot_allocator
  import vsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  configured,
  input  slot_code_t            slot_code,
  input  logic                  edge_valid,
  output logic                  edge_ready,
  input  logic                  edge_pair,
  input  position_t [1:0]       edge_position,
  output seq_t                  edge_seq,
  input  logic                  edge_is_oldest,
  input  logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0]      lane_ready,
  input  position_t [LANES-1:0] lane_position,
  output seq_t [LANES-1:0]      lane_seq,
  input  logic [LANES-1:0]      lane_is_oldest,
  input  logic                  close,
  output logic                  tag,
  output seq_t                  next_seq,
  input  logic                  oldest_valid,
  input  seq_t                  oldest_seq,
  input  logic                  credit_valid,
  output logic                  credit_ready,
  input  logic [7:0]            credit_count,
  output logic [3:0]            out_valid,
  output logic [3:0][47:0]      out_entry,
  input  logic                  out_ready
);

endmodule
