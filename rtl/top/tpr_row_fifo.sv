// First-in first-out store with one clock gate per row
module tpr_row_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] rows [DEPTH];
  logic [PW-1:0]    head;
  logic [PW-1:0]    tail;

  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic row_clk;

    tpr_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && tail == PW'(r)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [WIDTH-1:0] row;

    always_ff @(posedge row_clk) begin
      row <= push_data;
    end

    assign rows[r] = row;
  end

  assign head_data = rows[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail == PW'(DEPTH - 1) ? '0 : tail + PW'(1);
      end
      if (pop) begin
        head <= head == PW'(DEPTH - 1) ? '0 : head + PW'(1);
      end
      count <= count + (PW + 1)'(push) - (PW + 1)'(pop);
    end
  end

endmodule
