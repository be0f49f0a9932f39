// Inside test, determinant and depth numerator
//
// The first stage adds U+V+W into the determinant, tests the edge signs and starts the
// numerator U*ZA + V*ZB + W*ZC: three radix-4 Booth trees over the Z digits,
// reduced together to ten rows. The second reduces them to three rows and takes
// the magnitudes of the determinant and of V and W, which share its sign for
// every candidate. The third adds the numerator and counts the determinant's
// leading zeros for the divider.
module dmm_depth_stage
  import dmm_pkg::*;
(
  input  logic                      clk,

  input  logic [3*EDGE_W-1:0]       edge_values,
  input  logic [2:0][14:0][2:1]     z_select,
  input  logic [2:0][14:0]          z_negate,

  output logic [NUM_W-1:0]          numerator_q,
  output logic [DET_W-2:0]          det_abs_q,
  output logic [5:0]                det_zeros_q,
  output logic                      det_negative_q,
  output logic                      candidate_q,
  output logic [1:0][EDGE_W-2:0]    bary_q
);

  localparam int WIDE_ROWS = 10;
  localparam int NARROW_ROWS = 3;

  // Determinant, signs, numerator rows
  logic [EDGE_W-1:0]                 u;
  logic [EDGE_W-1:0]                 v;
  logic [EDGE_W-1:0]                 w;
  logic [DET_W-1:0]                  det;
  logic                              covers;
  logic [3*16-1:0][NUM_W-1:0]        numerator_rows;
  logic [WIDE_ROWS-1:0][NUM_W-1:0]   wide_rows;

  assign u = edge_values[0+:EDGE_W];
  assign v = edge_values[EDGE_W+:EDGE_W];
  assign w = edge_values[2*EDGE_W+:EDGE_W];
  assign det = DET_W'($signed(u)) + DET_W'($signed(v)) + DET_W'($signed(w));

  // A zero edge counts as inside on either side
  logic all_nonnegative;
  logic all_nonpositive;

  assign all_nonnegative = ~u[EDGE_W-1] & ~v[EDGE_W-1] & ~w[EDGE_W-1];
  assign all_nonpositive = (u[EDGE_W-1] | (u == '0)) & (v[EDGE_W-1] | (v == '0)) & (w[EDGE_W-1] | (w == '0));
  assign covers = all_nonnegative | all_nonpositive;

  for (genvar k = 0; k < 3; k++) begin : g_product
    dmm_booth_rows #(
      .A_W(EDGE_W),
      .A_SIGNED(1),
      .DIGIT_BITS(2),
      .DIGITS(15),
      .P_W(NUM_W),
      .CONSTANT_INSIDE(1)
    ) u_rows (
      .a(edge_values[EDGE_W*k+:EDGE_W]),
      .a_triple('0),
      .select(z_select[k]),
      .negate(z_negate[k]),
      .rows(numerator_rows[16*k+:16])
    );
  end

  dmm_csa_tree #(
    .IN_ROWS(48),
    .OUT_ROWS(WIDE_ROWS),
    .W(NUM_W)
  ) u_wide_tree (
    .rows_in(numerator_rows),
    .rows_out(wide_rows)
  );

  logic [DET_W-1:0]                det_q;
  logic                            covers_q;
  logic [WIDE_ROWS-1:0][NUM_W-1:0] wide_rows_q;
  logic [1:0][EDGE_W-1:0]          edge_vw_q;

  always_ff @(posedge clk) begin
    det_q <= det;
    covers_q <= covers;
    wide_rows_q <= wide_rows;
    edge_vw_q <= {w, v};
  end

  // Numerator rows, magnitudes
  logic [NARROW_ROWS-1:0][NUM_W-1:0] narrow_rows;
  logic                              det_negative;
  logic [DET_W-2:0]                  det_abs;
  logic [1:0][EDGE_W-2:0]            vw_abs;

  dmm_csa_tree #(
    .IN_ROWS(WIDE_ROWS),
    .OUT_ROWS(NARROW_ROWS),
    .W(NUM_W)
  ) u_narrow_tree (
    .rows_in(wide_rows_q),
    .rows_out(narrow_rows)
  );

  assign det_negative = det_q[DET_W-1];
  // Magnitudes stay below 2^45 and 2^43, so the top bit is dropped
  assign det_abs = det_negative ? (DET_W - 1)'(-det_q) : det_q[DET_W-2:0];
  assign vw_abs[0] = det_negative ? (EDGE_W - 1)'(-edge_vw_q[0]) : edge_vw_q[0][EDGE_W-2:0];
  assign vw_abs[1] = det_negative ? (EDGE_W - 1)'(-edge_vw_q[1]) : edge_vw_q[1][EDGE_W-2:0];

  logic [NARROW_ROWS-1:0][NUM_W-1:0] narrow_rows_q;
  logic [DET_W-2:0]                  det_abs_s7_q;
  logic                              det_negative_s7_q;
  logic                              candidate_s7_q;
  logic [1:0][EDGE_W-2:0]            bary_s7_q;

  always_ff @(posedge clk) begin
    narrow_rows_q <= narrow_rows;
    det_abs_s7_q <= det_abs;
    det_negative_s7_q <= det_negative;
    candidate_s7_q <= covers_q & (det_q != '0);
    bary_s7_q <= vw_abs;
  end

  // Numerator, determinant leading zeros
  logic [NUM_W-1:0] numerator;
  logic [5:0]       det_zeros;

  assign numerator = narrow_rows_q[0] + narrow_rows_q[1] + narrow_rows_q[2];

  dmm_leading_zeros #(
    .W(DET_W - 1),
    .COUNT_W(6)
  ) u_det_zeros (
    .value(det_abs_s7_q),
    .count(det_zeros)
  );

  always_ff @(posedge clk) begin
    numerator_q <= numerator;
    det_abs_q <= det_abs_s7_q;
    det_zeros_q <= det_zeros;
    det_negative_q <= det_negative_s7_q;
    candidate_q <= candidate_s7_q;
    bary_q <= bary_s7_q;
  end

endmodule
