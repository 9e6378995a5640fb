// Point queue. It holds eight beats of four entries. Entries from the
// allocator are appended to the open tail beat and spill into the next one,
// so the head beat always leaves whole and needs no rotation. A partly filled
// head beat leaves only in a cycle with nothing arriving, and the tail then
// moves on to the next beat.
module point_queue
  import vsu_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            core_clk,
  input  logic            clock_enable,
  input  logic            scan_en,
  output logic            busy,
  input  logic [3:0]      in_valid,
  input  logic [3:0][47:0] in_entry,
  output logic            in_ready,
  output logic            point_valid,
  input  logic            point_ready,
  output logic [191:0]    point_data,
  output seq_t            transferred_seq,
  output logic [2:0]      transferred
);

  logic [47:0] storage [8][4];
  logic [2:0] head;
  logic [4:0] tail;
  logic [5:0] span;
  logic [2:0] beat_points;

  // Flops behind each entry gate, for its drive. Bits 47 and 46 of an entry
  // are equal, so synthesis keeps one flop for the two.
  localparam int ENTRY_FLOPS = 47;
  localparam int COUNT_FLOPS = 3 + SEQ_W;

  // Leave room for two groups of four, because the allocator registers its
  // entries and a grant made now arrives behind the group already on its way.
  assign in_ready = span <= 6'd24;
  assign busy = point_valid | (span != 6'd0);

  // ranks of the incoming entries
  logic [3:0][1:0] in_rank;
  logic [2:0] incoming;

  always_comb begin
    in_rank[0] = 2'd0;
    for (int k = 1; k < 4; k++)
      in_rank[k] = in_rank[k-1] + {1'b0, in_valid[k-1]};
    incoming = {1'b0, in_rank[3]} + {2'b00, in_valid[3]};
  end

  // writes, one per entry slot
  logic [3:0] write_enable;
  logic [3:0][2:0] write_beat;
  logic [3:0][47:0] write_entry;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      logic [4:0] place;
      offset = 2'(b) - tail[1:0];
      place = tail + {3'b000, offset};
      write_enable[b] = {1'b0, offset} < incoming;
      write_beat[b] = place[4:2];
      write_entry[b] = '0;
      for (int k = 0; k < 4; k++)
        if (in_rank[k] == offset)
          write_entry[b] = write_entry[b] | ({48{in_valid[k]}} & in_entry[k]);
    end
  end

  // One gate per entry, not per beat, because a beat can fill over two
  // cycles and its entries written earlier must keep their values.
  for (genvar b = 0; b < 4; b++) begin : g_slot
    for (genvar w = 0; w < 8; w++) begin : g_beat
      logic entry_clk;
      logic entry_write;
      logic [47:0] entry_word;

      assign entry_write = write_enable[b] & (write_beat[b] == 3'(w));

      vsu_clock_gate #(.DRIVE(gate_drive(ENTRY_FLOPS))) u_entry_clock_gate (
        .clk      (core_clk),
        .enable   (clock_enable & entry_write),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_word <= write_entry[b];
      end

      assign storage[w][b] = entry_word;
    end
  end

  // head beat
  // point_ready arrives late from outside. The next pointers, count and beat
  // are formed from registers alone, and point_ready only chooses between
  // them.
  logic partial;
  logic free;
  logic can_load;
  logic load;
  logic [2:0] take;

  assign partial = span < 6'd4;
  assign free = ~point_valid | point_ready;
  assign can_load = (span != 6'd0) & (~partial | (incoming == 3'd0));
  assign load = free & can_load;
  assign take = partial ? {1'b0, span[1:0]} : 3'd4;

  logic [2:0] head_next;
  logic [4:0] tail_kept;
  logic [4:0] tail_taken;
  logic [5:0] span_kept;
  logic [5:0] span_taken;

  assign head_next = head + 3'd1;
  assign tail_kept = tail + {2'b00, incoming};
  assign tail_taken = partial ? {head_next, 2'b00} : tail_kept;
  assign span_kept = span + {3'b000, incoming};
  assign span_taken = partial ? 6'd0 : span + {3'b000, incoming} - 6'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      span <= '0;
    end else begin
      head <= head + {2'b00, load};
      tail <= load ? tail_taken : tail_kept;
      span <= load ? span_taken : span_kept;
    end
  end

  // points among the taken entries
  logic [2:0] head_points;

  always_comb begin
    head_points = '0;
    for (int k = 0; k < 4; k++)
      if (k < take)
        head_points = head_points + {2'b00, ~storage[head][k][47]};
  end

  // output beat
  // The port is held low from the first cycle of a reset, one edge before
  // the register clears.
  logic beat_valid;

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else if (free)
      beat_valid <= can_load;
  end

  assign point_valid = beat_valid & ~reset;

  for (genvar k = 0; k < 4; k++) begin : g_output
    logic port_clk;
    logic [47:0] port_word;

    vsu_clock_gate #(.DRIVE(gate_drive(ENTRY_FLOPS))) u_port_clock_gate (
      .clk      (core_clk),
      .enable   (clock_enable & load),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_word <= (k < take) ? storage[head][k] : {SLOT_EMPTY, 32'd0};
    end

    assign point_data[48*k +: 48] = port_word;
  end

  // transferred points, markers not counted
  assign transferred = (point_valid & point_ready) ? beat_points : 3'd0;

  // The count after the beat on the port is kept in its own register, so a
  // transfer only selects between two registers. While point_valid is high
  // it equals transferred_seq plus beat_points.
  seq_t transferred_seq_after;
  seq_t count_base;
  logic count_clk;
  logic sequence_clk;

  assign count_base = point_valid ? transferred_seq_after : transferred_seq;

  // beat count and the count after it, loaded with the beat
  vsu_clock_gate #(.DRIVE(gate_drive(COUNT_FLOPS))) u_count_clock_gate (
    .clk      (core_clk),
    .enable   (clock_enable & load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    beat_points <= head_points;
    transferred_seq_after <= reset ? '0 : count_base + {13'd0, head_points};
  end

  // count at the port, loaded on a transfer
  vsu_clock_gate #(.DRIVE(gate_drive(SEQ_W))) u_sequence_clock_gate (
    .clk      (core_clk),
    .enable   (clock_enable & point_valid & point_ready),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    transferred_seq <= reset ? '0 : transferred_seq_after;
  end

endmodule
