// Directory tag memory

module wcb_ram_tag (
  input  logic        clk,
  input  logic [4:0]  raddr,
  input  logic        ren,
  output logic [45:0] rdata,
  input  logic [4:0]  waddr,
  input  logic        wen,
  input  logic [45:0] wdata
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rdata_out (rdata),
    .wclk      (clk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

endmodule
