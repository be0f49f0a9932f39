// Ray loader
//
// For each pass the loader reads the pass's rays from the ray intake, one per
// granted cycle, moves each into the base triangle's box frame, converts it to
// the lane format and drives it on the tiles' load bus fifteen cycles after
// the read. The bus has one register for each tile column. Reads for a pass
// begin only after the previous pass's first word has left the feeder, so
// with that latency its loads reach the tiles 17 cycles after that word and
// no shadow register is overwritten before its ray has been copied. The pass
// is reported loaded once its last word is out, until its own first word
// leaves the feeder.
module dmm_ray_loader
  import dmm_pkg::*;
#(
  parameter int LANES = LANES_PER_TILE
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Pass command
  input  logic                         pass_valid,
  output logic                         pass_ready,
  input  logic [TILES*LANES-1:0]       pass_slot_valid,
  input  logic [TILES*LANES-1:0][7:0]  pass_ray_id,
  input  logic [95:0]                  pass_offset,
  input  logic [7:0]                   pass_exponent,
  output logic                         pass_loaded,

  // Valid and first bits of the feeder output register
  input  logic                         stream_first,

  // Ray intake read, data one cycle after a granted read; the direction
  // and the reserved bits are not used
  output logic                         rd_valid,
  output logic [7:0]                   rd_id,
  input  logic                         rd_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RAY_W-1:0]             rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Load bus to the tiles, one register for each column of four
  output logic [TILES-1:0]             ld_valid,
  output logic [1:0]                   ld_lane,
  output logic [1:0][LOAD_W-1:0]       ld_data
);

  localparam int PASS_SLOTS = TILES * LANES;
  localparam int SLOT_W = LANES > 1 ? 4 : 3;
  // Stages of the box-frame origin, the fixed origin, the picked axes and the
  // lane ray; the column registers of the load bus follow LAST
  localparam int BOXED = 4;
  localparam int FIXED = BOXED + 3;
  localparam int PICKED = FIXED + 1;
  localparam int LAST = PICKED + 4;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [7:0]        id;
    logic [5:0]        axes;
    logic [31:0]       tmin;
    logic [31:0]       tmax;
  } side_t;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    READ,
    DRAIN
  } state_t;

  state_t                      state;
  logic [PASS_SLOTS-1:0]       pending;
  logic [PASS_SLOTS-1:0][7:0]  ray_ids;
  logic [2:0][31:0]            offset;
  logic [7:0]                  exponent;
  logic signed [9:0]           origin_shift;
  logic signed [9:0]           depth_shift;

  logic                        read_valid;
  logic [SLOT_W-1:0]           read_slot;
  logic [7:0]                  read_id;
  logic                        accept;
  logic                        fetch;
  logic [PASS_SLOTS-1:0]       pending_next;
  logic                        next_found;
  logic [SLOT_W-1:0]           next_slot;
  logic                        pipe_busy;

  // Pass command and per-pass constants
  assign pass_ready = state == IDLE;

  always_ff @(posedge clk) begin
    if (pass_valid && pass_ready) begin
      ray_ids <= pass_ray_id;
      offset <= pass_offset;
      exponent <= pass_exponent;
    end
  end

  always_ff @(posedge clk) begin
    origin_shift <= {{2{exponent[7]}}, exponent} + 10'sd4;
    depth_shift <= -10'sd4 - {{2{exponent[7]}}, exponent};
  end

  // Next slot to read, found from the pending bits' next state and
  // registered, so that the read's ID select starts from flops
  assign accept = read_valid & rd_grant;
  assign fetch = (state == HOLD && !pass_loaded) || (state == READ && (!read_valid || rd_grant));

  always_comb begin
    pending_next = pending;
    if (pass_valid && pass_ready) begin
      pending_next = pass_slot_valid;
    end else if (fetch && next_found) begin
      pending_next[next_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    pending <= pending_next;
    next_found <= |pending_next;
    next_slot <= '0;
    for (int k = PASS_SLOTS - 1; k >= 0; k--) begin
      if (pending_next[k]) begin
        next_slot <= SLOT_W'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      read_slot <= next_slot;
      read_id <= ray_ids[next_slot];
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      read_valid <= 1'b0;
      pass_loaded <= 1'b0;
    end else begin
      if (fetch) begin
        read_valid <= next_found;
      end
      case (state)
        IDLE: begin
          if (pass_valid) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (!pass_loaded) begin
            state <= READ;
          end
        end
        READ: begin
          if (fetch && !next_found) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (!pipe_busy) begin
            state <= IDLE;
          end
        end
      endcase
      if (state == DRAIN && !pipe_busy) begin
        pass_loaded <= 1'b1;
      end else if (stream_first) begin
        pass_loaded <= 1'b0;
      end
    end
  end

  assign rd_valid = read_valid;
  assign rd_id = read_id;

  // Stage valids: granted read, capture, then stages 1 to LAST and the
  // column registers
  logic              granted;
  logic [SLOT_W-1:0] granted_slot;
  logic [LAST-1:0]   valid;
  logic [TILES-1:0]  out_valid;
  logic              out_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      valid <= '0;
    end else begin
      granted <= accept;
      valid <= {valid[LAST-2:0], granted};
    end
  end

  always_ff @(posedge clk) begin
    granted_slot <= read_slot;
  end

  assign pipe_busy = granted | (|valid) | (|out_valid);

  // Capture the ray, then carry the fields that need no arithmetic
  side_t             side [LAST];
  logic [31:0]       lz [1:LAST-1];
  logic [2:0][31:0]  origin;
  logic [31:0]       shear_x;
  logic [31:0]       shear_y;
  logic [31:0]       shear_z;
  logic [31:0]       depth_scale;

  dmm_fp32_scale u_depth_scale (
    .value  (shear_z),
    .shift  (depth_shift),
    .scaled (depth_scale)
  );

  always_ff @(posedge clk) begin
    side[0].slot <= granted_slot;
    side[0].id <= rd_data[RAY_ID +: 8];
    side[0].axes <= rd_data[RAY_KX +: 6];
    side[0].tmin <= rd_data[RAY_TMIN +: 32];
    side[0].tmax <= rd_data[RAY_TMAX +: 32];
    origin <= rd_data[RAY_ORIGIN +: 96];
    shear_x <= rd_data[RAY_SX +: 32];
    shear_y <= rd_data[RAY_SY +: 32];
    shear_z <= rd_data[RAY_SZ +: 32];

    side[1].slot <= side[0].slot;
    side[1].id <= side[0].id;
    side[1].axes <= side[0].axes;
    side[1].tmin <= side[0].tmin[30:23] == 8'd0 ? {side[0].tmin[31], 31'd0} : side[0].tmin;
    side[1].tmax <= side[0].tmax[30:23] == 8'd0 ? {side[0].tmax[31], 31'd0} : side[0].tmax;
    lz[1] <= depth_scale;

    for (int k = 2; k < LAST; k++) begin
      side[k] <= side[k-1];
      lz[k] <= lz[k-1];
    end
  end

  // Stages 1 to 4: box-frame origin difference; stages 1 to 3: shear
  // constants to Q1.16
  logic [2:0][31:0]         box;
  logic signed [17:0]       sx;
  logic signed [17:0]       sy;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    dmm_fp32_sub u_sub (
      .clk        (clk),
      .a          (origin[a]),
      .b          (offset[a]),
      .difference (box[a])
    );
  end

  dmm_fp32_to_fixed #(
    .WIDTH (18)
  ) u_sx (
    .clk   (clk),
    .value (shear_x),
    .shift (10'sd16),
    .fixed (sx)
  );

  dmm_fp32_to_fixed #(
    .WIDTH (18)
  ) u_sy (
    .clk   (clk),
    .value (shear_y),
    .shift (10'sd16),
    .fixed (sy)
  );

  // Stages 5 to 7: origin to Q24.4, the box exponent folded into the shift
  logic [2:0][28:0] fixed_origin;

  for (genvar a = 0; a < 3; a++) begin : g_fixed
    dmm_fp32_to_fixed #(
      .WIDTH (29)
    ) u_fixed (
      .clk   (clk),
      .value (box[a]),
      .shift (origin_shift),
      .fixed (fixed_origin[a])
    );
  end

  logic [17:0] sx_delay [4:LAST-1];
  logic [17:0] sy_delay [4:LAST-1];

  always_ff @(posedge clk) begin
    sx_delay[4] <= sx;
    sy_delay[4] <= sy;
    for (int k = 5; k < LAST; k++) begin
      sx_delay[k] <= sx_delay[k-1];
      sy_delay[k] <= sy_delay[k-1];
    end
  end

  // Stage 8: axis permutation, code 3 reads as x
  logic [28:0] along_x;
  logic [28:0] along_y;
  logic [28:0] oz [PICKED:LAST-1];

  function automatic logic [28:0] pick(input logic [1:0] code, input logic [2:0][28:0] values);
    case (code)
      2'd1: pick = values[1];
      2'd2: pick = values[2];
      default: pick = values[0];
    endcase
  endfunction

  always_ff @(posedge clk) begin
    along_x <= pick(side[FIXED].axes[1:0], fixed_origin);
    along_y <= pick(side[FIXED].axes[3:2], fixed_origin);
    oz[PICKED] <= pick(side[FIXED].axes[5:4], fixed_origin);
    for (int k = PICKED + 1; k < LAST; k++) begin
      oz[k] <= oz[k-1];
    end
  end

  // Stage 8: Booth digits of the shear constants
  logic [1:0][8:0] shear_one;
  logic [1:0][8:0] shear_two;
  logic [1:0][8:0] shear_negate;
  logic [1:0][8:0] digit_one;
  logic [1:0][8:0] digit_two;
  logic [1:0][8:0] digit_negate;

  dmm_booth_digits #(
    .B_W (18)
  ) u_sx_digits (
    .b      (sx_delay[PICKED-1]),
    .one    (shear_one[0]),
    .two    (shear_two[0]),
    .negate (shear_negate[0])
  );

  dmm_booth_digits #(
    .B_W (18)
  ) u_sy_digits (
    .b      (sy_delay[PICKED-1]),
    .one    (shear_one[1]),
    .two    (shear_two[1]),
    .negate (shear_negate[1])
  );

  always_ff @(posedge clk) begin
    digit_one <= shear_one;
    digit_two <= shear_two;
    digit_negate <= shear_negate;
  end

  // Stages 9 to 12: sheared origin
  logic signed [20:0] cx;
  logic signed [20:0] cy;

  dmm_origin_shear u_cx (
    .clk          (clk),
    .axis         (along_x),
    .depth        (oz[PICKED]),
    .shear_one    (digit_one[0]),
    .shear_two    (digit_two[0]),
    .shear_negate (digit_negate[0]),
    .sheared      (cx)
  );

  dmm_origin_shear u_cy (
    .clk          (clk),
    .axis         (along_y),
    .depth        (oz[PICKED]),
    .shear_one    (digit_one[1]),
    .shear_two    (digit_two[1]),
    .shear_negate (digit_negate[1]),
    .sheared      (cy)
  );

  // Stage 12: lane ray register
  logic [7:0]  out_id;
  logic [5:0]  out_axes;
  logic [31:0] out_tmin;
  logic [31:0] out_tmax;
  logic [31:0] out_lz;
  logic [17:0] out_sx;
  logic [17:0] out_sy;
  logic [28:0] out_oz;
  logic [LOAD_W-1:0] lane_ray;

  always_ff @(posedge clk) begin
    out_id <= side[LAST-1].id;
    out_axes <= side[LAST-1].axes;
    out_tmin <= side[LAST-1].tmin;
    out_tmax <= side[LAST-1].tmax;
    out_lz <= lz[LAST-1];
    out_sx <= sx_delay[LAST-1];
    out_sy <= sy_delay[LAST-1];
    out_oz <= oz[LAST-1];
  end

  // Valid and lane are 0 between loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_lane <= 1'b0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        out_valid[t] <= valid[LAST-1] && side[LAST-1].slot[2:0] == 3'(t);
      end
      out_lane <= valid[LAST-1] && LANES > 1 && side[LAST-1].slot[SLOT_W-1];
    end
  end

  always_comb begin
    lane_ray = '0;
    lane_ray[LD_RAY_ID +: 8] = out_id;
    lane_ray[LD_KX +: 6] = out_axes;
    lane_ray[LD_SX +: 18] = out_sx;
    lane_ray[LD_SY +: 18] = out_sy;
    lane_ray[LD_CX +: 21] = cx;
    lane_ray[LD_CY +: 21] = cy;
    lane_ray[LD_OZ +: 29] = out_oz;
    lane_ray[LD_LZ +: 32] = out_lz;
    lane_ray[LD_TMIN +: 32] = out_tmin;
    lane_ray[LD_TMAX +: 32] = out_tmax;
  end

  // Column registers of the load bus
  // Each drives the four tiles of its column alone, so that the placer can
  // put it at the spine's edge beside them and the bus leaves from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= '0;
      ld_lane <= '0;
    end else begin
      ld_valid <= out_valid;
      ld_lane <= {2{out_lane}};
    end
  end

  always_ff @(posedge clk) begin
    ld_data <= {2{lane_ray}};
  end

endmodule
