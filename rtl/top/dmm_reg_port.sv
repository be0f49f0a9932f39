// West register port: four-phase access on cfg_clk to the block's registers
//
// ID, CFG_STATUS and unmapped addresses are answered in the configuration
// domain. For a core register the configuration side holds address, data and
// direction in flops and raises a request level that is synchronized into
// clk; the core side performs the access once, holds the read data and raises
// an acknowledge level that is synchronized back. The core side of this
// crossing is reset by cfg_rst_n, and it waits while the core is in reset.
module dmm_reg_port
  import dmm_pkg::*;
(
  // Configuration domain
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  w_req,
  input  logic                  w_write,
  input  logic [CFG_ADDR_W-1:0] w_addr,
  input  logic [CFG_DATA_W-1:0] w_wdata,
  output logic                  w_ack,
  output logic [CFG_DATA_W-1:0] w_rdata,

  // Core domain, rst_n from the core reset synchronizer
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  accept,
  output logic [41:0]           base,

  input  logic [8:0]            stored_count,
  input  logic [6:0]            held_count,
  input  logic                  busy,

  input  logic [3:0]            error_event,
  input  logic [3:0][7:0]       error_id,

  input  logic                  ray_accepted,
  input  logic                  request_accepted,
  input  logic                  hit_sent,
  input  logic                  beat_dropped
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACK,
    DRAIN
  } state_t;

  // Configuration side
  logic                  cfg_reset_n;
  logic                  cfg_port_reset_n;
  logic                  ack;
  logic                  core_in_reset;
  state_t                state;
  logic                  remote;
  logic                  link_request;
  logic                  link_write;
  logic [CFG_ADDR_W-1:0] link_addr;
  logic [CFG_DATA_W-1:0] link_wdata;
  logic                  acknowledged;
  logic                  core_register;
  logic [CFG_DATA_W-1:0] local_rdata;

  // Core side
  logic                  link_reset_n;
  logic                  requested;
  logic                  core_ack;
  logic [CFG_DATA_W-1:0] core_rdata;
  logic                  access;
  logic                  write;
  logic [CFG_DATA_W-1:0] read_value;

  logic [31:0]           base_low;
  logic [9:0]            base_high;
  logic [3:0]            error;
  logic [3:0]            error_clear;
  logic [3:0]            error_left;
  logic [3:0]            error_number;
  logic [7:0]            error_ray;
  logic [15:0]           error_info;
  logic [31:0]           rays_in;
  logic [31:0]           requests_in;
  logic [31:0]           hits_out;
  logic [31:0]           returns_dropped;
  logic                  idle;

  // Resets and synchronizers
  dmm_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n),
    .rst_n     (cfg_reset_n)
  );

  dmm_reset_copy u_cfg_port_reset (
    .clk        (cfg_clk),
    .rst_pin_n  (cfg_rst_n),
    .rst_n      (cfg_reset_n),
    .rst_copy_n (cfg_port_reset_n)
  );

  dmm_reset_sync u_link_reset (
    .clk       (clk),
    .rst_pin_n (cfg_rst_n),
    .rst_n     (link_reset_n)
  );

  dmm_sync u_core_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_reset_n),
    .d     (!rst_n),
    .q     (core_in_reset)
  );

  dmm_sync u_request_sync (
    .clk   (clk),
    .rst_n (link_reset_n),
    .d     (link_request),
    .q     (requested)
  );

  dmm_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_reset_n),
    .d     (core_ack),
    .q     (acknowledged)
  );

  // Address map, seen from the configuration side
  always_comb begin
    case (w_addr)
      REG_CONTROL, REG_BASE_LO, REG_BASE_HI, REG_STATUS, REG_ERROR, REG_ERROR_INFO,
      REG_RAYS_IN, REG_REQUESTS_IN, REG_HITS_OUT, REG_RETURNS_DROPPED: begin
        core_register = 1'b1;
      end
      default: begin
        core_register = 1'b0;
      end
    endcase

    case (w_addr)
      REG_ID: begin
        local_rdata = BLOCK_ID;
      end
      REG_CFG_STATUS: begin
        local_rdata = {31'd0, core_in_reset};
      end
      default: begin
        local_rdata = '0;
      end
    endcase
  end

  // Configuration handshake
  // The acknowledge is gated by the reset's port copy, which clears with
  // the pin, so it falls at once when cfg_rst_n falls.
  assign w_ack = ack && cfg_port_reset_n;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      state <= IDLE;
      remote <= 1'b0;
      link_request <= 1'b0;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (w_req) begin
            remote <= core_register;
            if (core_register) begin
              link_request <= 1'b1;
              state <= WAIT;
            end else begin
              ack <= 1'b1;
              state <= ACK;
            end
          end
        end
        WAIT: begin
          if (acknowledged) begin
            ack <= 1'b1;
            state <= ACK;
          end
        end
        ACK: begin
          if (!w_req) begin
            link_request <= 1'b0;
            if (remote) begin
              state <= DRAIN;
            end else begin
              ack <= 1'b0;
              state <= IDLE;
            end
          end
        end
        default: begin
          if (!acknowledged) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == IDLE && w_req) begin
      link_write <= w_write;
      link_addr <= w_addr;
      link_wdata <= w_wdata;
      w_rdata <= local_rdata;
    end else if (state == WAIT && acknowledged) begin
      w_rdata <= core_rdata;
    end
  end

  // Core handshake: one access per request, not while the core is in reset
  assign access = requested && !core_ack && rst_n;
  assign write = access && link_write;

  always_ff @(posedge clk) begin
    if (!link_reset_n) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end else if (!requested) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= read_value;
    end
  end

  // Core registers
  assign idle = !busy && stored_count == 9'd0 && held_count == 7'd0;
  assign base = {base_high, base_low};

  always_comb begin
    case (link_addr)
      REG_CONTROL: begin
        read_value = {31'd0, accept};
      end
      REG_BASE_LO: begin
        read_value = base_low;
      end
      REG_BASE_HI: begin
        read_value = {22'd0, base_high};
      end
      REG_STATUS: begin
        read_value = {idle, 8'd0, held_count, 7'd0, stored_count};
      end
      REG_ERROR: begin
        read_value = {28'd0, error};
      end
      REG_ERROR_INFO: begin
        read_value = {16'd0, error_info};
      end
      REG_RAYS_IN: begin
        read_value = rays_in;
      end
      REG_REQUESTS_IN: begin
        read_value = requests_in;
      end
      REG_HITS_OUT: begin
        read_value = hits_out;
      end
      REG_RETURNS_DROPPED: begin
        read_value = returns_dropped;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b1;
      base_low <= '0;
      base_high <= '0;
    end else if (write) begin
      case (link_addr)
        REG_CONTROL: begin
          accept <= link_wdata[0];
        end
        REG_BASE_LO: begin
          base_low <= link_wdata;
        end
        REG_BASE_HI: begin
          base_high <= link_wdata[9:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Events from the units, registered before the error capture and the
  // counters so that no unit's logic runs on into them
  logic [3:0]      error_new;
  logic [3:0][7:0] error_new_id;
  logic            ray_event;
  logic            request_event;
  logic            hit_event;
  logic            drop_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_new <= '0;
      ray_event <= 1'b0;
      request_event <= 1'b0;
      hit_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      error_new <= error_event;
      ray_event <= ray_accepted;
      request_event <= request_accepted;
      hit_event <= hit_sent;
      drop_event <= beat_dropped;
    end
  end

  always_ff @(posedge clk) begin
    error_new_id <= error_id;
  end

  // Error capture: the lowest new error is recorded when ERROR is left at zero
  assign error_clear = write && link_addr == REG_ERROR ? link_wdata[3:0] : 4'd0;
  assign error_left = error & ~error_clear;

  always_comb begin
    error_number = 4'd0;
    error_ray = error_new_id[0];
    for (int e = 3; e >= 0; e--) begin
      if (error_new[e]) begin
        error_number = 4'(e);
        error_ray = error_new_id[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
      error_info <= '0;
    end else begin
      error <= error_left | error_new;
      if (error_left == 4'd0 && error_new != 4'd0) begin
        error_info <= {error_ray, 4'd0, error_number};
      end
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rays_in <= '0;
      requests_in <= '0;
      hits_out <= '0;
      returns_dropped <= '0;
    end else begin
      rays_in <= rays_in + {31'd0, ray_event};
      requests_in <= requests_in + {31'd0, request_event};
      hits_out <= hits_out + {31'd0, hit_event};
      returns_dropped <= returns_dropped + {31'd0, drop_event};
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (link_reset_n) begin
      access_once: assert (!(access && core_ack));
    end
  end

endmodule
