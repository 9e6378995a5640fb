// APB4 register file on apb_clk. An access is decoded in the first cycle that
// PSEL is seen without a pending answer, and PREADY, PSLVERR and PRDATA come from
// registers in the next cycle, so ordinary accesses have no wait state. A counter
// read instead raises a request to the counter handshake and holds PREADY low
// until the snapshot arrives, or answers PSLVERR if the core is not ready.
module apb_regs
  import vsu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        enable,
  output slot_code_t  slot_code,
  input  logic        core_ready,
  output logic        counter_request,
  output logic [2:0]  counter_index,
  input  logic        counter_done,
  input  logic [31:0] counter_value
);

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_SLOT_COUNT = 12'h00c;
  localparam logic [11:0] ADDRESS_FIRST_COUNTER = 12'h010;
  localparam logic [11:0] ADDRESS_LAST_COUNTER = 12'h028;
  localparam logic [31:0] BLOCK_ID = 32'h5653_5501;

  // address decode
  logic start;
  logic select_ctrl;
  logic select_slot_count;
  logic select_counter;
  logic select_writable;
  logic mapped;
  logic answered;

  // PENABLE is not needed: an access is taken in its setup phase, or in its
  // access phase when the setup phase fell in our reset.
  assign start = psel & ~answered & ~counter_request;

  assign select_ctrl = paddr == ADDRESS_CTRL;
  assign select_slot_count = paddr == ADDRESS_SLOT_COUNT;
  assign select_counter = paddr[1:0] == 2'b00 && paddr >= ADDRESS_FIRST_COUNTER && paddr <= ADDRESS_LAST_COUNTER;
  assign select_writable = select_ctrl | select_slot_count;
  assign mapped = paddr == ADDRESS_ID || paddr == ADDRESS_STATUS || select_writable || select_counter;

  // 0x010 is counter 0
  assign counter_index = paddr[4:2] - 3'd4;

  // write values, merged with the current contents under the byte strobes
  logic written_enable;
  logic [31:0] slot_count_value;
  logic [31:0] written_slot_count;
  logic slot_count_legal;

  assign written_enable = pstrb[0] ? pwdata[0] : enable;
  assign slot_count_value = 32'h0000_1000 << slot_code;

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
    assign written_slot_count[8*byte_index +: 8] = pstrb[byte_index] ? pwdata[8*byte_index +: 8] : slot_count_value[8*byte_index +: 8];
  end

  assign slot_count_legal = written_slot_count == 32'h0000_1000 || written_slot_count == 32'h0000_2000 || written_slot_count == 32'h0000_4000;

  // CTRL and SLOT_COUNT
  logic register_write;
  logic register_clk;

  assign register_write = start & pwrite & (select_ctrl | (select_slot_count & slot_count_legal));

  vsu_clock_gate u_register_clock_gate (
    .clk      (clk),
    .enable   (register_write),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(register_clk)
  );

  // The gate opens only for a legal write to one of the two, so the address
  // alone picks which one is written.
  always_ff @(posedge register_clk) begin
    if (reset) begin
      enable <= 1'b0;
      slot_code <= SLOT_CODE_RESET;
    end else if (select_ctrl) begin
      enable <= written_enable;
    end else begin
      slot_code <= {written_slot_count[14], written_slot_count[13]};
    end
  end

  // answer to the access
  logic [31:0] register_data;
  logic access_error;
  logic counter_wait;
  logic counter_finish;
  logic respond;
  logic [31:0] response_data;
  logic response_error;

  always_comb begin
    case (paddr)
      ADDRESS_ID: register_data = BLOCK_ID;
      ADDRESS_CTRL: register_data = {31'd0, enable};
      ADDRESS_STATUS: register_data = {31'd0, core_ready};
      ADDRESS_SLOT_COUNT: register_data = slot_count_value;
      default: register_data = '0;
    endcase
  end

  assign access_error = pwrite ? ~select_writable | (select_slot_count & ~slot_count_legal) : ~mapped | (select_counter & ~core_ready);
  assign counter_wait = start & ~pwrite & select_counter & core_ready;
  assign counter_finish = counter_request & (counter_done | ~core_ready);
  assign respond = (start & ~counter_wait) | counter_finish;
  assign response_data = counter_request ? counter_value & {32{counter_done}} : register_data;
  assign response_error = counter_request ? ~counter_done : access_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      answered <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      counter_request <= 1'b0;
    end else begin
      answered <= respond;
      pslverr <= respond & response_error;
      prdata <= respond ? response_data : '0;
      counter_request <= counter_wait | (counter_request & ~counter_finish);
    end
  end

  // An answer registered just before the reset rises must not complete a
  // transfer in the first reset cycle.
  assign pready = answered & ~reset;

endmodule
