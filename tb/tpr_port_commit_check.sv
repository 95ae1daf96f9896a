// Registered completion against the live one at COMMIT, bound into every session
`timescale 1ns / 1ps

module tpr_port_commit_check (
  input logic clk_port,
  input logic rst_n,
  input logic commit,
  input logic registered,
  input logic live
);

  int commits = 0;
  int failures = 0;

  // COMMIT takes completion from a register loaded a cycle earlier, which is
  // only right while its terms stay put from that cycle on.
  property complete_held;
    @(posedge clk_port) disable iff (!rst_n)
      commit |-> registered == live;
  endproperty

  assert property (complete_held)
  else begin
    failures++;
    $error("%m: registered completion %0d, live %0d at COMMIT", $sampled(registered), $sampled(live));
  end

  always @(posedge clk_port) begin
    if (rst_n && commit) commits++;
  end

  final begin
    $display("COMMIT CHECK %m: %0d commits, %0d failures", commits, failures);
  end

endmodule

bind tpr_port_session tpr_port_commit_check u_commit_check (
  .clk_port   (clk_port),
  .rst_n      (rst_n),
  .commit     (state == COMMIT),
  .registered (commit_complete),
  .live       (complete)
);
