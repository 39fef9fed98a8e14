-- SIZES
const
  BANKS: 2;
  WAYS: 2;                      -- one set per bank
  PAGES: 3;                     -- pages 0 and 1 share bank 0, page 2 is in bank 1
  BEATS: 2;
  BEAT_BYTES: 2;
  FULL: 4;                      -- BEATS * BEAT_BYTES
  QUEUE_DEPTH: 2;
  STORES: 4;

-- TYPES
type
  bank_t: 0..BANKS - 1;
  way_t: 0..WAYS - 1;
  page_t: 0..PAGES - 1;
  beat_t: 0..BEATS - 1;
  bytes_t: 1..BEAT_BYTES;
  fill_t: 0..FULL;
  lane_t: enum { LANE_A, LANE_B };

  -- Stores that enable the watched byte write 1, 2, 3 and so on in acceptance order. The remote starts at 0.
  version_t: 0..STORES;

  store_t: record
    page: page_t;
    beat: beat_t;
    bytes: bytes_t;
    watch: boolean;             -- enables the watched byte
    version: version_t;
    late: boolean;              -- accepted after the fence store
  end;

  slot_t: record
    valid: boolean;
    dropped: boolean;           -- matches no aperture or enables no byte
    fence: boolean;
    store: store_t;
  end;

  context_state_t: enum { FREE, OPEN, CLOSED };

  context_t: record
    state: context_state_t;
    page: page_t;
    fill: fill_t;
    written: array [beat_t] of boolean;
    request: boolean;
    late: boolean;
    enable: boolean;            -- bitmap bit of the watched byte
    version: version_t;         -- payload of the watched byte
  end;

  bank_state_t: record
    queue: array [0..QUEUE_DEPTH - 1] of store_t;
    queued: 0..QUEUE_DEPTH;
    context: array [way_t] of context_t;
    flush: array [0..WAYS - 1] of way_t;
    flushes: 0..WAYS;
    reading: boolean;
    read_way: way_t;
    read_beat: beat_t;
  end;

  beat_message_t: record
    bank: bank_t;
    sop: boolean;
    eop: boolean;
    enable: boolean;
    version: version_t;
    late: boolean;
  end;

  fence_state_t: enum { RUNNING, FENCE_ISSUED, FENCE_DRAIN };

var
  -- steer
  slot: array [lane_t] of slot_t;
  pairing: boolean;             -- lane A of a pair is set, lane B is still to come
  credit: array [bank_t] of 0..QUEUE_DEPTH;
  fence_phase: fence_state_t;

  -- banks
  bank: array [bank_t] of bank_state_t;

  -- egress
  next_bank: bank_t;
  granted: boolean;
  granted_bank: bank_t;
  in_packet: boolean;

  -- messages in flight
  credit_message: array [bank_t] of 0..QUEUE_DEPTH;
  fence_message: array [bank_t] of boolean;
  grant_message: array [bank_t] of boolean;
  beats: array [0..BEATS - 1] of beat_message_t;
  beat_count: 0..BEATS;

  -- reference
  watch_page: page_t;
  watch_beat: beat_t;
  version: version_t;
  fence_version: version_t;     -- last version accepted before the fence or with it
  remote: version_t;
  fence_seen: boolean;
  stores_left: 0..STORES;

-- HASH
function bank_of(page: page_t): bank_t;
begin
  return (page = 2 ? 1 : 0);
end;

-- STATUS
function credits_home(): boolean;
begin
  return forall k: bank_t do credit[k] = QUEUE_DEPTH end;
end;

function banks_empty(): boolean;
begin
  return forall k: bank_t do
           bank[k].queued = 0 & !fence_message[k] &
           (forall w: way_t do bank[k].context[w].state = FREE end)
         end;
end;

function egress_idle(): boolean;
begin
  return !granted & beat_count = 0;
end;

function quiescent(): boolean;
begin
  return !slot[LANE_A].valid & !slot[LANE_B].valid & fence_phase = RUNNING & credits_home() &
         (forall k: bank_t do credit_message[k] = 0 end) & banks_empty() & egress_idle();
end;

function highest_beat(c: context_t): beat_t;
var h: beat_t;
begin
  h := 0;
  for b: beat_t do
    if c.written[b] then h := b; end;
  end;
  return h;
