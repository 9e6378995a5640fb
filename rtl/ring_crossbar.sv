module ring_crossbar
  import vsu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic [LANES:0]                 write_valid,
  output logic [LANES:0]                 write_ready,
  input  ring_address_t [LANES:0]        write_address,
  input  logic [LANES:0][31:0]           write_data,
  input  logic [LANES-1:0]               read_valid,
  output logic [LANES-1:0]               read_ready,
  input  ring_address_t [LANES-1:0]      read_address,
  output logic [LANES-1:0]               read_data_valid,
  output logic [LANES-1:0][31:0]         read_data
);

endmodule
