// Four-state reset check of the tpr_port gate netlist
`timescale 1ns/10ps

module reset_sim_port;

  parameter integer CYCLES = 300;
  parameter real RESET_NS = 100.0;
  parameter real BEFORE_RESET_NS = 20.0;

  // clocks
  // The port clock starts out of phase with the core clock, as on the chip.
  reg clk_core = 1'b0;
  reg clk_port = 1'b0;
  always #4.17 clk_core = ~clk_core;
  initial begin
    #1.7;
    forever #4.0 clk_port = ~clk_port;
  end

  // The top's core reset synchronizer, which drives core_rst_n at the top.
  reg rst_n = 1'b1;
  reg [1:0] core_sync;
  always @(posedge clk_core or negedge rst_n)
    if (!rst_n) core_sync <= 2'b00;
    else core_sync <= {core_sync[0], 1'b1};
  wire core_rst_n = core_sync[1];

  wire        rec_req;
  wire        rec_valid;
  wire [2:0]  rec_kind;
  wire [11:0] rec_addr;
  wire [63:0] rec_data;
  wire        blk_req;
  wire        pst_down;
  wire [7:0]  scan_out;

  tpr_port dut (
    .clk_port         (clk_port),
    .rst_n            (rst_n),
    .rx_data          (32'd0),
    .rx_be            (4'd0),
    .rx_sof           (1'b0),
    .rx_eof           (1'b0),
    .rx_err           (1'b0),
    .rx_valid         (1'b0),
    .link_up          (1'b1),
    .sleep            (1'b0),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .rec_req          (rec_req),
    .rec_grant        (1'b0),
    .rec_valid        (rec_valid),
    .rec_kind         (rec_kind),
    .rec_addr         (rec_addr),
    .rec_data         (rec_data),
    .blk_credit_valid (1'b0),
    .blk_credit_block (7'd0),
    .blk_req          (blk_req),
    .pcfg_data        (32'h771A_1C81),
    .pcfg_toggle      (1'b0),
    .pst_down         (pst_down),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  `include "reset_sim_checks.svh"

  task sample_controls;
    begin
      check_control(0, "rec_req", ^rec_req);
      check_control(1, "rec_valid", ^rec_valid);
      check_control(2, "blk_req", ^blk_req);
      check_control(3, "pst_down", ^pst_down);
      check_control(4, "rec_kind (rec_valid high)", rec_valid === 1'b1 ? ^rec_kind : 1'b0);
      check_control(5, "rec_addr (rec_valid high)", rec_valid === 1'b1 ? ^rec_addr : 1'b0);
      check_scan_out(^scan_out);
      if (rec_valid === 1'b1) record_samples = record_samples + 1;
    end
  endtask

  // The first core edge after the reset at which blk_req is high.
  always @(posedge clk_core)
    if (released) begin
      core_edges = core_edges + 1;
      #0.5;
      if (first_access == 0 && blk_req === 1'b1) first_access = core_edges;
    end

  initial run("blk_req");

endmodule