end;

procedure push_flush(k: bank_t; w: way_t);
begin
  if bank[k].flushes = WAYS then
    error "flush queue overrun";
  end;
  bank[k].context[w].state := CLOSED;
  bank[k].flush[bank[k].flushes] := w;
  bank[k].flushes := bank[k].flushes + 1;
end;

procedure accept(l: lane_t; page: page_t; beat: beat_t; bytes: bytes_t; fence: boolean; dropped: boolean);
begin
  pairing := l = LANE_A;
  slot[l].valid := true;
  slot[l].dropped := dropped;
  slot[l].fence := fence;
  if dropped then
    undefine slot[l].store;
  else
    slot[l].store.page := page;
    slot[l].store.beat := beat;
    slot[l].store.bytes := bytes;
    slot[l].store.watch := page = watch_page & beat = watch_beat & bytes = BEAT_BYTES;
    slot[l].store.late := fence_seen;
    if slot[l].store.watch then
      version := version + 1;
      slot[l].store.version := version;
    end;
  end;
  if fence then
    fence_seen := true;
    fence_version := version;
  end;
  stores_left := stores_left - 1;
end;

-- START
-- The watched byte is byte 0 of beat 0 or beat 1 of page 0.
ruleset beat: beat_t do
  startstate "watched byte"
  begin
    undefine slot;
    undefine bank;
    for l: lane_t do
      slot[l].valid := false;
    end;
    pairing := false;
    for k: bank_t do
      credit[k] := QUEUE_DEPTH;
      credit_message[k] := 0;
      fence_message[k] := false;
      grant_message[k] := false;
      bank[k].queued := 0;
      for w: way_t do
        bank[k].context[w].state := FREE;
      end;
      bank[k].flushes := 0;
      bank[k].reading := false;
    end;
    fence_phase := RUNNING;
    next_bank := 0;
    granted := false;
    undefine granted_bank;
    in_packet := false;
    undefine beats;
    beat_count := 0;

    watch_page := 0;
    watch_beat := beat;
    version := 0;
    fence_version := 0;
    remote := 0;
    fence_seen := false;
    stores_left := STORES;
  end;
end;

-- PORTS
-- A pair is taken when both slots are empty, lane A first. A dropped store without a fence acts as an empty lane, so
-- only the dropped fence is offered. Only the watched row takes a one-byte store, which leaves the watched byte alone.
function pair_open(l: lane_t): boolean;
begin
  return (l = LANE_A ? !slot[LANE_A].valid & !slot[LANE_B].valid & !pairing : pairing);
end;

rule "port B idle"
  pairing
==>
begin
  pairing := false;
end;

ruleset l: lane_t do
  rule "port fence dropped"
    pair_open(l) & stores_left > 0 & !fence_seen
  ==>
  begin
    accept(l, 0, 0, 1, true, true);
  end;

  ruleset page: page_t; beat: beat_t; bytes: bytes_t; fence: boolean do
    rule "port store"
      pair_open(l) & stores_left > 0 & (fence -> !fence_seen) &
      (bytes < BEAT_BYTES -> page = watch_page & beat = watch_beat) &
      (page != watch_page -> beat = 0)
    ==>
    begin
      accept(l, page, beat, bytes, fence, false);
    end;
  end;
end;

-- STEER
-- Lane A goes first. A fence waits until every credit is home, and nothing passes it until the banks have drained.
ruleset l: lane_t do
  rule "steer issues"
    slot[l].valid & !pairing & (l = LANE_B -> !slot[LANE_A].valid) & fence_phase = RUNNING &
    (slot[l].fence -> credits_home()) &
    (!slot[l].dropped -> credit[bank_of(slot[l].store.page)] > 0)
  ==>
  var k: bank_t;
  begin
    if !slot[l].dropped then
      k := bank_of(slot[l].store.page);
      if bank[k].queued = QUEUE_DEPTH then
        error "store arrives at a full bank queue";
      end;
      credit[k] := credit[k] - 1;
      bank[k].queue[bank[k].queued] := slot[l].store;
      bank[k].queued := bank[k].queued + 1;
    end;
    if slot[l].fence then
      fence_phase := FENCE_ISSUED;
    end;
    undefine slot[l];
    slot[l].valid := false;
  end;
