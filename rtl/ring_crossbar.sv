// Ring-buffer crossbar of one half: the four banks of the even ring slots
// (HALF 0) or of the odd ones. Every bank takes one access a cycle through
// its input register. Reads follow a fixed rotation: a phase counter gives
// each lane's read port one bank column per cycle, and a read in its own
// slot always wins the bank, so no read is ever refused. Writes share the
// bank cycles that no read takes, round-robin over the writers. Read data
// is steered back to the lane in the second cycle after acceptance.
module ring_crossbar
  import vsu_pkg::*;
#(
  parameter int HALF = 0
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic [LANES:0]                 write_valid,
  output logic [LANES:0]                 write_ready,
  input  ring_address_t [LANES:0]        write_address,
  input  logic [LANES:0][31:0]           write_data,
  input  logic [LANES-1:0]               read_valid,
  output logic [LANES-1:0]               read_ready,
  input  ring_address_t [LANES-1:0]      read_address,
  output logic [LANES-1:0][1:0]          read_column,
  output logic [LANES-1:0]               read_data_valid,
  output logic [LANES-1:0][31:0]         read_data
);

  localparam int WRITERS = LANES + 1;
  localparam int PORTS = WRITERS + LANES;
  localparam int HALF_BANKS = BANKS / 2;
  localparam int FIRST_BANK = HALF * HALF_BANKS;

  // ports: writers first, then readers. Rows and data are also kept bit by
  // bit across ports, so a one-hot grant selects them with an AND-OR.
  logic [PORTS-1:0] port_valid;
  logic [PORTS-1:0][2:0] port_bank;
  logic [PORTS-1:0][7:0] port_row;
  logic [7:0][PORTS-1:0] row_bits;
  logic [31:0][WRITERS-1:0] data_bits;

  // Bank {ring[0], side + row mod 4} stripes each side over the four banks
  // of its half by row. A rising walk then moves to the next column with
  // every row, as the lane's slot does with every phase, and can read a row
  // each cycle.
  for (genvar port = 0; port < WRITERS; port++) begin : g_writer
    assign port_valid[port] = write_valid[port];
    assign port_bank[port] = {write_address[port].ring[0], write_address[port].side + write_address[port].row[1:0]};
    assign port_row[port] = {write_address[port].ring[3:1], write_address[port].row[1:0], write_address[port].row[4:2]};
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_data
      assign data_bits[bit_index][port] = write_data[port][bit_index];
    end
  end

  for (genvar port = 0; port < LANES; port++) begin : g_reader
    assign port_valid[WRITERS + port] = read_valid[port];
    assign port_bank[WRITERS + port] = {read_address[port].ring[0], read_address[port].side + read_address[port].row[1:0]};
    assign port_row[WRITERS + port] = {read_address[port].ring[3:1], read_address[port].row[1:0], read_address[port].row[4:2]};
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port_row
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      assign row_bits[bit_index][port] = port_row[port][bit_index];
    end
  end

  // In phase p, lane l owns column p + l of the even half and column
  // p + l + 1 of the odd half. The lane loads its request a cycle ahead,
  // so it is told the column of the next phase. Both halves count the same
  // phase from the same reset.
  // With four columns and at most three lanes, every bank has one phase in
  // four that no lane owns, which is what keeps writes moving.
  if (LANES > 3) begin : g_lane_limit
    $error("the read rotation leaves writes a free phase only with at most three lanes");
  end

  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (reset)
      phase <= '0;
    else
      phase <= phase + 2'd1;
  end

  for (genvar port = 0; port < LANES; port++) begin : g_column
    assign read_column[port] = phase + 2'd1 + 2'(port) + 2'(HALF);
  end

  // banks: arbiter, input register and macro
  logic [HALF_BANKS-1:0][PORTS-1:0] grant;
  logic [HALF_BANKS-1:0][31:0] bank_read_data;

  for (genvar bank = FIRST_BANK; bank < FIRST_BANK + HALF_BANKS; bank++) begin : g_bank
    logic [PORTS-1:0] request;
    logic [PORTS-1:0] winner;
    logic [WRITERS-1:0] priority_mask;
    logic [7:0] winner_row;
    logic [31:0] winner_data;
    logic select;
    logic write;
    logic [7:0] address;
    logic [31:0] data;
    logic [LANES-1:0] read_request;
    logic [WRITERS-1:0] write_request;
    logic [WRITERS-1:0] write_masked;
    logic [WRITERS-1:0] write_winner;

    for (genvar port = 0; port < WRITERS; port++) begin : g_request
      assign write_request[port] = port_valid[port] && port_bank[port] == 3'(bank);
    end
    for (genvar port = 0; port < LANES; port++) begin : g_read_request
      assign read_request[port] = port_valid[WRITERS + port] && port_bank[WRITERS + port] == 3'(bank)
                                  && 2'(bank % 4) == 2'(phase + 2'(port) + 2'(bank / 4));
    end

    assign request = {read_request, write_request};

    // A read in its slot takes the bank. Writes rotate among themselves, and
    // the mask moves only when a write wins.
    assign write_masked = write_request & priority_mask;
    assign write_winner = write_masked != '0 ? write_masked & (~write_masked + 1'b1) : write_request & (~write_request + 1'b1);
    assign winner = read_request != '0 ? {read_request, {WRITERS{1'b0}}} : {{LANES{1'b0}}, write_winner};
    assign grant[bank - FIRST_BANK] = winner;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
      assign winner_row[bit_index] = |(winner & row_bits[bit_index]);
    end

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_data
      assign winner_data[bit_index] = |(winner[WRITERS-1:0] & data_bits[bit_index]);
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        priority_mask <= '0;
        select <= 1'b0;
        write <= 1'b0;
      end else begin
        if (read_request == '0 && write_request != '0)
          priority_mask <= ~((write_winner << 1) - 1'b1);
        select <= request != '0;
        write <= winner[WRITERS-1:0] != '0;
      end
    end

    always_ff @(posedge clk) begin
      address <= winner_row;
      data <= winner_data;
    end

    vsu_ring_bank u_bank (
      .clk       (clk),
      .select    (select),
      .write     (write),
      .address   (address),
      .write_data(data),
      .read_data (bank_read_data[bank - FIRST_BANK])
    );
  end

  // ready: the port won its bank this cycle
  for (genvar port = 0; port < PORTS; port++) begin : g_ready
    logic [HALF_BANKS-1:0] granted;

    for (genvar bank = 0; bank < HALF_BANKS; bank++) begin : g_bank
      assign granted[bank] = grant[bank][port];
    end

    if (port < WRITERS) begin : g_write
      assign write_ready[port] = granted != '0;
    end else begin : g_read
      assign read_ready[port - WRITERS] = granted != '0;
    end
  end

  // read bound
  // A read must be taken in the cycle it is presented. The return path is
  // fixed, so the lane then holds the word four cycles after its request.
  for (genvar port = 0; port < LANES; port++) begin : g_read_bound
    always_ff @(posedge clk) begin
      if (!reset && read_valid[port])
        assert (read_ready[port])
          else $error("ring crossbar: read port %0d waited for its bank", port);
    end
  end

  // read return: the bank each port read, one and two cycles after acceptance
  logic [31:0][HALF_BANKS-1:0] read_bits;

  for (genvar bank = 0; bank < HALF_BANKS; bank++) begin : g_read_bank
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      assign read_bits[bit_index][bank] = bank_read_data[bank][bit_index];
    end
  end

  for (genvar port = 0; port < LANES; port++) begin : g_return
    logic [HALF_BANKS-1:0] accepted;
    logic [HALF_BANKS-1:0] registered;
    logic [HALF_BANKS-1:0] reading;

    for (genvar bank = 0; bank < HALF_BANKS; bank++) begin : g_bank
      assign accepted[bank] = grant[bank][WRITERS + port];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        registered <= '0;
        reading <= '0;
      end else begin
        registered <= accepted;
        reading <= registered;
      end
    end

    // Unselected banks hold an undefined word, so the steering masks them.
    assign read_data_valid[port] = reading != '0;
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      assign read_data[port][bit_index] = |(reading & read_bits[bit_index]);
    end
  end

endmodule
