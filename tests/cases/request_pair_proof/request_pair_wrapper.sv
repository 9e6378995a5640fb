// A stitcher with its lane's clock gate and the crossbar's return timing, for the proof of its port-1 pair bit
module request_pair_wrapper
  import vsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       lane_enable,
  input  logic                       stitch_valid,
  input  stitch_job_t                stitch_job,
  input  logic [RING_SLOTS-1:0][3:0] side_first,
  input  logic [RING_SLOTS-1:0][3:0] side_done,
  input  logic [1:0][1:0]            read_column,
  input  logic [1:0]                 read_taken,
  input  logic [1:0][31:0]           read_data,
  input  logic                       triangle_ready
);

  logic lane_clk;
  logic busy;
  logic stitch_ready;
  logic stitch_done;
  logic [1:0] read_valid;
  ring_address_t [1:0] read_address;
  logic [1:0] read_data_valid;
  logic triangle_valid;
  triangle_t triangle;
  logic triangle_tag;
  logic [1:0][1:0] returning;

  vsu_clock_gate u_lane_clock_gate (
    .clk      (clk),
    .enable   (lane_enable),
    .reset    (reset),
    .scan_en  (1'b0),
    .gated_clk(lane_clk)
  );

  // A read that the crossbar takes is at the lane in the second cycle
  // after, and nothing else comes back.
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (reset)
        returning[half] <= '0;
      else
        returning[half] <= {returning[half][0], read_valid[half] & read_taken[half]};
    end
  end

  assign read_data_valid[0] = returning[0][1];
  assign read_data_valid[1] = returning[1][1];

  // The lane's gate is taken to be open while a read of the lane is
  // presented or on its way back. The lane is busy until its jobs have taken
  // every row they read, and busy opens the gate.
`ifndef GATE_MAY_CLOSE
  always_comb begin
    if (read_valid != '0 || returning[0] != '0 || returning[1] != '0)
      assume (lane_enable);
  end
`endif

  stitcher u_stitcher (
    .clk            (lane_clk),
    .reset          (reset),
    .core_clk       (clk),
    .clock_enable   (lane_enable),
    .scan_en        (1'b0),
    .busy           (busy),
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
