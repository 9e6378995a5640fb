module patch_queue
  import vsu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         accept,
  input  logic         patch_valid,
  output logic         patch_ready,
  input  logic [255:0] patch_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         accepted
);

endmodule
