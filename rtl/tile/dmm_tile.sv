// Intersection tile: stream register, ray lanes and the result unit
//
// The stream word is registered once per cycle and forwarded unchanged on
// st_out. Each lane registers its own copy of the word in the same cycle, so
// st_in drives only registers and no copy fans out to more than one lane. A
// lane's ray arrives on the load port into its shadow register; the lanes'
// winners go to the shared result unit, which returns one 128-bit record per
// lane and pass on the hit-return port.
module dmm_tile
  import dmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [STREAM_W-1:0] st_in,
  output logic [STREAM_W-1:0] st_out,

  input  logic                ld_valid,
  input  logic                ld_lane,
  input  logic [LOAD_W-1:0]   ld_data,

  output logic                hr_valid,
  input  logic                hr_ready,
  output logic [HIT_W-1:0]    hr_data,

  // verilator lint_off UNUSEDSIGNAL
  input  logic                scan_en,
  input  logic                scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                scan_out
);

  localparam int LANES = LANES_PER_TILE;

  // Forwarding copy of the stream register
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

  assign st_out = stream_q;

  // Lanes
  logic [LANES-1:0]                 winner_valid;
  logic [LANES-1:0][7:0]            winner_ray_id;
  logic [LANES-1:0]                 winner_hit;
  logic [LANES-1:0][31:0]           winner_t;
  logic [LANES-1:0][31:0]           winner_base_id;
  logic [LANES-1:0][5:0]            winner_index;
  logic [LANES-1:0][DET_W-2:0]      winner_divisor;
  logic [LANES-1:0][1:0][DET_W-2:0] winner_bary;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dmm_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .st_in(st_in),
      .load_valid(ld_valid & (ld_lane == 1'(l))),
      .load_data(ld_data),
      .winner_valid(winner_valid[l]),
      .winner_ray_id(winner_ray_id[l]),
      .winner_hit(winner_hit[l]),
      .winner_t(winner_t[l]),
      .winner_base_id(winner_base_id[l]),
      .winner_index(winner_index[l]),
      .winner_divisor(winner_divisor[l]),
      .winner_bary(winner_bary[l])
    );
  end

  dmm_result_unit #(
    .LANES(LANES)
  ) u_result (
    .clk(clk),
    .rst_n(rst_n),
    .winner_valid(winner_valid),
    .winner_ray_id(winner_ray_id),
    .winner_hit(winner_hit),
    .winner_t(winner_t),
    .winner_base_id(winner_base_id),
    .winner_index(winner_index),
    .winner_divisor(winner_divisor),
    .winner_bary(winner_bary),
    .hr_valid(hr_valid),
    .hr_ready(hr_ready),
    .hr_data(hr_data)
  );

  // The chain is stitched after placement
  assign scan_out = 1'b0;

endmodule
