module lane
  import vsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  output logic                       busy,
  input  logic                       gen_valid,
  output logic                       gen_ready,
  input  gen_task_t                  gen_task,
  output logic                       gen_first,
  output logic                       gen_done,
  output logic                       alloc_valid,
  input  logic                       alloc_ready,
  output position_t                  alloc_position,
  input  seq_t                       alloc_seq,
  output logic                       write_valid,
  input  logic                       write_ready,
  output ring_address_t              write_address,
  output logic [31:0]                write_data,
  input  logic                       stitch_valid,
  output logic                       stitch_ready,
  input  stitch_job_t                stitch_job,
  output logic                       stitch_done,
  input  logic [RING_SLOTS-1:0][3:0] side_first,
  input  logic [RING_SLOTS-1:0][3:0] side_done,
  output logic                       read_valid,
  input  logic                       read_ready,
  output ring_address_t              read_address,
  input  logic                       read_data_valid,
  input  logic [31:0]                read_data,
  output logic                       triangle_valid,
  input  logic                       triangle_ready,
  output triangle_t                  triangle,
  output logic                       triangle_tag
);

endmodule
