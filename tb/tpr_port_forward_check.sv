// Bitmap forwarding against the sequencer's schedule, bound into every bitmap engine
`timescale 1ns / 1ps

module tpr_port_forward_check (
  input logic       clk_port,
  input logic       rst_n,
  input logic       check_start,
  input logic       commit_start,
  input logic       issue,
  input logic       committing,
  input logic [5:0] context_q,
  input logic [1:0] next_row,
  input logic [5:0] s1_context,
  input logic [1:0] s1_row,
  input logic       s1_forward
);

  // The data register takes the merged word instead of the bank output only
  // for a read issued in the cycle after a commit read of the same row. The
  // sequencer starts no command within eight cycles of a commit's start
  // (COMMIT, then at least seven DRAIN cycles before IDLE), and a commit's
  // last read comes at most six cycles after its start, so the select must
  // never rise (Port partition, section Offset check and bitmap).
  int commits = 0;
  int checks = 0;
  int forwards = 0;
  int failures = 0;
  longint cycle = 0;
  longint last_commit_start = -1;
  longint commit_read [256];
  int closest_start = 1 << 30;
  int closest_read = 1 << 30;

  initial begin
    for (int row = 0; row < 256; row++) commit_read[row] = -1;
  end

  property no_forward;
    @(posedge clk_port) disable iff (!rst_n)
      !s1_forward;
  endproperty

  assert property (no_forward)
  else begin
    failures++;
    $error("%m: bitmap read of context %0d row %0d forwarded from the commit write in flight",
           $sampled(s1_context), $sampled(s1_row));
  end

  // Closest approach: command starts after a commit's start, and reads of a
  // row after a commit read of the same row (1 is the forwarding case).
  always @(posedge clk_port) begin
    if (!rst_n) begin
      last_commit_start = -1;
      for (int row = 0; row < 256; row++) commit_read[row] = -1;
    end else begin
      cycle++;
      if (s1_forward) forwards++;
      if ((check_start || commit_start) && last_commit_start >= 0 && cycle - last_commit_start < closest_start)
        closest_start = int'(cycle - last_commit_start);
      if (check_start) checks++;
      if (commit_start) begin
        commits++;
        last_commit_start = cycle;
      end
      if (issue && commit_read[{context_q, next_row}] >= 0 && cycle - commit_read[{context_q, next_row}] < closest_read)
        closest_read = int'(cycle - commit_read[{context_q, next_row}]);
      if (issue && committing) commit_read[{context_q, next_row}] = cycle;
    end
  end

  final begin
    $display("FORWARD CHECK %m: %0d commits, %0d checks, %0d forwards, closest start %0d, closest read %0d cycles after a commit, %0d failures",
             commits, checks, forwards, closest_start, closest_read, failures);
  end

endmodule

bind tpr_port_bitmap tpr_port_forward_check u_forward_check (
  .clk_port     (clk_port),
  .rst_n        (rst_n),
  .check_start  (check_start),
  .commit_start (commit_start),
  .issue        (issue),
  .committing   (committing),
  .context_q    (context_q),
  .next_row     (next_row),
  .s1_context   (s1_context),
  .s1_row       (s1_row),
  .s1_forward   (s1_forward)
);
