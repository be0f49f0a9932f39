// One ray lane: tests its active ray against every stream word of a pass
//
// A ray is loaded into the shadow register and becomes the active ray while
// the pass's first word is in the lane's copy of the stream register, so the
// next pass's ray can be loaded while this one is tested. Stage 1 puts the
// vertices in the ray's (kx, ky, kz) order, and words then flow through a
// fixed 29-stage pipeline; a control pipeline carries valid, first, last and
// the index beside the data. Pass constants are copied into each stage that
// needs them when the first word reaches it, because the previous pass's words
// are still in the later stages. After the pass's last word the lane offers
// its best hit (or a miss) to the result unit for one cycle.
module dmm_lane
  import dmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [STREAM_W-1:0]   st_in,
  input  logic                  load_valid,
  input  logic [LOAD_W-1:0]     load_data,

  output logic                  winner_valid,
  output logic [7:0]            winner_ray_id,
  output logic                  winner_hit,
  output logic [31:0]           winner_t,
  output logic [31:0]           winner_base_id,
  output logic [5:0]            winner_index,
  output logic [DET_W-2:0]      winner_divisor,
  output logic [1:0][DET_W-2:0] winner_bary
);

  localparam int DEPTH = 28;

  // Lane copy of the stream register
  logic [STREAM_W-1:0] stream_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_q[ST_VALID] <= 1'b0;
    end else begin
      stream_q[ST_VALID] <= st_in[ST_VALID];
    end
  end

  always_ff @(posedge clk) begin
    stream_q[STREAM_W-1:ST_VALID+1] <= st_in[STREAM_W-1:ST_VALID+1];
  end

  // Control pipeline, stage 0 being the stream register
  logic [DEPTH:0]      valid_pipe;
  logic [DEPTH:0]      first_pipe;
  logic [DEPTH:0]      last_pipe;
  logic [DEPTH:0][5:0] index_pipe;
  logic [DEPTH:0]      pass_first;

  assign valid_pipe[0] = stream_q[ST_VALID];
  assign first_pipe[0] = stream_q[ST_FIRST];
  assign last_pipe[0] = stream_q[ST_LAST];
  assign index_pipe[0] = stream_q[ST_INDEX+:6];
  assign pass_first = valid_pipe & first_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe[DEPTH:1] <= '0;
    end else begin
      valid_pipe[DEPTH:1] <= valid_pipe[DEPTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    first_pipe[DEPTH:1] <= first_pipe[DEPTH-1:0];
    last_pipe[DEPTH:1] <= last_pipe[DEPTH-1:0];
    index_pipe[DEPTH:1] <= index_pipe[DEPTH-1:0];
  end

  // Shadow ray
  logic [LOAD_W-1:0] shadow_q;
  logic              shadow_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid_q <= 1'b0;
    end else if (load_valid) begin
      shadow_valid_q <= 1'b1;
    end else if (pass_first[0]) begin
      shadow_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      shadow_q <= load_data;
    end
  end

  // sx and sy are kept as Booth digits of -sx and -sy for the shear trees, one
  // copy per vertex
  logic [1:0][8:0][2:1] shear_select;
  logic [1:0][8:0]      shear_digit_negative;

  dmm_booth_encode #(
    .B_W(18),
    .SIGNED(1),
    .DIGIT_BITS(2)
  ) u_encode_sx (
    .b(shadow_q[LD_SX+:18]),
    .select(shear_select[0]),
    .negate(shear_digit_negative[0])
  );

  dmm_booth_encode #(
    .B_W(18),
    .SIGNED(1),
    .DIGIT_BITS(2)
  ) u_encode_sy (
    .b(shadow_q[LD_SY+:18]),
    .select(shear_select[1]),
    .negate(shear_digit_negative[1])
  );

  // Active ray, copied while the first word is in the stream register. The
  // next load arrives no earlier than the cycle after that, so the shadow
  // still holds this pass's ray.
  logic                      active_q;
  logic [7:0]                ray_id_q;
  logic [1:0]                kx_q;
  logic [1:0]                ky_q;
  logic [1:0]                kz_q;
  logic [2:0][1:0][8:0][2:1] shear_select_q;
  logic [2:0][1:0][8:0]      shear_negate_q;
  logic [20:0]               cx_q;
  logic [20:0]               cy_q;
  logic [28:0]               oz_q;
  logic [31:0]               lz_q;
  logic [31:0]               t_min_q;
  logic [31:0]               t_max_q;
  logic [31:0]               pass_base_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (pass_first[0]) begin
      active_q <= shadow_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_first[0]) begin
      ray_id_q <= shadow_q[LD_RAY_ID+:8];
      kx_q <= shadow_q[LD_KX+:2];
      ky_q <= shadow_q[LD_KY+:2];
      kz_q <= shadow_q[LD_KZ+:2];
      shear_select_q <= {3{shear_select}};
      shear_negate_q <= {3{~shear_digit_negative}};
      cx_q <= shadow_q[LD_CX+:21];
      cy_q <= shadow_q[LD_CY+:21];
      oz_q <= shadow_q[LD_OZ+:29];
      lz_q <= shadow_q[LD_LZ+:32];
      t_min_q <= shadow_q[LD_TMIN+:32];
      t_max_q <= shadow_q[LD_TMAX+:32];
      pass_base_id_q <= stream_q[ST_BASE_ID+:32];
    end
  end

  // Stage 1: vertices in (kx, ky, kz) order, with the shadow ray's axes for a
  // pass's first word
  logic [1:0]      kx_word;
  logic [1:0]      ky_word;
  logic [1:0]      kz_word;
  logic [9*16-1:0] permuted;
  logic [9*16-1:0] permuted_q;

  assign kx_word = pass_first[0] ? shadow_q[LD_KX+:2] : kx_q;
  assign ky_word = pass_first[0] ? shadow_q[LD_KY+:2] : ky_q;
  assign kz_word = pass_first[0] ? shadow_q[LD_KZ+:2] : kz_q;

  // Axis code 3 is not used by the loader and reads as x
  function automatic logic [15:0] axis(input logic [9*16-1:0] word, input int v, input logic [1:0] k);
    logic [15:0] value;
    case (k)
      2'd1: value = word[16*(3*v+1)+:16];
      2'd2: value = word[16*(3*v+2)+:16];
      default: value = word[16*(3*v)+:16];
    endcase
    return value;
  endfunction

  for (genvar v = 0; v < 3; v++) begin : g_permute
    assign permuted[16*(3*v)+:16] = axis(stream_q[ST_VERTEX+:9*16], v, kx_word);
    assign permuted[16*(3*v+1)+:16] = axis(stream_q[ST_VERTEX+:9*16], v, ky_word);
    assign permuted[16*(3*v+2)+:16] = axis(stream_q[ST_VERTEX+:9*16], v, kz_word);
  end

  always_ff @(posedge clk) begin
    permuted_q <= permuted;
  end

  // Stages 2 to 4
  logic [3*86-1:0]  sheared;
  logic [2:0][15:0] sheared_depth;

  dmm_shear_stage u_shear (
    .clk(clk),
    .vertex(permuted_q),
    .shear_select(shear_select_q),
    .shear_negate(shear_negate_q),
    .cx(cx_q),
    .cy(cy_q),
    .load_round(pass_first[1]),
    .load_origin(pass_first[2]),
    .sheared_q(sheared),
    .depth_q(sheared_depth)
  );

  // Stages 5 and 6
  logic [3*EDGE_W-1:0]   edge_values;
  logic [2:0][14:0][2:1] z_select;
  logic [2:0][14:0]      z_negate;

  dmm_edge_stage u_edge (
    .clk(clk),
    .sheared(sheared),
    .depth(sheared_depth),
    .oz(oz_q),
    .load_depth(pass_first[4]),
    .edge_q(edge_values),
    .z_select_q(z_select),
    .z_negate_q(z_negate)
  );

  // Stages 7 to 9
  logic [NUM_W-1:0]       numerator;
  logic [DET_W-2:0]       det_abs;
  logic [5:0]             det_zeros;
  logic                   det_negative;
  logic                   depth_candidate;
  logic [1:0][EDGE_W-2:0] depth_bary;

  dmm_depth_stage u_depth (
    .clk(clk),
    .edge_values(edge_values),
    .z_select(z_select),
    .z_negate(z_negate),
    .numerator_q(numerator),
    .det_abs_q(det_abs),
    .det_zeros_q(det_zeros),
    .det_negative_q(det_negative),
    .candidate_q(depth_candidate),
    .bary_q(depth_bary)
  );

  // Stages 10 to 25
  logic                   q_negative;
  logic                   q_zero;
  logic [7:0]             q_exponent;
  logic [23:0]            q_mantissa;
  logic                   q_round_up;
  logic                   quotient_candidate;
  logic [DET_W-2:0]       divisor;
  logic [1:0][DET_W-2:0]  quotient_bary;

  dmm_divider u_divider (
    .clk(clk),
    .numerator(numerator),
    .det_abs(det_abs),
    .det_zeros(det_zeros),
    .det_negative(det_negative),
    .candidate(depth_candidate),
    .bary(depth_bary),
    .q_negative_q(q_negative),
    .q_zero_q(q_zero),
    .q_exponent_q(q_exponent),
    .q_mantissa_q(q_mantissa),
    .q_round_up_q(q_round_up),
    .candidate_q(quotient_candidate),
    .divisor_q(divisor),
    .bary_q(quotient_bary)
  );

  // Stages 26 to 28
  localparam int PAYLOAD_W = 1 + 3 * (DET_W - 1);

  logic [31:0]            t;
  logic                   t_finite;
  logic [PAYLOAD_W-1:0]   t_payload;
  logic                   t_candidate;
  logic [DET_W-2:0]       t_divisor;
  logic [1:0][DET_W-2:0]  t_bary;

  dmm_fp_multiply #(
    .PAYLOAD_W(PAYLOAD_W)
  ) u_multiply (
    .clk(clk),
    .q_negative(q_negative),
    .q_zero(q_zero),
    .q_exponent(q_exponent),
    .q_mantissa(q_mantissa),
    .q_round_up(q_round_up),
    .payload({quotient_candidate, divisor, quotient_bary}),
    .lz(lz_q),
    .load_product(pass_first[24]),
    .load_round(pass_first[26]),
    .t_q(t),
    .t_finite_q(t_finite),
    .payload_q(t_payload)
  );

  assign {t_candidate, t_divisor, t_bary} = t_payload;

  // Stage 29
  dmm_best_hit u_best (
    .clk(clk),
    .rst_n(rst_n),
    .valid(valid_pipe[DEPTH]),
    .first(first_pipe[DEPTH]),
    .last(last_pipe[DEPTH]),
    .index(index_pipe[DEPTH]),
    .candidate(t_candidate),
    .t(t),
    .t_finite(t_finite),
    .divisor(t_divisor),
    .bary(t_bary),
    .active(active_q),
    .ray_id(ray_id_q),
    .base_id(pass_base_id_q),
    .t_min(t_min_q),
    .t_max(t_max_q),
    .load_pass(pass_first[DEPTH-1]),
    .winner_valid_q(winner_valid),
    .winner_ray_id(winner_ray_id),
    .winner_hit(winner_hit),
    .winner_t(winner_t),
    .winner_base_id(winner_base_id),
    .winner_index(winner_index),
    .winner_divisor(winner_divisor),
    .winner_bary(winner_bary)
  );

endmodule
