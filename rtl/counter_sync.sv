module counter_sync
  import vsu_pkg::*;
(
  input  logic             apb_clk,
  input  logic             apb_reset,
  input  logic             request,
  input  logic [2:0]       index,
  output logic             done,
  output logic [31:0]      value,
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic [6:0][31:0] counters
);

endmodule
