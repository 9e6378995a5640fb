// Two-flop synchronizer for an asynchronous active-low reset input
module vsu_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_async;
    reset <= stage1;
  end

endmodule
