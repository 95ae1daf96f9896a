// Readout: reads queued messages from the pool in order, one beat per cycle.
// A message starts at its head block and follows the next pointers, and each block
// turns READING on its first read and FREE on its last. Reads stop while the beat FIFO
// could overflow or four messages wait for their status. A last beat waits three cycles
// after the previous one, which keeps one message at a time in the E2E finish stages.
module tpr_readout #(
  parameter int SLOTS = 7
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [21:0] queue_head,
  input  logic [7:0]  queue_count,
  output logic        queue_pop,

  output logic [6:0]  next_block,
  input  logic [6:0]  next_of,

  output logic        read_valid,
  output logic [11:0] read_addr,
  output logic [7:0]  read_meta,
  input  logic        read_blocked,
  output logic        read_fire,

  output logic        table_update,
  output logic        table_free,
  output logic [6:0]  table_block,

  input  logic        beat_taken,
  input  logic        message_taken
);

  localparam int MESSAGES = 4;

  logic        active;
  logic [1:0]  port;
  logic [2:0]  tail_bytes;
  logic [9:0]  beats_left;
  logic [6:0]  block;
  logic [4:0]  word;
  logic [1:0]  beat_number;
  logic        read_block_start;
  logic        read_block_end;
  logic [3:0]  slots;
  logic [2:0]  messages;
  logic [1:0]  spacing;
  logic        start;
  logic        issue;
  logic        issue_last;

  // Message start
  assign start = !active && queue_count != 8'd0 && messages != 3'(MESSAGES);
  assign queue_pop = start;

  // Beat issue
  assign read_fire = read_valid && !read_blocked && !(read_meta[5] && spacing != 2'd0);
  assign issue = active && (!read_valid || read_fire) && slots != 4'(SLOTS);
  assign issue_last = beats_left == 10'd1;
  assign next_block = block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_valid <= 1'b0;
      slots <= '0;
      messages <= '0;
      spacing <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (issue && issue_last) begin
        active <= 1'b0;
      end
      if (issue) begin
        read_valid <= 1'b1;
      end else if (read_fire) begin
        read_valid <= 1'b0;
      end
      slots <= slots + 4'(issue) - 4'(beat_taken);
      messages <= messages + 3'(start) - 3'(message_taken);
      if (read_fire && read_meta[5]) begin
        spacing <= 2'd2;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      port <= queue_head[21:20];
      block <= queue_head[19:13];
      tail_bytes <= queue_head[2:0];
      beats_left <= 10'(({1'b0, queue_head[12:0]} + 14'd7) >> 3);
      word <= '0;
      beat_number <= '0;
    end
    if (issue) begin
      beats_left <= beats_left - 10'd1;
      word <= word + 5'd1;
      if (word == 5'd31) begin
        block <= next_of;
      end
      if (beat_number != 2'd2) begin
        beat_number <= beat_number + 2'd1;
      end
      read_addr <= {block, word};
      read_meta <= {port, issue_last, beat_number == 2'd1, beat_number == 2'd0, issue_last ? tail_bytes - 3'd1 : 3'd7};
      read_block_start <= word == 5'd0;
      read_block_end <= word == 5'd31 || issue_last;
    end
  end

  // Block table port
  assign table_update = read_fire && (read_block_start || read_block_end);
  assign table_free = read_block_end;
  assign table_block = read_addr[11:5];

endmodule
