-- Bitmap read-merge-write pipeline of one port, one rule per port cycle

-- Sizes
const
  CONTEXTS: 2;
  WORDS: 2;
  BITS: 2;
  UNITS: WORDS * BITS;
  ROWS: CONTEXTS * WORDS;
  SPACING: 16;
  LANES: 2;

  -- A write to a row passes its merged word to every read of that row in flight
  FORWARD: true;

  -- A check read waits while a commit writes the single-port bank
  READ_YIELDS_TO_WRITE: true;

  -- Allocating a context clears its row-valid flops
  CLEAR_ON_ALLOCATION: true;

  -- A bad frame or an overlapping segment writes nothing
  COMMIT_ONLY_GOOD: true;

type
  context_t: 0..CONTEXTS-1;
  word_index_t: 0..WORDS-1;
  unit_t: 0..UNITS-1;
  row_t: 0..ROWS-1;
  bit_t: 0..BITS-1;
  word_t: array[bit_t] of boolean;
  lane_t: 0..LANES-1;
  lane_count_t: 0..LANES;
  spacing_t: 0..SPACING;

  segment_t: 0..UNITS * (UNITS + 1) / 2;
  outcome_t: enum { NO_END, GOOD_END, BAD_END };
  phase_t: enum { READING, HELD, WRITING };

  -- One segment between its check read and its commit
  lane_state_t: record
    context: context_t;
    first: unit_t;
    last: unit_t;
    phase: phase_t;
    next: word_index_t;
    register: array[word_index_t] of word_t;
  end;

  read_t: record
    lane: lane_t;
    word: word_index_t;
    row: row_t;
  end;

var
  bank: array[row_t] of word_t;
  row_valid: array[row_t] of boolean;
  lane: array[lane_t] of lane_state_t;
  lanes: lane_count_t;
  read_out: read_t;
  since_start: spacing_t;

  -- Units received, kept apart from the pipeline
  received: array[row_t] of word_t;

-- Segment geometry, segment 0 standing for no new segment
function segment_first(s: segment_t): unit_t;
var n: segment_t;
begin
  n := 1;
  for f: unit_t do
    for l: unit_t do
      if l >= f then
        if n = s then
          return f;
        endif;
        n := n + 1;
      endif;
    endfor;
  endfor;
  return 0;
end;

function segment_last(s: segment_t): unit_t;
var n: segment_t;
begin
  n := 1;
  for f: unit_t do
    for l: unit_t do
      if l >= f then
        if n = s then
          return l;
        endif;
        if n < UNITS * (UNITS + 1) / 2 then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return 0;
end;

function first_word(l: lane_state_t): word_index_t;
begin
  return l.first / BITS;
end;

function last_word(l: lane_state_t): word_index_t;
begin
  return l.last / BITS;
end;

function covers(l: lane_state_t; w: word_index_t; b: bit_t): boolean;
begin
  return w * BITS + b >= l.first & w * BITS + b <= l.last;
end;

function meets(x: word_t; l: lane_state_t; w: word_index_t): boolean;
begin
  return exists b: bit_t do x[b] & covers(l, w, b) endexists;
end;

function merged(x: word_t; l: lane_state_t; w: word_index_t): word_t;
var m: word_t;
begin
  for b: bit_t do
    m[b] := x[b] | covers(l, w, b);
  endfor;
  return m;
end;

function empty(): word_t;
var m: word_t;
begin
  for b: bit_t do
    m[b] := false;
  endfor;
  return m;
end;

function row_of(c: context_t; w: word_index_t): row_t;
begin
  return c * WORDS + w;
end;

function bank_word(r: row_t): word_t;
begin
  if row_valid[r] then
    return bank[r];
  endif;
  return empty();
end;

function registered(i: lane_t): boolean;
begin
  return lane[i].phase = HELD & (isundefined(read_out.lane) | read_out.lane != i);
end;

function context_busy(c: context_t): boolean;
begin
  return exists i: lane_t do i < lanes & lane[i].context = c endexists;
end;

