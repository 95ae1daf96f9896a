// Port resets: chip reset synchronizer and the port request chain
//
// A port request (link down or sleep) sets the first two flops of the chain asynchronously and
// reaches the session reset through two more plain flops, so the session logic enters and
// leaves reset just after a port edge. In test mode the chain and both resets follow rst_n,
// so scan shift sees every reset inactive.
module tpr_port_reset (
  input  logic clk_port,
  input  logic rst_n,
  input  logic link_up,
  input  logic sleep,
  input  logic test_mode,
  output logic port_rst_n,
  output logic session_rst_n,
  output logic session_active,
  output logic request_sync_n,
  output logic rx_enable
);

  logic chip_sync_n;
  logic request_n;
  logic chain3_n;
  logic chain4_n;

  tpr_reset_sync u_chip_sync (
    .clk        (clk_port),
    .rst_n      (rst_n),
    .sync_rst_n (chip_sync_n)
  );

  // request chain, flops 1 and 2
  assign request_n = rst_n & (test_mode | (link_up & !sleep));

  tpr_reset_sync u_request_sync (
    .clk        (clk_port),
    .rst_n      (request_n),
    .sync_rst_n (request_sync_n)
  );

  // request chain, flops 3 and 4
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      chain3_n <= 1'b0;
      chain4_n <= 1'b0;
    end else begin
      chain3_n <= request_sync_n;
      chain4_n <= chain3_n;
    end
  end

  assign port_rst_n = test_mode ? rst_n : chip_sync_n;
  assign session_rst_n = test_mode ? rst_n : chain4_n;
  assign session_active = chain4_n;

  // Flop 1 of the chain is never set without flop 2, so flops 2 to 4 cover all four.
  assign rx_enable = request_sync_n & chain3_n & chain4_n;

endmodule
