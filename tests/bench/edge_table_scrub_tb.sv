// Unit testbench of edge_share_table: scrub expiries that meet a claim in the same cycle, and the victim rule
`timescale 1ns / 1ps

module edge_table_scrub_tb;
  import vsu_pkg::*;

  localparam real PERIOD_NS = 1.25;
  localparam int CYCLE_LIMIT = 40000;
  localparam int SCRUB_WAIT_LIMIT = 4 * TABLE_ENTRIES;

  // SLOT_COUNT 8192, so the age limit is 4096. An entry filled at
  // OLDEST_AT_LIMIT sits exactly on the limit while next_seq is SEQ_START,
  // and is past it once next_seq moves on to SEQ_LATE.
  localparam slot_code_t SLOT_CODE = 2'd1;
  localparam seq_t AGE_LIMIT = 16'd4096;
  localparam seq_t SEQ_START = 16'h1000;
  localparam seq_t SEQ_LATE = 16'h1080;
  localparam seq_t OLDEST_AT_LIMIT = 16'h0000;
  localparam seq_t OLDEST_YOUNG = 16'h0f00;
  localparam seq_t OLDEST_CLAIM = 16'h0f80;

  // ports
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  seq_t next_seq = SEQ_START;
  logic clear = 1'b0;
  logic lookup_valid = 1'b0;
  logic [1:0] lookup_side = '0;
  logic [41:0] lookup_key = '0;
  logic result_valid;
  logic [1:0] result_side;
  logic result_hit;
  logic [5:0] result_entry;
  seq_t result_oldest;
  logic claim = 1'b0;
  logic [41:0] claim_key = '0;
  seq_t claim_oldest = '0;
  logic [3:0] protect_valid = '0;
  logic [3:0][5:0] protect_entry = '0;
  logic [5:0] claim_entry;
  logic access_read = 1'b0;
  logic access_write = 1'b0;
  logic [5:0] access_entry = '0;
  logic [2:0] access_row = '0;
  logic [127:0] write_data = '0;
  logic [127:0] read_data;

  edge_share_table dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .slot_code    (SLOT_CODE),
    .next_seq     (next_seq),
    .clear        (clear),
    .lookup_valid (lookup_valid),
    .lookup_side  (lookup_side),
    .lookup_key   (lookup_key),
    .result_valid (result_valid),
    .result_side  (result_side),
    .result_hit   (result_hit),
    .result_entry (result_entry),
    .result_oldest(result_oldest),
    .claim        (claim),
    .claim_key    (claim_key),
    .claim_oldest (claim_oldest),
    .protect_valid(protect_valid),
    .protect_entry(protect_entry),
    .claim_entry  (claim_entry),
    .access_read  (access_read),
    .access_write (access_write),
    .access_entry (access_entry),
    .access_row   (access_row),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Expected behaviour, from the plan's rules on slot lifetime and sharing
  // and the table's port contract:
  //
  // A lookup's result comes in the third cycle after it. It hits when a valid
  // entry holds the key and the entry's age (next_seq less its oldest slot,
  // modulo 2^16) is at most SLOT_COUNT - 4096, and it then returns that
  // entry and its oldest slot.
  //
  // A claim writes the key and sets the valid bit of its victim, and the
  // oldest slot lands a cycle later. The victim is the lowest invalid entry
  // that is not protected, else the first entry from the replacement pointer
  // on that is neither protected nor one of the last three claimed. The
  // pointer starts at 0 and moves one past every entry it gives. The victim
  // comes back on claim_entry in the next cycle, and claims are at least two
  // cycles apart.
  //
  // The scrub reads one entry in every cycle without a lookup compare, and
  // clears it in the next cycle if it is valid and past the age limit.
  //
  // The scrub never undoes a claim. A claimed entry holds the new key and
  // oldest slot whether the scrub judges its old age expired or not, in the
  // claim's cycle or while the old age is still the one read (the claim's
  // cycle and the one after it).
  //
  // An expired entry that no claim took misses from then on. The checks run
  // with next_seq back at SEQ_START, as a full turn of the sequence less 128
  // would leave it, where that entry's age is within the limit again, so only
  // its valid bit can make it miss. The next claim takes it if it is the
  // lowest invalid entry.

  typedef enum int {
    EXPIRY_OTHER_INVALID,
    EXPIRY_OTHER_POINTER,
    EXPIRY_SAME,
    LIVE_SAME,
    READ_SAME,
    READ_AFTER,
    EVENT_KINDS
  } event_t;

  int errors = 0;
  string case_name = "reset";
  int event_count [EVENT_KINDS];
  int lookups = 0;
  int hits = 0;

  // The first ten errors of each case are printed, so that a fault in the
  // early cases cannot hide the later ones.
  string reported_case = "";
  int case_errors = 0;

  function automatic void report(string text);
    errors++;
    if (case_name != reported_case) begin
      reported_case = case_name;
      case_errors = 0;
    end
    case_errors++;
    if (case_errors <= 10)
      $display("ERROR cycle %0d, case %s: %s", cycle, case_name, text);
  endfunction

  function automatic string event_name(event_t kind);
    case (kind)
      EXPIRY_OTHER_INVALID: return "expiry of one entry, claim of an invalid other";
      EXPIRY_OTHER_POINTER: return "expiry of one entry, claim of another at the pointer";
      EXPIRY_SAME: return "expiry of an entry, claim of the same entry";
      LIVE_SAME: return "entry judged within the age, claim of it";
      READ_SAME: return "scrub read of an expired age, claim of that entry";
      READ_AFTER: return "scrub read of an expired age, claim of that entry a cycle before";
      default: return "none";
    endcase
  endfunction

  // same-cycle events, seen inside the table
  // The old age is the one the scrub reads in this cycle.
  logic old_age_past;

  assign old_age_past = seq_t'(next_seq - dut.read_oldest) > AGE_LIMIT;

  always @(posedge clk) begin
    if (!reset) begin
      if (claim && dut.scrub_expired && dut.scrub_entry != dut.victim)
        event_count[dut.use_invalid ? EXPIRY_OTHER_INVALID : EXPIRY_OTHER_POINTER]++;
      if (claim && dut.scrub_expired && dut.scrub_entry == dut.victim)
        event_count[EXPIRY_SAME]++;
      if (claim && dut.scrub_valid && !dut.scrub_expired && dut.scrub_entry == dut.victim)
        event_count[LIVE_SAME]++;
      if (claim && dut.scrub_turn && dut.scrub_index == dut.victim && dut.valid[dut.victim] && old_age_past)
        event_count[READ_SAME]++;
      if (dut.claim_last && dut.scrub_turn && dut.scrub_index == dut.claim_entry && dut.valid[dut.claim_entry]
          && old_age_past)
        event_count[READ_AFTER]++;
    end
  end

  // victim rule, seen at the ports
  // The table picks the victim in the cycle before the claim, so an entry
  // protected in either cycle counts. The rule is kept for the lowest invalid
  // entry too, which none of the cases should give back while it is filling.
  localparam int RECENT_CLAIMS = 3;

  logic [TABLE_ENTRIES-1:0] protected_before = '0;
  logic [TABLE_ENTRIES-1:0] claim_protected = '0;
  logic claim_before = 1'b0;
  int recent_claimed [$];
  int rule_claims = 0;

  function automatic logic [TABLE_ENTRIES-1:0] protect_mask();
    logic [TABLE_ENTRIES-1:0] mask;
    mask = '0;
    for (int p = 0; p < 4; p++)
      if (protect_valid[p])
        mask[protect_entry[p]] = 1'b1;
    return mask;
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      claim_before = 1'b0;
      recent_claimed.delete();
    end else begin
      if (claim_before) begin
        rule_claims++;
        if (claim_protected[claim_entry])
          report($sformatf("claim took entry %0d, which is protected", claim_entry));
        foreach (recent_claimed[k])
          if (recent_claimed[k] == int'(claim_entry))
            report($sformatf("claim took entry %0d, one of the last %0d claimed", claim_entry, RECENT_CLAIMS));
        recent_claimed.push_back(int'(claim_entry));
        if (recent_claimed.size() > RECENT_CLAIMS)
          void'(recent_claimed.pop_front());
      end
      claim_before = claim;
      if (claim)
        claim_protected = protect_mask() | protected_before;
    end
    protected_before = protect_mask();
  end

  // expected table
  logic [TABLE_ENTRIES-1:0] expected_valid;
  logic [TABLE_ENTRIES-1:0][41:0] expected_key;
  seq_t [TABLE_ENTRIES-1:0] expected_oldest;
  logic [41:0] retired_key [$];
  int retired_entry [$];

  // an edge ID, segment count and partitioning per entry and generation
  function automatic logic [41:0] key_of(int entry, int generation);
    return {2'b01, 8'(generation), 8'(entry), 24'(entry * 97 + generation * 4099 + 1)};
  endfunction

  function automatic logic [127:0] row_word(logic [41:0] key, int row);
    return {key, 3'(row), key, 3'(row), key[37:0]};
  endfunction

  // All inputs change at the falling edge, and every task starts and ends there.
  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_table();
    reset = 1'b1;
    claim = 1'b0;
    claim_key = '0;
    lookup_valid = 1'b0;
    access_read = 1'b0;
    access_write = 1'b0;
    protect_valid = '0;
    next_seq = SEQ_START;
    idle_cycles(4);
    reset = 1'b0;
    expected_valid = '0;
    retired_key.delete();
    retired_entry.delete();
    idle_cycles(1);
  endtask

  task automatic write_row(logic [5:0] entry, int row, logic [127:0] data);
    access_write = 1'b1;
    access_entry = entry;
    access_row = 3'(row);
    write_data = data;
    idle_cycles(1);
    access_write = 1'b0;
  endtask

  task automatic read_row(logic [5:0] entry, int row, output logic [127:0] data);
    access_read = 1'b1;
    access_entry = entry;
    access_row = 3'(row);
    idle_cycles(1);
    data = read_data;
    access_read = 1'b0;
  endtask

  // One claim in this cycle, then rows 0 and 7 of the entry the table
  // returns, as the edge unit writes them. Three cycles in all.
  task automatic claim_at(logic [41:0] key, seq_t oldest, int victim, output logic [5:0] taken);
    claim = 1'b1;
    claim_key = key;
    claim_oldest = oldest;
    idle_cycles(1);
    claim = 1'b0;
    taken = claim_entry;
    if (taken !== 6'(victim))
      report($sformatf("claim went to entry %0d, expected entry %0d", taken, victim));
    write_row(taken, 0, row_word(key, 0));
    write_row(taken, 7, row_word(key, 7));
    if (expected_valid[victim]) begin
      retired_key.push_back(expected_key[victim]);
      retired_entry.push_back(victim);
    end
    expected_valid[victim] = 1'b1;
    expected_key[victim] = key;
    expected_oldest[victim] = oldest;
  endtask

  int next_side = 0;

  task automatic lookup(logic [41:0] key, output logic hit, output logic [5:0] entry, output seq_t oldest);
    logic [1:0] side;
    side = 2'(next_side);
    next_side++;
    lookup_valid = 1'b1;
    lookup_side = side;
    lookup_key = key;
    idle_cycles(1);
    lookup_valid = 1'b0;
    repeat (2) begin
      if (result_valid !== 1'b0)
        report("lookup result before its third cycle");
      idle_cycles(1);
    end
    hit = 1'b0;
    if (result_valid !== 1'b1)
      report("no lookup result in the third cycle");
    else if (result_side !== side)
      report($sformatf("lookup result for side %0d, expected side %0d", result_side, side));
    else
      hit = result_hit;
    entry = result_entry;
    oldest = result_oldest;
    lookups++;
    if (hit)
      hits++;
  endtask

  task automatic expect_hit(int entry);
    logic hit;
    logic [5:0] found;
    seq_t oldest;
    logic [127:0] data;
    lookup(expected_key[entry], hit, found, oldest);
    if (!hit) begin
      report($sformatf("entry %0d: its key missed, expected a hit", entry));
      return;
    end
    if (found !== 6'(entry))
      report($sformatf("entry %0d: its key hit entry %0d", entry, found));
    if (oldest !== expected_oldest[entry])
      report($sformatf("entry %0d: oldest slot %h, expected %h", entry, oldest, expected_oldest[entry]));
    for (int row = 0; row < 8; row += 7) begin
      read_row(found, row, data);
      if (data !== row_word(expected_key[entry], row))
        report($sformatf("entry %0d: row %0d holds another key's slots", entry, row));
    end
  endtask

  task automatic expect_miss(logic [41:0] key, int entry);
    logic hit;
    logic [5:0] found;
    seq_t oldest;
    lookup(key, hit, found, oldest);
    if (hit)
      report($sformatf("old key of entry %0d: hit entry %0d, expected a miss", entry, found));
  endtask

  task automatic check_table();
    for (int e = 0; e < TABLE_ENTRIES; e++)
      if (expected_valid[e])
        expect_hit(e);
    foreach (retired_key[k])
      expect_miss(retired_key[k], retired_entry[k]);
  endtask

  // Returns at the falling edge of the first cycle in which the scrub reads
  // this entry.
  task automatic wait_scrub(int entry);
    int waited;
    waited = 0;
    while (!(dut.scrub_turn && dut.scrub_index == 6'(entry)) && waited < SCRUB_WAIT_LIMIT) begin
      idle_cycles(1);
      waited++;
    end
    if (waited == SCRUB_WAIT_LIMIT)
      report($sformatf("scrub did not reach entry %0d", entry & 63));
  endtask

  // One case from reset: fill entries 0 to filled - 1, with the scrubbed
  // entry at the age limit; move next_seq on if it is to expire, half a
  // scrub turn ahead of its read; claim in the cycle lead cycles after that
  // read (-1 the cycle before it), with the first protected entries held off;
  // check; then one more claim to see which entries are invalid, and check
  // again.
  task automatic run_case(string name, int filled, int scrubbed, bit expire, int lead, int protected_entries,
                          event_t kind, int victim, int probe_victim);
    int count_before;
    logic [5:0] taken;
    logic [5:0] probe_taken;
    case_name = name;
    reset_table();

    for (int e = 0; e < filled; e++)
      claim_at(key_of(e, 0), e == scrubbed ? OLDEST_AT_LIMIT : OLDEST_YOUNG, e, taken);

    for (int p = 0; p < protected_entries; p++) begin
      protect_valid[p] = 1'b1;
      protect_entry[p] = 6'(p);
    end

    if (expire) begin
      wait_scrub((scrubbed + TABLE_ENTRIES / 2) % TABLE_ENTRIES);
      next_seq = SEQ_LATE;
    end

    wait_scrub((scrubbed + lead + TABLE_ENTRIES) % TABLE_ENTRIES);
    count_before = event_count[kind];
    claim_at(key_of(victim, 1), OLDEST_CLAIM, victim, taken);
    if (event_count[kind] != count_before + 1)
      report($sformatf("the claim did not meet the scrub as intended (%s)", event_name(kind)));
    protect_valid = '0;
    if (expire && scrubbed != victim) begin
      retired_key.push_back(expected_key[scrubbed]);
      retired_entry.push_back(scrubbed);
      expected_valid[scrubbed] = 1'b0;
    end

    idle_cycles(4);
    next_seq = SEQ_START;
    idle_cycles(1);
    check_table();

    claim_at(key_of(probe_victim, 2), OLDEST_CLAIM, probe_victim, probe_taken);
    idle_cycles(2);
    check_table();
    $display("case %s: scrub of entry %0d met a claim that took entry %0d, the next claim took entry %0d", name,
             scrubbed, taken, probe_taken);
  endtask

  // replacement cases
  // Each starts from reset, fills all 64 entries with the aged ones at the
  // age limit, moves the pointer on with claims from it, and moves next_seq
  // on half a scrub turn before the first aged entry is read.
  int generation;
  int case_victims [$];

  task automatic start_replace(string name, int pointer, int aged [$]);
    logic [5:0] taken;
    seq_t oldest;
    case_name = name;
    reset_table();
    protect_valid = '0;
    case_victims.delete();

    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      oldest = OLDEST_YOUNG;
      foreach (aged[k])
        if (aged[k] == e)
          oldest = OLDEST_AT_LIMIT;
      claim_at(key_of(e, 0), oldest, e, taken);
    end
    for (int e = 0; e < pointer; e++)
      claim_at(key_of(e, 1), OLDEST_YOUNG, e, taken);
    generation = 2;

    wait_scrub((aged[0] + TABLE_ENTRIES / 2) % TABLE_ENTRIES);
    next_seq = SEQ_LATE;
  endtask

  // Returns when a claim would see the entry invalid, three cycles after the
  // scrub read it.
  task automatic expire(int entry);
    wait_scrub((entry + 3) % TABLE_ENTRIES);
    retired_key.push_back(expected_key[entry]);
    retired_entry.push_back(entry);
    expected_valid[entry] = 1'b0;
  endtask

  // the running patch's hits
  task automatic protect(int entries [$]);
    protect_valid = '0;
    foreach (entries[p]) begin
      protect_valid[p] = 1'b1;
      protect_entry[p] = 6'(entries[p]);
    end
    idle_cycles(1);
  endtask

  // The path is checked first, so that a case that no longer meets the
  // table as intended fails rather than passing on another path.
  task automatic claim_expect(int victim, bit from_invalid);
    logic [5:0] taken;
    if (dut.use_invalid !== from_invalid)
      report($sformatf("claim for entry %0d: the table chose from the %s", victim,
                       dut.use_invalid ? "lowest invalid entry" : "replacement pointer"));
    claim_at(key_of(victim, generation), OLDEST_CLAIM, victim, taken);
    generation++;
    case_victims.push_back(int'(taken));
  endtask

  task automatic finish_replace();
    string victims;
    protect_valid = '0;
    idle_cycles(4);
    next_seq = SEQ_START;
    idle_cycles(1);
    check_table();
    victims = "";
    foreach (case_victims[k])
      victims = {victims, $sformatf(" %0d", case_victims[k])};
    $display("case %s: claims took entries%s", case_name, victims);
  endtask

  // cases
  initial begin
    reset_table();

    // name, filled, scrubbed, expire, lead, protected, event, victim, probe victim
    run_case("expiry-other-invalid", 8, 3, 1'b1, 1, 0, EXPIRY_OTHER_INVALID, 8, 3);
    run_case("expiry-other-pointer", 64, 20, 1'b1, 1, 0, EXPIRY_OTHER_POINTER, 0, 20);
    run_case("expiry-same", 64, 2, 1'b1, 1, 2, EXPIRY_SAME, 2, 3);
    run_case("live-same", 64, 0, 1'b0, 1, 0, LIVE_SAME, 0, 1);
    run_case("read-same", 64, 0, 1'b1, 0, 0, READ_SAME, 0, 1);
    run_case("read-after", 64, 0, 1'b1, -1, 0, READ_AFTER, 0, 1);

    // A patch that hit entries 41 and 50 claims entry 40, the lowest invalid
    // entry, which leaves the pointer on 40. The scrub then expires entry 50,
    // so the second claim falls to the pointer and must pass over 40 and 41.
    start_replace("replace-after-expiry", 40, '{40, 50});
    protect('{41, 50});
    expire(40);
    claim_expect(40, 1'b1);
    expire(50);
    claim_expect(42, 1'b0);
    finish_replace();

    // Three claims of invalid entries leave the pointer on the first of them,
    // and the next patch hit three of the entries after them, so the only
    // free entry is five past the pointer. With the recent claims ignored the
    // pick is entry 0, and with every entry taken it is entry 6. The pointer
    // stays at 0 from reset, so the case needs no claim from the pointer
    // before it.
    start_replace("replace-far", 0, '{0, 1, 2});
    expire(0);
    expire(1);
    expire(2);
    claim_expect(0, 1'b1);
    claim_expect(1, 1'b1);
    claim_expect(2, 1'b1);
    protect('{3, 4, 6});
    claim_expect(5, 1'b0);
    claim_expect(7, 1'b0);
    finish_replace();

    // the same with recent and protected entries taking turns
    start_replace("replace-far-interleaved", 0, '{0, 2, 4});
    expire(0);
    expire(2);
    expire(4);
    claim_expect(0, 1'b1);
    claim_expect(2, 1'b1);
    claim_expect(4, 1'b1);
    protect('{1, 3, 6});
    claim_expect(5, 1'b0);
    claim_expect(7, 1'b0);
    finish_replace();

    // the same across entry 63, with the pointer moved on by claims from it
    start_replace("replace-far-wrap", 60, '{60, 61, 62});
    expire(60);
    expire(61);
    expire(62);
    claim_expect(60, 1'b1);
    claim_expect(61, 1'b1);
    claim_expect(62, 1'b1);
    protect('{63, 0, 2});
    claim_expect(1, 1'b0);
    claim_expect(3, 1'b0);
    finish_replace();

    case_name = "summary";
    for (int k = 0; k < EVENT_KINDS; k++) begin
      $display("event %s: %0d", event_name(event_t'(k)), event_count[k]);
      if (event_count[k] == 0)
        report($sformatf("never provoked: %s", event_name(event_t'(k))));
    end
    $display("%0d lookups, %0d hits, %0d claims under the victim rule, %0d cycles", lookups, hits, rule_claims, cycle);
    if (errors == 0) begin
      $display("scrub-claim check: PASS");
    end else begin
      $display("%0d errors", errors);
      $display("scrub-claim check: FAIL");
    end
    $finish;
  end

  initial begin
    #(CYCLE_LIMIT * PERIOD_NS);
    $display("ERROR cycle %0d: time-out", cycle);
    $display("scrub-claim check: FAIL");
    $finish;
  end

endmodule
