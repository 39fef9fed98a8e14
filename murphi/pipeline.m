-- SIZES
const
  BANKS: 2;
  WAYS: 2;                      -- one set per bank
  PAGES: 3;                     -- pages 0 and 1 share bank 0, page 2 is in bank 1
  PEERS: 2;
  BEATS: 2;
  BEAT_BYTES: 2;
  FULL: 4;                      -- BEATS * BEAT_BYTES
  QUEUE_DEPTH: 2;
  OUT_DEPTH: 3;                 -- egress stage and output buffer, in beats
  STORES: 4;
  TABLE_STORES: 3;              -- stores of the peer table run
  RING_ACCESSES: 1;
  NO_TIMEOUT: BANKS * WAYS;
  ALL_TIMEOUT: BANKS * WAYS + 1;
  NO_RING: PEERS * 3;
  SIGNAL_WRAP: 2;

-- TYPES
type
  bank_t: 0..BANKS - 1;
  way_t: 0..WAYS - 1;
  page_t: 0..PAGES - 1;
  peer_t: 0..PEERS - 1;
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

  lane_store_t: record
    valid: boolean;
    bank: bank_t;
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

  macro_write_t: record
    valid: boolean;
    way: way_t;
    first: boolean;             -- first write of the beat, full bitmap mask
    row: boolean;               -- the row of the watched byte
    watch: boolean;
    version: version_t;
  end;

  bank_state_t: record
    queue: array [0..QUEUE_DEPTH - 1] of store_t;
    queued: 0..QUEUE_DEPTH;
    credit_back: boolean;
    context: array [way_t] of context_t;
    write: macro_write_t;
    flush: array [0..WAYS - 1] of way_t;
    flushes: 0..WAYS;
  end;

  reader_t: record
    busy: boolean;
    bank: bank_t;
    way: way_t;
    beat: beat_t;
    last: beat_t;
  end;

  egress_beat_t: record
    valid: boolean;
    sop: boolean;
    eop: boolean;
    enable: boolean;
    version: version_t;
    late: boolean;
  end;

  row_t: record
    base: 0..1;
    signal: 0..SIGNAL_WRAP - 1;
  end;

  row_reg_t: record
    valid: boolean;
    peer: peer_t;
    row: row_t;
  end;

  ring_t: record
    pending: boolean;
    write: boolean;
    peer: peer_t;
    row: row_t;
  end;

  fence_state_t: enum { RUNNING, FENCE_ISSUED, FENCE_DRAIN };
  phase_t: enum { PORT_A, PORT_B, CLOCK };

  state_t: record
    -- steer
    slot: array [lane_t] of slot_t;
    lane: array [lane_t] of lane_store_t;
    credit: array [bank_t] of 0..QUEUE_DEPTH;
    fence: fence_state_t;

    -- banks
    bank: array [bank_t] of bank_state_t;

    -- egress
    next_bank: bank_t;
    reader: reader_t;
    gather: egress_beat_t;
    out: array [0..OUT_DEPTH - 1] of egress_beat_t;
    outs: 0..OUT_DEPTH;
    reserved: 0..OUT_DEPTH;

    -- peer table
    table: array [peer_t] of row_t;
    lookup: row_reg_t;
    bypass: row_reg_t;
    writeback: row_reg_t;
    ring: ring_t;
  end;

var
  s: state_t;
  phase: phase_t;
  draining: boolean;

  -- reference
  watching: boolean;            -- the peer table is checked in the run without the watched byte
  watch_page: page_t;
  watch_beat: beat_t;
  version: version_t;
  fence_version: version_t;     -- last version accepted before the fence or with it
  remote: version_t;
  fence_seen: boolean;
  stores_left: 0..STORES;
  rings_left: 0..RING_ACCESSES;
  expected: array [peer_t] of row_t;

-- HASH
function bank_of(page: page_t): bank_t;
begin
  return (page = 2 ? 1 : 0);
end;

function peer_of(page: page_t): peer_t;
begin
  return (page = 1 ? 1 : 0);
end;

-- STATUS
function credits_home(st: state_t): boolean;
begin
  return forall k: bank_t do st.credit[k] = QUEUE_DEPTH end;
