// Snoop request queue and response register

module wcb_snoop
  import wcb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     fatal,

  input  logic                     host_snp_valid,
  output logic                     host_snp_ready,
  input  logic [LINE_BITS-1:0]     host_snp_addr,
  input  logic [7:0]               host_snp_id,

  input  logic [INGRESS_LINES-1:0] ing_pending,
  input  logic [LINE_BITS-1:0]     ing_pending_line [INGRESS_LINES],

  output logic                     snp_req_valid,
  output logic [LINE_BITS-1:0]     snp_req_line,
  output logic [SET_BITS-1:0]      snp_req_set,
  output logic [7:0]               snp_req_id,
  output logic                     snp_req_passed,
  input  logic                     snp_req_take,

  input  logic                     pass_valid,
  input  logic [LINE_BITS-1:0]     pass_line,
  input  logic [1:0]               pass_id,

  input  logic                     rsp_valid,
  input  logic                     rsp_hit,
  input  logic                     rsp_last,
  input  logic [7:0]               rsp_id,
  input  logic [BEAT_BITS-1:0]     rsp_data,

  output logic                     host_rsp_valid,
  output logic [7:0]               host_rsp_id,
  output logic                     host_rsp_hit,
  output logic [BEAT_BITS-1:0]     host_rsp_data,
  output logic                     host_rsp_last
);

  // Two-entry queue, head first
  logic                     head_valid;
  logic [LINE_BITS-1:0]     head_line;
  logic [SET_BITS-1:0]      head_set;
  logic [7:0]               head_id;
  logic [INGRESS_LINES-1:0] head_wait;
  logic                     tail_valid;
  logic [LINE_BITS-1:0]     tail_line;
  logic [SET_BITS-1:0]      tail_set;
  logic [7:0]               tail_id;
  logic [INGRESS_LINES-1:0] tail_wait;
  logic                     head_passed;
  logic                     tail_passed;
  logic                     head_pass_seen;
  logic                     tail_pass_seen;

  logic                     ready_q;
  logic                     accept;
  logic                     take;
  logic                     head_free;
  logic [1:0]               count;
  logic [1:0]               count_next;
  logic [SET_BITS-1:0]      incoming_set;
  logic [INGRESS_LINES-1:0] incoming_wait;

  // Accept snoops
  assign host_snp_ready = ready_q & ~rst;
  assign accept = host_snp_valid & host_snp_ready;
  assign take = snp_req_take & snp_req_valid;
  assign head_free = ~head_valid | take;
  assign incoming_set = set_index(host_snp_addr[LINE_BITS-1:2]);

  // Compare with every buffered line at acceptance
  // A slot stays in the wait set only while it is pending, and from the first
  // cycle in the queue on, so a line whose last beat arrives with the snoop is
  // waited for and a line that completes later is not.
  always_comb begin
    for (int slot = 0; slot < INGRESS_LINES; slot++) begin
      incoming_wait[slot] = ing_pending_line[slot] == host_snp_addr;
    end
  end

  // Compute ready for the next cycle
  assign count = 2'(head_valid) + 2'(tail_valid);
  assign count_next = count + 2'(accept) - 2'(take);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= ~fatal & (count_next != 2'd2);
    end
  end

  // Shift the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end
    else if (head_free) begin
      head_valid <= tail_valid | accept;
      tail_valid <= tail_valid & accept;
    end
    else begin
      tail_valid <= tail_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (tail_valid) begin
        head_line <= tail_line;
        head_set <= tail_set;
        head_id <= tail_id;
        head_wait <= tail_wait & ing_pending;
      end
      else begin
        head_line <= host_snp_addr;
        head_set <= incoming_set;
        head_id <= host_snp_id;
        head_wait <= incoming_wait;
      end
    end
    else begin
      head_wait <= head_wait & ing_pending;
    end
  end

  // Load the tail whenever it is empty
  // A snoop is accepted only while the tail is empty, because a full queue
  // holds the ready low, so the load does not wait for the take.
  always_ff @(posedge clk) begin
    if (!tail_valid) begin
      tail_line <= host_snp_addr;
      tail_set <= incoming_set;
      tail_id <= host_snp_id;
      tail_wait <= incoming_wait;
    end
    else begin
      tail_wait <= tail_wait & ing_pending;
    end
  end

  // Mark a snoop that a younger write to its line has passed
  // A write in D1 whose slot is not in the snoop's wait set was accepted
  // after the snoop. Such a snoop answers miss, because while it waits the
  // write can store both beats, and that data is not ordered before it.
  assign head_pass_seen = head_valid & pass_valid & (pass_line == head_line) & ~head_wait[pass_id];
  assign tail_pass_seen = tail_valid & pass_valid & (pass_line == tail_line) & ~tail_wait[pass_id];

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_passed <= tail_valid & (tail_passed | tail_pass_seen);
    end
    else begin
      head_passed <= head_passed | head_pass_seen;
    end
    tail_passed <= tail_valid & (tail_passed | tail_pass_seen);
  end

  // Present the head once no earlier line to it is pending
  assign snp_req_valid = head_valid & ~|(head_wait & ing_pending);
  assign snp_req_line = head_line;
  assign snp_req_set = head_set;
  assign snp_req_id = head_id;
  assign snp_req_passed = head_passed;

  // Register the response
  // A miss, or an idle cycle, drives zero data.
  always_ff @(posedge clk) begin
    if (rst) begin
      host_rsp_valid <= 1'b0;
      host_rsp_id <= '0;
      host_rsp_hit <= 1'b0;
      host_rsp_last <= 1'b0;
    end
    else begin
      host_rsp_valid <= rsp_valid;
      host_rsp_id <= rsp_id;
      host_rsp_hit <= rsp_valid & rsp_hit;
      host_rsp_last <= rsp_valid & rsp_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid & rsp_hit) begin
      host_rsp_data <= rsp_data;
    end
    else begin
      host_rsp_data <= '0;
    end
  end

endmodule
