// Global response and eviction muxes

module wcb_read_mux
  import wcb_pkg::*;
(
  input  logic [BEAT_BITS-1:0] snp_data_q [4],
  input  logic [BEAT_BITS-1:0] evc_data_q [4],
  input  logic [1:0]           rsp_quadrant,
  input  logic [1:0]           evc_quadrant,
  output logic [BEAT_BITS-1:0] rsp_data,
  output logic [BEAT_BITS-1:0] evict_data
);

  assign rsp_data = snp_data_q[rsp_quadrant];
  assign evict_data = evc_data_q[evc_quadrant];

endmodule
