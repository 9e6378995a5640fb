// Turns a raw patch word into a decoded patch. In the first cycle we copy the
// six factors and the mode bits into registers. In the second we clamp and
// round them, apply the picture-frame rule and take the first two quotient
// bits of each step. Six shift-subtract dividers then make one quotient bit
// a cycle, and the last bit goes straight into the output register, so a
// patch takes 16 cycles. The patch word stays on the input until that last
// cycle, when it is taken and its edge IDs are copied.
module factor_decoder
  import vsu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output patch_t       out_patch,
  output logic         culled,
  output logic         error
);

  // factors 0 to 3 are the edges, 4 and 5 the inside factors
  localparam int FACTORS = 6;
  localparam int LAST_ITERATION = 14;

  // Factors and mode bits are copied when the decoder starts on a patch. The
  // patch queue's read select fans out to every bit of the word, so the
  // clamp and round logic works from these registers instead.
  logic busy;
  logic capture;
  logic [3:0] mode;
  logic [FACTORS-1:0][15:0] factor;

  assign capture = in_valid && !busy;

  // two gates, the mode bits with factors 0 to 2
  logic capture_low_clk;
  logic capture_high_clk;
  logic [2:0][15:0] factor_low;
  logic [2:0][15:0] factor_high;

  vsu_clock_gate #(.DRIVE(gate_drive(4 + 48))) u_capture_low_clock_gate (
    .clk      (clk),
    .enable   (capture),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(capture_low_clk)
  );

  vsu_clock_gate #(.DRIVE(gate_drive(48))) u_capture_high_clock_gate (
    .clk      (clk),
    .enable   (capture),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(capture_high_clk)
  );

  always_ff @(posedge capture_low_clk) begin
    mode <= in_data[3:0];
    factor_low <= in_data[63:16];
  end

  always_ff @(posedge capture_high_clk) begin
    factor_high <= in_data[111:64];
  end

  assign factor = {factor_high, factor_low};

  // patch word fields
  logic [1:0] partition;
  logic is_triangle;
  logic reserved;
  logic even;
  logic odd;
  logic [FACTORS-1:0] used;

  assign partition = mode[3:2];
  assign is_triangle = mode[1:0] == 2'(DOMAIN_TRI);
  assign reserved = mode[1] || partition == 2'd3;
  assign even = partition == 2'(PART_EVEN);
  assign odd = partition == 2'(PART_ODD);
  assign used = is_triangle ? 6'b010111 : 6'b111111;

  // clamp and round each factor
  logic [FACTORS-1:0][15:0] clamped;
  logic [FACTORS-1:0][6:0] rounded;
  logic [FACTORS-1:0] single;
  logic [FACTORS-1:0] zero;

  for (genvar f = 0; f < FACTORS; f++) begin : g_round
    logic below;
    logic above;
    logic [6:0] ceil_256;
    logic [5:0] ceil_512;

    assign below = even ? factor[f][15:9] == 7'd0 : factor[f][15:8] == 8'd0;
    assign above = odd ? factor[f][15:14] != 2'd0 || (factor[f][13:8] == 6'h3f && factor[f][7:0] != 8'd0)
                       : factor[f][15] || (factor[f][14] && factor[f][13:0] != 14'd0);

    always_comb begin
      if (below)
        clamped[f] = even ? 16'h0200 : 16'h0100;
      else if (above)
        clamped[f] = odd ? 16'h3f00 : 16'h4000;
      else
        clamped[f] = factor[f];
    end

    assign ceil_256 = clamped[f][14:8] + 7'(clamped[f][7:0] != 8'd0);
    assign ceil_512 = clamped[f][14:9] + 6'(clamped[f][8:0] != 9'd0);

    always_comb begin
      if (even)
        rounded[f] = {ceil_512, 1'b0};
      else if (odd)
        rounded[f] = ceil_256 | 7'd1;
      else
        rounded[f] = ceil_256;
    end

    // a count of 1, found from the raw factor to keep it off the rounding path
    assign single[f] = !even && factor[f][15:9] == 7'd0 && !(factor[f][8] && factor[f][7:0] != 8'd0);
    assign zero[f] = used[f] && factor[f] == 16'd0;
  end

  // picture frame, unused factors and the first quotient bit
  logic any_large;
  logic [FACTORS-1:0][6:0] count;
  logic [FACTORS-1:0][15:0] effective;
  logic [FACTORS-1:0] first_bit;

  assign any_large = |(used & ~single);

  for (genvar f = 0; f < FACTORS; f++) begin : g_frame
    always_comb begin
      if (!used[f]) begin
        count[f] = 7'd1;
        effective[f] = 16'h0100;
        first_bit[f] = 1'b1;
      end else if (f >= 4 && single[f] && any_large) begin
        count[f] = odd ? 7'd3 : 7'd2;
        effective[f] = odd ? 16'h0101 : 16'h0200;
        first_bit[f] = 1'b0;
      end else begin
        count[f] = rounded[f];
        effective[f] = (partition == 2'(PART_INTEGER)) ? {1'b0, rounded[f], 8'h00} : clamped[f];
        first_bit[f] = single[f];
      end
    end
  end

  // dividers
  logic [3:0] iteration;
  logic load;
  logic step;
  logic finish;
  logic patch_culled;
  logic patch_error;
  logic [FACTORS-1:0][6:0] count_held;
  logic [FACTORS-1:0][15:0] divisor;
  logic [FACTORS-1:0][13:0] remainder;
  logic [FACTORS-1:0][14:0] quotient;
  logic [FACTORS-1:0] quotient_bit;

  // The dividers start in the cycle after the capture, which is
  // iteration 0. That cycle makes two quotient bits.
  logic starting;

  assign load = busy && starting;
  assign step = busy && !starting && iteration != 4'(LAST_ITERATION);
  assign finish = busy && iteration == 4'(LAST_ITERATION) && !out_valid;
  assign in_ready = finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      starting <= 1'b0;
      iteration <= '0;
    end else if (capture) begin
      busy <= 1'b1;
      starting <= 1'b1;
      iteration <= '0;
    end else if (finish) begin
      busy <= 1'b0;
    end else if (load || step) begin
      starting <= 1'b0;
      iteration <= iteration + 4'd1;
    end
  end

  // Load word, behind three gates: the counts and flags on one, the divisors
  // split in halves.
  logic count_clk;
  logic divisor_low_clk;
  logic divisor_high_clk;
  logic [2:0][15:0] divisor_low;
  logic [2:0][15:0] divisor_high;

  vsu_clock_gate #(.DRIVE(gate_drive(2 + FACTORS * 7))) u_count_clock_gate (
    .clk      (clk),
    .enable   (load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  vsu_clock_gate #(.DRIVE(gate_drive(48))) u_divisor_low_clock_gate (
    .clk      (clk),
    .enable   (load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(divisor_low_clk)
  );

  vsu_clock_gate #(.DRIVE(gate_drive(48))) u_divisor_high_clock_gate (
    .clk      (clk),
    .enable   (load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(divisor_high_clk)
  );

  always_ff @(posedge count_clk) begin
    patch_culled <= reserved || zero != '0;
    patch_error <= reserved;
    count_held <= count;
  end

  always_ff @(posedge divisor_low_clk) begin
    divisor_low <= effective[2:0];
  end

  always_ff @(posedge divisor_high_clk) begin
    divisor_high <= effective[5:3];
  end

  assign divisor = {divisor_high, divisor_low};

  // Bit 15 of the step is 1 only for E = 0x0100, which leaves no remainder.
  // Otherwise the remainder starts at 0x0100, and the second bit is set when
  // E is at most 0x0200.
  // Each divider has a gate of its own, open on load and on every step. It
  // stays closed at the last iteration while the output register is full.
  for (genvar f = 0; f < FACTORS; f++) begin : g_divide
    logic [14:0] doubled;
    logic [15:0] difference;
    logic [15:0] start_difference;
    logic second_bit;
    logic [13:0] start_remainder;
    logic divide_clk;
    logic [13:0] remainder_word;
    logic [14:0] quotient_word;

    assign doubled = {remainder[f], 1'b0};
    assign difference = {1'b0, doubled} - {1'b0, divisor[f][14:0]};
    assign quotient_bit[f] = !difference[15];

    assign start_difference = 16'h0200 - {1'b0, effective[f][14:0]};
    assign second_bit = !first_bit[f] && !start_difference[15];
    assign start_remainder = first_bit[f] ? 14'd0 : second_bit ? start_difference[13:0] : 14'h0200;

    vsu_clock_gate #(.DRIVE(gate_drive(14 + 15))) u_divide_clock_gate (
      .clk      (clk),
      .enable   (load || step),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(divide_clk)
    );

    always_ff @(posedge divide_clk) begin
      remainder_word <= load ? start_remainder : (quotient_bit[f] ? difference[13:0] : doubled[13:0]);
      quotient_word <= load ? {13'd0, first_bit[f], second_bit} : {quotient[f][13:0], quotient_bit[f]};
    end

    assign remainder[f] = remainder_word;
    assign quotient[f] = quotient_word;
  end

  // rings and centre
  logic [6:0] narrow;
  factor_t [FACTORS-1:0] result;
  patch_t decoded;

  assign narrow = (is_triangle || count_held[4] <= count_held[5]) ? count_held[4] : count_held[5];

  for (genvar f = 0; f < FACTORS; f++) begin : g_result
    assign result[f] = {quotient[f], quotient_bit[f], count_held[f]};
  end

  always_comb begin
    decoded.culled = patch_culled;
    decoded.error = patch_error;
    decoded.is_triangle = is_triangle;
    decoded.partition = partition;
    decoded.clockwise = in_data[4];
    decoded.new_draw = in_data[5];
    decoded.edge_factor = result[3:0];
    decoded.edge_raw = divisor[3:0];
    decoded.inside_factor = result[5:4];
    decoded.edge_id = in_data[207:112];
    decoded.share = in_data[211:208] & {!is_triangle, 3'b111};
    decoded.rings = patch_culled ? 6'd0 : narrow[6:1];
    decoded.close = !patch_culled && narrow[0];
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else if (finish)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  // Six gates, each over a run of whole fields of the packed patch: flags and
  // edge factors 3 and 2, edge factors 1 and 0, the raw factors, the inside
  // factors, edge IDs 3 and 2, and edge IDs 1 and 0 with the share bits,
  // rings and close.
  localparam int OUT_GROUPS = 6;
  localparam int OUT_TOP [OUT_GROUPS] = '{315, 262, 216, 152, 106, 58};
  localparam int OUT_BOTTOM [OUT_GROUPS] = '{263, 217, 153, 107, 59, 0};

  for (genvar g = 0; g < OUT_GROUPS; g++) begin : g_out
    logic out_clk;
    logic [OUT_TOP[g]:OUT_BOTTOM[g]] stored;

    vsu_clock_gate #(.DRIVE(gate_drive(OUT_TOP[g] - OUT_BOTTOM[g] + 1))) u_out_clock_gate (
      .clk      (clk),
      .enable   (finish),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      stored <= decoded[OUT_TOP[g]:OUT_BOTTOM[g]];
    end

    assign out_patch[OUT_TOP[g]:OUT_BOTTOM[g]] = stored;
  end

  assign culled = out_valid && out_ready && out_patch.culled;
  assign error = out_valid && out_ready && out_patch.error;

endmodule
