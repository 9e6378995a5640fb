module factor_decoder
  import vsu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output patch_t       out_patch,
  output logic         culled,
  output logic         error
);

endmodule
