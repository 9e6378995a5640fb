// The kit's clock gates of every drive and threshold voltage behave as ICGx1_R, for the project's own simulations

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx3_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx8DC_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx3_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx8DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx2_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx3_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx5_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx8DC_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  ICGx1_ASAP7_75t_R u_model (.CLK, .ENA, .SE, .GCLK);
endmodule
