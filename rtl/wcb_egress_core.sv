// Egress, core side

module wcb_egress_core
  import wcb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   clk_egress,
  input  logic                                   rst,

  // read-outs from the directory
  output logic                                   evict_ready,
  input  logic                                   evict_start,
  input  logic                                   evict_cancel,
  input  logic                                   evict_info_valid,
  input  logic [ENTRY_BITS-1:0]                  evict_info_entry,
  input  logic [BLOCK_BITS-1:0]                  evict_info_addr,
  input  logic [3:0]                             evict_info_mask,
  input  logic                                   evict_info_marked,
  input  logic                                   evict_data_valid,
  input  logic [1:0]                             evict_data_slot,
  input  logic                                   evict_data_beat,
  input  logic [BEAT_BITS-1:0]                   evict_data,

  // entry release
  output logic                                   release_valid,
  output logic [ENTRY_BITS-1:0]                  release_entry,
  input  logic                                   release_ready,

  // fences
  input  logic                                   fence_pending,
  input  logic                                   fence_drained,
  output logic                                   fence_complete,
  input  logic                                   ing_younger,
  input  logic                                   fatal,
  output logic                                   host_fence_done,
  output logic                                   host_fence_error,

  // gate and status
  output logic                                   egress_clock_enable,
  output logic [3:0]                             sts_fifo_blocks,
  output logic                                   evt_media_reset,
  output logic                                   evt_fence_error,

  // FIFO write port, on clk_egress
  output logic                                   fifo_wen,
  output logic [5:0]                             fifo_waddr,
  output logic [BEAT_BITS-1:0]                   fifo_wdata,

  // toward the media side
  output logic [FIFO_BLOCKS-1:0][BLOCK_BITS-1:0] header_addr,
  output logic [FIFO_BLOCKS-1:0][3:0]            header_mask,
  output logic [3:0]                             write_gray,
  output logic                                   fence_request,
  output logic [3:0]                             fence_point,
  output logic                                   resync_answer,
  output logic                                   restart_request,

  // from the media side
  input  logic [3:0]                             read_gray,
  input  logic                                   fence_ack,
  input  logic                                   resync_request,
  input  logic                                   restart_ack,
  input  logic                                   link_running
);

  localparam int QUIET_CYCLES = 4;

  typedef enum logic [1:0] {
    RESYNC_IDLE,
    RESYNC_SETTLE,
    RESYNC_ANSWER
  } resync_state_t;

  typedef enum logic [1:0] {
    FENCE_IDLE,
    FENCE_DRAIN,
    FENCE_REQUEST,
    FENCE_ORPHAN
  } fence_state_t;

  typedef enum logic [1:0] {
    RESTART_WAIT,
    RESTART_REQUEST,
    RESTART_DROP,
    RESTART_DONE
  } restart_state_t;

  function automatic logic [3:0] gray_of(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] binary_of(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    value[2] = gray[2] ^ value[3];
    value[1] = gray[1] ^ value[2];
    value[0] = gray[0] ^ value[1];
    return value;
  endfunction

  function automatic logic [3:0] beats_of(input logic [3:0] mask);
    logic [2:0] lines;
    lines = {2'b0, mask[0]} + {2'b0, mask[1]} + {2'b0, mask[2]} + {2'b0, mask[3]};
    return {lines, 1'b0};
  endfunction

  // Synchronize the media side's levels and pointer
  logic [3:0] read_gray_sync;
  logic       fence_ack_sync;
  logic       resync_request_sync;
  logic       restart_ack_sync;
  logic       link_running_sync;

  wcb_sync #(.WIDTH(4)) u_sync_read (
    .clk (clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  wcb_sync #(.WIDTH(1)) u_sync_fence_ack (
    .clk (clk),
    .d   (fence_ack),
    .q   (fence_ack_sync)
  );

  wcb_sync #(.WIDTH(1)) u_sync_resync_request (
    .clk (clk),
    .d   (resync_request),
    .q   (resync_request_sync)
  );

  wcb_sync #(.WIDTH(1)) u_sync_restart_ack (
    .clk (clk),
    .d   (restart_ack),
    .q   (restart_ack_sync)
  );

  wcb_sync #(.WIDTH(1)) u_sync_link_running (
    .clk (clk),
    .d   (link_running),
    .q   (link_running_sync)
  );

  // Stretch reset over the first gated edges
  logic rst_delayed;
  logic egress_reset;

  always_ff @(posedge clk) begin
    rst_delayed <= rst;
    egress_reset <= rst | rst_delayed;
  end

  // State on the trunk
  resync_state_t  resync_state;
  fence_state_t   fence_state;
  restart_state_t restart_state;

  logic [3:0] write_count;
  logic [2:0] info_count;
  logic [2:0] data_count;
  logic [3:0] release_count;
  logic [3:0] read_view;
  logic [3:0] reserved;
  logic [3:0] awaiting;
  logic [3:0] fifo_blocks;
  logic [3:0] beat_count;
  logic       complete_delayed;
  logic       commit;
  logic [2:0] quiet;
  logic       drained_seen;
  logic       fence_closed;
  logic       loss;
  logic       unconfirmed;
  logic       younger_seen;
  logic       younger_out;
  logic       event_hold;
  logic       fence_error_hold;
  logic       write_stop;
  logic       dropping;

  // Gated state
  logic                  stage_valid;
  logic [5:0]            stage_row;
  logic [BEAT_BITS-1:0]  stage_data;
  logic [ENTRY_BITS-1:0] entry_map [FIFO_BLOCKS];

  // Track the block whose beats are arriving
  logic [3:0] expected_beats;
  logic       block_complete;

  assign expected_beats = beats_of(header_mask[data_count]);
  assign block_complete = (awaiting != 4'd0) && evict_data_valid && (beat_count + 4'd1 == expected_beats);

  // Decide the media view and releases
  logic restart_done;
  logic view_hold;
  logic forced_release;
  logic release_step;

  assign restart_done = (restart_state == RESTART_DROP) || (restart_state == RESTART_DONE);
  assign view_hold = resync_request_sync || (resync_state != RESYNC_IDLE) || !restart_done;
  assign forced_release = dropping;
  assign release_step = (fifo_blocks != 4'd0) && (!release_valid || release_ready) && (forced_release || (!view_hold && read_view != release_count));

  // Decide the resynchronization steps. Read-outs in flight at the request
  // are dropped rather than waited for, so that the answer never waits on the
  // directory. Their beats still arrive and are discarded, and their entries
  // are released after the blocks in the FIFO.
  logic in_flight;
  logic resync_start;
  logic dropped_all;
  logic publish;
  logic quiet_done;

  assign in_flight = (reserved != 4'd0) || (awaiting != 4'd0) || complete_delayed || commit;
  assign resync_start = (resync_state == RESYNC_IDLE) && resync_request_sync;
  assign publish = commit && (resync_state == RESYNC_IDLE) && !resync_request_sync && !dropping;
  assign dropped_all = dropping && !in_flight && (fifo_blocks == 4'd0) && !release_valid;
  assign quiet_done = (quiet == 3'(QUIET_CYCLES));

  // Decide the fence steps
  logic fence_live;
  logic fence_abort;
  logic fence_begin;
  logic fence_send;
  logic fence_finish;

  assign fence_live = fence_pending && !fence_closed;
  assign fence_abort = fence_live && (fatal || resync_start);
  assign fence_begin = (fence_state == FENCE_IDLE) && drained_seen && !fence_ack_sync && restart_done && (resync_state == RESYNC_IDLE) && !resync_request_sync;
  assign fence_send = (fence_state == FENCE_DRAIN) && !in_flight && quiet_done;
  assign fence_finish = (fence_state == FENCE_REQUEST) && fence_ack_sync;

  // Follow read-outs that can hold a line younger than the pending fence:
  // one that starts after a line was accepted after the fence's acceptance.
  // A line enters the directory no earlier than the cycle after its marker,
  // and a read-out holds only lines that the directory took before it.
  logic younger_seen_next;
  logic younger_out_next;

  assign younger_seen_next = younger_seen || ing_younger;
  assign younger_out_next = younger_out || (younger_seen_next && evict_start);

  // Count blocks held in slots
  logic [3:0] reserved_next;
  logic [3:0] awaiting_next;
  logic [3:0] fifo_blocks_next;
  logic [3:0] occupancy_next;
  logic       barrier_next;

  assign reserved_next = reserved + {3'b0, evict_start} - {3'b0, evict_info_valid | evict_cancel};
  assign awaiting_next = awaiting + {3'b0, evict_info_valid} - {3'b0, block_complete};
  assign fifo_blocks_next = fifo_blocks + {3'b0, commit} - {3'b0, release_step};
  assign occupancy_next = reserved_next + awaiting_next + {3'b0, block_complete} + {3'b0, complete_delayed} + fifo_blocks_next;
  assign barrier_next = (fence_state != FENCE_IDLE) || drained_seen || (fence_drained && fence_live) || fence_begin;

  // Write pointer: kept through a core reset, cleared at a resynchronization
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (resync_start) begin
        write_count <= 4'd0;
        write_gray <= 4'd0;
      end else if (publish) begin
        write_count <= write_count + 4'd1;
        write_gray <= gray_of(write_count + 4'd1);
      end
    end
  end

  // Slot pointers: follow the write pointer once the dropped blocks are gone
  always_ff @(posedge clk) begin
    if (rst) begin
      info_count <= write_count[2:0];
      data_count <= write_count[2:0];
      release_count <= write_count;
    end else if (dropped_all) begin
      info_count <= 3'd0;
      data_count <= 3'd0;
      release_count <= 4'd0;
    end else begin
      if (evict_info_valid) begin
        info_count <= info_count + 3'd1;
      end
      if (block_complete) begin
        data_count <= data_count + 3'd1;
      end
      if (release_step) begin
        release_count <= release_count + 4'd1;
      end
    end
  end

  // Take the media read pointer outside resynchronization and restart
  always_ff @(posedge clk) begin
    if (!view_hold) begin
      read_view <= binary_of(read_gray_sync);
    end
  end

  // Count reservations, blocks and beats
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 4'd0;
      awaiting <= 4'd0;
      fifo_blocks <= 4'd0;
      beat_count <= 4'd0;
      complete_delayed <= 1'b0;
      commit <= 1'b0;
    end else begin
      reserved <= reserved_next;
      awaiting <= awaiting_next;
      fifo_blocks <= fifo_blocks_next;
      if (block_complete) begin
        beat_count <= 4'd0;
      end else if (evict_data_valid) begin
        beat_count <= beat_count + 4'd1;
      end
      complete_delayed <= block_complete;
      commit <= complete_delayed;
    end
  end

  // Count cycles since the write pointer last moved
  always_ff @(posedge clk) begin
    if (rst || publish || resync_start) begin
      quiet <= 3'd0;
    end else if (!quiet_done) begin
      quiet <= quiet + 3'd1;
    end
  end

  // Release entries in slot order
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else if (release_step) begin
      release_valid <= 1'b1;
    end else if (release_ready) begin
      release_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_step) begin
      release_entry <= entry_map[release_count[2:0]];
    end
  end

  // Answer a media resynchronization
  always_ff @(posedge clk) begin
    if (rst) begin
      resync_state <= RESYNC_IDLE;
      resync_answer <= 1'b0;
    end else begin
      case (resync_state)
        RESYNC_IDLE: begin
          if (resync_request_sync) begin
            resync_state <= RESYNC_SETTLE;
          end
        end
        RESYNC_SETTLE: begin
          if (quiet_done) begin
            resync_state <= RESYNC_ANSWER;
            resync_answer <= 1'b1;
          end
        end
        default: begin
          if (!resync_request_sync) begin
            resync_state <= RESYNC_IDLE;
            resync_answer <= 1'b0;
          end
        end
      endcase
    end
  end

  // Drop the blocks in flight from a resynchronization request until all are released
  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
    end else if (resync_start) begin
      dropping <= 1'b1;
    end else if (dropped_all) begin
      dropping <= 1'b0;
    end
  end

  // Stop FIFO writes from a resynchronization request until the dropped blocks are gone
  always_ff @(posedge clk) begin
    write_stop <= resync_request_sync || (resync_state != RESYNC_IDLE) || dropping;
  end

  // Raise the media reset event for two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      event_hold <= 1'b0;
      evt_media_reset <= 1'b0;
    end else begin
      event_hold <= resync_start;
      evt_media_reset <= resync_start | event_hold;
    end
  end

  // Raise the fence error event for two cycles after a failed fence's done pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      fence_error_hold <= 1'b0;
      evt_fence_error <= 1'b0;
    end else begin
      fence_error_hold <= host_fence_done & host_fence_error;
      evt_fence_error <= (host_fence_done & host_fence_error) | fence_error_hold;
    end
  end

  // Hand the write pointer over after a core reset. The request goes up while
  // the reset is still held, so that the media side stops taking blocks early;
  // nothing is published in reset, and the media side waits for the pointer
  // to settle before it takes it. In reset the state follows the synchronized
  // acknowledge alone, which the media side holds low until its link runs, so
  // that a power-up leaves no unknown state. An acknowledge still high is
  // waited out and answered by a new request.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (restart_ack_sync) begin
        restart_state <= RESTART_WAIT;
        restart_request <= 1'b0;
      end else begin
        restart_state <= RESTART_REQUEST;
        restart_request <= 1'b1;
      end
    end else begin
      case (restart_state)
        RESTART_WAIT: begin
          if (!restart_ack_sync) begin
            restart_state <= RESTART_REQUEST;
            restart_request <= 1'b1;
          end
        end
        RESTART_REQUEST: begin
          if (restart_ack_sync) begin
            restart_state <= RESTART_DROP;
            restart_request <= 1'b0;
          end
        end
        RESTART_DROP: begin
          if (!restart_ack_sync) begin
            restart_state <= RESTART_DONE;
          end
        end
        default: begin
          restart_state <= RESTART_DONE;
        end
      endcase
    end
  end

  // Run the fence barrier. A request that is up at a core reset is kept until
  // the media side answers it, unless the link is down, where the media side
  // answers nothing. Power-up starts with the link down, so the barrier starts
  // idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (link_running_sync && (fence_state == FENCE_REQUEST || fence_state == FENCE_ORPHAN) && fence_request) begin
        fence_state <= FENCE_ORPHAN;
      end else begin
        fence_state <= FENCE_IDLE;
        fence_request <= 1'b0;
      end
      drained_seen <= 1'b0;
      fence_closed <= 1'b0;
      loss <= 1'b0;
      unconfirmed <= 1'b0;
      younger_seen <= 1'b0;
      younger_out <= 1'b0;
      host_fence_done <= 1'b0;
      host_fence_error <= 1'b0;
      fence_complete <= 1'b0;
    end else begin
      host_fence_done <= 1'b0;
      host_fence_error <= 1'b0;
      fence_complete <= 1'b0;
      if (!fence_pending) begin
        fence_closed <= 1'b0;
        drained_seen <= 1'b0;
        younger_seen <= 1'b0;
        younger_out <= 1'b0;
      end else begin
        if (fence_drained && fence_live) begin
          drained_seen <= 1'b1;
        end
        younger_seen <= younger_seen_next;
        younger_out <= younger_out_next;
      end
      // Mark a loss only where blocks went out since the last good fence,
      // so that the resynchronization after power-up fails no fence. The
      // flag holds until a fence reports it.
      if (publish) begin
        unconfirmed <= 1'b1;
      end
      if (resync_start) begin
        unconfirmed <= 1'b0;
        loss <= loss || unconfirmed || in_flight || evict_start;
      end
      // A fence that a resynchronization fails reports every loss up to its
      // acceptance, and leaves the flag set for the next fence if a read-out
      // that can hold a younger line was dropped with it.
      if (fence_abort) begin
        fence_state <= FENCE_IDLE;
        fence_request <= 1'b0;
        drained_seen <= 1'b0;
        fence_closed <= 1'b1;
        loss <= resync_start && younger_out_next;
        host_fence_done <= 1'b1;
        host_fence_error <= 1'b1;
        fence_complete <= 1'b1;
      end else begin
        case (fence_state)
          FENCE_IDLE: begin
            if (fence_begin) begin
              fence_state <= FENCE_DRAIN;
            end
          end
          FENCE_DRAIN: begin
            if (fence_send) begin
              fence_state <= FENCE_REQUEST;
              fence_request <= 1'b1;
            end
          end
          FENCE_ORPHAN: begin
            if (fence_ack_sync || resync_request_sync) begin
              fence_state <= FENCE_IDLE;
              fence_request <= 1'b0;
            end
          end
          default: begin
            if (fence_finish) begin
              fence_state <= FENCE_IDLE;
              fence_request <= 1'b0;
              drained_seen <= 1'b0;
              fence_closed <= 1'b1;
              loss <= 1'b0;
              unconfirmed <= 1'b0;
              host_fence_done <= 1'b1;
              host_fence_error <= loss | fatal;
              fence_complete <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // Follow the write count until the request goes up, so that the point has
  // settled in the media synchronizers before the request arrives. A request
  // that was up at a core reset keeps its point until it is acknowledged.
  always_ff @(posedge clk) begin
    if (fence_state == FENCE_IDLE || fence_state == FENCE_DRAIN) begin
      fence_point <= write_count;
    end
  end

  // Offer a slot to the directory
  always_ff @(posedge clk) begin
    if (rst) begin
      evict_ready <= 1'b0;
    end else begin
      evict_ready <= restart_done && (resync_state == RESYNC_IDLE) && !resync_request_sync && !dropping && !barrier_next && (occupancy_next < 4'(FIFO_BLOCKS));
    end
  end

  // Report the blocks held in the FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_fifo_blocks <= 4'd0;
    end else begin
      sts_fifo_blocks <= fifo_blocks;
    end
  end

  // Open the egress gate one cycle ahead of every gated edge
  always_ff @(posedge clk) begin
    egress_clock_enable <= rst || egress_reset || evict_start || evict_info_valid || evict_data_valid || (reserved != 4'd0) || (awaiting != 4'd0) || stage_valid;
  end

  // Capture beats, headers and entries behind the gate
  always_ff @(posedge clk_egress) begin
    if (rst || egress_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= evict_data_valid && !write_stop;
    end
    stage_row <= {data_count, evict_data_slot, evict_data_beat};
    stage_data <= evict_data;
    if (evict_info_valid) begin
      header_addr[info_count] <= evict_info_addr;
      header_mask[info_count] <= evict_info_mask;
      entry_map[info_count] <= evict_info_entry;
    end
  end

  // Drive the FIFO write inputs on the falling edge
  always_ff @(negedge clk_egress) begin
    fifo_wen <= stage_valid;
    fifo_waddr <= stage_row;
    fifo_wdata <= stage_data;
  end

  // Check the sizes
  fifo_eight_blocks: assert property (@(posedge clk) FIFO_BLOCKS == 8);

  // Arm the checks below one edge after the first reset edge
  // A random start state holds counts that no input produced, and a check
  // armed at the reset edge itself would still compare with them through
  // $past. The flags feed the checks alone, so synthesis drops them.
  logic reset_seen;
  logic checks_armed;

  initial begin
    reset_seen = 1'b0;
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    checks_armed <= reset_seen;
  end

  // Check the reserved slots
  // The directory answers every read-out start two cycles later with its
  // header or a cancel, so at most two starts are open and the sum with a
  // new start never needs bit 3.
  reserved_within_two: assert property (@(posedge clk) disable iff (!checks_armed)
    reserved <= 4'd2);
  reserved_sum_within_three: assert property (@(posedge clk) disable iff (!checks_armed)
    reserved + {3'b0, evict_start} <= 4'd3);

  // Check that P stands still for three cycles before the fence request
  // rises and until the cycle after it falls. A request kept through a core
  // reset is held to the same rule, so reset does not disable the check.
  fence_point_settled: assert property (@(posedge clk) disable iff (!checks_armed)
    $rose(fence_request) |-> fence_point == $past(fence_point, 1) && fence_point == $past(fence_point, 2)
                             && fence_point == $past(fence_point, 3));
  fence_point_held: assert property (@(posedge clk) disable iff (!checks_armed)
    fence_request || $past(fence_request) |-> $stable(fence_point));

  // Check that a published header never changes
  // A slot is published from the write pointer step that covers it until the
  // read pointer seen by the core passes it, which is no earlier than the
  // media side's own. A core reset keeps both pointers and the headers. A
  // resynchronization clears the write pointer and empties the FIFO, so no
  // slot counts as published from its request until the core takes the
  // media pointer again. A view left stale by a resynchronization during a
  // core reset can only name slots that nothing writes before the view is
  // taken again.
  function automatic logic slot_published(input logic [2:0] slot, input logic [3:0] write,
                                          input logic [3:0] read, input logic resync_busy);
    logic [3:0] blocks;
    logic [3:0] offset;
    blocks = write - read;
    offset = {1'b0, slot - read[2:0]};
    return !resync_busy && (blocks <= 4'd8) && (offset < blocks);
  endfunction

  for (genvar slot = 0; slot < FIFO_BLOCKS; slot++) begin : header_check
    header_held: assert property (@(posedge clk) disable iff (!checks_armed)
      slot_published(3'(slot), write_count, read_view, resync_request_sync || (resync_state != RESYNC_IDLE) || dropping)
      && $past(slot_published(3'(slot), write_count, read_view,
                              resync_request_sync || (resync_state != RESYNC_IDLE) || dropping))
      |-> $stable(header_addr[slot]) && $stable(header_mask[slot]));
  end

  // Leave fence marks to the directory
  logic unused_marked;
  assign unused_marked = evict_info_marked;

endmodule
