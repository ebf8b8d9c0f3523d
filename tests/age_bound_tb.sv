// Age bound testbench

`timescale 1ns / 1ps

module wcb_age_tb;

  import wcb_pkg::*;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_media = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_media_n = 1'b0;

  // Host write port
  logic                  host_wr_valid = 1'b0;
  logic                  host_wr_ready;
  logic [LINE_BITS-1:0]  host_wr_addr = '0;
  logic [BEAT_BITS-1:0]  host_wr_data = '0;
  logic                  host_wr_last = 1'b0;

  // Snoop and response ports, idle here
  logic                  host_snp_valid = 1'b0;
  logic                  host_snp_ready;
  logic [LINE_BITS-1:0]  host_snp_addr = '0;
  logic [7:0]            host_snp_id = '0;
  logic                  host_rsp_valid;
  logic [7:0]            host_rsp_id;
  logic                  host_rsp_hit;
  logic [BEAT_BITS-1:0]  host_rsp_data;
  logic                  host_rsp_last;

  // Fence port
  logic                  host_fence_valid = 1'b0;
  logic                  host_fence_ready;
  logic                  host_fence_done;
  logic                  host_fence_error;

  // Media port
  logic                  media_eg_valid;
  logic                  media_eg_first;
  logic                  media_eg_last;
  logic [BLOCK_BITS-1:0] media_eg_addr;
  logic [3:0]            media_eg_mask;
  logic [1:0]            media_eg_slot;
  logic                  media_eg_beat;
  logic [BEAT_BITS-1:0]  media_eg_data;
  logic                  media_cr_valid = 1'b0;

  // Register port
  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b1;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b1;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_irq;

  // Scan
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  wcb dut (.*);

  // Register offsets
  localparam bit [11:0] REG_CTRL         = 12'h004;
  localparam bit [11:0] REG_AGE_LIMIT    = 12'h008;
  localparam bit [11:0] REG_AGE_PRESCALE = 12'h00c;

  // Latencies at the ports
  // A write that meets an idle pipeline allocates its entry at edge 3 after its
  // last beat. With the egress idle, a block queued at clk_core edge q drives
  // its first media beat from the seventh clk_media edge after clk_core edge
  // q + 13.
  localparam int ALLOCATION_EDGE = 3;
  localparam int QUEUE_CORE_EDGES = 13;
  localparam int QUEUE_MEDIA_EDGES = 7;

  // Age settings, AGE_LIMIT 1 and AGE_PRESCALE 32 in the last set unless given
  int age_limit = 1;
  int age_prescale = 32;
  int age_set = SETS - 1;
  localparam int SWEEP_CYCLES = SETS + 1;

  // Run settings
  string  test_name;
  real    period_ns;
  real    core_high_ns;
  real    core_low_ns;
  real    media_half_ns;
  real    media_offset_ns;
  longint edge_limit = 400000;
  bit     clocks_running = 1'b0;

  // Failure reporting
  int    failures = 0;
  string first_failure = "";
  bit    finished = 1'b0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 20) begin
      $display("[%0t] CHECK FAILED: %s", $time, reason);
    end
    if (first_failure == "") begin
      first_failure = reason;
    end
  endfunction

  function automatic void phase(string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%0t] %s: %0d checks failed", $time, test_name, failures);
      $display("BENCH FAIL %s", first_failure);
      $error("BENCH FAIL %s", first_failure);
    end
    $finish;
  endtask

  // Clock generation
  // clk_cfg toggles in the same step as every rising clk_core edge, so the two
  // are phase-aligned at half the rate.
  initial begin : core_clock
    wait (clocks_running);
    forever begin
      #(core_low_ns);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(core_high_ns);
      clk_core = 1'b0;
    end
  end

  initial begin : media_clock
    wait (clocks_running);
    #(media_offset_ns);
    forever begin
      clk_media = 1'b1;
      #(media_half_ns);
      clk_media = 1'b0;
      #(media_half_ns);
    end
  end

  // Record the time of every rising edge
  // Edge n of a clock is the n-th rising edge from time zero.
  longint  core_edges = 0;
  longint  media_edges = 0;
  realtime core_edge_time[$];
  realtime media_edge_time[$];

  always @(posedge clk_core) begin
    core_edge_time.push_back($realtime);
    core_edges++;
  end

  always @(posedge clk_media) begin
    media_edge_time.push_back($realtime);
    media_edges++;
  end

  // Find the k-th clk_media edge after a clk_core edge
  // A media flop at an edge in the same time step as the core edge still
  // takes the old value, so only later edges count.
  function automatic longint media_edge_after(longint core_edge, int count);
    realtime moment;
    longint  low;
    longint  high;
    moment = core_edge_time[core_edge - 1];
    low = 0;
    high = media_edge_time.size();
    while (low < high) begin
      longint middle;
      middle = (low + high) / 2;
      if (media_edge_time[middle] > moment) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return low + count;
  endfunction

  // Wait for a falling clk_core edge that follows a given rising edge
  task automatic core_wait_edge(longint target_edge);
    do begin
      @(negedge clk_core);
    end while (core_edges < target_edge);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Register writes
  // Both channels are presented together, and each valid falls after its own
  // transfer.
  task automatic cfg_write(bit [11:0] address, bit [31:0] data);
    bit address_taken;
    bit data_taken;
    int waited;
    @(negedge clk_cfg);
    cfg_awvalid = 1'b1;
    cfg_awaddr = address;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hf;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      bit address_now;
      bit data_now;
      address_now = cfg_awvalid && cfg_awready === 1'b1;
      data_now = cfg_wvalid && cfg_wready === 1'b1;
      @(negedge clk_cfg);
      if (address_now) begin
        address_taken = 1'b1;
        cfg_awvalid = 1'b0;
      end
      if (data_now) begin
        data_taken = 1'b1;
        cfg_wvalid = 1'b0;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("register write to %h not accepted", address));
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    while (cfg_bvalid !== 1'b1 && waited < 20) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_bvalid !== 1'b1 || cfg_bresp !== 2'b00) begin
      fail($sformatf("register write to %h not answered OKAY", address));
    end
    @(negedge clk_cfg);
  endtask

  // Host writes
  function automatic logic [BEAT_BITS-1:0] line_data(logic [LINE_BITS-1:0] line, bit beat);
    return {8{line[30:0], beat}};
  endfunction

  // Present one line from this falling edge and return the edge of its last beat
  task automatic write_line(logic [LINE_BITS-1:0] line, output longint last_edge);
    for (int beat = 0; beat < 2; beat++) begin
      int waited;
      host_wr_valid = 1'b1;
      host_wr_addr = line;
      host_wr_data = line_data(line, beat[0]);
      host_wr_last = beat[0];
      waited = 0;
      while (host_wr_ready !== 1'b1) begin
        @(negedge clk_core);
        waited++;
        if (waited > 100) begin
          fail($sformatf("write of line %h not accepted", line));
          host_wr_valid = 1'b0;
          last_edge = -1;
          return;
        end
      end
      @(negedge clk_core);
    end
    last_edge = core_edges;
    host_wr_valid = 1'b0;
    host_wr_last = 1'b0;
  endtask

  // Media agent
  // Every line sent is given back as a credit a few cycles after its block,
  // so the counter is full whenever a block waits.
  logic [BLOCK_BITS-1:0] block_address;
  bit [3:0]              block_mask;
  int                    block_beat = 0;
  bit                    in_block = 1'b0;
  int                    credits_owed = 0;
  longint                first_beat_edge[logic [BLOCK_BITS-1:0]];
  bit [3:0]              sent_mask[logic [BLOCK_BITS-1:0]];
  longint                blocks_sent = 0;

  always @(negedge clk_media) begin
    media_cr_valid = 1'b0;
    if (rst_media_n === 1'b1 && media_edges > 8) begin
      if (media_eg_valid === 1'b1) begin
        if (!in_block) begin
          if (media_eg_first !== 1'b1) begin
            fail("media beat outside a block without first");
          end
          block_address = media_eg_addr;
          block_mask = media_eg_mask;
          block_beat = 0;
          in_block = 1'b1;
          first_beat_edge[block_address] = media_edges;
          sent_mask[block_address] = block_mask;
        end
        if (media_eg_data !== line_data({block_address, media_eg_slot}, media_eg_beat)) begin
          fail($sformatf("block %h slot %0d beat %0d: wrong data", block_address, media_eg_slot, media_eg_beat));
        end
        block_beat++;
        if (media_eg_last === 1'b1) begin
          in_block = 1'b0;
          blocks_sent++;
          credits_owed += $countones(block_mask);
          if (block_beat != 2 * $countones(block_mask)) begin
            fail($sformatf("block %h: %0d beats for mask %b", block_address, block_beat, block_mask));
          end
        end
      end else if (in_block) begin
        fail($sformatf("block %h: beats not on consecutive cycles", block_address));
        in_block = 1'b0;
      end
      if (credits_owed > 0 && !in_block) begin
        media_cr_valid = 1'b1;
        credits_owed--;
      end
    end
  end

  // Power-up of all three domains
  task automatic power_on();
    clocks_running = 1'b1;
    core_wait(8);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    @(negedge clk_media);
    rst_media_n = 1'b1;
    core_wait(60);
    phase("out of reset");
  endtask

  // Fence with nothing to wait for, from this falling edge
  task automatic fence(output longint accept_edge, output longint done_edge);
    int waited;
    host_fence_valid = 1'b1;
    waited = 0;
    while (host_fence_ready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 200) begin
        fail("fence not accepted");
        host_fence_valid = 1'b0;
        accept_edge = -1;
        done_edge = -1;
        return;
      end
    end
    @(negedge clk_core);
    accept_edge = core_edges;
    host_fence_valid = 1'b0;
    waited = 0;
    while (host_fence_done !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 400) begin
        fail("fence not done within 400 cycles");
        done_edge = -1;
        return;
      end
    end
    done_edge = core_edges;
    if (host_fence_error !== 1'b0) begin
      fail("fence done with an error");
    end
  endtask

  function automatic int greatest_divisor(int first, int second);
    while (second != 0) begin
      int rest;
      rest = first % second;
      first = second;
      second = rest;
    end
    return first;
  endfunction

  // Blocks of the set under test
  function automatic void set_blocks(int count, output logic [BLOCK_BITS-1:0] blocks[$]);
    logic [BLOCK_BITS-1:0] candidate;
    candidate = 44'h0a5_3c00_0000;
    while (blocks.size() < count) begin
      if (32'(set_index(candidate)) == age_set) begin
        blocks.push_back(candidate);
      end
      candidate = candidate + 44'd1;
    end
  endfunction

  // Window of a block of set s, in clk_core cycles from allocation to
  // queueing, and whether each end is reached in a quiet block
  function automatic void age_window(int limit, int prescale, int set, output int earliest, output int latest,
                                     output bit earliest_reached, output bit latest_reached);
    if (prescale <= SETS) begin
      earliest = (limit - 1) * prescale + 1;
      latest = limit * prescale + SETS;
      earliest_reached = 1'b1;
      latest_reached = 1'b1;
    end else if (prescale >= set + 5) begin
      earliest = (limit - 1) * prescale + set + 4;
      latest = limit * prescale + set + 4;
      earliest_reached = 1'b0;
      latest_reached = prescale >= SETS + 4;
    end else begin
      earliest = (limit - 1) * prescale + 1;
      latest = limit * prescale + set + 4;
      earliest_reached = 1'b0;
      latest_reached = 1'b0;
    end
    if (earliest < 2) begin
      earliest = 2;
    end
  endfunction

  // An entry of the last set, allocated at every phase of the tick and of
  // the sweep
  task automatic test_age_last_set();
    logic [BLOCK_BITS-1:0] blocks[$];
    int     trials;
    int     spacing;
    int     earliest;
    int     latest;
    int     worst_late;
    int     worst_early;
    real    worst_port;
    longint start_edge;
    bit     phase_seen[];
    int     phases_seen;
    int     combined_period;
    bit     earliest_reached;
    bit     latest_reached;

    // Sweep every pair of tick phase and sweep phase once
    combined_period = age_prescale <= SETS ? age_prescale * SWEEP_CYCLES : age_prescale;
    trials = combined_period;
    spacing = age_limit * age_prescale + SETS + 37;
    while (greatest_divisor(spacing, combined_period) != 1) begin
      spacing++;
    end
    phase_seen = new[combined_period];
    age_window(age_limit, age_prescale, age_set, earliest, latest, earliest_reached, latest_reached);
    set_blocks(trials, blocks);

    power_on();
    cfg_write(REG_AGE_PRESCALE, 32'(age_prescale));
    cfg_write(REG_AGE_LIMIT, 32'(age_limit));
    cfg_write(REG_CTRL, 32'h1);
    core_wait(200);
    phase($sformatf("set %0d, AGE_LIMIT %0d, AGE_PRESCALE %0d: %0d allocations %0d cycles apart, queued %0d to %0d cycles after allocation",
                    age_set, age_limit, age_prescale, trials, spacing, earliest, latest));

    worst_late = -1;
    worst_early = 1 << 30;
    worst_port = 0.0;
    phases_seen = 0;
    start_edge = core_edges + 10;
    for (int trial = 0; trial < trials; trial++) begin
      longint target;
      longint accept_edge;
      longint allocation;
      longint first_media;
      longint pointer_edge;
      longint queue_edge;
      int     age;
      int     waited;

      // Accept the last beat at the planned edge
      target = start_edge + longint'(trial) * spacing;
      if (core_edges > target - 2) begin
        fail($sformatf("allocation %0d: previous block still in flight at its planned edge", trial));
        break;
      end
      core_wait_edge(target - 2);
      write_line({blocks[trial], 2'(trial % 4)}, accept_edge);
      if (accept_edge < 0) begin
        break;
      end
      if (accept_edge != target) begin
        fail($sformatf("allocation %0d: last beat taken at edge %0d, planned %0d", trial, accept_edge, target));
      end
      allocation = accept_edge + ALLOCATION_EDGE;
      if (!phase_seen[allocation % combined_period]) begin
        phase_seen[allocation % combined_period] = 1'b1;
        phases_seen++;
      end

      // Wait for the first beat of its block
      waited = 0;
      while (!first_beat_edge.exists(blocks[trial])) begin
        @(negedge clk_core);
        waited++;
        if (waited > latest + 200) begin
          fail($sformatf("allocation %0d: block %h not sent within %0d cycles", trial, blocks[trial], waited));
          break;
        end
      end
      if (!first_beat_edge.exists(blocks[trial])) begin
        break;
      end
      if (sent_mask[blocks[trial]] != 4'b0001 << (trial % 4)) begin
        fail($sformatf("allocation %0d: block %h sent with mask %b", trial, blocks[trial], sent_mask[blocks[trial]]));
      end

      // Find the core edge from which the first beat follows
      first_media = first_beat_edge[blocks[trial]];
      pointer_edge = accept_edge;
      while (media_edge_after(pointer_edge + 1, QUEUE_MEDIA_EDGES) <= first_media) begin
        pointer_edge++;
      end
      if (media_edge_after(pointer_edge, QUEUE_MEDIA_EDGES) != first_media) begin
        fail($sformatf("allocation %0d: first beat at clk_media edge %0d follows no clk_core edge", trial,
                       first_media));
        continue;
      end
      queue_edge = pointer_edge - QUEUE_CORE_EDGES;
      age = int'(queue_edge - allocation);
      if (age > latest) begin
        fail($sformatf("allocation %0d at edge %0d: queued %0d cycles after allocation, later than the bound of %0d",
                       trial, allocation, age, latest));
      end
      if (age < earliest) begin
        fail($sformatf("allocation %0d at edge %0d: queued %0d cycles after allocation, earlier than %0d", trial,
                       allocation, age, earliest));
      end
      if (age > worst_late) begin
        worst_late = age;
      end
      if (age < worst_early) begin
        worst_early = age;
      end
      if (media_edge_time[first_media - 1] - core_edge_time[accept_edge - 1] > worst_port) begin
        worst_port = media_edge_time[first_media - 1] - core_edge_time[accept_edge - 1];
      end
      if (trial % 128 == 127 || trial == trials - 1) begin
        phase($sformatf("%0d allocations checked, queued %0d to %0d cycles after allocation", trial + 1, worst_early,
                        worst_late));
      end
    end

    // Every phase must have been tried for the bound to be reached
    if (phases_seen != combined_period) begin
      fail($sformatf("only %0d of %0d phases tried", phases_seen, combined_period));
    end
    if (failures == 0 && latest_reached && worst_late != latest) begin
      fail($sformatf("latest queueing %0d cycles after allocation, but the bound is exactly %0d", worst_late, latest));
    end
    if (failures == 0 && earliest_reached && worst_early != earliest) begin
      fail($sformatf("earliest queueing %0d cycles after allocation, but the earliest is exactly %0d", worst_early,
                     earliest));
    end
    phase($sformatf("%0d of %0d phases tried, %0d blocks sent", phases_seen, combined_period, blocks_sent));
    $display("FIGURE age_latest_cycles %0d", worst_late);
    $display("FIGURE age_earliest_cycles %0d", worst_early);
    $display("FIGURE age_write_to_first_beat_ns %0.3f", worst_port);
  endtask

  // A fence accepted at every phase of the age sweeps
  // The media clock runs at the core period in this run, so the handshake
  // after the barrier takes a fixed time and a fence's delay is its latency
  // less that of a fence with the scanner idle.
  task automatic test_fence_in_age_pass();
    longint accept_edge;
    longint done_edge;
    int     idle_latency;
    int     sweep_period;
    int     spacing;
    int     fences;
    int     worst;
    int     least;
    int     delay_count[];
    bit     back_to_back;

    power_on();
    cfg_write(REG_AGE_PRESCALE, 32'(age_prescale));
    cfg_write(REG_AGE_LIMIT, 32'd127);

    phase("fences with AGE_EN clear");
    cfg_write(REG_CTRL, 32'h0);
    core_wait(100);
    idle_latency = -1;
    for (int round = 0; round < 5; round++) begin
      core_wait(37 + 11 * round);
      fence(accept_edge, done_edge);
      if (done_edge < 0) begin
        return;
      end
      if (idle_latency < 0) begin
        idle_latency = int'(done_edge - accept_edge);
      end else if (int'(done_edge - accept_edge) != idle_latency) begin
        fail($sformatf("fence with the scanner idle done after %0d cycles, earlier one after %0d",
                       done_edge - accept_edge, idle_latency));
      end
    end
    phase($sformatf("fence done %0d cycles after acceptance with the scanner idle", idle_latency));

    // Two fences in each phase of the sweeps
    back_to_back = age_prescale <= SETS;
    sweep_period = back_to_back ? SWEEP_CYCLES : age_prescale;
    fences = 2 * sweep_period;
    spacing = 4 * sweep_period + 1;
    phase($sformatf("%0d fences %0d cycles apart during age sweeps (AGE_PRESCALE %0d, sweeps %s)", fences, spacing,
                    age_prescale, back_to_back ? "back to back" : "one per tick"));
    cfg_write(REG_CTRL, 32'h1);
    core_wait(200);
    worst = -2;
    least = 1 << 30;
    delay_count = new[SETS + 1];
    for (int round = 0; round < fences; round++) begin
      int delay;
      fence(accept_edge, done_edge);
      if (done_edge < 0) begin
        return;
      end
      delay = int'(done_edge - accept_edge) - idle_latency;
      if (delay < -1 || delay > SETS - 1) begin
        fail($sformatf("fence accepted at edge %0d: barrier %0d cycles later than with the scanner idle, outside -1 to %0d",
                       accept_edge, delay, SETS - 1));
      end else begin
        delay_count[delay + 1]++;
      end
      if (delay > worst) begin
        worst = delay;
      end
      if (delay < least) begin
        least = delay;
      end
      core_wait_edge(accept_edge + spacing - 1);
    end

    // Back-to-back sweeps give each delay from -1 to SETS - 1 once per sweep
    if (back_to_back) begin
      for (int delay = -1; delay <= SETS - 1; delay++) begin
        if (delay_count[delay + 1] != 2) begin
          fail($sformatf("barrier delay of %0d cycles seen %0d times in %0d fences, expected twice", delay,
                         delay_count[delay + 1], fences));
        end
      end
    end
    if (worst != SETS - 1) begin
      fail($sformatf("largest barrier delay %0d cycles, but a fence that meets a sweep at its start waits %0d", worst,
                     SETS - 1));
    end
    phase($sformatf("%0d fences: barrier %0d to %0d cycles later than with the scanner idle", fences, least, worst));
    $display("FIGURE fence_idle_cycles %0d", idle_latency);
    $display("FIGURE fence_age_pass_delay_max %0d", worst);
    $display("FIGURE fence_age_pass_delay_min %0d", least);
  endtask

  // Run selection
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "age_last_set";
    end
    void'($value$plusargs("limit=%d", age_limit));
    void'($value$plusargs("prescale=%d", age_prescale));
    void'($value$plusargs("set=%d", age_set));
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    begin
      int period_ps;
      int offset_ps;
      period_ps = int'(period_ns * 1000.0);
      core_high_ns = real'(period_ps / 2) / 1000.0;
      core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
      if (!$value$plusargs("media_offset_ps=%d", offset_ps)) begin
        offset_ps = 317;
      end
      media_offset_ns = real'(offset_ps) / 1000.0;
      if (test_name == "fence_in_age_pass") begin
        media_half_ns = real'(period_ps) / 2000.0;
      end else begin
        media_half_ns = 0.5;
      end
    end
    $display("[%0t] %s: %0d entries in %0d sets, clk_core %0.3f ns, clk_media %0.3f ns from %0.3f ns", $time,
             test_name, ENTRIES, SETS, period_ns, 2.0 * media_half_ns, media_offset_ns);
    case (test_name)
      "age_last_set": test_age_last_set();
      "fence_in_age_pass": test_fence_in_age_pass();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    wait (clocks_running);
    while (core_edges < edge_limit) begin
      #1000;
    end
    fail($sformatf("watchdog: run not finished after %0d clk_core cycles", edge_limit));
    finish_run();
  end

endmodule
