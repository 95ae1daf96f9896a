// Payload delay line, a fixed number of port cycles
module tpr_port_delay #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 10
) (
  input  logic             clk_port,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_word,
  output logic [WIDTH-1:0] out_word
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[0] <= in_word;
      for (int i = 1; i < DEPTH; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign out_word = stage[DEPTH-1];

endmodule
