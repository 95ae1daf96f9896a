// Morlaix-TPR top level: four port partitions around the shared buffer, readout and configuration
module tpr_top (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        clk_p0,
  input  logic [31:0] p0_rx_data,
  input  logic [3:0]  p0_rx_be,
  input  logic        p0_rx_sof,
  input  logic        p0_rx_eof,
  input  logic        p0_rx_err,
  input  logic        p0_rx_valid,
  input  logic        p0_link_up,
  input  logic        p0_sleep,

  input  logic        clk_p1,
  input  logic [31:0] p1_rx_data,
  input  logic [3:0]  p1_rx_be,
  input  logic        p1_rx_sof,
  input  logic        p1_rx_eof,
  input  logic        p1_rx_err,
  input  logic        p1_rx_valid,
  input  logic        p1_link_up,
  input  logic        p1_sleep,

  input  logic        clk_p2,
  input  logic [31:0] p2_rx_data,
  input  logic [3:0]  p2_rx_be,
  input  logic        p2_rx_sof,
  input  logic        p2_rx_eof,
  input  logic        p2_rx_err,
  input  logic        p2_rx_valid,
  input  logic        p2_link_up,
  input  logic        p2_sleep,

  input  logic        clk_p3,
  input  logic [31:0] p3_rx_data,
  input  logic [3:0]  p3_rx_be,
  input  logic        p3_rx_sof,
  input  logic        p3_rx_eof,
  input  logic        p3_rx_err,
  input  logic        p3_rx_valid,
  input  logic        p3_link_up,
  input  logic        p3_sleep,

  output logic [63:0] msg_tdata,
  output logic [7:0]  msg_tkeep,
  output logic        msg_tlast,
  output logic [4:0]  msg_tuser,
  output logic        msg_tvalid,
  input  logic        msg_tready,

  input  logic [63:0] cfg_tdata,
  input  logic        cfg_tvalid,
  output logic        cfg_tready,
  output logic [63:0] sts_tdata,
  output logic        sts_tvalid,
  input  logic        sts_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [38:0] scan_in,
  output logic [38:0] scan_out
);

  logic core_rst_n;
  logic core_sync_n;

  // In test mode the core reset follows rst_n, because its synchronizer's
  // flops are on a scan chain and would otherwise clear the core domain while
  // the chains shift.
  tpr_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .sync_rst_n (core_sync_n)
  );

  assign core_rst_n = test_mode ? rst_n : core_sync_n;

  // Partition buses
  logic [3:0]   rec_req;
  logic [3:0]   rec_grant;
  logic [3:0]   rec_valid;
  logic [11:0]  rec_kind;
  logic [47:0]  rec_addr;
  logic [255:0] rec_data;
  logic [3:0]   blk_credit_valid;
  logic [6:0]   blk_credit_block;
  logic [3:0]   blk_req;
  logic [127:0] pcfg_data;
  logic [3:0]   pcfg_toggle;
  logic [3:0]   pst_down;

  tpr_port u_port0 (
    .clk_port         (clk_p0),
    .rst_n            (rst_n),
    .rx_data          (p0_rx_data),
    .rx_be            (p0_rx_be),
    .rx_sof           (p0_rx_sof),
    .rx_eof           (p0_rx_eof),
    .rx_err           (p0_rx_err),
    .rx_valid         (p0_rx_valid),
    .link_up          (p0_link_up),
    .sleep            (p0_sleep),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .rec_req          (rec_req[0]),
    .rec_grant        (rec_grant[0]),
    .rec_valid        (rec_valid[0]),
    .rec_kind         (rec_kind[2:0]),
    .rec_addr         (rec_addr[11:0]),
    .rec_data         (rec_data[63:0]),
    .blk_credit_valid (blk_credit_valid[0]),
    .blk_credit_block (blk_credit_block),
    .blk_req          (blk_req[0]),
    .pcfg_data        (pcfg_data[31:0]),
    .pcfg_toggle      (pcfg_toggle[0]),
    .pst_down         (pst_down[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  tpr_port u_port1 (
    .clk_port         (clk_p1),
    .rst_n            (rst_n),
    .rx_data          (p1_rx_data),
    .rx_be            (p1_rx_be),
    .rx_sof           (p1_rx_sof),
    .rx_eof           (p1_rx_eof),
    .rx_err           (p1_rx_err),
    .rx_valid         (p1_rx_valid),
    .link_up          (p1_link_up),
    .sleep            (p1_sleep),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .rec_req          (rec_req[1]),
    .rec_grant        (rec_grant[1]),
    .rec_valid        (rec_valid[1]),
    .rec_kind         (rec_kind[5:3]),
    .rec_addr         (rec_addr[23:12]),
    .rec_data         (rec_data[127:64]),
    .blk_credit_valid (blk_credit_valid[1]),
    .blk_credit_block (blk_credit_block),
    .blk_req          (blk_req[1]),
    .pcfg_data        (pcfg_data[63:32]),
    .pcfg_toggle      (pcfg_toggle[1]),
    .pst_down         (pst_down[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  tpr_port u_port2 (
    .clk_port         (clk_p2),
    .rst_n            (rst_n),
    .rx_data          (p2_rx_data),
    .rx_be            (p2_rx_be),
    .rx_sof           (p2_rx_sof),
    .rx_eof           (p2_rx_eof),
    .rx_err           (p2_rx_err),
    .rx_valid         (p2_rx_valid),
    .link_up          (p2_link_up),
    .sleep            (p2_sleep),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .rec_req          (rec_req[2]),
    .rec_grant        (rec_grant[2]),
    .rec_valid        (rec_valid[2]),
    .rec_kind         (rec_kind[8:6]),
    .rec_addr         (rec_addr[35:24]),
    .rec_data         (rec_data[191:128]),
    .blk_credit_valid (blk_credit_valid[2]),
    .blk_credit_block (blk_credit_block),
    .blk_req          (blk_req[2]),
    .pcfg_data        (pcfg_data[95:64]),
    .pcfg_toggle      (pcfg_toggle[2]),
    .pst_down         (pst_down[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  tpr_port u_port3 (
    .clk_port         (clk_p3),
    .rst_n            (rst_n),
    .rx_data          (p3_rx_data),
    .rx_be            (p3_rx_be),
    .rx_sof           (p3_rx_sof),
    .rx_eof           (p3_rx_eof),
    .rx_err           (p3_rx_err),
    .rx_valid         (p3_rx_valid),
    .link_up          (p3_link_up),
    .sleep            (p3_sleep),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .rec_req          (rec_req[3]),
    .rec_grant        (rec_grant[3]),
    .rec_valid        (rec_valid[3]),
    .rec_kind         (rec_kind[11:9]),
    .rec_addr         (rec_addr[47:36]),
    .rec_data         (rec_data[255:192]),
    .blk_credit_valid (blk_credit_valid[3]),
    .blk_credit_block (blk_credit_block),
    .blk_req          (blk_req[3]),
    .pcfg_data        (pcfg_data[127:96]),
    .pcfg_toggle      (pcfg_toggle[3]),
    .pst_down         (pst_down[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  // The flow stitches the top's own chains
  assign scan_out[38:32] = '0;

  // Record intake
  logic        stage_valid;
  logic [1:0]  stage_port;
  logic [2:0]  stage_kind;
  logic [11:0] stage_addr;
  logic [63:0] stage_data;
  logic        stage_done;
  logic [3:0]  port_requesting;
  logic [3:0]  port_pending;
  logic [63:0] head_data;
  logic [6:0]  head_block;

  tpr_record_intake u_intake (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rec_req         (rec_req),
    .rec_grant       (rec_grant),
    .rec_valid       (rec_valid),
    .rec_kind        (rec_kind),
    .rec_addr        (rec_addr),
    .rec_data        (rec_data),
    .stage_valid     (stage_valid),
    .stage_port      (stage_port),
    .stage_kind      (stage_kind),
    .stage_addr      (stage_addr),
    .stage_data      (stage_data),
    .stage_done      (stage_done),
    .head_data       (head_data),
    .head_block      (head_block),
    .port_requesting (port_requesting),
    .port_pending    (port_pending)
  );

  // Record engine
  logic        read_table_update;
  logic        read_table_free;
  logic [6:0]  read_table_block;
  logic [6:0]  next_block;
  logic [6:0]  next_of;
  logic        credit_take;
  logic [1:0]  credit_port;
  logic        credit_ready;
  logic [6:0]  credit_block;
  logic [6:0]  stay_block;
  logic [3:0]  stay_state;
  logic [6:0]  move_block;
  logic [3:0]  move_state;
  logic [6:0]  record_block;
  logic        record_update;
  logic [3:0]  record_new_state;
  logic        sweep_valid;
  logic [1:0]  sweep_port;
  logic        sweep_filling;
  logic        sweep_queue;
  logic        link_valid;
  logic [6:0]  link_from;
  logic [6:0]  link_to;
  logic        queue_push;
  logic [21:0] queue_entry;
  logic [7:0]  queue_count;
  logic        write_valid;
  logic [11:0] write_addr;
  logic [63:0] write_data;
  logic        event_valid;
  logic [1:0]  event_port;
  logic [3:0]  event_code;
  logic        flushed_valid;
  logic [1:0]  flushed_port;
  logic [6:0]  flushed_count;

  tpr_record_engine u_engine (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .stage_valid      (stage_valid),
    .stage_port       (stage_port),
    .stage_kind       (stage_kind),
    .stage_addr       (stage_addr),
    .stage_data       (stage_data),
    .stage_done       (stage_done),
    .port_requesting  (port_requesting),
    .port_pending     (port_pending),
    .pst_down         (pst_down),
    .head_data        (head_data),
    .head_block       (head_block),
    .stay_block       (stay_block),
    .stay_state       (stay_state),
    .move_block       (move_block),
    .move_state       (move_state),
    .credit_take      (credit_take),
    .credit_port      (credit_port),
    .credit_block     (credit_block),
    .read_update      (read_table_update),
    .read_free        (read_table_free),
    .read_block       (read_table_block),
    .record_block     (record_block),
    .record_update    (record_update),
    .record_new_state (record_new_state),
    .sweep_valid      (sweep_valid),
    .sweep_port       (sweep_port),
    .sweep_filling    (sweep_filling),
    .sweep_queue      (sweep_queue),
    .link_valid       (link_valid),
    .link_from        (link_from),
    .link_to          (link_to),
    .queue_full       (queue_count[7]),
    .queue_push       (queue_push),
    .queue_entry      (queue_entry),
    .write_valid      (write_valid),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .event_valid      (event_valid),
    .event_port       (event_port),
    .event_code       (event_code),
    .flushed_valid    (flushed_valid),
    .flushed_port     (flushed_port),
    .flushed_count    (flushed_count)
  );

  // Block table and credits
  tpr_block_table u_table (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .stay_block       (stay_block),
    .stay_state       (stay_state),
    .move_block       (move_block),
    .move_state       (move_state),
    .record_block     (record_block),
    .record_update    (record_update),
    .record_new_state (record_new_state),
    .sweep_valid      (sweep_valid),
    .sweep_port       (sweep_port),
    .sweep_filling    (sweep_filling),
    .sweep_queue      (sweep_queue),
    .read_update      (read_table_update),
    .read_free        (read_table_free),
    .read_block       (read_table_block),
    .link_valid       (link_valid),
    .link_from        (link_from),
    .link_to          (link_to),
    .next_block       (next_block),
    .next_of          (next_of),
    .credit_take      (credit_take),
    .credit_port      (credit_port),
    .credit_ready     (credit_ready),
    .credit_block     (credit_block)
  );

  tpr_credit_feeder u_feeder (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .blk_req          (blk_req),
    .blk_credit_valid (blk_credit_valid),
    .blk_credit_block (blk_credit_block),
    .credit_ready     (credit_ready),
    .credit_block     (credit_block),
    .credit_take      (credit_take),
    .credit_port      (credit_port)
  );

  // Message queue
  logic [21:0] queue_head;
  logic        queue_pop;

  // One entry per pool block, because every queued message holds at least one block, so
  // the queue can never be the reason a finished message waits.
  tpr_row_fifo #(
    .WIDTH (22),
    .DEPTH (128)
  ) u_message_queue (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .push_data (queue_entry),
    .pop       (queue_pop),
    .head_data (queue_head),
    .count     (queue_count)
  );

  // Readout and pool
  logic        read_valid;
  logic [11:0] read_addr;
  logic [7:0]  read_meta;
  logic        read_blocked;
  logic        read_fire;
  logic        beat_taken;
  logic        message_taken;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_meta;

  tpr_readout u_readout (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .queue_head    (queue_head),
    .queue_count   (queue_count),
    .queue_pop     (queue_pop),
    .next_block    (next_block),
    .next_of       (next_of),
    .read_valid    (read_valid),
    .read_addr     (read_addr),
    .read_meta     (read_meta),
    .read_blocked  (read_blocked),
    .read_fire     (read_fire),
    .table_update  (read_table_update),
    .table_free    (read_table_free),
    .table_block   (read_table_block),
    .beat_taken    (beat_taken),
    .message_taken (message_taken)
  );

  tpr_pool u_pool (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .read_meta    (read_meta),
    .read_blocked (read_blocked),
    .read_fire    (read_fire),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_meta    (beat_meta)
  );

  // E2E checker and message output
  logic          did_write;
  logic [4:0]    did_write_index;
  logic          did_write_ctrl;
  logic [31:0]   did_write_data;
  logic [1023:0] did_value_flat;
  logic [543:0]  did_ctrl_flat;
  logic [543:0]  did_state_flat;
  logic          status_valid;
  logic [2:0]    status;

  tpr_e2e_checker u_checker (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_meta       (beat_meta[5:0]),
    .did_write       (did_write),
    .did_write_index (did_write_index),
    .did_write_ctrl  (did_write_ctrl),
    .did_write_data  (did_write_data),
    .did_value_flat  (did_value_flat),
    .did_ctrl_flat   (did_ctrl_flat),
    .did_state_flat  (did_state_flat),
    .status_valid    (status_valid),
    .status          (status)
  );

  tpr_message_output u_output (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_port     (beat_meta[7:6]),
    .beat_last     (beat_meta[5]),
    .beat_tail     (beat_meta[2:0]),
    .status_valid  (status_valid),
    .status        (status),
    .beat_taken    (beat_taken),
    .message_taken (message_taken),
    .msg_tdata     (msg_tdata),
    .msg_tkeep     (msg_tkeep),
    .msg_tlast     (msg_tlast),
    .msg_tuser     (msg_tuser),
    .msg_tvalid    (msg_tvalid),
    .msg_tready    (msg_tready)
  );

  // Counters and configuration
  logic [1791:0] port_count_flat;
  logic [159:0]  e2e_count_flat;

  tpr_counters u_counters (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .event_valid     (event_valid),
    .event_port      (event_port),
    .event_code      (event_code),
    .flushed_valid   (flushed_valid),
    .flushed_port    (flushed_port),
    .flushed_count   (flushed_count),
    .status_valid    (status_valid),
    .status          (status),
    .port_count_flat (port_count_flat),
    .e2e_count_flat  (e2e_count_flat)
  );

  tpr_config u_config (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_tdata       (cfg_tdata),
    .cfg_tvalid      (cfg_tvalid),
    .cfg_tready      (cfg_tready),
    .sts_tdata       (sts_tdata),
    .sts_tvalid      (sts_tvalid),
    .sts_tready      (sts_tready),
    .did_write       (did_write),
    .did_write_index (did_write_index),
    .did_write_ctrl  (did_write_ctrl),
    .did_write_data  (did_write_data),
    .did_value_flat  (did_value_flat),
    .did_ctrl_flat   (did_ctrl_flat),
    .did_state_flat  (did_state_flat),
    .port_count_flat (port_count_flat),
    .e2e_count_flat  (e2e_count_flat),
    .pcfg_data       (pcfg_data),
    .pcfg_toggle     (pcfg_toggle)
  );

endmodule
