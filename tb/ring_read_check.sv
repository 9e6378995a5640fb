// Ring-buffer read latency check, bound into the crossbar beside the bench

package ring_read_check_pkg;

  localparam int READ_BOUND = 4;
  localparam int LATENCY_BINS = 16;

  longint reads = 0;
  longint over = 0;
  longint overdue = 0;
  longint dropped = 0;
  longint dropped_overdue = 0;
  longint protocol_errors = 0;
  longint shared_bank = 0;
  longint write_behind_read = 0;
  int worst = 0;
  longint latency_count[LATENCY_BINS];

  function automatic string summary();
    string text;
    text = $sformatf("ring-buffer reads: %0d returned, %0d over %0d cycles from request, worst %0d cycles",
                     reads, over, READ_BOUND, worst);
    for (int latency = READ_BOUND + 1; latency < LATENCY_BINS - 1; latency++)
      if (latency_count[latency] != 0)
        text = {text, $sformatf(", %0d at %0d", latency_count[latency], latency)};
    if (latency_count[LATENCY_BINS - 1] != 0)
      text = {text, $sformatf(", %0d at %0d or more", latency_count[LATENCY_BINS - 1], LATENCY_BINS - 1)};
    if (overdue != 0)
      text = {text, $sformatf(", %0d passed the bound before they returned", overdue)};
    if (dropped != 0)
      text = {text, $sformatf(", %0d dropped by a core reset (%0d of them past the bound)", dropped, dropped_overdue)};
    if (protocol_errors != 0)
      text = {text, $sformatf(", %0d protocol errors", protocol_errors)};
    text = {text, $sformatf("; seen: %0d times every lane read one bank within four cycles, %0d write cycles lost to a read",
                            shared_bank, write_behind_read)};
    return text;
  endfunction

  function automatic bit failed();
    return (over != 0 || overdue != 0 || protocol_errors != 0 || reads == 0);
  endfunction

endpackage

module ring_read_check
  import vsu_pkg::*;
  import ring_read_check_pkg::*;
