-- ----------------------------------------------------------------------------
-- dispatch.m  Dispatch, drain, pages and in-order release
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  CONTEXTS       : 2;
  DECODERS       : 2;
  PAGES          : 3;
  MAX_IN_FLIGHT  : 3;
  SEQ_SPAN       : 4;
  FIRST_SEQ      : SEQ_SPAN - 2;
  RESERVE        : 1;
  CHUNKS         : 2;
  SHORT_ROWS     : 1;
  MAX_ROWS       : 4;
  MAX_BEATS      : 2;
  INGRESS_DEPTH  : 2;
  INPUT_DEPTH    : 1;

  -- 0 waits at the head of the ingress buffer, 1 queues behind a busy decoder
  QUEUE_BEHIND   : 0;

  -- a free decoder's drain holds no chunk, or else
  --   0 any chunk (front end alone)
  --   1 the head chunk
  --   2 a chunk older than the last chunk of every other enabled decoder
  --     whose window is held
  --   3 the oldest chunk in the drains of the enabled decoders
  DISPATCH_RULE  : 2;

  WINDOW_STALL   : true;
  SEND_CONFIG    : true;
  CONFIG_ALL     : true;
  SEND_FERR      : true;

  -- data chunks without rows: empty blocks, decode errors, dropped CRC errors
  SEND_EMPTY     : false;

  -- case 2 of the cover below needs three chunks of one context in flight
  LIMIT_CASE     : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  context_t : scalarset(CONTEXTS);
  decoder_t : scalarset(DECODERS);
  page_t    : scalarset(PAGES);
  seq_t     : 0..SEQ_SPAN - 1;
  count_t   : 0..MAX_IN_FLIGHT;
  index_t   : 0..CHUNKS;
  row_t     : 0..MAX_ROWS;
  beat_t    : 0..MAX_BEATS;
  kind_t    : enum { HEADER, PAYLOAD };
  chunk_t   : enum { DATA, CONFIG, FERR };

  tag_t : record
    context : context_t;
    index   : index_t;
    part    : row_t;
  end;

  entry_t : record
    kind     : kind_t;
    chunk    : chunk_t;
    beats    : beat_t;
    rows     : row_t;
    mask_all : boolean;
    mask_one : decoder_t;
    tag      : tag_t;
  end;

  ingress_t : record
    count     : 0..INGRESS_DEPTH;
    entry     : array [0..INGRESS_DEPTH - 1] of entry_t;
  end;

  sender_t : record
    sent      : index_t;
    outputs   : index_t;
    left      : beat_t;
    beats     : beat_t;
    index     : index_t;
    allowance : 0..INGRESS_DEPTH;
  end;

  receive_t : record
    busy      : boolean;
    decoder   : decoder_t;
    left      : beat_t;
  end;

  decode_t : record
    busy      : boolean;
    seq       : seq_t;
    tag       : tag_t;
    beats     : beat_t;
    rows      : row_t;
    read      : beat_t;
    written   : row_t;
  end;

  drain_t : record
    busy      : boolean;
    seq       : seq_t;
    tag       : tag_t;
    rows      : row_t;
    drained   : row_t;
  end;

  unit_t : record
    decode    : decode_t;
    queued    : decode_t;
    drain     : drain_t;
    count     : 0..INPUT_DEPTH;
    input     : array [0..INPUT_DEPTH - 1] of tag_t;
    window    : array [0..MAX_ROWS - 1] of tag_t;
  end;

  chunk_state_t : record
    busy      : boolean;
    tag       : tag_t;
    result    : boolean;
    rows      : row_t;
    written   : row_t;
    released  : row_t;
    page      : array [0..MAX_ROWS - 1] of page_t;
  end;

  page_state_t : record
    busy      : boolean;
    tag       : tag_t;
  end;

  output_t : record
    index     : index_t;
    row       : row_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  sender    : array [context_t] of sender_t;
  ingress   : array [context_t] of ingress_t;
  receive   : array [context_t] of receive_t;
  latest    : array [context_t] of decoder_t;
  latest_id : array [context_t] of index_t;
  unit      : array [decoder_t] of unit_t;
  enabled   : array [decoder_t] of boolean;
  counted   : array [decoder_t] of array [decoder_t] of boolean;
  chunk     : array [seq_t] of chunk_state_t;
  page      : array [page_t] of page_state_t;
  output    : array [context_t] of output_t;
  next_seq  : seq_t;
  head_seq  : seq_t;
  in_flight : count_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function next(s : seq_t) : seq_t;
