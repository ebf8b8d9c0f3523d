// Block directory

module wcb_directory
  import wcb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // status and errors
  input  logic                     cfg_parity_inject,
  output logic                     fatal,
  output logic                     evt_tag_parity,
  output logic [7:0]               sts_entries_used,

  // write lines from ingress
  input  logic                     ing_req_valid,
  input  logic [LINE_BITS-1:0]     ing_req_line,
  input  logic [SET_BITS-1:0]      ing_req_set,
  input  logic [1:0]               ing_req_id,
  output logic                     ing_req_take,
  output logic                     ing_replay,
  output logic [1:0]               ing_replay_id,

  // snoop requests
  input  logic                     snp_req_valid,
  input  logic [LINE_BITS-1:0]     snp_req_line,
  input  logic [SET_BITS-1:0]      snp_req_set,
  input  logic [7:0]               snp_req_id,
  input  logic                     snp_req_passed,
  output logic                     snp_req_take,
  output logic                     pass_valid,
  output logic [LINE_BITS-1:0]     pass_line,
  output logic [1:0]               pass_id,

  // egress
  input  logic                     evict_ready,
  output logic                     evict_start,
  output logic                     evict_info_valid,
  output logic [ENTRY_BITS-1:0]    evict_info_entry,
  output logic [BLOCK_BITS-1:0]    evict_info_addr,
  output logic [3:0]               evict_info_mask,
  output logic                     evict_info_marked,
  output logic                     evict_cancel,
  input  logic                     release_valid,
  input  logic [ENTRY_BITS-1:0]    release_entry,
  output logic                     release_ready,

  // age scanner
  output logic                     scan_wake,
  output logic                     alloc_valid,
  output logic [ENTRY_BITS-1:0]    alloc_entry,
  output logic                     queue_valid,
  output logic [ENTRY_BITS-1:0]    queue_entry,
  output logic                     readout_end_valid,
  output logic [ENTRY_BITS-1:0]    readout_end_entry,
  input  logic                     readout_valid,
  input  logic [ENTRY_BITS-1:0]    readout_entry,
  output logic                     readout_take,
  input  logic                     fence_active,
  output logic [SET_BITS-1:0]      query_set,
  input  logic [3:0]               query_pending,
  input  logic [STAMP_BITS-1:0]    query_age [4],
  input  logic [SET_BITS-1:0]      sweep_set,
  output logic [3:0]               sweep_gathering,

  // bank scheduler
  output logic                     place_valid,
  output logic [1:0]               place_id,
  output logic [SET_BITS-1:0]      place_set,
  output logic [1:0]               place_way,
  output logic [1:0]               place_slot,
  output logic                     snoop_reserve,
  output logic [1:0]               snoop_reserve_quadrant,
  output logic [1:0]               snoop_reserve_slot,
  output logic                     snoop_lookup_valid,
  output logic [SET_BITS-1:0]      snoop_lookup_set,
  output logic [1:0]               snoop_lookup_slot,
  output logic                     snoop_lookup_hit,
  output logic [1:0]               snoop_lookup_way,
  input  logic [3:0]               snoop_write_pending,
  output logic [1:0]               snoop_request_quadrant,
  output logic [1:0]               snoop_request_slot,
  input  logic                     snoop_queue_ahead,
  output logic                     snoop_result_valid,
  output logic                     snoop_result_hit,
  output logic [7:0]               snoop_result_id,
  output logic [ENTRY_BITS-1:0]    snoop_result_entry,
  input  logic                     snoop_busy_valid,
  input  logic [ENTRY_BITS-1:0]    snoop_busy_entry,
  output logic                     block_push,
  output logic [ENTRY_BITS-1:0]    block_entry,
  output logic [3:0]               block_mask,
  input  logic                     block_room,
  input  logic                     issued_valid,
  input  logic [ENTRY_BITS-1:0]    issued_entry,
  input  logic                     starved
);

  localparam int STARVE_LIMIT = 16;
  localparam int YIELD_LIMIT = 8;

  typedef enum logic [1:0] {
    STATE_INVALID,
    STATE_GATHERING,
    STATE_EVICTING,
    STATE_ISSUED
  } entry_state_t;

  typedef enum logic [1:0] {
    KIND_WRITE,
    KIND_SNOOP,
    KIND_READOUT
  } request_kind_t;

  typedef enum logic [1:0] {
    ACTION_MERGE,
    ACTION_ALLOCATE,
    ACTION_WAIT,
    ACTION_CONFLICT
  } write_action_t;

  // Entry state and line-valid flops
  entry_state_t             state [ENTRIES];
  logic [3:0]               line_valid [ENTRIES];
  logic                     fatal_q;

  // Pipeline registers
  logic                     d1_valid;
  request_kind_t            d1_kind;
  logic [SET_BITS-1:0]      d1_set;
  logic [BLOCK_BITS-1:0]    d1_block;
  logic [1:0]               d1_slot;
  logic [7:0]               d1_id;
  logic [1:0]               d1_way;
  logic                     d1_passed;

  logic                     d2_valid;
  request_kind_t            d2_kind;
  write_action_t            d2_action;
  logic [SET_BITS-1:0]      d2_set;
  logic [BLOCK_BITS-1:0]    d2_block;
  logic [1:0]               d2_parity;
  logic [1:0]               d2_slot;
  logic [7:0]               d2_id;
  logic [1:0]               d2_way;
  logic                     d2_full;
  logic                     d2_hit;
  logic [3:0]               d2_line_valid;
  logic [BLOCK_BITS-1:0]    d2_tag;
  logic [STAMP_BITS-1:0]    d2_age [4];

  logic                     d3_allocate;
  logic [1:0]               d3_way;
  logic [BLOCK_BITS-1:0]    d3_block;

  // Decode the D2 stage
  logic                     d2_live;
  logic                     d2_write;
  logic                     d2_allocate;
  logic                     d2_merge;
  logic                     d2_wait;
  logic                     d2_conflict;
  logic                     d2_readout;
  logic                     d2_snoop;
  logic                     d2_updates;
  logic                     d2_placing;

  assign d2_live = d2_valid & ~fatal_q;
  assign d2_write = d2_live & (d2_kind == KIND_WRITE);
  assign d2_allocate = d2_write & (d2_action == ACTION_ALLOCATE);
  assign d2_merge = d2_write & (d2_action == ACTION_MERGE);
  assign d2_wait = d2_write & ((d2_action == ACTION_WAIT) | (d2_action == ACTION_CONFLICT));
  assign d2_conflict = d2_write & (d2_action == ACTION_CONFLICT);
  assign d2_readout = d2_valid & (d2_kind == KIND_READOUT);
  assign d2_snoop = d2_live & (d2_kind == KIND_SNOOP);
  assign d2_updates = d2_allocate | d2_merge | (d2_readout & ~fatal_q);
  assign d2_placing = d2_allocate | d2_merge;

  // Release an entry
  // A snoop that may hit the entry and still has beats to read holds the
  // release back, so that no new write can reach the rows ahead of it. In D1
  // the set stands in for the hit, which is known too late.
  logic                     release_fire;
  logic [4:0]               release_wait;
  logic                     hold_snoops;
  logic [SET_BITS-1:0]      snoop_d1_set;
  logic                     snoop_d2_hit;
  logic [ENTRY_BITS-1:0]    snoop_d2_entry;

  assign release_ready = ~(d1_valid & (d1_kind == KIND_SNOOP) & (snoop_d1_set == release_entry[6:2]))
                       & ~(snoop_d2_hit & ~fatal_q & (snoop_d2_entry == release_entry))
                       & ~(snoop_busy_valid & (snoop_busy_entry == release_entry));
  assign release_fire = release_valid & release_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_wait <= '0;
    end
    else if (release_valid && !release_ready) begin
      if (release_wait != '1) begin
        release_wait <= release_wait + 1'b1;
      end
    end
    else begin
      release_wait <= '0;
    end
  end

  assign hold_snoops = starved | (release_wait >= 5'(STARVE_LIMIT));

  // Wait for a release in the set of a held write
  logic                     wait_active;
  logic [SET_BITS-1:0]      wait_set;
  logic                     release_in_d2_set;

  assign release_in_d2_set = release_fire & (release_entry[6:2] == d2_set);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_active <= 1'b0;
    end
    else if (d2_wait) begin
      wait_active <= ~release_in_d2_set;
    end
    else if (release_fire && release_entry[6:2] == wait_set) begin
      wait_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (d2_wait) begin
      wait_set <= d2_set;
    end
  end

  // Keep a snoop off the macro of a write ahead of it
  // The bank rate of writes equals the host rate, so a write beat that loses
  // its macro to a snoop is never made up. A snoop waits while a write in D1,
  // D2 or the write queue uses its macro, for at most YIELD_LIMIT cycles.
  logic                     snoop_write_ahead;
  logic                     snoop_yield;
  logic [3:0]               yield_count;
  logic                     ahead_d1_valid;
  logic [3:0]               ahead_d1_macro;
  logic                     ahead_d2_valid;
  logic [3:0]               ahead_d2_macro;

  assign snoop_request_quadrant = snp_req_set[1:0];
  assign snoop_request_slot = snp_req_line[1:0];
  assign snoop_write_ahead = snoop_queue_ahead
                           | (ahead_d1_valid & (ahead_d1_macro == {snp_req_set[1:0], snp_req_line[1:0]}))
                           | (ahead_d2_valid & (ahead_d2_macro == {snp_req_set[1:0], snp_req_line[1:0]}));
  assign snoop_yield = snoop_write_ahead & (yield_count != 4'(YIELD_LIMIT));

  always_ff @(posedge clk) begin
    if (rst) begin
      yield_count <= '0;
    end
    else if (snp_req_take) begin
      yield_count <= '0;
    end
    else if (snp_req_valid && snoop_yield) begin
      yield_count <= yield_count + 1'b1;
    end
  end

  // Show the write in D1 to the snoop queue
  assign pass_valid = d1_valid & (d1_kind == KIND_WRITE);
  assign pass_line = {d1_block, d1_slot};
  assign pass_id = d1_id[1:0];

  // Arbitrate D0
  // A read-out start lets a write of the same cycle go first once, then wins.
  // The ingress buffer has one spare cycle at a line every two cycles, so a
  // write delayed in D0 more than once would cost the host one. A granted
  // snoop reserves its macro at once, because the bank decision for its
  // first beat is made in this same cycle. A snoop that is not granted
  // reserves nothing.
  logic                     readout_ready;
  logic                     readout_deferred;
  logic                     write_ready;
  logic                     readout_grant;
  logic                     write_grant;
  logic                     snoop_allowed;
  logic                     snoop_grant;
  logic                     any_grant;
  logic [SET_BITS-1:0]      grant_set;

  assign readout_ready = readout_valid & evict_ready & block_room & ~fatal_q;
  assign write_ready = ing_req_valid & ~wait_active & ~d2_wait & ~fatal_q;
  assign readout_grant = readout_ready & (readout_deferred | ~write_ready);
  assign write_grant = write_ready & ~readout_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_deferred <= 1'b0;
    end
    else begin
      readout_deferred <= readout_ready & ~readout_grant;
    end
  end
  assign snoop_allowed = snp_req_valid & ~(d1_valid & d1_kind == KIND_SNOOP) & ~hold_snoops & ~fatal_q
                       & ~snoop_yield;
  assign snoop_grant = snoop_allowed & ~readout_grant & ~write_grant;
  assign any_grant = readout_grant | write_grant | snoop_grant;

  always_comb begin
    if (readout_grant) begin
      grant_set = readout_entry[6:2];
    end
    else if (write_grant) begin
      grant_set = ing_req_set;
    end
    else begin
      grant_set = snp_req_set;
    end
  end

  assign ing_req_take = write_grant;
  assign snp_req_take = snoop_grant;
  assign readout_take = readout_grant;
  assign evict_start = readout_grant;
  assign snoop_reserve = snoop_grant;
  assign snoop_reserve_quadrant = snp_req_set[1:0];
  assign snoop_reserve_slot = snp_req_line[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end
    else begin
      d1_valid <= any_grant;
    end
  end

  // Load the line only on a write or snoop grant
  // A read-out compares against the last granted line. An idle snoop port
  // may carry an unknown address, which would reach the compare.
  always_ff @(posedge clk) begin
    d1_set <= grant_set;
    d1_way <= readout_entry[1:0];
    if (readout_grant) begin
      d1_kind <= KIND_READOUT;
    end
    else if (write_grant) begin
      d1_kind <= KIND_WRITE;
      d1_block <= ing_req_line[LINE_BITS-1:2];
      d1_slot <= ing_req_line[1:0];
      d1_id <= {6'd0, ing_req_id};
    end
    else begin
      d1_kind <= KIND_SNOOP;
      if (snoop_grant) begin
        d1_passed <= snp_req_passed;
        d1_block <= snp_req_line[LINE_BITS-1:2];
        d1_slot <= snp_req_line[1:0];
        d1_id <= snp_req_id;
      end
    end
  end

  // Compare the sets of D1 with D2 and D3 a cycle early
  // The D1 view depends on these compares, and d2_set fans out to every
  // entry, so they are taken from registers.
  logic                     d1_same_d2;
  logic                     d1_same_d3;

  always_ff @(posedge clk) begin
    if (readout_grant) begin
      d1_same_d2 <= readout_entry[6:2] == d1_set;
      d1_same_d3 <= readout_entry[6:2] == d2_set;
    end
    else if (write_grant) begin
      d1_same_d2 <= ing_req_set == d1_set;
      d1_same_d3 <= ing_req_set == d2_set;
    end
    else begin
      d1_same_d2 <= snp_req_set == d1_set;
      d1_same_d3 <= snp_req_set == d2_set;
    end
  end

  // Keep own copies of the macros of writes in D1 and D2
  // The snoop grant and the release decision use them, away from the wide
  // fanout of the pipeline registers. A write in D2 counts until it leaves,
  // placed or not.
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_d1_valid <= 1'b0;
      ahead_d2_valid <= 1'b0;
    end
    else begin
      ahead_d1_valid <= write_grant;
      ahead_d2_valid <= ahead_d1_valid & ~d2_wait;
    end
  end

  always_ff @(posedge clk) begin
    ahead_d1_macro <= {ing_req_set[1:0], ing_req_line[1:0]};
    ahead_d2_macro <= ahead_d1_macro;
  end

  // Keep the set of a snoop in D1 and the entry of a snoop hit in D2
  always_ff @(posedge clk) begin
    if (snoop_grant) begin
      snoop_d1_set <= snp_req_set;
    end
    if (snoop_lookup_valid) begin
      snoop_d2_entry <= {d1_set, hit_way};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_d2_hit <= 1'b0;
    end
    else begin
      snoop_d2_hit <= snoop_lookup_valid & snoop_lookup_hit;
    end
  end

  // Tag macros, one per way
  logic [TAG_BITS-1:0]      tag_rdata [4];
  logic [TAG_BITS-1:0]      tag_wdata;
  logic [3:0]               tag_wen;
  logic [1:0]               tag_parity_write;

  assign tag_parity_write = d2_parity ^ {1'b0, cfg_parity_inject};
  assign tag_wdata = {tag_parity_write, d2_block};

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_wen[way] = d2_allocate & (d2_way == 2'(way));
    end
  end

  wcb_ram_tag u_tag_0 (
    .clk   (clk),
    .raddr (grant_set),
    .ren   (any_grant),
    .rdata (tag_rdata[0]),
    .waddr (d2_set),
    .wen   (tag_wen[0]),
    .wdata (tag_wdata)
  );

  wcb_ram_tag u_tag_1 (
    .clk   (clk),
    .raddr (grant_set),
    .ren   (any_grant),
    .rdata (tag_rdata[1]),
    .waddr (d2_set),
    .wen   (tag_wen[1]),
    .wdata (tag_wdata)
  );

  wcb_ram_tag u_tag_2 (
    .clk   (clk),
    .raddr (grant_set),
    .ren   (any_grant),
    .rdata (tag_rdata[2]),
    .waddr (d2_set),
    .wen   (tag_wen[2]),
    .wdata (tag_wdata)
  );

  wcb_ram_tag u_tag_3 (
    .clk   (clk),
    .raddr (grant_set),
    .ren   (any_grant),
    .rdata (tag_rdata[3]),
    .waddr (d2_set),
    .wen   (tag_wen[3]),
    .wdata (tag_wdata)
  );

  // D1: view of the set after this cycle's D2 update and release
  // The tag of a way allocated in D2 or one stage later is not yet readable
  // from its macro, so it is taken from those stages and its parity is not
  // checked.
  logic [3:0]               bypass_d2;
  logic [3:0]               bypass_d3;
  logic                     match_d2;
  logic                     match_d3;
  logic [3:0]               match;
  logic [3:0]               parity_error;
  entry_state_t             view_state [4];
  logic [3:0]               view_line_valid [4];
  logic [3:0]               view_valid;
  logic [3:0]               view_busy;
  logic [3:0]               view_queued;
  logic [3:0]               hit;
  logic [3:0]               slot_bit;
  logic [3:0]               view_slot_valid;
  logic [3:0]               view_full;
  logic [3:0]               view_merged [4];

  assign match_d2 = d2_block == d1_block;
  assign match_d3 = d3_block == d1_block;
  assign slot_bit = 4'b0001 << d1_slot;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      bypass_d2[way] = d2_allocate & d1_same_d2 & (d2_way == 2'(way));
      bypass_d3[way] = d3_allocate & d1_same_d3 & (d3_way == 2'(way));
      if (bypass_d2[way]) begin
        match[way] = match_d2;
      end
      else if (bypass_d3[way]) begin
        match[way] = match_d3;
      end
      else begin
        match[way] = tag_rdata[way][BLOCK_BITS-1:0] == d1_block;
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      view_state[way] = state[{d1_set, 2'(way)}];
      view_line_valid[way] = line_valid[{d1_set, 2'(way)}];
      if (release_fire && release_entry == {d1_set, 2'(way)}) begin
        view_state[way] = STATE_INVALID;
        view_line_valid[way] = 4'b0000;
      end
      else if (d2_updates && d1_same_d2 && d2_way == 2'(way)) begin
        if (d2_readout) begin
          view_state[way] = STATE_EVICTING;
        end
        else begin
          view_state[way] = STATE_GATHERING;
          view_line_valid[way] = d2_line_valid;
        end
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      view_valid[way] = view_state[way] != STATE_INVALID;
      view_busy[way] = (view_state[way] == STATE_EVICTING) | (view_state[way] == STATE_ISSUED);
      view_queued[way] = query_pending[way]
                       | (queue_valid & d1_same_d3 & (queue_entry[1:0] == 2'(way)))
                       | (d2_merge & d2_full & d1_same_d2 & (d2_way == 2'(way)));
      view_slot_valid[way] = |(view_line_valid[way] & slot_bit);
      view_merged[way] = view_line_valid[way] | slot_bit;
      view_full[way] = view_merged[way] == 4'b1111;
      hit[way] = view_valid[way] & match[way];
      parity_error[way] = view_valid[way] & ~bypass_d2[way] & ~bypass_d3[way]
                        & (tag_rdata[way][TAG_BITS-1:BLOCK_BITS] != tag_parity(tag_rdata[way][BLOCK_BITS-1:0]));
    end
  end

  assign query_set = d1_set;

  // D1: compare and way select
  logic                     any_hit;
  logic [1:0]               hit_way;
  logic                     any_free;
  logic [1:0]               free_way;
  logic                     hit_busy;
  logic                     set_blocked;
  logic                     lookup_error;
  write_action_t            action;
  logic [1:0]               select_way;
  logic [3:0]               hit_merged;

  always_comb begin
    hit_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (hit[way]) begin
        hit_way = 2'(way);
      end
    end
    free_way = '0;
    for (int way = 3; way >= 0; way--) begin
      if (!view_valid[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign any_hit = |hit;
  assign any_free = ~&view_valid;
  assign hit_busy = |(hit & view_busy);
  assign set_blocked = |(view_busy | view_queued);
  assign lookup_error = d1_valid & |parity_error;

  always_comb begin
    if (any_hit) begin
      action = hit_busy ? ACTION_WAIT : ACTION_MERGE;
    end
    else if (any_free) begin
      action = ACTION_ALLOCATE;
    end
    else if (set_blocked) begin
      action = ACTION_WAIT;
    end
    else begin
      action = ACTION_CONFLICT;
    end
  end

  always_comb begin
    if (d1_kind == KIND_READOUT) begin
      select_way = d1_way;
    end
    else if (any_hit) begin
      select_way = hit_way;
    end
    else begin
      select_way = free_way;
    end
  end

  // Merge with the one-hot hit
  always_comb begin
    hit_merged = 4'b0000;
    for (int way = 0; way < 4; way++) begin
      hit_merged = hit_merged | ({4{hit[way]}} & view_merged[way]);
    end
  end

  // Send the snoop's result to its quadrant's channel mouth
  // A line with a placed write still to land on it answers as a miss. Only
  // a write accepted after the snoop can be in that state, and for such a
  // write the miss is one of the allowed outcomes.
  assign snoop_lookup_valid = d1_valid & (d1_kind == KIND_SNOOP);
  assign snoop_lookup_set = d1_set;
  assign snoop_lookup_slot = d1_slot;
  assign snoop_lookup_hit = |(hit & view_slot_valid & ~snoop_write_pending) & ~d1_passed;
  assign snoop_lookup_way = hit_way;

  // Register the D1 result
  // A write younger than a write that waits in D2 is dropped here and is
  // presented again by ingress after the one that waits.
  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
    end
    else begin
      d2_valid <= d1_valid & ~(d2_wait & (d1_kind == KIND_WRITE));
    end
  end

  always_ff @(posedge clk) begin
    d2_kind <= d1_kind;
    d2_action <= action;
    d2_set <= d1_set;
    d2_block <= d1_block;
    d2_parity <= tag_parity(d1_block);
    d2_slot <= d1_slot;
    d2_id <= d1_id;
    d2_way <= select_way;
    d2_hit <= snoop_lookup_hit;
    d2_full <= |(hit & view_full);
    d2_line_valid <= any_hit ? hit_merged : slot_bit;
    d2_tag <= bypass_d2[d1_way] ? d2_block : (bypass_d3[d1_way] ? d3_block : tag_rdata[d1_way][BLOCK_BITS-1:0]);
    for (int way = 0; way < 4; way++) begin
      d2_age[way] <= query_age[way];
    end
  end

  // D2: the read-out takes the line mask of its entry
  // The D1 view already holds the update of the request ahead of it, and no
  // other request can change the entry in between.
  logic [3:0]               d2_mask;

  always_ff @(posedge clk) begin
    d2_mask <= view_line_valid[d1_way];
  end

  // D2: choose the oldest block of a full set
  logic [1:0]               victim_low;
  logic [1:0]               victim_high;
  logic [STAMP_BITS-1:0]    victim_low_age;
  logic [STAMP_BITS-1:0]    victim_high_age;
  logic [1:0]               victim_way;

  assign victim_low = (d2_age[1] > d2_age[0]) ? 2'd1 : 2'd0;
  assign victim_high = (d2_age[3] > d2_age[2]) ? 2'd3 : 2'd2;
  assign victim_low_age = d2_age[victim_low];
  assign victim_high_age = d2_age[victim_high];
  assign victim_way = (victim_high_age > victim_low_age) ? victim_high : victim_low;

  // D2: update the entry
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        state[entry] <= STATE_INVALID;
        line_valid[entry] <= 4'b0000;
      end
    end
    else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (release_fire && release_entry == ENTRY_BITS'(entry)) begin
          state[entry] <= STATE_INVALID;
          line_valid[entry] <= 4'b0000;
        end
        else if (d2_updates && {d2_set, d2_way} == ENTRY_BITS'(entry)) begin
          if (d2_readout) begin
            state[entry] <= STATE_EVICTING;
          end
          else begin
            state[entry] <= STATE_GATHERING;
            line_valid[entry] <= d2_line_valid;
          end
        end
        else if (issued_valid && issued_entry == ENTRY_BITS'(entry) && state[entry] == STATE_EVICTING) begin
          state[entry] <= STATE_ISSUED;
        end
      end
    end
  end

  // D2: results toward the scheduler, egress and scanner
  assign place_valid = d2_placing;
  assign place_id = d2_id[1:0];
  assign place_set = d2_set;
  assign place_way = d2_way;
  assign place_slot = d2_slot;

  assign snoop_result_valid = d2_snoop;
  assign snoop_result_hit = d2_hit;
  assign snoop_result_id = d2_id;
  assign snoop_result_entry = {d2_set, d2_way};

  assign evict_info_valid = d2_readout & ~fatal_q;
  assign evict_info_entry = {d2_set, d2_way};
  assign evict_info_addr = d2_tag;
  assign evict_info_mask = d2_mask;
  assign evict_info_marked = fence_active;
  assign evict_cancel = d2_readout & fatal_q;

  assign block_push = evict_info_valid;
  assign block_entry = {d2_set, d2_way};
  assign block_mask = d2_mask;

  assign ing_replay = d2_wait;
  assign ing_replay_id = d2_id[1:0];

  assign scan_wake = (d1_valid & d1_kind == KIND_WRITE) | d2_valid;
  assign alloc_valid = d2_allocate;
  assign alloc_entry = {d2_set, d2_way};

  // D3: tag bypass and scanner events
  always_ff @(posedge clk) begin
    if (rst) begin
      d3_allocate <= 1'b0;
      queue_valid <= 1'b0;
      readout_end_valid <= 1'b0;
    end
    else begin
      d3_allocate <= d2_allocate;
      queue_valid <= (d2_merge & d2_full) | d2_conflict;
      readout_end_valid <= d2_readout;
    end
  end

  always_ff @(posedge clk) begin
    d3_way <= d2_way;
    d3_block <= d2_block;
    queue_entry <= {d2_set, d2_conflict ? victim_way : d2_way};
    readout_end_entry <= {d2_set, d2_way};
  end

  // Sweep port
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      sweep_gathering[way] = state[{sweep_set, 2'(way)}] == STATE_GATHERING;
    end
  end

  // Count used entries
  logic                     release_counts;

  assign release_counts = release_fire & (state[release_entry] != STATE_INVALID);

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_entries_used <= '0;
    end
    else begin
      sts_entries_used <= sts_entries_used + 8'(d2_allocate) - 8'(release_counts);
    end
  end

  // Stop on a tag parity error
  logic                     parity_event_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      fatal_q <= 1'b0;
      parity_event_hold <= 1'b0;
      evt_tag_parity <= 1'b0;
    end
    else begin
      fatal_q <= fatal_q | lookup_error;
      parity_event_hold <= lookup_error & ~fatal_q;
      evt_tag_parity <= (lookup_error & ~fatal_q) | parity_event_hold;
    end
  end

  assign fatal = fatal_q;

  // Arm the protocol checks at the first reset edge
  // A random start state can hold a valid read-out in D1 before reset has
  // reached the pipeline. The flag feeds the checks alone, so synthesis drops
  // it.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the protocol
  always_ff @(posedge clk) begin
    if (checks_armed && !rst && d1_valid && d1_kind == KIND_READOUT) begin
      assert (view_state[d1_way] == STATE_GATHERING);
    end
    if (checks_armed && !rst && d1_valid) begin
      assert ((hit & (hit - 4'd1)) == 4'd0);
    end
  end

endmodule
