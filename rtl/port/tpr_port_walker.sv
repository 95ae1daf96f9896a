// Header walker: follows each frame word by word, forms the session tags and realigns payload
//
// The position counter indexes a frame as if it had no 802.1Q tag, because on a tag it stays
// at 3 for one more word. Both tags are CRCs over the key half-words as they pass and are final
// one edge after word 13, and the header result follows one edge after word 15. The CRCs restart
// at the first key word (position 6), not at the start of frame, so a segment's tags hold until
// the next frame's position 6, after its decision even when the next frame follows without a gap. Payload leaves as
// 32-bit words realigned to the first payload byte and paired into 64-bit records, and the end
// of a segment is reported once its last record has left.
module tpr_port_walker (
  input  logic        clk_port,
  input  logic        rst_n,
  input  logic        rx_enable,
  input  logic [31:0] rx_data,
  input  logic [3:0]  rx_be,
  input  logic        rx_sof,
  input  logic        rx_eof,
  input  logic        rx_err,
  input  logic        rx_valid,
  input  logic        port_enable,
  input  logic [15:0] udp_port,
  output logic        busy,
  output logic        key_start,
  output logic        key_valid,
  output logic [31:0] lookup_tag,
  output logic [31:0] check_tag,
  output logic        header_valid,
  output logic [1:0]  header_code,
  output logic        header_last,
  output logic [8:0]  unit_start,
  output logic [8:0]  unit_end,
  output logic [3:0]  tail_bytes,
  output logic        ignore_valid,
  output logic        end_valid,
  output logic [3:0]  end_code,
  output logic        pay_valid,
  output logic [31:0] pay_data,
  output logic        pay_start,
  output logic        pay_end,
  output logic        pay_first
);

  localparam logic [31:0] LOOKUP_POLY = 32'h1EDC_6F41;
  localparam logic [31:0] CHECK_POLY = 32'h04C1_1DB7;

  localparam logic [1:0] HEADER_OK = 2'd0;
  localparam logic [1:0] HEADER_BAD = 2'd1;
  localparam logic [1:0] HEADER_OFFSET = 2'd2;

  localparam logic [3:0] EVENT_LENGTH = 4'd4;
  localparam logic [3:0] EVENT_RXERROR = 4'd5;

  function automatic logic [31:0] crc_half(
    input logic [31:0] crc,
    input logic [15:0] half,
    input logic [31:0] poly
  );
    logic [31:0] value;
    logic feedback;
    value = crc;
    for (int i = 0; i < 16; i++) begin
      feedback = value[31] ^ half[(i / 8) * 8 + 7 - (i % 8)];
      value = {value[30:0], 1'b0} ^ (feedback ? poly : 32'd0);
    end
    return value;
  endfunction

  logic in_valid;
  logic in_sof;
  logic in_eof;
  logic in_err;
  logic [3:0] in_be;
  logic [31:0] in_data;

  logic in_frame;
  logic [10:0] next_position;
  logic vlan;
  logic candidate;
  logic tp;
  logic decided;
  logic [15:0] frame_udp_port;
  logic version_ok;
  logic length_high_zero;
  logic [15:0] length_low;
  logic length_small;
  logic length_large;
  logic [12:0] payload_length;
  logic [13:0] expected_bytes;
  logic offset_high_zero;
  logic payload_on;
  logic pair;
  logic first_record;
  logic [15:0] hold;
  logic tail_pending;
  logic [15:0] tail_half;
  logic close_pending;

  logic word;
  logic abort;
  logic [10:0] position;
  logic [15:0] ethertype;
  logic [15:0] key_half;
  logic key_step;
  logic [2:0] last_bytes;
  logic [13:0] frame_bytes;
  logic [3:0] close_code;
  logic [8:0] offset_units;
  logic offset_large;
  logic more_segments;
  logic [13:0] end_bytes;
  logic [1:0] header_result;

  // input register
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eof <= 1'b0;
      in_err <= 1'b0;
      in_be <= '0;
      in_data <= '0;
    end else begin
      in_valid <= rx_valid && rx_enable;
      in_sof <= rx_sof;
      in_eof <= rx_eof;
      in_err <= rx_err;
      in_be <= rx_be;
      in_data <= rx_data;
    end
  end

  // word decode
  assign word = in_valid && (in_sof || in_frame);
  assign abort = in_valid && in_sof && in_frame;
  assign position = in_sof ? 11'd0 : next_position;
  assign ethertype = {in_data[7:0], in_data[15:8]};
  assign key_half = position[0] ? in_data[15:0] : in_data[31:16];
  assign key_step = position == 11'd6 || position == 11'd7 || position == 11'd8 || position == 11'd10
                 || position == 11'd11 || position == 11'd12 || position == 11'd13;
  assign last_bytes = in_be[3] ? 3'd4 : in_be[2] ? 3'd3 : in_be[1] ? 3'd2 : 3'd1;
  assign frame_bytes = {1'b0, position, 2'b00} + 14'(last_bytes);
  assign close_code = in_err ? EVENT_RXERROR : frame_bytes != expected_bytes ? EVENT_LENGTH : 4'd0;

  // TP header, bytes 58 to 61
  assign offset_units = {in_data[4:0], in_data[15:12]};
  assign offset_large = !offset_high_zero || in_data[7:5] != 3'd0;
  assign more_segments = in_data[8];
  assign end_bytes = {1'b0, offset_units, 4'd0} + {1'b0, payload_length};

  always_comb begin
    if (!version_ok || length_small || (in_eof && last_bytes < 3'd2)) begin
      header_result = HEADER_BAD;
    end else if (length_large || offset_large || end_bytes > 14'd4096 || (more_segments && payload_length[3:0] != 4'd0)
                 || (!more_segments && end_bytes == 14'd0)) begin
      header_result = HEADER_OFFSET;
    end else begin
      header_result = HEADER_OK;
    end
  end

  // frame state
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      next_position <= '0;
      vlan <= 1'b0;
      candidate <= 1'b0;
      tp <= 1'b0;
      decided <= 1'b0;
      frame_udp_port <= '0;
      version_ok <= 1'b0;
      length_high_zero <= 1'b0;
      length_low <= '0;
      length_small <= 1'b0;
      length_large <= 1'b0;
      payload_length <= '0;
      expected_bytes <= '0;
      offset_high_zero <= 1'b0;
      lookup_tag <= '0;
      check_tag <= '0;
      key_start <= 1'b0;
      key_valid <= 1'b0;
      header_valid <= 1'b0;
      header_code <= '0;
      header_last <= 1'b0;
      unit_start <= '0;
      unit_end <= '0;
      tail_bytes <= '0;
      ignore_valid <= 1'b0;
    end else begin
      key_start <= 1'b0;
      key_valid <= 1'b0;
      header_valid <= 1'b0;
      ignore_valid <= 1'b0;

      // old frame cut short by a new start
      if (abort && !decided) begin
        if (tp) begin
          header_valid <= 1'b1;
          header_code <= HEADER_BAD;
        end else begin
          ignore_valid <= 1'b1;
        end
      end

      if (word) begin
        if (next_position != 11'h7FF || in_sof) begin
          next_position <= position + 11'd1;
        end
        if (in_sof) begin
          candidate <= port_enable;
          frame_udp_port <= udp_port;
          vlan <= 1'b0;
          tp <= 1'b0;
          decided <= 1'b0;
        end
        in_frame <= !in_eof;

        // session key, announced one word ahead of the first key word
        if (position == 11'd5) begin
          key_start <= 1'b1;
        end
        if (key_step) begin
          lookup_tag <= crc_half(position == 11'd6 ? 32'hFFFF_FFFF : lookup_tag, key_half, LOOKUP_POLY);
          check_tag <= crc_half(position == 11'd6 ? 32'hFFFF_FFFF : check_tag, key_half, CHECK_POLY);
        end

        // Ethernet, IPv4 and UDP checks
        if (position == 11'd3) begin
          if (!vlan && ethertype == 16'h8100) begin
            vlan <= 1'b1;
            next_position <= 11'd3;
          end else if (ethertype != 16'h0800 || in_data[23:16] != 8'h45) begin
            candidate <= 1'b0;
          end
        end
        if (position == 11'd5 && (in_data[5:0] != 6'd0 || in_data[15:8] != 8'd0 || in_data[31:24] != 8'd17)) begin
          candidate <= 1'b0;
        end
        if (position == 11'd9 && {in_data[7:0], in_data[15:8]} != frame_udp_port) begin
          candidate <= 1'b0;
        end

        // SOME/IP header
        if (position == 11'd11) begin
          length_high_zero <= in_data[31:16] == 16'd0;
        end
        if (position == 11'd12) begin
          length_low <= {in_data[7:0], in_data[15:8]};
        end
        if (position == 11'd13) begin
          version_ok <= in_data[23:16] == 8'h01;
          length_small <= length_high_zero && length_low < 16'd12;
          length_large <= !length_high_zero || length_low > 16'd4108;
          payload_length <= length_low[12:0] - 13'd12;
          expected_bytes <= {1'b0, length_low[12:0]} + 14'd50;
          key_valid <= candidate;
        end
        if (position == 11'd14) begin
          offset_high_zero <= in_data[31:16] == 16'd0;
          if (candidate && in_data[5]) begin
            tp <= 1'b1;
            if (in_eof) begin
              header_valid <= 1'b1;
              header_code <= HEADER_BAD;
              decided <= 1'b1;
            end
          end else begin
            ignore_valid <= 1'b1;
            decided <= 1'b1;
          end
        end
        if (position == 11'd15 && tp) begin
          header_valid <= 1'b1;
          header_code <= header_result;
          header_last <= !more_segments;
          unit_start <= offset_units;
          unit_end <= 9'((end_bytes + 14'd15) >> 4);
          tail_bytes <= end_bytes[3:0];
          decided <= 1'b1;
        end

        // a frame that ends before its message type is ignored
        if (in_eof && position < 11'd14) begin
          ignore_valid <= 1'b1;
        end
      end
    end
  end

  // payload realignment and record pairing
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      payload_on <= 1'b0;
      pair <= 1'b0;
      first_record <= 1'b0;
      hold <= '0;
      tail_pending <= 1'b0;
      tail_half <= '0;
      close_pending <= 1'b0;
      end_valid <= 1'b0;
      end_code <= '0;
      pay_valid <= 1'b0;
      pay_data <= '0;
      pay_start <= 1'b0;
      pay_end <= 1'b0;
      pay_first <= 1'b0;
    end else begin
      end_valid <= 1'b0;
      pay_valid <= 1'b0;
      pay_start <= 1'b0;
      pay_end <= 1'b0;
      pay_first <= 1'b0;

      // tail half-word and record close after the last word
      if (tail_pending) begin
        pay_valid <= 1'b1;
        pay_data <= {16'd0, tail_half};
        pay_start <= !pair;
        pay_end <= pair;
        pay_first <= first_record;
        first_record <= 1'b0;
        pair <= !pair;
        tail_pending <= 1'b0;
        close_pending <= !pair;
        end_valid <= pair;
      end else if (close_pending) begin
        pay_end <= 1'b1;
        pair <= 1'b0;
        close_pending <= 1'b0;
        end_valid <= 1'b1;
      end

      if (abort && payload_on) begin
        payload_on <= 1'b0;
        end_code <= EVENT_RXERROR;
        close_pending <= pair;
        end_valid <= !pair;
      end

      if (word && position == 11'd15 && tp && header_result == HEADER_OK) begin
        hold <= in_data[31:16];
        pair <= 1'b0;
        first_record <= 1'b1;
        if (!in_eof) begin
          payload_on <= 1'b1;
        end else begin
          end_code <= close_code;
          tail_half <= in_data[31:16];
          tail_pending <= last_bytes > 3'd2;
          end_valid <= last_bytes <= 3'd2;
        end
      end

      if (word && !in_sof && payload_on) begin
        hold <= in_data[31:16];
        pay_valid <= 1'b1;
        pay_data <= {in_data[15:0], hold};
        pay_start <= !pair;
        pay_end <= pair;
        pay_first <= first_record && !pair;
        first_record <= first_record && pair;
        pair <= !pair;
        if (in_eof) begin
          payload_on <= 1'b0;
          end_code <= close_code;
          tail_half <= in_data[31:16];
          tail_pending <= last_bytes > 3'd2;
          close_pending <= last_bytes <= 3'd2 && !pair;
          end_valid <= last_bytes <= 3'd2 && pair;
        end
      end
    end
  end

  assign busy = in_valid || in_frame || tail_pending || close_pending;

endmodule
