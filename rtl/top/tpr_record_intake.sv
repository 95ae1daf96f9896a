// Record request and grant loop with the four partitions.
// Each port holds at most one record between its grant and the record stage, so a
// record always finds its arrival register free and a port is granted at most once
// every four cycles. Records move to the record stage in arrival order, which is the
// grant order, and wait there while the engine stalls.
module tpr_record_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  rec_req,
  output logic [3:0]  rec_grant,
  input  logic [3:0]  rec_valid,
  input  logic [11:0] rec_kind,
  input  logic [47:0] rec_addr,
  input  logic [255:0] rec_data,

  output logic        stage_valid,
  output logic [1:0]  stage_port,
  output logic [2:0]  stage_kind,
  output logic [11:0] stage_addr,
  output logic [63:0] stage_data,
  input  logic        stage_done,
  output logic [63:0] head_data,
  output logic [6:0]  head_block,

  output logic [3:0]  port_requesting,
  output logic [3:0]  port_pending
);

  logic [3:0]  request_q;
  logic [3:0]  grant_d1;
  logic [3:0]  grant_d2;
  logic [3:0]  slot_valid;
  logic [2:0]  slot_kind [4];
  logic [11:0] slot_addr [4];
  logic [63:0] slot_data [4];
  logic [6:0]  slot_block [4];
  logic [3:0]  arrive;

  // Arrival registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      request_q <= rec_req;
    end
  end

  assign arrive = rec_valid & grant_d2;

  for (genvar p = 0; p < 4; p++) begin : g_slot
    logic slot_clk;

    tpr_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrive[p]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [2:0]  kind;
    logic [11:0] addr;
    logic [63:0] data;
    logic [6:0]  block;

    // DATA names its block in the address, ALLOC and LIST in the low data byte
    always_ff @(posedge slot_clk) begin
      kind <= rec_kind[3*p +: 3];
      addr <= rec_addr[12*p +: 12];
      data <= rec_data[64*p +: 64];
      block <= rec_kind[3*p +: 3] == 3'd1 ? rec_addr[12*p+5 +: 7] : rec_data[64*p +: 7];
    end

    assign slot_kind[p] = kind;
    assign slot_addr[p] = addr;
    assign slot_data[p] = data;
    assign slot_block[p] = block;
  end

  // Arrival order
  logic [1:0] order [4];
  logic [1:0] order_head;
  logic [1:0] order_tail;
  logic [2:0] order_count;
  logic [1:0] arrive_port;
  logic       move;
  logic [1:0] head_port;

  always_comb begin
    arrive_port = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (arrive[p]) begin
        arrive_port = 2'(p);
      end
    end
  end

  assign head_data = slot_data[head_port];
  assign head_block = slot_block[head_port];
  assign move = (order_count != 3'd0) && (!stage_valid || stage_done);

  always_ff @(posedge clk) begin
    if (arrive != 4'd0) begin
      order[order_tail] <= arrive_port;
    end
  end

  // The head port is kept in a register of its own, because the engine's table lookup
  // starts from it. An arrival into a queue that is empty after this cycle's move
  // becomes the head at once.
  logic [1:0] head_stay;
  logic [1:0] head_next;

  assign head_stay = order_count == 3'd0 ? arrive_port : order[order_head];
  assign head_next = order_count == 3'd1 ? arrive_port : order[order_head + 2'd1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_port <= 2'd0;
    end else if (move) begin
      head_port <= head_next;
    end else begin
      head_port <= head_stay;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (arrive != 4'd0) begin
        order_tail <= order_tail + 2'd1;
      end
      if (move) begin
        order_head <= order_head + 2'd1;
      end
      order_count <= order_count + {2'd0, arrive != 4'd0} - {2'd0, move};
    end
  end

  // Slot flags
  logic [3:0] move_onehot;

  always_comb begin
    move_onehot = '0;
    move_onehot[head_port] = move;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~move_onehot) | arrive;
    end
  end

  // Record stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (move || stage_done) begin
      stage_valid <= move;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      stage_port <= head_port;
      stage_kind <= slot_kind[head_port];
      stage_addr <= slot_addr[head_port];
      stage_data <= head_data;
    end
  end

  // Round-robin grant
  logic [3:0] eligible;
  logic [3:0] pick;
  logic [1:0] last_grant;

  assign eligible = request_q & ~rec_grant & ~grant_d1 & ~grant_d2 & (~slot_valid | move_onehot);

  always_comb begin
    pick = '0;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[(int'(last_grant) + step) % 4]) begin
        pick = '0;
        pick[(int'(last_grant) + step) % 4] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_grant <= '0;
      grant_d1 <= '0;
      grant_d2 <= '0;
      last_grant <= 2'd3;
    end else begin
      rec_grant <= pick;
      grant_d1 <= rec_grant;
      grant_d2 <= grant_d1;
      for (int p = 0; p < 4; p++) begin
        if (pick[p]) begin
          last_grant <= 2'(p);
        end
      end
    end
  end

  // Flush status
  always_comb begin
    port_requesting = request_q;
    port_pending = rec_grant | grant_d1 | grant_d2 | slot_valid;
    if (stage_valid) begin
      port_pending[stage_port] = 1'b1;
    end
  end

endmodule
