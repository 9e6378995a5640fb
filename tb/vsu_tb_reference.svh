// Expected points and triangles of one patch, and its scoreboard state

// Where a patch lies in the mesh. A point's mesh position is origin + u * (ux, uy) + v * (vx, vy).
typedef struct packed {
  int origin_x;
  int origin_y;
  int ux;
  int uy;
  int vx;
  int vy;
} placement_t;

typedef struct packed {
  logic [255:0] word;
  placement_t place;
} patch_item_t;

function automatic int clamp_factor(int raw, int low, int high);
  if (raw < low)
    return low;
  if (raw > high)
    return high;
  return raw;
endfunction

// segment count and effective factor of one raw factor
function automatic void decode_factor(int raw, int partition, output int count, output int effective);
  int clamped;
  case (partition)
    0: begin
      clamped = clamp_factor(raw, 'h0100, 'h4000);
      count = (clamped + 255) / 256;
      effective = count * 256;
    end
    1: begin
      clamped = clamp_factor(raw, 'h0100, 'h3f00);
      count = (clamped + 255) / 256;
      if (count % 2 == 0)
        count++;
      effective = clamped;
    end
    default: begin
      clamped = clamp_factor(raw, 'h0200, 'h4000);
      count = (clamped + 255) / 256;
      if (count % 2 == 1)
        count++;
      effective = clamped;
    end
  endcase
endfunction

// P[index] of a point set
function automatic int point_set(int count, int step, int index);
  int mirrored;
  int distance;
  mirrored = (index <= count - index) ? index : count - index;
  if (count % 2 == 0 && 2 * mirrored == count)
    distance = 'h4000;
  else if (count % 2 == 1 && 2 * mirrored == count - 1)
    distance = 'h4000 - step / 2;
  else
    distance = mirrored * step;
  return (mirrored == index) ? distance : 'h8000 - distance;
endfunction

