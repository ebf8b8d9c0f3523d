// Core reset restart testbench

`timescale 1ns / 1ps

module wcb_restart_tb;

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

  // Register port, idle here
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

  // Bounds in clk_core cycles, counted from the first edge out of reset
  // The first line is taken at that edge plus one and the fourth line's last
  // beat seven edges later, so the full block is queued by about edge 12. A
  // restart waits for at most one earlier acknowledge to fall (two two-flop
  // crossings, 6 cycles) and one four-phase handshake (two crossings and the
  // media side's answer). The specification gives no answer time, so up to
  // 32 clk_media cycles are allowed, and the run prints the time that fits
  // the ports. A queued block then drives its first beat within 13 cycles and
  // seven clk_media edges. The fence is taken after the block and raises its
  // request at edge SETS + 9 after acceptance, up to SETS - 1 cycles later
  // behind an age pass, and completes after the block's credits and two more
  // crossings.
  localparam int ANSWER_ALLOWED = 32;
  localparam int RESTART_BOUND = 6 + 6 + ANSWER_ALLOWED + 6;
  localparam int BLOCK_BOUND = 12 + RESTART_BOUND + 13 + 8 + 4;
  localparam int FENCE_BOUND = 12 + RESTART_BOUND + (SETS + 9) + (SETS - 1) + 20;

  // Media answer times tried by the restart model, in clk_media cycles
  localparam int ANSWER_MIN = 1;
  localparam int ANSWER_MAX = 40;
  localparam int ANSWERS = ANSWER_MAX - ANSWER_MIN + 1;
  localparam int TRIALS_MAX = 1024;

  // Run settings
  string  test_name;
  real    period_ns;
  real    core_high_ns;
  real    core_low_ns;
  real    media_offset_ns;
  longint edge_limit = 200000;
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
      #0.5;
      clk_media = 1'b0;
      #0.5;
    end
  end

  // Count rising edges
  // Edge n of a clock is its n-th rising edge from time zero.
  longint  core_edges = 0;
  longint  media_edges = 0;
  realtime media_rise_time = 0.0;

  always @(posedge clk_media) begin
    media_edges++;
    media_rise_time = $realtime;
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Restart model
  // A copy of the core-reset handshake runs beside the design, one copy for
  // each media answer time. It follows the rules of the specification: the
  // core's reset passes a two-flop synchronizer, in reset the core raises its
  // request exactly while the synchronized acknowledge is low, after reset a
  // core that saw the acknowledge high waits for it to fall and then raises
  // the request, and the restart is done at the first edge that sees the
  // acknowledge of a raised request. Each level crosses through two flops,
  // and the media side drops its acknowledge at the first edge that sees the
  // request low. The answer time is counted from the first clk_media edge that
  // acts on the synchronized request.
  localparam bit [1:0] MODEL_IDLE = 2'd0;
  localparam bit [1:0] MODEL_WAIT = 2'd1;
  localparam bit [1:0] MODEL_REQUEST = 2'd2;
  localparam bit [1:0] MODEL_DROP = 2'd3;

  bit       model_stage = 1'b1;
  bit       model_reset = 1'b1;
  bit       model_reset_seen = 1'b1;
  bit [1:0] model_state[ANSWERS];
  bit       model_request[ANSWERS];
  bit       model_ack_meta[ANSWERS];
  bit       model_ack_sync[ANSWERS];
  bit       model_ack_seen[ANSWERS];
  bit       model_request_meta[ANSWERS];
  bit       model_request_sync[ANSWERS];
  bit       model_ack[ANSWERS];
  bit       model_busy[ANSWERS];
  int       model_count[ANSWERS];
  longint   model_fall_edge[ANSWERS];

  // At the last release: its edge and time, and for each answer time the
  // edge of the acknowledge's last fall, the next fall, and the restart
  longint   release_edge = -1;
  realtime  release_time = 0.0;
  realtime  release_media_phase = 0.0;
  longint   since_fall[ANSWERS];
  longint   until_fall[ANSWERS];
  longint   done_edge[ANSWERS];

  always @(posedge clk_core) begin
    bit reset_now;
    core_edges++;
    reset_now = model_reset;
    model_stage <= ~rst_core_n;
    model_reset <= model_stage;
    if (model_reset_seen && !reset_now) begin
      release_edge = core_edges;
      release_time = $realtime;
      release_media_phase = $realtime - media_rise_time;
    end
    for (int answer = 0; answer < ANSWERS; answer++) begin
      bit ack_now;
      ack_now = model_ack_sync[answer];
      if (model_ack_seen[answer] && !ack_now) begin
        model_fall_edge[answer] = core_edges;
        if (release_edge >= 0 && until_fall[answer] < 0 && core_edges >= release_edge) begin
          until_fall[answer] = core_edges - release_edge;
        end
      end
      model_ack_seen[answer] = ack_now;
      if (model_reset_seen && !reset_now) begin
        since_fall[answer] = core_edges - model_fall_edge[answer];
        until_fall[answer] = (core_edges == model_fall_edge[answer]) ? 0 : -1;
        done_edge[answer] = -1;
      end
      if (reset_now) begin
        model_state[answer] <= ack_now ? MODEL_WAIT : MODEL_REQUEST;
        model_request[answer] <= !ack_now;
      end else begin
        case (model_state[answer])
          MODEL_WAIT: begin
            if (!ack_now) begin
              model_state[answer] <= MODEL_REQUEST;
              model_request[answer] <= 1'b1;
            end
          end
          MODEL_REQUEST: begin
            if (ack_now) begin
              model_state[answer] <= MODEL_DROP;
              model_request[answer] <= 1'b0;
              if (done_edge[answer] < 0) begin
                done_edge[answer] = core_edges;
              end
            end
          end
          MODEL_DROP: begin
            if (!ack_now) begin
              model_state[answer] <= MODEL_IDLE;
            end
          end
          default: begin
          end
        endcase
      end
      model_ack_meta[answer] <= model_ack[answer];
      model_ack_sync[answer] <= model_ack_meta[answer];
    end
    model_reset_seen = reset_now;
  end

  always @(posedge clk_media) begin
    for (int answer = 0; answer < ANSWERS; answer++) begin
      model_request_meta[answer] <= model_request[answer];
      model_request_sync[answer] <= model_request_meta[answer];
      if (model_busy[answer]) begin
        if (model_count[answer] == answer + ANSWER_MIN) begin
          model_busy[answer] <= 1'b0;
          model_ack[answer] <= 1'b1;
        end else begin
          model_count[answer] <= model_count[answer] + 1;
        end
      end else if (model_request_sync[answer] && !model_ack[answer]) begin
        model_busy[answer] <= 1'b1;
        model_count[answer] <= 1;
      end
      if (!model_request_sync[answer]) begin
        model_ack[answer] <= 1'b0;
      end
    end
  end

  // Start the model from a quiet design, whose handshake rests with both levels low
  task automatic start_model();
    for (int answer = 0; answer < ANSWERS; answer++) begin
      model_state[answer] = MODEL_IDLE;
      model_request[answer] = 1'b0;
      model_ack_meta[answer] = 1'b0;
      model_ack_sync[answer] = 1'b0;
      model_ack_seen[answer] = 1'b0;
      model_request_meta[answer] = 1'b0;
      model_request_sync[answer] = 1'b0;
      model_ack[answer] = 1'b0;
      model_busy[answer] = 1'b0;
      model_count[answer] = 0;
      model_fall_edge[answer] = -1000;
    end
  endtask

  // Host writes
  function automatic logic [BEAT_BITS-1:0] line_data(logic [LINE_BITS-1:0] line, bit beat);
    return {8{line[30:0], beat}};
  endfunction

  // Present a full block from this falling edge, lines in slot order, and
  // return the edges of its first and last beats
  task automatic write_block(logic [BLOCK_BITS-1:0] block, output longint first_edge, output longint last_edge);
    first_edge = -1;
    last_edge = -1;
    for (int slot = 0; slot < 4; slot++) begin
      for (int beat = 0; beat < 2; beat++) begin
        int waited;
        host_wr_valid = 1'b1;
        host_wr_addr = {block, 2'(slot)};
        host_wr_data = line_data({block, 2'(slot)}, beat[0]);
        host_wr_last = beat[0];
        waited = 0;
        while (host_wr_ready !== 1'b1) begin
          @(negedge clk_core);
          waited++;
          if (waited > 100) begin
            fail($sformatf("block %h: line %0d not accepted within 100 cycles", block, slot));
            host_wr_valid = 1'b0;
            return;
          end
        end
        @(negedge clk_core);
        if (first_edge < 0) begin
          first_edge = core_edges;
        end
      end
    end
    last_edge = core_edges;
    host_wr_valid = 1'b0;
    host_wr_last = 1'b0;
  endtask

  // Fence monitor
  longint  fence_done_count = 0;
  longint  fence_done_edge = -1;
  realtime fence_done_time = 0.0;
  bit      fence_done_error = 1'b0;

  always @(negedge clk_core) begin
    if (host_fence_done === 1'b1) begin
      fence_done_count++;
      fence_done_edge = core_edges;
      fence_done_time = $realtime;
      fence_done_error = host_fence_error;
    end
  end

  // Present a fence from this falling edge and return its acceptance edge
  task automatic present_fence(output longint accept_edge);
    int waited;
    accept_edge = -1;
    host_fence_valid = 1'b1;
    waited = 0;
    while (host_fence_ready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 200) begin
        fail("fence not accepted within 200 cycles");
        host_fence_valid = 1'b0;
        return;
      end
    end
    @(negedge clk_core);
    accept_edge = core_edges;
    host_fence_valid = 1'b0;
  endtask

  // Media agent
  // Every line sent is given back as a credit, one a cycle from the cycle
  // after its block. Each block must be one that was written, sent once,
  // whole and with its own data. With the stale check armed, a block written
  // before the last core reset must not start after the pin rose. A media
  // reset clears the credits owed, as the channel resets its credit state
  // with it.
  logic [BLOCK_BITS-1:0] block_address;
  bit [3:0]              block_mask;
  int                    block_beat = 0;
  bit                    in_block = 1'b0;
  int                    credits_owed = 0;
  bit                    block_written[logic [BLOCK_BITS-1:0]];
  realtime               written_time[logic [BLOCK_BITS-1:0]];
  realtime               first_beat_time[logic [BLOCK_BITS-1:0]];
  longint                blocks_sent = 0;
  longint                media_quiet = 0;
  string                 trial_context = "";
  bit                    stale_armed = 1'b0;
  realtime               stale_fall_time = 0.0;
  realtime               stale_rise_time = 0.0;
  int                    stale_blocks = 0;

  function automatic string in_trial(string text);
    return trial_context == "" ? text : {trial_context, ": ", text};
  endfunction

  always @(negedge clk_media) begin
    media_cr_valid = 1'b0;
    media_quiet = media_eg_valid === 1'b0 ? media_quiet + 1 : 0;
    if (rst_media_n !== 1'b1) begin
      credits_owed = 0;
      in_block = 1'b0;
    end else if (media_edges > 8) begin
      if (media_eg_valid === 1'b1) begin
        if (!in_block) begin
          if (media_eg_first !== 1'b1) begin
            fail(in_trial("media beat outside a block without first"));
          end
          block_address = media_eg_addr;
          block_mask = media_eg_mask;
          block_beat = 0;
          in_block = 1'b1;
          if (!block_written.exists(block_address)) begin
            fail(in_trial($sformatf("block %h sent, but not written", block_address)));
          end else if (first_beat_time.exists(block_address)) begin
            fail(in_trial($sformatf("block %h sent a second time", block_address)));
          end
          if (stale_armed && written_time.exists(block_address) && written_time[block_address] < stale_fall_time &&
              media_rise_time > stale_rise_time) begin
            stale_blocks++;
            fail(in_trial($sformatf("block %h sent after the core reset", block_address)));
          end
          first_beat_time[block_address] = media_rise_time;
          if (block_mask != 4'b1111) begin
            fail(in_trial($sformatf("block %h sent with mask %b, written whole", block_address, block_mask)));
          end
        end
        if (2 * media_eg_slot + media_eg_beat != block_beat) begin
          fail(in_trial($sformatf("block %h: beat %0d is slot %0d beat %0d", block_address, block_beat,
                                  media_eg_slot, media_eg_beat)));
        end
        if (media_eg_data !== line_data({block_address, media_eg_slot}, media_eg_beat)) begin
          fail(in_trial($sformatf("block %h slot %0d beat %0d: wrong data", block_address, media_eg_slot,
                                  media_eg_beat)));
        end
        block_beat++;
        if (media_eg_last === 1'b1) begin
          in_block = 1'b0;
          blocks_sent++;
          credits_owed += $countones(block_mask);
          if (block_beat != 2 * $countones(block_mask)) begin
            fail(in_trial($sformatf("block %h: %0d beats for mask %b", block_address, block_beat, block_mask)));
          end
        end
      end else if (in_block) begin
        fail(in_trial($sformatf("block %h: beats not on consecutive cycles", block_address)));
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

  // Hold the core reset pin low for a number of cycles, from a falling edge
  task automatic core_reset(int cycles);
    rst_core_n = 1'b0;
    core_wait(cycles);
    rst_core_n = 1'b1;
  endtask

  // Results of each trial
  int      trials = 0;
  int      resets = 0;
  real     trial_latency[TRIALS_MAX];
  longint  trial_restart[TRIALS_MAX][ANSWERS];
  longint  trial_offset[TRIALS_MAX][ANSWERS];
  int      trial_phase_bin[TRIALS_MAX];
  int      worst_block = 0;
  int      worst_fence = 0;
  localparam int PHASE_BINS = 10;

  // Take the next block of set 0
  // The fence's sweep lets the sequencer take a block only once it has
  // marked the block's set, so every block is in the first set swept, and
  // the sweep adds the same delay to every trial.
  function automatic logic [BLOCK_BITS-1:0] next_block(logic [BLOCK_BITS-1:0] block);
    do begin
      block = block + 44'd1;
    end while (set_index(block) != '0);
    return block;
  endfunction

  // One trial: one or two core resets, then a full block and a fence
  // The pin falls and rises on falling clk_core edges, so the first edge out
  // of reset is edge 3 after the rise and the first transfer is at edge 4.
  task automatic trial(logic [BLOCK_BITS-1:0] block, int first_length, int gap, int second_length, string what);
    longint rise_edge;
    longint out_edge;
    longint first_edge;
    longint last_edge;
    longint accept_edge;
    longint fences_before;
    int     waited;

    core_reset(first_length);
    resets++;
    if (second_length > 0) begin
      core_wait(gap);
      core_reset(second_length);
      resets++;
    end
    rise_edge = core_edges;
    out_edge = rise_edge + 3;
    block_written[block] = 1'b1;

    // Write the block from the first edge that takes it, then the fence
    write_block(block, first_edge, last_edge);
    if (last_edge < 0) begin
      return;
    end
    if (first_edge != rise_edge + 4) begin
      fail($sformatf("%s: first beat taken at edge %0d after the pin rose, expected 4", what, first_edge - rise_edge));
    end
    if (release_edge != out_edge) begin
      fail($sformatf("%s: restart model left reset at edge %0d after the pin rose, expected 3", what,
                     release_edge - rise_edge));
    end
    fences_before = fence_done_count;
    present_fence(accept_edge);
    if (accept_edge < 0) begin
      return;
    end

    // Wait for the block on the media port and the fence's done pulse
    waited = 0;
    while (!first_beat_time.exists(block) || fence_done_count == fences_before) begin
      @(negedge clk_core);
      waited++;
      if (!first_beat_time.exists(block) && core_edges - out_edge > BLOCK_BOUND) begin
        fail($sformatf("%s: block %h lost, not sent within %0d cycles of the first edge out of reset", what, block,
                       BLOCK_BOUND));
        return;
      end
      if (fence_done_count == fences_before && core_edges - out_edge > FENCE_BOUND) begin
        fail($sformatf("%s: fence lost, not done within %0d cycles of the first edge out of reset", what,
                       FENCE_BOUND));
        return;
      end
    end
    if (fence_done_count != fences_before + 1) begin
      fail($sformatf("%s: %0d fence done pulses for one fence", what, fence_done_count - fences_before));
    end
    if (fence_done_error) begin
      fail($sformatf("%s: fence done with an error", what));
    end
    if (int'((first_beat_time[block] - release_time) / period_ns) > worst_block) begin
      worst_block = int'((first_beat_time[block] - release_time) / period_ns);
    end
    if (int'(fence_done_edge - out_edge) > worst_fence) begin
      worst_fence = int'(fence_done_edge - out_edge);
    end

    // Record the port latency and the model's view of the release
    if (trials < TRIALS_MAX) begin
      trial_latency[trials] = (first_beat_time[block] - release_time) / period_ns;
      for (int answer = 0; answer < ANSWERS; answer++) begin
        trial_restart[trials][answer] = done_edge[answer] < 0 ? -1 : done_edge[answer] - release_edge;
        if (since_fall[answer] >= 0 && since_fall[answer] <= 8) begin
          trial_offset[trials][answer] = since_fall[answer];
        end else if (until_fall[answer] > 0 && until_fall[answer] <= 8) begin
          trial_offset[trials][answer] = -until_fall[answer];
        end else begin
          trial_offset[trials][answer] = 100;
        end
      end
      trial_phase_bin[trials] = int'($floor(release_media_phase * PHASE_BINS));
      if (trial_phase_bin[trials] >= PHASE_BINS) begin
        trial_phase_bin[trials] = PHASE_BINS - 1;
      end
      trials++;
    end

    // Vary the phase of the next trial against clk_media
    core_wait(trials % 2 == 0 ? 2 + trials % 7 : 12 + trials % 5);
  endtask

  // Answer times whose model fits the ports
  // The block's first beat follows the later of the restart and the block's
  // own queueing by fixed pipelines, and then crosses to clk_media, so the
  // latency less max(restart, X) lies within one clk_media period for some
  // X. A wrong answer time moves the restart of a release near an
  // acknowledge by a whole handshake.
  task automatic fit_model(output bit fits[ANSWERS], output int fitted);
    real spread_limit;
    spread_limit = 1.0 / period_ns + 0.02;
    fitted = 0;
    for (int answer = 0; answer < ANSWERS; answer++) begin
      fits[answer] = 1'b0;
      for (int queue = 0; queue <= 60 && !fits[answer]; queue++) begin
        real lowest;
        real highest;
        bit  usable;
        lowest = 1.0e9;
        highest = -1.0e9;
        usable = 1'b1;
        for (int index = 0; index < trials; index++) begin
          longint restart;
          real    rest;
          restart = trial_restart[index][answer];
          if (restart < 0) begin
            usable = 1'b0;
            break;
          end
          rest = trial_latency[index] - real'(restart > queue ? restart : queue);
          if (rest < lowest) begin
            lowest = rest;
          end
          if (rest > highest) begin
            highest = rest;
          end
        end
        if (usable && highest - lowest <= spread_limit) begin
          fits[answer] = 1'b1;
          fitted++;
        end
      end
    end
  endtask

  // Sweep of core resets across the restart handshake
  // Single resets of 2 to 64 cycles reach the acknowledges that arrive and
  // fall inside them. Pairs put a short second reset at every distance
  // behind a first one, so that it ends while the first acknowledge is high,
  // as it falls and after it. A first reset of 26 cycles is long enough for
  // its acknowledge to arrive inside it. The second pass shifts every trial's
  // phase against clk_media.
  task automatic test_restart_sweep();
    logic [BLOCK_BITS-1:0] block;
    longint first_edge;
    longint last_edge;
    longint accept_edge;
    int     first_lengths[3] = '{3, 7, 26};
    int     second_lengths[2] = '{2, 5};
    bit     fits[ANSWERS];
    int     fitted;
    int     answer;
    int     hits;
    int     bins_seen;
    bit     bin_seen[PHASE_BINS];
    int     offset_count[17];

    power_on();
    block = next_block(44'h3c5_0000_0000);

    // Show that the path works before the model starts
    block_written[block] = 1'b1;
    write_block(block, first_edge, last_edge);
    present_fence(accept_edge);
    for (int waited = 0; waited < 400 && !(first_beat_time.exists(block) && fence_done_count == 1); waited++) begin
      @(negedge clk_core);
    end
    if (!first_beat_time.exists(block)) begin
      fail($sformatf("block %h after power-up lost, not sent within 400 cycles", block));
      return;
    end
    if (fence_done_count != 1 || fence_done_error) begin
      fail("fence after power-up lost, not done without error within 400 cycles");
      return;
    end
    core_wait(20);
    start_model();
    phase($sformatf("model of the restart handshake started for media answers of %0d to %0d cycles", ANSWER_MIN,
                    ANSWER_MAX));

    for (int pass = 0; pass < 2; pass++) begin
      core_wait(1 + 3 * pass);
      phase($sformatf("pass %0d: single core resets of 2 to 64 cycles", pass + 1));
      for (int length = 2; length <= 64; length++) begin
        block = next_block(block);
        trial(block, length, 0, 0, $sformatf("single reset of %0d cycles", length));
        if (failures > 0) begin
          return;
        end
      end
      foreach (first_lengths[first]) begin
        foreach (second_lengths[second]) begin
          if (first_lengths[first] == 26 && second_lengths[second] != 2) begin
            continue;
          end
          phase($sformatf("pass %0d: reset of %0d cycles, then one of %0d cycles 1 to 28 cycles later", pass + 1,
                          first_lengths[first], second_lengths[second]));
          for (int gap = 1; gap <= 28; gap++) begin
            block = next_block(block);
            trial(block, first_lengths[first], gap, second_lengths[second],
                  $sformatf("reset of %0d cycles, reset of %0d cycles %0d cycles later", first_lengths[first],
                            second_lengths[second], gap));
            if (failures > 0) begin
              return;
            end
          end
        end
      end
      phase($sformatf("pass %0d done: %0d resets in %0d trials, %0d blocks sent", pass + 1, resets, trials,
                      blocks_sent));
    end

    // Find the one answer time that fits and count the releases at a falling acknowledge
    // With more than one, the ports do not tell where the acknowledge fell.
    fit_model(fits, fitted);
    if (fitted != 1) begin
      fail($sformatf("%0d media answer times of the restart model fit the block latencies at the ports, so the hits are unknown",
                     fitted));
      return;
    end
    answer = 0;
    while (!fits[answer]) begin
      answer++;
    end
    hits = 0;
    for (int index = 0; index < trials; index++) begin
      if (trial_offset[index][answer] == 0) begin
        hits++;
      end
    end
    phase($sformatf("only a media answer of %0d cycles fits the ports: %0d releases at the falling acknowledge",
                    answer + ANSWER_MIN, hits));
    if (answer + ANSWER_MIN > ANSWER_ALLOWED) begin
      fail($sformatf("media answer of %0d cycles, above the %0d that the bounds allow", answer + ANSWER_MIN,
                     ANSWER_ALLOWED));
    end

    // Coverage of the phases against clk_media and against the acknowledge
    bins_seen = 0;
    for (int index = 0; index < trials; index++) begin
      if (trial_phase_bin[index] >= 0 && trial_phase_bin[index] < PHASE_BINS && !bin_seen[trial_phase_bin[index]]) begin
        bin_seen[trial_phase_bin[index]] = 1'b1;
        bins_seen++;
      end
      if (trial_offset[index][answer] >= -8 && trial_offset[index][answer] <= 8) begin
        offset_count[trial_offset[index][answer] + 8]++;
      end
    end
    begin
      string text;
      text = "";
      for (int offset = -8; offset <= 8; offset++) begin
        text = {text, $sformatf(" %0d:%0d", offset, offset_count[offset + 8])};
      end
      phase($sformatf("releases by edges after the acknowledge fell (edge:count):%s", text));
    end
    phase($sformatf("%0d resets in %0d trials, releases in %0d of %0d phase bins of clk_media", resets, trials,
                    bins_seen, PHASE_BINS));
    phase($sformatf("worst latency from the first edge out of reset: first beat %0d cycles (bound %0d), fence done %0d cycles (bound %0d)",
                    worst_block, BLOCK_BOUND, worst_fence, FENCE_BOUND));
    $display("FIGURE restart_resets %0d", resets);
    $display("FIGURE restart_falling_ack_hits %0d", hits);
    if (hits == 0) begin
      fail("no reset was released at the edge at which the acknowledge fell");
    end
    if (bins_seen != PHASE_BINS) begin
      fail($sformatf("releases fell in only %0d of %0d phase bins of clk_media", bins_seen, PHASE_BINS));
    end
  endtask

  // Core reset across a block read-out
  // Each trial starts from a long core reset and a settle time, so that every
  // trial meets the same egress and age tick state. It writes a whole block
  // of set 0, fences it and drops the core reset pin at the falling edge that
  // follows the fence's acceptance edge by the delay. Once the media port is
  // quiet the media side is reset, and a fence with the host idle must then
  // complete without error, because the core reset cleared the loss flag and
  // nothing was published after it. The age tick restarts with the core
  // reset, and a trial lasts well under one tick at the reset prescale of
  // 1024, so no age pass moves the fence's sweep.

  // Delays and reset lengths
  // The delays span the fence's sweep, the block's read-out and publish, its
  // send and the fence's completion. A 64-cycle reset holds the whole restart
  // handshake.
  localparam int READOUT_FIRST_DELAY = 24;
  localparam int READOUT_LAST_DELAY = 76;
  localparam int READOUT_DELAYS = READOUT_LAST_DELAY - READOUT_FIRST_DELAY + 1;
  localparam int READOUT_LONG_RESET = 64;
  localparam int READOUT_SHORT_RESET = 3;
  localparam int READOUT_SETTLE = 32;

  // Quiet media port after the core reset
  // The media side answers a core reset within 23 clk_media edges of taking
  // the request, so every handshake has ended 64 cycles after the pin rose.
  localparam int QUIET_AFTER_RISE = 64;
  localparam int QUIET_MEDIA_EDGES = 16;
  localparam int QUIET_BOUND = 300;

  // Media reset and resynchronization
  // The media side leaves reset two edges after the pin rises and its
  // request crosses to the core, which answers seven cycles later. The
  // answer crosses back, and the request falls six cycles after the pointer
  // is loaded and crosses again. That is about 25 ns, so 64 cycles cover it.
  localparam int MEDIA_RESET_LENGTH = 4;
  localparam int RESYNC_WAIT = 64;

  // A fence with nothing to wait for raises its request at edge SETS + 9,
  // up to SETS - 1 cycles later behind an age pass, and completes after two
  // crossings.
  localparam int IDLE_FENCE_BOUND = (SETS + 9) + (SETS - 1) + 20;

  // Longest trial that meets every bound, for the watchdog
  localparam int READOUT_TRIAL_EDGES = READOUT_LONG_RESET + READOUT_SETTLE + 8 * 101 + 201 + READOUT_LAST_DELAY +
                                       READOUT_LONG_RESET + QUIET_AFTER_RISE + QUIET_BOUND + 8 + RESYNC_WAIT +
                                       2 * (201 + IDLE_FENCE_BOUND);

  int    fence_errors = 0;
  int    late_dones = 0;

  // Present a fence with the host idle and require it done without error
  task automatic idle_fence(string what, output bit failed);
    longint accept_edge;
    longint fences_before;

    failed = 1'b1;
    fences_before = fence_done_count;
    present_fence(accept_edge);
    if (accept_edge < 0) begin
      fail(in_trial($sformatf("%s not accepted within 200 cycles", what)));
      return;
    end
    while (fence_done_count == fences_before) begin
      @(negedge clk_core);
      if (core_edges - accept_edge > IDLE_FENCE_BOUND) begin
        fail(in_trial($sformatf("%s not done within %0d cycles", what, IDLE_FENCE_BOUND)));
        return;
      end
    end
    if (fence_done_error) begin
      fence_errors++;
      fail(in_trial($sformatf("%s done with error 1, expected 0", what)));
      return;
    end
    failed = 1'b0;
  endtask

  // One trial: block, fence, core reset at the delay, media reset, idle fence
  task automatic readout_trial(logic [BLOCK_BITS-1:0] block, int delay, int length, output string outcome);
    longint  first_edge;
    longint  last_edge;
    longint  accept_edge;
    longint  fences_before;
    longint  fall_edge;
    longint  dones;
    realtime fall_time;
    int      waited;
    bit      fence_failed;

    outcome = "stopped";
    stale_armed = 1'b0;
    trial_context = $sformatf("reset %0d cycles after fence acceptance, %0d-cycle reset", delay, length);

    // Start from a clean core
    core_reset(READOUT_LONG_RESET);
    core_wait(READOUT_SETTLE);

    // Write the block and fence it
    block_written[block] = 1'b1;
    written_time[block] = $realtime;
    write_block(block, first_edge, last_edge);
    if (last_edge < 0) begin
      return;
    end
    fences_before = fence_done_count;
    present_fence(accept_edge);
    if (accept_edge < 0) begin
      return;
    end

    // Drop the pin at the delay and hold it
    // Stale blocks are checked after long resets only, because the media
    // side can still start a block before a short reset's request reaches it.
    core_wait(delay);
    fall_edge = core_edges;
    fall_time = $realtime;
    core_reset(length);
    if (length >= READOUT_LONG_RESET) begin
      stale_fall_time = fall_time;
      stale_rise_time = $realtime;
      stale_armed = 1'b1;
    end

    // Wait for the media port to go quiet with every credit home
    core_wait(QUIET_AFTER_RISE);
    waited = 0;
    while (in_block || credits_owed > 0 || media_quiet < QUIET_MEDIA_EDGES) begin
      @(negedge clk_core);
      waited++;
      if (waited > QUIET_BOUND) begin
        fail(in_trial($sformatf("media port not quiet within %0d cycles of the pin's rise",
                                QUIET_AFTER_RISE + QUIET_BOUND)));
        return;
      end
    end

    // Reset the media side from a falling clk_media edge and let it resynchronize
    @(negedge clk_media);
    rst_media_n = 1'b0;
    repeat (MEDIA_RESET_LENGTH) @(negedge clk_media);
    rst_media_n = 1'b1;
    core_wait(RESYNC_WAIT);
    stale_armed = 1'b0;

    // Check the fence dropped by the core reset
    // A done pulse may come only from an edge before the reset reaches the
    // logic at the third edge after the pin fell, and then the block must
    // have gone out before it.
    dones = fence_done_count - fences_before;
    if (dones > 1) begin
      fail(in_trial($sformatf("%0d done pulses for one fence", dones)));
    end else if (dones == 1 && fence_done_edge > fall_edge + 2) begin
      late_dones++;
      fail(in_trial($sformatf("fence dropped by the core reset done %0d cycles after the pin fell",
                              fence_done_edge - fall_edge)));
    end else if (dones == 1 && fence_done_error) begin
      fail(in_trial("fence done before the core reset with error 1, expected 0"));
    end else if (dones == 1 && !(first_beat_time.exists(block) && first_beat_time[block] < fence_done_time)) begin
      fail(in_trial($sformatf("fence done before the core reset, but block %h not sent before it", block)));
    end

    // Describe the trial
    if (!first_beat_time.exists(block)) begin
      outcome = "block not sent";
    end else if (first_beat_time[block] < fall_time) begin
      outcome = "block sent before the pin fell";
    end else begin
      outcome = $sformatf("block sent %0.1f ns after the pin fell", first_beat_time[block] - fall_time);
    end
    outcome = {outcome, dones == 0 ? ", fence dropped" : ", fence done before the reset"};

    // Fence after the media reset, and once more to see the flag cleared
    idle_fence("fence after the media reset", fence_failed);
    if (fence_failed) begin
      idle_fence("second fence after the media reset", fence_failed);
    end
  endtask

  // Sweep the core reset over the read-out, long resets then short ones
  task automatic test_reset_in_readout();
    logic [BLOCK_BITS-1:0] block;
    int    lengths[2] = '{READOUT_LONG_RESET, READOUT_SHORT_RESET};
    string failing[2] = '{"", ""};
    int    trials_run;

    power_on();
    block = 44'h3c5_0000_0000;
    trials_run = 0;
    foreach (lengths[index]) begin
      phase($sformatf("core resets of %0d cycles, %0d to %0d cycles after fence acceptance", lengths[index],
                      READOUT_FIRST_DELAY, READOUT_LAST_DELAY));
      for (int delay = READOUT_FIRST_DELAY; delay <= READOUT_LAST_DELAY; delay++) begin
        int    failures_before;
        string outcome;

        failures_before = failures;
        block = next_block(block);
        readout_trial(block, delay, lengths[index], outcome);
        trial_context = "";
        trials_run++;
        if (failures != failures_before) begin
          failing[index] = {failing[index], $sformatf(" %0d", delay)};
          outcome = {outcome, ", FAILED"};
        end
        phase($sformatf("delay %0d, %0d-cycle reset: %s", delay, lengths[index], outcome));
      end
    end

    phase($sformatf("%0d trials: delays %0d to %0d after fence acceptance, resets of %0d and %0d cycles, %0d blocks sent",
                    trials_run, READOUT_FIRST_DELAY, READOUT_LAST_DELAY, READOUT_LONG_RESET, READOUT_SHORT_RESET,
                    blocks_sent));
    phase($sformatf("failing delays: %0d-cycle resets:%s, %0d-cycle resets:%s", READOUT_LONG_RESET,
                    failing[0] == "" ? " none" : failing[0], READOUT_SHORT_RESET,
                    failing[1] == "" ? " none" : failing[1]));
    phase($sformatf("checks fired: stale block %0d, fence error after the media reset %0d, late fence done %0d",
                    stale_blocks, fence_errors, late_dones));
  endtask

  // Run selection
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "restart_sweep";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    begin
      int period_ps;
      period_ps = int'(period_ns * 1000.0);
      core_high_ns = real'(period_ps / 2) / 1000.0;
      core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
      media_offset_ns = 0.317;
    end
    $display("[%0t] %s: clk_core %0.4f ns, clk_media 1.000 ns from %0.3f ns", $time, test_name, period_ns,
             media_offset_ns);
    case (test_name)
      "restart_sweep": test_restart_sweep();
      "reset_in_readout": begin
        edge_limit = 2 * READOUT_DELAYS * READOUT_TRIAL_EDGES + 200;
        test_reset_in_readout();
      end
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
