// Age scanner and fence port

module wcb_age_scan
  import wcb_pkg::*;
(
  input  logic                     clk,
  input  logic                     clk_scan,
  input  logic                     rst,
  input  logic                     fatal,
  output logic                     scan_clock_enable,

  // registers
  input  logic                     cfg_age_en,
  input  logic [6:0]               cfg_age_limit,
  input  logic [15:0]              cfg_age_prescale,
  input  logic                     cfg_flush_pulse,
  output logic                     sts_flush_busy,
  output logic                     sts_fence_busy,
  output logic                     evt_flush_done,

  // host fence port and line order
  input  logic                     host_fence_valid,
  output logic                     host_fence_ready,
  input  logic [INGRESS_LINES-1:0] ing_pending,
  input  logic                     ing_done,
  input  logic [1:0]               ing_done_id,

  // egress
  output logic                     fence_pending,
  output logic                     fence_drained,
  input  logic                     fence_complete,

  // directory events
  input  logic                     scan_wake,
  input  logic                     alloc_valid,
  input  logic [ENTRY_BITS-1:0]    alloc_entry,
  input  logic                     queue_valid,
  input  logic [ENTRY_BITS-1:0]    queue_entry,
  input  logic                     readout_end_valid,
  input  logic [ENTRY_BITS-1:0]    readout_end_entry,

  // read-out requests
  output logic                     readout_valid,
  output logic [ENTRY_BITS-1:0]    readout_entry,
  input  logic                     readout_take,
  output logic                     readout_flush,
  output logic                     fence_active,

  // set query for the directory's D1
  input  logic [SET_BITS-1:0]      query_set,
  output logic [3:0]               query_pending,
  output logic [STAMP_BITS-1:0]    query_age [4],

  // sweep port into the directory's state
  output logic [SET_BITS-1:0]      sweep_set,
  input  logic [3:0]               sweep_gathering,

  // scheduler
  input  logic                     evict_idle,
  input  logic                     sched_flush_busy
);

  localparam int GROUPS = ENTRIES / 8;
  localparam int MIN_PRESCALE = 32;

  typedef enum logic [1:0] {
    FENCE_IDLE,
    FENCE_ORDER,
    FENCE_ACTIVE,
    FENCE_DRAINED
  } fence_phase_t;

  // Stretch reset by a cycle for the gated side
  // The gate opens one cycle after reset rises, so the gated flops would miss
  // a one-cycle reset without the stretch.
  logic                     reset_hold;
  logic                     scan_reset;

  always_ff @(posedge clk) begin
    reset_hold <= rst;
  end

  assign scan_reset = rst | reset_hold;

  // Divide the trunk clock into age ticks
  // The divider counts down from a registered copy of the prescale, and a
  // count above a lowered prescale is cut back at once.
  logic [15:0]              divider;
  logic [15:0]              reload;
  logic                     tick_next;
  logic                     tick;
  logic [STAMP_BITS-1:0]    tick_count;

  always_ff @(posedge clk) begin
    if (cfg_age_prescale < 16'(MIN_PRESCALE)) begin
      reload <= 16'(MIN_PRESCALE - 1);
    end
    else begin
      reload <= cfg_age_prescale - 16'd1;
    end
  end

  assign tick_next = divider == 16'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      divider <= 16'(MIN_PRESCALE - 1);
      tick <= 1'b0;
      tick_count <= '0;
    end
    else begin
      divider <= (tick_next || divider > reload) ? reload : divider - 16'd1;
      tick <= tick_next;
      tick_count <= tick_count + STAMP_BITS'(tick_next);
    end
  end

  // Gated state read by the trunk side
  logic                     inflight;
  logic [ENTRY_BITS-1:0]    inflight_entry;
  logic [ENTRIES-1:0]       pending;
  logic [ENTRIES-1:0]       fence_mark;
  logic [ENTRIES-1:0]       flush_mark;
  logic                     age_request;
  logic                     fence_request;
  logic                     flush_request;
  logic                     pass_active;
  logic                     pass_age;
  logic                     pass_fence;
  logic                     pass_flush;
  logic                     visit_valid;
  logic                     visit_age;
  logic                     visit_fence;
  logic                     visit_flush;
  logic                     fence_work;
  logic                     flush_work;
  logic                     candidate_valid;
  logic [GROUPS-1:0]        group_any;

  assign fence_work = fence_request | (pass_active & pass_fence) | (visit_valid & visit_fence);
  assign flush_work = flush_request | (pass_active & pass_flush) | (visit_valid & visit_flush);

  // Detect a flush command once
  logic                     flush_pulse_seen;
  logic                     flush_start_next;
  logic                     flush_start;
  logic                     flush_busy;
  logic                     flush_done_next;
  logic                     flush_done_hold;

  assign flush_start_next = cfg_flush_pulse & ~flush_pulse_seen;
  assign flush_done_next = flush_busy & ~flush_start & ~flush_work & ~|flush_mark & ~sched_flush_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pulse_seen <= 1'b0;
      flush_start <= 1'b0;
      flush_busy <= 1'b0;
      flush_done_hold <= 1'b0;
      evt_flush_done <= 1'b0;
    end
    else begin
      flush_pulse_seen <= cfg_flush_pulse;
      flush_start <= flush_start_next;
      flush_busy <= flush_start_next | (flush_busy & ~flush_done_next);
      flush_done_hold <= flush_done_next;
      evt_flush_done <= flush_done_next | flush_done_hold;
    end
  end

  assign sts_flush_busy = flush_busy;

  // Fence port
  fence_phase_t             phase;
  fence_phase_t             phase_next;
  logic                     fence_ready_q;
  logic                     fence_accept;
  logic                     older_valid;
  logic [INGRESS_LINES-1:0] older;
  logic [INGRESS_LINES-1:0] older_next;
  logic [INGRESS_LINES-1:0] done_lines;
  logic                     fence_start_next;
  logic                     fence_start;
  logic                     fence_drain_next;
  logic                     fence_complete_q;

  assign host_fence_ready = fence_ready_q & ~rst;
  assign fence_accept = host_fence_valid & host_fence_ready;
  assign done_lines = ing_done ? INGRESS_LINES'(1) << ing_done_id : '0;

  // Wait for every line accepted up to the fence
  // The snapshot is taken in the cycle after acceptance, when a line whose
  // last beat came with the fence already shows as pending.
  assign older_next = (older_valid ? older : ing_pending) & ~done_lines;
  assign fence_start_next = (phase == FENCE_ORDER) & (older_next == '0) & ~fence_complete;
  assign fence_drain_next = (phase == FENCE_ACTIVE) & ~fence_complete & ~fence_start & ~fence_work
                          & ~|fence_mark & ~inflight & evict_idle;

  always_comb begin
    phase_next = phase;
    if (fence_complete) begin
      phase_next = FENCE_IDLE;
    end
    else begin
      case (phase)
        FENCE_IDLE: begin
          if (fence_accept) begin
            phase_next = FENCE_ORDER;
          end
        end
        FENCE_ORDER: begin
          if (fence_start_next) begin
            phase_next = FENCE_ACTIVE;
          end
        end
        FENCE_ACTIVE: begin
          if (fence_drain_next) begin
            phase_next = FENCE_DRAINED;
          end
        end
        default: begin
          phase_next = FENCE_DRAINED;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= FENCE_IDLE;
      fence_ready_q <= 1'b0;
      older_valid <= 1'b0;
      fence_start <= 1'b0;
      fence_drained <= 1'b0;
      fence_complete_q <= 1'b0;
    end
    else begin
      phase <= phase_next;
      fence_ready_q <= ~fatal & (phase_next == FENCE_IDLE);
      older_valid <= (phase == FENCE_ORDER);
      fence_start <= fence_start_next;
      fence_drained <= fence_drain_next;
      fence_complete_q <= fence_complete;
    end
  end

  always_ff @(posedge clk) begin
    older <= older_next;
  end

  assign fence_pending = phase != FENCE_IDLE;
  assign fence_active = phase == FENCE_ACTIVE;
  assign sts_fence_busy = fence_pending;

  // Open the scanner gate
  // Every input of the gated side is registered on the trunk or announced by
  // the directory a stage ahead, so the enable can be set a cycle early.
  always_ff @(posedge clk) begin
    scan_clock_enable <= rst | reset_hold | scan_wake | (tick_next & cfg_age_en)
                       | flush_start_next | fence_start_next | fence_complete
                       | |pending | candidate_valid | |group_any | inflight
                       | age_request | fence_request | flush_request | pass_active | visit_valid;
  end

  // Age stamps
  logic [STAMP_BITS-1:0]    stamp [ENTRIES];

  always_ff @(posedge clk_scan) begin
    if (alloc_valid) begin
      stamp[alloc_entry] <= tick_count;
    end
  end

  // Answer the directory's set query
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      query_pending[way] = pending[{query_set, 2'(way)}];
      query_age[way] = tick_count - stamp[{query_set, 2'(way)}];
    end
  end

  // Sweep passes over every set
  logic [SET_BITS-1:0]      pass_set;
  logic                     pass_start;
  logic [SET_BITS-1:0]      visit_set;
  logic [3:0]               visit_gathering;
  logic [STAMP_BITS-1:0]    visit_stamp [4];
  logic [STAMP_BITS-1:0]    visit_tick;
  logic [6:0]               age_limit;

  assign pass_start = ~pass_active & (age_request | fence_request | flush_request);
  assign sweep_set = pass_set;
  assign age_limit = (cfg_age_limit == 7'd0) ? 7'd1 : cfg_age_limit;

  always_ff @(posedge clk_scan) begin
    if (scan_reset) begin
      age_request <= 1'b0;
      fence_request <= 1'b0;
      flush_request <= 1'b0;
      pass_active <= 1'b0;
      pass_set <= '0;
      pass_age <= 1'b0;
      pass_fence <= 1'b0;
      pass_flush <= 1'b0;
      visit_valid <= 1'b0;
      visit_age <= 1'b0;
      visit_fence <= 1'b0;
      visit_flush <= 1'b0;
    end
    else begin
      age_request <= (age_request & ~pass_start) | (tick & cfg_age_en);
      fence_request <= ((fence_request & ~pass_start) | fence_start) & ~fence_complete_q;
      flush_request <= (flush_request & ~pass_start) | flush_start;
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_set <= '0;
        pass_age <= age_request;
        pass_fence <= fence_request & ~fence_complete_q;
        pass_flush <= flush_request;
      end
      else if (pass_active) begin
        pass_active <= pass_set != SET_BITS'(SETS - 1);
        pass_set <= pass_set + 1'b1;
        pass_fence <= pass_fence & ~fence_complete_q;
      end
      visit_valid <= pass_active;
      visit_age <= pass_active & pass_age;
      visit_fence <= pass_active & pass_fence & ~fence_complete_q;
      visit_flush <= pass_active & pass_flush;
    end
  end

  // Copy the tick count for the visit
  // The count fans out to every stamp, so the visit compares against its own
  // copy, which holds the value that the count takes at this edge.
  always_ff @(posedge clk_scan) begin
    visit_set <= pass_set;
    visit_tick <= tick_count + STAMP_BITS'(tick_next);
    visit_gathering <= sweep_gathering;
    for (int way = 0; way < 4; way++) begin
      visit_stamp[way] <= stamp[{pass_set, 2'(way)}];
    end
  end

  // Queue and mark the visited set
  logic [ENTRIES-1:0]       sweep_queue;
  logic [ENTRIES-1:0]       sweep_fence;
  logic [ENTRIES-1:0]       sweep_flush;
  logic [3:0]               visit_old;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      visit_old[way] = visit_age & cfg_age_en & ((visit_tick - visit_stamp[way]) >= {1'b0, age_limit});
    end
  end

  always_comb begin
    sweep_queue = '0;
    sweep_fence = '0;
    sweep_flush = '0;
    for (int way = 0; way < 4; way++) begin
      sweep_queue[{visit_set, 2'(way)}] = visit_valid & visit_gathering[way] & (visit_old[way] | visit_fence | visit_flush);
      sweep_fence[{visit_set, 2'(way)}] = visit_valid & visit_gathering[way] & visit_fence;
      sweep_flush[{visit_set, 2'(way)}] = visit_valid & visit_gathering[way] & visit_flush;
    end
  end

  // Pending bits and marks
  // The end of a read-out clears its entry ahead of any set in the same
  // cycle, because a sweep or queue event for it can only be older.
  always_ff @(posedge clk_scan) begin
    if (scan_reset) begin
      pending <= '0;
      fence_mark <= '0;
      flush_mark <= '0;
    end
    else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (readout_end_valid && readout_end_entry == ENTRY_BITS'(entry)) begin
          pending[entry] <= 1'b0;
          fence_mark[entry] <= 1'b0;
          flush_mark[entry] <= 1'b0;
        end
        else begin
          pending[entry] <= pending[entry] | sweep_queue[entry] | (queue_valid & queue_entry == ENTRY_BITS'(entry));
          fence_mark[entry] <= (fence_mark[entry] | sweep_fence[entry]) & ~fence_complete_q;
          flush_mark[entry] <= flush_mark[entry] | sweep_flush[entry];
        end
      end
    end
  end

  // Pick the next read-out
  // A fence start clears both picker stages, so that no entry chosen before
  // it can pass the fence's restriction.
  logic [ENTRIES-1:0]       eligible;
  logic [2:0]               group_low [GROUPS];
  logic [2:0]               group_low_next [GROUPS];
  logic [3:0]               round_robin;
  logic [GROUPS-1:0]        group_upper;
  logic [3:0]               group_pick;
  logic                     group_found;
  logic [ENTRY_BITS-1:0]    candidate_entry;
  logic                     take;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      eligible[entry] = pending[entry] & (~fence_active | fence_mark[entry])
                      & ~(inflight & inflight_entry == ENTRY_BITS'(entry));
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_low_next[group] = '0;
      for (int index = 7; index >= 0; index--) begin
        if (eligible[8 * group + index]) begin
          group_low_next[group] = 3'(index);
        end
      end
    end
  end

  always_ff @(posedge clk_scan) begin
    if (scan_reset || fence_start) begin
      group_any <= '0;
    end
    else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_any[group] <= |eligible[8 * group +: 8];
      end
    end
  end

  always_ff @(posedge clk_scan) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_low[group] <= group_low_next[group];
    end
  end

  // Prefer groups at or above the pointer, then wrap
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_upper[group] = group_any[group] & (4'(group) >= round_robin);
    end
  end

  always_comb begin
    group_pick = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any[group]) begin
        group_pick = 4'(group);
      end
    end
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_upper[group]) begin
        group_pick = 4'(group);
      end
    end
  end

  assign group_found = |group_any;
  assign take = readout_take & readout_valid;

  always_ff @(posedge clk_scan) begin
    if (scan_reset || fence_start) begin
      candidate_valid <= 1'b0;
    end
    else begin
      candidate_valid <= group_found;
    end
  end

  always_ff @(posedge clk_scan) begin
    candidate_entry <= {group_pick, group_low[group_pick]};
  end

  always_ff @(posedge clk_scan) begin
    if (scan_reset) begin
      round_robin <= '0;
      inflight <= 1'b0;
      inflight_entry <= '0;
    end
    else begin
      if (take) begin
        round_robin <= candidate_entry[6:3] + 1'b1;
        inflight <= 1'b1;
        inflight_entry <= candidate_entry;
      end
      else if (readout_end_valid) begin
        inflight <= 1'b0;
      end
    end
  end

  assign readout_valid = candidate_valid & ~inflight;
  assign readout_entry = candidate_entry;
  assign readout_flush = flush_mark[inflight_entry];

endmodule
