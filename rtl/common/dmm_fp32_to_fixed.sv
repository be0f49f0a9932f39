// FP32 to signed fixed point: round(value x 2^shift) to nearest even, saturated to WIDTH bits
//
// Stage 1 finds the right shift from the significand's lsb to the result's
// and the significand's trailing zeros. Stage 2 shifts, keeps the guard bit
// and takes sticky from the trailing zeros, so that it does not wait for the
// shifter. Stage 3 rounds and applies the sign in one add. A denormal or a
// NaN converts to zero and an infinity saturates.
module dmm_fp32_to_fixed #(
  parameter int WIDTH = 29
) (
  input  logic                    clk,
  input  logic [31:0]             value,
  input  logic signed [9:0]       shift,
  output logic signed [WIDTH-1:0] fixed
);

  // Significand field, with room above it when the result is wider than 25 bits
  localparam int HEAD = WIDTH > 25 ? WIDTH - 25 : 0;
  localparam int FIELD = 24 + HEAD;
  localparam int SPREAD = 2 * FIELD + 1;
  localparam logic signed [11:0] FIRST_OVERFLOW = 12'(HEAD + 24 - WIDTH);

  function automatic logic [4:0] trailing_zeros(input logic [23:0] bits);
    trailing_zeros = 5'd24;
    for (int k = 23; k >= 0; k--) begin
      if (bits[k]) begin
        trailing_zeros = 5'(k);
      end
    end
  endfunction

  logic                sign;
  logic [7:0]          exp;
  logic                normal;
  logic                infinite;
  logic [23:0]         mant;
  logic signed [11:0]  distance;
  logic                overflow;
  logic [5:0]          right;

  assign sign = value[31];
  assign exp = value[30:23];
  assign normal = exp != 8'd0 && exp != 8'hff;
  assign infinite = exp == 8'hff && value[22:0] == 23'd0;
  assign mant = normal ? {1'b1, value[22:0]} : 24'd0;

  // Right shift from the significand's lsb (weight 2^(exp-150)) to the result's
  assign distance = 12'(HEAD + 150) - {4'd0, exp} - {{2{shift[9]}}, shift};
  assign overflow = infinite || (normal && distance <= FIRST_OVERFLOW);

  // A negative distance is an overflow, or a NaN with no significand
  always_comb begin
    if (distance > 12'(FIELD + 1)) begin
      right = 6'(FIELD + 1);
    end else begin
      right = distance[5:0];
    end
  end

  // Stage 1 register
  logic               s1_sign;
  logic               s1_overflow;
  logic [23:0]        s1_mant;
  logic [5:0]         s1_right;
  logic [4:0]         s1_zeros;

  always_ff @(posedge clk) begin
    s1_sign <= sign;
    s1_overflow <= overflow;
    s1_mant <= mant;
    s1_right <= right;
    s1_zeros <= trailing_zeros(mant);
  end

  // Shift, guard and sticky. Significand bit i lands below the guard bit
  // when i + HEAD + 1 < right, so sticky is set when the trailing zeros are
  // fewer than that.
  logic [SPREAD-1:0]  spread;
  logic [WIDTH-2:0]   kept;
  logic               guard;
  logic               sticky;
  logic               round_up;

  assign spread = {s1_mant, {(SPREAD - 24){1'b0}}} >> s1_right;
  assign kept = (WIDTH - 1)'(spread >> (FIELD + 1));
  assign guard = spread[FIELD];
  assign sticky = {2'b00, s1_zeros} + 7'(HEAD + 1) < {1'b0, s1_right};
  assign round_up = guard & (sticky | kept[0]);

  // Stage 2 register
  logic               s2_sign;
  logic               s2_overflow;
  logic [WIDTH-2:0]   s2_kept;
  logic               s2_round_up;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_overflow <= s1_overflow;
    s2_kept <= kept;
    s2_round_up <= round_up;
  end

  // Round and negate in one add: -(k + r) = ~k + ~r
  logic [WIDTH-1:0] signed_sum;
  logic             high_limit;
  logic             low_limit;

  assign signed_sum = ({1'b0, s2_kept} ^ {WIDTH{s2_sign}}) + {{(WIDTH - 1){1'b0}}, s2_round_up ^ s2_sign};
  assign high_limit = ~s2_sign & (s2_overflow | (s2_round_up & &s2_kept));
  assign low_limit = s2_sign & s2_overflow;

  always_ff @(posedge clk) begin
    if (high_limit) begin
      fixed <= {1'b0, {(WIDTH - 1){1'b1}}};
    end else if (low_limit) begin
      fixed <= {1'b1, {(WIDTH - 1){1'b0}}};
    end else begin
      fixed <= signed_sum;
    end
  end

endmodule
