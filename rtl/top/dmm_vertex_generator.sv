// Micro-vertex generator
//
// We walk the level's grid points row by row, one per cycle, and compute each
// micro-vertex per axis as N = 2047 x 2^14 x (Vint + 2^21) + K x Dint, where
// K = 2047 x bias + scale x code and Vint, Dint are the vertices and the
// directions weighted in eighths. The 2^21 offset keeps N positive for the
// divider. Stage 1 selects the code, 2 and 3 form K and weigh the directions,
// 3 and 4 weigh the vertices, 4 to 6 form N, 7 to 9 divide, and the store is
// written from stage 9. The request fields are read up to stage 3, so busy
// holds off the next request while a point of this one is in stage 0 or 1.
module dmm_vertex_generator (
  input  logic         clk,
  input  logic         rst_n,

  // Request, held by the feeder
  input  logic         start,
  input  logic         start_bank,
  input  logic [1:0]   level,
  input  logic [143:0] vertex,
  input  logic [143:0] direction,
  input  logic [15:0]  scale,
  input  logic [15:0]  bias,
  input  logic [494:0] codes,
  output logic         busy,

  // Store write
  output logic         write_valid,
  output logic         write_last,
  output logic         write_bank,
  output logic [5:0]   write_addr,
  output logic [47:0]  write_data
);

  localparam int STAGES = 10;
  localparam int WEIGHED = 3;

  typedef struct packed {
    logic       last;
    logic       bank;
    logic [5:0] addr;
  } point_t;

  // Grid point I, J and weight 8 - I - J, in eighths
  typedef struct packed {
    logic [3:0] i;
    logic [3:0] j;
    logic [3:0] w;
  } grid_t;

  // First code of each row of the level-3 grid
  function automatic logic [5:0] row_start(input logic [3:0] j);
    case (j)
      4'd0: row_start = 6'd0;
      4'd1: row_start = 6'd9;
      4'd2: row_start = 6'd17;
      4'd3: row_start = 6'd24;
      4'd4: row_start = 6'd30;
      4'd5: row_start = 6'd35;
      4'd6: row_start = 6'd39;
      4'd7: row_start = 6'd42;
      default: row_start = 6'd44;
    endcase
  endfunction

  // x times v for a weight x from 0 to 8, as three rows; 8 leaves the low bits clear
  function automatic logic [2:0][18:0] weight_rows(input logic [3:0] x, input logic [15:0] v);
    logic [18:0] value;
    value = {{3{v[15]}}, v};
    weight_rows[0] = x[0] ? value : 19'd0;
    weight_rows[1] = x[1] ? value << 1 : 19'd0;
    weight_rows[2] = x[3] ? value << 3 : (x[2] ? value << 2 : 19'd0);
  endfunction

  function automatic logic [1:0][18:0] add3(input logic [18:0] x, input logic [18:0] y, input logic [18:0] z);
    add3[0] = x ^ y ^ z;
    add3[1] = {(x[17:0] & y[17:0]) | (x[17:0] & z[17:0]) | (y[17:0] & z[17:0]), 1'b0};
  endfunction

  function automatic logic [1:0][46:0] add3_wide(input logic [46:0] x, input logic [46:0] y, input logic [46:0] z);
    add3_wide[0] = x ^ y ^ z;
    add3_wide[1] = {(x[45:0] & y[45:0]) | (x[45:0] & z[45:0]) | (y[45:0] & z[45:0]), 1'b0};
  endfunction

  // w0 x v0 + w1 x v1 + w2 x v2 as two rows, from nine by four 3:2 levels
  function automatic logic [1:0][18:0] weigh(input logic [3:0] w0, input logic [3:0] w1, input logic [3:0] w2,
                                             input logic [15:0] v0, input logic [15:0] v1, input logic [15:0] v2);
    logic [2:0][18:0] r0;
    logic [2:0][18:0] r1;
    logic [2:0][18:0] r2;
    logic [1:0][18:0] a;
    logic [1:0][18:0] b;
    logic [1:0][18:0] c;
    logic [1:0][18:0] d;
    logic [1:0][18:0] e;
    logic [1:0][18:0] f;
    r0 = weight_rows(w0, v0);
    r1 = weight_rows(w1, v1);
    r2 = weight_rows(w2, v2);
    a = add3(r0[0], r0[1], r0[2]);
    b = add3(r1[0], r1[1], r1[2]);
    c = add3(r2[0], r2[1], r2[2]);
    d = add3(a[0], a[1], b[0]);
    e = add3(b[1], c[0], c[1]);
    f = add3(d[0], d[1], e[0]);
    return add3(f[0], f[1], e[1]);
  endfunction

  point_t             point [STAGES];
  grid_t              grid [WEIGHED];
  logic [STAGES-1:0]  valid;
  logic [3:0]         step;
  logic [5:0]         code_index;

  assign step = 4'd1 << (2'd3 - level);
  assign busy = valid[0] | valid[1];

  // Stage 0 walks the level-3 grid, with the point's code index; stages 1
  // to 9 carry the point
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[STAGES-1:1] <= valid[STAGES-2:0];
      if (start) begin
        valid[0] <= 1'b1;
      end else if (point[0].last) begin
        valid[0] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      point[0] <= '{last: 1'b0, bank: start_bank, addr: 6'd0};
      grid[0] <= '{i: 4'd0, j: 4'd0, w: 4'd8};
      code_index <= 6'd0;
    end else if (valid[0]) begin
      point[0].addr <= point[0].addr + 6'd1;
      if (grid[0].w == 4'd0) begin
        grid[0].i <= 4'd0;
        grid[0].j <= grid[0].j + step;
        grid[0].w <= 4'd8 - grid[0].j - step;
        point[0].last <= grid[0].j + step == 4'd8;
        code_index <= row_start(grid[0].j + step);
      end else begin
        grid[0].i <= grid[0].i + step;
        grid[0].w <= grid[0].w - step;
        code_index <= code_index + {2'b00, step};
      end
    end
    for (int k = 1; k < STAGES; k++) begin
      point[k] <= point[k-1];
    end
    for (int k = 1; k < WEIGHED; k++) begin
      grid[k] <= grid[k-1];
    end
  end

  // Stage 1: displacement code
  logic [10:0] code;

  always_ff @(posedge clk) begin
    code <= codes[11*code_index +: 11];
  end

  // 2047 x bias is registered a cycle behind the request register, and a new
  // request's first point reads it in stage 3, two cycles after the start.
  logic [27:0] bias_ext;
  logic [27:0] bias_scaled;

  assign bias_ext = {{12{bias[15]}}, bias};

  always_ff @(posedge clk) begin
    bias_scaled <= (bias_ext << 11) - bias_ext;
  end

  // Stage 2: scale x code tree
  logic [27:0] lift_sum;
  logic [27:0] lift_carry;
  logic [27:0] s2_lift_sum;
  logic [27:0] s2_lift_carry;

  dmm_mul_csa #(
    .A_W    (16),
    .B_W    (12),
    .SIGNED (1'b1)
  ) u_lift (
    .a     (scale),
    .b     ({1'b0, code}),
    .sum   (lift_sum),
    .carry (lift_carry)
  );

  // Stage 2: also the direction weights as two rows
  logic [2:0][1:0][18:0] s2_dint;

  always_ff @(posedge clk) begin
    s2_lift_sum <= lift_sum;
    s2_lift_carry <= lift_carry;
    for (int a = 0; a < 3; a++) begin
      s2_dint[a] <= weigh(grid[1].w, grid[1].i, grid[1].j,
                          direction[16*a +: 16], direction[48 + 16*a +: 16], direction[96 + 16*a +: 16]);
    end
  end

  // Stage 3: K, the weighted directions as Booth digits, and the vertex
  // weights as two rows
  logic [27:0]           lift;
  logic [2:0][18:0]      dint;
  logic [2:0][9:0]       dint_one;
  // The top digit of a 19-bit weight is never two, so it gets no flop.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][9:0]       dint_two;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][9:0]       dint_negate;
  logic [2:0][9:0]       s3_one;
  logic [2:0][8:0]       s3_two;
  logic [2:0][9:0]       s3_negate;
  logic [2:0][1:0][18:0] s3_vint;

  for (genvar a = 0; a < 3; a++) begin : g_dint
    assign dint[a] = s2_dint[a][0] + s2_dint[a][1];

    dmm_booth_digits #(
      .B_W (19)
    ) u_digits (
      .b      (dint[a]),
      .one    (dint_one[a]),
      .two    (dint_two[a]),
      .negate (dint_negate[a])
    );
  end

  always_ff @(posedge clk) begin
    lift <= s2_lift_sum + s2_lift_carry + bias_scaled;
    s3_one <= dint_one;
    s3_negate <= dint_negate;
    for (int a = 0; a < 3; a++) begin
      s3_two[a] <= dint_two[a][8:0];
      s3_vint[a] <= weigh(grid[2].w, grid[2].i, grid[2].j,
                          vertex[16*a +: 16], vertex[48 + 16*a +: 16], vertex[96 + 16*a +: 16]);
    end
  end

  // Stage 4: K x Dint as four rows, and the weighted vertices
  logic [2:0][3:0][46:0] s4_rows;
  logic [2:0][18:0]      vint;

  for (genvar a = 0; a < 3; a++) begin : g_offset
    dmm_product_rows #(
      .A_W      (28),
      .B_W      (19),
      .P_W      (47),
      .OUT_ROWS (4)
    ) u_offset (
      .clk    (clk),
      .a      (lift),
      .one    (s3_one[a]),
      .two    ({1'b0, s3_two[a]}),
      .negate (s3_negate[a]),
      .rows   (s4_rows[a])
    );
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      vint[a] <= s3_vint[a][0] + s3_vint[a][1];
    end
  end

  // Stage 5: N as two rows, exact modulo 2^47 because 0 < N < 2^47. The
  // vertex term 2047 x 2^14 x raised enters as raised x 2^25 and the
  // complement of raised x 2^14, whose +1 sits in bit 14 of the other row.
  logic [2:0][21:0]      raised;
  logic [2:0][46:0]      vertex_high;
  logic [2:0][46:0]      vertex_low;
  logic [2:0][1:0][46:0] first;
  logic [2:0][1:0][46:0] second;
  logic [2:0][1:0][46:0] third;
  logic [2:0][1:0][46:0] s5_rows;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      raised[a] = {~vint[a][18], vint[a][18], vint[a][18], vint[a]};
      vertex_high[a] = {raised[a], 10'd0, 1'b1, 14'd0};
      vertex_low[a] = {11'h7ff, ~raised[a], 14'd0};
      first[a] = add3_wide(s4_rows[a][0], s4_rows[a][1], s4_rows[a][2]);
      second[a] = add3_wide(s4_rows[a][3], vertex_high[a], vertex_low[a]);
      third[a] = add3_wide(first[a][0], first[a][1], second[a][0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      s5_rows[a] <= add3_wide(third[a][0], third[a][1], second[a][1]);
    end
  end

  // Stage 6: N
  logic [2:0][46:0] numerator;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      numerator[a] <= s5_rows[a][0] + s5_rows[a][1];
    end
  end

  // Stages 7 to 9: division
  for (genvar a = 0; a < 3; a++) begin : g_divide
    dmm_vertex_divide u_divide (
      .clk        (clk),
      .numerator  (numerator[a]),
      .coordinate (write_data[16*a +: 16])
    );
  end

  assign write_valid = valid[STAGES-1];
  assign write_last = point[STAGES-1].last;
  assign write_bank = point[STAGES-1].bank;
  assign write_addr = point[STAGES-1].addr;

endmodule