end;

function banks_empty(st: state_t): boolean;
begin
  return forall k: bank_t do
           st.bank[k].queued = 0 & !st.bank[k].write.valid &
           (forall w: way_t do st.bank[k].context[w].state = FREE end)
         end;
end;

function egress_idle(st: state_t): boolean;
begin
  return !st.reader.busy & !st.gather.valid & st.outs = 0;
end;

function quiescent(st: state_t): boolean;
begin
  return !st.slot[LANE_A].valid & !st.slot[LANE_B].valid &
         !st.lane[LANE_A].valid & !st.lane[LANE_B].valid &
         st.fence = RUNNING & credits_home(st) &
         (forall k: bank_t do !st.bank[k].credit_back end) &
         banks_empty(st) & egress_idle(st) &
         !st.lookup.valid & !st.writeback.valid & !st.ring.pending;
end;

function ageing(st: state_t): 0..BANKS * WAYS;
var n: 0..BANKS * WAYS;
begin
  n := 0;
  for b: bank_t do
    for v: way_t do
      if st.bank[b].context[v].state = OPEN & !st.bank[b].context[v].request then
        n := n + 1;
      end;
    end;
  end;
  return n;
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

-- REFERENCE
procedure deliver(b: egress_beat_t);
begin
  if b.sop & b.late then
    assert remote >= fence_version "fence order: a later store reached the remote first";
  end;
  if b.enable then
    assert b.version > remote "byte sent twice or after a newer value";
    remote := b.version;
  end;
end;

procedure accept(var slot: slot_t; page: page_t; beat: beat_t; bytes: bytes_t; fence: boolean; dropped: boolean);
begin
  slot.valid := true;
  slot.dropped := dropped;
  slot.fence := fence;
  if dropped then
    undefine slot.store;
  else
    slot.store.page := page;
    slot.store.beat := beat;
    slot.store.bytes := bytes;
    slot.store.watch := watching & page = watch_page & beat = watch_beat & bytes = BEAT_BYTES;
    slot.store.late := fence_seen;
    if slot.store.watch then
      version := version + 1;
      slot.store.version := version;
    end;
  end;
  if fence then
    fence_seen := true;
    fence_version := version;
  end;
  stores_left := stores_left - 1;
end;

procedure free_context(var c: context_t);
begin
  undefine c;
  c.state := FREE;
end;

-- START
-- Runs 0 and 1 watch byte 0 of beat 0 or 1 of page 0. Run 2 checks the peer table under ring accesses.
ruleset run: 0..BEATS do
  startstate "run"
  begin
    undefine s;
    for l: lane_t do
      s.slot[l].valid := false;
      s.lane[l].valid := false;
    end;
    for k: bank_t do
      s.credit[k] := QUEUE_DEPTH;
      s.bank[k].queued := 0;
      s.bank[k].credit_back := false;
      for w: way_t do
        s.bank[k].context[w].state := FREE;
      end;
      s.bank[k].write.valid := false;
      s.bank[k].flushes := 0;
    end;
    s.fence := RUNNING;
    s.next_bank := 0;
    s.reader.busy := false;
    s.gather.valid := false;
    s.outs := 0;
    s.reserved := 0;
    for p: peer_t do
      s.table[p].base := 0;
      s.table[p].signal := 0;
    end;
    s.lookup.valid := false;
    s.bypass.valid := false;
    s.writeback.valid := false;
    s.ring.pending := false;
    phase := PORT_A;
    draining := false;

    watching := run < BEATS;
    watch_page := 0;
    watch_beat := (run < BEATS ? run : 0);
    version := 0;
    fence_version := 0;
    remote := 0;
    fence_seen := false;
    stores_left := (watching ? STORES : TABLE_STORES);
    rings_left := (watching ? 0 : RING_ACCESSES);
    expected := s.table;
  end;
end;

-- PORTS
-- A pair enters C2 only when C2 is empty. The ports pick each store freely, so the hold of port B after a clash is
-- left out: it only removes input sequences.
rule "ports hold"
  !draining & phase = PORT_A & (s.slot[LANE_A].valid | s.slot[LANE_B].valid | stores_left = 0)
