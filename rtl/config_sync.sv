module config_sync
  import vsu_pkg::*;
(
  input  logic       apb_clk,
  input  logic       apb_reset,
  input  logic       enable_apb,
  input  slot_code_t slot_code_apb,
  output logic       core_ready_apb,
  input  logic       core_clk,
  input  logic       core_reset,
  output logic       enable_core,
  output logic       configured,
  output slot_code_t slot_code
);

endmodule
