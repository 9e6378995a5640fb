// Stitcher of a lane. A job names two chains of ring-buffer entries, the
// outer and the inner, each made of up to two runs of one side. The fetch
// side reads each chain in rows, each row in the lane's turn at its bank,
// through the read port of the chain's half of the ring buffer, into an
// entry queue, and a small position pipeline computes the chain's keys into
// a key queue. A window holds the current and the next point of both
// chains, and the decision compares the two next keys to emit one triangle
// a cycle.
// The fetch side takes the next job as soon as it has issued every read and
// key of the current one, while up to two fetched jobs wait for the
// decision, and the final step of a job drops both chains' last points, so
// jobs follow each other without an idle cycle.
module stitcher
  import vsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       core_clk,
  input  logic                       clock_enable,
  input  logic                       scan_en,
  output logic                       busy,
  input  logic                       stitch_valid,
  output logic                       stitch_ready,
  input  stitch_job_t                stitch_job,
  output logic                       stitch_done,
  input  logic [RING_SLOTS-1:0][3:0] side_first,
  input  logic [RING_SLOTS-1:0][3:0] side_done,
  output logic [1:0]                 read_valid,
  output ring_address_t [1:0]        read_address,
  input  logic [1:0][1:0]            read_column,
  input  logic [1:0]                 read_data_valid,
  input  logic [1:0][31:0]           read_data,
  output logic                       triangle_valid,
  input  logic                       triangle_ready,
  output triangle_t                  triangle,
  output logic                       triangle_tag
);

  localparam int OUTER = 0;
  localparam int INNER = 1;
  localparam int ENTRY_DEPTH = 8;
  localparam int ENTRY_BITS = $clog2(ENTRY_DEPTH);
  localparam int KEY_DEPTH = 4;
  localparam int KEY_BITS = $clog2(KEY_DEPTH);
  localparam int JOB_LIMIT = 4;

  // Each key stage, entry word, key word and triangle word loads behind a
  // clock gate of its own, sized by the flops left once synthesis trims
  // constant bits. The gates open in reset, so the valid bits clear through
  // their data and the other fields load whatever is on their inputs.
  localparam int KEY_MIRROR_FLOPS = 39;
  localparam int KEY_PRODUCT_FLOPS = 31;
  localparam int ENTRY_FLOPS = 16;
  localparam int KEY_FLOPS = 16;
  localparam int TRIANGLE_FLOPS = 50;

  typedef logic [ENTRY_BITS:0] entry_count_t;
  typedef logic [KEY_BITS:0] key_count_t;

  // carry-save adder, three rows to a sum row and a carry row
  function automatic logic [1:0][15:0] compress(logic [15:0] a, logic [15:0] b, logic [15:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // window refill: after 0, 1 or 2 points leave a chain's window, it takes
  // the next points from the two heads of its queues
  typedef enum logic [1:0] {
    KEEP,
    FROM_WINDOW,
    FROM_FIRST,
    FROM_SECOND
  } source_t;

  typedef struct packed {
    source_t current_source;
    logic current_valid;
    source_t next_source;
    logic next_valid;
    logic [1:0] taken;
  } refill_t;

  function automatic refill_t refill(logic [1:0] filled, logic [1:0] available, logic [1:0] discard);
    logic [1:0] held;
    held = filled - discard;
    refill.current_source = KEEP;
    refill.current_valid = 1'b1;
    refill.next_source = KEEP;
    refill.next_valid = 1'b1;
    refill.taken = 2'd0;
    if (held == 2'd1) begin
      if (discard != 2'd0)
        refill.current_source = FROM_WINDOW;
      refill.next_source = FROM_FIRST;
      refill.next_valid = available != 2'd0;
      refill.taken = {1'b0, available != 2'd0};
    end else if (held == 2'd0) begin
      refill.current_source = FROM_FIRST;
      refill.current_valid = available != 2'd0;
      refill.next_source = FROM_SECOND;
      refill.next_valid = available == 2'd2;
      refill.taken = available;
    end
  endfunction

  // job acceptance
  logic accept;
  logic [1:0] stream_idle;
  logic [1:0] pending_valid;
  logic [2:0] jobs;
  stream_t [1:0] job_stream;
  logic [1:0][6:0] chain_length;

  assign job_stream[OUTER] = stitch_job.outer;
  assign job_stream[INNER] = stitch_job.inner;
  assign chain_length[OUTER] = stitch_job.outer.first.count + stitch_job.outer.second.count;
  assign chain_length[INNER] = stitch_job.inner.first.count + stitch_job.inner.second.count;

  // Up to four jobs are in the lane: two fetched, one in the decision and
  // one whose last triangles still wait for the triangle queue. With a
  // single fetched job, the first row of the next one was requested only
  // once the decision took the job before it, and a short job ran out of
  // points while that read waited for its turn at the bank.
  assign stitch_ready = stream_idle == 2'b11 && !pending_valid[1] && jobs != 3'(JOB_LIMIT);
  assign accept = stitch_valid && stitch_ready;
  assign busy = jobs != 3'd0;

  // ring-buffer flags, bit 4 * ring + side
  logic [4*RING_SLOTS-1:0] first_flags;
  logic [4*RING_SLOTS-1:0] done_flags;

  assign first_flags = side_first;
  assign done_flags = side_done;

  // read requests, one port for each half of the banks
  // The two chains of a job read rings of opposite halves, so each has a
  // port to itself. Only a close job reads one ring for both chains, and
  // then they take turns at that half's port.
  logic [1:0] candidate;
  logic [1:0] candidate_pair;
  logic [1:0] candidate_high;
  ring_address_t [1:0] candidate_address;
  logic [1:0] stream_half;
  logic [1:0] favour;
  logic [1:0] choice;
  logic [1:0] request_load;
  logic [1:0] request_stream;
  logic [1:0] request_pair;
  logic [1:0] request_high;

  // Reads return in the second cycle after acceptance, so the request's
  // description follows it through two registers to meet the data.
  logic [1:0][1:0] flight_stream;
  logic [1:0][1:0] flight_pair;
  logic [1:0][1:0] flight_high;
  logic [1:0] return_valid;
  logic [1:0][31:0] return_data;
  logic [1:0] return_stream;
  logic [1:0] return_pair;
  logic [1:0] return_high;
  seq_t [1:0] return_first;
  seq_t [1:0] return_second;

  for (genvar half = 0; half < 2; half++) begin : g_port
    logic [1:0] wanted;

    // A stream is a candidate only in the lane's own slot of the bank it
    // reads, where the crossbar takes it without arbitration. So the request
    // register loads every cycle and never waits for read_ready.
    assign wanted = candidate & {stream_half[INNER] == 1'(half), stream_half[OUTER] == 1'(half)};
    assign choice[half] = wanted[favour[half]] ? favour[half] : !favour[half];
    assign request_load[half] = wanted != 2'b00;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_valid[half] <= 1'b0;
        favour[half] <= 1'b0;
      end else begin
        read_valid[half] <= request_load[half];
        if (request_load[half]) begin
          read_address[half] <= candidate_address[choice[half]];
          request_stream[half] <= choice[half];
          request_pair[half] <= candidate_pair[choice[half]];
          request_high[half] <= candidate_high[choice[half]];
          favour[half] <= !choice[half];
        end
      end
    end

    always_ff @(posedge clk) begin
      flight_stream[half] <= {flight_stream[half][0], request_stream[half]};
      flight_pair[half] <= {flight_pair[half][0], request_pair[half]};
      flight_high[half] <= {flight_high[half][0], request_high[half]};
      return_data[half] <= read_data[half];
      return_stream[half] <= flight_stream[half][1];
      return_pair[half] <= flight_pair[half][1];
      return_high[half] <= flight_high[half][1];
    end

    always_ff @(posedge clk) begin
      if (reset)
        return_valid[half] <= 1'b0;
      else
        return_valid[half] <= read_data_valid[half];
    end

    assign return_first[half] = return_high[half] ? return_data[half][31:16] : return_data[half][15:0];
    assign return_second[half] = return_high[half] ? return_data[half][15:0] : return_data[half][31:16];
  end

  // window of each chain
  seq_t [1:0] current_seq;
  logic [1:0] current_valid;
  seq_t [1:0] next_seq;
  logic [1:0][15:0] next_key;
  logic [1:0] next_valid;

  // jobs waiting for and in the decision
  typedef struct packed {
    logic clockwise;
    logic tag;
    logic [1:0][6:0] remaining;
  } pending_job_t;

  logic job_valid;
  logic job_load;
  logic [1:0][6:0] remaining;
  logic [1:0] more;
  logic [1:0] one_left;
  logic clockwise;
  logic tag;
  pending_job_t arriving_job;
  pending_job_t [1:0] pending_job;
  logic pending_first;
  logic pending_second;
  logic pending_shift;

  // stitch decision
  logic key_order;
  logic advance_outer;
  logic step;
  logic final_outer;
  logic final_inner;
  logic last_step;
  logic out_room;
  triangle_t made;

  // Only the key compare arrives late. Whether a step happens and whether
  // it ends the job in either direction are known from registers, so the
  // compare just selects between window updates prepared beforehand.
  assign key_order = next_key[OUTER] <= next_key[INNER];
  assign advance_outer = !more[INNER] || (more[OUTER] && key_order);
  assign step = job_valid && out_room && more != 2'b00 && current_valid == 2'b11
                && (!more[OUTER] || next_valid[OUTER]) && (!more[INNER] || next_valid[INNER]);
  assign final_outer = one_left[OUTER] && !more[INNER];
  assign final_inner = one_left[INNER] && !more[OUTER];
  assign last_step = advance_outer ? final_outer : final_inner;
  assign job_load = pending_valid[0] && (!job_valid || (step && last_step));

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream

    // fetch walker
    ring_slot_t walk_ring;
    logic [1:0] walk_side;
    logic [5:0] walk_entry;
    logic walk_down;
    logic [6:0] walk_left;
    run_t walk_next;
    logic pair;
    logic [6:0] taken;
    entry_count_t requested;
    entry_count_t in_flight;
    entry_count_t entry_count;
    logic allowed;
    logic loaded;
    logic [1:0] column;
    logic port;

    assign pair = walk_left >= 7'd2 && walk_entry[0] == walk_down;
    assign taken = pair ? 7'd2 : 7'd1;
    assign requested = pair ? entry_count_t'(2) : entry_count_t'(1);
    assign port = walk_ring[0];
    assign stream_half[stream] = port;
    assign loaded = request_load[port] && choice[port] == 1'(stream);

    // Entry 0 of a side may be read once the side's first row is written, any
    // other entry only once the whole side is written.
    assign allowed = !pair && walk_entry == 6'd0 ? first_flags[{walk_ring, walk_side}] : done_flags[{walk_ring, walk_side}];
    assign column = walk_side + walk_entry[2:1];
    assign candidate[stream] = walk_left != 7'd0 && allowed && entry_count + in_flight + requested <= entry_count_t'(ENTRY_DEPTH)
                               && column == read_column[port];
    assign candidate_pair[stream] = pair;
    assign candidate_high[stream] = walk_entry[0];
    assign candidate_address[stream] = {walk_ring, walk_side, walk_entry[5:1]};

    always_ff @(posedge clk) begin
      if (reset) begin
        walk_left <= '0;
        walk_next.count <= '0;
      end else if (accept) begin
        walk_ring <= job_stream[stream].ring;
        walk_side <= job_stream[stream].first.side;
        walk_entry <= job_stream[stream].first.start;
        walk_down <= job_stream[stream].first.down;
        walk_left <= job_stream[stream].first.count;
        walk_next <= job_stream[stream].second;
      end else if (loaded) begin
        if (walk_left == taken && walk_next.count != 7'd0) begin
          walk_side <= walk_next.side;
          walk_entry <= walk_next.start;
          walk_down <= walk_next.down;
          walk_left <= walk_next.count;
          walk_next.count <= '0;
        end else begin
          walk_left <= walk_left - taken;
          if (walk_down)
            walk_entry <= walk_entry - taken[5:0];
          else
            walk_entry <= walk_entry + taken[5:0];
        end
      end
    end

    // keys: P[offset + position] of the chain's key set
    factor_t key_factor;
    logic [6:0] key_index;
    logic [6:0] key_left;
    logic key_advance;
    logic key_issue;
    logic [6:0] reflected;
    logic [6:0] half;
    logic rising;
    logic middle;
    logic [4:0] mirrored;
    logic [15:0] half_step;
    logic [15:0] extra;

    // Off the middle the mirrored index stays below 32, because counts are at
    // most 64, so five partial products cover it. On the falling half the
    // rows are inverted and the extra row adds 0x8000 plus one for each of
    // the five rows, which leaves 0x8000 minus the product.
    always_comb begin
      reflected = key_factor.count - key_index;
      half = {1'b0, key_factor.count[6:1]};
      rising = {key_index, 1'b0} <= {1'b0, key_factor.count};
      middle = key_index == half || (key_factor.count[0] && key_index == half + 7'd1);
      mirrored = rising ? key_index[4:0] : reflected[4:0];
      half_step = {1'b0, key_factor.step[15:1]};
      if (middle && rising)
        extra = key_factor.count[0] ? 16'h4000 - half_step : 16'h4000;
      else if (middle)
        extra = key_factor.count[0] ? 16'h4005 + half_step : 16'h4005;
      else if (rising)
        extra = 16'h0000;
      else
        extra = 16'h8005;
    end

    assign key_issue = key_advance && key_left != 7'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        key_left <= '0;
      end else if (accept) begin
        key_factor <= job_stream[stream].key;
        key_index <= {1'b0, job_stream[stream].offset};
        key_left <= chain_length[stream];
      end else if (key_issue) begin
        key_index <= key_index + 7'd1;
        key_left <= key_left - 7'd1;
      end
    end

    assign stream_idle[stream] = walk_left == 7'd0 && key_left == 7'd0;

    // key pipeline: mirror stage, then six rows to two
    logic mirror_valid;
    logic [4:0] mirror_multiplier;
    logic mirror_invert;
    logic [15:0] mirror_step;
    logic [15:0] mirror_extra;
    logic [5:0][15:0] rows;
    logic [1:0][15:0] level_a;
    logic [1:0][15:0] level_b;
    logic [1:0][15:0] level_c;
    logic [1:0][15:0] level_d;
    logic product_valid;
    logic [15:0] product_sum;
    logic [15:0] product_carry;
    logic mirror_clk;
    logic product_clk;

    vsu_clock_gate #(.DRIVE(gate_drive(KEY_MIRROR_FLOPS))) u_mirror_clock_gate (
      .clk      (core_clk),
      .enable   (clock_enable & key_advance),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(mirror_clk)
    );

    always_ff @(posedge mirror_clk) begin
      mirror_valid <= reset ? 1'b0 : key_issue;
      mirror_multiplier <= middle ? 5'd0 : mirrored;
      mirror_invert <= !rising;
      mirror_step <= key_factor.step;
      mirror_extra <= extra;
    end

    always_comb begin
      for (int bit_index = 0; bit_index < 5; bit_index++)
        rows[bit_index] = (mirror_multiplier[bit_index] ? mirror_step << bit_index : 16'h0000) ^ {16{mirror_invert}};
      rows[5] = mirror_extra;
      level_a = compress(rows[0], rows[1], rows[2]);
      level_b = compress(rows[3], rows[4], rows[5]);
      level_c = compress(level_a[0], level_a[1], level_b[0]);
      level_d = compress(level_c[0], level_c[1], level_b[1]);
    end

    vsu_clock_gate #(.DRIVE(gate_drive(KEY_PRODUCT_FLOPS))) u_product_clock_gate (
      .clk      (core_clk),
      .enable   (clock_enable & key_advance),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(product_clk)
    );

    always_ff @(posedge product_clk) begin
      product_valid <= reset ? 1'b0 : mirror_valid;
      product_sum <= level_d[0];
      product_carry <= level_d[1];
    end

    // entry and key queues
    seq_t [ENTRY_DEPTH-1:0] queued_seq;
    logic [ENTRY_BITS-1:0] entry_write;
    logic [ENTRY_BITS-1:0] second_write;
    logic [ENTRY_BITS-1:0] entry_read;
    logic store;
    entry_count_t stored;
    logic [KEY_DEPTH-1:0][15:0] queued_key;
    logic [KEY_BITS-1:0] key_write;
    logic [KEY_BITS-1:0] key_read;
    key_count_t key_count;
    logic key_push;

    logic [1:0] store_port;
    logic store_pair;
    seq_t store_first;
    seq_t store_second;

    // A stream has one request in a cycle, and both ports return four cycles
    // after the request, so its rows never arrive on both ports at once.
    assign store_port[0] = return_valid[0] && return_stream[0] == 1'(stream);
    assign store_port[1] = return_valid[1] && return_stream[1] == 1'(stream);
    assign store = store_port != 2'b00;
    assign store_pair = store_port[1] ? return_pair[1] : return_pair[0];
    assign store_first = store_port[1] ? return_first[1] : return_first[0];
    assign store_second = store_port[1] ? return_second[1] : return_second[0];
    assign second_write = entry_write + 1'b1;
    assign stored = store ? (store_pair ? entry_count_t'(2) : entry_count_t'(1)) : entry_count_t'(0);
    assign key_advance = key_count != key_count_t'(KEY_DEPTH);
    assign key_push = key_advance && product_valid;

    // window refill for each outcome of the decision
    logic [1:0] filled;
    logic [1:0] available;
    logic [1:0] discard_if_outer;
    logic [1:0] discard_if_inner;
    refill_t refill_idle;
    refill_t refill_if_outer;
    refill_t refill_if_inner;
    refill_t chosen;
    seq_t first_seq;
    seq_t second_seq;
    logic [15:0] first_key;
    logic [15:0] second_key;

    // A final step drops both points of the chain that advances and the
    // last point of the other.
    if (stream == OUTER) begin : g_outer
      assign discard_if_outer = final_outer ? 2'd2 : 2'd1;
      assign discard_if_inner = final_inner ? 2'd1 : 2'd0;
    end else begin : g_inner
      assign discard_if_outer = final_outer ? 2'd1 : 2'd0;
      assign discard_if_inner = final_inner ? 2'd2 : 2'd1;
    end

    always_comb begin
      filled = {1'b0, current_valid[stream]} + {1'b0, next_valid[stream]};
      if (entry_count >= entry_count_t'(2) && key_count >= key_count_t'(2))
        available = 2'd2;
      else if (entry_count != entry_count_t'(0) && key_count != key_count_t'(0))
        available = 2'd1;
      else
        available = 2'd0;
      refill_idle = refill(filled, available, 2'd0);
      refill_if_outer = refill(filled, available, discard_if_outer);
      refill_if_inner = refill(filled, available, discard_if_inner);
      if (!step)
        chosen = refill_idle;
      else if (advance_outer)
        chosen = refill_if_outer;
      else
        chosen = refill_if_inner;
      first_seq = queued_seq[entry_read];
      second_seq = queued_seq[entry_read + 1'b1];
      first_key = queued_key[key_read];
      second_key = queued_key[key_read + 1'b1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        current_valid[stream] <= 1'b0;
        next_valid[stream] <= 1'b0;
      end else begin
        current_valid[stream] <= chosen.current_valid;
        next_valid[stream] <= chosen.next_valid;
      end
    end

    always_ff @(posedge clk) begin
      case (chosen.current_source)
        FROM_WINDOW: current_seq[stream] <= next_seq[stream];
        FROM_FIRST: current_seq[stream] <= first_seq;
        default: current_seq[stream] <= current_seq[stream];
      endcase
      case (chosen.next_source)
        FROM_FIRST: begin
          next_seq[stream] <= first_seq;
          next_key[stream] <= first_key;
        end
        FROM_SECOND: begin
          next_seq[stream] <= second_seq;
          next_key[stream] <= second_key;
        end
        default: begin
          next_seq[stream] <= next_seq[stream];
          next_key[stream] <= next_key[stream];
        end
      endcase
    end

    // A paired return writes its second point one word above the first,
    // wrapping from word 7 to word 0, in the same cycle.
    for (genvar word = 0; word < ENTRY_DEPTH; word++) begin : g_entry
      logic entry_clk;
      seq_t entry_word;

      vsu_clock_gate #(.DRIVE(gate_drive(ENTRY_FLOPS))) u_entry_clock_gate (
        .clk      (core_clk),
        .enable   (clock_enable & (store && (entry_write == ENTRY_BITS'(word)
                                             || store_pair && second_write == ENTRY_BITS'(word)))),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_word <= entry_write == ENTRY_BITS'(word) ? store_first : store_second;
      end

      assign queued_seq[word] = entry_word;
    end

    for (genvar word = 0; word < KEY_DEPTH; word++) begin : g_key
      logic key_clk;
      logic [15:0] key_word;

      vsu_clock_gate #(.DRIVE(gate_drive(KEY_FLOPS))) u_key_clock_gate (
        .clk      (core_clk),
        .enable   (clock_enable & (key_push && key_write == KEY_BITS'(word))),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(key_clk)
      );

      always_ff @(posedge key_clk) begin
        key_word <= product_sum + product_carry;
      end

      assign queued_key[word] = key_word;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_write <= '0;
        entry_read <= '0;
        entry_count <= '0;
        in_flight <= '0;
        key_write <= '0;
        key_read <= '0;
        key_count <= '0;
      end else begin
        entry_write <= entry_write + stored[ENTRY_BITS-1:0];
        entry_read <= entry_read + ENTRY_BITS'(chosen.taken);
        entry_count <= entry_count + stored - entry_count_t'(chosen.taken);
        if (loaded)
          in_flight <= in_flight + requested - stored;
        else
          in_flight <= in_flight - stored;
        key_write <= key_write + KEY_BITS'(key_push);
        key_read <= key_read + KEY_BITS'(chosen.taken);
        key_count <= key_count + key_count_t'(key_push) - key_count_t'(chosen.taken);
      end
    end

  end

  // triangle
  always_comb begin
    made.vertex[0] = current_seq[OUTER];
    if (clockwise) begin
      made.vertex[1] = current_seq[INNER];
      made.vertex[2] = advance_outer ? next_seq[OUTER] : next_seq[INNER];
    end else begin
      made.vertex[1] = advance_outer ? next_seq[OUTER] : next_seq[INNER];
      made.vertex[2] = current_seq[INNER];
    end
  end

  // pending jobs, oldest first
  // A new job is taken only while the second place is free, so it goes to
  // the first place when that one is empty or moves to the decision.
  assign arriving_job.clockwise = stitch_job.clockwise;
  assign arriving_job.tag = stitch_job.tag;
  assign arriving_job.remaining[OUTER] = chain_length[OUTER] - 7'd1;
  assign arriving_job.remaining[INNER] = chain_length[INNER] - 7'd1;
  assign pending_first = accept && (job_load || !pending_valid[0]);
  assign pending_second = accept && !job_load && pending_valid[0];
  assign pending_shift = job_load && pending_valid[1];

  always_ff @(posedge clk) begin
    if (pending_first)
      pending_job[0] <= arriving_job;
    else if (pending_shift)
      pending_job[0] <= pending_job[1];
    if (pending_second)
      pending_job[1] <= arriving_job;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= '0;
      job_valid <= 1'b0;
      more <= '0;
      one_left <= '0;
    end else begin
      pending_valid[0] <= pending_valid[0] ? !job_load || accept || pending_valid[1] : accept;
      pending_valid[1] <= pending_valid[1] ? !job_load : pending_second;

      if (job_load) begin
        job_valid <= 1'b1;
        clockwise <= pending_job[0].clockwise;
        tag <= pending_job[0].tag;
        remaining <= pending_job[0].remaining;
        more[OUTER] <= pending_job[0].remaining[OUTER] != 7'd0;
        more[INNER] <= pending_job[0].remaining[INNER] != 7'd0;
        one_left[OUTER] <= pending_job[0].remaining[OUTER] == 7'd1;
        one_left[INNER] <= pending_job[0].remaining[INNER] == 7'd1;
      end else if (step && last_step) begin
        job_valid <= 1'b0;
        more <= '0;
      end else if (step && advance_outer) begin
        remaining[OUTER] <= remaining[OUTER] - 7'd1;
        more[OUTER] <= !one_left[OUTER];
        one_left[OUTER] <= remaining[OUTER] == 7'd2;
      end else if (step) begin
        remaining[INNER] <= remaining[INNER] - 7'd1;
        more[INNER] <= !one_left[INNER];
        one_left[INNER] <= remaining[INNER] == 7'd2;
      end
    end
  end

  // triangle queue
  triangle_t [1:0] out_triangle;
  logic [1:0] out_tag;
  logic [1:0] out_last;
  logic out_write;
  logic out_read;
  logic [1:0] out_count;
  logic out_pop;

  assign out_room = out_count != 2'd2;
  assign triangle_valid = out_count != 2'd0;
  assign triangle = out_read ? out_triangle[1] : out_triangle[0];
  assign triangle_tag = out_tag[out_read];
  assign out_pop = triangle_valid && triangle_ready;

  // The key compare reaches only the data of a triangle word, never its
  // write, so the words can be gated while the window cannot.
  for (genvar word = 0; word < 2; word++) begin : g_out
    logic out_clk;
    triangle_t triangle_word;
    logic tag_word;
    logic last_word;

    vsu_clock_gate #(.DRIVE(gate_drive(TRIANGLE_FLOPS))) u_out_clock_gate (
      .clk      (core_clk),
      .enable   (clock_enable & (step && out_write == 1'(word))),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      triangle_word <= made;
      tag_word <= tag;
      last_word <= last_step;
    end

    assign out_triangle[word] = triangle_word;
    assign out_tag[word] = tag_word;
    assign out_last[word] = last_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_write <= 1'b0;
      out_read <= 1'b0;
      out_count <= '0;
      stitch_done <= 1'b0;
      jobs <= '0;
    end else begin
      if (step)
        out_write <= !out_write;
      if (out_pop)
        out_read <= !out_read;
      out_count <= out_count + {1'b0, step} - {1'b0, out_pop};
      stitch_done <= out_pop && out_last[out_read];
      jobs <= jobs + 3'(accept) - 3'(stitch_done);
    end
  end

endmodule
