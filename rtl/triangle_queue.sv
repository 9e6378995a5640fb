// Triangle queue. Two FIFOs of eight four-triangle beats, indexed by the
// patch tag, hold the current patch and the next. Each lane hands its
// triangle to a holding register, and the triangle enters its FIFO once its
// three points have left the point port and the FIFO has room, so every
// stored triangle can leave at once. The current FIFO sends its head beat
// whole through a two-beat output stage, and the other FIFO becomes current
// once the patch is done and its FIFO is empty.
module triangle_queue
  import vsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  core_clk,
  input  logic                  clock_enable,
  input  logic                  scan_en,
  output logic                  busy,
  input  slot_code_t            slot_code,
  input  logic [LANES-1:0]      in_valid,
  output logic [LANES-1:0]      in_ready,
  input  triangle_t [LANES-1:0] in_triangle,
  input  logic [LANES-1:0]      in_tag,
  input  logic                  patch_done,
  input  seq_t                  transferred_seq,
  output logic                  tri_valid,
  input  logic                  tri_ready,
  output logic [191:0]          tri_data,
  output logic [2:0]            transferred
);

  localparam int DEPTH = 32;

  // Flops behind each entry gate, for its drive. The six pad bits of an
  // output entry are all set or all clear, so synthesis keeps one of them.
  localparam int TRIANGLE_FLOPS = 42;
  localparam int HOLD_FLOPS = 49;
  localparam int ENTRY_FLOPS = 43;

  logic [13:0] slot_mask;
  logic current;

  // Done pulses not yet acted on. Culled patches keep finishing while a
  // stalled port holds the current patch, so this counts well past two.
  logic [7:0] done_count;
  logic [1:0][2:0] head;
  logic [1:0][4:0] tail;
  logic [1:0][5:0] span;
  logic [41:0] storage [2][8][4];

  assign slot_mask = {slot_code[1], slot_code[1] | slot_code[0], 12'hfff};

  // a is older than b
  function automatic logic older(seq_t a, seq_t b);
    seq_t behind;
    behind = b - a;
    return (behind != 16'd0) & ~behind[15];
  endfunction

  function automatic logic points_out(triangle_t triangle, seq_t transferred_before);
    return older(triangle.vertex[0], transferred_before) & older(triangle.vertex[1], transferred_before)
           & older(triangle.vertex[2], transferred_before);
  endfunction

  // A FIFO closes once its patch is done, because the next triangles of that
  // tag belong to the patch after next.
  logic [1:0] fifo_open;

  always_comb begin
    for (int f = 0; f < 2; f++)
      fifo_open[f] = (f[0] == current) ? (done_count == 8'd0) : (done_count <= 8'd1);
  end

  // holding registers, one per lane
  // A triangle is taken from its lane while its FIFO is open, and the point
  // check is made on the held copy. The check is registered against the
  // transfer count of the cycle before, which can only be late, never early,
  // and it keeps the subtraction off the lane's ready.
  logic [LANES-1:0] hold_valid;
  logic [LANES-1:0] hold_tag;
  logic [LANES-1:0] hold_out;
  triangle_t [LANES-1:0] hold_triangle;
  logic [LANES-1:0] hold_go;
  logic [LANES-1:0] take_in;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic hold_clk;
    logic tag_word;
    triangle_t triangle_word;

    assign in_ready[i] = in_valid[i] & (~hold_valid[i] | hold_go[i]) & fifo_open[in_tag[i]];
    assign take_in[i] = in_ready[i];

    always_ff @(posedge clk) begin
      if (reset)
        hold_valid[i] <= 1'b0;
      else if (take_in[i])
        hold_valid[i] <= 1'b1;
      else if (hold_go[i])
        hold_valid[i] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      hold_out[i] <= points_out(take_in[i] ? in_triangle[i] : hold_triangle[i], transferred_seq);
    end

    vsu_clock_gate #(.DRIVE(gate_drive(HOLD_FLOPS))) u_hold_clock_gate (
      .clk      (core_clk),
      .enable   (clock_enable & take_in[i]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      tag_word <= in_tag[i];
      triangle_word <= in_triangle[i];
    end

    assign hold_tag[i] = tag_word;
    assign hold_triangle[i] = triangle_word;
  end

  // held slots, reduced by SLOT_COUNT
  logic [LANES-1:0][41:0] hold_slots;

  for (genvar i = 0; i < LANES; i++) begin : g_slots
    for (genvar v = 0; v < 3; v++) begin : g_vertex
      seq_t vertex;

      assign vertex = hold_triangle[i].vertex[v];
      assign hold_slots[i][14*v +: 14] = vertex[13:0] & slot_mask;
    end
  end

  // Room, counting the lanes ahead that hold a triangle for the same FIFO. A
  // FIFO takes four triangles a cycle at most, which binds only with more
  // than four lanes.
  logic [LANES-1:0][2:0] ahead;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      ahead[i] = '0;
      for (int j = 0; j < i; j++)
        ahead[i] = ahead[i] + {2'b00, hold_valid[j] & (hold_tag[j] == hold_tag[i])};
      hold_go[i] = hold_valid[i] & hold_out[i] & (ahead[i] < 3'd4)
                   & ({1'b0, span[hold_tag[i]]} + {4'd0, ahead[i]} < 7'(DEPTH));
    end
  end

  // nothing stored or held
  logic [1:0] fifo_empty;

  for (genvar f = 0; f < 2; f++) begin : g_empty
    logic [LANES-1:0] held_here;

    assign held_here = hold_valid & ((f == 1) ? hold_tag : ~hold_tag);
    assign fifo_empty[f] = (span[f] == 6'd0) & ~|held_here;
  end

  // writes, appended to the open tail beat of each FIFO
  logic [1:0][2:0] arriving;

  for (genvar f = 0; f < 2; f++) begin : g_fifo
    logic [LANES-1:0] member;
    logic [LANES-1:0][2:0] rank;
    logic [4:0] fifo_tail;

    assign fifo_tail = tail[f];

    for (genvar i = 0; i < LANES; i++) begin : g_member
      assign member[i] = hold_go[i] & (hold_tag[i] == 1'(f));
      if (i == 0) begin : g_first
        assign rank[i] = 3'd0;
      end else begin : g_next
        assign rank[i] = rank[i-1] + {2'b00, member[i-1]};
      end
    end

    assign arriving[f] = rank[LANES-1] + {2'b00, member[LANES-1]};

    for (genvar b = 0; b < 4; b++) begin : g_slot
      logic [1:0] offset;
      logic [4:0] place;
      logic [41:0] slots;
      logic slot_write;

      assign offset = 2'(b) - fifo_tail[1:0];
      assign place = fifo_tail + {3'b000, offset};

      always_comb begin
        slots = '0;
        for (int i = 0; i < LANES; i++)
          if (rank[i] == {1'b0, offset})
            slots = slots | ({42{member[i]}} & hold_slots[i]);
      end

      assign slot_write = {1'b0, offset} < arriving[f];

      // one gate per stored triangle
      for (genvar w = 0; w < 8; w++) begin : g_beat
        logic word_clk;
        logic word_write;
        logic [41:0] triangle_word;

        assign word_write = slot_write & (place[4:2] == 3'(w));

        vsu_clock_gate #(.DRIVE(gate_drive(TRIANGLE_FLOPS))) u_word_clock_gate (
          .clk      (core_clk),
          .enable   (clock_enable & word_write),
          .reset    (reset),
          .scan_en  (scan_en),
          .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
          triangle_word <= slots;
        end

        assign storage[f][w][b] = triangle_word;
      end
    end
  end

  // Head beat of the current FIFO. A partly filled head beat goes out only
  // in a cycle with nothing arriving for it, and its FIFO tail then moves on
  // to the next beat. A beat leaves the FIFO whenever the spare output
  // register is empty, so tri_ready never reaches the FIFO.
  logic [5:0] head_span;
  logic partial;
  logic spare_valid;
  logic load;
  logic [2:0] take;

  assign head_span = span[current];
  assign partial = head_span < 6'd4;
  assign load = ~spare_valid & (head_span != 6'd0) & (~partial | (arriving[current] == 3'd0));
  assign take = partial ? {1'b0, head_span[1:0]} : 3'd4;

  // patch switch
  logic switch_patch;

  assign switch_patch = (done_count != 8'd0) & fifo_empty[current];

  always_ff @(posedge clk) begin
    if (reset) begin
      current <= 1'b0;
      done_count <= '0;
      head <= '0;
      tail <= '0;
      span <= '0;
    end else begin
      current <= current ^ switch_patch;
      done_count <= done_count + {7'd0, patch_done} - {7'd0, switch_patch};
      for (int f = 0; f < 2; f++) begin
        if (load && f[0] == current && partial) begin
          head[f] <= head[f] + 3'd1;
          tail[f] <= {head[f] + 3'd1, 2'b00};
          span[f] <= '0;
        end else begin
          head[f] <= head[f] + {2'b00, load && f[0] == current};
          tail[f] <= tail[f] + {2'b00, arriving[f]};
          span[f] <= span[f] + {3'b000, arriving[f]} - ((load && f[0] == current) ? 6'd4 : 6'd0);
        end
      end
    end
  end

  // head beat, formatted for the port
  logic [191:0] head_data;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [41:0] slots;
      slots = storage[current][head[current]][k];
      if (k < take)
        head_data[48*k +: 48] = {2'b00, slots[41:28], 2'b00, slots[27:14], 2'b00, slots[13:0]};
      else
        head_data[48*k +: 48] = {3{SLOT_EMPTY}};
    end
  end

  // Output stage: the port register and a spare behind it. The spare takes
  // the head beat in a cycle that the port is held, so tri_ready only
  // enables the port register and the two valid bits.
  logic [191:0] spare_data;
  logic [2:0] spare_triangles;
  logic [2:0] beat_triangles;
  logic port_free;

  logic beat_valid;

  assign port_free = ~tri_valid | tri_ready;

  // The port is held low from the first cycle of a reset, one edge before
  // the register clears.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (port_free)
        beat_valid <= spare_valid | load;
      spare_valid <= ~port_free & (spare_valid | load);
    end
  end

  assign tri_valid = beat_valid & ~reset;

  // One gate per 48-bit beat entry in each register, with the triangle
  // count on the last entry's gate, so that no gate drives more than 64 flops.
  for (genvar k = 0; k < 4; k++) begin : g_output
    localparam int FLOPS = ENTRY_FLOPS + ((k == 3) ? 3 : 0);

    logic spare_clk;
    logic port_clk;
    logic [47:0] spare_word;
    logic [47:0] port_word;

    vsu_clock_gate #(.DRIVE(gate_drive(FLOPS))) u_spare_clock_gate (
      .clk      (core_clk),
      .enable   (clock_enable & ~spare_valid),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(spare_clk)
    );

    vsu_clock_gate #(.DRIVE(gate_drive(FLOPS))) u_port_clock_gate (
      .clk      (core_clk),
      .enable   (clock_enable & port_free),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_word <= head_data[48*k +: 48];
    end

    always_ff @(posedge port_clk) begin
      port_word <= spare_valid ? spare_data[48*k +: 48] : head_data[48*k +: 48];
    end

    assign spare_data[48*k +: 48] = spare_word;
    assign tri_data[48*k +: 48] = port_word;

    if (k == 3) begin : g_count
      always_ff @(posedge spare_clk) begin
        spare_triangles <= take;
      end

      always_ff @(posedge port_clk) begin
        beat_triangles <= spare_valid ? spare_triangles : take;
      end
    end
  end

  assign busy = tri_valid | spare_valid | ~&fifo_empty | (done_count != 8'd0);
  assign transferred = (tri_valid & tri_ready) ? beat_triangles : 3'd0;

endmodule