begin
  if s = SEQ_SPAN - 1 then
    return 0;
  end;
  return s + 1;
end;

function free_pages() : 0..PAGES;
var n : 0..PAGES;
begin
  n := 0;
  for p : page_t do
    if !page[p].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function busy_chunks() : 0..SEQ_SPAN;
var n : 0..SEQ_SPAN;
begin
  n := 0;
  for s : seq_t do
    if chunk[s].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function ingress_total() : 0..CONTEXTS * INGRESS_DEPTH;
var n : 0..CONTEXTS * INGRESS_DEPTH;
begin
  n := 0;
  for c : context_t do
    n := n + ingress[c].count;
  end;
  return n;
end;

function same_tag(a : tag_t; b : tag_t) : boolean;
begin
  return a.context = b.context & a.index = b.index & a.part = b.part;
end;

function same_chunk(a : tag_t; b : tag_t) : boolean;
begin
  return a.context = b.context & a.index = b.index;
end;

function head_is(c : context_t; k : chunk_t) : boolean;
begin
  return ingress[c].count > 0
       & ingress[c].entry[0].kind = HEADER
       & ingress[c].entry[0].chunk = k;
end;

-- decoder holds context c's latest data chunk in its decode or drain slot
function holds_latest(d : decoder_t; c : context_t) : boolean;
begin
  if isundefined(latest[c]) then
    return false;
  end;
  if latest[c] != d then
    return false;
  end;
  return (unit[d].decode.busy & unit[d].decode.tag.context = c
          & unit[d].decode.tag.index = latest_id[c])
       | (unit[d].drain.busy & unit[d].drain.tag.context = c
          & unit[d].drain.tag.index = latest_id[c]);
end;

-- age in the release order, 0 for the head
function age(s : seq_t) : seq_t;
begin
  return (s + SEQ_SPAN - head_seq) % SEQ_SPAN;
end;

-- The window is held while the last chunk given to the decoder is in its
-- decode or drain slot. A chunk whose result shows no rows never enters the
-- drain slot, and a drained chunk has left it.
function held(d : decoder_t) : boolean;
begin
  return unit[d].queued.busy | unit[d].decode.busy | unit[d].drain.busy;
end;

function last_seq(d : decoder_t) : seq_t;
begin
  if unit[d].queued.busy then
    return unit[d].queued.seq;
  end;
  if unit[d].decode.busy then
    return unit[d].decode.seq;
  end;
  return unit[d].drain.seq;
end;

-- the drain of d holds a chunk that no other enabled window holds back
function drain_oldest(d : decoder_t) : boolean;
begin
  if DISPATCH_RULE = 1 then
    return unit[d].drain.seq = head_seq;
  end;
  if DISPATCH_RULE = 2 then
    return forall e : decoder_t do
             (e != d & enabled[e] & held(e))
             -> age(unit[d].drain.seq) < age(last_seq(e))
           endforall;
  end;
  if DISPATCH_RULE = 3 then
    return forall e : decoder_t do
             (e != d & enabled[e] & unit[e].drain.busy)
             -> age(unit[d].drain.seq) < age(unit[e].drain.seq)
           endforall;
  end;
  return true;
end;

function decoder_free(d : decoder_t) : boolean;
begin
  return enabled[d] & !unit[d].decode.busy
       & (!unit[d].drain.busy | drain_oldest(d));
end;

function any_free_decoder() : boolean;
begin
  return exists d : decoder_t do decoder_free(d) endexists;
end;

function all_done() : boolean;
begin
  return in_flight = 0
       & ingress_total() = 0
       & (forall c : context_t do sender[c].sent = CHUNKS & !receive[c].busy endforall)
       & (forall d : decoder_t do !unit[d].decode.busy & !unit[d].drain.busy endforall);
end;

procedure clear_decode(var x : decode_t);
begin
  undefine x;
  x.busy := false;
end;

procedure clear_drain(var x : drain_t);
begin
  undefine x;
  x.busy := false;
end;

