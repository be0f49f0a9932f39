// Gorgonea-DMM top level: spine units, commit and eight intersection tiles
module gorgonea_dmm
  import dmm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  // South
  input  logic                   s_req_valid,
  output logic                   s_req_ready,
  input  logic [REQ_W-1:0]       s_req_data,
  input  logic                   s_ray_valid,
  output logic                   s_ray_ready,
  input  logic [RAY_W-1:0]       s_ray_data,

  // North
  output logic                   n_rd_valid,
  input  logic                   n_rd_ready,
  output logic [RD_W-1:0]        n_rd_data,
  input  logic                   n_ret_valid,
  output logic                   n_ret_ready,
  input  logic [RET_W-1:0]       n_ret_data,

  // East
  output logic                   e_hit_valid,
  input  logic                   e_hit_ready,
  output logic [HIT_W-1:0]       e_hit_data,

  // West
  input  logic                   w_req,
  input  logic                   w_write,
  input  logic [CFG_ADDR_W-1:0]  w_addr,
  input  logic [CFG_DATA_W-1:0]  w_wdata,
  output logic                   w_ack,
  output logic [CFG_DATA_W-1:0]  w_rdata,

  // Test
  // Chains 8 to 10 are stitched in the layout, so their inputs have no RTL load.
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                               core_rst_n;
  logic                               port_rst_n;

  // Registers
  logic                               accept;
  logic [41:0]                        base;
  logic                               busy;
  logic [3:0]                         error_event;
  logic [3:0][7:0]                    error_id;

  // Ray intake
  logic                               ray_read_valid;
  logic [7:0]                         ray_read_id;
  logic                               ray_read_grant;
  logic [RAY_W-1:0]                   ray_read_data;
  logic [RAYS-1:0]                    stored;
  logic [8:0]                         stored_count;
  logic                               ray_stored_valid;
  logic [7:0]                         ray_stored_id;
  logic                               intake_empty;
  logic                               ray_accepted;
  logic                               ray_in_use;
  logic [7:0]                         ray_in_use_id;

  // Request table
  logic                               issue_valid;
  logic                               issue_ready;
  logic [5:0]                         issue_tag;
  logic [32:0]                        issue_block;
  logic                               accepted_valid;
  logic [5:0]                         accepted_tag;
  logic                               row_read_valid;
  logic [5:0]                         row_read_tag;
  logic [3*256-1:0]                   row_read_data;
  logic                               free_valid;
  logic [5:0]                         free_tag;
  logic [6:0]                         held_count;
  logic                               table_busy;
  logic                               request_accepted;
  logic                               duplicate_ray;
  logic                               ray_finished;
  logic [7:0]                         error_ray_id;

  // North unit
  logic [TAGS-1:0]                    beats_done;
  logic                               buffer_read_valid;
  logic                               buffer_read_ready;
  logic [5:0]                         buffer_read_tag;
  logic [11*BLOCK_VALUES-1:0]         buffer_read_data;
  logic                               unexpected_beat;
  logic [5:0]                         unexpected_tag;

  // Scheduler
  logic                               feeder_ready;
  logic                               loader_ready;
  logic                               pass_valid;
  logic [11*BLOCK_VALUES-1:0]         pass_displacement;
  logic [8*LANES_PER_TILE-1:0]        pass_ray_valid;
  logic [8*LANES_PER_TILE-1:0][7:0]   pass_ray_id;
  logic                               flush_valid;
  logic                               flush_ready;
  logic [7:0]                         flush_id;
  logic                               scheduler_busy;

  // Feeder, ray loader and stream
  logic                               stream_ready;
  logic                               stream_busy;
  logic                               go;
  logic [6:0]                         since_go;
  logic                               pass_loaded;
  logic [TILES-1:0]                   ld_valid;
  logic [1:0]                         ld_lane;
  logic [1:0][LOAD_W-1:0]             ld_data;
  logic [TILES-1:0][STREAM_W-1:0]     stream;
  logic [STREAM_W-1:0]                stream_turned;

  // Tiles to commit
  logic [TILES-1:0]                   hr_valid;
  logic [TILES-1:0]                   hr_ready;
  logic [TILES-1:0][HIT_W-1:0]        hr_data;
  logic [1:0]                         result_valid;
  logic [1:0][HIT_W-1:0]              result_data;
  logic [1:0]                         decrement_valid;
  logic [1:0][7:0]                    decrement_id;
  logic [1:0]                         finish_valid;
  logic [1:0][7:0]                    finish_id;
  logic                               release_valid;
  logic [7:0]                         release_id;

  // Outputs without a load at this level. A pass carries its whole request,
  // of which the feeder and the loader take the triangle and the box frame.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                               pass_last;
  logic [REQ_W-1:0]                   pass_request;
  logic [1:0]                         bank_complete;
  logic                               stream_bank;
  logic                               stream_done;
  logic [STREAM_W-1:0]                stream_end;
  /* verilator lint_on UNUSEDSIGNAL */

  // Core reset, and its copy for the gates on the port handshakes
  dmm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n     (core_rst_n)
  );

  dmm_reset_copy u_port_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_n      (core_rst_n),
    .rst_copy_n (port_rst_n)
  );

  // West register port
  assign busy = table_busy || scheduler_busy || !intake_empty;
  assign error_event[ERR_DUPLICATE_RAY] = duplicate_ray;
  assign error_event[ERR_UNEXPECTED_BEAT] = unexpected_beat;
  assign error_event[ERR_RAY_IN_USE] = ray_in_use;
  assign error_event[ERR_RAY_FINISHED] = ray_finished;
  assign error_id[ERR_DUPLICATE_RAY] = error_ray_id;
  assign error_id[ERR_UNEXPECTED_BEAT] = {2'b00, unexpected_tag};
  assign error_id[ERR_RAY_IN_USE] = ray_in_use_id;
  assign error_id[ERR_RAY_FINISHED] = error_ray_id;

  dmm_reg_port u_reg_port (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .w_req            (w_req),
    .w_write          (w_write),
    .w_addr           (w_addr),
    .w_wdata          (w_wdata),
    .w_ack            (w_ack),
    .w_rdata          (w_rdata),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .accept           (accept),
    .base             (base),
    .stored_count     (stored_count),
    .held_count       (held_count),
    .busy             (busy),
    .error_event      (error_event),
    .error_id         (error_id),
    .ray_accepted     (ray_accepted),
    .request_accepted (request_accepted),
    .hit_sent         (release_valid),
    .beat_dropped     (unexpected_beat)
  );

  // South: rays and requests
  dmm_ray_intake u_ray_intake (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .accept           (accept),
    .s_ray_valid      (s_ray_valid),
    .s_ray_ready      (s_ray_ready),
    .s_ray_data       (s_ray_data),
    .rd_valid         (ray_read_valid),
    .rd_id            (ray_read_id),
    .rd_grant         (ray_read_grant),
    .rd_data          (ray_read_data),
    .release_valid    (release_valid),
    .release_id       (release_id),
    .stored           (stored),
    .stored_count     (stored_count),
    .ray_stored_valid (ray_stored_valid),
    .ray_stored_id    (ray_stored_id),
    .empty            (intake_empty),
    .ray_accepted     (ray_accepted),
    .ray_in_use       (ray_in_use),
    .ray_in_use_id    (ray_in_use_id)
  );

  dmm_request_table u_request_table (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .accept           (accept),
    .s_req_valid      (s_req_valid),
    .s_req_ready      (s_req_ready),
    .s_req_data       (s_req_data),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_tag        (issue_tag),
    .issue_block      (issue_block),
    .accepted_valid   (accepted_valid),
    .accepted_tag     (accepted_tag),
    .row_read_valid   (row_read_valid),
    .row_read_tag     (row_read_tag),
    .row_read_data    (row_read_data),
    .free_valid       (free_valid),
    .free_tag         (free_tag),
    .decrement_valid  (decrement_valid),
    .decrement_id     (decrement_id),
    .finish_valid     (finish_valid),
    .finish_id        (finish_id),
    .release_valid    (release_valid),
    .release_id       (release_id),
    .held_count       (held_count),
    .busy             (table_busy),
    .request_accepted (request_accepted),
    .duplicate_ray    (duplicate_ray),
    .ray_finished     (ray_finished),
    .error_ray_id     (error_ray_id)
  );

  // North: displacement reads and the displacement buffer
  dmm_north u_north (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .base              (base),
    .issue_valid       (issue_valid),
    .issue_ready       (issue_ready),
    .issue_tag         (issue_tag),
    .issue_block       (issue_block),
    .n_rd_valid        (n_rd_valid),
    .n_rd_ready        (n_rd_ready),
    .n_rd_data         (n_rd_data),
    .n_ret_valid       (n_ret_valid),
    .n_ret_ready       (n_ret_ready),
    .n_ret_data        (n_ret_data),
    .beats_done        (beats_done),
    .buffer_read_valid (buffer_read_valid),
    .buffer_read_ready (buffer_read_ready),
    .buffer_read_tag   (buffer_read_tag),
    .buffer_read_data  (buffer_read_data),
    .unexpected_beat   (unexpected_beat),
    .unexpected_tag    (unexpected_tag)
  );

  // Scheduler
  dmm_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .accepted_valid    (accepted_valid),
    .accepted_tag      (accepted_tag),
    .row_read_valid    (row_read_valid),
    .row_read_tag      (row_read_tag),
    .row_read_data     (row_read_data),
    .free_valid        (free_valid),
    .free_tag          (free_tag),
    .stored            (stored),
    .ray_stored_valid  (ray_stored_valid),
    .ray_stored_id     (ray_stored_id),
    .beats_done        (beats_done),
    .buffer_read_valid (buffer_read_valid),
    .buffer_read_ready (buffer_read_ready),
    .buffer_read_tag   (buffer_read_tag),
    .buffer_read_data  (buffer_read_data),
    .feeder_ready      (feeder_ready),
    .loader_ready      (loader_ready),
    .pass_valid        (pass_valid),
    .pass_last         (pass_last),
    .pass_request      (pass_request),
    .pass_displacement (pass_displacement),
    .pass_ray_valid    (pass_ray_valid),
    .pass_ray_id       (pass_ray_id),
    .flush_valid       (flush_valid),
    .flush_ready       (flush_ready),
    .flush_id          (flush_id),
    .busy              (scheduler_busy)
  );

  // Subdivision feeder, its output register is stream[0]
  // Every pass arrives with its request and displacement block, so it is a
  // feeder start of one pass. It streams once its vertices and rays are
  // loaded and the previous pass has left, and 64 cycles after the previous
  // stream start, because the tiles' result units are sized for that spacing.
  assign go = stream_ready && pass_loaded && !stream_busy && since_go >= 7'(BATCH_SPACING);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      since_go <= 7'(BATCH_SPACING);
    end else if (go) begin
      since_go <= 7'd1;
    end else if (since_go < 7'(BATCH_SPACING)) begin
      since_go <= since_go + 7'd1;
    end
  end

  dmm_feeder u_feeder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start_valid     (pass_valid),
    .start_ready     (feeder_ready),
    .start_level     (pass_request[REQ_LEVEL +: 2]),
    .start_passes_m1 (1'b0),
    .start_base_id   (pass_request[REQ_BASE_ID +: 32]),
    .start_vertex    (pass_request[REQ_VERTEX +: 144]),
    .start_direction (pass_request[REQ_DIRECTION +: 144]),
    .start_scale     (pass_request[REQ_SCALE +: 16]),
    .start_bias      (pass_request[REQ_BIAS +: 16]),
    .start_codes     (pass_displacement),
    .bank_complete   (bank_complete),
    .stream_bank     (stream_bank),
    .stream_ready    (stream_ready),
    .go              (go),
    .stream_busy     (stream_busy),
    .stream_done     (stream_done),
    .st_data         (stream[0])
  );

  // Ray loader
  dmm_ray_loader u_ray_loader (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pass_valid      (pass_valid),
    .pass_ready      (loader_ready),
    .pass_slot_valid (pass_ray_valid),
    .pass_ray_id     (pass_ray_id),
    .pass_offset     (pass_request[REQ_OFFSET +: 96]),
    .pass_exponent   (pass_request[REQ_EXPONENT +: 8]),
    .pass_loaded     (pass_loaded),
    .stream_first    (stream[0][ST_VALID] && stream[0][ST_FIRST]),
    .rd_valid        (ray_read_valid),
    .rd_id           (ray_read_id),
    .rd_grant        (ray_read_grant),
    .rd_data         (ray_read_data),
    .ld_valid        (ld_valid),
    .ld_lane         (ld_lane),
    .ld_data         (ld_data)
  );

  // Tiles: west column 0 to 3 going north, the turn, east column 4 to 7 going south
  dmm_tile u_tile0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .st_in    (stream[0]),
    .st_out   (stream[1]),
    .ld_valid (ld_valid[0]),
    .ld_lane  (ld_lane[0]),
    .ld_data  (ld_data[0]),
    .hr_valid (hr_valid[0]),
    .hr_ready (hr_ready[0]),
    .hr_data  (hr_data[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0]),
    .scan_out (scan_out[0])
  );

  dmm_tile u_tile1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .st_in    (stream[1]),
    .st_out   (stream[2]),
    .ld_valid (ld_valid[1]),
    .ld_lane  (ld_lane[0]),
    .ld_data  (ld_data[0]),
    .hr_valid (hr_valid[1]),
    .hr_ready (hr_ready[1]),
    .hr_data  (hr_data[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[1]),
    .scan_out (scan_out[1])
  );

  dmm_tile u_tile2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .st_in    (stream[2]),
    .st_out   (stream[3]),
    .ld_valid (ld_valid[2]),
    .ld_lane  (ld_lane[0]),
    .ld_data  (ld_data[0]),
    .hr_valid (hr_valid[2]),
    .hr_ready (hr_ready[2]),
    .hr_data  (hr_data[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[2]),
    .scan_out (scan_out[2])
  );

  dmm_tile u_tile3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .st_in    (stream[3]),
    .st_out   (stream[4]),
    .ld_valid (ld_valid[3]),
    .ld_lane  (ld_lane[0]),
    .ld_data  (ld_data[0]),
    .hr_valid (hr_valid[3]),
    .hr_ready (hr_ready[3]),
    .hr_data  (hr_data[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3]),
    .scan_out (scan_out[3])
  );

  dmm_stream_turn u_stream_turn (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .st_in  (stream[4]),
    .st_out (stream_turned)
  );

  dmm_tile u_tile4 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .st_in    (stream_turned),
    .st_out   (stream[5]),
    .ld_valid (ld_valid[4]),
    .ld_lane  (ld_lane[1]),
    .ld_data  (ld_data[1]),
    .hr_valid (hr_valid[4]),
    .hr_ready (hr_ready[4]),
    .hr_data  (hr_data[4]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[4]),
    .scan_out (scan_out[4])
  );

  dmm_tile u_tile5 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .st_in    (stream[5]),
    .st_out   (stream[6]),
    .ld_valid (ld_valid[5]),
    .ld_lane  (ld_lane[1]),
    .ld_data  (ld_data[1]),
    .hr_valid (hr_valid[5]),
    .hr_ready (hr_ready[5]),
    .hr_data  (hr_data[5]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[5]),
    .scan_out (scan_out[5])
  );

  dmm_tile u_tile6 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .st_in    (stream[6]),
    .st_out   (stream[7]),
    .ld_valid (ld_valid[6]),
    .ld_lane  (ld_lane[1]),
    .ld_data  (ld_data[1]),
    .hr_valid (hr_valid[6]),
    .hr_ready (hr_ready[6]),
    .hr_data  (hr_data[6]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[6]),
    .scan_out (scan_out[6])
  );

  dmm_tile u_tile7 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .st_in    (stream[7]),
    .st_out   (stream_end),
    .ld_valid (ld_valid[7]),
    .ld_lane  (ld_lane[1]),
    .ld_data  (ld_data[1]),
    .hr_valid (hr_valid[7]),
    .hr_ready (hr_ready[7]),
    .hr_data  (hr_data[7]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7]),
    .scan_out (scan_out[7])
  );

  assign scan_out[SCAN_CHAINS-1:TILES] = '0;

  // Hit return and commit
  dmm_collector u_collector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hr_valid     (hr_valid),
    .hr_ready     (hr_ready),
    .hr_data      (hr_data),
    .flush_valid  (flush_valid),
    .flush_ready  (flush_ready),
    .flush_id     (flush_id),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  dmm_commit u_commit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .decrement_valid (decrement_valid),
    .decrement_id    (decrement_id),
    .finish_valid    (finish_valid),
    .finish_id       (finish_id),
    .e_hit_valid     (e_hit_valid),
    .e_hit_ready     (e_hit_ready),
    .e_hit_data      (e_hit_data),
    .release_valid   (release_valid),
    .release_id      (release_id)
  );

endmodule
