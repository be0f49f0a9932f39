// Four-state reset check of gorgonea_dmm: no unknown control output after reset
`timescale 1ns/1ps

module gorgonea_dmm_xprop_tb;
  import dmm_pkg::*;

  localparam real CLK_HALF_NS = 0.357;
  localparam real CFG_HALF_NS = 2.0;
  localparam real RESET_NS = 40.0;
  localparam int IDLE_CYCLES = 100;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam int RECORDS = 3;

  // Every register, SRAM row and clock-gate latch starts unknown. Inputs are
  // driven to defined values from time zero, with valid and ready low. Both
  // resets are held for RESET_NS, and outputs are checked from half-way
  // through it, when both reset synchronizers have cleared their domains.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic s_req_valid = 1'b0;
  logic s_req_ready;
  logic [REQ_W-1:0] s_req_data = '0;
  logic s_ray_valid = 1'b0;
  logic s_ray_ready;
  logic [RAY_W-1:0] s_ray_data = '0;
  logic n_rd_valid;
  logic n_rd_ready = 1'b0;
  logic [RD_W-1:0] n_rd_data;
  logic n_ret_valid = 1'b0;
  logic n_ret_ready;
  logic [RET_W-1:0] n_ret_data = '0;
  logic e_hit_valid;
  logic e_hit_ready = 1'b0;
  logic [HIT_W-1:0] e_hit_data;
  logic w_req = 1'b0;
  logic w_write = 1'b0;
  logic [CFG_ADDR_W-1:0] w_addr = '0;
  logic [CFG_DATA_W-1:0] w_wdata = '0;
  logic w_ack;
  logic [CFG_DATA_W-1:0] w_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #CLK_HALF_NS clk = ~clk;

  initial begin
    #1.3;
    forever begin
      #CFG_HALF_NS cfg_clk = ~cfg_clk;
    end
  end

  gorgonea_dmm dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_req_valid(s_req_valid),
    .s_req_ready(s_req_ready),
    .s_req_data(s_req_data),
    .s_ray_valid(s_ray_valid),
    .s_ray_ready(s_ray_ready),
    .s_ray_data(s_ray_data),
    .n_rd_valid(n_rd_valid),
    .n_rd_ready(n_rd_ready),
    .n_rd_data(n_rd_data),
    .n_ret_valid(n_ret_valid),
    .n_ret_ready(n_ret_ready),
    .n_ret_data(n_ret_data),
    .e_hit_valid(e_hit_valid),
    .e_hit_ready(e_hit_ready),
    .e_hit_data(e_hit_data),
    .w_req(w_req),
    .w_write(w_write),
    .w_addr(w_addr),
    .w_wdata(w_wdata),
    .w_ack(w_ack),
    .w_rdata(w_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Output checks
  // Sampled on the falling edge of clk, which also sees every cfg_clk change
  logic checking = 1'b0;
  int cycle = 0;
  realtime released_ns = 0.0;
  int failures = 0;
  int failed_at[string];
  int records = 0;
  int reads = 0;

  function automatic void fail(string signal, string message);
    failures++;
    if (!failed_at.exists(signal)) begin
      failed_at[signal] = cycle;
      $display("XPROP FAIL gorgonea_dmm: %s at %0.1f ns (resets released at %0.1f ns)", message, $realtime, released_ns);
    end
  endfunction

  function automatic void check_control(string signal, logic value);
    if ($isunknown(value)) begin
      fail(signal, {signal, " is unknown"});
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      check_control("s_req_ready", s_req_ready);
      check_control("s_ray_ready", s_ray_ready);
      check_control("n_rd_valid", n_rd_valid);
      check_control("n_ret_ready", n_ret_ready);
      check_control("e_hit_valid", e_hit_valid);
      check_control("w_ack", w_ack);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        check_control($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
      if (n_rd_valid === 1'b1 && $isunknown(n_rd_data)) begin
        fail("n_rd_data", $sformatf("n_rd_data is %h while n_rd_valid is high", n_rd_data));
      end
      if (e_hit_valid === 1'b1 && $isunknown(e_hit_data)) begin
        fail("e_hit_data", $sformatf("e_hit_data is %h while e_hit_valid is high", e_hit_data));
      end
      if (w_ack === 1'b1 && $isunknown(w_rdata)) begin
        fail("w_rdata", $sformatf("w_rdata is %h while w_ack is high", w_rdata));
      end
      if (e_hit_valid === 1'b1 && e_hit_ready) begin
        records++;
      end
    end
  end

  // Rays and requests
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;

  function automatic logic [RAY_W-1:0] ray(int id, int x, int y);
    logic [RAY_W-1:0] word;
    word = '0;
    word[RAY_ID +: 8] = 8'(id);
    word[RAY_ORIGIN +: 32] = $shortrealtobits(shortreal'(x));
    word[RAY_ORIGIN + 32 +: 32] = $shortrealtobits(shortreal'(y));
    word[RAY_ORIGIN + 64 +: 32] = $shortrealtobits(-50.0);
    word[RAY_DIRECTION + 64 +: 32] = FP_ONE;
    word[RAY_TMIN +: 32] = 32'h0000_0000;
    word[RAY_TMAX +: 32] = FP32_INF;
    word[RAY_KX +: 2] = 2'd0;
    word[RAY_KY +: 2] = 2'd1;
    word[RAY_KZ +: 2] = 2'd2;
    word[RAY_SZ +: 32] = FP_ONE;
    return word;
  endfunction

  function automatic logic [REQ_W-1:0] request(logic flush, int level, int ids[$], logic [32:0] block);
    logic [REQ_W-1:0] word;
    word = '0;
    word[REQ_BASE_ID +: 32] = 32'd77;
    word[REQ_LEVEL +: 2] = 2'(level);
    word[REQ_COUNT_M1 +: 4] = 4'(ids.size() - 1);
    word[REQ_FLUSH] = flush;
    foreach (ids[slot]) begin
      word[REQ_RAY_ID + 8 * slot +: 8] = 8'(ids[slot]);
      word[REQ_LAST + slot] = 1'b1;
    end
    if (!flush) begin
      word[REQ_VERTEX + 16 * 3 +: 16] = 16'd200;
      word[REQ_VERTEX + 16 * 7 +: 16] = 16'd200;
      for (int k = 0; k < 3; k++) begin
        word[REQ_DIRECTION + 16 * (3 * k + 2) +: 16] = 16'h2000;
      end
      word[REQ_SCALE +: 16] = 16'd100;
      word[REQ_BIAS +: 16] = 16'd10;
    end
    word[REQ_BLOCK +: 33] = block;
    return word;
  endfunction

  // Core ports
  // Driven just after the rising edge, ready sampled on the falling edge
  task automatic send_ray(logic [RAY_W-1:0] word);
    @(posedge clk);
    #0.1;
    s_ray_valid = 1'b1;
    s_ray_data = word;
    do begin
      @(negedge clk);
    end while (s_ray_ready !== 1'b1);
    @(posedge clk);
    #0.1;
    s_ray_valid = 1'b0;
    s_ray_data = '0;
  endtask

  task automatic send_request(logic [REQ_W-1:0] word);
    @(posedge clk);
    #0.1;
    s_req_valid = 1'b1;
    s_req_data = word;
    do begin
      @(negedge clk);
    end while (s_req_ready !== 1'b1);
    @(posedge clk);
    #0.1;
    s_req_valid = 1'b0;
    s_req_data = '0;
  endtask

  // L1: each read is answered with beat 1, then beat 0
  always begin
    logic [5:0] tag;
    @(negedge clk);
    if (checking && n_rd_valid === 1'b1 && n_rd_ready) begin
      tag = n_rd_data[RD_TAG +: 6];
      reads++;
      @(posedge clk);
      for (int beat = 1; beat >= 0; beat--) begin
        repeat (3) @(posedge clk);
        #0.1;
        n_ret_valid = 1'b1;
        n_ret_data = '0;
        for (int value = 0; value < 23; value++) begin
          n_ret_data[RET_DATA + 11 * value +: 11] = 11'(91 * value + 500 * beat);
        end
        n_ret_data[RET_TAG +: 6] = tag;
        n_ret_data[RET_BEAT] = 1'(beat);
        do begin
          @(negedge clk);
        end while (n_ret_ready !== 1'b1);
        @(posedge clk);
        #0.1;
        n_ret_valid = 1'b0;
        n_ret_data = '0;
      end
    end
  end

  // Register port, four-phase on cfg_clk
  task automatic access(logic write, logic [CFG_ADDR_W-1:0] address, logic [CFG_DATA_W-1:0] data);
    @(negedge cfg_clk);
    w_req = 1'b1;
    w_write = write;
    w_addr = address;
    w_wdata = data;
    do begin
      @(negedge cfg_clk);
    end while (w_ack !== 1'b1);
    w_req = 1'b0;
    do begin
      @(negedge cfg_clk);
    end while (w_ack !== 1'b0);
    w_write = 1'b0;
    w_addr = '0;
    w_wdata = '0;
  endtask

  // Sequence
  initial begin
    released_ns = RESET_NS + 1.1;
    #(RESET_NS / 2);
    checking = 1'b1;
    #(RESET_NS / 2);
    cfg_rst_n = 1'b1;
    #1.1;
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // A little traffic: three rays, one level-1 request for two of them, a
    // flush for the third, and register accesses in both domains
    n_rd_ready <= 1'b1;
    e_hit_ready <= 1'b1;
    fork
      begin
        access(1'b0, REG_ID, '0);
        access(1'b1, REG_BASE_LO, 32'h40);
        access(1'b0, REG_BASE_LO, '0);
        access(1'b0, REG_STATUS, '0);
      end
      begin
        send_ray(ray(3, 20, 15));
        send_ray(ray(4, 60, 40));
        send_ray(ray(5, 10, 10));
        send_request(request(1'b0, 1, '{3, 4}, 33'd9));
        send_request(request(1'b1, 0, '{5}, 33'd0));
      end
    join

    fork
      begin
        wait (records == RECORDS);
      end
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        fail("records", $sformatf("%0d of %0d hit records sent before the watchdog", records, RECORDS));
      end
    join_any
    disable fork;
    access(1'b0, REG_HITS_OUT, '0);
    repeat (IDLE_CYCLES) @(posedge clk);

    if (failures > 0) begin
      $error("XPROP FAIL gorgonea_dmm: %0d failed samples on %0d signals", failures, failed_at.num());
    end else begin
      $display("XPROP PASS gorgonea_dmm: no unknown control output in %0d cycles from %0.1f ns, resets released at %0.1f ns (North reads %0d, hit records %0d)",
               cycle, RESET_NS / 2, released_ns, reads, records);
    end
    $finish;
  end

endmodule
