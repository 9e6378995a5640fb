// Integrated clock gate. The synchronized reset is ORed into the enable
// because every register is reset synchronously and needs edges in reset.
module vsu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable | reset),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
