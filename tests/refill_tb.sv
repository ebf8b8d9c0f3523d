// Directory refill testbench

`timescale 1ns / 1ps

module wcb_refill_tb;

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
  localparam bit [11:0] REG_STATUS       = 12'h010;
  localparam bit [11:0] REG_ERR_STATUS   = 12'h014;

  // Bounds in clk_core cycles
  // Every write of a refill goes to a free way or merges into a gathering
  // block, and no read-out runs while the sets are filled, so a line that
  // waits longer than WRITE_WAIT_LIMIT is held by a busy entry.
  localparam int WRITE_WAIT_LIMIT = 64;
  localparam int MIXED_WAIT_LIMIT = 2000;
  localparam int PLACE_LIMIT = 40;
  localparam int DRAIN_LIMIT = 20000;
  localparam int RELEASE_LIMIT = 400;

  // Run settings
  string  test_name;
  real    period_ns;
  real    core_high_ns;
  real    core_low_ns;
  real    media_half_ns;
  real    media_offset_ns;
  int     rounds = 3;
  int     write_wait_limit = WRITE_WAIT_LIMIT;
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
      #(media_half_ns);
      clk_media = 1'b0;
      #(media_half_ns);
    end
  end

  // Count rising edges
  longint core_edges = 0;
  longint media_edges = 0;

  always @(posedge clk_core) begin
    core_edges++;
  end

  always @(posedge clk_media) begin
    media_edges++;
  end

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
    @(negedge clk_core);
  endtask

  // Register reads
  // Both register tasks return on a falling clk_core edge, because clk_cfg
  // falls with a rising clk_core edge and the host ports are driven between
  // rising edges.
  task automatic cfg_read(bit [11:0] address, output bit [31:0] data);
    int waited;
    data = '0;
    @(negedge clk_cfg);
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    waited = 0;
    while (cfg_arready !== 1'b1) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > 100) begin
        fail($sformatf("register read of %h not accepted", address));
        cfg_arvalid = 1'b0;
        return;
      end
    end
    @(negedge clk_cfg);
    cfg_arvalid = 1'b0;
    waited = 0;
    while (cfg_rvalid !== 1'b1) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > 20) begin
        fail($sformatf("register read of %h not answered", address));
        return;
      end
    end
    if (cfg_rresp !== 2'b00) begin
      fail($sformatf("register read of %h not answered OKAY", address));
    end
    data = cfg_rdata;
    @(negedge clk_cfg);
    @(negedge clk_core);
  endtask

  function automatic int entries_used(bit [31:0] status);
    return int'(status[23:16]);
  endfunction

  // Poll STATUS.ENTRIES_USED until it reads a value or the limit passes
  task automatic wait_entries_used(int expected, int limit, output bit reached, output int seen);
    bit [31:0] status;
    longint    start_edge;
    start_edge = core_edges;
    reached = 1'b0;
    seen = -1;
    while (core_edges - start_edge <= limit) begin
      cfg_read(REG_STATUS, status);
      seen = entries_used(status);
      if (seen == expected) begin
        reached = 1'b1;
        return;
      end
    end
  endtask

  // Set index, as the specification defines it
  function automatic int set_of(logic [BLOCK_BITS-1:0] block);
    logic [47:0] padded;
    logic [1:0]  fold_low;
    logic [2:0]  fold_high;
    int          set;
    padded = {4'b0, block};
    fold_low = '0;
    for (int k = 0; k < 22; k++) begin
      fold_low = fold_low ^ padded[2*k +: 2];
    end
    fold_high = '0;
    for (int k = 0; k < 15; k++) begin
      fold_high = fold_high ^ padded[3*k +: 3];
    end
    for (int k = 0; k <= 40; k += 4) begin
      fold_high[2] = fold_high[2] ^ block[k];
    end
    set = int'({fold_high, fold_low});
    if (set >= SETS) begin
      set = set - (32 - SETS);
    end
    return set;
  endfunction

  // Host writes
  function automatic logic [BEAT_BITS-1:0] line_data(logic [LINE_BITS-1:0] line, bit beat);
    return {8{line[30:0], beat}};
  endfunction

  // Blocks and lines seen by the media agent
  bit [3:0] expected_mask[logic [BLOCK_BITS-1:0]];
  int       block_seen[logic [BLOCK_BITS-1:0]];
  bit       lines_written[logic [LINE_BITS-1:0]];
  bit       lines_sent[logic [LINE_BITS-1:0]];
  bit       exact_blocks = 1'b1;

  // Lines taken by the port, newest last, to name what a stall holds
  logic [LINE_BITS-1:0] recent_lines[$];

  function automatic string recent_sets();
    string text;
    text = "";
    foreach (recent_lines[index]) begin
      text = {text, $sformatf(" %0d", set_of(recent_lines[index][LINE_BITS-1:2]))};
    end
    return text;
  endfunction

  // Present one line from this falling edge
  // A line that is not taken stops the run, because every later write would
  // wait behind it.
  task automatic write_line(logic [LINE_BITS-1:0] line);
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
        if (waited > write_wait_limit) begin
          fail($sformatf("set %0d: line %h not accepted within %0d cycles (lines taken before it, oldest first, in sets%s)",
                         set_of(line[LINE_BITS-1:2]), line, write_wait_limit, recent_sets()));
          host_wr_valid = 1'b0;
          finish_run();
        end
      end
      @(negedge clk_core);
    end
    host_wr_valid = 1'b0;
    host_wr_last = 1'b0;
    recent_lines.push_back(line);
    if (recent_lines.size() > INGRESS_LINES) begin
      void'(recent_lines.pop_front());
    end
    lines_written[line] = 1'b1;
  endtask

  // Media agent
  // Every line is given back as a credit from the cycle after its block
  // ends, one a cycle. In a refill each block must come once, with the mask
  // that was written. In the mixed traffic a block can come again, and every
  // written line must come at least once.
  logic [BLOCK_BITS-1:0] block_address;
  bit [3:0]              block_mask;
  int                    block_beat = 0;
  int                    beat_order[$];
  bit                    in_block = 1'b0;
  int                    credits_owed = 0;
  longint                blocks_sent = 0;

  always @(negedge clk_media) begin
    media_cr_valid = 1'b0;
    if (rst_media_n === 1'b1 && media_edges > 8) begin
      if (credits_owed > 0) begin
        media_cr_valid = 1'b1;
        credits_owed--;
      end
      if (media_eg_valid === 1'b1) begin
        if (!in_block) begin
          if (media_eg_first !== 1'b1) begin
            fail("media beat outside a block without first");
          end
          block_address = media_eg_addr;
          block_mask = media_eg_mask;
          block_beat = 0;
          in_block = 1'b1;
          beat_order.delete();
          for (int slot = 0; slot < 4; slot++) begin
            if (block_mask[slot]) begin
              beat_order.push_back(2 * slot);
              beat_order.push_back(2 * slot + 1);
            end
          end
          if (exact_blocks) begin
            if (!expected_mask.exists(block_address)) begin
              fail($sformatf("block %h sent, but not written in this run", block_address));
            end else if (block_seen.exists(block_address)) begin
              fail($sformatf("block %h sent a second time", block_address));
            end else if (expected_mask[block_address] != block_mask) begin
              fail($sformatf("block %h sent with mask %b, written %b", block_address, block_mask,
                             expected_mask[block_address]));
            end
          end
          if (block_seen.exists(block_address)) begin
            block_seen[block_address]++;
          end else begin
            block_seen[block_address] = 1;
          end
        end
        if (media_eg_addr !== block_address || media_eg_mask !== block_mask) begin
          fail($sformatf("block %h: address or mask changed within the block", block_address));
        end
        if (block_beat >= beat_order.size() || 2 * media_eg_slot + media_eg_beat != beat_order[block_beat]) begin
          fail($sformatf("block %h mask %b: beat %0d is slot %0d beat %0d, out of order", block_address, block_mask,
                         block_beat, media_eg_slot, media_eg_beat));
        end
        if (media_eg_data !== line_data({block_address, media_eg_slot}, media_eg_beat)) begin
          fail($sformatf("block %h slot %0d beat %0d: wrong data", block_address, media_eg_slot, media_eg_beat));
        end
        lines_sent[{block_address, media_eg_slot}] = 1'b1;
        block_beat++;
        if (media_eg_last === 1'b1) begin
          in_block = 1'b0;
          blocks_sent++;
          credits_owed += $countones(block_mask);
          if (block_beat != beat_order.size()) begin
            fail($sformatf("block %h: %0d beats for mask %b", block_address, block_beat, block_mask));
          end
        end
      end else if (in_block) begin
        fail($sformatf("block %h: beats not on consecutive cycles", block_address));
        in_block = 1'b0;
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

  // Fence from this falling edge, done without error within a bound
  task automatic fence(int limit);
    int waited;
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
    host_fence_valid = 1'b0;
    waited = 0;
    while (host_fence_done !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("fence not done within %0d cycles", limit));
        return;
      end
    end
    if (host_fence_error !== 1'b0) begin
      fail("fence done with an error");
    end
    phase($sformatf("fence done %0d cycles after acceptance", waited + 1));
  endtask

  // Flush through CTRL with age eviction off, and wait for FLUSH_BUSY to fall
  task automatic flush(int limit);
    bit [31:0] status;
    bit [31:0] errors;
    longint    start_edge;
    cfg_write(REG_CTRL, 32'h2);
    start_edge = core_edges;
    do begin
      cfg_read(REG_STATUS, status);
      if (core_edges - start_edge > limit) begin
        fail($sformatf("STATUS.FLUSH_BUSY still 1 %0d cycles after the flush", limit));
        return;
      end
    end while (status[0]);
    cfg_read(REG_ERR_STATUS, errors);
    if (!errors[4]) begin
      fail("flush ended without ERR_STATUS.FLUSH_DONE");
    end
    cfg_write(REG_ERR_STATUS, 32'h10);
    phase($sformatf("flush done about %0d cycles after the CTRL write", core_edges - start_edge));
  endtask

  // Blocks of a refill
  // Each round takes new block addresses at its own stride, four to a set.
  logic [BLOCK_BITS-1:0] blocks[SETS][4];

  function automatic void choose_blocks(int round);
    logic [BLOCK_BITS-1:0] candidate;
    logic [BLOCK_BITS-1:0] stride;
    int                    count[SETS];
    int                    found;
    int                    tried;
    candidate = 44'h2c7_4000_0000 + BLOCK_BITS'(round) * 44'h10_0000_0000;
    case (round % 3)
      0: stride = 44'd1;
      1: stride = 44'd4;
      default: stride = 44'd64;
    endcase
    found = 0;
    tried = 0;
    while (found < ENTRIES && tried < 100000) begin
      int set;
      set = set_of(candidate);
      if (count[set] < 4) begin
        blocks[set][count[set]] = candidate;
        count[set]++;
        found++;
      end
      candidate = candidate + stride;
      tried++;
    end
    if (found < ENTRIES) begin
      fail($sformatf("round %0d: only %0d of %0d blocks found at stride %0d", round, found, ENTRIES, stride));
    end
  endfunction

  // Lines of a block: one to three slots, never all four, so that no
  // block fills and is queued while the sets are filled
  function automatic bit [3:0] block_lines(int round, int set, int way);
    int count;
    int first;
    bit [3:0] mask;
    count = 1 + (set + way + round) % 3;
    first = (3 * set + way + round) % 4;
    mask = '0;
    for (int line = 0; line < count; line++) begin
      mask[(first + 3 * line) % 4] = 1'b1;
    end
    return mask;
  endfunction

  function automatic int nth_slot(bit [3:0] mask, int first, int index);
    int seen;
    seen = 0;
    for (int step = 0; step < 4; step++) begin
      int slot;
      slot = (first + 3 * step) % 4;
      if (mask[slot]) begin
        if (seen == index) begin
          return slot;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // Fill every entry of the directory and drain it again
  // Three ways of every set are taken at the full line rate, then the last
  // way of each set alone, with STATUS.ENTRIES_USED read back after each, so
  // that a set with an entry that never came free is named. The other lines
  // then merge at the full rate.
  task automatic refill_round(int round);
    int          order[SETS];
    bit [3:0]    masks[SETS][4];
    int          firsts[SETS][4];
    bit          reached;
    int          seen;
    longint      sent_before;
    longint      start_edge;

    choose_blocks(round);
    expected_mask.delete();
    block_seen.delete();
    for (int index = 0; index < SETS; index++) begin
      order[index] = (index * 13 + round * 7) % SETS;
    end
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < 4; way++) begin
        masks[set][way] = block_lines(round, set, way);
        firsts[set][way] = (3 * set + way + round) % 4;
        expected_mask[blocks[set][way]] = masks[set][way];
      end
    end
    sent_before = blocks_sent;
    start_edge = core_edges;

    // Take three ways of every set
    @(negedge clk_core);
    for (int way = 0; way < 3; way++) begin
      for (int index = 0; index < SETS; index++) begin
        int set;
        set = order[index];
        write_line({blocks[set][way], 2'(nth_slot(masks[set][way], firsts[set][way], 0))});
      end
    end
    wait_entries_used(3 * SETS, PLACE_LIMIT, reached, seen);
    if (!reached) begin
      fail($sformatf("round %0d: STATUS.ENTRIES_USED reads %0d after three ways of every set, expected %0d", round,
                     seen, 3 * SETS));
      finish_run();
    end
    phase($sformatf("round %0d: three ways of all %0d sets allocated", round, SETS));

    // Take the last way of each set, one set at a time
    for (int index = 0; index < SETS; index++) begin
      int set;
      set = order[index];
      @(negedge clk_core);
      write_line({blocks[set][3], 2'(nth_slot(masks[set][3], firsts[set][3], 0))});
      wait_entries_used(3 * SETS + index + 1, PLACE_LIMIT, reached, seen);
      if (!reached) begin
        fail($sformatf("set %0d: fourth way not allocated within %0d cycles in round %0d (STATUS.ENTRIES_USED reads %0d, expected %0d)",
                       set, PLACE_LIMIT, round, seen, 3 * SETS + index + 1));
        finish_run();
      end
    end
    phase($sformatf("round %0d: every way of every set allocated, STATUS.ENTRIES_USED reads %0d", round, ENTRIES));

    // Merge the remaining lines
    @(negedge clk_core);
    for (int line = 1; line < 3; line++) begin
      for (int way = 0; way < 4; way++) begin
        for (int index = 0; index < SETS; index++) begin
          int set;
          set = order[index];
          if ($countones(masks[set][way]) > line) begin
            write_line({blocks[set][way], 2'(nth_slot(masks[set][way], firsts[set][way], line))});
          end
        end
      end
    end
    wait_entries_used(ENTRIES, PLACE_LIMIT, reached, seen);
    if (!reached) begin
      fail($sformatf("round %0d: STATUS.ENTRIES_USED reads %0d after the merges, expected %0d", round, seen, ENTRIES));
    end
    if (blocks_sent != sent_before) begin
      fail($sformatf("round %0d: %0d blocks sent while the sets were filled", round, blocks_sent - sent_before));
    end
    phase($sformatf("round %0d: all lines written in %0d cycles", round, core_edges - start_edge));

    // Send every block and wait until every entry is free
    if (round % 2 == 0) begin
      fence(DRAIN_LIMIT);
    end else begin
      flush(DRAIN_LIMIT);
    end
    wait_entries_used(0, RELEASE_LIMIT, reached, seen);
    if (!reached) begin
      fail($sformatf("round %0d: STATUS.ENTRIES_USED still reads %0d after the drain", round, seen));
    end
    if (blocks_sent - sent_before != ENTRIES) begin
      fail($sformatf("round %0d: %0d blocks sent, expected %0d", round, blocks_sent - sent_before, ENTRIES));
    end
    foreach (expected_mask[block]) begin
      if (!block_seen.exists(block)) begin
        fail($sformatf("round %0d: block %h in set %0d never sent", round, block, set_of(block)));
      end
    end
    phase($sformatf("round %0d: %0d blocks sent, STATUS.ENTRIES_USED reads %0d, %0d cycles in all", round,
                    blocks_sent - sent_before, seen, core_edges - start_edge));
  endtask

  task automatic test_refill();
    bit [31:0] errors;
    if (rounds < 2) begin
      fail($sformatf("%0d rounds given, but an entry that is never freed shows only in a second round", rounds));
      return;
    end
    power_on();
    cfg_write(REG_CTRL, 32'h0);
    cfg_write(REG_ERR_STATUS, 32'h3f);
    core_wait(20);
    phase($sformatf("%0d rounds over all %0d entries, age eviction off", rounds, ENTRIES));
    for (int round = 0; round < rounds; round++) begin
      refill_round(round);
    end
    cfg_read(REG_ERR_STATUS, errors);
    if ((errors & 32'h2d) != 0) begin
      fail($sformatf("ERR_STATUS reads %h after the rounds", errors));
    end
  endtask

  // Entry state monitor
  // The plan's order is INVALID, GATHERING, EVICTING, ISSUED and back to
  // INVALID, and a merge leaves the state as it is. A core reset empties the
  // directory from any state, so a change to INVALID is allowed while the
  // directory's reset is asserted. These runs have no media reset and no tag
  // parity error, so the release of a read-out dropped at a
  // resynchronization and the cancel after a parity error are not checked.
  // The codes follow the order of the directory's state type.
  localparam bit [1:0] STATE_INVALID = 2'd0;
  localparam bit [1:0] STATE_GATHERING = 2'd1;
  localparam bit [1:0] STATE_EVICTING = 2'd2;
  localparam bit [1:0] STATE_ISSUED = 2'd3;

  bit       monitor_on = 1'b0;
  bit [1:0] last_state[ENTRIES];
  int       steps[ENTRIES][4];
  longint   monitor_changes = 0;

  function automatic string state_name(bit [1:0] state);
    case (state)
      STATE_INVALID: return "INVALID";
      STATE_GATHERING: return "GATHERING";
      STATE_EVICTING: return "EVICTING";
      default: return "ISSUED";
    endcase
  endfunction

  // Read the directory's state flops
  // Only a hierarchical build of the RTL has these names, and sign-off's
  // mutant check builds a flattened design, so the reads are compiled in
  // only with WCB_STATE_MONITOR defined. Without it state_order fails.
`ifdef WCB_STATE_MONITOR
  localparam bit MONITOR_BUILT = 1'b1;

  function automatic bit [1:0] entry_state(int entry);
    return 2'(dut.u_directory.state[entry]);
  endfunction

  function automatic bit directory_reset();
    return dut.u_directory.rst === 1'b1;
  endfunction