procedure clear_chunk(s : seq_t);
begin
  undefine chunk[s];
  chunk[s].busy := false;
end;

procedure pop_ingress(c : context_t);
begin
  for i : 0..INGRESS_DEPTH - 2 do
    ingress[c].entry[i] := ingress[c].entry[i + 1];
  end;
  undefine ingress[c].entry[INGRESS_DEPTH - 1];
  ingress[c].count := ingress[c].count - 1;
end;

procedure push_ingress(c : context_t; e : entry_t);
begin
  if ingress[c].count = 0 then
    sender[c].allowance := INGRESS_DEPTH;
  end;
  assert sender[c].allowance > 0 "beat sent without room";
  assert ingress[c].count < INGRESS_DEPTH "ingress buffer overrun";
  ingress[c].entry[ingress[c].count] := e;
  ingress[c].count := ingress[c].count + 1;
  sender[c].allowance := sender[c].allowance - 1;
end;

-- header takes the next sequence number and an entry in the reorder buffer
procedure open_chunk(t : tag_t; has_data : boolean);
begin
  assert !chunk[next_seq].busy "sequence number still in use";
  chunk[next_seq].busy := true;
  chunk[next_seq].tag := t;
  chunk[next_seq].written := 0;
  chunk[next_seq].released := 0;
  chunk[next_seq].result := !has_data;
  if !has_data then
    chunk[next_seq].rows := 0;
  end;
  next_seq := next(next_seq);
  in_flight := in_flight + 1;
end;

procedure load_decode(var x : decode_t; e : entry_t);
begin
  x.busy := true;
  x.seq := next_seq;
  x.tag := e.tag;
  x.beats := e.beats;
  x.rows := e.rows;
  x.read := 0;
  x.written := 0;
end;

procedure dispatch(c : context_t; d : decoder_t; into_queue : boolean);
var e : entry_t;
begin
  e := ingress[c].entry[0];
  if into_queue then
    load_decode(unit[d].queued, e);
  else
    load_decode(unit[d].decode, e);
    if unit[d].drain.busy then
      for x : decoder_t do
        counted[d][x] := enabled[x];
      end;
    end;
  end;
  open_chunk(e.tag, true);
  receive[c].busy := true;
  receive[c].decoder := d;
  receive[c].left := e.beats;
  latest[c] := d;
  latest_id[c] := e.tag.index;
  pop_ingress(c);
end;

procedure init(s : seq_t);
begin
  for c : context_t do
    sender[c].sent := 0;
    sender[c].outputs := 0;
    sender[c].left := 0;
    sender[c].allowance := 0;
    undefine sender[c].beats;
    undefine sender[c].index;
    ingress[c].count := 0;
    undefine ingress[c].entry;
    undefine receive[c];
    receive[c].busy := false;
    undefine latest[c];
    undefine latest_id[c];
    output[c].index := 0;
    output[c].row := 0;
  end;
  for d : decoder_t do
    clear_decode(unit[d].decode);
    clear_decode(unit[d].queued);
    clear_drain(unit[d].drain);
    unit[d].count := 0;
    undefine unit[d].input;
    undefine unit[d].window;
    enabled[d] := true;
    undefine counted[d];
  end;
  for s : seq_t do
    clear_chunk(s);
  end;
  for p : page_t do
    undefine page[p];
    page[p].busy := false;
  end;
  next_seq := s;
  head_seq := s;
  in_flight := 0;
end;

startstate "reset"
begin
  init(FIRST_SEQ);
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------

-- With ingress buffers the sender may send up to INGRESS_DEPTH beats after each
-- time it saw the room flag high, which models any latency of 0 to 3 cycles.
-- Without them (QUEUE_BEHIND) the link has a single beat register shared by all contexts.
function may_send(c : context_t) : boolean;
begin
  if QUEUE_BEHIND = 1 then
    return ingress_total() = 0;
  end;
  return ingress[c].count = 0 | sender[c].allowance > 0;
end;

procedure send_data(c : context_t; beats : beat_t; rows : row_t);
var e : entry_t;
begin
  undefine e;
  e.kind := HEADER;
  e.chunk := DATA;
  e.beats := beats;
  e.rows := rows;
  e.tag.context := c;
  e.tag.index := sender[c].outputs;
  e.tag.part := 0;
  push_ingress(c, e);
  sender[c].sent := sender[c].sent + 1;
  sender[c].outputs := sender[c].outputs + 1;
  sender[c].left := beats;
  sender[c].beats := beats;
  sender[c].index := e.tag.index;
