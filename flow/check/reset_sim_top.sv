// Four-state reset check of the tpr_top gate netlist with its four partitions
`timescale 1ns/10ps

module reset_sim_top;

  parameter integer CYCLES = 300;
  parameter real RESET_NS = 100.0;
  parameter real BEFORE_RESET_NS = 20.0;

  // clocks
  // Each port clock has its own phase against the core clock.
  reg clk_core = 1'b0;
  reg [3:0] clk_p = 4'b0000;
  always #4.17 clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #4.0 clk_p[0] = ~clk_p[0];
  end
  initial begin
    #2.9;
    forever #4.0 clk_p[1] = ~clk_p[1];
  end
  initial begin
    #0.6;
    forever #4.0 clk_p[2] = ~clk_p[2];
  end
  initial begin
    #3.4;
    forever #4.0 clk_p[3] = ~clk_p[3];
  end

  reg rst_n = 1'b1;

  wire [63:0] msg_tdata;
  wire [7:0]  msg_tkeep;
  wire        msg_tlast;
  wire [4:0]  msg_tuser;
  wire        msg_tvalid;
  wire        cfg_tready;
  wire [63:0] sts_tdata;
  wire        sts_tvalid;
  wire [38:0] scan_out;

  tpr_top dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .clk_p0        (clk_p[0]),
    .p0_rx_data    (32'd0),
    .p0_rx_be      (4'd0),
    .p0_rx_sof     (1'b0),
    .p0_rx_eof     (1'b0),
    .p0_rx_err     (1'b0),
    .p0_rx_valid   (1'b0),
    .p0_link_up    (1'b1),
    .p0_sleep      (1'b0),
    .clk_p1        (clk_p[1]),
    .p1_rx_data    (32'd0),
    .p1_rx_be      (4'd0),
    .p1_rx_sof     (1'b0),
    .p1_rx_eof     (1'b0),
    .p1_rx_err     (1'b0),
    .p1_rx_valid   (1'b0),
    .p1_link_up    (1'b1),
    .p1_sleep      (1'b0),
    .clk_p2        (clk_p[2]),
    .p2_rx_data    (32'd0),
    .p2_rx_be      (4'd0),
    .p2_rx_sof     (1'b0),
    .p2_rx_eof     (1'b0),
    .p2_rx_err     (1'b0),
    .p2_rx_valid   (1'b0),
    .p2_link_up    (1'b1),
    .p2_sleep      (1'b0),
    .clk_p3        (clk_p[3]),
    .p3_rx_data    (32'd0),
    .p3_rx_be      (4'd0),
    .p3_rx_sof     (1'b0),
    .p3_rx_eof     (1'b0),
    .p3_rx_err     (1'b0),
    .p3_rx_valid   (1'b0),
    .p3_link_up    (1'b1),
    .p3_sleep      (1'b0),
    .msg_tdata      (msg_tdata),
    .msg_tkeep      (msg_tkeep),
    .msg_tlast      (msg_tlast),
    .msg_tuser      (msg_tuser),
    .msg_tvalid     (msg_tvalid),
    .msg_tready     (1'b1),
    .cfg_tdata      (64'd0),
    .cfg_tvalid     (1'b0),
    .cfg_tready     (cfg_tready),
    .sts_tdata      (sts_tdata),
    .sts_tvalid     (sts_tvalid),
    .sts_tready     (1'b1),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (39'd0),
    .scan_out       (scan_out)
  );

  `include "reset_sim_checks.svh"

  // The partitions' own controls are read at their ports inside the top.
  task sample_controls;
    begin
      check_control(0, "msg_tvalid", ^msg_tvalid);
      check_control(1, "msg_tlast", ^msg_tlast);
      check_control(2, "cfg_tready", ^cfg_tready);
      check_control(3, "sts_tvalid", ^sts_tvalid);
      check_control(4, "msg_tuser (msg_tvalid high)", msg_tvalid === 1'b1 ? ^msg_tuser : 1'b0);
      check_control(5, "msg_tkeep (msg_tvalid high)", msg_tvalid === 1'b1 ? ^msg_tkeep : 1'b0);
      check_control(6, "sts_tdata (sts_tvalid high)", sts_tvalid === 1'b1 ? ^sts_tdata : 1'b0);
      check_control(7, "u_port0.rec_req", ^dut.u_port0.rec_req);
      check_control(8, "u_port0.rec_valid", ^dut.u_port0.rec_valid);
      check_control(9, "u_port0.blk_req", ^dut.u_port0.blk_req);
      check_control(10, "u_port0.pst_down", ^dut.u_port0.pst_down);
      check_control(11, "u_port0.rec_grant", ^dut.u_port0.rec_grant);
      check_control(12, "u_port0.blk_credit_valid", ^dut.u_port0.blk_credit_valid);
      check_control(13, "u_port0.pcfg_toggle", ^dut.u_port0.pcfg_toggle);
      check_control(14, "u_port0.pcfg_data", ^dut.u_port0.pcfg_data);
      check_control(15, "u_port0.core_rst_n", ^dut.u_port0.core_rst_n);
      check_control(16, "u_port0.rec_kind (rec_valid high)", dut.u_port0.rec_valid === 1'b1 ? ^dut.u_port0.rec_kind : 1'b0);
      check_control(17, "u_port0.rec_addr (rec_valid high)", dut.u_port0.rec_valid === 1'b1 ? ^dut.u_port0.rec_addr : 1'b0);
      check_control(18, "u_port0.blk_credit_block (blk_credit_valid high)", dut.u_port0.blk_credit_valid === 1'b1 ? ^dut.u_port0.blk_credit_block : 1'b0);
      check_control(19, "u_port1.rec_req", ^dut.u_port1.rec_req);
      check_control(20, "u_port1.rec_valid", ^dut.u_port1.rec_valid);
      check_control(21, "u_port1.blk_req", ^dut.u_port1.blk_req);
      check_control(22, "u_port1.pst_down", ^dut.u_port1.pst_down);
      check_control(23, "u_port1.rec_grant", ^dut.u_port1.rec_grant);
      check_control(24, "u_port1.blk_credit_valid", ^dut.u_port1.blk_credit_valid);
      check_control(25, "u_port1.pcfg_toggle", ^dut.u_port1.pcfg_toggle);
      check_control(26, "u_port1.pcfg_data", ^dut.u_port1.pcfg_data);
      check_control(27, "u_port1.core_rst_n", ^dut.u_port1.core_rst_n);
      check_control(28, "u_port1.rec_kind (rec_valid high)", dut.u_port1.rec_valid === 1'b1 ? ^dut.u_port1.rec_kind : 1'b0);
      check_control(29, "u_port1.rec_addr (rec_valid high)", dut.u_port1.rec_valid === 1'b1 ? ^dut.u_port1.rec_addr : 1'b0);
      check_control(30, "u_port1.blk_credit_block (blk_credit_valid high)", dut.u_port1.blk_credit_valid === 1'b1 ? ^dut.u_port1.blk_credit_block : 1'b0);
      check_control(31, "u_port2.rec_req", ^dut.u_port2.rec_req);
      check_control(32, "u_port2.rec_valid", ^dut.u_port2.rec_valid);
      check_control(33, "u_port2.blk_req", ^dut.u_port2.blk_req);
      check_control(34, "u_port2.pst_down", ^dut.u_port2.pst_down);
      check_control(35, "u_port2.rec_grant", ^dut.u_port2.rec_grant);
      check_control(36, "u_port2.blk_credit_valid", ^dut.u_port2.blk_credit_valid);
      check_control(37, "u_port2.pcfg_toggle", ^dut.u_port2.pcfg_toggle);
      check_control(38, "u_port2.pcfg_data", ^dut.u_port2.pcfg_data);
      check_control(39, "u_port2.core_rst_n", ^dut.u_port2.core_rst_n);
      check_control(40, "u_port2.rec_kind (rec_valid high)", dut.u_port2.rec_valid === 1'b1 ? ^dut.u_port2.rec_kind : 1'b0);
      check_control(41, "u_port2.rec_addr (rec_valid high)", dut.u_port2.rec_valid === 1'b1 ? ^dut.u_port2.rec_addr : 1'b0);
      check_control(42, "u_port2.blk_credit_block (blk_credit_valid high)", dut.u_port2.blk_credit_valid === 1'b1 ? ^dut.u_port2.blk_credit_block : 1'b0);
      check_control(43, "u_port3.rec_req", ^dut.u_port3.rec_req);
      check_control(44, "u_port3.rec_valid", ^dut.u_port3.rec_valid);
      check_control(45, "u_port3.blk_req", ^dut.u_port3.blk_req);
      check_control(46, "u_port3.pst_down", ^dut.u_port3.pst_down);
      check_control(47, "u_port3.rec_grant", ^dut.u_port3.rec_grant);
      check_control(48, "u_port3.blk_credit_valid", ^dut.u_port3.blk_credit_valid);
      check_control(49, "u_port3.pcfg_toggle", ^dut.u_port3.pcfg_toggle);
      check_control(50, "u_port3.pcfg_data", ^dut.u_port3.pcfg_data);
      check_control(51, "u_port3.core_rst_n", ^dut.u_port3.core_rst_n);
      check_control(52, "u_port3.rec_kind (rec_valid high)", dut.u_port3.rec_valid === 1'b1 ? ^dut.u_port3.rec_kind : 1'b0);
      check_control(53, "u_port3.rec_addr (rec_valid high)", dut.u_port3.rec_valid === 1'b1 ? ^dut.u_port3.rec_addr : 1'b0);
      check_control(54, "u_port3.blk_credit_block (blk_credit_valid high)", dut.u_port3.blk_credit_valid === 1'b1 ? ^dut.u_port3.blk_credit_block : 1'b0);
      check_scan_out(^scan_out);
      if ({dut.u_port3.rec_valid, dut.u_port2.rec_valid, dut.u_port1.rec_valid, dut.u_port0.rec_valid} != 4'b0000)
        record_samples = record_samples + 1;
      if ({dut.u_port3.blk_credit_valid, dut.u_port2.blk_credit_valid, dut.u_port1.blk_credit_valid,
           dut.u_port0.blk_credit_valid} != 4'b0000)
        credit_samples = credit_samples + 1;
    end
  endtask

  // The first core edge after the reset at which cfg_tready is high.
  always @(posedge clk_core)
    if (released) begin
      core_edges = core_edges + 1;
      #0.5;
      if (first_access == 0 && cfg_tready === 1'b1) first_access = core_edges;
    end

  initial run("cfg_tready");

endmodule
