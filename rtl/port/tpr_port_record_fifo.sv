// Write FIFO: 128 records of 67 bits from the port domain to the core domain
//
// Rows are flops written through per-row clock gates on clk_port, and a row and the write
// pointer update on the same edge. The core-side reader keeps the head record prefetched, so a
// grant sampled at one core edge is answered at the next, and it keeps the pool address that
// SEEK loads and DATA advances. Both pointers cross in Gray code.
module tpr_port_record_fifo (
  input  logic        clk_port,
  input  logic        port_rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [66:0] record,
  output logic [7:0]  used,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        rec_req,
  input  logic        rec_grant,
  output logic        rec_valid,
  output logic [2:0]  rec_kind,
  output logic [11:0] rec_addr,
  output logic [63:0] rec_data
);

  localparam logic [2:0] KIND_SEEK = 3'd0;
  localparam logic [2:0] KIND_DATA = 3'd1;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [66:0] row [128];
  logic [127:0] row_clock;

  // port side
  logic [7:0] write_pointer;
  logic [7:0] write_gray;
  logic [7:0] read_gray_sync;
  logic [7:0] read_pointer_port;
  logic [7:0] write_pointer_next;

  // core side
  logic [7:0] write_gray_core;
  logic [7:0] write_pointer_core;
  logic [7:0] fetch;
  logic [7:0] fetch_next;
  logic [7:0] read_gray;
  logic grant;
  logic consume;
  logic [66:0] level1 [32];
  logic [66:0] level2 [8];
  logic [66:0] level3 [2];
  logic [66:0] head;
  logic head_valid;
  logic [11:0] address;

  // rows
  for (genvar i = 0; i < 128; i++) begin : g_row
    tpr_clock_gate u_gate (
      .clk       (clk_port),
      .enable    (write && write_pointer[6:0] == 7'(i)),
      .scan_en   (scan_en),
      .gated_clk (row_clock[i])
    );

    logic [66:0] stored;

    always_ff @(posedge row_clock[i]) begin
      stored <= record;
    end

    assign row[i] = stored;
  end

  // write pointer and fill level, the level from both pointers as registered
  assign write_pointer_next = write_pointer + 8'd1;

  always_ff @(posedge clk_port or negedge port_rst_n) begin
    if (!port_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_pointer_port <= '0;
      used <= '0;
    end else begin
      used <= write ? write_pointer_next - read_pointer_port : write_pointer - read_pointer_port;
      if (write) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      read_pointer_port <= gray_to_binary(read_gray_sync);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_read_sync
    tpr_sync u_sync (
      .clk   (clk_port),
      .rst_n (port_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  // core side
  for (genvar i = 0; i < 8; i++) begin : g_write_sync
    tpr_sync u_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  // The head register always holds the row at fetch. A grant moves fetch on at the edge that
  // samples it, so the head is reloaded with the next record at the edge that sends this one.
  assign consume = grant && head_valid;
  assign fetch_next = rec_grant && fetch != write_pointer_core ? fetch + 8'd1 : fetch;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer_core <= '0;
      fetch <= '0;
      read_gray <= '0;
      grant <= 1'b0;
      head_valid <= 1'b0;
      rec_req <= 1'b0;
    end else begin
      write_pointer_core <= gray_to_binary(write_gray_core);
      grant <= rec_grant;
      head_valid <= fetch != write_pointer_core;
      fetch <= fetch_next;
      read_gray <= fetch_next ^ (fetch_next >> 1);
      rec_req <= fetch_next != write_pointer_core;
    end
  end

  // The 128:1 select runs in one core cycle from the fetch register into the head register,
  // as three levels of 4:1 and one of 2:1.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      case (fetch[1:0])
        2'd0: level1[i] = row[4 * i];
        2'd1: level1[i] = row[4 * i + 1];
        2'd2: level1[i] = row[4 * i + 2];
        default: level1[i] = row[4 * i + 3];
      endcase
    end
    for (int i = 0; i < 8; i++) begin
      case (fetch[3:2])
        2'd0: level2[i] = level1[4 * i];
        2'd1: level2[i] = level1[4 * i + 1];
        2'd2: level2[i] = level1[4 * i + 2];
        default: level2[i] = level1[4 * i + 3];
      endcase
    end
    for (int i = 0; i < 2; i++) begin
      case (fetch[5:4])
        2'd0: level3[i] = level2[4 * i];
        2'd1: level3[i] = level2[4 * i + 1];
        2'd2: level3[i] = level2[4 * i + 2];
        default: level3[i] = level2[4 * i + 3];
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    head <= fetch[6] ? level3[1] : level3[0];
  end

  // record outputs and pool address
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rec_valid <= 1'b0;
      rec_kind <= '0;
      rec_addr <= '0;
      rec_data <= '0;
      address <= '0;
    end else begin
      rec_valid <= consume;
      if (consume) begin
        rec_kind <= head[66:64];
        rec_data <= head[63:0];
        rec_addr <= address;
        if (head[66:64] == KIND_SEEK) begin
          address <= head[11:0];
        end else if (head[66:64] == KIND_DATA) begin
          address[4:0] <= address[4:0] + 5'd1;
        end
      end
    end
  end

endmodule
