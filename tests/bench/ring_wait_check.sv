// Ring-buffer read wait, from a row ready at the stitcher to its slot IDs in the entry queue

package ring_wait_check_pkg;

  localparam int WAIT_BINS = 32;
  localparam int SHOWN = 10;

  int bound = 4;
  int instances = 0;
  int finished = 0;
  int shown = 0;

  longint reads = 0;
  longint over = 0;
  longint never_read = 0;
  longint never_returned = 0;
  longint dropped = 0;
  longint dropped_over = 0;
  longint errors = 0;
  longint lost_turns = 0;
  longint withdrawn = 0;
  int worst = 0;
  int turn_worst = 0;
  int read_shortest = -1;
  int read_longest = 0;
  longint wait_count[WAIT_BINS];

  function automatic void report(string where, string text);
    if (shown < SHOWN)
      $display("ERROR ring-buffer wait %s: %s", where, text);
    shown++;
  endfunction

  // Each read over the bound that sets a new worst is shown, so the log
  // points at the worst read however many others go over.
  function automatic void count_wait(string where, int wait_cycles, int turn_cycles, int read_cycles);
    reads++;
    wait_count[wait_cycles < WAIT_BINS ? wait_cycles : WAIT_BINS - 1]++;
    if (wait_cycles > bound) begin
      over++;
      if (wait_cycles > worst)
        $display("ERROR ring-buffer wait %s: %0d cycles from ready to the entry queue, over the bound of %0d (%0d to load, %0d to store)",
                 where, wait_cycles, bound, turn_cycles, read_cycles);
    end
    if (wait_cycles > worst)
      worst = wait_cycles;
    if (turn_cycles > turn_worst)
      turn_worst = turn_cycles;
    if (read_shortest < 0 || read_cycles < read_shortest)
      read_shortest = read_cycles;
    if (read_cycles > read_longest)
      read_longest = read_cycles;
  endfunction

  function automatic bit failed();
    return over != 0 || never_read != 0 || never_returned != 0 || dropped_over != 0 || errors != 0 || reads == 0;
  endfunction

  function automatic void summary();
    string text;
    $display("ring-buffer waits: %0d reads stored, %0d over %0d cycles from ready to the entry queue, worst %0d cycles",
             reads, over, bound, worst);
    text = "ring-buffer wait histogram (cycles: reads):";
    for (int cycles = 0; cycles < WAIT_BINS - 1; cycles++)
      if (wait_count[cycles] != 0)
        text = {text, $sformatf(" %0d: %0d", cycles, wait_count[cycles])};
    if (wait_count[WAIT_BINS - 1] != 0)
      text = {text, $sformatf(" %0d or more: %0d", WAIT_BINS - 1, wait_count[WAIT_BINS - 1])};
    $display("%s", text);
    $display("ring-buffer wait parts: up to %0d cycles from ready to load, %0d to %0d cycles from load to store",
             turn_worst, read_shortest < 0 ? 0 : read_shortest, read_longest);
    $display("ring-buffer wait ends: %0d rows ready and never read, %0d reads never stored, %0d dropped by a core reset (%0d of them over the bound), %0d errors",
             never_read, never_returned, dropped, dropped_over, errors);
    $display("ring-buffer wait seen: %0d turns taken by the other chain, %0d rows no longer ready before their read",
             lost_turns, withdrawn);
    $display("ring-buffer wait check: %s", failed() ? "FAIL" : "PASS");
  endfunction

endpackage

module ring_wait_check
  import ring_wait_check_pkg::*;
