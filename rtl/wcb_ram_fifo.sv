// Egress FIFO macro wrapper

module wcb_ram_fifo (
  input  logic        wclk,
  input  logic [5:0]  waddr,
  input  logic        wen,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic [5:0]  raddr,
  input  logic        ren,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata)
  );

endmodule
