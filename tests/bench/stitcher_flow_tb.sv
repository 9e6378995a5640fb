// Unit testbench of the stitcher: back-to-back jobs with every row written, their triangles, the idle cycles between them and the read ports' round robin
`timescale 1ns / 1ps

module stitcher_flow_tb;
  import vsu_pkg::*;

  localparam real PERIOD_NS = 1.25;
  localparam int LANE = 0;
  localparam int CYCLE_LIMIT = 200000;

  // ports
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic busy;
  logic stitch_valid = 1'b0;
  logic stitch_ready;
  stitch_job_t stitch_job = '0;
  logic stitch_done;
  logic [RING_SLOTS-1:0][3:0] side_first = '1;
  logic [RING_SLOTS-1:0][3:0] side_done = '1;
  logic [1:0] read_valid;
  ring_address_t [1:0] read_address;
  logic [1:0][1:0] read_column;
  logic [1:0] read_data_valid;
  logic [1:0][31:0] read_data;
  logic triangle_valid;
  logic triangle_ready = 1'b1;
  triangle_t triangle;
  logic triangle_tag;

  // the lane's clock gate, as the top level has it
  logic lane_enable;
  logic lane_clk;

  assign lane_enable = busy | stitch_valid;

  vsu_clock_gate u_lane_clock_gate (
    .clk      (clk),
    .enable   (lane_enable),
    .reset    (reset),
    .scan_en  (1'b0),
    .gated_clk(lane_clk)
  );

  stitcher dut (
    .clk            (lane_clk),
    .reset          (reset),
    .core_clk       (clk),
    .clock_enable   (lane_enable),
    .scan_en        (1'b0),
    .busy           (busy),
    .stitch_valid   (stitch_valid),
    .stitch_ready   (stitch_ready),
    .stitch_job     (stitch_job),
    .stitch_done    (stitch_done),
    .side_first     (side_first),
    .side_done      (side_done),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .read_column    (read_column),
    .read_data_valid(read_data_valid),
    .read_data      (read_data),
    .triangle_valid (triangle_valid),
    .triangle_ready (triangle_ready),
    .triangle       (triangle),
    .triangle_tag   (triangle_tag)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;

  // The first 20 errors of the run are printed, and every summary error.
  function automatic void report(string text, bit summary = 1'b0);
    errors++;
    if (errors <= 20 || summary)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // ring buffer
  // Every row of every ring slot is written before the run starts. Entry e
  // of side s of slot r holds {4'hc, r, s, e}, and a row holds entries 2n
  // (low half) and 2n + 1.
  function automatic seq_t entry_seq(ring_slot_t ring, logic [1:0] side, logic [5:0] entry);
    return {4'hc, ring, side, entry};
  endfunction

  function automatic logic [31:0] row_word(ring_address_t address);
    return {entry_seq(address.ring, address.side, {address.row, 1'b1}), entry_seq(address.ring, address.side, {address.row, 1'b0})};
  endfunction

  // read rotation of one half of the crossbar, as seen by this lane
  // A read must come in the lane's own phase for its bank, and its row is at
  // the lane in the second cycle after.
  logic [1:0] phase = '0;
  logic [1:0][1:0] return_valid = '0;
  logic [1:0][1:0][31:0] return_word;
  int reads = 0;

  always @(posedge clk) begin
    phase <= reset ? 2'd0 : phase + 2'd1;
    for (int half = 0; half < 2; half++) begin
      if (!reset && read_valid[half]) begin
        reads++;
        if (read_address[half].ring[0] != 1'(half))
          report($sformatf("read of slot %0d on the port of half %0d", read_address[half].ring, half));
        if (2'(read_address[half].side + read_address[half].row[1:0]) != 2'(phase + 2'(LANE) + 2'(half)))
          report($sformatf("read of slot %0d side %0d row %0d outside the lane's phase %0d", read_address[half].ring,
                           read_address[half].side, read_address[half].row, phase));
      end
      return_valid[half] <= {return_valid[half][0], !reset && read_valid[half]};
      return_word[half][0] <= row_word(read_address[half]);
      return_word[half][1] <= return_word[half][0];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_return
    assign read_column[half] = phase + 2'd1 + 2'(LANE) + 2'(half);
    assign read_data_valid[half] = return_valid[half][1];
    assign read_data[half] = return_word[half][1];
  end

  // expected triangles
  // The decision's rule: the outer chain advances while the inner one has no
  // point left, or while both have and the outer's next key is not above the
  // inner's. Each step makes the triangle of both current points and the
  // advancing chain's next point, in the job's winding.
  typedef struct {
    triangle_t shape;
    logic tag;
    logic last;
  } expected_t;

  expected_t expected [$];

  function automatic void chain(stream_t stream, output seq_t seqs [$], output logic [15:0] keys [$]);
    run_t runs [2];
    runs[0] = stream.first;
    runs[1] = stream.second;
    seqs = {};
    keys = {};
    foreach (runs[r])
      for (int i = 0; i < int'(runs[r].count); i++)
        seqs.push_back(entry_seq(stream.ring, runs[r].side, 6'(runs[r].down ? int'(runs[r].start) - i : int'(runs[r].start) + i)));
    foreach (seqs[p])
      keys.push_back(point_position(stream.key, 7'(int'(stream.offset) + p)));
  endfunction

  function automatic int add_expected(stitch_job_t job);
    seq_t outer_seqs [$];
    seq_t inner_seqs [$];
    logic [15:0] outer_keys [$];
    logic [15:0] inner_keys [$];
    int outer_at;
    int inner_at;
    int steps;
    chain(job.outer, outer_seqs, outer_keys);
    chain(job.inner, inner_seqs, inner_keys);
    outer_at = 0;
    inner_at = 0;
    steps = outer_seqs.size() + inner_seqs.size() - 2;
    for (int n = 0; n < steps; n++) begin
      logic more_outer;
      logic more_inner;
      logic advance_outer;
      seq_t next;
      expected_t made;
      more_outer = outer_at + 1 < outer_seqs.size();
      more_inner = inner_at + 1 < inner_seqs.size();
      advance_outer = !more_inner || (more_outer && outer_keys[outer_at + 1] <= inner_keys[inner_at + 1]);
      next = advance_outer ? outer_seqs[outer_at + 1] : inner_seqs[inner_at + 1];
      made.shape.vertex[0] = outer_seqs[outer_at];
      made.shape.vertex[1] = job.clockwise ? inner_seqs[inner_at] : next;
      made.shape.vertex[2] = job.clockwise ? next : inner_seqs[inner_at];
      made.tag = job.tag;
      made.last = n == steps - 1;
      expected.push_back(made);
      if (advance_outer)
        outer_at++;
      else
        inner_at++;
    end
    return steps;
  endfunction

  // jobs
  // A chain is one rising or falling run of a side and the corner that
  // follows, as the scheduler builds ring jobs, and its keys are any
  // stretch of a point set of 2 to 64 segments. The two chains read rings of
  // opposite halves. Every chain has at least MIN_CHAIN points, enough for
  // the fetch side to stay ahead of the decision.
  localparam int MIN_CHAIN = 7;

  function automatic void random_keys(inout stream_t stream, input int points);
    int segments;
    segments = $urandom_range(64, points - 1);
    stream.key.count = 7'(segments);
    stream.key.step = 16'(32'h8000 / segments);
    stream.offset = 6'($urandom_range(segments - (points - 1)));
  endfunction

  function automatic stream_t random_stream(ring_slot_t ring, int points);
    stream_t stream;
    stream = '0;
    stream.ring = ring;
    stream.first.side = 2'($urandom_range(3));
    stream.first.count = 7'(points - 1);
    stream.first.down = 1'($urandom_range(1));
    stream.first.start = stream.first.down ? 6'(points - 2) : 6'd0;
    stream.second.side = stream.first.side + 2'd1;
    stream.second.count = 7'd1;
    random_keys(stream, points);
    return stream;
  endfunction

  function automatic stitch_job_t random_job(logic tag);
    stitch_job_t job;
    ring_slot_t outer_ring;
    outer_ring = 4'($urandom_range(15));
    job.tag = tag;
    job.clockwise = 1'($urandom_range(1));
    job.outer = random_stream(outer_ring, $urandom_range(MIN_CHAIN, 64));
    job.inner = random_stream(outer_ring ^ 4'd1 ^ 4'(2 * $urandom_range(7)), $urandom_range(MIN_CHAIN, 64));
    return job;
  endfunction

  // A close job reads one slot for both chains, shaped as the scheduler's
  // close job of a quad: the outer chain runs up side 0 and takes entry 0 of
  // side 1, the inner one takes entry 0 of side 3 and runs down side 2. Both
  // chains then share the read port of the slot's half. Their keys are drawn
  // apart, so that the decision takes from both and both keep reading.
  localparam int CLOSE_EVERY = 4;

  function automatic stitch_job_t close_job(logic tag);
    stitch_job_t job;
    int width;
    job = '0;
    width = $urandom_range(MIN_CHAIN - 1, 63);
    job.tag = tag;
    job.clockwise = 1'($urandom_range(1));
    job.outer.ring = 4'($urandom_range(15));
    job.inner.ring = job.outer.ring;
    job.outer.first.side = 2'd0;
    job.outer.first.count = 7'(width);
    job.outer.second.side = 2'd1;
    job.outer.second.count = 7'd1;
    job.inner.first.side = 2'd3;
    job.inner.first.count = 7'd1;
    job.inner.second.side = 2'd2;
    job.inner.second.start = 6'(width - 1);
    job.inner.second.down = 1'b1;
    job.inner.second.count = 7'(width);
    random_keys(job.outer, width + 1);
    random_keys(job.inner, width + 1);
    return job;
  endfunction

  // triangle port
  // With tri_ready high a step's triangle leaves in the next cycle. When a
  // job's final step finds the first two points of both chains of the next
  // job in the entry and key queues, that job's first step must follow at
  // once, so its first triangle leaves right after the last one of the job
  // before. Other idle cycles wait for a read or a key, and are only counted.
  int popped = 0;
  int total = 0;
  int idle_cycles = 0;
  int jobs_done = 0;
  int last_pops = 0;
  int ready_joins = 0;
  int ready_inner_joins = 0;
  int late_joins = 0;
  logic last_popped = 1'b0;
  logic [1:0] join_due = '0;
  logic next_ready;

  assign next_ready = dut.pending_valid[0]
                      && dut.g_stream[0].entry_count >= 2 && dut.g_stream[0].key_count >= 2
                      && dut.g_stream[1].entry_count >= 2 && dut.g_stream[1].key_count >= 2;

  always @(posedge clk) begin
    if (!reset) begin
      if (stitch_done) begin
        jobs_done++;
        if (!last_popped)
          report("stitch_done without the job's last triangle in the cycle before");
      end
      last_popped <= 1'b0;

      if (triangle_valid && triangle_ready) begin
        expected_t want;
        if (expected.size() == 0) begin
          report("triangle with none expected");
        end else begin
          want = expected.pop_front();
          if (triangle != want.shape || triangle_tag != want.tag)
            report($sformatf("triangle %0d: %h %h %h tag %0d, expected %h %h %h tag %0d", popped, triangle.vertex[0],
                             triangle.vertex[1], triangle.vertex[2], triangle_tag, want.shape.vertex[0],
                             want.shape.vertex[1], want.shape.vertex[2], want.tag));
          last_popped <= want.last;
          if (want.last)
            last_pops++;
        end
        popped++;
      end else if (popped > 0 && popped < total) begin
        idle_cycles++;
      end

      join_due <= {join_due[0], 1'b0};
      if (dut.step && dut.last_step && next_ready) begin
        join_due[0] <= 1'b1;
        ready_joins++;
        if (!dut.advance_outer)
          ready_inner_joins++;
      end
      if (join_due[1] && !(triangle_valid && triangle_ready)) begin
        late_joins++;
        report($sformatf("idle cycle after job %0d, whose successor had its rows and keys queued", last_pops - 1));
      end
    end
  end

  // read port round robin
  // Both chains want one port only in a close job, and then the port must
  // alternate. A chain that lost a contest for the port must win the next
  // one, unless it has read on that port since. The loser never wants the
  // port in the very next cycle, because the port's column has moved past
  // the loser's row, so its next contest comes four or more cycles later.
  logic [1:0][1:0] port_wanted;
  logic [1:0][1:0] owed = '0;
  int close_jobs = 0;
  int contests = 0;
  int owed_contests = 0;
  int repeat_losses = 0;

  for (genvar half = 0; half < 2; half++) begin : g_port_probe
    assign port_wanted[half] = dut.g_port[half].wanted;
  end

  always @(posedge clk) begin
    if (!reset) begin
      for (int half = 0; half < 2; half++) begin
        if (port_wanted[half] == 2'b11) begin
          contests++;
          if (owed[half] != 2'b00)
            owed_contests++;
          if (owed[half][!dut.choice[half]]) begin
            repeat_losses++;
            report($sformatf("port %0d: the %s chain lost two contests in a row without a read between", half,
                             dut.choice[half] ? "outer" : "inner"));
          end
        end
        if (dut.request_load[half]) begin
          owed[half][dut.choice[half]] <= 1'b0;
          if (port_wanted[half] == 2'b11)
            owed[half][!dut.choice[half]] <= 1'b1;
        end
      end
    end
  end

  // job port, driven on the falling edge
  // The next job is offered in the cycle after the one before it was taken.
  localparam int JOBS = 400;

  logic taken = 1'b0;

  always @(posedge clk)
    taken <= stitch_valid && stitch_ready;

  initial begin
    stitch_job_t job;
    void'($urandom(7));
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    for (int n = 0; n < JOBS; n++) begin
      if (n % CLOSE_EVERY == CLOSE_EVERY - 1) begin
        job = close_job(1'(n));
        close_jobs++;
      end else begin
        job = random_job(1'(n));
      end
      stitch_job = job;
      stitch_valid = 1'b1;
      total += add_expected(job);
      do
        @(negedge clk);
      while (!taken);
    end
    stitch_valid = 1'b0;
    stitch_job = '0;

    while ((popped < total || jobs_done < JOBS || busy) && cycle < CYCLE_LIMIT)
      @(posedge clk);
    repeat (8) @(posedge clk);

    if (cycle >= CYCLE_LIMIT)
      report("time-out", 1'b1);
    if (late_joins != 0)
      report($sformatf("%0d of %0d jobs with their successor queued were followed by an idle cycle", late_joins, ready_joins), 1'b1);
    if (popped != total)
      report($sformatf("%0d triangles left the stitcher, %0d expected", popped, total), 1'b1);
    if (jobs_done != JOBS)
      report($sformatf("%0d stitch_done pulses for %0d jobs", jobs_done, JOBS), 1'b1);
    if (busy)
      report("busy still high with every job done", 1'b1);
    if (ready_inner_joins == 0)
      report("no job with its successor queued ended on a step of the inner chain", 1'b1);
    if (repeat_losses != 0)
      report($sformatf("%0d of %0d contests for a read port were lost by the chain that lost the one before", repeat_losses,
                       owed_contests), 1'b1);
    if (contests == 0)
      report("no cycle in which both chains wanted one read port", 1'b1);
    if (owed_contests == 0)
      report("no contest for a read port came after a lost one without a read between", 1'b1);
    $display("%0d jobs, %0d triangles, %0d reads, %0d cycles", JOBS, popped, reads, cycle);
    $display("%0d close jobs, %0d contests for a read port, %0d of them after a lost one without a read between, %0d lost again",
             close_jobs, contests, owed_contests, repeat_losses);
    $display("%0d jobs ended with their successor queued, %0d of them on a step of the inner chain, %0d followed by an idle cycle",
             ready_joins, ready_inner_joins, late_joins);
    $display("%0d idle cycles in all, waiting for reads or keys", idle_cycles);
    if (errors == 0) begin
      $display("stitch-flow check: PASS");
    end else begin
      $display("%0d errors", errors);
      $display("stitch-flow check: FAIL");
    end
    $finish;
  end

  initial begin
    #((CYCLE_LIMIT + 100) * PERIOD_NS);
    $display("ERROR cycle %0d: time-out", cycle);
    $display("stitch-flow check: FAIL");
    $finish;
  end

endmodule
