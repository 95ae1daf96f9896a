// Lookup tag CAM, one flop entry per context behind its own clock gate
//
// A compare registers the hit, the matching entry and the lowest free entry. The port never
// stores a lookup tag twice, so at most one entry matches and the index is a plain OR of the
// match lines.
module tpr_port_cam #(
  parameter int CONTEXTS = 64
) (
  input  logic                clk_port,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                compare,
  input  logic [31:0]         key,
  input  logic                write_enable,
  input  logic [5:0]          write_index,
  input  logic                write_valid,
  input  logic [31:0]         write_tag,
  output logic                hit,
  output logic [5:0]          hit_index,
  output logic                free_any,
  output logic [5:0]          free_index,
  output logic [CONTEXTS-1:0] valid
);

  logic [CONTEXTS-1:0] entry_clock;
  logic [CONTEXTS-1:0] match;
  logic [5:0] match_index;
  logic [5:0] lowest_free;

  // entries
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_entry
    tpr_clock_gate u_gate (
      .clk       (clk_port),
      .enable    (write_enable && write_index == 6'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    logic entry_valid;
    logic [31:0] entry_tag;

    always_ff @(posedge entry_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= write_valid;
      end
    end

    always_ff @(posedge entry_clock[i]) begin
      entry_tag <= write_tag;
    end

    assign valid[i] = entry_valid;
    assign match[i] = entry_valid && entry_tag == key;
  end

  // encoders
  always_comb begin
    match_index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (match[i]) begin
        match_index = match_index | 6'(i);
      end
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        lowest_free = 6'(i);
      end
    end
  end

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
      hit_index <= '0;
      free_any <= 1'b0;
      free_index <= '0;
    end else if (compare) begin
      hit <= |match;
      hit_index <= match_index;
      free_any <= !(&valid);
      free_index <= lowest_free;
    end
  end

endmodule
