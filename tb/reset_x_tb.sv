// Reset four-state testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real MEDIA_HALF_NS = 0.5;
  localparam real MEDIA_OFFSET_NS = 0.37;
  parameter int RESET_CORE_CYCLES = 16;
  localparam int IDLE_CORE_CYCLES = 1000;
  localparam int CONTROLS = 13;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_media = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_media_n = 1'b0;

  // Control outputs
  // Every valid, ready, done, error and interrupt output. The credit port
  // has no ready, because media_cr_valid is an input.
  wire host_wr_ready;
  wire host_snp_ready;
  wire host_rsp_valid;
  wire host_fence_ready;
  wire host_fence_done;
  wire host_fence_error;
  wire media_eg_valid;
  wire cfg_awready;
  wire cfg_wready;
  wire cfg_bvalid;
  wire cfg_arready;
  wire cfg_rvalid;
  wire cfg_irq;

  // Other outputs
  wire [7:0]   host_rsp_id;
  wire         host_rsp_hit;
  wire [255:0] host_rsp_data;
  wire         host_rsp_last;
  wire         media_eg_first;
  wire         media_eg_last;
  wire [43:0]  media_eg_addr;
  wire [3:0]   media_eg_mask;
  wire [1:0]   media_eg_slot;
  wire         media_eg_beat;
  wire [255:0] media_eg_data;
  wire [1:0]   cfg_bresp;
  wire [31:0]  cfg_rdata;
  wire [1:0]   cfg_rresp;
  wire [15:0]  scan_out;

  wcb dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .clk_media        (clk_media),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_media_n      (rst_media_n),
    .host_wr_valid    (1'b0),
    .host_wr_ready    (host_wr_ready),
    .host_wr_addr     (46'd0),
    .host_wr_data     (256'd0),
    .host_wr_last     (1'b0),
    .host_snp_valid   (1'b0),
    .host_snp_ready   (host_snp_ready),
    .host_snp_addr    (46'd0),
    .host_snp_id      (8'd0),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_id      (host_rsp_id),
    .host_rsp_hit     (host_rsp_hit),
    .host_rsp_data    (host_rsp_data),
    .host_rsp_last    (host_rsp_last),
    .host_fence_valid (1'b0),
    .host_fence_ready (host_fence_ready),
    .host_fence_done  (host_fence_done),
    .host_fence_error (host_fence_error),
    .media_eg_valid   (media_eg_valid),
    .media_eg_first   (media_eg_first),
    .media_eg_last    (media_eg_last),
    .media_eg_addr    (media_eg_addr),
    .media_eg_mask    (media_eg_mask),
    .media_eg_slot    (media_eg_slot),
    .media_eg_beat    (media_eg_beat),
    .media_eg_data    (media_eg_data),
    .media_cr_valid   (1'b0),
    .cfg_awvalid      (1'b0),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (12'd0),
    .cfg_wvalid       (1'b0),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (32'd0),
    .cfg_wstrb        (4'd0),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (1'b0),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (1'b0),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (12'd0),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (1'b0),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_irq          (cfg_irq),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // Free-running clocks
  // clk_cfg is clk_core divided by two and rises with it. clk_media runs
  // apart from both at 1 GHz.
  initial begin
    forever begin
      #(CORE_HALF_NS);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_HALF_NS);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(MEDIA_OFFSET_NS);
    forever begin
      #(MEDIA_HALF_NS);
      clk_media = 1'b1;
      #(MEDIA_HALF_NS);
      clk_media = 1'b0;
    end
  end

  // Rising edges of each clock since its reset pin fell
  int core_edges = 0;
  int cfg_edges = 0;
  int media_edges = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_cfg) cfg_edges++;
  always @(posedge clk_media) media_edges++;

  int samples = 0;
  int unknown = 0;
  string first_unknown = "";
  int samples_of [string];
  int unknown_of [string];

  function automatic void check(string name, logic value);
    samples++;
    samples_of[name] = samples_of.exists(name) ? samples_of[name] + 1 : 1;
    if (!unknown_of.exists(name)) begin
      unknown_of[name] = 0;
    end
    if ($isunknown(value)) begin
      unknown++;
      unknown_of[name]++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s is %b at %0.3f ns", name, value, $realtime);
      end
      if (unknown <= 10) begin
        $display("reset: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endfunction

  // Sample each domain's controls between its edges
  // The pins fall at time 0, and a domain's logic is in reset from its third
  // edge, so sampling starts after the fourth.
  always @(negedge clk_core) begin
    if (core_edges >= 4) begin
      check("host_wr_ready", host_wr_ready);
      check("host_snp_ready", host_snp_ready);
      check("host_rsp_valid", host_rsp_valid);
      check("host_fence_ready", host_fence_ready);
      check("host_fence_done", host_fence_done);
      check("host_fence_error", host_fence_error);
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_edges >= 4) begin
      check("cfg_awready", cfg_awready);
      check("cfg_wready", cfg_wready);
      check("cfg_bvalid", cfg_bvalid);
      check("cfg_arready", cfg_arready);
      check("cfg_rvalid", cfg_rvalid);
      check("cfg_irq", cfg_irq);
    end
  end

  always @(negedge clk_media) begin
    if (media_edges >= 4) begin
      check("media_eg_valid", media_eg_valid);
    end
  end

  function automatic int unknown_bits(logic [255:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  initial begin
    $display("reset: all three resets low from 0 ns, every flop and memory unknown");

    // Hold the resets, then release them as at power-on
    repeat (RESET_CORE_CYCLES) @(negedge clk_core);
    $display("reset: %0d core, %0d cfg and %0d media edges in reset, %0d control samples, %0d unknown",
             core_edges, cfg_edges, media_edges, samples, unknown);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    @(negedge clk_media);
    rst_media_n = 1'b1;
    $display("reset: pins released at %0.3f ns", $realtime);

    // Run idle, long enough for the media resynchronization
    for (int cycle = 1; cycle <= IDLE_CORE_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle % 100 == 0) begin
        $display("reset: %0d idle core cycles, %0d control samples, %0d unknown", cycle, samples, unknown);
      end
    end

    // Report each control output
    foreach (samples_of[name]) begin
      $display("reset: %-16s unknown in %0d of %0d samples", name, unknown_of[name], samples_of[name]);
    end

    // Report the outputs outside the check
    $display("reset: unknown bits outside the check (not a failure): host_rsp %0d, media_eg %0d, cfg %0d",
             unknown_bits({host_rsp_id, host_rsp_hit, host_rsp_last}, 10) + unknown_bits(host_rsp_data, 256),
             unknown_bits({media_eg_first, media_eg_last, media_eg_addr, media_eg_mask, media_eg_slot, media_eg_beat}, 53)
               + unknown_bits(media_eg_data, 256),
             unknown_bits({cfg_bresp, cfg_rdata, cfg_rresp}, 36));

    if (samples_of.num() != CONTROLS) begin
      $display("X CHECK FAIL %0d of %0d control outputs sampled", samples_of.num(), CONTROLS);
      $error("X CHECK FAIL");
    end else if (unknown > 0) begin
      $display("X CHECK FAIL %0d of %0d samples unknown, first %s", unknown, samples, first_unknown);
      $error("X CHECK FAIL");
    end else begin
      $display("X CHECK PASS");
    end
    $finish;
  end

endmodule
