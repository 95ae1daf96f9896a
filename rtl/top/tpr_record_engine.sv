// Record engine: acts on the record in the record stage.
// DATA and ALLOC are checked against the block table in one cycle. A LIST record stays
// in the stage for one cycle per field, turning a DESC's blocks LISTED and linking them
// in block-index order, or freeing a RELEASE's blocks. The second LIST of a DESC
// commits the message to the queue, or frees its blocks if a field was missing or
// foreign.
module tpr_record_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stage_valid,
  input  logic [1:0]  stage_port,
  input  logic [2:0]  stage_kind,
  input  logic [11:0] stage_addr,
  input  logic [63:0] stage_data,
  output logic        stage_done,

  input  logic [3:0]  port_requesting,
  input  logic [3:0]  port_pending,
  input  logic [3:0]  pst_down,

  output logic [6:0]  record_block,
  input  logic [3:0]  record_state,
  output logic        record_update,
  output logic [3:0]  record_new_state,

  output logic        sweep_valid,
  output logic [1:0]  sweep_port,
  output logic        sweep_filling,
  output logic        sweep_queue,

  output logic        link_valid,
  output logic [6:0]  link_from,
  output logic [6:0]  link_to,

  input  logic        queue_full,
  output logic        queue_push,
  output logic [21:0] queue_entry,

  output logic        write_valid,
  output logic [11:0] write_addr,
  output logic [63:0] write_data,

  output logic        event_valid,
  output logic [1:0]  event_port,
  output logic [3:0]  event_code,
  output logic        flushed_valid,
  output logic [1:0]  flushed_port,
  output logic [6:0]  flushed_count
);

  localparam logic [2:0] REC_DATA = 3'd1;
  localparam logic [2:0] REC_ALLOC = 3'd2;
  localparam logic [2:0] REC_DESC = 3'd3;
  localparam logic [2:0] REC_RELEASE = 3'd4;
  localparam logic [2:0] REC_EVENT = 3'd5;
  localparam logic [2:0] REC_RESTART = 3'd6;
  localparam logic [2:0] REC_LIST = 3'd7;

  localparam logic [1:0] KIND_CREDIT = 2'd1;
  localparam logic [1:0] KIND_FILLING = 2'd2;
  localparam logic [1:0] KIND_LISTED = 2'd3;
  localparam logic [3:0] STATE_FREE = 4'b0000;
  localparam logic [3:0] STATE_QUEUED = 4'b0010;

  localparam logic [3:0] COUNT_MESSAGES = 4'd0;
  localparam logic [3:0] COUNT_FOREIGN = 4'd11;
  localparam logic [3:0] COUNT_RESTARTS = 4'd13;

  logic [3:0]  dropping;
  logic [1:0]  item_stage [4];
  logic        item_desc [4];
  logic [5:0]  item_context [4];
  logic [12:0] item_length [4];
  logic [4:0]  item_need [4];
  logic [4:0]  item_count [4];
  logic        item_bad [4];
  logic [6:0]  item_head [4];
  logic [6:0]  item_prev [4];
  logic [63:0] open_context [4];

  logic [1:0]  port;
  logic        dropped;
  logic        is_data;
  logic        is_alloc;
  logic        is_event;
  logic        is_restart;
  logic        is_list;
  logic        starts_item;

  assign port = stage_port;
  assign dropped = dropping[port];
  assign is_data = stage_kind == REC_DATA;
  assign is_alloc = stage_kind == REC_ALLOC;
  assign is_event = stage_kind == REC_EVENT;
  assign is_restart = stage_kind == REC_RESTART;
  assign is_list = stage_kind == REC_LIST;
  assign starts_item = stage_kind == REC_DESC || stage_kind == REC_RELEASE;

  // LIST fields
  logic [2:0] field;
  logic [7:0] field_entry;
  logic [3:0] field_index;
  logic [7:0] field_valid;
  logic       more_valid;
  logic       in_list;
  logic       list_desc;
  logic       list_completes;
  logic       in_range;
  logic       field_last;

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      field_valid[f] = stage_data[8 * f + 7];
    end
    more_valid = (field_valid >> field) > 8'd1;
  end

  assign field_entry = stage_data[8 * field +: 8];
  assign field_index = {item_stage[port] == 2'd2, field};
  assign in_list = is_list && !dropped && item_stage[port] != 2'd0;
  assign list_desc = in_list && item_desc[port];
  assign list_completes = in_list && item_stage[port] == 2'd2;
  assign in_range = {1'b0, field_index} < item_need[port];

  // Block table lookup
  logic owns_filling;
  logic owns_credit;
  logic field_good;
  logic field_bad;
  logic release_foreign;
  logic bad_after;
  logic [4:0] count_after;
  logic commit_good;

  assign record_block = is_data ? stage_addr[11:5] : is_alloc ? stage_data[6:0] : field_entry[6:0];
  assign owns_filling = record_state == {KIND_FILLING, port};
  assign owns_credit = record_state == {KIND_CREDIT, port};

  assign field_good = list_desc && in_range && !item_bad[port] && field_entry[7] && owns_filling;
  assign field_bad = list_desc && in_range && !item_bad[port] && !field_good;
  assign release_foreign = in_list && !item_desc[port] && field_entry[7] && !owns_filling;
  assign bad_after = item_bad[port] || field_bad || release_foreign;
  assign count_after = item_count[port] + {4'd0, field_good};
  assign commit_good = !bad_after && count_after == item_need[port];

  always_comb begin
    if (list_desc) begin
      field_last = field == 3'd7 || !({1'b0, field_index} + 5'd1 < item_need[port]);
    end else begin
      field_last = field == 3'd7 || !more_valid;
    end
  end

  // Stall and completion
  // The end of a LIST depends on the field count alone, not on the table lookup, so
  // that the stage and grant logic stays off the lookup path.
  logic stall;
  logic accept;
  logic restart_flush;
  logic commit;

  assign stall = list_completes && list_desc && queue_full;
  assign accept = stage_valid && !stall;
  assign stage_done = accept && (!in_list || field_last);
  assign restart_flush = stage_done && is_restart && !dropped;
  assign commit = stage_done && list_completes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field <= 3'd0;
    end else if (stage_done) begin
      field <= 3'd0;
    end else if (accept && in_list) begin
      field <= field + 3'd1;
    end
  end

  // Block updates
  logic release_free;

  assign release_free = accept && in_list && !item_desc[port] && field_entry[7] && owns_filling;

  always_comb begin
    record_update = 1'b0;
    record_new_state = STATE_FREE;
    if (stage_done && is_alloc && owns_credit) begin
      record_update = 1'b1;
      record_new_state = dropped ? STATE_FREE : {KIND_FILLING, port};
    end
    if (accept && field_good) begin
      record_update = 1'b1;
      record_new_state = commit && commit_good ? STATE_QUEUED : {KIND_LISTED, port};
    end
    if (release_free) begin
      record_update = 1'b1;
    end
  end

  assign link_valid = accept && field_good && field_index != 4'd0;
  assign link_from = item_prev[port];
  assign link_to = field_entry[6:0];

  assign queue_push = commit && list_desc && commit_good;
  assign queue_entry = {port, item_head[port], item_length[port]};

  // Port-down flush
  logic [2:0] down_count [4];
  logic [3:0] down_q;
  logic [3:0] down_ready;
  logic       down_flush;
  logic [1:0] down_port;
  logic       record_sweep;
  logic       abandon;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_q <= '0;
      for (int p = 0; p < 4; p++) begin
        down_count[p] <= 3'd0;
      end
    end else begin
      down_q <= pst_down;
      for (int p = 0; p < 4; p++) begin
        if (!down_q[p]) begin
          down_count[p] <= 3'd0;
        end else if (down_count[p] != 3'd4) begin
          down_count[p] <= down_count[p] + 3'd1;
        end
      end
    end
  end

  // A DESC or RELEASE that replaces an unfinished item frees the blocks it had listed
  assign abandon = stage_done && starts_item && !dropped && item_stage[port] != 2'd0;
  assign record_sweep = restart_flush || (commit && list_desc) || abandon;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      down_ready[p] = down_count[p] == 3'd4 && !dropping[p] && !port_requesting[p] && !port_pending[p];
    end
    down_port = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (down_ready[p]) begin
        down_port = 2'(p);
      end
    end
    down_flush = down_ready != 4'd0 && !record_sweep;
  end

  // Sweeps: flush frees FILLING and LISTED blocks, a DESC commit moves LISTED blocks
  logic       flush_valid;
  logic [1:0] flush_port;

  assign flush_valid = restart_flush || down_flush;
  assign flush_port = restart_flush ? port : down_port;

  assign sweep_valid = record_sweep || down_flush;
  assign sweep_port = record_sweep ? port : down_port;
  assign sweep_filling = flush_valid;
  assign sweep_queue = commit && list_desc && commit_good;

  // Drop flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= '0;
    end else begin
      if (down_flush) begin
        dropping[down_port] <= 1'b1;
      end
      if (stage_done && is_restart) begin
        dropping[port] <= 1'b0;
      end
    end
  end

  // Item state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        item_stage[p] <= 2'd0;
      end
    end else begin
      if (stage_done && !dropped && starts_item) begin
        item_stage[port] <= 2'd1;
      end
      if (stage_done && in_list) begin
        item_stage[port] <= list_completes ? 2'd0 : 2'd2;
      end
      if (flush_valid) begin
        item_stage[flush_port] <= 2'd0;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_item
    logic selected;

    assign selected = port == 2'(p);

    always_ff @(posedge clk) begin
      if (stage_done && selected && !dropped && starts_item) begin
        item_desc[p] <= stage_kind == REC_DESC;
        item_context[p] <= stage_data[5:0];
        item_length[p] <= stage_data[28:16];
        item_need[p] <= stage_data[28:16] == 13'd0 || stage_data[28:16] > 13'd4096 ? 5'd0 : 5'((stage_data[28:16] + 13'd255) >> 8);
        item_count[p] <= 5'd0;
        item_bad[p] <= stage_kind == REC_DESC && (stage_data[28:16] == 13'd0 || stage_data[28:16] > 13'd4096);
      end
      if (accept && selected && in_list) begin
        item_count[p] <= count_after;
        item_bad[p] <= bad_after;
      end
      if (accept && selected && field_good) begin
        item_prev[p] <= field_entry[6:0];
        if (field_index == 4'd0) begin
          item_head[p] <= field_entry[6:0];
        end
      end
    end
  end

  // Open-context vectors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        open_context[p] <= '0;
      end
    end else begin
      if (stage_done && is_alloc && owns_credit && !dropped && stage_data[16]) begin
        open_context[port][stage_data[13:8]] <= 1'b1;
      end
      if (commit) begin
        open_context[port][item_context[port]] <= 1'b0;
      end
      if (flush_valid) begin
        open_context[flush_port] <= '0;
      end
    end
  end

  // Flushed-session count
  logic [6:0] level [7][64];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      level[0][i] = {6'd0, open_context[flush_port][i]};
    end
    for (int k = 1; k < 7; k++) begin
      for (int i = 0; i < 64; i++) begin
        level[k][i] = 7'd0;
      end
      for (int i = 0; i < (64 >> k); i++) begin
        level[k][i] = level[k - 1][2 * i] + level[k - 1][2 * i + 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushed_valid <= 1'b0;
    end else begin
      flushed_valid <= flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid) begin
      flushed_port <= flush_port;
      flushed_count <= level[6][0];
    end
  end

  // Pool write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_done && is_data && !dropped && owns_filling;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= stage_addr;
    write_data <= stage_data;
  end

  // Counter events
  logic       record_event;
  logic [3:0] record_code;

  always_comb begin
    record_event = 1'b0;
    record_code = COUNT_FOREIGN;
    if (stage_done && !dropped) begin
      if ((is_data && !owns_filling) || (is_alloc && !owns_credit)) begin
        record_event = 1'b1;
      end
      if (list_completes && list_desc && commit_good) begin
        record_event = 1'b1;
        record_code = COUNT_MESSAGES;
      end else if (list_completes && (list_desc || bad_after)) begin
        record_event = 1'b1;
      end
      if (abandon) begin
        record_event = 1'b1;
      end
      if (is_event && ((stage_data[3:0] >= 4'd1 && stage_data[3:0] <= 4'd9) || stage_data[3:0] == 4'd12)) begin
        record_event = 1'b1;
        record_code = stage_data[3:0];
      end
    end
    if (stage_done && is_restart) begin
      record_event = 1'b1;
      record_code = COUNT_RESTARTS;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_port <= 2'd0;
      event_code <= 4'd0;
    end else begin
      event_valid <= record_event;
      event_port <= port;
      event_code <= record_code;
    end
  end

endmodule