end;

ruleset c : context_t; beats : 1..MAX_BEATS; long : boolean do
  rule "send data header"
    may_send(c) & sender[c].left = 0 & sender[c].sent < CHUNKS
  ==>
  begin
    send_data(c, beats, long ? MAX_ROWS : SHORT_ROWS);
  end;
end;

ruleset c : context_t; beats : 1..MAX_BEATS do
  rule "send data header without rows"
    SEND_EMPTY & may_send(c) & sender[c].left = 0 & sender[c].sent < CHUNKS
  ==>
  begin
    send_data(c, beats, 0);
  end;
end;

ruleset c : context_t do
  rule "send framing error"
    SEND_FERR & may_send(c) & sender[c].left = 0 & sender[c].sent < CHUNKS
  ==>
  var e : entry_t;
  begin
    undefine e;
    e.kind := HEADER;
    e.chunk := FERR;
    e.tag.context := c;
    e.tag.index := sender[c].outputs;
    e.tag.part := 0;
    push_ingress(c, e);
    sender[c].sent := sender[c].sent + 1;
    sender[c].outputs := sender[c].outputs + 1;
  end;

  rule "send configuration for all decoders"
    SEND_CONFIG & CONFIG_ALL & may_send(c) & sender[c].left = 0 & sender[c].sent < CHUNKS
  ==>
  var e : entry_t;
  begin
    undefine e;
    e.kind := HEADER;
    e.chunk := CONFIG;
    e.mask_all := true;
    push_ingress(c, e);
    sender[c].sent := sender[c].sent + 1;
  end;

  rule "send payload"
    may_send(c) & sender[c].left > 0
    & (QUEUE_BEHIND = 0
       | (receive[c].busy & unit[receive[c].decoder].count < INPUT_DEPTH))
  ==>
  var e : entry_t;
  begin
    undefine e;
    e.kind := PAYLOAD;
    e.tag.context := c;
    e.tag.index := sender[c].index;
    e.tag.part := sender[c].beats - sender[c].left;
    push_ingress(c, e);
    sender[c].left := sender[c].left - 1;
    if sender[c].left = 0 then
      undefine sender[c].beats;
      undefine sender[c].index;
    end;
  end;
end;

ruleset c : context_t; d : decoder_t do
  rule "send configuration for one decoder"
    SEND_CONFIG & may_send(c) & sender[c].left = 0 & sender[c].sent < CHUNKS
  ==>
  var e : entry_t;
  begin
    undefine e;
    e.kind := HEADER;
    e.chunk := CONFIG;
    e.mask_all := false;
    e.mask_one := d;
    push_ingress(c, e);
    sender[c].sent := sender[c].sent + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Chunk parser
-- ----------------------------------------------------------------------------

ruleset c : context_t; d : decoder_t do
  rule "dispatch to a free decoder"
    head_is(c, DATA) & in_flight < MAX_IN_FLIGHT & decoder_free(d)
  ==>
  begin
    dispatch(c, d, false);
  end;

  rule "queue behind the decoder of the current chunk"
    QUEUE_BEHIND = 1 & head_is(c, DATA) & in_flight < MAX_IN_FLIGHT
    & !any_free_decoder() & holds_latest(d, c) & !unit[d].queued.busy
  ==>
  begin
    dispatch(c, d, true);
  end;
end;

ruleset c : context_t do
  rule "framing error"
    head_is(c, FERR) & in_flight < MAX_IN_FLIGHT
  ==>
  begin
    open_chunk(ingress[c].entry[0].tag, false);
    pop_ingress(c);
  end;

  rule "configuration"
    head_is(c, CONFIG)
  ==>
  var e : entry_t;
  begin
    e := ingress[c].entry[0];
    for d : decoder_t do
      enabled[d] := e.mask_all | e.mask_one = d;
    end;
    pop_ingress(c);
  end;

  rule "payload to input buffer"
    ingress[c].count > 0 & ingress[c].entry[0].kind = PAYLOAD
    & (!receive[c].busy | unit[receive[c].decoder].count < INPUT_DEPTH)
  ==>
  var d : decoder_t;
  begin
    assert receive[c].busy "payload beat without a dispatched chunk";
    d := receive[c].decoder;
    unit[d].input[unit[d].count] := ingress[c].entry[0].tag;
    unit[d].count := unit[d].count + 1;
    receive[c].left := receive[c].left - 1;
    if receive[c].left = 0 then
      undefine receive[c];
      receive[c].busy := false;
    end;
    pop_ingress(c);
  end;