#(
  parameter int PORTS = 2 * LANES + 1
) (
  input logic                      clk,
  input logic                      reset,
  input logic [LANES-1:0]          read_valid,
  input logic [LANES-1:0]          read_ready,
  input ring_address_t [LANES-1:0] read_address,
  input logic [LANES-1:0]          read_data_valid,
  input logic [LANES:0]            write_valid,
  input logic [LANES:0]            write_ready,
  input logic [PORTS-1:0][2:0]     port_bank
);

  localparam int WRITERS = LANES + 1;
  localparam int SHOWN = 10;
  localparam int FLIGHT = 8;

  int cycle = 0;
  bit [LANES-1:0] presenting = '0;
  bit [LANES-1:0] presenting_late = '0;
  int start [LANES];
  ring_address_t held [LANES];
  int flight [LANES][FLIGHT];
  bit flight_late [LANES][FLIGHT];
  int flight_head [LANES];
  int flight_count [LANES];
  int last_read [LANES][BANKS];
  int shown = 0;

  initial begin
    foreach (last_read[port, bank])
      last_read[port][bank] = -READ_BOUND;
  end

  final begin
    $display("%s", summary());
    $display("ring-buffer read check: %s", failed() ? "FAIL" : "PASS");
  end

  function automatic void error(int port, string text);
    protocol_errors++;
    if (shown < SHOWN)
      $display("ERROR ring-buffer read port %0d, cycle %0d: %s", port, cycle, text);
    shown++;
  endfunction

  // A read starts in the first cycle that the lane's request register
  // presents it and ends in the cycle the lane holds the word in its return
  // register, the cycle after read_data_valid. Each edge closes the cycle
  // numbered by cycle. A read that passes the bound stays counted as overdue
  // even if a core reset drops it later.
  always @(posedge clk) begin
    if (reset) begin
      for (int port = 0; port < LANES; port++) begin
        dropped += flight_count[port] + int'(presenting[port]);
        dropped_overdue += int'(presenting_late[port]);
        for (int k = 0; k < flight_count[port]; k++)
          dropped_overdue += int'(flight_late[port][(flight_head[port] + k) % FLIGHT]);
      end
      presenting = '0;
      presenting_late = '0;
      flight_count = '{default: 0};
    end else begin
      for (int port = 0; port < LANES; port++) begin

        // return
        if (read_data_valid[port]) begin
          if (flight_count[port] == 0) begin
            error(port, "word returned with no read accepted");
          end else begin
            int latency;
            latency = cycle + 1 - flight[port][flight_head[port]] + 1;
            flight_head[port] = (flight_head[port] + 1) % FLIGHT;
            flight_count[port]--;
            reads++;
            latency_count[latency < LATENCY_BINS ? latency : LATENCY_BINS - 1]++;
            if (latency > worst)
              worst = latency;
            if (latency > READ_BOUND) begin
              over++;
              if (shown < SHOWN)
                $display("ERROR ring-buffer read port %0d, cycle %0d: %0d cycles from request to the lane's register",
                         port, cycle, latency);
              shown++;
            end
          end
        end

        // request
        // The rotation accepts every read in the cycle it is presented, so a
        // refused read or one held for a second cycle is an error by itself.
        if (read_valid[port] && !read_ready[port])
          error(port, "read not accepted in the cycle it was presented");
        if (presenting[port] && !read_valid[port])
          error(port, "request withdrawn before it was accepted");
        else if (presenting[port] && read_address[port] != held[port])
          error(port, "address changed before the request was accepted");
        else if (presenting[port])
          error(port, "one read presented for a second cycle");
        if (read_valid[port] && !presenting[port]) begin
          start[port] = cycle;
          held[port] = read_address[port];
          presenting_late[port] = 1'b0;
        end
        if (read_valid[port] && read_ready[port]) begin
          if (flight_count[port] == FLIGHT) begin
            error(port, "more reads in flight than the check keeps");
          end else begin
            int slot;
            slot = (flight_head[port] + flight_count[port]) % FLIGHT;
            flight[port][slot] = start[port];
            flight_late[port][slot] = presenting_late[port];
            flight_count[port]++;
          end
        end
        presenting[port] = read_valid[port] && !read_ready[port];
        if (!presenting[port])
          presenting_late[port] = 1'b0;
      end

      // worked cases seen
      for (int port = 0; port < LANES; port++)
        if (read_valid[port] && read_ready[port]) begin
          int bank;
          bit every_lane;
          bank = int'(port_bank[WRITERS + port]);
          last_read[port][bank] = cycle;
          every_lane = 1'b1;
          for (int other = 0; other < LANES; other++)
            if (cycle - last_read[other][bank] >= READ_BOUND)
              every_lane = 1'b0;
          if (every_lane)
            shared_bank++;
        end
      for (int writer = 0; writer < WRITERS; writer++)
        if (write_valid[writer] && !write_ready[writer])
          for (int port = 0; port < LANES; port++)
            if (read_valid[port] && port_bank[WRITERS + port] == port_bank[writer])
              write_behind_read++;
    end

    // Reads not yet returned that can no longer make the bound, each counted
    // once. A word returned in the next cycle is held in the one after.
    for (int port = 0; port < LANES; port++) begin
      if (presenting[port] && !presenting_late[port] && cycle + 3 - start[port] > READ_BOUND) begin
        presenting_late[port] = 1'b1;
        overdue++;
      end
      for (int k = 0; k < flight_count[port]; k++) begin
        int slot;
        slot = (flight_head[port] + k) % FLIGHT;
        if (!flight_late[port][slot] && cycle + 3 - flight[port][slot] > READ_BOUND) begin
          flight_late[port][slot] = 1'b1;
          overdue++;
        end
      end
    end
    cycle++;
  end

endmodule

bind ring_crossbar ring_read_check u_ring_read_check (
  .clk            (clk),
  .reset          (reset),
  .read_valid     (read_valid),
  .read_ready     (read_ready),
  .read_address   (read_address),
  .read_data_valid(read_data_valid),
  .write_valid    (write_valid),
  .write_ready    (write_ready),
  .port_bank      (port_bank)
);
