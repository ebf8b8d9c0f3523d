// Write line buffer

module wcb_ingress
  import wcb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     fatal,
  input  logic                     fence_pending,

  input  logic                     host_wr_valid,
  output logic                     host_wr_ready,
  input  logic [LINE_BITS-1:0]     host_wr_addr,
  input  logic [BEAT_BITS-1:0]     host_wr_data,
  input  logic                     host_wr_last,

  output logic                     ing_framing_event,
  output logic                     ing_younger,

  output logic                     ing_req_valid,
  output logic [LINE_BITS-1:0]     ing_req_line,
  output logic [SET_BITS-1:0]      ing_req_set,
  output logic [1:0]               ing_req_id,
  input  logic                     ing_req_take,
  input  logic                     ing_replay,
  input  logic [1:0]               ing_replay_id,

  input  logic [1:0]               ing_rd_id,
  input  logic                     ing_rd_beat,
  output logic [BEAT_BITS-1:0]     ing_rd_data,

  input  logic                     ing_done,
  input  logic [1:0]               ing_done_id,
  output logic [INGRESS_LINES-1:0] ing_pending,
  output logic [LINE_BITS-1:0]     ing_pending_line [INGRESS_LINES]
);

  // Pointers carry one wrap bit above the slot number.
  logic [2:0]                 write_pointer;
  logic [2:0]                 issue_pointer;
  logic [2:0]                 free_pointer;
  logic [2:0]                 replay_pointer;
  logic [2:0]                 write_pointer_next;
  logic [2:0]                 free_pointer_next;
  logic [2:0]                 occupied_next;
  logic [2:0]                 replay_span;
  logic [1:0]                 write_slot;
  logic [1:0]                 issue_slot;
  logic [1:0]                 free_slot;
  logic [1:0]                 fill_slot;
  logic                       second_beat;
  logic                       second_beat_next;
  logic                       ready_q;
  logic                       accept;
  logic                       accept_first;
  logic                       accept_last;
  logic                       free_now;
  logic                       framing_error;
  logic                       framing_error_q;
  logic [INGRESS_LINES-1:0]   slot_complete;
  logic [INGRESS_LINES-1:0]   slot_done;
  logic [INGRESS_LINES-1:0]   slot_replayed;
  logic [LINE_BITS-1:0]       slot_line [INGRESS_LINES];
  logic [SET_BITS-1:0]        slot_set [INGRESS_LINES];
  logic [BEAT_BITS-1:0]       slot_data [INGRESS_LINES][2];

  assign write_slot = write_pointer[1:0];
  assign issue_slot = issue_pointer[1:0];
  assign free_slot = free_pointer[1:0];

  // Accept host beats
  // A slot is taken by the first beat of a line, so the second beat always
  // finds room and only the first beat needs a free slot.
  assign host_wr_ready = ready_q & ~rst;
  assign accept = host_wr_valid & host_wr_ready;
  assign accept_first = accept & ~second_beat;
  assign accept_last = accept & second_beat;
  assign framing_error = accept & (host_wr_last != second_beat);

  // Free done lines in order
  // A done frees its slot in the cycle it arrives. The second beat is read
  // from the slot in that cycle and the next first beat lands a cycle later.
  assign free_now = (free_pointer != write_pointer)
                  & (slot_done[free_slot] | (ing_done & (ing_done_id == free_slot)));

  // Compute ready for the next cycle
  assign write_pointer_next = write_pointer + 3'(accept_first);
  assign free_pointer_next = free_pointer + 3'(free_now);
  assign occupied_next = write_pointer_next - free_pointer_next;
  assign second_beat_next = second_beat ^ accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= ~fatal & (second_beat_next | (occupied_next != 3'(INGRESS_LINES)));
    end
  end

  // Store beats
  always_ff @(posedge clk) begin
    if (accept_first) begin
      slot_line[write_slot] <= host_wr_addr;
      slot_set[write_slot] <= set_index(host_wr_addr[LINE_BITS-1:2]);
      slot_data[write_slot][0] <= host_wr_data;
    end
    if (accept_last) begin
      slot_data[fill_slot][1] <= host_wr_data;
    end
  end

  // Track line fill
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      fill_slot <= '0;
      second_beat <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer_next;
      second_beat <= second_beat_next;
      if (accept_first) begin
        fill_slot <= write_slot;
      end
    end
  end

  // Advance the free pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      free_pointer <= '0;
    end
    else begin
      free_pointer <= free_pointer_next;
    end
  end

  // Report framing errors as a two-cycle level
  always_ff @(posedge clk) begin
    if (rst) begin
      framing_error_q <= 1'b0;
      ing_framing_event <= 1'b0;
    end
    else begin
      framing_error_q <= framing_error;
      ing_framing_event <= framing_error | framing_error_q;
    end
  end

  // Mark a line whose last beat is accepted while a fence is pending, that
  // is, at an edge after the fence's acceptance edge
  always_ff @(posedge clk) begin
    if (rst) begin
      ing_younger <= 1'b0;
    end
    else begin
      ing_younger <= accept_last & fence_pending;
    end
  end

  // Present lines in order
  assign ing_req_valid = (issue_pointer != write_pointer) & slot_complete[issue_slot];
  assign ing_req_line = slot_line[issue_slot];
  assign ing_req_set = slot_set[issue_slot];
  assign ing_req_id = issue_slot;

  // Rewind to a replayed slot
  // The replayed slot lies between the free and the write pointer, which
  // gives its wrap bit.
  assign replay_pointer = free_pointer + {1'b0, ing_replay_id - free_slot};
  assign replay_span = write_pointer - replay_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pointer <= '0;
    end
    else if (ing_replay) begin
      issue_pointer <= replay_pointer;
    end
    else if (ing_req_take & ing_req_valid) begin
      issue_pointer <= issue_pointer + 3'd1;
    end
  end

  // Mark the replayed slot and every younger one
  always_comb begin
    for (int slot = 0; slot < INGRESS_LINES; slot++) begin
      slot_replayed[slot] = ing_replay & ({1'b0, 2'(slot) - ing_replay_id} < replay_span);
    end
  end

  // Track complete and done slots
  // A replayed line must be written again, so its done bit is cleared. A slot
  // freed in this cycle ignores a done for it, which can only be a repeat.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_complete <= '0;
      slot_done <= '0;
    end
    else begin
      for (int slot = 0; slot < INGRESS_LINES; slot++) begin
        if (free_now && free_slot == 2'(slot)) begin
          slot_complete[slot] <= 1'b0;
          slot_done[slot] <= 1'b0;
        end
        else begin
          if (accept_last && fill_slot == 2'(slot)) begin
            slot_complete[slot] <= 1'b1;
          end
          if (slot_replayed[slot]) begin
            slot_done[slot] <= 1'b0;
          end
          else if (ing_done && ing_done_id == 2'(slot)) begin
            slot_done[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // Read write data for the banks
  assign ing_rd_data = slot_data[ing_rd_id][ing_rd_beat];

  // Show lines that a snoop must wait for
  // Line addresses are valid from the first beat, so a snoop can compare
  // against a line whose last beat arrives with it.
  assign ing_pending = slot_complete & ~slot_done;

  always_comb begin
    for (int slot = 0; slot < INGRESS_LINES; slot++) begin
      ing_pending_line[slot] = slot_line[slot];
    end
  end

endmodule
