// Splits each decoded patch into its edge task, generation tasks and stitch
// jobs, and hands them out in order. A patch is taken when the allocator
// reaches its tag, so at most two are in flight, one allocating and one
// still stitching. Two small streams walk the rings, one for generation and
// one for stitching, each with a one-entry register that any free lane can
// take. The 16 ring slots open in order and close when their last reader is
// done, and the scheduler keeps their side flags and the window's oldest
// sequence number.
module ring_scheduler
  import vsu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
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

  // Three patch records are used in turn. The tag seen outside is the
  // patch's parity, which the allocator and the triangle queue also keep.
  localparam int PATCHES = 3;

  typedef logic [1:0] patch_index_t;

  function automatic patch_index_t following(patch_index_t index);
    return (index == 2'(PATCHES - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // patches in flight
  patch_index_t accept_index;
  patch_index_t alloc_index;
  patch_index_t oldest_index;
  logic accept_tag;
  logic oldest_tag;
  logic [PATCHES-1:0] in_flight;
  logic [PATCHES-1:0] closed;
  logic [PATCHES-1:0] patch_culled;
  logic [PATCHES-1:0] patch_tag;
  logic [PATCHES-1:0] stitch_waiting;
  record_t record [PATCHES];
  record_t patch_record;
  ring_slot_t [PATCHES-1:0] base_slot;
  logic [PATCHES-1:0][5:0] opened_ring;
  logic pending_new_draw;
  logic stitch_start;
  logic stitch_skip;
  patch_index_t stitch_next;

  // ring slots
  slot_pointer_t head;
  slot_pointer_t tail;
  logic slots_full;
  logic [RING_SLOTS-1:0] slot_open;
  seq_t slot_seq [RING_SLOTS];
  logic [RING_SLOTS-1:0][3:0] slot_readers;

  assign slots_full = head[3:0] == tail[3:0] && head[4] != tail[4];

  // acceptance and the edge task
  logic accept_open;
  logic accept;
  logic edge_open;
  logic edge_active;
  ring_slot_t edge_slot;
  logic [2:0] patch_sides;

  assign accept_open = !in_flight[accept_index] && alloc_tag == accept_tag;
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
      accept_index <= '0;
      alloc_index <= '0;
      oldest_index <= '0;
      accept_tag <= 1'b0;
      oldest_tag <= 1'b0;
      in_flight <= '0;
      closed <= '0;
      stitch_waiting <= '0;
      pending_new_draw <= 1'b0;
      edge_active <= 1'b0;
    end else begin
      if (accept) begin
        accept_index <= following(accept_index);
        accept_tag <= !accept_tag;
        in_flight[accept_index] <= 1'b1;
        closed[accept_index] <= 1'b0;
        stitch_waiting[accept_index] <= !patch.culled;
        pending_new_draw <= patch.culled && (pending_new_draw || patch.new_draw);
      end
      if (edge_open)
        edge_active <= 1'b1;
      else if (edge_done)
        edge_active <= 1'b0;
      if (alloc_close) begin
        alloc_index <= following(alloc_index);
        closed[alloc_index] <= 1'b1;
      end
      if (patch_done) begin
        oldest_index <= following(oldest_index);
        oldest_tag <= !oldest_tag;
        in_flight[oldest_index] <= 1'b0;
      end
      if (stitch_start)
        stitch_waiting[stitch_next] <= 1'b0;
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

  always_ff @(posedge clk) begin
    if (accept) begin
      patch_culled[accept_index] <= patch.culled;
      patch_tag[accept_index] <= accept_tag;
      record[accept_index] <= patch_record;
      base_slot[accept_index] <= head[3:0];
    end
    if (edge_open)
      edge_slot <= head[3:0];
  end

  // generation stream: ring k of the allocating patch, side by side
  logic gen_busy;
  logic gen_tag;
  patch_index_t gen_index;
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

  assign gen_record = record[gen_index];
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
      gen_index <= accept_index;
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

  always_ff @(posedge clk) begin
    if (gen_load) begin
      gen_task.tag <= gen_tag;
      gen_task.is_triangle <= gen_record.is_triangle;
      gen_task.ring <= gen_slot;
      gen_task.side <= gen_side;
      gen_task.count <= gen_count;
      gen_task.ring_index <= gen_ring;
      if (gen_record.is_triangle) begin
        gen_task.along <= gen_record.inside_factor[0];
        gen_task.across <= gen_record.inside_factor[0];
      end else if (gen_side[0]) begin
        gen_task.along <= gen_record.inside_factor[1];
        gen_task.across <= gen_record.inside_factor[0];
      end else begin
        gen_task.along <= gen_record.inside_factor[0];
        gen_task.across <= gen_record.inside_factor[1];
      end
    end
  end

  // generation lanes: the tasks each lane holds, in issue order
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
  logic [LANES-1:0][1:0] gen_count_held;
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

    assign place = gen_count_held[i] - 2'(gen_done[i]);
    assign gen_idle[i] = gen_count_held[i] == 2'd0;
    assign gen_head_valid[i] = gen_count_held[i] != 2'd0;

    always_ff @(posedge clk) begin
      if (reset)
        gen_count_held[i] <= '0;
      else
        gen_count_held[i] <= gen_count_held[i] + 2'(gen_issued[i]) - 2'(gen_done[i]);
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

  // credit reserve: the lane whose oldest task was issued before every other
  // lane's oldest task. At most eight tasks are held, so a five-bit issue
  // number compares correctly across its wrap.
  for (genvar i = 0; i < LANES; i++) begin : g_oldest
    logic [LANES-1:0] beaten;

    for (genvar j = 0; j < LANES; j++) begin : g_other
      task_number_t distance;

      assign distance = gen_held[i][0].number - gen_held[j][0].number;
      assign beaten[j] = j != i && gen_head_valid[j] && distance != '0 && !distance[4];
    end

    assign lane_is_oldest[i] = !edge_active && gen_head_valid[i] && beaten == '0;
  end

  assign edge_is_oldest = edge_active;

  // allocation order
  logic generation_idle;
  logic [LANES-1:0] gen_holding;

  // a task or edge task whose done pulse is in this cycle counts as finished
  for (genvar i = 0; i < LANES; i++) begin : g_holding
    assign gen_holding[i] = gen_count_held[i] != 2'(gen_done[i]);
  end

  assign generation_idle = !gen_busy && !gen_pending && gen_holding == '0;
  assign alloc_close = in_flight[alloc_index] && !closed[alloc_index]
                       && (patch_culled[alloc_index] || ((!edge_active || edge_done) && generation_idle));

  always_ff @(posedge clk) begin
    if (reset) begin
      opened_ring <= '0;
    end else begin
      if (accept)
        opened_ring[accept_index] <= 6'd0;
      if (gen_open)
        opened_ring[gen_index] <= gen_ring;
    end
  end

  // stitch stream: jobs (k, s) of each patch in order, then its close job
  logic stitch_busy;
  logic stitch_tag;
  patch_index_t stitch_patch;
  patch_index_t stitch_record_index;
  logic [1:0] stitch_behind;
  logic stitch_candidate;
  logic stitch_near;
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

  // The stream takes patches in order and passes over culled ones. A patch
  // starts only once the patch two ahead of it is done, because its
  // triangles carry that patch's tag.
  assign stitch_candidate = stitch_behind != 2'd0;
  assign stitch_near = stitch_next == oldest_index || stitch_next == following(oldest_index);
  assign stitch_skip = stitch_candidate && patch_culled[stitch_next];
  assign stitch_start = !stitch_busy && stitch_candidate && !patch_culled[stitch_next] && stitch_near;
  assign stitch_record_index = stitch_busy ? stitch_patch : stitch_next;
  assign stitch_record = record[stitch_record_index];
  assign stitch_last_side = stitch_record.is_triangle ? 2'd2 : 2'd3;
  assign stitch_ring_ready = opened_ring[stitch_patch] >= stitch_ring;

  always_ff @(posedge clk) begin
    if (reset) begin
      stitch_next <= '0;
      stitch_behind <= '0;
    end else begin
      if (stitch_start || stitch_skip)
        stitch_next <= following(stitch_next);
      stitch_behind <= stitch_behind + 2'(accept) - 2'(stitch_start || stitch_skip);
    end
  end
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

  always_ff @(posedge clk) begin
    if (stitch_start) begin
      stitch_tag <= patch_tag[stitch_next];
      stitch_patch <= stitch_next;
      stitch_ring <= stitch_record.rings == 6'd0 ? 6'd0 : 6'd1;
      stitch_side <= 2'd0;
      stitch_closing <= stitch_record.rings == 6'd0;
      stitch_first <= 1'b1;
      outer_slot <= base_slot[stitch_next];
      inner_slot <= base_slot[stitch_next] + ring_slot_t'(stitch_record.rings != 6'd0);
      inner_width_x <= start_width_x;
      inner_width_y <= start_width_y;
    end else if (stitch_load && !stitch_closing) begin
      if (stitch_side != stitch_last_side) begin
        stitch_side <= stitch_side + 2'd1;
      end else if (stitch_ring == stitch_record.rings) begin
        stitch_closing <= 1'b1;
      end else begin
        stitch_ring <= stitch_ring + 6'd1;
        stitch_side <= 2'd0;
        stitch_first <= 1'b0;
        outer_slot <= inner_slot;
        inner_slot <= inner_slot + 4'd1;
        outer_width_x <= inner_width_x;
        outer_width_y <= inner_width_y;
        inner_width_x <= inner_width_x - 7'd2;
        inner_width_y <= inner_width_y - 7'd2;
      end
    end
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

  // A lane takes jobs while its stitcher has room, up to three. Idle lanes
  // are served first, so that work spreads over the lanes before it queues.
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

  always_ff @(posedge clk) begin
    if (stitch_load)
      stitch_job <= job;
  end

  // stitch lanes: the jobs each lane holds, in issue order
  localparam int LANE_JOBS = 3;

  typedef struct packed {
    logic tag;
    ring_slot_t outer;
    ring_slot_t inner;
  } held_job_t;

  held_job_t issued_job;
  held_job_t [LANES-1:0][LANE_JOBS-1:0] held;
  logic [LANES-1:0][1:0] held_count;
  logic [LANES-1:0] retire;
  held_job_t [LANES-1:0] retired;
  logic [LANES-1:0] lane_on_oldest;

  assign issued_job.tag = stitch_job.tag;
  assign issued_job.outer = stitch_job.outer.ring;
  assign issued_job.inner = stitch_job.inner.ring;

  // Done pulses come back in the order the lane took its jobs, so the oldest
  // held job retires and the others move down.
  for (genvar i = 0; i < LANES; i++) begin : g_stitch_lane
    logic [1:0] place;
    logic [LANE_JOBS-1:0] oldest_held;

    assign place = held_count[i] - 2'(stitch_done[i]);
    assign stitch_idle[i] = held_count[i] == 2'd0;

    always_ff @(posedge clk) begin
      if (reset)
        held_count[i] <= '0;
      else
        held_count[i] <= held_count[i] + 2'(stitch_issued[i]) - 2'(stitch_done[i]);
    end

    for (genvar k = 0; k < LANE_JOBS; k++) begin : g_held
      held_job_t above;

      if (k + 1 < LANE_JOBS) begin : g_shift
        assign above = held[i][k + 1];
      end else begin : g_top
        assign above = held[i][k];
      end

      always_ff @(posedge clk) begin
        if (stitch_issued[i] && place == 2'(k))
          held[i][k] <= issued_job;
        else if (stitch_done[i])
          held[i][k] <= above;
      end

      assign oldest_held[k] = held_count[i] > 2'(k) && held[i][k].tag == oldest_tag;
    end

    always_ff @(posedge clk) begin
      if (reset)
        retire[i] <= 1'b0;
      else
        retire[i] <= stitch_done[i];
    end

    always_ff @(posedge clk) begin
      retired[i] <= held[i][0];
    end

    assign lane_on_oldest[i] = oldest_held != '0 || (retire[i] && retired[i].tag == oldest_tag);
  end

  // patch order
  logic oldest_stitching;

  assign oldest_stitching = stitch_waiting[oldest_index]
                            || (stitch_busy && stitch_patch == oldest_index)
                            || (stitch_pending && stitch_job.tag == oldest_tag)
                            || lane_on_oldest != '0;

  assign patch_done = in_flight[oldest_index] && closed[oldest_index] && !oldest_stitching;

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
      assign reading[i] = retire[i] && (retired[i].outer == ring_slot_t'(r) || retired[i].inner == ring_slot_t'(r));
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
  end

  always_ff @(posedge clk) begin
    if (open_slot)
      slot_seq[head[3:0]] <= next_seq;
    if (edge_oldest_valid)
      slot_seq[edge_slot] <= edge_oldest;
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

  always_ff @(posedge clk) begin
    if (edge_oldest_valid) begin
      lowered_slot <= edge_slot;
      lowered_seq <= edge_oldest;
    end
  end

  assign tail_seq = slot_seq[tail[3:0]];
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
