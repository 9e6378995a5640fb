// Self-checking top-level testbench of pemba_vsu, one run per +test= plusarg

`include "vsu_tb_reference.svh"

module pemba_vsu_tb;
  import vsu_pkg::*;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_SLOT_COUNT = 12'h00c;
  localparam logic [11:0] ADDRESS_PATCHES = 12'h010;
  localparam logic [11:0] ADDRESS_CULLED = 12'h014;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h018;
  localparam logic [11:0] ADDRESS_POINTS = 12'h01c;
  localparam logic [11:0] ADDRESS_TRIANGLES = 12'h020;
  localparam logic [11:0] ADDRESS_HITS = 12'h024;
  localparam logic [11:0] ADDRESS_MISSES = 12'h028;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic patch_valid = 1'b0;
  logic patch_ready;
  logic [255:0] patch_data = '0;
  logic credit_valid = 1'b0;
  logic credit_ready;
  logic [7:0] credit_count = '0;
  logic point_valid;
  logic point_ready = 1'b0;
  logic [191:0] point_data;
  logic tri_valid;
  logic tri_ready = 1'b0;
  logic [191:0] tri_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pemba_vsu dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .patch_valid (patch_valid),
    .patch_ready (patch_ready),
    .patch_data  (patch_data),
    .credit_valid(credit_valid),
    .credit_ready(credit_ready),
    .credit_count(credit_count),
    .point_valid (point_valid),
    .point_ready (point_ready),
    .point_data  (point_data),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready),
    .tri_data    (tri_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks, with apb_clk starting 3.1 ns late to stay out of phase
  real period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // run state
  string test_name = "";
  int cycle = 0;
  int error_count = 0;
  int slot_count_register = 8192;
  int slot_count_core = 8192;
  int window = 6144;

  // patch source and stream expectations
  patch_item_t patch_source[$];
  patch_item_t patch_offer = '0;
  patch_expectation inflight[$];
  int accepted = 0;
  int point_patch = 0;
  int triangle_patch = 0;
  int marker_seq[int];
  int next_seq = 0;
  int draw = 0;
  int progress_cycle = 0;

  // vertex cache model
  int freed_upto = 0;
  int credits_returned = 0;
  int credits_waiting = 0;
  int credits_waiting_since = 0;
  bit credit_burst = 1'b0;
  bit slot_live[16384];
  int slot_seq[16384];
  longint slot_position[16384];
  int slot_patch[16384];
  int slot_draw[16384];
  bit slot_tag[longint];

  // what the bench saw since the last core reset
  int seen_patches = 0;
  int seen_culled = 0;
  int seen_errors = 0;
  int seen_points = 0;
  int seen_triangles = 0;
  int seen_hits = 0;
  int seen_lookups = 0;
  int unsure_lookups = 0;

  // throughput window
  int first_accept_cycle = -1;
  int last_triangle_cycle = -1;
  int window_triangles = 0;
  int window_beats = 0;

  // driver settings
  bit scoreboard_on = 1'b0;
  bit core_configured = 1'b0;
  bit core_reset_check = 1'b0;
  bit apb_reset_check = 1'b0;
  bit enable_low_check = 1'b0;
  bit credit_reset_offer = 1'b0;
  bit credit_reset_previous = 1'b0;
  int patch_gap_percent = 0;
  int point_stall_percent = 0;
  int triangle_stall_percent = 0;
  int long_stall_percent = 0;
  int point_block = 0;
  int triangle_block = 0;
  int credit_mode = 0;
  int credit_gap_percent = 0;
  int credit_threshold = 0;
  int credit_delay = 0;
  bit point_hold = 1'b0;
  logic [191:0] point_hold_data = '0;
  bit triangle_hold = 1'b0;
  logic [191:0] triangle_hold_data = '0;

  // entries written by the last finished patch, by tag, with their oldest sequence number
  int last_patch_number = -1;
  int last_entry_oldest[longint];

  // mesh building
  int edge_factor_table[int];
  int next_alone_x = 0;

  function automatic void report(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    if (error_count == 40)
      $display("further errors are only counted");
  endfunction

  function automatic patch_expectation patch_numbered(int number);
    int position;
    if (inflight.size() == 0)
      return null;
    position = number - inflight[0].number;
    if (position < 0 || position >= inflight.size())
      return null;
    return inflight[position];
  endfunction

  function automatic void reset_scoreboard();
    inflight.delete();
    marker_seq.delete();
    slot_tag.delete();
    for (int s = 0; s < 16384; s++)
      slot_live[s] = 1'b0;
    accepted = 0;
    point_patch = 0;
    triangle_patch = 0;
    next_seq = 0;
    draw = 0;
    freed_upto = 0;
    credits_returned = 0;
    credits_waiting = 0;
    credit_burst = 1'b0;
    seen_patches = 0;
    seen_culled = 0;
    seen_errors = 0;
    seen_points = 0;
    seen_triangles = 0;
    seen_hits = 0;
    seen_lookups = 0;
    unsure_lookups = 0;
    slot_count_core = slot_count_register;
    window = slot_count_core - 2048;
    progress_cycle = cycle;
    last_patch_number = -1;
    last_entry_oldest.delete();
  endfunction

  // patch accepted
  function automatic void take_patch(patch_item_t item);
    patch_expectation patch;
    if (item.word[5])
      draw++;
    patch = new(accepted, item, slot_count_core, draw);
    foreach (patch.problems[i])
      report($sformatf("reference, %s: %s", patch.describe(), patch.problems[i]));
    inflight.push_back(patch);
    accepted++;
    seen_patches++;
    if (patch.culled)
      seen_culled++;
    if (patch.reserved)
      seen_errors++;
    if (first_accept_cycle < 0)
      first_accept_cycle = cycle;
    progress_cycle = cycle;
  endfunction

  // tags of the edge-share entries that a point may be found in
  function automatic void tag_slot(patch_expectation patch, int index, int seq);
    int side;
    side = patch.point_side[index];
    if (side < 0)
      return;
    if (patch.edge_lookup[side])
      slot_tag[(longint'(seq) << 42) | patch.edge_tag[side]] = 1'b1;
    if (patch.point_corner[index]) begin
      int previous_side;
      previous_side = (side + patch.sides - 1) % patch.sides;
      if (patch.edge_lookup[previous_side])
        slot_tag[(longint'(seq) << 42) | patch.edge_tag[previous_side]] = 1'b1;
    end
  endfunction

  function automatic bit slot_tagged(patch_expectation patch, int index, int seq);
    int side;
    int previous_side;
    side = patch.point_side[index];
    if (side < 0)
      return 1'b0;
    if (patch.edge_lookup[side] && slot_tag.exists((longint'(seq) << 42) | patch.edge_tag[side]))
      return 1'b1;
    if (!patch.point_corner[index])
      return 1'b0;
    previous_side = (side + patch.sides - 1) % patch.sides;
    return patch.edge_lookup[previous_side] && slot_tag.exists((longint'(seq) << 42) | patch.edge_tag[previous_side]);
  endfunction

  // point port
  function automatic void take_point(int slot, int u, int v);
    patch_expectation patch;
    longint local_key;
    int seq;
    int index;
    seq = next_seq;
    next_seq++;
    seen_points++;
    if (slot >= 16384) begin
      report($sformatf("point entry with slot %04h", slot));
      return;
    end
    if (slot != seq % slot_count_core)
      report($sformatf("point %0d has slot %0d, allocation order gives %0d", seq, slot, seq % slot_count_core));
    if (seq >= slot_count_core + credits_returned)
      report($sformatf("point %0d issued with only %0d credits returned (SLOT_COUNT %0d)", seq, credits_returned,
                       slot_count_core));
    if (slot_live[slot] && slot_seq[slot] >= freed_upto)
      report($sformatf("slot %0d issued again while its point %0d is still live", slot, slot_seq[slot]));
    slot_live[slot] = 1'b0;
    patch = patch_numbered(point_patch);
    if (patch == null) begin
      report($sformatf("point (%04h, %04h) with no accepted patch waiting for points", u, v));
      return;
    end
    local_key = (longint'(u) << 16) | longint'(v);
    slot_live[slot] = 1'b1;
    slot_seq[slot] = seq;
    slot_position[slot] = patch.global_key(u, v);
    slot_patch[slot] = patch.number;
    slot_draw[slot] = patch.draw;
    if (!patch.local_index.exists(local_key)) begin
      report($sformatf("%s: point (%04h, %04h) is not a point of the patch", patch.describe(), u, v));
      return;
    end
    index = patch.local_index[local_key];
    if (patch.emitted[index])
      report($sformatf("%s: point (%04h, %04h) emitted twice", patch.describe(), u, v));
    patch.emitted[index] = 1'b1;
    patch.emitted_seq[index] = seq;
    tag_slot(patch, index, seq);
  endfunction

  function automatic void take_marker(int u, int v);
    patch_expectation patch;
    if (u != 0 || v != 0)
      report($sformatf("end-of-patch marker with u %04h and v %04h", u, v));
    patch = patch_numbered(point_patch);
    if (patch == null) begin
      report("end-of-patch marker with no accepted patch waiting for one");
      return;
    end
    patch.marker_seen = 1'b1;
    marker_seq[point_patch] = next_seq;
    point_patch++;
    complete_patches();
  endfunction

  function automatic void take_point_beat(logic [191:0] data);
    bit any;
    any = 1'b0;
    for (int e = 0; e < 4; e++) begin
      int slot;
      int v;
      int u;
      slot = int'(data[48 * e + 32 +: 16]);
      v = int'(data[48 * e + 16 +: 16]);
      u = int'(data[48 * e +: 16]);
      if (slot == 'hffff) begin
        if (u != 0 || v != 0)
          report($sformatf("empty point lane with u %04h and v %04h", u, v));
      end else begin
        any = 1'b1;
        if (slot == 'hfffe)
          take_marker(u, v);
        else
          take_point(slot, u, v);
      end
    end
    if (!any)
      report("point beat with every lane empty");
    progress_cycle = cycle;
  endfunction

  // triangle port
  function automatic int resolve_vertex(patch_expectation patch, int slot, inout int newest);
    int seq;
    longint key;
    int index;
    if (slot >= 16384) begin
      report($sformatf("%s: triangle vertex slot %04h", patch.describe(), slot));
      return -1;
    end
    if (!slot_live[slot]) begin
      report($sformatf("%s: triangle references slot %0d, never issued", patch.describe(), slot));
      return -1;
    end
    seq = slot_seq[slot];
    if (seq > newest)
      newest = seq;
    if (seq < freed_upto)
      report($sformatf("%s: triangle references slot %0d (point %0d), freed by the vertex cache (freed below %0d)",
                       patch.describe(), slot, seq, freed_upto));
    key = slot_position[slot];
    if (!patch.global_index.exists(key)) begin
      report($sformatf("%s: triangle references slot %0d (point %0d of patch %0d), not at a point of this patch",
                       patch.describe(), slot, seq, slot_patch[slot]));
      return -1;
    end
    index = patch.global_index[key];
    if (slot_patch[slot] == patch.number)
      return index;
    if (slot_patch[slot] > patch.number) begin
      report($sformatf("%s: triangle references slot %0d of a later patch", patch.describe(), slot));
      return -1;
    end

    // shared from an earlier patch
    if (patch.emitted[index]) begin
      report($sformatf("%s: point (%04h, %04h) emitted, and also taken from slot %0d of patch %0d",
                       patch.describe(), patch.point_u[index], patch.point_v[index], slot, slot_patch[slot]));
      return index;
    end
    if (patch.reused_seq[index] >= 0) begin
      if (patch.reused_seq[index] != seq)
        report($sformatf("%s: point (%04h, %04h) taken from two slots", patch.describe(),
                         patch.point_u[index], patch.point_v[index]));
      return index;
    end
    patch.reused_seq[index] = seq;
    if (slot_draw[slot] != patch.draw)
      report($sformatf("%s: point (%04h, %04h) shared from slot %0d of an earlier draw", patch.describe(),
                       patch.point_u[index], patch.point_v[index], slot));
    else if (!slot_tagged(patch, index, seq))
      report($sformatf("%s: point (%04h, %04h) shared from slot %0d of patch %0d, %s",
                       patch.describe(), patch.point_u[index], patch.point_v[index], slot, slot_patch[slot],
                       "which no enabled edge of the same ID, partitioning and factor holds"));
    tag_slot(patch, index, seq);
    return index;
  endfunction

  function automatic void take_triangle(int first, int second, int third, inout int newest);
    patch_expectation patch;
    int index[3];
    longint key;
    while (triangle_patch < accepted) begin
      patch = patch_numbered(triangle_patch);
      if (patch != null && patch.triangles_seen < patch.triangle_count)
        break;
      triangle_patch++;
    end
    if (triangle_patch >= accepted) begin
      report($sformatf("triangle (%0d, %0d, %0d) with no accepted patch owing one", first, second, third));
      return;
    end
    patch = patch_numbered(triangle_patch);
    patch.triangles_seen++;
    seen_triangles++;
    window_triangles++;
    index[0] = resolve_vertex(patch, first, newest);
    index[1] = resolve_vertex(patch, second, newest);
    index[2] = resolve_vertex(patch, third, newest);
    if (index[0] >= 0 && index[1] >= 0 && index[2] >= 0) begin
      key = patch_expectation::canonical(index[0], index[1], index[2]);
      if (patch.triangle_bag.exists(key) && patch.triangle_bag[key] > 0)
        patch.triangle_bag[key]--;
      else
        report($sformatf("%s: unexpected triangle (%04h,%04h) (%04h,%04h) (%04h,%04h) from slots %0d %0d %0d",
                         patch.describe(), patch.point_u[index[0]], patch.point_v[index[0]],
                         patch.point_u[index[1]], patch.point_v[index[1]],
                         patch.point_u[index[2]], patch.point_v[index[2]], first, second, third));
    end
    if (patch.triangles_seen == patch.triangle_count)
      complete_patches();
  endfunction

  function automatic void take_triangle_beat(logic [191:0] data);
    bit any;
    int newest;
    int limit;
    any = 1'b0;
    newest = -1;
    for (int e = 0; e < 4; e++) begin
      int vertex[3];
      for (int i = 0; i < 3; i++)
        vertex[i] = int'(data[48 * e + 16 * i +: 16]);
      if (vertex[0] == 'hffff && vertex[1] == 'hffff && vertex[2] == 'hffff)
        continue;
      any = 1'b1;
      take_triangle(vertex[0], vertex[1], vertex[2], newest);
    end
    if (!any)
      report("triangle beat with every lane empty");
    last_triangle_cycle = cycle;
    window_beats++;
    progress_cycle = cycle;

    // the vertex cache frees in allocation order, after the whole beat is consumed
    limit = newest - window + 1;
    if (limit > freed_upto) begin
      if (credits_waiting == 0)
        credits_waiting_since = cycle;
      credits_waiting += limit - freed_upto;
      freed_upto = limit;
    end
  endfunction

  // a patch is done once its marker and all its triangles are in
  function automatic void complete_patches();
    while (inflight.size() > 0 && inflight[0].marker_seen &&
           inflight[0].triangles_seen == inflight[0].triangle_count) begin
      finish_patch(inflight[0]);
      void'(inflight.pop_front());
    end
  endfunction

  function automatic int tag_uses(patch_expectation patch, longint tag);
    int uses;
    uses = 0;
    for (int e = 0; e < patch.sides; e++)
      if (patch.edge_lookup[e] && patch.edge_tag[e] == tag)
        uses++;
    return uses;
  endfunction

  // oldest sequence number among an edge's points, both corners included
  function automatic int edge_oldest(patch_expectation patch, int e);
    int oldest;
    int corner;
    oldest = -1;
    corner = patch.corner_index[(e + 1) % patch.sides];
    foreach (patch.point_side[index]) begin
      if (patch.point_side[index] == e || index == corner) begin
        int seq;
        seq = patch.emitted[index] ? patch.emitted_seq[index] : patch.reused_seq[index];
        if (seq >= 0 && (oldest < 0 || seq < oldest))
          oldest = seq;
      end
    end
    return oldest;
  endfunction

  function automatic void finish_patch(patch_expectation patch);
    int allocation_start;
    int interior[4];
    int shared[4];
    allocation_start = (patch.number == 0) ? 0 : marker_seq[patch.number - 1];
    if (patch.number > 0)
      marker_seq.delete(patch.number - 1);

    // every point once, new or shared
    foreach (patch.emitted[index]) begin
      if (!patch.emitted[index] && patch.reused_seq[index] < 0) begin
        report($sformatf("%s: point (%04h, %04h) neither emitted nor shared", patch.describe(),
                         patch.point_u[index], patch.point_v[index]));
      end else if (patch.reused_seq[index] >= 0) begin
        if (slot_count_core < 8192)
          report($sformatf("%s: point (%04h, %04h) shared with SLOT_COUNT %0d", patch.describe(),
                           patch.point_u[index], patch.point_v[index], slot_count_core));
        else if (allocation_start - patch.reused_seq[index] > slot_count_core - 4096)
          report($sformatf("%s: point (%04h, %04h) shared from point %0d, %0d allocations behind the lookup",
                           patch.describe(), patch.point_u[index], patch.point_v[index],
                           patch.reused_seq[index], allocation_start - patch.reused_seq[index]));
      end
    end

    // an edge is shared whole, corners with it
    if (!patch.culled) begin
      for (int e = 0; e < patch.sides; e++) begin
        int next_corner;
        interior[e] = 0;
        shared[e] = 0;
        foreach (patch.point_side[index]) begin
          if (patch.point_side[index] == e && !patch.point_corner[index]) begin
            interior[e]++;
            if (patch.reused_seq[index] >= 0)
              shared[e]++;
          end
        end
        next_corner = patch.corner_index[(e + 1) % patch.sides];
        if (shared[e] > 0 && shared[e] < interior[e])
          report($sformatf("%s: edge %0d shares %0d of its %0d interior points", patch.describe(), e, shared[e],
                           interior[e]));
        if (shared[e] > 0 && shared[e] == interior[e] &&
            (patch.reused_seq[patch.corner_index[e]] < 0 || patch.reused_seq[next_corner] < 0))
          report($sformatf("%s: edge %0d shared without both its corners", patch.describe(), e));
        if (patch.edge_lookup[e]) begin
          seen_lookups++;
          if (interior[e] == 0)
            unsure_lookups++;
          else if (shared[e] == interior[e])
            seen_hits++;
        end
      end
    end

    // The patch right after the one that wrote an entry must hit it while the entry is young enough.
    // The margin covers the points that the patch's own lanes allocate before its lookups.
    if (!patch.culled && !patch.new_draw && patch.number == last_patch_number + 1) begin
      for (int e = 0; e < patch.sides; e++) begin
        longint tag;
        int age;
        tag = patch.edge_tag[e];
        if (!patch.edge_lookup[e] || interior[e] == 0 || tag_uses(patch, tag) != 1 ||
            !last_entry_oldest.exists(tag))
          continue;
        age = allocation_start - last_entry_oldest[tag];
        if (age <= slot_count_core - 4096 - 256 && shared[e] != interior[e])
          report($sformatf("%s: edge %0d missed the entry that patch %0d wrote for it %0d allocations earlier",
                           patch.describe(), e, last_patch_number, age));
      end
    end

    // entries this patch wrote
    last_patch_number = patch.number;
    last_entry_oldest.delete();
    if (!patch.culled) begin
      for (int e = 0; e < patch.sides; e++)
        if (patch.edge_lookup[e] && interior[e] > 0 && shared[e] == 0 && tag_uses(patch, patch.edge_tag[e]) == 1)
          last_entry_oldest[patch.edge_tag[e]] = edge_oldest(patch, e);
    end

    // every expected triangle arrived
    if (patch.triangles_seen == patch.triangle_count) begin
      foreach (patch.triangle_bag[key]) begin
        if (patch.triangle_bag[key] != 0) begin
          report($sformatf("%s: %0d triangles missing or wrong, e.g. points %0d %0d %0d", patch.describe(),
                           patch.triangle_bag[key], (key >> 32) & 'hffff, (key >> 16) & 'hffff, key & 'hffff));
          break;
        end
      end
    end
  endfunction

  // monitors and stream drivers
  always @(posedge core_clk) begin
    cycle = cycle + 1;

    if (core_reset_check) begin
      if (patch_ready)
        report("patch_ready high during a core reset");
      if (credit_ready)
        report("credit_ready high during a core reset");
      if (point_valid)
        report("point_valid high during a core reset");
      if (tri_valid)
        report("tri_valid high during a core reset");
    end
    if (enable_low_check && patch_ready)
      report("patch_ready high with CTRL.ENABLE clear");

    if (scoreboard_on) begin
      if (point_hold && !(point_valid && point_data == point_hold_data))
        report("point beat withdrawn or changed before its transfer");
      if (triangle_hold && !(tri_valid && tri_data == triangle_hold_data))
        report("triangle beat withdrawn or changed before its transfer");
      point_hold = point_valid && !point_ready;
      point_hold_data = point_data;
      triangle_hold = tri_valid && !tri_ready;
      triangle_hold_data = tri_data;

      // once configured, the core takes every credit offer
      if (patch_ready)
        core_configured = 1'b1;
      if (core_configured && credit_valid && !credit_ready)
        report("credit offer refused by a configured core");

      // Triangles go first, because a point sent in the same cycle is not transferred before them.
      if (credit_valid && credit_ready)
        credits_returned += int'(credit_count);
      if (tri_valid && tri_ready)
        take_triangle_beat(tri_data);
      if (point_valid && point_ready)
        take_point_beat(point_data);
      if (patch_valid && patch_ready)
        take_patch(patch_offer);
    end else begin
      point_hold = 1'b0;
      triangle_hold = 1'b0;
    end

    // patch source
    if (!patch_valid || patch_ready) begin
      if (patch_source.size() > 0 && $urandom_range(99) >= patch_gap_percent) begin
        patch_offer <= patch_source[0];
        patch_data <= patch_source[0].word;
        patch_valid <= 1'b1;
        void'(patch_source.pop_front());
      end else begin
        patch_valid <= 1'b0;
      end
    end

    // credit return
    if (credit_reset_offer) begin
      credit_valid <= 1'b1;
      credit_count <= 8'd17;
    end else if (credit_reset_previous) begin
      credit_valid <= 1'b0;
    end else if (!credit_valid || credit_ready) begin
      bit offer;
      case (credit_mode)
        0: offer = credits_waiting > 0;
        1: offer = credits_waiting > 0 && $urandom_range(99) >= credit_gap_percent;
        default: begin
          if (!credit_burst && credits_waiting > 0 &&
              (credits_waiting >= credit_threshold || cycle - credits_waiting_since >= credit_delay))
            credit_burst = 1'b1;
          offer = credit_burst && credits_waiting > 0;
        end
      endcase
      if (offer) begin
        int amount;
        amount = (credits_waiting > 255) ? 255 : credits_waiting;
        credit_valid <= 1'b1;
        credit_count <= 8'(amount);
        credits_waiting -= amount;
        if (credits_waiting == 0)
          credit_burst = 1'b0;
        else
          credits_waiting_since = cycle;
      end else begin
        credit_valid <= 1'b0;
      end
    end
    credit_reset_previous = credit_reset_offer;

    // output stalls, with an occasional long one
    if (point_block > 0)
      point_block--;
    else if (long_stall_percent > 0 && $urandom_range(999) < long_stall_percent)
      point_block = $urandom_range(120, 20);
    if (triangle_block > 0)
      triangle_block--;
    else if (long_stall_percent > 0 && $urandom_range(999) < long_stall_percent)
      triangle_block = $urandom_range(120, 20);
    point_ready <= point_block == 0 && $urandom_range(99) >= point_stall_percent;
    tri_ready <= triangle_block == 0 && $urandom_range(99) >= triangle_stall_percent;
  end

  always @(posedge apb_clk) begin
    if (apb_reset_check && apb_pready)
      report("apb_pready high during an APB reset");
  end

  // APB master. The setup phase starts at once, so a caller starts it just after an apb_clk edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                            output int waits);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? strobe : 4'h0;
    apb_pprot <= 3'($urandom_range(7));
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready)
        break;
      waits++;
      if (waits > 200) begin
        report($sformatf("APB %s of %03h never completed", write ? "write" : "read", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit expect_error);
    logic [31:0] read_data;
    bit error;
    int waits;
    @(posedge apb_clk);
    apb_access(1'b1, address, data, strobe, read_data, error, waits);
    if (error != expect_error)
      report($sformatf("APB write of %08h (strobes %b) to %03h: PSLVERR %0d, expected %0d", data, strobe, address,
                       error, expect_error));
    if (!error && address == ADDRESS_SLOT_COUNT)
      slot_count_register = int'(merge_strobes(32'(slot_count_register), data, strobe));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output bit error,
                          output int waits);
    @(posedge apb_clk);
    apb_access(1'b0, address, 32'd0, 4'h0, read_data, error, waits);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] read_data;
    bit error;
    int waits;
    apb_read(address, read_data, error, waits);
    if (error)
      report($sformatf("APB read of %03h: PSLVERR", address));
    else if ((read_data & mask) != (expected & mask))
      report($sformatf("APB read of %03h: %08h, expected %08h (mask %08h)", address, read_data, expected, mask));
  endtask

  function automatic logic [31:0] merge_strobes(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old[8 * b +: 8];
    return result;
  endfunction

  // Counters against what the bench saw. The streams must be idle.
  task automatic check_counters(bit exact_lookups);
    logic [31:0] value;
    bit error;
    int waits;
    apb_expect(ADDRESS_PATCHES, 32'(seen_patches), '1);
    apb_expect(ADDRESS_CULLED, 32'(seen_culled), '1);
    apb_expect(ADDRESS_ERRORS, 32'(seen_errors), '1);
    apb_expect(ADDRESS_POINTS, 32'(seen_points), '1);
    apb_expect(ADDRESS_TRIANGLES, 32'(seen_triangles), '1);
    apb_read(ADDRESS_HITS, value, error, waits);
    if (error || int'(value) < seen_hits || int'(value) > seen_hits + unsure_lookups)
      report($sformatf("HITS reads %0d (PSLVERR %0d), the bench saw %0d hits and %0d lookups it cannot judge",
                       value, error, seen_hits, unsure_lookups));
    if (exact_lookups) begin
      logic [31:0] hits;
      hits = value;
      apb_read(ADDRESS_MISSES, value, error, waits);
      if (error || int'(value) + int'(hits) != seen_lookups)
        report($sformatf("HITS %0d and MISSES %0d (PSLVERR %0d), the bench saw %0d lookups", hits, value, error,
                         seen_lookups));
    end
    $display("counters: %0d patches, %0d culled, %0d errors, %0d points, %0d triangles, %0d hits, %0d lookups",
             seen_patches, seen_culled, seen_errors, seen_points, seen_triangles, seen_hits, seen_lookups);
  endtask

  // resets
  task automatic wait_patch_ready(int limit);
    int waited;
    waited = 0;
    while (!patch_ready) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        report($sformatf("patch_ready did not rise within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // Both domains from power-up. A SLOT_COUNT other than 8192 is written while the core is still in reset.
  task automatic power_up(int slot_count);
    fork
      begin
        repeat (4) @(posedge core_clk);
        core_reset_check = 1'b1;
      end
      begin
        repeat (4) @(posedge apb_clk);
        apb_reset_check = 1'b1;
      end
    join
    repeat (3) @(posedge apb_clk);
    apb_reset_check = 1'b0;
    apb_rst_n <= 1'b1;
    slot_count_register = 8192;
    if (slot_count != 8192) begin
      apb_write(ADDRESS_SLOT_COUNT, 32'(slot_count), 4'hf, 1'b0);
      apb_write(ADDRESS_CTRL, 32'd1, 4'hf, 1'b0);
      @(posedge core_clk);
      core_reset_check = 1'b0;
      core_rst_n <= 1'b1;
      reset_scoreboard();
      scoreboard_on = 1'b1;
    end else begin
      @(posedge core_clk);
      core_reset_check = 1'b0;
      core_rst_n <= 1'b1;
      reset_scoreboard();
      scoreboard_on = 1'b1;
      apb_write(ADDRESS_CTRL, 32'd1, 4'hf, 1'b0);
    end
    wait_patch_ready(3000);
  endtask

  // core reset alone, with the vertex cache model
  task automatic core_reset(int length);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    scoreboard_on = 1'b0;
    core_configured = 1'b0;
    credit_reset_offer = 1'b1;
    // The synchronized reset is high after the second edge, so no port may
    // take or offer a transfer from the third.
    repeat (2) @(posedge core_clk);
    core_reset_check = 1'b1;
    repeat (length - 2) @(posedge core_clk);
    core_reset_check = 1'b0;
    credit_reset_offer = 1'b0;
    core_rst_n <= 1'b1;
    reset_scoreboard();
    scoreboard_on = 1'b1;
  endtask

  // streams
  task automatic wait_drained(int limit);
    int start;
    start = cycle;
    progress_cycle = cycle;
    while (patch_source.size() > 0 || patch_valid || inflight.size() > 0) begin
      @(posedge core_clk);
      if (cycle - progress_cycle > limit) begin
        report($sformatf("no transfer for %0d cycles, %0d patches to send, %0d in flight (%s, %0d of %0d %s %0d)",
                         limit, patch_source.size() + patch_valid, inflight.size(),
                         inflight.size() > 0 ? inflight[0].describe() : "none",
                         inflight.size() > 0 ? inflight[0].triangles_seen : 0,
                         inflight.size() > 0 ? inflight[0].triangle_count : 0, "triangles, marker",
                         inflight.size() > 0 ? inflight[0].marker_seen : 0));
        finish_run();
      end
    end
    repeat (40) @(posedge core_clk);
  endtask

  function automatic void start_window();
    first_accept_cycle = -1;
    last_triangle_cycle = -1;
    window_triangles = 0;
    window_beats = 0;
  endfunction

  function automatic void check_throughput(bit figures);
    int cycles;
    real rate;
    cycles = last_triangle_cycle - first_accept_cycle + 1;
    if (first_accept_cycle < 0 || last_triangle_cycle < first_accept_cycle) begin
      report("no triangles to measure throughput on");
      return;
    end
    rate = real'(window_triangles) / (real'(cycles) * LANES);
    if (figures) begin
      $display("FIGURE triangles %0d", window_triangles);
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE lanes %0d", LANES);
    end
    $display("throughput: %0d triangles in %0d cycles and %0d beats, %0.3f per lane per cycle", window_triangles,
             cycles, window_beats, rate);
    if (rate < 0.75)
      report($sformatf("throughput %0.3f triangles per lane per cycle, below 0.75", rate));
  endfunction

  // patch words
  function automatic logic [255:0] patch_word(int domain, int partition, bit clockwise, bit new_draw,
                                              int edge_factor[4], int inside_factor[2], int edge_ids[4],
                                              logic [3:0] share);
    logic [255:0] word;
    word = '0;
    word[1:0] = 2'(domain);
    word[3:2] = 2'(partition);
    word[4] = clockwise;
    word[5] = new_draw;
    for (int e = 0; e < 4; e++) begin
      word[16 + 16 * e +: 16] = 16'(edge_factor[e]);
      word[112 + 24 * e +: 24] = 24'(edge_ids[e]);
    end
    word[80 +: 16] = 16'(inside_factor[0]);
    word[96 +: 16] = 16'(inside_factor[1]);
    word[211:208] = share;
    return word;
  endfunction

  function automatic placement_t placement(int x, int y, int ux, int uy, int vx, int vy);
    placement_t place;
    place.origin_x = x;
    place.origin_y = y;
    place.ux = ux;
    place.uy = uy;
    place.vx = vx;
    place.vy = vy;
    return place;
  endfunction

  function automatic void send(logic [255:0] word, placement_t place);
    patch_item_t item;
    item.word = word;
    item.place = place;
    patch_source.push_back(item);
  endfunction

  // a patch on its own cell, sharing nothing
  function automatic void send_alone(int domain, int partition, bit clockwise, int edge_factor[4],
                                     int inside_factor[2], logic [3:0] share);
    int ids[4];
    int x;
    x = next_alone_x;
    next_alone_x += 2;
    for (int e = 0; e < 4; e++)
      ids[e] = (15 << 20) | ((x & 'hffff) << 2) | e;
    send(patch_word(domain, partition, clockwise, 1'b0, edge_factor, inside_factor, ids, share),
         placement(x, 4000, 1, 0, 0, 1));
  endfunction

  function automatic int random_factor(int low, int high);
    return $urandom_range(high, low);
  endfunction

  // another factor with the same segment count and a different effective factor, if one exists
  function automatic int sibling_factor(int raw, int partition);
    int count;
    int effective;
    for (int attempt = 0; attempt < 16; attempt++) begin
      int candidate;
      int candidate_count;
      int candidate_effective;
      candidate = raw + $urandom_range(510) - 255;
      if (candidate < 1 || candidate > 'hffff)
        continue;
      decode_factor(raw, partition, count, effective);
      decode_factor(candidate, partition, candidate_count, candidate_effective);
      if (candidate_count == count && candidate_effective != effective)
        return candidate;
    end
    return raw;
  endfunction

  function automatic int bit_distance(int a, int b);
    return $countones(a ^ b);
  endfunction

  // Pairs of quads whose edge tags differ in exactly one bit of the edge ID, the factor or the
  // partitioning. The first quad of a pair starts a draw, so the second can only share by a false match.
  function automatic void send_near_misses();
    int flips[$];
    int ids[4];
    int factors[4];
    int second_ids[4];
    int second_factors[4];
    int partitions[4][2];

    // edge ID bits 0 to 23, then factor bits 0 to 13, each with the bit set in the first quad and then clear
    for (int b = 0; b < 38; b++) begin
      flips.push_back(2 * b);
      flips.push_back(2 * b + 1);
    end
    while (flips.size() > 0) begin
      for (int e = 0; e < 4; e++) begin
        bit unique_id;
        do begin
          ids[e] = $urandom_range('hffffff);
          unique_id = 1'b1;
          for (int f = 0; f < e; f++)
            if (bit_distance(ids[e], ids[f]) < 4)
              unique_id = 1'b0;
        end while (!unique_id);
        factors[e] = 'h0a00;
        second_ids[e] = ids[e];
        second_factors[e] = factors[e];
        if (flips.size() > 0) begin
          int flip;
          int position;
          bit set_first;
          flip = flips.pop_front();
          position = flip / 2;
          set_first = flip % 2 == 0;
          if (position < 24) begin
            ids[e] = set_first ? ids[e] | (1 << position) : ids[e] & ~(1 << position);
            second_ids[e] = ids[e] ^ (1 << position);
          end else begin
            factors[e] = set_first ? factors[e] | (1 << (position - 24)) : factors[e] & ~(1 << (position - 24));
            second_factors[e] = factors[e] ^ (1 << (position - 24));
          end
        end
      end
      send_flip_pair(1, 1, ids, factors, second_ids, second_factors);
    end

    // partitionings: integer against fractional-odd and fractional-even, both ways
    partitions = '{'{0, 1}, '{1, 0}, '{0, 2}, '{2, 0}};
    foreach (partitions[i]) begin
      for (int e = 0; e < 4; e++) begin
        ids[e] = (14 << 20) | (i << 4) | e;
        factors[e] = 'h0a00;
      end
      send_flip_pair(partitions[i][0], partitions[i][1], ids, factors, ids, factors);
    end
  endfunction

  function automatic void send_flip_pair(int first_partition, int second_partition, int ids[4], int factors[4],
                                         int second_ids[4], int second_factors[4]);
    int x;
    x = next_alone_x;
    next_alone_x += 4;
    send(patch_word(0, first_partition, 1'b0, 1'b1, factors, '{'h0300, 'h0300}, ids, 4'hf),
         placement(x, 4000, 1, 0, 0, 1));
    send(patch_word(0, second_partition, 1'b1, 1'b0, second_factors, '{'h0300, 'h0300}, second_ids, 4'hf),
         placement(x + 2, 4000, 1, 0, 0, 1));
  endfunction

  function automatic int point_count(logic [255:0] word);
    patch_expectation probe;
    patch_item_t item;
    item.word = word;
    item.place = placement(0, 0, 1, 0, 0, 1);
    probe = new(0, item, 8192, 0);
    return probe.point_u.size();
  endfunction

  // An entry's age must come from its own write. After a new draw, early entries are written, then
  // about 3,600 points without sharing, then one late entry, which the next patch must hit. The early
  // entries are still valid then, so the late entry is written above them.
  function automatic void send_age_probe(int early_entries);
    int x;
    int ids[4];
    int filled;
    logic [255:0] word;
    x = next_alone_x;
    next_alone_x += 4;
    for (int e = 0; e < 4; e++)
      ids[e] = (13 << 20) | ((x & 'hffff) << 2) | e;
    send(patch_word(0, 1, 1'b0, 1'b1, '{'h0300, 'h0300, 'h0300, 'h0300}, '{'h0300, 'h0300}, ids, 4'hf),
         placement(x, 4100, 1, 0, 0, 1));
    for (int e = 0; e < 4; e++)
      ids[e] = (13 << 20) | (((x + 1) & 'hffff) << 2) | e;
    send(patch_word(0, 1, 1'b0, 1'b0, '{'h0300, 'h0300, 'h0300, 'h0300}, '{'h0300, 'h0300}, ids,
                    4'((1 << (early_entries - 4)) - 1)),
         placement(x + 1, 4100, 1, 0, 0, 1));

    // filler without sharing
    filled = 0;
    while (filled < 3500) begin
      int factor;
      factor = (filled + 300 <= 3600) ? 'h1000 : 'h0300;
      word = patch_word(0, 1, 1'b0, 1'b0, '{factor, factor, factor, factor}, '{factor, factor}, ids, 4'h0);
      filled += point_count(word);
      send_alone(0, 1, 1'b0, '{factor, factor, factor, factor}, '{factor, factor}, 4'h0);
    end

    // the late entry, and the patch below it that shares its edge 0
    for (int e = 0; e < 4; e++)
      ids[e] = (13 << 20) | (((x + 2) & 'hffff) << 2) | e;
    send(patch_word(0, 1, 1'b0, 1'b0, '{'h1c00, 'h1c00, 'h1c00, 'h1c00}, '{'h1c00, 'h1c00}, ids, 4'h1),
         placement(x + 2, 4101, 1, 0, 0, 1));
    ids[2] = ids[0];
    ids[0] = (13 << 20) | (((x + 3) & 'hffff) << 2);
    send(patch_word(0, 1, 1'b1, 1'b0, '{'h0500, 'h0500, 'h1c00, 'h0500}, '{'h0500, 'h0500}, ids, 4'h4),
         placement(x + 2, 4100, 1, 0, 0, 1));
  endfunction

  // mesh of unit cells; a cell is a quad, or two triangles split along its diagonal
  typedef struct {
    int mesh;
    int columns;
    int rows;
    int origin_x;
    int origin_y;
    int triangle_percent;
    int partition;
    int edge_low;
    int edge_high;
    int inside_low;
    int inside_high;
    bit share;
    bit new_draw;
    int winding;
    int sibling_percent;
    bit whole;
  } mesh_t;

  function automatic mesh_t mesh_defaults(int mesh, int columns, int rows);
    mesh_t m;
    m.mesh = mesh;
    m.columns = columns;
    m.rows = rows;
    m.origin_x = 64 * mesh;
    m.origin_y = 0;
    m.triangle_percent = 0;
    m.partition = 1;
    m.edge_low = 'h0800;
    m.edge_high = 'h2000;
    m.inside_low = 'h0800;
    m.inside_high = 'h2000;
    m.share = 1'b1;
    m.new_draw = 1'b0;
    m.winding = -1;
    m.sibling_percent = 0;
    m.whole = 1'b0;
    return m;
  endfunction

  function automatic int edge_id(int mesh, int kind, int x, int y);
    return (mesh << 20) | (kind << 18) | ((y & 'h1ff) << 9) | (x & 'h1ff);
  endfunction

  function automatic int mesh_edge_factor(mesh_t m, int id, int partition);
    if (!edge_factor_table.exists(id)) begin
      edge_factor_table[id] = random_factor(m.edge_low, m.edge_high);
      if (m.whole)
        edge_factor_table[id] = 'h0100 * ((edge_factor_table[id] + 'h00ff) / 'h0100);
      return edge_factor_table[id];
    end
    if (m.sibling_percent > 0 && $urandom_range(99) < m.sibling_percent)
      return sibling_factor(edge_factor_table[id], partition);
    return edge_factor_table[id];
  endfunction

  function automatic void send_mesh(mesh_t m);
    bit first;
    first = 1'b1;
    for (int y = 0; y < m.rows; y++) begin
      for (int x = 0; x < m.columns; x++) begin
        int cell_x;
        int cell_y;
        int partition;
        int pieces;
        cell_x = m.origin_x + x;
        cell_y = m.origin_y + y;
        partition = (m.partition < 0) ? $urandom_range(2) : m.partition;
        pieces = ($urandom_range(99) < m.triangle_percent) ? 2 : 1;
        for (int piece = 0; piece < pieces; piece++) begin
          int ids[4];
          int factors[4];
          int inner[2];
          bit clockwise;
          placement_t place;
          if (pieces == 1) begin
            ids[0] = edge_id(m.mesh, 0, x, y);
            ids[1] = edge_id(m.mesh, 1, x + 1, y);
            ids[2] = edge_id(m.mesh, 0, x, y + 1);
            ids[3] = edge_id(m.mesh, 1, x, y);
            place = placement(cell_x, cell_y, 1, 0, 0, 1);
          end else if (piece == 0) begin
            ids[0] = edge_id(m.mesh, 1, x + 1, y);
            ids[1] = edge_id(m.mesh, 2, x, y);
            ids[2] = edge_id(m.mesh, 0, x, y);
            ids[3] = 0;
            place = placement(cell_x, cell_y, 1, 0, 1, 1);
          end else begin
            ids[0] = edge_id(m.mesh, 0, x, y + 1);
            ids[1] = edge_id(m.mesh, 1, x, y);
            ids[2] = edge_id(m.mesh, 2, x, y);
            ids[3] = 0;
            place = placement(cell_x, cell_y, 1, 1, 0, 1);
          end
          for (int e = 0; e < 4; e++)
            factors[e] = (pieces == 2 && e == 3) ? 0 : mesh_edge_factor(m, ids[e], partition);
          inner[0] = random_factor(m.inside_low, m.inside_high);
          inner[1] = (pieces == 2) ? 0 : random_factor(m.inside_low, m.inside_high);
          if (m.whole) begin
            inner[0] = 'h0100 * ((inner[0] + 'h00ff) / 'h0100);
            inner[1] = 'h0100 * ((inner[1] + 'h00ff) / 'h0100);
          end
          clockwise = (m.winding < 0) ? 1'($urandom_range(1)) : 1'(m.winding);
          send(patch_word(pieces == 2 ? 1 : 0, partition, clockwise, first && m.new_draw, factors, inner, ids,
                          m.share ? (pieces == 2 ? 4'h7 : 4'hf) : 4'h0),
               place);
          first = 1'b0;
        end
      end
    end
  endfunction

  task automatic finish_run();
    $display("run %s: since the last core reset %0d patches, %0d points, %0d triangles, %0d of %0d lookups seen to hit",
             test_name, seen_patches, seen_points, seen_triangles, seen_hits, seen_lookups);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs
  task automatic run_throughput(mesh_t m, bit figures);
    send_mesh(m);
    power_up(8192);
    start_window();
    wait_drained(4000);
    check_throughput(figures);
  endtask

  // Lone quads whose edges differ, fractional-odd 22.0 and 8.0 in turn with
  // insides of 8.0, 190 triangles each. The rate is taken from the last
  // triangle of the tenth patch to that of the fiftieth, so the start and the
  // end of the stream are left out.
  function automatic int triangle_count(int edge_factor[4], int inside_factor[2]);
    patch_expectation probe;
    patch_item_t item;
    int ids[4];
    ids = '{1, 2, 3, 4};
    item.word = patch_word(0, 1, 1'b0, 1'b0, edge_factor, inside_factor, ids, 4'h0);
    item.place = placement(0, 0, 1, 0, 0, 1);
    probe = new(0, item, 8192, 0);
    return probe.triangle_count;
  endfunction

  // 60 lone fractional-odd quads of one shape, measured from the 10th patch's last triangle to the 50th's
  task automatic run_quad_stream(int edges[4], int inner[2]);
    int base;
    int per_patch;
    int from_cycle;
    int from_triangles;
    real rate;
    per_patch = triangle_count(edges, inner);
    base = seen_triangles;
    progress_cycle = cycle;
    for (int i = 0; i < 60; i++)
      send_alone(0, 1, 1'(i % 2), edges, inner, 4'h0);
    while (seen_triangles < base + 10 * per_patch && cycle - progress_cycle <= 4000)
      @(posedge core_clk);
    from_cycle = cycle;
    from_triangles = seen_triangles;
    while (seen_triangles < base + 50 * per_patch && cycle - progress_cycle <= 4000)
      @(posedge core_clk);
    rate = real'(seen_triangles - from_triangles) / (real'(cycle - from_cycle) * LANES);
    $display("quads with edges %h %h %h %h, insides %h %h: %0d triangles in %0d cycles, %0.3f per lane per cycle",
             16'(edges[0]), 16'(edges[1]), 16'(edges[2]), 16'(edges[3]), 16'(inner[0]), 16'(inner[1]), seen_triangles - from_triangles,
             cycle - from_cycle, rate);
    if (rate < 0.75)
      report($sformatf("quads with edges %h %h %h %h, insides %h %h: throughput %0.3f triangles per lane per cycle, below 0.75",
                       16'(edges[0]), 16'(edges[1]), 16'(edges[2]), 16'(edges[3]), 16'(inner[0]), 16'(inner[1]), rate));
    wait_drained(4000);
  endtask

  // fractional-odd quads of the specification's range, streamed alone: edges that differ, and edges
  // above the insides
  task automatic run_quad_streams();
    int inner[2];
    inner = '{'h0800, 'h0800};
    run_quad_stream('{'h1600, 'h0800, 'h1600, 'h0800}, inner);
    run_quad_stream('{'h0800, 'h0a00, 'h0800, 'h0a00}, inner);
    run_quad_stream('{'h0a00, 'h0800, 'h0800, 'h0800}, inner);
    run_quad_stream('{'h0900, 'h0800, 'h0800, 'h0a00}, inner);
    run_quad_stream('{'h0900, 'h0900, 'h0900, 'h0900}, inner);
    run_quad_stream('{'h0c00, 'h0c00, 'h0c00, 'h0c00}, inner);
  endtask

  task automatic run_corners();
    int values[$];
    int partitions[3];
    int inner[2];
    int edges[4];
    values = '{'h0001, 'h0080, 'h00ff, 'h0100, 'h0101, 'h0180, 'h01ff, 'h0200, 'h0201, 'h0280, 'h02ff,
               'h0300, 'h0301, 'h03ff, 'h0400, 'h0401, 'h0500, 'h0501, 'h0a80, 'h3eff, 'h3f00, 'h3f01,
               'h3fff, 'h4000, 'h4001, 'h4100, 'hffff};
    power_up(8192);

    // every value on the edges and inside, small elsewhere, every partitioning and domain
    for (int partition = 0; partition < 3; partition++) begin
      for (int domain = 0; domain < 2; domain++) begin
        foreach (values[i]) begin
          for (int e = 0; e < 4; e++)
            edges[e] = (e == i % 4) ? values[i] : values[(i * 7 + e) % 8];
          inner = '{values[(i * 3) % 10], values[(i * 5 + 1) % 10]};
          send_alone(domain, partition, 1'($urandom_range(1)), edges, inner, 4'h0);
          edges = '{values[(i * 5) % 9], values[(i * 3 + 2) % 9], values[(i + 4) % 9], values[(i * 7) % 9]};
          inner = '{values[i], values[(i * 11) % 12]};
          if (values[i] <= 'h0a80)
            send_alone(domain, partition, 1'($urandom_range(1)), edges, inner, 4'h0);
        end
      end
    end

    // steps of 1/256 across the odd and even boundaries at 3.0 and 4.0
    for (int f = 'h02e0; f <= 'h0320; f++) begin
      edges = '{f, 'h0300, f, 'h0280};
      inner = '{f, 'h0400 + f - 'h02e0};
      send_alone(f % 2, 1, 1'(f % 3 == 0), edges, inner, 4'h0);
    end
    for (int f = 'h03e0; f <= 'h0420; f++) begin
      edges = '{f, f, 'h0500, 'h0400};
      inner = '{f, 'h0620 - (f - 'h03e0)};
      send_alone(f % 2, 2, 1'(f % 3 == 0), edges, inner, 4'h0);
    end

    // a full-size patch of each partitioning
    send_alone(0, 0, 1'b0, '{'h4000, 'h4000, 'h4000, 'h4000}, '{'h4000, 'h4000}, 4'h0);
    send_alone(1, 1, 1'b1, '{'h3f00, 'h3e80, 'h3f00, 0}, '{'h3f00, 0}, 4'h0);
    send_alone(0, 2, 1'b1, '{'h4000, 'h3e01, 'h0300, 'h4000}, '{'h3e01, 'h0300}, 4'h0);
    send_alone(1, 2, 1'b0, '{'h0400, 'h4000, 'h3e01, 0}, '{'h0500, 0}, 4'h0);

    // inside factors of 64 and above, the other one small
    for (int partition = 0; partition < 3; partition++) begin
      send_alone(0, partition, 1'b0, '{'h0300, 'h0500, 'h4100, 'h0300}, '{'hffff, 'h0300}, 4'h0);
      send_alone(0, partition, 1'b1, '{'h3f80, 'h0300, 'h0200, 'h0300}, '{'h0300, 'h4100}, 4'h0);
    end
    send_alone(1, 0, 1'b0, '{'h0300, 'h4100, 'h0200, 0}, '{'hffff, 0}, 4'h0);
    send_alone(1, 2, 1'b1, '{'h4001, 'h0300, 'h0200, 0}, '{'h4100, 0}, 4'h0);

    // culled patches, and a zero in an unused field that culls nothing
    for (int e = 0; e < 6; e++) begin
      edges = '{'h0300, 'h0300, 'h0300, 'h0300};
      inner = '{'h0300, 'h0300};
      if (e < 4)
        edges[e] = 0;
      else
        inner[e - 4] = 0;
      send_alone(0, e % 3, 1'b0, edges, inner, 4'h0);
      if (e != 3 && e != 5)
        send_alone(1, e % 3, 1'b0, edges, inner, 4'h0);
    end
    send_alone(1, 1, 1'b0, '{'h0300, 'h0300, 'h0300, 0}, '{'h0300, 0}, 4'h0);
    send_alone(2, 0, 1'b0, '{'h0300, 'h0300, 'h0300, 'h0300}, '{'h0300, 'h0300}, 4'h0);
    send_alone(3, 1, 1'b0, '{'h0300, 'h0300, 'h0300, 'h0300}, '{'h0300, 'h0300}, 4'h0);
    send_alone(0, 3, 1'b0, '{'h0300, 'h0300, 'h0300, 'h0300}, '{'h0300, 'h0300}, 4'h0);
    send_alone(1, 3, 1'b1, '{0, 'h0300, 'h0300, 'h0300}, '{'h0300, 'h0300}, 4'h0);
    wait_drained(4000);
    check_counters(1'b1);
  endtask

  task automatic run_ones();
    mesh_t m;
    int edges[4];
    int inner[2];
    power_up(8192);

    // all-ones quads, then all-ones triangles, sharing corners
    m = mesh_defaults(1, 12, 1);
    m.partition = 0;
    m.edge_low = 'h0001;
    m.edge_high = 'h0100;
    m.inside_low = 'h0001;
    m.inside_high = 'h0100;
    send_mesh(m);
    m = mesh_defaults(2, 12, 1);
    m.partition = 1;
    m.edge_low = 'h0001;
    m.edge_high = 'h0100;
    m.inside_low = 'h0001;
    m.inside_high = 'h0100;
    send_mesh(m);
    m = mesh_defaults(3, 12, 1);
    m.triangle_percent = 100;
    m.partition = 0;
    m.edge_low = 'h0001;
    m.edge_high = 'h0100;
    m.inside_low = 'h0001;
    m.inside_high = 'h0100;
    send_mesh(m);
    for (int i = 0; i < 6; i++) begin
      send_alone(1, 1, 1'(i % 2), '{'h0100, 'h0040, 'h00c0, 0}, '{'h0001, 0}, 4'h0);
      send_alone(0, i % 2, 1'(i % 2), '{'h0100, 'h0100, 'h0080, 'h0100}, '{'h0100, 'h0010}, 4'h0);
    end

    // then small patches of every kind
    for (int i = 0; i < 40; i++) begin
      for (int e = 0; e < 4; e++)
        edges[e] = random_factor('h0001, 'h0400);
      inner[0] = random_factor('h0001, 'h0400);
      inner[1] = random_factor('h0001, 'h0400);
      send_alone($urandom_range(1), $urandom_range(2), 1'($urandom_range(1)), edges, inner, 4'h0);
    end
    m = mesh_defaults(4, 4, 3);
    m.triangle_percent = 50;
    m.edge_low = 'h0001;
    m.edge_high = 'h0300;
    m.inside_low = 'h0001;
    m.inside_high = 'h0300;
    send_mesh(m);
    wait_drained(4000);
  endtask

  task automatic run_grid();
    mesh_t m;
    power_up(8192);

    // quads and triangles, and edges whose second user has the same count but another factor
    m = mesh_defaults(5, 5, 4);
    m.triangle_percent = 40;
    m.edge_low = 'h0200;
    m.edge_high = 'h0c00;
    m.inside_low = 'h0200;
    m.inside_high = 'h0c00;
    m.sibling_percent = 30;
    send_mesh(m);

    // the same mesh again as a new draw
    m.new_draw = 1'b1;
    m.sibling_percent = 0;
    send_mesh(m);

    // Mixed partitionings with whole factors. Integer and fractional-odd edges then have equal
    // points but must not share.
    m = mesh_defaults(6, 5, 3);
    m.partition = -1;
    m.triangle_percent = 30;
    m.new_draw = 1'b1;
    m.edge_low = 'h0100;
    m.edge_high = 'h0900;
    m.inside_low = 'h0100;
    m.inside_high = 'h0900;
    m.whole = 1'b1;
    send_mesh(m);

    // fractional-even
    m = mesh_defaults(7, 4, 3);
    m.partition = 2;
    m.triangle_percent = 50;
    m.edge_low = 'h0200;
    m.edge_high = 'h0a00;
    m.inside_low = 'h0200;
    m.inside_high = 'h0a00;
    send_mesh(m);

    // near misses of the lookup key
    send_near_misses();
    wait_drained(4000);
  endtask

  task automatic run_wide_grid();
    mesh_t m;
    power_up(8192);

    // a row longer than the sharing window
    m = mesh_defaults(8, 10, 2);
    m.edge_low = 'h1c00;
    m.edge_high = 'h1f00;
    m.inside_low = 'h1c00;
    m.inside_high = 'h1f00;
    send_mesh(m);

    // a row of the largest fractional-odd patches
    m = mesh_defaults(9, 4, 1);
    m.edge_low = 'h3c01;
    m.edge_high = 'h3f00;
    m.inside_low = 'h3c01;
    m.inside_high = 'h3f00;
    send_mesh(m);

    // entry ages, with six and then seven early entries
    send_age_probe(6);
    send_age_probe(7);
    wait_drained(4000);
  endtask

  task automatic run_small_rings();
    mesh_t m;
    power_up(8192);
    m = mesh_defaults(10, 6, 6);
    m.triangle_percent = 30;
    m.edge_low = 'h0900;
    m.edge_high = 'h0900;
    m.inside_low = 'h0900;
    m.inside_high = 'h0900;
    send_mesh(m);
    m = mesh_defaults(11, 6, 4);
    m.triangle_percent = 30;
    m.partition = -1;
    m.edge_low = 'h0300;
    m.edge_high = 'h0c00;
    m.inside_low = 'h0300;
    m.inside_high = 'h0c00;
    send_mesh(m);
    wait_drained(4000);
  endtask

  task automatic run_backpressure();
    mesh_t m;
    patch_gap_percent = 30;
    point_stall_percent = 40;
    triangle_stall_percent = 40;
    long_stall_percent = 4;
    credit_mode = 1;
    credit_gap_percent = 50;
    power_up(8192);
    m = mesh_defaults(12, 5, 4);
    m.triangle_percent = 40;
    m.partition = -1;
    m.edge_low = 'h0100;
    m.edge_high = 'h1000;
    m.inside_low = 'h0100;
    m.inside_high = 'h1000;
    send_mesh(m);
    wait_drained(6000);
  endtask

  task automatic run_credits();
    mesh_t m;
    credit_mode = 2;
    credit_threshold = 700;
    credit_delay = 300;

    // SLOT_COUNT 4096, without sharing
    power_up(4096);
    m = mesh_defaults(13, 6, 5);
    m.edge_low = 'h0a00;
    m.edge_high = 'h1200;
    m.inside_low = 'h0a00;
    m.inside_high = 'h1200;
    send_mesh(m);

    // long edges around insides of any size, so that the edge unit is at times the oldest requester when
    // credits run low
    for (int i = 0; i < 12; i++) begin
      int edges[4];
      int inner[2];
      for (int e = 0; e < 4; e++)
        edges[e] = random_factor('h3000, 'h3f00);
      inner[0] = random_factor('h0100, 'h3f00);
      inner[1] = random_factor('h0100, 'h3f00);
      send_alone(0, 1, 1'(i % 2), edges, inner, 4'h0);
    end
    wait_drained(6000);
    check_counters(1'b0);
    if (next_seq <= 4096)
      report($sformatf("credits run: only %0d points at SLOT_COUNT 4096, slot IDs never wrapped", next_seq));

    // SLOT_COUNT 16384 from the next core reset
    apb_write(ADDRESS_SLOT_COUNT, 32'd16384, 4'hf, 1'b0);
    core_reset(8);
    wait_patch_ready(3000);
    m = mesh_defaults(14, 7, 6);
    m.edge_low = 'h1000;
    m.edge_high = 'h1800;
    m.inside_low = 'h1000;
    m.inside_high = 'h1800;
    send_mesh(m);
    wait_drained(6000);
    if (next_seq <= 16384)
      report($sformatf("credits run: only %0d points at SLOT_COUNT 16384, slot IDs never wrapped", next_seq));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit error;
    int waits;
    mesh_t m;
    int edges[4];
    int inner[2];
    logic [11:0] unmapped[5];
    int refused[7];
    int snapshot_waits;
    power_up(8192);

    // identity and reset values
    apb_expect(ADDRESS_ID, 32'h5653_5501, '1);
    apb_expect(ADDRESS_CTRL, 32'd1, 32'd1);
    apb_expect(ADDRESS_STATUS, 32'd1, 32'd1);
    apb_expect(ADDRESS_SLOT_COUNT, 32'd8192, '1);
    for (int a = ADDRESS_PATCHES; a <= ADDRESS_MISSES; a += 4)
      apb_expect(12'(a), 32'd0, '1);

    // read-only registers and unmapped addresses
    apb_write(ADDRESS_ID, 32'hffff_ffff, 4'hf, 1'b1);
    apb_write(ADDRESS_STATUS, 32'h0, 4'hf, 1'b1);
    apb_write(ADDRESS_PATCHES, 32'h1234, 4'hf, 1'b1);
    apb_write(ADDRESS_MISSES, 32'h1234, 4'h1, 1'b1);
    apb_expect(ADDRESS_ID, 32'h5653_5501, '1);
    apb_expect(ADDRESS_PATCHES, 32'd0, '1);
    apb_expect(ADDRESS_MISSES, 32'd0, '1);
    unmapped = '{12'h02c, 12'h030, 12'h100, 12'h7fc, 12'hffc};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, error, waits);
      if (!error)
        report($sformatf("read of unmapped %03h without PSLVERR", unmapped[i]));
      apb_write(unmapped[i], 32'h0000_2000, 4'hf, 1'b1);
    end
    apb_expect(ADDRESS_SLOT_COUNT, 32'd8192, '1);
    apb_expect(ADDRESS_CTRL, 32'd1, 32'd1);

    // SLOT_COUNT values, and strobes merging into legal and refused values
    apb_write(ADDRESS_SLOT_COUNT, 32'd4096, 4'hf, 1'b0);
    apb_expect(ADDRESS_SLOT_COUNT, 32'd4096, '1);
    apb_write(ADDRESS_SLOT_COUNT, 32'd16384, 4'hf, 1'b0);
    apb_expect(ADDRESS_SLOT_COUNT, 32'd16384, '1);
    refused = '{0, 2048, 8193, 12288, 32768, 'h0001_2000, 'h8000_1000};
    foreach (refused[i])
      apb_write(ADDRESS_SLOT_COUNT, 32'(refused[i]), 4'hf, 1'b1);
    apb_expect(ADDRESS_SLOT_COUNT, 32'd16384, '1);
    apb_write(ADDRESS_SLOT_COUNT, 32'hffff_20ff, 4'b0010, 1'b0);
    apb_expect(ADDRESS_SLOT_COUNT, 32'd8192, '1);
    apb_write(ADDRESS_SLOT_COUNT, 32'h0000_0001, 4'b0001, 1'b1);
    apb_write(ADDRESS_SLOT_COUNT, 32'h0001_0000, 4'b0100, 1'b1);
    apb_write(ADDRESS_SLOT_COUNT, 32'hffff_ffff, 4'b0000, 1'b0);
    apb_expect(ADDRESS_SLOT_COUNT, 32'd8192, '1);

    // a CTRL write without byte 0 leaves ENABLE alone
    apb_write(ADDRESS_CTRL, 32'h0000_0000, 4'b1110, 1'b0);
    apb_expect(ADDRESS_CTRL, 32'd1, 32'd1);

    // no patch is taken while ENABLE is clear
    apb_write(ADDRESS_CTRL, 32'hffff_ff00, 4'b0001, 1'b0);
    repeat (2) @(posedge apb_clk);
    repeat (8) @(posedge core_clk);
    enable_low_check = 1'b1;
    for (int i = 0; i < 6; i++) begin
      for (int e = 0; e < 4; e++)
        edges[e] = random_factor('h0200, 'h0900);
      inner[0] = random_factor('h0200, 'h0900);
      inner[1] = random_factor('h0200, 'h0900);
      send_alone(i % 2, 1, 1'b0, edges, inner, 4'hf);
    end
    repeat (60) @(posedge core_clk);
    apb_expect(ADDRESS_CTRL, 32'd0, 32'd1);
    apb_expect(ADDRESS_STATUS, 32'd1, 32'd1);
    if (seen_patches != 0)
      report("patches accepted with CTRL.ENABLE clear");
    enable_low_check = 1'b0;
    apb_write(ADDRESS_CTRL, 32'h0000_0001, 4'b0001, 1'b0);

    // traffic, with sharing, then the counters
    m = mesh_defaults(15, 3, 3);
    m.triangle_percent = 30;
    m.edge_low = 'h0200;
    m.edge_high = 'h0a00;
    m.inside_low = 'h0200;
    m.inside_high = 'h0a00;
    send_mesh(m);
    send_alone(2, 0, 1'b0, '{'h0300, 'h0300, 'h0300, 'h0300}, '{'h0300, 'h0300}, 4'hf);
    send_alone(0, 1, 1'b0, '{'h0300, 0, 'h0300, 'h0300}, '{'h0300, 'h0300}, 4'hf);

    // ENABLE cleared and set again with a patch offered. Every patch taken meanwhile must complete.
    repeat (150) @(posedge core_clk);
    apb_write(ADDRESS_CTRL, 32'd0, 4'hf, 1'b0);
    repeat (8) @(posedge core_clk);
    enable_low_check = 1'b1;
    repeat (100) @(posedge core_clk);
    enable_low_check = 1'b0;
    apb_write(ADDRESS_CTRL, 32'd1, 4'hf, 1'b0);
    wait_drained(4000);
    check_counters(1'b1);

    // Counter reads across a core reset. The first starts in the apb_clk cycle that core_rst_n falls,
    // so it is decoded while CORE_READY is still high and must end with PSLVERR and data 0 once CORE_READY
    // falls, sooner than a snapshot would take. An answer without wait states means CORE_READY had
    // already fallen and the case was missed. A later read in the reset completes at once with
    // PSLVERR. The odd length puts the reset's release on the other core_clk parity against apb_clk, so
    // that counter snapshots are taken an odd number of cycles after a reset too.
    apb_read(ADDRESS_POINTS, value, error, snapshot_waits);
    if (error || value != 32'(seen_points))
      report($sformatf("POINTS reads %0d (PSLVERR %0d), the bench saw %0d", value, error, seen_points));
    fork
      begin
        @(posedge apb_clk);
        core_reset(121);
      end
      begin
        apb_read(ADDRESS_POINTS, value, error, waits);
        if (waits == 0)
          report("bench: counter read at the core reset's start answered at once, it never waited");
        else if (!error || value != 0 || waits >= snapshot_waits)
          report($sformatf("counter read as CORE_READY fell: PSLVERR %0d, data %08h, %0d wait states (snapshot %0d)",
                           error, value, waits, snapshot_waits));
        repeat (2) @(posedge apb_clk);
        apb_expect(ADDRESS_STATUS, 32'd0, 32'd1);
        apb_read(ADDRESS_TRIANGLES, value, error, waits);
        if (!error || value != 0 || waits != 0)
          report($sformatf("counter read in core reset: PSLVERR %0d, data %08h, %0d wait states", error, value,
                           waits));
        apb_expect(ADDRESS_CTRL, 32'd1, 32'd1);
      end
    join
    wait_patch_ready(3000);
    repeat (4) @(posedge apb_clk);
    apb_expect(ADDRESS_STATUS, 32'd1, 32'd1);
    for (int a = ADDRESS_PATCHES; a <= ADDRESS_MISSES; a += 4)
      apb_expect(12'(a), 32'd0, '1);
    send_alone(0, 0, 1'b1, '{'h0200, 'h0300, 'h0400, 'h0500}, '{'h0300, 'h0400}, 4'h0);
    wait_drained(4000);
    check_counters(1'b1);
  endtask

  task automatic run_resets();
    mesh_t m;
    logic [31:0] value;
    bit error;
    int waits;
    power_up(8192);
    m = mesh_defaults(1, 6, 6);
    m.triangle_percent = 30;
    m.edge_low = 'h0600;
    m.edge_high = 'h1000;
    m.inside_low = 'h0600;
    m.inside_high = 'h1000;
    send_mesh(m);

    // SLOT_COUNT changes only the register until the core is reset
    apb_write(ADDRESS_SLOT_COUNT, 32'd4096, 4'hf, 1'b0);
    while (next_seq < 5000 && (patch_source.size() > 0 || inflight.size() > 0))
      @(posedge core_clk);
    if (next_seq < 5000)
      report($sformatf("resets run: only %0d points before the core reset", next_seq));

    // core reset alone in mid-traffic, with a patch offered throughout
    patch_gap_percent = 0;
    send_mesh(mesh_defaults(2, 3, 3));
    fork
      core_reset(12);
      begin
        repeat (2) @(posedge apb_clk);
        apb_expect(ADDRESS_SLOT_COUNT, 32'd4096, '1);
      end
    join
    if (slot_count_core != 4096)
      report("bench: SLOT_COUNT not taken at the core reset");
    wait_patch_ready(3000);
    if (!patch_valid)
      report("no patch offered in the first cycle that patch_ready was high after the core reset");
    @(posedge core_clk);
    if (seen_patches == 0)
      report("patch offered in the first ready cycle after the core reset was not taken");

    // APB reset alone in mid-traffic, after which the core drains
    repeat (300) @(posedge core_clk);
    @(posedge apb_clk);
    apb_rst_n <= 1'b0;
    fork
      begin
        repeat (4) @(posedge apb_clk);
        apb_reset_check = 1'b1;
      end
      begin
        repeat (4) @(posedge apb_clk);
        repeat (8) @(posedge core_clk);
        enable_low_check = 1'b1;
      end
    join
    repeat (4) @(posedge apb_clk);
    apb_reset_check = 1'b0;
    apb_rst_n <= 1'b1;
    slot_count_register = 8192;

    // first apb_clk cycle after the reset
    apb_access(1'b0, ADDRESS_CTRL, 32'd0, 4'h0, value, error, waits);
    if (error || value[0] != 1'b0)
      report($sformatf("CTRL after an APB reset: %08h, PSLVERR %0d", value, error));
    apb_expect(ADDRESS_SLOT_COUNT, 32'd8192, '1);
    apb_expect(ADDRESS_STATUS, 32'd1, 32'd1);
    begin
      int drained;
      drained = 0;
      while (inflight.size() > 0 && drained < 20000) begin
        @(posedge core_clk);
        drained++;
      end
      if (inflight.size() > 0)
        report($sformatf("core did not drain after the APB reset: %0d patches in flight", inflight.size()));
    end
    check_counters(1'b0);
    enable_low_check = 1'b0;
    apb_write(ADDRESS_CTRL, 32'd1, 4'hf, 1'b0);
    wait_drained(4000);

    // the APB reset again with the bus idle, then a write in the first cycle after it
    send_mesh(mesh_defaults(3, 3, 2));
    repeat (200) @(posedge core_clk);
    @(posedge apb_clk);
    apb_rst_n <= 1'b0;
    repeat (4) @(posedge apb_clk);
    apb_reset_check = 1'b1;
    repeat (3) @(posedge apb_clk);
    apb_reset_check = 1'b0;
    apb_rst_n <= 1'b1;
    slot_count_register = 8192;
    apb_access(1'b1, ADDRESS_CTRL, 32'd1, 4'hf, value, error, waits);
    if (error)
      report("CTRL write in the first cycle after an APB reset: PSLVERR");
    apb_expect(ADDRESS_CTRL, 32'd1, 32'd1);
    wait_drained(4000);
  endtask

  // watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 400;
    #(limit_us * 1000.0);
    report($sformatf("watchdog: run still going after %0d us", limit_us));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("run %s, core_clk %0.3f ns, %0d lanes", test_name, period_ns, LANES);
    case (test_name)
      "workload": begin
        mesh_t m;
        m = mesh_defaults(0, 5, 8);
        run_throughput(m, 1'b1);
      end
      "factor8": begin
        mesh_t m;
        m = mesh_defaults(0, 10, 8);
        m.edge_low = 'h0800;
        m.edge_high = 'h0800;
        m.inside_low = 'h0800;
        m.inside_high = 'h0800;
        run_throughput(m, 1'b0);
      end
      "edge32": begin
        mesh_t m;
        m = mesh_defaults(0, 8, 6);
        m.edge_low = 'h2000;
        m.edge_high = 'h2000;
        m.inside_low = 'h0800;
        m.inside_high = 'h0800;
        run_throughput(m, 1'b0);
        run_quad_streams();
      end
      "corners": run_corners();
      "ones": run_ones();
      "grid": run_grid();
      "wide_grid": run_wide_grid();
      "small_rings": run_small_rings();
      "backpressure": run_backpressure();
      "credits": run_credits();
      "registers": run_registers();
      "resets": run_resets();
      default: report($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
