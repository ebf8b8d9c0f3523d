// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WALK_BITS = 64;
  localparam int RANDOM_BITS = 448;
  localparam int PATTERN_BITS = WALK_BITS + RANDOM_BITS;
  localparam int REPORT_LIMIT = 8;

  // Shift clock on all three clock pins
  logic        test_clock = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wcb dut (
    .clk_core         (test_clock),
    .clk_cfg          (test_clock),
    .clk_media        (test_clock),
    .rst_core_n       (1'b1),
    .rst_cfg_n        (1'b1),
    .rst_media_n      (1'b1),
    .host_wr_valid    (1'b0),
    .host_wr_ready    (),
    .host_wr_addr     (46'd0),
    .host_wr_data     (256'd0),
    .host_wr_last     (1'b0),
    .host_snp_valid   (1'b0),
    .host_snp_ready   (),
    .host_snp_addr    (46'd0),
    .host_snp_id      (8'd0),
    .host_rsp_valid   (),
    .host_rsp_id      (),
    .host_rsp_hit     (),
    .host_rsp_data    (),
    .host_rsp_last    (),
    .host_fence_valid (1'b0),
    .host_fence_ready (),
    .host_fence_done  (),
    .host_fence_error (),
    .media_eg_valid   (),
    .media_eg_first   (),
    .media_eg_last    (),
    .media_eg_addr    (),
    .media_eg_mask    (),
    .media_eg_slot    (),
    .media_eg_beat    (),
    .media_eg_data    (),
    .media_cr_valid   (1'b0),
    .cfg_awvalid      (1'b0),
    .cfg_awready      (),
    .cfg_awaddr       (12'd0),
    .cfg_wvalid       (1'b0),
    .cfg_wready       (),
    .cfg_wdata        (32'd0),
    .cfg_wstrb        (4'd0),
    .cfg_bvalid       (),
    .cfg_bready       (1'b0),
    .cfg_bresp        (),
    .cfg_arvalid      (1'b0),
    .cfg_arready      (),
    .cfg_araddr       (12'd0),
    .cfg_rvalid       (),
    .cfg_rready       (1'b0),
    .cfg_rdata        (),
    .cfg_rresp        (),
    .cfg_irq          (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Chains as traced in the netlist
  int length [CHAINS];
  int head_falling [CHAINS];
  int inverting [CHAINS];
  int latency [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int failures = 0;

  // A walking one, at a different place on each chain, then pseudo-random bits
  function automatic logic pattern_bit(int chain, int position);
    logic [31:0] mix;
    if (position < WALK_BITS) begin
      return position == 8 + 3 * chain;
    end
    mix = position * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 13);
    return mix[7];
  endfunction

  task automatic read_chains();
    string path;
    int file;
    int index;
    int fields;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no chain table given (+chains=FILE)");
      $error("SCAN FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      $error("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      fields = $fscanf(file, "%d %d %d %d\n", index, length[chain], head_falling[chain], inverting[chain]);
      if (fields != 4 || index != chain || length[chain] < 1) begin
        $display("SCAN FAIL line %0d of %s is not a chain entry", chain + 1, path);
        $error("SCAN FAIL");
        $finish;
      end
    end
    $fclose(file);
  endtask

  int total_cycles;

  initial begin
    read_chains();

    // Each flop adds one cycle. Inputs change after the rising edge and
    // outputs are sampled before the next one, so a chain with a
    // falling-edge head shows its first bit one cycle earlier.
    total_cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      latency[chain] = length[chain] - head_falling[chain];
      checked[chain] = 0;
      errors[chain] = 0;
      total_cycles = latency[chain] + PATTERN_BITS > total_cycles ? latency[chain] + PATTERN_BITS : total_cycles;
      $display("scan: chain %0d has %0d flops, %s head, %s", chain, length[chain],
               head_falling[chain] ? "falling-edge" : "rising-edge", inverting[chain] ? "inverting" : "non-inverting");
    end
    $display("scan: shifting %0d pattern bits through every chain in %0d cycles", PATTERN_BITS, total_cycles);

    #5;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      test_clock = 1'b1;
      #2.5;

      // Drive the next bit of each chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
      end
      #2.5;
      test_clock = 1'b0;
      #4.5;

      // Check each chain's output against the bit that entered it
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - latency[chain];
        if (position < 0 || position >= PATTERN_BITS) continue;
        expected = pattern_bit(chain, position) ^ inverting[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (failures < REPORT_LIMIT) begin
            $display("scan: chain %0d bit %0d at cycle %0d: scan_out %b, expected %b", chain, position, cycle,
                     scan_out[chain], expected);
          end
          failures++;
        end
      end
      #0.5;

      if (cycle % 200 == 199) begin
        $display("scan: cycle %0d of %0d, %0d mismatches so far", cycle + 1, total_cycles, failures);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d: %0d bits checked, %0d wrong", chain, checked[chain], errors[chain]);
      if (checked[chain] != PATTERN_BITS) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d wrong bits", failures);
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
