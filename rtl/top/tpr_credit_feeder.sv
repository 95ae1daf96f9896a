// Credit feeder: keeps each partition's credit FIFO topped up with free blocks
module tpr_credit_feeder (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] blk_req,
  output logic [3:0] blk_credit_valid,
  output logic [6:0] blk_credit_block,

  input  logic       credit_ready,
  input  logic [6:0] credit_block,
  output logic       credit_take,
  output logic [1:0] credit_port
);

  logic [3:0] request_q;
  logic [1:0] cooldown [4];
  logic [3:0] eligible;
  logic [3:0] pick;
  logic [1:0] last_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= '0;
    end else begin
      request_q <= blk_req;
    end
  end

  // Port choice
  // A port waits three cycles after each credit, so that its blk_req, which falls up
  // to two cycles after the credit that fills its FIFO, is seen before the next one.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = request_q[p] && cooldown[p] == 2'd0;
    end
  end

  always_comb begin
    pick = '0;
    credit_port = 2'd0;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[(int'(last_port) + step) % 4]) begin
        pick = '0;
        pick[(int'(last_port) + step) % 4] = 1'b1;
        credit_port = 2'((int'(last_port) + step) % 4);
      end
    end
  end

  assign credit_take = credit_ready && pick != 4'd0;

  // Credit registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_credit_valid <= '0;
      last_port <= 2'd3;
      for (int p = 0; p < 4; p++) begin
        cooldown[p] <= 2'd0;
      end
    end else begin
      blk_credit_valid <= pick & {4{credit_ready}};
      if (credit_take) begin
        last_port <= credit_port;
      end
      for (int p = 0; p < 4; p++) begin
        if (credit_take && pick[p]) begin
          cooldown[p] <= 2'd3;
        end else if (cooldown[p] != 2'd0) begin
          cooldown[p] <= cooldown[p] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (credit_take) begin
      blk_credit_block <= credit_block;
    end
  end

endmodule