end;

-- ----------------------------------------------------------------------------
-- Decoder
-- ----------------------------------------------------------------------------

ruleset d : decoder_t do
  rule "front end reads input"
    unit[d].decode.busy & unit[d].decode.read < unit[d].decode.beats
    & unit[d].count > 0
  ==>
  var t : tag_t;
  begin
    t := unit[d].decode.tag;
    t.part := unit[d].decode.read;
    assert same_tag(unit[d].input[0], t) "front end read a beat of another chunk";
    for i : 0..INPUT_DEPTH - 1 do
      if i + 1 < INPUT_DEPTH then
        unit[d].input[i] := unit[d].input[i + 1];
      end;
    end;
    undefine unit[d].input[INPUT_DEPTH - 1];
    unit[d].count := unit[d].count - 1;
    unit[d].decode.read := unit[d].decode.read + 1;
  end;

  -- The last row needs the whole input, and a row is never written over one
  -- that the drain has not read yet.
  rule "copy engine writes a row"
    unit[d].decode.busy
    & unit[d].decode.written < unit[d].decode.rows
    & unit[d].decode.read > 0
    & (unit[d].decode.written + 1 < unit[d].decode.rows
       | unit[d].decode.read = unit[d].decode.beats)
    & (!WINDOW_STALL | !unit[d].drain.busy
       | unit[d].decode.written < unit[d].drain.drained)
  ==>
  var t : tag_t;
  begin
    t := unit[d].decode.tag;
    t.part := unit[d].decode.written;
    unit[d].window[unit[d].decode.written] := t;
    unit[d].decode.written := unit[d].decode.written + 1;
  end;

  rule "result and start of drain"
    unit[d].decode.busy
    & unit[d].decode.written = unit[d].decode.rows
    & unit[d].decode.read = unit[d].decode.beats
    & !unit[d].drain.busy
  ==>
  var s : seq_t;
  begin
    s := unit[d].decode.seq;
    assert chunk[s].busy & !chunk[s].result
         & same_chunk(chunk[s].tag, unit[d].decode.tag) "result not expected";
    chunk[s].result := true;
    chunk[s].rows := unit[d].decode.rows;
    if unit[d].decode.rows > 0 then
      unit[d].drain.busy := true;
      unit[d].drain.seq := s;
      unit[d].drain.tag := unit[d].decode.tag;
      unit[d].drain.rows := unit[d].decode.rows;
      unit[d].drain.drained := 0;
    end;
    if unit[d].queued.busy then
      unit[d].decode := unit[d].queued;
      clear_decode(unit[d].queued);
    else
      clear_decode(unit[d].decode);
    end;
  end;
end;

-- The head chunk may take any free page, a later chunk only while more than
-- RESERVE pages are free.
ruleset d : decoder_t; p : page_t do
  rule "drain a row into a page"
    unit[d].drain.busy & !page[p].busy
    & (unit[d].drain.seq = head_seq | free_pages() > RESERVE)
  ==>
  var s : seq_t;
  var r : row_t;
  begin
    s := unit[d].drain.seq;
    r := unit[d].drain.drained;
    assert chunk[s].busy & chunk[s].result & chunk[s].written = r
         & same_chunk(chunk[s].tag, unit[d].drain.tag) "drain row not expected";
    page[p].busy := true;
    page[p].tag := unit[d].window[r];
    undefine unit[d].window[r];
    chunk[s].page[r] := p;
    chunk[s].written := r + 1;
    unit[d].drain.drained := r + 1;
    if r + 1 = unit[d].drain.rows then
      clear_drain(unit[d].drain);
      undefine counted[d];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reorder buffer release and receiver
-- ----------------------------------------------------------------------------

