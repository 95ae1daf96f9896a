// Credit FIFO: four block numbers from the core to the port, Gray pointers
module tpr_port_credit (
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       scan_en,
  input  logic       credit_valid,
  input  logic [6:0] credit_block,
  output logic       blk_req,
  input  logic       clk_port,
  input  logic       port_rst_n,
  input  logic       pop,
  output logic       available,
  output logic [6:0] block
);

  logic [6:0] entry [4];
  logic [3:0] entry_clock;
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;
  logic [2:0] write_gray;
  logic [2:0] read_gray_sync;
  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [2:0] read_gray;
  logic [2:0] write_gray_sync;

  // core side
  for (genvar i = 0; i < 4; i++) begin : g_entry
    tpr_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (credit_valid && write_pointer[1:0] == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    logic [6:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= credit_block;
    end

    assign entry[i] = stored;
  end

  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      blk_req <= 1'b0;
    end else begin
      if (credit_valid) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      blk_req <= write_gray != {~read_gray_sync[2:1], read_gray_sync[0]};
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_read_sync
    tpr_sync u_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // port side
  for (genvar i = 0; i < 3; i++) begin : g_write_sync
    tpr_sync u_sync (
      .clk   (clk_port),
      .rst_n (port_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  assign read_pointer_next = read_pointer + 3'd1;
  assign available = read_gray != write_gray_sync;
  assign block = entry[read_pointer[1:0]];

  always_ff @(posedge clk_port or negedge port_rst_n) begin
    if (!port_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
