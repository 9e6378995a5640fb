// Slot allocator. Each cycle it grants up to four points, the edge unit first
// and then the lanes by index, numbers them from next_seq in that order and
// hands them to the point queue through an output register, followed by the
// end-of-patch marker when the scheduler closes the patch. Credits, the
// reserve for the oldest generator and the reuse window gate every grant.
module slot_allocator
  import vsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  configured,
  input  slot_code_t            slot_code,
  input  logic                  edge_valid,
  output logic                  edge_ready,
  input  logic                  edge_pair,
  input  position_t [1:0]       edge_position,
  output seq_t                  edge_seq,
  input  logic                  edge_is_oldest,
  input  logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0]      lane_ready,
  input  position_t [LANES-1:0] lane_position,
  output seq_t [LANES-1:0]      lane_seq,
  input  logic [LANES-1:0]      lane_is_oldest,
  input  logic                  close,
  output logic                  tag,
  output seq_t                  next_seq,
  input  logic                  oldest_valid,
  input  seq_t                  oldest_seq,
  input  logic                  credit_valid,
  output logic                  credit_ready,
  input  logic [7:0]            credit_count,
  output logic [3:0]            out_valid,
  output logic [3:0][47:0]      out_entry,
  input  logic                  out_ready
);

  // configuration
  logic [14:0] slot_count;
  logic [15:0] slot_mask;
  seq_t window_limit;

  assign slot_count = slot_code[1] ? 15'd16384 : (slot_code[0] ? 15'd8192 : 15'd4096);
  assign slot_mask = {2'b00, slot_code[1], slot_code[1] | slot_code[0], 12'hfff};

  // The window flag is judged on last cycle's distance, and the slots granted
  // since then reach up to seven past it, so it closes eight short of W.
  assign window_limit = slot_code[1] ? 16'd14328 : (slot_code[0] ? 16'd6136 : 16'd2040);

  // credit return port
  logic configured_q;
  logic [7:0] credit_return;

  assign credit_ready = configured & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      configured_q <= 1'b0;
      credit_return <= '0;
    end else begin
      configured_q <= configured;
      credit_return <= (credit_valid & credit_ready) ? credit_count : 8'd0;
    end
  end

  // window flags
  // The last 256 slots of the window are kept for the oldest generator, as
  // the credits are. Without that, younger tasks can fill the window while
  // ring 1 waits after a hit near the age limit, and ring 0 is never freed.
  logic window_open;
  logic window_roomy;
  seq_t window_distance;

  assign window_distance = next_seq - oldest_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_open <= 1'b0;
      window_roomy <= 1'b0;
    end else begin
      window_open <= ~oldest_valid | (window_distance <= window_limit);
      window_roomy <= ~oldest_valid | (window_distance <= window_limit - 16'd256);
    end
  end

  // marker waiting for room
  logic marker_pending;
  logic marker_now;
  logic marker_emit;
  logic [2:0] cap;

  assign marker_now = close | marker_pending;
  assign marker_emit = marker_now & out_ready;
  assign cap = marker_now ? 3'd3 : 3'd4;

  // Credits above the reserve, judged a cycle early. At most four credits
  // go in between, so the flag looks for 264 to leave 257 after four grants.
  logic [14:0] credits;
  logic plenty;

  always_ff @(posedge clk) begin
    if (reset)
      plenty <= 1'b0;
    else
      plenty <= credits > 15'd264;
  end

  // every requester, or the oldest generator alone
  logic ample;

  assign ample = plenty & window_roomy;

  // request positions in grant order
  logic go;
  logic [2:0] edge_units;
  logic [LANES-1:0][2:0] lane_place;
  logic [2:0] request_total;

  assign go = out_ready & window_open;
  assign edge_units = edge_valid ? (edge_pair ? 3'd2 : 3'd1) : 3'd0;

  always_comb begin
    lane_place[0] = edge_units;
    for (int i = 1; i < LANES; i++)
      lane_place[i] = lane_place[i-1] + {2'b00, lane_valid[i-1]};
    request_total = lane_place[LANES-1] + {2'b00, lane_valid[LANES-1]};
  end

  // Above both reserves every request is granted in order up to the cap. At
  // or below either only the oldest generator may take a slot, and it goes
  // alone.
  logic edge_oldest_grant;
  logic [LANES-1:0] lane_oldest_grant;
  logic [2:0] granted;

  assign edge_oldest_grant = edge_valid & edge_is_oldest & (edge_pair ? (credits > 15'd1) : (credits != 15'd0));
  assign lane_oldest_grant = lane_valid & lane_is_oldest & {LANES{credits != 15'd0}};

  always_comb begin
    edge_ready = go & (ample ? edge_valid : edge_oldest_grant);
    for (int i = 0; i < LANES; i++)
      lane_ready[i] = go & (ample ? (lane_valid[i] & (lane_place[i] < cap)) : lane_oldest_grant[i]);
    if (!go)
      granted = 3'd0;
    else if (ample)
      granted = (request_total < cap) ? request_total : cap;
    else if (edge_oldest_grant)
      granted = edge_units;
    else
      granted = {2'b00, |lane_oldest_grant};
  end

  // sequence numbers and credits for each possible grant count
  seq_t [4:0] seq_ahead;
  logic [14:0] credits_returned;
  logic [4:0][14:0] credits_left;
  logic [LANES-1:0][1:0] lane_offset;

  assign credits_returned = credits + {7'd0, credit_return};

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      seq_ahead[k] = next_seq + seq_t'(k);
      credits_left[k] = credits_returned - 15'(k);
    end
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] place;
      place = lane_place[i];
      lane_offset[i] = ample ? place[1:0] : 2'd0;
      lane_seq[i] = seq_ahead[lane_offset[i]];
    end
  end

  assign edge_seq = next_seq;

  // entries of this cycle, in grant order
  position_t [3:0] entry_position;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry_position[k] = '0;
      if (k == 0)
        entry_position[k] = entry_position[k] | ({32{edge_ready}} & edge_position[0]);
      if (k == 1)
        entry_position[k] = entry_position[k] | ({32{edge_ready & edge_pair}} & edge_position[1]);
      for (int i = 0; i < LANES; i++)
        if (lane_offset[i] == k[1:0])
          entry_position[k] = entry_position[k] | ({32{lane_ready[i]}} & lane_position[i]);
    end
  end

  // credits, sequence, tag and the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
      next_seq <= '0;
      tag <= 1'b0;
      marker_pending <= 1'b0;
      out_valid <= '0;
    end else begin
      if (configured & ~configured_q)
        credits <= slot_count;
      else
        credits <= credits_left[granted];
      next_seq <= seq_ahead[granted];
      tag <= tag ^ marker_emit;
      marker_pending <= marker_now & ~out_ready;
      for (int k = 0; k < 4; k++)
        out_valid[k] <= ({1'b0, granted} + {3'b000, marker_emit}) > 4'(k);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (marker_emit && granted == 3'(k))
        out_entry[k] <= {SLOT_END_OF_PATCH, 32'd0};
      else
        out_entry[k] <= {seq_ahead[k] & slot_mask, entry_position[k].v, entry_position[k].u};
    end
  end

endmodule
