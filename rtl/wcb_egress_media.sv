// Egress, media side

module wcb_egress_media
  import wcb_pkg::*;
#(
  parameter int CREDITS = MEDIA_CREDITS
) (
  input  logic                                   clk_media,
  input  logic                                   rst_media,

  // media port
  output logic                                   media_eg_valid,
  output logic                                   media_eg_first,
  output logic                                   media_eg_last,
  output logic [BLOCK_BITS-1:0]                  media_eg_addr,
  output logic [3:0]                             media_eg_mask,
  output logic [1:0]                             media_eg_slot,
  output logic                                   media_eg_beat,
  output logic [BEAT_BITS-1:0]                   media_eg_data,
  input  logic                                   media_cr_valid,
  output logic                                   media_credit_overflow_toggle,

  // FIFO read port, on clk_media
  output logic                                   fifo_ren,
  output logic [5:0]                             fifo_raddr,
  input  logic [BEAT_BITS-1:0]                   fifo_rdata,

  // from the core side
  input  logic [FIFO_BLOCKS-1:0][BLOCK_BITS-1:0] header_addr,
  input  logic [FIFO_BLOCKS-1:0][3:0]            header_mask,
  input  logic [3:0]                             write_gray,
  input  logic                                   fence_request,
  input  logic [3:0]                             fence_point,
  input  logic                                   resync_answer,
  input  logic                                   restart_request,

  // toward the core side
  output logic [3:0]                             read_gray,
  output logic                                   fence_ack,
  output logic                                   resync_request,
  output logic                                   restart_ack,
  output logic                                   link_running
);

  localparam int SETTLE_CYCLES = 6;

  typedef enum logic [1:0] {
    LINK_WAIT,
    LINK_REQUEST,
    LINK_SETTLE,
    LINK_RUN
  } link_state_t;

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

  function automatic logic [2:0] lines_of(input logic [3:0] mask);
    return {2'b0, mask[0]} + {2'b0, mask[1]} + {2'b0, mask[2]} + {2'b0, mask[3]};
  endfunction

  // Synchronize the core side's levels and pointers
  logic [3:0] write_gray_sync;
  logic [3:0] fence_point_sync;
  logic       fence_request_sync;
  logic       resync_answer_sync;
  logic       restart_request_sync;

  wcb_sync #(.WIDTH(4)) u_sync_write (
    .clk (clk_media),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  wcb_sync #(.WIDTH(4)) u_sync_fence_point (
    .clk (clk_media),
    .d   (fence_point),
    .q   (fence_point_sync)
  );

  wcb_sync #(.WIDTH(1)) u_sync_fence_request (
    .clk (clk_media),
    .d   (fence_request),
    .q   (fence_request_sync)
  );

  wcb_sync #(.WIDTH(1)) u_sync_resync_answer (
    .clk (clk_media),
    .d   (resync_answer),
    .q   (resync_answer_sync)
  );

  wcb_sync #(.WIDTH(1)) u_sync_restart_request (
    .clk (clk_media),
    .d   (restart_request),
    .q   (restart_request_sync)
  );

  logic [3:0] write_count;

  assign write_count = binary_of(write_gray_sync);

  // State
  link_state_t link_state;
  logic [2:0]  link_settle;
  logic [3:0]  read_count;
  logic [3:0]  fetch_count;
  logic [3:0]  fetch_gray;
  logic        read_step_pending;
  logic [5:0]  credit;
  logic        credit_return;

  logic                  pend_valid;
  logic [2:0]            pend_slot;
  logic [BLOCK_BITS-1:0] pend_addr;
  logic [3:0]            pend_mask;
  logic [2:0]            pend_lines;

  logic                  active;
  logic                  active_first;
  logic                  active_final;
  logic                  active_beat;
  logic [2:0]            active_slot;
  logic [3:0]            active_remaining;
  logic [BLOCK_BITS-1:0] active_addr;
  logic [3:0]            active_mask;

  logic                  skip_mode;
  logic [3:0]            skip_target;
  logic [2:0]            target_wait;
  logic [2:0]            skip_settle;

  logic                  issue_valid;
  logic                  issue_first;
  logic                  issue_last;
  logic [1:0]            issue_line;
  logic                  issue_beat;
  logic [BLOCK_BITS-1:0] issue_addr;
  logic [3:0]            issue_mask;

  logic                  read_valid;
  logic                  read_first;
  logic                  read_last;
  logic [1:0]            read_line;
  logic                  read_beat;

  // Pick the line and beat of this cycle
  logic       running;
  logic [3:0] line_onehot;
  logic [1:0] line_index;
  logic [3:0] remaining_after;
  logic       block_end;
  logic       slot_free;
  logic       idle;

  assign running = (link_state == LINK_RUN);
  assign line_onehot = active_remaining & (~active_remaining + 4'd1);
  assign line_index = {line_onehot[3] | line_onehot[2], line_onehot[3] | line_onehot[1]};
  assign remaining_after = active_remaining & ~line_onehot;
  assign block_end = active_final;
  assign slot_free = !active || block_end;
  assign idle = !active && !read_step_pending;

  // Decide starts, skips and fetches
  logic block_start;
  logic empty_skip;
  logic restart_skip;
  logic restart_begin;
  logic restart_reached;
  logic read_step;
  logic fetch;

  assign block_start = running && !skip_mode && pend_valid && (pend_lines != 3'd0) && ({3'b0, pend_lines} <= credit) && slot_free;
  assign empty_skip = running && !skip_mode && pend_valid && (pend_lines == 3'd0) && idle;
  assign restart_begin = running && restart_request_sync && !restart_ack && !skip_mode;
  assign restart_skip = running && skip_mode && (target_wait == 3'd0) && idle && (read_count != skip_target);
  assign restart_reached = running && skip_mode && (target_wait == 3'd0) && idle && (read_count == skip_target);
  assign read_step = read_step_pending || empty_skip || restart_skip;
  assign fetch = running && !skip_mode && !restart_begin && (fetch_gray != write_gray_sync) && !pend_valid;

  // Count credits, capped. Both sums are formed from flops so that the late
  // block start only selects between them.
  logic [5:0] credit_kept;
  logic [5:0] credit_spent;
  logic       credit_overflow;

  assign credit_kept = (credit_return && (credit != 6'(CREDITS))) ? credit + 6'd1 : credit;
  assign credit_spent = credit + {5'b0, credit_return} - {3'b0, pend_lines};
  assign credit_overflow = credit_return && (credit == 6'(CREDITS)) && !block_start;

  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      credit_return <= 1'b0;
      credit <= 6'(CREDITS);
    end else begin
      credit_return <= media_cr_valid;
      if (block_start) begin
        credit <= credit_spent;
      end else begin
        credit <= credit_kept;
      end
    end
  end

  // Hold the overflow level for eight cycles after the last dropped credit,
  // long enough for the cfg synchronizer. It rests at 0, so that a media
  // reset never makes a rising edge.
  logic [2:0] overflow_hold;

  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      media_credit_overflow_toggle <= 1'b0;
      overflow_hold <= 3'd0;
    end else if (credit_overflow) begin
      media_credit_overflow_toggle <= 1'b1;
      overflow_hold <= 3'd7;
    end else if (overflow_hold != 3'd0) begin
      overflow_hold <= overflow_hold - 3'd1;
    end else begin
      media_credit_overflow_toggle <= 1'b0;
    end
  end

  // Tell the core side that the link runs
  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      link_running <= 1'b0;
    end else begin
      link_running <= running;
    end
  end

  // Resynchronize with the core side after a media reset
  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      link_state <= LINK_WAIT;
      resync_request <= 1'b0;
      link_settle <= 3'd0;
    end else begin
      case (link_state)
        LINK_WAIT: begin
          if (!resync_answer_sync) begin
            link_state <= LINK_REQUEST;
            resync_request <= 1'b1;
          end
        end
        LINK_REQUEST: begin
          link_settle <= 3'd0;
          if (resync_answer_sync) begin
            link_state <= LINK_SETTLE;
          end
        end
        LINK_SETTLE: begin
          if (link_settle == 3'(SETTLE_CYCLES)) begin
            resync_request <= 1'b0;
            if (!resync_answer_sync) begin
              link_state <= LINK_RUN;
            end
          end else begin
            link_settle <= link_settle + 3'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Read pointer: held through a media reset, loaded once the core answered
  always_ff @(posedge clk_media) begin
    if (!rst_media) begin
      if (link_state == LINK_REQUEST && resync_answer_sync) begin
        read_count <= write_count;
        read_gray <= write_gray_sync;
      end else if (read_step) begin
        read_count <= read_count + 4'd1;
        read_gray <= gray_of(read_count + 4'd1);
      end
    end
  end

  // Keep a Gray copy of the fetch pointer, so that the fetch decision
  // compares with the synchronized write pointer without decoding it
  always_ff @(posedge clk_media) begin
    if (link_state == LINK_REQUEST && resync_answer_sync) begin
      fetch_count <= write_count;
      fetch_gray <= write_gray_sync;
    end else if (restart_skip) begin
      fetch_count <= read_count + 4'd1;
      fetch_gray <= gray_of(read_count + 4'd1);
    end else if (fetch) begin
      fetch_count <= fetch_count + 4'd1;
      fetch_gray <= gray_of(fetch_count + 4'd1);
    end
  end

  // Take the next block's header
  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      pend_valid <= 1'b0;
    end else if (fetch) begin
      pend_valid <= 1'b1;
    end else if (block_start || empty_skip || restart_skip || restart_begin) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_media) begin
    if (fetch) begin
      pend_slot <= fetch_count[2:0];
      pend_addr <= header_addr[fetch_count[2:0]];
      pend_mask <= header_mask[fetch_count[2:0]];
      pend_lines <= lines_of(header_mask[fetch_count[2:0]]);
    end
  end

  // Step through the lines of the active block and flag its last beat a cycle ahead
  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      active <= 1'b0;
      active_final <= 1'b0;
      read_step_pending <= 1'b0;
    end else begin
      active_final <= active && !active_beat && (remaining_after == 4'd0);
      read_step_pending <= block_end;
      if (block_start) begin
        active <= 1'b1;
      end else if (block_end) begin
        active <= 1'b0;
      end
    end
  end

  // Load the waiting block whenever the slot is free, so that the late block
  // start drives only the flops that make it active
  always_ff @(posedge clk_media) begin
    if (slot_free) begin
      active_first <= 1'b1;
      active_beat <= 1'b0;
      active_slot <= pend_slot;
      active_remaining <= pend_mask;
      active_addr <= pend_addr;
      active_mask <= pend_mask;
    end else begin
      active_first <= 1'b0;
      active_beat <= !active_beat;
      if (active_beat) begin
        active_remaining <= remaining_after;
      end
    end
  end

  // Skip unsent blocks after a core reset, then acknowledge. The request can
  // arrive a core cycle after the last write pointer step, so the target is
  // taken again for a few cycles before skipping starts.
  always_ff @(posedge clk_media) begin
    if (rst_media || !running) begin
      skip_mode <= 1'b0;
      target_wait <= 3'd0;
      skip_settle <= 3'd0;
      restart_ack <= 1'b0;
    end else begin
      if (restart_begin) begin
        skip_mode <= 1'b1;
        skip_target <= write_count;
        target_wait <= 3'd4;
        skip_settle <= 3'd0;
      end else if (target_wait != 3'd0) begin
        skip_target <= write_count;
        target_wait <= target_wait - 3'd1;
      end else if (restart_reached) begin
        if (skip_settle == 3'(SETTLE_CYCLES)) begin
          skip_mode <= 1'b0;
          restart_ack <= 1'b1;
        end else begin
          skip_settle <= skip_settle + 3'd1;
        end
      end
      if (!restart_request_sync) begin
        restart_ack <= 1'b0;
      end
    end
  end

  // Acknowledge a fence once its point is sent and every credit is home
  always_ff @(posedge clk_media) begin
    if (rst_media || !running) begin
      fence_ack <= 1'b0;
    end else begin
      fence_ack <= fence_request_sync && (fence_ack || ((read_count == fence_point_sync) && (credit == 6'(CREDITS)) && idle && !skip_mode));
    end
  end

  // Register the FIFO read address
  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      fifo_ren <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      fifo_ren <= active;
      issue_valid <= active;
    end
  end

  always_ff @(posedge clk_media) begin
    if (active) begin
      fifo_raddr <= {active_slot, line_index, active_beat};
      issue_first <= active_first;
      issue_last <= block_end;
      issue_line <= line_index;
      issue_beat <= active_beat;
    end
    if (active && active_first) begin
      issue_addr <= active_addr;
      issue_mask <= active_mask;
    end
  end

  // Follow the macro read
  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
    read_first <= issue_first;
    read_last <= issue_last;
    read_line <= issue_line;
    read_beat <= issue_beat;
  end

  // Register the media port
  always_ff @(posedge clk_media) begin
    if (rst_media) begin
      media_eg_valid <= 1'b0;
    end else begin
      media_eg_valid <= read_valid;
    end
    if (read_valid) begin
      media_eg_first <= read_first;
      media_eg_last <= read_last;
      media_eg_slot <= read_line;
      media_eg_beat <= read_beat;
      media_eg_data <= fifo_rdata;
    end
    if (read_valid && read_first) begin
      media_eg_addr <= issue_addr;
      media_eg_mask <= issue_mask;
    end
  end

  // Check the parameters
  credits_at_least_four: assert property (@(posedge clk_media) CREDITS >= 4);
  credits_fit_counter: assert property (@(posedge clk_media) CREDITS <= 63);

endmodule
