// Subdivision feeder
//
// A start is taken into the request registers and the generator writes the
// level's micro-vertices into the next bank of the vertex store, one per
// cycle. Banks are filled and streamed in turn, so generation for the next
// request overlaps streaming of the current one. Each go streams one pass of
// the bank in turn through the emitter, one micro-triangle per cycle from two
// cycles after the go. A bank is free again from the cycle when the last word
// of its last pass is in the output register, because that word's vertex was
// the last read.
module dmm_feeder
  import dmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Request start
  input  logic                start_valid,
  output logic                start_ready,
  input  logic [1:0]          start_level,
  input  logic                start_passes_m1,
  input  logic [31:0]         start_base_id,
  input  logic [143:0]        start_vertex,
  input  logic [143:0]        start_direction,
  input  logic [15:0]         start_scale,
  input  logic [15:0]         start_bias,
  input  logic [494:0]        start_codes,

  // Bank state and pass start
  output logic [1:0]          bank_complete,
  output logic                stream_bank,
  output logic                stream_ready,
  input  logic                go,
  output logic                stream_busy,
  output logic                stream_done,

  // Feeder output register
  output logic [STREAM_W-1:0] st_data
);

  // Request registers, read by the generator
  logic [1:0]   level;
  logic [143:0] vertex;
  logic [143:0] direction;
  logic [15:0]  scale;
  logic [15:0]  bias;
  logic [494:0] codes;
  logic         start_accept;
  logic         generating;

  assign start_accept = start_valid & start_ready;

  always_ff @(posedge clk) begin
    if (start_accept) begin
      level <= start_level;
      vertex <= start_vertex;
      direction <= start_direction;
      scale <= start_scale;
      bias <= start_bias;
      codes <= start_codes;
    end
  end

  // Banks: in use from start to the end of the last pass, complete once
  // written, and whether a second pass follows the next go
  logic             fill_bank;
  logic [1:0]       bank_used;
  logic [1:0]       bank_repeat;
  logic [1:0][1:0]  bank_level;
  logic [1:0][31:0] bank_base_id;
  logic             go_accept;
  logic             go_final;
  logic             pending;
  logic             pending_bank;
  logic             pending_final;

  logic             write_valid;
  logic             write_last;
  logic             write_bank;
  logic [5:0]       write_addr;
  logic [47:0]      write_data;
  logic             active;
  logic             continuing;
  logic             closing;
  logic             closing_bank;
  logic             closing_final;
  logic             pass_end;

  assign start_ready = ~bank_used[fill_bank] & ~generating;
  assign stream_ready = bank_complete[stream_bank];
  assign go_accept = go & stream_ready;
  assign go_final = ~bank_repeat[stream_bank];
  assign pass_end = st_data[ST_VALID] & st_data[ST_LAST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      stream_bank <= 1'b0;
      bank_used <= '0;
      bank_complete <= '0;
      bank_repeat <= '0;
      pending <= 1'b0;
    end else begin
      if (start_accept) begin
        fill_bank <= ~fill_bank;
        bank_used[fill_bank] <= 1'b1;
        bank_repeat[fill_bank] <= start_passes_m1;
      end
      if (write_valid && write_last) begin
        bank_complete[write_bank] <= 1'b1;
      end
      if (go_accept) begin
        bank_repeat[stream_bank] <= 1'b0;
        if (go_final) begin
          stream_bank <= ~stream_bank;
        end
      end
      if (closing && closing_final) begin
        bank_used[closing_bank] <= 1'b0;
        bank_complete[closing_bank] <= 1'b0;
      end
      pending <= go_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      bank_level[fill_bank] <= start_level;
      bank_base_id[fill_bank] <= start_base_id;
    end
    if (go_accept) begin
      pending_bank <= stream_bank;
      pending_final <= go_final;
    end
  end

  // A go is taken in the cycle that loads the last word of a pass, because
  // its start reaches the emitter one cycle later. Busy is set anyway while a
  // start is pending, so it reads only the walk's own closing, which keeps
  // the start's bank and level lookup off the go.
  assign stream_busy = pending | continuing;
  assign stream_done = pass_end;

  // Generator, store and emitter
  logic [5:0]  read_addr;
  logic        read_bank;
  logic [47:0] read_data;
  logic [47:0] head_a;
  logic [47:0] head_b;
  logic [47:0] head_c;

  dmm_vertex_generator u_generator (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start_accept),
    .start_bank  (fill_bank),
    .level       (level),
    .vertex      (vertex),
    .direction   (direction),
    .scale       (scale),
    .bias        (bias),
    .codes       (codes),
    .busy        (generating),
    .write_valid (write_valid),
    .write_last  (write_last),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data)
  );

  dmm_vertex_store u_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .head_bank   (pending_bank),
    .head_level  (bank_level[pending_bank]),
    .head_a      (head_a),
    .head_b      (head_b),
    .head_c      (head_c)
  );

  dmm_triangle_emitter u_emitter (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (pending),
    .start_bank    (pending_bank),
    .start_final   (pending_final),
    .start_level   (bank_level[pending_bank]),
    .start_base_id (bank_base_id[pending_bank]),
    .head_a        (head_a),
    .head_b        (head_b),
    .head_c        (head_c),
    .read_bank     (read_bank),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .active        (active),
    .continuing    (continuing),
    .closing       (closing),
    .closing_bank  (closing_bank),
    .closing_final (closing_final),
    .st_data       (st_data)
  );

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      go_when_ready: assert (!go || stream_ready);
      pass_after_pass: assert (!pending || !active);
    end
  end

endmodule
