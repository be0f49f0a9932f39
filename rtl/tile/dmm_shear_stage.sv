// Translate and shear the three vertices of a stream word
//
// The vertices arrive already in (kx, ky, kz) order from the lane's stream
// register, and the shear digits come in one copy per vertex to keep their
// fanout low. Its first stage forms -sx*Pz and -sy*Pz as carry-save rows, with sx and sy already
// Booth coded in the active ray. The second adds Px*2^16, the rows' constant and
// the rounding half, and rounds to nearest even at 2^13. The third subtracts the
// sheared origin and holds each vertex in the form the edge trees take: X, 3X
// and the radix-8 digits of Y. Pass constants are taken when the pass's first
// word enters the stage that uses them (load_round, load_origin).
module dmm_shear_stage
  import dmm_pkg::*;
(
  input  logic                           clk,

  // Permuted vertices and active ray
  input  logic [9*16-1:0]                vertex,
  input  logic [2:0][1:0][8:0][2:1]      shear_select,
  input  logic [2:0][1:0][8:0]           shear_negate,
  input  logic [20:0]                    cx,
  input  logic [20:0]                    cy,
  input  logic                           load_round,
  input  logic                           load_origin,

  // Per vertex: X at 21:0, 3X at 45:22, Y digit selects at 77:46, Y digit signs at 85:78
  output logic [3*86-1:0]                sheared_q,
  output logic [2:0][15:0]               depth_q
);

  localparam int SUM_W = 35;
  localparam int VERTEX_W = 86;

  // Multiply
  logic [2:0][15:0]              px;
  logic [2:0][15:0]              py;
  logic [2:0][15:0]              pz;
  logic [1:0][SUM_W-1:0]         row_constant;
  logic [1:0][SUM_W-1:0]         round_constant;
  logic [2:0][1:0][1:0][SUM_W-1:0] shear_rows;

  logic [2:0][1:0][1:0][SUM_W-1:0] shear_rows_q;
  logic [2:0][15:0]              px_q;
  logic [2:0][15:0]              py_q;
  logic [2:0][15:0]              pz_q;

  for (genvar v = 0; v < 3; v++) begin : g_vertex
    assign px[v] = vertex[16*(3*v)+:16];
    assign py[v] = vertex[16*(3*v+1)+:16];
    assign pz[v] = vertex[16*(3*v+2)+:16];

    for (genvar s = 0; s < 2; s++) begin : g_shear
      logic [8:0][SUM_W-1:0] rows;

      dmm_booth_rows #(
        .A_W(16),
        .A_SIGNED(1),
        .DIGIT_BITS(2),
        .DIGITS(9),
        .P_W(SUM_W),
        .CONSTANT_INSIDE(0)
      ) u_rows (
        .a(pz[v]),
        .a_triple('0),
        .select(shear_select[v][s]),
        .negate(shear_negate[v][s]),
        .rows(rows)
      );

      dmm_csa_tree #(
        .IN_ROWS(9),
        .OUT_ROWS(2),
        .W(SUM_W)
      ) u_tree (
        .rows_in(rows),
        .rows_out(shear_rows[v][s])
      );
    end
  end

  // Row constants plus the rounding half
  for (genvar s = 0; s < 2; s++) begin : g_constant
    dmm_booth_constant #(
      .A_W(16),
      .A_SIGNED(1),
      .DIGIT_BITS(2),
      .DIGITS(9),
      .P_W(SUM_W)
    ) u_constant (
      .negate(shear_negate[0][s]),
      .constant_row(row_constant[s])
    );

    assign round_constant[s] = row_constant[s] + SUM_W'(1 << 12);
  end

  always_ff @(posedge clk) begin
    shear_rows_q <= shear_rows;
    px_q <= px;
    py_q <= py;
    pz_q <= pz;
  end

  // Add and round to nearest even
  logic [1:0][SUM_W-1:0]           round_constant_q;
  logic [2:0][1:0][SHEAR_W-1:0]    rounded;
  logic [2:0][1:0][SHEAR_W-1:0]    rounded_q;
  logic [2:0][15:0]                pz_round_q;

  always_ff @(posedge clk) begin
    if (load_round) begin
      round_constant_q <= round_constant;
    end
  end

  for (genvar v = 0; v < 3; v++) begin : g_round
    for (genvar s = 0; s < 2; s++) begin : g_axis
      logic [SUM_W-1:0] lateral;
      logic [SUM_W-1:0] total;
      logic             tie;

      assign lateral = (s == 0) ? {{(SUM_W - 32){px_q[v][15]}}, px_q[v], 16'd0} : {{(SUM_W - 32){py_q[v][15]}}, py_q[v], 16'd0};
      assign total = shear_rows_q[v][s][0] + shear_rows_q[v][s][1] + lateral + round_constant_q[s];
      assign tie = (total[12:0] == 13'd0);
      assign rounded[v][s] = {total[SUM_W-1:14], total[13] & ~tie};
    end
  end

  always_ff @(posedge clk) begin
    rounded_q <= rounded;
    pz_round_q <= pz_q;
  end

  // Subtract the sheared origin
  logic [SHEAR_W-1:0] cx_q;
  logic [SHEAR_W-1:0] cy_q;
  logic [SHEAR_W+1:0] cx_triple_q;

  always_ff @(posedge clk) begin
    if (load_origin) begin
      cx_q <= SHEAR_W'($signed(cx));
      cy_q <= SHEAR_W'($signed(cy));
      cx_triple_q <= (SHEAR_W + 2)'($signed(cx)) * (SHEAR_W + 2)'(3);
    end
  end

  logic [3*VERTEX_W-1:0] sheared;

  for (genvar v = 0; v < 3; v++) begin : g_origin
    logic [SHEAR_W-1:0]   x;
    logic [SHEAR_W-1:0]   y;
    logic [SHEAR_W+1:0]   x_wide;
    logic [SHEAR_W+1:0]   x_triple;
    logic [7:0][4:1]      y_select;
    logic [7:0]           y_negate;

    assign x = rounded_q[v][0] - cx_q;
    assign y = rounded_q[v][1] - cy_q;
    assign x_wide = (SHEAR_W + 2)'($signed(rounded_q[v][0]));
    assign x_triple = x_wide + (x_wide << 1) - cx_triple_q;

    dmm_booth_encode #(
      .B_W(SHEAR_W),
      .SIGNED(1),
      .DIGIT_BITS(3)
    ) u_encode (
      .b(y),
      .select(y_select),
      .negate(y_negate)
    );

    assign sheared[VERTEX_W*v+:VERTEX_W] = {y_negate, y_select, x_triple, x};
  end

  always_ff @(posedge clk) begin
    sheared_q <= sheared;
    depth_q <= pz_round_q;
  end

endmodule
