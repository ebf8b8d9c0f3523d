// Bank scheduler

module wcb_bank_sched
  import wcb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // placed writes, from the directory's D2 registers
  input  logic                     place_valid,
  input  logic [1:0]               place_id,
  input  logic [SET_BITS-1:0]      place_set,
  input  logic [1:0]               place_way,
  input  logic [1:0]               place_slot,

  // ingress read port and line release
  output logic [1:0]               ing_rd_id,
  output logic                     ing_rd_beat,
  output logic                     ing_done,
  output logic [1:0]               ing_done_id,

  // snoop in D0 that may be granted, and the snoop in D1
  input  logic                     snoop_reserve,
  input  logic [1:0]               snoop_reserve_quadrant,
  input  logic [1:0]               snoop_reserve_slot,
  input  logic                     snoop_lookup_valid,
  input  logic [SET_BITS-1:0]      snoop_lookup_set,
  input  logic [1:0]               snoop_lookup_slot,
  input  logic                     snoop_lookup_hit,
  input  logic [1:0]               snoop_lookup_way,
  output logic [3:0]               snoop_write_pending,
  input  logic [1:0]               snoop_request_quadrant,
  input  logic [1:0]               snoop_request_slot,
  output logic                     snoop_queue_ahead,

  // snoop result, from the directory's D2 registers
  input  logic                     snoop_result_valid,
  input  logic                     snoop_result_hit,
  input  logic [7:0]               snoop_result_id,
  input  logic [ENTRY_BITS-1:0]    snoop_result_entry,
  output logic                     snoop_busy_valid,
  output logic [ENTRY_BITS-1:0]    snoop_busy_entry,

  // blocks under read-out, from the directory's D2
  input  logic                     block_push,
  input  logic [ENTRY_BITS-1:0]    block_entry,
  input  logic [3:0]               block_mask,
  input  logic                     block_flush,
  output logic                     block_room,
  output logic                     evict_idle,
  output logic                     flush_busy,
  output logic                     issued_valid,
  output logic [ENTRY_BITS-1:0]    issued_entry,

  // eviction beats toward egress
  output logic                     evict_data_valid,
  output logic [1:0]               evict_data_slot,
  output logic                     evict_data_beat,
  output logic [1:0]               evc_quadrant,

  // snoop responses toward the snoop unit and read mux
  output logic                     rsp_valid,
  output logic                     rsp_hit,
  output logic                     rsp_last,
  output logic [7:0]               rsp_id,
  output logic [1:0]               rsp_quadrant,

  // snoops must yield to a starved beat
  output logic                     starved,

  // quadrant controls
  output logic [3:0]               quad_clock_enable,
  output logic [5:0]               ram_addr [4][4],
  output logic [3:0]               ram_ce [4],
  output logic [3:0]               ram_we [4],
  output logic [3:0]               wr_capture,
  output logic [3:0]               snp_capture,
  output logic [1:0]               snp_slot [4],
  output logic [3:0]               evc_capture,
  output logic [1:0]               evc_slot [4]
);

  localparam int WAIT_BITS = 5;
  localparam int STARVE_LIMIT = 16;
  localparam int EVICT_PRIORITY_WAIT = 2;

  logic                     reset_hold;

  // Reservations of the macro edge three cycles ahead
  logic [3:0]               reserved [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < 4; s++) begin
        reserved[q][s] = (snoop_reserve & snoop_reserve_quadrant == 2'(q) & snoop_reserve_slot == 2'(s))
                       | (snoop_lookup_valid & snoop_lookup_set[1:0] == 2'(q) & snoop_lookup_slot == 2'(s));
      end
    end
  end

  // Write queue, one place per ingress slot
  logic [INGRESS_LINES-1:0] queue_valid;
  logic [INGRESS_LINES-1:0] queue_beat;
  logic [SET_BITS-1:0]      queue_set [INGRESS_LINES];
  logic [1:0]               queue_way [INGRESS_LINES];
  logic [1:0]               queue_slot [INGRESS_LINES];
  logic [1:0]               head_pointer;

  logic                     head_from_queue;
  logic                     head_from_place;
  logic                     head_valid;
  logic                     head_beat;
  logic [SET_BITS-1:0]      head_set;
  logic [1:0]               head_way;
  logic [1:0]               head_slot;
  logic [1:0]               head_quadrant;
  logic                     write_go;
  logic                     write_last;

  // Select the oldest write
  // Lines are placed in ingress order, so the head pointer follows the
  // ingress slots and a placement in D2 is the head when the queue is empty.
  assign head_from_queue = queue_valid[head_pointer];
  assign head_from_place = ~head_from_queue & place_valid & (place_id == head_pointer);
  assign head_valid = head_from_queue | head_from_place;
  assign head_beat = head_from_queue & queue_beat[head_pointer];
  assign head_set = head_from_queue ? queue_set[head_pointer] : place_set;
  assign head_way = head_from_queue ? queue_way[head_pointer] : place_way;
  assign head_slot = head_from_queue ? queue_slot[head_pointer] : place_slot;
  assign head_quadrant = head_set[1:0];

  // Find placed writes to the snoop's line, per way
  // A write accepted after a snoop can be placed ahead of it when the snoop
  // waits in D0. Its beats then lose the macro to the snoop's own
  // reservation, so the snoop must not read that line.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      snoop_write_pending[way] = place_valid & (place_set == snoop_lookup_set) & (place_way == 2'(way))
                               & (place_slot == snoop_lookup_slot);
      for (int id = 0; id < INGRESS_LINES; id++) begin
        if (queue_valid[id] && queue_set[id] == snoop_lookup_set && queue_way[id] == 2'(way)
            && queue_slot[id] == snoop_lookup_slot) begin
          snoop_write_pending[way] = 1'b1;
        end
      end
    end
  end

  // Find queued writes on the macro of the snoop in D0
  always_comb begin
    snoop_queue_ahead = 1'b0;
    for (int id = 0; id < INGRESS_LINES; id++) begin
      if (queue_valid[id] && queue_set[id][1:0] == snoop_request_quadrant && queue_slot[id] == snoop_request_slot) begin
        snoop_queue_ahead = 1'b1;
      end
    end
  end

  // Eviction block queue, head first
  logic [1:0]               block_valid;
  logic [ENTRY_BITS-1:0]    block_entry_q [2];
  logic [7:0]               block_remaining [2];
  logic [1:0]               block_flush_q;

  logic [1:0]               evict_quadrant;
  logic [7:0]               write_hazard;
  logic [7:0]               evict_candidate;
  logic [7:0]               evict_available;
  logic [3:0]               candidate_slots;
  logic                     evict_aged;
  logic [WAIT_BITS-1:0]     evict_wait;
  logic                     evict_go;
  logic [2:0]               evict_pick;
  logic [7:0]               evict_remaining_next;
  logic                     evict_last;
  logic                     block_pop;

  assign evict_quadrant = block_entry_q[0][3:2];
  assign evict_aged = evict_wait >= WAIT_BITS'(EVICT_PRIORITY_WAIT);

  // Hold back beats that a queued write has still to write
  // Beats are indexed {line slot, beat}. A queued line has both beats to
  // write until its first one is issued, and then only the second.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      write_hazard[index] = 1'b0;
      for (int id = 0; id < INGRESS_LINES; id++) begin
        if (queue_valid[id] && {queue_set[id], queue_way[id]} == block_entry_q[0]
            && queue_slot[id] == 2'(index / 2) && (index % 2 == 1 || !queue_beat[id])) begin
          write_hazard[index] = 1'b1;
        end
      end
    end
  end

  assign evict_candidate = {8{block_valid[0]}} & block_remaining[0] & ~write_hazard;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      candidate_slots[s] = evict_candidate[2 * s] | evict_candidate[2 * s + 1];
    end
  end

  // Grant the head write its macro
  // A starved eviction takes every macro that it could use, to keep the
  // write from winning the same macro again.
  assign write_go = head_valid & ~reserved[head_quadrant][head_slot]
                  & ~(evict_aged & (head_quadrant == evict_quadrant) & candidate_slots[head_slot]);
  assign write_last = head_beat;

  // Pick an eviction beat
  // Without priority the eviction keeps off the head write's macro, even when
  // that write is itself held this cycle.
  // The head's macro is matched per queue place first and then selected, so
  // the head pointer does not pass through the compare.
  logic [3:0]               queue_on_slot [INGRESS_LINES];
  logic [3:0]               place_on_slot;
  logic [3:0]               head_on_slot;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int id = 0; id < INGRESS_LINES; id++) begin
        queue_on_slot[id][s] = (queue_set[id][1:0] == evict_quadrant) & (queue_slot[id] == 2'(s));
      end
      place_on_slot[s] = place_valid & (place_id == head_pointer) & (place_set[1:0] == evict_quadrant)
                       & (place_slot == 2'(s));
      head_on_slot[s] = head_from_queue ? queue_on_slot[head_pointer][s] : place_on_slot[s];
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      evict_available[index] = evict_candidate[index] & ~reserved[evict_quadrant][index / 2]
                             & (evict_aged | ~head_on_slot[index / 2]);
    end
  end

  always_comb begin
    evict_pick = '0;
    for (int index = 7; index >= 0; index--) begin
      if (evict_available[index]) begin
        evict_pick = 3'(index);
      end
    end
  end

  // Isolate the picked beat without encoding it first
  logic [7:0]               evict_first;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      evict_first[index] = evict_available[index] & ((evict_available & ((8'd1 << index) - 8'd1)) == 8'h00);
    end
  end

  // Find the last beat
  logic                     one_left;

  assign one_left = (block_remaining[0] & (block_remaining[0] - 8'd1)) == 8'h00;
  assign evict_go = |evict_available;
  assign evict_remaining_next = block_remaining[0] & ~evict_first;
  assign evict_last = evict_go & one_left;
  assign block_pop = evict_last;

  // Count cycles that a beat waits for a macro
  // The write count runs a cycle behind on a registered wait flag, so the
  // grant does not reach the counter, and its limit is one less to match.
  logic [WAIT_BITS-1:0]     write_wait;
  logic                     write_waited;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_wait <= '0;
      write_wait <= '0;
      write_waited <= 1'b0;
    end
    else begin
      if (evict_go || evict_candidate == 8'h00) begin
        evict_wait <= '0;
      end
      else if (evict_wait != '1) begin
        evict_wait <= evict_wait + 1'b1;
      end
      write_waited <= head_valid & ~write_go;
      if (!write_waited) begin
        write_wait <= '0;
      end
      else if (write_wait != '1) begin
        write_wait <= write_wait + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      starved <= 1'b0;
    end
    else begin
      starved <= (evict_wait >= WAIT_BITS'(STARVE_LIMIT))
               | (write_waited & (write_wait >= WAIT_BITS'(STARVE_LIMIT - 1)));
    end
  end

  // Update the write queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_beat <= '0;
      head_pointer <= '0;
    end
    else begin
      if (place_valid) begin
        queue_valid[place_id] <= 1'b1;
        queue_beat[place_id] <= 1'b0;
      end
      if (write_go) begin
        if (write_last) begin
          queue_valid[head_pointer] <= 1'b0;
          head_pointer <= head_pointer + 1'b1;
        end
        else begin
          queue_valid[head_pointer] <= 1'b1;
          queue_beat[head_pointer] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (place_valid) begin
      queue_set[place_id] <= place_set;
      queue_way[place_id] <= place_way;
      queue_slot[place_id] <= place_slot;
    end
  end

  // Drive the ingress read port
  always_ff @(posedge clk) begin
    if (rst) begin
      ing_rd_id <= '0;
      ing_rd_beat <= 1'b0;
      ing_done <= 1'b0;
      ing_done_id <= '0;
    end
    else begin
      if (write_go) begin
        ing_rd_id <= head_pointer;
        ing_rd_beat <= head_beat;
      end
      ing_done <= write_go & write_last;
      ing_done_id <= head_pointer;
    end
  end

  // Update the block queue
  logic                     block_shift;

  assign block_shift = block_pop | ~block_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= '0;
    end
    else if (block_shift) begin
      block_valid[0] <= block_valid[1] | block_push;
      block_valid[1] <= block_valid[1] & block_push;
    end
    else begin
      block_valid[1] <= block_valid[1] | block_push;
    end
  end

  always_ff @(posedge clk) begin
    if (block_shift) begin
      if (block_valid[1]) begin
        block_entry_q[0] <= block_entry_q[1];
        block_remaining[0] <= block_remaining[1];
        block_flush_q[0] <= block_flush_q[1];
      end
      else begin
        block_entry_q[0] <= block_entry;
        block_remaining[0] <= {{2{block_mask[3]}}, {2{block_mask[2]}}, {2{block_mask[1]}}, {2{block_mask[0]}}};
        block_flush_q[0] <= block_flush;
      end
    end
    else if (evict_go) begin
      block_remaining[0] <= evict_remaining_next;
    end
    if (!block_valid[1] || block_shift) begin
      block_entry_q[1] <= block_entry;
      block_remaining[1] <= {{2{block_mask[3]}}, {2{block_mask[2]}}, {2{block_mask[1]}}, {2{block_mask[0]}}};
      block_flush_q[1] <= block_flush;
    end
  end

  assign block_room = ~block_valid[1];

  // Issue stage, beside the scheduler
  logic                     write_issue_valid;
  logic [1:0]               write_issue_quadrant;
  logic [1:0]               write_issue_slot;
  logic [5:0]               write_issue_row;

  logic                     evict_issue_valid;
  logic [1:0]               evict_issue_quadrant;
  logic [1:0]               evict_issue_slot;
  logic                     evict_issue_beat;
  logic [5:0]               evict_issue_row;
  logic                     evict_issue_last;
  logic                     evict_issue_flush;
  logic [ENTRY_BITS-1:0]    evict_issue_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_issue_valid <= 1'b0;
      evict_issue_valid <= 1'b0;
      wr_capture <= '0;
    end
    else begin
      write_issue_valid <= write_go;
      evict_issue_valid <= evict_go;
      for (int q = 0; q < 4; q++) begin
        wr_capture[q] <= write_go & (head_quadrant == 2'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_issue_quadrant <= head_quadrant;
    write_issue_slot <= head_slot;
    write_issue_row <= {head_set[4:2], head_way, head_beat};
    evict_issue_quadrant <= evict_quadrant;
    evict_issue_slot <= evict_pick[2:1];
    evict_issue_beat <= evict_pick[0];
    evict_issue_row <= {block_entry_q[0][6:4], block_entry_q[0][1:0], evict_pick[0]};
    evict_issue_last <= evict_last;
    evict_issue_flush <= block_flush_q[0];
    evict_issue_entry <= block_entry_q[0];
  end

  // Channel mouth stage, one per quadrant
  // Every falling-edge macro register is fed from these, so that its half
  // cycle path stays inside the quadrant's channel.
  logic [3:0]               mouth_write_valid;
  logic [1:0]               mouth_write_slot [4];
  logic [5:0]               mouth_write_row [4];
  logic [3:0]               mouth_evict_valid;
  logic [1:0]               mouth_evict_slot [4];
  logic [5:0]               mouth_evict_row [4];
  logic [3:0]               mouth_snoop_valid;
  logic [1:0]               mouth_snoop_slot [4];
  logic [5:0]               mouth_snoop_row [4];
  logic [3:0]               mouth_second_valid;
  logic [1:0]               mouth_second_slot [4];
  logic [5:0]               mouth_second_row [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      mouth_write_valid <= '0;
      mouth_evict_valid <= '0;
      mouth_snoop_valid <= '0;
      mouth_second_valid <= '0;
    end
    else begin
      for (int q = 0; q < 4; q++) begin
        mouth_write_valid[q] <= write_issue_valid & (write_issue_quadrant == 2'(q));
        mouth_evict_valid[q] <= evict_issue_valid & (evict_issue_quadrant == 2'(q));
        mouth_snoop_valid[q] <= snoop_lookup_valid & snoop_lookup_hit & (snoop_lookup_set[1:0] == 2'(q));
        mouth_second_valid[q] <= mouth_snoop_valid[q];
      end
    end
  end

  // Load the row only for its own quadrant
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (write_issue_valid && write_issue_quadrant == 2'(q)) begin
        mouth_write_slot[q] <= write_issue_slot;
        mouth_write_row[q] <= write_issue_row;
      end
      if (evict_issue_valid && evict_issue_quadrant == 2'(q)) begin
        mouth_evict_slot[q] <= evict_issue_slot;
        mouth_evict_row[q] <= evict_issue_row;
      end
      if (snoop_lookup_valid && snoop_lookup_set[1:0] == 2'(q)) begin
        mouth_snoop_slot[q] <= snoop_lookup_slot;
        mouth_snoop_row[q] <= {snoop_lookup_set[4:2], snoop_lookup_way, 1'b0};
      end
      if (mouth_snoop_valid[q]) begin
        mouth_second_slot[q] <= mouth_snoop_slot[q];
        mouth_second_row[q] <= {mouth_snoop_row[q][5:1], 1'b1};
      end
    end
  end

  // Macro input registers on the falling edge of the trunk
  logic [3:0]               select_write [4];
  logic [3:0]               select_evict [4];
  logic [3:0]               select_snoop [4];
  logic [3:0]               select_second [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < 4; s++) begin
        select_write[q][s] = mouth_write_valid[q] & (mouth_write_slot[q] == 2'(s));
        select_evict[q][s] = mouth_evict_valid[q] & (mouth_evict_slot[q] == 2'(s));
        select_snoop[q][s] = mouth_snoop_valid[q] & (mouth_snoop_slot[q] == 2'(s));
        select_second[q][s] = mouth_second_valid[q] & (mouth_second_slot[q] == 2'(s));
      end
    end
  end

  always_ff @(negedge clk) begin
    if (rst) begin
      for (int q = 0; q < 4; q++) begin
        ram_ce[q] <= '0;
        ram_we[q] <= '0;
      end
    end
    else begin
      for (int q = 0; q < 4; q++) begin
        ram_ce[q] <= select_write[q] | select_evict[q] | select_snoop[q] | select_second[q];
        ram_we[q] <= select_write[q];
      end
    end
  end

  always_ff @(negedge clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < 4; s++) begin
        ram_addr[q][s] <= ({6{select_write[q][s]}} & mouth_write_row[q])
                        | ({6{select_evict[q][s]}} & mouth_evict_row[q])
                        | ({6{select_snoop[q][s]}} & mouth_snoop_row[q])
                        | ({6{select_second[q][s]}} & mouth_second_row[q]);
      end
    end
  end

  // Read register captures at the edge after the macro read
  logic                     evict_read_valid;
  logic [1:0]               evict_read_quadrant;
  logic [1:0]               evict_read_slot;
  logic                     evict_read_beat;
  logic                     evict_read_last;
  logic                     evict_read_flush;
  logic [ENTRY_BITS-1:0]    evict_read_entry;
  logic                     evict_mouth_valid;
  logic [1:0]               evict_mouth_quadrant;
  logic [1:0]               evict_mouth_slot;
  logic                     evict_mouth_beat;
  logic                     evict_mouth_last;
  logic                     evict_mouth_flush;
  logic [ENTRY_BITS-1:0]    evict_mouth_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_mouth_valid <= 1'b0;
      evict_read_valid <= 1'b0;
      snp_capture <= '0;
      evc_capture <= '0;
    end
    else begin
      evict_mouth_valid <= evict_issue_valid;
      evict_read_valid <= evict_mouth_valid;
      for (int q = 0; q < 4; q++) begin
        snp_capture[q] <= mouth_snoop_valid[q] | mouth_second_valid[q];
        evc_capture[q] <= evict_mouth_valid & (evict_mouth_quadrant == 2'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    evict_mouth_quadrant <= evict_issue_quadrant;
    evict_mouth_slot <= evict_issue_slot;
    evict_mouth_beat <= evict_issue_beat;
    evict_mouth_last <= evict_issue_last;
    evict_mouth_flush <= evict_issue_flush;
    evict_mouth_entry <= evict_issue_entry;
    evict_read_quadrant <= evict_mouth_quadrant;
    evict_read_slot <= evict_mouth_slot;
    evict_read_beat <= evict_mouth_beat;
    evict_read_last <= evict_mouth_last;
    evict_read_flush <= evict_mouth_flush;
    evict_read_entry <= evict_mouth_entry;
    for (int q = 0; q < 4; q++) begin
      if (mouth_snoop_valid[q]) begin
        snp_slot[q] <= mouth_snoop_slot[q];
      end
      else if (mouth_second_valid[q]) begin
        snp_slot[q] <= mouth_second_slot[q];
      end
      if (evict_mouth_valid && evict_mouth_quadrant == 2'(q)) begin
        evc_slot[q] <= evict_mouth_slot;
      end
    end
  end

  // Eviction beat, aligned with the read mux output
  logic                     evict_data_last;
  logic                     evict_data_flush;
  logic [ENTRY_BITS-1:0]    evict_data_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_data_valid <= 1'b0;
      issued_valid <= 1'b0;
    end
    else begin
      evict_data_valid <= evict_read_valid;
      issued_valid <= evict_data_valid & evict_data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_data_slot <= '0;
      evict_data_beat <= 1'b0;
      evc_quadrant <= '0;
    end
    else begin
      evict_data_slot <= evict_read_slot;
      evict_data_beat <= evict_read_beat;
      evc_quadrant <= evict_read_quadrant;
    end
  end

  always_ff @(posedge clk) begin
    evict_data_last <= evict_read_last;
    evict_data_flush <= evict_read_flush;
    evict_data_entry <= evict_read_entry;
    issued_entry <= evict_data_entry;
  end

  assign evict_idle = ~|block_valid & ~evict_issue_valid & ~evict_mouth_valid & ~evict_read_valid & ~evict_data_valid;

  assign flush_busy = (block_valid[0] & block_flush_q[0])
                    | (block_valid[1] & block_flush_q[1])
                    | (evict_issue_valid & evict_issue_last & evict_issue_flush)
                    | (evict_mouth_valid & evict_mouth_last & evict_mouth_flush)
                    | (evict_read_valid & evict_read_last & evict_read_flush)
                    | (evict_data_valid & evict_data_last & evict_data_flush);

  // Snoop response, two beats on a hit and one on a miss
  logic                     response_valid;
  logic                     response_hit;
  logic [7:0]               response_id;
  logic [1:0]               response_quadrant;
  logic                     response_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      response_second <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_last <= 1'b0;
    end
    else begin
      response_valid <= snoop_result_valid;
      response_second <= response_valid & response_hit;
      rsp_valid <= response_valid | response_second;
      rsp_hit <= response_valid ? response_hit : response_second;
      rsp_last <= response_valid ? ~response_hit : response_second;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_result_valid) begin
      response_hit <= snoop_result_hit;
      response_id <= snoop_result_id;
      response_quadrant <= snoop_result_entry[3:2];
      snoop_busy_entry <= snoop_result_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_id <= '0;
      rsp_quadrant <= '0;
    end
    else if (response_valid) begin
      rsp_id <= response_id;
      rsp_quadrant <= response_quadrant;
    end
  end

  assign snoop_busy_valid = response_valid & response_hit;

  // Keep the quadrant clocks running
  // Each enable is set one cycle before the first gated edge that needs it.
  // A snoop in D1 turns its quadrant on before its hit is known.
  always_ff @(posedge clk) begin
    reset_hold <= rst;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quad_clock_enable[q] <= rst | reset_hold
                            | (write_go & head_quadrant == 2'(q))
                            | (write_issue_valid & write_issue_quadrant == 2'(q))
                            | (evict_issue_valid & evict_issue_quadrant == 2'(q))
                            | mouth_evict_valid[q]
                            | (snoop_lookup_valid & snoop_lookup_set[1:0] == 2'(q))
                            | mouth_snoop_valid[q]
                            | mouth_second_valid[q];
    end
  end

  // Arm the schedule check at the first reset edge
  // A random start state can put two selects on one macro before reset has
  // reached the mouth registers. The flag feeds the check alone, so synthesis
  // drops it.
  logic schedule_armed;

  initial schedule_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      schedule_armed <= 1'b1;
    end
  end

  // Check the schedule
  always_ff @(negedge clk) begin
    if (schedule_armed && !rst) begin
      for (int q = 0; q < 4; q++) begin
        for (int s = 0; s < 4; s++) begin
          assert (3'(select_write[q][s]) + 3'(select_evict[q][s]) + 3'(select_snoop[q][s]) + 3'(select_second[q][s]) <= 3'd1);
        end
      end
    end
  end

endmodule
