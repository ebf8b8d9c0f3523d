diff -ruN base/design.json new/design.json
--- base/design.json
+++ new/design.json
@@ -72,7 +72,7 @@
       "+test=conflict",
       "+test=stride",
       "+test=regs",
-      "+test=errors",
+      "+test=errors,fence_error",
       "+test=reset_core",
       "+test=reset_cfg",
       "+test=reset_media",
diff -ruN base/model/wcb_model.sv new/model/wcb_model.sv
--- base/model/wcb_model.sv
+++ new/model/wcb_model.sv
@@ -383,16 +383,20 @@
     localparam bit [11:0] ERR_STATUS   = 12'h014;
     localparam bit [11:0] IRQ_ENABLE   = 12'h018;
 
-    localparam bit [31:0] ID_VALUE = 32'h5743_4201;
+    localparam bit [31:0] ID_VALUE = 32'h5743_4202;
 
     bit [31:0] ctrl;
     bit [31:0] age_limit;
     bit [31:0] age_prescale;
     bit [31:0] irq_enable;
 
-    // error bits that must be set, and bits whose event may still be in flight
-    bit [4:0] errors;
-    bit [4:0] errors_maybe;
+    localparam int FENCE_ERROR = 5;
+
+    // error bits that must be set, bits whose event may still be in flight,
+    // and events seen at their source that have not reached their edge yet
+    bit [5:0] errors;
+    bit [5:0] errors_maybe;
+    bit [5:0] events_due;
 
     function new();
       reset();
@@ -405,6 +409,37 @@
       irq_enable = 32'h0;
       errors = '0;
       errors_maybe = '0;
+      events_due = '0;
+    endfunction
+
+    // Events
+    // An event sets its bit at one clk_cfg edge, after a clearing write taken
+    // at that edge, so the bit stays set. A read taken at that edge or before
+    // returns the old value, so the bit is not compared until the edge after.
+    function void event_due(int index);
+      events_due[index] = 1'b1;
+      errors_maybe[index] = 1'b1;
+    endfunction
+
+    // recorded is 0 for an event that the registers miss while in reset
+    function void event_edge(int index, bit recorded);
+      events_due[index] = 1'b0;
+      if (recorded) begin
+        errors[index] = 1'b1;
+      end
+    endfunction
+
+    function void event_settled(int index);
+      if (!events_due[index]) begin
+        errors_maybe[index] = 1'b0;
+      end
+    endfunction
+
+    // a fence done with host_fence_error sets FENCE_ERROR
+    function void fence_done(bit error);
+      if (error) begin
+        event_due(FENCE_ERROR);
+      end
     endfunction
 
     function bit defined(bit [11:0] byte_address);
