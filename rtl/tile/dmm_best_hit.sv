// Hit test and the lane's best hit for the pass
//
// A candidate is a hit when t is finite and tmin <= t <= tmax in FP32 order.
// The first hit with the least t is kept, so ties go to the lower index. When
// the pass's last word has been compared, the kept record is offered to the
// result unit for one cycle; with winner_hit low its other fields are stale and
// the result unit sends a miss.
module dmm_best_hit
  import dmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  valid,
  input  logic                  first,
  input  logic                  last,
  input  logic [5:0]            index,
  input  logic                  candidate,
  input  logic [31:0]           t,
  input  logic                  t_finite,
  input  logic [DET_W-2:0]      divisor,
  input  logic [1:0][DET_W-2:0] bary,

  input  logic                  active,
  input  logic [7:0]            ray_id,
  input  logic [31:0]           base_id,
  input  logic [31:0]           t_min,
  input  logic [31:0]           t_max,
  input  logic                  load_pass,

  output logic                  winner_valid_q,
  output logic [7:0]            winner_ray_id,
  output logic                  winner_hit,
  output logic [31:0]           winner_t,
  output logic [31:0]           winner_base_id,
  output logic [5:0]            winner_index,
  output logic [DET_W-2:0]      winner_divisor,
  output logic [1:0][DET_W-2:0] winner_bary
);

  // Unsigned keys in FP32 order, with denormals read as zero and -0 as +0
  function automatic logic [31:0] order_key(input logic [31:0] value);
    logic [31:0] canonical;
    canonical = (value[30:23] == 8'd0) ? 32'd0 : value;
    return canonical[31] ? ~canonical : {1'b1, canonical[30:0]};
  endfunction

  function automatic logic is_nan(input logic [30:0] value);
    return (value[30:23] == 8'hff) && (value[22:0] != 23'd0);
  endfunction

  // Pass constants
  logic        active_q;
  logic [7:0]  ray_id_q;
  logic [31:0] base_id_q;
  logic [31:0] t_min_key_q;
  logic [31:0] t_max_key_q;
  logic        range_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (load_pass) begin
      active_q <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pass) begin
      ray_id_q <= ray_id;
      base_id_q <= base_id;
      t_min_key_q <= order_key(t_min);
      t_max_key_q <= order_key(t_max);
      range_valid_q <= ~is_nan(t_min[30:0]) & ~is_nan(t_max[30:0]);
    end
  end

  // Compare
  logic [31:0] t_key;
  logic        hit;
  logic        fresh;
  logic        better;

  logic        best_hit_q;
  logic [31:0] best_t_q;
  logic [5:0]  best_index_q;
  logic [DET_W-2:0]      best_divisor_q;
  logic [1:0][DET_W-2:0] best_bary_q;
  logic [7:0]  best_ray_id_q;
  logic [31:0] best_base_id_q;

  assign t_key = order_key(t);
  assign hit = valid & candidate & t_finite & range_valid_q & (t_key >= t_min_key_q) & (t_key <= t_max_key_q);
  assign fresh = valid & first;
  assign better = hit & (fresh | ~best_hit_q | (t_key < order_key(best_t_q)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_hit_q <= 1'b0;
      winner_valid_q <= 1'b0;
    end else begin
      if (fresh | hit) begin
        best_hit_q <= hit | (best_hit_q & ~fresh);
      end
      winner_valid_q <= valid & last & active_q;
    end
  end

  always_ff @(posedge clk) begin
    if (better) begin
      best_t_q <= t;
      best_index_q <= index;
      best_divisor_q <= divisor;
      best_bary_q <= bary;
    end
    if (fresh) begin
      best_ray_id_q <= ray_id_q;
      best_base_id_q <= base_id_q;
    end
  end

  // Offered record
  assign winner_ray_id = best_ray_id_q;
  assign winner_hit = best_hit_q;
  assign winner_t = best_t_q;
  assign winner_base_id = best_base_id_q;
  assign winner_index = best_index_q;
  assign winner_divisor = best_divisor_q;
  assign winner_bary = best_bary_q;

endmodule
