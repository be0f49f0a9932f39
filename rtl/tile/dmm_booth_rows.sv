// Booth partial-product rows from encoded digits
//
// Each row holds (+/-)m*a for its digit with the sign bit inverted, so rows need
// no sign extension. With CONSTANT_INSIDE the negation carries sit in free
// columns of the next row and the sign corrections form the last row. Without
// it the caller adds dmm_booth_constant's row itself, which suits digits that
// stay fixed for a whole pass.
module dmm_booth_rows #(
  parameter int A_W = 16,
  parameter bit A_SIGNED = 1,
  parameter int DIGIT_BITS = 2,
  parameter int DIGITS = 8,
  parameter int P_W = 32,
  parameter bit CONSTANT_INSIDE = 1,
  localparam int MULTIPLES = 1 << (DIGIT_BITS - 1),
  localparam int ROW_W = A_W + DIGIT_BITS + (A_SIGNED ? 0 : 1),
  localparam int LAST_NEGATE = DIGIT_BITS * (DIGITS - 1),
  localparam bit LAST_APART = CONSTANT_INSIDE && LAST_NEGATE >= ROW_W - 1,
  localparam int ROWS = DIGITS + (CONSTANT_INSIDE ? 1 : 0) + (LAST_APART ? 1 : 0)
) (
  input  logic [A_W-1:0]                 a,
  // Only radix 8 reads the triple
  // verilator lint_off UNUSEDSIGNAL
  input  logic [A_W+1:0]                 a_triple,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [DIGITS-1:0][MULTIPLES:1] select,
  input  logic [DIGITS-1:0]              negate,
  output logic [ROWS-1:0][P_W-1:0]       rows
);

  function automatic logic [P_W-1:0] sign_constant();
    logic [P_W-1:0] total;
    logic [P_W-1:0] weight;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (DIGIT_BITS * i + ROW_W - 1 < P_W) begin
        weight = '0;
        weight[DIGIT_BITS*i+ROW_W-1] = 1'b1;
        total = total - weight;
      end
    end
    return total;
  endfunction

  localparam logic [P_W-1:0] SIGN_CONSTANT = sign_constant();

  // Multiples of a, sign extended to the row width
  logic                      a_sign;
  logic [MULTIPLES:1][ROW_W-1:0] multiple;

  assign a_sign = A_SIGNED ? a[A_W-1] : 1'b0;

  for (genvar m = 1; m <= MULTIPLES; m++) begin : g_multiple
    if (m == 3) begin : g_triple
      assign multiple[m] = ROW_W'($signed({A_SIGNED ? a_triple[A_W+1] : 1'b0, a_triple}));
    end else begin : g_shift
      assign multiple[m] = ROW_W'($signed({a_sign, a})) << $clog2(m);
    end
  end

  // Partial-product rows
  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    localparam int CARRY_COLUMN = (i > 0) ? DIGIT_BITS * (i - 1) : 0;
    localparam int CARRY_DIGIT = (i > 0) ? i - 1 : 0;

    logic [ROW_W-1:0] magnitude;
    logic [ROW_W-1:0] partial;
    logic [P_W-1:0]   placed;

    always_comb begin
      magnitude = '0;
      for (int m = 1; m <= MULTIPLES; m++) begin
        magnitude = magnitude | ({ROW_W{select[i][m]}} & multiple[m]);
      end
    end

    assign partial = magnitude ^ {~negate[i], {(ROW_W - 1){negate[i]}}};

    always_comb begin
      placed = '0;
      for (int j = 0; j < ROW_W; j++) begin
        if (DIGIT_BITS * i + j < P_W) begin
          placed[DIGIT_BITS*i+j] = partial[j];
        end
      end
      if (CONSTANT_INSIDE && i > 0) begin
        placed[CARRY_COLUMN] = negate[CARRY_DIGIT];
      end
    end

    assign rows[i] = placed;
  end

  // Sign corrections, with the last negation carry where it is free
  if (CONSTANT_INSIDE) begin : g_constant
    logic [P_W-1:0] placed;

    always_comb begin
      placed = SIGN_CONSTANT;
      if (!LAST_APART && LAST_NEGATE < P_W) begin
        placed[LAST_NEGATE] = negate[DIGITS-1];
      end
    end

    assign rows[DIGITS] = placed;
  end

  // The last negation carry gets a row of its own when it would land on the constant
  if (LAST_APART) begin : g_last_negate
    logic [P_W-1:0] placed;

    always_comb begin
      placed = '0;
      if (LAST_NEGATE < P_W) begin
        placed[LAST_NEGATE] = negate[DIGITS-1];
      end
    end

    assign rows[DIGITS+1] = placed;
  end

endmodule
