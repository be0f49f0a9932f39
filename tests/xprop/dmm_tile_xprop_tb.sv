// Four-state reset check of dmm_tile: no unknown control output after reset
`timescale 1ns/1ps

module dmm_tile_xprop_tb;
  import dmm_pkg::*;

  localparam int LANES = LANES_PER_TILE;
  localparam int RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 40;
  localparam int PASSES = 2;
  localparam int WORDS = 4;
  localparam int WATCHDOG_CYCLES = 3000;

  // Every register starts unknown. Inputs are driven to defined values from
  // time zero, with valid and ready low. The reset is held for RESET_CYCLES,
  // and outputs are checked from half-way through it.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [STREAM_W-1:0] st_in = '0;
  logic [STREAM_W-1:0] st_out;
  logic ld_valid = 1'b0;
  logic ld_lane = 1'b0;
  logic [LOAD_W-1:0] ld_data = '0;
  logic hr_valid;
  logic hr_ready = 1'b0;
  logic [HIT_W-1:0] hr_data;
  logic scan_out;

  always #0.357 clk = ~clk;

  dmm_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .st_in(st_in),
    .st_out(st_out),
    .ld_valid(ld_valid),
    .ld_lane(ld_lane),
    .ld_data(ld_data),
    .hr_valid(hr_valid),
    .hr_ready(hr_ready),
    .hr_data(hr_data),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out)
  );

  // Output checks
  // Sampled on the falling edge, half a cycle after the registers change
  logic checking = 1'b0;
  int cycle = 0;
  int failures = 0;
  int records = 0;
  int words_out = 0;

  // The first failure of each signal is printed
  int failed_at[string];

  function automatic void fail(string signal, string message);
    failures++;
    if (!failed_at.exists(signal)) begin
      failed_at[signal] = cycle;
      $display("XPROP FAIL dmm_tile: %s in cycle %0d (reset released in cycle %0d)", message, cycle, RESET_CYCLES / 2);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown(hr_valid)) begin
        fail("hr_valid", "hr_valid is unknown");
      end
      if ($isunknown(st_out[ST_VALID])) begin
        fail("st_out", "st_out valid bit is unknown");
      end
      if ($isunknown(scan_out)) begin
        fail("scan_out", "scan_out is unknown");
      end
      if (hr_valid === 1'b1 && $isunknown(hr_data)) begin
        fail("hr_data", $sformatf("hr_data is %h while hr_valid is high", hr_data));
      end
      if (st_out[ST_VALID] === 1'b1 && $isunknown(st_out)) begin
        fail("st_out", $sformatf("st_out is %h while its valid bit is high", st_out));
      end
      if (hr_valid === 1'b1 && hr_ready) begin
        records++;
      end
      if (st_out[ST_VALID] === 1'b1) begin
        words_out++;
      end
    end
  end

  // Stimulus
  function automatic logic [LOAD_W-1:0] lane_ray(int id);
    logic [LOAD_W-1:0] ray;
    ray = '0;
    ray[LD_RAY_ID +: 8] = 8'(id);
    ray[LD_KX +: 2] = 2'd0;
    ray[LD_KY +: 2] = 2'd1;
    ray[LD_KZ +: 2] = 2'd2;
    ray[LD_SX +: 18] = 18'(id * 1000);
    ray[LD_SY +: 18] = -18'(id * 700);
    ray[LD_CX +: 21] = 21'(40 * 8);
    ray[LD_CY +: 21] = 21'(30 * 8);
    ray[LD_OZ +: 29] = -29'(20 * 16);
    ray[LD_LZ +: 32] = 32'h3f80_0000;
    ray[LD_TMIN +: 32] = 32'h0000_0000;
    ray[LD_TMAX +: 32] = 32'h7f80_0000;
    return ray;
  endfunction

  function automatic logic [STREAM_W-1:0] stream_word(int pass, int index);
    logic [STREAM_W-1:0] word;
    word = '0;
    word[ST_VALID] = 1'b1;
    word[ST_FIRST] = index == 0;
    word[ST_LAST] = index == WORDS - 1;
    word[ST_INDEX +: 6] = 6'(index);
    word[ST_BASE_ID +: 32] = 32'(100 + pass);
    for (int k = 0; k < 3; k++) begin
      word[ST_VERTEX + 48 * k +: 16] = 16'(10 * index + 80 * (k == 1));
      word[ST_VERTEX + 48 * k + 16 +: 16] = 16'(5 * index + 80 * (k == 2));
      word[ST_VERTEX + 48 * k + 32 +: 16] = 16'(pass + k);
    end
    return word;
  endfunction

  initial begin
    repeat (RESET_CYCLES / 2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES / 2) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // Passes: the lanes' rays are loaded one a cycle ahead of each pass
    hr_ready <= 1'b1;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        @(posedge clk);
        #0.1;
        ld_valid = 1'b1;
        ld_lane = 1'(lane);
        ld_data = lane_ray(LANES * pass + lane + 1);
      end
      @(posedge clk);
      #0.1;
      ld_valid = 1'b0;
      ld_data = '0;
      for (int index = 0; index < WORDS; index++) begin
        @(posedge clk);
        #0.1;
        st_in = stream_word(pass, index);
      end
      @(posedge clk);
      #0.1;
      st_in = '0;
      repeat (BATCH_SPACING - WORDS - LANES - 2) @(posedge clk);
    end

    // Results, then a few idle cycles
    fork
      begin
        wait (records == PASSES * LANES);
      end
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        fail("records", $sformatf("%0d of %0d hit records returned before the watchdog", records, PASSES * LANES));
      end
    join_any
    disable fork;
    repeat (IDLE_CYCLES) @(posedge clk);

    if (words_out != PASSES * WORDS) begin
      fail("words", $sformatf("%0d stream words forwarded, %0d sent", words_out, PASSES * WORDS));
    end
    if (failures > 0) begin
      $error("XPROP FAIL dmm_tile: %0d failed samples on %0d signals", failures, failed_at.num());
    end else begin
      $display("XPROP PASS dmm_tile: no unknown control output in %0d cycles, reset released in cycle %0d (hit records %0d, lanes %0d)",
               cycle, RESET_CYCLES / 2, records, LANES);
    end
    $finish;
  end

endmodule
