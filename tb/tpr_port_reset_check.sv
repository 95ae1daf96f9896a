// Session reset against the write FIFO and credit pointers, bound into every tpr_port
`timescale 1ns / 1ps

module tpr_port_reset_check (
  input logic       clk_port,
  input logic       test_mode,
  input logic       session_rst_n,
  input logic       fifo_write,
  input logic       credit_pop,
  input logic [1:0] item_step
);

  int reset_cycles = 0;
  int item_cycles = 0;
  int failures = 0;

  // Sampled at the edge that ends each cycle, so the first cycle checked is
  // the one right after the session reset falls, when a late asynchronous
  // clear would still leave the old state running. Only the LIST records of
  // an item that started before the reset may be written then.
  property quiet_in_session_reset;
    @(posedge clk_port) disable iff (test_mode)
      !session_rst_n |-> !credit_pop && (!fifo_write || item_step != 2'd0);
  endproperty

  assert property (quiet_in_session_reset)
  else begin
    failures++;
    $error("%m: write %0d, credit pop %0d, item step %0d while the session reset is asserted",
           $sampled(fifo_write), $sampled(credit_pop), $sampled(item_step));
  end

  always @(posedge clk_port) begin
    if (!test_mode && !session_rst_n) begin
      reset_cycles++;
      if (item_step != 2'd0) item_cycles++;
    end
  end

  final begin
    $display("RESET CHECK %m: %0d port cycles in session reset, %0d with LIST records, %0d failures",
             reset_cycles, item_cycles, failures);
  end

endmodule

bind tpr_port tpr_port_reset_check u_reset_check (
  .clk_port      (clk_port),
  .test_mode     (test_mode),
  .session_rst_n (u_reset.session_rst_n),
  .fifo_write    (u_session.fifo_write),
  .credit_pop    (u_session.credit_pop),
  .item_step     (u_session.item_step)
);
