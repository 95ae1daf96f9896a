// Buffer pool: eight 512 x 64 banks with the write port, the read port and the read
// data path. A write and a read of one bank in one cycle make the write, and the read
// is reported blocked so that the readout retries it. Read data is registered beside
// its bank, selected 4:1 within each bank group (2:1 in each bank column, then 2:1)
// and registered, then selected 2:1 into the beat register.
module tpr_pool (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [11:0] write_addr,
  input  logic [63:0] write_data,

  input  logic        read_valid,
  input  logic [11:0] read_addr,
  input  logic [7:0]  read_meta,
  output logic        read_blocked,
  input  logic        read_fire,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [7:0]  beat_meta
);

  logic [63:0] bank_rdata [8];
  logic [63:0] bank_q [8];
  logic [63:0] group_q [2];

  assign read_blocked = read_valid && write_valid && write_addr[2:0] == read_addr[2:0];

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_valid && write_addr[2:0] == 3'(b);
    assign bank_read = read_fire && read_addr[2:0] == 3'(b);

    tpr_ram_512x64 u_ram (
      .clk   (clk),
      .enable(bank_write || bank_read),
      .write (bank_write),
      .addr  (bank_write ? write_addr[11:3] : read_addr[11:3]),
      .wdata (write_data),
      .wmask ({64{1'b1}}),
      .rdata (bank_rdata[b])
    );
  end

  // Read pipeline tags
  logic       tag1_valid;
  logic [2:0] tag1_bank;
  logic [7:0] tag1_meta;
  logic       tag2_valid;
  logic [2:0] tag2_bank;
  logic [7:0] tag2_meta;
  logic       tag3_valid;
  logic       tag3_group;
  logic [7:0] tag3_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      tag1_valid <= read_fire;
      tag2_valid <= tag1_valid;
      tag3_valid <= tag2_valid;
      beat_valid <= tag3_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_bank <= read_addr[2:0];
    tag1_meta <= read_meta;
    tag2_bank <= tag1_bank;
    tag2_meta <= tag1_meta;
    tag3_group <= tag2_bank[2];
    tag3_meta <= tag2_meta;
    beat_meta <= tag3_meta;
  end

  // Bank read registers
  for (genvar b = 0; b < 8; b++) begin : g_bank_q
    logic bank_clk;

    tpr_clock_gate u_gate (
      .clk       (clk),
      .enable    (tag1_valid && tag1_bank == 3'(b)),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    logic [63:0] data;

    always_ff @(posedge bank_clk) begin
      data <= bank_rdata[b];
    end

    assign bank_q[b] = data;
  end

  // Group select
  // A group's four banks stand two in each bank column, so each column's pair
  // is selected first, inside that column's part of the pin channel. Only 64
  // bits then leave each part of the channel (run T6 overflowed at the mouths
  // with all 128).
  for (genvar g = 0; g < 2; g++) begin : g_group
    logic group_clk;
    logic [63:0] west_q;
    logic [63:0] east_q;

    tpr_word_select u_west (
      .select(tag2_bank[1]),
      .first (bank_q[4 * g]),
      .second(bank_q[4 * g + 2]),
      .data  (west_q)
    );

    tpr_word_select u_east (
      .select(tag2_bank[1]),
      .first (bank_q[4 * g + 1]),
      .second(bank_q[4 * g + 3]),
      .data  (east_q)
    );

    tpr_clock_gate u_gate (
      .clk       (clk),
      .enable    (tag2_valid && tag2_bank[2] == 1'(g)),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    logic [63:0] data;

    always_ff @(posedge group_clk) begin
      data <= tag2_bank[0] ? east_q : west_q;
    end

    assign group_q[g] = data;
  end

  // Beat register
  logic beat_clk;

  tpr_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (tag3_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= group_q[tag3_group];
  end

endmodule
