// One lane: a point generator and a stitcher that work independently
module lane
  import vsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       core_clk,
  input  logic                       clock_enable,
  input  logic                       scan_en,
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
  output logic [1:0]                 read_valid,
  output ring_address_t [1:0]        read_address,
  input  logic [1:0][1:0]            read_column,
  input  logic [1:0]                 read_data_valid,
  input  logic [1:0][31:0]           read_data,
  output logic                       triangle_valid,
  input  logic                       triangle_ready,
  output triangle_t                  triangle,
  output logic                       triangle_tag
);

  logic generator_busy;
  logic stitcher_busy;

  assign busy = generator_busy || stitcher_busy;

  point_generator u_point_generator (
    .clk           (clk),
    .reset         (reset),
    .core_clk      (core_clk),
    .clock_enable  (clock_enable),
    .scan_en       (scan_en),
    .busy          (generator_busy),
    .gen_valid     (gen_valid),
    .gen_ready     (gen_ready),
    .gen_task      (gen_task),
    .gen_first     (gen_first),
    .gen_done      (gen_done),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_position(alloc_position),
    .alloc_seq     (alloc_seq),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_address (write_address),
    .write_data    (write_data)
  );

  stitcher u_stitcher (
    .clk            (clk),
    .reset          (reset),
    .core_clk       (core_clk),
    .clock_enable   (clock_enable),
    .scan_en        (scan_en),
    .busy           (stitcher_busy),
    .stitch_valid   (stitch_valid),
    .stitch_ready   (stitch_ready),
    .stitch_job     (stitch_job),
    .stitch_done    (stitch_done),
    .side_first     (side_first),
    .side_done      (side_done),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .read_column    (read_column),
    .read_data_valid(read_data_valid),
    .read_data      (read_data),
    .triangle_valid (triangle_valid),
    .triangle_ready (triangle_ready),
    .triangle       (triangle),
    .triangle_tag   (triangle_tag)
  );

endmodule
