// Configuration commands, the port settings and the read responses.
// A command is registered when taken and executed in the next cycle, because
// cfg_tdata arrives late in the cycle. Each port's settings bus changes at most once
// every six cycles and is qualified by a toggle.
module tpr_config (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [63:0]   cfg_tdata,
  input  logic          cfg_tvalid,
  output logic          cfg_tready,
  output logic [63:0]   sts_tdata,
  output logic          sts_tvalid,
  input  logic          sts_tready,

  output logic          did_write,
  output logic [4:0]    did_write_index,
  output logic          did_write_ctrl,
  output logic [31:0]   did_write_data,

  input  logic [1023:0] did_value_flat,
  input  logic [543:0]  did_ctrl_flat,
  input  logic [543:0]  did_state_flat,
  input  logic [1791:0] port_count_flat,
  input  logic [159:0]  e2e_count_flat,

  output logic [127:0]  pcfg_data,
  output logic [3:0]    pcfg_toggle
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [31:0] PORT_CFG_RESET = 32'h771A_1C81;

  logic        take;
  logic        command_valid;
  logic [1:0]  command_op;
  logic [15:0] command_addr;
  logic [31:0] command_data;
  logic        command_clk;
  logic        command_write;
  logic        command_read;

  assign take = cfg_tvalid && cfg_tready;

  // Command register
  tpr_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op <= cfg_tdata[63:62];
    command_addr <= cfg_tdata[47:32];
    command_data <= cfg_tdata[31:0];
  end

  assign command_write = command_valid && command_op == OP_WRITE;
  assign command_read = command_valid && command_op == OP_READ;

  // Handshake
  // Ready drops in the cycle after a read is taken and stays low until its response
  // is accepted, so at most one response is pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      cfg_tready <= 1'b0;
      sts_tvalid <= 1'b0;
    end else begin
      command_valid <= take;
      cfg_tready <= !((take && cfg_tdata[63:62] == OP_READ) || command_read || (sts_tvalid && !sts_tready));
      if (command_read) begin
        sts_tvalid <= 1'b1;
      end else if (sts_tready) begin
        sts_tvalid <= 1'b0;
      end
    end
  end

  // Data ID writes
  assign did_write = command_write && command_addr[15:6] == 10'h004;
  assign did_write_index = command_addr[5:1];
  assign did_write_ctrl = command_addr[0];
  assign did_write_data = command_data;

  // Port settings
  logic [31:0] port_cfg [4];
  logic [3:0]  dirty;
  logic [2:0]  holdoff [4];

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic written;
    logic pass;

    assign written = command_write && command_addr == 16'(p);
    assign pass = dirty[p] && holdoff[p] == 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_cfg[p] <= PORT_CFG_RESET;
        dirty[p] <= 1'b0;
        holdoff[p] <= 3'd0;
        pcfg_data[32 * p +: 32] <= PORT_CFG_RESET;
        pcfg_toggle[p] <= 1'b0;
      end else begin
        if (written) begin
          port_cfg[p] <= {command_data[31:16], 3'd0, command_data[12:0]};
        end
        if (pass) begin
          pcfg_data[32 * p +: 32] <= port_cfg[p];
          pcfg_toggle[p] <= !pcfg_toggle[p];
          holdoff[p] <= 3'd5;
        end else if (holdoff[p] != 3'd0) begin
          holdoff[p] <= holdoff[p] - 3'd1;
        end
        dirty[p] <= written || (dirty[p] && !pass);
      end
    end
  end

  // Read response
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (command_addr[15:2] == 14'd0) begin
      read_value = port_cfg[command_addr[1:0]];
    end
    if (command_addr[15:6] == 10'h004) begin
      if (command_addr[0]) begin
        read_value = {15'd0, did_ctrl_flat[17 * command_addr[5:1] +: 17]};
      end else begin
        read_value = did_value_flat[32 * command_addr[5:1] +: 32];
      end
    end
    if (command_addr[15:5] == 11'h00C) begin
      read_value = {15'd0, did_state_flat[17 * command_addr[4:0] +: 17]};
    end
    if (command_addr[15:6] == 10'h008 && command_addr[3:0] < 4'd14) begin
      read_value = port_count_flat[32 * (14 * int'(command_addr[5:4]) + int'(command_addr[3:0])) +: 32];
    end
    if (command_addr[15:3] == 13'h0060 && command_addr[2:0] < 3'd5) begin
      read_value = e2e_count_flat[32 * command_addr[2:0] +: 32];
    end
  end

  // Only the address and data of a response are registered: bits 63:48 of a
  // status beat are fixed (10, then zeros) and are driven as constants.
  logic [47:0] sts_body;

  always_ff @(posedge clk) begin
    if (command_read) begin
      sts_body <= {command_addr, read_value};
    end
  end

  assign sts_tdata = {OP_READ, 14'd0, sts_body};

endmodule
