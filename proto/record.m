-- Record protocol between the port partitions and the core across port stop and restart

-- Sizes
const
  PORTS: 2;
  CONTEXTS: 1;
  BLOCKS: 3;
  CREDITS: 2;
  DEPTH: 2;
  SESSION_BLOCKS: 2;
  ACCOUNT_LIMIT: 4;

  -- A new-session ALLOC dropped after a port-down flush counts one flushed session
  LATE_ALLOC_COUNTS: true;

  -- An ALLOC dropped after a port-down flush returns its block
  LATE_ALLOC_FREES: true;

  -- Records after a port-down flush are dropped until RESTART
  DROP_AFTER_FLUSH: true;

type
  port_t: scalarset(PORTS);
  context_t: scalarset(CONTEXTS);
  block_t: scalarset(BLOCKS);
  slot_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  credit_fill_t: 0..CREDITS;
  queue_slot_t: 0..BLOCKS-1;
  queue_fill_t: 0..BLOCKS;
  account_t: 0..ACCOUNT_LIMIT;
  block_set_t: array[block_t] of boolean;

  kind_t: enum { DATA, ALLOC, DESC, RELEASE, RESTART, LIST };

  record_t: record
    kind: kind_t;
    block: block_t;
    context: context_t;
    fresh: boolean;
    blocks: block_set_t;
  end;

  block_state_t: enum { FREE, CREDIT, FILLING, QUEUED, READING };

  entry_t: record
    state: block_state_t;
    port: port_t;
    context: context_t;
  end;

  phase_t: enum { RUNNING, DRAINING, IN_RESET };
  mode_t: enum { LIVE, DROPPING };

  item_t: record
    kind: kind_t;
    context: context_t;
    second: boolean;
    blocks: block_set_t;
  end;

  -- Port side, on the port clock
  port_state_t: record
    phase: phase_t;
    open: array[context_t] of boolean;
    owner: array[block_t] of context_t;
    written: array[block_t] of boolean;
    item: item_t;
    credit: block_set_t;
    credits: credit_fill_t;
  end;

  -- Write FIFO in order
  fifo_t: record
    entry: array[slot_t] of record_t;
    count: fill_t;
  end;

  -- Core side of one port
  reader_t: record
    mode: mode_t;
    open: array[context_t] of boolean;
    item: item_t;
    unaccounted: account_t;
  end;

var
  port: array[port_t] of port_state_t;
  fifo: array[port_t] of fifo_t;
  reader: array[port_t] of reader_t;
  table: array[block_t] of entry_t;
  queue: array[queue_slot_t] of block_set_t;
  queued: queue_fill_t;
  reading: boolean;

-- Helpers
function no_blocks(): block_set_t;
var set: block_set_t;
begin
  for b: block_t do
    set[b] := false;
  endfor;
  return set;
end;

function belongs(p: port_t; b: block_t; c: context_t): boolean;
begin
  return !isundefined(port[p].owner[b]) & port[p].owner[b] = c;
end;

function session_blocks(p: port_t; c: context_t): block_set_t;
var set: block_set_t;
begin
  for b: block_t do
    set[b] := belongs(p, b, c);
  endfor;
  return set;
end;

function session_size(p: port_t; c: context_t): 0..BLOCKS;
var n: 0..BLOCKS;
begin
  n := 0;
  for b: block_t do
    if belongs(p, b, c) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function session_written(p: port_t; c: context_t): boolean;
begin
  return forall b: block_t do
    !belongs(p, b, c) | port[p].written[b]
  endforall;
end;

function owned_by(b: block_t; s: block_state_t; p: port_t): boolean;
begin
  return table[b].state = s & table[b].port = p;
end;

function named_by_alloc(p: port_t; b: block_t): boolean;
begin
  return exists i: slot_t do
    i < fifo[p].count & fifo[p].entry[i].kind = ALLOC & fifo[p].entry[i].block = b
  endexists;
end;

procedure free_block(b: block_t);
begin
  table[b].state := FREE;
  undefine table[b].port;
  undefine table[b].context;
end;

procedure write_record(p: port_t; r: record_t);
begin
  assert fifo[p].count < DEPTH "write FIFO overrun";
  fifo[p].entry[fifo[p].count] := r;
  fifo[p].count := fifo[p].count + 1;
end;

procedure settle(p: port_t);
begin
  assert reader[p].unaccounted > 0 "session accounted twice";
  reader[p].unaccounted := reader[p].unaccounted - 1;
end;

-- Port-down flush
procedure flush(p: port_t);
begin
  for b: block_t do
    if owned_by(b, FILLING, p) then
      free_block(b);
    endif;
  endfor;
  undefine reader[p].item;
  for c: context_t do
    if reader[p].open[c] then
      settle(p);
      reader[p].open[c] := false;
    endif;
  endfor;
end;

