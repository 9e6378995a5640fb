// Four-state run of pemba_vsu that fails on any unknown control output once the resets have taken hold
`timescale 1ns / 1ps

module pemba_vsu_xcheck_tb;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_SLOT_COUNT = 12'h00c;
  localparam logic [11:0] ADDRESS_PATCHES = 12'h010;
  localparam logic [11:0] ADDRESS_TRIANGLES = 12'h020;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h100;

  // run length
  localparam int IDLE_CYCLES = 300;
  localparam int PATCHES = 5;
  localparam int DRAIN_LIMIT = 4000;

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

  // clocks, apb_clk out of phase with core_clk
  always #0.625 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // unknown samples, counted per output
  localparam int OUTPUTS = 9;
  localparam int REPORT_LIMIT = 3;

  int unknown_count [OUTPUTS];
  int error_count = 0;
  int core_checked = 0;
  int apb_checked = 0;
  bit core_check = 1'b0;
  bit apb_check = 1'b0;

  function automatic string output_name(input int index);
    case (index)
      0: return "patch_ready";
      1: return "credit_ready";
      2: return "point_valid";
      3: return "tri_valid";
      4: return "point_data";
      5: return "tri_data";
      6: return "apb_pready";
      7: return "apb_pslverr";
      default: return "apb_prdata";
    endcase
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++)
      unknown_count[index] = 0;
  end

  task automatic expect_known(input bit unknown, input int index, input string text);
    if (unknown) begin
      unknown_count[index]++;
      error_count++;
      if (unknown_count[index] <= REPORT_LIMIT)
        $display("xcheck: %s unknown%s at %0.3f ns", output_name(index), text, $realtime);
    end
  endtask

  // Outputs are sampled on the falling edge, where the zero-delay model has
  // settled and the port is half a cycle from being used.
  always @(negedge core_clk) begin
    if (core_check) begin
      core_checked++;
      expect_known($isunknown(patch_ready), 0, "");
      expect_known($isunknown(credit_ready), 1, "");
      expect_known($isunknown(point_valid), 2, "");
      expect_known($isunknown(tri_valid), 3, "");
      expect_known(point_valid === 1'b1 && $isunknown(point_data), 4, " while point_valid");
      expect_known(tri_valid === 1'b1 && $isunknown(tri_data), 5, " while tri_valid");
    end
  end

  always @(negedge apb_clk) begin
    if (apb_check) begin
      apb_checked++;
      expect_known($isunknown(apb_pready), 6, "");
      expect_known($isunknown(apb_pslverr), 7, "");
      expect_known(apb_pready === 1'b1 && $isunknown(apb_prdata), 8, " while apb_pready");
    end
  end

  // output sinks with a repeatable stall pattern
  logic [15:0] stall_lfsr = 16'hace1;
  int point_beats = 0;
  int triangle_beats = 0;
  int markers = 0;
  int credits_owed = 0;
  int credits_returned = 0;

  always @(posedge core_clk) begin
    stall_lfsr <= {stall_lfsr[14:0], stall_lfsr[15] ^ stall_lfsr[13] ^ stall_lfsr[12] ^ stall_lfsr[10]};
    point_ready <= stall_lfsr[3:2] != 2'b00;
    tri_ready <= stall_lfsr[7:6] != 2'b00;
  end

  always @(posedge core_clk) begin
    if (point_valid === 1'b1 && point_ready) begin
      point_beats++;
      for (int entry = 0; entry < 4; entry++) begin
        if (point_data[48 * entry + 32 +: 16] == 16'hfffe)
          markers++;
        else if (point_data[48 * entry + 47] == 1'b0)
          credits_owed++;
      end
    end
    if (tri_valid === 1'b1 && tri_ready)
      triangle_beats++;

    // Credits of transferred points go back in batches of at least eight.
    if (credit_valid && credit_ready) begin
      credit_valid <= 1'b0;
      credits_returned += credit_count;
    end else if (!credit_valid && credits_owed >= 8) begin
      credit_valid <= 1'b1;
      credit_count <= 8'(credits_owed > 255 ? 255 : credits_owed);
      credits_owed -= credits_owed > 255 ? 255 : credits_owed;
    end
  end

  // APB master
  int apb_errors = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit expect_error);
    int waits;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? 4'hf : 4'h0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 100) begin
        $display("xcheck: APB access to %03h never completed", address);
        apb_errors++;
        break;
      end
    end
    if (apb_pready === 1'b1 && apb_pslverr !== expect_error) begin
      $display("xcheck: APB access to %03h gave PSLVERR %b, expected %0d", address, apb_pslverr, expect_error);
      apb_errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // patch words
  function automatic logic [255:0] patch_word(input int domain, input int partition, input bit new_draw,
                                              input logic [15:0] edge_factor, input logic [15:0] inside_factor,
                                              input int first_edge, input logic [3:0] share);
    logic [255:0] word;
    word = '0;
    word[1:0] = 2'(domain);
    word[3:2] = 2'(partition);
    word[5] = new_draw;
    for (int side = 0; side < 4; side++) begin
      word[16 + 16 * side +: 16] = edge_factor;
      word[112 + 24 * side +: 24] = 24'(first_edge + side);
    end
    word[80 +: 16] = inside_factor;
    word[96 +: 16] = inside_factor;
    word[211:208] = share;
    return word;
  endfunction

  int patches_sent = 0;

  task automatic send_patch(input logic [255:0] word);
    int waits;
    @(posedge core_clk);
    patch_valid <= 1'b1;
    patch_data <= word;
    waits = 0;
    while (waits <= DRAIN_LIMIT) begin
      @(posedge core_clk);
      if (patch_ready === 1'b1) begin
        patches_sent++;
        break;
      end
      waits++;
    end
    patch_valid <= 1'b0;
  endtask

  // run
  int waited;

  initial begin
    // both resets held past their synchronizers, then checked while held
    fork
      begin
        repeat (4) @(posedge core_clk);
        core_check = 1'b1;
      end
      begin
        repeat (4) @(posedge apb_clk);
        apb_check = 1'b1;
      end
    join
    repeat (4) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    repeat (3) @(posedge core_clk);
    core_rst_n <= 1'b1;

    // idle, then configuration and a few single accesses
    repeat (IDLE_CYCLES) @(posedge core_clk);
    apb_access(1'b0, ADDRESS_ID, 32'd0, 1'b0);
    apb_access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0);
    apb_access(1'b1, ADDRESS_CTRL, 32'd1, 1'b0);
    apb_access(1'b0, ADDRESS_SLOT_COUNT, 32'd0, 1'b0);
    apb_access(1'b1, ADDRESS_SLOT_COUNT, 32'd5000, 1'b1);
    apb_access(1'b0, ADDRESS_UNMAPPED, 32'd0, 1'b1);
    waited = 0;
    while (patch_ready !== 1'b1 && waited < DRAIN_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end

    // a little traffic: integer quad, fractional triangle and quad, a culled quad and a reserved domain
    if (patch_ready === 1'b1) begin
      fork
        begin
          send_patch(patch_word(0, 0, 1'b1, 16'h0300, 16'h0300, 1, 4'hf));
          send_patch(patch_word(1, 1, 1'b0, 16'h0480, 16'h0480, 5, 4'h0));
          send_patch(patch_word(0, 2, 1'b0, 16'h0600, 16'h0500, 9, 4'h5));
          send_patch(patch_word(0, 0, 1'b0, 16'h0000, 16'h0200, 13, 4'h0));
          send_patch(patch_word(3, 0, 1'b0, 16'h0200, 16'h0200, 17, 4'h0));
        end
        apb_access(1'b0, ADDRESS_PATCHES, 32'd0, 1'b0);
      join
      waited = 0;
      while (markers < PATCHES && waited < DRAIN_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      apb_access(1'b0, ADDRESS_TRIANGLES, 32'd0, 1'b0);
    end else begin
      $display("xcheck: patch_ready not high within %0d core_clk cycles of the configuration", DRAIN_LIMIT);
    end

    // idle to the end
    repeat (IDLE_CYCLES) @(posedge core_clk);

    $display("xcheck: %0d core_clk and %0d apb_clk samples, %0d patches, %0d point beats, %0d triangle beats, %0d markers, %0d credits returned",
             core_checked, apb_checked, patches_sent, point_beats, triangle_beats, markers, credits_returned);
    if (patches_sent != PATCHES || markers != PATCHES || point_beats == 0 || triangle_beats == 0) begin
      $display("xcheck: the traffic did not complete");
      error_count++;
    end
    if (apb_errors > 0)
      error_count++;
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_count[index] > 0)
        $display("xcheck: %s unknown in %0d samples", output_name(index), unknown_count[index]);
    if (error_count > 0)
      $fatal(1, "xcheck: FAIL, %0d errors", error_count);
    $display("xcheck: PASS");
    $finish;
  end

endmodule