@@ -445,11 +480,11 @@
         end
         ERR_STATUS: begin
           merged = strobe_merge(32'h0, data, strobe);
-          errors = errors & ~merged[4:0];
-          errors_maybe = errors_maybe & ~merged[4:0];
+          errors = errors & ~merged[5:0];
+          errors_maybe = (errors_maybe & ~merged[5:0]) | events_due;
         end
         IRQ_ENABLE: begin
-          irq_enable = strobe_merge(irq_enable, data, strobe) & 32'h1f;
+          irq_enable = strobe_merge(irq_enable, data, strobe) & 32'h3f;
         end
         default: begin
         end
@@ -472,8 +507,8 @@
         AGE_PRESCALE: value = age_prescale;
         STATUS: compare = 32'h0;
         ERR_STATUS: begin
-          value = {27'h0, errors};
-          compare = ~{27'h0, errors_maybe};
+          value = {26'h0, errors};
+          compare = ~{26'h0, errors_maybe};
         end
         IRQ_ENABLE: value = irq_enable;
         default: value = 32'h0;
diff -ruN base/rtl/wcb.sv new/rtl/wcb.sv
--- base/rtl/wcb.sv
+++ new/rtl/wcb.sv
@@ -161,6 +161,7 @@
   logic [3:0]  sts_fifo_blocks;
   logic [7:0]  sts_entries_used;
   logic        evt_media_reset;
+  logic        evt_fence_error;
   logic        evt_tag_parity;
   logic        evt_flush_done;
   logic        media_credit_overflow_toggle;
@@ -643,6 +644,7 @@
     .egress_clock_enable (egress_clock_enable),
     .sts_fifo_blocks     (sts_fifo_blocks),
     .evt_media_reset     (evt_media_reset),
+    .evt_fence_error     (evt_fence_error),
     .fifo_wen            (fifo_wen),
     .fifo_waddr          (fifo_waddr),
     .fifo_wdata          (fifo_wdata),
@@ -771,6 +773,7 @@
     .evt_tag_parity               (evt_tag_parity),
     .evt_wr_framing               (ing_framing_event),
     .evt_flush_done               (evt_flush_done),
+    .evt_fence_error              (evt_fence_error),
     .media_credit_overflow_toggle (media_credit_overflow_toggle)
   );
 
diff -ruN base/rtl/wcb_egress_core.sv new/rtl/wcb_egress_core.sv
--- base/rtl/wcb_egress_core.sv
+++ new/rtl/wcb_egress_core.sv
@@ -38,6 +38,7 @@
   output logic                                   egress_clock_enable,
   output logic [3:0]                             sts_fifo_blocks,
   output logic                                   evt_media_reset,
+  output logic                                   evt_fence_error,
 
   // FIFO write port, on clk_egress
   output logic                                   fifo_wen,
@@ -170,6 +171,7 @@
   logic       loss;
   logic       unconfirmed;
   logic       event_hold;
+  logic       fence_error_hold;
   logic       write_stop;
   logic       dropping;
 
@@ -386,6 +388,17 @@
     end
   end
 
+  // Raise the fence error event for two cycles after a failed fence's done pulse
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fence_error_hold <= 1'b0;
+      evt_fence_error <= 1'b0;
+    end else begin
+      fence_error_hold <= host_fence_done & host_fence_error;
+      evt_fence_error <= (host_fence_done & host_fence_error) | fence_error_hold;
+    end
+  end
+
   // Hand the write pointer over after a core reset. The request goes up while
   // the reset is still held, so that the media side stops taking blocks early;
   // nothing is published in reset, and the media side waits for the pointer
diff -ruN base/rtl/wcb_regs.sv new/rtl/wcb_regs.sv
--- base/rtl/wcb_regs.sv
+++ new/rtl/wcb_regs.sv
@@ -40,6 +40,7 @@
   input  logic        evt_tag_parity,
   input  logic        evt_wr_framing,
   input  logic        evt_flush_done,
+  input  logic        evt_fence_error,
 
   input  logic        media_credit_overflow_toggle
 );
@@ -53,7 +54,7 @@
   localparam logic [9:0] WORD_ERR_STATUS   = 10'h005;
   localparam logic [9:0] WORD_IRQ_ENABLE   = 10'h006;
 
-  localparam logic [31:0] ID_VALUE = 32'h5743_4201;
+  localparam logic [31:0] ID_VALUE = 32'h5743_4202;
   localparam logic [1:0]  RESP_OKAY = 2'b00;
   localparam logic [1:0]  RESP_SLVERR = 2'b10;
 
@@ -69,10 +70,10 @@
   logic        parity_inject_q;
   logic [6:0]  age_limit_q;
   logic [15:0] age_prescale_q;
-  logic [4:0]  err_status_q;
-  logic [4:0]  irq_enable_q;
-  logic [4:0]  err_set;
-  logic [4:0]  err_clear;
+  logic [5:0]  err_status_q;
+  logic [5:0]  irq_enable_q;
+  logic [5:0]  err_set;
+  logic [5:0]  err_clear;
   logic        flush_requested_q;
   logic        flush_busy;
   logic [31:0] status_value;
@@ -194,7 +195,7 @@
         age_prescale_q[15:8] <= write_data[15:8];
       end
       if (write_word == WORD_IRQ_ENABLE && write_strobe[0]) begin
-        irq_enable_q <= write_data[4:0];
+        irq_enable_q <= write_data[5:0];
       end
     end
   end
@@ -258,8 +259,8 @@
   // Set and clear error bits
   // An event in the cycle of a clearing write sets its bit again, so that
   // it is never lost.
-  assign err_set = {evt_flush_done, evt_wr_framing, evt_tag_parity, evt_media_reset, credit_overflow};
-  assign err_clear = (write_fire && write_strobe[0] && write_word == WORD_ERR_STATUS) ? write_data[4:0] : 5'd0;
+  assign err_set = {evt_fence_error, evt_flush_done, evt_wr_framing, evt_tag_parity, evt_media_reset, credit_overflow};
+  assign err_clear = (write_fire && write_strobe[0] && write_word == WORD_ERR_STATUS) ? write_data[5:0] : 6'd0;
 
   always_ff @(posedge clk_cfg) begin
     if (rst_cfg) begin
@@ -301,10 +302,10 @@
         read_value = status_value;
       end
       WORD_ERR_STATUS: begin
-        read_value = {27'd0, err_status_q};
+        read_value = {26'd0, err_status_q};
       end
       WORD_IRQ_ENABLE: begin
-        read_value = {27'd0, irq_enable_q};
+        read_value = {26'd0, irq_enable_q};
       end
       default: begin
         read_value = 32'd0;
diff -ruN base/tb/wcb_tb.sv new/tb/wcb_tb.sv
--- base/tb/wcb_tb.sv
+++ new/tb/wcb_tb.sv
@@ -91,8 +91,13 @@
   localparam int ERR_TAG_PARITY      = 2;
   localparam int ERR_WR_FRAMING      = 3;
   localparam int ERR_FLUSH_DONE      = 4;
+  localparam int ERR_FENCE_ERROR     = 5;
 
   // Run settings
+  // A run may list several tests (+test=errors,fence_error), and each starts
+  // from power-on with a fresh bench.
+  string       run_name;
+  string       test_names[$];
   string       test_name;
   int unsigned seed;
   real         period_ns;
@@ -123,22 +128,25 @@
       $display("[%0t] CHECK FAILED: %s", $time, reason);
     end
     if (first_failure == "") begin
-      first_failure = reason;
+      first_failure = test_names.size() > 1 ? {test_name, ": ", reason} : reason;
     end
   endfunction
 
+  function automatic void report_test();
+    $display("[%0t] %s: %0d lines accepted, %0d blocks sent (%0d partial), %0d snoops answered", $time, test_name,
+             lines_accepted, memory.blocks_sent, memory.partial_blocks_sent, snoops_answered);
+  endfunction
+
   task automatic finish_run();
     if (finished) begin
       return;
     end
     finished = 1'b1;
     if (failures == 0) begin
-      $display("[%0t] %s: %0d lines accepted, %0d blocks sent (%0d partial), %0d snoops answered",
-               $time, test_name, lines_accepted, memory.blocks_sent, memory.partial_blocks_sent,
-               snoops_answered);
+      report_test();
       $display("BENCH PASS");
     end else begin
-      $display("[%0t] %s: %0d checks failed", $time, test_name, failures);
+      $display("[%0t] %s: %0d checks failed", $time, run_name, failures);
       $display("BENCH FAIL %s", first_failure);
       $error("BENCH FAIL %s", first_failure);
     end
@@ -151,32 +159,49 @@
 
   // Clock generation
   // clk_cfg toggles in the same step as each rising clk_core edge, so both
-  // domains see their common rising edges in one time step.
+  // domains see their common rising edges in one time step. The clocks stop
+  // between the tests of a list with every clock low, and then start as they
+  // do at power-up.
   bit clocks_running = 1'b0;
+  bit core_clock_stopped = 1'b1;
+  bit media_clock_stopped = 1'b1;
 
   initial begin : core_clock
-    wait (clocks_running);
-    #(core_low_ns);
     forever begin
-      clk_core = 1'b1;
-      clk_cfg = ~clk_cfg;
-      #(core_high_ns);
-      clk_core = 1'b0;
+      wait (clocks_running);
+      core_clock_stopped = 1'b0;
       #(core_low_ns);
+      do begin
+        clk_core = 1'b1;
+        clk_cfg = ~clk_cfg;
+        #(core_high_ns);
+        clk_core = 1'b0;
+        #(core_low_ns);
+      end while (clocks_running || clk_cfg);
+      core_clock_stopped = 1'b1;
     end
   end
 
   initial begin : media_clock
-    wait (clocks_running);
-    #(media_offset_ns);
     forever begin
-      clk_media = 1'b1;
-      #0.5;
-      clk_media = 1'b0;
-      #0.5;
+      wait (clocks_running);
+      media_clock_stopped = 1'b0;
+      #(media_offset_ns);
+      do begin
+        clk_media = 1'b1;
+        #0.5;
+        clk_media = 1'b0;
+        #0.5;
+      end while (clocks_running);
+      media_clock_stopped = 1'b1;
     end
   end
 
+  task automatic stop_clocks();
+    clocks_running = 1'b0;
+    wait (core_clock_stopped && media_clock_stopped);
+  endtask
+
   // Cycle counts, as seen at falling edges
   longint core_cycle = 0;
   longint media_cycle = 0;
@@ -197,7 +222,7 @@
     if (pin !== 1'b1) begin
       return now >= fall + 2;
     end
-    return now <= rise + 1;
+    return now >= fall + 2 && now <= rise + 1;
   endfunction
 
   // A flop output still shows the edge before the reset reached it, one cycle later
@@ -205,7 +230,7 @@
     if (pin !== 1'b1) begin
       return now >= fall + 3;
     end
-    return now <= rise + 2;
+    return now >= fall + 3 && now <= rise + 2;
   endfunction
 
   function automatic bit settled(logic pin, longint rise, longint now);
@@ -628,12 +653,51 @@
     lines_at_clean = lines_accepted;
   endfunction
 
+  // FENCE_ERROR event of a failed fence
+  // The core holds the event from the edge after the one that raised the done
+  // pulse, so the bit is set at the clk_cfg edge among the two edges after
+  // that. A core reset at an edge before it cuts the event short, and the
+  // registers miss it while they are in reset.
+  longint fence_error_done = -1;
+  longint fence_error_edge = -1;
+  bit     fence_error_cut = 1'b0;
+  bit     fence_error_recorded = 1'b0;
+
+  // Outputs before the power-on reset has ended are random, so they are not read
+  function automatic void track_fence_error();
+    if (core_reset_rise > 0 && !outputs_in_reset(rst_core_n, core_reset_fall, core_reset_rise, core_cycle)
+        && host_fence_done === 1'b1 && host_fence_error === 1'b1) begin
+      fence_error_done = core_cycle;
+      fence_error_edge = core_cycle + (clk_cfg === 1'b1 ? 2 : 3);
+      fence_error_cut = 1'b0;
+      registers.fence_done(1'b1);
+    end
+    if (fence_error_edge < 0) begin
+      return;
+    end
+    if (core_cycle < fence_error_edge - 1 && in_reset(rst_core_n, core_reset_fall, core_reset_rise, core_cycle)) begin
+      fence_error_cut = 1'b1;
+    end
+    if (core_cycle == fence_error_edge) begin
+      fence_error_recorded = !fence_error_cut && !in_reset(rst_cfg_n, cfg_reset_fall, cfg_reset_rise, cfg_cycle);
+      registers.event_edge(ERR_FENCE_ERROR, fence_error_recorded);
+    end else if (core_cycle == fence_error_edge + 1) begin
+      registers.event_settled(ERR_FENCE_ERROR);
+      fence_error_edge = -1;
+    end
+  endfunction
+
+  // cfg_irq as seen at each falling clk_core edge
+  bit irq_trace[longint];
+
   // Core agent
   // Outputs are sampled at the falling edge and inputs driven there for the next
   // rising edge. The readies are read a moment later, because a ready may follow
   // its own valid.
   always @(negedge clk_core) begin
     core_cycle++;
+    track_fence_error();
+    irq_trace[core_cycle] = cfg_irq;
     if (in_reset(rst_core_n, core_reset_fall, core_reset_rise, core_cycle)) begin
       if (host_wr_ready !== 1'b0 || host_snp_ready !== 1'b0 || host_fence_ready !== 1'b0) begin
         fail($sformatf("core port ready while the core is in reset (write %b snoop %b fence %b)",
@@ -1301,7 +1365,7 @@
   endtask
 
   task automatic clear_errors();
-    cfg_write(REG_ERR_STATUS, 32'h1f);
+    cfg_write(REG_ERR_STATUS, 32'h3f);
   endtask
 
   // Resets
@@ -1430,7 +1494,8 @@
     rst_media_n = 1'b1;
     media_reset_rise = media_cycle;
     core_wait(40);
-    // the media side resynchronizes at power-on, so the first fence reports a loss
+    // The power-on resynchronization sets MEDIA_RESET, perhaps only after this
+    // point. It finds nothing published, so the first fence has no error.
     registers.errors_maybe[ERR_MEDIA_RESET] = 1'b1;
     phase("out of reset");
   endtask
@@ -1505,7 +1570,7 @@
     start_run();
     cfg_write(REG_AGE_LIMIT, 32'd8);
     cfg_write(REG_AGE_PRESCALE, 32'd64);
-    cfg_write(REG_IRQ_ENABLE, 32'h1f);
+    cfg_write(REG_IRQ_ENABLE, 32'h3f);
     base = random_block();
 
     // stream with snoops and random credit delays
@@ -2516,7 +2581,7 @@
     cfg_write(REG_STATUS, 32'hffff_ffff);
     check_all_registers("writes to read-only registers");
     cfg_read(REG_ID | 12'h003, data, response);
-    if (data !== 32'h5743_4201 || response !== 2'b00) begin
+    if (data !== 32'h5743_4202 || response !== 2'b00) begin
       fail($sformatf("ID at byte offset 3 reads %h with response %b", data, response));
     end
 
@@ -2533,7 +2598,7 @@
     cfg_write(REG_AGE_LIMIT, 32'hffff_ff00, 4'b1110);
     cfg_check(REG_AGE_LIMIT);
     cfg_write(REG_IRQ_ENABLE, 32'hffff_ff00, 4'b1110);
-    cfg_write(REG_IRQ_ENABLE, 32'h0000_0003, 4'b0001);
+    cfg_write(REG_IRQ_ENABLE, 32'h0000_0023, 4'b0001);
     cfg_check(REG_IRQ_ENABLE);
     cfg_write(REG_CTRL, 32'h0000_0006, 4'b0000);
     core_wait(40);
@@ -2566,6 +2631,8 @@
     check_irq(1'b1, "FLUSH_DONE still set");
     cfg_write(REG_IRQ_ENABLE, 32'h08);
     check_irq(1'b0, "only WR_FRAMING enabled, and it is clear");
+    cfg_write(REG_IRQ_ENABLE, 32'h20);
+    check_irq(1'b0, "only FENCE_ERROR enabled, and it is clear");
     cfg_write(REG_IRQ_ENABLE, 32'h10);
     check_irq(1'b1, "FLUSH_DONE enabled again");
     cfg_write(REG_ERR_STATUS, 32'h10);
@@ -2611,7 +2678,7 @@
     cfg_write(REG_AGE_LIMIT, 32'h22);
     cfg_write_and_read(REG_AGE_LIMIT, 32'h33, REG_AGE_LIMIT);
     cfg_check(REG_AGE_LIMIT);
-    cfg_write_and_read(REG_IRQ_ENABLE, 32'h1f, REG_IRQ_ENABLE);
+    cfg_write_and_read(REG_IRQ_ENABLE, 32'h3f, REG_IRQ_ENABLE);
     cfg_write_and_read(REG_IRQ_ENABLE, 32'h00, REG_AGE_PRESCALE);
     cfg_check(REG_IRQ_ENABLE);
 
@@ -3163,7 +3230,7 @@
     cfg_write(REG_CTRL, 32'h0);
     cfg_write(REG_AGE_LIMIT, 32'd5);
     cfg_write(REG_AGE_PRESCALE, 32'd100);
-    cfg_write(REG_IRQ_ENABLE, 32'h1f);
+    cfg_write(REG_IRQ_ENABLE, 32'h3f);
 
     phase("partial blocks gathering and a flush held by missing credits");
     for (int index = 0; index < 12; index++) begin
@@ -3250,7 +3317,7 @@
     end
     phase($sformatf("first write and read after the register reset at edges %0d and %0d", write_edge,
                     read_edge));
-    registers.errors_maybe = 5'h1f;
+    registers.errors_maybe = '1;
     check_all_registers("after the register reset");
     read_status(status);
     if (status[0] !== 1'b1) begin
@@ -3491,11 +3558,602 @@
     check_errors("reset_media end");
   endtask
 
+  // Fence error run
+  // The three ways for a fence to fail
+  localparam int FAIL_MEDIA_PENDING = 0;
+  localparam int FAIL_MEDIA_LOSS    = 1;
+  localparam int FAIL_PARITY        = 2;
+
+  string  failure_names[3] = '{"media reset with the fence pending", "media reset with lines lost before the fence",
+                               "tag parity error with the fence pending"};
+  block_t parity_trigger;
+  longint parity_push_cycle;
+  longint parity_latency = -1;
+  int     fence_error_phases[2] = '{0, 0};
+
+  // Hold a fence behind the credits of the blocks sent before it
+  task automatic hold_fence(block_t base, string what);
+    exhaust_credits(base);
+    push_block(base + 20);
+    wait_writes(1000, what);
+    core_wait(100);
+    fence_request = 1'b1;
+    core_wait(100);
+    if (fence_request || !fence_pending) begin
+      fail($sformatf("%s: fence not held by the missing credits", what));
+    end
+  endtask
+
+  // Prepare a fence that the next step makes fail
+  task automatic arm_fence_failure(int kind, block_t base, string what);
+    longint cycles;
+    int     set;
+    block_t injected;
+    case (kind)
+      FAIL_MEDIA_PENDING: begin
+        hold_fence(base, what);
+      end
+      FAIL_MEDIA_LOSS: begin
+        credit_mode = CREDITS_PROMPT;
+        push_block(base);
+        wait_writes(1000, what);
+        wait_sent(base, 0, 2000, what, cycles);
+        wait_egress_quiet(40, 4000, what);
+        reset_media(4);
+        core_wait(60);
+        registers.errors[ERR_MEDIA_RESET] = 1'b1;
+      end
+      default: begin
+        hold_fence(base, what);
+        set = reachable_set(int'(random.below(SETS)));
+        injected = block_in_set(set, random_block());
+        parity_trigger = block_in_set(set, injected + 1);
+        cfg_write(REG_CTRL, 32'h4);
+        void'(push_write({injected, 2'b00}));
+        wait_writes(100, what);
+        core_wait(10);
+        cfg_write(REG_CTRL, 32'h0);
+        core_wait(10);
+      end
+    endcase
+  endtask
+
+  // Make the fence fail. The trigger write of a parity error is placed on a
+  // chosen clk_cfg phase, so that both register edges after the done pulse
+  // are reached.
+  task automatic fire_fence_failure(int kind, bit cfg_phase);
+    case (kind)
+      FAIL_MEDIA_PENDING: begin
+        reset_media(4);
+      end
+      FAIL_MEDIA_LOSS: begin
+        fence_request = 1'b1;
+      end
+      default: begin
+        fatal_expected = 1'b1;
+        core_step_to_cfg(cfg_phase);
+        void'(push_write({parity_trigger, 2'b01}));
+        parity_push_cycle = core_cycle;
+      end
+    endcase
+  endtask
+
+  // Wait for the failed fence and return the clk_core edge at which
+  // FENCE_ERROR is due
+  task automatic await_fence_error(longint done_before, string what, output longint set_edge);
+    int count;
+    set_edge = -1;
+    count = 0;
+    while (fences_done == done_before && count < 4000) begin
+      core_step();
+      count++;
+    end
+    if (fences_done == done_before) begin
+      fail($sformatf("%s: fence not done", what));
+      fence_request = 1'b0;
+      fence_pending = 1'b0;
+      return;
+    end
+    if (fence_last_error !== 1'b1) begin
+      fail($sformatf("%s: fence done without host_fence_error", what));
+      return;
+    end
+    if (fence_error_done != core_cycle) begin
+      fail($sformatf("%s: done pulse at core edge %0d went by before the test saw it", what, fence_error_done));
+      return;
+    end
+    set_edge = fence_error_edge;
+    fence_error_phases[set_edge - core_cycle - 2]++;
+    if (fatal_expected) begin
+      if (parity_latency >= 0 && core_cycle - parity_push_cycle != parity_latency) begin
+        fail($sformatf("%s: done pulse %0d core cycles after the trigger write was queued, %0d before", what,
+                       core_cycle - parity_push_cycle, parity_latency));
+      end
+      parity_latency = core_cycle - parity_push_cycle;
+    end
+    phase($sformatf("%s: done pulse from core edge %0d, FENCE_ERROR due at core edge %0d", what, core_cycle, set_edge));
+  endtask
+
+  // Collect what each failure leaves behind
+  task automatic settle_fence_failure(int kind, bit recorded);
+    core_wait(40);
+    memory.allow_drop();
+    case (kind)
+      FAIL_MEDIA_PENDING: begin
+        credit_mode = CREDITS_PROMPT;
+        if (recorded) begin
+          registers.errors[ERR_MEDIA_RESET] = 1'b1;
+        end
+      end
+      FAIL_PARITY: begin
+        fatal_settled = 1'b1;
+        responses_forbidden = 1'b1;
+        if (recorded) begin
+          registers.errors[ERR_TAG_PARITY] = 1'b1;
+        end
+      end
+      default: begin
+      end
+    endcase
+  endtask
+
+  // Bring the credits home, and leave the fatal state with a core reset
+  task automatic recover_fence_failure(int kind);
+    release_credits();
+    if (kind == FAIL_PARITY) begin
+      core_wait(300);
+      memory.allow_drop();
+      reset_core(6);
+      core_wait(40);
+    end
+  endtask
+
+  // Present a W1C write of FENCE_ERROR and a read of ERR_STATUS so that both
+  // are taken at clk_core edge `take_edge`, which must be a clk_cfg edge
+  task automatic clear_and_read_at(longint take_edge, string what, output bit [31:0] value);
+    bit [1:0] expected;
+    value = '0;
+    while (core_cycle < take_edge - 1) begin
+      core_step();
+    end
+    if (core_cycle != take_edge - 1 || clk_cfg !== 1'b0) begin
+      fail($sformatf("%s: access cannot be taken at core edge %0d (now %0d, clk_cfg %b)", what, take_edge,
+                     core_cycle + 1, clk_cfg));
+      return;
+    end
+    cfg_awvalid = 1'b1;
+    cfg_awaddr = REG_ERR_STATUS;
+    cfg_wvalid = 1'b1;
+    cfg_wdata = 32'h20;
+    cfg_wstrb = 4'hf;
+    cfg_arvalid = 1'b1;
+    cfg_araddr = REG_ERR_STATUS;
+    #0.01;
+    if (cfg_awready !== 1'b1 || cfg_wready !== 1'b1 || cfg_arready !== 1'b1) begin
+      fail($sformatf("%s: register port not ready for the access at core edge %0d", what, take_edge));
+    end
+    expected = registers.write(REG_ERR_STATUS, 32'h20, 4'hf);
+    cfg_step();
+    cfg_awvalid = 1'b0;
+    cfg_wvalid = 1'b0;
+    cfg_arvalid = 1'b0;
+    cfg_awaddr = 'x;
+    cfg_wdata = 'x;
+    cfg_wstrb = 'x;
+    cfg_araddr = 'x;
+    if (cfg_bvalid !== 1'b1 || cfg_rvalid !== 1'b1 || cfg_bresp !== expected || cfg_rresp !== 2'b00) begin
+      fail($sformatf("%s: access at core edge %0d answered bvalid %b rvalid %b", what, take_edge, cfg_bvalid,
+                     cfg_rvalid));
+    end
+    value = cfg_rdata;
+  endtask
+
+  task automatic check_irq_trace(longint from, longint to, bit expected, string what);
+    for (longint cycle = from; cycle <= to; cycle++) begin
+      if (!irq_trace.exists(cycle) || irq_trace[cycle] !== expected) begin
+        fail($sformatf("%s: cfg_irq is not %b after core edge %0d", what, expected, cycle));
+      end
+    end
+  endtask
+
+  task automatic read_fence_error(bit expected, string what);
+    bit [31:0] data;
+    bit [1:0]  response;
+    cfg_read(REG_ERR_STATUS, data, response);
+    if (data[ERR_FENCE_ERROR] !== expected) begin
+      fail($sformatf("%s: FENCE_ERROR reads %b, expected %b", what, data[ERR_FENCE_ERROR], expected));
+    end
+  endtask
+
+  // Reset the registers alone
+  task automatic reset_registers(int cycles);
+    cfg_step();
+    rst_cfg_n = 1'b0;
+    cfg_reset_fall = cfg_cycle;
+    repeat (cycles) cfg_step();
+    rst_cfg_n = 1'b1;
+    cfg_reset_rise = cfg_cycle;
+    registers.reset();
+    repeat (4) cfg_step();
+  endtask
+
+  // Fence that must leave FENCE_ERROR clear
+  task automatic good_fence(string what);
+    fence(4000, what);
+    core_wait(10);
+    clear_errors();
+    cfg_write(REG_IRQ_ENABLE, 32'h20);
+    fence(4000, what);
+    if (fence_last_error !== 1'b0) begin
+      fail($sformatf("%s: fence done with host_fence_error", what));
+    end
+    core_wait(10);
+    cfg_check(REG_ERR_STATUS);
+    check_irq(1'b0, what);
+  endtask
+
+  // A parity failure has a fixed delay from the trigger write to the done
+  // pulse, so a core reset can be placed at an edge after the pulse. The reset
+  // reaches the logic at done edge + start and lasts `cycles` edges, and the
+  // register edge comes 2 or 3 edges after the pulse.
+  task automatic parity_core_reset_trial(block_t base, int start, int cycles, int register_delay, bit expected);
+    string  what;
+    longint done_edge;
+    bit     level;
+
+    what = $sformatf("core reset from edge %0d after a failed fence's done pulse, FENCE_ERROR due at edge %0d", start,
+                     register_delay);
+    phase(what);
+    arm_fence_failure(FAIL_PARITY, base, what);
+    registers.errors_maybe[ERR_TAG_PARITY] = 1'b1;
+    level = (register_delay == 2) ^ parity_latency[0];
+    fire_fence_failure(FAIL_PARITY, level);
+    done_edge = parity_push_cycle + parity_latency;
+    if (core_cycle > done_edge + start - 4) begin
+      fail($sformatf("%s: the reset pin cannot fall in time", what));
+    end
+    while (core_cycle < done_edge + start - 4) begin
+      core_step();
+    end
+    reset_core(cycles);
+    core_wait(20);
+    if (fence_error_done != done_edge || fence_error_edge >= 0 && fence_error_edge - done_edge != register_delay) begin
+      fail($sformatf("%s: done pulse from core edge %0d, expected %0d", what, fence_error_done, done_edge));
+    end else if (fence_error_recorded !== expected) begin
+      fail($sformatf("%s: the reset did not meet the event as planned", what));
+    end
+    read_fence_error(expected, what);
+    cfg_check(REG_ERR_STATUS);
+    memory.allow_drop();
+    recover_fence_failure(FAIL_PARITY);
+    clear_errors();
+  endtask
+
+  task automatic fence_error_case(int kind, block_t base);
+    string     name;
+    string     what;
+    longint    done_before;
+    longint    set_edge;
+    bit [31:0] value;
+
+    name = failure_names[kind];
+
+    // Bit set at its edge, and a clearing write at that edge leaves it set
+    what = $sformatf("%s, W1C at the setting edge", name);
+    phase(what);
+    cfg_write(REG_IRQ_ENABLE, 32'h0);
+    arm_fence_failure(kind, base, what);
+    done_before = fences_done;
+    fire_fence_failure(kind, 1'b0);
+    await_fence_error(done_before, what, set_edge);
+    if (set_edge >= 0) begin
+      clear_and_read_at(set_edge, what, value);
+      if (value[ERR_FENCE_ERROR] !== 1'b0) begin
+        fail($sformatf("%s: FENCE_ERROR reads 1 at core edge %0d, before the edge at which it is due", what, set_edge));
+      end
+      core_wait(8);
+      check_irq_trace(set_edge - 1, set_edge + 6, 1'b0, $sformatf("%s, IRQ_ENABLE bit 5 clear", what));
+      read_fence_error(1'b1, $sformatf("%s, after a W1C taken at the setting edge", what));
+    end
+    settle_fence_failure(kind, 1'b1);
+    cfg_check(REG_ERR_STATUS);
+    cfg_write(REG_ERR_STATUS, 32'h20);
+    read_fence_error(1'b0, $sformatf("%s, after W1C", what));
+    cfg_check(REG_ERR_STATUS);
+    recover_fence_failure(kind);
+
+    // Bit set at its edge and not again, seen on cfg_irq for one clk_cfg cycle
+    what = $sformatf("%s, W1C at the next clk_cfg edge", name);
+    phase(what);
+    cfg_write(REG_IRQ_ENABLE, 32'h20);
+    arm_fence_failure(kind, base + 100, what);
+    done_before = fences_done;
+    fire_fence_failure(kind, 1'b1);
+    await_fence_error(done_before, what, set_edge);
+    if (set_edge >= 0) begin
+      clear_and_read_at(set_edge + 2, what, value);
+      if (value[ERR_FENCE_ERROR] !== 1'b1) begin
+        fail($sformatf("%s: FENCE_ERROR not set at core edge %0d, where it is due", what, set_edge));
+      end
+      core_wait(8);
+      check_irq_trace(set_edge - 1, set_edge + 1, 1'b0, $sformatf("%s, before the bit", what));
+      check_irq_trace(set_edge + 2, set_edge + 3, 1'b1, $sformatf("%s, with the bit", what));
+      check_irq_trace(set_edge + 4, set_edge + 6, 1'b0, $sformatf("%s, after the bit was cleared", what));
+      read_fence_error(1'b0, $sformatf("%s, after a W1C taken one clk_cfg edge after the setting edge", what));
+    end
+    settle_fence_failure(kind, 1'b1);
+    cfg_check(REG_ERR_STATUS);
+    recover_fence_failure(kind);
+
+    // Interrupt enables, and a reset of each domain with the bit set
+    what = $sformatf("%s, resets with the bit set", name);
+    phase(what);
+    arm_fence_failure(kind, base + 200, what);
+    done_before = fences_done;
+    fire_fence_failure(kind, 1'b0);
+    await_fence_error(done_before, what, set_edge);
+    settle_fence_failure(kind, 1'b1);
+    cfg_check(REG_ERR_STATUS);
+    cfg_write(REG_ERR_STATUS, 32'h1f);
+    cfg_write(REG_IRQ_ENABLE, 32'h1f);
+    check_irq(1'b0, $sformatf("%s, every other bit enabled", what));
+    cfg_write(REG_IRQ_ENABLE, 32'h20);
+    check_irq(1'b1, $sformatf("%s, IRQ_ENABLE bit 5 set", what));
+    cfg_write(REG_IRQ_ENABLE, 32'h0);
+    check_irq(1'b0, $sformatf("%s, IRQ_ENABLE clear", what));
+    cfg_write(REG_IRQ_ENABLE, 32'h3f);
+    check_irq(1'b1, $sformatf("%s, every bit enabled", what));
+    cfg_write(REG_IRQ_ENABLE, 32'h20);
+    cfg_check(REG_ERR_STATUS);
+    recover_fence_failure(kind);
+
+    phase($sformatf("%s: core reset alone", what));
+    reset_core(6);
+    core_wait(40);
+    read_fence_error(1'b1, $sformatf("%s, after a core reset", what));
+    cfg_check(REG_ERR_STATUS);
+    check_irq(1'b1, $sformatf("%s, after a core reset", what));
+
+    phase($sformatf("%s: media reset alone", what));
+    wait_egress_quiet(40, 4000, what);
+    reset_media(4);
+    core_wait(60);
+    memory.allow_drop();
+    registers.errors[ERR_MEDIA_RESET] = 1'b1;
+    read_fence_error(1'b1, $sformatf("%s, after a media reset", what));
+    cfg_check(REG_ERR_STATUS);
+    check_irq(1'b1, $sformatf("%s, after a media reset", what));
+
+    phase($sformatf("%s: register reset alone", what));
+    reset_registers(5);
+    read_fence_error(1'b0, $sformatf("%s, after a register reset", what));
+    cfg_check(REG_ERR_STATUS);
+    cfg_check(REG_IRQ_ENABLE);
+    check_irq(1'b0, $sformatf("%s, after a register reset", what));
+    cfg_write(REG_CTRL, 32'h0);
+    cfg_write(REG_IRQ_ENABLE, 32'h20);
+    check_irq(1'b0, $sformatf("%s, IRQ_ENABLE bit 5 set again after a register reset", what));
+    good_fence($sformatf("%s, fence after the resets", what));
+
+    // A failure while the registers are in reset is not recorded
+    what = $sformatf("%s, during a register reset", name);
+    phase(what);
+    arm_fence_failure(kind, base + 300, what);
+    cfg_step();
+    rst_cfg_n = 1'b0;
+    cfg_reset_fall = cfg_cycle;
+    repeat (4) cfg_step();
+    done_before = fences_done;
+    fire_fence_failure(kind, 1'b1);
+    await_fence_error(done_before, what, set_edge);
+    core_wait(10);
+    if (set_edge >= 0 && fence_error_recorded) begin
+      fail($sformatf("%s: FENCE_ERROR was due at core edge %0d, outside the register reset", what, set_edge));
+    end
+    cfg_step();
+    rst_cfg_n = 1'b1;
+    cfg_reset_rise = cfg_cycle;
+    registers.reset();
+    repeat (4) cfg_step();
+    settle_fence_failure(kind, 1'b0);
+    read_fence_error(1'b0, $sformatf("%s, after the register reset", what));
+    cfg_check(REG_ERR_STATUS);
+    check_irq(1'b0, $sformatf("%s, after the register reset", what));
+    cfg_write(REG_CTRL, 32'h0);
+    recover_fence_failure(kind);
+
+    good_fence($sformatf("%s, fence without error", name));
+  endtask
+
+  task automatic test_fence_error();
+    block_t base;
+
+    power_on();
+    cfg_check(REG_ID);
+    cfg_write(REG_CTRL, 32'h0);
+    cfg_write(REG_IRQ_ENABLE, 32'h20);
+
+    phase("first fence after power-up, without error");
+    fence(400, "first fence");
+    if (fence_last_error !== 1'b0) begin
+      fail("the first fence after power-up completed with host_fence_error");
+    end
+    core_wait(10);
+    cfg_check(REG_ERR_STATUS);
+    check_irq(1'b0, "first fence after power-up");
+    clear_errors();
+    registers.errors_maybe = '0;
+
+    base = random_block();
+    for (int kind = FAIL_MEDIA_PENDING; kind <= FAIL_PARITY; kind++) begin
+      fence_error_case(kind, base + BLOCK_BITS'(kind * 1000));
+    end
+
+    // A core reset cuts the event short, and the bit is set only where a
+    // clk_cfg edge sampled the event before the reset reached it
+    parity_core_reset_trial(base + 4000, 2, 6, 2, 1'b1);
+    parity_core_reset_trial(base + 4100, 2, 6, 3, 1'b0);
+    parity_core_reset_trial(base + 4200, 1, 6, 2, 1'b0);
+    parity_core_reset_trial(base + 4300, 1, 1, 3, 1'b0);
+
+    phase($sformatf("FENCE_ERROR set 2 core edges after the done pulse %0d times, 3 edges after it %0d times",
+                    fence_error_phases[0], fence_error_phases[1]));
+    if (fence_error_phases[0] == 0 || fence_error_phases[1] == 0) begin
+      fail("FENCE_ERROR was not set on both clk_cfg phases after a done pulse");
+    end
+
+    drain_and_check("fence_error end");
+    check_errors("fence_error end");
+  endtask
+
+  // Fresh bench
+  // Every variable that the agents and tests carry from step to step is set
+  // here to its start value, so that a test later in a list runs exactly as
+  // it does alone. A new variable of that kind needs its line here.
+  function automatic void clear_bench();
+    // Inputs of the block, with every reset asserted
+    rst_core_n = 1'b0;
+    rst_cfg_n = 1'b0;
+    rst_media_n = 1'b0;
+    host_wr_valid = 1'b0;
+    host_wr_addr = '0;
+    host_wr_data = '0;
+    host_wr_last = 1'b0;
+    host_snp_valid = 1'b0;
+    host_snp_addr = '0;
+    host_snp_id = '0;
+    host_fence_valid = 1'b0;
+    media_cr_valid = 1'b0;
+    cfg_awvalid = 1'b0;
+    cfg_awaddr = '0;
+    cfg_wvalid = 1'b0;
+    cfg_wdata = '0;
+    cfg_wstrb = '0;
+    cfg_bready = 1'b1;
+    cfg_arvalid = 1'b0;
+    cfg_araddr = '0;
+    cfg_rready = 1'b1;
+    scan_en = 1'b0;
+    scan_in = '0;
+
+    // Totals, cycle counts and reset windows
+    lines_accepted = 0;
+    snoops_answered = 0;
+    egress_blocks = 0;
+    core_cycle = 0;
+    media_cycle = 0;
+    cfg_cycle = 0;
+    core_reset_fall = -1;
+    core_reset_rise = 0;
+    media_reset_fall = -1;
+    media_reset_rise = 0;
+    cfg_reset_fall = -1;
+    cfg_reset_rise = 0;
+
+    // Write driver
+    write_queue.delete();
+    next_sequence = 1;
+    write_beat = 1'b0;
+    presenting_last = 0;
+    last_line_cycle = 0;
+    first_beat_cycle = 0;
+    first_write_wanted = 1'b0;
+    first_write_cycle = 0;
+
+    // Snoop driver and response monitor
+    snoop_queue.delete();
+    snoops_pending.delete();
+    next_snoop_id = 8'h0;
+    response_second = 1'b0;
+    response_line = '0;
+    response_sequence = 0;
+    response_id = '0;
+    snoop_hits = 0;
+    latency_total = 0;
+    latency_count = 0;
+    latency_max = 0;
+    quiet_latency_max = 0;
+    after_accept_cycle = 0;
+    responses_forbidden = 1'b0;
+    first_snoop_wanted = 1'b0;
+    first_snoop_cycle = 0;
+
+    // Fence driver and monitor
+    fence_request = 1'b0;
+    fence_pending = 1'b0;
+    fence_limit = 0;
+    fence_accept_cycle = 0;
+    fences_done = 0;
+    fence_last_error = 1'b0;
+    loss_state = 0;
+    loss_ambiguous = 1'b0;
+    fence_hit_by_media_reset = 1'b0;
+    blocks_at_clean = 0;
+    lines_at_clean = 0;
+    fatal_expected = 1'b0;
+    fatal_settled = 1'b0;
+    first_fence_wanted = 1'b0;
+    first_fence_cycle = 0;
+    fence_error_done = -1;
+    fence_error_edge = -1;
+    fence_error_cut = 1'b0;
+    fence_error_recorded = 1'b0;
+    irq_trace.delete();
+
+    // Media agent
+    credit_mode = CREDITS_RANDOM;
+    credits_due.delete();
+    credits_extra = 0;
+    credits_release = 0;
+    egress_in_block = 1'b0;
+    egress_addr = '0;
+    egress_mask = '0;
+    egress_slot = 0;
+    egress_beat = 1'b0;
+    egress_sequence = '{default: 0};
+    block_starts.delete();
+    last_egress_cycle = 0;
+    last_egress_core_cycle = 0;
+    egress_log_addr.delete();
+    block_sent_at.delete();
+    egress_start_time = 0.0;
+    core_reset_cutoff = 0.0;
+    credit_at_cycle = -1;
+    egress_fields_known = 1'b0;
+    egress_fields = '0;
+
+    // Test bookkeeping
+    flush_accept_cycle = 0;
+    parity_trigger = '0;
+    parity_push_cycle = 0;
+    parity_latency = -1;
+    fence_error_phases = '{0, 0};
+  endfunction
+
+  // Models and settings that come from the seed and the test's name
+  function automatic void start_bench();
+    random = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()));
+    memory = new();
+    find_reachable_sets();
+    credits = new(MEDIA_CREDITS);
+    registers = new();
+    media_offset_ns = 0.1 + real'(random.below(900)) / 1000.0;
+    begin
+      int offset_ps;
+      if ($value$plusargs("media_offset_ps=%d", offset_ps)) begin
+        media_offset_ns = real'(offset_ps) / 1000.0;
+      end
+    end
+    cycle_limit = 60000;
+  endfunction
+
   // Run selection
   initial begin
+    int failures_before;
+
     $timeformat(-9, 3, " ns", 0);
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", run_name)) begin
+      run_name = "workload";
     end
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
@@ -3509,36 +4167,57 @@
       core_high_ns = real'(period_ps / 2) / 1000.0;
       core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
     end
-    random = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()));
-    memory = new();
-    find_reachable_sets();
-    credits = new(MEDIA_CREDITS);
-    registers = new();
-    media_offset_ns = 0.1 + real'(random.below(900)) / 1000.0;
+
+    // Split the list of tests
     begin
-      int offset_ps;
-      if ($value$plusargs("media_offset_ps=%d", offset_ps)) begin
-        media_offset_ns = real'(offset_ps) / 1000.0;
+      int start;
+      start = 0;
+      for (int index = 0; index <= run_name.len(); index++) begin
+        if (index == run_name.len() || run_name.getc(index) == ",") begin
+          test_names.push_back(run_name.substr(start, index - 1));
+          start = index + 1;
+        end
       end
     end
-    cycle_limit = 60000;
-    $display("[%0t] %s: seed %0d, clk_core %0.3f ns, clk_media offset %0.3f ns", $time, test_name, seed,
-             period_ns, media_offset_ns);
-    case (test_name)
-      "workload": test_workload();
-      "snoop": test_snoop();
-      "fence_flush": test_fence_flush();
-      "age": test_age();
-      "conflict": test_conflict();
-      "stride": test_stride();
-      "regs": test_regs();
-      "errors": test_errors();
-      "reset_core": test_reset_core();
-      "reset_cfg": test_reset_cfg();
-      "reset_media": test_reset_media();
-      "ordering": test_ordering();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    foreach (test_names[index]) begin
+      // Stop the clocks of the test before, then power up again
+      if (index > 0) begin
+        if (failures == failures_before) begin
+          report_test();
+        end else begin
+          phase($sformatf("%0d checks failed", failures - failures_before));
+        end
+        stop_clocks();
+      end
+      failures_before = failures;
+      test_name = test_names[index];
+      clear_bench();
+      start_bench();
+      $display("[%0t] %s: seed %0d, clk_core %0.3f ns, clk_media offset %0.3f ns", $time, test_name, seed,
+               period_ns, media_offset_ns);
+
+      // Run the test as a process of its own. Inlined into this loop, the
+      // tests take the C++ compiler several times longer to build.
+      fork
+        case (test_name)
+          "workload": test_workload();
+          "snoop": test_snoop();
+          "fence_flush": test_fence_flush();
+          "age": test_age();
+          "conflict": test_conflict();
+          "stride": test_stride();
+          "regs": test_regs();
+          "errors": test_errors();
+          "reset_core": test_reset_core();
+          "reset_cfg": test_reset_cfg();
+          "reset_media": test_reset_media();
+          "ordering": test_ordering();
+          "fence_error": test_fence_error();
+          default: fail($sformatf("unknown test %s", test_name));
+        endcase
+      join
+    end
     finish_run();
   end
 
