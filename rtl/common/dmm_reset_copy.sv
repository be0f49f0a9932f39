// Low-fanout copy of a synchronized reset, one clock edge behind it, for the gates on port readies
module dmm_reset_copy (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic rst_n,
  output logic rst_copy_n
);

  // The copy clears with the pin, as the synchronizer does, so a ready gated
  // by it closes at once. It releases an edge after rst_n, never before, so
  // no port opens while the logic behind it is still in reset.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      rst_copy_n <= 1'b0;
    end else begin
      rst_copy_n <= rst_n;
    end
  end

endmodule
