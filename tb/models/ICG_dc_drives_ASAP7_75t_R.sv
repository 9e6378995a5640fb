// The kit's DC clock gates of every threshold voltage behave as ICGx1_R, for the project's own simulations

module ICGx2p67DC_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx2p67DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx2p67DC_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4DC_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4DC_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5p33DC_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5p33DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5p33DC_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx6p67DC_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx6p67DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx6p67DC_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule
