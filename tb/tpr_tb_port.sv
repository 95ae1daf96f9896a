// MAC and PHY side of one port, played from a case file
`timescale 1ns / 1ps

module tpr_tb_port #(
  parameter int PORT = 0
) (
  input  logic        rst_n,
  input  logic [15:0] go,
  output logic        clk,
  output logic [31:0] rx_data,
  output logic [3:0]  rx_be,
  output logic        rx_sof,
  output logic        rx_eof,
  output logic        rx_err,
  output logic        rx_valid,
  output logic        link_up,
  output logic        sleep,
  output logic [15:0] mark,
  output longint      measured_bytes,
  output realtime     measure_start,
  output realtime     measure_stop
);

  localparam int DEPTH = 1 << 18;

  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_WORD = 8'd1;
  localparam logic [7:0] OP_IDLE = 8'd2;
  localparam logic [7:0] OP_LEVELS = 8'd3;
  localparam logic [7:0] OP_STOP = 8'd4;
  localparam logic [7:0] OP_DELAY = 8'd5;
  localparam logic [7:0] OP_RESUME = 8'd6;
  localparam logic [7:0] OP_MARK = 8'd7;
  localparam logic [7:0] OP_WAIT_GO = 8'd8;
  localparam logic [7:0] OP_WAIT_RESET = 8'd9;
  localparam logic [7:0] OP_MEASURE = 8'd10;
  localparam logic [7:0] OP_PERIOD = 8'd11;
  localparam logic [7:0] OP_ABORT = 8'd12;
  localparam logic [7:0] OP_EVENT = 8'd13;
  localparam logic [7:0] OP_REPEAT = 8'd14;

  logic [63:0] stream [0:DEPTH-1];
  real period_ns = 7.999;
  bit running = 1'b0;
  bit stop_request = 1'b0;
  bit stopped = 1'b0;
  real resume_delay_ns = 0.0;
  bit measuring = 1'b0;
  bit abort_armed = 1'b0;
  int resets_released = 0;
  int repeat_start = 0;
  int repeat_end = 0;
  int repeats_left = 0;
  function automatic int unsigned seeded(int unsigned salt);
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    return salt ^ (seed * 32'h9E37_79B9);
  endfunction

  int unsigned random_state = seeded(32'h1234_5678 + PORT);

  // Each port draws from its own xorshift sequence, seeded by +seed
  function automatic int unsigned random_number();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge rst_n) resets_released++;

  // Restart events, one per clock stop, copied by the top when the clock
  // returns. A port request may come before the stop or while it lasts.
  int events = 0;
  realtime event_down = 0;
  realtime event_stop = 0;
  realtime event_resume = 0;
  int event_cycle = -1;
  int event_open = -1;
  int event_probe = 0;
  int next_open = -1;
  int next_probe = 0;
  int frame_edge = 0;
  bit frame_open = 1'b0;
  bit port_down = 1'b0;
  realtime down_time = 0;

  always @(posedge clk) begin
    if (rx_valid && rx_sof) begin
      frame_edge = 0;
      frame_open = 1'b1;
    end else if (frame_open) begin
      frame_edge++;
    end
    if (rx_valid && rx_eof) frame_open = 1'b0;
  end

  always @(link_up or sleep) begin
    if ((!link_up || sleep) && !port_down) begin
      port_down = 1'b1;
      down_time = $realtime;
    end else if (link_up && !sleep) begin
      port_down = 1'b0;
    end
  end

  always @(posedge stopped) begin
    event_stop = $realtime;
    event_down = port_down ? down_time : -1.0;
    event_cycle = frame_open ? frame_edge : -1;
    event_open = next_open;
    event_probe = next_probe;
  end

  always @(negedge stopped) begin
    event_resume = $realtime;
    if (event_down < 0 && down_time > event_stop) event_down = down_time;
    next_open = -1;
    next_probe = 0;
    events++;
  end

  // Inputs change half a nanosecond after the port edge, inside the input
  // budget, so that flops on gated clocks never race the stream.
  task automatic next_edge();
    @(posedge clk);
    #0.5;
  endtask

  // A MAC keeps sending through a reset of the block. With abort armed the
  // player instead leaves the frame and goes on at the next WAIT_RESET entry.
  function automatic bit aborting();
    return abort_armed && !rst_n;
  endfunction

  // Clock with its own random phase; it stops low on request
  // The high phase is cut to whole picoseconds and the low phase takes the
  // rest, so that a period such as 7.999 ns is kept exactly.
  initial begin
    real high_ns;
    clk = 1'b0;
    wait (running);
    #((random_number() % 8000) / 1000.0);
    forever begin
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(period_ns - high_ns);
      if (stop_request) begin
        stopped = 1'b1;
        wait (!stop_request);
        // Free the player half a nanosecond before the edge, so that its
        // first word is in place for edge 1.
        #(resume_delay_ns - 0.5);
        stopped = 1'b0;
        #0.5;
      end
    end
  end

  task automatic idle_outputs();
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    rx_eof = 1'b0;
    rx_err = 1'b0;
    rx_be = 4'h0;
    rx_data = 32'h0;
  endtask

  // Stream player
  initial begin
    string name;
    string path;
    int index;
    logic [63:0] entry;
    logic [7:0] op;

    mark = 16'd0;
    measured_bytes = 0;
    measure_start = 0;
    measure_stop = 0;
    link_up = 1'b1;
    sleep = 1'b0;
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    rx_eof = 1'b0;
    rx_err = 1'b0;
    rx_be = 4'h0;
    rx_data = 32'h0;
    for (int i = 0; i < DEPTH; i++) stream[i] = 64'h0;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    path = $sformatf("tests/cases/%s/port%0d.hex", name, PORT);
    $readmemh(path, stream);
    running = 1'b1;

    index = 0;
    forever begin
      if (repeats_left > 0 && index == repeat_end) begin
        index = repeat_start;
        repeats_left--;
      end
      if (aborting()) begin
        idle_outputs();
        while (stream[index][63:56] != OP_WAIT_RESET && stream[index][63:56] != OP_END) index++;
      end
      entry = stream[index];
      op = entry[63:56];
      index++;
      case (op)
        OP_END: begin
          idle_outputs();
          break;
        end
        OP_WORD: begin
          rx_valid = 1'b1;
          rx_data = entry[31:0];
          rx_be = entry[35:32];
          rx_sof = entry[36];
          rx_eof = entry[37];
          rx_err = entry[38];
          if (measuring) measured_bytes += $countones(entry[35:32]);
          next_edge();
          idle_outputs();
        end
        OP_IDLE: begin
          idle_outputs();
          for (int i = 0; i < int'(entry[31:0]) && !aborting(); i++) next_edge();
        end
        OP_LEVELS: begin
          sleep = entry[0];
          link_up = entry[1];
        end
        OP_STOP: begin
          idle_outputs();
          stop_request = 1'b1;
          wait (stopped);
        end
        OP_DELAY: begin
          #(entry[31:0] / 1000.0);
        end
        OP_RESUME: begin
          resume_delay_ns = (entry[31:0] == 0) ? (random_number() % 7000 + 1000) / 1000.0 : entry[31:0] / 1000.0;
          stop_request = 1'b0;
          wait (!stopped);
        end
        OP_MARK: begin
          mark = entry[15:0];
        end
        OP_WAIT_GO: begin
          idle_outputs();
          wait (go >= entry[15:0]);
          if (!stopped && !stop_request) next_edge();
        end
        OP_WAIT_RESET: begin
          idle_outputs();
          wait (resets_released >= int'(entry[15:0]) && rst_n);
        end
        OP_MEASURE: begin
          measuring = entry[0];
          if (entry[0]) measure_start = $realtime;
          else measure_stop = $realtime;
        end
        OP_PERIOD: begin
          period_ns = entry[31:0] / 1000.0;
        end
        OP_ABORT: begin
          abort_armed = entry[0];
        end
        OP_EVENT: begin
          next_open = int'(entry[7:0]);
          next_probe = int'(entry[15:8]);
        end
        // a group of entries played again
        OP_REPEAT: begin
          repeat_start = index;
          repeat_end = index + int'(entry[15:0]);
          repeats_left = int'(entry[47:16]);
        end
        default: begin
          $error("port %0d: unknown stream entry %0d: %h", PORT, index - 1, entry);
        end
      endcase
    end
  end

endmodule
