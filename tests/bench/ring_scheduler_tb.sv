// Unit testbench of the ring scheduler: stitch jobs against the ring slots they name, with one lane held on a job
`timescale 1ns / 1ps

module ring_scheduler_tb;
  import vsu_pkg::*;

  localparam real PERIOD_NS = 1.25;
  localparam int CYCLE_LIMIT = 20000;

  // ports
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic patch_valid = 1'b0;
  logic patch_ready;
  patch_t patch = '0;
  logic edge_valid;
  logic edge_ready;
  patch_t edge_patch;
  ring_slot_t edge_ring;
  logic edge_tag;
  logic [3:0] edge_side_first = '0;
  logic [3:0] edge_side_done = '0;
  logic edge_done = 1'b0;
  logic [LANES-1:0] gen_valid;
  logic [LANES-1:0] gen_ready;
  gen_task_t gen_task;
  logic [LANES-1:0] gen_first = '0;
  logic [LANES-1:0] gen_done = '0;
  logic [LANES-1:0] stitch_valid;
  logic [LANES-1:0] stitch_ready;
  stitch_job_t stitch_job;
  logic [LANES-1:0] stitch_done = '0;
  logic [RING_SLOTS-1:0][3:0] side_first;
  logic [RING_SLOTS-1:0][3:0] side_done;
  logic alloc_close;
  logic alloc_tag = 1'b0;
  seq_t next_seq = '0;
  logic oldest_valid;
  seq_t oldest_seq;
  logic edge_is_oldest;
  logic [LANES-1:0] lane_is_oldest;
  logic patch_done;

  ring_scheduler dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .patch_valid      (patch_valid),
    .patch_ready      (patch_ready),
    .patch            (patch),
    .edge_valid       (edge_valid),
    .edge_ready       (edge_ready),
    .edge_patch       (edge_patch),
    .edge_ring        (edge_ring),
    .edge_tag         (edge_tag),
    .edge_side_first  (edge_side_first),
    .edge_side_done   (edge_side_done),
    .edge_done        (edge_done),
    .edge_oldest_valid(1'b0),
    .edge_oldest      ('0),
    .gen_valid        (gen_valid),
    .gen_ready        (gen_ready),
    .gen_task         (gen_task),
    .gen_first        (gen_first),
    .gen_done         (gen_done),
    .stitch_valid     (stitch_valid),
    .stitch_ready     (stitch_ready),
    .stitch_job       (stitch_job),
    .stitch_done      (stitch_done),
    .side_first       (side_first),
    .side_done        (side_done),
    .alloc_close      (alloc_close),
    .alloc_tag        (alloc_tag),
    .next_seq         (next_seq),
    .oldest_valid     (oldest_valid),
    .oldest_seq       (oldest_seq),
    .edge_is_oldest   (edge_is_oldest),
    .lane_is_oldest   (lane_is_oldest),
    .patch_done       (patch_done)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // edge unit: writes ring 0 a few cycles after taking the task
  localparam int EDGE_FIRST_CYCLES = 3;
  localparam int EDGE_DONE_CYCLES = 6;

  int edge_timer = -1;
  logic [3:0] edge_sides;

  assign edge_ready = edge_timer < 0;

  always @(posedge clk) begin
    edge_side_first <= '0;
    edge_side_done <= '0;
    edge_done <= 1'b0;
    if (reset) begin
      edge_timer <= -1;
    end else if (edge_valid && edge_ready) begin
      edge_timer <= 0;
      edge_sides <= edge_patch.is_triangle ? 4'b0111 : 4'b1111;
    end else if (edge_timer >= 0) begin
      edge_timer <= edge_timer + 1;
      if (edge_timer == EDGE_FIRST_CYCLES)
        edge_side_first <= edge_sides;
      if (edge_timer == EDGE_DONE_CYCLES) begin
        edge_side_done <= edge_sides;
        edge_done <= 1'b1;
        edge_timer <= -1;
      end
    end
  end

  // slot allocator: the tag moves on in the cycle after each close
  always @(posedge clk) begin
    if (reset)
      alloc_tag <= 1'b0;
    else if (alloc_close)
      alloc_tag <= !alloc_tag;
    next_seq <= next_seq + 16'd1;
  end

  // lanes, worked on the falling edge from what the rising edge took
  // A point generator holds two tasks and works on the oldest, one point a
  // cycle: entry 0 is written in the cycle after it starts and the whole side
  // at its end. A stitcher holds four jobs and finishes the oldest in
  // STITCH_CYCLES, except the first job on tag HELD that reads a ring 0,
  // which a lane keeps for HOLD_CYCLES. Done pulses come back in order.
  localparam int STITCH_CYCLES = 3;
  localparam int HELD = 1;
  localparam int HOLD_CYCLES = 3000;

  // work each lane holds, oldest first
  int gen_length [LANES][2];
  int gen_count [LANES];
  int gen_time [LANES];
  int stitch_length [LANES][4];
  int stitch_count [LANES];
  int stitch_time [LANES];
  logic [LANES-1:0] gen_taken = '0;
  logic [LANES-1:0] stitch_taken = '0;
  int taken_count;
  stitch_job_t taken_job;
  logic held_taken = 1'b0;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign gen_ready[i] = gen_count[i] < 2;
    assign stitch_ready[i] = stitch_count[i] < 4;
  end

  initial begin
    for (int i = 0; i < LANES; i++) begin
      gen_count[i] = 0;
      gen_time[i] = 0;
      stitch_count[i] = 0;
      stitch_time[i] = 0;
    end
  end

  always @(posedge clk) begin
    gen_taken <= reset ? '0 : gen_valid & gen_ready;
    stitch_taken <= reset ? '0 : stitch_valid & stitch_ready;
    taken_count <= int'(gen_task.count);
    taken_job <= stitch_job;
  end

  always @(negedge clk) begin
    gen_first <= '0;
    gen_done <= '0;
    stitch_done <= '0;
    for (int i = 0; i < LANES; i++) begin
      // generation
      if (gen_taken[i]) begin
        gen_length[i][gen_count[i]] = taken_count;
        gen_count[i]++;
      end
      if (gen_count[i] != 0) begin
        gen_time[i]++;
        if (gen_time[i] == 1)
          gen_first[i] <= 1'b1;
        if (gen_time[i] == gen_length[i][0] + 1) begin
          gen_done[i] <= 1'b1;
          gen_length[i][0] = gen_length[i][1];
          gen_count[i]--;
          gen_time[i] = 0;
        end
      end

      // stitching
      if (stitch_taken[i]) begin
        if (!held_taken && taken_job.tag == 1'(HELD) && taken_job.outer.offset == 6'd0) begin
          held_taken = 1'b1;
          stitch_length[i][stitch_count[i]] = HOLD_CYCLES;
          $display("lane %0d holds a job on slots %0d and %0d from cycle %0d", i, taken_job.outer.ring,
                   taken_job.inner.ring, cycle);
        end else begin
          stitch_length[i][stitch_count[i]] = STITCH_CYCLES;
        end
        stitch_count[i]++;
      end
      if (stitch_count[i] != 0) begin
        stitch_time[i]++;
        if (stitch_time[i] == stitch_length[i][0]) begin
          stitch_done[i] <= 1'b1;
          for (int k = 0; k < 3; k++)
            stitch_length[i][k] = stitch_length[i][k + 1];
          stitch_count[i]--;
          stitch_time[i] = 0;
        end
      end
    end
  end

  // ring slots
  // The bench notes the patch tag and ring of each slot as it opens, and
  // every stitch job must name, for its inner ring and for its outer ring,
  // an open slot that holds that ring of its own patch: a job must not be
  // issued before its inner ring's slot is opened, since the slot still
  // holds the flags and rows of the ring that had it before.
  typedef struct packed {
    logic tag;
    logic [5:0] ring;
  } owner_t;

  owner_t owner [RING_SLOTS];
  int jobs_issued [2];
  int waits_for_ring = 0;
  int patches_done = 0;

  function automatic void check_slot(string chain, ring_slot_t slot, logic tag, logic [5:0] ring);
    if (!dut.slot_open[slot])
      report($sformatf("stitch job of tag %0d names slot %0d for its %s ring %0d, which is not open", tag, slot, chain, ring));
    else if (owner[slot] != {tag, ring})
      report($sformatf("stitch job of tag %0d names slot %0d for its %s ring %0d, which holds ring %0d of tag %0d", tag,
                       slot, chain, ring, owner[slot].ring, owner[slot].tag));
  endfunction

  always @(posedge clk) begin
    if (!reset) begin
      if (dut.edge_open)
        owner[dut.head[3:0]] <= {dut.accept_tag, 6'd0};
      else if (dut.gen_open)
        owner[dut.head[3:0]] <= {dut.gen_tag, dut.gen_ring};

      if (stitch_valid != '0 && (stitch_valid & stitch_ready) != '0) begin
        jobs_issued[stitch_job.tag]++;
        check_slot("inner", stitch_job.inner.ring, stitch_job.tag, stitch_job.inner.offset);
        if (stitch_job.outer.ring != stitch_job.inner.ring)
          check_slot("outer", stitch_job.outer.ring, stitch_job.tag, stitch_job.outer.offset);
      end

      if (dut.stitch_busy && !dut.stitch_ring_ready)
        waits_for_ring++;
      if (patch_done)
        patches_done++;
    end
  end

  // patches
  // Quads with every factor an even count, so the rings have no close job.
  function automatic patch_t quad(int inside_count, int edge_count);
    patch_t word;
    word = '0;
    for (int e = 0; e < 4; e++) begin
      word.edge_factor[e].count = 7'(edge_count);
      word.edge_factor[e].step = 16'(32'h8000 / edge_count);
    end
    for (int f = 0; f < 2; f++) begin
      word.inside_factor[f].count = 7'(inside_count);
      word.inside_factor[f].step = 16'(32'h8000 / inside_count);
    end
    word.rings = 6'(inside_count / 2);
    word.close = 1'(inside_count % 2);
    return word;
  endfunction

  // A small patch, then a patch whose 14 inner rings and ring 0 take 15 of
  // the 16 slots, then a small patch on the first one's tag. Lane 0 holds a
  // job of the large patch that reads its rings 0 and 1, so those slots stay
  // open. The other lanes take every other job of the large patch, and the
  // third patch's ring 0 takes the last slot. Its ring 1 must then wait for
  // lane 0, and so must its stitch jobs.
  localparam int PATCHES = 3;
  localparam int INSIDE [PATCHES] = '{6, 28, 6};

  int jobs_expected [2];
  logic patch_taken = 1'b0;

  always @(posedge clk)
    patch_taken <= patch_valid && patch_ready;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    for (int n = 0; n < PATCHES; n++) begin
      patch = quad(INSIDE[n], 8);
      patch_valid = 1'b1;
      jobs_expected[n % 2] += 4 * (INSIDE[n] / 2);
      do
        @(negedge clk);
      while (!(patch_taken));
      patch_valid = 1'b0;
    end

    while (patches_done < PATCHES && cycle < CYCLE_LIMIT)
      @(posedge clk);
    repeat (8) @(posedge clk);

    if (cycle >= CYCLE_LIMIT)
      report($sformatf("time-out with %0d of %0d patches done", patches_done, PATCHES));
    for (int t = 0; t < 2; t++)
      if (jobs_issued[t] != jobs_expected[t])
        report($sformatf("%0d stitch jobs issued on tag %0d, %0d expected", jobs_issued[t], t, jobs_expected[t]));
    if (!held_taken)
      report("lane 0 never held a job of the large patch");
    if (waits_for_ring == 0)
      report("the stitch stream never waited for a ring to open");
    $display("%0d patches, %0d and %0d stitch jobs on tags 0 and 1, %0d cycles of the stitch stream waiting for a ring, %0d cycles",
             patches_done, jobs_issued[0], jobs_issued[1], waits_for_ring, cycle);
    if (errors == 0) begin
      $display("ring-scheduler check: PASS");
    end else begin
      $display("%0d errors", errors);
      $display("ring-scheduler check: FAIL");
    end
    $finish;
  end

  initial begin
    #((CYCLE_LIMIT + 100) * PERIOD_NS);
    $display("ERROR cycle %0d: time-out", cycle);
    $display("ring-scheduler check: FAIL");
    $finish;
  end

endmodule
