// FP32 to signed fixed point: round(value x 2^shift) to nearest even, saturated to WIDTH bits
//
// Stage 1 shifts the significand right by the distance from its lsb to the
// result's lsb and keeps guard and sticky; stage 2 rounds and applies the
// sign in one add. A denormal or a NaN converts to zero and an infinity
// saturates.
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

  logic                sign;
  logic [7:0]          exp;
  logic                normal;
  logic                infinite;
  logic [23:0]         mant;
  logic signed [11:0]  distance;
  logic                overflow;
  logic [5:0]          right;
  logic [SPREAD-1:0]   spread;
  logic [WIDTH-2:0]    kept;
  logic                guard;
  logic                sticky;
  logic                round_up;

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

  assign spread = {mant, {(SPREAD - 24){1'b0}}} >> right;
  assign kept = (WIDTH - 1)'(spread >> (FIELD + 1));
  assign guard = spread[FIELD];
  assign sticky = |spread[FIELD-1:0];
  assign round_up = guard & (sticky | kept[0]);

  // Stage 1 register
  logic               s1_sign;
  logic               s1_overflow;
  logic [WIDTH-2:0]   s1_kept;
  logic               s1_round_up;

  always_ff @(posedge clk) begin
    s1_sign <= sign;
    s1_overflow <= overflow;
    s1_kept <= kept;
    s1_round_up <= round_up;
  end

  // Round and negate in one add: -(k + r) = ~k + ~r
  logic [WIDTH-1:0] signed_sum;
  logic             high_limit;
  logic             low_limit;

  assign signed_sum = ({1'b0, s1_kept} ^ {WIDTH{s1_sign}}) + {{(WIDTH - 1){1'b0}}, s1_round_up ^ s1_sign};
  assign high_limit = ~s1_sign & (s1_overflow | (s1_round_up & &s1_kept));
  assign low_limit = s1_sign & s1_overflow;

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
