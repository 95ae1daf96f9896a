// Record engine: acts on the record in the record stage.
// The block state that the stage needs is read from the table one cycle ahead, from
// registered indices, and forwarded with every table change of that cycle, so DATA and
// ALLOC are decided from a register. A LIST record stays in the stage for one cycle per
// field, turning a DESC's blocks LISTED and linking them in block-index order, or
// freeing a RELEASE's blocks. The second LIST of a DESC commits the message to the
// queue, or frees its blocks if a field was missing or foreign.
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

  input  logic [63:0] head_data,
  input  logic [6:0]  head_block,
  output logic [6:0]  stay_block,
  input  logic [3:0]  stay_state,
  output logic [6:0]  move_block,
  input  logic [3:0]  move_state,
  input  logic        credit_take,
  input  logic [1:0]  credit_port,
  input  logic [6:0]  credit_block,
  input  logic        read_update,
  input  logic        read_free,
  input  logic [6:0]  read_block,

  output logic [6:0]  record_block,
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
  localparam logic [3:0] STATE_READING = 4'b0011;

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
  logic [6:0]  field_block;
  logic        block_update;
  logic [3:0]  block_new_state;
  logic        sweeping;
  logic [1:0]  sweeping_port;
  logic        sweeping_filling;
  logic        sweeping_queue;
  logic        linking;
  logic [6:0]  linking_from;
  logic [6:0]  linking_to;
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
  // The fields are kept in a copy of the record that shifts down one byte per field,
  // so the current and the next field are at fixed places.
  logic [2:0]  field;
  logic [63:0] fields;
  logic [7:0]  field_entry;
  logic [3:0]  field_index;
  logic        more_valid;
  logic        in_list;
  logic        list_desc;
  logic        list_completes;
  logic        in_range;
  logic        field_last;

  always_comb begin
    more_valid = 1'b0;
    for (int f = 1; f < 8; f++) begin
      more_valid = more_valid || fields[8 * f + 7];
    end
  end

  assign field_entry = fields[7:0];
  assign field_index = {item_stage[port] == 2'd2, field};
  assign in_list = is_list && !dropped && item_stage[port] != 2'd0;
  assign list_desc = in_list && item_desc[port];
  assign list_completes = in_list && item_stage[port] == 2'd2;
  assign in_range = {1'b0, field_index} < item_need[port];

  // Block table lookup
  logic [3:0] record_state;
  logic owns_filling;
  logic owns_credit;
  logic field_good;
  logic field_bad;
  logic release_foreign;
  logic bad_after;
  logic [4:0] count_after;
  logic commit_good;

  assign field_block = is_data ? stage_addr[11:5] : field_entry[6:0];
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
      field_last = field == 3'd7 || (!({1'b0, field_index} + 5'd1 < item_need[port]) && !more_valid);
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

  always_ff @(posedge clk) begin
    if (!stage_valid || stage_done) begin
      fields <= head_data;
    end else if (accept && in_list) begin
      fields <= {8'd0, fields[63:8]};
    end
  end

  // Block updates
  // A DESC also frees the port's FILLING blocks that it names past the message's end. An
  // errored frame can leave such blocks behind, and nothing else would free them while the
  // port stays up.
  logic release_free;
  logic excess_free;

  assign release_free = accept && in_list && !item_desc[port] && field_entry[7] && owns_filling;
  assign excess_free = accept && list_desc && !in_range && field_entry[7] && owns_filling;

  always_comb begin
    block_update = 1'b0;
    block_new_state = STATE_FREE;
    if (stage_done && is_alloc && owns_credit) begin
      block_update = 1'b1;
      block_new_state = dropped ? STATE_FREE : {KIND_FILLING, port};
    end
    if (accept && field_good) begin
      block_update = 1'b1;
      block_new_state = commit && commit_good ? STATE_QUEUED : {KIND_LISTED, port};
    end
    if (release_free || excess_free) begin
      block_update = 1'b1;
    end
  end

  // Table writes, one cycle after the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_update <= 1'b0;
      sweep_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      record_update <= block_update;
      sweep_valid <= sweeping;
      link_valid <= linking;
    end
  end

  always_ff @(posedge clk) begin
    record_block <= field_block;
    record_new_state <= block_new_state;
    sweep_port <= sweeping_port;
    sweep_filling <= sweeping_filling;
    sweep_queue <= sweeping_queue;
    link_from <= linking_from;
    link_to <= linking_to;
  end

  // Next cycle's block state
  // Both candidates are read, the next field of the LIST in the stage and the first
  // block of the record at the head of the arrival queue, and the stage decision only
  // picks one at the end. The table returns them with the write in flight and the
  // readout applied, and this cycle's decision and the credit are forwarded here. A stalled
  // LIST forwards its own state with all of them, in the table's priority order. So
  // record_state holds the state of the stage's block as if every write had been made
  // at once.
  logic [3:0] stay_next;
  logic [3:0] move_next;
  logic [3:0] hold_next;

  assign stay_block = fields[14:8];
  assign move_block = head_block;

  logic [6:0] candidate_block [3];
  logic [3:0] candidate_state [3];
  logic [3:0] candidate_next [3];

  assign candidate_block[0] = stay_block;
  assign candidate_block[1] = move_block;
  assign candidate_block[2] = field_block;
  assign candidate_state[0] = stay_state;
  assign candidate_state[1] = move_state;
  assign candidate_state[2] = record_state;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [3:0] result;
      result = candidate_state[c];

      // write in flight, credit and readout, for a stalled LIST
      if (c == 2 && sweep_valid && result[1:0] == sweep_port && (result[3:2] == KIND_LISTED || (sweep_filling && result[3:2] == KIND_FILLING))) begin
        result = sweep_queue ? STATE_QUEUED : STATE_FREE;
      end
      if (c == 2 && read_update && read_block == candidate_block[c]) begin
        result = read_free ? STATE_FREE : STATE_READING;
      end
      if (c == 2 && record_update && record_block == candidate_block[c]) begin
        result = record_new_state;
      end
      if (c == 2 && credit_take && credit_block == candidate_block[c]) begin
        result = {KIND_CREDIT, credit_port};
      end

      // this cycle's decision
      if (sweeping && result[1:0] == sweeping_port && (result[3:2] == KIND_LISTED || (sweeping_filling && result[3:2] == KIND_FILLING))) begin
        result = sweeping_queue ? STATE_QUEUED : STATE_FREE;
      end
      if (block_update && field_block == candidate_block[c]) begin
        result = block_new_state;
      end

      // The feeder credits only blocks that are FREE, which the decision never
      // touches, so the credit can come last for stay and move.
      if (c != 2 && credit_take && credit_block == candidate_block[c]) begin
        result = {KIND_CREDIT, credit_port};
      end

      candidate_next[c] = result;
    end
  end

  assign stay_next = candidate_next[0];
  assign move_next = candidate_next[1];
  assign hold_next = candidate_next[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_state <= STATE_FREE;
    end else if (!stage_valid || stage_done) begin
      record_state <= move_next;
    end else if (stall) begin
      record_state <= hold_next;
    end else begin
      record_state <= stay_next;
    end
  end

  assign linking = accept && field_good && field_index != 4'd0;
  assign linking_from = item_prev[port];
  assign linking_to = field_entry[6:0];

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

  assign sweeping = record_sweep || down_flush;
  assign sweeping_port = record_sweep ? port : down_port;
  assign sweeping_filling = flush_valid;
  assign sweeping_queue = commit && list_desc && commit_good;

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
  // The count runs over two cycles from a copy of the vector taken at the flush, so
  // flushed_valid follows the flush by three cycles.
  logic        flush_q;
  logic [1:0]  flush_port_q;
  logic [63:0] flush_vector;
  logic        group_valid;
  logic [1:0]  group_port;
  // Packed, so that synthesis names its bits as the RTL does (group_count[0..31]).
  logic [7:0][3:0] group_count;

  function automatic logic [3:0] ones_of_byte(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int b = 0; b < 8; b++) begin
      total = total + {3'd0, bits[b]};
    end
    return total;
  endfunction

  // Late new-session ALLOC
  // A new-session ALLOC that reaches the core after the port-down flush opened a
  // session that the flush could not see. It counts as one more flushed session,
  // sent through the same count in a cycle with no flush.
  logic [1:0] late_count [4];
  logic       late_issue;
  logic [1:0] late_port;
  logic       late_alloc;

  assign late_alloc = stage_done && is_alloc && dropped && stage_data[16];

  always_comb begin
    late_port = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (late_count[p] != 2'd0) begin
        late_port = 2'(p);
      end
    end
  end

  assign late_issue = !flush_valid && late_count[late_port] != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        late_count[p] <= 2'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (late_alloc && port == 2'(p)) begin
          if (late_issue && late_port == 2'(p)) begin
            late_count[p] <= 2'd1;
          end else if (late_count[p] != 2'd3) begin
            late_count[p] <= late_count[p] + 2'd1;
          end
        end else if (late_issue && late_port == 2'(p)) begin
          late_count[p] <= 2'd0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
      group_valid <= 1'b0;
      flushed_valid <= 1'b0;
    end else begin
      flush_q <= flush_valid || late_issue;
      group_valid <= flush_q;
      flushed_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid) begin
      flush_port_q <= flush_port;
      flush_vector <= open_context[flush_port];
    end else if (late_issue) begin
      flush_port_q <= late_port;
      flush_vector <= {61'd0, late_count[late_port] == 2'd3, late_count[late_port] != 2'd1, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (flush_q) begin
      group_port <= flush_port_q;
      for (int g = 0; g < 8; g++) begin
        group_count[g] <= ones_of_byte(flush_vector[8 * g +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      flushed_port <= group_port;
      flushed_count <= 7'(group_count[0]) + 7'(group_count[1]) + 7'(group_count[2]) + 7'(group_count[3]) + 7'(group_count[4]) + 7'(group_count[5]) + 7'(group_count[6]) + 7'(group_count[7]);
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
