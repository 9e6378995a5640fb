// Four-entry patch queue between the patch port and the factor decoder
module patch_queue
  import vsu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         accept,
  input  logic         patch_valid,
  output logic         patch_ready,
  input  logic [255:0] patch_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         accepted
);

  logic [3:0][255:0] entries;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic push;
  logic pop;

  // port side
  assign patch_ready = ~reset & accept & ~count[2];
  assign push = patch_valid & patch_ready;
  assign accepted = push;

  // Each entry loads behind a clock gate of its own, so patch_valid reaches
  // four gate enables instead of the hold multiplexers of every bit.
  for (genvar entry_index = 0; entry_index < 4; entry_index++) begin : g_entry
    logic entry_clk;
    logic [255:0] stored;

    vsu_clock_gate u_entry_clock_gate (
      .clk      (clk),
      .enable   (push && write_pointer == 2'(entry_index)),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= patch_data;
    end

    assign entries[entry_index] = stored;
  end

  // decoder side
  assign out_valid = count != 3'd0;
  assign out_data = entries[read_pointer];
  assign pop = out_valid & out_ready;

  // pointers and fill count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

endmodule
