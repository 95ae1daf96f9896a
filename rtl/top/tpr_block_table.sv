// Block table: the owner state and next pointer of every pool block.
// An entry is a kind and a tag. CREDIT, FILLING and LISTED carry the port in the tag,
// and kind 0 is FREE, QUEUED or READING by its tag. The record engine, the credit
// feeder and the readout each change at most one block per cycle and never the same
// one, while a sweep changes every FILLING or LISTED block of one port.
module tpr_block_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [6:0] stay_block,
  output logic [3:0] stay_state,
  input  logic [6:0] move_block,
  output logic [3:0] move_state,

  input  logic [6:0] record_block,
  input  logic       record_update,
  input  logic [3:0] record_new_state,

  input  logic       sweep_valid,
  input  logic [1:0] sweep_port,
  input  logic       sweep_filling,
  input  logic       sweep_queue,

  input  logic       read_update,
  input  logic       read_free,
  input  logic [6:0] read_block,

  input  logic       link_valid,
  input  logic [6:0] link_from,
  input  logic [6:0] link_to,
  input  logic [6:0] next_block,
  output logic [6:0] next_of,

  input  logic       credit_take,
  input  logic [1:0] credit_port,
  output logic       credit_ready,
  output logic [6:0] credit_block
);

  localparam logic [1:0] KIND_CREDIT = 2'd1;
  localparam logic [1:0] KIND_FILLING = 2'd2;
  localparam logic [1:0] KIND_LISTED = 2'd3;
  localparam logic [3:0] STATE_FREE = 4'b0000;
  localparam logic [3:0] STATE_QUEUED = 4'b0010;
  localparam logic [3:0] STATE_READING = 4'b0011;

  logic [3:0]   state [128];
  logic [3:0]   state_after [128];
  logic [6:0]   next [128];
  logic [127:0] free_now;
  logic [127:0] free_q;
  logic [127:0] pick;
  logic [127:0] record_hit;
  logic [127:0] read_hit;
  logic [127:0] link_hit;

  // Read ports
  // The record engine's reads return the state after this edge without the credit,
  // so that it has to forward only its own decision and the credit behind the 128:1
  // select. The credit is left out because the feeder's pick is late in the cycle.
  assign stay_state = state_after[stay_block];
  assign move_state = state_after[move_block];
  assign next_of = next[next_block];

  // Lowest free block, in groups of eight
  logic [15:0]  group_any;
  logic [15:0]  group_first;
  logic [127:0] within_first;
  logic [3:0]   group_index;
  logic [2:0]   within_index [16];

  always_comb begin
    logic lower;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_q[8 * g +: 8];
      lower = 1'b0;
      within_index[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (free_q[8 * g + b]) begin
          within_index[g] = 3'(b);
        end
      end
      for (int b = 0; b < 8; b++) begin
        within_first[8 * g + b] = free_q[8 * g + b] && !lower;
        lower = lower || free_q[8 * g + b];
      end
    end
  end

  always_comb begin
    logic lower;
    lower = 1'b0;
    group_index = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group_index = 4'(g);
      end
    end
    for (int g = 0; g < 16; g++) begin
      group_first[g] = group_any[g] && !lower;
      lower = lower || group_any[g];
    end
  end

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      pick[i] = within_first[i] && group_first[i / 8];
      free_now[i] = state[i] == STATE_FREE;
    end
  end

  assign credit_ready = |group_any;
  assign credit_block = {group_index, within_index[group_index]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= '0;
    end else begin
      free_q <= free_now & ~(pick & {128{credit_take}});
    end
  end

  // Entries
  for (genvar i = 0; i < 128; i++) begin : g_entry
    logic feed_hit;
    logic sweep_hit;
    logic change;
    logic entry_clk;
    logic next_clk;
    logic [3:0] entry_state;
    logic [3:0] entry_new;
    logic [3:0] entry_written;
    logic       written;
    logic [6:0] entry_next;

    localparam logic [6:0] INDEX = 7'(i);

    assign record_hit[i] = record_update && record_block == INDEX;
    assign read_hit[i] = read_update && read_block == INDEX;
    assign link_hit[i] = link_valid && link_from == INDEX;
    assign feed_hit = credit_take && pick[i];
    assign sweep_hit = sweep_valid && entry_state[1:0] == sweep_port && (entry_state[3:2] == KIND_LISTED || (sweep_filling && entry_state[3:2] == KIND_FILLING));
    assign change = feed_hit || record_hit[i] || read_hit[i] || sweep_hit;

    tpr_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (change),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_comb begin
      if (feed_hit) begin
        entry_new = {KIND_CREDIT, credit_port};
      end else if (record_hit[i]) begin
        entry_new = record_new_state;
      end else if (read_hit[i]) begin
        entry_new = read_free ? STATE_FREE : STATE_READING;
      end else begin
        entry_new = sweep_queue ? STATE_QUEUED : STATE_FREE;
      end
    end

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_state <= STATE_FREE;
      end else begin
        entry_state <= entry_new;
      end
    end

    // state after the edge, credit aside
    assign written = record_hit[i] || read_hit[i] || sweep_hit;

    always_comb begin
      if (record_hit[i]) begin
        entry_written = record_new_state;
      end else if (read_hit[i]) begin
        entry_written = read_free ? STATE_FREE : STATE_READING;
      end else begin
        entry_written = sweep_queue ? STATE_QUEUED : STATE_FREE;
      end
    end

    assign state_after[i] = written ? entry_written : entry_state;

    tpr_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (link_hit[i]),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    always_ff @(posedge next_clk) begin
      entry_next <= link_to;
    end

    assign state[i] = entry_state;
    assign next[i] = entry_next;
  end

endmodule
