// E2E Profile 4 checker on the beats read from the pool, with the Data ID table.
// The CRC register takes an 8-byte step on full beats and a 4-byte step on the beat
// that holds the CRC field, whose first four bytes are skipped. A last beat leaves up
// to three bytes, which two finish stages add as a 2-byte and a 1-byte step while the
// Data ID is looked up. The third finish stage sets the status and stores the Counter.
module tpr_e2e_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [5:0]   beat_meta,

  input  logic         did_write,
  input  logic [4:0]   did_write_index,
  input  logic         did_write_ctrl,
  input  logic [31:0]  did_write_data,

  output logic [1023:0] did_value_flat,
  output logic [543:0]  did_ctrl_flat,
  output logic [543:0]  did_state_flat,

  output logic         status_valid,
  output logic [2:0]   status
);

  localparam logic [31:0] POLY = 32'hC8DF352F;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_REPEATED = 3'd1;
  localparam logic [2:0] STATUS_WRONGSEQUENCE = 3'd2;
  localparam logic [2:0] STATUS_ERROR = 3'd3;
  localparam logic [2:0] STATUS_NODATAID = 3'd4;

  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [63:0] data, input int bits);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < 64; i++) begin
      if (i < bits) begin
        if (value[0] ^ data[i]) begin
          value = (value >> 1) ^ POLY;
        end else begin
          value = value >> 1;
        end
      end
    end
    return value;
  endfunction

  function automatic logic [1023:0] state_matrix(input int bits);
    logic [1023:0] matrix;
    logic [31:0]   column;
    matrix = '0;
    for (int i = 0; i < 32; i++) begin
      column = crc_serial(32'd1 << i, 64'd0, bits);
      for (int j = 0; j < 32; j++) begin
        matrix[32 * j + i] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [2047:0] data_matrix(input int bits);
    logic [2047:0] matrix;
    logic [31:0]   column;
    matrix = '0;
    for (int i = 0; i < 64; i++) begin
      column = i < bits ? crc_serial(32'd0, 64'd1 << i, bits) : 32'd0;
      for (int j = 0; j < 32; j++) begin
        matrix[64 * j + i] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0] crc_apply(input logic [31:0] state, input logic [63:0] data, input logic [1023:0] state_map, input logic [2047:0] data_map);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) begin
      result[j] = ^(state_map[32 * j +: 32] & state) ^ ^(data_map[64 * j +: 64] & data);
    end
    return result;
  endfunction

  localparam logic [1023:0] STATE4 = state_matrix(32);
  localparam logic [2047:0] DATA4 = data_matrix(32);
  localparam logic [1023:0] STATE2 = state_matrix(16);
  localparam logic [2047:0] DATA2 = data_matrix(16);
  localparam logic [1023:0] STATE1 = state_matrix(8);
  localparam logic [2047:0] DATA1 = data_matrix(8);

  // Beat fields
  logic       first;
  logic       second;
  logic       last;
  logic [3:0] count;
  logic [63:0] window;
  logic [3:0] window_count;
  logic [3:0] step;
  logic [1:0] tail_count;
  logic [23:0] tail_bytes;

  assign first = beat_meta[3];
  assign second = beat_meta[4];
  assign last = beat_meta[5];
  assign count = {1'b0, beat_meta[2:0]} + 4'd1;

  always_comb begin
    if (second) begin
      window = {32'd0, beat_data[63:32]};
      window_count = count > 4'd4 ? count - 4'd4 : 4'd0;
    end else begin
      window = beat_data;
      window_count = count;
    end
    if (window_count == 4'd8) begin
      step = 4'd8;
    end else if (window_count >= 4'd4) begin
      step = 4'd4;
    end else begin
      step = 4'd0;
    end
    tail_count = 2'(window_count - step);
    tail_bytes = step == 4'd4 ? window[55:32] : window[23:0];
  end

  // CRC register
  // An 8-byte step is two 4-byte steps in series, so the CRC-field beat shares the
  // first one.
  logic [31:0] crc;
  logic [31:0] crc_start;
  logic [31:0] crc_low;
  logic [31:0] crc_high;

  assign crc_start = first ? 32'hFFFFFFFF : crc;
  assign crc_low = crc_apply(crc_start, {32'd0, window[31:0]}, STATE4, DATA4);
  assign crc_high = crc_apply(crc_low, {32'd0, window[63:32]}, STATE4, DATA4);

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      if (step == 4'd8) begin
        crc <= crc_high;
      end else if (step == 4'd4) begin
        crc <= crc_low;
      end else begin
        crc <= crc_start;
      end
    end
  end

  // Header fields
  logic [15:0] length_field;
  logic [15:0] counter_field;
  logic [31:0] id_field;
  logic [31:0] crc_field;
  logic [12:0] byte_count;
  logic [12:0] message_length;
  logic [1:0]  finish_tail_count;
  logic [23:0] finish_tail_bytes;

  always_ff @(posedge clk) begin
    if (beat_valid && first) begin
      length_field <= {beat_data[7:0], beat_data[15:8]};
      counter_field <= {beat_data[23:16], beat_data[31:24]};
      id_field <= {beat_data[39:32], beat_data[47:40], beat_data[55:48], beat_data[63:56]};
    end
    if (beat_valid && second) begin
      crc_field <= {beat_data[7:0], beat_data[15:8], beat_data[23:16], beat_data[31:24]};
    end
    if (beat_valid) begin
      byte_count <= (first ? 13'd0 : byte_count) + {9'd0, count};
    end
    if (beat_valid && last) begin
      message_length <= (first ? 13'd0 : byte_count) + {9'd0, count};
      finish_tail_count <= tail_count;
      finish_tail_bytes <= tail_bytes;
    end
  end

  // Data ID table
  logic [31:0] did_value [32];
  logic [15:0] did_max_delta [32];
  logic        did_valid [32];
  logic [15:0] did_last [32];
  logic        did_seen [32];
  logic        store;
  logic [4:0]  store_index;
  logic [15:0] store_counter;

  for (genvar i = 0; i < 32; i++) begin : g_did
    logic value_clk;
    logic ctrl_clk;
    logic state_clk;
    logic written;

    assign written = did_write && did_write_index == 5'(i);

    tpr_clock_gate u_value_gate (
      .clk       (clk),
      .enable    (written && !did_write_ctrl),
      .scan_en   (scan_en),
      .gated_clk (value_clk)
    );

    tpr_clock_gate u_ctrl_gate (
      .clk       (clk),
      .enable    (written && did_write_ctrl),
      .scan_en   (scan_en),
      .gated_clk (ctrl_clk)
    );

    tpr_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (written || (store && store_index == 5'(i))),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    logic [31:0] value;
    logic [15:0] max_delta;
    logic        entry_valid;
    logic [15:0] last_counter;
    logic        seen;

    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= did_write_data;
      end
    end

    always_ff @(posedge ctrl_clk or negedge rst_n) begin
      if (!rst_n) begin
        max_delta <= '0;
        entry_valid <= 1'b0;
      end else begin
        max_delta <= did_write_data[15:0];
        entry_valid <= did_write_data[16];
      end
    end

    // A write to the entry clears its state even when a message stores in the same cycle
    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        last_counter <= '0;
        seen <= 1'b0;
      end else begin
        last_counter <= written ? 16'd0 : store_counter;
        seen <= !written;
      end
    end

    assign did_value[i] = value;
    assign did_max_delta[i] = max_delta;
    assign did_valid[i] = entry_valid;
    assign did_last[i] = last_counter;
    assign did_seen[i] = seen;

    assign did_value_flat[32 * i +: 32] = did_value[i];
    assign did_ctrl_flat[17 * i +: 17] = {did_valid[i], did_max_delta[i]};
    assign did_state_flat[17 * i +: 17] = {did_seen[i], did_last[i]};
  end

  // Finish stage 1: 2-byte tail step and Data ID lookup
  logic        stage1_valid;
  logic [31:0] match;
  logic [3:0]  group_any;
  logic [3:0]  group_first;
  logic [31:0] match_first;
  logic        found;
  logic [4:0]  found_index;
  logic [15:0] found_max_delta;
  logic [15:0] found_last;
  logic        found_seen;

  always_comb begin
    logic lower;
    for (int i = 0; i < 32; i++) begin
      match[i] = did_valid[i] && did_value[i] == id_field;
    end
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |match[8 * g +: 8];
      lower = 1'b0;
      for (int b = 0; b < 8; b++) begin
        match_first[8 * g + b] = match[8 * g + b] && !lower;
        lower = lower || match[8 * g + b];
      end
    end
    lower = 1'b0;
    for (int g = 0; g < 4; g++) begin
      group_first[g] = group_any[g] && !lower;
      lower = lower || group_any[g];
    end
    found = |group_any;
    found_index = '0;
    found_max_delta = '0;
    found_last = '0;
    found_seen = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (match_first[i] && group_first[i / 8]) begin
        found_index = found_index | 5'(i);
        found_max_delta = found_max_delta | did_max_delta[i];
        found_last = found_last | did_last[i];
        found_seen = found_seen | did_seen[i];
      end
    end
  end

  logic        stage2_valid;
  logic [31:0] stage2_crc;
  logic [7:0]  stage2_byte;
  logic        stage2_odd;
  logic [31:0] stage2_crc_field;
  logic [15:0] stage2_counter;
  logic        stage2_length_ok;
  logic        stage2_found;
  logic [4:0]  stage2_index;
  logic [15:0] stage2_max_delta;
  logic [15:0] stage2_last;
  logic        stage2_seen;
  logic        stage2_written;
  logic        stage2_written_early;
  logic [4:0]  stage2_written_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid && last;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      if (finish_tail_count[1]) begin
        stage2_crc <= crc_apply(crc, {48'd0, finish_tail_bytes[15:0]}, STATE2, DATA2);
        stage2_byte <= finish_tail_bytes[23:16];
      end else begin
        stage2_crc <= crc;
        stage2_byte <= finish_tail_bytes[7:0];
      end
      stage2_odd <= finish_tail_count[0];
      stage2_crc_field <= crc_field;
      stage2_counter <= counter_field;
      stage2_length_ok <= message_length >= 13'd12 && length_field == {3'd0, message_length};
      stage2_found <= found;
      stage2_index <= found_index;
      stage2_max_delta <= found_max_delta;
      stage2_last <= found_last;
      stage2_seen <= found_seen;
    end
    stage2_written_early <= did_write;
    stage2_written_index <= did_write_index;
  end

  // A Data ID write in a later stage than the lookup keeps the message from storing
  assign stage2_written = (stage2_written_early && stage2_written_index == stage2_index) || (did_write && did_write_index == stage2_index);

  // Finish stage 2: 1-byte tail step, CRC compare and counter delta
  logic [31:0] final_crc;
  logic [15:0] delta;

  assign final_crc = (stage2_odd ? crc_apply(stage2_crc, {56'd0, stage2_byte}, STATE1, DATA1) : stage2_crc) ^ 32'hFFFFFFFF;
  assign delta = stage2_counter - stage2_last;

  logic        stage3_valid;
  logic        stage3_good;
  logic        stage3_found;
  logic        stage3_seen;
  logic        stage3_repeated;
  logic        stage3_in_range;
  logic [4:0]  stage3_index;
  logic [15:0] stage3_counter;
  logic        stage3_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_good <= stage2_length_ok && final_crc == stage2_crc_field;
      stage3_found <= stage2_found;
      stage3_seen <= stage2_seen;
      stage3_repeated <= delta == 16'd0;
      stage3_in_range <= delta <= stage2_max_delta;
      stage3_index <= stage2_index;
      stage3_counter <= stage2_counter;
      stage3_written <= stage2_written;
    end
  end

  // Finish stage 3: status and Counter store
  always_comb begin
    if (!stage3_good) begin
      status = STATUS_ERROR;
    end else if (!stage3_found) begin
      status = STATUS_NODATAID;
    end else if (!stage3_seen) begin
      status = STATUS_OK;
    end else if (stage3_repeated) begin
      status = STATUS_REPEATED;
    end else if (stage3_in_range) begin
      status = STATUS_OK;
    end else begin
      status = STATUS_WRONGSEQUENCE;
    end
  end

  assign status_valid = stage3_valid;
  assign store = stage3_valid && stage3_good && stage3_found && !stage3_written;
  assign store_index = stage3_index;
  assign store_counter = stage3_counter;

endmodule
