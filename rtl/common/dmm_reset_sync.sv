// Reset synchronizer: asserts at once, releases two clock edges after the pin
module dmm_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic meta;

  // These two flops clear asynchronously, so rst_n falls with the pin even
  // while the clock is stopped, and the ports that gate ready or acknowledge
  // with it close at once. Release is synchronous to clk, and every other
  // flop uses rst_n as a synchronous reset.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      meta <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_n <= meta;
    end
  end

endmodule
