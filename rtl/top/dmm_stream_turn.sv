// Stream turn register between tile 3 and tile 4 in the spine
module dmm_stream_turn
  import dmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [STREAM_W-1:0] st_in,
  output logic [STREAM_W-1:0] st_out
);

  // Only the valid, first and last flags are reset; the rest is data.
  always_ff @(posedge clk) begin
    st_out[STREAM_W-1:ST_INDEX] <= st_in[STREAM_W-1:ST_INDEX];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_out[ST_LAST:ST_VALID] <= '0;
    end else begin
      st_out[ST_LAST:ST_VALID] <= st_in[ST_LAST:ST_VALID];
    end
  end

endmodule
