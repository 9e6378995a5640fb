// Edge-share table. Tags, ages and valid bits of the 64 entries are in flops,
// and the slot sequence numbers of entry e fill rows 8 * (e mod 32) to
// 8 * (e mod 32) + 7 of bank e div 32, eight to a row. A lookup registers
// its key, compares all tags in the next cycle, reads the match in the one
// after and checks its age in the fourth. A scrub walks the entries one per cycle and drops those past the
// age limit.
module edge_share_table
  import vsu_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  slot_code_t      slot_code,
  input  seq_t            next_seq,
  input  logic            clear,
  input  logic            lookup_valid,
  input  logic [1:0]      lookup_side,
  input  logic [41:0]     lookup_key,
  output logic            result_valid,
  output logic [1:0]      result_side,
  output logic            result_hit,
  output logic [5:0]      result_entry,
  output seq_t            result_oldest,
  input  logic            claim,
  input  logic [41:0]     claim_key,
  input  seq_t            claim_oldest,
  input  logic [3:0]      protect_valid,
  input  logic [3:0][5:0] protect_entry,
  output logic [5:0]      claim_entry,
  input  logic            access_read,
  input  logic            access_write,
  input  logic [5:0]      access_entry,
  input  logic [2:0]      access_row,
  input  logic [127:0]    write_data,
  output logic [127:0]    read_data
);

  logic [TABLE_ENTRIES-1:0] valid;
  logic [TABLE_ENTRIES-1:0] tag_match;
  seq_t [TABLE_ENTRIES-1:0] oldest_selected;
  seq_t age_limit;

  // SLOT_COUNT - 4096
  assign age_limit = slot_code[1] ? 16'd12288 : 16'd4096;

  // lowest set bit, in groups of eight to keep the search shallow
  function automatic logic [TABLE_ENTRIES-1:0] lowest_one(logic [TABLE_ENTRIES-1:0] bits);
    logic [7:0] group_any;
    logic [TABLE_ENTRIES-1:0] first;
    for (int g = 0; g < 8; g++)
      group_any[g] = |bits[8*g +: 8];
    for (int g = 0; g < 8; g++)
      for (int k = 0; k < 8; k++)
        first[8*g + k] = bits[8*g + k] & ~|(group_any & ((8'd1 << g) - 8'd1))
                         & ~|(bits[8*g +: 8] & ((8'd1 << k) - 8'd1));
    return first;
  endfunction

  function automatic logic [5:0] entry_index(logic [TABLE_ENTRIES-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int e = 0; e < TABLE_ENTRIES; e++)
      if (onehot[e])
        index = index | 6'(e);
    return index;
  endfunction

  // lookup key
  // The key is registered before the compare, because it fans out to all 64
  // tags and its side select came from the edge unit in the same cycle.
  logic key_valid;
  logic [1:0] key_side;
  logic [41:0] key;

  always_ff @(posedge clk) begin
    if (reset)
      key_valid <= 1'b0;
    else
      key_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    key_side <= lookup_side;
    key <= lookup_key;
  end

  // lookup, compare
  logic compare_valid;
  logic [1:0] compare_side;
  logic [TABLE_ENTRIES-1:0] match;

  always_ff @(posedge clk) begin
    if (reset)
      compare_valid <= 1'b0;
    else
      compare_valid <= key_valid;
  end

  always_ff @(posedge clk) begin
    compare_side <= key_side;
    match <= valid & tag_match;
  end

  // Two entries carry one tag only when a patch repeats an edge ID. Such a
  // lookup misses and drops them all, so a single match can be read by a
  // plain AND-OR.
  logic match_multiple;
  logic [5:0] match_entry;

  always_comb begin
    logic [TABLE_ENTRIES-1:0] level_any;
    logic [TABLE_ENTRIES-1:0] level_multiple;
    level_any = match;
    level_multiple = '0;
    for (int width = TABLE_ENTRIES / 2; width >= 1; width = width / 2)
      for (int n = 0; n < width; n++) begin
        level_multiple[n] = level_multiple[2*n] | level_multiple[2*n + 1] | (level_any[2*n] & level_any[2*n + 1]);
        level_any[n] = level_any[2*n] | level_any[2*n + 1];
      end
    match_multiple = level_multiple[0];
  end

  assign match_entry = entry_index(match);

  // One read port on the ages serves the lookup and the scrub. The scrub
  // waits in a cycle that selects a match.
  logic scrub_turn;
  logic [5:0] scrub_index;
  logic [TABLE_ENTRIES-1:0] read_select;
  seq_t read_oldest;

  assign scrub_turn = ~compare_valid;
  assign read_select = compare_valid ? match : (TABLE_ENTRIES'(1) << scrub_index);

  always_comb begin
    read_oldest = '0;
    for (int e = 0; e < TABLE_ENTRIES; e++)
      read_oldest = read_oldest | oldest_selected[e];
  end

  // lookup, select
  logic select_valid;
  logic [1:0] select_side;
  logic select_any;
  logic select_single;
  logic [5:0] select_entry;
  seq_t select_oldest;

  always_ff @(posedge clk) begin
    if (reset)
      select_valid <= 1'b0;
    else
      select_valid <= compare_valid;
  end

  always_ff @(posedge clk) begin
    select_side <= compare_side;
    select_any <= |match;
    select_single <= ~match_multiple;
    select_entry <= match_entry;
    select_oldest <= read_oldest;
  end

  // lookup, age
  seq_t select_age;
  logic stale;

  assign select_age = next_seq - select_oldest;
  assign result_valid = select_valid;
  assign result_side = select_side;
  assign result_hit = select_any & select_single & (select_age <= age_limit);
  assign result_entry = select_entry;
  assign result_oldest = select_oldest;
  assign stale = select_valid & select_any & select_single & (select_age > age_limit);

  // The victim for the next claim is chosen a cycle ahead. It is the lowest
  // invalid entry, else the entry at the replacement pointer, and never an
  // entry this patch hit, since those are still to be read. The edge unit
  // spaces claims two cycles apart, so the choice is never stale.
  // The pointer also skips the last three claimed entries. A claim that took
  // an invalid entry leaves the pointer where it was, and when the scrub then
  // expired an entry this patch hit, the next claim fell to the pointer and
  // took the entry that the first claim was still filling.
  localparam int RECENT_CLAIMS = 3;

  logic [5:0] first_invalid;
  logic invalid_protected;
  logic [5:0] replace_pointer;
  logic [5:0] pointer_pick;
  logic [RECENT_CLAIMS-1:0] recent_valid;
  logic [RECENT_CLAIMS-1:0][5:0] recent_entry;

  assign first_invalid = entry_index(lowest_one(~valid));

  always_comb begin
    invalid_protected = 1'b0;
    for (int p = 0; p < 4; p++)
      invalid_protected = invalid_protected | (protect_valid[p] & (protect_entry[p] == first_invalid));
  end

  // A patch that claims hit three entries at most, so one of the seven
  // entries from the pointer on is free.
  always_comb begin
    pointer_pick = replace_pointer + 6'd6;
    for (int k = 5; k >= 0; k--) begin
      logic [5:0] candidate;
      logic taken;
      candidate = replace_pointer + 6'(k);
      taken = 1'b0;
      for (int p = 0; p < 4; p++)
        taken = taken | (protect_valid[p] & (protect_entry[p] == candidate));
      for (int r = 0; r < RECENT_CLAIMS; r++)
        taken = taken | (recent_valid[r] & (recent_entry[r] == candidate));
      if (!taken)
        pointer_pick = candidate;
    end
  end

  logic use_invalid;
  logic claim_last;
  logic [5:0] invalid_choice;
  logic [5:0] pointer_choice;
  logic [5:0] victim;

  always_ff @(posedge clk) begin
    use_invalid <= ~&valid & ~invalid_protected;
    invalid_choice <= first_invalid;
    pointer_choice <= pointer_pick;
  end

  assign victim = use_invalid ? invalid_choice : pointer_choice;

  always_ff @(posedge clk) begin
    if (reset) begin
      replace_pointer <= '0;
      claim_entry <= '0;
      claim_last <= 1'b0;
      recent_valid <= '0;
    end else begin
      claim_last <= claim;
      if (claim) begin
        claim_entry <= victim;
        recent_valid <= {recent_valid[RECENT_CLAIMS-2:0], 1'b1};
        recent_entry <= {recent_entry[RECENT_CLAIMS-2:0], victim};
        if (!use_invalid)
          replace_pointer <= pointer_choice + 6'd1;
      end
    end
  end

  // The age of a claimed entry is written a cycle after its tag, from a
  // register, to keep the age compare out of the write path.
  localparam int TAG_FLOPS = 42;
  localparam int OLDEST_FLOPS = SEQ_W;

  logic claim_clk;
  seq_t claim_oldest_q;

  vsu_clock_gate #(.DRIVE(gate_drive(OLDEST_FLOPS))) u_claim_clock_gate (
    .clk      (clk),
    .enable   (claim),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(claim_clk)
  );

  always_ff @(posedge claim_clk) begin
    claim_oldest_q <= claim_oldest;
  end

  // Tag and age of each entry, each behind a clock gate of its own, since they
  // are written in different cycles. The valid bits stay on multiplexers,
  // because a claim sets one while the scrub or a lookup clears another.
  for (genvar e = 0; e < TABLE_ENTRIES; e++) begin : g_entry
    logic tag_clk;
    logic oldest_clk;
    logic [41:0] tag;
    seq_t oldest;

    vsu_clock_gate #(.DRIVE(gate_drive(TAG_FLOPS))) u_tag_clock_gate (
      .clk      (clk),
      .enable   (claim && victim == 6'(e)),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(tag_clk)
    );

    vsu_clock_gate #(.DRIVE(gate_drive(OLDEST_FLOPS))) u_oldest_clock_gate (
      .clk      (clk),
      .enable   (claim_last && claim_entry == 6'(e)),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(oldest_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= claim_key;
    end

    always_ff @(posedge oldest_clk) begin
      oldest <= claim_oldest_q;
    end

    assign tag_match[e] = tag == key;
    assign oldest_selected[e] = read_select[e] ? oldest : '0;
  end

  // scrub: read one entry, judge it the cycle after
  logic scrub_valid;
  logic [5:0] scrub_entry;
  seq_t scrub_oldest;
  logic scrub_expired;

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_index <= '0;
      scrub_valid <= 1'b0;
    end else begin
      scrub_index <= scrub_index + {5'd0, scrub_turn};
      scrub_valid <= scrub_turn & |(valid & read_select) & ~(claim & (victim == scrub_index))
                     & ~(claim_last & (claim_entry == scrub_index));
    end
  end

  always_ff @(posedge clk) begin
    scrub_entry <= scrub_index;
    scrub_oldest <= read_oldest;
  end

  assign scrub_expired = scrub_valid & (seq_t'(next_seq - scrub_oldest) > age_limit);

  // valid bits
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      valid <= '0;
    end else begin
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (claim && victim == 6'(e))
          valid[e] <= 1'b1;
        else if ((stale && select_entry == 6'(e)) || (scrub_expired && scrub_entry == 6'(e))
                 || (compare_valid && match_multiple && match[e]))
          valid[e] <= 1'b0;
      end
    end
  end

  // slot rows
  logic [1:0] bank_select;
  logic [1:0][127:0] bank_read_data;
  logic read_bank;

  assign bank_select[0] = (access_read | access_write) & ~access_entry[5];
  assign bank_select[1] = (access_read | access_write) & access_entry[5];

  vsu_table_bank u_table_bank [1:0] (
    .clk       (clk),
    .select    (bank_select),
    .write     (access_write),
    .address   ({access_entry[4:0], access_row}),
    .write_data(write_data),
    .read_data (bank_read_data)
  );

  always_ff @(posedge clk) begin
    if (access_read)
      read_bank <= access_entry[5];
  end

  assign read_data = bank_read_data[read_bank];

endmodule
