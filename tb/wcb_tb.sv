// Write combiner testbench

`timescale 1ns / 1ps

module wcb_tb;

  import wcb_pkg::*;
  import wcb_model::*;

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

  // Snoop and response ports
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
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CTRL         = 12'h004;
  localparam bit [11:0] REG_AGE_LIMIT    = 12'h008;
  localparam bit [11:0] REG_AGE_PRESCALE = 12'h00c;
  localparam bit [11:0] REG_STATUS       = 12'h010;
  localparam bit [11:0] REG_ERR_STATUS   = 12'h014;
  localparam bit [11:0] REG_IRQ_ENABLE   = 12'h018;

  localparam int ERR_CREDIT_OVERFLOW = 0;
  localparam int ERR_MEDIA_RESET     = 1;
  localparam int ERR_TAG_PARITY      = 2;
  localparam int ERR_WR_FRAMING      = 3;
  localparam int ERR_FLUSH_DONE      = 4;
  localparam int ERR_FENCE_ERROR     = 5;

  // Run settings
  // A run may list several tests (+test=errors,fence_error), and each starts
  // from power-on with a fresh bench.
  string       run_name;
  string       test_names[$];
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         core_high_ns;
  real         core_low_ns;
  real         media_offset_ns;
  longint      cycle_limit;

  random_source  random;
  memory_model   memory;
  credit_model   credits;
  register_model registers;

  // Totals
  longint lines_accepted = 0;
  longint snoops_answered = 0;
  longint egress_blocks = 0;

  // Failure reporting
  int    failures = 0;
  string first_failure = "";
  bit    finished = 1'b0;

  // Print the first failures only; the watchdog ends a run that keeps failing
  function automatic void fail(string reason);
    failures++;
    if (failures <= 50) begin
      $display("[%0t] CHECK FAILED: %s", $time, reason);
    end
    if (first_failure == "") begin
      first_failure = test_names.size() > 1 ? {test_name, ": ", reason} : reason;
    end
  endfunction

  function automatic void report_test();
    $display("[%0t] %s: %0d lines accepted, %0d blocks sent (%0d partial), %0d snoops answered", $time, test_name,
             lines_accepted, memory.blocks_sent, memory.partial_blocks_sent, snoops_answered);
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (failures == 0) begin
      report_test();
      $display("BENCH PASS");
    end else begin
      $display("[%0t] %s: %0d checks failed", $time, run_name, failures);
      $display("BENCH FAIL %s", first_failure);
      $error("BENCH FAIL %s", first_failure);
    end
    $finish;
  endtask

  function automatic void phase(string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endfunction

  // Clock generation
  // clk_cfg toggles in the same step as each rising clk_core edge, so both
  // domains see their common rising edges in one time step. The clocks stop
  // between the tests of a list with every clock low, and then start as they
  // do at power-up.
  bit clocks_running = 1'b0;
  bit core_clock_stopped = 1'b1;
  bit media_clock_stopped = 1'b1;

  initial begin : core_clock
    forever begin
      wait (clocks_running);
      core_clock_stopped = 1'b0;
      #(core_low_ns);
      do begin
        clk_core = 1'b1;
        clk_cfg = ~clk_cfg;
        #(core_high_ns);
        clk_core = 1'b0;
        #(core_low_ns);
      end while (clocks_running || clk_cfg);
      core_clock_stopped = 1'b1;
    end
  end

  initial begin : media_clock
    forever begin
      wait (clocks_running);
      media_clock_stopped = 1'b0;
      #(media_offset_ns);
      do begin
        clk_media = 1'b1;
        #0.5;
        clk_media = 1'b0;
        #0.5;
      end while (clocks_running);
      media_clock_stopped = 1'b1;
    end
  end

  task automatic stop_clocks();
    clocks_running = 1'b0;
    wait (core_clock_stopped && media_clock_stopped);
  endtask

  // Cycle counts, as seen at falling edges
  longint core_cycle = 0;
  longint media_cycle = 0;
  longint cfg_cycle = 0;

  // Reset windows
  // The logic is in reset from edge 3 after the pin falls through edge 2 after it
  // rises. A value seen at falling edge n is sampled at rising edge n + 1, so the
  // readies must be low at falling edges fall + 2 to rise + 1.
  longint core_reset_fall = -1;
  longint core_reset_rise = 0;
  longint media_reset_fall = -1;
  longint media_reset_rise = 0;
  longint cfg_reset_fall = -1;
  longint cfg_reset_rise = 0;

  function automatic bit in_reset(logic pin, longint fall, longint rise, longint now);
    if (pin !== 1'b1) begin
      return now >= fall + 2;
    end
    return now >= fall + 2 && now <= rise + 1;
  endfunction

  // A flop output still shows the edge before the reset reached it, one cycle later
  function automatic bit outputs_in_reset(logic pin, longint fall, longint rise, longint now);
    if (pin !== 1'b1) begin
      return now >= fall + 3;
    end
    return now >= fall + 3 && now <= rise + 2;
  endfunction

  function automatic bit settled(logic pin, longint rise, longint now);
    return pin === 1'b1 && now > rise + 1;
  endfunction

  // Write driver
  typedef struct {
    line_t       line;
    int unsigned serial;
    bit [1:0]    bad_framing;
    int          gap;
  } write_item_t;

  write_item_t write_queue[$];
  int unsigned next_sequence = 1;
  bit          write_beat = 1'b0;
  int unsigned presenting_last = 0;
  longint      last_line_cycle = 0;
  longint      first_beat_cycle = 0;
  bit          first_write_wanted = 1'b0;
  longint      first_write_cycle = 0;

  // bad_framing bit 0 flips last on the first beat, bit 1 on the second
  function automatic int unsigned push_write(line_t line, bit [1:0] bad_framing = 2'b00);
    write_item_t item;
    item.line = line;
    item.serial = next_sequence;
    item.bad_framing = bad_framing;
    item.gap = 0;
    next_sequence++;
    write_queue.push_back(item);
    return item.serial;
  endfunction

  // idle cycles on the write port
  function automatic void push_gap(int cycles);
    write_item_t item;
    item.line = '0;
    item.serial = 0;
    item.bad_framing = 2'b00;
    item.gap = cycles;
    if (cycles > 0) begin
      write_queue.push_back(item);
    end
  endfunction

  function automatic void push_block(block_t block, bit [3:0] mask = 4'b1111);
    for (int slot = 0; slot < 4; slot++) begin
      if (mask[slot]) begin
        void'(push_write({block, 2'(slot)}));
      end
    end
  endfunction

  function automatic void drive_write();
    write_item_t item;
    presenting_last = 0;
    if (write_queue.size() == 0) begin
      host_wr_valid = 1'b0;
      host_wr_addr = 'x;
      host_wr_data = 'x;
      host_wr_last = 1'b0;
      return;
    end
    item = write_queue[0];
    if (item.gap > 0) begin
      host_wr_valid = 1'b0;
      host_wr_addr = 'x;
      host_wr_data = 'x;
      host_wr_last = 1'b0;
      write_queue[0].gap--;
      if (write_queue[0].gap == 0) begin
        void'(write_queue.pop_front());
      end
      return;
    end
    host_wr_valid = 1'b1;
    host_wr_addr = write_beat ? {LINE_BITS{1'bx}} : item.line;
    host_wr_data = line_data(item.line, item.serial, write_beat);
    host_wr_last = write_beat ^ item.bad_framing[write_beat];
    if (write_beat) begin
      presenting_last = item.serial;
    end
  endfunction

  function automatic void accept_write();
    write_item_t item;
    if (write_queue.size() == 0 || host_wr_valid !== 1'b1 || host_wr_ready !== 1'b1) begin
      return;
    end
    item = write_queue[0];
    if (!write_beat) begin
      first_beat_cycle = core_cycle + 1;
      if (first_write_wanted) begin
        first_write_wanted = 1'b0;
        first_write_cycle = core_cycle + 1;
      end
      write_beat = 1'b1;
      return;
    end
    write_beat = 1'b0;
    void'(write_queue.pop_front());
    begin
      string error;
      error = memory.accept(item.line, item.serial, core_cycle + 1);
      if (error != "") begin
        fail(error);
      end
    end
    lines_accepted++;
    last_line_cycle = core_cycle + 1;
  endfunction

  // Snoop driver and response monitor
  typedef struct {
    line_t       line;
    bit          quiet;
    int unsigned after_sequence;
    int          after_delay;
    int          latency_low;
    int          latency_high;
    bit          passed;
  } snoop_item_t;

  typedef struct {
    line_t       line;
    bit [7:0]    id;
    int unsigned limit;
    longint      cycle;
    bit          quiet;
    int          latency_low;
    int          latency_high;
    bit          passed;
  } snoop_pending_t;

  snoop_item_t    snoop_queue[$];
  snoop_pending_t snoops_pending[$];
  bit [7:0]       next_snoop_id = 8'h0;
  bit             response_second = 1'b0;
  line_t          response_line;
  int unsigned    response_sequence;
  bit [7:0]       response_id;
  longint         snoop_hits = 0;
  longint         latency_total = 0;
  longint         latency_count = 0;
  longint         latency_max = 0;
  longint         quiet_latency_max = 0;
  longint         after_accept_cycle = 0;
  bit             responses_forbidden = 1'b0;
  bit             first_snoop_wanted = 1'b0;
  longint         first_snoop_cycle = 0;

  // A nonzero latency_high gives the latest answer edge and latency_low the
  // earliest. A passed snoop must miss, because a younger write to its line
  // enters the directory while it waits.
  function automatic void push_snoop(line_t line, bit quiet = 1'b0, int unsigned after_sequence = 0,
                                     int after_delay = 0, int latency_low = 0, int latency_high = 0,
                                     bit passed = 1'b0);
    snoop_item_t item;
    item.line = line;
    item.quiet = quiet;
    item.after_sequence = after_sequence;
    item.after_delay = after_delay;
    item.latency_low = latency_low;
    item.latency_high = latency_high;
    item.passed = passed;
    snoop_queue.push_back(item);
  endfunction

  function automatic bit snoop_gate_open(snoop_item_t item);
    if (item.after_sequence == 0) begin
      return 1'b1;
    end
    if (item.after_delay == 0) begin
      return presenting_last == item.after_sequence || memory.last_accepted >= item.after_sequence;
    end
    if (memory.last_accepted < item.after_sequence) begin
      return 1'b0;
    end
    return core_cycle + 1 >= memory.accept_cycle[item.after_sequence] + item.after_delay;
  endfunction

  function automatic void drive_snoop();
    snoop_item_t    item;
    snoop_pending_t pending;
    if (snoop_queue.size() == 0 || !snoop_gate_open(snoop_queue[0])) begin
      host_snp_valid = 1'b0;
      host_snp_addr = 'x;
      host_snp_id = 'x;
      return;
    end
    item = snoop_queue[0];
    host_snp_valid = 1'b1;
    host_snp_addr = item.line;
    host_snp_id = next_snoop_id;
  endfunction

  function automatic void accept_snoop();
    snoop_item_t    item;
    snoop_pending_t pending;
    if (host_snp_valid !== 1'b1 || host_snp_ready !== 1'b1) begin
      return;
    end
    item = snoop_queue.pop_front();
    if (first_snoop_wanted) begin
      first_snoop_wanted = 1'b0;
      first_snoop_cycle = core_cycle + 1;
    end
    pending.line = item.line;
    pending.id = next_snoop_id;
    pending.limit = memory.last_accepted;
    pending.cycle = core_cycle + 1;
    pending.quiet = item.quiet;
    pending.latency_low = item.latency_low;
    pending.latency_high = item.latency_high;
    pending.passed = item.passed;
    snoops_pending.push_back(pending);
    next_snoop_id++;
  endfunction

  function automatic void monitor_response();
    snoop_pending_t head;
    line_t          line;
    int unsigned    serial;
    bit             beat;
    string          error;
    longint         latency;
    if (host_rsp_valid !== 1'b1) begin
      if (host_rsp_valid !== 1'b0) begin
        fail("host_rsp_valid is unknown");
      end else if (response_second) begin
        fail($sformatf("second beat of the hit for %s is missing", line_text(response_line)));
        response_second = 1'b0;
      end
      return;
    end
    if (responses_forbidden) begin
      fail("a response was given after a fatal tag parity error");
      return;
    end
    if (response_second) begin
      response_second = 1'b0;
      if (host_rsp_hit !== 1'b1 || host_rsp_last !== 1'b1) begin
        fail($sformatf("second beat of a hit has hit %b last %b", host_rsp_hit, host_rsp_last));
      end
      if (host_rsp_id !== response_id) begin
        fail($sformatf("second beat of the hit for snoop %h carries id %h", response_id, host_rsp_id));
      end
      if (response_sequence != 0 && (!decode_data(host_rsp_data, line, serial, beat) || line != response_line
          || beat != 1'b1 || serial != response_sequence)) begin
        fail($sformatf("second beat of the hit for %s is not beat 1 of write %0d: it decodes as %s write %0d beat %0d (torn or wrong line)",
                       line_text(response_line), response_sequence, line_text(line), serial, beat));
      end
      return;
    end
    if (snoops_pending.size() == 0) begin
      fail($sformatf("response id %h with no snoop outstanding", host_rsp_id));
      return;
    end
    head = snoops_pending.pop_front();
    snoops_answered++;
    response_id = head.id;
    latency = core_cycle - head.cycle;
    latency_total += latency;
    latency_count++;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (head.quiet) begin
      if (latency > quiet_latency_max) begin
        quiet_latency_max = latency;
      end
      if (latency > 6) begin
        fail($sformatf("snoop id %h without contention answered %0d cycles after acceptance (at most 6)",
                       head.id, latency));
      end
    end
    if (host_rsp_id !== head.id) begin
      fail($sformatf("response id %h, expected %h (responses out of order)", host_rsp_id, head.id));
    end
    if (head.latency_high > 0 && (latency < head.latency_low || latency > head.latency_high)) begin
      fail($sformatf("snoop id %h held by writes on its data macro answered %0d cycles after acceptance, expected %0d to %0d",
                     head.id, latency, head.latency_low, head.latency_high));
    end
    if (head.passed && host_rsp_hit === 1'b1) begin
      fail($sformatf("snoop id %h of %s hit, though a younger write to its line entered the directory while it waited",
                     head.id, line_text(head.line)));
    end
    if (host_rsp_hit === 1'b1) begin
      snoop_hits++;
      if (host_rsp_last !== 1'b0) begin
        fail("first beat of a hit has last set");
      end
      if (!decode_data(host_rsp_data, line, serial, beat) || line != head.line || beat != 1'b0) begin
        fail($sformatf("hit for snoop %h of %s: first beat is not beat 0 of a write to it (decodes as %s write %0d beat %0d%s)",
                       head.id, line_text(head.line), line_text(line), serial, beat,
                       decode_data(host_rsp_data, line, serial, beat) ? "" : ", not write data"));
        response_second = 1'b1;
        response_line = head.line;
        response_sequence = 0;
        return;
      end
      error = memory.check_snoop(head.line, head.limit, 1'b1, serial);
      if (error != "") begin
        fail($sformatf("%s (snoop %h accepted at core edge %0d)", error, head.id, head.cycle));
      end
      response_second = 1'b1;
      response_line = line;
      response_sequence = serial;
    end else if (host_rsp_hit === 1'b0) begin
      if (host_rsp_last !== 1'b1 || host_rsp_data !== '0) begin
        fail($sformatf("miss for %s has last %b and data not zero", line_text(head.line), host_rsp_last));
      end
      error = memory.check_snoop(head.line, head.limit, 1'b0, 0);
      if (error != "") begin
        fail($sformatf("%s (snoop %h accepted at core edge %0d, write accepted at edge %0d, miss at %0d)", error,
                       head.id, head.cycle, memory.accept_cycle[memory.newest_until(head.line, head.limit)],
                       core_cycle));
      end
    end else begin
      fail("host_rsp_hit is unknown");
    end
  endfunction

  // Fence driver and monitor
  bit          fence_request = 1'b0;
  bit          fence_pending = 1'b0;
  int unsigned fence_limit = 0;
  longint      fence_accept_cycle = 0;
  longint      fences_done = 0;
  bit          fence_last_error = 1'b0;
  // Loss flag of the media resynchronization: 0 clear, 1 set, 2 either
  int          loss_state = 0;
  bit          loss_ambiguous = 1'b0;
  bit          fence_hit_by_media_reset = 1'b0;
  longint      blocks_at_clean = 0;
  longint      lines_at_clean = 0;
  longint      lines_at_fence_accept = 0;
  bit          fatal_expected = 1'b0;
  bit          fatal_settled = 1'b0;
  bit          first_fence_wanted = 1'b0;
  longint      first_fence_cycle = 0;

  function automatic void drive_fence();
    host_fence_valid = fence_request;
  endfunction

  function automatic void accept_fence();
    if (host_fence_valid === 1'b1 && host_fence_ready === 1'b1) begin
      fence_request = 1'b0;
      fence_pending = 1'b1;
      fence_limit = memory.last_accepted;
      fence_accept_cycle = core_cycle + 1;
      lines_at_fence_accept = lines_accepted;
      if (first_fence_wanted) begin
        first_fence_wanted = 1'b0;
        first_fence_cycle = core_cycle + 1;
      end
    end
  endfunction

  function automatic void monitor_fence();
    string error;
    bit    expected_error;
    bit    younger_lines;
    if (host_fence_done === 1'b1) begin
      if (!fence_pending) begin
        fail("host_fence_done with no fence outstanding");
        return;
      end
      fence_pending = 1'b0;
      fences_done++;
      fence_last_error = host_fence_error;
      expected_error = loss_state == 1 || fatal_expected || fence_hit_by_media_reset;
      if (host_fence_error !== expected_error && !(loss_state == 2 && !expected_error)) begin
        fail($sformatf("fence done with error %b, expected %b", host_fence_error, expected_error));
      end
      // A fence that a media reset fails reports the lines accepted up to its
      // acceptance. Lines accepted while it was pending may have been dropped
      // with it, and then the next fence reports them. Which of them were
      // dropped is not followed here, so that outcome is left open, and the
      // directed phase of the media reset run checks it.
      younger_lines = host_fence_error === 1'b1 && fence_hit_by_media_reset
                      && lines_accepted > lines_at_fence_accept;
      loss_state = younger_lines ? 2 : 0;
      fence_hit_by_media_reset = 1'b0;
      if (host_fence_error === 1'b1) begin
        loss_ambiguous = loss_ambiguous || egress_blocks > blocks_at_clean;
      end else begin
        loss_ambiguous = 1'b0;
      end
      blocks_at_clean = egress_blocks;
      lines_at_clean = lines_accepted;
      if (host_fence_error === 1'b0) begin
        error = memory.check_fence(fence_limit);
        if (error != "") begin
          fail(error);
        end
      end
      if (host_fence_error !== 1'b1 && credits_owed_total() != 0) begin
        fail($sformatf("fence done with %0d credits not yet returned", credits_owed_total()));
      end
    end else if (host_fence_done !== 1'b0) begin
      fail("host_fence_done is unknown");
    end else if (fence_pending && core_cycle > fence_accept_cycle && host_fence_ready !== 1'b0) begin
      fail("host_fence_ready high while a fence is outstanding");
    end
  endfunction

  // The loss flag is set at a media reset only if a block was published since
  // the last good fence or core reset, or a read-out was in flight. A block seen
  // on the media port was published; accepted lines may have been.
  function automatic void note_media_reset();
    if (fence_pending) begin
      fence_hit_by_media_reset = 1'b1;
    end
    if (egress_blocks > blocks_at_clean) begin
      loss_state = 1;
    end else if (loss_state == 0 && (lines_accepted > lines_at_clean || loss_ambiguous)) begin
      loss_state = 2;
    end
  endfunction

  function automatic void note_core_reset();
    loss_state = 0;
    loss_ambiguous = 1'b0;
    fence_hit_by_media_reset = 1'b0;
    blocks_at_clean = egress_blocks;
    lines_at_clean = lines_accepted;
  endfunction

  // FENCE_ERROR event of a failed fence
  // The core holds the event from the edge after the one that raised the done
  // pulse, so the bit is set at the clk_cfg edge among the two edges after
  // that. A core reset at an edge before it cuts the event short, and the
  // registers miss it while they are in reset.
  longint fence_error_done = -1;
  longint fence_error_edge = -1;
  bit     fence_error_cut = 1'b0;
  bit     fence_error_recorded = 1'b0;

  // Outputs before the power-on reset has ended are random, so they are not read
  function automatic void track_fence_error();
    if (core_reset_rise > 0 && !outputs_in_reset(rst_core_n, core_reset_fall, core_reset_rise, core_cycle)
        && host_fence_done === 1'b1 && host_fence_error === 1'b1) begin
      fence_error_done = core_cycle;
      fence_error_edge = core_cycle + (clk_cfg === 1'b1 ? 2 : 3);
      fence_error_cut = 1'b0;
      registers.fence_done(1'b1);
    end
    if (fence_error_edge < 0) begin
      return;
    end
    if (core_cycle < fence_error_edge - 1 && in_reset(rst_core_n, core_reset_fall, core_reset_rise, core_cycle)) begin
      fence_error_cut = 1'b1;
    end
    if (core_cycle == fence_error_edge) begin
      fence_error_recorded = !fence_error_cut && !in_reset(rst_cfg_n, cfg_reset_fall, cfg_reset_rise, cfg_cycle);
      registers.event_edge(ERR_FENCE_ERROR, fence_error_recorded);
    end else if (core_cycle == fence_error_edge + 1) begin
      registers.event_settled(ERR_FENCE_ERROR);
      fence_error_edge = -1;
    end
  endfunction

  // cfg_irq as seen at each falling clk_core edge
  bit irq_trace[longint];

  // Core agent
  // Outputs are sampled at the falling edge and inputs driven there for the next
  // rising edge. The readies are read a moment later, because a ready may follow
  // its own valid.
  always @(negedge clk_core) begin
    core_cycle++;
    track_fence_error();
    irq_trace[core_cycle] = cfg_irq;
    if (in_reset(rst_core_n, core_reset_fall, core_reset_rise, core_cycle)) begin
      if (host_wr_ready !== 1'b0 || host_snp_ready !== 1'b0 || host_fence_ready !== 1'b0) begin
        fail($sformatf("core port ready while the core is in reset (write %b snoop %b fence %b)",
                       host_wr_ready, host_snp_ready, host_fence_ready));
      end
      if (outputs_in_reset(rst_core_n, core_reset_fall, core_reset_rise, core_cycle)
          && (host_rsp_valid !== 1'b0 || host_fence_done !== 1'b0)) begin
        fail("response or fence done while the core is in reset");
      end
      if (core_cycle == core_reset_fall + 2) begin
        snoops_pending.delete();
        response_second = 1'b0;
        fence_pending = 1'b0;
        write_beat = 1'b0;
        responses_forbidden = 1'b0;
        fatal_expected = 1'b0;
        fatal_settled = 1'b0;
      end
    end else if (settled(rst_core_n, core_reset_rise, core_cycle)) begin
      monitor_response();
      monitor_fence();
    end
    drive_write();
    drive_snoop();
    drive_fence();
    #0.01;
    if (settled(rst_core_n, core_reset_rise, core_cycle)) begin
      if ($isunknown({host_wr_ready, host_snp_ready, host_fence_ready})) begin
        fail("a core port ready is unknown after reset");
      end
      if (fatal_settled && (host_wr_ready !== 1'b0 || host_snp_ready !== 1'b0 || host_fence_ready !== 1'b0)) begin
        fail("a host ready is high after a fatal tag parity error");
      end
    end
    accept_write();
    accept_snoop();
    accept_fence();
  end

  // Media agent
  typedef enum { CREDITS_PROMPT, CREDITS_RANDOM, CREDITS_HOLD } credit_mode_t;

  credit_mode_t credit_mode = CREDITS_RANDOM;
  longint       credits_due[$];
  int           credits_extra = 0;
  int           credits_release = 0;
  bit           egress_in_block = 1'b0;
  bit [43:0]    egress_addr;
  bit [3:0]     egress_mask;
  int           egress_slot;
  bit           egress_beat;
  int unsigned  egress_sequence[4];
  longint       block_starts[$];
  longint       last_egress_cycle = 0;
  longint       last_egress_core_cycle = 0;
  bit [43:0]    egress_log_addr[$];
  longint       block_sent_at[block_t];
  realtime      egress_start_time;
  realtime      core_reset_cutoff = 0.0;
  longint       credit_at_cycle = -1;
  bit           egress_fields_known = 1'b0;
  logic [BLOCK_BITS+8:0] egress_fields;

  function automatic int credits_owed_total();
    return credits_due.size();
  endfunction

  function automatic int first_slot(bit [3:0] mask, int from);
    for (int slot = from; slot < 4; slot++) begin
      if (mask[slot]) begin
        return slot;
      end
    end
    return 4;
  endfunction

  function automatic void monitor_egress();
    line_t       line;
    int unsigned serial;
    bit          beat;
    string       error;
    bit          final_beat;
    if (media_eg_valid !== 1'b1) begin
      if (media_eg_valid !== 1'b0) begin
        fail("media_eg_valid is unknown");
      end else if (egress_in_block) begin
        fail($sformatf("block %h: beats are not on consecutive media cycles", egress_addr));
        egress_in_block = 1'b0;
      end else if (egress_fields_known
                   && {media_eg_first, media_eg_last, media_eg_addr, media_eg_mask, media_eg_slot, media_eg_beat}
                      !== egress_fields) begin
        fail($sformatf("media beat fields changed while media_eg_valid is low (first %b last %b slot %0d beat %b)",
                       media_eg_first, media_eg_last, media_eg_slot, media_eg_beat));
        egress_fields_known = 1'b0;
      end
      return;
    end
    // Keep the beat's fields, which hold until the next beat
    egress_fields = {media_eg_first, media_eg_last, media_eg_addr, media_eg_mask, media_eg_slot, media_eg_beat};
    egress_fields_known = 1'b1;
    if (!egress_in_block) begin
      if (media_eg_first !== 1'b1) begin
        fail("egress beat outside a block without first");
        return;
      end
      if ($isunknown({media_eg_addr, media_eg_mask}) || media_eg_mask == 4'b0000) begin
        fail($sformatf("block header unknown or empty (mask %b)", media_eg_mask));
        return;
      end
      egress_addr = media_eg_addr;
      egress_mask = media_eg_mask;
      error = credits.start_block(egress_mask);
      if (error != "") begin
        fail(error);
      end
      egress_slot = first_slot(egress_mask, 0);
      egress_beat = 1'b0;
      egress_in_block = 1'b1;
      block_starts.push_back(media_cycle);
      egress_start_time = $realtime;
    end else begin
      if (media_eg_first !== 1'b0) begin
        fail($sformatf("block %h: first set inside the block", egress_addr));
      end
      if (media_eg_addr !== egress_addr || media_eg_mask !== egress_mask) begin
        fail($sformatf("block %h: address or mask changed inside the block", egress_addr));
      end
    end
    if (media_eg_slot !== 2'(egress_slot) || media_eg_beat !== egress_beat) begin
      fail($sformatf("block %h mask %b: slot %0d beat %0d sent, expected slot %0d beat %0d",
                     egress_addr, egress_mask, media_eg_slot, media_eg_beat, egress_slot, egress_beat));
    end
    final_beat = egress_beat && first_slot(egress_mask, egress_slot + 1) == 4;
    if (media_eg_last !== final_beat) begin
      fail($sformatf("block %h: last is %b at slot %0d beat %0d", egress_addr, media_eg_last,
                     egress_slot, egress_beat));
    end
    if (!decode_data(media_eg_data, line, serial, beat) || line != {egress_addr, 2'(egress_slot)}
        || beat != egress_beat) begin
      fail($sformatf("block %h slot %0d beat %0d: data is not that beat of a write to the line",
                     egress_addr, egress_slot, egress_beat));
      serial = 0;
    end
    if (!egress_beat) begin
      egress_sequence[egress_slot] = serial;
    end else begin
      if (serial != egress_sequence[egress_slot]) begin
        fail($sformatf("block %h slot %0d: beats of writes %0d and %0d (torn line)", egress_addr,
                       egress_slot, egress_sequence[egress_slot], serial));
      end
      credits_due.push_back(media_cycle + credit_delay());
    end
    if (final_beat) begin
      error = memory.check_block(egress_addr, egress_mask, egress_sequence);
      if (error != "") begin
        fail(error);
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (egress_mask[slot] && egress_sequence[slot] < memory.core_floor
            && egress_start_time > core_reset_cutoff) begin
          fail($sformatf("block %h started after the core reset with write %0d from before it",
                         egress_addr, egress_sequence[slot]));
        end
      end
      block_sent_at[egress_addr] = core_cycle;
      egress_in_block = 1'b0;
      egress_blocks++;
      last_egress_cycle = media_cycle;
      last_egress_core_cycle = core_cycle;
      egress_log_addr.push_back(egress_addr);
    end else if (egress_beat) begin
      egress_slot = first_slot(egress_mask, egress_slot + 1);
      egress_beat = 1'b0;
    end else begin
      egress_beat = 1'b1;
    end
  endfunction

  function automatic longint credit_delay();
    case (credit_mode)
      CREDITS_PROMPT: return 1;
      CREDITS_RANDOM: return random.chance(10) ? longint'(random.range(20, 60)) : longint'(random.range(1, 12));
      default: return 1;
    endcase
  endfunction

  function automatic void drive_credit();
    media_cr_valid = 1'b0;
    if (media_cycle == credit_at_cycle) begin
      media_cr_valid = 1'b1;
      return;
    end
    if (!settled(rst_media_n, media_reset_rise, media_cycle + 1)) begin
      return;
    end
    if (credits_extra > 0) begin
      media_cr_valid = 1'b1;
      credits_extra--;
      return;
    end
    if (credits_release > 0 && credits_due.size() != 0) begin
      media_cr_valid = 1'b1;
      void'(credits_due.pop_front());
      credits_release--;
      return;
    end
    if (credit_mode == CREDITS_HOLD || credits_due.size() == 0) begin
      return;
    end
    if (credits_due[0] <= media_cycle) begin
      media_cr_valid = 1'b1;
      void'(credits_due.pop_front());
    end
  endfunction

  always @(negedge clk_media) begin
    media_cycle++;
    if (in_reset(rst_media_n, media_reset_fall, media_reset_rise, media_cycle)) begin
      if (outputs_in_reset(rst_media_n, media_reset_fall, media_reset_rise, media_cycle)
          && media_eg_valid !== 1'b0) begin
        fail("media_eg_valid high while the media side is in reset");
      end
      egress_fields_known = 1'b0;
      if (media_cycle == media_reset_fall + 2) begin
        egress_in_block = 1'b0;
        credits_due.delete();
        credits.reset();
      end
    end else if (settled(rst_media_n, media_reset_rise, media_cycle)) begin
      monitor_egress();
      if (media_cr_valid === 1'b1) begin
        int overflows;
        overflows = credits.overflows;
        credits.credit();
        if (credits.overflows != overflows) begin
          registers.errors[ERR_CREDIT_OVERFLOW] = 1'b1;
          registers.errors_maybe[ERR_CREDIT_OVERFLOW] = 1'b1;
        end
      end
    end
    drive_credit();
  end

  // Register agent
  function automatic void check_cfg_reset();
    if (in_reset(rst_cfg_n, cfg_reset_fall, cfg_reset_rise, cfg_cycle)) begin
      if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0) begin
        fail("register port ready while the registers are in reset");
      end
      if (outputs_in_reset(rst_cfg_n, cfg_reset_fall, cfg_reset_rise, cfg_cycle)
          && (cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0)) begin
        fail("register response while the registers are in reset");
      end
    end else if (settled(rst_cfg_n, cfg_reset_rise, cfg_cycle)) begin
      if ($isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_irq})) begin
        fail("a register port output is unknown after reset");
      end
    end
  endfunction

  always @(negedge clk_cfg) begin
    cfg_cycle++;
    check_cfg_reset();
  end

  task automatic cfg_step();
    @(negedge clk_cfg);
    #0.001;
  endtask

  // Present a write until its address and data are both taken. The two
  // channels may be taken in different cycles, and each valid falls after its
  // own transfer. On return the last transfer is at the coming edge.
  task automatic cfg_write_present(bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                   output bit accepted);
    int wait_cycles;
    bit address_taken;
    bit data_taken;
    cfg_awvalid = 1'b1;
    cfg_awaddr = address;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    wait_cycles = 0;
    accepted = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    forever begin
      #0.01;
      if (cfg_awvalid && cfg_awready === 1'b1) begin
        address_taken = 1'b1;
      end
      if (cfg_wvalid && cfg_wready === 1'b1) begin
        data_taken = 1'b1;
      end
      if (address_taken && data_taken) begin
        accepted = 1'b1;
        return;
      end
      cfg_step();
      if (address_taken) begin
        cfg_awvalid = 1'b0;
        cfg_awaddr = 'x;
      end
      if (data_taken) begin
        cfg_wvalid = 1'b0;
        cfg_wdata = 'x;
        cfg_wstrb = 'x;
      end
      wait_cycles++;
      if (wait_cycles > 400) begin
        fail($sformatf("register write to %h not accepted", address));
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic cfg_write_response(bit [11:0] address, bit [1:0] expected);
    int wait_cycles;
    if (cfg_bvalid !== 1'b1) begin
      fail($sformatf("write response to %h not at edge 1 after acceptance", address));
      wait_cycles = 0;
      while (cfg_bvalid !== 1'b1 && wait_cycles < 20) begin
        cfg_step();
        wait_cycles++;
      end
    end
    if (cfg_bresp !== expected) begin
      fail($sformatf("write to %h answered %b, expected %b", address, cfg_bresp, expected));
    end
  endtask

  // Write a register; the model applies it at acceptance
  task automatic cfg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    bit [1:0] expected;
    bit       accepted;
    cfg_step();
    cfg_write_present(address, data, strobe, accepted);
    if (!accepted) begin
      return;
    end
    expected = registers.write(address, data, strobe);
    cfg_step();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_awaddr = 'x;
    cfg_wdata = 'x;
    cfg_wstrb = 'x;
    cfg_write_response(address, expected);
  endtask

  task automatic cfg_read_present(bit [11:0] address, output bit accepted);
    int wait_cycles;
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    wait_cycles = 0;
    accepted = 1'b0;
    forever begin
      #0.01;
      if (cfg_arready === 1'b1) begin
        accepted = 1'b1;
        return;
      end
      cfg_step();
      wait_cycles++;
      if (wait_cycles > 400) begin
        fail($sformatf("register read of %h not accepted", address));
        cfg_arvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic cfg_read_data(bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    int wait_cycles;
    if (cfg_rvalid !== 1'b1) begin
      fail($sformatf("read data of %h not at edge 1 after acceptance", address));
      wait_cycles = 0;
      while (cfg_rvalid !== 1'b1 && wait_cycles < 20) begin
        cfg_step();
        wait_cycles++;
      end
    end
    data = cfg_rdata;
    response = cfg_rresp;
  endtask

  task automatic cfg_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    bit accepted;
    cfg_step();
    cfg_read_present(address, accepted);
    if (!accepted) begin
      data = 0;
      response = 2'b11;
      return;
    end
    cfg_step();
    cfg_arvalid = 1'b0;
    cfg_araddr = 'x;
    cfg_read_data(address, data, response);
  endtask

  // Read a register and compare it with the model
  task automatic cfg_check(bit [11:0] address);
    bit [31:0] data;
    bit [1:0]  response;
    bit [31:0] expected;
    bit [31:0] compare;
    bit [1:0]  expected_response;
    cfg_read(address, data, response);
    registers.expect_read(address, expected, compare, expected_response);
    if (response !== expected_response) begin
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected_response));
    end
    if ((data & compare) !== (expected & compare)) begin
      fail($sformatf("register %h reads %h, expected %h (bits %h compared)", address, data, expected,
                     compare));
    end
  endtask

  task automatic read_status(output bit [31:0] status);
    bit [1:0] response;
    cfg_read(REG_STATUS, status, response);
    if (response !== 2'b00) begin
      fail("STATUS read did not answer OKAY");
    end
  endtask

  // Waits
  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_writes(int limit, string what);
    int count;
    count = 0;
    while (write_queue.size() != 0 || write_beat) begin
      @(negedge clk_core);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: %0d write lines not accepted after %0d cycles", what, write_queue.size(), limit));
        write_queue.delete();
        return;
      end
    end
  endtask

  task automatic wait_snoops(int limit, string what);
    int count;
    count = 0;
    while (snoop_queue.size() != 0 || snoops_pending.size() != 0 || response_second) begin
      @(negedge clk_core);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: %0d snoops not accepted and %0d not answered after %0d cycles", what,
                       snoop_queue.size(), snoops_pending.size(), limit));
        snoop_queue.delete();
        return;
      end
    end
  endtask

  task automatic fence(int limit, string what);
    int count;
    fence_request = 1'b1;
    count = 0;
    while (fence_request || fence_pending) begin
      @(negedge clk_core);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: fence not %s after %0d cycles", what, fence_request ? "accepted" : "done",
                       limit));
        fence_request = 1'b0;
        fence_pending = 1'b0;
        return;
      end
    end
  endtask

  // Flush, then wait for FLUSH_BUSY to fall
  longint flush_accept_cycle = 0;

  task automatic flush(int limit, string what);
    bit [31:0] status;
    bit [1:0]  response;
    bit [1:0]  expected;
    bit        accepted;

    // Read STATUS at the edge of the write response, where FLUSH_BUSY is already 1
    cfg_step();
    cfg_write_present(REG_CTRL, registers.ctrl | 32'h2, 4'hf, accepted);
    if (!accepted) begin
      return;
    end
    flush_accept_cycle = core_cycle + 1;
    expected = registers.write(REG_CTRL, registers.ctrl | 32'h2, 4'hf);
    cfg_step();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_awaddr = 'x;
    cfg_wdata = 'x;
    cfg_wstrb = 'x;
    cfg_write_response(REG_CTRL, expected);
    cfg_arvalid = 1'b1;
    cfg_araddr = REG_STATUS;
    #0.01;
    if (cfg_arready !== 1'b1) begin
      fail($sformatf("%s: STATUS read not taken at the FLUSH write's response", what));
    end
    cfg_step();
    cfg_arvalid = 1'b0;
    cfg_araddr = 'x;
    cfg_read_data(REG_STATUS, status, response);
    if (status[0] !== 1'b1) begin
      fail($sformatf("%s: FLUSH_BUSY reads 0 at the FLUSH write's response", what));
    end
    wait_flush_done(limit, what);
  endtask

  task automatic wait_flush_done(int limit, string what);
    bit [31:0] status;
    int        count;
    count = 0;
    do begin
      read_status(status);
      count++;
      if (count > limit / 8) begin
        fail($sformatf("%s: FLUSH_BUSY still set", what));
        return;
      end
    end while (status[0]);
    registers.errors[ERR_FLUSH_DONE] = 1'b1;
  endtask

  // Write FLUSH so that it is taken at rising clk_core edge `take_edge`, which must
  // also be a clk_cfg edge, and read STATUS at the edge of the write response
  task automatic flush_at_edge(longint take_edge, string what, output bit busy);
    bit [31:0] status;
    bit [1:0]  response;
    bit [1:0]  expected;
    busy = 1'b0;
    while (core_cycle < take_edge - 1) begin
      core_step();
    end
    if (core_cycle != take_edge - 1 || clk_cfg !== 1'b0) begin
      fail($sformatf("%s: FLUSH write cannot be taken at core edge %0d (now %0d, clk_cfg %b)", what, take_edge,
                     core_cycle + 1, clk_cfg));
      return;
    end
    cfg_awvalid = 1'b1;
    cfg_awaddr = REG_CTRL;
    cfg_wvalid = 1'b1;
    cfg_wdata = registers.ctrl | 32'h2;
    cfg_wstrb = 4'hf;
    #0.01;
    if (cfg_awready !== 1'b1 || cfg_wready !== 1'b1) begin
      fail($sformatf("%s: register port not ready for the FLUSH write at core edge %0d", what, take_edge));
    end
    expected = registers.write(REG_CTRL, registers.ctrl | 32'h2, 4'hf);
    cfg_step();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_awaddr = 'x;
    cfg_wdata = 'x;
    cfg_wstrb = 'x;
    cfg_write_response(REG_CTRL, expected);
    cfg_arvalid = 1'b1;
    cfg_araddr = REG_STATUS;
    #0.01;
    if (cfg_arready !== 1'b1) begin
      fail($sformatf("%s: STATUS read not taken at the FLUSH write's response", what));
    end
    cfg_step();
    cfg_arvalid = 1'b0;
    cfg_araddr = 'x;
    cfg_read_data(REG_STATUS, status, response);
    busy = status[0];
  endtask

  // Step to a falling clk_core edge at which clk_cfg has the given level
  task automatic core_step_to_cfg(bit level);
    core_step();
    if (clk_cfg !== level) begin
      core_step();
    end
  endtask

  task automatic wait_until_accepted(int unsigned serial, int limit, string what);
    int count;
    count = 0;
    while (memory.last_accepted < serial && count < limit) begin
      @(negedge clk_core);
      count++;
    end
    if (memory.last_accepted < serial) begin
      fail($sformatf("%s: write %0d not accepted after %0d cycles", what, serial, limit));
    end
  endtask

  task automatic wait_until_sent(longint blocks, int limit, string what);
    int count;
    count = 0;
    while (egress_blocks < blocks && count < limit) begin
      @(negedge clk_core);
      count++;
    end
    if (egress_blocks < blocks) begin
      fail($sformatf("%s: only %0d of %0d blocks sent after %0d cycles", what, egress_blocks, blocks, limit));
    end
  endtask

  task automatic wait_until_egress(int limit, string what);
    int count;
    count = 0;
    while (!egress_in_block && count < limit) begin
      @(negedge clk_core);
      count++;
    end
    if (!egress_in_block) begin
      fail($sformatf("%s: no block on the media port after %0d cycles", what, limit));
    end
  endtask

  task automatic wait_egress_quiet(int quiet_cycles, int limit, string what);
    int     count;
    longint start;
    count = 0;
    start = core_cycle;
    while (core_cycle - (last_egress_core_cycle > start ? last_egress_core_cycle : start) < quiet_cycles
           || egress_in_block) begin
      @(negedge clk_core);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: egress did not go quiet", what));
        return;
      end
    end
  endtask

  // Drain everything and compare the media image with the newest writes
  task automatic drain_and_check(string what);
    wait_writes(20000, what);
    wait_snoops(4000, what);
    flush(4000, what);
    fence(20000, what);
    wait_egress_quiet(40, 20000, what);
    begin
      string error;
      error = memory.check_image();
      if (error != "") begin
        fail($sformatf("%s: %s", what, error));
      end
    end
    if (credits_owed_total() != 0) begin
      core_wait(200);
    end
  endtask

  task automatic check_errors(string what);
    core_wait(16);
    registers.errors_maybe = '0;
    cfg_check(REG_ERR_STATUS);
  endtask

  task automatic clear_errors();
    cfg_write(REG_ERR_STATUS, 32'h3f);
  endtask

  // Resets
  task automatic core_step();
    @(negedge clk_core);
    #0.001;
  endtask

  task automatic media_step();
    @(negedge clk_media);
    #0.001;
  endtask

  // With accesses, a write, a snoop and a fence wait through the reset, and
  // each must be taken at the first edge that the interface allows. They are
  // presented from the third edge after the pin falls, or at the pin's rise in
  // a shorter reset, so that none can be taken before the reset.
  task automatic reset_core(int cycles, bit accesses = 1'b0, line_t line = '0);
    core_step();
    rst_core_n = 1'b0;
    core_reset_fall = core_cycle;
    if (accesses && cycles < 2) begin
      fail("a core reset with accesses needs at least two cycles");
    end
    for (int count = 0; count < cycles; count++) begin
      core_step();
      if (accesses && count == (cycles < 4 ? cycles - 1 : 3)) begin
        while (write_queue.size() != 0 && write_queue[0].gap != 0) begin
          void'(write_queue.pop_front());
        end
        if (write_queue.size() == 0) begin
          void'(push_write(line));
        end
        push_snoop(line);
        fence_request = 1'b1;
      end
    end
    rst_core_n = 1'b1;
    core_reset_rise = core_cycle;
    memory.core_reset();
    note_core_reset();
    core_reset_cutoff = $realtime + 12.0 * period_ns;
    if (accesses) begin
      first_write_wanted = 1'b1;
      first_snoop_wanted = 1'b1;
      first_fence_wanted = 1'b1;
    end
  endtask

  task automatic reset_media(int cycles);
    media_step();
    rst_media_n = 1'b0;
    media_reset_fall = media_cycle;
    note_media_reset();
    repeat (cycles) media_step();
    rst_media_n = 1'b1;
    media_reset_rise = media_cycle;
  endtask

  // Address helpers
  block_t set_blocks[SETS][$];

  function automatic block_t random_block();
    return {random.next(), random.next()} & {BLOCK_BITS{1'b1}};
  endfunction

  // Not every set need be reachable by the index, so the search is bounded
  bit set_reachable[SETS];
  int last_set;

  function automatic void find_reachable_sets();
    block_t candidate;
    for (int set = 0; set < SETS; set++) begin
      set_reachable[set] = 1'b0;
    end
    candidate = random_block();
    for (int count = 0; count < 4096; count++) begin
      set_reachable[set_index(candidate)] = 1'b1;
      candidate = candidate + BLOCK_BITS'(count * 7 + 1);
    end
    last_set = 0;
    for (int set = 0; set < SETS; set++) begin
      if (set_reachable[set]) begin
        last_set = set;
      end
    end
  endfunction

  function automatic block_t block_in_set(int set, block_t base);
    block_t candidate;
    candidate = base;
    for (int count = 0; count < 65536; count++) begin
      if (set_index(candidate) == set) begin
        return candidate;
      end
      candidate++;
    end
    fail($sformatf("no block address maps to set %0d", set));
    return base;
  endfunction

  function automatic int reachable_set(int choice);
    int set;
    set = choice % SETS;
    while (!set_reachable[set]) begin
      set = (set + 1) % SETS;
    end
    return set;
  endfunction

  // Power-on
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_media_n = 1'b0;
    clocks_running = 1'b1;
    core_reset_fall = 0;
    media_reset_fall = 0;
    cfg_reset_fall = 0;
    repeat (8) core_step();
    rst_cfg_n = 1'b1;
    cfg_reset_rise = cfg_cycle;
    rst_core_n = 1'b1;
    core_reset_rise = core_cycle;
    media_step();
    rst_media_n = 1'b1;
    media_reset_rise = media_cycle;
    core_wait(40);
    // The power-on resynchronization sets MEDIA_RESET, perhaps only after this
    // point. It finds nothing published, so the first fence has no error.
    registers.errors_maybe[ERR_MEDIA_RESET] = 1'b1;
    phase("out of reset");
  endtask

  function automatic void release_credits();
    credit_mode = CREDITS_PROMPT;
    for (int index = 0; index < credits_due.size(); index++) begin
      credits_due[index] = media_cycle + 1;
    end
  endfunction

  // Use up the credits so that the next blocks wait in the FIFO
  task automatic exhaust_credits(block_t base);
    credit_mode = CREDITS_HOLD;
    for (int round = 0; round < 12 && credits.count >= 4; round++) begin
      push_block(base);
      base++;
      wait_writes(2000, "blocks to use up credits");
      core_wait(40);
    end
  endtask

  task automatic wait_sent(block_t block, longint since, int limit, string what, output longint cycles);
    int count;
    count = 0;
    while (!(block_sent_at.exists(block) && block_sent_at[block] >= since)) begin
      @(negedge clk_core);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: block %h not sent within %0d cycles", what, block, limit));
        cycles = -1;
        return;
      end
    end
    cycles = block_sent_at[block] - since;
  endtask

  function automatic block_t block_in_quadrant(int quadrant, block_t base);
    block_t candidate;
    candidate = base;
    while (set_index(candidate) % 4 != quadrant) begin
      candidate++;
    end
    return candidate;
  endfunction

  // Start every run the same way
  task automatic start_run();
    power_on();
    cfg_check(REG_ID);
    fence(400, "first fence");
    clear_errors();
    registers.errors_maybe = '0;
  endtask

  // Workload run
  task automatic test_workload();
    block_t      base;
    longint      stream_first;
    longint      stream_last;
    longint      stream_lines;
    real         core_per_line;
    real         media_per_block;
    realtime     stream_start_ns;
    realtime     stream_end_ns;
    bit [31:0]   status;
    int          waiting;
    int          first_index;
    int          snoop_count;
    block_t      recent[$];

    start_run();
    cfg_write(REG_AGE_LIMIT, 32'd8);
    cfg_write(REG_AGE_PRESCALE, 32'd64);
    cfg_write(REG_IRQ_ENABLE, 32'h3f);
    base = random_block();

    // stream with snoops and random credit delays
    // The figure is the write stream's own, so its window has no snoops; the
    // stride run checks the stream with snoops.
    phase("stream of 512 full blocks at stride 1, random credit delay");
    credit_mode = CREDITS_RANDOM;
    for (int index = 0; index < 512; index++) begin
      push_block(base + BLOCK_BITS'(index));
    end
    stream_lines = write_queue.size();
    stream_first = -1;
    while (write_queue.size() != 0 || write_beat) begin
      @(negedge clk_core);
      if (stream_first < 0 && write_beat) begin
        stream_first = first_beat_cycle - 1;
        stream_start_ns = $realtime;
      end
      if (core_cycle % 2000 == 0) begin
        phase($sformatf("%0d lines accepted, %0d blocks sent", lines_accepted, egress_blocks));
      end
      if (core_cycle > cycle_limit) begin
        break;
      end
    end
    stream_last = last_line_cycle;
    core_per_line = real'(stream_last - stream_first) / real'(stream_lines);
    phase($sformatf("stream: %0d lines in %0d cycles", stream_lines, stream_last - stream_first));

    // continue the stream with snoops for the activity
    phase("stream of 192 more full blocks with a snoop every 8 cycles");
    for (int index = 512; index < 704; index++) begin
      push_block(base + BLOCK_BITS'(index));
    end
    snoop_count = 0;
    while (write_queue.size() != 0 || write_beat) begin
      @(negedge clk_core);
      if (core_cycle % 8 == 0) begin
        line_t line;
        line = {base + BLOCK_BITS'(random.below(32'(lines_accepted / 4))), 2'(random.below(4))};
        if (random.chance(10)) begin
          line = {random_block(), 2'b00};
        end
        push_snoop(line);
        snoop_count++;
      end
      if (core_cycle > cycle_limit) begin
        break;
      end
    end
    stream_end_ns = $realtime;
    phase($sformatf("stream with snoops: %0d snoops, %0d blocks sent", snoop_count, egress_blocks));
    $display("FIGURE core_cycles_per_line %0.3f", core_per_line);
    $display("FIGURE stream_start_ns %0.0f", stream_start_ns);
    $display("FIGURE stream_end_ns %0.0f", stream_end_ns);
    if (core_per_line > 2.0) begin
      fail($sformatf("full-block stream took %0.3f core cycles per line (at most 2.0)", core_per_line));
    end
    wait_snoops(2000, "stream snoops");

    // hold credits so the FIFO fills, then let it drain
    phase("credits held back while 48 more blocks stream in");
    credit_mode = CREDITS_HOLD;
    for (int index = 704; index < 752; index++) begin
      push_block(base + BLOCK_BITS'(index));
    end
    begin
      longint start;
      start = core_cycle;
      while (core_cycle - start < 1400) begin
        read_status(status);
        if (status[11:8] > FIFO_BLOCKS) begin
          fail($sformatf("STATUS.FIFO_BLOCKS reads %0d with credits held (at most %0d)", status[11:8],
                         FIFO_BLOCKS));
        end
        core_wait(40);
      end
      while (core_cycle - start < 1500) begin
        @(negedge clk_core);
      end
    end
    read_status(status);
    waiting = status[11:8];
    phase($sformatf("FIFO holds %0d blocks, %0d entries in use, %0d lines still queued", waiting,
                    status[23:16], write_queue.size()));
    if (waiting < 2) begin
      fail($sformatf("FIFO holds only %0d blocks with credits held back", waiting));
      waiting = 2;
    end
    first_index = block_starts.size();
    credit_mode = CREDITS_PROMPT;
    for (int index = 0; index < credits_due.size(); index++) begin
      credits_due[index] = media_cycle + 1;
    end
    phase("credits released");
    begin
      int count;
      count = 0;
      while (block_starts.size() < first_index + waiting && count < 4000) begin
        @(negedge clk_core);
        count++;
      end
    end
    if (block_starts.size() < first_index + waiting) begin
      fail("FIFO did not drain after credits were released");
      media_per_block = 99.0;
    end else begin
      media_per_block = real'(block_starts[first_index + waiting - 1] - block_starts[first_index])
                        / real'(waiting - 1);
    end
    phase($sformatf("drain: %0d blocks started while another waited", waiting - 1));
    $display("FIGURE media_cycles_per_block %0.3f", media_per_block);
    if (media_per_block > 8.0) begin
      fail($sformatf("queued blocks took %0.3f media cycles each (at most 8.0)", media_per_block));
    end

    // fence under traffic, then a partial tail that ages out
    phase("fence behind the stream");
    credit_mode = CREDITS_RANDOM;
    wait_writes(20000, "held stream");
    fence(20000, "fence behind the stream");
    for (int index = 0; index < 64; index++) begin
      push_block(base + BLOCK_BITS'(800 + index), 4'(random.range(1, 15)));
    end
    wait_writes(4000, "partial blocks");
    phase("partial blocks age out");
    core_wait(1200);
    drain_and_check("workload end");
    check_errors("workload end");
  endtask

  // Snoop run
  task automatic test_snoop();
    block_t      base;
    block_t      block;
    line_t       line;
    int unsigned serial;
    longint      cycles;
    longint      hits_before;

    start_run();
    cfg_write(REG_CTRL, 32'h0);
    base = random_block();
    credit_mode = CREDITS_PROMPT;

    phase("snoops of GATHERING entries and misses, one at a time and without contention");
    for (int index = 0; index < 16; index++) begin
      push_block(base + BLOCK_BITS'(index * 7), 4'(random.range(1, 14)));
    end
    wait_writes(2000, "partial blocks");
    core_wait(20);
    for (int index = 0; index < 16; index++) begin
      for (int slot = 0; slot < 4; slot++) begin
        push_snoop({base + BLOCK_BITS'(index * 7), 2'(slot)}, 1'b1);
        wait_snoops(100, "snoop without contention");
        core_wait(2);
      end
    end
    for (int index = 0; index < 4; index++) begin
      push_snoop({random_block(), 2'(index)}, 1'b1);
      wait_snoops(100, "snoop of a line never written");
      core_wait(2);
    end
    phase($sformatf("snoops without contention: %0d hits, latency at most %0d cycles", snoop_hits,
                    quiet_latency_max));

    // The partial blocks above still hold their ways. A held block that meets a
    // full set evicts one of them, which is then held too, and the write waits
    // for the credits, so every block here is placed in a set with a free way.
    phase("snoops of ISSUED entries while credits are held, and of INVALID entries after");
    begin
      int     ways_used[SETS];
      block_t candidate;
      block_t held[6];
      bit     clear;
      for (int set = 0; set < SETS; set++) begin
        ways_used[set] = 0;
      end
      for (int index = 0; index < 16; index++) begin
        ways_used[set_index(base + BLOCK_BITS'(index * 7))]++;
      end
      candidate = base + 1000;
      do begin
        clear = 1'b1;
        for (int index = 0; index < 12; index++) begin
          clear &= ways_used[set_index(candidate + BLOCK_BITS'(index))] < WAYS;
        end
        if (!clear) begin
          candidate++;
        end
      end while (!clear);
      exhaust_credits(candidate);
      candidate = base + 1100;
      for (int index = 0; index < 6; index++) begin
        while (ways_used[set_index(candidate)] >= WAYS) begin
          candidate++;
        end
        held[index] = candidate;
        ways_used[set_index(candidate)]++;
        push_block(candidate);
        candidate++;
      end
      wait_writes(2000, "blocks held in the FIFO");
      core_wait(200);
      hits_before = snoop_hits;
      for (int index = 0; index < 6; index++) begin
        for (int slot = 0; slot < 4; slot++) begin
          push_snoop({held[index], 2'(slot)});
        end
      end
      wait_snoops(1000, "snoops of held blocks");
      if (snoop_hits - hits_before != 24) begin
        fail($sformatf("snoops of blocks held in the FIFO gave %0d hits of 24", snoop_hits - hits_before));
      end
      release_credits();
      wait_egress_quiet(60, 4000, "held blocks");
      hits_before = snoop_hits;
      for (int index = 0; index < 6; index++) begin
        push_snoop({held[index], 2'(index % 4)});
      end
    end
    wait_snoops(1000, "snoops of sent blocks");
    if (snoop_hits != hits_before) begin
      fail("snoops of blocks already sent returned hits");
    end

    phase("snoops 0 to 19 cycles after a block fills, across GATHERING, EVICTING and ISSUED");
    credit_mode = CREDITS_RANDOM;
    for (int delay = 0; delay < 20; delay++) begin
      block = base + BLOCK_BITS'(2000 + delay);
      push_block(block);
      serial = next_sequence - 1;
      push_snoop({block, 2'(delay % 4)}, 1'b0, serial, delay);
      push_snoop({block, 2'((delay + 1) % 4)}, 1'b0, serial, delay + 1);
      push_snoop({block, 2'((delay + 2) % 4)}, 1'b0, serial, delay + 2);
      wait_writes(1000, "filling block");
      wait_snoops(1000, "snoops after the fill");
    end

    phase("snoop hits during an eviction in the same quadrant, with a new block of the set and a rewrite");
    for (int round = 0; round < 10; round++) begin
      block_t victim;
      block_t other;
      int     gap;
      victim = base + BLOCK_BITS'(3000 + round * 16);
      other = block_in_set(int'(set_index(victim)), victim + 1);
      line = {victim, 2'(round % 4)};
      exhaust_credits(base + BLOCK_BITS'(3500 + round * 16));
      push_block(victim);
      serial = next_sequence - 1;
      push_snoop(line, 1'b0, serial, round % 5);
      wait_writes(1000, "victim block");
      core_wait(60);
      push_snoop(line);
      push_block(other);
      void'(push_write(line));
      push_snoop(line);
      push_snoop({other, 2'(round % 4)});
      gap = int'(random.range(0, 12));
      core_wait(gap);
      release_credits();
      for (int index = 0; index < 8; index++) begin
        push_snoop(line);
        push_snoop({other, 2'(index % 4)});
      end
      wait_writes(2000, "rewrite after the victim");
      wait_snoops(2000, "snoops around the victim");
      push_snoop(line);
      wait_snoops(200, "snoop of the rewritten line");
    end

    phase("steady snoop hits to one line of a block under read-out, with blocks streaming and a fence");
    credit_mode = CREDITS_PROMPT;
    wait_egress_quiet(40, 4000, "before the hit stream");
    block = base + BLOCK_BITS'(5000);
    line = {block, 2'b10};
    push_block(block);
    serial = next_sequence - 1;
    for (int index = 0; index < 1000; index++) begin
      push_snoop(line, 1'b0, serial, 1);
    end
    for (int index = 1; index <= 24; index++) begin
      push_block(block_in_quadrant(int'(set_index(block)) % 4, block + BLOCK_BITS'(index * 8)));
    end
    wait_until_accepted(serial, 2000, "block under read-out");
    fence_request = 1'b1;
    wait_sent(block, memory.accept_cycle[serial], 400, "block under a snoop stream", cycles);
    phase($sformatf("block under the snoop stream sent %0d cycles after it filled", cycles));
    fence(4000, "fence during the snoop stream");
    phase($sformatf("fence done with %0d snoops of the stream still to go", snoop_queue.size()));
    if (snoop_queue.size() == 0) begin
      fail("the snoop stream ended before the fence completed, so the fence was not tested under it");
    end
    wait_snoops(4000, "snoop stream");
    phase($sformatf("snoop latency mean %0.1f, max %0d cycles", real'(latency_total)
                    / real'(latency_count > 0 ? latency_count : 1), latency_max));

    // A write stream at the host rate keeps one data macro busy, so a snoop of
    // another line on that macro is held for exactly 8 cycles. It can then lose
    // one more cycle to a write of the stream that takes the directory, so it
    // answers at edge 13 or 14. The snoop behind it waits in the queue while the
    // next write of the stream, to its own line, enters the directory, so it
    // must answer miss.
    phase("snoops held by a write stream on their data macro, the one behind them passed by a younger write");
    credit_mode = CREDITS_PROMPT;
    for (int round = 0; round < 8; round++) begin
      block_t      hot;
      block_t      target;
      block_t      passed;
      bit [1:0]    slot;
      int unsigned marker;
      slot = 2'(round % 4);
      hot = block_in_quadrant(round / 2, base + BLOCK_BITS'(6000 + round * 64));
      target = block_in_quadrant(round / 2, hot + 1);
      passed = block_in_quadrant(round / 2, target + 1);
      void'(push_write({target, slot}));
      void'(push_write({passed, slot}));
      wait_writes(200, "lines beside the write stream");
      core_wait(20);
      for (int index = 0; index < 12; index++) begin
        marker = push_write({hot, slot});
      end
      void'(push_write({passed, slot}));
      for (int index = 0; index < 20; index++) begin
        void'(push_write({hot, slot}));
      end
      push_snoop({target, slot}, 1'b0, marker, 0, 13, 14);
      push_snoop({passed, slot}, 1'b0, marker, 1, 0, 0, 1'b1);
      wait_writes(400, "write stream on one data macro");
      wait_snoops(400, "snoops held by the write stream");
      push_snoop({passed, slot});
      wait_snoops(200, "snoop of the line that passed");
      flush(4000, "flush after the write stream");
      wait_egress_quiet(40, 2000, "flush after the write stream");
    end

    drain_and_check("snoop end");
    check_errors("snoop end");
  endtask

  // Ordering run
  task automatic test_ordering();
    block_t      base;
    block_t      block;
    line_t       line;
    int unsigned first;
    int unsigned second;

    start_run();
    cfg_write(REG_CTRL, 32'h0);
    base = random_block();

    phase("writes to (A,0), (B,0), (A,0) of one set on back-to-back lines");
    credit_mode = CREDITS_PROMPT;
    for (int round = 0; round < 8; round++) begin
      block_t      other;
      int          sent_before;
      int          sent_for_a;
      int unsigned third;
      int          set;
      set = reachable_set(int'(random.below(SETS)));
      block = block_in_set(set, random_block());
      other = block_in_set(set, block + 1);
      if (round % 2 == 1) begin
        void'(push_write({block, 2'b01}));
        push_gap(20);
      end
      void'(push_write({block, 2'b00}));
      void'(push_write({other, 2'b00}));
      third = push_write({block, 2'b00});
      wait_writes(200, "late tag bypass writes");
      core_wait(20);
      sent_before = egress_log_addr.size();
      flush(4000, "flush after the late tag bypass writes");
      wait_egress_quiet(60, 2000, "flush after the late tag bypass writes");
      sent_for_a = 0;
      for (int index = sent_before; index < egress_log_addr.size(); index++) begin
        if (egress_log_addr[index] == block) begin
          sent_for_a++;
        end
      end
      if (sent_for_a != 1 || memory.sent_version({block, 2'b00}) != third) begin
        fail($sformatf("set %0d: %0d blocks sent for A after (A,0), (B,0), (A,0), line 0 sent as write %0d, newest %0d",
                       set, sent_for_a, memory.sent_version({block, 2'b00}), third));
      end
    end

    phase("two writes to one line of an ISSUED block (R1)");
    for (int round = 0; round < 6; round++) begin
      exhaust_credits(base + BLOCK_BITS'(round * 32));
      block = base + BLOCK_BITS'(round * 32 + 20);
      push_block(block);
      wait_writes(1000, "block to hold");
      core_wait(80);
      line = {block, 2'(round % 4)};
      first = push_write(line);
      second = push_write(line);
      push_snoop(line, 1'b0, second, 1);
      core_wait(100);
      if (block_sent_at.exists(block)) begin
        fail("a block held by missing credits was sent");
      end
      release_credits();
      wait_writes(2000, "rewrites of the held line");
      wait_snoops(2000, "snoop after the rewrites");
      core_wait(60);
      push_snoop(line);
      wait_snoops(200, "snoop after the release");
    end

    phase("two writes to one line while its block is read out (R1)");
    credit_mode = CREDITS_RANDOM;
    for (int round = 0; round < 16; round++) begin
      block = base + BLOCK_BITS'(400 + round);
      line = {block, 2'(round % 4)};
      push_block(block);
      push_gap(round % 8);
      first = push_write(line);
      push_gap(round / 8);
      second = push_write(line);
      push_snoop(line, 1'b0, first, 1);
      push_snoop(line, 1'b0, second, 1);
      wait_writes(2000, "rewrites during the read-out");
      wait_snoops(2000, "snoops during the read-out");
    end

    phase("write and snoop of one line in the same cycle and in the next");
    for (int round = 0; round < 24; round++) begin
      if (round % 3 == 0) begin
        block = random_block();
      end
      line = {block, 2'(random.below(4))};
      first = push_write(line);
      push_snoop(line, 1'b0, first, 0);
      push_snoop(line, 1'b0, first, 1);
      if (round % 6 == 5) begin
        push_block(block);
        second = next_sequence - 1;
        push_snoop({block, 2'b00}, 1'b0, second, 0);
        push_snoop({block, 2'b11}, 1'b0, second, 1);
      end
      wait_writes(1000, "write beside a snoop");
      wait_snoops(1000, "snoop beside a write");
    end

    phase("two snoops back to back in one quadrant, a write to the second line right after");
    for (int round = 0; round < 16; round++) begin
      line_t  other;
      block = random_block();
      other = {block_in_quadrant(int'(set_index(block)) % 4, block + 1), 2'(round % 4)};
      line = {block, 2'(round % 4)};
      void'(push_write(line));
      void'(push_write(other));
      wait_writes(200, "lines for the snoop pair");
      core_wait(10);
      push_snoop(line);
      push_snoop(other);
      push_gap(round % 4);
      void'(push_write(other));
      wait_writes(200, "write behind the snoop pair");
      wait_snoops(200, "snoop pair");
      push_snoop(other);
      wait_snoops(200, "snoop after the pair");
    end

    drain_and_check("ordering end");
    check_errors("ordering end");
  endtask

  // Fence and flush run
  task automatic test_fence_flush();
    block_t base;
    block_t first_set;
    block_t last_set_block;
    longint start;
    longint sent_before;

    start_run();
    cfg_write(REG_CTRL, 32'h0);
    base = random_block();
    credit_mode = CREDITS_RANDOM;

    phase("fence with older partial blocks in the first and the last set (R10)");
    for (int round = 0; round < 4; round++) begin
      first_set = block_in_set(0, random_block());
      last_set_block = block_in_set(last_set, random_block());
      push_block(first_set, 4'(random.range(1, 14)));
      for (int index = 0; index < 6; index++) begin
        push_block(random_block(), 4'(random.range(1, 14)));
      end
      push_block(last_set_block, 4'(random.range(1, 14)));
      wait_writes(1000, "partial blocks");
      fence(4000, "fence over the first and last set");
    end

    phase("flush with older partial blocks in the first and the last set (R10)");
    for (int round = 0; round < 3; round++) begin
      first_set = block_in_set(0, random_block());
      last_set_block = block_in_set(last_set, random_block());
      push_block(last_set_block, 4'(random.range(1, 14)));
      for (int index = 0; index < 6; index++) begin
        push_block(random_block(), 4'(random.range(1, 14)));
      end
      push_block(first_set, 4'(random.range(1, 14)));
      wait_writes(1000, "partial blocks");
      core_wait(20);
      flush(4000, "flush over the first and last set");
      start = core_cycle;
      while (memory.unsent_lines() != 0 && core_cycle - start < 600) begin
        @(negedge clk_core);
      end
      if (memory.unsent_lines() != 0) begin
        fail($sformatf("%0d lines written before a flush not sent 600 cycles after FLUSH_BUSY fell",
                       memory.unsent_lines()));
      end
    end

    phase("fence after more than 16 streamed blocks, traffic continuing (R6)");
    for (int index = 0; index < 80; index++) begin
      push_block(base + BLOCK_BITS'(index));
    end
    sent_before = egress_blocks;
    wait_until_sent(sent_before + 20, 4000, "start of the stream");
    fence(6000, "fence in the stream");
    phase($sformatf("fence done with %0d blocks sent, %0d lines still queued", egress_blocks - sent_before,
                    write_queue.size()));
    if (write_queue.size() == 0) begin
      fail("the stream ended before the fence completed");
    end
    wait_writes(4000, "stream after the fence");

    phase("fence with the FIFO empty and the block otherwise idle (R16)");
    wait_egress_quiet(60, 4000, "before the idle fence");
    core_wait(200);
    start = core_cycle;
    fence(100, "idle fence");
    phase($sformatf("idle fence done in %0d cycles", core_cycle - start));

    phase("fence held while credits are out");
    exhaust_credits(base + 500);
    push_block(base + 520);
    wait_writes(1000, "block behind the held credits");
    fence_request = 1'b1;
    core_wait(400);
    if (!fence_pending) begin
      fail("fence done while blocks and credits were held");
    end
    release_credits();
    start = core_cycle;
    while ((fence_pending || fence_request) && core_cycle - start < 2000) begin
      @(negedge clk_core);
    end
    if (fence_pending || fence_request) begin
      fail("fence not done after the credits came home");
      fence_pending = 1'b0;
      fence_request = 1'b0;
    end

    phase("fence against flush");
    credit_mode = CREDITS_RANDOM;
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 10; index++) begin
        push_block(random_block(), 4'(random.range(1, 14)));
      end
      wait_writes(1000, "partial blocks");
      fork
        flush(4000, "flush beside a fence");
        begin
          core_wait(round * 3);
          fence(4000, "fence beside a flush");
        end
      join
    end

    drain_and_check("fence_flush end");
    check_errors("fence_flush end");
  endtask

  // Age run
  task automatic age_case(int limit, int prescale, string what);
    block_t block;
    longint cycles;
    int     acting_limit;
    int     acting_prescale;
    acting_limit = limit == 0 ? 1 : limit;
    acting_prescale = prescale < 32 ? 32 : prescale;
    cfg_write(REG_AGE_PRESCALE, 32'(prescale));
    cfg_write(REG_AGE_LIMIT, 32'(limit));
    wait_egress_quiet(40, 4000, what);
    core_wait(20);
    block = random_block();
    void'(push_write({block, 2'(random.below(4))}));
    wait_writes(100, what);
    wait_sent(block, last_line_cycle, acting_limit * acting_prescale + 400, what, cycles);
    phase($sformatf("%s: sent %0d cycles after acceptance (queued after more than %0d, by about %0d)", what,
                    cycles, (acting_limit - 1) * acting_prescale, acting_limit * acting_prescale + 32));
    if (cycles >= 0 && cycles <= (acting_limit - 1) * acting_prescale) begin
      fail($sformatf("%s: partial block sent %0d cycles after acceptance, before its age", what, cycles));
    end
    if (cycles > acting_limit * acting_prescale + 32 + 100) begin
      fail($sformatf("%s: partial block sent %0d cycles after acceptance, later than its age allows", what,
                     cycles));
    end
  endtask

  task automatic test_age();
    block_t block;
    longint start;

    start_run();
    credit_mode = CREDITS_PROMPT;

    phase("one partial block ages out with the block otherwise idle (R16)");
    age_case(1, 32, "AGE_LIMIT 1, AGE_PRESCALE 32");
    age_case(127, 32, "AGE_LIMIT 127, AGE_PRESCALE 32");
    age_case(3, 5, "AGE_LIMIT 3, AGE_PRESCALE 5 acting as 32");
    age_case(0, 40, "AGE_LIMIT 0 acting as 1, AGE_PRESCALE 40");
    age_case(2, 300, "AGE_LIMIT 2, AGE_PRESCALE 300");

    // Neighbouring sets are written 240 cycles apart, so a sweep that takes a
    // stamp from the wrong set sends a block outside its window.
    phase("age window per set: four blocks in every even set, then in every odd set 240 cycles later");
    cfg_write(REG_AGE_PRESCALE, 32'd64);
    cfg_write(REG_AGE_LIMIT, 32'd6);
    wait_egress_quiet(40, 4000, "before the per-set windows");
    begin
      block_t      blocks[SETS][4];
      int unsigned serials[SETS][4];
      longint      cycles;
      for (int half = 0; half < 2; half++) begin
        for (int set = half; set < SETS; set += 2) begin
          if (!set_reachable[set]) begin
            continue;
          end
          for (int way = 0; way < 4; way++) begin
            blocks[set][way] = block_in_set(set, way == 0 ? random_block() : blocks[set][way - 1] + 1);
            serials[set][way] = push_write({blocks[set][way], 2'(random.below(4))});
          end
        end
        wait_writes(600, "four lines in every set");
        if (half == 0) begin
          core_wait(240);
        end
      end
      for (int set = 0; set < SETS; set++) begin
        if (!set_reachable[set]) begin
          continue;
        end
        for (int way = 0; way < 4; way++) begin
          wait_sent(blocks[set][way], memory.accept_cycle[serials[set][way]], 6 * 64 + 800, "per-set age window",
                    cycles);
          if (cycles >= 0 && (cycles <= 5 * 64 || cycles > 6 * 64 + 32 + 250)) begin
            fail($sformatf("set %0d: partial block %h sent %0d cycles after acceptance, outside %0d to %0d", set,
                           blocks[set][way], cycles, 5 * 64 + 1, 6 * 64 + 32 + 250));
          end
        end
      end
      phase("every set aged its block within its own window");
    end

    phase("no aging while AGE_EN is clear");
    cfg_write(REG_AGE_PRESCALE, 32'd32);
    cfg_write(REG_AGE_LIMIT, 32'd1);
    cfg_write(REG_CTRL, 32'h0);
    block = random_block();
    void'(push_write({block, 2'b01}));
    wait_writes(100, "line without aging");
    core_wait(600);
    if (block_sent_at.exists(block)) begin
      fail("a partial block aged out with AGE_EN clear");
    end
    start = core_cycle;
    cfg_write(REG_CTRL, 32'h1);
    begin
      longint cycles;
      wait_sent(block, start, 300, "aging after AGE_EN is set", cycles);
    end

    phase("age evictions meeting writes to the same block (R5)");
    for (int round = 0; round < 32; round++) begin
      block = random_block();
      void'(push_write({block, 2'b00}));
      push_gap(2 + round * 3);
      void'(push_write({block, 2'b01}));
      push_gap(round % 3);
      void'(push_write({block, 2'b10}));
      void'(push_write({block, 2'b11}));
      if (round % 4 == 3) begin
        void'(push_write({block, 2'b01}));
      end
      wait_writes(1000, "writes against the age sweep");
    end
    core_wait(300);

    drain_and_check("age end");
    check_errors("age end");
  endtask

  // Set conflict run
  task automatic test_conflict();
    block_t blocks[5];
    block_t base;
    int     set;
    int     partial_before;
    int     log_before;
    bit [31:0] status;
    block_t oldest[SETS];
    int     used_entries;

    start_run();
    cfg_write(REG_CTRL, 32'h0);
    cfg_write(REG_AGE_PRESCALE, 32'd32);
    credit_mode = CREDITS_PROMPT;

    phase("five blocks in one set, one line each (R4)");
    for (int round = 0; round < 6; round++) begin
      set = reachable_set(int'(random.below(SETS)));
      base = random_block();
      for (int way = 0; way < 5; way++) begin
        blocks[way] = block_in_set(set, base);
        base = blocks[way] + 1;
      end
      read_status(status);
      used_entries = status[23:16];
      for (int way = 0; way < 4; way++) begin
        void'(push_write({blocks[way], 2'(random.below(4))}));
        push_gap(70);
      end
      wait_writes(1000, "four blocks of one set");
      core_wait(20);
      read_status(status);
      if (status[23:16] != used_entries + 4) begin
        fail($sformatf("ENTRIES_USED went from %0d to %0d with four partial blocks", used_entries,
                       status[23:16]));
      end
      partial_before = memory.partial_blocks_sent;
      log_before = egress_log_addr.size();
      if (round % 2 == 0) begin
        void'(push_write({blocks[4], 2'(random.below(4))}));
      end else begin
        push_block(blocks[4]);
      end
      wait_writes(1000, "fifth block of the set");
      wait_egress_quiet(100, 2000, "conflict eviction");
      if (memory.partial_blocks_sent - partial_before != 1) begin
        fail($sformatf("a write to a full set sent %0d partial blocks (one expected)",
                       memory.partial_blocks_sent - partial_before));
      end else if (egress_log_addr[log_before] != blocks[0]) begin
        fail($sformatf("conflict eviction sent block %h, the oldest of the set is %h", egress_log_addr[log_before],
                       blocks[0]));
      end
      phase($sformatf("set %0d: %0d partial block sent for the fifth block", set,
                      memory.partial_blocks_sent - partial_before));
      flush(4000, "flush after the conflict");
      wait_egress_quiet(60, 2000, "flush after the conflict");
    end

    phase("full directory: four one-line blocks in every set");
    begin
      int reachable;
      reachable = 0;
      for (set = 0; set < SETS; set++) begin
        reachable += int'(set_reachable[set]);
      end
      if (reachable != SETS) begin
        fail($sformatf("the set index reaches only %0d of %0d sets, so %0d directory entries can never be used",
                       reachable, SETS, 4 * (SETS - reachable)));
      end
      used_entries = 4 * reachable;
    end
    base = random_block();
    for (int way = 0; way < 4; way++) begin
      for (set = 0; set < SETS; set++) begin
        block_t block;
        if (!set_reachable[set]) begin
          continue;
        end
        block = block_in_set(set, base + BLOCK_BITS'(way * 4096 + set * 64));
        if (way == 0) begin
          oldest[set] = block;
        end
        void'(push_write({block, 2'(random.below(4))}));
      end
      push_gap(70);
    end
    wait_writes(2000, "filling the directory");
    core_wait(20);
    read_status(status);
    phase($sformatf("directory full: ENTRIES_USED %0d of %0d", status[23:16], ENTRIES));
    if (status[23:16] != used_entries) begin
      fail($sformatf("ENTRIES_USED is %0d with every way of the %0d reachable sets taken", status[23:16],
                     used_entries / 4));
    end
    partial_before = memory.partial_blocks_sent;
    log_before = egress_log_addr.size();
    begin
      int sets[$];
      for (set = 0; set < SETS; set++) begin
        if (set_reachable[set]) begin
          sets.push_back(set);
        end
      end
      for (int index = 0; index < 8; index++) begin
        void'(push_write({block_in_set(sets[index * sets.size() / 8], random_block()), 2'b00}));
      end
    end
    wait_writes(2000, "writes to a full directory");
    wait_egress_quiet(100, 4000, "conflicts in a full directory");
    if (memory.partial_blocks_sent - partial_before != 8) begin
      fail($sformatf("eight writes to a full directory sent %0d partial blocks", memory.partial_blocks_sent
                     - partial_before));
    end
    for (int index = log_before; index < egress_log_addr.size(); index++) begin
      if (egress_log_addr[index] != oldest[set_index(egress_log_addr[index])]) begin
        fail($sformatf("conflict in set %0d sent block %h, the oldest is %h", set_index(egress_log_addr[index]),
                       egress_log_addr[index], oldest[set_index(egress_log_addr[index])]));
      end
    end
    read_status(status);
    if (status[23:16] != used_entries) begin
      fail($sformatf("ENTRIES_USED is %0d after the conflicts", status[23:16]));
    end
    flush(4000, "flush of the full directory");
    wait_egress_quiet(100, 4000, "flush of the full directory");
    read_status(status);
    if (status[23:16] != 0 || status[11:8] != 0) begin
      fail($sformatf("ENTRIES_USED %0d and FIFO_BLOCKS %0d after the flush", status[23:16], status[11:8]));
    end

    drain_and_check("conflict end");
    check_errors("conflict end");
  endtask

  // Stride run
  task automatic stride_stream(int stride);
    block_t base;
    longint first;
    longint lines;
    real    per_line;
    longint start_lines;
    base = random_block();
    start_lines = lines_accepted;
    latency_total = 0;
    latency_count = 0;
    latency_max = 0;
    for (int index = 0; index < 200; index++) begin
      push_block(base + BLOCK_BITS'(index * stride));
    end
    lines = write_queue.size();
    first = -1;
    while (write_queue.size() != 0 || write_beat) begin
      @(negedge clk_core);
      if (first < 0 && write_beat) begin
        first = first_beat_cycle - 1;
      end
      if (core_cycle % 5 == 0 && lines_accepted - start_lines > 16) begin
        longint index;
        index = (lines_accepted - start_lines) / 4 - 1 - longint'(random.below(24));
        if (index < 0) begin
          index = 0;
        end
        push_snoop({base + BLOCK_BITS'(index * stride), 2'(random.below(4))});
      end
    end
    per_line = real'(last_line_cycle - first) / real'(lines);
    wait_snoops(2000, "stride snoops");
    phase($sformatf("stride %0d: %0.3f core cycles per line, %0d snoops, latency mean %0.1f max %0d", stride,
                    per_line, latency_count, real'(latency_total) / real'(latency_count > 0 ? latency_count : 1),
                    latency_max));
    if (per_line > 2.0) begin
      fail($sformatf("stride %0d stream took %0.3f core cycles per line (at most 2.0)", stride, per_line));
    end
  endtask

  task automatic test_stride();
    block_t block;
    block_t hot;
    line_t  hot_line;
    longint cycles;
    longint worst;

    start_run();
    credit_mode = CREDITS_RANDOM;

    phase("stream at a stride of 1 block with snoops (R3)");
    stride_stream(1);
    phase("stream at a stride of 4 blocks with snoops (R3)");
    stride_stream(4);
    phase("stream at a stride of 64 blocks with snoops");
    stride_stream(64);

    phase("hot line rewritten at full rate in the quadrant of a block under eviction (R12)");
    credit_mode = CREDITS_PROMPT;
    worst = 0;
    for (int round = 0; round < 6; round++) begin
      int unsigned serial;
      block = random_block();
      hot = block_in_quadrant(int'(set_index(block)) % 4, block + 1);
      hot_line = {hot, 2'(round % 4)};
      void'(push_write(hot_line));
      push_block(block);
      serial = next_sequence - 1;
      for (int index = 0; index < 160; index++) begin
        void'(push_write(hot_line));
      end
      wait_until_accepted(serial, 2000, "block beside a hot line");
      wait_sent(block, memory.accept_cycle[serial], 200, "block beside a hot line", cycles);
      if (cycles > worst) begin
        worst = cycles;
      end
      wait_writes(2000, "hot line");
    end
    phase($sformatf("blocks beside a hot line sent at most %0d cycles after they filled", worst));

    drain_and_check("stride end");
    check_errors("stride end");
  endtask

  // Register run
  task automatic check_irq(bit expected, string what);
    repeat (2) cfg_step();
    if (cfg_irq !== expected) begin
      fail($sformatf("%s: cfg_irq is %b, expected %b", what, cfg_irq, expected));
    end
  endtask

  task automatic check_all_registers(string what);
    cfg_check(REG_ID);
    cfg_check(REG_CTRL);
    cfg_check(REG_AGE_LIMIT);
    cfg_check(REG_AGE_PRESCALE);
    cfg_check(REG_ERR_STATUS);
    cfg_check(REG_IRQ_ENABLE);
  endtask

  // Write one register and read another, both presented in one cycle
  task automatic cfg_write_and_read(bit [11:0] write_address, bit [31:0] data, bit [11:0] read_address);
    bit [31:0] expected;
    bit [31:0] compare;
    bit [1:0]  expected_response;
    bit [1:0]  write_response;
    bit [31:0] read_value;
    bit [1:0]  read_response;
    cfg_step();
    cfg_awvalid = 1'b1;
    cfg_awaddr = write_address;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = 4'hf;
    cfg_arvalid = 1'b1;
    cfg_araddr = read_address;
    #0.01;
    if (cfg_awready !== 1'b1 || cfg_wready !== 1'b1 || cfg_arready !== 1'b1) begin
      fail($sformatf("an idle register port did not take a write and a read in one cycle (ready %b%b%b)",
                     cfg_awready, cfg_wready, cfg_arready));
    end
    registers.expect_read(read_address, expected, compare, expected_response);
    write_response = registers.write(write_address, data, 4'hf);
    cfg_step();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    if (cfg_bvalid !== 1'b1 || cfg_rvalid !== 1'b1) begin
      fail("write response or read data missing at edge 1 after a joint access");
    end
    if (cfg_bresp !== write_response) begin
      fail("joint write answered with the wrong response");
    end
    if ((cfg_rdata & compare) !== (expected & compare)) begin
      fail($sformatf("read of %h in the cycle of a write to %h returned %h, the value before is %h",
                     read_address, write_address, cfg_rdata, expected));
    end
  endtask

  task automatic test_regs();
    bit [31:0] status;
    bit [31:0] data;
    bit [1:0]  response;
    bit        accepted;
    bit [11:0] undefined[6] = '{12'h01c, 12'h020, 12'h100, 12'h800, 12'hffc, 12'h040};
    bit [31:0] patterns[4] = '{32'hffff_fffd, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a58};

    power_on();
    core_wait(200);

    phase("reset values after power-on");
    registers.errors[ERR_MEDIA_RESET] = 1'b1;
    registers.errors_maybe = '0;
    check_all_registers("power-on");
    read_status(status);
    if (status !== 32'h0) begin
      fail($sformatf("STATUS reads %h after power-on", status));
    end
    fence(400, "first fence");
    clear_errors();
    cfg_check(REG_ERR_STATUS);

    phase("every register written and read back");
    foreach (patterns[index]) begin
      cfg_write(REG_CTRL, patterns[index] & 32'hffff_fffd);
      cfg_write(REG_AGE_LIMIT, patterns[index]);
      cfg_write(REG_AGE_PRESCALE, patterns[index]);
      cfg_write(REG_IRQ_ENABLE, patterns[index] & 32'hffff_ffef);
      check_all_registers("pattern");
    end
    cfg_write(REG_IRQ_ENABLE, 32'h0);
    cfg_write(REG_ID, 32'h0);
    cfg_write(REG_STATUS, 32'hffff_ffff);
    check_all_registers("writes to read-only registers");
    cfg_read(REG_ID | 12'h003, data, response);
    if (data !== 32'h5743_4202 || response !== 2'b00) begin
      fail($sformatf("ID at byte offset 3 reads %h with response %b", data, response));
    end

    phase("byte strobes");
    cfg_write(REG_AGE_PRESCALE, 32'h0000_1234);
    cfg_write(REG_AGE_PRESCALE, 32'h0000_ab00, 4'b0010);
    cfg_check(REG_AGE_PRESCALE);
    cfg_write(REG_AGE_PRESCALE, 32'hffff_ffcd, 4'b0001);
    cfg_check(REG_AGE_PRESCALE);
    cfg_write(REG_AGE_PRESCALE, 32'hffff_ffff, 4'b1100);
    cfg_write(REG_AGE_PRESCALE, 32'h0, 4'b0000);
    cfg_check(REG_AGE_PRESCALE);
    cfg_write(REG_AGE_LIMIT, 32'h0000_0011);
    cfg_write(REG_AGE_LIMIT, 32'hffff_ff00, 4'b1110);
    cfg_check(REG_AGE_LIMIT);
    cfg_write(REG_IRQ_ENABLE, 32'hffff_ff00, 4'b1110);
    cfg_write(REG_IRQ_ENABLE, 32'h0000_0023, 4'b0001);
    cfg_check(REG_IRQ_ENABLE);
    cfg_write(REG_CTRL, 32'h0000_0006, 4'b0000);
    core_wait(40);
    cfg_check(REG_CTRL);
    cfg_check(REG_ERR_STATUS);

    phase("undefined offsets answer SLVERR");
    foreach (undefined[index]) begin
      cfg_write(undefined[index], 32'hffff_ffff);
      cfg_check(undefined[index]);
    end
    check_all_registers("after SLVERR accesses");

    phase("W1C bits and the interrupt");
    cfg_write(REG_IRQ_ENABLE, 32'h0);
    cfg_write(REG_CTRL, 32'h1);
    flush(400, "flush of an empty directory");
    void'(push_write({random_block(), 2'b10}, 2'b01));
    wait_writes(100, "framing error");
    registers.errors[ERR_WR_FRAMING] = 1'b1;
    core_wait(20);
    cfg_check(REG_ERR_STATUS);
    check_irq(1'b0, "all interrupts masked");
    cfg_write(REG_IRQ_ENABLE, 32'h10);
    check_irq(1'b1, "FLUSH_DONE enabled");
    cfg_write(REG_ERR_STATUS, 32'h18, 4'b0000);
    cfg_check(REG_ERR_STATUS);
    cfg_write(REG_ERR_STATUS, 32'h08);
    cfg_check(REG_ERR_STATUS);
    check_irq(1'b1, "FLUSH_DONE still set");
    cfg_write(REG_IRQ_ENABLE, 32'h08);
    check_irq(1'b0, "only WR_FRAMING enabled, and it is clear");
    cfg_write(REG_IRQ_ENABLE, 32'h20);
    check_irq(1'b0, "only FENCE_ERROR enabled, and it is clear");
    cfg_write(REG_IRQ_ENABLE, 32'h10);
    check_irq(1'b1, "FLUSH_DONE enabled again");
    cfg_write(REG_ERR_STATUS, 32'h10);
    check_irq(1'b0, "FLUSH_DONE cleared");
    cfg_check(REG_ERR_STATUS);

    phase("AGE_LIMIT address taken, data withheld, then the write completes");
    cfg_write(REG_AGE_LIMIT, 32'h15);
    cfg_step();
    cfg_awvalid = 1'b1;
    cfg_awaddr = REG_AGE_LIMIT;
    cfg_wvalid = 1'b0;
    cfg_wdata = 32'h6a;
    cfg_wstrb = 4'hf;
    #0.01;
    if (cfg_awready !== 1'b1) begin
      fail("an idle register port did not take a write address");
    end
    cfg_step();
    cfg_awvalid = 1'b0;
    cfg_awaddr = REG_ID;
    repeat (3) cfg_step();
    cfg_check(REG_AGE_LIMIT);
    cfg_check(REG_AGE_LIMIT);
    cfg_wvalid = 1'b1;
    cfg_wdata = 32'h2b;
    #0.01;
    if (cfg_wready !== 1'b1) begin
      fail("write data not taken while its address was held");
    end
    void'(registers.write(REG_AGE_LIMIT, 32'h2b, 4'hf));
    cfg_step();
    cfg_wvalid = 1'b0;
    cfg_wdata = 32'h7f;
    cfg_write_response(REG_AGE_LIMIT, 2'b00);
    repeat (2) cfg_step();
    cfg_check(REG_AGE_LIMIT);
    cfg_awaddr = 'x;
    cfg_wdata = 'x;
    cfg_wstrb = 'x;

    phase("write and read in the same cycle");
    cfg_write(REG_AGE_LIMIT, 32'h22);
    cfg_write_and_read(REG_AGE_LIMIT, 32'h33, REG_AGE_LIMIT);
    cfg_check(REG_AGE_LIMIT);
    cfg_write_and_read(REG_IRQ_ENABLE, 32'h3f, REG_IRQ_ENABLE);
    cfg_write_and_read(REG_IRQ_ENABLE, 32'h00, REG_AGE_PRESCALE);
    cfg_check(REG_IRQ_ENABLE);

    phase("responses held until the master takes them");
    cfg_step();
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    cfg_step();
    cfg_write_present(REG_AGE_LIMIT, 32'h44, 4'hf, accepted);
    void'(registers.write(REG_AGE_LIMIT, 32'h44, 4'hf));
    cfg_step();
    cfg_awaddr = REG_AGE_PRESCALE;
    cfg_wdata = 32'h55;
    cfg_arvalid = 1'b1;
    cfg_araddr = REG_AGE_LIMIT;
    #0.01;
    if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0) begin
      fail("a second write was taken while the first response waited");
    end
    if (cfg_arready !== 1'b1) begin
      fail("a read was refused while only a write response waited");
    end
    cfg_step();
    cfg_arvalid = 1'b0;
    repeat (4) begin
      #0.01;
      if (cfg_bvalid !== 1'b1 || cfg_rvalid !== 1'b1) begin
        fail("a response fell before the master took it");
      end
      if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0) begin
        fail("write ready high while a write response waits");
      end
      if (cfg_rdata !== 32'h44) begin
        fail($sformatf("held read data is %h, expected 44", cfg_rdata));
      end
      cfg_step();
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b1;
    cfg_rready = 1'b1;
    repeat (2) cfg_step();
    check_all_registers("after held responses");

    phase("STATUS while entries gather, blocks wait and a fence and a flush are outstanding");
    cfg_write(REG_CTRL, 32'h0);
    flush(400, "flush before the STATUS checks");
    wait_egress_quiet(60, 2000, "flush before the STATUS checks");
    read_status(status);
    if (status !== 32'h0) begin
      fail($sformatf("STATUS reads %h with the block idle and empty", status));
    end
    for (int index = 0; index < 3; index++) begin
      push_block(random_block(), 4'b0101);
    end
    wait_writes(200, "partial blocks");
    core_wait(20);
    read_status(status);
    if (status !== 32'h0003_0000) begin
      fail($sformatf("STATUS reads %h with three partial blocks, expected 00030000", status));
    end
    exhaust_credits(random_block());
    for (int index = 0; index < 8; index++) begin
      push_block(random_block());
    end
    wait_writes(1000, "blocks behind held credits");
    core_wait(200);
    fence_request = 1'b1;
    core_wait(60);
    read_status(status);
    if (status[11:8] != 8 || status[1] !== 1'b1 || status[23:16] != 11) begin
      fail($sformatf("STATUS reads %h with 8 blocks held, a fence and 3 partial blocks", status));
    end
    cfg_write(REG_CTRL, 32'h2);
    read_status(status);
    if (status[0] !== 1'b1) begin
      fail("FLUSH_BUSY not set after a flush write with the FIFO full");
    end
    core_wait(400);
    read_status(status);
    if (status[0] !== 1'b1) begin
      fail("FLUSH_BUSY fell while the flushed blocks could not enter the full FIFO");
    end
    release_credits();
    begin
      int count;
      count = 0;
      do begin
        read_status(status);
        count++;
      end while ((status[0] || status[1]) && count < 400);
    end
    if (status[0] || status[1]) begin
      fail($sformatf("STATUS reads %h long after the credits came home", status));
    end
    registers.errors[ERR_FLUSH_DONE] = 1'b1;

    drain_and_check("regs end");
    check_errors("regs end");
  endtask

  // Error run
  task automatic test_errors();
    block_t    base;
    block_t    injected;
    block_t    trigger;
    int        set;
    bit [31:0] status;
    longint    sent_before;

    start_run();
    cfg_write(REG_CTRL, 32'h0);
    base = random_block();
    credit_mode = CREDITS_PROMPT;

    phase("write framing errors: last on a first beat, last missing on a second beat");
    void'(push_write({base, 2'b00}, 2'b01));
    void'(push_write({base, 2'b01}));
    wait_writes(100, "framing error");
    registers.errors[ERR_WR_FRAMING] = 1'b1;
    check_errors("last on a first beat");
    clear_errors();
    void'(push_write({base, 2'b10}, 2'b10));
    void'(push_write({base, 2'b11}));
    wait_writes(100, "framing error");
    registers.errors[ERR_WR_FRAMING] = 1'b1;
    check_errors("last missing on a second beat");
    clear_errors();
    push_snoop({base, 2'b00});
    push_snoop({base, 2'b10});
    wait_snoops(200, "snoops of the framed lines");
    fence(2000, "fence after framing errors");

    phase("credit beyond MEDIA_CREDITS with the counter full");
    credits_extra = 1;
    core_wait(40);
    check_errors("credit beyond the limit");
    clear_errors();

    phase("credit for a line sent before a media reset (R9)");
    exhaust_credits(base + 16);
    reset_media(5);
    registers.errors[ERR_MEDIA_RESET] = 1'b1;
    core_wait(60);
    memory.allow_drop();
    credits_extra = 1;
    core_wait(40);
    check_errors("stale credit after a media reset");
    clear_errors();
    fence(2000, "fence after the media reset");

    phase("counter stays at MEDIA_CREDITS: 34 one-line blocks with credits held");
    credit_mode = CREDITS_HOLD;
    sent_before = egress_blocks;
    for (int index = 0; index < 34; index++) begin
      void'(push_write({base + BLOCK_BITS'(64 + index * 3), 2'b01}));
    end
    wait_writes(1000, "one-line blocks");
    core_wait(40);
    cfg_write(REG_CTRL, 32'h2);
    core_wait(1000);
    if (egress_blocks - sent_before != MEDIA_CREDITS) begin
      fail($sformatf("%0d one-line blocks sent on a full counter of %0d credits", egress_blocks - sent_before,
                     MEDIA_CREDITS));
    end
    release_credits();
    core_wait(300);
    registers.errors[ERR_FLUSH_DONE] = 1'b1;
    check_errors("after the held one-line blocks");
    clear_errors();

    phase("tag parity error with a fence pending");
    exhaust_credits(base + 256);
    push_block(base + 300);
    wait_writes(200, "block held in the FIFO");
    core_wait(100);
    fence_request = 1'b1;
    core_wait(80);
    fatal_expected = 1'b1;
    set = reachable_set(int'(random.below(SETS)));
    injected = block_in_set(set, random_block());
    trigger = block_in_set(set, injected + 1);
    cfg_write(REG_CTRL, 32'h4);
    void'(push_write({injected, 2'b00}));
    wait_writes(100, "line with a bad tag");
    core_wait(10);
    cfg_write(REG_CTRL, 32'h0);
    core_wait(10);
    void'(push_write({trigger, 2'b01}));
    wait_writes(100, "lookup of the bad set");
    memory.allow_drop();
    core_wait(40);
    memory.allow_drop();
    fatal_settled = 1'b1;
    responses_forbidden = 1'b1;
    if (fence_pending) begin
      fail("a pending fence did not complete at the fatal parity error");
    end else if (fence_last_error !== 1'b1) begin
      fail("the fence pending at the fatal parity error completed without error");
    end
    registers.errors[ERR_TAG_PARITY] = 1'b1;
    check_errors("tag parity");
    read_status(status);
    if (status[2] !== 1'b1) begin
      fail("STATUS.FATAL not set after a tag parity error");
    end
    cfg_write(REG_CTRL, 32'h2);
    release_credits();
    core_wait(400);
    if (block_sent_at.exists(injected)) begin
      fail("the block with the bad tag was sent");
    end

    phase("core reset leaves the fatal state");
    fatal_expected = 1'b0;
    reset_core(6, 1'b1, {injected, 2'b00});
    core_wait(20);
    check_first_accesses("core reset after the fatal state");
    read_status(status);
    if (status[2] !== 1'b0) begin
      fail("STATUS.FATAL still set after a core reset");
    end
    wait_snoops(200, "snoop after the fatal state");
    fence(2000, "fence after the fatal state");
    for (int index = 0; index < 20; index++) begin
      push_block(base + BLOCK_BITS'(500 + index), 4'(random.range(1, 15)));
    end
    credit_mode = CREDITS_RANDOM;

    drain_and_check("errors end");
    registers.errors_maybe[ERR_CREDIT_OVERFLOW] = 1'b0;
    check_errors("errors end");
  endtask

  // The write, snoop and fence held through a core reset go at edge 4
  task automatic check_first_accesses(string what);
    longint expected;
    expected = core_reset_rise + 4;
    phase($sformatf("%s: first write beat, snoop and fence at edges %0d, %0d and %0d after the pin rose", what,
                    first_write_cycle - core_reset_rise, first_snoop_cycle - core_reset_rise,
                    first_fence_cycle - core_reset_rise));
    if (first_write_wanted || first_write_cycle != expected) begin
      fail($sformatf("%s: first write beat at edge %0d after the pin rose, expected 4", what,
                     first_write_cycle - core_reset_rise));
    end
    if (first_snoop_wanted || first_snoop_cycle != expected) begin
      fail($sformatf("%s: first snoop at edge %0d after the pin rose, expected 4", what,
                     first_snoop_cycle - core_reset_rise));
    end
    if (first_fence_wanted || first_fence_cycle != expected) begin
      fail($sformatf("%s: first fence at edge %0d after the pin rose, expected 4", what,
                     first_fence_cycle - core_reset_rise));
    end
    first_write_wanted = 1'b0;
    first_snoop_wanted = 1'b0;
    first_fence_wanted = 1'b0;
  endtask

  // Core reset run
  task automatic test_reset_core();
    block_t base;
    line_t  line;
    bit [31:0] status;
    block_t block;
    longint blocks_before;
    longint cycles;

    start_run();
    cfg_write(REG_AGE_LIMIT, 32'd4);
    cfg_write(REG_AGE_PRESCALE, 32'd32);
    base = random_block();
    credit_mode = CREDITS_RANDOM;

    for (int round = 0; round < 3; round++) begin
      phase($sformatf("traffic before core reset %0d", round + 1));
      exhaust_credits(base + BLOCK_BITS'(round * 1000));
      for (int index = 0; index < 40; index++) begin
        push_block(base + BLOCK_BITS'(round * 1000 + 100 + index), index % 5 == 0 ? 4'(random.range(1, 14)) : 4'hf);
      end
      for (int index = 0; index < 30; index++) begin
        push_snoop({base + BLOCK_BITS'(round * 1000 + 100 + index), 2'(index % 4)});
      end
      core_wait(300);
      line = {base + BLOCK_BITS'(round * 1000 + 100), 2'b00};
      release_credits();
      credit_mode = CREDITS_RANDOM;
      wait_until_egress(2000, "egress before the core reset");
      phase($sformatf("core reset %0d in mid-egress, with a write, a snoop and a fence waiting", round + 1));
      reset_core(4 + round * 3, 1'b1, line);
      core_wait(10);
      check_first_accesses($sformatf("core reset %0d", round + 1));
      wait_snoops(2000, "snoops after the core reset");
      fence(4000, "fence after the core reset");
      wait_writes(6000, "traffic after the core reset");
    end

    phase("core reset while a fence request to the media side is raised, then a new fence");
    exhaust_credits(base + BLOCK_BITS'(5000));
    push_block(base + BLOCK_BITS'(5100));
    push_block(base + BLOCK_BITS'(5101));
    wait_writes(1000, "blocks behind held credits");
    core_wait(100);
    fence_request = 1'b1;
    core_wait(150);
    if (!fence_pending) begin
      fail("fence done while its blocks waited for credits");
    end
    reset_core(5);
    core_wait(20);
    for (int index = 0; index < 4; index++) begin
      push_block(base + BLOCK_BITS'(5200 + index));
    end
    core_wait(100);
    release_credits();
    core_wait(200);
    fence(4000, "fence after a core reset that cut a raised fence request");
    wait_writes(2000, "writes after a core reset that cut a raised fence request");
    credit_mode = CREDITS_RANDOM;

    phase("core reset while idle, then a write and a snoop of one line at edge 4");
    drain_and_check("before the idle core reset");
    line = {random_block(), 2'b01};
    reset_core(5, 1'b1, line);
    core_wait(10);
    check_first_accesses("idle core reset");
    wait_snoops(200, "snoop after the idle core reset");
    fence(2000, "fence after the idle core reset");
    core_wait(40);
    read_status(status);
    if (status[23:16] != 0 && status[23:16] != 1) begin
      fail($sformatf("ENTRIES_USED is %0d after a core reset and one write", status[23:16]));
    end

    // Four credits let exactly one block start, so the reset meets it on the
    // media port while five more wait in the FIFO. Those five must be skipped
    // without credits, which the eight full blocks after it show.
    phase("core reset while the media side sends the one block that its credits allow");
    wait_egress_quiet(40, 4000, "before the core reset in mid-block");
    exhaust_credits(base + BLOCK_BITS'(6000));
    for (int index = 0; index < 6; index++) begin
      push_block(base + BLOCK_BITS'(6100 + index));
    end
    wait_writes(2000, "blocks held in the FIFO");
    core_wait(100);
    blocks_before = egress_blocks;
    credits_release = 4;
    wait_until_egress(400, "the block that four credits allow");
    block = base + BLOCK_BITS'(6200);
    reset_core(3, 1'b1, {block, 2'b00});
    for (int slot = 1; slot < 4; slot++) begin
      void'(push_write({block, 2'(slot)}));
    end
    core_wait(10);
    check_first_accesses("core reset in mid-block");
    core_wait(200);
    if (egress_blocks != blocks_before + 1) begin
      fail($sformatf("%0d blocks sent across the core reset in mid-block without new credits, expected the one in progress",
                     egress_blocks - blocks_before));
    end
    release_credits();
    wait_sent(block, core_reset_rise, 2000, "block written at edge 4 after the core reset in mid-block", cycles);
    fence(4000, "fence after the core reset in mid-block");

    phase("eight full blocks on the credits left after the skipped blocks");
    credit_mode = CREDITS_HOLD;
    if (credits_owed_total() != 0) begin
      fail($sformatf("%0d credits still owed after the fence", credits_owed_total()));
    end
    blocks_before = egress_blocks;
    for (int index = 0; index < 8; index++) begin
      push_block(base + BLOCK_BITS'(6300 + index));
    end
    wait_writes(2000, "eight full blocks after the skipped blocks");
    wait_until_sent(blocks_before + 8, 2000, "eight full blocks on MEDIA_CREDITS after the skipped blocks");
    release_credits();
    credit_mode = CREDITS_RANDOM;

    // The second reset moves across the restart handshake of the first, so
    // that some end while its acknowledge is still high. Odd trials start the
    // first reset with a block on the media port.
    phase("second core reset during and after the restart handshake of the first");
    for (int trial = 0; trial < 24; trial++) begin
      block = base + BLOCK_BITS'(8000 + trial * 10);
      if (trial % 2 == 1) begin
        for (int index = 1; index < 4; index++) begin
          push_block(block + BLOCK_BITS'(index));
        end
        wait_writes(1000, "blocks before the first of two core resets");
        wait_until_egress(2000, "egress before the first of two core resets");
      end
      reset_core(4 + trial % 3);
      core_wait(trial);
      reset_core(2, 1'b1, {block, 2'b00});
      for (int slot = 1; slot < 4; slot++) begin
        void'(push_write({block, 2'(slot)}));
      end
      core_wait(10);
      check_first_accesses($sformatf("second core reset %0d cycles after the first", trial));
      wait_snoops(400, "snoop after two core resets");
      fence(2000, "fence after two core resets");
      wait_sent(block, core_reset_rise, 2000, "block written at edge 4 after two core resets", cycles);
    end

    phase("core resets long enough for the restart acknowledge to arrive inside them");
    for (int trial = 0; trial < 8; trial++) begin
      block = base + BLOCK_BITS'(8500 + trial * 10);
      reset_core(30 + trial * 3, 1'b1, {block, 2'b00});
      for (int slot = 1; slot < 4; slot++) begin
        void'(push_write({block, 2'(slot)}));
      end
      core_wait(10);
      check_first_accesses($sformatf("core reset of %0d cycles", 30 + trial * 3));
      wait_snoops(400, "snoop after a long core reset");
      fence(2000, "fence after a long core reset");
      wait_sent(block, core_reset_rise, 2000, "block written at edge 4 after a long core reset", cycles);
    end
    drain_and_check("after the repeated core resets");

    // The core is in reset from edge 3 after the pin falls through edge 2 after
    // it rises. A clk_cfg edge falls on every other clk_core edge, so the pin is
    // moved on a chosen clk_cfg phase to put a register edge exactly at each
    // end of that span.
    phase("FLUSH written at the first and the last core edge of a core reset");
    wait_egress_quiet(40, 4000, "before the FLUSH inside a core reset");
    clear_errors();
    core_step_to_cfg(1'b1);
    fork
      reset_core(9);
      begin
        bit busy;
        wait (rst_core_n === 1'b0);
        flush_at_edge(core_reset_fall + 3, "FLUSH at edge 3 of a core reset", busy);
        if (busy !== 1'b0) begin
          fail("FLUSH_BUSY reads 1 after a FLUSH written at edge 3 after the core reset pin fell");
        end
        flush_at_edge(core_reset_fall + 11, "FLUSH at edge 2 after the core reset pin rose", busy);
        if (busy !== 1'b0) begin
          fail("FLUSH_BUSY reads 1 after a FLUSH written at edge 2 after the core reset pin rose");
        end
      end
    join
    core_wait(200);
    read_status(status);
    if (status[0] !== 1'b0) begin
      fail("FLUSH_BUSY set after FLUSH writes inside a core reset");
    end
    check_errors("FLUSH writes inside a core reset");
    flush(4000, "FLUSH after FLUSH writes inside a core reset");
    check_errors("FLUSH after FLUSH writes inside a core reset");
    clear_errors();

    // Taken at edge 2 after the pin falls, the FLUSH write has its effect, so
    // FLUSH_BUSY reads 1 at its response, but the pulse reaches the core only at
    // edges at which the core is in reset. The core never raises its own busy
    // level here, so this is the one case that shows the register's own flag.
    phase("FLUSH written at edge 2 of a core reset, so its pulse is lost");
    core_step_to_cfg(1'b0);
    fork
      reset_core(14);
      begin
        bit        busy;
        bit [31:0] status_in_reset;
        wait (rst_core_n === 1'b0);
        flush_at_edge(core_reset_fall + 2, "FLUSH at edge 2 of a core reset", busy);
        if (busy !== 1'b1) begin
          fail("FLUSH_BUSY reads 0 at the response of a FLUSH written at edge 2 of a core reset");
        end
        read_status(status_in_reset);
        if (rst_core_n !== 1'b0) begin
          fail("the core reset ended before FLUSH_BUSY was read, so the drop was not tested");
        end else if (status_in_reset[0] !== 1'b0) begin
          fail("FLUSH_BUSY still set during the core reset that dropped the FLUSH pulse");
        end
      end
    join
    core_wait(200);
    read_status(status);
    if (status[0] !== 1'b0) begin
      fail("FLUSH_BUSY set after a core reset that dropped the FLUSH pulse");
    end
    check_errors("FLUSH pulse lost in a core reset");
    flush(4000, "FLUSH after a core reset that dropped the FLUSH pulse");
    check_errors("FLUSH after a core reset that dropped the FLUSH pulse");
    clear_errors();

    // The sweep alone takes one cycle per set, so a reset that starts a few
    // cycles after the write response always meets the flush in progress.
    phase("core reset during a flush of partial blocks");
    credit_mode = CREDITS_PROMPT;
    for (int index = 0; index < 12; index++) begin
      push_block(base + BLOCK_BITS'(7000 + index * 3), 4'(random.range(1, 14)));
    end
    wait_writes(2000, "partial blocks before the flush cut by a core reset");
    core_wait(20);
    core_step_to_cfg(1'b1);
    begin
      bit busy;
      flush_at_edge(core_cycle + 2, "FLUSH cut by a core reset", busy);
      if (busy !== 1'b1) begin
        fail("FLUSH cut by a core reset: FLUSH_BUSY reads 0 at the FLUSH write's response");
      end
    end
    reset_core(6);
    core_wait(200);
    read_status(status);
    if (status[0] !== 1'b0) begin
      fail("FLUSH_BUSY set after a core reset during the flush");
    end
    check_errors("flush cut by a core reset");
    clear_errors();

    // Edge 3 after the pin rises is the first edge out of reset
    phase("FLUSH written at edge 3 after a core reset");
    core_step_to_cfg(1'b1);
    fork
      reset_core(6);
      begin
        bit busy;
        wait (rst_core_n === 1'b0);
        wait (rst_core_n === 1'b1);
        flush_at_edge(core_reset_rise + 3, "FLUSH at edge 3 after a core reset", busy);
        if (busy !== 1'b1) begin
          fail("FLUSH_BUSY reads 0 at the response of a FLUSH written at edge 3 after the core reset");
        end
        wait_flush_done(4000, "FLUSH at edge 3 after a core reset");
      end
    join
    check_errors("FLUSH at edge 3 after a core reset");
    clear_errors();

    drain_and_check("reset_core end");
    check_errors("reset_core end");
  endtask

  // Register reset run
  task automatic test_reset_cfg();
    block_t    base;
    bit        write_accepted;
    bit        read_accepted;
    longint    write_edge;
    longint    read_edge;
    longint    address_edge;
    longint    data_edge;
    longint    lines_before;
    bit [31:0] status;

    start_run();
    base = random_block();
    cfg_write(REG_CTRL, 32'h0);
    cfg_write(REG_AGE_LIMIT, 32'd5);
    cfg_write(REG_AGE_PRESCALE, 32'd100);
    cfg_write(REG_IRQ_ENABLE, 32'h3f);

    phase("partial blocks gathering and a flush held by missing credits");
    for (int index = 0; index < 12; index++) begin
      push_block(base + BLOCK_BITS'(index * 5), 4'(random.range(1, 14)));
    end
    wait_writes(1000, "partial blocks");
    exhaust_credits(base + 200);
    for (int index = 0; index < 8; index++) begin
      push_block(base + BLOCK_BITS'(300 + index));
    end
    wait_writes(1000, "blocks to fill the FIFO");
    core_wait(100);
    cfg_write(REG_CTRL, 32'h2);

    phase("register reset in mid-traffic, with a write and a read held through it");
    for (int index = 0; index < 40; index++) begin
      push_block(base + BLOCK_BITS'(400 + index));
    end
    for (int index = 0; index < 20; index++) begin
      push_snoop({base + BLOCK_BITS'(index * 5), 2'(index % 4)});
    end
    lines_before = lines_accepted;
    cfg_step();
    rst_cfg_n = 1'b0;
    cfg_reset_fall = cfg_cycle;
    cfg_awvalid = 1'b1;
    cfg_awaddr = REG_AGE_LIMIT;
    cfg_wvalid = 1'b1;
    cfg_wdata = 32'd1;
    cfg_wstrb = 4'hf;
    cfg_arvalid = 1'b1;
    cfg_araddr = REG_IRQ_ENABLE;
    repeat (6) cfg_step();
    rst_cfg_n = 1'b1;
    cfg_reset_rise = cfg_cycle;
    registers.reset();
    write_accepted = 1'b0;
    read_accepted = 1'b0;
    address_edge = 0;
    data_edge = 0;
    for (int count = 0; count < 20 && !(write_accepted && read_accepted); count++) begin
      #0.01;
      if (cfg_awvalid && cfg_awready === 1'b1) begin
        address_edge = cfg_cycle + 1 - cfg_reset_rise;
      end
      if (cfg_wvalid && cfg_wready === 1'b1) begin
        data_edge = cfg_cycle + 1 - cfg_reset_rise;
      end
      if (!write_accepted && address_edge > 0 && data_edge > 0) begin
        write_accepted = 1'b1;
        write_edge = address_edge > data_edge ? address_edge : data_edge;
        void'(registers.write(REG_AGE_LIMIT, 32'd1, 4'hf));
      end
      if (!read_accepted && cfg_arready === 1'b1) begin
        read_accepted = 1'b1;
        read_edge = cfg_cycle + 1 - cfg_reset_rise;
      end
      cfg_step();
      if (address_edge > 0) begin
        cfg_awvalid = 1'b0;
      end
      if (data_edge > 0) begin
        cfg_wvalid = 1'b0;
      end
      if (read_accepted) begin
        cfg_arvalid = 1'b0;
      end
      if (write_accepted && write_edge == cfg_cycle - cfg_reset_rise && cfg_bvalid !== 1'b1) begin
        fail("no write response at edge 1 after the first write after the register reset");
      end
      if (read_accepted && read_edge == cfg_cycle - cfg_reset_rise) begin
        if (cfg_rvalid !== 1'b1 || cfg_rdata !== 32'h0) begin
          fail($sformatf("first read after the register reset returned %b/%h, expected IRQ_ENABLE 0",
                         cfg_rvalid, cfg_rdata));
        end
      end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    if (!write_accepted || write_edge != 3 || !read_accepted || read_edge != 3) begin
      fail($sformatf("first register write at edge %0d and read at edge %0d after the pin rose, expected 3",
                     write_edge, read_edge));
    end
    phase($sformatf("first write and read after the register reset at edges %0d and %0d", write_edge,
                    read_edge));
    registers.errors_maybe = '1;
    check_all_registers("after the register reset");
    read_status(status);
    if (status[0] !== 1'b1) begin
      fail("FLUSH_BUSY no longer shows the flush after the register reset");
    end
    release_credits();
    credit_mode = CREDITS_RANDOM;
    if (lines_accepted == lines_before) begin
      fail("the write port stopped during the register reset");
    end

    phase("flush goes on through the register reset");
    begin
      int count;
      count = 0;
      do begin
        read_status(status);
        count++;
      end while (status[0] && count < 800);
      if (status[0]) begin
        fail("FLUSH_BUSY did not fall after the register reset");
      end
    end
    registers.errors_maybe = '0;
    registers.errors[ERR_FLUSH_DONE] = 1'b1;
    cfg_check(REG_ERR_STATUS);

    phase("the core works with the registers' new values");
    cfg_write(REG_AGE_PRESCALE, 32'd32);
    age_case(1, 32, "aging after the register reset");

    drain_and_check("reset_cfg end");
    check_errors("reset_cfg end");
  endtask

  // Media reset run
  task automatic test_reset_media();
    block_t base;
    block_t block;
    bit [31:0] status;

    start_run();
    cfg_write(REG_CTRL, 32'h0);
    base = random_block();

    phase("partial blocks gathering, full blocks behind held credits, a fence pending");
    for (int index = 0; index < 10; index++) begin
      push_block(base + BLOCK_BITS'(index * 3), 4'(random.range(1, 14)));
    end
    wait_writes(1000, "partial blocks");
    for (int index = 0; index < 10; index++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (memory.written({base + BLOCK_BITS'(index * 3), 2'(slot)})) begin
          memory.require({base + BLOCK_BITS'(index * 3), 2'(slot)});
        end
      end
    end
    exhaust_credits(base + 100);
    for (int index = 0; index < 12; index++) begin
      push_block(base + BLOCK_BITS'(200 + index));
    end
    core_wait(300);
    fence_request = 1'b1;
    core_wait(40);
    release_credits();
    credit_mode = CREDITS_RANDOM;
    wait_until_egress(2000, "egress before the media reset");

    phase("media reset in mid-block, with a credit at edge 3 after it");
    media_step();
    rst_media_n = 1'b0;
    media_reset_fall = media_cycle;
    note_media_reset();
    repeat (5) media_step();
    rst_media_n = 1'b1;
    media_reset_rise = media_cycle;
    credit_at_cycle = media_cycle + 2;
    memory.allow_drop();
    core_wait(80);
    memory.allow_drop();
    registers.errors[ERR_MEDIA_RESET] = 1'b1;
    begin
      int count;
      count = 0;
      while (fence_pending && count < 2000) begin
        @(negedge clk_core);
        count++;
      end
    end
    if (fence_pending) begin
      fail("the fence pending at the media reset did not complete");
    end else if (fence_last_error !== 1'b1) begin
      fail("the fence pending at the media reset completed without error");
    end
    check_errors("media reset with a credit at edge 3");
    clear_errors();

    phase("a block written after the reset is sent, and the next fence has no error");
    block = base + BLOCK_BITS'(900);
    push_block(block);
    wait_writes(4000, "block after the media reset");
    begin
      longint cycles;
      wait_sent(block, 0, 2000, "block after the media reset", cycles);
    end
    fence(4000, "fence after the media reset");

    phase("media reset after a good fence with nothing published, then a fence without error");
    wait_egress_quiet(40, 4000, "before the idle media reset");
    reset_media(4);
    core_wait(60);
    registers.errors[ERR_MEDIA_RESET] = 1'b1;
    check_errors("idle media reset");
    clear_errors();
    fence(2000, "fence after the idle media reset");
    if (fence_last_error !== 1'b0) begin
      fail("a fence after a media reset with nothing published since the last fence reported an error");
    end

    phase("media reset after a block was sent, then the next fence reports it");
    block = base + BLOCK_BITS'(950);
    push_block(block);
    wait_writes(1000, "block before the second media reset");
    begin
      longint cycles;
      wait_sent(block, 0, 2000, "block before the second media reset", cycles);
    end
    wait_egress_quiet(40, 4000, "before the second media reset");
    reset_media(4);
    core_wait(60);
    registers.errors[ERR_MEDIA_RESET] = 1'b1;
    check_errors("media reset after a sent block");
    clear_errors();
    fence(2000, "fence after the second media reset");
    if (fence_last_error !== 1'b1) begin
      fail("the first fence after a media reset that followed a sent block completed without error");
    end
    fence(2000, "second fence after the media reset");

    phase("media reset while blocks are read out");
    for (int round = 0; round < 3; round++) begin
      credit_mode = CREDITS_PROMPT;
      for (int index = 0; index < 24; index++) begin
        push_block(base + BLOCK_BITS'(1000 + round * 100 + index));
      end
      wait_until_accepted(next_sequence - 40, 2000, "stream before the media reset");
      core_wait(int'(random.below(8)));
      reset_media(3 + round);
      core_wait(60);
      memory.allow_drop();
      wait_writes(4000, "stream after the media reset");
      core_wait(100);
      memory.allow_drop();
      registers.errors[ERR_MEDIA_RESET] = 1'b1;
      fence(4000, "fence after a media reset in mid-read-out");
      if (fence_last_error !== 1'b1) begin
        fail("the fence after a media reset in a stream completed without error");
      end
      fence(4000, "second fence after a media reset in mid-read-out");
    end
    check_errors("media resets in mid-read-out");
    clear_errors();

    // The sweep starts after the fence is accepted and visits one set per
    // cycle. A fence that completes n cycles after acceptance has not reached
    // set n, so the blocks from set n up must keep gathering.
    phase("fence completed by a media reset early in its sweep, one partial block in every set");
    credit_mode = CREDITS_PROMPT;
    wait_egress_quiet(40, 4000, "before the fence cut short");
    begin
      line_t  lines[SETS];
      longint accepted;
      longint completed;
      int     reached;
      int     kept;
      longint hits_before;
      for (int set = 0; set < SETS; set++) begin
        if (set_reachable[set]) begin
          lines[set] = {block_in_set(set, random_block()), 2'(random.below(4))};
          void'(push_write(lines[set]));
        end
      end
      wait_writes(400, "one partial block in every set");
      core_wait(40);
      memory.allow_drop();
      media_step();
      rst_media_n = 1'b0;
      media_reset_fall = media_cycle;
      note_media_reset();
      fence_request = 1'b1;
      while (fence_request) begin
        @(negedge clk_core);
      end
      accepted = fence_accept_cycle;
      fence_hit_by_media_reset = 1'b1;
      media_step();
      rst_media_n = 1'b1;
      media_reset_rise = media_cycle;
      while (fence_pending && core_cycle - accepted < 400) begin
        @(negedge clk_core);
      end
      completed = core_cycle;
      if (fence_pending) begin
        fail("the fence pending at the media reset did not complete");
      end else if (fence_last_error !== 1'b1) begin
        fail("the fence pending at the media reset completed without error");
      end
      reached = int'(completed - accepted);
      core_wait(600);
      kept = 0;
      hits_before = snoop_hits;
      for (int set = reached; set < SETS; set++) begin
        if (!set_reachable[set]) begin
          continue;
        end
        if (block_sent_at.exists(lines[set][LINE_BITS-1:2])) begin
          fail($sformatf("set %0d: partial block %h sent, though the fence completed %0d cycles after acceptance",
                         set, lines[set][LINE_BITS-1:2], reached));
        end
        push_snoop(lines[set]);
        kept++;
      end
      wait_snoops(2000, "snoops of the blocks past the sweep");
      phase($sformatf("fence done %0d cycles after acceptance, %0d blocks past the sweep", reached, kept));
      if (kept == 0) begin
        fail("the fence completed after its sweep could have ended, so nothing was tested");
      end else if (snoop_hits - hits_before != kept) begin
        fail($sformatf("%0d of %0d blocks past the sweep still hit after the fence", snoop_hits - hits_before,
                       kept));
      end
      registers.errors[ERR_MEDIA_RESET] = 1'b1;
      check_errors("fence cut short by a media reset");
      clear_errors();
    end

    phase("gathering blocks kept through the media resets are sent");
    drain_and_check("gathering blocks kept through the media resets");
    check_errors("gathering blocks kept through the media resets");

    // A block written while a fence waits for credits is read out under that
    // fence when the sweep reaches its set after its allocation. A media reset
    // drops it with the fence, which reports only the lines accepted up to its
    // acceptance, so the next fence must report the block.
    phase("a block written while a fence waits, dropped by a media reset: the next fence reports it");
    wait_egress_quiet(40, 4000, "before the fence held by credits");
    begin
      block_t younger;
      younger = block_in_set(reachable_set(SETS - 4), random_block());
      exhaust_credits(base + BLOCK_BITS'(3000));
      push_block(base + BLOCK_BITS'(3100));
      wait_writes(1000, "the block before the held fence");
      core_wait(100);
      fence_request = 1'b1;
      while (fence_request) begin
        @(negedge clk_core);
      end
      push_block(younger);
      wait_writes(1000, "the block written while the fence waits");
      core_wait(100);
      read_status(status);
      if (!fence_pending) begin
        fail("the fence completed with the credits held");
      end else if (status[11:8] != 2) begin
        fail($sformatf("STATUS.FIFO_BLOCKS reads %0d, expected the blocks written before and after the fence",
                       status[11:8]));
      end
      reset_media(4);
      core_wait(80);
      memory.allow_drop();
      begin
        int count;
        count = 0;
        while (fence_pending && count < 2000) begin
          @(negedge clk_core);
          count++;
        end
      end
      if (fence_pending) begin
        fail("the fence pending at the media reset did not complete");
      end else if (fence_last_error !== 1'b1) begin
        fail("the fence pending at the media reset completed without error");
      end
      registers.errors[ERR_MEDIA_RESET] = 1'b1;
      check_errors("media reset with a block written after the pending fence");
      clear_errors();
      release_credits();
      loss_state = 1;
      fence(4000, "fence after the failed fence");
      if (fence_last_error !== 1'b1) begin
        fail("the fence after the failed one completed without error, though the block written while that fence was pending was dropped");
      end
      fence(4000, "fence after the one that reported the dropped block");
      if (fence_last_error !== 1'b0) begin
        fail("the second fence after the failed one completed with an error");
      end
      check_errors("fences after the media reset");
      clear_errors();
    end

    drain_and_check("reset_media end");
    check_errors("reset_media end");
  endtask

  // Fence error run
  // The three ways for a fence to fail
  localparam int FAIL_MEDIA_PENDING = 0;
  localparam int FAIL_MEDIA_LOSS    = 1;
  localparam int FAIL_PARITY        = 2;

  string  failure_names[3] = '{"media reset with the fence pending", "media reset with lines lost before the fence",
                               "tag parity error with the fence pending"};
  block_t parity_trigger;
  longint parity_push_cycle;
  longint parity_latency = -1;
  int     fence_error_phases[2] = '{0, 0};

  // Hold a fence behind the credits of the blocks sent before it
  task automatic hold_fence(block_t base, string what);
    exhaust_credits(base);
    push_block(base + 20);
    wait_writes(1000, what);
    core_wait(100);
    fence_request = 1'b1;
    core_wait(100);
    if (fence_request || !fence_pending) begin
      fail($sformatf("%s: fence not held by the missing credits", what));
    end
  endtask

  // Prepare a fence that the next step makes fail
  task automatic arm_fence_failure(int kind, block_t base, string what);
    longint cycles;
    int     set;
    block_t injected;
    case (kind)
      FAIL_MEDIA_PENDING: begin
        hold_fence(base, what);
      end
      FAIL_MEDIA_LOSS: begin
        credit_mode = CREDITS_PROMPT;
        push_block(base);
        wait_writes(1000, what);
        wait_sent(base, 0, 2000, what, cycles);
        wait_egress_quiet(40, 4000, what);
        reset_media(4);
        core_wait(60);
        registers.errors[ERR_MEDIA_RESET] = 1'b1;
      end
      default: begin
        hold_fence(base, what);
        set = reachable_set(int'(random.below(SETS)));
        injected = block_in_set(set, random_block());
        parity_trigger = block_in_set(set, injected + 1);
        cfg_write(REG_CTRL, 32'h4);
        void'(push_write({injected, 2'b00}));
        wait_writes(100, what);
        core_wait(10);
        cfg_write(REG_CTRL, 32'h0);
        core_wait(10);
      end
    endcase
  endtask

  // Make the fence fail. The trigger write of a parity error is placed on a
  // chosen clk_cfg phase, so that both register edges after the done pulse
  // are reached.
  task automatic fire_fence_failure(int kind, bit cfg_phase);
    case (kind)
      FAIL_MEDIA_PENDING: begin
        reset_media(4);
      end
      FAIL_MEDIA_LOSS: begin
        fence_request = 1'b1;
      end
      default: begin
        fatal_expected = 1'b1;
        core_step_to_cfg(cfg_phase);
        void'(push_write({parity_trigger, 2'b01}));
        parity_push_cycle = core_cycle;
      end
    endcase
  endtask

  // Wait for the failed fence and return the clk_core edge at which
  // FENCE_ERROR is due
  task automatic await_fence_error(longint done_before, string what, output longint set_edge);
    int count;
    set_edge = -1;
    count = 0;
    while (fences_done == done_before && count < 4000) begin
      core_step();
      count++;
    end
    if (fences_done == done_before) begin
      fail($sformatf("%s: fence not done", what));
      fence_request = 1'b0;
      fence_pending = 1'b0;
      return;
    end
    if (fence_last_error !== 1'b1) begin
      fail($sformatf("%s: fence done without host_fence_error", what));
      return;
    end
    if (fence_error_done != core_cycle) begin
      fail($sformatf("%s: done pulse at core edge %0d went by before the test saw it", what, fence_error_done));
      return;
    end
    set_edge = fence_error_edge;
    fence_error_phases[set_edge - core_cycle - 2]++;
    if (fatal_expected) begin
      if (parity_latency >= 0 && core_cycle - parity_push_cycle != parity_latency) begin
        fail($sformatf("%s: done pulse %0d core cycles after the trigger write was queued, %0d before", what,
                       core_cycle - parity_push_cycle, parity_latency));
      end
      parity_latency = core_cycle - parity_push_cycle;
    end
    phase($sformatf("%s: done pulse from core edge %0d, FENCE_ERROR due at core edge %0d", what, core_cycle, set_edge));
  endtask

  // Collect what each failure leaves behind
  task automatic settle_fence_failure(int kind, bit recorded);
    core_wait(40);
    memory.allow_drop();
    case (kind)
      FAIL_MEDIA_PENDING: begin
        credit_mode = CREDITS_PROMPT;
        if (recorded) begin
          registers.errors[ERR_MEDIA_RESET] = 1'b1;
        end
      end
      FAIL_PARITY: begin
        fatal_settled = 1'b1;
        responses_forbidden = 1'b1;
        if (recorded) begin
          registers.errors[ERR_TAG_PARITY] = 1'b1;
        end
      end
      default: begin
      end
    endcase
  endtask

  // Bring the credits home, and leave the fatal state with a core reset
  task automatic recover_fence_failure(int kind);
    release_credits();
    if (kind == FAIL_PARITY) begin
      core_wait(300);
      memory.allow_drop();
      reset_core(6);
      core_wait(40);
    end
  endtask

  // Present a W1C write of FENCE_ERROR and a read of ERR_STATUS so that both
  // are taken at clk_core edge `take_edge`, which must be a clk_cfg edge
  task automatic clear_and_read_at(longint take_edge, string what, output bit [31:0] value);
    bit [1:0] expected;
    value = '0;
    while (core_cycle < take_edge - 1) begin
      core_step();
    end
    if (core_cycle != take_edge - 1 || clk_cfg !== 1'b0) begin
      fail($sformatf("%s: access cannot be taken at core edge %0d (now %0d, clk_cfg %b)", what, take_edge,
                     core_cycle + 1, clk_cfg));
      return;
    end
    cfg_awvalid = 1'b1;
    cfg_awaddr = REG_ERR_STATUS;
    cfg_wvalid = 1'b1;
    cfg_wdata = 32'h20;
    cfg_wstrb = 4'hf;
    cfg_arvalid = 1'b1;
    cfg_araddr = REG_ERR_STATUS;
    #0.01;
    if (cfg_awready !== 1'b1 || cfg_wready !== 1'b1 || cfg_arready !== 1'b1) begin
      fail($sformatf("%s: register port not ready for the access at core edge %0d", what, take_edge));
    end
    expected = registers.write(REG_ERR_STATUS, 32'h20, 4'hf);
    cfg_step();
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_awaddr = 'x;
    cfg_wdata = 'x;
    cfg_wstrb = 'x;
    cfg_araddr = 'x;
    if (cfg_bvalid !== 1'b1 || cfg_rvalid !== 1'b1 || cfg_bresp !== expected || cfg_rresp !== 2'b00) begin
      fail($sformatf("%s: access at core edge %0d answered bvalid %b rvalid %b", what, take_edge, cfg_bvalid,
                     cfg_rvalid));
    end
    value = cfg_rdata;
  endtask

  task automatic check_irq_trace(longint from, longint to, bit expected, string what);
    for (longint cycle = from; cycle <= to; cycle++) begin
      if (!irq_trace.exists(cycle) || irq_trace[cycle] !== expected) begin
        fail($sformatf("%s: cfg_irq is not %b after core edge %0d", what, expected, cycle));
      end
    end
  endtask

  task automatic read_fence_error(bit expected, string what);
    bit [31:0] data;
    bit [1:0]  response;
    cfg_read(REG_ERR_STATUS, data, response);
    if (data[ERR_FENCE_ERROR] !== expected) begin
      fail($sformatf("%s: FENCE_ERROR reads %b, expected %b", what, data[ERR_FENCE_ERROR], expected));
    end
  endtask

  // Reset the registers alone
  task automatic reset_registers(int cycles);
    cfg_step();
    rst_cfg_n = 1'b0;
    cfg_reset_fall = cfg_cycle;
    repeat (cycles) cfg_step();
    rst_cfg_n = 1'b1;
    cfg_reset_rise = cfg_cycle;
    registers.reset();
    repeat (4) cfg_step();
  endtask

  // Fence that must leave FENCE_ERROR clear
  task automatic good_fence(string what);
    fence(4000, what);
    core_wait(10);
    clear_errors();
    cfg_write(REG_IRQ_ENABLE, 32'h20);
    fence(4000, what);
    if (fence_last_error !== 1'b0) begin
      fail($sformatf("%s: fence done with host_fence_error", what));
    end
    core_wait(10);
    cfg_check(REG_ERR_STATUS);
    check_irq(1'b0, what);
  endtask

  // A parity failure has a fixed delay from the trigger write to the done
  // pulse, so a core reset can be placed at an edge after the pulse. The reset
  // reaches the logic at done edge + start and lasts `cycles` edges, and the
  // register edge comes 2 or 3 edges after the pulse.
  task automatic parity_core_reset_trial(block_t base, int start, int cycles, int register_delay, bit expected);
    string  what;
    longint done_edge;
    bit     level;

    what = $sformatf("core reset from edge %0d after a failed fence's done pulse, FENCE_ERROR due at edge %0d", start,
                     register_delay);
    phase(what);
    arm_fence_failure(FAIL_PARITY, base, what);
    registers.errors_maybe[ERR_TAG_PARITY] = 1'b1;
    level = (register_delay == 2) ^ parity_latency[0];
    fire_fence_failure(FAIL_PARITY, level);
    done_edge = parity_push_cycle + parity_latency;
    if (core_cycle > done_edge + start - 4) begin
      fail($sformatf("%s: the reset pin cannot fall in time", what));
    end
    while (core_cycle < done_edge + start - 4) begin
      core_step();
    end
    reset_core(cycles);
    core_wait(20);
    if (fence_error_done != done_edge || fence_error_edge >= 0 && fence_error_edge - done_edge != register_delay) begin
      fail($sformatf("%s: done pulse from core edge %0d, expected %0d", what, fence_error_done, done_edge));
    end else if (fence_error_recorded !== expected) begin
      fail($sformatf("%s: the reset did not meet the event as planned", what));
    end
    read_fence_error(expected, what);
    cfg_check(REG_ERR_STATUS);
    memory.allow_drop();
    recover_fence_failure(FAIL_PARITY);
    clear_errors();
  endtask

  task automatic fence_error_case(int kind, block_t base);
    string     name;
    string     what;
    longint    done_before;
    longint    set_edge;
    bit [31:0] value;

    name = failure_names[kind];

    // Bit set at its edge, and a clearing write at that edge leaves it set
    what = $sformatf("%s, W1C at the setting edge", name);
    phase(what);
    cfg_write(REG_IRQ_ENABLE, 32'h0);
    arm_fence_failure(kind, base, what);
    done_before = fences_done;
    fire_fence_failure(kind, 1'b0);
    await_fence_error(done_before, what, set_edge);
    if (set_edge >= 0) begin
      clear_and_read_at(set_edge, what, value);
      if (value[ERR_FENCE_ERROR] !== 1'b0) begin
        fail($sformatf("%s: FENCE_ERROR reads 1 at core edge %0d, before the edge at which it is due", what, set_edge));
      end
      core_wait(8);
      check_irq_trace(set_edge - 1, set_edge + 6, 1'b0, $sformatf("%s, IRQ_ENABLE bit 5 clear", what));
      read_fence_error(1'b1, $sformatf("%s, after a W1C taken at the setting edge", what));
    end
    settle_fence_failure(kind, 1'b1);
    cfg_check(REG_ERR_STATUS);
    cfg_write(REG_ERR_STATUS, 32'h20);
    read_fence_error(1'b0, $sformatf("%s, after W1C", what));
    cfg_check(REG_ERR_STATUS);
    recover_fence_failure(kind);

    // Bit set at its edge and not again, seen on cfg_irq for one clk_cfg cycle
    what = $sformatf("%s, W1C at the next clk_cfg edge", name);
    phase(what);
    cfg_write(REG_IRQ_ENABLE, 32'h20);
    arm_fence_failure(kind, base + 100, what);
    done_before = fences_done;
    fire_fence_failure(kind, 1'b1);
    await_fence_error(done_before, what, set_edge);
    if (set_edge >= 0) begin
      clear_and_read_at(set_edge + 2, what, value);
      if (value[ERR_FENCE_ERROR] !== 1'b1) begin
        fail($sformatf("%s: FENCE_ERROR not set at core edge %0d, where it is due", what, set_edge));
      end
      core_wait(8);
      check_irq_trace(set_edge - 1, set_edge + 1, 1'b0, $sformatf("%s, before the bit", what));
      check_irq_trace(set_edge + 2, set_edge + 3, 1'b1, $sformatf("%s, with the bit", what));
      check_irq_trace(set_edge + 4, set_edge + 6, 1'b0, $sformatf("%s, after the bit was cleared", what));
      read_fence_error(1'b0, $sformatf("%s, after a W1C taken one clk_cfg edge after the setting edge", what));
    end
    settle_fence_failure(kind, 1'b1);
    cfg_check(REG_ERR_STATUS);
    recover_fence_failure(kind);

    // Interrupt enables, and a reset of each domain with the bit set
    what = $sformatf("%s, resets with the bit set", name);
    phase(what);
    arm_fence_failure(kind, base + 200, what);
    done_before = fences_done;
    fire_fence_failure(kind, 1'b0);
    await_fence_error(done_before, what, set_edge);
    settle_fence_failure(kind, 1'b1);
    cfg_check(REG_ERR_STATUS);
    cfg_write(REG_ERR_STATUS, 32'h1f);
    cfg_write(REG_IRQ_ENABLE, 32'h1f);
    check_irq(1'b0, $sformatf("%s, every other bit enabled", what));
    cfg_write(REG_IRQ_ENABLE, 32'h20);
    check_irq(1'b1, $sformatf("%s, IRQ_ENABLE bit 5 set", what));
    cfg_write(REG_IRQ_ENABLE, 32'h0);
    check_irq(1'b0, $sformatf("%s, IRQ_ENABLE clear", what));
    cfg_write(REG_IRQ_ENABLE, 32'h3f);
    check_irq(1'b1, $sformatf("%s, every bit enabled", what));
    cfg_write(REG_IRQ_ENABLE, 32'h20);
    cfg_check(REG_ERR_STATUS);
    recover_fence_failure(kind);

    phase($sformatf("%s: core reset alone", what));
    reset_core(6);
    core_wait(40);
    read_fence_error(1'b1, $sformatf("%s, after a core reset", what));
    cfg_check(REG_ERR_STATUS);
    check_irq(1'b1, $sformatf("%s, after a core reset", what));

    phase($sformatf("%s: media reset alone", what));
    wait_egress_quiet(40, 4000, what);
    reset_media(4);
    core_wait(60);
    memory.allow_drop();
    registers.errors[ERR_MEDIA_RESET] = 1'b1;
    read_fence_error(1'b1, $sformatf("%s, after a media reset", what));
    cfg_check(REG_ERR_STATUS);
    check_irq(1'b1, $sformatf("%s, after a media reset", what));

    phase($sformatf("%s: register reset alone", what));
    reset_registers(5);
    read_fence_error(1'b0, $sformatf("%s, after a register reset", what));
    cfg_check(REG_ERR_STATUS);
    cfg_check(REG_IRQ_ENABLE);
    check_irq(1'b0, $sformatf("%s, after a register reset", what));
    cfg_write(REG_CTRL, 32'h0);
    cfg_write(REG_IRQ_ENABLE, 32'h20);
    check_irq(1'b0, $sformatf("%s, IRQ_ENABLE bit 5 set again after a register reset", what));
    good_fence($sformatf("%s, fence after the resets", what));

    // A failure while the registers are in reset is not recorded
    what = $sformatf("%s, during a register reset", name);
    phase(what);
    arm_fence_failure(kind, base + 300, what);
    cfg_step();
    rst_cfg_n = 1'b0;
    cfg_reset_fall = cfg_cycle;
    repeat (4) cfg_step();
    done_before = fences_done;
    fire_fence_failure(kind, 1'b1);
    await_fence_error(done_before, what, set_edge);
    core_wait(10);
    if (set_edge >= 0 && fence_error_recorded) begin
      fail($sformatf("%s: FENCE_ERROR was due at core edge %0d, outside the register reset", what, set_edge));
    end
    cfg_step();
    rst_cfg_n = 1'b1;
    cfg_reset_rise = cfg_cycle;
    registers.reset();
    repeat (4) cfg_step();
    settle_fence_failure(kind, 1'b0);
    read_fence_error(1'b0, $sformatf("%s, after the register reset", what));
    cfg_check(REG_ERR_STATUS);
    check_irq(1'b0, $sformatf("%s, after the register reset", what));
    cfg_write(REG_CTRL, 32'h0);
    recover_fence_failure(kind);

    good_fence($sformatf("%s, fence without error", name));
  endtask

  task automatic test_fence_error();
    block_t base;

    power_on();
    cfg_check(REG_ID);
    cfg_write(REG_CTRL, 32'h0);
    cfg_write(REG_IRQ_ENABLE, 32'h20);

    phase("first fence after power-up, without error");
    fence(400, "first fence");
    if (fence_last_error !== 1'b0) begin
      fail("the first fence after power-up completed with host_fence_error");
    end
    core_wait(10);
    cfg_check(REG_ERR_STATUS);
    check_irq(1'b0, "first fence after power-up");
    clear_errors();
    registers.errors_maybe = '0;

    base = random_block();
    for (int kind = FAIL_MEDIA_PENDING; kind <= FAIL_PARITY; kind++) begin
      fence_error_case(kind, base + BLOCK_BITS'(kind * 1000));
    end

    // A core reset cuts the event short, and the bit is set only where a
    // clk_cfg edge sampled the event before the reset reached it
    parity_core_reset_trial(base + 4000, 2, 6, 2, 1'b1);
    parity_core_reset_trial(base + 4100, 2, 6, 3, 1'b0);
    parity_core_reset_trial(base + 4200, 1, 6, 2, 1'b0);
    parity_core_reset_trial(base + 4300, 1, 1, 3, 1'b0);

    phase($sformatf("FENCE_ERROR set 2 core edges after the done pulse %0d times, 3 edges after it %0d times",
                    fence_error_phases[0], fence_error_phases[1]));
    if (fence_error_phases[0] == 0 || fence_error_phases[1] == 0) begin
      fail("FENCE_ERROR was not set on both clk_cfg phases after a done pulse");
    end

    drain_and_check("fence_error end");
    check_errors("fence_error end");
  endtask

  // Fresh bench
  // Every variable that the agents and tests carry from step to step is set
  // here to its start value, so that a test later in a list runs exactly as
  // it does alone. A new variable of that kind needs its line here.
  function automatic void clear_bench();
    // Inputs of the block, with every reset asserted
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_media_n = 1'b0;
    host_wr_valid = 1'b0;
    host_wr_addr = '0;
    host_wr_data = '0;
    host_wr_last = 1'b0;
    host_snp_valid = 1'b0;
    host_snp_addr = '0;
    host_snp_id = '0;
    host_fence_valid = 1'b0;
    media_cr_valid = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b1;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Totals, cycle counts and reset windows
    lines_accepted = 0;
    snoops_answered = 0;
    egress_blocks = 0;
    core_cycle = 0;
    media_cycle = 0;
    cfg_cycle = 0;
    core_reset_fall = -1;
    core_reset_rise = 0;
    media_reset_fall = -1;
    media_reset_rise = 0;
    cfg_reset_fall = -1;
    cfg_reset_rise = 0;

    // Write driver
    write_queue.delete();
    next_sequence = 1;
    write_beat = 1'b0;
    presenting_last = 0;
    last_line_cycle = 0;
    first_beat_cycle = 0;
    first_write_wanted = 1'b0;
    first_write_cycle = 0;

    // Snoop driver and response monitor
    snoop_queue.delete();
    snoops_pending.delete();
    next_snoop_id = 8'h0;
    response_second = 1'b0;
    response_line = '0;
    response_sequence = 0;
    response_id = '0;
    snoop_hits = 0;
    latency_total = 0;
    latency_count = 0;
    latency_max = 0;
    quiet_latency_max = 0;
    after_accept_cycle = 0;
    responses_forbidden = 1'b0;
    first_snoop_wanted = 1'b0;
    first_snoop_cycle = 0;

    // Fence driver and monitor
    fence_request = 1'b0;
    fence_pending = 1'b0;
    fence_limit = 0;
    fence_accept_cycle = 0;
    fences_done = 0;
    fence_last_error = 1'b0;
    loss_state = 0;
    loss_ambiguous = 1'b0;
    fence_hit_by_media_reset = 1'b0;
    blocks_at_clean = 0;
    lines_at_clean = 0;
    fatal_expected = 1'b0;
    fatal_settled = 1'b0;
    first_fence_wanted = 1'b0;
    first_fence_cycle = 0;
    fence_error_done = -1;
    fence_error_edge = -1;
    fence_error_cut = 1'b0;
    fence_error_recorded = 1'b0;
    irq_trace.delete();

    // Media agent
    credit_mode = CREDITS_RANDOM;
    credits_due.delete();
    credits_extra = 0;
    credits_release = 0;
    egress_in_block = 1'b0;
    egress_addr = '0;
    egress_mask = '0;
    egress_slot = 0;
    egress_beat = 1'b0;
    egress_sequence = '{default: 0};
    block_starts.delete();
    last_egress_cycle = 0;
    last_egress_core_cycle = 0;
    egress_log_addr.delete();
    block_sent_at.delete();
    egress_start_time = 0.0;
    core_reset_cutoff = 0.0;
    credit_at_cycle = -1;
    egress_fields_known = 1'b0;
    egress_fields = '0;

    // Test bookkeeping
    flush_accept_cycle = 0;
    parity_trigger = '0;
    parity_push_cycle = 0;
    parity_latency = -1;
    fence_error_phases = '{0, 0};
  endfunction

  // Models and settings that come from the seed and the test's name
  function automatic void start_bench();
    random = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()));
    memory = new();
    find_reachable_sets();
    credits = new(MEDIA_CREDITS);
    registers = new();
    media_offset_ns = 0.1 + real'(random.below(900)) / 1000.0;
    begin
      int offset_ps;
      if ($value$plusargs("media_offset_ps=%d", offset_ps)) begin
        media_offset_ns = real'(offset_ps) / 1000.0;
      end
    end
    cycle_limit = 60000;
  endfunction

  // Run selection
  initial begin
    int failures_before;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    begin
      int period_ps;
      period_ps = int'(period_ns * 1000.0);
      core_high_ns = real'(period_ps / 2) / 1000.0;
      core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    end

    // Split the list of tests
    begin
      int start;
      start = 0;
      for (int index = 0; index <= run_name.len(); index++) begin
        if (index == run_name.len() || run_name.getc(index) == ",") begin
          test_names.push_back(run_name.substr(start, index - 1));
          start = index + 1;
        end
      end
    end

    foreach (test_names[index]) begin
      // Stop the clocks of the test before, then power up again
      if (index > 0) begin
        if (failures == failures_before) begin
          report_test();
        end else begin
          phase($sformatf("%0d checks failed", failures - failures_before));
        end
        stop_clocks();
      end
      failures_before = failures;
      test_name = test_names[index];
      clear_bench();
      start_bench();
      $display("[%0t] %s: seed %0d, clk_core %0.3f ns, clk_media offset %0.3f ns", $time, test_name, seed,
               period_ns, media_offset_ns);

      // Run the test as a process of its own. Inlined into this loop, the
      // tests take the C++ compiler several times longer to build.
      fork
        case (test_name)
          "workload": test_workload();
          "snoop": test_snoop();
          "fence_flush": test_fence_flush();
          "age": test_age();
          "conflict": test_conflict();
          "stride": test_stride();
          "regs": test_regs();
          "errors": test_errors();
          "reset_core": test_reset_core();
          "reset_cfg": test_reset_cfg();
          "reset_media": test_reset_media();
          "ordering": test_ordering();
          "fence_error": test_fence_error();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
      join
    end
    finish_run();
  end

  // Watchdog
  initial begin
    wait (clocks_running);
    while (core_cycle < cycle_limit && failures < 500) begin
      #100;
    end
    if (failures < 500) begin
      fail($sformatf("watchdog: run not finished after %0d core cycles", cycle_limit));
    end
    finish_run();
  end

endmodule
