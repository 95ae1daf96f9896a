// Port settings crossing: PORT_CFG held bus qualified by a synchronized toggle
//
// While flop 2 of the request chain is set, the register loads the bus on every edge, so a
// value written while the port was stopped or in reset is in force when it wakes. Flop 2
// clears two edges before the session logic is released, and from then on only a change of
// the synchronized toggle loads the bus, so a sample taken while the bus moves is replaced by
// edge 5 and the walker's first frame sees one whole value.
module tpr_port_settings (
  input  logic        clk_port,
  input  logic        request_sync_n,
  input  logic [31:0] pcfg_data,
  input  logic        pcfg_toggle,
  output logic [31:0] settings
);

  logic toggle_sync;
  logic toggle_seen;
  logic qualified;
  logic load;

  // These flops have no reset. rst_n sets flop 2, so they follow the bus and the toggle
  // through any reset, and a reset value of the toggle could only fake a change after release.
  tpr_sync u_toggle_sync (
    .clk   (clk_port),
    .rst_n (1'b1),
    .d     (pcfg_toggle),
    .q     (toggle_sync)
  );

  // qualified lags flop 2 by one edge, so edge 3 after a release loads nothing. A toggle change
  // seen there was captured at edge 1 and its value is already in the edge-2 sample, while the
  // bus may by then be moving for a later write. In normal operation it also keeps the
  // asynchronous set of flop 2 out of the load enable.
  assign load = qualified ? toggle_sync != toggle_seen : !request_sync_n;

  always_ff @(posedge clk_port) begin
    toggle_seen <= toggle_sync;
    qualified <= request_sync_n;
    if (load) begin
      settings <= pcfg_data;
    end
  end

endmodule
