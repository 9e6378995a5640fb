// Edge unit. For each edge task it looks up the shareable edges in the
// edge-share table, settles the corners, and then writes ring 0 side by side
// into the ring buffer in rows of two. A side that hit is read back from its
// table entry in reverse, since the neighbour walked the edge the other way.
// A side that missed gets new points, two a cycle, from two position
// pipelines, and fills a new table entry when its share enable is set.
module edge_unit
  import vsu_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  slot_code_t      slot_code,
  input  logic            task_valid,
  output logic            task_ready,
  input  patch_t          task_patch,
  input  ring_slot_t      task_ring,
  input  logic            task_tag,
  input  logic            alloc_tag,
  input  seq_t            next_seq,
  output logic            alloc_valid,
  input  logic            alloc_ready,
  output logic            alloc_pair,
  output position_t [1:0] alloc_position,
  input  seq_t            alloc_seq,
  output logic            write_valid,
  input  logic            write_ready,
  output ring_address_t   write_address,
  output logic [31:0]     write_data,
  output logic [3:0]      side_first,
  output logic [3:0]      side_done,
  output logic            done,
  output logic            oldest_valid,
  output seq_t            oldest,
  output logic            hit,
  output logic            miss
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    CORNER,
    ROWS,
    FINISH
  } phase_t;

  phase_t phase;

  // a is older than b
  function automatic logic older(seq_t a, seq_t b);
    seq_t difference;
    difference = b - a;
    return (difference != 16'd0) & ~difference[15];
  endfunction

  function automatic seq_t slot_field(logic [127:0] row, logic [2:0] index);
    return row[16*index +: 16];
  endfunction

  function automatic position_t corner_position(logic triangle, logic [1:0] corner);
    position_t position;
    if (triangle) begin
      position.u = (corner == 2'd0) ? 16'h8000 : 16'h0000;
      position.v = (corner == 2'd1) ? 16'h8000 : 16'h0000;
    end else begin
      position.u = (corner == 2'd1 || corner == 2'd2) ? 16'h8000 : 16'h0000;
      position.v = corner[1] ? 16'h8000 : 16'h0000;
    end
    return position;
  endfunction

  // task registers
  logic is_triangle;
  logic [1:0] partition;
  factor_t [3:0] factor;
  logic [3:0][15:0] factor_raw;
  logic [3:0][23:0] edge_id;
  logic [3:0] lookup_enable;
  logic [3:0] side_single;
  logic [3:0][4:0] side_last_row;
  ring_slot_t ring;

  logic task_fire;
  logic sharing_on;
  logic [3:0] task_lookup;

  assign task_ready = (phase == IDLE) & (task_tag == alloc_tag);
  assign task_fire = task_valid & task_ready;
  assign sharing_on = slot_code != 2'd0;

  for (genvar s = 0; s < 4; s++) begin : g_lookup
    assign task_lookup[s] = task_patch.share[s] & sharing_on & (task_patch.edge_factor[s].count != 7'd64)
                            & ~(s == 3 && task_patch.is_triangle);
  end

  // The task word loads behind six clock gates, all opened by task_fire. The
  // edge ID and factor of a side share one, and the raw factors and the
  // small fields one each.
  localparam int SIDE_FLOPS = 24 + $bits(factor_t);
  localparam int RAW_FLOPS = 64;
  localparam int FIELD_FLOPS = 35;

  logic raw_clk;
  logic field_clk;

  vsu_clock_gate #(.DRIVE(gate_drive(RAW_FLOPS))) u_raw_clock_gate (
    .clk      (clk),
    .enable   (task_fire),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(raw_clk)
  );

  vsu_clock_gate #(.DRIVE(gate_drive(FIELD_FLOPS))) u_field_clock_gate (
    .clk      (clk),
    .enable   (task_fire),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge raw_clk) begin
    factor_raw <= task_patch.edge_raw;
  end

  always_ff @(posedge field_clk) begin
    is_triangle <= task_patch.is_triangle;
    partition <= task_patch.partition;
    lookup_enable <= task_lookup;
    ring <= task_ring;
    for (int s = 0; s < 4; s++) begin
      side_single[s] <= task_patch.edge_factor[s].count == 7'd1;
      side_last_row[s] <= 5'((task_patch.edge_factor[s].count - 7'd1) >> 1);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_task_side
    logic side_clk;
    logic [23:0] side_edge_id;
    factor_t side_factor;

    vsu_clock_gate #(.DRIVE(gate_drive(SIDE_FLOPS))) u_side_clock_gate (
      .clk      (clk),
      .enable   (task_fire),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(side_clk)
    );

    always_ff @(posedge side_clk) begin
      side_edge_id <= task_patch.edge_id[s];
      side_factor <= task_patch.edge_factor[s];
    end

    assign edge_id[s] = side_edge_id;
    assign factor[s] = side_factor;
  end

  // sides
  logic [1:0] last_side;
  logic [3:0] side_exists;
  logic [3:0][1:0] next_side;
  logic [3:0][1:0] previous_side;
  logic [3:0][41:0] side_key;

  assign last_side = is_triangle ? 2'd2 : 2'd3;
  assign side_exists = is_triangle ? 4'b0111 : 4'b1111;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      next_side[s] = (2'(s) == last_side) ? 2'd0 : 2'(s + 1);
      previous_side[s] = (s == 0) ? last_side : 2'(s - 1);
      side_key[s] = {edge_id[s], partition, factor_raw[s]};
    end
  end

  // table
  logic lookup_valid;
  logic [1:0] lookup_side;
  logic result_valid;
  logic [1:0] result_side;
  logic result_hit;
  logic [5:0] result_entry;
  seq_t result_oldest;
  logic claim;
  seq_t claim_oldest;
  logic [5:0] claim_entry;
  logic access_read;
  logic access_write;
  logic [5:0] access_entry;
  logic [2:0] access_row;
  logic [127:0] table_write_data;
  logic [127:0] table_read_data;
  logic [1:0] row_side;
  logic [3:0] side_hit;
  logic [3:0][5:0] side_entry;

  edge_share_table u_table (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .slot_code    (slot_code),
    .next_seq     (next_seq),
    .clear        (task_fire & task_patch.new_draw),
    .lookup_valid (lookup_valid),
    .lookup_side  (lookup_side),
    .lookup_key   (side_key[lookup_side]),
    .result_valid (result_valid),
    .result_side  (result_side),
    .result_hit   (result_hit),
    .result_entry (result_entry),
    .result_oldest(result_oldest),
    .claim        (claim),
    .claim_key    (side_key[row_side]),
    .claim_oldest (claim_oldest),
    .protect_valid(side_hit),
    .protect_entry(side_entry),
    .claim_entry  (claim_entry),
    .access_read  (access_read),
    .access_write (access_write),
    .access_entry (access_entry),
    .access_row   (access_row),
    .write_data   (table_write_data),
    .read_data    (table_read_data)
  );

  // lookups, lowest side first
  logic [3:0] lookup_todo;
  logic [3:0] lookup_outstanding;
  logic [3:0] lookup_issue;
  logic [3:0] lookup_return;
  logic lookups_finished;

  always_comb begin
    lookup_side = 2'd0;
    for (int s = 3; s >= 0; s--)
      if (lookup_todo[s])
        lookup_side = 2'(s);
  end

  assign lookup_valid = (phase == LOOKUP) & (lookup_todo != 4'd0);
  assign lookup_issue = lookup_valid ? (4'd1 << lookup_side) : 4'd0;
  assign lookup_return = result_valid ? (4'd1 << result_side) : 4'd0;
  assign lookups_finished = (phase == LOOKUP) & (lookup_todo == 4'd0) & ((lookup_outstanding & ~lookup_return) == 4'd0);

  always_ff @(posedge clk) begin
    if (task_fire) begin
      lookup_todo <= task_lookup;
      lookup_outstanding <= '0;
    end else begin
      lookup_todo <= lookup_todo & ~lookup_issue;
      lookup_outstanding <= (lookup_outstanding | lookup_issue) & ~lookup_return;
    end
  end

  // lookup results
  logic any_hit;
  seq_t oldest_shared;

  always_ff @(posedge clk) begin
    if (task_fire) begin
      side_hit <= '0;
      any_hit <= 1'b0;
    end else if (result_valid) begin
      side_hit[result_side] <= result_hit;
      side_entry[result_side] <= result_entry;
      if (result_hit) begin
        any_hit <= 1'b1;
        if (!any_hit || older(result_oldest, oldest_shared))
          oldest_shared <= result_oldest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit <= 1'b0;
      miss <= 1'b0;
    end else begin
      hit <= result_valid & result_hit;
      miss <= result_valid & ~result_hit;
    end
  end

  // oldest shared slot, reported on entering the corner phase
  logic enter_corner;
  logic report;

  assign enter_corner = lookups_finished | (task_fire & (task_lookup == 4'd0));
  assign oldest_valid = report & any_hit;
  assign oldest = oldest_shared;

  always_ff @(posedge clk) begin
    if (reset)
      report <= 1'b0;
    else
      report <= enter_corner;
  end

  // Corner c comes from a hit on side c (that entry's end corner), else from
  // a hit on the side before (that entry's start corner), else it is new.
  logic [3:0] hit_before;
  logic [3:0] corner_from_end;
  logic [3:0] corner_from_start;
  logic [3:0] corner_fresh;

  always_comb begin
    for (int c = 0; c < 4; c++)
      hit_before[c] = side_hit[previous_side[c]];
  end

  assign corner_from_end = side_hit & side_exists;
  assign corner_from_start = ~side_hit & hit_before & side_exists;
  assign corner_fresh = ~side_hit & ~hit_before & side_exists;

  // corner reads, one a cycle
  logic [3:0] corner_read_done;
  logic [3:0] corner_read_todo;
  logic [1:0] corner_read_side;
  logic corner_read_issue;
  logic [5:0] corner_read_entry;
  logic [5:0] corner_read_position;
  logic corner_read_valid;
  logic [1:0] corner_read_index;
  logic [2:0] corner_read_slot;

  assign corner_read_todo = (corner_from_end | corner_from_start) & ~corner_read_done;
  assign corner_read_issue = (phase == CORNER) & (corner_read_todo != 4'd0);

  always_comb begin
    corner_read_side = 2'd0;
    for (int c = 3; c >= 0; c--)
      if (corner_read_todo[c])
        corner_read_side = 2'(c);
    if (corner_from_end[corner_read_side]) begin
      corner_read_entry = side_entry[corner_read_side];
      corner_read_position = factor[corner_read_side].count[5:0];
    end else begin
      corner_read_entry = side_entry[previous_side[corner_read_side]];
      corner_read_position = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      corner_read_valid <= 1'b0;
    else
      corner_read_valid <= corner_read_issue;
  end

  always_ff @(posedge clk) begin
    corner_read_index <= corner_read_side;
    corner_read_slot <= corner_read_position[2:0];
  end

  // new corners, two a cycle
  logic [3:0] corner_alloc_done;
  logic [3:0] corner_alloc_todo;
  logic [1:0] corner_first;
  logic [1:0] corner_second;
  logic [3:0] corner_second_todo;
  logic corner_pair;
  logic corner_alloc;
  logic corner_grant;
  logic [3:0] corner_granted;
  logic corners_settled;

  assign corner_alloc_todo = corner_fresh & ~corner_alloc_done;

  always_comb begin
    corner_first = 2'd0;
    for (int c = 3; c >= 0; c--)
      if (corner_alloc_todo[c])
        corner_first = 2'(c);
    corner_second_todo = corner_alloc_todo & ~(4'd1 << corner_first);
    corner_second = 2'd0;
    for (int c = 3; c >= 0; c--)
      if (corner_second_todo[c])
        corner_second = 2'(c);
  end

  assign corner_pair = corner_second_todo != 4'd0;
  assign corner_alloc = (phase == CORNER) & (corner_alloc_todo != 4'd0);
  assign corner_grant = corner_alloc & alloc_ready;
  assign corner_granted = corner_grant ? ((4'd1 << corner_first) | (corner_pair ? (4'd1 << corner_second) : 4'd0)) : 4'd0;
  assign corners_settled = (phase == CORNER) & (corner_read_todo == 4'd0) & ((corner_alloc_todo & ~corner_granted) == 4'd0);

  always_ff @(posedge clk) begin
    if (task_fire) begin
      corner_read_done <= '0;
      corner_alloc_done <= '0;
    end else begin
      if (corner_read_issue)
        corner_read_done[corner_read_side] <= 1'b1;
      corner_alloc_done <= corner_alloc_done | corner_granted;
    end
  end

  // corner sequence numbers
  seq_t [3:0] corner;

  always_ff @(posedge clk) begin
    if (corner_read_valid)
      corner[corner_read_index] <= slot_field(table_read_data, corner_read_slot);
    if (corner_grant) begin
      corner[corner_first] <= alloc_seq;
      if (corner_pair)
        corner[corner_second] <= alloc_seq + 16'd1;
    end
  end

  // position sequencer over the rows that get new points
  logic position_active;
  logic [1:0] position_side;
  logic [4:0] position_row;
  logic [6:0] position_count;
  logic position_generated;
  logic position_last;
  logic position_emit;
  logic [6:0] index_first;
  logic [6:0] index_second;
  logic position_pair;

  // pipeline registers
  logic s1_valid;
  logic s1_load;
  logic [1:0] s1_side;
  logic [15:0] s1_step;
  logic s1_pair;
  logic [1:0][5:0] s1_mirrored;
  logic [1:0] s1_flip;
  logic [1:0] s1_middle;
  logic [1:0] s1_near_middle;

  logic s2_valid;
  logic s2_load;
  logic [1:0] s2_side;
  logic [15:0] s2_step;
  logic s2_pair;
  logic [1:0][15:0] s2_product_low;
  logic [1:0][12:0] s2_product_high;
  logic [1:0] s2_flip;
  logic [1:0] s2_middle;
  logic [1:0] s2_near_middle;

  logic s3_valid;
  logic s3_load;
  logic [1:0] s3_side;
  logic s3_pair;
  logic [1:0][15:0] s3_distance;
  logic [1:0] s3_flip;

  logic s4_valid;
  logic s4_load;
  logic s4_pair;
  position_t [1:0] s4_position;
  logic alloc_step;

  assign position_count = factor[position_side].count;
  assign position_generated = ~side_hit[position_side] & ~side_single[position_side];
  assign position_last = position_row == side_last_row[position_side];
  assign position_emit = position_active & position_generated & s1_load;

  // row 0 carries j = 1 only, row r > 0 carries j = 2r and 2r + 1
  assign index_first = (position_row == 5'd0) ? 7'd1 : {1'b0, position_row, 1'b0};
  assign index_second = {1'b0, position_row, 1'b1};
  assign position_pair = (position_row != 5'd0) & (index_second < position_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      position_active <= 1'b0;
    end else if (enter_corner) begin
      position_active <= 1'b1;
      position_side <= 2'd0;
      position_row <= 5'd0;
    end else if (position_active) begin
      if (!position_generated || (position_emit && position_last)) begin
        position_active <= position_side != last_side;
        position_side <= position_side + 2'd1;
        position_row <= 5'd0;
      end else if (position_emit) begin
        position_row <= position_row + 5'd1;
      end
    end
  end

  // stage loads, bubbles squeezed out
  assign s4_load = ~s4_valid | alloc_step;
  assign s3_load = ~s3_valid | s4_load;
  assign s2_load = ~s2_valid | s3_load;
  assign s1_load = ~s1_valid | s2_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      if (s1_load)
        s1_valid <= position_emit;
      if (s2_load)
        s2_valid <= s1_valid;
      if (s3_load)
        s3_valid <= s2_valid;
      if (s4_load)
        s4_valid <= s3_valid;
    end
  end

  // stage 1: mirrored index and the two middle cases
  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_side <= position_side;
      s1_step <= factor[position_side].step;
      s1_pair <= position_pair;
      for (int p = 0; p < 2; p++) begin
        logic [6:0] index;
        logic [6:0] rest;
        index = (p == 0) ? index_first : index_second;
        rest = position_count - index;
        s1_flip[p] <= index > rest;
        s1_mirrored[p] <= (index > rest) ? rest[5:0] : index[5:0];
        s1_middle[p] <= index == rest;
        s1_near_middle[p] <= (index + 7'd1 == rest) | (rest + 7'd1 == index);
      end
    end
  end

  // stage 2: mirrored index times step, in two parts
  logic [1:0][15:0] product_low;
  logic [1:0][12:0] product_high;

  for (genvar p = 0; p < 2; p++) begin : g_product
    assign product_low[p] = 16'(s1_step * s1_mirrored[p][2:0]);
    assign product_high[p] = 13'(s1_step * s1_mirrored[p][5:3]);
  end

  always_ff @(posedge clk) begin
    if (s2_load) begin
      s2_side <= s1_side;
      s2_step <= s1_step;
      s2_pair <= s1_pair;
      s2_flip <= s1_flip;
      s2_middle <= s1_middle;
      s2_near_middle <= s1_near_middle;
      s2_product_low <= product_low;
      s2_product_high <= product_high;
    end
  end

  // stage 3: distance from the near end
  always_ff @(posedge clk) begin
    if (s3_load) begin
      s3_side <= s2_side;
      s3_pair <= s2_pair;
      s3_flip <= s2_flip;
      for (int p = 0; p < 2; p++) begin
        if (s2_middle[p])
          s3_distance[p] <= 16'h4000;
        else if (s2_near_middle[p])
          s3_distance[p] <= 16'h4000 - {1'b0, s2_step[15:1]};
        else
          s3_distance[p] <= s2_product_low[p] + {s2_product_high[p], 3'b000};
      end
    end
  end

  // stage 4: position on the patch boundary
  always_ff @(posedge clk) begin
    if (s4_load) begin
      s4_pair <= s3_pair;
      for (int p = 0; p < 2; p++) begin
        logic [15:0] flipped;
        logic [15:0] along;
        logic [15:0] back;
        flipped = 16'h8000 - s3_distance[p];
        along = s3_flip[p] ? flipped : s3_distance[p];
        back = s3_flip[p] ? s3_distance[p] : flipped;
        if (is_triangle) begin
          case (s3_side)
            2'd0: s4_position[p] <= {back, along};
            2'd1: s4_position[p] <= {16'h0000, back};
            default: s4_position[p] <= {along, 16'h0000};
          endcase
        end else begin
          case (s3_side)
            2'd0: s4_position[p] <= {along, 16'h0000};
            2'd1: s4_position[p] <= {16'h8000, along};
            2'd2: s4_position[p] <= {back, 16'h8000};
            default: s4_position[p] <= {16'h0000, back};
          endcase
        end
      end
    end
  end

  // row sequencer
  logic [4:0] row_index;
  logic row_tail;
  logic side_start;
  logic room;
  logic in_rows;
  logic tail_step;
  logic direct_step;
  logic hit_step;
  logic row_alloc;
  logic row_step;
  logic side_end;

  logic read_inflight;
  logic write_pending;
  logic [2:0] fifo_count;

  // Figures of the current row are kept in registers, so that the steps and
  // the allocation request start from flops. They are loaded for side 0 when
  // the corners settle, for the next side at a side end and for the next row
  // on every step.
  typedef struct packed {
    logic single;
    logic hit;
    logic write;
    logic need_tail;
    logic final_side;
    logic last;
    logic high_exists;
    logic [4:0] last_row;
    logic [6:0] position_low;
    logic [6:0] position_high;
  } row_context_t;

  row_context_t row_context;
  row_context_t first_context;
  row_context_t next_context;
  row_context_t step_context;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      logic [1:0] side;
      row_context_t figures;
      side = (n == 0) ? 2'd0 : row_side + 2'd1;
      figures.single = side_single[side];
      figures.hit = side_hit[side];
      figures.write = lookup_enable[side] & ~side_hit[side];
      figures.need_tail = lookup_enable[side] & ~side_hit[side] & ~factor[side].count[0];
      figures.final_side = side == last_side;
      figures.last = side_last_row[side] == 5'd0;
      figures.high_exists = ~side_single[side];
      figures.last_row = side_last_row[side];
      figures.position_low = factor[side].count;
      figures.position_high = factor[side].count - 7'd1;
      if (n == 0)
        first_context = figures;
      else
        next_context = figures;
    end
    step_context = row_context;
    step_context.last = row_index + 5'd1 == row_context.last_row;
    step_context.high_exists = row_context.position_low > 7'd3;
    step_context.position_low = row_context.position_low - 7'd2;
    step_context.position_high = row_context.position_high - 7'd2;
  end

  logic row_single;
  logic row_hit;
  logic write_side;
  logic need_tail;
  logic row_final;
  logic row_last;
  logic row_high_exists;
  logic [6:0] position_low;
  logic [6:0] position_high;

  assign row_single = row_context.single;
  assign row_hit = row_context.hit;
  assign write_side = row_context.write;
  assign need_tail = row_context.need_tail;
  assign row_final = row_context.final_side;
  assign row_last = row_context.last;
  assign row_high_exists = row_context.high_exists;
  assign position_low = row_context.position_low;
  assign position_high = row_context.position_high;

  assign room = ({1'b0, fifo_count} + {3'd0, read_inflight}) <= 4'd3;
  assign in_rows = phase == ROWS;

  // The table needs two cycles between claims. A side that would claim right
  // after another waits a cycle, and so do its rows, which need the entry.
  logic claim_due;
  logic claim_last;
  logic claim_wait;
  logic claim_held;

  assign claim_due = in_rows & write_side & (side_start | claim_wait);
  assign claim = claim_due & ~claim_last;
  assign claim_held = claim_due & claim_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      side_start <= 1'b0;
      claim_last <= 1'b0;
      claim_wait <= 1'b0;
    end else begin
      side_start <= corners_settled | (side_end & ~row_final);
      claim_last <= claim;
      claim_wait <= claim_held;
    end
  end

  // A row pushed straight into the FIFO must not meet a table read returning.
  assign tail_step = in_rows & row_tail;
  assign direct_step = in_rows & ~row_tail & row_single & room & ~read_inflight & ~claim_held;
  assign hit_step = in_rows & ~row_tail & row_hit & ~row_single & room & ~write_pending;
  assign row_alloc = in_rows & ~row_tail & ~row_hit & ~row_single & s4_valid & room & ~read_inflight & ~claim_held;
  assign alloc_step = row_alloc & alloc_ready;
  assign row_step = tail_step | direct_step | hit_step | alloc_step;
  assign side_end = tail_step | (row_step & row_last & ~need_tail);

  always_ff @(posedge clk) begin
    if (corners_settled) begin
      row_side <= 2'd0;
      row_index <= 5'd0;
      row_tail <= 1'b0;
      row_context <= first_context;
    end else if (side_end) begin
      row_side <= row_side + 2'd1;
      row_index <= 5'd0;
      row_tail <= 1'b0;
      row_context <= next_context;
    end else if (row_step) begin
      row_index <= row_index + 5'd1;
      row_tail <= row_last;
      row_context <= step_context;
    end
  end

  // Hit rows read positions n - 2r (low) and n - 2r - 1 (high) of the entry.
  // With even n a row can start at a multiple of eight, and its low position
  // is then slot 0 of the bank row read just before, so that slot is kept.
  logic [6:0] read_position;
  logic [1:0] read_side;
  logic [4:0] read_row;
  logic read_last;
  logic read_from_corner;
  logic read_from_carry;
  logic [2:0] read_low_slot;
  logic [2:0] read_high_slot;
  seq_t carry;

  assign read_position = row_high_exists ? position_high : position_low;

  always_ff @(posedge clk) begin
    if (reset)
      read_inflight <= 1'b0;
    else
      read_inflight <= hit_step;
  end

  always_ff @(posedge clk) begin
    read_side <= row_side;
    read_row <= row_index;
    read_last <= row_last;
    read_from_corner <= row_index == 5'd0;
    read_from_carry <= row_high_exists & (row_index != 5'd0) & (position_low[2:0] == 3'd0);
    read_low_slot <= position_low[2:0];
    read_high_slot <= position_high[2:0];
  end

  logic carry_clk;

  vsu_clock_gate #(.DRIVE(gate_drive(SEQ_W))) u_carry_clock_gate (
    .clk      (clk),
    .enable   (read_inflight),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= slot_field(table_read_data, 3'd0);
  end

  // table port
  logic [2:0] write_row;
  logic [3:0][31:0] gather;

  // age of each side's new entry, the older of its two corners
  seq_t [3:0] entry_oldest;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      seq_t end_corner;
      end_corner = corner[next_side[s]];
      entry_oldest[s] = older(corner[s], end_corner) ? corner[s] : end_corner;
    end
  end

  assign claim_oldest = entry_oldest[row_side];
  assign access_write = write_pending;
  assign access_read = corner_read_issue | hit_step;
  assign table_write_data = gather;

  always_comb begin
    if (write_pending) begin
      access_entry = claim_entry;
      access_row = write_row;
    end else if (phase == CORNER) begin
      access_entry = corner_read_entry;
      access_row = corner_read_position[5:3];
    end else begin
      access_entry = side_entry[row_side];
      access_row = read_position[5:3];
    end
  end

  // rows of new points and single-entry sides
  seq_t row_low;
  seq_t row_high;

  assign row_low = (row_index == 5'd0) ? corner[row_side] : alloc_seq;
  assign row_high = (row_index == 5'd0) ? alloc_seq : alloc_seq + 16'd1;

  // A new entry holds positions 0 to n. They are the side's ring rows, with
  // the end corner in the high half of the last row for odd n or in a tail
  // pair for even n.
  logic table_push;
  logic entry_end;
  seq_t table_low;
  seq_t table_high;

  assign table_push = (direct_step | alloc_step | tail_step) & write_side;
  assign entry_end = side_end & write_side;
  assign table_low = row_tail ? corner[next_side[row_side]] : row_low;
  assign table_high = row_high_exists ? row_high : corner[next_side[row_side]];

  always_ff @(posedge clk) begin
    if (reset)
      write_pending <= 1'b0;
    else
      write_pending <= table_push & ((row_index[1:0] == 2'd3) | entry_end);
  end

  always_ff @(posedge clk) begin
    if (table_push) begin
      gather[row_index[1:0]] <= {table_high, table_low};
      write_row <= row_index[4:2];
    end
  end

  // ring row FIFO
  logic [3:0][31:0] fifo_data;
  logic [3:0][1:0] fifo_side;
  logic [3:0][4:0] fifo_row;
  logic [3:0] fifo_last;
  logic [1:0] fifo_head;
  logic [1:0] fifo_tail;
  logic push;
  logic pop;
  seq_t push_low;
  seq_t push_high;

  assign push = read_inflight | direct_step | alloc_step;
  assign pop = write_valid & write_ready;

  always_comb begin
    if (read_inflight) begin
      if (read_from_corner)
        push_low = corner[read_side];
      else if (read_from_carry)
        push_low = carry;
      else
        push_low = slot_field(table_read_data, read_low_slot);
      push_high = slot_field(table_read_data, read_high_slot);
    end else begin
      push_low = row_low;
      push_high = row_high;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_tail] <= {push_high, push_low};
      fifo_side[fifo_tail] <= read_inflight ? read_side : row_side;
      fifo_row[fifo_tail] <= read_inflight ? read_row : row_index;
      fifo_last[fifo_tail] <= read_inflight ? read_last : row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      fifo_tail <= fifo_tail + {1'b0, push};
      fifo_head <= fifo_head + {1'b0, pop};
      fifo_count <= fifo_count + {2'b00, push} - {2'b00, pop};
    end
  end

  assign write_valid = fifo_count != 3'd0;
  assign write_address = {ring, fifo_side[fifo_head], fifo_row[fifo_head]};
  assign write_data = fifo_data[fifo_head];

  // flags, the cycle after the write is accepted
  always_ff @(posedge clk) begin
    if (reset) begin
      side_first <= '0;
      side_done <= '0;
      done <= 1'b0;
    end else begin
      side_first <= (pop && fifo_row[fifo_head] == 5'd0) ? (4'd1 << fifo_side[fifo_head]) : 4'd0;
      side_done <= (pop && fifo_last[fifo_head]) ? (4'd1 << fifo_side[fifo_head]) : 4'd0;
      done <= pop & fifo_last[fifo_head] & (fifo_side[fifo_head] == last_side);
    end
  end

  // allocation port
  assign alloc_valid = corner_alloc | row_alloc;
  assign alloc_pair = corner_alloc ? corner_pair : s4_pair;
  assign alloc_position[0] = corner_alloc ? corner_position(is_triangle, corner_first) : s4_position[0];
  assign alloc_position[1] = corner_alloc ? corner_position(is_triangle, corner_second) : s4_position[1];

  // phases
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:
          if (task_fire && task_lookup != 4'd0)
            phase <= LOOKUP;
          else if (task_fire)
            phase <= CORNER;
        LOOKUP:
          if (lookups_finished)
            phase <= CORNER;
        CORNER:
          if (corners_settled)
            phase <= ROWS;
        ROWS:
          if (side_end && row_final)
            phase <= FINISH;
        default:
          if (fifo_count == 3'd0 && !write_pending && !read_inflight)
            phase <= IDLE;
      endcase
    end
  end

endmodule
