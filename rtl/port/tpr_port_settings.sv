// Port settings crossing: PORT_CFG held bus qualified by a synchronized toggle
module tpr_port_settings (
  input  logic        clk_port,
  input  logic        port_rst_n,
  input  logic        session_active,
  input  logic [31:0] pcfg_data,
  input  logic        pcfg_toggle,
  output logic [31:0] settings
);

  logic toggle_sync;
  logic toggle_seen;
  logic load;

  tpr_sync u_toggle_sync (
    .clk   (clk_port),
    .rst_n (port_rst_n),
    .d     (pcfg_toggle),
    .q     (toggle_sync)
  );

  // The register follows the bus on every edge while the session logic is in reset, so a
  // value written while the port was stopped is in force when it wakes. A toggle seen after
  // that reloads the register with a settled value.
  assign load = !session_active | (toggle_sync != toggle_seen);

  always_ff @(posedge clk_port or negedge port_rst_n) begin
    if (!port_rst_n) begin
      toggle_seen <= 1'b0;
      settings <= 32'h771A_1C81;
    end else begin
      toggle_seen <= toggle_sync;
      if (load) begin
        settings <= pcfg_data;
      end
    end
  end

endmodule
