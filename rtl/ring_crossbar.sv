// Ring-buffer crossbar. Every bank takes one access a cycle: a round-robin
// arbiter picks among the write and read ports that address it, and the
// winner goes to the bank through its input register. Read data is steered
// back to the port that asked in the second cycle after acceptance.
module ring_crossbar
  import vsu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic [LANES:0]                 write_valid,
  output logic [LANES:0]                 write_ready,
  input  ring_address_t [LANES:0]        write_address,
  input  logic [LANES:0][31:0]           write_data,
  input  logic [LANES-1:0]               read_valid,
  output logic [LANES-1:0]               read_ready,
  input  ring_address_t [LANES-1:0]      read_address,
  output logic [LANES-1:0]               read_data_valid,
  output logic [LANES-1:0][31:0]         read_data
);

  localparam int WRITERS = LANES + 1;
  localparam int PORTS = WRITERS + LANES;

  // ports: writers first, then readers. Rows and data are also kept bit by
  // bit across ports, so a one-hot grant selects them with an AND-OR.
  logic [PORTS-1:0] port_valid;
  logic [PORTS-1:0][2:0] port_bank;
  logic [PORTS-1:0][7:0] port_row;
  logic [7:0][PORTS-1:0] row_bits;
  logic [31:0][WRITERS-1:0] data_bits;

  for (genvar port = 0; port < WRITERS; port++) begin : g_writer
    assign port_valid[port] = write_valid[port];
    assign port_bank[port] = {write_address[port].ring[0], write_address[port].side};
    assign port_row[port] = {write_address[port].ring[3:1], write_address[port].row};
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_data
      assign data_bits[bit_index][port] = write_data[port][bit_index];
    end
  end

  for (genvar port = 0; port < LANES; port++) begin : g_reader
    assign port_valid[WRITERS + port] = read_valid[port];
    assign port_bank[WRITERS + port] = {read_address[port].ring[0], read_address[port].side};
    assign port_row[WRITERS + port] = {read_address[port].ring[3:1], read_address[port].row};
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port_row
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      assign row_bits[bit_index][port] = port_row[port][bit_index];
    end
  end

  // banks: arbiter, input register and macro
  logic [BANKS-1:0][PORTS-1:0] grant;
  logic [BANKS-1:0][31:0] bank_read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [PORTS-1:0] request;
    logic [PORTS-1:0] masked;
    logic [PORTS-1:0] winner;
    logic [PORTS-1:0] winner_shifted;
    logic [PORTS-1:0] priority_mask;
    logic [7:0] winner_row;
    logic [31:0] winner_data;
    logic select;
    logic write;
    logic [7:0] address;
    logic [31:0] data;

    for (genvar port = 0; port < PORTS; port++) begin : g_request
      assign request[port] = port_valid[port] && port_bank[port] == 3'(bank);
    end

    // the mask holds the ports after the last winner
    assign masked = request & priority_mask;
    assign winner = masked != '0 ? masked & (~masked + 1'b1) : request & (~request + 1'b1);
    assign winner_shifted = winner << 1;
    assign grant[bank] = winner;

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
        if (request != '0)
          priority_mask <= ~(winner_shifted - 1'b1);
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
      .read_data (bank_read_data[bank])
    );
  end

  // ready: the port won its bank this cycle
  for (genvar port = 0; port < PORTS; port++) begin : g_ready
    logic [BANKS-1:0] granted;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign granted[bank] = grant[bank][port];
    end

    if (port < WRITERS) begin : g_write
      assign write_ready[port] = granted != '0;
    end else begin : g_read
      assign read_ready[port - WRITERS] = granted != '0;
    end
  end

  // read return: the bank each port read, one and two cycles after acceptance
  logic [31:0][BANKS-1:0] read_bits;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_bank
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      assign read_bits[bit_index][bank] = bank_read_data[bank][bit_index];
    end
  end

  for (genvar port = 0; port < LANES; port++) begin : g_return
    logic [BANKS-1:0] accepted;
    logic [BANKS-1:0] registered;
    logic [BANKS-1:0] reading;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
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