end;

rule "steer sees the fence written"
  fence_phase = FENCE_ISSUED & credits_home()
==>
begin
  for k: bank_t do
    if fence_message[k] then
      error "fence request while the previous one is pending";
    end;
    fence_message[k] := true;
  end;
  fence_phase := FENCE_DRAIN;
end;

rule "steer sees the banks drained"
  fence_phase = FENCE_DRAIN & banks_empty() & egress_idle()
==>
begin
  fence_phase := RUNNING;
end;

ruleset k: bank_t do
  rule "steer takes a credit back"
    credit_message[k] > 0
  ==>
  begin
    if credit[k] = QUEUE_DEPTH then
      error "credit returned with every credit home";
    end;
    credit[k] := credit[k] + 1;
    credit_message[k] := credit_message[k] - 1;
  end;
end;

-- BANKS
ruleset k: bank_t do
  rule "bank takes the fence request"
    fence_message[k]
  ==>
  begin
    if bank[k].queued > 0 then
      error "fence request while a store is queued";
    end;
    for w: way_t do
      if bank[k].context[w].state = OPEN then
        bank[k].context[w].request := true;
      end;
    end;
    fence_message[k] := false;
  end;

  rule "bank updates a context"
    bank[k].queued > 0 &
    exists w: way_t do bank[k].context[w].state != CLOSED end
  ==>
  var
    head: store_t;
    w: way_t;
    hit: boolean;
    free: boolean;
  begin
    head := bank[k].queue[0];
    hit := false;
    free := false;
    for v: way_t do
      if !hit & bank[k].context[v].state = OPEN & bank[k].context[v].page = head.page then
        hit := true;
        w := v;
      end;
    end;
    if !hit then
      for v: way_t do
        if !free & bank[k].context[v].state = FREE then
          free := true;
          w := v;
        end;
      end;
    end;

    if hit | free then
      alias c: bank[k].context[w] do
        if hit then
          if !c.written[head.beat] & head.page = watch_page & head.beat = watch_beat then
            c.enable := false;
          end;
          c.fill := (c.fill + head.bytes > FULL ? FULL : c.fill + head.bytes);
          c.written[head.beat] := true;
          c.late := c.late | head.late;
        else
          c.state := OPEN;
          c.page := head.page;
          c.fill := head.bytes;
          for v: beat_t do
            c.written[v] := v = head.beat;
          end;
          c.request := false;
          c.late := head.late;
          if head.page = watch_page & head.beat = watch_beat then
            c.enable := false;
          end;
        end;
        if head.watch then
          c.enable := true;
          c.version := head.version;
        end;
        if hit & (c.fill = FULL | c.request) then
          cover "store merges into a context with its request bit set" c.request;
          push_flush(k, w);
        end;
      end;

      for i := 1 to QUEUE_DEPTH - 1 do
        if i < bank[k].queued then
          bank[k].queue[i - 1] := bank[k].queue[i];
        end;
      end;
      bank[k].queued := bank[k].queued - 1;
      undefine bank[k].queue[bank[k].queued];
      if credit_message[k] = QUEUE_DEPTH then
        error "credit return overrun";
      end;
      credit_message[k] := credit_message[k] + 1;
    else
      -- Evict the open way and wait. With both ways closed this rule is disabled and the store waits.
      for v: way_t do
        if bank[k].context[v].state = OPEN then
          w := v;
        end;
      end;
      cover "store evicts the open way" true;
      cover "fence waits behind a store in C4" exists l: lane_t do slot[l].valid & slot[l].fence end;
      push_flush(k, w);
    end;
  end;

  ruleset w: way_t do
    rule "bank closes a requested context"
      bank[k].context[w].state = OPEN & bank[k].context[w].request
    ==>
    begin
      push_flush(k, w);
    end;

    rule "age sweeper times out a context"
      bank[k].context[w].state = OPEN & !bank[k].context[w].request
    ==>
    begin
      bank[k].context[w].request := true;
    end;
  end;

  rule "bank takes a grant"
    grant_message[k]
  ==>
  begin
    if bank[k].flushes = 0 | bank[k].reading then
      error "grant to a bank with nothing to send";
    end;
    bank[k].reading := true;
    bank[k].read_way := bank[k].flush[0];
    bank[k].read_beat := 0;
    for i := 1 to WAYS - 1 do
      if i < bank[k].flushes then
        bank[k].flush[i - 1] := bank[k].flush[i];
      end;
    end;
    bank[k].flushes := bank[k].flushes - 1;
    undefine bank[k].flush[bank[k].flushes];
    grant_message[k] := false;
  end;

  rule "bank reads a beat"
    bank[k].reading & beat_count < BEATS
  ==>
  var m: beat_message_t;
  begin
    alias c: bank[k].context[bank[k].read_way] do
      if c.state != CLOSED then
        error "read of a context that is not closed";
      end;
      m.bank := k;
      m.sop := bank[k].read_beat = 0;
      m.eop := bank[k].read_beat = highest_beat(c);
      m.late := c.late;
      m.enable := c.page = watch_page & bank[k].read_beat = watch_beat & c.written[watch_beat] & c.enable;
      if m.enable then
        m.version := c.version;
      else
        undefine m.version;
      end;
      beats[beat_count] := m;
      beat_count := beat_count + 1;
      if m.eop then
        undefine c;
        c.state := FREE;
        undefine bank[k].read_way;
        undefine bank[k].read_beat;
        bank[k].reading := false;
      else
        bank[k].read_beat := bank[k].read_beat + 1;
      end;
    end;
  end;
