// Self-checking top-level testbench of Gorgonea-DMM against the reference model
`timescale 1ns/1ps

module gorgonea_dmm_tb;
  import dmm_pkg::*;
  import dmm_ref_pkg::*;

  localparam real CFG_PERIOD_NS = 4.0;
  localparam int WEST_TIMEOUT = 400;
  localparam int RESET_SETTLE = 3;
  localparam int READY_AFTER_RESET = 6;
  // Goal for one 16-ray level-3 request
  localparam int BATCH_CYCLES = 128 / LANES_PER_TILE;

  // Clocks and resets
  real period_ns = 0.714;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  // Start high so that bring_up's assertion at time 0 is a falling edge, which
  // clears the reset synchronizers before the first clock edge
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // Each clock stops low while its stop is set
  logic clk_stopped = 1'b0;
  logic cfg_clk_stopped = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    #0.2;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clk_stopped) begin
        clk = ~clk;
      end
    end
  end

  initial begin
    #0.77;
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      if (cfg_clk || !cfg_clk_stopped) begin
        cfg_clk = ~cfg_clk;
      end
    end
  end

  // Ports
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

  // Run selection, random numbers, failures
  string test_name = "mixed";
  int seed = 1;
  logic [63:0] prng = 64'h9e37_79b9_7f4a_7c15;
  int errors = 0;
  longint cycle = 0;
  int watchdog_cycles = 60000;

  function automatic logic [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[63:32];
  endfunction

  function automatic int range(int lo, int hi);
    return lo + int'(random32() % 32'(hi - lo + 1));
  endfunction

  function automatic logic chance(int percent);
    return range(0, 99) < percent;
  endfunction

  function automatic real random_real(real lo, real hi);
    return lo + (hi - lo) * real'(random32()) / 4294967296.0;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
    end
  endfunction

  // Reference model and bench state
  block_model model = new;
  logic [41:0] base_address = '0;
  logic core_window = 1'b1;
  logic [32:0] next_block = '0;
  int next_base_id = 0;

  // Ray IDs: busy from allocation until the record leaves
  logic id_busy [RAYS];
  int free_ids[$];
  int id_pool_limit = RAYS;
  int records_seen = 0;
  int hit_records = 0;

  // Traffic knobs
  int valid_gap_percent = 20;
  int rd_stall_percent = 10;
  int hit_stall_percent = 20;
  int l1_min_delay = 2;
  int l1_max_delay = 40;
  logic l1_hold = 1'b0;
  logic hit_hold = 1'b0;

  // Workload bookkeeping
  int ray_request [RAYS];
  int request_left [int];
  longint request_done [int];
  longint record_left [int];

  initial begin
    for (int id = 0; id < RAYS; id++) begin
      id_busy[id] = 1'b0;
      ray_request[id] = -1;
    end
  end

  function automatic void shuffle(ref int items[$]);
    int other;
    int swap;
    for (int n = items.size() - 1; n > 0; n--) begin
      other = range(0, n);
      swap = items[n];
      items[n] = items[other];
      items[other] = swap;
    end
  endfunction

  function automatic void reset_ids();
    int order[$];
    free_ids.delete();
    for (int id = 0; id < RAYS; id++) begin
      id_busy[id] = 1'b0;
      ray_request[id] = -1;
      if (id < id_pool_limit) begin
        order.push_back(id);
      end
    end
    shuffle(order);
    foreach (order[n]) begin
      free_ids.push_back(order[n]);
    end
  endfunction

  function automatic int busy_ids();
    int count;
    count = 0;
    for (int id = 0; id < RAYS; id++) begin
      count += int'(id_busy[id]);
    end
    return count;
  endfunction

  // Displacement blocks: the L1 content is a function of the address
  function automatic logic [255:0] l1_beat(logic [41:0] address, logic beat);
    logic [63:0] state;
    logic [255:0] data;
    state = {21'h15_a3c7, address, beat} ^ 64'h2545_f491_4f6c_dd1d;
    for (int n = 0; n < 4; n++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      data[64 * n +: 64] = state;
    end
    return data;
  endfunction

  // Driver queues
  ray_t ray_queue[$];
  request_t request_queue[$];

  typedef struct packed {
    logic [255:0] data;
    logic [5:0] tag;
    logic beat;
    logic [63:0] due;
  } beat_t;

  beat_t l1_beats[$];
  beat_t ret_current = '0;
  logic ret_active = 1'b0;
  int read_wanted [logic [41:0]];
  int request_reads = 0;
  logic duplicate_next = 1'b0;
  logic [5:0] duplicate_tag = '0;
  logic duplicate_beat = 1'b0;
  logic duplicate_armed = 1'b0;
  logic duplicate_early = 1'b0;
  longint ray_taken_at = -1;
  longint request_taken_at = -1;
  longint return_taken_at = -1;

  // Drivers, all on the falling edge of clk

  always @(negedge clk) begin
    int pick;
    int eligible[$];

    // south rays and requests
    if (ray_queue.size() != 0 && (s_ray_valid || !chance(valid_gap_percent))) begin
      s_ray_valid <= 1'b1;
      s_ray_data <= ray_queue[0];
    end else begin
      s_ray_valid <= 1'b0;
    end
    if (request_queue.size() != 0 && (s_req_valid || !chance(valid_gap_percent))) begin
      s_req_valid <= 1'b1;
      s_req_data <= request_queue[0];
    end else begin
      s_req_valid <= 1'b0;
    end

    // north returns, any order
    if (!ret_active) begin
      eligible.delete();
      foreach (l1_beats[n]) begin
        if (!l1_hold && longint'(l1_beats[n].due) <= cycle) begin
          eligible.push_back(n);
        end
      end
      if (eligible.size() != 0) begin
        pick = eligible[range(0, eligible.size() - 1)];
        ret_current = l1_beats[pick];
        l1_beats.delete(pick);
        ret_active = 1'b1;
      end
    end
    n_ret_valid <= ret_active;
    n_ret_data <= {1'b0, ret_current.beat, ret_current.tag, ret_current.data};

    n_rd_ready <= !chance(rd_stall_percent);
    e_hit_ready <= !hit_hold && !chance(hit_stall_percent);
  end

  // Monitors, all on the rising edge of clk
  logic e_hit_waiting = 1'b0;
  logic [HIT_W-1:0] e_hit_before = '0;
  logic n_rd_waiting = 1'b0;
  logic [RD_W-1:0] n_rd_before = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (s_ray_valid && s_ray_ready) begin
      ray_queue.pop_front();
      ray_taken_at = cycle;
      if (!core_window) begin
        void'(model.ray_in(s_ray_data));
      end
    end

    if (s_req_valid && s_req_ready) begin
      request_queue.pop_front();
      request_taken_at = cycle;
      if (!core_window) begin
        accept_request(s_req_data);
      end
    end

    if (n_rd_valid && n_rd_ready && !core_window) begin
      issue_read(n_rd_data);
    end

    if (n_ret_valid && n_ret_ready) begin
      ret_active = 1'b0;
      return_taken_at = cycle;
      if (!core_window) begin
        void'(model.beat_in(n_ret_data[RET_TAG +: 6], n_ret_data[RET_BEAT]));
        if (duplicate_armed && n_ret_data[RET_TAG +: 6] == duplicate_tag && n_ret_data[RET_BEAT] == duplicate_beat) begin
          duplicate_armed = 1'b0;
          push_beat(duplicate_tag, duplicate_beat, ~n_ret_data[RET_DATA +: 256], duplicate_early ? range(0, 6) : 150);
        end
      end
    end

    if (e_hit_valid && e_hit_ready && !core_window) begin
      take_record(e_hit_data);
    end

    // handshakes hold until taken
    if (!core_window && rst_n) begin
      if (e_hit_waiting && (!e_hit_valid || e_hit_data !== e_hit_before)) begin
        fail("e_hit_valid or e_hit_data changed before e_hit_ready");
      end
      if (n_rd_waiting && (!n_rd_valid || n_rd_data !== n_rd_before)) begin
        fail("n_rd_valid or n_rd_data changed before n_rd_ready");
      end
    end
    e_hit_waiting <= e_hit_valid && !e_hit_ready;
    e_hit_before <= e_hit_data;
    n_rd_waiting <= n_rd_valid && !n_rd_ready;
    n_rd_before <= n_rd_data;
  end

  function automatic void accept_request(request_t req);
    int number;
    logic [41:0] address;
    address = block_address(base_address, req[REQ_BLOCK +: 33]);
    number = model.request_in(req, base_address, l1_beat(address, 1'b0), l1_beat(address, 1'b1));
    if (!req[REQ_FLUSH]) begin
      if (read_wanted.exists(address)) begin
        fail($sformatf("two requests for block address %h", address));
      end
      read_wanted[address] = number;
    end
    request_left[number] = 0;
    foreach (model.requests[number].counted[n]) begin
      ray_request[model.requests[number].counted[n]] = number;
      request_left[number]++;
    end
  endfunction

  function automatic void issue_read(logic [RD_W-1:0] read);
    logic [5:0] tag;
    logic [41:0] address;
    int number;
    beat_t beat;
    tag = read[RD_TAG +: 6];
    address = read[RD_ADDR +: 42];
    if (!read_wanted.exists(address)) begin
      fail($sformatf("read of tag %0d at %h, which no accepted request names", tag, address));
      return;
    end
    if (model.outstanding[tag]) begin
      fail($sformatf("read of tag %0d while its previous read is outstanding", tag));
    end
    number = read_wanted[address];
    read_wanted.delete(address);
    model.read_issued(tag, number);
    request_reads++;

    // a second copy of one beat, with other data, follows the first: before
    // the tag's other beat, or after both
    if (duplicate_next) begin
      duplicate_next = 1'b0;
      duplicate_armed = 1'b1;
      duplicate_tag = tag;
      duplicate_beat = 1'(range(0, 1));
      duplicate_early = !duplicate_early;
    end
    for (int b = 0; b < 2; b++) begin
      push_beat(tag, 1'(b), l1_beat(address, 1'(b)), range(l1_min_delay, l1_max_delay) +
                (duplicate_armed && duplicate_tag == tag && duplicate_early && 1'(b) != duplicate_beat ? 100 : 0));
    end
  endfunction

  function automatic void push_beat(logic [5:0] tag, logic beat_number, logic [255:0] data, int delay);
    beat_t beat;
    beat.data = data;
    beat.tag = tag;
    beat.beat = beat_number;
    beat.due = 64'(cycle + longint'(delay));
    l1_beats.push_back(beat);
  endfunction

  function automatic void take_record(record_t rec);
    string message;
    int id;
    int number;
    id = int'(rec[HIT_RAY_ID +: 8]);
    records_seen++;
    hit_records += int'(rec[HIT_FLAG]);
    message = model.record_out(rec);
    if (message != "") begin
      fail(message);
    end
    number = ray_request[id];
    if (number >= 0 && request_left.exists(number)) begin
      request_left[number]--;
      if (request_left[number] == 0) begin
        request_done[number] = cycle;
      end
    end
    ray_request[id] = -1;
    record_left[id] = cycle;
    if (!id_busy[id]) begin
      fail($sformatf("record for ray %0d, which the bench has not sent", id));
    end else begin
      id_busy[id] = 1'b0;
      if (id < id_pool_limit) begin
        free_ids.push_back(id);
      end
    end
  endfunction

  // West host on cfg_clk

  task automatic west_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, input int timeout);
    int waited;
    read_data = '0;
    waited = 0;
    while (w_ack) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("w_ack stuck high before an access to %h", address));
        return;
      end
    end
    @(negedge cfg_clk);
    w_req = 1'b1;
    w_write = write;
    w_addr = address;
    w_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!w_ack && waited <= timeout);
    if (!w_ack) begin
      fail($sformatf("no w_ack for %s of %h", write ? "write" : "read", address));
    end
    read_data = w_rdata;
    @(negedge cfg_clk);
    w_req = 1'b0;
    waited = 0;
    while (w_ack && waited <= timeout) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (w_ack) begin
      fail($sformatf("w_ack stayed high after the access to %h", address));
    end
  endtask

  // One process makes every access, the rest queue for it
  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [15:0] timeout;
  } west_job_t;

  west_job_t west_jobs[$];
  logic [31:0] west_result = '0;
  int west_posted = 0;
  int west_done = 0;

  initial begin
    logic [31:0] data;
    forever begin
      while (west_jobs.size() == 0) begin
        @(posedge cfg_clk);
      end
      west_access(west_jobs[0].write, west_jobs[0].address, west_jobs[0].data, data, int'(west_jobs[0].timeout));
      west_result = data;
      void'(west_jobs.pop_front());
      west_done++;
    end
  end

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result, input int timeout);
    int ticket;
    west_jobs.push_back({write, address, data, 16'(timeout)});
    west_posted++;
    ticket = west_posted;
    while (west_done < ticket) begin
      @(posedge cfg_clk);
    end
    result = west_result;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data, WEST_TIMEOUT);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored, WEST_TIMEOUT);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
    end
  endtask

  task automatic set_base(input logic [41:0] base);
    reg_write(REG_BASE_LO, base[31:0]);
    reg_write(REG_BASE_HI, {22'h0, base[41:32]});
    base_address = base;
  endtask

  // ERROR and ERROR_INFO against the model, then cleared
  task automatic check_errors(input logic [3:0] bits, input int number, input logic [7:0] info);
    reg_expect(REG_ERROR, {28'h0, model.error_bits}, "ERROR");
    reg_expect(REG_ERROR_INFO, {16'h0, model.error_info}, "ERROR_INFO");
    if (model.error_bits !== bits || (bits != 0 && model.error_info !== {info, 4'h0, 4'(number)})) begin
      fail($sformatf("case meant errors %b info %h, model has %b %h", bits, {info, 4'h0, 4'(number)},
                     model.error_bits, model.error_info));
    end
    reg_write(REG_ERROR, {28'h0, model.error_bits});
    model.clear_errors(model.error_bits);
    reg_expect(REG_ERROR, 32'h0, "ERROR after clearing");
  endtask

  // Counters and status at a quiet point
  task automatic check_counters();
    reg_expect(REG_RAYS_IN, model.rays_in, "RAYS_IN");
    reg_expect(REG_REQUESTS_IN, model.requests_in, "REQUESTS_IN");
    reg_expect(REG_HITS_OUT, model.hits_out, "HITS_OUT");
    reg_expect(REG_RETURNS_DROPPED, model.returns_dropped, "RETURNS_DROPPED");
  endtask

  task automatic check_idle_status();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[8:0] != 9'(model.rays_stored()) || status[22:16] != 0 || !status[31]) begin
      fail($sformatf("STATUS %h when idle, expected %0d rays stored, no requests, idle", status,
                     model.rays_stored()));
    end
  endtask

  // Geometry: a cluster of rays around one world point and triangles around it
  real cluster_center [3];
  real cluster_radius = 1.0;
  int cluster_exponent = 0;
  logic [31:0] cluster_offset [3];

  // Real to FP32 and back, to nearest even, since the simulator has no true shortreal
  function automatic logic [31:0] fp32(real value);
    logic [63:0] bits;
    logic [52:0] significand;
    logic [24:0] kept;
    int exponent;
    bits = $realtobits(value);
    if (bits[62:52] == 11'h7ff) begin
      return {bits[63], 8'hff, bits[51:0] != 0 ? 23'h40_0000 : 23'h0};
    end
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (bits[62:52] == 0 || exponent <= 0) begin
      return {bits[63], 31'b0};
    end
    significand = {1'b1, bits[51:0]};
    kept = 25'(significand >> 29);
    if (significand[28:0] > 29'h1000_0000 || (significand[28:0] == 29'h1000_0000 && kept[0])) begin
      kept = kept + 1;
    end
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
    end
    if (exponent >= 255) begin
      return {bits[63], 8'hff, 23'h0};
    end
    return {bits[63], 8'(exponent), kept[22:0]};
  endfunction

  function automatic real real_of(logic [31:0] value);
    if (value[30:23] == 0) begin
      return 0.0;
    end
    return $bitstoreal({value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'b0});
  endfunction

  function automatic real box_of(real world, int axis);
    return (world - real_of(cluster_offset[axis])) * (2.0 ** cluster_exponent);
  endfunction

  function automatic real world_of(real box, int axis);
    return real_of(cluster_offset[axis]) + box * (2.0 ** (-cluster_exponent));
  endfunction

  // Anchor triangle of the cluster in box units, which requests jitter and rays aim into
  int anchor [3][3];
  request_t twin = '0;

  real cluster_extent_max = 6000.0;

  function automatic void new_cluster();
    real extent;
    for (int axis = 0; axis < 3; axis++) begin
      cluster_center[axis] = random_real(-500.0, 500.0);
    end
    cluster_radius = random_real(1.0, 2.0) * (2.0 ** range(-3, 6));
    extent = random_real(40.0, cluster_extent_max);
    cluster_exponent = $rtoi($floor($ln(extent / cluster_radius) / $ln(2.0)));
    for (int axis = 0; axis < 3; axis++) begin
      cluster_offset[axis] = fp32(cluster_center[axis] + random_real(-0.2, 0.2) * cluster_radius);
    end
    extent = cluster_radius * (2.0 ** cluster_exponent);
    for (int k = 0; k < 3; k++) begin
      for (int axis = 0; axis < 3; axis++) begin
        anchor[k][axis] = clamp_vertex($rtoi(box_of(cluster_center[axis], axis) + random_real(-1.2, 1.2) * extent));
      end
    end
    twin = '0;
  endfunction

  function automatic int clamp_vertex(int v);
    return v > 30000 ? 30000 : (v < -30000 ? -30000 : v);
  endfunction

  // Some requests repeat the previous triangle with no displacement, so the
  // same micro-triangles meet the ray at the same t under another base_id
  function automatic request_t new_request(int level, logic flush);
    request_t req;
    real extent;
    int jitter;
    extent = cluster_radius * (2.0 ** cluster_exponent);
    jitter = $rtoi(extent * random_real(0.0, 0.15));
    if (twin != 0 && chance(25)) begin
      req = twin;
    end else begin
      req = '0;
      for (int k = 0; k < 3; k++) begin
        for (int axis = 0; axis < 3; axis++) begin
          req[REQ_VERTEX + 16 * (3 * k + axis) +: 16] = 16'(clamp_vertex(anchor[k][axis] + range(-jitter, jitter)));
          req[REQ_DIRECTION + 16 * (3 * k + axis) +: 16] = 16'(range(-16384, 16384));
        end
      end
      req[REQ_SCALE +: 16] = chance(20) ? 16'h0 : 16'($rtoi(random_real(-0.3, 0.3) * extent));
      req[REQ_BIAS +: 16] = 16'($rtoi(random_real(-0.15, 0.15) * extent));
      for (int axis = 0; axis < 3; axis++) begin
        req[REQ_OFFSET + 32 * axis +: 32] = cluster_offset[axis];
      end
      req[REQ_EXPONENT +: 8] = 8'(cluster_exponent);
    end
    req[REQ_BASE_ID +: 32] = {16'(random32()), 16'(next_base_id)};
    next_base_id++;
    req[REQ_LEVEL +: 2] = 2'(level);
    req[REQ_FLUSH] = flush;
    req[REQ_BLOCK +: 33] = next_block;
    next_block = next_block + 33'(range(1, 1 << 20));
    if (!flush && req[REQ_SCALE +: 16] == 0) begin
      twin = req;
    end
    return req;
  endfunction

  // A ray through the cluster, with its watertight shear constants
  function automatic ray_t new_ray(int id, logic extreme);
    ray_t ray;
    real target[3];
    real weight[3];
    real direction[3];
    real origin[3];
    real length;
    real distance;
    logic behind;
    int kx;
    int ky;
    int kz;
    ray = '0;
    length = 0.0;
    for (int k = 0; k < 3; k++) begin
      weight[k] = random_real(0.02, 1.0);
    end
    for (int axis = 0; axis < 3; axis++) begin
      target[axis] = world_of((weight[0] * anchor[0][axis] + weight[1] * anchor[1][axis] + weight[2] * anchor[2][axis]) /
                              (weight[0] + weight[1] + weight[2]), axis);
      direction[axis] = random_real(-1.0, 1.0);
      length += direction[axis] * direction[axis];
    end
    length = $sqrt(length) + 1.0e-6;
    // some origins lie past the cluster or inside it, with tmin = -inf, so
    // hits have negative t
    behind = chance(20);
    distance = cluster_radius * (behind ? random_real(-4.0, 1.0) : random_real(1.5, 30.0));
    for (int axis = 0; axis < 3; axis++) begin
      direction[axis] = direction[axis] / length;
      origin[axis] = target[axis] - direction[axis] * distance;
    end
    kz = 0;
    for (int axis = 1; axis < 3; axis++) begin
      if (direction[axis] * direction[axis] > direction[kz] * direction[kz]) begin
        kz = axis;
      end
    end
    kx = (kz + 1) % 3;
    ky = (kx + 1) % 3;
    if (direction[kz] < 0.0) begin
      kx = (kz + 2) % 3;
      ky = (kz + 1) % 3;
    end

    ray[RAY_ID +: 8] = 8'(id);
    for (int axis = 0; axis < 3; axis++) begin
      ray[RAY_ORIGIN + 32 * axis +: 32] = fp32(origin[axis]);
      ray[RAY_DIRECTION + 32 * axis +: 32] = fp32(direction[axis]);
    end
    ray[RAY_TMIN +: 32] = chance(85) ? 32'h0 : fp32(distance * random_real(-0.5, 1.0));
    ray[RAY_TMAX +: 32] = chance(85) ? FP32_INF : fp32(distance * random_real(0.8, 2.0));
    if (behind) begin
      ray[RAY_TMIN +: 32] = chance(70) ? 32'hff80_0000 : fp32(-8.0 * cluster_radius);
      ray[RAY_TMAX +: 32] = FP32_INF;
    end
    ray[RAY_KX +: 2] = 2'(kx);
    ray[RAY_KY +: 2] = 2'(ky);
    ray[RAY_KZ +: 2] = 2'(kz);
    ray[RAY_SX +: 32] = fp32(direction[kx] / direction[kz]);
    ray[RAY_SY +: 32] = fp32(direction[ky] / direction[kz]);
    ray[RAY_SZ +: 32] = fp32(1.0 / direction[kz]);
    ray[366 +: 18] = 18'(random32());

    // rare inputs: denormals, huge or infinite origins, NaN tmax
    if (extreme) begin
      case (range(0, 6))
        0: ray[RAY_ORIGIN + 32 * range(0, 2) +: 32] = {random32() & 32'h807f_ffff};
        6: begin
          ray[RAY_TMIN +: 32] = fp32(distance * 1.5);
          ray[RAY_TMAX +: 32] = fp32(distance * 0.5);
        end
        1: ray[RAY_ORIGIN + 32 * range(0, 2) +: 32] = fp32(random_real(-1.0, 1.0) * 1.0e30);
        2: ray[RAY_ORIGIN + 32 * kz +: 32] = chance(50) ? 32'h7f80_0000 : 32'hff80_0000;
        3: ray[RAY_SX +: 32] = {random32() & 32'h807f_ffff};
        4: ray[RAY_TMAX +: 32] = 32'h7fc0_0000;
        default: ray[RAY_TMIN +: 32] = {random32() & 32'h807f_ffff};
      endcase
    end
    return ray;
  endfunction

  // Traffic

  task automatic allocate_id(output int id);
    while (free_ids.size() == 0) begin
      @(posedge clk);
    end
    id = free_ids.pop_front();
    id_busy[id] = 1'b1;
  endtask

  // One cluster of rays and requests naming random subsets of them. Each ray's
  // final request carries its last flag, or a flush request after it does.
  task automatic cluster_traffic(input int rays, input int requests, input int min_level, input int max_level,
                                 input int min_count, input int max_count, input int flush_percent,
                                 input int extreme_percent);
    int ids[$];
    int id;
    int chosen[$];
    int count;
    int last_request [int];
    int flushed[$];
    request_t reqs[$];
    request_t req;

    if (requests * max_count < rays) begin
      requests = (rays + max_count - 1) / max_count;
    end
    new_cluster();
    for (int n = 0; n < rays; n++) begin
      allocate_id(id);
      ids.push_back(id);
    end

    // each request names a subset, the first ones cover every ray
    for (int r = 0; r < requests; r++) begin
      req = new_request(range(min_level, max_level), 1'b0);
      chosen.delete();
      if (r * max_count < rays) begin
        for (int n = r * max_count; n < rays && n < (r + 1) * max_count; n++) begin
          chosen.push_back(ids[n]);
        end
      end else begin
        count = range(min_count < rays ? min_count : rays, max_count < rays ? max_count : rays);
        chosen = ids;
        shuffle(chosen);
        while (chosen.size() > count) begin
          void'(chosen.pop_back());
        end
      end
      shuffle(chosen);
      req[REQ_COUNT_M1 +: 4] = 4'(chosen.size() - 1);
      foreach (chosen[slot]) begin
        req[REQ_RAY_ID + 8 * slot +: 8] = 8'(chosen[slot]);
        last_request[chosen[slot]] = r;
      end
      reqs.push_back(req);
    end

    foreach (reqs[r]) begin
      req = reqs[r];
      for (int slot = 0; slot < req_rays(req); slot++) begin
        id = int'(req_ray_id(req, slot));
        if (last_request[id] == r) begin
          if (chance(flush_percent)) begin
            flushed.push_back(id);
          end else begin
            req[REQ_LAST + slot] = 1'b1;
          end
        end
      end
      reqs[r] = req;
    end

    // a flush carries last for the rays whose final request did not
    while (flushed.size() != 0) begin
      req = new_request(range(0, 3), 1'b1);
      count = flushed.size() > SLOTS ? SLOTS : flushed.size();
      req[REQ_COUNT_M1 +: 4] = 4'(count - 1);
      for (int slot = 0; slot < count; slot++) begin
        req[REQ_RAY_ID + 8 * slot +: 8] = 8'(flushed.pop_front());
        req[REQ_LAST + slot] = 1'b1;
      end
      reqs.push_back(req);
    end

    foreach (ids[n]) begin
      ray_queue.push_back(new_ray(ids[n], chance(extreme_percent)));
    end
    // a box exponent far out of range saturates the origin or flushes lz
    foreach (reqs[r]) begin
      req = reqs[r];
      if (chance(extreme_percent)) begin
        req[REQ_EXPONENT +: 8] = 8'(random32());
      end
      request_queue.push_back(req);
    end
  endtask

  // One process builds every cluster, the runs queue for it
  typedef struct packed {
    logic [7:0] rays;
    logic [7:0] requests;
    logic [1:0] min_level;
    logic [1:0] max_level;
    logic [4:0] min_count;
    logic [4:0] max_count;
    logic [7:0] flush_percent;
    logic [7:0] extreme_percent;
  } job_t;

  job_t jobs[$];
  int jobs_posted = 0;
  int jobs_done = 0;

  initial begin
    job_t job;
    forever begin
      while (jobs.size() == 0) begin
        @(posedge clk);
      end
      job = jobs[0];
      cluster_traffic(int'(job.rays), int'(job.requests), int'(job.min_level), int'(job.max_level),
                      int'(job.min_count), int'(job.max_count), int'(job.flush_percent), int'(job.extreme_percent));
      void'(jobs.pop_front());
      jobs_done++;
    end
  end

  task automatic traffic(input int rays, input int requests, input int min_level, input int max_level,
                         input int min_count, input int max_count, input int flush_percent,
                         input int extreme_percent);
    int ticket;
    jobs.push_back({8'(rays), 8'(requests), 2'(min_level), 2'(max_level), 5'(min_count), 5'(max_count),
                    8'(flush_percent), 8'(extreme_percent)});
    jobs_posted++;
    ticket = jobs_posted;
    while (jobs_done < ticket) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Every ray sent has come back and the south queues are empty
  task automatic drain(input int timeout);
    int waited;
    waited = 0;
    while ((busy_ids() != 0 || ray_queue.size() != 0 || request_queue.size() != 0) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (busy_ids() != 0) begin
      for (int id = 0; id < RAYS; id++) begin
        if (id_busy[id]) begin
          fail($sformatf("ray %0d never returned (stored %0d, last %0d, %0d requests)", id,
                         model.stored[id], model.last_seen[id], model.counted[id].size()));
          break;
        end
      end
      fail($sformatf("%0d rays never returned", busy_ids()));
    end
    wait_cycles(20);
  endtask

  // Core reset alone: asserted off the clock edge, bench state dropped once the
  // ports have closed, released after hold cycles
  logic [63:0] reset_release_cycle = '0;

  task automatic core_reset_begin();
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_window = 1'b1;
    core_reset_settle();
  endtask

  task automatic core_reset_settle();
    wait_cycles(RESET_SETTLE);
    ray_queue.delete();
    request_queue.delete();
    l1_beats.delete();
    ret_active = 1'b0;
    duplicate_armed = 1'b0;
    read_wanted.delete();
    request_left.delete();
    base_address = '0;
    reset_ids();
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    #(period_ns * 0.2);
    model.reset();
    base_address = '0;
    core_window = 1'b0;
    rst_n = 1'b1;
    reset_release_cycle = 64'(cycle);
  endtask

  // While the core is in reset no port may take or offer a transfer
  int reset_age = 0;
  always @(posedge clk) begin
    reset_age <= rst_n ? 0 : reset_age + 1;
    if (!rst_n && reset_age >= RESET_SETTLE) begin
      if (s_req_ready || s_ray_ready || n_ret_ready || n_rd_valid || e_hit_valid) begin
        fail($sformatf("port open in core reset: s_req_ready %0d s_ray_ready %0d n_ret_ready %0d n_rd_valid %0d e_hit_valid %0d",
                       s_req_ready, s_ray_ready, n_ret_ready, n_rd_valid, e_hit_valid));
      end
    end
  end

  // A transfer held through the reset must go in the first cycles after release
  task automatic expect_taken_after_reset(input string port, input longint taken_at);
    if (taken_at < longint'(reset_release_cycle) || taken_at > longint'(reset_release_cycle) + READY_AFTER_RESET) begin
      fail($sformatf("%s transfer held through the core reset went at cycle %0d, release at %0d", port,
                     taken_at, reset_release_cycle));
    end
  endtask

`ifdef STREAM_CHECK
  // Stream latency
  // A valid word on the feeder's output register at one edge must be in tile
  // 7's stream register, unchanged and in order, by the ninth edge after it.
  // The turn register must show at each edge the word it took at the edge
  // before, and tile 4 must take that word at the next edge, so every word
  // stays exactly one cycle in the turn. The probes name registers inside the
  // design, which sign-off's bench must not do because its netlist runs lack
  // them, so only our own simulator runs define STREAM_CHECK.
  localparam int STREAM_HOPS = 9;
  logic [STREAM_W-1:0] stream_sent [$];
  longint stream_sent_at [$];
  int stream_arrived = 0;
  int stream_turned = 0;
  int stream_overdue = 0;
  int stream_errors = 0;
  logic stream_live = 1'b0;
  logic [STREAM_W-1:0] turn_in_before = '0;
  logic [STREAM_W-1:0] turn_out_before = '0;

  function automatic void stream_fail(string message);
    errors++;
    stream_errors++;
    if (stream_errors <= 10) begin
      $error("stream: %s", message);
    end
  endfunction

  function automatic string triangle_name(logic [STREAM_W-1:0] word);
    return $sformatf("base_id %0d index %0d", word[ST_BASE_ID +: 32], word[ST_INDEX +: 6]);
  endfunction

  function automatic logic same_word(logic [STREAM_W-1:0] taken, logic [STREAM_W-1:0] shown);
    return taken[ST_VALID] === shown[ST_VALID] && (!taken[ST_VALID] || taken === shown);
  endfunction

  always @(posedge clk) begin
    // tile 7; a late triangle is reported once, when its time runs out
    if (dut.u_tile7.stream_q[ST_VALID] === 1'b1) begin
      if (stream_sent.size() == 0 || dut.u_tile7.stream_q !== stream_sent[0]) begin
        stream_fail($sformatf("tile 7 took %s, which is not the next triangle that left the feeder",
                              triangle_name(dut.u_tile7.stream_q)));
      end else if (stream_overdue == 0) begin
        stream_arrived++;
      end
      if (stream_sent.size() > 0) begin
        void'(stream_sent.pop_front());
        void'(stream_sent_at.pop_front());
        stream_overdue = stream_overdue > 0 ? stream_overdue - 1 : 0;
      end
    end
    if (stream_sent.size() > stream_overdue && cycle - stream_sent_at[stream_overdue] >= STREAM_HOPS) begin
      stream_fail($sformatf("%s left the feeder at cycle %0d and was not in tile 7 within %0d cycles",
                            triangle_name(stream_sent[stream_overdue]), stream_sent_at[stream_overdue], STREAM_HOPS));
      stream_overdue++;
    end

    // turn register and tile 4
    if (stream_live) begin
      if (!same_word(turn_in_before, dut.u_stream_turn.st_out)) begin
        stream_fail($sformatf("the turn register took %s but did not present it one cycle later",
                              turn_in_before[ST_VALID] ? triangle_name(turn_in_before) : "no triangle"));
      end else if (turn_in_before[ST_VALID]) begin
        stream_turned++;
      end
      if (!same_word(turn_out_before, dut.u_tile4.stream_q)) begin
        stream_fail($sformatf("tile 4 did not take %s from the turn register one cycle after it was presented",
                              turn_out_before[ST_VALID] ? triangle_name(turn_out_before) : "no triangle"));
      end
    end
    stream_live <= dut.core_rst_n === 1'b1;
    turn_in_before <= dut.u_stream_turn.st_in;
    turn_out_before <= dut.u_stream_turn.st_out;

    // feeder; a core reset clears every stream register
    if (dut.core_rst_n !== 1'b1) begin
      stream_sent.delete();
      stream_sent_at.delete();
      stream_overdue = 0;
    end else if (dut.u_feeder.st_data[ST_VALID] === 1'b1) begin
      stream_sent.push_back(dut.u_feeder.st_data);
      stream_sent_at.push_back(cycle);
    end
  end

  function automatic void stream_summary();
    $display("stream: %0d triangles reached tile 7 within %0d cycles, %0d passed the turn register in one cycle",
             stream_arrived, STREAM_HOPS, stream_turned);
    if (stream_arrived == 0) begin
      stream_fail("no triangle reached tile 7, so the latency went unchecked");
    end
  endfunction
`endif

  // Watchdog
  initial begin
    int limit;
    if ($value$plusargs("watchdog=%d", limit)) begin
      watchdog_cycles = limit;
    end
    while (cycle < longint'(watchdog_cycles)) begin
      @(posedge clk);
    end
    $display("ERROR watchdog: %0d cycles", watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  // Runs

  // Ports ahead of the first edge of either clock, both resets low from time 0
  logic read_at_power_up = 1'b0;
  logic ack_at_power_up = 1'b0;

  initial begin
    #0.1;
    read_at_power_up = n_rd_valid;
    ack_at_power_up = w_ack;
  end

  task automatic bring_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_window = 1'b1;
    reset_ids();
    wait_cycles(12);
    #(period_ns * 0.4);
    cfg_rst_n = 1'b1;
    core_reset_end();
    wait_cycles(4);
    reg_expect(REG_ID, BLOCK_ID, "ID");
    reg_expect(REG_CFG_STATUS, 32'h0, "CFG_STATUS");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL");
    set_base({10'(random32()), random32()});
    reg_expect(REG_BASE_LO, base_address[31:0], "BASE_LO");
    reg_expect(REG_BASE_HI, {22'h0, base_address[41:32]}, "BASE_HI");
  endtask

  task automatic finish_run();
    drain(20000);
    check_counters();
    check_idle_status();
    reg_expect(REG_ERROR, {28'h0, model.error_bits}, "ERROR at the end");
`ifdef STREAM_CHECK
    stream_summary();
`endif
    $display("test %s seed %0d: %0d records, %0d hits, %0d reads, %0d cycles", test_name, seed,
             records_seen, hit_records, request_reads, cycle);
    if (errors == 0 && records_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    prng = prng ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    void'(random32());
    bring_up();

    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "east_stall": run_east_stall();
      "errors": run_errors();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "reg_in_reset": run_reg_in_reset();
      "ray_late": run_ray_late();
      "reuse": run_reuse();
      "flush": run_flush();
      "short_batches": run_short_batches();
      "many_requests": run_many_requests();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Back-to-back 16-ray level-3 requests with their data ready
  task automatic run_workload();
    int requests;
    int first;
    int last;
    int worst;
    int cycles;
    longint span;
    requests = 28;
    valid_gap_percent = 0;
    rd_stall_percent = 0;
    hit_stall_percent = 0;
    l1_min_delay = 4;
    l1_max_delay = 12;
    for (int r = 0; r < requests; r++) begin
      traffic(16, 1, 3, 3, 16, 16, 0, 0);
    end
    drain(20000);

    // steady state: leave out the pipeline fill and the tail
    first = 6;
    last = requests - 3;
    for (int r = first; r <= last; r++) begin
      if (!request_done.exists(r)) begin
        fail($sformatf("request %0d never completed", r));
        return;
      end
    end
    span = request_done[last] - request_done[first];
    if ((span + (last - first) / 2) / (last - first) > BATCH_CYCLES) begin
      fail($sformatf("back-to-back level-3 requests took %0d cycles over %0d requests", span, last - first));
    end

    // all miss, hits and misses, all hit
    worst = 0;
    for (int pattern = 0; pattern < 3; pattern++) begin
      sustained_requests(pattern, cycles);
      worst = cycles > worst ? cycles : worst;
    end
    $display("FIGURE l3_batch_cycles %0d", worst);
    $display("FIGURE lanes_per_tile %0d", LANES_PER_TILE);
  endtask

  // Sustained 16-ray level-3 requests, each sent as 16 IDs come back, so that
  // its beats return 6 cycles after its read while a pass is due. The slope
  // leaves out the fill and the tail that no new request follows.
  // A hit's record leaves later than a miss's, so the mixed pattern has its
  // hits in the first pass only and ends each request as the all-miss
  // pattern does. With every ray a hit, no beat falls on a pass start.
  task automatic sustained_requests(input int pattern, output int cycles);
    localparam int REQUESTS = 56;
    localparam int FILL = RAYS / SLOTS + 2;
    localparam int TAIL = RAYS / SLOTS;
    int first;
    int ids[$];
    int id;
    int count;
    request_t req;
    request_entry entry;
    logic [41:0] address;
    ray_t ray;
    real x;
    real y;
    real sum_x;
    real sum_y;
    real sum_xx;
    real sum_xy;
    real slope;
    valid_gap_percent = 0;
    rd_stall_percent = 0;
    hit_stall_percent = 0;
    l1_min_delay = 6;
    l1_max_delay = 6;
    drain(20000);

    // each request takes 16 consecutive IDs, which its successor reuses
    free_ids.sort();
    first = model.requests.size();
    for (int r = 0; r < REQUESTS; r++) begin
      new_cluster();
      ids.delete();
      for (int n = 0; n < SLOTS; n++) begin
        allocate_id(id);
        ids.push_back(id);
      end
      req = request_for(ids, 3);
      address = block_address(base_address, req[REQ_BLOCK +: 33]);
      entry = new(req, address, l1_beat(address, 1'b0), l1_beat(address, 1'b1));
      foreach (ids[n]) begin
        ray = new_ray(ids[n], 1'b0);
        if (pattern == 0 || (pattern == 1 && n >= SLOTS / 2)) begin
          ray[RAY_TMAX +: 32] = 32'h7fc0_0000;
        end
        for (int attempt = 0; pattern == 2 && attempt < 40 && !entry.result(ray)[HIT_FLAG]; attempt++) begin
          ray = new_ray(ids[n], 1'b0);
        end
        ray_queue.push_back(ray);
      end
      request_queue.push_back(req);
    end
    drain(20000);

    sum_x = 0.0;
    sum_y = 0.0;
    sum_xx = 0.0;
    sum_xy = 0.0;
    count = 0;
    for (int r = FILL; r < REQUESTS - TAIL; r++) begin
      if (!request_done.exists(first + r)) begin
        fail($sformatf("sustained request %0d never completed", r));
        cycles = 0;
        return;
      end
      x = real'(r);
      y = real'(request_done[first + r]);
      sum_x += x;
      sum_y += y;
      sum_xx += x * x;
      sum_xy += x * y;
      count++;
    end
    slope = (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x * sum_x);
    cycles = int'(slope);
    $display("sustained level-3 requests, pattern %0d: %.2f cycles a request", pattern, slope);
    if (cycles > BATCH_CYCLES) begin
      fail($sformatf("sustained level-3 requests took %.2f cycles a request, pattern %0d", slope, pattern));
    end
  endtask

  // Mixed levels, out-of-order and interleaved returns, rays in several requests
  task automatic run_mixed();
    l1_min_delay = 0;
    l1_max_delay = 150;
    rd_stall_percent = 30;
    hit_stall_percent = 30;
    for (int c = 0; c < 14; c++) begin
      traffic(range(1, 24), range(1, 5), 0, 3, 1, 16, 10, 6);
    end
    drain(8000);
    corner_traffic();
    exact_traffic();
  endtask

  // The model's record for one ray named alone in a request
  function automatic record_t model_result(ray_t ray, request_t req);
    request_entry entry;
    logic [41:0] address;
    address = block_address(base_address, req[REQ_BLOCK +: 33]);
    entry = new(req, address, l1_beat(address, 1'b0), l1_beat(address, 1'b1));
    return entry.result(ray);
  endfunction

  // A ray along -y through the anchor triangle, its origin far up the y axis
  function automatic ray_t ray_down_y(int id, logic [31:0] origin_y);
    ray_t ray;
    real weight[3];
    real target;
    ray = '0;
    for (int k = 0; k < 3; k++) begin
      weight[k] = random_real(0.2, 1.0);
    end
    for (int axis = 0; axis < 3; axis += 2) begin
      target = (weight[0] * anchor[0][axis] + weight[1] * anchor[1][axis] + weight[2] * anchor[2][axis]) /
               (weight[0] + weight[1] + weight[2]);
      ray[RAY_ORIGIN + 32 * axis +: 32] = fp32(world_of(target, axis));
    end
    ray[RAY_ID +: 8] = 8'(id);
    ray[RAY_ORIGIN + 32 +: 32] = origin_y;
    ray[RAY_DIRECTION + 32 +: 32] = 32'hbf80_0000;
    ray[RAY_TMIN +: 32] = 32'h0;
    ray[RAY_TMAX +: 32] = FP32_INF;
    ray[RAY_KX +: 2] = 2'd0;
    ray[RAY_KY +: 2] = 2'd2;
    ray[RAY_KZ +: 2] = 2'd1;
    ray[RAY_SX +: 32] = 32'h0;
    ray[RAY_SY +: 32] = 32'h0;
    ray[RAY_SZ +: 32] = 32'hbf80_0000;
    return ray;
  endfunction

  // Rare arithmetic, each case drawn until the model shows what it is about
  task automatic corner_traffic();
    int ids[$];
    int id;
    int hits;
    ray_t rays[$];
    ray_t ray;
    request_t req;
    record_t result;
    logic found;

    // a displaced vertex on a rounding tie: bias 1 and D0 = (1/2, 0, 0) put
    // V0 half a unit along x, and V0x even keeps it there
    found = 1'b0;
    for (int attempt = 0; attempt < 40 && !found; attempt++) begin
      new_cluster();
      ids.delete();
      rays.delete();
      for (int n = 0; n < 8; n++) begin
        ids.push_back(n);
        rays.push_back(new_ray(n, 1'b0));
      end
      req = request_for(ids, 0);
      req[REQ_SCALE +: 16] = 16'h0;
      req[REQ_BIAS +: 16] = 16'h1;
      req[REQ_DIRECTION +: 144] = '0;
      req[REQ_DIRECTION +: 16] = 16'd8192;
      req[REQ_VERTEX] = 1'b0;
      hits = 0;
      foreach (rays[n]) begin
        hits += int'(model_result(rays[n], req)[HIT_FLAG]);
      end
      found = hits >= 3;
    end
    if (!found) begin
      fail("no triangle found for the displaced vertex tie");
    end
    ids.delete();
    for (int n = 0; n < 8; n++) begin
      allocate_id(id);
      ids.push_back(id);
      rays[n][RAY_ID +: 8] = 8'(id);
      ray_queue.push_back(rays[n]);
    end
    for (int slot = 0; slot < 8; slot++) begin
      req[REQ_RAY_ID + 8 * slot +: 8] = 8'(ids[slot]);
    end
    request_queue.push_back(req);
    drain(5000);

    // origins past 2^24 box units up the y axis, finite and infinite, which
    // saturate the depth origin; the hit is the saturated one
    for (int n = 0; n < 2; n++) begin
      found = 1'b0;
      for (int attempt = 0; attempt < 40 && !found; attempt++) begin
        new_cluster();
        ray = ray_down_y(0, n == 0 ? fp32(world_of(random_real(1.05, 3.0) * 16777216.0, 1)) : 32'h7f80_0000);
        ids = '{0};
        req = request_for(ids, range(0, 3));
        found = model_result(ray, req)[HIT_FLAG];
      end
      if (!found) begin
        fail("no triangle found under the far origin");
      end
      allocate_id(id);
      ray[RAY_ID +: 8] = 8'(id);
      req[REQ_RAY_ID +: 8] = 8'(id);
      ray_queue.push_back(ray);
      request_queue.push_back(req);
    end
    drain(5000);

    // a huge depth scale overflows t on tile 0, where the same ray with its
    // own scale hits
    found = 1'b0;
    for (int attempt = 0; attempt < 40 && !found; attempt++) begin
      new_cluster();
      ray = new_ray(0, 1'b0);
      ray[RAY_TMIN +: 32] = 32'h0;
      ray[RAY_TMAX +: 32] = FP32_INF;
      ids = '{0};
      req = request_for(ids, range(0, 3));
      result = model_result(ray, req);
      ray[RAY_SZ + 23 +: 8] = 8'hfe;
      found = cluster_exponent > -5 && result[HIT_FLAG] && !model_result(ray, req)[HIT_FLAG];
    end
    if (!found) begin
      fail("no ray found whose t overflows");
    end
    allocate_id(id);
    ray[RAY_ID +: 8] = 8'(id);
    req[REQ_RAY_ID +: 8] = 8'(id);
    ray_queue.push_back(ray);
    request_queue.push_back(req);
    drain(5000);

    // triangles wider than 2^14 box units, so that sheared Y reaches its
    // high Booth digits
    cluster_extent_max = 30000.0;
    for (int c = 0; c < 4; c++) begin
      traffic(16, 2, 0, 1, 16, 16, 0, 0);
    end
    cluster_extent_max = 6000.0;
  endtask

  // Exact box-frame cases
  // A request with no displacement streams its base triangle unchanged, and a
  // ray straight down z whose world origin lands on a chosen box-frame point
  // makes every lane value exact. Each case names one ray a tile, so that it
  // reaches every tile's lane.
  function automatic logic [47:0] box_point(int x, int y, int z);
    return {16'(z), 16'(y), 16'(x)};
  endfunction

  function automatic request_t flat_shape(logic [143:0] vertices, logic [95:0] offset, int exponent);
    request_t shape;
    shape = '0;
    shape[REQ_VERTEX +: 144] = vertices;
    shape[REQ_OFFSET +: 96] = offset;
    shape[REQ_EXPONENT +: 8] = 8'(exponent);
    return shape;
  endfunction

  function automatic ray_t down_z(logic [95:0] origin, logic [31:0] sz);
    ray_t ray;
    ray = '0;
    ray[RAY_ORIGIN +: 96] = origin;
    ray[RAY_DIRECTION + 64 +: 32] = {sz[31], 31'h3f80_0000};
    ray[RAY_TMIN +: 32] = 32'h0;
    ray[RAY_TMAX +: 32] = FP32_INF;
    ray[RAY_KX +: 2] = 2'd0;
    ray[RAY_KY +: 2] = 2'd1;
    ray[RAY_KZ +: 2] = 2'd2;
    ray[RAY_SZ +: 32] = sz;
    return ray;
  endfunction

  // The shape's geometry, exponent and level in one request naming the rays,
  // each checked against what the case is about
  task automatic exact_request(input string name, input request_t shape, input ray_t rays[$],
                               input logic want_hit, input logic check_t, input logic [31:0] want_t);
    int ids[$];
    int id;
    request_t req;
    ray_t ray;
    record_t result;
    for (int n = 0; n < rays.size(); n++) begin
      allocate_id(id);
      ids.push_back(id);
    end
    req = request_for(ids, int'(shape[REQ_LEVEL +: 2]));
    twin = '0;
    req[REQ_VERTEX +: 144] = shape[REQ_VERTEX +: 144];
    req[REQ_DIRECTION +: 144] = shape[REQ_DIRECTION +: 144];
    req[REQ_SCALE +: 16] = shape[REQ_SCALE +: 16];
    req[REQ_BIAS +: 16] = shape[REQ_BIAS +: 16];
    req[REQ_OFFSET +: 96] = shape[REQ_OFFSET +: 96];
    req[REQ_EXPONENT +: 8] = shape[REQ_EXPONENT +: 8];
    foreach (rays[n]) begin
      ray = rays[n];
      ray[RAY_ID +: 8] = 8'(ids[n]);
      result = model_result(ray, req);
      if (result[HIT_FLAG] !== want_hit || (check_t && result[HIT_T +: 32] !== want_t)) begin
        fail($sformatf("case %s, ray %0d, is not set up as meant: model gives %h", name, n, result));
      end
      ray_queue.push_back(ray);
    end
    request_queue.push_back(req);
  endtask

  // One ray a tile
  task automatic exact_case(input string name, input request_t shape, input ray_t ray,
                            input logic want_hit, input logic check_t, input logic [31:0] want_t);
    ray_t rays[$];
    for (int n = 0; n < TILES; n++) begin
      rays.push_back(ray);
    end
    exact_request(name, shape, rays, want_hit, check_t, want_t);
  endtask

  task automatic exact_traffic();
    logic [143:0] flat;
    logic [143:0] corner;
    logic [143:0] wide;
    request_t shape;
    logic [31:0] deep;
    ray_t rays[$];
    ray_t ray;
    real shear;

    // q = 25 at z = 5 from a depth origin of 55/16, lz = 1 unless a case
    // changes Sz or the exponent
    flat = {box_point(0, 30, 5), box_point(30, -30, 5), box_point(-30, -30, 5)};
    deep = 32'h405c_0000;

    // t = 25 x 1.28 rounded down is 32 - 3 x 2^-22, which rounds up and
    // carries into the exponent
    exact_case("t rounds up to 32", flat_shape(flat, '0, 0),
               down_z({deep, 64'h0}, 32'h41a3_d70a), 1'b1, 1'b1, 32'h4200_0000);

    // q = 3/4 and lz = (4/3) 2^-126, which needs s = 122 and an origin of
    // (3.75, 3.875, 0) x 2^-122
    corner = {box_point(0, 8, 0), box_point(8, 0, 0), box_point(0, 0, 1)};
    exact_case("t rounds up to the least normal", flat_shape(corner, '0, 122),
               down_z({32'h0, 32'h0378_0000, 32'h0370_0000}, 32'h3faa_aaaa), 1'b1, 1'b1, 32'h0080_0000);
    exact_case("t just below the least normal", flat_shape(corner, '0, 122),
               down_z({32'h0, 32'h0378_0000, 32'h0370_0000}, 32'h3faa_aaa9), 1'b1, 1'b1, 32'h0);

    // lz infinite or NaN from Sz, overflowing from the exponent, or zero
    // below the normal range, where every candidate has t = 0
    exact_case("Sz infinite", flat_shape(flat, '0, 0),
               down_z({deep, 64'h0}, 32'h7f80_0000), 1'b0, 1'b0, '0);
    exact_case("Sz NaN", flat_shape(flat, '0, 0),
               down_z({deep, 64'h0}, 32'hffc0_0001), 1'b0, 1'b0, '0);
    exact_case("lz overflows", flat_shape(flat, '0, -10),
               down_z({32'h455c_0000, 64'h0}, 32'h7f00_0000), 1'b0, 1'b0, '0);
    exact_case("lz underflows", flat_shape(flat, '0, 124),
               down_z({32'h025c_0000, 64'h0}, 32'h3f80_0000), 1'b1, 1'b1, 32'h0);
    exact_case("lz just underflows", flat_shape(flat, '0, 123),
               down_z({32'h02dc_0000, 64'h0}, 32'h3f80_0000), 1'b1, 1'b1, 32'h0);

    // t past the FP32 range, far past and just into exponent 255, is a miss
    exact_case("t overflows far", flat_shape(flat, '0, -4),
               down_z('0, 32'h7f00_0000), 1'b0, 1'b0, '0);
    exact_case("t overflows to exponent 255", flat_shape(flat, '0, -4),
               down_z({32'h429c_0000, 64'h0}, 32'h7f00_0000), 1'b0, 1'b0, '0);

    // box origins from rare subtractions: a difference below the normal
    // range of either sign, a sum whose rounding carries into the exponent,
    // and NaNs from the origin or from infinity less infinity
    exact_case("origin difference underflows", flat_shape(flat, {64'h0, 32'h00a0_0000}, 0),
               down_z({deep, 32'h0, 32'h00c0_0000}, 32'h4180_0000), 1'b1, 1'b1, 32'h41c8_0000);
    exact_case("origin difference underflows, negative", flat_shape(flat, {64'h0, 32'h00c0_0000}, 0),
               down_z({deep, 32'h0, 32'h00a0_0000}, 32'h4180_0000), 1'b1, 1'b1, 32'h41c8_0000);
    exact_case("origin sum rounds up to 2", flat_shape(flat, {64'h0, 32'hb380_0000}, 0),
               down_z({deep, 32'h0, 32'h3fff_ffff}, 32'h4180_0000), 1'b1, 1'b1, 32'h41c8_0000);
    exact_case("origin NaN", flat_shape(flat, '0, 0),
               down_z({deep, 32'h7f80_0001, 32'h7fc0_0000}, 32'h4180_0000), 1'b1, 1'b1, 32'h41c8_0000);
    exact_case("origin infinity less infinity", flat_shape(flat, {64'h0, 32'h7f80_0000}, 0),
               down_z({deep, 32'h0, 32'h7f80_0000}, 32'h4180_0000), 1'b1, 1'b1, 32'h41c8_0000);

    // a lift of 8200 / 16384 on every axis puts each digit sum of the
    // vertex divider at 3071, where the remainder decides the rounding
    shape = flat_shape(flat, '0, 0);
    for (int k = 0; k < 9; k++) begin
      shape[REQ_DIRECTION + 16 * k +: 16] = 16'd1;
    end
    shape[REQ_BIAS +: 16] = 16'sd8200;
    exact_case("vertex divider digit sum 3071", shape,
               down_z({deep, 64'h0}, 32'h4180_0000), 1'b1, 1'b0, '0);

    // shear constants on a rounding tie at every place of the guard bit, and
    // one and two places past it, each with an even result, on a triangle
    // wider than 2^15 box units and 10000 box units along z from the origin
    wide = {box_point(0, 30000, 10000), box_point(30000, -30000, 10000), box_point(-30000, -30000, 10000)};
    for (int exponent = 110; exponent <= 127; exponent++) begin
      // at exponent 111 the result is 1, never even
      if (exponent == 111) begin
        continue;
      end
      rays.delete();
      for (int past = 0; past < 3; past++) begin
        shear = (exponent == 110 ? 0.5 : 2.0 ** (exponent - 111) + 0.5) + (past == 0 ? 0.0 : 0.5 ** (past + 1));
        shear = shear * (2.0 ** -16) * (past == 1 ? -1.0 : 1.0);
        ray = down_z('0, 32'h4180_0000);
        ray[RAY_SY +: 32] = fp32(shear);
        rays.push_back(ray);
        if (exponent < 127) begin
          ray = down_z('0, 32'h4180_0000);
          ray[RAY_SX +: 32] = fp32(-shear);
          rays.push_back(ray);
        end
      end
      exact_request("shear tie", flat_shape(wide, '0, 0), rays, 1'b1, 1'b0, '0);
    end

    // displaced vertices past +32767 and -32768 saturate, at level 0 and 2
    for (int level = 0; level <= 2; level += 2) begin
      shape = flat_shape({box_point(29000, 0, 100), box_point(30000, 1000, 100), box_point(30000, 0, 100)},
                         '0, 0);
      shape[REQ_LEVEL +: 2] = 2'(level);
      shape[REQ_DIRECTION +: 32] = {16'h0, 16'sd16384};
      shape[REQ_DIRECTION + 48 +: 32] = {16'h0, 16'sd16384};
      shape[REQ_BIAS +: 16] = 16'sd8000;
      exact_case("vertices saturate high", shape,
                 down_z({32'h0, 32'h42c8_0000, 32'h46fa_0000}, 32'h4180_0000), 1'b1, 1'b0, '0);
      shape[REQ_VERTEX +: 144] = {box_point(-29000, 0, 100), box_point(-30000, -1000, 100),
                                  box_point(-30000, 0, 100)};
      shape[REQ_BIAS +: 16] = -16'sd8000;
      exact_case("vertices saturate low", shape,
                 down_z({32'h0, 32'hc2c8_0000, 32'hc6fa_0000}, 32'h4180_0000), 1'b1, 1'b0, '0);
    end
    drain(8000);
  endtask

  // East port held not ready for long stretches
  task automatic run_east_stall();
    logic [31:0] status;
    l1_max_delay = 60;
    fork
      begin
        for (int c = 0; c < 12; c++) begin
          traffic(range(8, 20), range(1, 3), 0, 2, 4, 16, 0, 0);
        end
      end
      begin
        for (int n = 0; n < 4; n++) begin
          hit_hold = 1'b1;
          wait_cycles(range(500, 1200));
          hit_hold = 1'b0;
          wait_cycles(range(30, 200));
        end
      end
    join
    drain(8000);

    // all 256 IDs stored, their records held back
    hit_hold = 1'b1;
    for (int c = 0; c < 16; c++) begin
      traffic(16, 1, 0, 1, 16, 16, 0, 0);
    end
    wait_sent(3000);
    wait_cycles(600);
    reg_read(REG_STATUS, status);
    if (status[8:0] != 9'd256 || model.rays_stored() != 256) begin
      fail($sformatf("STATUS %h with every ID stored", status));
    end
    hit_hold = 1'b0;
  endtask

  // One ray and one request naming it alone, drawn until the model's result
  // for the pair is a hit, or a miss or farther than an earlier record
  task automatic single_ray(input int id, input logic want_hit, input record_t than, input logic last,
                            output ray_t ray, output request_t req, output record_t result);
    request_entry entry;
    logic [41:0] address;
    for (int attempt = 0; attempt < 60; attempt++) begin
      new_cluster();
      ray = new_ray(id, 1'b0);
      ray[RAY_TMIN +: 32] = 32'h0;
      ray[RAY_TMAX +: 32] = FP32_INF;
      req = new_request(range(0, 3), 1'b0);
      req[REQ_COUNT_M1 +: 4] = 4'h0;
      req[REQ_RAY_ID +: 8] = 8'(id);
      req[REQ_LAST] = last;
      address = block_address(base_address, req[REQ_BLOCK +: 33]);
      entry = new(req, address, l1_beat(address, 1'b0), l1_beat(address, 1'b1));
      result = entry.result(ray);
      if (want_hit ? result[HIT_FLAG] : (!result[HIT_FLAG] || key_less(than, result))) begin
        return;
      end
    end
    fail("no ray and triangle found for the case");
  endtask

  task automatic take_id(input int id);
    foreach (free_ids[n]) begin
      if (free_ids[n] == id) begin
        free_ids.delete(n);
        break;
      end
    end
    id_busy[id] = 1'b1;
  endtask

  task automatic wait_sent(input int timeout);
    int waited;
    waited = 0;
    while ((ray_queue.size() != 0 || request_queue.size() != 0) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (ray_queue.size() != 0 || request_queue.size() != 0) begin
      fail("south transfers did not go");
    end
  endtask

  // A request naming the given rays, last on every slot
  function automatic request_t request_for(int ids[$], int level);
    request_t req;
    req = new_request(level, 1'b0);
    req[REQ_COUNT_M1 +: 4] = 4'(ids.size() - 1);
    foreach (ids[slot]) begin
      req[REQ_RAY_ID + 8 * slot +: 8] = 8'(ids[slot]);
      req[REQ_LAST + slot] = 1'b1;
    end
    return req;
  endfunction

  // Error inputs, each checked through ERROR, ERROR_INFO and the counters
  task automatic run_errors();
    int ids[$];
    int id;
    int repeated;
    int tag;
    request_t req;
    logic [31:0] data;
    valid_gap_percent = 0;
    rd_stall_percent = 0;
    hit_stall_percent = 0;
    l1_min_delay = 2;
    l1_max_delay = 20;

    traffic(6, 2, 0, 2, 1, 6, 0, 0);
    drain(5000);
    check_errors(4'b0000, 0, 0);
    check_counters();

    // duplicated beat, the copy carrying other data: before and after the other beat
    for (int n = 0; n < 2; n++) begin
      duplicate_next = 1'b1;
      traffic(8, 1, 2, 2, 8, 8, 0, 0);
      drain(5000);
      if (duplicate_next || duplicate_armed) begin
        fail("duplicated beat was not sent");
      end
      check_errors(4'b0010, ERR_UNEXPECTED_BEAT, {2'b00, duplicate_tag});
      check_counters();
    end

    // beat for a tag with no read outstanding
    tag = range(0, TAGS - 1);
    push_beat(6'(tag), 1'(range(0, 1)), l1_beat(42'(random32()), 1'b0), 0);
    wait_cycles(40);
    check_errors(4'b0010, ERR_UNEXPECTED_BEAT, 8'(tag));
    check_counters();

    // one ray in slots 3 and 11, last only on slot 11: it returns once
    new_cluster();
    ids.delete();
    for (int n = 0; n < 11; n++) begin
      allocate_id(id);
      ids.push_back(id);
      ray_queue.push_back(new_ray(id, 1'b0));
    end
    repeated = ids[3];
    ids.push_back(repeated);
    req = request_for(ids, 1);
    req[REQ_LAST + 3] = 1'b0;
    request_queue.push_back(req);
    drain(5000);
    check_errors(4'b0001, ERR_DUPLICATE_RAY, 8'(repeated));

    // the same ID again, alone: nothing of the double count may remain
    ids.delete();
    take_id(repeated);
    ids.push_back(repeated);
    new_cluster();
    ray_queue.push_back(new_ray(repeated, 1'b0));
    request_queue.push_back(request_for(ids, 2));
    drain(5000);
    check_errors(4'b0000, 0, 0);
    check_counters();

    // a ray sent while its ID is stored is dropped
    l1_hold = 1'b1;
    allocate_id(id);
    ids.delete();
    ids.push_back(id);
    new_cluster();
    ray_queue.push_back(new_ray(id, 1'b0));
    request_queue.push_back(request_for(ids, 3));
    wait_sent(200);
    wait_cycles(30);
    new_cluster();
    ray_queue.push_back(new_ray(id, 1'b0));
    wait_sent(200);
    wait_cycles(30);
    l1_hold = 1'b0;
    drain(5000);
    check_errors(4'b0100, ERR_RAY_IN_USE, 8'(id));

    // a slot naming a ray whose last request was seen is dropped
    l1_hold = 1'b1;
    allocate_id(id);
    ids.delete();
    ids.push_back(id);
    new_cluster();
    ray_queue.push_back(new_ray(id, 1'b0));
    request_queue.push_back(request_for(ids, 1));
    wait_sent(200);
    allocate_id(repeated);
    ids.push_back(repeated);
    ray_queue.push_back(new_ray(repeated, 1'b0));
    request_queue.push_back(request_for(ids, 2));
    wait_sent(200);
    wait_cycles(20);
    l1_hold = 1'b0;
    drain(5000);
    check_errors(4'b1000, ERR_RAY_FINISHED, 8'(id));

    // two errors keep the first one's information
    new_cluster();
    ids.delete();
    allocate_id(id);
    ids.push_back(id);
    ids.push_back(id);
    ray_queue.push_back(new_ray(id, 1'b0));
    request_queue.push_back(request_for(ids, 0));
    drain(5000);
    tag = range(0, TAGS - 1);
    push_beat(6'(tag), 1'b1, '0, 0);
    wait_cycles(40);

    // writing zeros clears nothing, one bit clears only itself
    reg_write(REG_ERROR, 32'h0);
    reg_write(REG_ERROR, 32'h1);
    model.clear_errors(4'b0001);
    reg_expect(REG_ERROR, 32'h2, "ERROR after clearing bit 0");
    reg_expect(REG_ERROR_INFO, {16'h0, model.error_info}, "ERROR_INFO after clearing bit 0");
    check_errors(4'b0010, ERR_DUPLICATE_RAY, 8'(id));
    check_counters();

    // CONTROL.accept low closes both south ports
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL");
    wait_cycles(4);
    new_cluster();
    ids.delete();
    allocate_id(id);
    ids.push_back(id);
    ray_queue.push_back(new_ray(id, 1'b0));
    request_queue.push_back(request_for(ids, 1));
    wait_cycles(150);
    if (ray_queue.size() != 1 || request_queue.size() != 1) begin
      fail("a south transfer went while CONTROL.accept was 0");
    end
    reg_write(REG_CONTROL, 32'h1);
    drain(5000);

    // unmapped addresses read 0 and ignore writes
    reg_write(12'h0fc, 32'hffff_ffff);
    reg_expect(12'h0fc, 32'h0, "unmapped 0x0fc");
    reg_expect(12'h008, 32'h0, "unmapped 0x008");
    reg_write(REG_RAYS_IN, 32'h1234_5678);
    check_counters();
  endtask

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    int id;
    int waited;
    ray_t ray;
    request_t req;
    record_t old_record;
    record_t result;
    beat_t stale[$];
    l1_min_delay = 5;
    l1_max_delay = 80;
    if (read_at_power_up !== 1'b0) begin
      fail($sformatf("n_rd_valid %b before the first clk edge, with rst_n low", read_at_power_up));
    end

    for (int episode = 0; episode < 2; episode++) begin
      // a ray with a near hit left in the commit: without last, or finished
      // while the east port is closed
      allocate_id(id);
      single_ray(id, 1'b1, '0, episode == 1, ray, req, old_record);
      ray_queue.push_back(ray);
      request_queue.push_back(req);
      hit_hold = episode == 1;
      for (int c = 0; c < 4; c++) begin
        traffic(range(4, 16), range(1, 3), 0, 3, 1, 16, 10, 0);
      end
      wait_cycles(range(300, 600));

      // returns outstanding when the reset comes
      l1_hold = 1'b1;
      for (int c = 0; c < 3; c++) begin
        traffic(range(4, 16), 1, 1, 3, 1, 16, 0, 0);
      end
      waited = 0;
      while (l1_beats.size() < 2 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (l1_beats.size() < 2) begin
        fail("no reads outstanding before the reset");
      end
      stale.delete();
      stale.push_back(l1_beats[range(0, l1_beats.size() - 1)]);
      stale.push_back(l1_beats[range(0, l1_beats.size() - 1)]);
      wait_cycles(range(0, 30));

      core_reset_begin();
      l1_hold = 1'b0;
      hit_hold = 1'b0;

      // the old ID again, with a farther hit or a miss, waiting at the ports
      take_id(id);
      single_ray(id, 1'b0, old_record, 1'b1, ray, req, result);
      ray_queue.push_back(ray);
      stale[0].due = '0;
      l1_beats.push_back(stale[0]);
      if (episode == 0) begin
        request_queue.push_back(req);
      end else begin
        stale[1].due = '0;
        l1_beats.push_back(stale[1]);
      end
      wait_cycles(range(6, 20));
      core_reset_end();

      // every port held through the reset goes in the first cycles after it
      waited = 0;
      while ((ray_queue.size() != 0 || ret_active || l1_beats.size() != 0) && waited < 40) begin
        @(posedge clk);
        waited++;
      end
      expect_taken_after_reset("ray", ray_taken_at);
      if (episode == 0) begin
        wait_sent(40);
        expect_taken_after_reset("request", request_taken_at);
        expect_taken_after_reset("return", return_taken_at);
      end else begin
        request_queue.push_back(req);
      end
      drain(8000);
      check_errors(4'b0010, ERR_UNEXPECTED_BEAT, {2'b00, stale[0].tag});
      check_counters();

      // traffic goes on as before
      for (int c = 0; c < 4; c++) begin
        traffic(range(2, 16), range(1, 3), 0, 3, 1, 16, 10, 0);
      end
    end

    read_held_in_reset(1'b0);
    read_held_in_reset(1'b1);
  endtask

  // A read held on the north port by n_rd_ready when rst_n falls between clk
  // edges, or while clk is stopped. L1 raises n_rd_ready with the reset, so
  // the port must close at once or the read goes at the next edge.
  task automatic read_held_in_reset(input logic stopped);
    int ids[$];
    int id;
    int waited;
    int stall;
    drain(8000);
    stall = rd_stall_percent;
    rd_stall_percent = 100;
    new_cluster();
    allocate_id(id);
    ids.push_back(id);
    ray_queue.push_back(new_ray(id, 1'b0));
    request_queue.push_back(request_for(ids, 0));
    waited = 0;
    while (!n_rd_valid && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!n_rd_valid) begin
      fail("no read waiting on the north port");
    end
    wait_cycles(range(1, 8));

    @(negedge clk);
    clk_stopped = stopped;
    #(period_ns * (stopped ? 2.0 : 0.3));
    rst_n = 1'b0;
    core_window = 1'b1;
    rd_stall_percent = 0;
    n_rd_ready = 1'b1;
    #0.001;
    if (n_rd_valid !== 1'b0) begin
      fail($sformatf("n_rd_valid %b 1 ps after rst_n fell%s", n_rd_valid, stopped ? " with clk stopped" : ""));
    end
    if (stopped) begin
      #(period_ns * 10.0);
      if (n_rd_valid !== 1'b0) begin
        fail($sformatf("n_rd_valid %b in core reset with clk stopped", n_rd_valid));
      end
      clk_stopped = 1'b0;
    end
    core_reset_settle();
    wait_cycles(range(0, 9));
    core_reset_end();

    // the same ray ID and a new request
    take_id(id);
    new_cluster();
    ray_queue.push_back(new_ray(id, 1'b0));
    request_queue.push_back(request_for(ids, 0));
    drain(8000);
    rd_stall_percent = stall;
  endtask

  // Configuration reset alone in mid-access, core traffic running
  int cfg_reset_age = 0;

  always @(posedge cfg_clk) begin
    cfg_reset_age <= cfg_rst_n ? 0 : cfg_reset_age + 1;
    if (!cfg_rst_n && cfg_reset_age >= RESET_SETTLE && w_ack) begin
      fail("w_ack high in configuration reset");
    end
  end

  task automatic run_cfg_reset();
    logic [31:0] data;
    int waited;
    if (ack_at_power_up !== 1'b0) begin
      fail($sformatf("w_ack %b before the first cfg_clk edge, with cfg_rst_n low", ack_at_power_up));
    end
    fork
      begin
        for (int c = 0; c < 10; c++) begin
          traffic(range(4, 16), range(1, 3), 0, 3, 1, 16, 10, 0);
        end
      end
      begin
        for (int episode = 0; episode < 4; episode++) begin
          wait_cycles(range(100, 300));
          reg_expect(REG_ID, BLOCK_ID, "ID");

          // an access abandoned by the reset: a read, or a write of an unchanged value
          @(negedge cfg_clk);
          w_req = 1'b1;
          w_write = episode % 2 == 1;
          w_addr = episode % 2 == 1 ? REG_CONTROL : REG_REQUESTS_IN;
          w_wdata = 32'h1;
          repeat (range(0, 7)) @(posedge cfg_clk);
          #(CFG_PERIOD_NS * 0.3);
          cfg_rst_n = 1'b0;
          w_req = 1'b0;
          repeat (range(4, 12)) @(posedge cfg_clk);

          // an access in the first cfg_clk cycle after the release
          @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
          w_req = 1'b1;
          w_write = 1'b0;
          w_addr = REG_BASE_LO;
          waited = 0;
          do begin
            @(posedge cfg_clk);
            waited++;
          end while (!w_ack && waited <= WEST_TIMEOUT);
          if (!w_ack || w_rdata !== base_address[31:0]) begin
            fail($sformatf("first access after the configuration reset: ack %0d data %h, expected %h",
                           w_ack, w_rdata, base_address[31:0]));
          end
          @(negedge cfg_clk);
          w_req = 1'b0;
          waited = 0;
          while (w_ack && waited <= WEST_TIMEOUT) begin
            @(posedge cfg_clk);
            waited++;
          end
          reg_expect(REG_CONTROL, 32'h1, "CONTROL after the configuration reset");
          reg_expect(REG_BASE_HI, {22'h0, base_address[41:32]}, "BASE_HI");
        end
      end
    join

    drain(8000);
    for (int episode = 0; episode < 4; episode++) begin
      ack_held_in_reset(episode < 2 ? REG_ID : REG_RAYS_IN, episode % 2 == 1);
    end
  endtask

  // An acknowledged read with w_req still high when cfg_rst_n falls between
  // cfg_clk edges, or while cfg_clk is stopped. w_ack must fall at once.
  task automatic ack_held_in_reset(input logic [11:0] address, input logic stopped);
    int waited;
    @(negedge cfg_clk);
    w_req = 1'b1;
    w_write = 1'b0;
    w_addr = address;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!w_ack && waited <= WEST_TIMEOUT);
    if (!w_ack) begin
      fail($sformatf("no w_ack for the read of %h", address));
    end

    cfg_clk_stopped = stopped;
    #(stopped ? CFG_PERIOD_NS * 1.5 : random_real(0.2, 1.5));
    cfg_rst_n = 1'b0;
    #0.001;
    if (w_ack !== 1'b0) begin
      fail($sformatf("w_ack %b 1 ps after cfg_rst_n fell%s", w_ack, stopped ? " with cfg_clk stopped" : ""));
    end
    if (stopped) begin
      #(CFG_PERIOD_NS * 4.0);
      if (w_ack !== 1'b0) begin
        fail($sformatf("w_ack %b in configuration reset with cfg_clk stopped", w_ack));
      end
      cfg_clk_stopped = 1'b0;
    end
    w_req = 1'b0;
    repeat (range(4, 8)) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reg_expect(REG_ID, BLOCK_ID, "ID after the configuration reset");
    check_counters();
  endtask

  // Register access while the core is held in reset
  logic core_access_open = 1'b0;

  always @(posedge cfg_clk) begin
    if (core_access_open && !rst_n && w_ack) begin
      fail("core register acknowledged while the core is in reset");
    end
  end

  task automatic run_reg_in_reset();
    logic [31:0] low;
    logic [31:0] data;
    for (int c = 0; c < 3; c++) begin
      traffic(range(4, 16), range(1, 3), 0, 3, 1, 16, 10, 0);
    end
    wait_cycles(range(200, 400));
    core_reset_begin();
    wait_cycles(20);
    reg_expect(REG_CFG_STATUS, 32'h1, "CFG_STATUS in core reset");
    reg_expect(REG_ID, BLOCK_ID, "ID in core reset");

    // a write waits for the core, then takes effect
    low = random32();
    fork
      begin
        core_access_open = 1'b1;
        reg_access(1'b1, REG_BASE_LO, low, data, 3000);
        core_access_open = 1'b0;
      end
      begin
        wait_cycles(500);
        core_reset_end();
      end
    join
    base_address[31:0] = low;
    reg_expect(REG_BASE_LO, low, "BASE_LO written in core reset");
    reg_expect(REG_CFG_STATUS, 32'h0, "CFG_STATUS");

    // block addresses wrap modulo 2^42
    set_base({10'h3ff, 32'hffff_f000 | random32() & 32'h0000_0fff});
    next_block = {1'b1, 32'hffff_0000};
    for (int c = 0; c < 4; c++) begin
      traffic(range(4, 16), range(1, 3), 0, 3, 1, 16, 10, 0);
    end
    drain(8000);
    check_counters();

    // a read waits the same way and sees the reset value
    core_reset_begin();
    fork
      begin
        core_access_open = 1'b1;
        reg_access(1'b0, REG_RAYS_IN, '0, data, 3000);
        core_access_open = 1'b0;
      end
      begin
        wait_cycles(300);
        core_reset_end();
      end
    join
    if (data !== 32'h0) begin
      fail($sformatf("RAYS_IN read across the core reset gave %h", data));
    end
    reg_expect(REG_BASE_LO, 32'h0, "BASE_LO after core reset");
    reg_expect(REG_BASE_HI, 32'h0, "BASE_HI after core reset");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after core reset");
    set_base({10'(random32()), random32()});
    for (int c = 0; c < 3; c++) begin
      traffic(range(4, 16), range(1, 3), 0, 3, 1, 16, 10, 0);
    end
  endtask

  // Request before its ray; then IDs reused at once with zero-latency returns
  task automatic run_ray_late();
    int ids[$];
    int id;
    ray_t late;
    logic [31:0] status;
    new_cluster();
    for (int n = 0; n < 4; n++) begin
      allocate_id(id);
      ids.push_back(id);
    end
    late = new_ray(ids[0], 1'b0);
    for (int n = 1; n < 4; n++) begin
      ray_queue.push_back(new_ray(ids[n], 1'b0));
    end
    request_queue.push_back(request_for(ids, 2));
    wait_sent(200);
    wait_cycles(400);
    if (records_seen != 0) begin
      fail("a record left before the request's last ray was sent");
    end
    reg_read(REG_STATUS, status);
    if (status[8:0] != 9'd3 || status[22:16] != 7'd1 || status[31]) begin
      fail($sformatf("STATUS %h while a request waits for its ray", status));
    end
    ray_queue.push_back(late);
    drain(5000);

    valid_gap_percent = 0;
    rd_stall_percent = 0;
    hit_stall_percent = 0;
    l1_min_delay = 0;
    l1_max_delay = 0;
    id_pool_limit = 20;
    reset_ids();
    for (int c = 0; c < 20; c++) begin
      traffic(range(4, 12), 1, 0, 1, 4, 12, 0, 0);
    end
    drain(8000);
    id_pool_limit = RAYS;
    reset_ids();

    l1_min_delay = 2;
    l1_max_delay = 2;
    late_ray_start();
  endtask

  // A ray that misses, since a hit's record takes longer
  function automatic ray_t missing_ray(int id);
    ray_t ray;
    ray = new_ray(id, 1'b0);
    ray[RAY_TMAX +: 32] = 32'h7fc0_0000;
    return ray;
  endfunction

  // One-ray level-0 requests whose ray comes late, alone on an idle block and
  // behind a request that runs. Once the request's stored check has passed,
  // the record must follow the ray by one fixed delay, however late it comes.
  task automatic late_ray_start();
    int early;
    int late;
    int ids[$];
    int wrong;
    int following;
    longint accepted;
    longint delay;
    longint expected;
    longint shortest;
    longint longest;
    string first_wrong;
    shortest = 1000;
    longest = 0;
    for (int lateness = 30; lateness < 50; lateness++) begin
      new_cluster();
      allocate_id(late);
      ids = '{late};
      request_queue.push_back(request_for(ids, 0));
      wait_sent(100);
      wait_cycles(lateness);
      ray_queue.push_back(missing_ray(late));
      drain(1000);
      delay = record_left[late] - ray_taken_at;
      shortest = delay < shortest ? delay : shortest;
      longest = delay > longest ? delay : longest;
    end
    if (shortest != longest) begin
      fail($sformatf("record left %0d to %0d cycles after a late ray, on an idle block", shortest, longest));
    end

    // behind a request that runs, the pass spacing after its record or that
    // delay after the ray, whichever is later
    wrong = 0;
    following = 0;
    for (int lateness = 74; lateness < 98; lateness++) begin
      new_cluster();
      allocate_id(early);
      allocate_id(late);
      ray_queue.push_back(missing_ray(early));
      ids = '{early};
      request_queue.push_back(request_for(ids, 0));
      ids = '{late};
      request_queue.push_back(request_for(ids, 0));
      while (request_queue.size() == 2) begin
        @(posedge clk);
      end
      accepted = request_taken_at;
      while (cycle < accepted + lateness) begin
        @(posedge clk);
      end
      ray_queue.push_back(missing_ray(late));
      drain(1000);
      expected = record_left[early] + BATCH_SPACING;
      if (ray_taken_at + shortest > expected) begin
        expected = ray_taken_at + shortest;
        following++;
      end
      if (record_left[late] != expected) begin
        if (wrong == 0) begin
          first_wrong = $sformatf("%0d cycles after the first request, record %0d after the first record, not %0d",
                                  ray_taken_at - accepted, record_left[late] - record_left[early],
                                  expected - record_left[early]);
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%0d of 24 late rays behind a running request were off time, the first %s", wrong,
                     first_wrong));
    end
    if (following == 0) begin
      fail("no late ray came after the pass spacing behind a running request");
    end
    $display("late ray: record %0d cycles after the ray", shortest);
  endtask

  // ID reused right after its record left, with a farther hit or a miss
  task automatic run_reuse();
    int id;
    ray_t ray;
    request_t req;
    record_t first;
    record_t second;
    valid_gap_percent = 0;
    hit_stall_percent = 0;
    id_pool_limit = RAYS - 16;
    reset_ids();
    fork
      begin
        for (int c = 0; c < 6; c++) begin
          traffic(range(4, 16), range(1, 3), 0, 3, 1, 16, 0, 0);
        end
      end
      begin
        for (int n = 0; n < 14; n++) begin
          id = RAYS - 16 + range(0, 15);
          take_id(id);
          single_ray(id, 1'b1, '0, 1'b1, ray, req, first);
          ray_queue.push_back(ray);
          request_queue.push_back(req);
          while (id_busy[id]) begin
            @(posedge clk);
          end
          take_id(id);
          single_ray(id, 1'b0, first, 1'b1, ray, req, second);
          ray_queue.push_back(ray);
          request_queue.push_back(req);
          while (id_busy[id]) begin
            @(posedge clk);
          end
        end
      end
    join
  endtask

  // Flush requests
  task automatic run_flush();
    int ids[$];
    int id;
    request_t req;
    l1_max_delay = 120;

    // rays whose final request carried no last, finished by a flush
    for (int c = 0; c < 6; c++) begin
      traffic(range(2, 16), range(1, 4), 0, 3, 1, 16, 60, 0);
    end

    // rays named only in a flush return a miss
    new_cluster();
    for (int n = 0; n < 5; n++) begin
      allocate_id(id);
      ids.push_back(id);
      ray_queue.push_back(new_ray(id, 1'b0));
    end
    req = request_for(ids, 3);
    req[REQ_FLUSH] = 1'b1;
    request_queue.push_back(req);

    // flushes waiting behind slow returns
    l1_min_delay = 100;
    l1_max_delay = 250;
    for (int c = 0; c < 4; c++) begin
      traffic(range(2, 16), range(1, 3), 0, 3, 1, 16, 50, 0);
    end
  endtask

  // Many short level-0 requests back to back
  task automatic run_short_batches();
    valid_gap_percent = 0;
    rd_stall_percent = 0;
    l1_min_delay = 0;
    l1_max_delay = 4;
    hit_stall_percent = 10;
    for (int c = 0; c < 6; c++) begin
      traffic(2, 10, 0, 0, 2, 2, 0, 0);
    end
    for (int c = 0; c < 2; c++) begin
      traffic(16, 4, 0, 0, 9, 16, 0, 0);
    end
    drain(8000);
    for (int n = 0; n < 3; n++) begin
      pass_spacing();
    end
  endtask

  // A level-3 pass and two one-word passes, each naming one ray that misses,
  // with the east port always ready. The third pass starts at least 128
  // cycles after the first, so at least 65 cycles after the first pass's last
  // word. Both misses come from tile 0 with nothing else in flight and take
  // equal times to the east port, so their records leave at least 65 cycles
  // apart.
  task automatic pass_spacing();
    int ids[3];
    int one[$];
    request_t req;
    ray_t ray;
    hit_stall_percent = 0;
    new_cluster();
    for (int n = 0; n < 3; n++) begin
      allocate_id(ids[n]);
      ray = new_ray(ids[n], 1'b0);
      ray[RAY_TMAX +: 32] = 32'h7fc0_0000;
      ray_queue.push_back(ray);
    end
    for (int n = 0; n < 3; n++) begin
      one = '{ids[n]};
      request_queue.push_back(request_for(one, n == 0 ? 3 : 0));
    end
    drain(3000);
    if (record_left[ids[2]] - record_left[ids[0]] < 65) begin
      fail($sformatf("records of the first and third pass left %0d cycles apart, expected at least 65",
                     record_left[ids[2]] - record_left[ids[0]]));
    end
  endtask

  task automatic allocate_parity(input int parity, output int id);
    int found;
    found = -1;
    while (found < 0) begin
      foreach (free_ids[n]) begin
        if (found < 0 && free_ids[n] % 2 == parity) begin
          found = n;
        end
      end
      if (found < 0) begin
        @(posedge clk);
      end
    end
    id = free_ids[found];
    free_ids.delete(found);
    id_busy[id] = 1'b1;
  endtask

  // A 64-word pass names the ray in slot k and the one-word pass right behind
  // it names the ray in slot k - 1, whose word reaches tile k - 1 in the cycle
  // when the last word reaches tile k. Tile k - 1 first returns the long pass's
  // miss, so the ray's two results leave their tiles a cycle apart and enter
  // their bank in consecutive cycles, the second compared through the bypass.
  // With hits, an earlier request leaves a record nearer than the long pass's
  // hit, and the short pass's hit is nearer than that record or not.
  task automatic same_ray_in_turn(input int slot, input logic hits, input logic nearer);
    int parity;
    int ray_id;
    int id;
    int alone[$];
    int long_ids[$];
    int short_ids[$];
    request_t early;
    request_t long_pass;
    request_t short_pass;
    ray_t ray;
    ray_t fillers[$];
    record_t first;
    record_t second;
    record_t third;
    logic found;

    new_cluster();
    parity = range(0, 1);
    allocate_parity(parity, ray_id);
    for (int n = 0; n < 2 * slot - 1; n++) begin
      allocate_parity(1 - parity, id);
      if (n < slot) begin
        long_ids.push_back(id);
      end else begin
        short_ids.push_back(id);
      end
      ray = new_ray(id, 1'b0);
      ray[RAY_TMAX +: 32] = 32'h7fc0_0000;
      fillers.push_back(ray);
    end
    long_ids.push_back(ray_id);
    short_ids.push_back(ray_id);
    alone.push_back(ray_id);
    early = request_for(alone, 0);
    early[REQ_LAST] = 1'b0;
    long_pass = request_for(long_ids, 3);
    long_pass[REQ_LAST + slot] = 1'b0;
    short_pass = request_for(short_ids, 0);

    found = 1'b0;
    for (int attempt = 0; attempt < 60 && !found; attempt++) begin
      ray = new_ray(ray_id, 1'b0);
      ray[RAY_TMIN +: 32] = 32'h0;
      ray[RAY_TMAX +: 32] = hits ? FP32_INF : 32'h7fc0_0000;
      if (!hits) begin
        found = 1'b1;
      end else begin
        first = model_result(ray, early);
        second = model_result(ray, long_pass);
        third = model_result(ray, short_pass);
        found = first[HIT_FLAG] && second[HIT_FLAG] && third[HIT_FLAG] && key_less(first, second) &&
                key_less(third, first) == nearer;
      end
    end
    if (!found) begin
      fail($sformatf("no ray found for results in turn at slot %0d", slot));
    end

    ray_queue.push_back(ray);
    foreach (fillers[n]) begin
      ray_queue.push_back(fillers[n]);
    end
    if (hits) begin
      request_queue.push_back(early);
    end
    request_queue.push_back(long_pass);
    request_queue.push_back(short_pass);
  endtask

  // One ray named in many requests
  task automatic run_many_requests();
    logic [31:0] status;
    int queued;
    l1_min_delay = 0;
    l1_max_delay = 300;
    traffic(1, 24, 0, 2, 1, 1, 0, 0);
    traffic(16, 8, 0, 1, 16, 16, 0, 0);
    drain(12000);

    // one ray's results in consecutive cycles of its bank
    l1_max_delay = 10;
    same_ray_in_turn(3, 1'b0, 1'b0);
    same_ray_in_turn(2, 1'b1, 1'b1);
    same_ray_in_turn(7, 1'b1, 1'b0);
    same_ray_in_turn(6, 1'b0, 1'b0);
    same_ray_in_turn(1, 1'b1, 1'b0);
    same_ray_in_turn(5, 1'b1, 1'b1);
    drain(8000);

    // more requests than tags while no data returns: the table fills
    l1_hold = 1'b1;
    l1_min_delay = 0;
    l1_max_delay = 10;
    traffic(3, TAGS + 6, 0, 0, 1, 3, 0, 0);
    queued = -1;
    for (int waited = 0; waited < 40 && queued != request_queue.size(); waited++) begin
      queued = request_queue.size();
      wait_cycles(100);
    end
    reg_read(REG_STATUS, status);
    if (request_queue.size() != 6 || status[22:16] != 7'(TAGS)) begin
      fail($sformatf("request table full: %0d requests still queued, STATUS %h", request_queue.size(), status));
    end
    l1_hold = 1'b0;
  endtask

endmodule
