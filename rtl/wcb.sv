// Write combiner top level

module wcb
  import wcb_pkg::*;
(
  // clocks and resets
  input  logic                  clk_core,
  input  logic                  clk_cfg,
  input  logic                  clk_media,
  input  logic                  rst_core_n,
  input  logic                  rst_cfg_n,
  input  logic                  rst_media_n,

  // host write
  input  logic                  host_wr_valid,
  output logic                  host_wr_ready,
  input  logic [LINE_BITS-1:0]  host_wr_addr,
  input  logic [BEAT_BITS-1:0]  host_wr_data,
  input  logic                  host_wr_last,

  // host snoop
  input  logic                  host_snp_valid,
  output logic                  host_snp_ready,
  input  logic [LINE_BITS-1:0]  host_snp_addr,
  input  logic [7:0]            host_snp_id,

  // host response
  output logic                  host_rsp_valid,
  output logic [7:0]            host_rsp_id,
  output logic                  host_rsp_hit,
  output logic [BEAT_BITS-1:0]  host_rsp_data,
  output logic                  host_rsp_last,

  // host fence
  input  logic                  host_fence_valid,
  output logic                  host_fence_ready,
  output logic                  host_fence_done,
  output logic                  host_fence_error,

  // media egress and credits
  output logic                  media_eg_valid,
  output logic                  media_eg_first,
  output logic                  media_eg_last,
  output logic [BLOCK_BITS-1:0] media_eg_addr,
  output logic [3:0]            media_eg_mask,
  output logic [1:0]            media_eg_slot,
  output logic                  media_eg_beat,
  output logic [BEAT_BITS-1:0]  media_eg_data,
  input  logic                  media_cr_valid,

  // registers
  input  logic                  cfg_awvalid,
  output logic                  cfg_awready,
  input  logic [11:0]           cfg_awaddr,
  input  logic                  cfg_wvalid,
  output logic                  cfg_wready,
  input  logic [31:0]           cfg_wdata,
  input  logic [3:0]            cfg_wstrb,
  output logic                  cfg_bvalid,
  input  logic                  cfg_bready,
  output logic [1:0]            cfg_bresp,
  input  logic                  cfg_arvalid,
  output logic                  cfg_arready,
  input  logic [11:0]           cfg_araddr,
  output logic                  cfg_rvalid,
  input  logic                  cfg_rready,
  output logic [31:0]           cfg_rdata,
  output logic [1:0]            cfg_rresp,
  output logic                  cfg_irq,

  // scan
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Reset synchronizers
  logic rst_core;
  logic rst_cfg;
  logic rst_media;

  wcb_reset_sync u_reset_sync_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  wcb_reset_sync u_reset_sync_cfg (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .rst   (rst_cfg)
  );

  wcb_reset_sync u_reset_sync_media (
    .clk   (clk_media),
    .rst_n (rst_media_n),
    .rst   (rst_media)
  );

  // Regional clock gates
  logic [3:0] quad_clock_enable;
  logic       scan_clock_enable;
  logic       egress_clock_enable;
  logic [3:0] clk_quadrant;
  logic       clk_scan;
  logic       clk_egress;

  wcb_clock_gate u_gate_quadrant_0 (
    .clk         (clk_core),
    .enable      (quad_clock_enable[0]),
    .test_enable (scan_en),
    .clk_gated   (clk_quadrant[0])
  );

  wcb_clock_gate u_gate_quadrant_1 (
    .clk         (clk_core),
    .enable      (quad_clock_enable[1]),
    .test_enable (scan_en),
    .clk_gated   (clk_quadrant[1])
  );

  wcb_clock_gate u_gate_quadrant_2 (
    .clk         (clk_core),
    .enable      (quad_clock_enable[2]),
    .test_enable (scan_en),
    .clk_gated   (clk_quadrant[2])
  );

  wcb_clock_gate u_gate_quadrant_3 (
    .clk         (clk_core),
    .enable      (quad_clock_enable[3]),
    .test_enable (scan_en),
    .clk_gated   (clk_quadrant[3])
  );

  wcb_clock_gate u_gate_scan (
    .clk         (clk_core),
    .enable      (scan_clock_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_scan)
  );

  wcb_clock_gate u_gate_egress (
    .clk         (clk_core),
    .enable      (egress_clock_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_egress)
  );

  // Register interface signals
  logic        cfg_age_en;
  logic [6:0]  cfg_age_limit;
  logic [15:0] cfg_age_prescale;
  logic        cfg_parity_inject;
  logic        cfg_flush_pulse;
  logic        sts_flush_busy;
  logic        sts_fence_busy;
  logic [3:0]  sts_fifo_blocks;
  logic [7:0]  sts_entries_used;
  logic        evt_media_reset;
  logic        evt_fence_error;
  logic        evt_tag_parity;
  logic        evt_flush_done;
  logic        media_credit_overflow_toggle;
  logic        fatal;

  // Ingress signals
  logic                     ing_framing_event;
  logic                     ing_req_valid;
  logic [LINE_BITS-1:0]     ing_req_line;
  logic [SET_BITS-1:0]      ing_req_set;
  logic [1:0]               ing_req_id;
  logic                     ing_req_take;
  logic                     ing_replay;
  logic [1:0]               ing_replay_id;
  logic [1:0]               ing_rd_id;
  logic                     ing_rd_beat;
  logic [BEAT_BITS-1:0]     ing_rd_data;
  logic                     ing_done;
  logic [1:0]               ing_done_id;
  logic [INGRESS_LINES-1:0] ing_pending;
  logic [LINE_BITS-1:0]     ing_pending_line [INGRESS_LINES];
  logic                     ing_younger;
  logic                     fence_pending;

  wcb_ingress u_ingress (
    .clk               (clk_core),
    .rst               (rst_core),
    .fatal             (fatal),
    .fence_pending     (fence_pending),
    .host_wr_valid     (host_wr_valid),
    .host_wr_ready     (host_wr_ready),
    .host_wr_addr      (host_wr_addr),
    .host_wr_data      (host_wr_data),
    .host_wr_last      (host_wr_last),
    .ing_framing_event (ing_framing_event),
    .ing_younger       (ing_younger),
    .ing_req_valid     (ing_req_valid),
    .ing_req_line      (ing_req_line),
    .ing_req_set       (ing_req_set),
    .ing_req_id        (ing_req_id),
    .ing_req_take      (ing_req_take),
    .ing_replay        (ing_replay),
    .ing_replay_id     (ing_replay_id),
    .ing_rd_id         (ing_rd_id),
    .ing_rd_beat       (ing_rd_beat),
    .ing_rd_data       (ing_rd_data),
    .ing_done          (ing_done),
    .ing_done_id       (ing_done_id),
    .ing_pending       (ing_pending),
    .ing_pending_line  (ing_pending_line)
  );

  // Snoop port
  logic                 snp_req_valid;
  logic [LINE_BITS-1:0] snp_req_line;
  logic [SET_BITS-1:0]  snp_req_set;
  logic [7:0]           snp_req_id;
  logic                 snp_req_take;
  logic                 snp_req_passed;
  logic                 pass_valid;
  logic [LINE_BITS-1:0] pass_line;
  logic [1:0]           pass_id;
  logic                 rsp_valid;
  logic                 rsp_hit;
  logic                 rsp_last;
  logic [7:0]           rsp_id;
  logic [1:0]           rsp_quadrant;
  logic [BEAT_BITS-1:0] rsp_data;

  wcb_snoop u_snoop (
    .clk              (clk_core),
    .rst              (rst_core),
    .fatal            (fatal),
    .host_snp_valid   (host_snp_valid),
    .host_snp_ready   (host_snp_ready),
    .host_snp_addr    (host_snp_addr),
    .host_snp_id      (host_snp_id),
    .ing_pending      (ing_pending),
    .ing_pending_line (ing_pending_line),
    .snp_req_valid    (snp_req_valid),
    .snp_req_line     (snp_req_line),
    .snp_req_set      (snp_req_set),
    .snp_req_id       (snp_req_id),
    .snp_req_passed   (snp_req_passed),
    .snp_req_take     (snp_req_take),
    .pass_valid       (pass_valid),
    .pass_line        (pass_line),
    .pass_id          (pass_id),
    .rsp_valid        (rsp_valid),
    .rsp_hit          (rsp_hit),
    .rsp_last         (rsp_last),
    .rsp_id           (rsp_id),
    .rsp_data         (rsp_data),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_id      (host_rsp_id),
    .host_rsp_hit     (host_rsp_hit),
    .host_rsp_data    (host_rsp_data),
    .host_rsp_last    (host_rsp_last)
  );

  // Directory, scheduler and age scanner signals
  logic                    evict_ready;
  logic                    evict_start;
  logic                    evict_info_valid;
  logic [ENTRY_BITS-1:0]   evict_info_entry;
  logic [BLOCK_BITS-1:0]   evict_info_addr;
  logic [3:0]              evict_info_mask;
  logic                    evict_info_marked;
  logic                    evict_cancel;
  logic                    evict_data_valid;
  logic [1:0]              evict_data_slot;
  logic                    evict_data_beat;
  logic [1:0]              evc_quadrant;
  logic [BEAT_BITS-1:0]    evict_data;
  logic                    release_valid;
  logic [ENTRY_BITS-1:0]   release_entry;
  logic                    release_ready;
  logic                    fence_drained;
  logic                    fence_complete;

  logic                    scan_wake;
  logic                    alloc_valid;
  logic [ENTRY_BITS-1:0]   alloc_entry;
  logic                    queue_valid;
  logic [ENTRY_BITS-1:0]   queue_entry;
  logic                    readout_end_valid;
  logic [ENTRY_BITS-1:0]   readout_end_entry;
  logic                    readout_valid;
  logic [ENTRY_BITS-1:0]   readout_entry;
  logic                    readout_take;
  logic                    readout_flush;
  logic                    fence_active;
  logic [SET_BITS-1:0]     query_set;
  logic [3:0]              query_pending;
  logic [STAMP_BITS-1:0]   query_age [4];
  logic [SET_BITS-1:0]     sweep_set;
  logic [3:0]              sweep_gathering;

  logic                    place_valid;
  logic [1:0]              place_id;
  logic [SET_BITS-1:0]     place_set;
  logic [1:0]              place_way;
  logic [1:0]              place_slot;
  logic                    snoop_reserve;
  logic [1:0]              snoop_reserve_quadrant;
  logic [1:0]              snoop_reserve_slot;
  logic                    snoop_lookup_valid;
  logic [SET_BITS-1:0]     snoop_lookup_set;
  logic [1:0]              snoop_lookup_slot;
  logic                    snoop_lookup_hit;
  logic [1:0]              snoop_lookup_way;
  logic [3:0]              snoop_write_pending;
  logic [1:0]              snoop_request_quadrant;
  logic [1:0]              snoop_request_slot;
  logic                    snoop_queue_ahead;
  logic                    snoop_result_valid;
  logic                    snoop_result_hit;
  logic [7:0]              snoop_result_id;
  logic [ENTRY_BITS-1:0]   snoop_result_entry;
  logic                    snoop_busy_valid;
  logic [ENTRY_BITS-1:0]   snoop_busy_entry;
  logic                    block_push;
  logic [ENTRY_BITS-1:0]   block_entry;
  logic [3:0]              block_mask;
  logic                    block_room;
  logic                    evict_idle;
  logic                    sched_flush_busy;
  logic                    issued_valid;
  logic [ENTRY_BITS-1:0]   issued_entry;
  logic                    starved;

  logic [5:0]              ram_addr [4][4];
  logic [3:0]              ram_ce [4];
  logic [3:0]              ram_we [4];
  logic [3:0]              wr_capture;
  logic [3:0]              snp_capture;
  logic [1:0]              snp_slot [4];
  logic [3:0]              evc_capture;
  logic [1:0]              evc_slot [4];

  wcb_directory u_directory (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .cfg_parity_inject      (cfg_parity_inject),
    .fatal                  (fatal),
    .evt_tag_parity         (evt_tag_parity),
    .sts_entries_used       (sts_entries_used),
    .ing_req_valid          (ing_req_valid),
    .ing_req_line           (ing_req_line),
    .ing_req_set            (ing_req_set),
    .ing_req_id             (ing_req_id),
    .ing_req_take           (ing_req_take),
    .ing_replay             (ing_replay),
    .ing_replay_id          (ing_replay_id),
    .snp_req_valid          (snp_req_valid),
    .snp_req_line           (snp_req_line),
    .snp_req_set            (snp_req_set),
    .snp_req_id             (snp_req_id),
    .snp_req_passed         (snp_req_passed),
    .snp_req_take           (snp_req_take),
    .pass_valid             (pass_valid),
    .pass_line              (pass_line),
    .pass_id                (pass_id),
    .evict_ready            (evict_ready),
    .evict_start            (evict_start),
    .evict_info_valid       (evict_info_valid),
    .evict_info_entry       (evict_info_entry),
    .evict_info_addr        (evict_info_addr),
    .evict_info_mask        (evict_info_mask),
    .evict_info_marked      (evict_info_marked),
    .evict_cancel           (evict_cancel),
    .release_valid          (release_valid),
    .release_entry          (release_entry),
    .release_ready          (release_ready),
    .scan_wake              (scan_wake),
    .alloc_valid            (alloc_valid),
    .alloc_entry            (alloc_entry),
    .queue_valid            (queue_valid),
    .queue_entry            (queue_entry),
    .readout_end_valid      (readout_end_valid),
    .readout_end_entry      (readout_end_entry),
    .readout_valid          (readout_valid),
    .readout_entry          (readout_entry),
    .readout_take           (readout_take),
    .fence_active           (fence_active),
    .query_set              (query_set),
    .query_pending          (query_pending),
    .query_age              (query_age),
    .sweep_set              (sweep_set),
    .sweep_gathering        (sweep_gathering),
    .place_valid            (place_valid),
    .place_id               (place_id),
    .place_set              (place_set),
    .place_way              (place_way),
    .place_slot             (place_slot),
    .snoop_reserve          (snoop_reserve),
    .snoop_reserve_quadrant (snoop_reserve_quadrant),
    .snoop_reserve_slot     (snoop_reserve_slot),
    .snoop_lookup_valid     (snoop_lookup_valid),
    .snoop_lookup_set       (snoop_lookup_set),
    .snoop_lookup_slot      (snoop_lookup_slot),
    .snoop_lookup_hit       (snoop_lookup_hit),
    .snoop_lookup_way       (snoop_lookup_way),
    .snoop_write_pending    (snoop_write_pending),
    .snoop_request_quadrant (snoop_request_quadrant),
    .snoop_request_slot     (snoop_request_slot),
    .snoop_queue_ahead      (snoop_queue_ahead),
    .snoop_result_valid     (snoop_result_valid),
    .snoop_result_hit       (snoop_result_hit),
    .snoop_result_id        (snoop_result_id),
    .snoop_result_entry     (snoop_result_entry),
    .snoop_busy_valid       (snoop_busy_valid),
    .snoop_busy_entry       (snoop_busy_entry),
    .block_push             (block_push),
    .block_entry            (block_entry),
    .block_mask             (block_mask),
    .block_room             (block_room),
    .issued_valid           (issued_valid),
    .issued_entry           (issued_entry),
    .starved                (starved)
  );

  wcb_bank_sched u_bank_sched (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .place_valid            (place_valid),
    .place_id               (place_id),
    .place_set              (place_set),
    .place_way              (place_way),
    .place_slot             (place_slot),
    .ing_rd_id              (ing_rd_id),
    .ing_rd_beat            (ing_rd_beat),
    .ing_done               (ing_done),
    .ing_done_id            (ing_done_id),
    .snoop_reserve          (snoop_reserve),
    .snoop_reserve_quadrant (snoop_reserve_quadrant),
    .snoop_reserve_slot     (snoop_reserve_slot),
    .snoop_lookup_valid     (snoop_lookup_valid),
    .snoop_lookup_set       (snoop_lookup_set),
    .snoop_lookup_slot      (snoop_lookup_slot),
    .snoop_lookup_hit       (snoop_lookup_hit),
    .snoop_lookup_way       (snoop_lookup_way),
    .snoop_write_pending    (snoop_write_pending),
    .snoop_request_quadrant (snoop_request_quadrant),
    .snoop_request_slot     (snoop_request_slot),
    .snoop_queue_ahead      (snoop_queue_ahead),
    .snoop_result_valid     (snoop_result_valid),
    .snoop_result_hit       (snoop_result_hit),
    .snoop_result_id        (snoop_result_id),
    .snoop_result_entry     (snoop_result_entry),
    .snoop_busy_valid       (snoop_busy_valid),
    .snoop_busy_entry       (snoop_busy_entry),
    .block_push             (block_push),
    .block_entry            (block_entry),
    .block_mask             (block_mask),
    .block_flush            (readout_flush),
    .block_room             (block_room),
    .evict_idle             (evict_idle),
    .flush_busy             (sched_flush_busy),
    .issued_valid           (issued_valid),
    .issued_entry           (issued_entry),
    .evict_data_valid       (evict_data_valid),
    .evict_data_slot        (evict_data_slot),
    .evict_data_beat        (evict_data_beat),
    .evc_quadrant           (evc_quadrant),
    .rsp_valid              (rsp_valid),
    .rsp_hit                (rsp_hit),
    .rsp_last               (rsp_last),
    .rsp_id                 (rsp_id),
    .rsp_quadrant           (rsp_quadrant),
    .starved                (starved),
    .quad_clock_enable      (quad_clock_enable),
    .ram_addr               (ram_addr),
    .ram_ce                 (ram_ce),
    .ram_we                 (ram_we),
    .wr_capture             (wr_capture),
    .snp_capture            (snp_capture),
    .snp_slot               (snp_slot),
    .evc_capture            (evc_capture),
    .evc_slot               (evc_slot)
  );

  wcb_age_scan u_age_scan (
    .clk               (clk_core),
    .clk_scan          (clk_scan),
    .rst               (rst_core),
    .fatal             (fatal),
    .scan_clock_enable (scan_clock_enable),
    .cfg_age_en        (cfg_age_en),
    .cfg_age_limit     (cfg_age_limit),
    .cfg_age_prescale  (cfg_age_prescale),
    .cfg_flush_pulse   (cfg_flush_pulse),
    .sts_flush_busy    (sts_flush_busy),
    .sts_fence_busy    (sts_fence_busy),
    .evt_flush_done    (evt_flush_done),
    .host_fence_valid  (host_fence_valid),
    .host_fence_ready  (host_fence_ready),
    .ing_pending       (ing_pending),
    .ing_done          (ing_done),
    .ing_done_id       (ing_done_id),
    .fence_pending     (fence_pending),
    .fence_drained     (fence_drained),
    .fence_complete    (fence_complete),
    .scan_wake         (scan_wake),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .queue_valid       (queue_valid),
    .queue_entry       (queue_entry),
    .readout_end_valid (readout_end_valid),
    .readout_end_entry (readout_end_entry),
    .readout_valid     (readout_valid),
    .readout_entry     (readout_entry),
    .readout_take      (readout_take),
    .readout_flush     (readout_flush),
    .fence_active      (fence_active),
    .query_set         (query_set),
    .query_pending     (query_pending),
    .query_age         (query_age),
    .sweep_set         (sweep_set),
    .sweep_gathering   (sweep_gathering),
    .evict_idle        (evict_idle),
    .sched_flush_busy  (sched_flush_busy)
  );

  // Bank quadrants
  logic [BEAT_BITS-1:0] snp_data_quadrant [4];
  logic [BEAT_BITS-1:0] evc_data_quadrant [4];

  wcb_bank_quadrant u_quadrant_0 (
    .clk_gated   (clk_quadrant[0]),
    .ram_addr    (ram_addr[0]),
    .ram_ce      (ram_ce[0]),
    .ram_we      (ram_we[0]),
    .wr_capture  (wr_capture[0]),
    .wr_data     (ing_rd_data),
    .snp_capture (snp_capture[0]),
    .snp_slot    (snp_slot[0]),
    .evc_capture (evc_capture[0]),
    .evc_slot    (evc_slot[0]),
    .snp_data    (snp_data_quadrant[0]),
    .evc_data    (evc_data_quadrant[0])
  );

  wcb_bank_quadrant u_quadrant_1 (
    .clk_gated   (clk_quadrant[1]),
    .ram_addr    (ram_addr[1]),
    .ram_ce      (ram_ce[1]),
    .ram_we      (ram_we[1]),
    .wr_capture  (wr_capture[1]),
    .wr_data     (ing_rd_data),
    .snp_capture (snp_capture[1]),
    .snp_slot    (snp_slot[1]),
    .evc_capture (evc_capture[1]),
    .evc_slot    (evc_slot[1]),
    .snp_data    (snp_data_quadrant[1]),
    .evc_data    (evc_data_quadrant[1])
  );

  wcb_bank_quadrant u_quadrant_2 (
    .clk_gated   (clk_quadrant[2]),
    .ram_addr    (ram_addr[2]),
    .ram_ce      (ram_ce[2]),
    .ram_we      (ram_we[2]),
    .wr_capture  (wr_capture[2]),
    .wr_data     (ing_rd_data),
    .snp_capture (snp_capture[2]),
    .snp_slot    (snp_slot[2]),
    .evc_capture (evc_capture[2]),
    .evc_slot    (evc_slot[2]),
    .snp_data    (snp_data_quadrant[2]),
    .evc_data    (evc_data_quadrant[2])
  );

  wcb_bank_quadrant u_quadrant_3 (
    .clk_gated   (clk_quadrant[3]),
    .ram_addr    (ram_addr[3]),
    .ram_ce      (ram_ce[3]),
    .ram_we      (ram_we[3]),
    .wr_capture  (wr_capture[3]),
    .wr_data     (ing_rd_data),
    .snp_capture (snp_capture[3]),
    .snp_slot    (snp_slot[3]),
    .evc_capture (evc_capture[3]),
    .evc_slot    (evc_slot[3]),
    .snp_data    (snp_data_quadrant[3]),
    .evc_data    (evc_data_quadrant[3])
  );

  wcb_read_mux u_read_mux (
    .snp_data_q   (snp_data_quadrant),
    .evc_data_q   (evc_data_quadrant),
    .rsp_quadrant (rsp_quadrant),
    .evc_quadrant (evc_quadrant),
    .rsp_data     (rsp_data),
    .evict_data   (evict_data)
  );

  // Egress, both sides of the FIFO
  logic                                   fifo_wen;
  logic [5:0]                             fifo_waddr;
  logic [BEAT_BITS-1:0]                   fifo_wdata;
  logic                                   fifo_ren;
  logic [5:0]                             fifo_raddr;
  logic [BEAT_BITS-1:0]                   fifo_rdata;
  logic [FIFO_BLOCKS-1:0][BLOCK_BITS-1:0] header_addr;
  logic [FIFO_BLOCKS-1:0][3:0]            header_mask;
  logic [3:0]                             write_gray;
  logic [3:0]                             read_gray;
  logic                                   fence_request;
  logic [3:0]                             fence_point;
  logic                                   fence_ack;
  logic                                   resync_request;
  logic                                   resync_answer;
  logic                                   restart_request;
  logic                                   restart_ack;
  logic                                   link_running;

  wcb_egress_core u_egress_core (
    .clk                 (clk_core),
    .clk_egress          (clk_egress),
    .rst                 (rst_core),
    .evict_ready         (evict_ready),
    .evict_start         (evict_start),
    .evict_cancel        (evict_cancel),
    .evict_info_valid    (evict_info_valid),
    .evict_info_entry    (evict_info_entry),
    .evict_info_addr     (evict_info_addr),
    .evict_info_mask     (evict_info_mask),
    .evict_info_marked   (evict_info_marked),
    .evict_data_valid    (evict_data_valid),
    .evict_data_slot     (evict_data_slot),
    .evict_data_beat     (evict_data_beat),
    .evict_data          (evict_data),
    .release_valid       (release_valid),
    .release_entry       (release_entry),
    .release_ready       (release_ready),
    .fence_pending       (fence_pending),
    .fence_drained       (fence_drained),
    .fence_complete      (fence_complete),
    .ing_younger         (ing_younger),
    .fatal               (fatal),
    .host_fence_done     (host_fence_done),
    .host_fence_error    (host_fence_error),
    .egress_clock_enable (egress_clock_enable),
    .sts_fifo_blocks     (sts_fifo_blocks),
    .evt_media_reset     (evt_media_reset),
    .evt_fence_error     (evt_fence_error),
    .fifo_wen            (fifo_wen),
    .fifo_waddr          (fifo_waddr),
    .fifo_wdata          (fifo_wdata),
    .header_addr         (header_addr),
    .header_mask         (header_mask),
    .write_gray          (write_gray),
    .fence_request       (fence_request),
    .fence_point         (fence_point),
    .resync_answer       (resync_answer),
    .restart_request     (restart_request),
    .read_gray           (read_gray),
    .fence_ack           (fence_ack),
    .resync_request      (resync_request),
    .restart_ack         (restart_ack),
    .link_running        (link_running)
  );

  wcb_ram_fifo u_fifo_0 (
    .wclk  (clk_egress),
    .waddr (fifo_waddr),
    .wen   (fifo_wen),
    .wdata (fifo_wdata[63:0]),
    .rclk  (clk_media),
    .raddr (fifo_raddr),
    .ren   (fifo_ren),
    .rdata (fifo_rdata[63:0])
  );

  wcb_ram_fifo u_fifo_1 (
    .wclk  (clk_egress),
    .waddr (fifo_waddr),
    .wen   (fifo_wen),
    .wdata (fifo_wdata[127:64]),
    .rclk  (clk_media),
    .raddr (fifo_raddr),
    .ren   (fifo_ren),
    .rdata (fifo_rdata[127:64])
  );

  wcb_ram_fifo u_fifo_2 (
    .wclk  (clk_egress),
    .waddr (fifo_waddr),
    .wen   (fifo_wen),
    .wdata (fifo_wdata[191:128]),
    .rclk  (clk_media),
    .raddr (fifo_raddr),
    .ren   (fifo_ren),
    .rdata (fifo_rdata[191:128])
  );

  wcb_ram_fifo u_fifo_3 (
    .wclk  (clk_egress),
    .waddr (fifo_waddr),
    .wen   (fifo_wen),
    .wdata (fifo_wdata[255:192]),
    .rclk  (clk_media),
    .raddr (fifo_raddr),
    .ren   (fifo_ren),
    .rdata (fifo_rdata[255:192])
  );

  wcb_egress_media u_egress_media (
    .clk_media                    (clk_media),
    .rst_media                    (rst_media),
    .media_eg_valid               (media_eg_valid),
    .media_eg_first               (media_eg_first),
    .media_eg_last                (media_eg_last),
    .media_eg_addr                (media_eg_addr),
    .media_eg_mask                (media_eg_mask),
    .media_eg_slot                (media_eg_slot),
    .media_eg_beat                (media_eg_beat),
    .media_eg_data                (media_eg_data),
    .media_cr_valid               (media_cr_valid),
    .media_credit_overflow_toggle (media_credit_overflow_toggle),
    .fifo_ren                     (fifo_ren),
    .fifo_raddr                   (fifo_raddr),
    .fifo_rdata                   (fifo_rdata),
    .header_addr                  (header_addr),
    .header_mask                  (header_mask),
    .write_gray                   (write_gray),
    .fence_request                (fence_request),
    .fence_point                  (fence_point),
    .resync_answer                (resync_answer),
    .restart_request              (restart_request),
    .read_gray                    (read_gray),
    .fence_ack                    (fence_ack),
    .resync_request               (resync_request),
    .restart_ack                  (restart_ack),
    .link_running                 (link_running)
  );

  // Registers
  wcb_regs u_regs (
    .clk_cfg                      (clk_cfg),
    .rst_cfg                      (rst_cfg),
    .cfg_awvalid                  (cfg_awvalid),
    .cfg_awready                  (cfg_awready),
    .cfg_awaddr                   (cfg_awaddr),
    .cfg_wvalid                   (cfg_wvalid),
    .cfg_wready                   (cfg_wready),
    .cfg_wdata                    (cfg_wdata),
    .cfg_wstrb                    (cfg_wstrb),
    .cfg_bvalid                   (cfg_bvalid),
    .cfg_bready                   (cfg_bready),
    .cfg_bresp                    (cfg_bresp),
    .cfg_arvalid                  (cfg_arvalid),
    .cfg_arready                  (cfg_arready),
    .cfg_araddr                   (cfg_araddr),
    .cfg_rvalid                   (cfg_rvalid),
    .cfg_rready                   (cfg_rready),
    .cfg_rdata                    (cfg_rdata),
    .cfg_rresp                    (cfg_rresp),
    .cfg_irq                      (cfg_irq),
    .cfg_age_en                   (cfg_age_en),
    .cfg_age_limit                (cfg_age_limit),
    .cfg_age_prescale             (cfg_age_prescale),
    .cfg_parity_inject            (cfg_parity_inject),
    .cfg_flush_pulse              (cfg_flush_pulse),
    .sts_flush_busy               (sts_flush_busy),
    .sts_core_reset               (rst_core),
    .sts_fence_busy               (sts_fence_busy),
    .sts_fatal                    (fatal),
    .sts_fifo_blocks              (sts_fifo_blocks),
    .sts_entries_used             (sts_entries_used),
    .evt_media_reset              (evt_media_reset),
    .evt_tag_parity               (evt_tag_parity),
    .evt_wr_framing               (ing_framing_event),
    .evt_flush_done               (evt_flush_done),
    .evt_fence_error              (evt_fence_error),
    .media_credit_overflow_toggle (media_credit_overflow_toggle)
  );

endmodule
