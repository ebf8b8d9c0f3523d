// Block data memory

module wcb_ram_data (
  input  logic         clk,
  input  logic [5:0]   addr,
  input  logic         ce,
  input  logic         we,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .addr_in (addr),
    .ce_in   (ce),
    .we_in   (we),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
