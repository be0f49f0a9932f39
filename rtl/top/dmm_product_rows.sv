// Registered product in carry-save form, left as OUT_ROWS rows for later stages to finish
//
// The multiplier b comes as its radix-4 Booth digits (dmm_booth_digits),
// registered by the caller, so that the rows start from flops. The Booth rows
// of a x b (or of -a x b with NEGATE, by flipping every digit's sign), their
// negation carries and one constant row are reduced by 3:2 counters until
// OUT_ROWS rows are left, and those rows are registered.
// They add up to the product plus CONSTANT modulo 2^P_W. Each Booth row has
// its sign bit inverted, and the matching correction is part of the constant
// row, so no row needs sign extension. Bits of the result rows that are
// constant whatever a and b are get no flop.
module dmm_product_rows #(
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter int P_W = 32,
  parameter bit NEGATE = 1'b0,
  parameter logic [P_W-1:0] CONSTANT = '0,
  parameter int OUT_ROWS = 4,
  localparam int DIGITS = (B_W + 1) / 2
) (
  input  logic                         clk,
  input  logic [A_W-1:0]               a,
  input  logic [DIGITS-1:0]            one,
  input  logic [DIGITS-1:0]            two,
  input  logic [DIGITS-1:0]            negate,
  output logic [OUT_ROWS-1:0][P_W-1:0] rows
);

  localparam int ROW_W = A_W + 2;
  localparam int ROWS = DIGITS + 2;

  // Sign corrections of every row, -2^(2i+ROW_W-1), with the caller's constant
  function automatic logic [P_W-1:0] fixed_row();
    logic [P_W-1:0] corrections;
    logic [P_W-1:0] weight;
    corrections = CONSTANT;
    for (int i = 0; i < DIGITS; i++) begin
      if (2 * i + ROW_W - 1 < P_W) begin
        weight = '0;
        weight[2*i+ROW_W-1] = 1'b1;
        corrections = corrections - weight;
      end
    end
    return corrections;
  endfunction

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
    while (count > OUT_ROWS) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam int LAST_ROWS = rows_after(LEVELS);

  // Which result bits depend on a and b, and the value of the others. The
  // rows are followed through the same counters as the logic below, a bit
  // being variable or a known 0 or 1.
  typedef logic [ROWS-1:0][P_W-1:0] row_set_t;

  function automatic row_set_t result_bits(input bit want_value);
    row_set_t variable;
    row_set_t value;
    row_set_t next_variable;
    row_set_t next_value;
    int       count;
    int       groups;
    int       zeros;
    int       ones;
    logic     in_variable;
    logic     in_value;

    variable = '0;
    value = '0;
    for (int i = 0; i < DIGITS; i++) begin
      for (int j = 0; j < ROW_W; j++) begin
        if (2 * i + j < P_W) begin
          variable[i][2*i+j] = 1'b1;
        end
      end
      if (2 * i < P_W) begin
        variable[DIGITS][2*i] = 1'b1;
      end
    end
    value[DIGITS+1] = fixed_row();

    count = ROWS;
    while (count > OUT_ROWS) begin
      groups = count / 3;
      next_variable = '0;
      next_value = '0;
      for (int g = 0; g < groups; g++) begin
        for (int k = 0; k < P_W; k++) begin
          zeros = 0;
          ones = 0;
          for (int m = 0; m < 3; m++) begin
            in_variable = variable[3*g+m][k];
            in_value = value[3*g+m][k];
            next_variable[2*g][k] = next_variable[2*g][k] | in_variable;
            next_value[2*g][k] = next_value[2*g][k] ^ in_value;
            if (!in_variable && !in_value) begin
              zeros++;
            end
            if (!in_variable && in_value) begin
              ones++;
            end
          end
          if (k < P_W - 1) begin
            next_variable[2*g+1][k+1] = zeros < 2 && ones < 2;
            next_value[2*g+1][k+1] = ones >= 2;
          end
        end
      end
      for (int r = 0; r < count % 3; r++) begin
        next_variable[2*groups+r] = variable[3*groups+r];
        next_value[2*groups+r] = value[3*groups+r];
      end
      count = 2 * groups + count % 3;
      variable = next_variable;
      value = next_value;
    end

    return want_value ? value : variable;
  endfunction

  localparam row_set_t VARIABLE = result_bits(1'b0);
  localparam row_set_t VALUE = result_bits(1'b1);

  logic [ROW_W-1:0] a_ext;

  assign a_ext = {{2{a[A_W-1]}}, a};

  // Booth rows, negation carries and the constant row
  logic [ROWS-1:0][P_W-1:0] booth_rows;
  logic [P_W-1:0]           carry_row;

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic             flip;
    logic [ROW_W-1:0] magnitude;
    logic [ROW_W-1:0] partial;
    logic [P_W-1:0]   placed;

    assign flip = negate[i] ^ NEGATE;
    assign magnitude = ({ROW_W{one[i]}} & a_ext) | ({ROW_W{two[i]}} & {a_ext[ROW_W-2:0], 1'b0});
    assign partial = magnitude ^ {~flip, {(ROW_W - 1){flip}}};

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

  always_comb begin
    carry_row = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (2 * i < P_W) begin
        carry_row[2*i] = negate[i] ^ NEGATE;
      end
    end
  end

  assign booth_rows[DIGITS] = carry_row;
  assign booth_rows[DIGITS+1] = fixed_row();

  // 3:2 levels
  // The bits of the reduced rows that are always constant have no load.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [OUT_ROWS-1:0][P_W-1:0] reduced;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int LEVEL_IN = rows_after(level);
    localparam int LEVEL_OUT = rows_after(level + 1);
    localparam int GROUPS = LEVEL_IN / 3;

    logic [LEVEL_IN-1:0][P_W-1:0]  level_in;
    logic [LEVEL_OUT-1:0][P_W-1:0] level_out;

    if (level == 0) begin : g_first
      assign level_in = booth_rows;
    end else begin : g_next
      assign level_in = g_level[level-1].level_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_counter
      logic [P_W-1:0] x;
      logic [P_W-1:0] y;
      logic [P_W-1:0] z;
      logic [P_W-2:0] majority;

      assign x = level_in[3*g];
      assign y = level_in[3*g+1];
      assign z = level_in[3*g+2];
      assign majority = (x[P_W-2:0] & y[P_W-2:0]) | (x[P_W-2:0] & z[P_W-2:0]) | (y[P_W-2:0] & z[P_W-2:0]);
      assign level_out[2*g] = x ^ y ^ z;
      assign level_out[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < LEVEL_IN % 3; r++) begin : g_pass
      assign level_out[2*GROUPS+r] = level_in[3*GROUPS+r];
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_reduced
    if (r >= LAST_ROWS) begin : g_empty
      assign reduced[r] = '0;
    end else if (LEVELS == 0) begin : g_booth
      assign reduced[r] = booth_rows[r];
    end else begin : g_tree
      assign reduced[r] = g_level[LEVELS-1].level_out[r];
    end
  end

  // Result register, variable bits only
  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_row
    for (genvar k = 0; k < P_W; k++) begin : g_bit
      if (r < LAST_ROWS && VARIABLE[r][k]) begin : g_flop
        logic held;

        always_ff @(posedge clk) begin
          held <= reduced[r][k];
        end

        assign rows[r][k] = held;
      end else begin : g_fixed
        assign rows[r][k] = r < LAST_ROWS ? VALUE[r][k] : 1'b0;
      end
    end
  end

endmodule
