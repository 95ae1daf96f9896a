// Reset synchronizer: asserts asynchronously, releases on the second edge
module tpr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      sync_rst_n <= stage1;
    end
  end

endmodule