class patch_expectation;

  // patch
  int number;
  logic [255:0] word;
  placement_t place;
  int draw;
  bit culled;
  bit reserved;
  bit triangle;
  bit clockwise;
  bit new_draw;
  int partition;
  int sides;
  int edge_count[4];
  int edge_effective[4];
  int edge_step[4];
  int inside_count[2];
  int inside_effective[2];
  int inside_step[2];
  int rings;
  bit edge_lookup[4];
  longint edge_tag[4];

  // Points. A ring-0 point keeps its side, and a corner belongs to two edges.
  int point_u[$];
  int point_v[$];
  longint point_key[$];
  int point_side[$];
  bit point_corner[$];
  int corner_index[4];
  int local_index[longint];
  int global_index[longint];

  // triangles as canonical index triples
  int triangle_count;
  int triangle_bag[longint];
  string problems[$];

  // scoreboard state
  bit emitted[$];
  int emitted_seq[$];
  int reused_seq[$];
  int triangles_seen;
  bit marker_seen;

  // stitch chains
  int outer_index[$];
  int outer_key[$];
  int inner_index[$];
  int inner_key[$];

  function new(int number, patch_item_t item, int slot_count, int draw);
    this.number = number;
    this.word = item.word;
    this.place = item.place;
    this.draw = draw;
    triangle_count = 0;
    triangles_seen = 0;
    marker_seen = 0;
    decode(slot_count);
    if (!culled) begin
      build_points();
      build_triangles();
      check_point_sets();
    end
  endfunction

  function longint global_key(int u, int v);
    longint x;
    longint y;
    x = longint'(place.origin_x) * 32768 + longint'(u) * place.ux + longint'(v) * place.vx;
    y = longint'(place.origin_y) * 32768 + longint'(u) * place.uy + longint'(v) * place.vy;
    x += longint'(1) << 30;
    y += longint'(1) << 30;
    return (x << 32) | (y & 64'hffff_ffff);
  endfunction

  function void decode(int slot_count);
    int domain;
    int raw_edge[4];
    int raw_inside[2];
    bit above_one;
    domain = int'(word[1:0]);
    partition = int'(word[3:2]);
    clockwise = word[4];
    new_draw = word[5];
    reserved = domain > 1 || partition == 3;
    triangle = domain == 1;
    sides = triangle ? 3 : 4;
    for (int e = 0; e < 4; e++)
      raw_edge[e] = int'(word[16 + 16 * e +: 16]);
    for (int i = 0; i < 2; i++)
      raw_inside[i] = int'(word[80 + 16 * i +: 16]);
    culled = reserved;
    for (int e = 0; e < 4; e++) begin
      edge_lookup[e] = 0;
      edge_tag[e] = 0;
      corner_index[e] = -1;
    end
    rings = 0;
    if (culled)
      return;

    // a zero in a used factor culls
    for (int e = 0; e < sides; e++)
      if (raw_edge[e] == 0)
        culled = 1;
    if (raw_inside[0] == 0 || (!triangle && raw_inside[1] == 0))
      culled = 1;
    if (culled)
      return;

    // clamp and round
    above_one = 0;
    for (int e = 0; e < sides; e++) begin
      decode_factor(raw_edge[e], partition, edge_count[e], edge_effective[e]);
      above_one |= edge_count[e] > 1;
    end
    for (int i = 0; i < (triangle ? 1 : 2); i++) begin
      decode_factor(raw_inside[i], partition, inside_count[i], inside_effective[i]);
      above_one |= inside_count[i] > 1;
    end

    // picture frame
    for (int i = 0; i < (triangle ? 1 : 2); i++) begin
      if (above_one && inside_count[i] == 1) begin
        inside_count[i] = (partition == 0) ? 2 : 3;
        inside_effective[i] = (partition == 0) ? 'h0200 : 'h0101;
      end
    end

    for (int e = 0; e < sides; e++)
      edge_step[e] = (1 << 23) / edge_effective[e];
    for (int i = 0; i < (triangle ? 1 : 2); i++)
      inside_step[i] = (1 << 23) / inside_effective[i];
    if (triangle) begin
      inside_count[1] = inside_count[0];
      inside_step[1] = inside_step[0];
      rings = inside_count[0] / 2;
    end else begin
      rings = ((inside_count[0] < inside_count[1]) ? inside_count[0] : inside_count[1]) / 2;
    end

    // edge-share keys
    for (int e = 0; e < sides; e++) begin
      edge_lookup[e] = word[208 + e] && slot_count >= 8192 && edge_count[e] < 64;
      edge_tag[e] = longint'(word[112 + 24 * e +: 24]) << 18;
      edge_tag[e] |= (longint'(partition) << 16) | longint'(edge_effective[e]);
    end
  endfunction

  // point sets
  function int inside_point(int axis, int index);
    return point_set(inside_count[axis], inside_step[axis], index);
  endfunction

  function int side_width(int ring, int side);
    if (ring == 0)
      return edge_count[side];
    if (triangle)
      return inside_count[0] - 2 * ring;
    return inside_count[side % 2] - 2 * ring;
  endfunction

  // position along a side, Q[ring + index]
  function int along(int ring, int side, int index);
    if (ring == 0)
      return point_set(edge_count[side], edge_step[side], index);
    if (triangle)
      return inside_point(0, ring + index);
    return inside_point(side % 2, ring + index);
  endfunction

  function void ring_point(int ring, int side, int j, output int u, output int v);
    int t;
    t = along(ring, side, j);
    if (triangle) begin
      int p;
      int h;
      int g;
      p = (ring == 0) ? 0 : inside_point(0, ring);
      h = int'((longint'(p) * 43691) / 65536);
      g = h / 2;
      case (side)
        0: begin
          u = 'h8000 - t - g;
          v = t - g;
        end
        1: begin
          u = h;
          v = 'h8000 - t - g;
        end
        default: begin
          u = t - g;
          v = h;
        end
      endcase
    end else begin
      int x;
      int y;
      x = (ring == 0) ? 0 : inside_point(0, ring);
      y = (ring == 0) ? 0 : inside_point(1, ring);
      case (side)
        0: begin
          u = t;
          v = y;
        end
        1: begin
          u = 'h8000 - x;
          v = t;
        end
        2: begin
          u = 'h8000 - t;
          v = 'h8000 - y;
        end
        default: begin
          u = x;
          v = 'h8000 - t;
        end
      endcase
    end
  endfunction

  function void add_point(int u, int v, int side, bit corner);
    longint local_key;
    int index;
    local_key = (longint'(u) << 16) | longint'(v);
    if (local_index.exists(local_key)) begin
      problems.push_back($sformatf("two points of the patch at (%04h, %04h)", u, v));
      return;
    end
    if (u < 0 || v < 0 || u > 'h8000 || v > 'h8000)
      problems.push_back($sformatf("point outside the domain at (%0d, %0d)", u, v));
    index = point_u.size();
    point_u.push_back(u);
    point_v.push_back(v);
    point_key.push_back(global_key(u, v));
    point_side.push_back(side);
    point_corner.push_back(corner);
    emitted.push_back(0);
    emitted_seq.push_back(-1);
    reused_seq.push_back(-1);
    local_index[local_key] = index;
    global_index[global_key(u, v)] = index;
  endfunction

  function void add_ring_point(int ring, int side, int j);
    int u;
    int v;
    ring_point(ring, side, j, u, v);
    if (ring == 0) begin
      if (j == 0)
        corner_index[side] = point_u.size();
      add_point(u, v, side, j == 0);
    end else begin
      add_point(u, v, -1, 0);
    end
  endfunction

  function void build_points();
    for (int side = 0; side < sides; side++)
      for (int j = 0; j < edge_count[side]; j++)
        add_ring_point(0, side, j);
    for (int k = 1; k <= rings; k++) begin
      if (triangle) begin
        int a;
        a = inside_count[0] - 2 * k;
        if (a > 0) begin
          for (int side = 0; side < 3; side++)
            for (int j = 0; j < a; j++)
              add_ring_point(k, side, j);
        end else begin
          add_ring_point(k, 0, 0);
        end
      end else begin
        int ax;
        int ay;
        ax = inside_count[0] - 2 * k;
        ay = inside_count[1] - 2 * k;
        if (ax > 0 && ay > 0) begin
          for (int side = 0; side < 4; side++)
            for (int j = 0; j < side_width(k, side); j++)
              add_ring_point(k, side, j);
        end else if (ax == 0 && ay > 0) begin
          for (int j = 0; j < ay; j++)
            add_ring_point(k, 1, j);
          add_ring_point(k, 3, 0);
        end else if (ay == 0 && ax > 0) begin
          for (int j = 0; j < ax; j++)
            add_ring_point(k, 0, j);
          add_ring_point(k, 1, 0);
        end else begin
          add_ring_point(k, 0, 0);
        end
      end
    end
  endfunction

  // chains
  function void push_chain(bit inner, int u, int v, int key);
    longint local_key;
    int index;
    local_key = (longint'(u) << 16) | longint'(v);
    if (!local_index.exists(local_key)) begin
      problems.push_back($sformatf("stitch chain point (%04h, %04h) is not a point of the patch", u, v));
      index = 0;
    end else begin
      index = local_index[local_key];
    end
    if (inner) begin
      inner_index.push_back(index);
      inner_key.push_back(key);
    end else begin
      outer_index.push_back(index);
      outer_key.push_back(key);
    end
  endfunction

  function void push_ring_chain(bit inner, int ring, int side);
    int u;
    int v;
    int width;
    width = side_width(ring, side);
    for (int j = 0; j < width; j++) begin
      ring_point(ring, side, j, u, v);
      push_chain(inner, u, v, along(ring, side, j));
    end
    ring_point(ring, (side + 1) % sides, 0, u, v);
    push_chain(inner, u, v, along(ring, side, width));
  endfunction

  function void add_triangle(int first, int second, int third);
    longint area;
    int a;
    int b;
    int c;
    longint key;
    area = (longint'(point_u[second]) - point_u[first]) * (longint'(point_v[third]) - point_v[first])
         - (longint'(point_v[second]) - point_v[first]) * (longint'(point_u[third]) - point_u[first]);
    if (area <= 0)
      problems.push_back($sformatf("%s triangle (%04h,%04h) (%04h,%04h) (%04h,%04h)",
                                   area == 0 ? "zero-area" : "clockwise",
                                   point_u[first], point_v[first], point_u[second], point_v[second],
                                   point_u[third], point_v[third]));
    a = first;
    b = clockwise ? third : second;
    c = clockwise ? second : third;
    key = canonical(a, b, c);
    if (triangle_bag.exists(key))
      triangle_bag[key]++;
    else
      triangle_bag[key] = 1;
    triangle_count++;
  endfunction

  function void stitch();
    int a;
    int b;
    int p;
    int q;
    a = outer_index.size() - 1;
    b = inner_index.size() - 1;
    p = 0;
    q = 0;
    while (p < a || q < b) begin
      if (q == b || (p < a && outer_key[p + 1] <= inner_key[q + 1])) begin
        add_triangle(outer_index[p], outer_index[p + 1], inner_index[q]);
        p++;
      end else begin
        add_triangle(outer_index[p], inner_index[q + 1], inner_index[q]);
        q++;
      end
    end
    outer_index.delete();
    outer_key.delete();
    inner_index.delete();
    inner_key.delete();
  endfunction

  // inner chain of a quad ring that is a line or a point
  function void push_degenerate_chain(int k, int side, int ax, int ay);
    int x;
    int y;
    x = inside_point(0, k);
    y = inside_point(1, k);

    // vertical line, walked bottom point, up, top point, down
    if (ax == 0 && ay > 0) begin
      if (side == 0) begin
        push_chain(1, x, y, y);
      end else if (side == 2) begin
        push_chain(1, x, 'h8000 - y, y);
      end else begin
        for (int j = 0; j <= ay; j++) begin
          int t;
          t = inside_point(1, k + j);
          if (side == 1)
            push_chain(1, 'h8000 - x, t, t);
          else
            push_chain(1, x, 'h8000 - t, t);
        end
      end

    // horizontal line, walked left to right, right end, right to left, left end
    end else if (ay == 0 && ax > 0) begin
      if (side == 1) begin
        push_chain(1, 'h8000 - x, y, x);
      end else if (side == 3) begin
        push_chain(1, x, y, x);
      end else begin
        for (int j = 0; j <= ax; j++) begin
          int t;
          t = inside_point(0, k + j);
          if (side == 0)
            push_chain(1, t, y, t);
          else
            push_chain(1, 'h8000 - t, 'h8000 - y, t);
        end
      end

    // centre point
    end else begin
      push_chain(1, x, y, 0);
    end
  endfunction

  function void build_triangles();
    int u;
    int v;

    // ring pairs
    for (int k = 1; k <= rings; k++) begin
      for (int side = 0; side < sides; side++) begin
        push_ring_chain(0, k - 1, side);
        if (triangle) begin
          if (inside_count[0] - 2 * k > 0) begin
            push_ring_chain(1, k, side);
          end else begin
            ring_point(k, 0, 0, u, v);
            push_chain(1, u, v, 0);
          end
        end else begin
          int ax;
          int ay;
          ax = inside_count[0] - 2 * k;
          ay = inside_count[1] - 2 * k;
          if (ax > 0 && ay > 0)
            push_ring_chain(1, k, side);
          else
            push_degenerate_chain(k, side, ax, ay);
        end
        stitch();
      end
    end

    // closing the centre
    if (triangle) begin
      if (inside_count[0] - 2 * rings == 1) begin
        int corner[3];
        for (int side = 0; side < 3; side++) begin
          ring_point(rings, side, 0, u, v);
          push_chain(0, u, v, 0);
          corner[side] = outer_index[side];
        end
        outer_index.delete();
        outer_key.delete();
        add_triangle(corner[0], corner[1], corner[2]);
      end
    end else begin
      int ax;
      int ay;
      int x;
      int y;
      ax = inside_count[0] - 2 * rings;
      ay = inside_count[1] - 2 * rings;
      x = (rings == 0) ? 0 : inside_point(0, rings);
      y = (rings == 0) ? 0 : inside_point(1, rings);
      if (ax == 1 && ay > 0) begin
        for (int j = 0; j <= ay; j++) begin
          push_chain(0, 'h8000 - x, along(rings, 1, j), along(rings, 1, j));
          push_chain(1, x, along(rings, 1, j), along(rings, 1, j));
        end
        stitch();
      end else if (ay == 1 && ax > 1) begin
        for (int j = 0; j <= ax; j++) begin
          push_chain(0, along(rings, 0, j), y, along(rings, 0, j));
          push_chain(1, along(rings, 0, j), 'h8000 - y, along(rings, 0, j));
        end
        stitch();
      end
    end
  endfunction

  // positions run strictly upward along every set
  function void check_point_sets();
    for (int e = 0; e < sides; e++)
      for (int i = 0; i < edge_count[e]; i++)
        if (point_set(edge_count[e], edge_step[e], i + 1) <= point_set(edge_count[e], edge_step[e], i))
          problems.push_back($sformatf("edge %0d positions not increasing at index %0d", e, i));
    for (int axis = 0; axis < (triangle ? 1 : 2); axis++)
      for (int i = 0; i < inside_count[axis]; i++)
        if (inside_point(axis, i + 1) <= inside_point(axis, i))
          problems.push_back($sformatf("inside set %0d positions not increasing at index %0d", axis, i));
  endfunction

  // rotate to the smallest index first, keeping the cyclic order
  static function longint canonical(int a, int b, int c);
    if (b < a && b < c)
      return (longint'(b) << 32) | (longint'(c) << 16) | longint'(a);
    if (c < a && c < b)
      return (longint'(c) << 32) | (longint'(a) << 16) | longint'(b);
    return (longint'(a) << 32) | (longint'(b) << 16) | longint'(c);
  endfunction

  function string describe();
    if (culled)
      return $sformatf("patch %0d (culled, word %h)", number, word[111:0]);
    return $sformatf("patch %0d (%s part %0d, edges %0d %0d %0d %0d, inside %0d %0d, factors %h)",
                     number, triangle ? "triangle" : "quad", partition,
                     edge_count[0], edge_count[1], edge_count[2], triangle ? 0 : edge_count[3],
                     inside_count[0], triangle ? 0 : inside_count[1], word[111:16]);
  endfunction

endclass