-- Act on a complete DESC or RELEASE
procedure close_session(p: port_t);
var c: context_t;
var kind: kind_t;
var blocks: block_set_t;
begin
  c := reader[p].item.context;
  kind := reader[p].item.kind;
  blocks := reader[p].item.blocks;
  undefine reader[p].item;

  assert reader[p].open[c] "DESC or RELEASE for a context that is not open";

  for b: block_t do
    if blocks[b] then
      assert owned_by(b, FILLING, p) & table[b].context = c "item names a block that the session does not own";
    else
      assert !(owned_by(b, FILLING, p) & table[b].context = c) "session block left out of its item";
    endif;
  endfor;

  if kind = DESC then
    queue[queued] := blocks;
    queued := queued + 1;
    for b: block_t do
      if blocks[b] then
        table[b].state := QUEUED;
        undefine table[b].port;
        undefine table[b].context;
      endif;
    endfor;
  else
    for b: block_t do
      if blocks[b] then
        free_block(b);
      endif;
    endfor;
  endif;

  reader[p].open[c] := false;
  settle(p);
end;

-- Core reader, one record
procedure take(p: port_t; r: record_t);
begin
  if reader[p].mode = DROPPING then
    switch r.kind
    case ALLOC:
      assert owned_by(r.block, CREDIT, p) "ALLOC names a block not credited to the port";
      if LATE_ALLOC_FREES then
        free_block(r.block);
      endif;
      if r.fresh & LATE_ALLOC_COUNTS then
        settle(p);
      endif;
    case RESTART:
      reader[p].mode := LIVE;
    else
    endswitch;
    return;
  endif;

  if !isundefined(reader[p].item.kind) then
    assert r.kind = LIST | r.kind = RESTART "record inside a DESC or RELEASE item";
  endif;

  switch r.kind
  case ALLOC:
    assert owned_by(r.block, CREDIT, p) "ALLOC names a block not credited to the port";
    table[r.block].state := FILLING;
    table[r.block].context := r.context;
    if r.fresh then
      assert !reader[p].open[r.context] "new session on an open context";
      reader[p].open[r.context] := true;
    else
      assert reader[p].open[r.context] "ALLOC for a session that is not open";
    endif;

  case DATA:
    assert owned_by(r.block, FILLING, p) "DATA into a block not FILLING for the port";
    assert table[r.block].context = r.context "DATA into another session's block";

  case DESC, RELEASE:
    reader[p].item.kind := r.kind;
    reader[p].item.context := r.context;
    reader[p].item.second := false;
    reader[p].item.blocks := no_blocks();

  case LIST:
    assert !isundefined(reader[p].item.kind) "LIST outside an item";
    for b: block_t do
      if r.blocks[b] then
        reader[p].item.blocks[b] := true;
      endif;
    endfor;
    if reader[p].item.second then
      close_session(p);
    else
      reader[p].item.second := true;
    endif;

  case RESTART:
    flush(p);
  endswitch;
end;

ruleset p: port_t do

  -- Port partition
  ruleset c: context_t; b: block_t do
    rule "pop a credit and write ALLOC"
      port[p].phase != IN_RESET &
      isundefined(port[p].item.kind) &
      port[p].credit[b] &
      fifo[p].count < DEPTH &
      session_size(p, c) < SESSION_BLOCKS
    ==>
    var r: record_t;
    begin
      port[p].credit[b] := false;
      port[p].credits := port[p].credits - 1;

      undefine r;
      r.kind := ALLOC;
      r.block := b;
      r.context := c;
      r.fresh := !port[p].open[c];
      write_record(p, r);

      if r.fresh then
        assert reader[p].unaccounted < ACCOUNT_LIMIT "account limit too small";
        reader[p].unaccounted := reader[p].unaccounted + 1;
      endif;
      port[p].open[c] := true;
      port[p].owner[b] := c;
      port[p].written[b] := false;
    end;
  end;

  ruleset b: block_t do
    rule "write DATA"
      port[p].phase != IN_RESET &
      isundefined(port[p].item.kind) &
      fifo[p].count < DEPTH &
      !isundefined(port[p].owner[b]) &
      !port[p].written[b]
    ==>
    var r: record_t;
    begin
      undefine r;
      r.kind := DATA;
      r.block := b;
      r.context := port[p].owner[b];
      write_record(p, r);
      port[p].written[b] := true;
    end;
  end;

  ruleset c: context_t do
    rule "write DESC"
      port[p].phase != IN_RESET &
      isundefined(port[p].item.kind) &
      fifo[p].count < DEPTH &
      port[p].open[c] &
      session_written(p, c)
    ==>
    var r: record_t;
    begin
      undefine r;
      r.kind := DESC;
      r.context := c;
      write_record(p, r);
      port[p].item.kind := DESC;
      port[p].item.context := c;
      port[p].item.second := false;
    end;

    rule "write RELEASE"
      port[p].phase != IN_RESET &
      isundefined(port[p].item.kind) &
      fifo[p].count < DEPTH &
      port[p].open[c]
    ==>
    var r: record_t;
    begin
      undefine r;
      r.kind := RELEASE;
      r.context := c;
      write_record(p, r);
      port[p].item.kind := RELEASE;
      port[p].item.context := c;
      port[p].item.second := false;
    end;
  end;

  rule "write LIST"
    port[p].phase != IN_RESET &
    !isundefined(port[p].item.kind) &
    fifo[p].count < DEPTH
  ==>
  var r: record_t;
  var c: context_t;
  begin
    c := port[p].item.context;
    undefine r;
    r.kind := LIST;
    if port[p].item.second then
      r.blocks := no_blocks();
      port[p].open[c] := false;
      for b: block_t do
        if belongs(p, b, c) then
          undefine port[p].owner[b];
          undefine port[p].written[b];
        endif;
      endfor;
      undefine port[p].item;
    else
      r.blocks := session_blocks(p, c);
      port[p].item.second := true;
    endif;
    write_record(p, r);
  end;

  -- Link loss or sleep, the old session state writing on until the reset reaches it
  rule "port request"
    port[p].phase = RUNNING
  ==>
  begin
    port[p].phase := DRAINING;
  end;

  rule "session reset"
    port[p].phase = DRAINING
  ==>
  begin
    port[p].phase := IN_RESET;
    for c: context_t do
      port[p].open[c] := false;
    endfor;
    undefine port[p].owner;
    undefine port[p].written;
    undefine port[p].item;
  end;

  rule "session reset ends"
    port[p].phase = IN_RESET &
    fifo[p].count < DEPTH
  ==>
  var r: record_t;
  begin
    undefine r;
    r.kind := RESTART;
    write_record(p, r);
    port[p].phase := RUNNING;
  end;

  -- Core side. The priority encoder is left free, so any FREE block may be credited.
  ruleset b: block_t do
    rule "credit feeder"
      port[p].credits < CREDITS &
      table[b].state = FREE
    ==>
    begin
      table[b].state := CREDIT;
      table[b].port := p;
      port[p].credit[b] := true;
      port[p].credits := port[p].credits + 1;
    end;
  end;

  rule "core takes a record"
    fifo[p].count > 0
  ==>
  var r: record_t;
  begin
    r := fifo[p].entry[0];
    for i: slot_t do
      if i + 1 < fifo[p].count then
        fifo[p].entry[i] := fifo[p].entry[i + 1];
      endif;
    endfor;
    undefine fifo[p].entry[fifo[p].count - 1];
    fifo[p].count := fifo[p].count - 1;
    take(p, r);
  end;

  -- The down level may reach the core ahead of any record still in the FIFO
  rule "port-down flush"
    reader[p].mode = LIVE &
    port[p].phase != RUNNING
  ==>
  begin
    flush(p);
    if DROP_AFTER_FLUSH then
      reader[p].mode := DROPPING;
    endif;
  end;
