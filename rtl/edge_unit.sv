module edge_unit
  import vsu_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  slot_code_t      slot_code,
  input  logic            task_valid,
  output logic            task_ready,
  input  patch_t          task_patch,
  input  ring_slot_t      task_ring,
  input  logic            task_tag,
  input  logic            alloc_tag,
  input  seq_t            next_seq,
  output logic            alloc_valid,
  input  logic            alloc_ready,
  output logic            alloc_pair,
  output position_t [1:0] alloc_position,
  input  seq_t            alloc_seq,
  output logic            write_valid,
  input  logic            write_ready,
  output ring_address_t   write_address,
  output logic [31:0]     write_data,
  output logic [3:0]      side_first,
  output logic [3:0]      side_done,
  output logic            done,
  output logic            oldest_valid,
  output seq_t            oldest,
  output logic            hit,
  output logic            miss
);

endmodule
