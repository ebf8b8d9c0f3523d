// Reset synchronizer

module wcb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage;

  // Assert and release in step with clk, because the flops behind this have
  // synchronous resets only.
  always_ff @(posedge clk) begin
    stage <= ~rst_n;
    rst <= stage;
  end

endmodule
