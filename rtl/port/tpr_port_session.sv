// Session controller: lookup, checks, block allocation, commit, record emission and timeouts
//
// One sequencer serves one segment at a time: the header decision with its bitmap check, a
// block step whenever the payload entering the delay line opens a block, the commit once the
// frame has ended, and the DESC or RELEASE item once the delay line has drained. Between
// frames it writes the pending RESTART and IGNORED records and lets the timeout scanner visit
// one context at a time. A segment still undecided when the next frame reaches its key is
// dropped there, and its EVENT and session release wait as counts and a context mask until
// they can be written. Payload leaves the delay line as SEEK and DATA records, which take the
// write port ahead of any control record.
module tpr_port_session #(
  parameter int CONTEXTS = 64
) (
  input  logic        clk_port,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        session_active,
  input  logic        scan_en,
  input  logic [7:0]  timeout,
  input  logic [3:0]  tick_shift,
  input  logic        walker_busy,
  input  logic        key_start,
  input  logic        key_valid,
  input  logic [31:0] lookup_tag,
  input  logic [31:0] check_tag,
  input  logic        header_valid,
  input  logic [1:0]  header_code,
  input  logic        header_last,
  input  logic [8:0]  unit_start,
  input  logic [8:0]  unit_end,
  input  logic [3:0]  tail_bytes,
  input  logic        ignore_valid,
  input  logic        end_valid,
  input  logic [3:0]  end_code,
  input  logic        pay_valid,
  input  logic [31:0] pay_data,
  input  logic        pay_start,
  input  logic        pay_end,
  input  logic        pay_first,
  input  logic        credit_valid,
  input  logic [6:0]  credit_block,
  output logic        credit_pop,
  input  logic [7:0]  fifo_used,
  output logic        fifo_write,
  output logic [66:0] fifo_record
);

  localparam int DELAY = 10;
  // Ignored frames waiting for their EVENT 12: at most IGNORE_MAX, and one more is not counted
  localparam logic [4:0] IGNORE_MAX = 5'd31;

  localparam logic [2:0] KIND_SEEK = 3'd0;
  localparam logic [2:0] KIND_DATA = 3'd1;
  localparam logic [2:0] KIND_ALLOC = 3'd2;
  localparam logic [2:0] KIND_DESC = 3'd3;
  localparam logic [2:0] KIND_RELEASE = 3'd4;
  localparam logic [2:0] KIND_EVENT = 3'd5;
  localparam logic [2:0] KIND_RESTART = 3'd6;
  localparam logic [2:0] KIND_LIST = 3'd7;

  localparam logic [3:0] EVENT_HEADER = 4'd1;
  localparam logic [3:0] EVENT_OFFSET = 4'd2;
  localparam logic [3:0] EVENT_OVERLAP = 4'd3;
  localparam logic [3:0] EVENT_TIMEOUT = 4'd6;
  localparam logic [3:0] EVENT_NOCONTEXT = 4'd7;
  localparam logic [3:0] EVENT_POOL = 4'd8;
  localparam logic [3:0] EVENT_OVERFLOW = 4'd9;
  localparam logic [3:0] EVENT_IGNORED = 4'd12;

  typedef enum logic [4:0] {
    IDLE,
    CHECK,
    BLOCK_READ,
    BLOCK_WAIT,
    BLOCK_SET,
    PAYLOAD,
    COMMIT,
    DRAIN,
    EVENT,
    SCAN_READ,
    SCAN_WAIT,
    SCAN_DECIDE,
    LATE_RELEASE
  } state_t;

  state_t state;

  // timebase
  logic [20:0] prescale;
  logic [20:0] tick_mask;
  logic tick;
  logic [8:0] now;
  logic scan_due;
  logic scan_start;
  logic [5:0] scan_index;

  // lookup
  logic cam_hit;
  logic [5:0] cam_hit_index;
  logic cam_free_any;
  logic [5:0] cam_free_index;
  logic [CONTEXTS-1:0] cam_valid;
  logic [63:0] context_open;
  logic cam_write;
  logic [5:0] cam_write_index;
  logic cam_write_valid;
  logic lookup_read;
  logic lookup_load;
  logic lookup_ready;
  logic header_pending;
  logic end_pending;
  logic [3:0] end_status;
  logic [4:0] ignore_count;
  logic [4:0] ignore_next;
  logic ignore_pending;
  logic ignore_taken;
  logic restart_pending;
  logic work_pending;
  logic write_allowed;

  // segments not decided in time, counted by the walker's header code (0 for OVERFLOW)
  logic late;
  logic late_segment;
  logic [1:0] late_code;
  logic late_hit;
  logic [31:0] late_count [3];
  logic [31:0] late_next [3];
  logic [31:0] late_up [3];
  logic [31:0] late_down [3];
  logic [2:0] late_pending;
  logic [2:0] late_pending_next;
  logic [2:0] late_select;
  logic [2:0] late_taken;
  logic [2:0] late_add;
  logic [3:0] late_event;
  logic late_waiting;
  logic [CONTEXTS-1:0] late_release;
  logic [CONTEXTS-1:0] release_next;
  logic release_pending;
  logic release_start;
  logic [5:0] release_index;

  // context bank
  logic [63:0] context_word;
  logic context_load;
  logic context_read;
  logic context_write;
  logic [5:0] context_address;
  logic [63:0] context_wdata;
  logic [63:0] context_rdata;
  logic [31:0] context_tag;
  logic [8:0] context_units;
  logic [8:0] context_total;
  logic context_last;
  logic [3:0] context_tail;
  logic [8:0] context_stamp;

  // segment
  logic [5:0] segment_context;
  logic segment_has_context;
  logic [3:0] segment_drop;
  logic segment_fault;
  logic segment_write;
  logic check_running;
  logic [3:0] step_index;
  logic [4:0] step_word;
  logic [2:0] item_kind;
  logic [12:0] item_length;
  logic [3:0] event_code;
  logic [2:0] drain_step;
  logic drain_done;
  logic [1:0] item_step;
  logic [127:0] list_word;

  // decision and commit terms
  logic segment_ready;
  logic decide;
  logic no_context;
  logic second_last;
  logic past_end;
  logic accept;
  logic fault;
  logic item_pending;
  logic tag_equal;
  logic [5:0] decision_context;
  logic units_present;
  logic [8:0] units_new;
  logic last_new;
  logic [8:0] total_new;
  logic [3:0] tail_new;
  logic complete;
  logic commit_complete;
  logic allocate;
  logic [3:0] commit_status;
  logic [8:0] elapsed;
  logic expired;

  // bitmap
  logic bitmap_check;
  logic bitmap_commit;
  logic [5:0] bitmap_context;
  logic bitmap_clear;
  logic bitmap_busy;
  logic bitmap_done;
  logic bitmap_overlap;

  // pointer bank
  logic pointer_read;
  logic pointer_write;
  logic [7:0] pointer_address;
  logic [31:0] pointer_wdata;
  logic [31:0] pointer_rdata;
  logic pointer_load;
  logic [7:0] pointer_load_address;
  logic [31:0] pointer_raw;
  logic pointer_raw_valid;
  logic [31:0] pointer_row;
  logic pointer_fresh;
  logic pointer_row_valid;
  logic pointer_group_valid;
  logic [7:0] pointer_field;

  // entry side
  logic [9:0] entry_address;
  logic [9:0] entry_next;
  logic beyond_end;
  logic admit_record;
  logic seek_needed;
  logic [7:0] total_load;
  logic [1:0] need;
  logic admit;
  logic record_admitted;
  logic [4:0] pending;
  logic block_request;
  logic [3:0] block_request_index;
  logic block_take;

  // delay line and exit side
  logic [34:0] delay_in;
  logic [34:0] delay_out;
  logic exit_valid;
  logic [31:0] exit_data;
  logic exit_seek_slot;
  logic exit_data_slot;
  logic [31:0] exit_hold;
  logic exit_seek;
  logic exit_record;
  logic late_block;
  logic slot_exited;

  // block queue
  logic [1:0] queue_count;
  logic [11:0] queue_head;
  logic [11:0] queue_tail;
  logic queue_push;
  logic [11:0] queue_entry;
  logic queue_pop;

  // control records
  logic control_request;
  logic [2:0] control_kind;
  logic [63:0] control_body;
  logic control_room;
  logic control_grant;
  logic [1:0] control_extra;

  // timebase
  always_comb begin
    for (int b = 0; b < 21; b++) begin
      tick_mask[b] = 5'(b) < {1'b0, tick_shift} + 5'd6;
    end
  end

  assign tick = &(prescale | ~tick_mask);

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      now <= '0;
    end else begin
      prescale <= prescale + 21'd1;
      if (tick) begin
        now <= now + 9'd1;
      end
    end
  end

  assign context_open = 64'(cam_valid);

  // context word fields
  assign context_tag = context_word[31:0];
  assign context_units = context_word[40:32];
  assign context_total = context_word[49:41];
  assign context_last = context_word[50];
  assign context_tail = context_word[54:51];
  assign context_stamp = context_word[63:55];

  // decision terms
  assign segment_ready = lookup_ready && header_pending && !bitmap_busy;
  assign tag_equal = context_tag == check_tag;
  assign decision_context = cam_hit ? cam_hit_index : cam_free_index;
  assign units_present = unit_end != unit_start;
  assign decide = state == IDLE && !restart_pending && !work_pending && segment_ready;
  assign no_context = cam_hit ? !tag_equal : !cam_free_any;
  assign second_last = cam_hit && context_last && header_last;
  assign past_end = cam_hit && (context_last ? unit_end > context_total : header_last && unit_end < context_total);
  assign accept = decide && header_code == 2'd0 && !no_context && !second_last && !past_end;
  // Equal to accept && !cam_hit, since the tag, overlap and offset checks apply to a hit only.
  // Written apart, its cone into the 64 CAM gates and 512 row-valid clears leaves them out.
  assign allocate = decide && header_code == 2'd0 && cam_free_any && !cam_hit;
  assign fault = (pay_start && !admit && !beyond_end) || late_block;

  // commit terms
  assign units_new = context_units + (unit_end - unit_start);
  assign last_new = context_last || header_last;
  assign total_new = header_last ? unit_end : context_last ? context_total : unit_end > context_total ? unit_end : context_total;
  assign tail_new = header_last ? tail_bytes : context_tail;
  assign complete = last_new && units_new == total_new;
  assign drain_done = state == DRAIN && drain_step == 3'd6 && pending == 5'd0 && (!item_pending || control_grant);
  assign commit_status = segment_drop != 4'd0 ? segment_drop : segment_fault ? EVENT_OVERFLOW : end_status;

  // ignored frames waiting for their EVENT 12, saturating at IGNORE_MAX
  assign ignore_taken = state == IDLE && !restart_pending && ignore_pending && control_grant;

  always_comb begin
    ignore_next = ignore_count;
    if (ignore_valid && !ignore_taken && ignore_count != IGNORE_MAX) begin
      ignore_next = ignore_count + 5'd1;
    end else if (!ignore_valid && ignore_taken) begin
      ignore_next = ignore_count - 5'd1;
    end
  end

  // The walker restarts both tags at the next edge, so a segment still undecided now can no
  // longer be decided. It keeps a walker drop code, else it is dropped with OVERFLOW and
  // releases the session it hit.
  assign late = key_start && header_pending && !decide;

  // EVENTs of late segments waiting to be written, HEADER first. The counts are as wide as the
  // core's counters and wrap with them, so the counters stay exact however long the FIFO
  // stays full.
  always_comb begin
    late_select = 3'b000;
    late_event = EVENT_OVERFLOW;
    if (late_pending[1]) begin
      late_select = 3'b010;
      late_event = EVENT_HEADER;
    end else if (late_pending[2]) begin
      late_select = 3'b100;
      late_event = EVENT_OFFSET;
    end else if (late_pending[0]) begin
      late_select = 3'b001;
    end
  end

  assign late_waiting = late_pending != 3'b000;
  assign late_taken = state == IDLE && !restart_pending && !ignore_pending && control_grant ? late_select : 3'b000;

  // The FIFO grant reaches only the final selects, and the nonzero flags come from the
  // registered counts, so no carry chain lies behind the grant.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      late_add[k] = late_segment && late_code == 2'(k);
      late_up[k] = late_count[k] + 32'd1;
      late_down[k] = late_count[k] - 32'd1;
      late_next[k] = late_count[k];
      late_pending_next[k] = late_pending[k];
      if (late_add[k] && !late_taken[k]) begin
        late_next[k] = late_up[k];
        late_pending_next[k] = late_count[k] != 32'hFFFF_FFFF;
      end else if (late_taken[k] && !late_add[k]) begin
        late_next[k] = late_down[k];
        late_pending_next[k] = late_count[k] != 32'd1;
      end
    end
  end

  // sessions of late segments waiting for their release, lowest context first
  assign release_start = state == IDLE && !restart_pending && !ignore_pending && !late_waiting && release_pending;

  always_comb begin
    release_index = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (late_release[c]) begin
        release_index = 6'(c);
      end
    end
  end

  always_comb begin
    release_next = late_release;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (late_segment && late_hit && cam_hit_index == 6'(c)) begin
        release_next[c] = 1'b1;
      end
      if (release_start && release_index == 6'(c)) begin
        release_next[c] = 1'b0;
      end
    end
  end

  // A visit starts only once the last frame's key and header results are in, so that neither
  // its lookup read nor its decision can fall inside the visit.
  assign scan_start = !walker_busy && !key_valid && !lookup_read && !header_valid && !header_pending
                      && scan_due && total_load <= 8'd120;

  // timeout
  assign elapsed = now - context_stamp;
  assign expired = timeout != 8'd0 && elapsed > {1'b0, timeout};

  // pointer row as read, a clear row reading as zero
  assign pointer_row = pointer_raw_valid ? pointer_raw : 32'd0;
  assign pointer_field = pointer_row[8 * step_index[1:0] +: 8];

  // sequencer
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lookup_read <= 1'b0;
      lookup_load <= 1'b0;
      lookup_ready <= 1'b0;
      header_pending <= 1'b0;
      end_pending <= 1'b0;
      end_status <= '0;
      ignore_count <= '0;
      ignore_pending <= 1'b0;
      restart_pending <= 1'b1;
      work_pending <= 1'b0;
      late_segment <= 1'b0;
      late_code <= '0;
      late_hit <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        late_count[k] <= '0;
      end
      late_pending <= '0;
      late_release <= '0;
      release_pending <= 1'b0;
      context_word <= '0;
      segment_context <= '0;
      segment_has_context <= 1'b0;
      segment_drop <= '0;
      check_running <= 1'b0;
      step_index <= '0;
      step_word <= '0;
      item_kind <= KIND_DESC;
      item_length <= '0;
      event_code <= '0;
      drain_step <= '0;
      scan_due <= 1'b0;
      scan_index <= '0;
      block_take <= 1'b0;
      item_pending <= 1'b0;
      segment_write <= 1'b0;
      segment_fault <= 1'b0;
      commit_complete <= 1'b0;
    end else begin
      lookup_read <= key_valid;
      // The terms of complete hold from the cycle after the decision until COMMIT, which comes
      // two cycles later at the earliest, so COMMIT reads it from a register. The bench asserts
      // that both agree there.
      commit_complete <= complete;
      lookup_load <= lookup_read;
      block_take <= 1'b0;

      if (context_load) begin
        context_word <= context_rdata;
      end
      if (key_valid) begin
        lookup_ready <= 1'b0;
      end else if (lookup_load) begin
        lookup_ready <= 1'b1;
      end
      // A late segment's frame has ended, so its end report and any fault are its own.
      late_segment <= late;
      if (late) begin
        late_code <= header_code;
        late_hit <= header_code == 2'd0 && cam_hit && tag_equal;
        header_pending <= 1'b0;
        end_pending <= 1'b0;
        segment_fault <= 1'b0;
      end
      if (header_valid) begin
        header_pending <= 1'b1;
      end
      if (end_valid) begin
        end_pending <= 1'b1;
        end_status <= end_code;
      end
      // One EVENT 12 for each ignored frame, also when several wait while the sequencer is busy
      // or one arrives in the cycle in which its predecessor's EVENT is granted. The flag is the
      // count's nonzero state in a register of its own, so the decision reads one flop as before.
      ignore_count <= ignore_next;
      ignore_pending <= ignore_next != 5'd0;
      for (int k = 0; k < 3; k++) begin
        late_count[k] <= late_next[k];
        late_pending[k] <= late_pending_next[k];
      end
      late_release <= release_next;
      release_pending <= release_next != '0;
      work_pending <= ignore_next != 5'd0 || late_pending_next != 3'b000 || release_next != '0;
      if (tick) begin
        scan_due <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (restart_pending) begin
            if (control_grant) begin
              restart_pending <= 1'b0;
            end
          end else if (ignore_pending) begin
            // EVENT 12 written when granted, counted down in ignore_next
          end else if (late_waiting) begin
            // EVENT of a late segment written when granted, counted down in late_next
          end else if (release_pending) begin
            segment_context <= release_index;
            state <= LATE_RELEASE;
          end else if (segment_ready) begin
            lookup_ready <= 1'b0;
            header_pending <= 1'b0;
            segment_drop <= '0;
            segment_has_context <= accept;
            check_running <= accept && cam_hit && units_present;
            segment_context <= decision_context;
            step_index <= unit_start[7:4];
            step_word <= {unit_start[3:0], 1'b0};
            if (header_code != 2'd0) begin
              event_code <= {2'd0, header_code};
              state <= EVENT;
            end else if (no_context) begin
              segment_drop <= EVENT_NOCONTEXT;
              state <= PAYLOAD;
            end else if (second_last) begin
              segment_drop <= EVENT_OVERLAP;
              state <= PAYLOAD;
            end else if (past_end) begin
              segment_drop <= EVENT_OFFSET;
              state <= PAYLOAD;
            end else begin
              if (!cam_hit) begin
                context_word <= {now, 4'd0, 1'b0, 9'd0, 9'd0, check_tag};
              end
              state <= CHECK;
            end
          end else if (scan_start) begin
            state <= SCAN_READ;
          end
        end

        CHECK: begin
          if (!check_running || bitmap_done) begin
            check_running <= 1'b0;
            if (check_running && bitmap_overlap) begin
              segment_drop <= EVENT_OVERLAP;
              state <= PAYLOAD;
            end else if (segment_fault || slot_exited) begin
              segment_drop <= EVENT_OVERFLOW;
              state <= PAYLOAD;
            end else begin
              segment_write <= 1'b1;
              state <= units_present ? BLOCK_SET : PAYLOAD;
            end
          end
        end

        BLOCK_READ: begin
          state <= BLOCK_WAIT;
        end

        BLOCK_WAIT: begin
          state <= BLOCK_SET;
        end

        BLOCK_SET: begin
          if (pointer_field[7]) begin
            state <= PAYLOAD;
          end else if (!credit_valid) begin
            segment_drop <= EVENT_POOL;
            segment_write <= 1'b0;
            state <= PAYLOAD;
          end else if (!control_room) begin
            segment_drop <= EVENT_OVERFLOW;
            segment_write <= 1'b0;
            state <= PAYLOAD;
          end else if (control_grant) begin
            state <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (segment_fault && segment_drop == 4'd0) begin
            segment_drop <= EVENT_OVERFLOW;
            segment_write <= 1'b0;
          end else if (block_request && segment_drop == 4'd0) begin
            block_take <= 1'b1;
            step_index <= block_request_index;
            step_word <= 5'd0;
            state <= BLOCK_READ;
          end else if (end_pending && !block_request) begin
            state <= COMMIT;
          end else if (block_request) begin
            block_take <= 1'b1;
          end
        end

        COMMIT: begin
          end_pending <= 1'b0;
          segment_fault <= 1'b0;
          event_code <= '0;
          item_pending <= 1'b0;
          item_kind <= KIND_RELEASE;
          if (commit_status == 4'd0) begin
            item_pending <= commit_complete;
            item_kind <= KIND_DESC;
            item_length <= tail_new == 4'd0 ? {total_new, 4'd0} : {total_new - 9'd1, tail_new};
          end else begin
            // A session that never received a block is freed without a RELEASE, because the
            // core only counts it as open from its first ALLOC.
            item_pending <= segment_has_context && pointer_group_valid
                            && (commit_status == EVENT_POOL || commit_status == EVENT_OVERFLOW);
            event_code <= commit_status;
          end
          state <= DRAIN;
        end

        DRAIN: begin
          if (drain_step != 3'd6) begin
            drain_step <= drain_step + 3'd1;
          end else if (drain_done) begin
            drain_step <= '0;
            segment_write <= 1'b0;
            item_pending <= 1'b0;
            state <= event_code != 4'd0 ? EVENT : IDLE;
          end
        end

        EVENT: begin
          if (control_grant) begin
            state <= IDLE;
          end
        end

        SCAN_READ: begin
          if (lookup_read) begin
            // bank taken by a lookup, read again next cycle
          end else if (context_open[scan_index]) begin
            state <= SCAN_WAIT;
          end else begin
            scan_index <= scan_index == 6'(CONTEXTS - 1) ? 6'd0 : scan_index + 6'd1;
            scan_due <= scan_index != 6'(CONTEXTS - 1);
            state <= IDLE;
          end
        end

        SCAN_WAIT: begin
          state <= SCAN_DECIDE;
        end

        // The late segment's CAM entry is already cleared, and nothing is allocated before its
        // release, so its pointer rows are still the session's.
        LATE_RELEASE: begin
          item_pending <= pointer_group_valid;
          item_kind <= KIND_RELEASE;
          event_code <= '0;
          state <= DRAIN;
        end

        SCAN_DECIDE: begin
          scan_index <= scan_index == 6'(CONTEXTS - 1) ? 6'd0 : scan_index + 6'd1;
          scan_due <= scan_index != 6'(CONTEXTS - 1);
          if (expired) begin
            segment_context <= scan_index;
            item_pending <= pointer_group_valid;
            item_kind <= KIND_RELEASE;
            event_code <= EVENT_TIMEOUT;
            state <= DRAIN;
          end else begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A record refused at entry or a block missing at the exit ends the segment's writes at
      // once, before its next slot leaves the delay line.
      if (fault) begin
        segment_fault <= 1'b1;
        segment_write <= 1'b0;
      end
    end
  end

  // slots of the current frame that left before its decision
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      slot_exited <= 1'b0;
    end else if (header_valid) begin
      slot_exited <= 1'b0;
    end else if (exit_seek_slot || exit_data_slot) begin
      slot_exited <= 1'b1;
    end
  end

  // lookup CAM
  always_comb begin
    cam_write = 1'b0;
    cam_write_index = decision_context;
    cam_write_valid = 1'b1;
    if (allocate) begin
      cam_write = 1'b1;
    end else if (state == COMMIT && (commit_status == 4'd0 ? commit_complete
                 : segment_has_context && (commit_status == EVENT_POOL || commit_status == EVENT_OVERFLOW))) begin
      cam_write = 1'b1;
      cam_write_index = segment_context;
      cam_write_valid = 1'b0;
    end else if (state == SCAN_DECIDE && expired) begin
      cam_write = 1'b1;
      cam_write_index = scan_index;
      cam_write_valid = 1'b0;
    end else if (late_segment && late_hit) begin
      // The CAM result holds until the next compare, so decision_context is the hit entry.
      cam_write = 1'b1;
      cam_write_valid = 1'b0;
    end
  end

  tpr_port_cam #(
    .CONTEXTS (CONTEXTS)
  ) u_cam (
    .clk_port     (clk_port),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .compare      (key_valid),
    .key          (lookup_tag),
    .write_enable (cam_write),
    .write_index  (cam_write_index),
    .write_valid  (cam_write_valid),
    .write_tag    (lookup_tag),
    .hit          (cam_hit),
    .hit_index    (cam_hit_index),
    .free_any     (cam_free_any),
    .free_index   (cam_free_index),
    .valid        (cam_valid)
  );

  // context bank
  always_comb begin
    context_read = 1'b0;
    context_write = 1'b0;
    context_address = decision_context;
    context_wdata = {now, 4'd0, 1'b0, 9'd0, 9'd0, check_tag};
    if (lookup_read) begin
      context_read = 1'b1;
    end else if (state == SCAN_READ && context_open[scan_index]) begin
      context_read = 1'b1;
      context_address = scan_index;
    end else if (allocate) begin
      context_write = 1'b1;
    end else if (state == COMMIT && commit_status == 4'd0) begin
      context_write = 1'b1;
      context_address = segment_context;
      context_wdata = {now, tail_new, last_new, total_new, units_new, context_tag};
    end
  end

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      context_load <= 1'b0;
    end else begin
      context_load <= context_read;
    end
  end

  tpr_ram_64x64 u_context_bank (
    .clk    (clk_port),
    .enable (context_read || context_write),
    .write  (context_write),
    .addr   (context_address),
    .wdata  (context_wdata),
    .wmask  ({64{1'b1}}),
    .rdata  (context_rdata)
  );

  // bitmap
  assign bitmap_check = accept && cam_hit && units_present;
  assign bitmap_commit = state == COMMIT && commit_status == 4'd0 && units_present;
  assign bitmap_context = bitmap_commit ? segment_context : cam_hit_index;
  assign bitmap_clear = allocate;

  tpr_port_bitmap #(
    .CONTEXTS (CONTEXTS)
  ) u_bitmap (
    .clk_port      (clk_port),
    .rst_n         (rst_n),
    .check_start   (bitmap_check),
    .commit_start  (bitmap_commit),
    .context_index (bitmap_context),
    .unit_start    (unit_start),
    .unit_end      (unit_end),
    .clear_enable  (bitmap_clear),
    .clear_index   (cam_write_index),
    .busy          (bitmap_busy),
    .check_done    (bitmap_done),
    .overlap       (bitmap_overlap)
  );

  // pointer bank
  always_comb begin
    pointer_read = 1'b0;
    pointer_write = 1'b0;
    pointer_address = {segment_context, step_index[3:2]};
    for (int f = 0; f < 4; f++) begin
      pointer_wdata[8 * f +: 8] = 2'(f) == step_index[1:0] ? {1'b1, credit_block} : pointer_row[8 * f +: 8];
    end
    if (accept) begin
      pointer_read = 1'b1;
      pointer_address = {decision_context, unit_start[7:6]};
    end else if (state == BLOCK_READ) begin
      pointer_read = 1'b1;
    end else if (state == BLOCK_SET && control_grant) begin
      pointer_write = 1'b1;
    end else if (state == DRAIN && drain_step[2] == 1'b0) begin
      pointer_read = 1'b1;
      pointer_address = {segment_context, drain_step[1:0]};
    end
  end

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      pointer_load <= 1'b0;
      pointer_load_address <= '0;
      pointer_raw <= '0;
      pointer_raw_valid <= 1'b0;
      pointer_fresh <= 1'b0;
    end else begin
      pointer_load <= pointer_read;
      pointer_load_address <= pointer_address;
      pointer_fresh <= pointer_load;
      if (pointer_load) begin
        pointer_raw <= pointer_rdata;
        pointer_raw_valid <= pointer_row_valid;
      end
    end
  end

  tpr_ram_256x32 u_pointer_bank (
    .clk    (clk_port),
    .enable (pointer_read || pointer_write),
    .write  (pointer_write),
    .addr   (pointer_address),
    .wdata  (pointer_wdata),
    .wmask  ({32{1'b1}}),
    .rdata  (pointer_rdata)
  );

  tpr_port_row_valid #(
    .CONTEXTS (CONTEXTS)
  ) u_pointer_valid (
    .clk_port     (clk_port),
    .rst_n        (rst_n),
    .set_enable   (pointer_write),
    .set_row      (pointer_address),
    .clear_enable (bitmap_clear),
    .clear_index  (cam_write_index),
    .read_row     (pointer_load_address),
    .read_valid   (pointer_row_valid),
    .group_index  (state == SCAN_DECIDE ? scan_index : segment_context),
    .group_valid  (pointer_group_valid)
  );

  // entry side: record address, block requests and admission
  assign entry_next = pay_first ? {1'b0, unit_start[7:0], 1'b0} : entry_address + 10'd1;
  assign seek_needed = pay_first || entry_next[4:0] == 5'd0;

  // A frame that carries more payload than its Length field writes nothing past the
  // segment's last unit. It is dropped with LENGTH at its end, but its extra records would
  // already have overwritten units that the session holds.
  assign beyond_end = entry_next >= {unit_end, 1'b0};
  assign admit_record = admit && !beyond_end;
  assign need = seek_needed ? 2'd2 : 2'd1;
  assign total_load = fifo_used + 8'(pending);

  // Admission keeps four rows free for control records, so an admitted record always finds
  // room when it leaves the delay line.
  assign admit = total_load + 8'(need) <= 8'd124;

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      entry_address <= '0;
      record_admitted <= 1'b0;
      pending <= '0;
      block_request <= 1'b0;
      block_request_index <= '0;
    end else begin
      pending <= pending + (pay_start && admit_record ? 5'(need) : 5'd0) - 5'(exit_seek_slot) - 5'(exit_data_slot);
      if (pay_start) begin
        entry_address <= entry_next;
        record_admitted <= admit_record;
      end
      if (pay_start && admit_record && seek_needed && !pay_first) begin
        block_request <= 1'b1;
        block_request_index <= entry_next[8:5];
      end else if (block_take) begin
        block_request <= 1'b0;
      end
    end
  end

  assign delay_in = {pay_valid, pay_data, pay_start && seek_needed && admit_record, pay_end && record_admitted};

  tpr_port_delay #(
    .WIDTH (35),
    .DEPTH (DELAY)
  ) u_delay (
    .clk_port (clk_port),
    .rst_n    (rst_n),
    .in_word  (delay_in),
    .out_word (delay_out)
  );

  // exit side: SEEK and DATA records
  assign exit_valid = delay_out[34];
  assign exit_data = delay_out[33:2];
  assign exit_seek_slot = delay_out[1];
  assign exit_data_slot = delay_out[0];
  assign exit_seek = exit_seek_slot && segment_write && queue_count != 2'd0;
  assign exit_record = exit_seek || (exit_data_slot && segment_write);
  assign late_block = exit_seek_slot && segment_write && queue_count == 2'd0;

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      exit_hold <= '0;
    end else if (exit_valid) begin
      exit_hold <= exit_data;
    end
  end

  // block queue
  assign queue_push = state == BLOCK_SET && (pointer_field[7] || control_grant);
  assign queue_entry = {pointer_field[7] ? pointer_field[6:0] : credit_block, step_word};
  assign queue_pop = exit_seek;

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else if (drain_done) begin
      queue_count <= '0;
    end else begin
      if (queue_pop && queue_push) begin
        if (queue_count == 2'd1) begin
          queue_head <= queue_entry;
        end else begin
          queue_head <= queue_tail;
          queue_tail <= queue_entry;
        end
      end else if (queue_pop) begin
        queue_head <= queue_tail;
        queue_count <= queue_count - 2'd1;
      end else if (queue_push) begin
        if (queue_count == 2'd0) begin
          queue_head <= queue_entry;
        end else begin
          queue_tail <= queue_entry;
        end
        queue_count <= queue_count + 2'd1;
      end
    end
  end

  // control records
  always_comb begin
    control_request = 1'b0;
    control_kind = KIND_EVENT;
    control_body = {60'd0, event_code};
    control_extra = 2'd0;
    case (state)
      IDLE: begin
        // RESTART waits for the release, because the write port stays live while this logic
        // is held in reset.
        if (restart_pending) begin
          control_request = session_active;
          control_kind = KIND_RESTART;
          control_body = '0;
        end else if (ignore_pending) begin
          control_request = 1'b1;
          control_body = {60'd0, EVENT_IGNORED};
        end else if (late_waiting) begin
          control_request = 1'b1;
          control_body = {60'd0, late_event};
        end
      end
      BLOCK_SET: begin
        control_request = !pointer_field[7] && credit_valid;
        control_kind = KIND_ALLOC;
        control_body = {47'd0, !pointer_group_valid, 2'd0, segment_context, 1'b0, credit_block};
      end
      DRAIN: begin
        control_request = drain_step == 3'd6 && pending == 5'd0 && item_pending;
        control_kind = item_kind;
        control_body = item_kind == KIND_DESC ? {35'd0, item_length, 10'd0, segment_context} : {58'd0, segment_context};
        control_extra = 2'd2;
      end
      EVENT: begin
        control_request = 1'b1;
      end
      default: begin
        control_request = 1'b0;
      end
    endcase
  end

  assign control_room = total_load + 8'(control_extra) < 8'd128;
  assign control_grant = control_request && !exit_record && item_step == 2'd0 && control_room;

  // Every write, credit pop and item start is qualified by session_active as data. The
  // session flops clear through their reset pins in the cycle after the chain's last flop
  // falls, and static timing does not follow a path through a reset pin, so without this
  // term a late clear could write half a record or pop a credit without its ALLOC.
  assign write_allowed = session_active;
  assign credit_pop = write_allowed && state == BLOCK_SET && control_grant;

  // DESC and RELEASE items
  //
  // The two LIST records follow their DESC or RELEASE on the next two edges from flops on the
  // port's rst_n, so an item that has started is finished even when a port request resets the
  // session logic in between. Room for all three records is checked before the first.
  always_ff @(posedge clk_port or negedge port_rst_n) begin
    if (!port_rst_n) begin
      item_step <= '0;
      list_word <= '0;
    end else begin
      if (state == DRAIN && pointer_fresh) begin
        list_word <= {pointer_row, list_word[127:32]};
      end
      if (write_allowed && state == DRAIN && control_grant) begin
        item_step <= 2'd1;
      end else if (item_step == 2'd1) begin
        item_step <= 2'd2;
      end else if (item_step == 2'd2) begin
        item_step <= 2'd0;
      end
    end
  end

  // write port
  assign fifo_write = item_step != 2'd0 || (write_allowed && (exit_record || control_grant));

  always_comb begin
    if (item_step == 2'd1) begin
      fifo_record = {KIND_LIST, list_word[63:0]};
    end else if (item_step == 2'd2) begin
      fifo_record = {KIND_LIST, list_word[127:64]};
    end else if (exit_seek) begin
      fifo_record = {KIND_SEEK, 52'd0, queue_head};
    end else if (exit_record) begin
      fifo_record = {KIND_DATA, exit_valid ? exit_data : 32'd0, exit_hold};
    end else begin
      fifo_record = {control_kind, control_body};
    end
  end

endmodule
