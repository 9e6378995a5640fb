// Pemba-VSU vertex sharing unit. Patches enter on the west edge, are decoded
// and split into rings; the edge unit builds ring 0 with the edge-share
// table, lanes generate the inner rings and stitch ring pairs side by side,
// and the output queues return points and triangles in patch order.
module pemba_vsu
  import vsu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         patch_valid,
  output logic         patch_ready,
  input  logic [255:0] patch_data,

  input  logic         credit_valid,
  output logic         credit_ready,
  input  logic [7:0]   credit_count,

  output logic         point_valid,
  input  logic         point_ready,
  output logic [191:0] point_data,

  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [191:0] tri_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic apb_reset;

  vsu_reset_sync u_core_reset_sync (
    .clk          (core_clk),
    .reset_n_async(core_rst_n),
    .reset        (core_reset)
  );

  vsu_reset_sync u_apb_reset_sync (
    .clk          (apb_clk),
    .reset_n_async(apb_rst_n),
    .reset        (apb_reset)
  );

  // register file and crossings
  logic enable_apb;
  slot_code_t slot_code_apb;
  logic core_ready_apb;
  logic enable_core;
  logic configured;
  slot_code_t slot_code;
  logic counter_request;
  logic [2:0] counter_index;
  logic counter_done;
  logic [31:0] counter_value;
  logic [6:0][31:0] counters;

  apb_regs u_apb_regs (
    .clk            (apb_clk),
    .reset          (apb_reset),
    .scan_en        (scan_en),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .pstrb          (apb_pstrb),
    .pprot          (apb_pprot),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .enable         (enable_apb),
    .slot_code      (slot_code_apb),
    .core_ready     (core_ready_apb),
    .counter_request(counter_request),
    .counter_index  (counter_index),
    .counter_done   (counter_done),
    .counter_value  (counter_value)
  );

  config_sync u_config_sync (
    .apb_clk       (apb_clk),
    .apb_reset     (apb_reset),
    .enable_apb    (enable_apb),
    .slot_code_apb (slot_code_apb),
    .core_ready_apb(core_ready_apb),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .enable_core   (enable_core),
    .configured    (configured),
    .slot_code     (slot_code)
  );

  counter_sync u_counter_sync (
    .apb_clk      (apb_clk),
    .apb_reset    (apb_reset),
    .request      (counter_request),
    .index        (counter_index),
    .done         (counter_done),
    .value        (counter_value),
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .counters     (counters)
  );

  // patch queue and factor decoder
  logic raw_valid;
  logic raw_ready;
  logic [255:0] raw_data;
  logic decoded_valid;
  logic decoded_ready;
  patch_t decoded;
  logic event_patch;
  logic event_culled;
  logic event_error;

  patch_queue u_patch_queue (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .accept      (configured & enable_core),
    .patch_valid (patch_valid),
    .patch_ready (patch_ready),
    .patch_data  (patch_data),
    .out_valid   (raw_valid),
    .out_ready   (raw_ready),
    .out_data    (raw_data),
    .accepted    (event_patch)
  );

  factor_decoder u_factor_decoder (
    .clk       (core_clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .in_valid  (raw_valid),
    .in_ready  (raw_ready),
    .in_data   (raw_data),
    .out_valid (decoded_valid),
    .out_ready (decoded_ready),
    .out_patch (decoded),
    .culled    (event_culled),
    .error     (event_error)
  );

  // ring scheduler
  logic edge_task_valid;
  logic edge_task_ready;
  patch_t edge_task_patch;
  ring_slot_t edge_task_ring;
  logic edge_task_tag;
  logic [3:0] edge_side_first;
  logic [3:0] edge_side_done;
  logic edge_done;
  logic edge_oldest_valid;
  seq_t edge_oldest;

  logic [LANES-1:0] gen_valid;
  logic [LANES-1:0] gen_ready;
  gen_task_t gen_task;
  logic [LANES-1:0] gen_first;
  logic [LANES-1:0] gen_done;

  logic [LANES-1:0] stitch_valid;
  logic [LANES-1:0] stitch_ready;
  stitch_job_t stitch_job;
  logic [LANES-1:0] stitch_done;

  logic [RING_SLOTS-1:0][3:0] side_first;
  logic [RING_SLOTS-1:0][3:0] side_done;

  logic alloc_close;
  logic alloc_tag;
  seq_t next_seq;
  logic oldest_valid;
  seq_t oldest_seq;
  logic edge_is_oldest;
  logic [LANES-1:0] lane_is_oldest;
  logic patch_done;

  ring_scheduler u_ring_scheduler (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .patch_valid      (decoded_valid),
    .patch_ready      (decoded_ready),
    .patch            (decoded),
    .edge_valid       (edge_task_valid),
    .edge_ready       (edge_task_ready),
    .edge_patch       (edge_task_patch),
    .edge_ring        (edge_task_ring),
    .edge_tag         (edge_task_tag),
    .edge_side_first  (edge_side_first),
    .edge_side_done   (edge_side_done),
    .edge_done        (edge_done),
    .edge_oldest_valid(edge_oldest_valid),
    .edge_oldest      (edge_oldest),
    .gen_valid        (gen_valid),
    .gen_ready        (gen_ready),
    .gen_task         (gen_task),
    .gen_first        (gen_first),
    .gen_done         (gen_done),
    .stitch_valid     (stitch_valid),
    .stitch_ready     (stitch_ready),
    .stitch_job       (stitch_job),
    .stitch_done      (stitch_done),
    .side_first       (side_first),
    .side_done        (side_done),
    .alloc_close      (alloc_close),
    .alloc_tag        (alloc_tag),
    .next_seq         (next_seq),
    .oldest_valid     (oldest_valid),
    .oldest_seq       (oldest_seq),
    .edge_is_oldest   (edge_is_oldest),
    .lane_is_oldest   (lane_is_oldest),
    .patch_done       (patch_done)
  );

  // allocation requests
  logic edge_alloc_valid;
  logic edge_alloc_ready;
  logic edge_alloc_pair;
  position_t [1:0] edge_alloc_position;
  seq_t edge_alloc_seq;
  logic [LANES-1:0] lane_alloc_valid;
  logic [LANES-1:0] lane_alloc_ready;
  position_t [LANES-1:0] lane_alloc_position;
  seq_t [LANES-1:0] lane_alloc_seq;

  // ring buffer ports: write port 0 is the edge unit's, port 1 + i is lane i's
  logic [LANES:0] write_valid;
  logic [LANES:0] write_ready;
  ring_address_t [LANES:0] write_address;
  logic [LANES:0][31:0] write_data;
  logic [LANES-1:0][1:0] read_valid;
  ring_address_t [LANES-1:0][1:0] read_address;
  logic [LANES-1:0][1:0][1:0] read_column;
  logic [LANES-1:0][1:0] read_data_valid;
  logic [LANES-1:0][1:0][31:0] read_data;

  logic event_hit;
  logic event_miss;

  edge_unit u_edge_unit (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .slot_code     (slot_code),
    .task_valid    (edge_task_valid),
    .task_ready    (edge_task_ready),
    .task_patch    (edge_task_patch),
    .task_ring     (edge_task_ring),
    .task_tag      (edge_task_tag),
    .alloc_tag     (alloc_tag),
    .next_seq      (next_seq),
    .alloc_valid   (edge_alloc_valid),
    .alloc_ready   (edge_alloc_ready),
    .alloc_pair    (edge_alloc_pair),
    .alloc_position(edge_alloc_position),
    .alloc_seq     (edge_alloc_seq),
    .write_valid   (write_valid[0]),
    .write_ready   (write_ready[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .side_first    (edge_side_first),
    .side_done     (edge_side_done),
    .done          (edge_done),
    .oldest_valid  (edge_oldest_valid),
    .oldest        (edge_oldest),
    .hit           (event_hit),
    .miss          (event_miss)
  );

  // lanes
  triangle_t [LANES-1:0] lane_triangle;
  logic [LANES-1:0] lane_triangle_tag;
  logic [LANES-1:0] lane_triangle_valid;
  logic [LANES-1:0] lane_triangle_ready;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] lane_enable;

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    assign lane_enable[lane_index] = lane_busy[lane_index] | gen_valid[lane_index] | stitch_valid[lane_index];

    vsu_clock_gate u_lane_clock_gate (
      .clk      (core_clk),
      .enable   (lane_enable[lane_index]),
      .reset    (core_reset),
      .scan_en  (scan_en),
      .gated_clk(lane_clk[lane_index])
    );

    lane u_lane (
      .clk            (lane_clk[lane_index]),
      .reset          (core_reset),
      .core_clk       (core_clk),
      .clock_enable   (lane_enable[lane_index]),
      .scan_en        (scan_en),
      .busy           (lane_busy[lane_index]),
      .gen_valid      (gen_valid[lane_index]),
      .gen_ready      (gen_ready[lane_index]),
      .gen_task       (gen_task),
      .gen_first      (gen_first[lane_index]),
      .gen_done       (gen_done[lane_index]),
      .alloc_valid    (lane_alloc_valid[lane_index]),
      .alloc_ready    (lane_alloc_ready[lane_index]),
      .alloc_position (lane_alloc_position[lane_index]),
      .alloc_seq      (lane_alloc_seq[lane_index]),
      .write_valid    (write_valid[lane_index + 1]),
      .write_ready    (write_ready[lane_index + 1]),
      .write_address  (write_address[lane_index + 1]),
      .write_data     (write_data[lane_index + 1]),
      .stitch_valid   (stitch_valid[lane_index]),
      .stitch_ready   (stitch_ready[lane_index]),
      .stitch_job     (stitch_job),
      .stitch_done    (stitch_done[lane_index]),
      .side_first     (side_first),
      .side_done      (side_done),
      .read_valid     (read_valid[lane_index]),
      .read_address   (read_address[lane_index]),
      .read_column    (read_column[lane_index]),
      .read_data_valid(read_data_valid[lane_index]),
      .read_data      (read_data[lane_index]),
      .triangle_valid (lane_triangle_valid[lane_index]),
      .triangle_ready (lane_triangle_ready[lane_index]),
      .triangle       (lane_triangle[lane_index]),
      .triangle_tag   (lane_triangle_tag[lane_index])
    );
  end

  // ring buffer: one crossbar for the banks of even ring slots and one for
  // odd, each with a read port for every lane. A writer's request goes to
  // the half of its ring.
  logic [1:0][LANES:0] half_write_ready;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [LANES:0] half_write_valid;
    logic [LANES-1:0] half_read_valid;
    ring_address_t [LANES-1:0] half_read_address;
    logic [LANES-1:0][1:0] half_read_column;
    logic [LANES-1:0] half_read_data_valid;
    logic [LANES-1:0][31:0] half_read_data;

    for (genvar port = 0; port <= LANES; port++) begin : g_write
      assign half_write_valid[port] = write_valid[port] && write_address[port].ring[0] == 1'(half);
    end

    for (genvar port = 0; port < LANES; port++) begin : g_read
      assign half_read_valid[port] = read_valid[port][half];
      assign half_read_address[port] = read_address[port][half];
      assign read_column[port][half] = half_read_column[port];
      assign read_data_valid[port][half] = half_read_data_valid[port];
      assign read_data[port][half] = half_read_data[port];
    end

    // read_ready is left open: no read is refused, and only the bench's
    // read check looks at it.
    ring_crossbar #(
      .HALF(half)
    ) u_ring_crossbar (
      .clk            (core_clk),
      .reset          (core_reset),
      .write_valid    (half_write_valid),
      .write_ready    (half_write_ready[half]),
      .write_address  (write_address),
      .write_data     (write_data),
      .read_valid     (half_read_valid),
      .read_ready     (),
      .read_address   (half_read_address),
      .read_column    (half_read_column),
      .read_data_valid(half_read_data_valid),
      .read_data      (half_read_data)
    );
  end

  for (genvar port = 0; port <= LANES; port++) begin : g_write_ready
    assign write_ready[port] = half_write_ready[write_address[port].ring[0]][port];
  end

  // slot allocator and output queues
  logic [3:0] point_entry_valid;
  logic [3:0][47:0] point_entry;
  logic point_entry_ready;
  seq_t transferred_seq;
  logic [2:0] event_points;
  logic [2:0] event_triangles;
  logic point_clk;
  logic triangle_clk;
  logic point_queue_busy;
  logic triangle_queue_busy;

  slot_allocator u_slot_allocator (
    .clk           (core_clk),
    .reset         (core_reset),
    .configured    (configured),
    .slot_code     (slot_code),
    .edge_valid    (edge_alloc_valid),
    .edge_ready    (edge_alloc_ready),
    .edge_pair     (edge_alloc_pair),
    .edge_position (edge_alloc_position),
    .edge_seq      (edge_alloc_seq),
    .edge_is_oldest(edge_is_oldest),
    .lane_valid    (lane_alloc_valid),
    .lane_ready    (lane_alloc_ready),
    .lane_position (lane_alloc_position),
    .lane_seq      (lane_alloc_seq),
    .lane_is_oldest(lane_is_oldest),
    .close         (alloc_close),
    .tag           (alloc_tag),
    .next_seq      (next_seq),
    .oldest_valid  (oldest_valid),
    .oldest_seq    (oldest_seq),
    .credit_valid  (credit_valid),
    .credit_ready  (credit_ready),
    .credit_count  (credit_count),
    .out_valid     (point_entry_valid),
    .out_entry     (point_entry),
    .out_ready     (point_entry_ready)
  );

  logic point_enable;
  logic triangle_enable;

  assign point_enable = point_queue_busy | (|point_entry_valid);

  // The queues' own gates now clock only their control registers, so each
  // is sized for its flops as an entry gate is.
  localparam int POINT_CONTROL_FLOPS = 15;
  localparam int TRIANGLE_CONTROL_FLOPS = 45;

  vsu_clock_gate #(.DRIVE(gate_drive(POINT_CONTROL_FLOPS))) u_point_clock_gate (
    .clk      (core_clk),
    .enable   (point_enable),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .gated_clk(point_clk)
  );

  point_queue u_point_queue (
    .clk            (point_clk),
    .reset          (core_reset),
    .core_clk       (core_clk),
    .clock_enable   (point_enable),
    .scan_en        (scan_en),
    .busy           (point_queue_busy),
    .in_valid       (point_entry_valid),
    .in_entry       (point_entry),
    .in_ready       (point_entry_ready),
    .point_valid    (point_valid),
    .point_ready    (point_ready),
    .point_data     (point_data),
    .transferred_seq(transferred_seq),
    .transferred    (event_points)
  );

  assign triangle_enable = triangle_queue_busy | (|lane_triangle_valid) | patch_done;

  vsu_clock_gate #(.DRIVE(gate_drive(TRIANGLE_CONTROL_FLOPS))) u_triangle_clock_gate (
    .clk      (core_clk),
    .enable   (triangle_enable),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .gated_clk(triangle_clk)
  );

  triangle_queue u_triangle_queue (
    .clk            (triangle_clk),
    .reset          (core_reset),
    .core_clk       (core_clk),
    .clock_enable   (triangle_enable),
    .scan_en        (scan_en),
    .busy           (triangle_queue_busy),
    .slot_code      (slot_code),
    .in_valid       (lane_triangle_valid),
    .in_ready       (lane_triangle_ready),
    .in_triangle    (lane_triangle),
    .in_tag         (lane_triangle_tag),
    .patch_done     (patch_done),
    .transferred_seq(transferred_seq),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_data       (tri_data),
    .transferred    (event_triangles)
  );

  // event counters
  event_counters u_event_counters (
    .clk       (core_clk),
    .reset     (core_reset),
    .patch     (event_patch),
    .culled    (event_culled),
    .error     (event_error),
    .points    (event_points),
    .triangles (event_triangles),
    .hit       (event_hit),
    .miss      (event_miss),
    .counters  (counters)
  );

endmodule
