// Event counters of the ports and of the E2E statuses.
// At most one record event arrives per cycle, so the port counters share one
// incrementer. The flushed-session counters have their own adder because a flush can
// come in the same cycle as another port's record event.
module tpr_counters (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          event_valid,
  input  logic [1:0]    event_port,
  input  logic [3:0]    event_code,

  input  logic          flushed_valid,
  input  logic [1:0]    flushed_port,
  input  logic [6:0]    flushed_count,

  input  logic          status_valid,
  input  logic [2:0]    status,

  output logic [1791:0] port_count_flat,
  output logic [159:0]  e2e_count_flat
);

  localparam int FLUSHED = 10;

  logic [31:0] port_count [4][14];
  logic [31:0] e2e_count [5];
  logic [31:0] event_sum;
  logic [31:0] flushed_sum;
  logic [31:0] status_sum;

  // Shared adders
  always_comb begin
    logic [31:0] selected;
    selected = '0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 14; c++) begin
        if (c != FLUSHED && event_port == 2'(p) && event_code == 4'(c)) begin
          selected = selected | port_count[p][c];
        end
      end
    end
    event_sum = selected + 32'd1;
  end

  always_comb begin
    logic [31:0] selected;
    selected = '0;
    for (int p = 0; p < 4; p++) begin
      if (flushed_port == 2'(p)) begin
        selected = selected | port_count[p][FLUSHED];
      end
    end
    flushed_sum = selected + {25'd0, flushed_count};
  end

  always_comb begin
    logic [31:0] selected;
    selected = '0;
    for (int s = 0; s < 5; s++) begin
      if (status == 3'(s)) begin
        selected = selected | e2e_count[s];
      end
    end
    status_sum = selected + 32'd1;
  end

  // Port counters
  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar c = 0; c < 14; c++) begin : g_count
      logic enable;
      logic count_clk;

      if (c == FLUSHED) begin : g_flushed
        assign enable = flushed_valid && flushed_port == 2'(p);
      end else begin : g_event
        assign enable = event_valid && event_port == 2'(p) && event_code == 4'(c);
      end

      tpr_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
      );

      logic [31:0] value;

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= c == FLUSHED ? flushed_sum : event_sum;
        end
      end

      assign port_count[p][c] = value;

      assign port_count_flat[32 * (14 * p + c) +: 32] = port_count[p][c];
    end
  end

  // E2E counters
  for (genvar s = 0; s < 5; s++) begin : g_e2e
    logic count_clk;

    tpr_clock_gate u_gate (
      .clk       (clk),
      .enable    (status_valid && status == 3'(s)),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    logic [31:0] value;

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= status_sum;
      end
    end

    assign e2e_count[s] = value;

    assign e2e_count_flat[32 * s +: 32] = e2e_count[s];
  end

endmodule