#(
  parameter int STREAM = 0,
  parameter int ENTRY_DEPTH = 8
) (
  input logic       core_clk,
  input logic       clk,
  input logic       reset,
  input logic [6:0] walk_left,
  input logic       allowed,
  input logic [7:0] entry_count,
  input logic [7:0] in_flight,
  input logic [7:0] requested,
  input logic       candidate,
  input logic       loaded,
  input logic       store,
  input logic [7:0] stored
);

  localparam int FLIGHT = 16;

  typedef struct {
    int ready;
    int load;
    int entries;
  } read_t;

  // Cycles are numbered from core_clk time, so a gated lane clock cannot
  // shorten a wait.
  real first_edge = -1.0;
  real period = 0.0;
  int cycle;

  bit waiting = 1'b0;
  bit waiting_withdrawn = 1'b0;
  int ready_cycle;
  read_t flight [$];

  string instance_name;

  function automatic string where();
    return $sformatf("%s, cycle %0d (%0.3f ns)", instance_name, cycle, $realtime);
  endfunction

  int bound_value;

  initial begin
    instance_name = $sformatf("%m");
    if ($value$plusargs("ring_wait_bound=%d", bound_value))
      bound = bound_value;
    instances++;
  end

  always @(posedge core_clk) begin
    if (first_edge < 0.0)
      first_edge = $realtime;
    else if (period == 0.0)
      period = $realtime - first_edge;
  end

  // A row is ready in every cycle that meets all of candidate's terms but the
  // turn at its bank. Its wait is the cycle its slot IDs are stored less its
  // first ready cycle, so a row loaded in that cycle gives the read check's
  // own four cycles. Reads return in order, so each store ends the oldest
  // read in flight.
  always @(posedge clk) begin
    bit ready;

    cycle = period == 0.0 ? 0 : $rtoi(($realtime - first_edge) / period + 0.5);
    ready = walk_left != 7'd0 && allowed && int'(entry_count) + int'(in_flight) + int'(requested) <= ENTRY_DEPTH;

    if (reset || period == 0.0) begin
      dropped += longint'(waiting) + flight.size();
      if (waiting && cycle - ready_cycle > bound)
        dropped_over++;
      foreach (flight[index])
        if (cycle - flight[index].ready > bound)
          dropped_over++;
      waiting = 1'b0;
      flight.delete();
    end else begin

      // return
      if (store) begin
        if (flight.size() == 0) begin
          errors++;
          report(where(), "slot IDs stored with no read in flight");
        end else begin
          read_t read;
          read = flight.pop_front();
          if (int'(stored) != read.entries) begin
            errors++;
            report(where(), $sformatf("%0d slot IDs stored for a read of %0d", stored, read.entries));
          end
          count_wait(where(), cycle - read.ready, read.load - read.ready, cycle - read.load);
        end
      end

      // request
      if (candidate && !ready) begin
        errors++;
        report(where(), "candidate for a read while the check sees the row not ready");
      end
      if (candidate && !loaded)
        lost_turns++;
      if (loaded) begin
        if (!ready) begin
          errors++;
          report(where(), "row read while the check sees it not ready");
        end
        if (flight.size() == FLIGHT) begin
          errors++;
          report(where(), "more reads in flight than the check keeps");
        end else begin
          flight.push_back('{ready: waiting ? ready_cycle : cycle, load: cycle, entries: int'(requested)});
        end
        waiting = 1'b0;
      end else if (ready && !waiting) begin
        waiting = 1'b1;
        waiting_withdrawn = 1'b0;
        ready_cycle = cycle;
      end else if (!ready && waiting && !waiting_withdrawn) begin
        waiting_withdrawn = 1'b1;
        withdrawn++;
      end
    end
  end

  // A row still waiting, or a read still in flight, when the run ends is a
  // wait that never ended, so it fails the check whatever its length.
  final begin
    if (waiting) begin
      never_read++;
      report(where(), $sformatf("row ready since cycle %0d and never read", ready_cycle));
    end
    foreach (flight[index]) begin
      never_returned++;
      report(where(), $sformatf("read loaded in cycle %0d and never stored", flight[index].load));
    end
    finished++;
    if (finished == instances)
      summary();
  end

endmodule

// one instance for each chain of every stitcher
bind stitcher ring_wait_check #(
  .STREAM     (0),
  .ENTRY_DEPTH(ENTRY_DEPTH)
) u_ring_wait_outer (
  .core_clk   (core_clk),
  .clk        (clk),
  .reset      (reset),
  .walk_left  (g_stream[0].walk_left),
  .allowed    (g_stream[0].allowed),
  .entry_count(8'(g_stream[0].entry_count)),
  .in_flight  (8'(g_stream[0].in_flight)),
  .requested  (8'(g_stream[0].requested)),
  .candidate  (candidate[0]),
  .loaded     (g_stream[0].loaded),
  .store      (g_stream[0].store),
  .stored     (8'(g_stream[0].stored))
);

bind stitcher ring_wait_check #(
  .STREAM     (1),
  .ENTRY_DEPTH(ENTRY_DEPTH)
) u_ring_wait_inner (
  .core_clk   (core_clk),
  .clk        (clk),
  .reset      (reset),
  .walk_left  (g_stream[1].walk_left),
  .allowed    (g_stream[1].allowed),
  .entry_count(8'(g_stream[1].entry_count)),
  .in_flight  (8'(g_stream[1].in_flight)),
  .requested  (8'(g_stream[1].requested)),
  .candidate  (candidate[1]),
  .loaded     (g_stream[1].loaded),
  .store      (g_stream[1].store),
  .stored     (8'(g_stream[1].stored))
);
