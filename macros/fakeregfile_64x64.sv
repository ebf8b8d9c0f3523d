// Simulation model of the two-clock 64x64 register file

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // The two clock processes record their edge times with blocking writes, so
  // that whichever runs second in a time step sees the first one.
  /* verilator lint_off BLKSEQ */

  logic [63:0] memory [64];
  logic [63:0] read_value;
  logic        read_spoiled;
  logic        write_active;
  logic [5:0]  write_row;
  realtime     write_time;
  logic        read_active;
  logic [5:0]  read_row;
  realtime     read_time;
  realtime     spoil_time;

  // Write with mask; an unknown enable or address spoils what it may reach
  always @(posedge wclk) begin
    write_active = (wen_in !== 1'b0);
    write_row = waddr_in;
    write_time = $realtime;
    if (write_active && read_active && read_time == $realtime && read_row == waddr_in) begin
      spoil_time = $realtime;
    end
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= 'x;
    end else if (wen_in !== 1'b0) begin
      for (int row = 0; row < 64; row++) begin
        memory[row] <= 'x;
      end
    end
  end

  // Read; a row written at the same instant reads unknown
  always @(posedge rclk) begin
    read_active = (ren_in !== 1'b0);
    read_row = raddr_in;
    read_time = $realtime;
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      read_spoiled <= write_active && write_time == $realtime && write_row == raddr_in;
      read_value <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      read_spoiled <= 1'b1;
    end
  end

  /* verilator lint_on BLKSEQ */

  assign rdata_out = (read_spoiled || spoil_time == read_time) ? 'x : read_value;

endmodule
