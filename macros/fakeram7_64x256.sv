// 64x256 single-port SRAM model

module fakeram7_64x256 (
  input  logic         clk,
  input  logic [5:0]   addr_in,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // Lose the whole array on an unknown enable, an unknown write enable or a
  // write to an unknown row, as the macro gives no guarantee for any row then.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && ce_in !== 1'b1) begin
      for (int row = 0; row < 64; row++) begin
        memory[row] <= 'x;
      end
      rd_out <= 'x;
    end
    else if (ce_in) begin
      if (we_in !== 1'b0 && we_in !== 1'b1) begin
        for (int row = 0; row < 64; row++) begin
          memory[row] <= 'x;
        end
        rd_out <= 'x;
      end
      else if (we_in) begin
        if ((^addr_in) !== 1'b0 && (^addr_in) !== 1'b1) begin
          for (int row = 0; row < 64; row++) begin
            memory[row] <= 'x;
          end
        end
        else begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= 'x;
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
