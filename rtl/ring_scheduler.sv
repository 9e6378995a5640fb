// Splits each decoded patch into its edge task, generation tasks and stitch
// jobs, and hands them out in order. A patch is taken when the allocator
// reaches its tag, so at most two are in flight, one allocating and one
// still stitching. Two streams walk the rings, one for generation and one
// for stitching, and offer each task to a lane with room, which keeps the
// tasks it holds in order. The 16 ring slots open in order and close when
// their last reader is done, and the scheduler keeps their side flags and
// the window's oldest sequence number.
module ring_scheduler
  import vsu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        patch_valid,
  output logic                        patch_ready,
  input  patch_t                      patch,
  output logic                        edge_valid,
  input  logic                        edge_ready,
  output patch_t                      edge_patch,
  output ring_slot_t                  edge_ring,
  output logic                        edge_tag,
  input  logic [3:0]                  edge_side_first,
  input  logic [3:0]                  edge_side_done,
  input  logic                        edge_done,
  input  logic                        edge_oldest_valid,
  input  seq_t                        edge_oldest,
  output logic [LANES-1:0]            gen_valid,
  input  logic [LANES-1:0]            gen_ready,
  output gen_task_t                   gen_task,
  input  logic [LANES-1:0]            gen_first,
  input  logic [LANES-1:0]            gen_done,
  output logic [LANES-1:0]            stitch_valid,
  input  logic [LANES-1:0]            stitch_ready,
  output stitch_job_t                 stitch_job,
  input  logic [LANES-1:0]            stitch_done,
  output logic [RING_SLOTS-1:0][3:0]  side_first,
  output logic [RING_SLOTS-1:0][3:0]  side_done,
  output logic                        alloc_close,
  input  logic                        alloc_tag,
  input  seq_t                        next_seq,
  output logic                        oldest_valid,
  output seq_t                        oldest_seq,
  output logic                        edge_is_oldest,
  output logic [LANES-1:0]            lane_is_oldest,
  output logic                        patch_done
);

  typedef struct packed {
    logic is_triangle;
    logic clockwise;
    factor_t [3:0] edge_factor;
    factor_t [1:0] inside_factor;
    logic [5:0] rings;
    logic close;
  } record_t;

  typedef logic [4:0] slot_pointer_t;

  // patches in flight, by tag
  logic accept_tag;
  logic oldest_tag;
  logic [1:0] in_flight;
  logic [1:0] closed;
  logic [1:0] patch_culled;
  logic [1:0] stitch_waiting;
  record_t record [2];
  record_t patch_record;
  ring_slot_t [1:0] patch_base_slot;
  logic [1:0][5:0] opened_ring;
  logic pending_new_draw;
  logic stitch_start;
  logic stitch_start_tag;

  // ring slots
  slot_pointer_t head;
  slot_pointer_t tail;
  logic slots_full;
  logic [RING_SLOTS-1:0] slot_open;
  seq_t [RING_SLOTS-1:0] slot_oldest;
  logic [RING_SLOTS-1:0][3:0] slot_readers;

  assign slots_full = head[3:0] == tail[3:0] && head[4] != tail[4];

  // acceptance and the edge task
  logic accept_open;
  logic accept;
  logic edge_open;
  logic edge_active;
  ring_slot_t edge_slot;
  logic [2:0] patch_sides;

  assign accept_open = !in_flight[accept_tag] && alloc_tag == accept_tag;
  assign edge_valid = patch_valid && !patch.culled && accept_open && !slots_full;
  assign patch_ready = accept_open && (patch.culled || (!slots_full && edge_ready));
  assign accept = patch_valid && patch_ready;
  assign edge_open = accept && !patch.culled;
  assign edge_ring = head[3:0];
  assign edge_tag = accept_tag;
  assign patch_sides = patch.is_triangle ? 3'd3 : 3'd4;

  // a culled patch that starts a draw passes its new-draw bit on, so the table is still cleared
  always_comb begin
    edge_patch = patch;
    edge_patch.new_draw = patch.new_draw || pending_new_draw;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_tag <= 1'b0;
      oldest_tag <= 1'b0;
      in_flight <= '0;
      closed <= '0;
      stitch_waiting <= '0;
      pending_new_draw <= 1'b0;
      edge_active <= 1'b0;
    end else begin
      if (accept) begin
        accept_tag <= !accept_tag;
        in_flight[accept_tag] <= 1'b1;
        closed[accept_tag] <= 1'b0;
        stitch_waiting[accept_tag] <= !patch.culled;
        pending_new_draw <= patch.culled && (pending_new_draw || patch.new_draw);
      end
      if (edge_open)
        edge_active <= 1'b1;
      else if (edge_done)
        edge_active <= 1'b0;
      if (alloc_close)
        closed[alloc_tag] <= 1'b1;
      if (patch_done) begin
        in_flight[oldest_tag] <= 1'b0;
        oldest_tag <= !oldest_tag;
      end
      if (stitch_start)
        stitch_waiting[stitch_start_tag] <= 1'b0;
    end
  end

  always_comb begin
    patch_record.is_triangle = patch.is_triangle;
    patch_record.clockwise = patch.clockwise;
    patch_record.edge_factor = patch.edge_factor;
    patch_record.inside_factor = patch.inside_factor;
    patch_record.rings = patch.rings;
    patch_record.close = patch.close;
  end

  // Each tag's record loads behind three clock gates, opened when a patch is
  // accepted on that tag.
  localparam int RECORD_LOW_FLOPS = 2 * $bits(factor_t) + 9;
  localparam int RECORD_HIGH_FLOPS = 2 * $bits(factor_t) + 5;
  localparam int RECORD_INSIDE_FLOPS = 2 * $bits(factor_t);

  for (genvar t = 0; t < 2; t++) begin : g_record
    logic record_enable;
    logic low_clk;
    logic high_clk;
    logic inside_clk;
    logic is_triangle;
    logic clockwise;
    factor_t [1:0] edge_factor_low;
    factor_t [1:0] edge_factor_high;
    factor_t [1:0] inside_factor;
    logic [5:0] rings;
    logic close;
    logic culled;
    ring_slot_t base_slot;

    assign record_enable = accept && accept_tag == 1'(t);

    vsu_clock_gate #(.DRIVE(gate_drive(RECORD_LOW_FLOPS))) u_low_clock_gate (
      .clk      (clk),
      .enable   (record_enable),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(low_clk)
    );

    vsu_clock_gate #(.DRIVE(gate_drive(RECORD_HIGH_FLOPS))) u_high_clock_gate (
      .clk      (clk),
      .enable   (record_enable),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(high_clk)
    );

    vsu_clock_gate #(.DRIVE(gate_drive(RECORD_INSIDE_FLOPS))) u_inside_clock_gate (
      .clk      (clk),
      .enable   (record_enable),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(inside_clk)
    );

    always_ff @(posedge low_clk) begin
      is_triangle <= patch_record.is_triangle;
      clockwise <= patch_record.clockwise;
      edge_factor_low <= patch_record.edge_factor[1:0];
      rings <= patch_record.rings;
      close <= patch_record.close;
    end

    always_ff @(posedge high_clk) begin
      edge_factor_high <= patch_record.edge_factor[3:2];
      culled <= patch.culled;
      base_slot <= head[3:0];
    end

    always_ff @(posedge inside_clk) begin
      inside_factor <= patch_record.inside_factor;
    end

    assign record[t] = {is_triangle, clockwise, edge_factor_high, edge_factor_low, inside_factor, rings, close};
    assign patch_culled[t] = culled;
    assign patch_base_slot[t] = base_slot;
  end

  always_ff @(posedge clk) begin
    if (edge_open)
      edge_slot <= head[3:0];
  end

  // generation stream: ring k of the allocating patch, side by side
  logic gen_busy;
  logic gen_tag;
  logic [5:0] gen_ring;
  logic [1:0] gen_side;
  logic gen_opened;
  ring_slot_t gen_slot;
  logic [6:0] gen_width_x;
  logic [6:0] gen_width_y;
  record_t gen_record;
  logic [1:0] gen_last_side;
  logic gen_last_ring;
  logic gen_open;
  logic [3:0] gen_readers;
  logic [3:0] gen_empty;
  logic [3:0][6:0] gen_points;
  logic [6:0] gen_count;
  logic gen_pending;
  logic gen_issue;
  logic gen_load;
  logic gen_advance;
  logic [6:0] patch_width_y;

  assign gen_record = record[gen_tag];
  assign gen_last_side = gen_record.is_triangle ? 2'd2 : 2'd3;
  assign gen_last_ring = gen_ring == gen_record.rings;
  assign gen_open = gen_busy && !gen_opened && !slots_full;
  assign patch_width_y = patch.is_triangle ? patch.inside_factor[0].count : patch.inside_factor[1].count;

  // points that each side of ring k owns, and the readers of its slot
  logic gen_x_zero;
  logic gen_y_zero;

  assign gen_x_zero = gen_width_x == 7'd0;
  assign gen_y_zero = gen_width_y == 7'd0;

  always_comb begin
    gen_points[0] = !gen_x_zero ? gen_width_x : 7'(gen_y_zero);
    gen_points[1] = !gen_y_zero ? gen_width_y : 7'(!gen_x_zero);
    gen_points[2] = (!gen_x_zero && !gen_y_zero) ? gen_width_x : 7'd0;
    gen_points[3] = !gen_y_zero ? (gen_x_zero ? 7'd1 : gen_width_y) : 7'd0;
    gen_empty[0] = gen_x_zero && !gen_y_zero;
    gen_empty[1] = gen_x_zero && gen_y_zero;
    gen_empty[2] = gen_x_zero || gen_y_zero;
    gen_empty[3] = gen_record.is_triangle || gen_y_zero;
    if (gen_last_ring)
      gen_readers = (gen_record.is_triangle ? 4'd3 : 4'd4) + 4'(gen_record.close);
    else
      gen_readers = gen_record.is_triangle ? 4'd6 : 4'd8;
  end

  assign gen_count = gen_points[gen_side];
  assign gen_load = gen_busy && gen_opened && gen_count != 7'd0 && (!gen_pending || gen_issue);
  assign gen_advance = gen_load || (gen_busy && gen_opened && gen_count == 7'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      gen_busy <= 1'b0;
    end else if (accept && !patch.culled && patch.rings != 6'd0) begin
      gen_busy <= 1'b1;
    end else if (gen_advance && gen_side == gen_last_side && gen_last_ring) begin
      gen_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      gen_tag <= accept_tag;
      gen_ring <= 6'd1;
      gen_side <= 2'd0;
      gen_opened <= 1'b0;
      gen_width_x <= patch.inside_factor[0].count - 7'd2;
      gen_width_y <= patch_width_y - 7'd2;
    end else if (gen_open) begin
      gen_opened <= 1'b1;
      gen_slot <= head[3:0];
    end else if (gen_advance) begin
      if (gen_side == gen_last_side) begin
        gen_ring <= gen_ring + 6'd1;
        gen_side <= 2'd0;
        gen_opened <= 1'b0;
        gen_width_x <= gen_width_x - 7'd2;
        gen_width_y <= gen_width_y - 7'd2;
      end else begin
        gen_side <= gen_side + 2'd1;
      end
    end
  end

  // generation task register
  logic [LANES-1:0] gen_issued;
  logic [LANES-1:0] gen_free;
  logic [LANES-1:0] gen_pick;
  logic [LANES-1:0] gen_idle;
  logic [LANES-1:0] gen_idle_ready;

  // an idle lane first, as for stitch jobs
  assign gen_idle_ready = gen_ready & gen_idle;
  assign gen_free = (gen_idle_ready != '0) ? gen_idle_ready : gen_ready;
  assign gen_pick = gen_free & -gen_free;
  assign gen_issue = gen_pending && gen_ready != '0;
  assign gen_valid = gen_pending ? gen_pick : '0;
  assign gen_issued = gen_issue ? gen_pick : '0;

  always_ff @(posedge clk) begin
    if (reset)
      gen_pending <= 1'b0;
    else if (gen_load)
      gen_pending <= 1'b1;
    else if (gen_issue)
      gen_pending <= 1'b0;
  end

  gen_task_t gen_task_next;

  always_comb begin
    gen_task_next.tag = gen_tag;
    gen_task_next.is_triangle = gen_record.is_triangle;
    gen_task_next.ring = gen_slot;
    gen_task_next.side = gen_side;
    gen_task_next.count = gen_count;
    gen_task_next.ring_index = gen_ring;
    if (gen_record.is_triangle) begin
      gen_task_next.along = gen_record.inside_factor[0];
      gen_task_next.across = gen_record.inside_factor[0];
    end else if (gen_side[0]) begin
      gen_task_next.along = gen_record.inside_factor[1];
      gen_task_next.across = gen_record.inside_factor[0];
    end else begin
      gen_task_next.along = gen_record.inside_factor[0];
      gen_task_next.across = gen_record.inside_factor[1];
    end
  end

  // two gates, the across factor on the second
  localparam int GEN_ACROSS_FLOPS = $bits(factor_t);
  localparam int GEN_HEAD_FLOPS = $bits(gen_task_t) - GEN_ACROSS_FLOPS;

  logic gen_head_clk;
  logic gen_across_clk;
  logic [GEN_HEAD_FLOPS-1:0] gen_task_head;
  factor_t gen_task_across;

  vsu_clock_gate #(.DRIVE(gate_drive(GEN_HEAD_FLOPS))) u_gen_head_clock_gate (
    .clk      (clk),
    .enable   (gen_load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(gen_head_clk)
  );

  vsu_clock_gate #(.DRIVE(gate_drive(GEN_ACROSS_FLOPS))) u_gen_across_clock_gate (
    .clk      (clk),
    .enable   (gen_load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(gen_across_clk)
  );

  always_ff @(posedge gen_head_clk) begin
    gen_task_head <= gen_task_next[$bits(gen_task_t)-1:GEN_ACROSS_FLOPS];
  end

  always_ff @(posedge gen_across_clk) begin
    gen_task_across <= gen_task_next.across;
  end

  assign gen_task = {gen_task_head, gen_task_across};

  // generation lanes: the tasks each lane holds, in issue order, as many as
  // a point generator takes
  localparam int LANE_TASKS = 2;

  typedef logic [4:0] task_number_t;

  typedef struct packed {
    task_number_t number;
    ring_slot_t slot;
    logic [1:0] side;
  } held_task_t;

  task_number_t issue_number;
  held_task_t issued_task;
  held_task_t [LANES-1:0][LANE_TASKS-1:0] gen_held;
  logic [LANES-1:0][1:0] gen_held_count;
  logic [LANES-1:0] gen_head_valid;

  assign issued_task.number = issue_number;
  assign issued_task.slot = gen_task.ring;
  assign issued_task.side = gen_task.side;

  always_ff @(posedge clk) begin
    if (reset)
      issue_number <= '0;
    else if (gen_issue)
      issue_number <= issue_number + 5'd1;
  end

  // Done pulses come back in the order the lane took its tasks, and the
  // flags of a lane always belong to the oldest task it holds.
  for (genvar i = 0; i < LANES; i++) begin : g_gen_lane
    logic [1:0] place;

    assign place = gen_held_count[i] - 2'(gen_done[i]);
    assign gen_idle[i] = gen_held_count[i] == 2'd0;
    assign gen_head_valid[i] = gen_held_count[i] != 2'd0;

    always_ff @(posedge clk) begin
      if (reset)
        gen_held_count[i] <= '0;
      else
        gen_held_count[i] <= gen_held_count[i] + 2'(gen_issued[i]) - 2'(gen_done[i]);
    end

    for (genvar k = 0; k < LANE_TASKS; k++) begin : g_held
      held_task_t above;

      if (k + 1 < LANE_TASKS) begin : g_shift
        assign above = gen_held[i][k + 1];
      end else begin : g_top
        assign above = gen_held[i][k];
      end

      always_ff @(posedge clk) begin
        if (gen_issued[i] && place == 2'(k))
          gen_held[i][k] <= issued_task;
        else if (gen_done[i])
          gen_held[i][k] <= above;
      end
    end
  end

  // Credit reserve: the lane whose oldest task was issued before every other
  // lane's oldest task. A lane holds two tasks at most, so a five-bit issue
  // number compares correctly across its wrap. The choice is registered, and
  // a lane whose oldest task changed in the cycle before sits out that cycle,
  // because the registered choice still describes its previous task.
  logic [LANES-1:0] head_oldest;
  logic [LANES-1:0] head_moved;

  for (genvar i = 0; i < LANES; i++) begin : g_oldest
    logic [LANES-1:0] beaten;

    for (genvar j = 0; j < LANES; j++) begin : g_other
      task_number_t distance;

      assign distance = gen_held[i][0].number - gen_held[j][0].number;
      assign beaten[j] = j != i && gen_head_valid[j] && distance != '0 && !distance[4];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head_oldest[i] <= 1'b0;
        head_moved[i] <= 1'b0;
      end else begin
        head_oldest[i] <= gen_head_valid[i] && beaten == '0;
        head_moved[i] <= gen_done[i] || (gen_issued[i] && gen_idle[i]);
      end
    end

    assign lane_is_oldest[i] = !edge_active && head_oldest[i] && !head_moved[i];
  end

  assign edge_is_oldest = edge_active;

  // allocation order
  logic generation_idle;
  logic [LANES-1:0] gen_holding;

  // a task whose done pulse is in this cycle counts as finished
  for (genvar i = 0; i < LANES; i++) begin : g_holding
    assign gen_holding[i] = gen_held_count[i] != 2'(gen_done[i]);
  end

  assign generation_idle = !gen_busy && !gen_pending && gen_holding == '0;
  assign alloc_close = in_flight[alloc_tag] && !closed[alloc_tag]
                       && (patch_culled[alloc_tag] || ((!edge_active || edge_done) && generation_idle));

  always_ff @(posedge clk) begin
    if (reset) begin
      opened_ring <= '0;
    end else begin
      if (accept)
        opened_ring[accept_tag] <= 6'd0;
      if (gen_open)
        opened_ring[gen_tag] <= gen_ring;
    end
  end

  // stitch stream: jobs (k, s) of each patch in order, then its close job
  logic stitch_busy;
  logic stitch_tag;
  logic stitch_record_tag;
  record_t stitch_record;
  logic [5:0] stitch_ring;
  logic [1:0] stitch_side;
  logic stitch_closing;
  logic stitch_first;
  ring_slot_t outer_slot;
  ring_slot_t inner_slot;
  logic [6:0] outer_width_x;
  logic [6:0] outer_width_y;
  logic [6:0] inner_width_x;
  logic [6:0] inner_width_y;
  logic [1:0] stitch_last_side;
  logic stitch_ring_ready;
  logic stitch_pending;
  logic stitch_issue;
  logic stitch_load;
  logic [6:0] start_width_x;
  logic [6:0] start_width_y;

  assign stitch_start_tag = stitch_waiting[oldest_tag] ? oldest_tag : !oldest_tag;
  assign stitch_start = !stitch_busy && stitch_waiting != 2'b00;
  assign stitch_record_tag = stitch_busy ? stitch_tag : stitch_start_tag;
  assign stitch_record = record[stitch_record_tag];
  assign stitch_last_side = stitch_record.is_triangle ? 2'd2 : 2'd3;
  assign stitch_ring_ready = opened_ring[stitch_tag] >= stitch_ring;
  assign stitch_load = stitch_busy && stitch_ring_ready && (!stitch_pending || stitch_issue);

  // a patch with no inner ring closes ring 0, whose widths are all 1
  always_comb begin
    start_width_x = stitch_record.inside_factor[0].count;
    if (stitch_record.is_triangle)
      start_width_y = stitch_record.inside_factor[0].count;
    else
      start_width_y = stitch_record.inside_factor[1].count;
    if (stitch_record.rings != 6'd0) begin
      start_width_x = start_width_x - 7'd2;
      start_width_y = start_width_y - 7'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stitch_busy <= 1'b0;
    end else if (stitch_start) begin
      stitch_busy <= 1'b1;
    end else if (stitch_load) begin
      if (stitch_closing)
        stitch_busy <= 1'b0;
      else if (stitch_side == stitch_last_side && stitch_ring == stitch_record.rings && !stitch_record.close)
        stitch_busy <= 1'b0;
    end
  end

  // Ring counter and side stay on multiplexers, since they decide their own
  // advance.
  logic ring_advance;

  assign ring_advance = stitch_load && !stitch_closing && stitch_side == stitch_last_side
                        && stitch_ring != stitch_record.rings;

  always_ff @(posedge clk) begin
    if (stitch_start) begin
      stitch_tag <= stitch_start_tag;
      stitch_ring <= stitch_record.rings == 6'd0 ? 6'd0 : 6'd1;
      stitch_side <= 2'd0;
      stitch_closing <= stitch_record.rings == 6'd0;
    end else if (stitch_load && !stitch_closing) begin
      if (stitch_side != stitch_last_side) begin
        stitch_side <= stitch_side + 2'd1;
      end else if (stitch_ring == stitch_record.rings) begin
        stitch_closing <= 1'b1;
      end else begin
        stitch_ring <= stitch_ring + 6'd1;
        stitch_side <= 2'd0;
      end
    end
  end

  // ring word, loaded at the start of a patch and on each ring advance
  localparam int RING_WORD_FLOPS = 1 + 2 * $bits(ring_slot_t) + 14;
  localparam int OUTER_WIDTH_FLOPS = 14;

  logic ring_word_clk;
  logic outer_width_clk;

  vsu_clock_gate #(.DRIVE(gate_drive(RING_WORD_FLOPS))) u_ring_word_clock_gate (
    .clk      (clk),
    .enable   (stitch_start || ring_advance),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(ring_word_clk)
  );

  vsu_clock_gate #(.DRIVE(gate_drive(OUTER_WIDTH_FLOPS))) u_outer_width_clock_gate (
    .clk      (clk),
    .enable   (ring_advance),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(outer_width_clk)
  );

  always_ff @(posedge ring_word_clk) begin
    stitch_first <= stitch_start;
    outer_slot <= stitch_start ? patch_base_slot[stitch_start_tag] : inner_slot;
    inner_slot <= stitch_start ? patch_base_slot[stitch_start_tag] + ring_slot_t'(stitch_record.rings != 6'd0)
                               : inner_slot + 4'd1;
    inner_width_x <= stitch_start ? start_width_x : inner_width_x - 7'd2;
    inner_width_y <= stitch_start ? start_width_y : inner_width_y - 7'd2;
  end

  always_ff @(posedge outer_width_clk) begin
    outer_width_x <= inner_width_x;
    outer_width_y <= inner_width_y;
  end

  // stitch job descriptor
  stitch_job_t job;
  logic [1:0] side;
  logic [1:0] next_side;
  logic along_y;
  factor_t along;
  factor_t edge_key;
  logic x_zero;
  logic y_zero;

  assign side = stitch_side;
  assign next_side = (side == stitch_last_side) ? 2'd0 : side + 2'd1;
  assign along_y = !stitch_record.is_triangle && side[0];
  assign along = along_y ? stitch_record.inside_factor[1] : stitch_record.inside_factor[0];
  assign x_zero = inner_width_x == 7'd0;
  assign y_zero = inner_width_y == 7'd0;

  always_comb begin
    case (side)
      2'd0: edge_key = stitch_record.edge_factor[0];
      2'd1: edge_key = stitch_record.edge_factor[1];
      2'd2: edge_key = stitch_record.edge_factor[2];
      default: edge_key = stitch_record.edge_factor[3];
    endcase
  end

  always_comb begin
    job = '0;
    job.tag = stitch_tag;
    job.clockwise = stitch_record.clockwise;

    if (!stitch_closing) begin
      job.outer.ring = outer_slot;
      job.inner.ring = inner_slot;
      job.outer.offset = stitch_ring - 6'd1;
      job.inner.offset = stitch_ring;

      // outer chain: side s of ring k - 1 and its end corner
      job.outer.first.side = side;
      job.outer.second.side = next_side;
      job.outer.second.count = 7'd1;
      if (stitch_first) begin
        job.outer.first.count = edge_key.count;
        job.outer.key = edge_key;
      end else begin
        job.outer.first.count = along_y ? outer_width_y : outer_width_x;
        job.outer.key = along;
      end

      // inner chain: side s of ring k, or its line or centre point
      job.inner.key = along;
      if (!x_zero && !y_zero) begin
        job.inner.first.side = side;
        job.inner.first.count = along_y ? inner_width_y : inner_width_x;
        job.inner.second.side = next_side;
        job.inner.second.count = 7'd1;
      end else if (x_zero && !y_zero) begin
        job.inner.key = stitch_record.inside_factor[1];
        job.inner.first.side = side[1] ? 2'd3 : 2'd1;
        job.inner.first.count = (side == 2'd1) ? inner_width_y : 7'd1;
        if (side == 2'd1) begin
          job.inner.second.side = 2'd3;
          job.inner.second.count = 7'd1;
        end else if (side == 2'd3) begin
          job.inner.second.side = 2'd1;
          job.inner.second.start = 6'(inner_width_y - 7'd1);
          job.inner.second.down = 1'b1;
          job.inner.second.count = inner_width_y;
        end
      end else if (!x_zero && y_zero) begin
        job.inner.key = stitch_record.inside_factor[0];
        job.inner.first.side = (side == 2'd1 || side == 2'd2) ? 2'd1 : 2'd0;
        job.inner.first.count = (side == 2'd0) ? inner_width_x : 7'd1;
        if (side == 2'd0) begin
          job.inner.second.side = 2'd1;
          job.inner.second.count = 7'd1;
        end else if (side == 2'd2) begin
          job.inner.second.side = 2'd0;
          job.inner.second.start = 6'(inner_width_x - 7'd1);
          job.inner.second.down = 1'b1;
          job.inner.second.count = inner_width_x;
        end
      end else begin
        job.inner.first.count = 7'd1;
      end
    end else begin
      // close job on ring K, both chains on its slot
      job.outer.ring = inner_slot;
      job.inner.ring = inner_slot;
      job.outer.offset = stitch_ring;
      job.inner.offset = stitch_ring;
      job.outer.second.count = 7'd1;
      job.inner.first.count = 7'd1;
      if (stitch_record.is_triangle) begin
        job.outer.key = stitch_record.inside_factor[0];
        job.inner.key = stitch_record.inside_factor[0];
        job.outer.first.count = 7'd1;
        job.outer.second.side = 2'd1;
        job.inner.first.side = 2'd2;
      end else if (inner_width_x == 7'd1) begin
        job.outer.key = stitch_record.inside_factor[1];
        job.inner.key = stitch_record.inside_factor[1];
        job.outer.first.side = 2'd1;
        job.outer.first.count = inner_width_y;
        job.outer.second.side = 2'd2;
        job.inner.second.side = 2'd3;
        job.inner.second.start = 6'(inner_width_y - 7'd1);
        job.inner.second.down = 1'b1;
        job.inner.second.count = inner_width_y;
      end else begin
        job.outer.key = stitch_record.inside_factor[0];
        job.inner.key = stitch_record.inside_factor[0];
        job.outer.first.count = inner_width_x;
        job.outer.second.side = 2'd1;
        job.inner.first.side = 2'd3;
        job.inner.second.side = 2'd2;
        job.inner.second.start = 6'(inner_width_x - 7'd1);
        job.inner.second.down = 1'b1;
        job.inner.second.count = inner_width_x;
      end
    end
  end

  // stitch job register
  logic [LANES-1:0] stitch_free;
  logic [LANES-1:0] stitch_pick;
  logic [LANES-1:0] stitch_issued;
  logic [LANES-1:0] stitch_idle;
  logic [LANES-1:0] idle_ready;

  // Idle lanes are served first, so that work spreads over the lanes before
  // it queues behind a running job.
  assign idle_ready = stitch_ready & stitch_idle;
  assign stitch_free = (idle_ready != '0) ? idle_ready : stitch_ready;
  assign stitch_pick = stitch_free & -stitch_free;
  assign stitch_issue = stitch_pending && stitch_ready != '0;
  assign stitch_valid = stitch_pending ? stitch_pick : '0;
  assign stitch_issued = stitch_issue ? stitch_pick : '0;

  always_ff @(posedge clk) begin
    if (reset)
      stitch_pending <= 1'b0;
    else if (stitch_load)
      stitch_pending <= 1'b1;
    else if (stitch_issue)
      stitch_pending <= 1'b0;
  end

  // Two gates. The start, down and count fields that are always constant are
  // trimmed by synthesis, so the gates drive 46 and 58 flops.
  localparam int JOB_INNER_BITS = $bits(stream_t);
  localparam int JOB_OUTER_FLOPS = 46;
  localparam int JOB_INNER_FLOPS = 58;

  logic job_outer_clk;
  logic job_inner_clk;
  logic [$bits(stitch_job_t)-JOB_INNER_BITS-1:0] stitch_job_outer;
  stream_t stitch_job_inner;

  vsu_clock_gate #(.DRIVE(gate_drive(JOB_OUTER_FLOPS))) u_job_outer_clock_gate (
    .clk      (clk),
    .enable   (stitch_load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(job_outer_clk)
  );

  vsu_clock_gate #(.DRIVE(gate_drive(JOB_INNER_FLOPS))) u_job_inner_clock_gate (
    .clk      (clk),
    .enable   (stitch_load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(job_inner_clk)
  );

  always_ff @(posedge job_outer_clk) begin
    stitch_job_outer <= job[$bits(stitch_job_t)-1:JOB_INNER_BITS];
  end

  always_ff @(posedge job_inner_clk) begin
    stitch_job_inner <= job.inner;
  end

  assign stitch_job = {stitch_job_outer, stitch_job_inner};

  // stitch lanes: the jobs each lane holds, in issue order, as many as a
  // stitcher takes
  localparam int LANE_JOBS = 4;

  typedef struct packed {
    logic tag;
    ring_slot_t outer;
    ring_slot_t inner;
  } held_job_t;

  held_job_t issued_job;
  held_job_t [LANES-1:0][LANE_JOBS-1:0] stitch_held;
  logic [LANES-1:0][2:0] stitch_held_count;
  logic [LANES-1:0] retire;
  logic [LANES-1:0] lane_on_oldest;

  assign issued_job.tag = stitch_job.tag;
  assign issued_job.outer = stitch_job.outer.ring;
  assign issued_job.inner = stitch_job.inner.ring;

  // Done pulses come back in the order the lane took its jobs. The oldest
  // held job retires in the cycle after its pulse, when the stitcher can
  // already take a new job, and the others move down.
  for (genvar i = 0; i < LANES; i++) begin : g_stitch_lane
    logic [2:0] place;
    logic [LANE_JOBS-1:0] oldest_held;

    assign place = stitch_held_count[i] - 3'(retire[i]);
    assign stitch_idle[i] = stitch_held_count[i] == 3'd0;

    always_ff @(posedge clk) begin
      if (reset)
        stitch_held_count[i] <= '0;
      else
        stitch_held_count[i] <= stitch_held_count[i] + 3'(stitch_issued[i]) - 3'(retire[i]);
    end

    for (genvar k = 0; k < LANE_JOBS; k++) begin : g_held
      held_job_t above;

      if (k + 1 < LANE_JOBS) begin : g_shift
        assign above = stitch_held[i][k + 1];
      end else begin : g_top
        assign above = stitch_held[i][k];
      end

      always_ff @(posedge clk) begin
        if (stitch_issued[i] && place == 3'(k))
          stitch_held[i][k] <= issued_job;
        else if (retire[i])
          stitch_held[i][k] <= above;
      end

      assign oldest_held[k] = stitch_held_count[i] > 3'(k) && stitch_held[i][k].tag == oldest_tag;
    end

    always_ff @(posedge clk) begin
      if (reset)
        retire[i] <= 1'b0;
      else
        retire[i] <= stitch_done[i];
    end

    assign lane_on_oldest[i] = oldest_held != '0;
  end

  // patch order
  logic oldest_stitching;

  assign oldest_stitching = stitch_waiting[oldest_tag]
                            || (stitch_busy && stitch_tag == oldest_tag)
                            || (stitch_pending && stitch_job.tag == oldest_tag)
                            || lane_on_oldest != '0;

  assign patch_done = in_flight[oldest_tag] && closed[oldest_tag] && !oldest_stitching;

  // ring slot state
  logic open_slot;
  logic [3:0] open_readers;
  logic [3:0] open_empty;
  logic [RING_SLOTS-1:0] release_slot;
  logic [RING_SLOTS-1:0] free_slot;
  logic [RING_SLOTS-1:0] opening;

  // the edge task and the generation stream never open a slot in the same cycle
  assign open_slot = edge_open || gen_open;

  always_comb begin
    if (edge_open) begin
      open_readers = (patch.rings != 6'd0) ? 4'(patch_sides) : 4'd1;
      open_empty = {patch.is_triangle, 3'b000};
    end else begin
      open_readers = gen_readers;
      open_empty = gen_empty;
    end
  end

  for (genvar r = 0; r < RING_SLOTS; r++) begin : g_slot
    logic [LANES-1:0] reading;
    logic [3:0] release_count;

    for (genvar i = 0; i < LANES; i++) begin : g_reader
      assign reading[i] = retire[i]
                          && (stitch_held[i][0].outer == ring_slot_t'(r) || stitch_held[i][0].inner == ring_slot_t'(r));
    end

    always_comb begin
      release_count = '0;
      for (int i = 0; i < LANES; i++)
        release_count = release_count + 4'(reading[i]);
    end

    assign opening[r] = open_slot && head[3:0] == ring_slot_t'(r);
    assign release_slot[r] = reading != '0;
    assign free_slot[r] = release_slot[r] && slot_readers[r] == release_count;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_open[r] <= 1'b0;
        slot_readers[r] <= '0;
      end else if (opening[r]) begin
        slot_open[r] <= 1'b1;
        slot_readers[r] <= open_readers;
      end else if (release_slot[r]) begin
        slot_open[r] <= !free_slot[r];
        slot_readers[r] <= slot_readers[r] - release_count;
      end
    end

    for (genvar s = 0; s < 4; s++) begin : g_side
      logic [LANES-1:0] lane_writes;
      logic set_first;
      logic set_done;

      for (genvar i = 0; i < LANES; i++) begin : g_lane
        assign lane_writes[i] = gen_held[i][0].slot == ring_slot_t'(r) && gen_held[i][0].side == 2'(s);
      end

      assign set_first = (edge_slot == ring_slot_t'(r) && edge_side_first[s]) || (lane_writes & gen_first) != '0;
      assign set_done = (edge_slot == ring_slot_t'(r) && edge_side_done[s]) || (lane_writes & gen_done) != '0;

      always_ff @(posedge clk) begin
        if (reset) begin
          side_first[r][s] <= 1'b0;
          side_done[r][s] <= 1'b0;
        end else if (opening[r]) begin
          side_first[r][s] <= open_empty[s];
          side_done[r][s] <= open_empty[s];
        end else begin
          side_first[r][s] <= side_first[r][s] || set_first;
          side_done[r][s] <= side_done[r][s] || set_done;
        end
      end
    end

    // Sequence number of the slot: the allocator's next number when the slot
    // opens, lowered to the oldest shared slot when the edge task reports
    // one. The lowering wins when both come in one cycle.
    logic lowering;
    logic seq_clk;
    seq_t slot_seq;

    assign lowering = edge_oldest_valid && edge_slot == ring_slot_t'(r);

    vsu_clock_gate #(.DRIVE(gate_drive(SEQ_W))) u_seq_clock_gate (
      .clk      (clk),
      .enable   (opening[r] || lowering),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(seq_clk)
    );

    always_ff @(posedge seq_clk) begin
      slot_seq <= lowering ? edge_oldest : next_seq;
    end

    assign slot_oldest[r] = slot_seq;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (open_slot)
        head <= head + 5'd1;
      if (head != tail && !slot_open[tail[3:0]])
        tail <= tail + 5'd1;
    end
  end

  // window: the oldest open slot, or a younger ring 0 that reuses older slots
  logic lowered_valid;
  ring_slot_t lowered_slot;
  seq_t lowered_seq;
  seq_t tail_seq;
  seq_t lowered_age;
  logic lowered_older;

  always_ff @(posedge clk) begin
    if (reset)
      lowered_valid <= 1'b0;
    else if (edge_oldest_valid)
      lowered_valid <= 1'b1;
    else if (free_slot[lowered_slot])
      lowered_valid <= 1'b0;
  end

  logic lowered_clk;

  vsu_clock_gate #(.DRIVE(gate_drive($bits(ring_slot_t) + SEQ_W))) u_lowered_clock_gate (
    .clk      (clk),
    .enable   (edge_oldest_valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(lowered_clk)
  );

  always_ff @(posedge lowered_clk) begin
    lowered_slot <= edge_slot;
    lowered_seq <= edge_oldest;
  end

  assign tail_seq = slot_oldest[tail[3:0]];
  assign lowered_age = tail_seq - lowered_seq;
  assign lowered_older = lowered_valid && lowered_age != '0 && !lowered_age[SEQ_W-1];

  always_ff @(posedge clk) begin
    if (reset)
      oldest_valid <= 1'b0;
    else
      oldest_valid <= head != tail;
  end

  always_ff @(posedge clk) begin
    oldest_seq <= lowered_older ? lowered_seq : tail_seq;
  end

endmodule
