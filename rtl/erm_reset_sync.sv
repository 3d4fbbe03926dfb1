// Reset synchronizer from an active-low pin to a synchronous active-high reset.
module erm_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= ~rst_pin_n;
    rst <= first_stage;
  end

endmodule
