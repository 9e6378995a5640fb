// Crossings between the register file and the core for CTRL.ENABLE, the core's
// ready state and the configuration. After each of its resets the core asks for
// the configuration over a four-phase handshake: it raises its request once it
// sees the acknowledge low, the register side answers with a held copy of the
// slot code and raises the acknowledge, and the core loads the copy, sets
// configured and drops its request.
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

  logic request;
  logic request_apb;
  logic acknowledge;
  logic acknowledge_core;
  slot_code_t slot_code_held;

  // enable level
  vsu_sync u_enable_sync (
    .clk  (core_clk),
    .reset(core_reset),
    .d    (enable_apb),
    .q    (enable_core)
  );

  // The ready and acknowledge synchronizers are not reset. After a reset of its
  // own domain each side then sees the other side's real state at once, and the
  // core never mistakes a stale acknowledge for a low one.
  vsu_sync u_ready_sync (
    .clk  (apb_clk),
    .reset(1'b0),
    .d    (configured),
    .q    (core_ready_apb)
  );

  // register side of the handshake
  vsu_sync u_request_sync (
    .clk  (apb_clk),
    .reset(apb_reset),
    .d    (request),
    .q    (request_apb)
  );

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_apb;
    end
  end

  // The held copy changes only while the acknowledge is low and is not reset,
  // so it stays stable through an APB reset while the core may be sampling it.
  always_ff @(posedge apb_clk) begin
    if (request_apb && !acknowledge) begin
      slot_code_held <= slot_code_apb;
    end
  end

  // core side of the handshake
  vsu_sync u_acknowledge_sync (
    .clk  (core_clk),
    .reset(1'b0),
    .d    (acknowledge),
    .q    (acknowledge_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request <= 1'b0;
      configured <= 1'b0;
      slot_code <= SLOT_CODE_RESET;
    end else if (request && acknowledge_core) begin
      request <= 1'b0;
      configured <= 1'b1;
      slot_code <= slot_code_held;
    end else if (!configured && !acknowledge_core) begin
      request <= 1'b1;
    end
  end

endmodule