-- One port cycle
ruleset segment: segment_t; c: context_t; fresh: boolean; outcome: outcome_t do
  rule "port cycle"
    -- a new segment's check, at most one per SPACING cycles
    (segment != 0 -> (lanes < LANES & since_start >= SPACING & (fresh -> !context_busy(c)))) &
    (segment = 0 -> (c = 0 & !fresh)) &

    -- end of frame of the oldest segment, once its read data is registered
    (outcome != NO_END -> (lanes > 0 & registered(0)))
  ==>
  var start: boolean;
  var commit: boolean;
  var good: boolean;
  var first: unit_t;
  var last: unit_t;
  var write_active: boolean;
  var write_row: row_t;
  var write_data: word_t;
  var write_lane: lane_t;
  var read_active: boolean;
  var read_row: row_t;
  var overlap: boolean;
  var expected: boolean;
  var dout: word_t;
  var w: word_index_t;
  begin
    start := segment != 0;
    commit := outcome != NO_END;
    good := outcome = GOOD_END;
    if start then
      first := segment_first(segment);
      last := segment_last(segment);
    endif;

    -- Commit decision at end of frame
    if commit then
      overlap := false;
      expected := false;
      for k: word_index_t do
        if k >= first_word(lane[0]) & k <= last_word(lane[0]) then
          assert lane[0].register[k] = received[row_of(lane[0].context, k)]
            "read register differs from the units received";
          if meets(lane[0].register[k], lane[0], k) then
            overlap := true;
          endif;
          if meets(received[row_of(lane[0].context, k)], lane[0], k) then
            expected := true;
          endif;
        endif;
      endfor;
      assert overlap = expected "overlap not detected exactly";

      if good & !expected then
        for k: word_index_t do
          if k >= first_word(lane[0]) & k <= last_word(lane[0]) then
            received[row_of(lane[0].context, k)] :=
              merged(received[row_of(lane[0].context, k)], lane[0], k);
          endif;
        endfor;
      endif;

      if (good & !overlap) | !COMMIT_ONLY_GOOD then
        lane[0].phase := WRITING;
        lane[0].next := first_word(lane[0]);
      else
        for i: lane_t do
          if i + 1 < lanes then
            lane[i] := lane[i + 1];
          endif;
        endfor;
        undefine lane[lanes - 1];
        lanes := lanes - 1;
        if !isundefined(read_out.lane) then
          read_out.lane := read_out.lane - 1;
        endif;
      endif;
    endif;

    -- Bank port, a write before a check read
    write_active := false;
    read_active := false;
    for i: lane_t do
      if i < lanes & lane[i].phase = WRITING & !write_active then
        write_active := true;
        write_lane := i;
        w := lane[i].next;
        write_row := row_of(lane[i].context, w);
        write_data := merged(lane[i].register[w], lane[i], w);
      endif;
    endfor;

    -- Read data registered, taking the merged word of a write to the same row
    if !isundefined(read_out.row) then
      dout := bank_word(read_out.row);
      if write_active & write_row = read_out.row & FORWARD then
        dout := write_data;
      endif;
      lane[read_out.lane].register[read_out.word] := dout;
      undefine read_out;
    endif;

    -- Check read
    for i: lane_t do
      if i < lanes & lane[i].phase = READING & !read_active then
        if !write_active | !READ_YIELDS_TO_WRITE then
          assert !write_active "check read and commit write in one cycle";
          read_active := true;
          read_row := row_of(lane[i].context, lane[i].next);
          w := lane[i].next;
          if w = last_word(lane[i]) then
            lane[i].phase := HELD;
          else
            lane[i].next := w + 1;
          endif;
          undefine read_out;
          read_out.lane := i;
          read_out.word := w;
          read_out.row := read_row;
        endif;
      endif;
    endfor;

    -- Held read data of the same row takes the merged word too
    if write_active & FORWARD then
      for i: lane_t do
        if i < lanes & i != write_lane then
          for k: word_index_t do
            if !isundefined(lane[i].register[k][0]) & row_of(lane[i].context, k) = write_row then
              lane[i].register[k] := write_data;
            endif;
          endfor;
        endif;
      endfor;
    endif;

    -- Bank write
    if write_active then
      bank[write_row] := write_data;
      row_valid[write_row] := true;
      if lane[write_lane].next = last_word(lane[write_lane]) then
        assert write_lane = 0 "commit out of order";
        for i: lane_t do
          if i + 1 < lanes then
            lane[i] := lane[i + 1];
          endif;
        endfor;
        undefine lane[lanes - 1];
        lanes := lanes - 1;
        if !isundefined(read_out.lane) then
          read_out.lane := read_out.lane - 1;
        endif;
      else
        lane[write_lane].next := lane[write_lane].next + 1;
      endif;
    endif;

    -- New segment, context allocated on its first segment
    if start then
      undefine lane[lanes];
      lane[lanes].context := c;
      lane[lanes].first := first;
      lane[lanes].last := last;
      lane[lanes].phase := READING;
      lane[lanes].next := first / BITS;
      lanes := lanes + 1;
      since_start := 0;
      if fresh then
        for k: word_index_t do
          if CLEAR_ON_ALLOCATION then
            row_valid[row_of(c, k)] := false;
          endif;
          received[row_of(c, k)] := empty();
        endfor;
      endif;
    elsif since_start < SPACING then
      since_start := since_start + 1;
    endif;
  end;
end;

-- Port reset between segments
rule "port session reset"
  lanes = 0
==>
begin
  for r: row_t do
    row_valid[r] := false;
    received[r] := empty();
  endfor;
end;

startstate
begin
  -- Stale contents after power-up
  for r: row_t do
    for b: bit_t do
      bank[r][b] := true;
    endfor;
    row_valid[r] := false;
    received[r] := empty();
  endfor;
  undefine lane;
  lanes := 0;
  undefine read_out;
  since_start := SPACING;
end;

-- Checks
invariant "bank and row-valid hold exactly the units received"
  forall r: row_t do
    (forall b: bit_t do (row_valid[r] & bank[r][b]) = received[r][b] endforall) |
    (lanes > 0 & lane[0].phase = WRITING &
     exists k: word_index_t do
       k >= lane[0].next & k <= last_word(lane[0]) & row_of(lane[0].context, k) = r
     endexists)
  endforall;