end;

-- Readout in completion order
rule "readout starts"
  queued > 0 & !reading
==>
begin
  for b: block_t do
    if queue[0][b] then
      assert table[b].state = QUEUED "readout of a block not QUEUED";
      table[b].state := READING;
    endif;
  endfor;
  reading := true;
end;

rule "readout ends"
  reading
==>
begin
  for b: block_t do
    if queue[0][b] then
      assert table[b].state = READING "block left READING";
      free_block(b);
    endif;
  endfor;
  for i: queue_slot_t do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queued - 1];
  queued := queued - 1;
  reading := false;
end;

startstate
begin
  for p: port_t do
    port[p].phase := RUNNING;
    for c: context_t do
      port[p].open[c] := false;
    endfor;
    undefine port[p].owner;
    undefine port[p].written;
    undefine port[p].item;
    port[p].credit := no_blocks();
    port[p].credits := 0;

    undefine fifo[p].entry;
    fifo[p].count := 0;

    reader[p].mode := LIVE;
    for c: context_t do
      reader[p].open[c] := false;
    endfor;
    undefine reader[p].item;
    reader[p].unaccounted := 0;
  endfor;

  for b: block_t do
    free_block(b);
  endfor;
  undefine queue;
  queued := 0;
  reading := false;
end;

-- Checks
function at_rest(): boolean;
begin
  return !reading & queued = 0 &
    forall p: port_t do
      port[p].phase = RUNNING &
      isundefined(port[p].item.kind) &
      (forall c: context_t do !port[p].open[c] endforall) &
      fifo[p].count = 0 &
      reader[p].mode = LIVE &
      isundefined(reader[p].item.kind)
    endforall;
end;

invariant "every block FREE or in a credit FIFO at rest"
  at_rest() ->
    forall b: block_t do
      table[b].state = FREE |
      (table[b].state = CREDIT & port[table[b].port].credit[b])
    endforall;

invariant "every session completed, released or counted as flushed at rest"
  at_rest() -> forall p: port_t do reader[p].unaccounted = 0 endforall;

invariant "a credited block is in its credit FIFO or named by an ALLOC in flight"
  forall b: block_t do
    table[b].state = CREDIT ->
      (port[table[b].port].credit[b] | named_by_alloc(table[b].port, b))
  endforall;

invariant "a block held by the port is FILLING for it or named by an ALLOC in flight"
  forall p: port_t do
    forall b: block_t do
      (port[p].phase = RUNNING & !isundefined(port[p].owner[b])) ->
        (owned_by(b, FILLING, p) | (owned_by(b, CREDIT, p) & named_by_alloc(p, b)))
    endforall
  endforall;

liveness "rest is always reachable" at_rest();
