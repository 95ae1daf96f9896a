// 2:1 word select, kit cells
// Kept as cells so that synthesis cannot merge it into a wider select and
// move it away from the wires it is meant to narrow.
module tpr_word_select (
  input  logic        select,
  input  logic [63:0] first,
  input  logic [63:0] second,
  output logic [63:0] data
);

  for (genvar i = 0; i < 64; i++) begin : g_bit
    sg13g2_mux2_1 u_cell (
      .A0(first[i]),
      .A1(second[i]),
      .S (select),
      .X (data[i])
    );
  end

endmodule
