module event_counters
  import vsu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             patch,
  input  logic             culled,
  input  logic             error,
  input  logic [2:0]       points,
  input  logic [2:0]       triangles,
  input  logic             hit,
  input  logic             miss,
  output logic [6:0][31:0] counters
);

endmodule
