// Counter snapshots from the core to the register file over a four-phase
// handshake. The register side holds the counter index and raises a request.
// The core captures that counter into a held register and raises its
// acknowledge, and the register side then takes the held value, pulses done and
// drops the request.
module counter_sync
  import vsu_pkg::*;
(
  input  logic             apb_clk,
  input  logic             apb_reset,
  input  logic             request,
  input  logic [2:0]       index,
  output logic             done,
  output logic [31:0]      value,
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic [6:0][31:0] counters
);

  logic handshake_request;
  logic [2:0] index_held;
  logic request_core;
  logic acknowledge;
  logic acknowledge_apb;
  logic [31:0] value_held;

  // Register side. A read that the register file gives up on still finishes
  // here, and its done pulse comes while no read waits, because a new counter
  // read needs CORE_READY again and that takes a longer round trip once the core
  // restarts.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      handshake_request <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= handshake_request & acknowledge_apb;
      if (handshake_request) begin
        handshake_request <= ~acknowledge_apb;
      end else begin
        handshake_request <= request & ~acknowledge_apb;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (request && !handshake_request && !acknowledge_apb) begin
      index_held <= index;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (handshake_request && acknowledge_apb) begin
      value <= value_held;
    end
  end

  // The acknowledge synchronizer is not reset, so after an APB reset a new request
  // waits until the core has really dropped the old acknowledge.
  vsu_sync u_acknowledge_sync (
    .clk  (apb_clk),
    .reset(1'b0),
    .d    (acknowledge),
    .q    (acknowledge_apb)
  );

  // The core side is not reset. A core reset can be shorter than an apb_clk
  // period, and a reset acknowledge could then fall and rise again unseen by the
  // register side while the held value changes under its sample.
  vsu_sync u_request_sync (
    .clk  (core_clk),
    .reset(1'b0),
    .d    (handshake_request),
    .q    (request_core)
  );

  always_ff @(posedge core_clk) begin
    acknowledge <= request_core;
  end

  always_ff @(posedge core_clk) begin
    if (request_core && !acknowledge) begin
      value_held <= counters[index_held];
    end
  end

endmodule
