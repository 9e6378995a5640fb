module apb_regs
  import vsu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        enable,
  output slot_code_t  slot_code,
  input  logic        core_ready,
  output logic        counter_request,
  output logic [2:0]  counter_index,
  input  logic        counter_done,
  input  logic [31:0] counter_value
);

endmodule
