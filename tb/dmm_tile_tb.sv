// Self-checking testbench of dmm_tile against the reference model
`timescale 1ns/1ps

module dmm_tile_tb;
  import dmm_pkg::*;
  import dmm_ref_pkg::*;

  localparam int LANES = LANES_PER_TILE;
  localparam int PASS_SPACING = BATCH_SPACING;
  localparam int WATCHDOG_CYCLES = 40000;

  // Clock and reset
  real period_ns = 0.714;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Tile ports
  logic [STREAM_W-1:0] st_in = '0;
  logic [STREAM_W-1:0] st_out;
  logic ld_valid = 1'b0;
  logic ld_lane = 1'b0;
  logic [LOAD_W-1:0] ld_data = '0;
  logic hr_valid;
  logic hr_ready = 1'b0;
  logic [HIT_W-1:0] hr_data;
  logic scan_out;

  dmm_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .st_in(st_in),
    .st_out(st_out),
    .ld_valid(ld_valid),
    .ld_lane(ld_lane),
    .ld_data(ld_data),
    .hr_valid(hr_valid),
    .hr_ready(hr_ready),
    .hr_data(hr_data),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out)
  );

  // Run selection and random numbers
  string test_name = "random";
  int seed = 1;
  logic [63:0] prng = 64'h9e37_79b9_7f4a_7c15;
  int errors = 0;
  int checked = 0;
  int hits_seen = 0;
  longint cycle = 0;

  function automatic logic [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[63:32];
  endfunction

  // Uniform in lo..hi
  function automatic int range(int lo, int hi);
    return lo + int'(random32() % 32'(hi - lo + 1));
  endfunction

  function automatic logic chance(int percent);
    return range(0, 99) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Stimulus schedule, by cycle after reset
  stream_word_t stream_at[longint];
  logic [LOAD_W:0] load_at[longint];
  record_t expected[$];
  record_t expected_after_reset[$];
  logic after_reset = 1'b0;
  longint reset_at = -1;
  longint reset_end = -1;
  int records_lost = 0;
  longint schedule_end = 0;
  longint last_start = -1000;
  int next_ray_id = 0;
  int hr_stall_percent = 25;

  // Records owed by the tile, counted from the last word of their pass
  int records_due[longint];
  int records_due_after_reset[longint];
  int records_in_tile = 0;
  int records_queued = 0;
  int records_queued_most = 0;

  // Far origins and shears on multiples of 1/16, which make rounding ties
  logic wide_rays = 1'b0;

  // Lane ray fields

  function automatic lane_ray_t make_lane_ray(int kx, int ky, int kz, int sx, int sy, int cx, int cy,
                                             int oz, logic [31:0] lz, logic [31:0] tmin, logic [31:0] tmax);
    lane_ray_t ray;
    ray = '0;
    ray[LD_RAY_ID +: 8] = 8'(next_ray_id);
    next_ray_id = (next_ray_id + 1) % RAYS;
    ray[LD_KX +: 2] = 2'(kx);
    ray[LD_KY +: 2] = 2'(ky);
    ray[LD_KZ +: 2] = 2'(kz);
    ray[LD_SX +: 18] = 18'(sx);
    ray[LD_SY +: 18] = 18'(sy);
    ray[LD_CX +: 21] = 21'(cx);
    ray[LD_CY +: 21] = 21'(cy);
    ray[LD_OZ +: 29] = 29'(oz);
    ray[LD_LZ +: 32] = lz;
    ray[LD_TMIN +: 32] = tmin;
    ray[LD_TMAX +: 32] = tmax;
    return ray;
  endfunction

  // Random FP32 of magnitude mantissa x 2^(lo..hi)
  function automatic logic [31:0] random_fp(int lo, int hi, logic negative);
    return {negative, 8'(127 + range(lo, hi)), 23'(random32())};
  endfunction

  // Stream words

  function automatic stream_word_t make_word(int index, logic first, logic last, logic [31:0] base_id,
                                             logic [143:0] vertices);
    stream_word_t word;
    word = '0;
    word[ST_VALID] = 1'b1;
    word[ST_FIRST] = first;
    word[ST_LAST] = last;
    word[ST_INDEX +: 6] = 6'(index);
    word[ST_BASE_ID +: 32] = base_id;
    word[ST_VERTEX +: 144] = vertices;
    return word;
  endfunction

  function automatic logic [47:0] point(int x, int y, int z);
    return {16'(z), 16'(y), 16'(x)};
  endfunction

  // Triangle with vertices A, B, C, each (x, y, z)
  function automatic logic [143:0] triangle(logic [47:0] a, logic [47:0] b, logic [47:0] c);
    return {c, b, a};
  endfunction

  // A stream of given triangles, indices in order
  function automatic stream_t make_stream(logic [143:0] triangles[$], int first_index, logic [31:0] base_id);
    stream_t words;
    foreach (triangles[n]) begin
      words.push_back(make_word(first_index + n, n == 0, n == triangles.size() - 1, base_id, triangles[n]));
    end
    return words;
  endfunction

  // Schedule one pass: its words from start, loads for the given lanes before it
  function automatic void schedule_pass(stream_t words, lane_ray_t rays[$], int lane_of[$], int gap);
    longint start;
    longint load_cycle;
    longint earliest;
    record_t result;
    // a pass may start right after the previous one's last word, as level-3
    // passes do at the feeder
    start = last_start + PASS_SPACING + gap;
    if (start < schedule_end) begin
      start = schedule_end;
    end
    if (start < 24) begin
      start = 24;
    end

    // loads after the previous first word, before this one
    earliest = last_start + 2 > 1 ? last_start + 2 : 1;
    foreach (rays[n]) begin
      do begin
        load_cycle = earliest + longint'(range(0, int'(start - 4 - earliest)));
      end while (load_at.exists(load_cycle));
      load_at[load_cycle] = {1'(lane_of[n]), rays[n]};
      result = lane_pass(rays[n], words);
      if (after_reset) begin
        expected_after_reset.push_back(result);
      end else begin
        expected.push_back(result);
      end
      if (result[HIT_FLAG]) begin
        hits_seen++;
      end
    end

    foreach (words[n]) begin
      stream_at[start + n] = words[n];
    end
    if (rays.size() != 0) begin
      if (after_reset) begin
        records_due_after_reset[start + words.size() - 1] = rays.size();
      end else begin
        records_due[start + words.size() - 1] = rays.size();
      end
    end
    last_start = start;
    schedule_end = start + words.size();
  endfunction

  // Random passes

  // Point of the base triangle's displaced surface, box units
  function automatic void surface_point(request_t req, output real p[3]);
    real w[3];
    real sum;
    real lift;
    real dir;
    for (int k = 0; k < 3; k++) begin
      w[k] = real'(range(1, 1000));
    end
    sum = w[0] + w[1] + w[2];
    lift = real'(signed'(req[REQ_BIAS +: 16])) + real'(signed'(req[REQ_SCALE +: 16])) * real'(range(0, 2047)) / 2047.0;
    for (int axis = 0; axis < 3; axis++) begin
      p[axis] = 0.0;
      dir = 0.0;
      for (int k = 0; k < 3; k++) begin
        p[axis] += w[k] / sum * real'(req_vertex(req, k, axis));
        dir += w[k] / sum * real'(req_direction(req, k, axis)) / 16384.0;
      end
      p[axis] += lift * dir;
    end
  endfunction

  // A lane ray through point p, its origin distance box units before p along kz
  function automatic lane_ray_t ray_through(real p[3], int kx, int ky, int kz, logic toward_minus);
    int sx;
    int sy;
    int cx;
    int cy;
    int oz;
    real distance;
    logic [31:0] lz;
    logic [31:0] tmin;
    logic [31:0] tmax;
    if (wide_rays && chance(30)) begin
      sx = 4096 * range(-16, 16);
      sy = 4096 * range(-16, 16);
    end else begin
      sx = range(-65536, 65536);
      sy = range(-65536, 65536);
    end
    cx = int'($rtoi(((p[kx] * 65536.0 - real'(sx) * p[kz]) / 8192.0)));
    cy = int'($rtoi(((p[ky] * 65536.0 - real'(sy) * p[kz]) / 8192.0)));
    cx += range(-2, 2);
    cy += range(-2, 2);
    if (wide_rays && chance(40)) begin
      distance = real'(range(1 << 12, 1 << 22));
    end else begin
      distance = real'(range(1, 4000)) / 4.0;
    end
    oz = int'($rtoi((p[kz] + (toward_minus ? distance : -distance)) * 16.0));
    lz = random_fp(-12, 3, toward_minus);
    tmin = chance(80) ? 32'h0 : (chance(50) ? 32'hff80_0000 : random_fp(-8, 0, chance(30)));
    tmax = chance(85) ? FP32_INF : random_fp(-2, 12, 1'b0);
    return make_lane_ray(kx, ky, kz, sx, sy, cx, cy, oz, lz, tmin, tmax);
  endfunction

  function automatic request_t random_request(int level);
    request_t req;
    int center[3];
    int extent;
    req = '0;
    req[REQ_BASE_ID +: 32] = random32();
    req[REQ_LEVEL +: 2] = 2'(level);
    extent = chance(50) ? range(8, 200) : range(200, 6000);
    for (int axis = 0; axis < 3; axis++) begin
      center[axis] = range(-20000, 20000);
    end
    for (int k = 0; k < 3; k++) begin
      for (int axis = 0; axis < 3; axis++) begin
        req[REQ_VERTEX + 16 * (3 * k + axis) +: 16] = 16'(center[axis] + range(-extent, extent));
        req[REQ_DIRECTION + 16 * (3 * k + axis) +: 16] = 16'(range(-16384, 16384));
      end
    end
    req[REQ_SCALE +: 16] = 16'(range(-extent / 4, extent / 4));
    req[REQ_BIAS +: 16] = 16'(range(-extent / 8, extent / 8));
    return req;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int n = 0; n < 8; n++) begin
      beat[32 * n +: 32] = random32();
    end
    return beat;
  endfunction

  // Permutation with kz as a random axis
  function automatic void random_axes(output int kx, output int ky, output int kz);
    kz = range(0, 2);
    kx = (kz + 1) % 3;
    ky = (kz + 2) % 3;
    if (chance(50)) begin
      kx = (kz + 2) % 3;
      ky = (kz + 1) % 3;
    end
  endfunction

  function automatic lane_ray_t random_wild_ray();
    int kx;
    int ky;
    int kz;
    random_axes(kx, ky, kz);
    return make_lane_ray(kx, ky, kz, range(-131072, 131071), range(-131072, 131071),
                         range(-1048576, 1048575), range(-1048576, 1048575),
                         int'(random32() >> 3) - 268435456, random_fp(-30, 30, chance(50)),
                         chance(50) ? 32'hff80_0000 : 32'h0, FP32_INF);
  endfunction

  // One random pass at level, lanes loaded as the mask says
  function automatic void random_pass(int level, int lane_mask, int gap);
    request_t req;
    stream_t words;
    lane_ray_t rays[$];
    int lane_of[$];
    lane_ray_t ray;
    real p[3];
    int kx;
    int ky;
    int kz;
    logic wild;
    record_t result;
    wild = chance(8);
    req = random_request(level);
    words = request_stream(req, random_beat(), random_beat());
    if (wild) begin
      foreach (words[n]) begin
        for (int k = 0; k < 9; k++) begin
          words[n][ST_VERTEX + 16 * k +: 16] = 16'(random32());
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_mask[lane]) begin
        continue;
      end
      if (wild) begin
        ray = random_wild_ray();
      end else begin
        surface_point(req, p);
        random_axes(kx, ky, kz);
        ray = ray_through(p, kx, ky, kz, chance(30));
        if (chance(15)) begin
          ray[LD_CX +: 21] = ray[LD_CX +: 21] + 21'(range(-4000, 4000));
        end
      end

      // pull tmax onto the pass's winner, or just below it
      result = lane_pass(ray, words);
      if (result[HIT_FLAG] && chance(25)) begin
        ray[LD_TMAX +: 32] = result[HIT_T +: 32];
        if (chance(50) && result[HIT_T +: 31] != 0) begin
          ray[LD_TMAX +: 32] = result[HIT_T +: 32] + (result[HIT_T + 31] ? 32'd1 : -32'd1);
        end
      end
      rays.push_back(ray);
      lane_of.push_back(lane);
    end
    schedule_pass(words, rays, lane_of, gap);
  endfunction

  // Directed passes

  // A lane ray straight down z through (x, y) / 8, at depth origin oz / 16
  function automatic lane_ray_t straight_ray(int cx, int cy, int oz, logic [31:0] lz,
                                             logic [31:0] tmin, logic [31:0] tmax);
    return make_lane_ray(0, 1, 2, 0, 0, cx, cy, oz, lz, tmin, tmax);
  endfunction

  // Schedule a pass and require the model to give what the case is about
  function automatic void directed_pass(string name, logic [143:0] tris[$], lane_ray_t ray,
                                        logic want_hit, int want_index, logic [31:0] want_t);
    stream_t words;
    lane_ray_t rays[$];
    int lane_of[$];
    record_t result;
    words = make_stream(tris, 0, 32'(range(0, 1000)));
    result = lane_pass(ray, words);
    if (result[HIT_FLAG] !== want_hit ||
        (want_hit && (int'(result[HIT_INDEX +: 6]) != want_index || result[HIT_T +: 32] !== want_t))) begin
      fail($sformatf("case %s is not set up as meant: model gives %h", name, result));
    end
    rays.push_back(ray);
    lane_of.push_back(range(0, LANES - 1));
    schedule_pass(words, rays, lane_of, range(0, 3) == 0 ? 0 : range(0, 30));
  endfunction

  function automatic logic [143:0] flat_square_half(int size, int z, logic upper, logic clockwise);
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] c;
    a = point(-size, -size, z);
    b = upper ? point(-size, size, z) : point(size, -size, z);
    c = point(size, size, z);
    return clockwise ? triangle(a, c, b) : triangle(a, b, c);
  endfunction

  task automatic directed_cases();
    logic [143:0] tris[$];
    lane_ray_t ray;
    logic [31:0] near_t;
    int oz_far;

    // DR-1: exact depths 2^28 + 1616 and 2^28 + 1600 both round to 2^28 + 1600
    oz_far = -268435456;
    near_t = 32'h4d80_0032;
    tris = '{triangle(point(-40, -40, 101), point(40, -40, 101), point(0, 40, 101)),
             triangle(point(-40, -40, 100), point(40, -40, 100), point(0, 40, 100))};
    ray = straight_ray(0, 0, oz_far, 32'h3f80_0000, 32'h0, FP32_INF);
    directed_pass("rounded tie, lower index farther", tris, ray, 1'b1, 0, near_t);

    // rounded t equal to tmax is a hit, one step over it is not
    tris = '{triangle(point(-40, -40, 101), point(40, -40, 101), point(0, 40, 101))};
    ray = straight_ray(0, 0, oz_far, 32'h3f80_0000, 32'h0, near_t);
    directed_pass("rounded t equals tmax", tris, ray, 1'b1, 0, near_t);
    ray = straight_ray(0, 0, oz_far, 32'h3f80_0000, near_t, near_t);
    directed_pass("rounded t equals tmin and tmax", tris, ray, 1'b1, 0, near_t);
    tris = '{triangle(point(-40, -40, 102), point(40, -40, 102), point(0, 40, 102))};
    ray = straight_ray(0, 0, oz_far, 32'h3f80_0000, 32'h0, near_t);
    directed_pass("rounded t one step over tmax", tris, ray, 1'b0, 0, 0);

    // the same tie after scaling by lz = 3
    tris = '{triangle(point(-40, -40, 101), point(40, -40, 101), point(0, 40, 101)),
             triangle(point(-40, -40, 100), point(40, -40, 100), point(0, 40, 100))};
    ray = straight_ray(0, 0, oz_far, 32'h4040_0000, 32'h0, 32'h4e40_004b);
    directed_pass("scaled tie on tmax", tris, ray, 1'b1, 0, 32'h4e40_004b);

    // DR-12: zero depth with a negative determinant and a negative lz
    tris = '{triangle(point(-30, -30, 50), point(30, 0, 50), point(-30, 30, 50))};
    ray = straight_ray(0, 0, 800, 32'hbf00_0000, 32'h0, FP32_INF);
    directed_pass("zero t, negative det", tris, ray, 1'b1, 0, 32'h0);
    if (lane_test(ray, tris[0]).det >= 0) begin
      fail("zero-t case has no negative determinant");
    end
    ray = straight_ray(0, 0, 800, 32'hbf00_0000, 32'h8000_0000, 32'h0);
    directed_pass("zero t, tmin -0, tmax +0", tris, ray, 1'b1, 0, 32'h0);
    tris = '{triangle(point(-30, -30, 50), point(30, 0, 50), point(-30, 30, 50)),
             triangle(point(-30, -30, 49), point(30, 0, 49), point(-30, 30, 49))};
    ray = straight_ray(0, 0, 800, 32'hbf00_0000, 32'h0, FP32_INF);
    directed_pass("zero t before a positive t", tris, ray, 1'b1, 0, 32'h0);
    tris = '{triangle(point(300, 300, 50), point(300, 330, 50), point(330, 300, 50)),
             triangle(point(-30, -30, 50), point(30, 0, 50), point(-30, 30, 50))};
    directed_pass("zero t after a miss", tris, ray, 1'b1, 1, 32'h0);

    // negative t: the least in FP32 order, not as unsigned bits
    tris = '{triangle(point(-30, -30, -5), point(30, -30, -5), point(0, 30, -5)),
             triangle(point(-30, -30, 3), point(30, -30, 3), point(0, 30, 3))};
    ray = straight_ray(0, 0, 0, 32'h3d80_0000, 32'hff80_0000, FP32_INF);
    directed_pass("negative before positive t", tris, ray, 1'b1, 0, 32'hc0a0_0000);
    tris = '{triangle(point(-30, -30, -5), point(30, -30, -5), point(0, 30, -5)),
             triangle(point(-30, -30, -7), point(30, -30, -7), point(0, 30, -7))};
    directed_pass("two negative t", tris, ray, 1'b1, 1, 32'hc0e0_0000);

    // shared edge through the ray, coplanar and folded, alone and together
    tris = '{flat_square_half(40, 20, 1'b0, 1'b0)};
    ray = straight_ray(0, 0, 0, 32'h3d80_0000, 32'h0, FP32_INF);
    directed_pass("edge, lower half alone", tris, ray, 1'b1, 0, 32'h41a0_0000);
    tris = '{flat_square_half(40, 20, 1'b1, 1'b1)};
    directed_pass("edge, upper half alone", tris, ray, 1'b1, 0, 32'h41a0_0000);
    tris = '{flat_square_half(40, 20, 1'b0, 1'b0), flat_square_half(40, 20, 1'b1, 1'b1)};
    directed_pass("edge, both halves", tris, ray, 1'b1, 0, 32'h41a0_0000);
    tris = '{triangle(point(-8, -8, 10), point(8, 8, 20), point(8, -8, 30)),
             triangle(point(-8, -8, 10), point(-8, 8, 40), point(8, 8, 20))};
    directed_pass("folded edge", tris, ray, 1'b1, 0, 32'h4170_0000);
    tris = '{triangle(point(-8, -8, 10), point(-8, 8, 40), point(8, 8, 20))};
    directed_pass("folded edge, second alone", tris, ray, 1'b1, 0, 32'h4170_0000);
    tris = '{triangle(point(40, 40, 10), point(48, 40, 10), point(40, 48, 10)),
             triangle(point(-8, -8, 10), point(-8, 8, 40), point(8, 8, 20)),
             triangle(point(-8, -8, 10), point(8, 8, 20), point(8, -8, 30))};
    directed_pass("folded edge after a miss", tris, ray, 1'b1, 1, 32'h4170_0000);

    // vertex shared by a fan of six
    tris = '{triangle(point(0, 0, 12), point(10, 0, 30), point(5, 9, 40)),
             triangle(point(0, 0, 12), point(5, 9, 40), point(-5, 9, 20)),
             triangle(point(0, 0, 12), point(-5, 9, 20), point(-10, 0, 10)),
             triangle(point(0, 0, 12), point(-10, 0, 10), point(-5, -9, 50)),
             triangle(point(0, 0, 12), point(-5, -9, 50), point(5, -9, 25)),
             triangle(point(0, 0, 12), point(5, -9, 25), point(10, 0, 30))};
    directed_pass("vertex fan", tris, ray, 1'b1, 0, 32'h4140_0000);
    tris = '{tris[3]};
    directed_pass("vertex fan, one alone", tris, ray, 1'b1, 0, 32'h4140_0000);

    // the same edge and vertex under shear (sx = 0.5, sy = -0.25)
    tris = '{triangle(point(-8, -8, 10), point(8, 8, 20), point(8, -8, 30)),
             triangle(point(-8, -8, 10), point(-8, 8, 40), point(8, 8, 20))};
    ray = make_lane_ray(0, 1, 2, 32768, -16384, -60, 30, 0, 32'h3d80_0000, 32'h0, FP32_INF);
    directed_pass("sheared folded edge", tris, ray, 1'b1, 0, 32'h4170_0000);

    // misses: off to the side, behind tmin, NaN tmax, zero-area
    tris = '{triangle(point(100, 100, 10), point(140, 100, 10), point(100, 140, 10))};
    directed_pass("off to the side", tris, ray, 1'b0, 0, 0);
    tris = '{triangle(point(-30, -30, -5), point(30, -30, -5), point(0, 30, -5))};
    ray = straight_ray(0, 0, 0, 32'h3d80_0000, 32'h0, FP32_INF);
    directed_pass("behind tmin", tris, ray, 1'b0, 0, 0);
    tris = '{triangle(point(-30, -30, 5), point(30, -30, 5), point(0, 30, 5))};
    ray = straight_ray(0, 0, 0, 32'h3d80_0000, 32'h0, 32'h7fc0_0000);
    directed_pass("NaN tmax", tris, ray, 1'b0, 0, 0);
    tris = '{triangle(point(-30, 0, 5), point(30, 0, 5), point(0, 0, 9))};
    ray = straight_ray(0, 0, 0, 32'h3d80_0000, 32'h0, FP32_INF);
    directed_pass("zero determinant", tris, ray, 1'b0, 0, 0);
    tris = '{triangle(point(-30, -30, 5), point(30, -30, 5), point(0, 30, 5))};
    ray = straight_ray(0, 0, 0, 32'h7f00_0000, 32'h0, FP32_INF);
    directed_pass("t overflows", tris, ray, 1'b0, 0, 0);
  endtask

  // Arithmetic corners: rounding ties, tiny determinants, the least normal t
  task automatic corner_cases();
    logic [143:0] tris[$];
    lane_ray_t ray;

    // q = 2^25 - 3 exactly, halfway between two FP32 values; the quotient's
    // top bit is clear because det is not a power of two
    tris = '{triangle(point(-40, -40, 0), point(40, -40, 0), point(0, 40, 0))};
    ray = straight_ray(0, 0, -33554429, 32'h3f80_0000, 32'h0, FP32_INF);
    directed_pass("quotient tie to even, far origin", tris, ray, 1'b1, 0, 32'h4bff_fffe);
    ray = straight_ray(0, 0, -33554431, 32'h3f80_0000, 32'h0, FP32_INF);
    directed_pass("quotient tie up to even, far origin", tris, ray, 1'b1, 0, 32'h4c00_0000);

    // q = 3/4 and lz = (4/3) 2^-126 give 2^-126 - 2^-150, which rounds up to
    // the least normal
    tris = '{triangle(point(0, 0, 1), point(8, 0, 0), point(0, 8, 0))};
    ray = straight_ray(30, 31, 0, 32'h00aa_aaaa, 32'h0, FP32_INF);
    directed_pass("t rounds up to the least normal", tris, ray, 1'b1, 0, 32'h0080_0000);
    ray = straight_ray(30, 31, 0, 32'h00aa_aaa9, 32'h0, FP32_INF);
    directed_pass("t just below the least normal", tris, ray, 1'b1, 0, 32'h0);

    // q = 25 and lz = 1.28 rounded down give 32 - 3 x 2^-22, which rounds
    // up and carries into the exponent, with either sign of lz
    tris = '{triangle(point(-30, -30, 5), point(30, -30, 5), point(0, 30, 5))};
    ray = straight_ray(0, 0, 55, 32'h3fa3_d70a, 32'h0, FP32_INF);
    directed_pass("product rounds up to 32", tris, ray, 1'b1, 0, 32'h4200_0000);
    ray = straight_ray(0, 0, 105, 32'hbfa3_d70a, 32'h0, FP32_INF);
    directed_pass("product rounds up to 32, negative lz", tris, ray, 1'b1, 0, 32'h4200_0000);
    ray = straight_ray(0, 0, 55, 32'h3fa3_d709, 32'h0, FP32_INF);
    directed_pass("product just below the carry", tris, ray, 1'b1, 0, 32'h41ff_fffe);

    // shear of 1/16 on odd depths: every sheared X and Y is a rounding tie
    tris = '{triangle(point(-5, -5, 3), point(5, -5, -1), point(0, 5, 7))};
    ray = make_lane_ray(0, 1, 2, 4096, 4096, 0, 0, -160, 32'h3d80_0000, 32'h0, FP32_INF);
    directed_pass("sheared ties", tris, ray, 1'b1, 0, 32'h4161_033e);

    // determinants of 7 and 5, which leave the divisor to be shifted by 42 and 43
    tris = '{triangle(point(-1, 2, -1), point(0, 1, 4), point(0, 1, 3))};
    ray = make_lane_ray(0, 1, 2, 19247, -11241, -7, 14, -200, 32'h3d80_0000, 32'h0, FP32_INF);
    directed_pass("determinant 7", tris, ray, 1'b1, 0, 32'h4158_0000);
    tris = '{triangle(point(1, 1, -5), point(1, 1, 6), point(1, 1, 2))};
    ray = make_lane_ray(0, 1, 2, 43061, -2088, -4, 9, -200, 32'h3d80_0000, 32'h0, FP32_INF);
    directed_pass("determinant 5", tris, ray, 1'b1, 0, 32'h416b_3333);

    // |V| 2^24 / |det| within 2^-9 below an integer, so u depends on the
    // divider's low bits
    tris = '{triangle(point(29, 47, 37), point(-58, 58, 28), point(-3, -45, 10))};
    ray = straight_ray(113, 199, -16, 32'h3d80_0000, 32'h0, FP32_INF);
    directed_pass("u just below an integer", tris, ray, 1'b1, 0, 32'h41f4_525a);
    tris = '{triangle(point(8, 31, 22), point(-6, 0, 11), point(11, -45, 13))};
    ray = straight_ray(-4, -46, -16, 32'h3d80_0000, 32'h0, FP32_INF);
    directed_pass("u just below an integer, second", tris, ray, 1'b1, 0, 32'h415d_b8c1);

    back_to_back_winners();
  endtask

  // A 64-word pass won by its last word and a one-word miss right behind it.
  // The miss reaches the result unit while the hit is still in its dividers,
  // and the next ray's depth origin arrives while the last words are in flight.
  task automatic back_to_back_winners();
    logic [143:0] tris[$];
    stream_t words;
    lane_ray_t rays[$];
    int lane_of[$];
    lane_ray_t ray;
    record_t result;

    for (int n = 0; n < 63; n++) begin
      tris.push_back(triangle(point(100, 100, n), point(140, 100, n), point(100, 140, n)));
    end
    tris.push_back(triangle(point(-30, -30, 20), point(30, -30, 20), point(0, 30, 20)));
    words = make_stream(tris, 0, 32'(range(0, 1000)));
    ray = straight_ray(0, 0, 0, 32'h3d80_0000, 32'h0, FP32_INF);
    result = lane_pass(ray, words);
    if (!result[HIT_FLAG] || result[HIT_INDEX +: 6] != 6'd63 || result[HIT_T +: 32] != 32'h41a0_0000) begin
      fail($sformatf("case long pass won by its last word is not set up as meant: model gives %h", result));
    end
    rays.push_back(ray);
    lane_of.push_back(range(0, LANES - 1));
    schedule_pass(words, rays, lane_of, 0);

    tris = '{triangle(point(100, 100, 0), point(140, 100, 0), point(100, 140, 0))};
    words = make_stream(tris, 0, 32'(range(0, 1000)));
    ray = straight_ray(0, 0, -800, 32'h3d80_0000, 32'h0, FP32_INF);
    rays = '{ray};
    schedule_pass(words, rays, lane_of, 0);
  endtask

  // Drivers

  task automatic drive_schedule();
    longint last;
    last = schedule_end + 400;
    for (longint n = 0; n <= last; n++) begin
      @(negedge clk);

      // a reset in mid-pass loses every result not yet returned
      if (n == reset_at) begin
        rst_n <= 1'b0;
        records_lost = expected.size();
        expected = expected_after_reset;
        expected_after_reset.delete();
        records_due = records_due_after_reset;
        records_due_after_reset.delete();
        records_in_tile = 0;
      end
      if (n == reset_end) begin
        rst_n <= 1'b1;
      end
      // Read only keys that exist. The simulator hoists an element read out of
      // a ?: and a missing key then returns the array's default, which the start
      // value fills (all ones puts a word on every cycle).
      if (stream_at.exists(n)) begin
        st_in <= stream_at[n];
      end else begin
        st_in <= '0;
      end
      if (records_due.exists(n)) begin
        records_in_tile += records_due[n];
      end
      if (load_at.exists(n)) begin
        ld_valid <= 1'b1;
        ld_lane <= load_at[n][LOAD_W];
        ld_data <= load_at[n][LOAD_W-1:0];
      end else begin
        ld_valid <= 1'b0;
        ld_lane <= 1'b0;
        ld_data <= '0;
      end
    end
  endtask

  always @(negedge clk) begin
    hr_ready <= !chance(hr_stall_percent);
  end

  // Monitors
  logic [STREAM_W-1:0] st_in_before = '0;
  logic hr_held = 1'b0;
  logic [HIT_W-1:0] hr_held_data = '0;
  int reset_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_cycles <= 0;
    end else begin
      reset_cycles <= reset_cycles + 1;
    end

    if (rst_n && reset_cycles >= 2 && st_out !== st_in_before) begin
      fail($sformatf("st_out %h, expected the previous st_in %h", st_out, st_in_before));
    end
    if (rst_n) begin
      if (hr_held && (!hr_valid || hr_data !== hr_held_data)) begin
        fail("hit return dropped or changed while hr_ready was low");
      end
      if (hr_valid && hr_ready) begin
        check_record(hr_data);
      end

      // Queue in front of the output register. Two records fill both holding
      // registers, and a third would overwrite one before it is read
      // (specification, Data flow).
      records_queued = records_in_tile - int'(hr_valid);
      if (records_queued > 2) begin
        fail($sformatf("%0d records queued in the tile, more than its two holding registers", records_queued));
      end
      if (records_queued > records_queued_most) begin
        records_queued_most = records_queued;
      end
      if (hr_valid && hr_ready) begin
        records_in_tile--;
      end
    end
    hr_held <= rst_n && hr_valid && !hr_ready;
    hr_held_data <= hr_data;
    st_in_before <= st_in;
  end

  function automatic void check_record(record_t rec);
    int found;
    found = -1;
    foreach (expected[n]) begin
      if (found < 0 && expected[n][HIT_RAY_ID +: 8] == rec[HIT_RAY_ID +: 8]) begin
        found = n;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected record %h", rec));
      return;
    end
    if (rec !== expected[found]) begin
      fail($sformatf("ray %0d record %h, expected %h", rec[HIT_RAY_ID +: 8], rec, expected[found]));
    end
    expected.delete(found);
    checked++;
  endfunction

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // Runs
  initial begin
    int passes;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    prng = prng ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random32());

    case (test_name)
      "random": begin
        passes = 48;
        for (int n = 0; n < passes; n++) begin
          random_pass(range(0, 3), chance(80) ? (1 << LANES) - 1 : range(0, (1 << LANES) - 1),
                      chance(60) ? 0 : range(0, 80));
        end
      end
      "wide_rays": begin
        wide_rays = 1'b1;
        for (int n = 0; n < 64; n++) begin
          random_pass(range(0, 3), (1 << LANES) - 1, chance(70) ? 0 : range(0, 40));
        end
      end
      "back_to_back": begin
        hr_stall_percent = 50;
        for (int n = 0; n < 12; n++) begin
          random_pass(3, (1 << LANES) - 1, 0);
        end
        for (int n = 0; n < 12; n++) begin
          random_pass(range(0, 2), (1 << LANES) - 1, 0);
        end
      end
      "directed": begin
        directed_cases();
        corner_cases();
      end
      "reset": begin
        for (int n = 0; n < 6; n++) begin
          random_pass(range(1, 3), (1 << LANES) - 1, 0);
        end
        reset_at = last_start + longint'(range(0, 70));
        reset_end = reset_at + longint'(range(1, 8));
        after_reset = 1'b1;
        last_start = reset_end;
        schedule_end = reset_end;
        for (int n = 0; n < 8; n++) begin
          random_pass(range(0, 3), chance(80) ? (1 << LANES) - 1 : range(1, (1 << LANES) - 1), 0);
        end
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    $display("test %s seed %0d: %0d records expected, %0d of them hits", test_name, seed, expected.size(), hits_seen);

    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    drive_schedule();

    if (expected.size() != 0) begin
      fail($sformatf("%0d records never returned, first for ray %0d", expected.size(),
                     expected[0][HIT_RAY_ID +: 8]));
    end
    $display("%0d records checked, %0d lost in the reset, at most %0d queued in the tile", checked, records_lost,
             records_queued_most);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
