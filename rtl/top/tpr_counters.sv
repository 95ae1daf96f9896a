// Event counters of the ports and of the E2E statuses.
// Each group of counters shares one adder. An event first registers the selected
// counter and a one-hot enable, and the sum is written one or two cycles later, and a
// read until then returns the old value. When one counter counts in successive cycles
// its selection takes the newer value still in flight instead of the stale one.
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

  // Record events
  // The 52 port counters load the sum from a register, because the sum reaches 1,664
  // flops. An event therefore takes three steps (select, add, write), and a counter
  // that is selected while its last event is still in the add or write step takes
  // that newer value instead.
  logic [55:0] event_hit;
  logic [55:0] event_add;
  logic [55:0] event_enable;
  logic [31:0] event_base;
  logic [31:0] event_sum;
  logic [31:0] event_value;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 14; c++) begin
        event_hit[14 * p + c] = c != FLUSHED && event_valid && event_port == 2'(p) && event_code == 4'(c);
      end
    end
  end

  assign event_sum = event_base + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_add <= '0;
      event_enable <= '0;
    end else begin
      event_add <= event_hit;
      event_enable <= event_add;
    end
  end

  always_ff @(posedge clk) begin
    logic [31:0] selected;
    selected = '0;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 14; c++) begin
        if (event_hit[14 * p + c]) begin
          selected = selected | port_count[p][c];
        end
      end
    end
    if ((event_hit & event_add) != '0) begin
      event_base <= event_sum;
    end else if ((event_hit & event_enable) != '0) begin
      event_base <= event_value;
    end else begin
      event_base <= selected;
    end
    event_value <= event_sum;
  end

  // Flush counts
  logic [3:0]  flushed_hit;
  logic [3:0]  flushed_enable;
  logic [31:0] flushed_base;
  logic [6:0]  flushed_add;
  logic [31:0] flushed_sum;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      flushed_hit[p] = flushed_valid && flushed_port == 2'(p);
    end
  end

  assign flushed_sum = flushed_base + {25'd0, flushed_add};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushed_enable <= '0;
    end else begin
      flushed_enable <= flushed_hit;
    end
  end

  always_ff @(posedge clk) begin
    logic [31:0] selected;
    selected = '0;
    for (int p = 0; p < 4; p++) begin
      if (flushed_hit[p]) begin
        selected = selected | port_count[p][FLUSHED];
      end
    end
    flushed_add <= flushed_count;
    if ((flushed_hit & flushed_enable) != '0) begin
      flushed_base <= flushed_sum;
    end else begin
      flushed_base <= selected;
    end
  end

  // E2E statuses
  logic [4:0]  status_hit;
  logic [4:0]  status_enable;
  logic [31:0] status_base;
  logic [31:0] status_sum;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      status_hit[s] = status_valid && status == 3'(s);
    end
  end

  assign status_sum = status_base + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_enable <= '0;
    end else begin
      status_enable <= status_hit;
    end
  end

  always_ff @(posedge clk) begin
    logic [31:0] selected;
    selected = '0;
    for (int s = 0; s < 5; s++) begin
      if (status_hit[s]) begin
        selected = selected | e2e_count[s];
      end
    end
    if ((status_hit & status_enable) != '0) begin
      status_base <= status_sum;
    end else begin
      status_base <= selected;
    end
  end

  // Port counters
  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar c = 0; c < 14; c++) begin : g_count
      logic enable;
      logic count_clk;

      if (c == FLUSHED) begin : g_flushed
        assign enable = flushed_enable[p];
      end else begin : g_event
        assign enable = event_enable[14 * p + c];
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
          value <= c == FLUSHED ? flushed_sum : event_value;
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
      .enable    (status_enable[s]),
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
