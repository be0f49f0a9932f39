// Sheared origin: round((axis x 2^16 - shear x depth) / 2^17) to nearest even, saturated to 21 bits
//
// The shear comes as its registered radix-4 Booth digits. Half a unit of the result (2^16) is added with the product, so the sum
// shifted right by 17 is rounded half up; a sum whose low 17 bits are zero
// was a tie, and clearing the lsb then rounds it to even.
module dmm_origin_shear (
  input  logic               clk,
  input  logic signed [28:0] axis,
  input  logic signed [28:0] depth,
  input  logic [8:0]         shear_one,
  input  logic [8:0]         shear_two,
  input  logic [8:0]         shear_negate,
  output logic signed [20:0] sheared
);

  function automatic logic [1:0][46:0] add3(input logic [46:0] x, input logic [46:0] y, input logic [46:0] z);
    add3[0] = x ^ y ^ z;
    add3[1] = {(x[45:0] & y[45:0]) | (x[45:0] & z[45:0]) | (y[45:0] & z[45:0]), 1'b0};
  endfunction

  // Stage 1: 2^16 - shear x depth as four rows
  logic [3:0][46:0] s1_rows;
  logic [28:0]      s1_axis;

  dmm_product_rows #(
    .A_W      (29),
    .B_W      (18),
    .P_W      (47),
    .NEGATE   (1'b1),
    .CONSTANT (47'h1_0000),
    .OUT_ROWS (4)
  ) u_product (
    .clk    (clk),
    .a      (depth),
    .one    (shear_one),
    .two    (shear_two),
    .negate (shear_negate),
    .rows   (s1_rows)
  );

  always_ff @(posedge clk) begin
    s1_axis <= axis;
  end

  // Stage 2: with axis x 2^16, two rows; exact in 47 bits because
  // |axis x 2^16 - shear x depth| < 2^46
  logic [46:0]      axis_row;
  logic [1:0][46:0] first;
  logic [1:0][46:0] second;
  logic [1:0][46:0] s2_rows;

  assign axis_row = {{2{s1_axis[28]}}, s1_axis, 16'd0};
  assign first = add3(s1_rows[0], s1_rows[1], s1_rows[2]);
  assign second = add3(first[0], first[1], s1_rows[3]);

  always_ff @(posedge clk) begin
    s2_rows <= add3(second[0], second[1], axis_row);
  end

  // Stage 3: sum, and whether it was a tie
  logic [46:0] total;
  logic [29:0] rounded;
  logic        tie;

  assign total = s2_rows[0] + s2_rows[1];

  always_ff @(posedge clk) begin
    rounded <= total[46:17];
    tie <= total[16:0] == 17'd0;
  end

  // Stage 4: tie to even and saturation
  always_ff @(posedge clk) begin
    if (!rounded[29] && rounded[28:20] != 9'd0) begin
      sheared <= 21'h0f_ffff;
    end else if (rounded[29] && rounded[28:20] != 9'h1ff) begin
      sheared <= 21'h10_0000;
    end else begin
      sheared <= {rounded[20:1], rounded[0] & ~tie};
    end
  end

endmodule