end;

-- EGRESS
rule "arbiter grants"
  !granted & exists k: bank_t do bank[k].flushes > 0 end
==>
var k: bank_t; found: boolean;
begin
  found := false;
  for i := 0 to BANKS - 1 do
    if !found & bank[(next_bank + i) % BANKS].flushes > 0 then
      found := true;
      k := (next_bank + i) % BANKS;
    end;
  end;
  if grant_message[k] then
    error "grant while the previous one is pending";
  end;
  grant_message[k] := true;
  granted := true;
  granted_bank := k;
  next_bank := (k + 1) % BANKS;
end;

rule "egress sends a beat"
  beat_count > 0
==>
var m: beat_message_t;
begin
  m := beats[0];
  if !granted | m.bank != granted_bank | m.sop = in_packet then
    error "beat that egress does not expect";
  end;

  -- remote
  if m.sop & m.late then
    assert remote >= fence_version "fence order: a later store reached the remote first";
  end;
  if m.enable then
    assert m.version > remote "byte sent twice or after a newer value";
    remote := m.version;
  end;

  if m.eop then
    cover "packet after a fence" m.late;
    in_packet := false;
    granted := false;
    undefine granted_bank;
  else
    in_packet := true;
  end;
  for i := 1 to BEATS - 1 do
    if i < beat_count then
      beats[i - 1] := beats[i];
    end;
  end;
  beat_count := beat_count - 1;
  undefine beats[beat_count];
end;

-- PROPERTIES
invariant "credits match the queues"
  forall k: bank_t do credit[k] + bank[k].queued + credit_message[k] = QUEUE_DEPTH end;

invariant "one open context per page"
  forall k: bank_t do
    !(bank[k].context[0].state = OPEN & bank[k].context[1].state = OPEN &
      bank[k].context[0].page = bank[k].context[1].page)
  end;

invariant "the fence closes every open context"
  fence_phase = FENCE_DRAIN ->
  forall k: bank_t do
    !fence_message[k] -> forall w: way_t do bank[k].context[w].state = OPEN -> bank[k].context[w].request end
  end;

invariant "last write wins once drained"
  quiescent() -> remote = version;

-- Every rule moves a store, a message or a context forward, so no state repeats. The checker reports a state with no
-- rule enabled as a deadlock. Only the drained end state may stay put.
rule "drained"
  quiescent() & stores_left = 0
==>
begin
end;

cover "store waits with both ways closed"
  exists k: bank_t do bank[k].queued > 0 & forall w: way_t do bank[k].context[w].state = CLOSED end end;

cover "watched byte written at the remote before and after a fence"
  quiescent() & fence_seen & fence_version > 0 & remote > fence_version;