==>
begin
  phase := CLOCK;
end;

ruleset l: lane_t do
  rule "port idle"
    !draining & (l = LANE_A -> !s.slot[LANE_A].valid & !s.slot[LANE_B].valid & stores_left > 0) &
    phase = (l = LANE_A ? PORT_A : PORT_B)
  ==>
  begin
    phase := (l = LANE_A ? PORT_B : CLOCK);
  end;

  -- A dropped store without a fence acts as an idle lane, so only the dropped fence is offered.
  rule "port fence dropped"
    !draining & (l = LANE_A -> !s.slot[LANE_A].valid & !s.slot[LANE_B].valid) &
    phase = (l = LANE_A ? PORT_A : PORT_B) & stores_left > 0 & watching & !fence_seen
  ==>
  begin
    accept(s.slot[l], 0, 0, 1, true, true);
    phase := (l = LANE_A ? PORT_B : CLOCK);
  end;

  -- Only the watched row takes a one-byte store, which leaves the watched byte alone. Pages 1 and 2 take beat 0 only.
  -- The peer table run has no fence.
  ruleset page: page_t; beat: beat_t; bytes: bytes_t; fence: boolean do
    rule "port store"
      !draining & (l = LANE_A -> !s.slot[LANE_A].valid & !s.slot[LANE_B].valid) &
      phase = (l = LANE_A ? PORT_A : PORT_B) & stores_left > 0 & (fence -> watching & !fence_seen) &
      (bytes < BEAT_BYTES -> watching & page = watch_page & beat = watch_beat) &
      (page != watch_page -> beat = 0)
    ==>
    begin
      accept(s.slot[l], page, beat, bytes, fence, false);
      phase := (l = LANE_A ? PORT_B : CLOCK);
    end;
  end;
end;

-- CLOCK
-- One call is one core cycle. Every stage reads the registers as they were at the start of the cycle (o) and writes
-- their next values (s). The ring request and the age sweeper act at the end of the cycle.
procedure cycle(ready: boolean; timeout: 0..ALL_TIMEOUT; ring: 0..NO_RING);
var
  o: state_t;
  head: store_t;
  k: bank_t;
  w: way_t;
  hit: boolean;
  free: boolean;
  open: boolean;
  hit_way: way_t;
  free_way: way_t;
  open_way: way_t;
  pushed: boolean;
  popped: array [bank_t] of boolean;
  issued: array [bank_t] of 0..2;
  table_read: boolean;
  value: row_t;
  grant: boolean;
  held: boolean;
  issues: 0..2;
  slot: slot_t;
