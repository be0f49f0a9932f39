// Sheared origin: round((axis x 2^16 - shear x depth) / 2^17) to nearest even, saturated to 21 bits
module dmm_origin_shear (
  input  logic               clk,
  input  logic signed [28:0] axis,
  input  logic signed [28:0] depth,
  input  logic signed [17:0] shear,
  output logic signed [20:0] sheared
);

  // Product tree, the shorter operand Booth-recoded
  logic [46:0] product_sum;
  logic [46:0] product_carry;

  dmm_mul_csa #(
    .A_W    (29),
    .B_W    (18),
    .SIGNED (1'b1)
  ) u_product (
    .a     (depth),
    .b     (shear),
    .sum   (product_sum),
    .carry (product_carry)
  );

  logic [46:0] s1_sum;
  logic [46:0] s1_carry;
  logic [28:0] s1_axis;

  always_ff @(posedge clk) begin
    s1_sum <= product_sum;
    s1_carry <= product_carry;
    s1_axis <= axis;
  end

  // Difference, exact in 47 bits because |axis x 2^16 - shear x depth| < 2^46
  logic [46:0] s2_difference;

  always_ff @(posedge clk) begin
    s2_difference <= {{2{s1_axis[28]}}, s1_axis, 16'd0} - s1_sum - s1_carry;
  end

  // Round off 17 bits and saturate
  logic [29:0] truncated;
  logic        round_up;
  logic [30:0] rounded;

  assign truncated = s2_difference[46:17];
  assign round_up = s2_difference[16] & ((|s2_difference[15:0]) | truncated[0]);
  assign rounded = {truncated[29], truncated} + {30'd0, round_up};

  always_ff @(posedge clk) begin
    if (!rounded[30] && rounded[29:20] != 10'd0) begin
      sheared <= 21'h0f_ffff;
    end else if (rounded[30] && rounded[29:20] != 10'h3ff) begin
      sheared <= 21'h10_0000;
    end else begin
      sheared <= rounded[20:0];
    end
  end

endmodule
