// Self-checking top-level testbench of tpr_top
`timescale 1ns / 1ps

module tpr_tb;

  localparam int PORTS = 4;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int SCRIPT_DEPTH = 1 << 14;
  localparam int MESSAGE_MAX = 4096;
  localparam int TAGS = 256;

  localparam logic [7:0] CMD_END = 8'd0;
  localparam logic [7:0] CMD_WRITE = 8'd1;
  localparam logic [7:0] CMD_READ_EQUAL = 8'd2;
  localparam logic [7:0] CMD_READ_RANGE = 8'd3;
  localparam logic [7:0] CMD_READ_BASE = 8'd4;
  localparam logic [7:0] CMD_READ_DELTA = 8'd5;
  localparam logic [7:0] CMD_WAIT = 8'd6;
  localparam logic [7:0] CMD_GO = 8'd7;
  localparam logic [7:0] CMD_WAIT_MARKS = 8'd8;
  localparam logic [7:0] CMD_WAIT_MESSAGES = 8'd9;
  localparam logic [7:0] CMD_TREADY = 8'd10;
  localparam logic [7:0] CMD_RESET = 8'd11;
  localparam logic [7:0] CMD_READ_SUM = 8'd12;
  localparam logic [7:0] CMD_CHECK_SUM = 8'd13;
  localparam logic [7:0] CMD_RAW = 8'd14;
  localparam logic [7:0] CMD_NO_RESPONSE = 8'd15;
  localparam logic [7:0] CMD_STS_READY = 8'd16;
  localparam logic [7:0] CMD_READ_RECEIVED = 8'd17;
  localparam logic [7:0] CMD_READ_SHOW = 8'd18;
  localparam logic [7:0] CMD_TEST_MODE = 8'd19;
  localparam logic [7:0] CMD_POWER_UP = 8'd20;
  localparam logic [7:0] CMD_POLL_FLUSHED = 8'd21;

  // Random numbers, seeded by +seed
  function automatic int unsigned seeded(int unsigned salt);
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    return salt ^ (seed * 32'h9E37_79B9);
  endfunction

  int unsigned random_state = seeded(32'h0BAD_5EED);

  function automatic int unsigned random_number();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Clocks and reset
  real core_period_ns = 8.333;
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.333;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    #((random_number() % 8000) / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
      #(core_period_ns - high_ns);
    end
  end

  // Ports
  logic [PORTS-1:0] clk_p;
  logic [31:0] rx_data [PORTS];
  logic [3:0] rx_be [PORTS];
  logic [PORTS-1:0] rx_sof;
  logic [PORTS-1:0] rx_eof;
  logic [PORTS-1:0] rx_err;
  logic [PORTS-1:0] rx_valid;
  logic [PORTS-1:0] link_up;
  logic [PORTS-1:0] sleep;
  logic [15:0] mark [PORTS];
  longint measured_bytes [PORTS];
  realtime measure_start [PORTS];
  realtime measure_stop [PORTS];
  logic [15:0] go = 16'd0;

  logic [63:0] msg_tdata;
  logic [7:0] msg_tkeep;
  logic msg_tlast;
  logic [4:0] msg_tuser;
  logic msg_tvalid;
  logic msg_tready = 1'b1;
  logic [63:0] cfg_tdata = 64'h0;
  logic cfg_tvalid = 1'b0;
  logic cfg_tready;
  logic [63:0] sts_tdata;
  logic sts_tvalid;
  logic sts_tready = 1'b1;
  logic test_mode = 1'b0;
  logic [38:0] scan_out;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    tpr_tb_port #(.PORT(p)) u_port (
      .rst_n          (rst_n),
      .go             (go),
      .clk            (clk_p[p]),
      .rx_data        (rx_data[p]),
      .rx_be          (rx_be[p]),
      .rx_sof         (rx_sof[p]),
      .rx_eof         (rx_eof[p]),
      .rx_err         (rx_err[p]),
      .rx_valid       (rx_valid[p]),
      .link_up        (link_up[p]),
      .sleep          (sleep[p]),
      .mark           (mark[p]),
      .measured_bytes (measured_bytes[p]),
      .measure_start  (measure_start[p]),
      .measure_stop   (measure_stop[p])
    );
  end

  tpr_top dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .clk_p0      (clk_p[0]),
    .p0_rx_data  (rx_data[0]),
    .p0_rx_be    (rx_be[0]),
    .p0_rx_sof   (rx_sof[0]),
    .p0_rx_eof   (rx_eof[0]),
    .p0_rx_err   (rx_err[0]),
    .p0_rx_valid (rx_valid[0]),
    .p0_link_up  (link_up[0]),
    .p0_sleep    (sleep[0]),
    .clk_p1      (clk_p[1]),
    .p1_rx_data  (rx_data[1]),
    .p1_rx_be    (rx_be[1]),
    .p1_rx_sof   (rx_sof[1]),
    .p1_rx_eof   (rx_eof[1]),
    .p1_rx_err   (rx_err[1]),
    .p1_rx_valid (rx_valid[1]),
    .p1_link_up  (link_up[1]),
    .p1_sleep    (sleep[1]),
    .clk_p2      (clk_p[2]),
    .p2_rx_data  (rx_data[2]),
    .p2_rx_be    (rx_be[2]),
    .p2_rx_sof   (rx_sof[2]),
    .p2_rx_eof   (rx_eof[2]),
    .p2_rx_err   (rx_err[2]),
    .p2_rx_valid (rx_valid[2]),
    .p2_link_up  (link_up[2]),
    .p2_sleep    (sleep[2]),
    .clk_p3      (clk_p[3]),
    .p3_rx_data  (rx_data[3]),
    .p3_rx_be    (rx_be[3]),
    .p3_rx_sof   (rx_sof[3]),
    .p3_rx_eof   (rx_eof[3]),
    .p3_rx_err   (rx_err[3]),
    .p3_rx_valid (rx_valid[3]),
    .p3_link_up  (link_up[3]),
    .p3_sleep    (sleep[3]),
    .msg_tdata   (msg_tdata),
    .msg_tkeep   (msg_tkeep),
    .msg_tlast   (msg_tlast),
    .msg_tuser   (msg_tuser),
    .msg_tvalid  (msg_tvalid),
    .msg_tready  (msg_tready),
    .cfg_tdata   (cfg_tdata),
    .cfg_tvalid  (cfg_tvalid),
    .cfg_tready  (cfg_tready),
    .sts_tdata   (sts_tdata),
    .sts_tvalid  (sts_tvalid),
    .sts_tready  (sts_tready),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (39'h0),
    .scan_out    (scan_out)
  );

  // Failure reporting
  int errors = 0;
  string test_name;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %0.1f ns: %s", $realtime, text);
  endfunction

  // Expected messages, one area per port
  logic [63:0] expected [0:PORTS*EXPECT_DEPTH-1];
  int expect_word [PORTS];
  int expect_entries [PORTS];
  int received [PORTS];
  int lost_messages = 0;
  int tag_seen [PORTS][TAGS];
  int tag_offered [PORTS][TAGS];
  int quiet_cycles = 0;

  // Lost and corrupted messages with their times, for the restart lines
  realtime fault_time [$];
  int fault_port [$];
  bit fault_corrupted [$];

  function automatic void note_fault(int port, bit corrupted);
    fault_time.push_back($realtime);
    fault_port.push_back(port);
    fault_corrupted.push_back(corrupted);
  endfunction

  function automatic int entry_words(logic [63:0] header);
    return 1 + (int'(header[15:0]) + 7) / 8;
  endfunction

  function automatic bit entry_present(int port);
    return expected[port * EXPECT_DEPTH + expect_word[port]][15:0] != 0;
  endfunction

  function automatic void skip_entry(int port, bit count_lost);
    logic [63:0] header;
    header = expected[port * EXPECT_DEPTH + expect_word[port]];
    if (count_lost && !header[48]) begin
      lost_messages++;
      note_fault(port, 1'b0);
      fail($sformatf("port %0d message %0d (length %0d, tag %0d) never arrived",
                     port, expect_entries[port], header[15:0], header[47:40]));
    end
    expect_word[port] += entry_words(header);
    expect_entries[port]++;
  endfunction

  // Message monitor
  logic [7:0] message [0:MESSAGE_MAX+7];
  int message_length = 0;
  int message_port = -1;
  logic [63:0] held_tdata;
  logic [7:0] held_tkeep;
  logic held_tlast;
  logic [4:0] held_tuser;
  logic held_valid = 1'b0;

  function automatic int mismatch(int port, int word, int length, int status);
    logic [63:0] header;
    logic [63:0] data;
    header = expected[port * EXPECT_DEPTH + word];
    if (int'(header[15:0]) != length) return -2;
    for (int i = 0; i < length; i++) begin
      data = expected[port * EXPECT_DEPTH + word + 1 + i / 8];
      if (data[8 * (i % 8) +: 8] != message[i]) return i;
    end
    if (int'(header[34:32]) != status) return -3;
    return -1;
  endfunction

  // Finds the entry that a finished message answers. Optional entries before
  // it are skipped; mandatory ones before it were lost. With no such entry
  // within the look-ahead, the next mandatory entry is reported as corrupted.
  function automatic int find_entry(int port, int length, int status);
    int word;
    for (int ahead = 0; ahead < 64; ahead++) begin
      word = expect_word[port];
      for (int skip = 0; skip < ahead; skip++) begin
        if (expected[port * EXPECT_DEPTH + word][15:0] == 0) return -1;
        word += entry_words(expected[port * EXPECT_DEPTH + word]);
      end
      if (expected[port * EXPECT_DEPTH + word][15:0] == 0) return -1;
      if (mismatch(port, word, length, status) == -1) return ahead;
    end
    return -1;
  endfunction

  function automatic void message_done(int port, int status);
    logic [63:0] header;
    int result;
    int ahead;
    if (!entry_present(port)) begin
      fail($sformatf("port %0d: unexpected message %0d of %0d bytes, status %0d",
                     port, received[port], message_length, status));
      note_fault(port, 1'b1);
      received[port]++;
      return;
    end
    ahead = find_entry(port, message_length, status);
    if (ahead >= 0) begin
      repeat (ahead) skip_entry(port, 1'b1);
      header = expected[port * EXPECT_DEPTH + expect_word[port]];
      if (header[47:40] != 0) tag_seen[port][header[47:40]]++;
      skip_entry(port, 1'b0);
    end else begin
      // A message as long as the next entry is taken for a corrupted copy of it
      while (entry_present(port) && expected[port * EXPECT_DEPTH + expect_word[port]][48] &&
             int'(expected[port * EXPECT_DEPTH + expect_word[port]][15:0]) != message_length)
        skip_entry(port, 1'b0);
      if (!entry_present(port)) begin
        fail($sformatf("port %0d: unexpected message %0d of %0d bytes, status %0d",
                       port, received[port], message_length, status));
      end else begin
        header = expected[port * EXPECT_DEPTH + expect_word[port]];
        result = mismatch(port, expect_word[port], message_length, status);
        if (result == -2)
          fail($sformatf("port %0d message %0d: length %0d, expected %0d",
                         port, expect_entries[port], message_length, header[15:0]));
        else if (result == -3)
          fail($sformatf("port %0d message %0d: status %0d, expected %0d",
                         port, expect_entries[port], status, header[34:32]));
        else
          fail($sformatf("port %0d message %0d: byte %0d is %02h, expected %02h",
                         port, expect_entries[port], result, message[result],
                         expected[port * EXPECT_DEPTH + expect_word[port] + 1 + result / 8][8 * (result % 8) +: 8]));
        skip_entry(port, 1'b0);
      end
      note_fault(port, 1'b1);
    end
    received[port]++;
  endfunction

  // Outputs mean nothing before the power-up reset, so a random start is
  // not read as a beat.
  logic powered_up = 1'b0;
  always @(negedge rst_n) powered_up <= 1'b1;

  always @(posedge clk_core) begin
    quiet_cycles <= quiet_cycles + 1;
    if (!rst_n) begin
      message_length = 0;
      message_port = -1;
      held_valid <= 1'b0;
      if (msg_tvalid && msg_tready) fail("message beat taken during rst_n");
      if (cfg_tvalid && cfg_tready) fail("configuration command taken during rst_n");
    end else if (powered_up) begin
      if (held_valid && (!msg_tvalid || msg_tdata != held_tdata || msg_tkeep != held_tkeep ||
                         msg_tlast != held_tlast || msg_tuser != held_tuser))
        fail("msg_t* changed before its beat was taken");
      held_valid <= msg_tvalid && !msg_tready;
      held_tdata <= msg_tdata;
      held_tkeep <= msg_tkeep;
      held_tlast <= msg_tlast;
      held_tuser <= msg_tuser;
      if (msg_tvalid && msg_tready) begin
        quiet_cycles <= 0;
        if (message_port < 0) message_port = int'(msg_tuser[1:0]);
        if (int'(msg_tuser[1:0]) != message_port)
          fail($sformatf("msg_tuser port changed from %0d to %0d inside a message", message_port, msg_tuser[1:0]));
        if (!msg_tlast && msg_tkeep != 8'hFF) fail($sformatf("msg_tkeep %02h before the last beat", msg_tkeep));
        if (!msg_tlast && msg_tuser[4:2] != 0) fail("E2E status before the last beat");
        if (msg_tkeep == 0 || (msg_tkeep & (msg_tkeep + 8'd1)) != 0)
          fail($sformatf("msg_tkeep %02h not contiguous from byte 0", msg_tkeep));
        for (int i = 0; i < 8; i++) begin
          if (msg_tkeep[i] && message_length < MESSAGE_MAX + 8) begin
            message[message_length] = msg_tdata[8 * i +: 8];
            message_length++;
          end
        end
        if (msg_tlast) begin
          if (message_length > MESSAGE_MAX) fail($sformatf("message of %0d bytes", message_length));
          else message_done(message_port, int'(msg_tuser[4:2]));
          message_length = 0;
          message_port = -1;
        end
      end
    end
  end

  // Readout rate. A message timed after msg_tready rises takes one beat per
  // cycle from its first beat, plus the allowance.
  localparam logic [7:0] CMD_READOUT = 8'd23;
  int core_cycle = 0;
  int readout_left = 0;
  int readout_allowance = 0;
  int readout_rise = -1;
  int readout_first = 0;
  int readout_port = 0;
  int readout_beats = 0;
  int readout_messages = 0;
  int readout_total = 0;

  always @(posedge clk_core) begin
    int cycles;
    core_cycle <= core_cycle + 1;
    if (!rst_n) begin
      readout_beats = 0;
    end else if (powered_up && readout_left > 0) begin
      if (readout_rise < 0 && msg_tready) readout_rise = core_cycle;
      if (readout_beats > 0 && !msg_tready) fail("msg_tready fell inside a timed message");
      if (msg_tvalid && msg_tready) begin
        if (readout_beats == 0) begin
          readout_first = core_cycle;
          readout_port = int'(msg_tuser[1:0]);
        end
        readout_beats++;
        if (msg_tlast) begin
          cycles = core_cycle - readout_first + 1;
          $display("READOUT port %0d: %0d beats in %0d cycles", readout_port, readout_beats, cycles);
          if (cycles > readout_beats + readout_allowance)
            fail($sformatf("readout: %0d beats in %0d cycles on port %0d, at most %0d allowed",
                           readout_beats, cycles, readout_port, readout_beats + readout_allowance));
          readout_messages++;
          readout_total += readout_beats;
          readout_beats = 0;
          readout_left--;
          if (readout_left == 0)
            $display("READOUT %0d messages: %0d beats in %0d cycles from msg_tready", readout_messages,
                     readout_total, core_cycle - readout_rise + 1);
        end
      end
    end
  end

  // Status stream
  logic [31:0] responses [$];
  logic [15:0] response_address [$];

  always @(posedge clk_core) begin
    if (powered_up && rst_n && sts_tvalid && sts_tready) begin
      if (sts_tdata[63:62] != 2'b10 || sts_tdata[61:48] != 0)
        fail($sformatf("status beat %016h is malformed", sts_tdata));
      responses.push_back(sts_tdata[31:0]);
      response_address.push_back(sts_tdata[47:32]);
    end
  end

  // Message stream ready
  int tready_mode = 1;
  int tready_percent = 100;
  int sts_ready_percent = 100;

  always @(posedge clk_core) begin
    #1;
    case (tready_mode)
      0: msg_tready = 1'b0;
      1: msg_tready = 1'b1;
      default: msg_tready = (random_number() % 100) < tready_percent;
    endcase
    sts_tready = (random_number() % 100) < sts_ready_percent;
  end

  // Configuration commands
  // Inputs change 1 ns after the core edge, as they would through the port
  // budget, so that no flop on a gated clock sees them move on its own edge.
  realtime command_slot = -1.0;

  task automatic cfg_send(input logic [63:0] command);
    if ($realtime != command_slot) begin
      @(posedge clk_core);
      #1;
    end
    cfg_tdata = command;
    cfg_tvalid = 1'b1;
    do @(posedge clk_core); while (!cfg_tready);
    #1;
    cfg_tvalid = 1'b0;
    cfg_tdata = 64'h0;
    command_slot = $realtime;
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] value);
    cfg_send({2'b01, 14'd0, address, value});
  endtask

  task automatic cfg_response(input logic [15:0] address, output logic [31:0] value);
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("no response to the read of %04h", address));
      value = 32'hDEAD_BEEF;
    end else begin
      value = responses.pop_front();
      if (response_address.pop_front() != address)
        fail($sformatf("response to the read of %04h names another address", address));
    end
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] value);
    cfg_send({2'b10, 14'd0, address, 32'h0});
    cfg_response(address, value);
  endtask

  // A PORT_CFG write whose change at the port the streams follow edge by edge:
  // go is set to limit at the core edge that passes the new value and its
  // toggle to the port.
  localparam logic [7:0] CMD_WRITE_GO = 8'd22;

  // Script player
  logic [127:0] script [0:SCRIPT_DEPTH-1];
  logic [31:0] base [16];
  int received_at_base [16];
  longint sum = 0;
  real watchdog_us = 400.0;

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 400.0;
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Restart events, copied from each port player after its clock returns
  localparam int EVENTS = 64;
  int restart_count [PORTS] = '{default: 0};
  realtime restart_down [PORTS][EVENTS];
  realtime restart_stop [PORTS][EVENTS];
  realtime restart_resume [PORTS][EVENTS];
  int restart_cycle [PORTS][EVENTS];
  int restart_open [PORTS][EVENTS];
  int restart_probe [PORTS][EVENTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_restart
    always @(g_port[p].u_port.events) begin
      if (g_port[p].u_port.events > restart_count[p]) begin
        if (restart_count[p] < EVENTS) begin
          restart_down[p][restart_count[p]] = g_port[p].u_port.event_down;
          restart_stop[p][restart_count[p]] = g_port[p].u_port.event_stop;
          restart_resume[p][restart_count[p]] = g_port[p].u_port.event_resume;
          restart_cycle[p][restart_count[p]] = g_port[p].u_port.event_cycle;
          restart_open[p][restart_count[p]] = g_port[p].u_port.event_open;
          restart_probe[p][restart_count[p]] = g_port[p].u_port.event_probe;
        end
        restart_count[p]++;
      end
    end
  end

  // Counter 10 as polled while ports stop, with the core edge of each read.
  // The count after a restart is read 50 core cycles after the clock
  // returns, when a flush taken at RESTART has been counted too.
  realtime poll_time [PORTS][$];
  int poll_value [PORTS][$];

  function automatic int flushed_during(int port, realtime start, realtime resume);
    int earlier;
    int later;
    earlier = -1;
    later = -1;
    foreach (poll_time[port][i]) begin
      if (poll_time[port][i] < start) earlier = poll_value[port][i];
      else if (poll_time[port][i] > resume + 50.0 * core_period_ns && later < 0) later = poll_value[port][i];
    end
    return (earlier < 0 || later < 0) ? -1 : later - earlier;
  endfunction

  // One line per clock stop. Faults on the other ports count from the port
  // request or the stop, whichever came first, until the port's next stop.
  function automatic void report_restarts();
    realtime start;
    realtime window_end;
    int order;
    int lost;
    int corrupted;
    bit taken;
    for (int p = 0; p < PORTS; p++) begin
      if (restart_count[p] > EVENTS) fail($sformatf("port %0d: %0d restarts, only %0d kept", p, restart_count[p], EVENTS));
      for (int n = 0; n < restart_count[p] && n < EVENTS; n++) begin
        start = restart_down[p][n] >= 0 && restart_down[p][n] < restart_stop[p][n] ? restart_down[p][n] : restart_stop[p][n];
        window_end = n + 1 < restart_count[p] && n + 1 < EVENTS ? restart_stop[p][n + 1] : $realtime;
        order = 1;
        for (int q = 0; q < PORTS; q++) begin
          for (int m = 0; m < restart_count[q] && m < EVENTS; m++) begin
            if (restart_stop[q][m] < restart_stop[p][n]) order++;
          end
        end
        lost = 0;
        corrupted = 0;
        foreach (fault_time[i]) begin
          if (fault_port[i] != p && fault_time[i] >= start && fault_time[i] < window_end) begin
            if (fault_corrupted[i]) corrupted++;
            else lost++;
          end
        end
        taken = restart_probe[p][n] > 0 && tag_offered[p][restart_probe[p][n]] > 0 &&
                tag_seen[p][restart_probe[p][n]] == tag_offered[p][restart_probe[p][n]];
        $display("RESTART port %0d order %0d stop_ns %0.1f stopped_ns %0.1f cycle %0d probe %0d taken %0d lost %0d corrupted %0d flushed %0d open %0d",
                 p, order, restart_stop[p][n], restart_resume[p][n] - restart_stop[p][n], restart_cycle[p][n],
                 restart_probe[p][n], taken, lost, corrupted,
                 flushed_during(p, start, restart_resume[p][n]), restart_open[p][n]);
      end
    end
  endfunction

  function automatic bit marked(logic [15:0] number, logic [PORTS-1:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && mark[p] < number) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_messages(int port, int entries, int quiet_limit);
    quiet_cycles = 0;
    while (expect_entries[port] < entries) begin
      @(posedge clk_core);
      if (quiet_cycles >= quiet_limit) begin
        while (expect_entries[port] < entries && entry_present(port)) skip_entry(port, 1'b1);
        break;
      end
    end
  endtask

  task automatic finish_run();
    real rate;
    real lowest;
    int restart_cycles;
    int earliest;
    bit measured;
    bit probes;
    for (int p = 0; p < PORTS; p++) begin
      while (entry_present(p)) skip_entry(p, 1'b1);
    end
    if (readout_left > 0) fail($sformatf("%0d timed messages never ended", readout_left));
    $display("FIGURE lost_messages %0d", lost_messages);

    measured = 1'b0;
    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      if (measure_stop[p] > measure_start[p]) begin
        measured = 1'b1;
        rate = measured_bytes[p] * 8.0 / (measure_stop[p] - measure_start[p]) * 1000.0;
        $display("port %0d: %0d bytes in %0.1f ns, %0.1f Mb/s", p, measured_bytes[p],
                 measure_stop[p] - measure_start[p], rate);
        if (rate < lowest) lowest = rate;
      end
    end
    if (measured) begin
      if (lost_messages != 0) lowest = 0.0;
      $display("FIGURE port_mbps %0d", int'(lowest));
    end

    // Restart probes carry as tag the port edge of their first word
    probes = 1'b0;
    restart_cycles = 0;
    for (int p = 0; p < PORTS; p++) begin
      bit port_probed;
      port_probed = 1'b0;
      earliest = 0;
      for (int k = TAGS - 1; k >= 1; k--) begin
        if (tag_offered[p][k] != 0) port_probed = 1'b1;
        if (tag_offered[p][k] != 0 && tag_seen[p][k] == tag_offered[p][k]) earliest = k;
      end
      if (!port_probed) continue;
      probes = 1'b1;
      for (int k = 1; k < TAGS; k++) begin
        if (tag_offered[p][k] != 0)
          $display("port %0d: restart probe at edge %0d accepted %0d of %0d", p, k, tag_seen[p][k], tag_offered[p][k]);
      end
      if (earliest == 0) begin
        fail($sformatf("port %0d: no restart probe accepted", p));
        earliest = 99;
      end
      for (int k = 5; k < TAGS; k++) begin
        if (tag_offered[p][k] != 0 && tag_seen[p][k] != tag_offered[p][k])
          fail($sformatf("port %0d: a receive word at edge %0d after restart was not accepted", p, k));
      end
      if (earliest > restart_cycles) restart_cycles = earliest;
    end
    if (probes) $display("FIGURE restart_cycles %0d", restart_cycles);
    report_restarts();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    logic [127:0] entry;
    logic [7:0] command;
    logic [7:0] slot;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] limit;
    logic [31:0] data;
    int index;
    int edges;
    int first_edge;
    real powerup_ns;
    string path;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    for (int i = 0; i < PORTS * EXPECT_DEPTH; i++) expected[i] = 64'h0;
    for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = 128'h0;
    for (int p = 0; p < PORTS; p++) begin
      path = $sformatf("tests/cases/%s/expect%0d.hex", test_name, p);
      $readmemh(path, expected, p * EXPECT_DEPTH);
      expect_word[p] = 0;
      expect_entries[p] = 0;
      received[p] = 0;
      for (int k = 0; k < TAGS; k++) begin
        tag_seen[p][k] = 0;
        tag_offered[p][k] = 0;
      end
      index = 0;
      while (expected[p * EXPECT_DEPTH + index][15:0] != 0) begin
        tag_offered[p][expected[p * EXPECT_DEPTH + index][47:40]]++;
        index += entry_words(expected[p * EXPECT_DEPTH + index]);
      end
    end
    path = $sformatf("tests/cases/%s/script.hex", test_name);
    $readmemh(path, script);
    if (script[0] == 0) fail($sformatf("no script for test %s", test_name));
    $display("test %s, clk_core %0.3f ns", test_name, core_period_ns);

    // Power-up reset
    // A two-state simulator from a random start clears a register behind a
    // closed clock gate only on a falling edge of its reset net. The reset
    // synchronizers and the port request chains may start at 0, so rst_n is
    // held high until each has seen enough edges to read 1, and only then
    // falls, so that every reset net in the design falls with it.
    #64.0;
    rst_n = 1'b0;
    powerup_ns = 200.0 + (random_number() % 1000) / 100.0;
    if (script[0][127:120] == CMD_POWER_UP) powerup_ns = script[0][63:32] / 1000.0;
    #(powerup_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_core);

    index = 0;
    forever begin
      entry = script[index];
      index++;
      command = entry[127:120];
      slot = entry[119:112];
      address = entry[95:80];
      value = entry[63:32];
      limit = entry[31:0];
      case (command)
        CMD_END: begin
          finish_run();
          break;
        end
        CMD_WRITE: begin
          cfg_write(address, value);
        end
        CMD_READ_EQUAL: begin
          cfg_read(address, data);
          if ((data & limit) != (value & limit))
            fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, data, value, limit));
        end
        CMD_READ_RANGE: begin
          cfg_read(address, data);
          if (data < value || data > limit)
            fail($sformatf("register %04h reads %0d, expected %0d to %0d", address, data, value, limit));
        end
        CMD_READ_BASE: begin
          cfg_read(address, base[slot[3:0]]);
          received_at_base[slot[3:0]] = received[slot[1:0]];
        end
        CMD_READ_DELTA: begin
          cfg_read(address, data);
          if (data - base[slot[3:0]] != value)
            fail($sformatf("register %04h grew by %0d, expected %0d", address, data - base[slot[3:0]], value));
        end
        CMD_WAIT: begin
          repeat (value) @(posedge clk_core);
        end
        CMD_GO: begin
          @(posedge clk_core);
          go = value[15:0];
        end
        CMD_WAIT_MARKS: begin
          do @(posedge clk_core); while (!marked(value[15:0], limit[PORTS-1:0]));
        end
        CMD_WAIT_MESSAGES: begin
          wait_messages(int'(slot), int'(value), int'(limit));
        end
        CMD_TREADY: begin
          tready_mode = int'(value);
          tready_percent = int'(limit);
        end
        CMD_STS_READY: begin
          sts_ready_percent = int'(value);
        end
        CMD_RESET: begin
          // value: length in ps; limit: delay after a core edge in ps;
          // slot bit 0: offer a read of PORT_CFG[0] for the first edge after release;
          // slot bit 1: offer it from the start of the reset
          @(posedge clk_core);
          #(limit / 1000.0);
          if (slot[1]) begin
            cfg_tdata = {2'b10, 14'd0, 16'h0000, 32'h0};
            cfg_tvalid = 1'b1;
          end
          rst_n = 1'b0;
          #(value / 1000.0);
          if (slot[0]) begin
            cfg_tdata = {2'b10, 14'd0, 16'h0000, 32'h0};
            cfg_tvalid = 1'b1;
          end
          rst_n = 1'b1;
          responses.delete();
          response_address.delete();
          if (slot[0]) begin
            // The core reset is released two edges after rst_n through its
            // synchronizer, or with rst_n itself in test mode.
            first_edge = test_mode ? 2 : 4;
            edges = 0;
            do begin
              @(posedge clk_core);
              edges++;
            end while (!cfg_tready);
            if (edges != first_edge)
              fail($sformatf("first command after rst_n taken at core edge %0d, expected %0d", edges, first_edge));
            #1;
            cfg_tvalid = 1'b0;
            cfg_tdata = 64'h0;
            command_slot = $realtime;
            cfg_response(16'h0000, data);
            if (data != 32'h771A_1C81)
              fail($sformatf("first read after rst_n gave %08h", data));
          end
        end
        CMD_READ_SUM: begin
          cfg_read(address, data);
          sum += longint'(data);
        end
        CMD_CHECK_SUM: begin
          if (sum != longint'(value))
            fail($sformatf("counter sum %0d, expected %0d", sum, value));
          sum = 0;
        end
        CMD_RAW: begin
          cfg_send({value, limit});
        end
        CMD_NO_RESPONSE: begin
          repeat (value) @(posedge clk_core);
          if (responses.size() != 0) begin
            fail("a response came for an ignored command");
            responses.delete();
            response_address.delete();
          end
        end
        CMD_READ_RECEIVED: begin
          // Messages completed against messages seen, for runs whose drops depend on timing
          cfg_read(address, data);
          if (data - base[slot[3:0]] != received[slot[1:0]] - received_at_base[slot[3:0]])
            fail($sformatf("port %0d completed %0d messages but %0d were seen",
                           slot[1:0], data - base[slot[3:0]], received[slot[1:0]] - received_at_base[slot[3:0]]));
        end
        CMD_TEST_MODE: begin
          @(posedge clk_core);
          #1;
          test_mode = value[0];
        end
        CMD_POWER_UP: begin
          // applied before the script starts
        end
        CMD_POLL_FLUSHED: begin
          // Counter 10 of every port in turn until the ports reach their
          // marks. A read executes one core edge after its handshake.
          do begin
            for (int p = 0; p < PORTS; p++) begin
              cfg_read(16'h0200 + 16'(16 * p + 10), data);
              poll_time[p].push_back(command_slot - 1.0 + core_period_ns);
              poll_value[p].push_back(int'(data));
            end
          end while (!marked(value[15:0], limit[PORTS-1:0]));
        end
        CMD_READ_SHOW: begin
          cfg_read(address, data);
          $display("register %04h reads %0d", address, data);
        end
        CMD_WRITE_GO: begin
          // Taken at edge H (cfg_write returns 1 ns after it), executed in the
          // next cycle and passed to the port at edge H + 2.
          cfg_write(address, value);
          repeat (2) @(posedge clk_core);
          go = limit[15:0];
        end
        CMD_READOUT: begin
          // value: messages to time; limit: cycles allowed beyond one beat per cycle
          if (msg_tready) fail("readout timing started with msg_tready high");
          readout_left = int'(value);
          readout_allowance = int'(limit);
          readout_rise = -1;
          readout_messages = 0;
          readout_total = 0;
          tready_mode = 1;
        end
        default: begin
          fail($sformatf("unknown script entry %0d: %h", index - 1, entry));
        end
      endcase
    end
  end

endmodule