begin
  o := s;

  -- EGRESS PORT
  if ready then
    deliver(o.out[0]);
    undefine s.out;
    for i := 1 to OUT_DEPTH - 1 do
      if i < o.outs then
        s.out[i - 1] := o.out[i];
      end;
    end;
    s.outs := o.outs - 1;
    s.reserved := o.reserved - 1;
  end;

  -- C7 GATHER AND HEADER
  if o.gather.valid then
    assert s.outs < OUT_DEPTH "output buffer overrun";
    s.out[s.outs] := o.gather;
    s.outs := s.outs + 1;
  end;

  if o.lookup.valid then
    if o.bypass.valid & o.bypass.peer = o.lookup.peer then
      value := o.bypass.row;
      cover "header takes the bypassed counter" o.lookup.row != o.bypass.row;
    else
      value := o.lookup.row;
    end;
    assert value = expected[o.lookup.peer] "header does not follow the serial order of the peer table";
    -- The watched-byte runs keep the rows constant, because no row value steers the pipeline.
    if !watching then
      value.signal := (value.signal + 1) % SIGNAL_WRAP;
    end;
    expected[o.lookup.peer] := value;
    s.bypass.valid := true;
    s.bypass.peer := o.lookup.peer;
    s.bypass.row := value;
  end;
  undefine s.lookup;
  s.lookup.valid := false;

  -- C6 READ
  table_read := false;
  undefine s.gather;
  s.gather.valid := false;
  if o.reader.busy then
    k := o.reader.bank;
    w := o.reader.way;
    -- The first read, which reads the peer table, also waits while a write-back is pending. Otherwise one-beat
    -- packets to peers 0, 1 and 0 read the table on consecutive cycles, and the third misses the first write-back.
    if o.reader.beat = 0 & (o.ring.pending | o.writeback.valid) then
      cover "first read waits for the peer table" true;
    else
      assert !(o.bank[k].write.valid & o.bank[k].write.way = w) "read and write of one context in a cycle";
      assert o.bank[k].context[w].state = CLOSED "read of a context that is not closed";
      alias c: o.bank[k].context[w] do
        s.gather.valid := true;
        s.gather.sop := o.reader.beat = 0;
        s.gather.eop := o.reader.beat = o.reader.last;
        s.gather.late := c.late;
        s.gather.enable := watching & c.page = watch_page & o.reader.beat = watch_beat &
                           c.written[watch_beat] & c.enable;
        if s.gather.enable then
          s.gather.version := c.version;
        end;
        if o.reader.beat = 0 then
          table_read := true;
          s.lookup.valid := true;
          s.lookup.peer := peer_of(c.page);
          s.lookup.row := o.table[peer_of(c.page)];
        end;
      end;
      if o.reader.beat = o.reader.last then
        free_context(s.bank[k].context[w]);
        undefine s.reader;
        s.reader.busy := false;
      else
        s.reader.beat := o.reader.beat + 1;
      end;
    end;
  end;

  -- C5 GRANT
  -- The arbiter grants the round-robin head when the reader is free by the end of this cycle and the output buffer
  -- can take the whole packet.
  if !s.reader.busy then
    grant := false;
    for i := 0 to BANKS - 1 do
      k := (o.next_bank + i) % BANKS;
      if !grant & o.bank[k].flushes > 0 then
        grant := true;
        w := o.bank[k].flush[0];
        if o.reserved + highest_beat(o.bank[k].context[w]) + 1 <= OUT_DEPTH then
          s.reader.busy := true;
          s.reader.bank := k;
          s.reader.way := w;
          s.reader.beat := 0;
          s.reader.last := highest_beat(o.bank[k].context[w]);
          s.reserved := s.reserved + highest_beat(o.bank[k].context[w]) + 1;
          s.next_bank := (k + 1) % BANKS;
          undefine s.bank[k].flush;
          for j := 1 to WAYS - 1 do
            if j < o.bank[k].flushes then
              s.bank[k].flush[j - 1] := o.bank[k].flush[j];
            end;
          end;
          s.bank[k].flushes := o.bank[k].flushes - 1;
        end;
      end;
    end;
  end;

  -- PEER TABLE PORT
  -- Reads have priority, then the write-back, then a waiting ring access.
  if o.writeback.valid & !table_read then
    s.table[o.writeback.peer] := o.writeback.row;
    undefine s.writeback;
    s.writeback.valid := false;
  end;
  if o.lookup.valid then
    assert !s.writeback.valid "write-back overrun";
    s.writeback.valid := true;
    s.writeback.peer := o.lookup.peer;
    s.writeback.row := value;
  end;
  if o.ring.pending & !table_read & !o.lookup.valid & !o.writeback.valid then
    if o.ring.write then
      s.table[o.ring.peer] := o.ring.row;
      expected[o.ring.peer] := o.ring.row;
      if o.bypass.valid & o.bypass.peer = o.ring.peer then
        s.bypass.row := o.ring.row;
      end;
    else
      assert o.table[o.ring.peer] = expected[o.ring.peer] "ring read does not follow the serial order";
    end;
    undefine s.ring;
    s.ring.pending := false;
  elsif o.ring.pending then
    cover "ring access waits" true;
  end;

  -- C4 CONTEXT UPDATE AND C5 MACRO WRITE
  for b: bank_t do
    popped[b] := false;
    alias ob: o.bank[b]; sb: s.bank[b] do
      if ob.write.valid then
        alias c: sb.context[ob.write.way] do
          if ob.write.row then
            if ob.write.first then
              c.enable := ob.write.watch;
            elsif ob.write.watch then
              c.enable := true;
            end;
            if ob.write.watch then
              c.version := ob.write.version;
            end;
          end;
        end;
      end;
      undefine sb.write;
      sb.write.valid := false;

      pushed := false;
      if ob.queued > 0 then
        head := ob.queue[0];
        hit := false;
        free := false;
        open := false;
        for v: way_t do
          if ob.context[v].state = OPEN & ob.context[v].page = head.page then
            hit := true;
            hit_way := v;
          end;
          if !free & ob.context[v].state = FREE then
            free := true;
            free_way := v;
          end;
          if !open & ob.context[v].state = OPEN then
            open := true;
            open_way := v;
          end;
        end;

        if hit | free then
          w := (hit ? hit_way : free_way);
          sb.write.valid := true;
          sb.write.way := w;
          sb.write.row := watching & head.page = watch_page & head.beat = watch_beat;
          sb.write.watch := head.watch;
          if head.watch then
            sb.write.version := head.version;
          end;
          alias c: sb.context[w] do
            if hit then
              sb.write.first := !ob.context[w].written[head.beat];
              c.fill := (ob.context[w].fill + head.bytes > FULL ? FULL : ob.context[w].fill + head.bytes);
              c.written[head.beat] := true;
              c.late := ob.context[w].late | head.late;
              if c.fill = FULL | ob.context[w].request then
                cover "store merges into a context with its request bit set" ob.context[w].request;
                c.state := CLOSED;
                pushed := true;
              end;
            else
              sb.write.first := true;
              c.state := OPEN;
              c.page := head.page;
              c.fill := head.bytes;
              for v: beat_t do
                c.written[v] := v = head.beat;
              end;
              c.request := false;
              c.late := head.late;
            end;
          end;
          undefine sb.queue;
          for i := 1 to QUEUE_DEPTH - 1 do
            if i < ob.queued then
              sb.queue[i - 1] := ob.queue[i];
            end;
          end;
          sb.queued := ob.queued - 1;
          popped[b] := true;
        elsif open then
          cover "store evicts the open way" true;
          sb.context[open_way].state := CLOSED;
          w := open_way;
          pushed := true;
        else
          cover "store waits with both ways closed" true;
          cover "fence waits for a store in C4"
            exists l: lane_t do o.slot[l].valid & o.slot[l].fence end;
        end;
      end;

      if !pushed then
        for v: way_t do
          if !pushed & ob.context[v].state = OPEN & ob.context[v].request then
            sb.context[v].state := CLOSED;
            w := v;
            pushed := true;
          end;
        end;
      end;

      if pushed then
        assert sb.flushes < WAYS "flush queue overrun";
        sb.flush[sb.flushes] := w;
        sb.flushes := sb.flushes + 1;
      end;
    end;
  end;

  -- C3 CROSSBAR
  for l: lane_t do
    if o.lane[l].valid then
      k := o.lane[l].bank;
      assert s.bank[k].queued < QUEUE_DEPTH "bank queue overrun";
      s.bank[k].queue[s.bank[k].queued] := o.lane[l].store;
      s.bank[k].queued := s.bank[k].queued + 1;
    end;
    undefine s.lane[l];
    s.lane[l].valid := false;
  end;

  -- C2 ISSUE
  for b: bank_t do
    issued[b] := 0;
  end;
  issues := 0;
  if o.fence = FENCE_ISSUED then
    if credits_home(o) then
      for b: bank_t do
        for v: way_t do
          if s.bank[b].context[v].state = OPEN then
            s.bank[b].context[v].request := true;
          end;
        end;
      end;
      s.fence := FENCE_DRAIN;
    end;
  elsif o.fence = FENCE_DRAIN then
    if banks_empty(o) & egress_idle(o) then
      s.fence := RUNNING;
    end;
  else
    held := false;
    for l: lane_t do
      slot := o.slot[l];
      if !held & slot.valid then
        if s.fence != RUNNING then
          cover "store waits behind a fence in its pair" true;
          held := true;
        elsif slot.fence & !(credits_home(o) & issues = 0) then
          held := true;
        elsif slot.dropped then
          undefine s.slot[l];
          s.slot[l].valid := false;
        elsif o.credit[bank_of(slot.store.page)] > issued[bank_of(slot.store.page)] then
          k := bank_of(slot.store.page);
          issued[k] := issued[k] + 1;
          issues := issues + 1;
          s.lane[l].valid := true;
          s.lane[l].bank := k;
          s.lane[l].store := slot.store;
          undefine s.slot[l];
          s.slot[l].valid := false;
        else
          cover "port B waits alone in C2" l = LANE_B & issues > 0;
          held := true;
        end;
        if !held & slot.fence then
          s.fence := FENCE_ISSUED;
        end;
      end;
    end;
  end;

  -- CREDITS
  for b: bank_t do
    s.credit[b] := o.credit[b] - issued[b] + (o.bank[b].credit_back ? 1 : 0);
    s.bank[b].credit_back := popped[b];
  end;

  -- AGE SWEEPER
  for b: bank_t do
    for v: way_t do
      if (timeout = ALL_TIMEOUT | timeout = b * WAYS + v) & s.bank[b].context[v].state = OPEN then
        s.bank[b].context[v].request := true;
      end;
    end;
  end;

  -- RING REQUEST
  if ring < NO_RING then
    s.ring.pending := true;
    s.ring.peer := ring / 3;
    s.ring.write := ring % 3 != 0;
    if s.ring.write then
      s.ring.row.base := ring % 3 - 1;
      s.ring.row.signal := 0;
    end;
    rings_left := rings_left - 1;
  end;
