// Triangle queue. Two FIFOs of eight four-triangle beats, indexed by the
// patch tag, hold the current patch and the next. A lane's triangle is taken
// only once its three points have left the point port and its FIFO has room,
// so every stored triangle can leave at once. The current FIFO sends its head
// beat whole, and the other FIFO becomes current once the patch is done and
// its FIFO is empty.
module triangle_queue
  import vsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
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

  logic [13:0] slot_mask;
  logic current;

  // Done pulses not yet acted on. Culled patches keep finishing while a
  // stalled port holds the current patch, so this counts well past two.
  logic [7:0] done_count;
  logic [1:0][2:0] head;
  logic [1:0][4:0] tail;
  logic [1:0][5:0] span;
  logic [41:0] storage [2][8][4];
  logic [2:0] beat_triangles;

  assign slot_mask = {slot_code[1], slot_code[1] | slot_code[0], 12'hfff};

  // points of each offered triangle already transferred, and its slots
  logic [LANES-1:0] points_out;
  logic [LANES-1:0][41:0] in_slots;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [2:0] vertex_out;

    for (genvar v = 0; v < 3; v++) begin : g_vertex
      seq_t vertex;
      seq_t behind;

      assign vertex = in_triangle[i].vertex[v];
      assign behind = transferred_seq - vertex;
      assign vertex_out[v] = (behind != 16'd0) & ~behind[15];
      assign in_slots[i][14*v +: 14] = vertex[13:0] & slot_mask;
    end

    assign points_out[i] = &vertex_out;
  end

  // A FIFO closes once its patch is done, because the next triangles of that
  // tag belong to the patch after next.
  logic [1:0] fifo_open;

  always_comb begin
    for (int f = 0; f < 2; f++)
      fifo_open[f] = (f[0] == current) ? (done_count == 8'd0) : (done_count <= 8'd1);
  end

  // triangles taken and not yet sent, stored or staged
  logic [1:0][2:0] staged_count;
  logic [1:0][5:0] used;

  always_comb begin
    for (int f = 0; f < 2; f++)
      used[f] = span[f] + {3'b000, staged_count[f]};
  end

  // Room, counting the lanes ahead that offer to the same FIFO. A FIFO takes
  // four triangles a cycle at most, which binds only with more than four lanes.
  logic [LANES-1:0][2:0] ahead;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      ahead[i] = '0;
      for (int j = 0; j < i; j++)
        ahead[i] = ahead[i] + {2'b00, in_valid[j] & (in_tag[j] == in_tag[i])};
      in_ready[i] = in_valid[i] & points_out[i] & fifo_open[in_tag[i]] & (ahead[i] < 3'd4)
                    & ({1'b0, used[in_tag[i]]} + {4'd0, ahead[i]} < 7'(DEPTH));
    end
  end

  // staging register, slots reduced by SLOT_COUNT
  logic [LANES-1:0] staged_valid;
  logic [LANES-1:0] staged_tag;
  logic [LANES-1:0][41:0] staged_slots;

  always_ff @(posedge clk) begin
    if (reset)
      staged_valid <= '0;
    else
      staged_valid <= in_ready;
  end

  always_ff @(posedge clk) begin
    staged_tag <= in_tag;
    staged_slots <= in_slots;
  end

  // nothing stored or staged, without the adder
  logic [1:0] fifo_empty;

  for (genvar f = 0; f < 2; f++) begin : g_empty
    logic [LANES-1:0] staged_here;

    assign staged_here = staged_valid & ((f == 1) ? staged_tag : ~staged_tag);
    assign fifo_empty[f] = (span[f] == 6'd0) & ~|staged_here;
  end

  assign busy = tri_valid | ~&fifo_empty | (done_count != 8'd0);

  // writes, appended to the open tail beat of each FIFO
  for (genvar f = 0; f < 2; f++) begin : g_fifo
    logic [LANES-1:0] member;
    logic [LANES-1:0][2:0] rank;
    logic [4:0] fifo_tail;

    assign fifo_tail = tail[f];

    for (genvar i = 0; i < LANES; i++) begin : g_member
      assign member[i] = staged_valid[i] & (staged_tag[i] == 1'(f));
      if (i == 0) begin : g_first
        assign rank[i] = 3'd0;
      end else begin : g_next
        assign rank[i] = rank[i-1] + {2'b00, member[i-1]};
      end
    end

    assign staged_count[f] = rank[LANES-1] + {2'b00, member[LANES-1]};

    for (genvar b = 0; b < 4; b++) begin : g_slot
      logic [1:0] offset;
      logic [4:0] place;
      logic [41:0] slots;

      assign offset = 2'(b) - fifo_tail[1:0];
      assign place = fifo_tail + {3'b000, offset};

      always_comb begin
        slots = '0;
        for (int i = 0; i < LANES; i++)
          if (rank[i] == {1'b0, offset})
            slots = slots | ({42{member[i]}} & staged_slots[i]);
      end

      always_ff @(posedge clk) begin
        if ({1'b0, offset} < staged_count[f])
          storage[f][place[4:2]][b] <= slots;
      end
    end
  end

  // Head beat of the current FIFO. A partly filled head beat goes out only
  // in a cycle with nothing arriving for it, and its FIFO tail then moves on
  // to the next beat.
  logic [5:0] head_span;
  logic partial;
  logic load;
  logic [2:0] take;

  assign head_span = span[current];
  assign partial = head_span < 6'd4;
  assign load = (~tri_valid | tri_ready) & (head_span != 6'd0) & (~partial | (staged_count[current] == 3'd0));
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
          tail[f] <= tail[f] + {2'b00, staged_count[f]};
          span[f] <= span[f] + {3'b000, staged_count[f]} - ((load && f[0] == current) ? 6'd4 : 6'd0);
        end
      end
    end
  end

  // output beat
  logic [3:0][41:0] head_slots;

  always_comb begin
    for (int k = 0; k < 4; k++)
      head_slots[k] = storage[current][head[current]][k];
  end

  always_ff @(posedge clk) begin
    if (reset)
      tri_valid <= 1'b0;
    else if (load)
      tri_valid <= 1'b1;
    else if (tri_ready)
      tri_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load)
      beat_triangles <= take;
  end

  for (genvar k = 0; k < 4; k++) begin : g_beat
    logic [41:0] slots;

    assign slots = head_slots[k];

    always_ff @(posedge clk) begin
      if (load && k < take)
        tri_data[48*k +: 48] <= {2'b00, slots[41:28], 2'b00, slots[27:14], 2'b00, slots[13:0]};
      else if (load)
        tri_data[48*k +: 48] <= {3{SLOT_EMPTY}};
    end
  end

  assign transferred = (tri_valid & tri_ready) ? beat_triangles : 3'd0;

endmodule
