// Scan shift through every chain of the placed netlist
`timescale 1ns / 1ps

module pemba_vsu_scan_tb;

  `include "scan_chains.svh"

  // Shifting past the longest chain gives every chain at least MARGIN + 1
  // compared output bits. Every stage is compared in each of the last
  // MARGIN + 1 cycles, because one sample misses a swap of two neighbours
  // whenever their two pattern bits differ.
  localparam int MARGIN = 32;
  localparam int SHIFTS = LONGEST + MARGIN;
  localparam int REPORT_LIMIT = 5;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b1;
  logic patch_ready;
  logic credit_ready;
  logic point_valid;
  logic [191:0] point_data;
  logic tri_valid;
  logic [191:0] tri_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pemba_vsu dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .patch_valid (1'b0),
    .patch_ready (patch_ready),
    .patch_data  (256'd0),
    .credit_valid(1'b0),
    .credit_ready(credit_ready),
    .credit_count(8'd0),
    .point_valid (point_valid),
    .point_ready (1'b0),
    .point_data  (point_data),
    .tri_valid   (tri_valid),
    .tri_ready   (1'b0),
    .tri_data    (tri_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // shift clocks, both at 100 MHz
  always #5.0 core_clk = ~core_clk;
  always #5.0 apb_clk = ~apb_clk;

  // pseudo-random bit that enters a chain at the given shift, 1 being the first
  function automatic logic pattern_bit(input int chain, input int shift);
    logic [31:0] value;
    value = 32'(shift) * 32'h9e3779b1 ^ 32'(chain + 1) * 32'h85ebca77;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[11];
  endfunction

  // Every stage inverts, so after n shifts the stage at position p holds the
  // bit of shift n - p, inverted p + 1 times.
  function automatic logic stage_expected(input int chain, input int position, input int shifts);
    return pattern_bit(chain, shifts - position) ^ (position % 2 == 0);
  endfunction

  int output_checked [CHAINS];
  int output_wrong [CHAINS];
  int stage_samples [CHAINS];
  int stage_wrong [CHAINS];
  int first_wrong_position [CHAINS];

  task automatic check_chains(input int shifts);
    int length;
    logic expected;
    if (shifts >= LONGEST)
      sample_stages();
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      if (shifts < length)
        continue;

      // scan_out is the QN of the last stage
      expected = stage_expected(chain, length - 1, shifts);
      output_checked[chain]++;
      if (scan_out[chain] !== expected) begin
        output_wrong[chain]++;
        if (output_wrong[chain] <= REPORT_LIMIT)
          $display("scan_shift: chain %0d, scan_out[%0d] is %b after %0d shifts, expected %b", chain, chain,
                   scan_out[chain], shifts, expected);
      end

      // every stage against its place in the chain list
      if (shifts < LONGEST)
        continue;
      stage_samples[chain]++;
      for (int position = 0; position < length; position++) begin
        if (stage[chain][position] !== stage_expected(chain, position, shifts)) begin
          stage_wrong[chain]++;
          if (first_wrong_position[chain] < 0 || position < first_wrong_position[chain])
            first_wrong_position[chain] = position;
        end
      end
    end
  endtask

  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      output_checked[chain] = 0;
      output_wrong[chain] = 0;
      stage_samples[chain] = 0;
      stage_wrong[chain] = 0;
      first_wrong_position[chain] = -1;
    end

    // scan_in changes on the falling edge, scan_out is read just before it
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge core_clk);
      if (shift > 1)
        check_chains(shift - 1);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, shift);
    end
    @(negedge core_clk);
    check_chains(SHIFTS);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (output_wrong[chain] > 0 || stage_wrong[chain] > 0 || stage_samples[chain] <= MARGIN) begin
        failed++;
        $display("scan_shift: chain %0d FAIL, %0d stages, scan_out wrong in %0d of %0d shifts, %0d wrong stage bits in %0d samples, first at position %0d",
                 chain, chain_length(chain), output_wrong[chain], output_checked[chain], stage_wrong[chain],
                 stage_samples[chain], first_wrong_position[chain]);
      end else begin
        $display("scan_shift: chain %0d pass, %0d stages, %0d output bits and %0d full-chain samples compared",
                 chain, chain_length(chain), output_checked[chain], stage_samples[chain]);
      end
    end
    if (failed > 0)
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $display("scan_shift: PASS, %0d chains, %0d shifts", CHAINS, SHIFTS);
    $finish;
  end

endmodule