procedure finish_head();
var c : context_t;
begin
  c := chunk[head_seq].tag.context;
  output[c].index := output[c].index + 1;
  output[c].row := 0;
  clear_chunk(head_seq);
  head_seq := next(head_seq);
  in_flight := in_flight - 1;
end;

rule "release a row"
  chunk[head_seq].busy & chunk[head_seq].result
  & chunk[head_seq].released < chunk[head_seq].written
==>
var p : page_t;
var c : context_t;
var t : tag_t;
begin
  t := chunk[head_seq].tag;
  t.part := chunk[head_seq].released;
  c := t.context;
  p := chunk[head_seq].page[t.part];
  assert page[p].busy "release of a free page";
  assert same_tag(page[p].tag, t) "released row holds other data";
  assert output[c].index = t.index & output[c].row = t.part "row out of order";
  undefine page[p];
  page[p].busy := false;
  undefine chunk[head_seq].page[t.part];
  chunk[head_seq].released := t.part + 1;
  output[c].row := t.part + 1;
  if chunk[head_seq].released = chunk[head_seq].rows then
    finish_head();
  end;
end;

rule "release a chunk without data"
  chunk[head_seq].busy & chunk[head_seq].result & chunk[head_seq].rows = 0
==>
var c : context_t;
begin
  c := chunk[head_seq].tag.context;
  assert output[c].index = chunk[head_seq].tag.index "chunk out of order";
  finish_head();
end;

rule "start again"
  all_done()
==>
begin
  init(FIRST_SEQ);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "page held by exactly one row or free"
  forall p : page_t do
    (page[p].busy ->
       exists s : seq_t do chunk[s].busy &
         exists r : 0..MAX_ROWS - 1 do
           r >= chunk[s].released & r < chunk[s].written & chunk[s].page[r] = p
         endexists
       endexists)
  endforall
  &
  forall s : seq_t do forall r : 0..MAX_ROWS - 1 do
    (chunk[s].busy & r >= chunk[s].released & r < chunk[s].written) ->
      (page[chunk[s].page[r]].busy
       & forall s2 : seq_t do forall r2 : 0..MAX_ROWS - 1 do
           (chunk[s2].busy & r2 >= chunk[s2].released & r2 < chunk[s2].written
            & !(s2 = s & r2 = r)) -> chunk[s2].page[r2] != chunk[s].page[r]
         endforall endforall)
  endforall endforall;

invariant "in-flight count matches the reorder buffer"
  in_flight = busy_chunks();

-- A chunk is decoded behind a drain only when no decoder that was enabled at
-- its dispatch still decodes an older chunk, so the drain waits only for
-- chunks whose decode has ended.
invariant "decoding behind a drain that waits for a decode"
  QUEUE_BEHIND = 1
  | forall d : decoder_t do
      (unit[d].decode.busy & unit[d].drain.busy)
      -> forall e : decoder_t do
           (counted[d][e] & unit[e].decode.busy)
           -> age(unit[d].drain.seq) < age(unit[e].decode.seq)
         endforall
    endforall;

-- The dispatch rule alone never holds a header while no enabled decoder
-- decodes.
invariant "header waits with no enabled decoder decoding"
  QUEUE_BEHIND = 1
  | forall c : context_t do
      (head_is(c, DATA) & in_flight < MAX_IN_FLIGHT)
      -> (any_free_decoder()
          | exists e : decoder_t do enabled[e] & unit[e].decode.busy endexists)
    endforall;

-- decoder of a context's previous chunk taken by another context
cover "context waits after its decoder was taken"
  exists c : context_t do
    head_is(c, DATA) & !isundefined(latest[c])
    & unit[latest[c]].decode.busy & unit[latest[c]].decode.tag.context != c
  endexists;

-- in-flight limit while the head chunk's beats wait on its own context
cover "in-flight limit with the head chunk short of input"
  LIMIT_CASE -> in_flight = MAX_IN_FLIGHT
  & exists d : decoder_t do
      unit[d].decode.busy & unit[d].decode.seq = head_seq
      & receive[unit[d].decode.tag.context].busy
      & receive[unit[d].decode.tag.context].decoder = d
      & exists c : context_t do
          c != unit[d].decode.tag.context & head_is(c, DATA)
        endexists
    endexists;