end;

-- The sweeper may time out one open context or all of them in a cycle.
ruleset ready: boolean; timeout: 0..ALL_TIMEOUT; ring: 0..NO_RING do
  rule "cycle"
    !draining & phase = CLOCK &
    (ready -> s.outs > 0) &
    (timeout < NO_TIMEOUT ->
       s.bank[timeout / WAYS].context[timeout % WAYS].state = OPEN &
       !s.bank[timeout / WAYS].context[timeout % WAYS].request) &
    (timeout = ALL_TIMEOUT -> ageing(s) > 1) &
    (ring < NO_RING -> !s.ring.pending & rings_left > 0)
  ==>
  begin
    cycle(ready, timeout, ring);
    phase := PORT_A;
  end;
end;

-- DRAIN
-- From any state the environment may turn fair for good: no new store or ring access, eg_ready high and every open
-- context timed out. The design must then drain, and a cycle that changes nothing is reported as a deadlock.
rule "drain starts"
  !draining & phase = PORT_A & !quiescent(s)
==>
begin
  draining := true;
end;

rule "drain cycle"
  draining & !quiescent(s)
==>
begin
  cycle(s.outs > 0, ALL_TIMEOUT, NO_RING);
end;

rule "drain ends"
  draining & quiescent(s)
==>
begin
  draining := false;
end;

-- PROPERTIES
invariant "credits match the queues"
  forall b: bank_t do
    s.credit[b] + s.bank[b].queued + (s.bank[b].credit_back ? 1 : 0) +
    (s.lane[LANE_A].valid & s.lane[LANE_A].bank = b ? 1 : 0) +
    (s.lane[LANE_B].valid & s.lane[LANE_B].bank = b ? 1 : 0) = QUEUE_DEPTH
  end;

invariant "one open context per page"
  forall b: bank_t do
    !(s.bank[b].context[0].state = OPEN & s.bank[b].context[1].state = OPEN &
      s.bank[b].context[0].page = s.bank[b].context[1].page)
  end;

invariant "the fence closes every open context"
  s.fence = FENCE_DRAIN ->
  forall b: bank_t do forall v: way_t do s.bank[b].context[v].state = OPEN -> s.bank[b].context[v].request end end;

invariant "last write wins once drained"
  quiescent(s) -> remote = version;

invariant "peer table follows the serial order once drained"
  quiescent(s) -> forall p: peer_t do s.table[p] = expected[p] end;

cover "watched byte written at the remote before and after a fence"
  quiescent(s) & fence_seen & fence_version > 0 & remote > fence_version;
