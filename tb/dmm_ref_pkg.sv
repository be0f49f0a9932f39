// Gorgonea-DMM bit-exact reference model
package dmm_ref_pkg;
  import dmm_pkg::*;

  typedef logic [HIT_W-1:0] record_t;
  typedef logic [LOAD_W-1:0] lane_ray_t;
  typedef logic [STREAM_W-1:0] stream_word_t;
  typedef logic [REQ_W-1:0] request_t;
  typedef logic [RAY_W-1:0] ray_t;
  typedef stream_word_t stream_t[$];

  // Every function is kept out of line: inlined into each caller, the model
  // made a bench take twenty minutes to build.

  localparam logic [31:0] FP32_QNAN = 32'h7fc0_0000;

  // Unsigned magnitudes wide enough for an aligned FP32 sum and the divider
  localparam int WIDE = 320;
  typedef logic [WIDE-1:0] wide_t;
  typedef logic signed [127:0] int128_t;

  // FP32 classes

  function automatic logic fp_is_nan(logic [31:0] x);
    /* verilator no_inline_task */
    return x[30:23] == 8'hff && x[22:0] != 0;
  endfunction

  function automatic logic fp_is_inf(logic [31:0] x);
    /* verilator no_inline_task */
    return x[30:23] == 8'hff && x[22:0] == 0;
  endfunction

  function automatic logic fp_is_zero(logic [31:0] x);
    /* verilator no_inline_task */
    return x[30:0] == 0;
  endfunction

  function automatic logic fp_is_finite(logic [31:0] x);
    /* verilator no_inline_task */
    return x[30:23] != 8'hff;
  endfunction

  function automatic logic [31:0] fp_flush(logic [31:0] x);
    /* verilator no_inline_task */
    if (x[30:23] == 0) begin
      return {x[31], 31'b0};
    end
    return x;
  endfunction

  // Integer helpers

  function automatic int leading_one(wide_t x);
    /* verilator no_inline_task */
    for (int i = WIDE - 1; i >= 0; i--) begin
      if (x[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Shift right by shift bits, rounding to nearest even
  function automatic wide_t rne_shift(wide_t mag, int shift);
    /* verilator no_inline_task */
    wide_t kept;
    wide_t rest;
    wide_t half;
    if (shift <= 0) begin
      return mag << (-shift);
    end
    if (shift >= WIDE) begin
      return '0;
    end
    kept = mag >> shift;
    rest = mag & ((wide_t'(1) << shift) - 1);
    half = wide_t'(1) << (shift - 1);
    if (rest > half || (rest == half && kept[0])) begin
      kept = kept + 1;
    end
    return kept;
  endfunction

  // Restoring long division of unsigned magnitudes
  function automatic void long_divide(input wide_t dividend, input wide_t divisor,
                                      output wide_t quotient, output wide_t remainder);
    /* verilator no_inline_task */
    int top;
    quotient = '0;
    remainder = '0;
    top = leading_one(dividend);
    for (int i = top; i >= 0; i--) begin
      remainder = {remainder[WIDE-2:0], dividend[i]};
      if (remainder >= divisor) begin
        remainder = remainder - divisor;
        quotient[i] = 1'b1;
      end
    end
  endfunction

  function automatic wide_t magnitude(int128_t v);
    /* verilator no_inline_task */
    int128_t m;
    m = v < 0 ? -v : v;
    return wide_t'(unsigned'(m));
  endfunction

  function automatic int128_t apply_sign(logic negative, wide_t mag);
    /* verilator no_inline_task */
    int128_t v;
    v = int128_t'(mag[127:0]);
    return negative ? -v : v;
  endfunction

  // Round v / 2^shift to nearest even, symmetric about zero
  function automatic int128_t round_shift_signed(int128_t v, int shift);
    /* verilator no_inline_task */
    return apply_sign(v < 0, rne_shift(magnitude(v), shift));
  endfunction

  // Round num / den (den > 0) to nearest even
  function automatic int128_t round_divide_signed(int128_t num, int128_t den);
    /* verilator no_inline_task */
    wide_t q;
    wide_t r;
    wide_t d;
    d = magnitude(den);
    long_divide(magnitude(num), d, q, r);
    if ((r << 1) > d || ((r << 1) == d && q[0])) begin
      q = q + 1;
    end
    return apply_sign(num < 0, q);
  endfunction

  function automatic int128_t saturate(int128_t v, int width);
    /* verilator no_inline_task */
    int128_t high;
    int128_t low;
    high = (int128_t'(1) <<< (width - 1)) - 1;
    low = -(int128_t'(1) <<< (width - 1));
    if (v > high) begin
      return high;
    end
    if (v < low) begin
      return low;
    end
    return v;
  endfunction

  // FP32 rounding

  // Round sign x mag x 2^scale onto FP32, to nearest even. A result below the
  // normal range is rounded at the denormal step and then flushed, so only a
  // value that rounds up to 2^-126 survives.
  function automatic logic [31:0] fp_from_fixed(logic sign, wide_t mag, int scale);
    /* verilator no_inline_task */
    int top;
    int exponent;
    wide_t m;
    if (mag == 0) begin
      return {sign, 31'b0};
    end
    top = leading_one(mag);
    exponent = top + scale;
    if (exponent >= -126) begin
      m = rne_shift(mag, top - 23);
      if (m[24]) begin
        m = m >> 1;
        exponent++;
      end
      if (exponent > 127) begin
        return {sign, 8'hff, 23'b0};
      end
      return {sign, 8'(exponent + 127), m[22:0]};
    end
    if (scale + 149 >= 0) begin
      return {sign, 31'b0};
    end
    m = rne_shift(mag, -(scale + 149));
    if (m >= (wide_t'(1) << 23)) begin
      return {sign, 8'd1, 23'b0};
    end
    return {sign, 31'b0};
  endfunction

  // Significand with hidden bit, and the weight of its lsb
  function automatic wide_t fp_significand(logic [31:0] x);
    /* verilator no_inline_task */
    return wide_t'({1'b1, x[22:0]});
  endfunction

  function automatic int fp_lsb_exponent(logic [31:0] x);
    /* verilator no_inline_task */
    return int'(x[30:23]) - 150;
  endfunction

  function automatic logic [31:0] fp_add(logic [31:0] a, logic [31:0] b);
    /* verilator no_inline_task */
    wide_t ma;
    wide_t mb;
    wide_t sum;
    int ea;
    int eb;
    int low;
    logic sign;
    a = fp_flush(a);
    b = fp_flush(b);
    if (fp_is_nan(a) || fp_is_nan(b)) begin
      return FP32_QNAN;
    end
    if (fp_is_inf(a) && fp_is_inf(b)) begin
      return a[31] == b[31] ? a : FP32_QNAN;
    end
    if (fp_is_inf(a)) begin
      return a;
    end
    if (fp_is_inf(b)) begin
      return b;
    end
    if (fp_is_zero(a) && fp_is_zero(b)) begin
      return {a[31] & b[31], 31'b0};
    end
    if (fp_is_zero(a)) begin
      return b;
    end
    if (fp_is_zero(b)) begin
      return a;
    end

    // align to the smaller lsb
    ea = fp_lsb_exponent(a);
    eb = fp_lsb_exponent(b);
    low = ea < eb ? ea : eb;
    ma = fp_significand(a) << (ea - low);
    mb = fp_significand(b) << (eb - low);
    if (a[31] == b[31]) begin
      sum = ma + mb;
      sign = a[31];
    end else if (ma >= mb) begin
      sum = ma - mb;
      sign = a[31];
    end else begin
      sum = mb - ma;
      sign = b[31];
    end
    if (sum == 0) begin
      return 32'h0;
    end
    return fp_from_fixed(sign, sum, low);
  endfunction

  function automatic logic [31:0] fp_sub(logic [31:0] a, logic [31:0] b);
    /* verilator no_inline_task */
    b = fp_flush(b);
    return fp_add(a, {~b[31], b[30:0]});
  endfunction

  function automatic logic [31:0] fp_mul(logic [31:0] a, logic [31:0] b);
    /* verilator no_inline_task */
    logic sign;
    a = fp_flush(a);
    b = fp_flush(b);
    sign = a[31] ^ b[31];
    if (fp_is_nan(a) || fp_is_nan(b)) begin
      return FP32_QNAN;
    end
    if ((fp_is_inf(a) && fp_is_zero(b)) || (fp_is_zero(a) && fp_is_inf(b))) begin
      return FP32_QNAN;
    end
    if (fp_is_inf(a) || fp_is_inf(b)) begin
      return {sign, 8'hff, 23'b0};
    end
    if (fp_is_zero(a) || fp_is_zero(b)) begin
      return {sign, 31'b0};
    end
    return fp_from_fixed(sign, fp_significand(a) * fp_significand(b),
                         fp_lsb_exponent(a) + fp_lsb_exponent(b));
  endfunction

  // Exact x * 2^k; overflow gives infinity, a denormal result gives zero
  function automatic logic [31:0] fp_scale(logic [31:0] x, int k);
    /* verilator no_inline_task */
    int exponent;
    x = fp_flush(x);
    if (fp_is_zero(x) || !fp_is_finite(x)) begin
      return x;
    end
    exponent = int'(x[30:23]) + k;
    if (exponent >= 255) begin
      return {x[31], 8'hff, 23'b0};
    end
    if (exponent <= 0) begin
      return {x[31], 31'b0};
    end
    return {x[31], 8'(exponent), x[22:0]};
  endfunction

  // Exact num / den rounded onto FP32 (den not zero), +0 when num is 0
  function automatic logic [31:0] fp_quotient(int128_t num, int128_t den);
    /* verilator no_inline_task */
    wide_t q;
    wide_t r;
    if (num == 0) begin
      return 32'h0;
    end
    long_divide(magnitude(num) << 80, magnitude(den), q, r);
    return fp_from_fixed((num < 0) ^ (den < 0), {q[WIDE-2:0], r != 0}, -81);
  endfunction

  // round(x * 2^frac_bits) to nearest even, saturated to signed width bits
  function automatic int128_t fp_to_fixed(logic [31:0] x, int frac_bits, int width);
    /* verilator no_inline_task */
    int shift;
    wide_t mag;
    int128_t limit;
    x = fp_flush(x);
    limit = int128_t'(1) <<< (width - 1);
    if (fp_is_nan(x) || fp_is_zero(x)) begin
      return 0;
    end
    if (fp_is_inf(x)) begin
      return x[31] ? -limit : limit - 1;
    end
    shift = fp_lsb_exponent(x) + frac_bits;
    if (shift > 100) begin
      return x[31] ? -limit : limit - 1;
    end
    mag = rne_shift(fp_significand(x), -shift);
    return saturate(apply_sign(x[31], mag), width);
  endfunction

  // FP32 order: +0 equals -0, a NaN compares false

  function automatic logic fp_eq(logic [31:0] a, logic [31:0] b);
    /* verilator no_inline_task */
    if (fp_is_nan(a) || fp_is_nan(b)) begin
      return 1'b0;
    end
    return a == b || (fp_is_zero(a) && fp_is_zero(b));
  endfunction

  function automatic logic fp_lt(logic [31:0] a, logic [31:0] b);
    /* verilator no_inline_task */
    if (fp_is_nan(a) || fp_is_nan(b)) begin
      return 1'b0;
    end
    if (fp_is_zero(a) && fp_is_zero(b)) begin
      return 1'b0;
    end
    if (a[31] != b[31]) begin
      return a[31];
    end
    if (!a[31]) begin
      return a[30:0] < b[30:0];
    end
    return a[30:0] > b[30:0];
  endfunction

  function automatic logic fp_le(logic [31:0] a, logic [31:0] b);
    /* verilator no_inline_task */
    return fp_lt(a, b) || fp_eq(a, b);
  endfunction

  // Request and ray fields

  function automatic logic signed [15:0] req_vertex(request_t req, int k, int axis);
    /* verilator no_inline_task */
    return req[REQ_VERTEX + 16 * (3 * k + axis) +: 16];
  endfunction

  function automatic logic signed [15:0] req_direction(request_t req, int k, int axis);
    /* verilator no_inline_task */
    return req[REQ_DIRECTION + 16 * (3 * k + axis) +: 16];
  endfunction

  function automatic int req_rays(request_t req);
    /* verilator no_inline_task */
    return int'(req[REQ_COUNT_M1 +: 4]) + 1;
  endfunction

  function automatic logic [7:0] req_ray_id(request_t req, int slot);
    /* verilator no_inline_task */
    return req[REQ_RAY_ID + 8 * slot +: 8];
  endfunction

  function automatic int req_level(request_t req);
    /* verilator no_inline_task */
    return int'(req[REQ_LEVEL +: 2]);
  endfunction

  function automatic logic [41:0] block_address(logic [41:0] base, logic [32:0] block);
    /* verilator no_inline_task */
    return base + 42'(block);
  endfunction

  // Passes and slot placement

  function automatic int pass_slots();
    /* verilator no_inline_task */
    return TILES * LANES_PER_TILE;
  endfunction

  function automatic int request_passes(request_t req);
    /* verilator no_inline_task */
    return (req_rays(req) + pass_slots() - 1) / pass_slots();
  endfunction

  function automatic int slot_pass(int slot);
    /* verilator no_inline_task */
    return slot / pass_slots();
  endfunction

  function automatic int slot_tile(int slot);
    /* verilator no_inline_task */
    return (slot % pass_slots()) % TILES;
  endfunction

  function automatic int slot_lane(int slot);
    /* verilator no_inline_task */
    return (slot % pass_slots()) / TILES;
  endfunction

  // Micro-vertices

  function automatic int displacement_index(int i3, int j3);
    /* verilator no_inline_task */
    return 9 * j3 - (j3 * (j3 - 1)) / 2 + i3;
  endfunction

  function automatic logic [10:0] displacement_code(logic [255:0] beat0, logic [255:0] beat1, int k);
    /* verilator no_inline_task */
    if (k < BEAT0_VALUES) begin
      return beat0[11 * k +: 11];
    end
    return beat1[11 * (k - BEAT0_VALUES) +: 11];
  endfunction

  // Level-3 grid point (i3, j3) with displacement code c, three 16-bit axes
  function automatic logic [47:0] micro_vertex(request_t req, int i3, int j3, logic [10:0] code);
    /* verilator no_inline_task */
    logic [47:0] p;
    int128_t w;
    int128_t base;
    int128_t dir;
    int128_t lift;
    int128_t n;
    int128_t scale;
    int128_t bias;
    w = 8 - i3 - j3;
    scale = int128_t'(signed'(req[REQ_SCALE +: 16]));
    bias = int128_t'(signed'(req[REQ_BIAS +: 16]));
    lift = 2047 * bias + scale * int128_t'(code);
    for (int axis = 0; axis < 3; axis++) begin
      base = w * req_vertex(req, 0, axis) + i3 * req_vertex(req, 1, axis) + j3 * req_vertex(req, 2, axis);
      dir = w * req_direction(req, 0, axis) + i3 * req_direction(req, 1, axis) + j3 * req_direction(req, 2, axis);
      n = 2047 * (int128_t'(1) <<< 14) * base + lift * dir;
      p[16 * axis +: 16] = 16'(saturate(round_divide_signed(n, 8 * 2047 * (int128_t'(1) <<< 14)), 16));
    end
    return p;
  endfunction

  // Grid points (i, j) of micro-triangle index at level, vertices A, B, C
  function automatic void micro_triangle(input int level, input int index,
                                         output int i[3], output int j[3]);
    /* verilator no_inline_task */
    int n;
    int count;
    n = 1 << level;
    count = 0;
    i = '{0, 0, 0};
    j = '{0, 0, 0};
    for (int row = 0; row < n; row++) begin
      for (int col = 0; col < n - row; col++) begin
        if (count == index) begin
          i = '{col, col + 1, col};
          j = '{row, row, row + 1};
          return;
        end
        count++;
        if (col < n - 1 - row) begin
          if (count == index) begin
            i = '{col + 1, col + 1, col};
            j = '{row, row + 1, row + 1};
            return;
          end
          count++;
        end
      end
    end
  endfunction

  function automatic int micro_triangles(int level);
    /* verilator no_inline_task */
    return 1 << (2 * level);
  endfunction

  // The feeder's stream for one request, one word per micro-triangle
  function automatic stream_t request_stream(request_t req, logic [255:0] beat0, logic [255:0] beat1);
    /* verilator no_inline_task */
    stream_t words;
    stream_word_t word;
    int level;
    int count;
    int step;
    int i[3];
    int j[3];
    int i3;
    int j3;
    level = req_level(req);
    count = micro_triangles(level);
    step = 1 << (3 - level);
    for (int index = 0; index < count; index++) begin
      micro_triangle(level, index, i, j);
      word = '0;
      word[ST_VALID] = 1'b1;
      word[ST_FIRST] = index == 0;
      word[ST_LAST] = index == count - 1;
      word[ST_INDEX +: 6] = 6'(index);
      word[ST_BASE_ID +: 32] = req[REQ_BASE_ID +: 32];
      for (int k = 0; k < 3; k++) begin
        i3 = i[k] * step;
        j3 = j[k] * step;
        word[ST_VERTEX + 48 * k +: 48] = micro_vertex(req, i3, j3,
          displacement_code(beat0, beat1, displacement_index(i3, j3)));
      end
      words.push_back(word);
    end
    return words;
  endfunction

  // Ray loader

  function automatic lane_ray_t lane_ray(ray_t ray, request_t req);
    /* verilator no_inline_task */
    lane_ray_t lane;
    int s;
    logic [31:0] box;
    int128_t origin[3];
    int128_t sx;
    int128_t sy;
    int128_t cx;
    int128_t cy;
    int kx;
    int ky;
    int kz;
    s = int'(signed'(req[REQ_EXPONENT +: 8]));
    for (int axis = 0; axis < 3; axis++) begin
      box = fp_scale(fp_sub(ray[RAY_ORIGIN + 32 * axis +: 32], req[REQ_OFFSET + 32 * axis +: 32]), s);
      origin[axis] = fp_to_fixed(box, 4, 29);
    end
    kx = int'(ray[RAY_KX +: 2]);
    ky = int'(ray[RAY_KY +: 2]);
    kz = int'(ray[RAY_KZ +: 2]);
    sx = fp_to_fixed(ray[RAY_SX +: 32], 16, 18);
    sy = fp_to_fixed(ray[RAY_SY +: 32], 16, 18);
    cx = saturate(round_shift_signed((origin[kx % 3] <<< 16) - sx * origin[kz % 3], 17), 21);
    cy = saturate(round_shift_signed((origin[ky % 3] <<< 16) - sy * origin[kz % 3], 17), 21);
    lane = '0;
    lane[LD_RAY_ID +: 8] = ray[RAY_ID +: 8];
    lane[LD_KX +: 2] = ray[RAY_KX +: 2];
    lane[LD_KY +: 2] = ray[RAY_KY +: 2];
    lane[LD_KZ +: 2] = ray[RAY_KZ +: 2];
    lane[LD_SX +: 18] = 18'(sx);
    lane[LD_SY +: 18] = 18'(sy);
    lane[LD_CX +: 21] = 21'(cx);
    lane[LD_CY +: 21] = 21'(cy);
    lane[LD_OZ +: 29] = 29'(origin[kz % 3]);
    lane[LD_LZ +: 32] = fp_scale(ray[RAY_SZ +: 32], -s - 4);
    lane[LD_TMIN +: 32] = fp_flush(ray[RAY_TMIN +: 32]);
    lane[LD_TMAX +: 32] = fp_flush(ray[RAY_TMAX +: 32]);
    return lane;
  endfunction

  // Lane arithmetic

  typedef struct packed {
    logic candidate;
    logic hit;
    logic [31:0] q;
    logic [31:0] t;
    logic signed [EDGE_W-1:0] u_edge;
    logic signed [EDGE_W-1:0] v_edge;
    logic signed [EDGE_W-1:0] w_edge;
    logic signed [DET_W-1:0] det;
    logic signed [NUM_W-1:0] num;
  } lane_test_t;

  // Sheared X or Y of one vertex, units of 1/8
  function automatic int128_t sheared(int128_t p, int128_t pz, int128_t shear, int128_t origin);
    /* verilator no_inline_task */
    return round_shift_signed((p <<< 16) - shear * pz, 13) - origin;
  endfunction

  function automatic lane_test_t lane_test(lane_ray_t ray, logic [143:0] vertices);
    /* verilator no_inline_task */
    lane_test_t r;
    int kx;
    int ky;
    int kz;
    int128_t sx;
    int128_t sy;
    int128_t cx;
    int128_t cy;
    int128_t oz;
    int128_t px;
    int128_t py;
    int128_t pz;
    int128_t x[3];
    int128_t y[3];
    int128_t z[3];
    int128_t u;
    int128_t v;
    int128_t w;
    int128_t det;
    int128_t num;
    logic [31:0] t;
    logic [31:0] tmin;
    logic [31:0] tmax;

    kx = int'(ray[LD_KX +: 2]) % 3;
    ky = int'(ray[LD_KY +: 2]) % 3;
    kz = int'(ray[LD_KZ +: 2]) % 3;
    sx = int128_t'(signed'(ray[LD_SX +: 18]));
    sy = int128_t'(signed'(ray[LD_SY +: 18]));
    cx = int128_t'(signed'(ray[LD_CX +: 21]));
    cy = int128_t'(signed'(ray[LD_CY +: 21]));
    oz = int128_t'(signed'(ray[LD_OZ +: 29]));

    // sheared vertices
    for (int k = 0; k < 3; k++) begin
      px = int128_t'(signed'(vertices[16 * (3 * k + kx) +: 16]));
      py = int128_t'(signed'(vertices[16 * (3 * k + ky) +: 16]));
      pz = int128_t'(signed'(vertices[16 * (3 * k + kz) +: 16]));
      x[k] = sheared(px, pz, sx, cx);
      y[k] = sheared(py, pz, sy, cy);
      z[k] = pz * 16 - oz;
    end

    // edge functions and depth
    u = x[2] * y[1] - y[2] * x[1];
    v = x[0] * y[2] - y[0] * x[2];
    w = x[1] * y[0] - y[1] * x[0];
    det = u + v + w;
    num = u * z[0] + v * z[1] + w * z[2];

    r = '0;
    r.u_edge = EDGE_W'(u);
    r.v_edge = EDGE_W'(v);
    r.w_edge = EDGE_W'(w);
    r.det = DET_W'(det);
    r.num = NUM_W'(num);
    r.candidate = det != 0 && ((u >= 0 && v >= 0 && w >= 0) || (u <= 0 && v <= 0 && w <= 0));
    if (!r.candidate) begin
      return r;
    end

    // hit distance
    r.q = fp_quotient(num, det);
    t = fp_mul(r.q, ray[LD_LZ +: 32]);
    if (fp_is_zero(t)) begin
      t = 32'h0;
    end
    r.t = t;
    tmin = fp_flush(ray[LD_TMIN +: 32]);
    tmax = fp_flush(ray[LD_TMAX +: 32]);
    r.hit = fp_is_finite(t) && fp_le(tmin, t) && fp_le(t, tmax);
    return r;
  endfunction

  // min(2^24 - 1, floor(|edge| * 2^24 / |det|))
  function automatic logic [23:0] barycentric(int128_t edge_value, int128_t det);
    /* verilator no_inline_task */
    wide_t q;
    wide_t r;
    long_divide(magnitude(edge_value) << 24, magnitude(det), q, r);
    if (q > 24'hff_ffff) begin
      return 24'hff_ffff;
    end
    return q[23:0];
  endfunction

  // Records and the hit order

  function automatic record_t make_record(logic [7:0] id, logic hit, logic [31:0] t, logic [31:0] base_id,
                                          logic [5:0] index, logic [23:0] u, logic [23:0] v);
    /* verilator no_inline_task */
    record_t rec;
    rec = '0;
    rec[HIT_RAY_ID +: 8] = id;
    rec[HIT_FLAG] = hit;
    rec[HIT_T +: 32] = t;
    rec[HIT_BASE_ID +: 32] = base_id;
    rec[HIT_INDEX +: 6] = index;
    rec[HIT_U +: 24] = u;
    rec[HIT_V +: 24] = v;
    return rec;
  endfunction

  function automatic record_t miss_record(logic [7:0] id);
    /* verilator no_inline_task */
    return make_record(id, 1'b0, FP32_INF, 32'h0, 6'h0, 24'h0, 24'h0);
  endfunction

  // Key (t, base_id, index); a miss has t = +inf
  function automatic logic key_less(record_t a, record_t b);
    /* verilator no_inline_task */
    logic [31:0] ta;
    logic [31:0] tb;
    ta = a[HIT_FLAG] ? a[HIT_T +: 32] : FP32_INF;
    tb = b[HIT_FLAG] ? b[HIT_T +: 32] : FP32_INF;
    if (fp_lt(ta, tb)) begin
      return 1'b1;
    end
    if (!fp_eq(ta, tb)) begin
      return 1'b0;
    end
    if (a[HIT_BASE_ID +: 32] != b[HIT_BASE_ID +: 32]) begin
      return a[HIT_BASE_ID +: 32] < b[HIT_BASE_ID +: 32];
    end
    return a[HIT_INDEX +: 6] < b[HIT_INDEX +: 6];
  endfunction

  // Compare-and-replace: a hit replaces the stored record when strictly nearer
  function automatic void commit_merge(inout logic valid, inout record_t stored, input record_t incoming);
    /* verilator no_inline_task */
    if (incoming[HIT_FLAG] && (!valid || key_less(incoming, stored))) begin
      valid = 1'b1;
      stored = incoming;
    end
  endfunction

  // One lane over one pass: the least (t, index) hit, barycentrics added
  function automatic record_t lane_pass(lane_ray_t ray, stream_t words);
    /* verilator no_inline_task */
    lane_test_t test;
    lane_test_t best;
    logic found;
    stream_word_t best_word;
    found = 1'b0;
    best = '0;
    best_word = '0;
    foreach (words[n]) begin
      if (!words[n][ST_VALID]) begin
        continue;
      end
      test = lane_test(ray, words[n][ST_VERTEX +: 144]);
      if (!test.hit) begin
        continue;
      end
      if (!found || fp_lt(test.t, best.t) ||
          (fp_eq(test.t, best.t) && words[n][ST_INDEX +: 6] < best_word[ST_INDEX +: 6])) begin
        found = 1'b1;
        best = test;
        best_word = words[n];
      end
    end
    if (!found) begin
      return miss_record(ray[LD_RAY_ID +: 8]);
    end
    return make_record(ray[LD_RAY_ID +: 8], 1'b1, best.t, best_word[ST_BASE_ID +: 32],
                       best_word[ST_INDEX +: 6],
                       barycentric(int128_t'(best.v_edge), int128_t'(best.det)),
                       barycentric(int128_t'(best.w_edge), int128_t'(best.det)));
  endfunction

  // Transaction model of the block

  class request_entry;
    request_t data;
    logic [41:0] address;
    logic [255:0] beat0;
    logic [255:0] beat1;
    logic delivered;
    logic streamed;
    stream_t words;
    logic [7:0] counted[$];

    function new(request_t data, logic [41:0] address, logic [255:0] beat0, logic [255:0] beat1);
      this.data = data;
      this.address = address;
      this.beat0 = beat0;
      this.beat1 = beat1;
      this.delivered = data[REQ_FLUSH];
      this.streamed = 1'b0;
    endfunction

    function logic is_flush();
      return data[REQ_FLUSH];
    endfunction

    // The request's result for one of its rays
    function record_t result(ray_t ray);
      if (is_flush()) begin
        return miss_record(ray[RAY_ID +: 8]);
      end
      if (!streamed) begin
        words = request_stream(data, beat0, beat1);
        streamed = 1'b1;
      end
      return lane_pass(lane_ray(ray, data), words);
    endfunction
  endclass

  class block_model;
    // per ray
    ray_t ray_data[RAYS];
    logic stored[RAYS];
    int pending[RAYS];
    logic last_seen[RAYS];
    int counted[RAYS][$];

    // per request, by acceptance number
    request_entry requests[$];

    // per tag
    logic outstanding[TAGS];
    logic [1:0] beat_seen[TAGS];
    int tag_request[TAGS];

    // registers
    logic [3:0] error_bits;
    logic [15:0] error_info;
    logic [31:0] rays_in;
    logic [31:0] requests_in;
    logic [31:0] hits_out;
    logic [31:0] returns_dropped;

    function new();
      reset();
    endfunction

    function void reset();
      for (int id = 0; id < RAYS; id++) begin
        ray_data[id] = '0;
        stored[id] = 1'b0;
        pending[id] = 0;
        last_seen[id] = 1'b0;
        counted[id].delete();
      end
      for (int tag = 0; tag < TAGS; tag++) begin
        outstanding[tag] = 1'b0;
        beat_seen[tag] = 2'b00;
        tag_request[tag] = -1;
      end
      requests.delete();
      error_bits = '0;
      error_info = '0;
      rays_in = '0;
      requests_in = '0;
      hits_out = '0;
      returns_dropped = '0;
    endfunction

    function void log_error(int number, logic [7:0] info);
      if (error_bits == 0) begin
        error_info = {info, 4'b0, 4'(number)};
      end
      error_bits[number] = 1'b1;
    endfunction

    // ERROR write-one-to-clear
    function void clear_errors(logic [3:0] mask);
      error_bits = error_bits & ~mask;
    endfunction

    // A ray transfer on the south port; 0 when it is dropped
    function logic ray_in(ray_t ray);
      logic [7:0] id;
      id = ray[RAY_ID +: 8];
      rays_in++;
      if (stored[id]) begin
        log_error(ERR_RAY_IN_USE, id);
        return 1'b0;
      end
      stored[id] = 1'b1;
      ray_data[id] = ray;
      return 1'b1;
    endfunction

    // A request transfer; returns its acceptance number
    function int request_in(request_t req, logic [41:0] base, logic [255:0] beat0, logic [255:0] beat1);
      request_entry entry;
      logic [7:0] id;
      logic [15:0] counted_slot;
      logic [15:0] last;
      int first_slot;
      int number;
      number = requests.size();
      entry = new(req, block_address(base, req[REQ_BLOCK +: 33]), beat0, beat1);
      requests.push_back(entry);
      requests_in++;
      counted_slot = '0;
      last = '0;
      for (int slot = 0; slot < req_rays(req); slot++) begin
        id = req_ray_id(req, slot);
        first_slot = -1;
        for (int earlier = 0; earlier < slot; earlier++) begin
          if (first_slot < 0 && req_ray_id(req, earlier) == id) begin
            first_slot = earlier;
          end
        end
        if (first_slot >= 0) begin
          log_error(ERR_DUPLICATE_RAY, id);
          last[first_slot] = last[first_slot] | req[REQ_LAST + slot];
        end else if (last_seen[id]) begin
          log_error(ERR_RAY_FINISHED, id);
        end else begin
          counted_slot[slot] = 1'b1;
          last[slot] = req[REQ_LAST + slot];
        end
      end
      for (int slot = 0; slot < req_rays(req); slot++) begin
        if (counted_slot[slot]) begin
          id = req_ray_id(req, slot);
          pending[id]++;
          counted[id].push_back(number);
          entry.counted.push_back(id);
          if (last[slot]) begin
            last_seen[id] = 1'b1;
          end
        end
      end
      return number;
    endfunction

    // North read issued for a request
    function void read_issued(logic [5:0] tag, int number);
      outstanding[tag] = 1'b1;
      beat_seen[tag] = 2'b00;
      tag_request[tag] = number;
    endfunction

    // A return beat; 1 when it is used
    function logic beat_in(logic [5:0] tag, logic beat);
      if (!outstanding[tag] || beat_seen[tag][beat]) begin
        log_error(ERR_UNEXPECTED_BEAT, {2'b00, tag});
        returns_dropped++;
        return 1'b0;
      end
      beat_seen[tag][beat] = 1'b1;
      if (beat_seen[tag] == 2'b11) begin
        outstanding[tag] = 1'b0;
        if (tag_request[tag] >= 0) begin
          requests[tag_request[tag]].delivered = 1'b1;
        end
      end
      return 1'b1;
    endfunction

    // The ray can finish: stored, last seen, every request's data in
    function logic can_finish(logic [7:0] id);
      if (!stored[id] || !last_seen[id]) begin
        return 1'b0;
      end
      foreach (counted[id][n]) begin
        if (!requests[counted[id][n]].delivered) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // The record the ray must leave with
    function record_t expected_record(logic [7:0] id);
      logic valid;
      record_t best;
      valid = 1'b0;
      best = '0;
      foreach (counted[id][n]) begin
        commit_merge(valid, best, requests[counted[id][n]].result(ray_data[id]));
      end
      if (!valid) begin
        return miss_record(id);
      end
      best[HIT_RAY_ID +: 8] = id;
      return best;
    endfunction

    // A record left on the east port: empty string when it is right
    function string record_out(record_t rec);
      logic [7:0] id;
      record_t expected;
      id = rec[HIT_RAY_ID +: 8];
      hits_out++;
      if (!can_finish(id)) begin
        return $sformatf("record for ray %0d, which is not finished (stored %0d, last %0d, requests %0d)",
                         id, stored[id], last_seen[id], counted[id].size());
      end
      expected = expected_record(id);
      free_ray(id);
      if (rec !== expected) begin
        return $sformatf("ray %0d record %h, expected %h", id, rec, expected);
      end
      return "";
    endfunction

    function void free_ray(logic [7:0] id);
      stored[id] = 1'b0;
      last_seen[id] = 1'b0;
      pending[id] = 0;
      counted[id].delete();
    endfunction

    function int rays_stored();
      int count;
      count = 0;
      for (int id = 0; id < RAYS; id++) begin
        count += int'(stored[id]);
      end
      return count;
    endfunction

    function int rays_unfinished();
      int count;
      count = 0;
      for (int id = 0; id < RAYS; id++) begin
        count += int'(stored[id] || counted[id].size() != 0);
      end
      return count;
    endfunction
  endclass

endpackage
