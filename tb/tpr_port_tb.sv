// Partition bench: one tpr_port with the core side modelled from its interface
`timescale 1ns / 1ps

module tpr_port_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real PORT_PERIOD = 7.999;
  localparam int STREAM_DEPTH = 1 << 16;
  localparam int MESSAGE_DEPTH = 1 << 17;
  localparam int MESSAGES = 1024;
  localparam int QUIET_CYCLES = 300;

  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_WORD = 8'd1;
  localparam logic [7:0] OP_IDLE = 8'd2;
  localparam logic [7:0] OP_GRANTS = 8'd3;
  localparam logic [7:0] OP_CHECK = 8'd4;
  localparam logic [7:0] OP_SLEEP = 8'd5;
  localparam logic [7:0] OP_WAKE = 8'd6;
  localparam logic [7:0] OP_SETTINGS = 8'd7;
  localparam logic [7:0] OP_WAIT_RESTART = 8'd8;
  localparam logic [7:0] OP_SKEW = 8'd9;

  localparam int RULE_ACCOUNTED = 0;
  localparam int RULE_COMPLETE = 1;
  localparam int RULE_FIRST_FRAME = 2;
  localparam int RULE_DROPPED = 3;

  localparam logic [2:0] KIND_SEEK = 3'd0;
  localparam logic [2:0] KIND_DATA = 3'd1;
  localparam logic [2:0] KIND_ALLOC = 3'd2;
  localparam logic [2:0] KIND_DESC = 3'd3;
  localparam logic [2:0] KIND_RELEASE = 3'd4;
  localparam logic [2:0] KIND_EVENT = 3'd5;
  localparam logic [2:0] KIND_RESTART = 3'd6;
  localparam logic [2:0] KIND_LIST = 3'd7;

  localparam logic [1:0] BLOCK_FREE = 2'd0;
  localparam logic [1:0] BLOCK_CREDIT = 2'd1;
  localparam logic [1:0] BLOCK_FILLING = 2'd2;

  // DUT connections
  logic        clk_port = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_rst_n;
  logic [31:0] rx_data = '0;
  logic [3:0]  rx_be = '0;
  logic        rx_sof = 1'b0;
  logic        rx_eof = 1'b0;
  logic        rx_err = 1'b0;
  logic        rx_valid = 1'b0;
  logic        link_up = 1'b1;
  logic        sleep = 1'b0;
  logic        rec_req;
  logic        rec_grant = 1'b0;
  logic        rec_valid;
  logic [2:0]  rec_kind;
  logic [11:0] rec_addr;
  logic [63:0] rec_data;
  logic        blk_credit_valid = 1'b0;
  logic [6:0]  blk_credit_block = '0;
  logic        blk_req;
  logic [31:0] pcfg_data = 32'h771A_1C81;
  logic        pcfg_toggle = 1'b0;
  logic        pst_down;
  logic [7:0]  scan_out;

  tpr_port #(
    .CONTEXTS (32)
  ) dut (
    .clk_port         (clk_port),
    .rst_n            (rst_n),
    .rx_data          (rx_data),
    .rx_be            (rx_be),
    .rx_sof           (rx_sof),
    .rx_eof           (rx_eof),
    .rx_err           (rx_err),
    .rx_valid         (rx_valid),
    .link_up          (link_up),
    .sleep            (sleep),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .rec_req          (rec_req),
    .rec_grant        (rec_grant),
    .rec_valid        (rec_valid),
    .rec_kind         (rec_kind),
    .rec_addr         (rec_addr),
    .rec_data         (rec_data),
    .blk_credit_valid (blk_credit_valid),
    .blk_credit_block (blk_credit_block),
    .blk_req          (blk_req),
    .pcfg_data        (pcfg_data),
    .pcfg_toggle      (pcfg_toggle),
    .pst_down         (pst_down),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // verdict
  string test_name;
  string failure = "";

  function automatic void fail(string reason);
    if (failure == "") failure = reason;
  endfunction

  task automatic finish_test();
    if (failure == "") $display("PORT BENCH PASS %s", test_name);
    else $display("PORT BENCH FAIL %s: %s", test_name, failure);
    $finish;
  endtask

  // clocks
  bit port_running = 1'b1;
  int port_edges = 0;
  realtime port_edge_time = 0;
  realtime port_period = PORT_PERIOD;
  realtime core_edge_time = 0;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  always @(posedge clk_core) core_edge_time = $realtime;

  // The port clock stops after a whole period and restarts with a rising
  // edge at the moment port_running rises.
  initial begin
    forever begin
      wait (port_running);
      clk_port = 1'b1;
      port_period = $realtime - port_edge_time;
      port_edge_time = $realtime;
      port_edges++;
      #(PORT_PERIOD / 2);
      clk_port = 1'b0;
      #(PORT_PERIOD / 2);
    end
  end

  // core reset synchronizer, as in the top
  logic [1:0] core_reset_sync = 2'b00;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) core_reset_sync <= 2'b00;
    else core_reset_sync <= {core_reset_sync[0], 1'b1};
  end

  assign core_rst_n = core_reset_sync[1];

  // expected messages
  logic [63:0] message_words [0:MESSAGE_DEPTH-1];
  int message_start [MESSAGES];
  int message_length [MESSAGES];
  bit message_done [MESSAGES];
  int message_count = 0;

  function automatic logic [7:0] message_byte(int index, int position);
    return message_words[message_start[index] + position / 8][8 * (position % 8) +: 8];
  endfunction

  // grant schedule, at most one grant in four cycles
  bit grants_on = 1'b0;
  int since_grant = 100;
  logic [1:0] grant_history = 2'b00;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      rec_grant <= 1'b0;
    end else if (grants_on && rec_req && since_grant >= 3) begin
      rec_grant <= 1'b1;
      since_grant = 0;
    end else begin
      rec_grant <= 1'b0;
      since_grant++;
    end
  end

  // credit feeder
  logic [1:0] block_state [128];
  int since_credit = 100;
  int credits = 0;

  initial foreach (block_state[b]) block_state[b] = BLOCK_FREE;

  always @(posedge clk_core) begin
    int pick;
    blk_credit_valid <= 1'b0;
    since_credit++;
    if (core_rst_n && blk_req && since_credit >= 4) begin
      pick = -1;
      for (int b = 127; b >= 0; b--) if (block_state[b] == BLOCK_FREE) pick = b;
      if (pick >= 0) begin
        block_state[pick] = BLOCK_CREDIT;
        blk_credit_valid <= 1'b1;
        blk_credit_block <= 7'(pick);
        since_credit = 0;
        credits++;
      end
    end
  end

  // record sink
  logic [63:0] pool [4096];
  bit open_session [64];
  int item_kind = -1;
  logic [63:0] item_body;
  int item_lists = 0;
  logic [7:0] item_fields [16];
  int quiet = 0;
  int restarts = 0;
  int records = 0;
  int phase_desc = 0;
  int phase_ignored = 0;
  int phase_release = 0;
  int phase_alloc = 0;
  int phase_data = 0;
  int phase_drops [16];
  int total_desc = 0;
  int total_drops = 0;

  function automatic int open_count();
    int count = 0;
    foreach (open_session[c]) count += int'(open_session[c]);
    return count;
  endfunction

  // A DESC must name filling blocks in the fields its length needs, and
  // may name other blocks after them. A RELEASE names filling blocks only.
  function automatic void free_fields(int needed, bit strict, string item);
    for (int j = 0; j < 16; j++) begin
      logic [6:0] block = item_fields[j][6:0];
      if (!item_fields[j][7]) begin
        if (j < needed) fail($sformatf("%s field %0d not valid", item, j));
      end else if (block_state[block] != BLOCK_FILLING) begin
        if (j < needed || strict)
          fail($sformatf("%s field %0d names block %0d, which the port does not fill", item, j, block));
      end else begin
        block_state[block] = BLOCK_FREE;
      end
    end
  endfunction

  function automatic void take_desc();
    int context_index = int'(item_body[5:0]);
    int length = int'(item_body[28:16]);
    int index;
    logic [7:0] bytes [4096];
    for (int i = 0; i < length; i++) begin
      logic [6:0] block = item_fields[i / 256][6:0];
      bytes[i] = pool[{block, 5'(i % 256 / 8)}][8 * (i % 8) +: 8];
    end
    index = length >= 2 ? int'({bytes[1], bytes[0]}) : -1;
    if (length == 0 || index < 0 || index >= message_count) begin
      fail($sformatf("DESC of context %0d, %0d bytes, matches no message sent", context_index, length));
    end else if (message_done[index]) begin
      fail($sformatf("message %0d completed twice", index));
    end else if (message_length[index] != length) begin
      fail($sformatf("DESC of message %0d has %0d bytes, %0d sent", index, length, message_length[index]));
    end else begin
      for (int i = 0; i < length; i++) begin
        if (bytes[i] != message_byte(index, i)) begin
          fail($sformatf("message %0d differs at byte %0d: %02x, %02x sent", index, i, bytes[i],
                         message_byte(index, i)));
          break;
        end
      end
      message_done[index] = 1'b1;
    end
    if (!open_session[context_index])
      fail($sformatf("DESC of context %0d, which holds no open session", context_index));
    open_session[context_index] = 1'b0;
    free_fields((length + 255) / 256, 1'b0, "DESC");
    phase_desc++;
    total_desc++;
  endfunction

  always @(posedge clk_core) begin
    grant_history <= {grant_history[0], rec_grant};
    if (rec_req || rec_valid) quiet = 0;
    else quiet++;
    if (core_rst_n && rec_valid) begin
      records++;

      // A record answers the grant that the port sampled one edge before
      // the record's own edge, so two of our sampling edges back.
      if (!grant_history[1]) fail($sformatf("record kind %0d without a grant", rec_kind));
      if (item_kind >= 0 && rec_kind != KIND_LIST) fail($sformatf("record kind %0d inside an item", rec_kind));
      case (rec_kind)
        KIND_SEEK: ;
        KIND_DATA: begin
          if (block_state[rec_addr[11:5]] != BLOCK_FILLING)
            fail($sformatf("DATA into block %0d, which the port does not fill", rec_addr[11:5]));
          pool[rec_addr] = rec_data;
          phase_data++;
        end
        KIND_ALLOC: begin
          if (block_state[rec_data[6:0]] != BLOCK_CREDIT)
            fail($sformatf("ALLOC of block %0d, which was not credited", rec_data[6:0]));
          block_state[rec_data[6:0]] = BLOCK_FILLING;
          if (rec_data[16]) begin
            if (open_session[rec_data[13:8]]) fail($sformatf("new session in open context %0d", rec_data[13:8]));
            open_session[rec_data[13:8]] = 1'b1;
          end else if (!open_session[rec_data[13:8]]) begin
            fail($sformatf("ALLOC for context %0d, which holds no open session", rec_data[13:8]));
          end
          phase_alloc++;
        end
        KIND_DESC, KIND_RELEASE: begin
          item_kind = int'(rec_kind);
          item_body = rec_data;
          item_lists = 0;
        end
        KIND_EVENT: begin
          if (rec_data[3:0] == 4'd12) phase_ignored++;
          else phase_drops[rec_data[3:0]]++;
          if (rec_data[3:0] >= 1 && rec_data[3:0] <= 9) total_drops++;
        end
        KIND_RESTART: begin
          restarts++;
          if (open_count() != 0) fail($sformatf("%0d sessions open at RESTART %0d", open_count(), restarts));
          foreach (open_session[c]) open_session[c] = 1'b0;
          foreach (block_state[b]) if (block_state[b] == BLOCK_FILLING) block_state[b] = BLOCK_FREE;
        end
        KIND_LIST: begin
          if (item_kind < 0) begin
            fail("LIST outside an item");
          end else begin
            for (int f = 0; f < 8; f++) item_fields[8 * item_lists + f] = rec_data[8 * f +: 8];
            item_lists++;
            if (item_lists == 2) begin
              if (item_kind == int'(KIND_DESC)) begin
                take_desc();
              end else begin
                if (!open_session[item_body[5:0]])
                  fail($sformatf("RELEASE of context %0d, which holds no open session", item_body[5:0]));
                open_session[item_body[5:0]] = 1'b0;
                free_fields(0, 1'b1, "RELEASE");
                phase_release++;
              end
              item_kind = -1;
            end
          end
        end
        default: ;
      endcase
    end
  end

  logic [63:0] stream [0:STREAM_DEPTH-1];
  int checks = 0;
  logic [31:0] skew_value = '0;

  // first frames after a wake, by label {stopped, late, skew edge, target}
  int first_desc [256];
  bit first_seen [256];
  string wake_timing [256];
  realtime wake_margin [256];

  task automatic check_phase(logic [55:0] argument);
    int segments = int'(argument[15:0]);
    int messages = int'(argument[31:16]);
    int ignored = int'(argument[39:32]);
    int rule = int'(argument[47:40]);
    int label = int'(argument[55:48]);
    int drops = 0;
    string codes = "";
    string prefix = "phase";
    if (rule == RULE_ACCOUNTED) prefix = "port bench";
    if (!grants_on) fail("check with the grant off");
    quiet = 0;
    wait (quiet >= QUIET_CYCLES);
    for (int code = 0; code < 16; code++) begin
      if (phase_drops[code] != 0) codes = {codes, $sformatf(" code %0d x%0d", code, phase_drops[code])};
      if (code >= 1 && code <= 9) drops += phase_drops[code];
      else if (phase_drops[code] != 0) fail($sformatf("EVENT with code %0d", code));
    end
    $display("%s %s check %0d: %0d segments: %0d DESC, %0d drops%s, %0d ignored, %0d RELEASE, %0d ALLOC, %0d DATA",
             prefix, test_name, checks, segments, phase_desc, drops,
             codes, phase_ignored, phase_release, phase_alloc, phase_data);
    if (open_count() != 0) fail($sformatf("check %0d: %0d sessions never completed or released", checks, open_count()));
    case (rule)
      RULE_ACCOUNTED: begin
        if (phase_desc + drops != segments)
          fail($sformatf("check %0d: %0d segments, %0d outcomes (%0d DESC, %0d drops)", checks, segments,
                         phase_desc + drops, phase_desc, drops));
        if (phase_ignored != ignored) fail($sformatf("check %0d: %0d frames ignored, %0d expected", checks,
                                                     phase_ignored, ignored));
      end
      RULE_COMPLETE: begin
        if (phase_desc != messages || drops != 0 || phase_ignored != ignored)
          fail($sformatf("check %0d: %0d DESC, %0d drops and %0d ignored, %0d messages and %0d ignored expected",
                         checks, phase_desc, drops, phase_ignored, messages, ignored));
      end
      RULE_FIRST_FRAME: begin
        first_seen[label] = 1'b1;
        first_desc[label] = phase_desc;
        if (phase_desc + phase_ignored != 1 || drops != 0)
          fail($sformatf("%s: first frame gave %0d DESC, %0d ignored, %0d drops", wake_timing[label & ~3],
                         phase_desc, phase_ignored, drops));
      end
      // the label is the one drop code expected, on every outcome but the messages
      RULE_DROPPED: begin
        if (phase_desc != messages || phase_drops[label] != segments - messages || drops != segments - messages
            || phase_ignored != ignored)
          fail($sformatf("check %0d: %0d DESC, %0d drops (%0d with code %0d) and %0d ignored, %0d messages, %0d drops and %0d ignored expected",
                         checks, phase_desc, drops, phase_drops[label], label, phase_ignored, messages,
                         segments - messages, ignored));
      end
      default: fail($sformatf("unknown rule %0d", rule));
    endcase
    phase_desc = 0;
    phase_ignored = 0;
    phase_release = 0;
    phase_alloc = 0;
    phase_data = 0;
    foreach (phase_drops[code]) phase_drops[code] = 0;
    checks++;
  endtask

  function automatic string taken(int desc);
    if (desc != 0) return "accepted";
    return "ignored";
  endfunction

  function automatic realtime margin(int group, bit largest);
    realtime value = wake_margin[group];
    for (int target = 1; target < 3; target++) begin
      if ((wake_margin[group + target] > value) == largest) value = wake_margin[group + target];
    end
    return value;
  endfunction

  // A frame accepted under the skewed value, or the old and new frames
  // judged alike, means that the first frame saw neither setting whole.
  function automatic void judge_wakes();
    string misses = "";
    for (int group = 0; group < 256; group += 4) begin
      string outcome;
      int seen = int'(first_seen[group]) + int'(first_seen[group + 1]) + int'(first_seen[group + 2]);
      if (seen == 0) continue;
      if (seen != 3) begin
        outcome = $sformatf("%s: a wake is missing", wake_timing[group]);
      end else begin
        outcome = $sformatf("%s (edge %.1f to %.1f ns after the core edge): %s, %s, %s",
                            wake_timing[group], margin(group, 1'b0), margin(group, 1'b1),
                            {"frames to the old, new and skewed udp_port ", taken(first_desc[group])},
                            taken(first_desc[group + 1]), taken(first_desc[group + 2]));
        if (first_desc[group + 2] == 0 && first_desc[group] + first_desc[group + 1] == 1) begin
          $display("port bench %s: %s, so the %s settings applied whole", test_name, outcome,
                   first_desc[group] != 0 ? "old" : "new");
          continue;
        end
      end
      $display("port bench %s: %s", test_name, outcome);
      if (misses != "") misses = {misses, "; "};
      misses = {misses, outcome};
    end
    if (misses != "") fail({"first frame after the wake judged with neither setting: ", misses});
  endfunction

  // MAC side and test sequence

  task automatic port_step();
    @(posedge clk_port);
    #1;
  endtask

  task automatic change_settings(logic [31:0] value);
    @(posedge clk_core);
    pcfg_data = value;
    pcfg_toggle = !pcfg_toggle;
  endtask

  task automatic go_to_sleep(bit stop);
    sleep = 1'b1;
    repeat (4) port_step();
    if (stop) begin
      port_running = 1'b0;
      #(4 * PORT_PERIOD);
      #100;
    end else begin
      repeat (8) port_step();
    end
  endtask

  // pcfg_data shows skew_value at port edge skew_edge after the wake only,
  // as a bus whose bits settle at different times is sampled, and the value
  // that the toggle announces from just after that edge. The toggle flips
  // with the bus at a core edge 1 to 7 ns before that port edge, or, when
  // late, just after the port edge, as a toggle that arrives last.
  task automatic skew(logic [31:0] value, int first_edge, int skew_edge, bit late, realtime flip, int label);
    while ($realtime < flip) @(posedge clk_core);
    flip = $realtime;
    pcfg_data = skew_value;
    if (!late) pcfg_toggle = !pcfg_toggle;
    wait (port_edges == first_edge + skew_edge - 1);
    if (port_edge_time - flip <= 0.0 || port_edge_time - flip >= 7.5)
      fail($sformatf("%s: bus %.3f ns before its edge, outside the window", wake_timing[label & ~3],
                     port_edge_time - flip));
    wake_margin[label] = port_edge_time - flip;
    #0.5;
    pcfg_data = value;
    if (late) pcfg_toggle = !pcfg_toggle;
  endtask

  // The wake is timed so that a core edge comes 1 to 7 ns before the port
  // edge given for the skew. The stream's next word is registered at edge 5.
  task automatic wake(logic [31:0] value, bit stopped, int skew_edge, bit late, int label);
    int first_edge;
    realtime flip;
    realtime target;
    string toggle = "with the bus";
    string timing;
    if (late) toggle = "after the edge";
    timing = $sformatf("clock %s, bus skewed at edge %0d, toggle %s", stopped ? "stopped" : "running", skew_edge,
                       toggle);
    wake_timing[label & ~3] = timing;
    if (stopped) begin
      sleep = 1'b0;
      @(posedge clk_core);
      flip = $realtime + 4 * CORE_PERIOD;
      target = flip + 3.0;
      first_edge = port_edges + 1;
      fork
        skew(value, first_edge, skew_edge, late, flip - 0.5, label);
      join_none
      #(target - (skew_edge - 1) * PORT_PERIOD - $realtime);
      port_running = 1'b1;
    end else begin
      forever begin
        @(posedge clk_port);
        target = $realtime + skew_edge * port_period;
        flip = core_edge_time;
        while (flip <= target - 7.0) flip += CORE_PERIOD;
        if (flip < target - 1.0) break;
      end
      #0.2;
      sleep = 1'b0;
      first_edge = port_edges + 1;
      fork
        skew(value, first_edge, skew_edge, late, flip - 0.5, label);
      join_none
    end
    wait (port_edges == first_edge + 3);
    #1;
  endtask

  initial begin
    string stream_path;
    string message_path;
    real timeout_us;
    int position;
    logic [63:0] entry;
    logic [7:0] op;
    logic [55:0] argument;

    if (!$value$plusargs("test=%s", test_name)) test_name = "unnamed";
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 2000.0;
    if (!$value$plusargs("stream=%s", stream_path)) begin
      fail("no +stream");
      finish_test();
    end
    if (!$value$plusargs("messages=%s", message_path)) begin
      fail("no +messages");
      finish_test();
    end
    foreach (stream[i]) stream[i] = '0;
    foreach (message_words[i]) message_words[i] = '0;
    foreach (pool[i]) pool[i] = '0;
    foreach (open_session[c]) open_session[c] = 1'b0;
    foreach (phase_drops[code]) phase_drops[code] = 0;
    $readmemh(stream_path, stream);
    $readmemh(message_path, message_words);

    // message index: a header {A5, index, length} before each payload
    position = 0;
    while (message_words[position][63:56] == 8'hA5 && message_count < MESSAGES) begin
      message_start[message_count] = position + 1;
      message_length[message_count] = int'(message_words[position][15:0]);
      message_done[message_count] = 1'b0;
      position += 1 + (message_length[message_count] + 7) / 8;
      message_count++;
    end
    if (message_words[position][63:56] != 8'h5A) begin
      fail("message file not read");
      finish_test();
    end

    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("time-out at %.1f us", $realtime / 1000.0));
        finish_test();
      end
    join_none

    #100;
    rst_n = 1'b1;
    port_step();

    position = 0;
    forever begin
      entry = stream[position];
      position++;
      op = entry[63:56];
      argument = entry[55:0];
      if (op != OP_WORD) rx_valid = 1'b0;
      case (op)
        OP_END: break;
        OP_WORD: begin
          rx_data = argument[31:0];
          rx_be = argument[35:32];
          rx_sof = argument[36];
          rx_eof = argument[37];
          rx_err = argument[38];
          rx_valid = 1'b1;
          port_step();
        end
        OP_IDLE: repeat (int'(argument)) port_step();
        OP_GRANTS: grants_on = argument[0];
        OP_CHECK: check_phase(argument);
        OP_SLEEP: go_to_sleep(argument[0]);
        OP_SKEW: skew_value = argument[31:0];
        OP_WAKE: wake(argument[31:0], argument[32], int'(argument[35:33]), argument[36], int'(argument[55:48]));
        OP_SETTINGS: begin
          change_settings(argument[31:0]);
          repeat (30) port_step();
        end
        OP_WAIT_RESTART: wait (restarts >= int'(argument));
        default: begin
          fail($sformatf("unknown stream entry %016x", entry));
          break;
        end
      endcase
      if (failure != "") break;
    end

    // Every record must have been taken, and every item closed.
    if (failure == "") begin
      grants_on = 1'b1;
      quiet = 0;
      wait (quiet >= QUIET_CYCLES);
      if (item_kind >= 0) fail("an item without its second LIST");
      if (open_count() != 0) fail($sformatf("%0d sessions open at the end", open_count()));
      judge_wakes();
    end
    $display("port bench %s: %0d records, %0d DESC, %0d drops, %0d credits, %0d RESTART, %.1f us", test_name,
             records, total_desc, total_drops, credits, restarts, $realtime / 1000.0);
    finish_test();
  end

endmodule
