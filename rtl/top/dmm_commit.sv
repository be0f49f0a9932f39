// Commit: two record banks by ray ID bit 0 and the east unit that sends finished records
module dmm_commit
  import dmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,

  input  logic [1:0]            result_valid,
  input  logic [1:0][HIT_W-1:0] result_data,

  output logic [1:0]            decrement_valid,
  output logic [1:0][7:0]       decrement_id,
  input  logic [1:0]            finish_valid,
  input  logic [1:0][7:0]       finish_id,

  output logic                  e_hit_valid,
  input  logic                  e_hit_ready,
  output logic [HIT_W-1:0]      e_hit_data,

  output logic                  release_valid,
  output logic [7:0]            release_id
);

  logic [1:0]            read_valid;
  logic [1:0][6:0]       read_row;
  logic [1:0][HIT_W-1:0] read_data;
  logic [1:0]            read_record_valid;
  logic [1:0][6:0]       result_row;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign result_row[b] = result_data[b][HIT_RAY_ID + 1 +: 7];

    dmm_commit_bank u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .result_valid      (result_valid[b]),
      .result_data       (result_data[b]),
      .read_valid        (read_valid[b]),
      .read_row          (read_row[b]),
      .read_data         (read_data[b]),
      .read_record_valid (read_record_valid[b]),
      .decrement_valid   (decrement_valid[b]),
      .decrement_id      (decrement_id[b])
    );

    always_ff @(posedge clk) begin
      if (rst_n) begin
        result_in_bank: assert (!(result_valid[b] && result_data[b][HIT_RAY_ID] != b[0]));
      end
    end
  end

  dmm_east u_east (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .finish_valid      (finish_valid),
    .finish_id         (finish_id),
    .result_valid      (result_valid),
    .result_row        (result_row),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .read_data         (read_data),
    .read_record_valid (read_record_valid),
    .e_hit_valid       (e_hit_valid),
    .e_hit_ready       (e_hit_ready),
    .e_hit_data        (e_hit_data),
    .release_valid     (release_valid),
    .release_id        (release_id)
  );

endmodule
