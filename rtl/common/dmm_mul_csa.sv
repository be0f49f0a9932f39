// Multiplier in carry-save form: radix-4 Booth rows reduced by a 3:2 tree
//
// The product a*b is left as two rows whose sum modulo 2^(A_W+B_W) is the
// product, so the user registers them and does the carry-propagate add in the
// next stage. Each Booth row has its sign bit inverted, and the matching
// constant of all rows is added as one extra row, which avoids sign extension.
module dmm_mul_csa #(
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter bit SIGNED = 1
) (
  input  logic [A_W-1:0]     a,
  input  logic [B_W-1:0]     b,
  output logic [A_W+B_W-1:0] sum,
  output logic [A_W+B_W-1:0] carry
);

  localparam int P_W = A_W + B_W;
  localparam int DIGITS = SIGNED ? (B_W + 1) / 2 : B_W / 2 + 1;
  localparam int ROW_W = A_W + 2;
  localparam int ROWS = DIGITS + 2;

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // Sum of the sign corrections, -2^(2i+ROW_W-1) for every row
  function automatic logic [P_W-1:0] sign_constant();
    logic [P_W-1:0] total;
    logic [P_W-1:0] weight;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (2 * i + ROW_W - 1 < P_W) begin
        weight = '0;
        weight[2*i+ROW_W-1] = 1'b1;
        total = total - weight;
      end
    end
    return total;
  endfunction

  localparam int LEVELS = tree_levels();

  // Operands
  logic [ROW_W-1:0]    a_ext;
  logic [2*DIGITS:0]   b_ext;
  logic                a_sign;
  logic                b_sign;

  assign a_sign = SIGNED ? a[A_W-1] : 1'b0;
  assign b_sign = SIGNED ? b[B_W-1] : 1'b0;
  assign a_ext = {{2{a_sign}}, a};

  always_comb begin
    b_ext = '0;
    b_ext[0] = 1'b0;
    for (int k = 0; k < 2 * DIGITS; k++) begin
      b_ext[k+1] = (k < B_W) ? b[k] : b_sign;
    end
  end

  // Booth rows
  logic [P_W-1:0] booth_rows [ROWS];
  logic [P_W-1:0] negate_row;

  always_comb begin
    negate_row = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (2 * i < P_W) begin
        negate_row[2*i] = b_ext[2*i+2];
      end
    end
  end

  for (genvar i = 0; i < DIGITS; i++) begin : g_booth
    logic             one;
    logic             two;
    logic             negate;
    logic [ROW_W-1:0] magnitude;
    logic [ROW_W-1:0] partial;
    logic [P_W-1:0]   placed;

    assign one = b_ext[2*i+1] ^ b_ext[2*i];
    assign two = (b_ext[2*i+2] & ~b_ext[2*i+1] & ~b_ext[2*i]) | (~b_ext[2*i+2] & b_ext[2*i+1] & b_ext[2*i]);
    assign negate = b_ext[2*i+2];
    assign magnitude = ({ROW_W{one}} & a_ext) | ({ROW_W{two}} & {a_ext[ROW_W-2:0], 1'b0});
    assign partial = (magnitude ^ {ROW_W{negate}}) ^ {1'b1, {(ROW_W - 1){1'b0}}};

    always_comb begin
      placed = '0;
      for (int j = 0; j < ROW_W; j++) begin
        if (2 * i + j < P_W) begin
          placed[2*i+j] = partial[j];
        end
      end
    end

    assign booth_rows[i] = placed;
  end

  assign booth_rows[DIGITS] = negate_row;
  assign booth_rows[DIGITS+1] = sign_constant();

  // 3:2 reduction tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level);
    localparam int OUT_ROWS = rows_after(level + 1);
    localparam int GROUPS = IN_ROWS / 3;

    logic [P_W-1:0] in_rows [IN_ROWS];
    logic [P_W-1:0] out_rows [OUT_ROWS];

    if (level == 0) begin : g_first
      assign in_rows = booth_rows;
    end else begin : g_next
      assign in_rows = g_level[level-1].out_rows;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [P_W-1:0] x;
      logic [P_W-1:0] y;
      logic [P_W-1:0] z;
      logic [P_W-2:0] majority;

      assign x = in_rows[3*g];
      assign y = in_rows[3*g+1];
      assign z = in_rows[3*g+2];
      assign majority = (x[P_W-2:0] & y[P_W-2:0]) | (x[P_W-2:0] & z[P_W-2:0]) | (y[P_W-2:0] & z[P_W-2:0]);
      assign out_rows[2*g] = x ^ y ^ z;
      assign out_rows[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < IN_ROWS % 3; r++) begin : g_pass
      assign out_rows[2*GROUPS+r] = in_rows[3*GROUPS+r];
    end
  end

  assign sum = g_level[LEVELS-1].out_rows[0];
  assign carry = g_level[LEVELS-1].out_rows[1];

endmodule
