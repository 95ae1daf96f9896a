// Bitmap bank with its row-valid flops and the read-merge-write engine
//
// A check reads every row that the segment touches and reports whether one of its units is
// already set. A commit reads the same rows again and writes each back with the segment's
// units merged in: read, register of the read data, then one cycle from that register through
// the merge into the bank's write data. Reads stop in the cycles the bank writes, so rows go
// in pairs (read, read, write, write). A read issued while a write of its own row is still in
// flight takes the merged word of that write instead of the bank output.
module tpr_port_bitmap #(
  parameter int CONTEXTS = 64
) (
  input  logic       clk_port,
  input  logic       rst_n,
  input  logic       check_start,
  input  logic       commit_start,
  input  logic [5:0] context_index,
  input  logic [8:0] unit_start,
  input  logic [8:0] unit_end,
  input  logic       clear_enable,
  input  logic [5:0] clear_index,
  output logic       busy,
  output logic       check_done,
  output logic       overlap
);

  logic active;
  logic committing;
  logic [5:0] context_q;
  logic [1:0] next_row;
  logic [1:0] first_row;
  logic [1:0] last_row;
  logic [5:0] first_low;
  logic [5:0] last_high;
  logic [8:0] unit_last;

  logic write_now;
  logic issue;
  logic issue_last;
  logic [5:0] issue_low;
  logic [5:0] issue_high;

  logic s1_valid;
  logic s1_commit;
  logic s1_last;
  logic s1_forward;
  logic [1:0] s1_row;
  logic [5:0] s1_context;
  logic [5:0] s1_low;
  logic [5:0] s1_high;

  logic s2_valid;
  logic s2_commit;
  logic s2_last;
  logic s2_row_valid;
  logic [1:0] s2_row;
  logic [5:0] s2_context;
  logic [5:0] s2_low;
  logic [5:0] s2_high;
  logic [63:0] s2_data;

  logic row_valid;
  logic [63:0] word;
  logic [63:0] mask;
  logic [63:0] merged;
  logic row_hit;
  logic overlap_seen;

  logic [7:0] ram_address;
  logic [63:0] ram_rdata;

  assign unit_last = unit_end - 9'd1;

  // command registers
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      committing <= 1'b0;
      context_q <= '0;
      next_row <= '0;
      first_row <= '0;
      last_row <= '0;
      first_low <= '0;
      last_high <= '0;
    end else if (check_start || commit_start) begin
      active <= 1'b1;
      committing <= commit_start;
      context_q <= context_index;
      next_row <= unit_start[7:6];
      first_row <= unit_start[7:6];
      last_row <= unit_last[7:6];
      first_low <= unit_start[5:0];
      last_high <= unit_last[5:0];
    end else if (issue) begin
      active <= !issue_last;
      next_row <= next_row + 2'd1;
    end
  end

  // issue, held off while the bank writes
  assign write_now = s2_valid && s2_commit;
  assign issue = active && !write_now;
  assign issue_last = next_row == last_row;
  assign issue_low = next_row == first_row ? first_low : 6'd0;
  assign issue_high = issue_last ? last_high : 6'd63;

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_commit <= 1'b0;
      s1_last <= 1'b0;
      s1_forward <= 1'b0;
      s1_row <= '0;
      s1_context <= '0;
      s1_low <= '0;
      s1_high <= '0;
    end else begin
      s1_valid <= issue;
      s1_commit <= committing;
      s1_last <= issue_last;
      s1_forward <= issue && s1_valid && s1_commit && s1_row == next_row && s1_context == context_q;
      s1_row <= next_row;
      s1_context <= context_q;
      s1_low <= issue_low;
      s1_high <= issue_high;
    end
  end

  // registered read data, or the merged word of a write in flight
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_commit <= 1'b0;
      s2_last <= 1'b0;
      s2_row_valid <= 1'b0;
      s2_row <= '0;
      s2_context <= '0;
      s2_low <= '0;
      s2_high <= '0;
      s2_data <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_commit <= s1_commit;
      s2_last <= s1_last;
      s2_row_valid <= row_valid || s1_forward;
      s2_row <= s1_row;
      s2_context <= s1_context;
      s2_low <= s1_low;
      s2_high <= s1_high;
      s2_data <= s1_forward ? merged : ram_rdata;
    end
  end

  // merge
  assign word = s2_row_valid ? s2_data : 64'd0;

  // Thermometer decode in two levels of eight to keep the mask shallow
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      mask[b] = ((3'(b / 8) > s2_low[5:3]) || (3'(b / 8) == s2_low[5:3] && 3'(b % 8) >= s2_low[2:0]))
             && ((3'(b / 8) < s2_high[5:3]) || (3'(b / 8) == s2_high[5:3] && 3'(b % 8) <= s2_high[2:0]));
    end
  end

  assign merged = word | mask;
  assign row_hit = |(word & mask);

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      overlap_seen <= 1'b0;
    end else if (check_start) begin
      overlap_seen <= 1'b0;
    end else if (s2_valid && !s2_commit) begin
      overlap_seen <= overlap_seen || row_hit;
    end
  end

  assign check_done = s2_valid && !s2_commit && s2_last;
  assign overlap = overlap_seen || row_hit;
  assign busy = active;

  // bank and row-valid flops
  assign ram_address = write_now ? {s2_context, s2_row} : {context_q, next_row};

  tpr_ram_256x64 u_bank (
    .clk    (clk_port),
    .enable (issue || write_now),
    .write  (write_now),
    .addr   (ram_address),
    .wdata  (merged),
    .wmask  ({64{1'b1}}),
    .rdata  (ram_rdata)
  );

  tpr_port_row_valid #(
    .CONTEXTS (CONTEXTS)
  ) u_row_valid (
    .clk_port     (clk_port),
    .rst_n        (rst_n),
    .set_enable   (write_now),
    .set_row      ({s2_context, s2_row}),
    .clear_enable (clear_enable),
    .clear_index  (clear_index),
    .read_row     ({s1_context, s1_row}),
    .read_valid   (row_valid),
    .group_index  (6'd0),
    .group_valid  ()
  );

endmodule
