// Row-valid flops for one bank, four rows per context
module tpr_port_row_valid #(
  parameter int CONTEXTS = 64
) (
  input  logic       clk_port,
  input  logic       rst_n,
  input  logic       set_enable,
  input  logic [7:0] set_row,
  input  logic       clear_enable,
  input  logic [5:0] clear_index,
  input  logic [7:0] read_row,
  output logic       read_valid,
  input  logic [5:0] group_index,
  output logic       group_valid
);

  localparam int ROWS = 4 * CONTEXTS;

  logic [ROWS-1:0] valid;
  logic [255:0] valid_padded;

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < ROWS; i++) begin
        if (clear_enable && clear_index == 6'(i / 4)) begin
          valid[i] <= 1'b0;
        end else if (set_enable && set_row == 8'(i)) begin
          valid[i] <= 1'b1;
        end
      end
    end
  end

  assign valid_padded = 256'(valid);
  assign read_valid = valid_padded[read_row];
  assign group_valid = |valid_padded[{group_index, 2'b00} +: 4];

endmodule
