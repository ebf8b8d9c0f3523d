// 32x46 register file model

module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  logic [45:0] memory [32];
  logic        write_row_unknown;
  logic        read_row_unknown;
  logic        same_row;

  assign write_row_unknown = (^waddr_in) !== 1'b0 && (^waddr_in) !== 1'b1;
  assign read_row_unknown = (^raddr_in) !== 1'b0 && (^raddr_in) !== 1'b1;
  assign same_row = raddr_in == waddr_in;

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0 && wen_in !== 1'b1) begin
      for (int row = 0; row < 32; row++) begin
        memory[row] <= 'x;
      end
    end
    else if (wen_in) begin
      if (write_row_unknown) begin
        for (int row = 0; row < 32; row++) begin
          memory[row] <= 'x;
        end
      end
      else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // Read port
  // A read of the row that the write port writes at the same edge returns X.
  // The two clocks count as one edge when the write clock is high at the read
  // clock's rising edge, which holds exactly when both pins share a net.
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0 && ren_in !== 1'b1) begin
      rdata_out <= 'x;
    end
    else if (ren_in) begin
      if (read_row_unknown) begin
        rdata_out <= 'x;
      end
      else if (wclk === 1'b1 && wen_in !== 1'b0 && (same_row !== 1'b0 || write_row_unknown)) begin
        rdata_out <= 'x;
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
