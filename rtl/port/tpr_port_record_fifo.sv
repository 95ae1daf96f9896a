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
  logic       write_staged;
  logic [66:0] record_staged;
  logic [7:0] write_pointer;
  logic [7:0] write_gray;
  logic [7:0] read_gray_sync;
  logic [7:0] read_pointer_port;
  logic [7:0] write_pointer_next;

  // core side
  logic [7:0] write_gray_core;
  logic [7:0] write_pointer_core;
  logic [7:0] fetch;
  logic [7:0] fetch_ahead;
  logic [7:0] fetch_next;
  logic       fetch_move;
  logic [7:0] read_gray;
  logic grant;
  logic consume;
  logic [66:0] level1 [32];
  logic [66:0] level2 [8];
  logic [66:0] level3 [2];
  (* keep *) logic [1:0] select1 [8];
  (* keep *) logic [1:0] select2 [2];
  logic [1:0] select3;
  logic select4;
  logic [66:0] head;
  logic head_valid;
  logic [11:0] address;

  // write stage
  // A record is registered for one port cycle before it is written, so the row gates'
  // enables come from registers and not from the session logic across the partition. The
  // staging flops are on the chip reset only, so a record that is staged when the session
  // reset asserts is still written, as a whole.
  always_ff @(posedge clk_port or negedge port_rst_n) begin
    if (!port_rst_n) begin
      write_staged <= 1'b0;
    end else begin
      write_staged <= write;
    end
  end

  always_ff @(posedge clk_port) begin
    record_staged <= record;
  end

  // rows
  for (genvar i = 0; i < 128; i++) begin : g_row
    tpr_clock_gate u_gate (
      .clk       (clk_port),
      .enable    (write_staged && write_pointer[6:0] == 7'(i)),
      .scan_en   (scan_en),
      .gated_clk (row_clock[i])
    );

    logic [66:0] stored;

    always_ff @(posedge row_clock[i]) begin
      stored <= record_staged;
    end

    assign row[i] = stored;
  end

  // write pointer and fill level
  // The level counts the staged record and the one being staged at this edge, so admission
  // sees every record that has been accepted.
  assign write_pointer_next = write_pointer + 8'd1;

  always_ff @(posedge clk_port or negedge port_rst_n) begin
    if (!port_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_pointer_port <= '0;
      used <= '0;
    end else begin
      used <= write_pointer + 8'(write_staged) + 8'(write) - read_pointer_port;
      if (write_staged) begin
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
  // rec_grant arrives late in the cycle, so everything it selects between is formed from
  // registers beforehand, fetch + 1 included.
  assign consume = grant && head_valid;
  assign fetch_move = rec_grant && fetch != write_pointer_core;
  assign fetch_next = fetch_move ? fetch_ahead : fetch;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer_core <= '0;
      fetch <= '0;
      fetch_ahead <= 8'd1;
      read_gray <= '0;
      grant <= 1'b0;
      head_valid <= 1'b0;
      rec_req <= 1'b0;
    end else begin
      write_pointer_core <= gray_to_binary(write_gray_core);
      grant <= rec_grant;
      head_valid <= fetch != write_pointer_core;
      fetch <= fetch_next;
      fetch_ahead <= fetch_next + 8'd1;
      read_gray <= fetch_next ^ (fetch_next >> 1);
      rec_req <= fetch_move ? fetch_ahead != write_pointer_core : fetch != write_pointer_core;
    end
  end

  // The 128:1 select runs in one core cycle from select registers into the head register,
  // as three levels of 4:1 and one of 2:1. The selects are copies of the next fetch value
  // taken a cycle ahead, one for each eighth of the rows at the first level and each half at
  // the second, so that no net with thousands of loads lies on the path.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int c = 0; c < 8; c++) begin
        select1[c] <= '0;
      end
      for (int c = 0; c < 2; c++) begin
        select2[c] <= '0;
      end
      select3 <= '0;
      select4 <= 1'b0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        select1[c] <= fetch_move ? fetch_ahead[1:0] : fetch[1:0];
      end
      for (int c = 0; c < 2; c++) begin
        select2[c] <= fetch_move ? fetch_ahead[3:2] : fetch[3:2];
      end
      select3 <= fetch_move ? fetch_ahead[5:4] : fetch[5:4];
      select4 <= fetch_move ? fetch_ahead[6] : fetch[6];
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      case (select1[i / 4])
        2'd0: level1[i] = row[4 * i];
        2'd1: level1[i] = row[4 * i + 1];
        2'd2: level1[i] = row[4 * i + 2];
        default: level1[i] = row[4 * i + 3];
      endcase
    end
    for (int i = 0; i < 8; i++) begin
      case (select2[i / 4])
        2'd0: level2[i] = level1[4 * i];
        2'd1: level2[i] = level1[4 * i + 1];
        2'd2: level2[i] = level1[4 * i + 2];
        default: level2[i] = level1[4 * i + 3];
      endcase
    end
    for (int i = 0; i < 2; i++) begin
      case (select3)
        2'd0: level3[i] = level2[4 * i];
        2'd1: level3[i] = level2[4 * i + 1];
        2'd2: level3[i] = level2[4 * i + 2];
        default: level3[i] = level2[4 * i + 3];
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    head <= select4 ? level3[1] : level3[0];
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
