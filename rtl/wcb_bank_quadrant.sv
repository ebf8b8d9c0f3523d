// Bank quadrant

module wcb_bank_quadrant
  import wcb_pkg::*;
(
  input  logic                 clk_gated,

  input  logic [5:0]           ram_addr [4],
  input  logic [3:0]           ram_ce,
  input  logic [3:0]           ram_we,

  input  logic                 wr_capture,
  input  logic [BEAT_BITS-1:0] wr_data,

  input  logic                 snp_capture,
  input  logic [1:0]           snp_slot,
  input  logic                 evc_capture,
  input  logic [1:0]           evc_slot,

  output logic [BEAT_BITS-1:0] snp_data,
  output logic [BEAT_BITS-1:0] evc_data
);

  logic [BEAT_BITS-1:0] write_stage;
  logic [BEAT_BITS-1:0] write_data_fall;
  logic [BEAT_BITS-1:0] read_data [4];

  // Capture write data at the channel mouth
  always_ff @(posedge clk_gated) begin
    if (wr_capture) begin
      write_stage <= wr_data;
    end
  end

  // Hold write data beside the macros
  // The falling edge gives the macro inputs half a cycle of hold margin.
  always_ff @(negedge clk_gated) begin
    write_data_fall <= write_stage;
  end

  // Data macros, one per line slot
  wcb_ram_data u_ram_0 (
    .clk   (clk_gated),
    .addr  (ram_addr[0]),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .wdata (write_data_fall),
    .rdata (read_data[0])
  );

  wcb_ram_data u_ram_1 (
    .clk   (clk_gated),
    .addr  (ram_addr[1]),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .wdata (write_data_fall),
    .rdata (read_data[1])
  );

  wcb_ram_data u_ram_2 (
    .clk   (clk_gated),
    .addr  (ram_addr[2]),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .wdata (write_data_fall),
    .rdata (read_data[2])
  );

  wcb_ram_data u_ram_3 (
    .clk   (clk_gated),
    .addr  (ram_addr[3]),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .wdata (write_data_fall),
    .rdata (read_data[3])
  );

  // Snoop read register
  always_ff @(posedge clk_gated) begin
    if (snp_capture) begin
      snp_data <= read_data[snp_slot];
    end
  end

  // Eviction read register
  always_ff @(posedge clk_gated) begin
    if (evc_capture) begin
      evc_data <= read_data[evc_slot];
    end
  end

endmodule
