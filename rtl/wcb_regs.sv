// Configuration and status registers

module wcb_regs (
  input  logic        clk_cfg,
  input  logic        rst_cfg,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,

  output logic        cfg_age_en,
  output logic [6:0]  cfg_age_limit,
  output logic [15:0] cfg_age_prescale,
  output logic        cfg_parity_inject,
  output logic        cfg_flush_pulse,

  input  logic        sts_flush_busy,
  input  logic        sts_core_reset,
  input  logic        sts_fence_busy,
  input  logic        sts_fatal,
  input  logic [3:0]  sts_fifo_blocks,
  input  logic [7:0]  sts_entries_used,

  input  logic        evt_media_reset,
  input  logic        evt_tag_parity,
  input  logic        evt_wr_framing,
  input  logic        evt_flush_done,
  input  logic        evt_fence_error,

  input  logic        media_credit_overflow_toggle
);

  // Register offsets, in words
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_CTRL         = 10'h001;
  localparam logic [9:0] WORD_AGE_LIMIT    = 10'h002;
  localparam logic [9:0] WORD_AGE_PRESCALE = 10'h003;
  localparam logic [9:0] WORD_STATUS       = 10'h004;
  localparam logic [9:0] WORD_ERR_STATUS   = 10'h005;
  localparam logic [9:0] WORD_IRQ_ENABLE   = 10'h006;

  localparam logic [31:0] ID_VALUE = 32'h5743_4202;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  logic        write_fire;
  logic        read_fire;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_defined;
  logic        read_defined;
  logic        flush_write;

  logic        age_en_q;
  logic        parity_inject_q;
  logic [6:0]  age_limit_q;
  logic [15:0] age_prescale_q;
  logic [5:0]  err_status_q;
  logic [5:0]  irq_enable_q;
  logic [5:0]  err_set;
  logic [5:0]  err_clear;
  logic        flush_requested_q;
  logic        flush_busy;
  logic [31:0] status_value;
  logic [31:0] read_value;

  logic        credit_overflow_sync;
  logic        credit_overflow_seen_q;
  logic        credit_overflow;

  // Accept address and data on their own
  // The readies come from flops, so no port input reaches a port output. A
  // channel that is taken first is held until the other one arrives, and the
  // write takes effect at the edge at which the second is taken.
  logic        awready_q;
  logic        wready_q;
  logic        address_held_q;
  logic        data_held_q;
  logic [9:0]  address_word_q;
  logic [15:0] data_q;
  logic [1:0]  strobe_q;
  logic        address_accept;
  logic        data_accept;
  logic        address_in;
  logic        data_in;
  logic        response_next;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;

  assign cfg_awready = awready_q & ~rst_cfg;
  assign cfg_wready = wready_q & ~rst_cfg;
  assign address_accept = cfg_awvalid & cfg_awready;
  assign data_accept = cfg_wvalid & cfg_wready;
  assign address_in = address_held_q | address_accept;
  assign data_in = data_held_q | data_accept;
  assign write_fire = address_in & data_in;
  assign write_word = address_held_q ? address_word_q : cfg_awaddr[11:2];
  assign write_data = data_held_q ? data_q : cfg_wdata[15:0];
  assign write_strobe = data_held_q ? strobe_q : cfg_wstrb[1:0];
  assign write_defined = write_word <= WORD_IRQ_ENABLE;
  assign response_next = write_fire | (cfg_bvalid & ~cfg_bready);

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
    end
    else begin
      address_held_q <= address_in & ~write_fire;
      data_held_q <= data_in & ~write_fire;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (address_accept) begin
      address_word_q <= cfg_awaddr[11:2];
    end
    if (data_accept) begin
      data_q <= cfg_wdata[15:0];
      strobe_q <= cfg_wstrb[1:0];
    end
  end

  // Set the readies for the next cycle
  // They reset high and are gated by the reset, so the port takes a write
  // from the first cycle out of reset, as it takes a read.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
    end
    else begin
      awready_q <= ~(address_in & ~write_fire) & ~response_next;
      wready_q <= ~(data_in & ~write_fire) & ~response_next;
    end
  end

  // Answer the write in the next cycle
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_bvalid <= 1'b0;
      cfg_bresp <= RESP_OKAY;
    end
    else if (write_fire) begin
      cfg_bvalid <= 1'b1;
      cfg_bresp <= write_defined ? RESP_OKAY : RESP_SLVERR;
    end
    else if (cfg_bready) begin
      cfg_bvalid <= 1'b0;
    end
  end

  // Accept a read
  assign cfg_arready = ~cfg_rvalid & ~rst_cfg;
  assign read_fire = cfg_arready & cfg_arvalid;
  assign read_word = cfg_araddr[11:2];
  assign read_defined = read_word <= WORD_IRQ_ENABLE;

  // Control registers
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      age_en_q <= 1'b1;
      parity_inject_q <= 1'b0;
      age_limit_q <= 7'h40;
      age_prescale_q <= 16'h0400;
      irq_enable_q <= '0;
    end
    else if (write_fire) begin
      if (write_word == WORD_CTRL && write_strobe[0]) begin
        age_en_q <= write_data[0];
        parity_inject_q <= write_data[2];
      end
      if (write_word == WORD_AGE_LIMIT && write_strobe[0]) begin
        age_limit_q <= write_data[6:0];
      end
      if (write_word == WORD_AGE_PRESCALE && write_strobe[0]) begin
        age_prescale_q[7:0] <= write_data[7:0];
      end
      if (write_word == WORD_AGE_PRESCALE && write_strobe[1]) begin
        age_prescale_q[15:8] <= write_data[15:8];
      end
      if (write_word == WORD_IRQ_ENABLE && write_strobe[0]) begin
        irq_enable_q <= write_data[5:0];
      end
    end
  end

  // Pulse FLUSH for one cycle
  // A FLUSH write while FLUSH_BUSY reads 1, or while the core is in reset,
  // has no effect.
  assign flush_write = write_fire & write_strobe[0] & (write_word == WORD_CTRL) & write_data[1] & ~flush_busy
                     & ~sts_core_reset;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_flush_pulse <= 1'b0;
    end
    else begin
      cfg_flush_pulse <= flush_write;
    end
  end

  // Hold FLUSH_BUSY until the core shows the flush
  // The core raises its busy level a few cycles after the pulse, so a local
  // flag covers the gap from the write response on. A core reset that starts
  // in that gap loses the pulse, so it also clears the flag.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      flush_requested_q <= 1'b0;
    end
    else if (flush_write) begin
      flush_requested_q <= 1'b1;
    end
    else if (sts_flush_busy | evt_flush_done | sts_core_reset) begin
      flush_requested_q <= 1'b0;
    end
  end

  assign flush_busy = flush_requested_q | sts_flush_busy;

  // Pass limits to the core
  // A limit of 0 acts as 1 and a prescale below 32 acts as 32, while reads
  // return the value written.
  assign cfg_age_en = age_en_q;
  assign cfg_parity_inject = parity_inject_q;
  assign cfg_age_limit = (age_limit_q == 7'd0) ? 7'd1 : age_limit_q;
  assign cfg_age_prescale = (age_prescale_q < 16'd32) ? 16'd32 : age_prescale_q;

  // Detect a credit overflow from the media side
  wcb_sync #(
    .WIDTH (1)
  ) u_sync_credit_overflow (
    .clk (clk_cfg),
    .d   (media_credit_overflow_toggle),
    .q   (credit_overflow_sync)
  );

  always_ff @(posedge clk_cfg) begin
    credit_overflow_seen_q <= credit_overflow_sync;
  end

  assign credit_overflow = credit_overflow_sync & ~credit_overflow_seen_q;

  // Set and clear error bits
  // An event in the cycle of a clearing write sets its bit again, so that
  // it is never lost.
  assign err_set = {evt_fence_error, evt_flush_done, evt_wr_framing, evt_tag_parity, evt_media_reset, credit_overflow};
  assign err_clear = (write_fire && write_strobe[0] && write_word == WORD_ERR_STATUS) ? write_data[5:0] : 6'd0;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      err_status_q <= '0;
    end
    else begin
      err_status_q <= (err_status_q & ~err_clear) | err_set;
    end
  end

  // Register the interrupt
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_irq <= 1'b0;
    end
    else begin
      cfg_irq <= |(err_status_q & irq_enable_q);
    end
  end

  // Select read data
  assign status_value = {8'd0, sts_entries_used, 4'd0, sts_fifo_blocks, 5'd0, sts_fatal, sts_fence_busy, flush_busy};

  always_comb begin
    case (read_word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_CTRL: begin
        read_value = {29'd0, parity_inject_q, 1'b0, age_en_q};
      end
      WORD_AGE_LIMIT: begin
        read_value = {25'd0, age_limit_q};
      end
      WORD_AGE_PRESCALE: begin
        read_value = {16'd0, age_prescale_q};
      end
      WORD_STATUS: begin
        read_value = status_value;
      end
      WORD_ERR_STATUS: begin
        read_value = {26'd0, err_status_q};
      end
      WORD_IRQ_ENABLE: begin
        read_value = {26'd0, irq_enable_q};
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  // Return read data in the next cycle
  // Registers sample their old value when a write lands at the same edge.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
      cfg_rresp <= RESP_OKAY;
    end
    else if (read_fire) begin
      cfg_rvalid <= 1'b1;
      cfg_rdata <= read_value;
      cfg_rresp <= read_defined ? RESP_OKAY : RESP_SLVERR;
    end
    else if (cfg_rready) begin
      cfg_rvalid <= 1'b0;
    end
  end

endmodule
