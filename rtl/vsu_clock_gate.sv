// Integrated clock gate of the kit, at the drive its load needs. The
// synchronized reset is ORed into the enable because every register is reset
// synchronously and needs edges in reset.
module vsu_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_enable;

  assign open_enable = enable | reset;

  if (DRIVE < 1 || (DRIVE > 5 && DRIVE != 8)) begin : g_bad_drive
    $fatal(1, "vsu_clock_gate: no clock gate of drive %0d", DRIVE);
  end

  if (DRIVE <= 1) begin : g_x1
    ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(open_enable), .SE(scan_en), .GCLK(gated_clk));
  end else if (DRIVE == 2) begin : g_x2
    ICGx2_ASAP7_75t_R u_icg (.CLK(clk), .ENA(open_enable), .SE(scan_en), .GCLK(gated_clk));
  end else if (DRIVE == 3) begin : g_x3
    ICGx3_ASAP7_75t_R u_icg (.CLK(clk), .ENA(open_enable), .SE(scan_en), .GCLK(gated_clk));
  end else if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_R u_icg (.CLK(clk), .ENA(open_enable), .SE(scan_en), .GCLK(gated_clk));
  end else if (DRIVE == 5) begin : g_x5
    ICGx5_ASAP7_75t_R u_icg (.CLK(clk), .ENA(open_enable), .SE(scan_en), .GCLK(gated_clk));
  end else begin : g_x8
    ICGx8DC_ASAP7_75t_R u_icg (.CLK(clk), .ENA(open_enable), .SE(scan_en), .GCLK(gated_clk));
  end

endmodule
