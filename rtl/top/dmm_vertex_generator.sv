// Micro-vertex generator
//
// We walk the level's grid points row by row, one per cycle, and compute each
// micro-vertex per axis as N = 2047 x 2^14 x (Vint + 2^21) + K x Dint, where
// K = 2047 x bias + scale x code and Vint, Dint are the vertices and the
// directions weighted in eighths. The 2^21 offset keeps N positive for the
// divider. Weighted sums are accumulated along the walk: 8 V0 at the first
// point, plus (V2 - V0) times the step at each new row and (V1 - V0) times
// the step along a row. Stage 1 takes the code's Booth digits, 2 to 4 form
// K, 3 and 4 the weighted directions' digits, 5 the products and the
// weighted vertices, 6 to 8 form N, 9 to 11 divide, and the store is written
// from stage 11. The request fields are read up to stage 5, so busy holds
// off the next request while a point of this one is in stages 0 to 3.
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

  localparam int STAGES = 12;
  localparam int WEIGHED = 5;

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

  function automatic logic [1:0][27:0] add3_lift(input logic [27:0] x, input logic [27:0] y, input logic [27:0] z);
    add3_lift[0] = x ^ y ^ z;
    add3_lift[1] = {(x[26:0] & y[26:0]) | (x[26:0] & z[26:0]) | (y[26:0] & z[26:0]), 1'b0};
  endfunction

  function automatic logic [1:0][46:0] add3_wide(input logic [46:0] x, input logic [46:0] y, input logic [46:0] z);
    add3_wide[0] = x ^ y ^ z;
    add3_wide[1] = {(x[45:0] & y[45:0]) | (x[45:0] & z[45:0]) | (y[45:0] & z[45:0]), 1'b0};
  endfunction

  // 16-bit signed value, sign-extended to 19 bits
  function automatic logic [18:0] widen(input logic [15:0] v);
    widen = {{3{v[15]}}, v};
  endfunction

  point_t             point [STAGES];
  grid_t              grid [WEIGHED];
  logic [STAGES-1:0]  valid;
  logic [3:0]         step;
  logic [1:0]         step_shift;
  logic [5:0]         code_index;

  assign step = 4'd1 << (2'd3 - level);
  assign step_shift = 2'd3 - level;
  assign busy = |valid[3:0];

  // Stage 0 walks the level-3 grid, with the point's code index; stages 1
  // to 11 carry the point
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

  // Stage 1: Booth digits of the displacement code
  logic [5:0] code_one;
  logic [5:0] code_two;
  logic [5:0] code_negate;
  logic [5:0] s1_one;
  logic [5:0] s1_two;
  logic [5:0] s1_negate;

  // Indices past the last code read zero, so that every read is defined
  logic [63:0][10:0] code_table;

  assign code_table = 704'(codes);

  dmm_booth_digits #(
    .B_W (12)
  ) u_code_digits (
    .b      ({1'b0, code_table[code_index]}),
    .one    (code_one),
    .two    (code_two),
    .negate (code_negate)
  );

  always_ff @(posedge clk) begin
    s1_one <= code_one;
    s1_two <= code_two;
    s1_negate <= code_negate;
  end

  // 2047 x bias is registered a cycle behind the request register, and a new
  // request's first point reads it in stage 3, two cycles after the start.
  logic [27:0] bias_ext;
  logic [27:0] bias_scaled;

  assign bias_ext = {{12{bias[15]}}, bias};

  always_ff @(posedge clk) begin
    bias_scaled <= (bias_ext << 11) - bias_ext;
  end

  // Stage 2: scale x code as two rows
  logic [1:0][27:0] s2_lift;

  dmm_product_rows #(
    .A_W      (16),
    .B_W      (12),
    .P_W      (28),
    .OUT_ROWS (2)
  ) u_lift (
    .clk    (clk),
    .a      (scale),
    .one    (s1_one),
    .two    (s1_two),
    .negate (s1_negate),
    .rows   (s2_lift)
  );

  // Stage 3: 2047 x bias joins the rows; stage 4: K
  logic [1:0][27:0] s3_lift;
  logic [27:0]      lift;

  always_ff @(posedge clk) begin
    s3_lift <= add3_lift(s2_lift[0], s2_lift[1], bias_scaled);
    lift <= s3_lift[0] + s3_lift[1];
  end

  // Accumulated weights, from a point's grid position: the first point of a
  // request starts at 8 x vertex 0, a new row adds the step times the second
  // difference to the row's start, and a point along the row adds the step
  // times the first. Every weighted sum fits 19 bits, so the differences and
  // sums are taken modulo 2^19. The difference registers follow the request
  // a cycle late, which the first point does not read.
  logic [2:0][18:0] direction_along;
  logic [2:0][18:0] direction_across;
  logic [2:0][18:0] vertex_along;
  logic [2:0][18:0] vertex_across;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      direction_along[a] <= (widen(direction[48 + 16*a +: 16]) - widen(direction[16*a +: 16])) << step_shift;
      direction_across[a] <= (widen(direction[96 + 16*a +: 16]) - widen(direction[16*a +: 16])) << step_shift;
      vertex_along[a] <= (widen(vertex[48 + 16*a +: 16]) - widen(vertex[16*a +: 16])) << step_shift;
      vertex_across[a] <= (widen(vertex[96 + 16*a +: 16]) - widen(vertex[16*a +: 16])) << step_shift;
    end
  end

  // Stage 3: weighted directions
  logic [2:0][18:0] dint;
  logic [2:0][18:0] dint_row;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      for (int a = 0; a < 3; a++) begin
        if (grid[2].i == 4'd0 && grid[2].j == 4'd0) begin
          dint[a] <= {direction[16*a +: 16], 3'd0};
          dint_row[a] <= {direction[16*a +: 16], 3'd0};
        end else if (grid[2].i == 4'd0) begin
          dint[a] <= dint_row[a] + direction_across[a];
          dint_row[a] <= dint_row[a] + direction_across[a];
        end else begin
          dint[a] <= dint[a] + direction_along[a];
        end
      end
    end
  end

  // Stage 4: the weighted directions as Booth digits
  logic [2:0][9:0]       dint_one;
  // The top digit of a 19-bit weight is never two, so it gets no flop.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][9:0]       dint_two;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][9:0]       dint_negate;
  logic [2:0][9:0]       s4_one;
  logic [2:0][8:0]       s4_two;
  logic [2:0][9:0]       s4_negate;

  for (genvar a = 0; a < 3; a++) begin : g_dint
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
    s4_one <= dint_one;
    s4_negate <= dint_negate;
    for (int a = 0; a < 3; a++) begin
      s4_two[a] <= dint_two[a][8:0];
    end
  end

  // Stage 5: K x Dint as four rows, and the weighted vertices
  logic [2:0][3:0][46:0] s5_rows;
  logic [2:0][18:0]      vint;
  logic [2:0][18:0]      vint_row;

  for (genvar a = 0; a < 3; a++) begin : g_offset
    dmm_product_rows #(
      .A_W      (28),
      .B_W      (19),
      .P_W      (47),
      .OUT_ROWS (4)
    ) u_offset (
      .clk    (clk),
      .a      (lift),
      .one    (s4_one[a]),
      .two    ({1'b0, s4_two[a]}),
      .negate (s4_negate[a]),
      .rows   (s5_rows[a])
    );
  end

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      for (int a = 0; a < 3; a++) begin
        if (grid[4].i == 4'd0 && grid[4].j == 4'd0) begin
          vint[a] <= {vertex[16*a +: 16], 3'd0};
          vint_row[a] <= {vertex[16*a +: 16], 3'd0};
        end else if (grid[4].i == 4'd0) begin
          vint[a] <= vint_row[a] + vertex_across[a];
          vint_row[a] <= vint_row[a] + vertex_across[a];
        end else begin
          vint[a] <= vint[a] + vertex_along[a];
        end
      end
    end
  end

  // Stage 6: N as two rows, exact modulo 2^47 because 0 < N < 2^47. The
  // vertex term 2047 x 2^14 x raised enters as raised x 2^25 and the
  // complement of raised x 2^14, whose +1 sits in bit 14 of the other row.
  logic [2:0][21:0]      raised;
  logic [2:0][46:0]      vertex_high;
  logic [2:0][46:0]      vertex_low;
  logic [2:0][1:0][46:0] first;
  logic [2:0][1:0][46:0] second;
  logic [2:0][1:0][46:0] third;
  logic [2:0][1:0][46:0] s6_rows;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      raised[a] = {~vint[a][18], vint[a][18], vint[a][18], vint[a]};
      vertex_high[a] = {raised[a], 10'd0, 1'b1, 14'd0};
      vertex_low[a] = {11'h7ff, ~raised[a], 14'd0};
      first[a] = add3_wide(s5_rows[a][0], s5_rows[a][1], s5_rows[a][2]);
      second[a] = add3_wide(s5_rows[a][3], vertex_high[a], vertex_low[a]);
      third[a] = add3_wide(first[a][0], first[a][1], second[a][0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      s6_rows[a] <= add3_wide(third[a][0], third[a][1], second[a][1]);
    end
  end

  // Stages 7 and 8: N, the low 24 bits with their carry first
  logic [2:0][24:0] s7_low;
  logic [2:0][1:0][22:0] s7_high;
  logic [2:0][46:0] numerator;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      s7_low[a] <= {1'b0, s6_rows[a][0][23:0]} + {1'b0, s6_rows[a][1][23:0]};
      s7_high[a][0] <= s6_rows[a][0][46:24];
      s7_high[a][1] <= s6_rows[a][1][46:24];
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      numerator[a] <= {s7_high[a][0] + s7_high[a][1] + {22'd0, s7_low[a][24]}, s7_low[a][23:0]};
    end
  end

  // Stages 9 to 11: division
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

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      code_in_table: assert (!valid[0] || code_index < 6'd45);
    end
  end

endmodule
