// Point generator of a lane. A task is one side of an inner ring. The ring's
// corner position goes through the position pipeline first and the side's
// points follow, one a cycle. Each finished point waits in a two-entry queue
// for its sequence number from the slot allocator, and the numbers are
// written to the ring buffer in pairs, one row per write.
module point_generator
  import vsu_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          core_clk,
  input  logic          clock_enable,
  input  logic          scan_en,
  output logic          busy,
  input  logic          gen_valid,
  output logic          gen_ready,
  input  gen_task_t     gen_task,
  output logic          gen_first,
  output logic          gen_done,
  output logic          alloc_valid,
  input  logic          alloc_ready,
  output position_t     alloc_position,
  input  seq_t          alloc_seq,
  output logic          write_valid,
  input  logic          write_ready,
  output ring_address_t write_address,
  output logic [31:0]   write_data
);

  // Every stage, the corner, the inset rows and each queue word load behind
  // a clock gate of their own, sized by the flops left once synthesis trims
  // constant bits. The gates open in reset, so the valid bits clear through
  // their data and the other fields load whatever is on their inputs.
  localparam int MIRROR_FLOPS = 42;
  localparam int PRODUCT_FLOPS = 34;
  localparam int POSITION_FLOPS = 20;
  localparam int CORNER_FLOPS = 31;
  localparam int INSET_FLOPS = 53;
  localparam int QUEUE_FLOPS = 32;

  // carry-save adder, three rows to a sum row and a carry row
  function automatic logic [1:0][31:0] compress(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // task
  logic is_triangle;
  logic [1:0] side;
  factor_t along;
  logic accept;
  logic write_last;
  logic advance;
  logic waiting;
  logic writing;
  logic [6:0] issue_left;

  // The next task is taken once every point of this one has entered the
  // pipeline, and its corner goes in right behind them. Its allocation and
  // writes wait until this task's last row is written.
  assign gen_ready = issue_left == 7'd0 && advance && !waiting;
  assign accept = gen_valid && gen_ready;
  assign busy = issue_left != 7'd0 || writing || waiting || gen_first || gen_done;

  // point issue
  logic [6:0] issue_index;
  logic [1:0] issue_wait;
  logic issue;

  assign issue = issue_wait == 2'd0 && issue_left != 7'd0;

  // A triangle's points need the ring inset, ready three cycles after the
  // corner leaves the pipeline, so two empty slots follow the corner.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_left <= '0;
      issue_wait <= '0;
    end else if (accept) begin
      is_triangle <= gen_task.is_triangle;
      side <= gen_task.side;
      along <= gen_task.along;
      issue_index <= {1'b0, gen_task.ring_index};
      issue_left <= gen_task.count;
      issue_wait <= gen_task.is_triangle ? 2'd2 : 2'd0;
    end else begin
      if (advance && issue_wait != 2'd0)
        issue_wait <= issue_wait - 2'd1;
      if (advance && issue) begin
        issue_index <= issue_index + 7'd1;
        issue_left <= issue_left - 7'd1;
      end
    end
  end

  // mirror stage: P[i] of a factor, i from the rising or the falling end
  logic [6:0] source_index;
  factor_t source_factor;
  logic [6:0] reflected;
  logic [6:0] half;
  logic rising;
  logic middle;
  logic [4:0] mirrored;
  logic [15:0] half_step;
  logic [15:0] extra;

  assign source_index = accept ? {1'b0, gen_task.ring_index} : issue_index;
  assign source_factor = accept ? gen_task.across : along;

  // Off the middle the mirrored index stays below 32, because counts are at
  // most 64, so five partial products cover it. On the falling half the rows
  // are inverted and the extra row adds 0x8000 plus one for each of the five
  // rows, which leaves 0x8000 minus the product.
  always_comb begin
    reflected = source_factor.count - source_index;
    half = {1'b0, source_factor.count[6:1]};
    rising = {source_index, 1'b0} <= {1'b0, source_factor.count};
    middle = source_index == half || (source_factor.count[0] && source_index == half + 7'd1);
    mirrored = rising ? source_index[4:0] : reflected[4:0];
    half_step = {1'b0, source_factor.step[15:1]};
    if (middle && rising)
      extra = source_factor.count[0] ? 16'h4000 - half_step : 16'h4000;
    else if (middle)
      extra = source_factor.count[0] ? 16'h4005 + half_step : 16'h4005;
    else if (rising)
      extra = 16'h0000;
    else
      extra = 16'h8005;
  end

  logic mirror_valid;
  logic mirror_corner;
  logic [1:0] mirror_side;
  logic [4:0] mirror_multiplier;
  logic mirror_invert;
  logic [15:0] mirror_step;
  logic [15:0] mirror_extra;
  logic mirror_clk;

  vsu_clock_gate #(.DRIVE(gate_drive(MIRROR_FLOPS))) u_mirror_clock_gate (
    .clk      (core_clk),
    .enable   (clock_enable & advance),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    mirror_valid <= reset ? 1'b0 : accept || issue;
    mirror_corner <= accept;
    mirror_side <= accept ? gen_task.side : side;
    mirror_multiplier <= middle ? 5'd0 : mirrored;
    mirror_invert <= !rising;
    mirror_step <= source_factor.step;
    mirror_extra <= extra;
  end

  // product stage: six rows to two
  logic [5:0][31:0] rows;
  logic [1:0][31:0] level_a;
  logic [1:0][31:0] level_b;
  logic [1:0][31:0] level_c;
  logic [1:0][31:0] level_d;

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      rows[bit_index] = {16'h0000, (mirror_multiplier[bit_index] ? mirror_step << bit_index : 16'h0000) ^ {16{mirror_invert}}};
    end
    rows[5] = {16'h0000, mirror_extra};
    level_a = compress(rows[0], rows[1], rows[2]);
    level_b = compress(rows[3], rows[4], rows[5]);
    level_c = compress(level_a[0], level_a[1], level_b[0]);
    level_d = compress(level_c[0], level_c[1], level_b[1]);
  end

  logic product_valid;
  logic product_corner;
  logic [1:0] product_side;
  logic [15:0] product_sum;
  logic [15:0] product_carry;
  logic product_clk;

  vsu_clock_gate #(.DRIVE(gate_drive(PRODUCT_FLOPS))) u_product_clock_gate (
    .clk      (core_clk),
    .enable   (clock_enable & advance),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_valid <= reset ? 1'b0 : mirror_valid;
    product_corner <= mirror_corner;
    product_side <= mirror_side;
    product_sum <= level_d[0][15:0];
    product_carry <= level_d[1][15:0];
  end

  // position stage
  logic position_valid;
  logic position_corner;
  logic [1:0] position_side;
  logic [15:0] position;
  logic position_clk;

  vsu_clock_gate #(.DRIVE(gate_drive(POSITION_FLOPS))) u_position_clock_gate (
    .clk      (core_clk),
    .enable   (clock_enable & advance),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk) begin
    position_valid <= reset ? 1'b0 : product_valid;
    position_corner <= product_corner;
    position_side <= product_side;
    position <= product_sum + product_carry;
  end

  // corner of the ring
  logic [15:0] corner;
  logic [15:0] corner_opposite;
  logic capture;
  logic corner_clk;

  assign capture = position_valid && position_corner;

  vsu_clock_gate #(.DRIVE(gate_drive(CORNER_FLOPS))) u_corner_clock_gate (
    .clk      (core_clk),
    .enable   (clock_enable & capture),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner <= position;
    corner_opposite <= 16'h8000 - position;
  end

  // triangle inset h = floor(p * 0xAAAB / 2^16), over three cycles
  logic [31:0] wide;
  logic [1:0][31:0] inset_a;
  logic [1:0][31:0] inset_b;
  logic [1:0][31:0] inset_c;
  logic [1:0][31:0] inset_d;
  logic [1:0][31:0] inset_e;
  logic [1:0][31:0] inset_f;
  logic [1:0][31:0] inset_g;
  logic [1:0][31:0] inset_rows;
  logic [31:0] inset_product;
  logic [15:0] inset;
  logic [15:0] slide;
  logic [15:0] slide_base;
  logic inset_clk;

  always_comb begin
    wide = {16'h0000, position};
    inset_a = compress(wide, wide << 1, wide << 3);
    inset_b = compress(wide << 5, wide << 7, wide << 9);
    inset_c = compress(wide << 11, wide << 13, wide << 15);
    inset_d = compress(inset_a[0], inset_a[1], inset_b[0]);
    inset_e = compress(inset_b[1], inset_c[0], inset_c[1]);
    inset_f = compress(inset_d[0], inset_d[1], inset_e[0]);
    inset_g = compress(inset_f[0], inset_f[1], inset_e[1]);
  end

  assign inset_product = inset_rows[0] + inset_rows[1];
  assign slide = {1'b0, inset[15:1]};

  vsu_clock_gate #(.DRIVE(gate_drive(INSET_FLOPS))) u_inset_clock_gate (
    .clk      (core_clk),
    .enable   (clock_enable & (capture && is_triangle)),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(inset_clk)
  );

  always_ff @(posedge inset_clk) begin
    inset_rows <= inset_g;
  end

  always_ff @(posedge clk) begin
    inset <= inset_product[31:16];
    slide_base <= 16'h8000 - slide;
  end

  // side mapping, by the side each point carries, since the next task's
  // side is loaded while this one's last points are still in the pipeline
  logic [15:0] opposite;
  logic [15:0] near;
  logic [15:0] far;
  position_t mapped;

  always_comb begin
    opposite = 16'h8000 - position;
    near = position - slide;
    far = slide_base - position;
    if (is_triangle) begin
      case (position_side)
        2'd0: begin
          mapped.u = far;
          mapped.v = near;
        end
        2'd1: begin
          mapped.u = inset;
          mapped.v = far;
        end
        default: begin
          mapped.u = near;
          mapped.v = inset;
        end
      endcase
    end else begin
      case (position_side)
        2'd0: begin
          mapped.u = position;
          mapped.v = corner;
        end
        2'd1: begin
          mapped.u = corner_opposite;
          mapped.v = position;
        end
        2'd2: begin
          mapped.u = opposite;
          mapped.v = corner_opposite;
        end
        default: begin
          mapped.u = corner;
          mapped.v = opposite;
        end
      endcase
    end
  end

  // allocation queue
  position_t [1:0] queue;
  logic queue_write;
  logic queue_read;
  logic [1:0] queue_count;
  logic push;
  logic pop;

  assign advance = queue_count != 2'd2;
  assign push = advance && position_valid && !position_corner;
  assign pop = alloc_valid && alloc_ready;
  assign alloc_position = queue[queue_read];

  for (genvar word = 0; word < 2; word++) begin : g_queue
    logic queue_clk;
    position_t queue_word;

    vsu_clock_gate #(.DRIVE(gate_drive(QUEUE_FLOPS))) u_queue_clock_gate (
      .clk      (core_clk),
      .enable   (clock_enable & (push && queue_write == 1'(word))),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_word <= mapped;
    end

    assign queue[word] = queue_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      if (push)
        queue_write <= !queue_write;
      if (pop)
        queue_read <= !queue_read;
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // Task being allocated and written, and the one taken behind it
  ring_slot_t write_ring;
  logic [1:0] write_side;
  ring_slot_t next_ring;
  logic [1:0] next_side;
  logic [6:0] next_count;
  logic complete;
  logic start_taken;
  logic start_waiting;

  assign complete = write_valid && write_ready && write_last;
  assign start_waiting = complete && waiting;
  assign start_taken = accept && (!writing || complete);

  always_ff @(posedge clk) begin
    if (reset) begin
      writing <= 1'b0;
      waiting <= 1'b0;
    end else if (start_waiting) begin
      waiting <= 1'b0;
    end else if (start_taken) begin
      writing <= 1'b1;
    end else if (accept) begin
      waiting <= 1'b1;
    end else if (complete) begin
      writing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_waiting) begin
      write_ring <= next_ring;
      write_side <= next_side;
    end else if (start_taken) begin
      write_ring <= gen_task.ring;
      write_side <= gen_task.side;
    end
    if (accept) begin
      next_ring <= gen_task.ring;
      next_side <= gen_task.side;
      next_count <= gen_task.count;
    end
  end

  // pairing and row writes; two rows can wait, so a lone last entry does
  // not hold up the allocator behind the row before it
  logic [6:0] grant_left;
  logic odd;
  seq_t low_seq;
  logic last;
  logic pair_end;
  logic [1:0][31:0] row_data;
  logic [1:0] row_last;
  logic row_write;
  logic row_read;
  logic [1:0] row_count;
  logic row_push;
  logic row_pop;
  logic [4:0] row_number;

  assign last = grant_left == 7'd1;
  assign pair_end = odd || last;
  // A point of the next task waits for this task's done pulse, so that the
  // scheduler already sees the next task as the lane's own when it is granted.
  assign alloc_valid = queue_count != 2'd0 && grant_left != 7'd0 && !gen_done && !(pair_end && row_count == 2'd2);
  assign row_push = pop && pair_end;
  assign row_pop = write_valid && write_ready;
  assign write_valid = row_count != 2'd0;
  assign write_data = row_data[row_read];
  assign write_last = row_last[row_read];
  assign write_address.ring = write_ring;
  assign write_address.side = write_side;
  assign write_address.row = row_number;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_left <= '0;
      odd <= 1'b0;
    end else if (start_waiting) begin
      grant_left <= next_count;
      odd <= 1'b0;
    end else if (start_taken) begin
      grant_left <= gen_task.count;
      odd <= 1'b0;
    end else if (pop) begin
      grant_left <= grant_left - 7'd1;
      odd <= !odd;
      if (!pair_end)
        low_seq <= alloc_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_write <= 1'b0;
      row_read <= 1'b0;
      row_count <= '0;
      row_number <= '0;
    end else begin
      if (row_push) begin
        row_data[row_write] <= {alloc_seq, odd ? low_seq : alloc_seq};
        row_last[row_write] <= last;
        row_write <= !row_write;
      end
      if (row_pop)
        row_read <= !row_read;
      row_count <= row_count + {1'b0, row_push} - {1'b0, row_pop};
      if (start_waiting || start_taken)
        row_number <= '0;
      else if (row_pop)
        row_number <= row_number + 5'd1;
    end
  end

  // ring-buffer flags, one cycle after the write
  always_ff @(posedge clk) begin
    if (reset) begin
      gen_first <= 1'b0;
      gen_done <= 1'b0;
    end else begin
      gen_first <= write_valid && write_ready && row_number == 5'd0;
      gen_done <= write_valid && write_ready && write_last;
    end
  end

endmodule
