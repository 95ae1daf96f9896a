// Message stream output: beat FIFO, status FIFO and the msg_t* registers.
// A last beat waits at the head of the beat FIFO until its status has arrived.
module tpr_message_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [1:0]  beat_port,
  input  logic        beat_last,
  input  logic [2:0]  beat_tail,

  input  logic        status_valid,
  input  logic [2:0]  status,

  output logic        beat_taken,
  output logic        message_taken,

  output logic [63:0] msg_tdata,
  output logic [7:0]  msg_tkeep,
  output logic        msg_tlast,
  output logic [4:0]  msg_tuser,
  output logic        msg_tvalid,
  input  logic        msg_tready
);

  logic [69:0] head;
  logic [3:0]  beat_count;
  logic [2:0]  status_head;
  logic [2:0]  status_count;
  logic        head_last;
  logic        take;

  tpr_row_fifo #(
    .WIDTH (70),
    .DEPTH (7)
  ) u_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (beat_valid),
    .push_data ({beat_port, beat_last, beat_tail, beat_data}),
    .pop       (take),
    .head_data (head),
    .count     (beat_count)
  );

  tpr_row_fifo #(
    .WIDTH (3),
    .DEPTH (4)
  ) u_status (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (status_valid),
    .push_data (status),
    .pop       (take && head_last),
    .head_data (status_head),
    .count     (status_count)
  );

  assign head_last = head[67];
  assign take = (!msg_tvalid || msg_tready) && beat_count != 4'd0 && (!head_last || status_count != 3'd0);
  assign beat_taken = take;
  assign message_taken = take && head_last;

  // Output registers
  logic       out_clk;
  logic [7:0] keep;

  always_comb begin
    keep = 8'hFF;
    if (head_last) begin
      for (int b = 0; b < 8; b++) begin
        keep[b] = 3'(b) <= head[66:64];
      end
    end
  end

  tpr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    msg_tdata <= head[63:0];
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_tkeep <= '0;
      msg_tlast <= 1'b0;
      msg_tuser <= '0;
    end else begin
      msg_tkeep <= keep;
      msg_tlast <= head_last;
      msg_tuser <= {head_last ? status_head : 3'd0, head[69:68]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msg_tvalid <= 1'b0;
    end else if (take) begin
      msg_tvalid <= 1'b1;
    end else if (msg_tready) begin
      msg_tvalid <= 1'b0;
    end
  end

endmodule
