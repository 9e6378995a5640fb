package vsu_pkg;

  // size
  localparam int LANES = 3;
  localparam int SEQ_W = 16;
  localparam int RING_SLOTS = 16;
  localparam int BANKS = 8;
  localparam int TABLE_ENTRIES = 64;

  // patch word fields
  localparam int DOMAIN_QUAD = 0;
  localparam int DOMAIN_TRI = 1;
  localparam int PART_INTEGER = 0;
  localparam int PART_ODD = 1;
  localparam int PART_EVEN = 2;

  // output encodings
  localparam logic [15:0] SLOT_EMPTY = 16'hffff;
  localparam logic [15:0] SLOT_END_OF_PATCH = 16'hfffe;

  // SLOT_COUNT codes: 0 is 4096, 1 is 8192, 2 is 16384
  typedef logic [1:0] slot_code_t;
  localparam slot_code_t SLOT_CODE_RESET = 2'd1;

  typedef logic [SEQ_W-1:0] seq_t;
  typedef logic [3:0] ring_slot_t;

  // one 1D point set: P[i] for i in 0..count, 1.0 is 0x8000
  typedef struct packed {
    logic [15:0] step;
    logic [6:0] count;
  } factor_t;

  typedef struct packed {
    logic culled;
    logic error;
    logic is_triangle;
    logic [1:0] partition;
    logic clockwise;
    logic new_draw;
    factor_t [3:0] edge_factor;
    logic [3:0][15:0] edge_raw;
    factor_t [1:0] inside_factor;
    logic [3:0][23:0] edge_id;
    logic [3:0] share;
    logic [5:0] rings;
    logic close;
  } patch_t;

  // one run of ring-buffer entries within a side
  typedef struct packed {
    logic [1:0] side;
    logic [5:0] start;
    logic down;
    logic [6:0] count;
  } run_t;

  // stitch stream: two runs and the key set P[offset + position]
  typedef struct packed {
    ring_slot_t ring;
    run_t first;
    run_t second;
    factor_t key;
    logic [5:0] offset;
  } stream_t;

  typedef struct packed {
    logic tag;
    logic is_triangle;
    ring_slot_t ring;
    logic [1:0] side;
    logic [6:0] count;
    logic [5:0] ring_index;
    factor_t along;
    factor_t across;
  } gen_task_t;

  typedef struct packed {
    logic tag;
    logic clockwise;
    stream_t outer;
    stream_t inner;
  } stitch_job_t;

  typedef struct packed {
    seq_t [2:0] vertex;
  } triangle_t;

  typedef struct packed {
    logic [15:0] u;
    logic [15:0] v;
  } position_t;

  // ring buffer access: one row holds two entries
  typedef struct packed {
    ring_slot_t ring;
    logic [1:0] side;
    logic [4:0] row;
  } ring_address_t;

  // 1D point set P[index] of a factor
  function automatic logic [15:0] point_position(factor_t factor, logic [6:0] index);
    logic [6:0] mirrored;
    logic [15:0] distance;
    logic [21:0] product;
    mirrored = (index <= factor.count - index) ? index : factor.count - index;
    product = mirrored * factor.step;
    if (!factor.count[0] && {mirrored, 1'b0} == {1'b0, factor.count})
      distance = 16'h4000;
    else if (factor.count[0] && {mirrored, 1'b0} == {1'b0, factor.count} - 8'd1)
      distance = 16'h4000 - {1'b0, factor.step[15:1]};
    else
      distance = product[15:0];
    return (mirrored == index) ? distance : 16'h8000 - distance;
  endfunction

  // Clock gate drive for a word of the given flops: the kit's ICGx1 to ICGx5
  // and ICGx8DC (8), each loaded to about 50 ps of rise slew at TT. A word of
  // more than 64 flops must be split, so it gets no drive (0).
  function automatic int gate_drive(int flops);
    if (flops <= 10) return 1;
    if (flops <= 20) return 2;
    if (flops <= 28) return 3;
    if (flops <= 36) return 4;
    if (flops <= 44) return 5;
    if (flops <= 64) return 8;
    return 0;
  endfunction

endpackage
