// Event counters in register order: patches, culled, errors, points, triangles, hits, misses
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

  // Several events come from port handshakes late in the cycle, so we register
  // them before the 32-bit adders.
  logic [6:0][2:0] increment;

  always_ff @(posedge clk) begin
    if (reset) begin
      increment <= '0;
    end else begin
      increment[0] <= {2'b00, patch};
      increment[1] <= {2'b00, culled};
      increment[2] <= {2'b00, error};
      increment[3] <= points;
      increment[4] <= triangles;
      increment[5] <= {2'b00, hit};
      increment[6] <= {2'b00, miss};
    end
  end

  // counters, wrapping at 2^32
  for (genvar index = 0; index < 7; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        counters[index] <= '0;
      end else begin
        counters[index] <= counters[index] + {29'd0, increment[index]};
      end
    end
  end

endmodule
