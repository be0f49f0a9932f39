// Hit-return collector: eight tiles and the flush miss source into the two commit banks
//
// Every source has a one-entry holding register, and each commit bank takes
// one held result per cycle from the sources whose ray ID bit 0 selects it.
// An age matrix serves a bank's results in arrival order. Results that
// arrived in the same cycle are taken round robin. The grant is registered,
// the granted record is selected in the next cycle while its holding
// register still has it, and that register is the bank's compare input.
module dmm_collector
  import dmm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [TILES-1:0]            hr_valid,
  output logic [TILES-1:0]            hr_ready,
  input  logic [TILES-1:0][HIT_W-1:0] hr_data,

  input  logic                        flush_valid,
  output logic                        flush_ready,
  input  logic [7:0]                  flush_id,

  output logic [1:0]                  result_valid,
  output logic [1:0][HIT_W-1:0]       result_data
);

  localparam int SOURCES = TILES + 1;
  localparam int FLUSH = TILES;

  logic [SOURCES-1:0]              held;
  logic [SOURCES-1:0]              load_bank;
  logic [SOURCES-1:0]              load;
  logic [SOURCES-1:0]              granted;
  logic [TILES-1:0][HIT_W-1:0]     tile_entry;
  logic [7:0]                      flush_entry;
  logic [SOURCES-1:0][HIT_W-1:0]   source_record;
  logic [SOURCES-1:0][SOURCES-1:0] older;
  logic [1:0][SOURCES-1:0]         request;
  logic [1:0][SOURCES-1:0]         oldest;
  logic [1:0][SOURCES-1:0]         pool;
  logic [1:0][SOURCES-1:0]         grant;
  logic [1:0][SOURCES-1:0]         turn_mask;
  logic [1:0][SOURCES-1:0]         turn_mask_next;
  logic [1:0][SOURCES-1:0]         request_next;
  logic [SOURCES-1:0]              ready;
  logic [1:0][SOURCES-1:0]         chosen;
  logic [1:0][HIT_W-1:0]           selected;

  // Intake handshakes
  // A held result is kept as a request to its bank. The readies are flops
  // that hold the inverse of the next held bits, so that neither the reset
  // tree nor the arbiter reaches the tiles' pins.
  assign held = request[0] | request[1];
  assign hr_ready = ready[TILES-1:0];
  assign flush_ready = ready[FLUSH];
  assign load = {flush_valid & flush_ready, hr_valid & hr_ready};

  always_ff @(posedge clk) begin
    for (int s = 0; s < TILES; s++) begin
      if (load[s]) begin
        tile_entry[s] <= hr_data[s];
      end
    end
    if (load[FLUSH]) begin
      flush_entry <= flush_id;
    end
  end

  always_comb begin
    for (int s = 0; s < TILES; s++) begin
      load_bank[s] = hr_data[s][HIT_RAY_ID];
    end
    load_bank[FLUSH] = flush_id[0];
  end

  // Held records
  always_comb begin
    for (int s = 0; s < TILES; s++) begin
      source_record[s] = tile_entry[s];
    end
    source_record[FLUSH] = '0;
    source_record[FLUSH][HIT_RAY_ID +: 8] = flush_entry;
    source_record[FLUSH][HIT_T +: 32] = FP32_INF;
  end

  // Oldest first per bank, ties round robin
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SOURCES; s++) begin
        oldest[b][s] = request[b][s];
        for (int j = 0; j < SOURCES; j++) begin
          if (j != s && request[b][j] && older[j][s]) begin
            oldest[b][s] = 1'b0;
          end
        end
      end

      pool[b] = (|(oldest[b] & turn_mask[b])) ? (oldest[b] & turn_mask[b]) : oldest[b];

      grant[b] = '0;
      turn_mask_next[b] = turn_mask[b];
      for (int s = SOURCES - 1; s >= 0; s--) begin
        if (pool[b][s]) begin
          grant[b] = '0;
          grant[b][s] = 1'b1;
          turn_mask_next[b] = '1 << (s + 1);
        end
      end
    end
  end

  assign granted = grant[0] | grant[1];

  // Result mux, a cycle after the grant. A granted source loads again at
  // the earliest on the edge that takes its record into result_data.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      selected[b] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        selected[b] = selected[b] | ({HIT_W{chosen[b][s]}} & source_record[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      result_data[b] <= selected[b];
    end
  end

  // Holding state and arrival order
  // A newly loaded source is younger than every source that stays held, and
  // sources loaded on the same edge are left unordered.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      request_next[b] = (request[b] & ~grant[b]) | (load & (b[0] ? load_bank : ~load_bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      older <= '0;
      turn_mask <= '0;
      ready <= '0;
      chosen <= '0;
      result_valid <= '0;
    end else begin
      request <= request_next;
      ready <= ~(request_next[0] | request_next[1]);
      for (int i = 0; i < SOURCES; i++) begin
        for (int j = 0; j < SOURCES; j++) begin
          if (load[j]) begin
            older[i][j] <= held[i] & ~granted[i];
          end else if (load[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
      turn_mask <= turn_mask_next;
      chosen <= grant;
      result_valid <= {|chosen[1], |chosen[0]};
    end
  end

  // Every held result is taken within SOURCES cycles, because at most the
  // other sources can be older in its bank. The tile's result unit counts on
  // that bound for its holding registers, so a longer wait is an overflow.
  logic [SOURCES-1:0][3:0] wait_cycles;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (load[s]) begin
        wait_cycles[s] <= '0;
      end else if (held[s] && !granted[s]) begin
        wait_cycles[s] <= wait_cycles[s] + 4'd1;
      end
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_source_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        collector_overflow: assert (!held[s] || wait_cycles[s] < 4'(SOURCES));
        ready_when_free: assert (!(ready[s] && held[s]));
      end
    end
  end

endmodule
