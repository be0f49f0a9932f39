// Tile result unit: barycentrics and the hit-return port
//
// Each lane's winners queue in two holding registers of their own. The unit
// serves the lanes round-robin: it runs the two barycentric dividers for 24
// steps (misses skip them) and moves the 128-bit record into the output
// register, which holds it on hr_data until hr_ready takes it. A hit takes 26
// cycles. Passes start at least 64 cycles apart but a short pass can end one
// cycle after a long one, so two winners of one lane can arrive back to back;
// two holding registers per lane cover that as long as hr_ready keeps up.
module dmm_result_unit
  import dmm_pkg::*;
#(
  parameter int LANES = LANES_PER_TILE
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [LANES-1:0]                  winner_valid,
  input  logic [LANES-1:0][7:0]             winner_ray_id,
  input  logic [LANES-1:0]                  winner_hit,
  input  logic [LANES-1:0][31:0]            winner_t,
  input  logic [LANES-1:0][31:0]            winner_base_id,
  input  logic [LANES-1:0][5:0]             winner_index,
  input  logic [LANES-1:0][DET_W-2:0]       winner_divisor,
  input  logic [LANES-1:0][1:0][DET_W-2:0]  winner_bary,

  output logic                              hr_valid,
  input  logic                              hr_ready,
  output logic [HIT_W-1:0]                  hr_data
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int D_W = DET_W - 1;

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    OFFER
  } state_t;

  // Holding registers, two per lane
  logic [LANES-1:0][1:0]            hold_valid_q;
  logic [LANES-1:0]                 write_slot_q;
  logic [LANES-1:0]                 read_slot_q;
  logic [LANES-1:0][1:0][7:0]       hold_ray_id_q;
  logic [LANES-1:0][1:0]            hold_hit_q;
  logic [LANES-1:0][1:0][31:0]      hold_t_q;
  logic [LANES-1:0][1:0][31:0]      hold_base_id_q;
  logic [LANES-1:0][1:0][5:0]       hold_index_q;
  logic [LANES-1:0][1:0][D_W-1:0]   hold_divisor_q;
  logic [LANES-1:0][1:0][1:0][D_W-1:0] hold_bary_q;

  state_t            state_q;
  logic [LANE_W-1:0] lane_q;
  logic [4:0]        step_count_q;
  logic              offer_taken;
  logic [LANES-1:0]  release_lane;
  logic [LANES-1:0]  waiting;
  logic              pending;
  logic [LANE_W-1:0] next_lane;

  assign offer_taken = (state_q == OFFER) & (~hr_valid | hr_ready);

  for (genvar l = 0; l < LANES; l++) begin : g_hold
    assign release_lane[l] = offer_taken & (lane_q == LANE_W'(l));
    assign waiting[l] = hold_valid_q[l][read_slot_q[l]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid_q[l] <= '0;
        write_slot_q[l] <= 1'b0;
        read_slot_q[l] <= 1'b0;
      end else begin
        if (release_lane[l]) begin
          hold_valid_q[l][read_slot_q[l]] <= 1'b0;
          read_slot_q[l] <= ~read_slot_q[l];
        end
        if (winner_valid[l]) begin
          hold_valid_q[l][write_slot_q[l]] <= 1'b1;
          write_slot_q[l] <= ~write_slot_q[l];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (winner_valid[l]) begin
        hold_ray_id_q[l][write_slot_q[l]] <= winner_ray_id[l];
        hold_hit_q[l][write_slot_q[l]] <= winner_hit[l];
        hold_t_q[l][write_slot_q[l]] <= winner_t[l];
        hold_base_id_q[l][write_slot_q[l]] <= winner_base_id[l];
        hold_index_q[l][write_slot_q[l]] <= winner_index[l];
        hold_divisor_q[l][write_slot_q[l]] <= winner_divisor[l];
        hold_bary_q[l][write_slot_q[l]] <= winner_bary[l];
      end
    end

    // A winner that finds both holding registers full would be lost
    always_ff @(posedge clk) begin
      if (rst_n && winner_valid[l]) begin
        assert (!hold_valid_q[l][write_slot_q[l]] || release_lane[l]);
      end
    end
  end

  // Round-robin from the lane after the one served last
  logic next_hit;

  always_comb begin
    pending = 1'b0;
    next_lane = lane_q;
    next_hit = 1'b0;
    for (int k = LANES; k >= 1; k--) begin
      for (int l = 0; l < LANES; l++) begin
        if (l == (int'(lane_q) + k) % LANES && waiting[l]) begin
          pending = 1'b1;
          next_lane = LANE_W'(l);
          next_hit = hold_hit_q[l][read_slot_q[l]];
        end
      end
    end
  end

  // Sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (pending) begin
            state_q <= next_hit ? DIVIDE : OFFER;
          end
        end
        DIVIDE: begin
          if (step_count_q == 5'd23) begin
            state_q <= OFFER;
          end
        end
        OFFER: begin
          if (offer_taken) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_q <= LANE_W'(LANES - 1);
    end else if (state_q == IDLE) begin
      lane_q <= next_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      step_count_q <= '0;
    end else if (state_q == DIVIDE) begin
      step_count_q <= step_count_q + 5'd1;
    end
  end

  // Head records of the lane being served and of the lane to serve next
  logic                  serve_hit;
  logic [7:0]            serve_ray_id;
  logic [31:0]           serve_t;
  logic [31:0]           serve_base_id;
  logic [5:0]            serve_index;
  logic [D_W-1:0]        serve_divisor;
  logic [1:0][D_W-1:0]   next_bary;

  always_comb begin
    serve_hit = 1'b0;
    serve_ray_id = '0;
    serve_t = '0;
    serve_base_id = '0;
    serve_index = '0;
    serve_divisor = '0;
    next_bary = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_q == LANE_W'(l)) begin
        serve_hit = hold_hit_q[l][read_slot_q[l]];
        serve_ray_id = hold_ray_id_q[l][read_slot_q[l]];
        serve_t = hold_t_q[l][read_slot_q[l]];
        serve_base_id = hold_base_id_q[l][read_slot_q[l]];
        serve_index = hold_index_q[l][read_slot_q[l]];
        serve_divisor = hold_divisor_q[l][read_slot_q[l]];
      end
      if (next_lane == LANE_W'(l)) begin
        next_bary = hold_bary_q[l][read_slot_q[l]];
      end
    end
  end

  // Barycentric dividers
  logic        divider_start;
  logic        divider_step;
  logic [23:0] u;
  logic [23:0] v;

  assign divider_start = (state_q == IDLE) & pending;
  assign divider_step = (state_q == DIVIDE);

  dmm_bary_divider #(
    .W(D_W)
  ) u_divide_u (
    .clk(clk),
    .start(divider_start),
    .step(divider_step),
    .dividend(next_bary[0]),
    .divisor(serve_divisor),
    .quotient_q(u)
  );

  dmm_bary_divider #(
    .W(D_W)
  ) u_divide_v (
    .clk(clk),
    .start(divider_start),
    .step(divider_step),
    .dividend(next_bary[1]),
    .divisor(serve_divisor),
    .quotient_q(v)
  );

  // Output register
  logic [HIT_W-1:0] record;

  always_comb begin
    record = '0;
    record[HIT_RAY_ID+:8] = serve_ray_id;
    record[HIT_FLAG] = serve_hit;
    record[HIT_T+:32] = serve_hit ? serve_t : FP32_INF;
    record[HIT_BASE_ID+:32] = serve_hit ? serve_base_id : 32'd0;
    record[HIT_INDEX+:6] = serve_hit ? serve_index : 6'd0;
    record[HIT_U+:24] = serve_hit ? u : 24'd0;
    record[HIT_V+:24] = serve_hit ? v : 24'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hr_valid <= 1'b0;
    end else if (offer_taken) begin
      hr_valid <= 1'b1;
    end else if (hr_ready) begin
      hr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_taken) begin
      hr_data <= record;
    end
  end

endmodule
