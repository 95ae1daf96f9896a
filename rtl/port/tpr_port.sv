// Port partition: SOME/IP-TP segment intake for one receive port
module tpr_port #(
  parameter int CONTEXTS = 32
) (
  input  logic        clk_port,
  input  logic        rst_n,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_be,
  input  logic        rx_sof,
  input  logic        rx_eof,
  input  logic        rx_err,
  input  logic        rx_valid,
  input  logic        link_up,
  input  logic        sleep,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        rec_req,
  input  logic        rec_grant,
  output logic        rec_valid,
  output logic [2:0]  rec_kind,
  output logic [11:0] rec_addr,
  output logic [63:0] rec_data,
  input  logic        blk_credit_valid,
  input  logic [6:0]  blk_credit_block,
  output logic        blk_req,
  input  logic [31:0] pcfg_data,
  input  logic        pcfg_toggle,
  output logic        pst_down,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic port_rst_n;
  logic session_rst_n;
  logic session_active;
  logic request_sync_n;
  logic rx_enable;
  logic [31:0] settings;

  logic walker_busy;
  logic key_start;
  logic key_valid;
  logic [31:0] lookup_tag;
  logic [31:0] check_tag;
  logic header_valid;
  logic [1:0] header_code;
  logic header_last;
  logic [8:0] unit_start;
  logic [8:0] unit_end;
  logic [3:0] tail_bytes;
  logic ignore_valid;
  logic end_valid;
  logic [3:0] end_code;
  logic pay_valid;
  logic [31:0] pay_data;
  logic pay_start;
  logic pay_end;
  logic pay_first;

  logic credit_pop;
  logic credit_available;
  logic [6:0] credit_block;
  logic fifo_write;
  logic [66:0] fifo_record;
  logic [7:0] fifo_used;

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // resets and settings
  tpr_port_reset u_reset (
    .clk_port       (clk_port),
    .rst_n          (rst_n),
    .link_up        (link_up),
    .sleep          (sleep),
    .test_mode      (test_mode),
    .port_rst_n     (port_rst_n),
    .session_rst_n  (session_rst_n),
    .session_active (session_active),
    .request_sync_n (request_sync_n),
    .rx_enable      (rx_enable)
  );

  // port-down level for the core
  // Each level has its own synchronizer, because gates ahead of one could
  // glitch when both inputs change together.
  logic link_core;
  logic sleep_core;

  tpr_sync u_link_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (link_up),
    .q     (link_core)
  );

  tpr_sync #(
    .RESET_VALUE (1'b1)
  ) u_sleep_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (sleep),
    .q     (sleep_core)
  );

  assign pst_down = !link_core || sleep_core;

  tpr_port_settings u_settings (
    .clk_port       (clk_port),
    .request_sync_n (request_sync_n),
    .pcfg_data      (pcfg_data),
    .pcfg_toggle    (pcfg_toggle),
    .settings       (settings)
  );

  // session logic
  tpr_port_walker u_walker (
    .clk_port     (clk_port),
    .rst_n        (session_rst_n),
    .rx_enable    (rx_enable),
    .rx_data      (rx_data),
    .rx_be        (rx_be),
    .rx_sof       (rx_sof),
    .rx_eof       (rx_eof),
    .rx_err       (rx_err),
    .rx_valid     (rx_valid),
    .port_enable  (settings[0]),
    .udp_port     (settings[31:16]),
    .busy         (walker_busy),
    .key_start    (key_start),
    .key_valid    (key_valid),
    .lookup_tag   (lookup_tag),
    .check_tag    (check_tag),
    .header_valid (header_valid),
    .header_code  (header_code),
    .header_last  (header_last),
    .unit_start   (unit_start),
    .unit_end     (unit_end),
    .tail_bytes   (tail_bytes),
    .ignore_valid (ignore_valid),
    .end_valid    (end_valid),
    .end_code     (end_code),
    .pay_valid    (pay_valid),
    .pay_data     (pay_data),
    .pay_start    (pay_start),
    .pay_end      (pay_end),
    .pay_first    (pay_first)
  );

  tpr_port_session #(
    .CONTEXTS (CONTEXTS)
  ) u_session (
    .clk_port     (clk_port),
    .rst_n          (session_rst_n),
    .port_rst_n     (port_rst_n),
    .session_active (session_active),
    .scan_en        (scan_en),
    .timeout      (settings[8:1]),
    .tick_shift   (settings[12:9]),
    .walker_busy  (walker_busy),
    .key_start    (key_start),
    .key_valid    (key_valid),
    .lookup_tag   (lookup_tag),
    .check_tag    (check_tag),
    .header_valid (header_valid),
    .header_code  (header_code),
    .header_last  (header_last),
    .unit_start   (unit_start),
    .unit_end     (unit_end),
    .tail_bytes   (tail_bytes),
    .ignore_valid (ignore_valid),
    .end_valid    (end_valid),
    .end_code     (end_code),
    .pay_valid    (pay_valid),
    .pay_data     (pay_data),
    .pay_start    (pay_start),
    .pay_end      (pay_end),
    .pay_first    (pay_first),
    .credit_valid (credit_available),
    .credit_block (credit_block),
    .credit_pop   (credit_pop),
    .fifo_used    (fifo_used),
    .fifo_write   (fifo_write),
    .fifo_record  (fifo_record)
  );

  // crossings to the core
  tpr_port_record_fifo u_record_fifo (
    .clk_port   (clk_port),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .write      (fifo_write),
    .record     (fifo_record),
    .used       (fifo_used),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .rec_req    (rec_req),
    .rec_grant  (rec_grant),
    .rec_valid  (rec_valid),
    .rec_kind   (rec_kind),
    .rec_addr   (rec_addr),
    .rec_data   (rec_data)
  );

  tpr_port_credit u_credit (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .credit_valid (blk_credit_valid),
    .credit_block (blk_credit_block),
    .blk_req      (blk_req),
    .clk_port     (clk_port),
    .port_rst_n   (port_rst_n),
    .pop          (credit_pop),
    .available    (credit_available),
    .block        (credit_block)
  );

endmodule