`else
  localparam bit MONITOR_BUILT = 1'b0;

  function automatic bit [1:0] entry_state(int entry);
    return STATE_INVALID;
  endfunction

  function automatic bit directory_reset();
    return 1'b0;
  endfunction
`endif

  // Check every change and count it by the state it leaves
  always @(negedge clk_core) begin
    if (monitor_on) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        bit [1:0] now;
        now = entry_state(entry);
        if (now != last_state[entry]) begin
          bit allowed;
          bit [1:0] next;
          next = last_state[entry] + 2'd1;
          allowed = (now == next) || (now == STATE_INVALID && directory_reset());
          if (!allowed) begin
            fail($sformatf("entry %0d (set %0d, way %0d): state %s to %s", entry, entry / 4, entry % 4,
                           state_name(last_state[entry]), state_name(now)));
          end else begin
            steps[entry][last_state[entry]]++;
          end
          monitor_changes++;
          last_state[entry] = now;
        end
      end
    end
  end

  task automatic start_monitor();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      last_state[entry] = entry_state(entry);
      if (last_state[entry] != STATE_INVALID) begin
        fail($sformatf("entry %0d: state %s out of reset", entry, state_name(last_state[entry])));
      end
    end
    monitor_on = 1'b1;
  endtask

  // Check that every entry went round the whole order and ended free
  task automatic check_monitor(int least);
    int fewest;
    fewest = 1 << 30;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int state = 0; state < 4; state++) begin
        if (steps[entry][state] < fewest) begin
          fewest = steps[entry][state];
        end
      end
      if (steps[entry][STATE_ISSUED] < least) begin
        fail($sformatf("entry %0d: left ISSUED %0d times, expected at least %0d", entry, steps[entry][STATE_ISSUED],
                       least));
      end
      if (entry_state(entry) != STATE_INVALID) begin
        fail($sformatf("entry %0d: state %s at the end", entry, state_name(entry_state(entry))));
      end
    end
    phase($sformatf("%0d state changes, every entry took each step at least %0d times", monitor_changes, fewest));
  endtask

  // Mixed traffic on a few sets
  // Full blocks queue themselves, a fifth block in a set forces a conflict
  // eviction, rewrites meet blocks that are being read out, and AGE_LIMIT 1
  // at AGE_PRESCALE 32 ages out what is left.
  task automatic mixed_traffic(int lines);
    logic [BLOCK_BITS-1:0] pool[$];
    logic [BLOCK_BITS-1:0] candidate;
    int                    wanted_set[3];
    int                    per_set[3];
    int unsigned           random;

    wanted_set[0] = 3;
    wanted_set[1] = 12;
    wanted_set[2] = SETS - 1;
    candidate = 44'h61_0000_0000;
    while (pool.size() < 18) begin
      for (int group = 0; group < 3; group++) begin
        if (set_of(candidate) == wanted_set[group] && per_set[group] < 6) begin
          pool.push_back(candidate);
          per_set[group]++;
        end
      end
      candidate = candidate + 44'd1;
    end

    exact_blocks = 1'b0;
    write_wait_limit = MIXED_WAIT_LIMIT;
    lines_written.delete();
    lines_sent.delete();
    cfg_write(REG_AGE_PRESCALE, 32'd32);
    cfg_write(REG_AGE_LIMIT, 32'd1);
    cfg_write(REG_CTRL, 32'h1);
    phase($sformatf("%0d lines on 18 blocks in sets %0d, %0d and %0d, age eviction on", lines, wanted_set[0],
                    wanted_set[1], wanted_set[2]));

    random = 32'h1f2e_3d4c;
    @(negedge clk_core);
    for (int line = 0; line < lines; line++) begin
      int block;
      random = random * 32'd1664525 + 32'd1013904223;
      block = int'(random[31:16] % 18);
      if (random[7:4] == 4'd0) begin
        for (int slot = 0; slot < 4; slot++) begin
          write_line({pool[block], 2'(slot)});
        end
      end else begin
        write_line({pool[block], random[11:10]});
      end
      if (random[15:13] == 3'd0) begin
        core_wait(int'(random[12:8]));
      end
    end
    fence(DRAIN_LIMIT);
    foreach (lines_written[line]) begin
      if (!lines_sent.exists(line)) begin
        fail($sformatf("line %h written but never sent", line));
      end
    end
    phase($sformatf("%0d distinct lines written, all sent", lines_written.size()));
    cfg_write(REG_CTRL, 32'h0);
  endtask

  task automatic test_state_order();
    bit reached;
    int seen;
    if (!MONITOR_BUILT) begin
      fail("state_order needs the bench built with WCB_STATE_MONITOR defined");
      return;
    end
    power_on();
    start_monitor();
    cfg_write(REG_CTRL, 32'h0);
    core_wait(20);
    phase($sformatf("state monitor on all %0d entries, %0d refill rounds then mixed traffic", ENTRIES, rounds));
    for (int round = 0; round < rounds; round++) begin
      refill_round(round);
    end
    mixed_traffic(600);
    wait_entries_used(0, RELEASE_LIMIT, reached, seen);
    if (!reached) begin
      fail($sformatf("STATUS.ENTRIES_USED still reads %0d after the mixed traffic", seen));
    end
    check_monitor(rounds);
  endtask

  // Run selection
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "refill";
    end
    void'($value$plusargs("rounds=%d", rounds));
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    begin
      int period_ps;
      period_ps = int'(period_ns * 1000.0);
      core_high_ns = real'(period_ps / 2) / 1000.0;
      core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
      media_offset_ns = 0.317;
      media_half_ns = 0.5;
    end
    $display("[%0t] %s: %0d entries in %0d sets, clk_core %0.3f ns, clk_media %0.3f ns", $time, test_name, ENTRIES,
             SETS, period_ns, 2.0 * media_half_ns);
    case (test_name)
      "refill": test_refill();
      "state_order": test_state_order();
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
