-- SIZES
const
  ID_COUNT: 4;          -- lookups in flight at once
  QUEUE_DEPTH: 2;       -- per input port
  ENTRY_COUNT: 2;
  WAITER_COUNT: 2;
  PARK_DEPTH: 2;
  ROW_SLOTS: 2;         -- row queue
  FILL_SLOTS: 3;        -- fill buffer beats
  SET_WORDS: 4;

  -- 0 is the design; make broken and make harmless run the others
  BROKEN: 0;
  BROKEN_NO_SET_BUSY: 1;
  BROKEN_PARK_LITERAL: 2;
  BROKEN_LATE_TABLE: 3;
  BROKEN_PARK_NO_S1: 4;
  BROKEN_MERGE_AFTER_WRITE: 5;
  BROKEN_REPARK_RELEASED: 6;
  BROKEN_PORTS_FIRST: 7;

type
  id_t: scalarset(ID_COUNT);
  key_t: enum { KEY_A, KEY_B, KEY_X };       -- one set; no lookup asks for KEY_X
  word_t: 0..SET_WORDS-1;
  length_t: 1..SET_WORDS;
  port_t: 0..1;
  entry_t: 0..ENTRY_COUNT-1;
  fill_slot_t: 0..FILL_SLOTS-1;

  entry_state_t: enum { FREE, PENDING, SENT, FILLED, INSTALLING, REPLAY };
  s1_kind_t: enum { S1_NONE, S1_PORT, S1_PARKED, S1_WAITER };
  s2_kind_t: enum { S2_NONE, S2_ROW, S2_RETURN };
  install_stage_t: enum { INSTALL_IDLE, INSTALL_COMPUTE, INSTALL_WRITE };

  queue_t: record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH-1] of id_t;
  end;

  entry_rec_t: record
    state: entry_state_t;
    key: key_t;
    failed: boolean;
    count: 0..WAITER_COUNT;
    waiter: array [0..WAITER_COUNT-1] of id_t;   -- allocating lookup first
    beats: 0..3;
    first_slot: fill_slot_t;
  end;

  parked_t: record
    id: id_t;
    key: key_t;
    released: boolean;
  end;

  way_t: record
    valid: boolean;
    key: key_t;
    start: word_t;
    words: length_t;
    age: 0..3;
  end;

  bank_word_t: record
    key: key_t;
    word: word_t;
  end;

  request_t: record
    key: key_t;
    beats_left: 1..3;
  end;

  slice_t: record
    -- lookups owned by the environment (ghost)
    outstanding: array [id_t] of boolean;
    lookup_key: array [id_t] of key_t;
    quiet: boolean;                               -- no lookup arrives from now on

    -- input queues and S0
    inq: array [port_t] of queue_t;
    favour: port_t;

    -- S1 and S2
    s1_kind: s1_kind_t;
    s1_id: id_t;
    s1_key: key_t;
    s1_failed: boolean;
    s2_kind: s2_kind_t;
    s2_id: id_t;

    -- install sequencer
    install_stage: install_stage_t;
    install_entry: entry_t;

    -- miss-merge table and allocation order
    entry: array [entry_t] of entry_rec_t;
    order_count: 0..ENTRY_COUNT;
    order: array [0..ENTRY_COUNT-1] of entry_t;
    last_alloc: entry_t;                          -- only for BROKEN_LATE_TABLE

    -- parking queue
    park_count: 0..PARK_DEPTH;
    park: array [0..PARK_DEPTH-1] of parked_t;
    spin: 0..PARK_DEPTH+1;

    -- row queue slots (reserved plus written) and written rows
    row_used: 0..ROW_SLOTS;
    row_rows: 0..ROW_SLOTS;

    -- tag ways, metadata ways and data banks of the set
    way: array [0..3] of way_t;
    meta: array [0..3] of key_t;
    bank: array [word_t] of bank_word_t;

    -- fill buffer and the top's fill credits
    fill_credits: 0..FILL_SLOTS;
    fill_write: fill_slot_t;
    fill_owner: array [fill_slot_t] of entry_t;

    -- requests at the memory, answered in order
    memory_count: 0..ENTRY_COUNT;
    memory: array [0..ENTRY_COUNT-1] of request_t;
  end;

var
  st: slice_t;

-- KEY PROPERTIES
function WordsOf(k: key_t): length_t;
begin
  if k = KEY_A then
    return 2;
  elsif k = KEY_B then
    return 3;
  end;
  error "KEY_X is never installed";
  return 1;
end;

-- values plus 4 bytes of scale and bias in 32-byte beats
function BeatsOf(k: key_t): 1..3;
begin
  if WordsOf(k) = 1 then
    return 1;
  elsif WordsOf(k) = 4 then
    return 3;
  end;
  return 2;
end;

-- TABLE QUERIES
function Busy(var s: slice_t; e: entry_t): boolean;
begin
  return s.entry[e].state != FREE;
end;

function Visible(var s: slice_t; e: entry_t): boolean;
begin
  if BROKEN = BROKEN_LATE_TABLE & !isundefined(s.last_alloc) then
    return Busy(s, e) & e != s.last_alloc;
  end;
  return Busy(s, e);
end;

function AcceptsMerge(state: entry_state_t): boolean;
begin
  if BROKEN = BROKEN_MERGE_AFTER_WRITE then
    return state != FREE;
  end;
  return state = PENDING | state = SENT | state = FILLED | state = INSTALLING;
end;

function FindWay(var s: slice_t; k: key_t): 0..4;
begin
  for w: 0..3 do
    if s.way[w].valid then
      if s.way[w].key = k then
        return w;
      end;
    end;
  end;
  return 4;
end;

function Resident(var s: slice_t; k: key_t): boolean;
begin
  return FindWay(s, k) != 4;
end;

-- the hit row as S2 would write it: way metadata and every word in its bank
function RowIntact(var s: slice_t; k: key_t): boolean;
var w: 0..4;
begin
  w := FindWay(s, k);
  if w = 4 then
    return false;
  end;
  if s.meta[w] != k then
    return false;
  end;
  for i: 0..SET_WORDS-1 do
    if i < s.way[w].words then
      if s.bank[(s.way[w].start + i) % SET_WORDS].key != k then
        return false;
      end;
      if s.bank[(s.way[w].start + i) % SET_WORDS].word != i then
        return false;
      end;
    end;
  end;
  return true;
end;

function MayPark(kind: s1_kind_t): 0..1;
begin
  if kind = S1_PORT | kind = S1_PARKED then
    return 1;
  end;
  return 0;
end;

function FreeIds(var s: slice_t): 0..ID_COUNT;
var n: 0..ID_COUNT;
begin
  n := 0;
  for i: id_t do
    if !s.outstanding[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- INSTALL WRITE
procedure InstallSet(var s: slice_t; k: key_t);
var used: 0..SET_WORDS;
    survivors: 0..4;
    start: word_t;
    slot: 0..4;
    covered: boolean;
begin
  -- evict the oldest ways until the row fits
  used := 0;
  survivors := 0;
  for w: 0..3 do
    if s.way[w].valid then
      used := used + s.way[w].words;
      survivors := survivors + 1;
    end;
  end;
  cover "install evicts" used + WordsOf(k) > SET_WORDS;
  while used + WordsOf(k) > SET_WORDS do
    for w: 0..3 do
      if s.way[w].valid then
        if s.way[w].age = 0 then
          used := used - s.way[w].words;
          undefine s.way[w];
          s.way[w].valid := false;
          undefine s.meta[w];
        end;
      end;
    end;
    survivors := survivors - 1;
    for w: 0..3 do
      if s.way[w].valid then
        s.way[w].age := s.way[w].age - 1;
      end;
    end;
  end;

  -- append after the youngest survivor
  start := 0;
  for w: 0..3 do
    if s.way[w].valid then
      if s.way[w].age = survivors - 1 then
        start := (s.way[w].start + s.way[w].words) % SET_WORDS;
      end;
    end;
  end;
  slot := 4;
  for w: 0..3 do
    if !s.way[w].valid & slot = 4 then
      slot := w;
    end;
  end;
  assert "a free way slot" slot != 4;
  cover "install wraps past word 3" start + WordsOf(k) > SET_WORDS;
  s.way[slot].valid := true;
  s.way[slot].key := k;
  s.way[slot].start := start;
  s.way[slot].words := WordsOf(k);
  s.way[slot].age := survivors;
  s.meta[slot] := k;

  -- only the new row's banks are written
  for i: 0..SET_WORDS-1 do
    if i < WordsOf(k) then
      s.bank[(start + i) % SET_WORDS].key := k;
      s.bank[(start + i) % SET_WORDS].word := i;
    end;
  end;

  -- words of evicted rows are unreadable from here on
  for b: word_t do
    covered := false;
    for w: 0..3 do
      if s.way[w].valid then
        if (b + SET_WORDS - s.way[w].start) % SET_WORDS < s.way[w].words then
          covered := true;
        end;
      end;
    end;
    if !covered then
      undefine s.bank[b];
    end;
  end;
end;

-- START STATE
-- The set starts with one word of KEY_X at word 2, so that the first install
-- of either key packs after a survivor and wraps past word 3.
startstate "reset"
begin
  undefine st;
  for i: id_t do
    st.outstanding[i] := false;
  end;
  st.quiet := false;
  for p: port_t do
    st.inq[p].count := 0;
  end;
  st.favour := 0;
  st.s1_kind := S1_NONE;
  st.s2_kind := S2_NONE;
  st.install_stage := INSTALL_IDLE;
  for e: entry_t do
    st.entry[e].state := FREE;
  end;
  st.order_count := 0;
  st.park_count := 0;
  st.spin := 0;
  st.row_used := 0;
  st.row_rows := 0;
  for w: 0..3 do
    st.way[w].valid := false;
  end;
  st.way[0].valid := true;
  st.way[0].key := KEY_X;
  st.way[0].start := 2;
  st.way[0].words := 1;
  st.way[0].age := 0;
  st.meta[0] := KEY_X;
  st.bank[2].key := KEY_X;
  st.bank[2].word := 0;
  st.fill_credits := FILL_SLOTS;
  st.fill_write := 0;
  st.memory_count := 0;
end;

-- ONE CLOCK CYCLE
-- Every rule firing is one clock edge. The environment's inputs for the cycle
-- are the ruleset parameters: a new lookup on each port (0 none, 1 A, 2 B),
-- a fill beat (0 none, 1 good, 2 with an error response) and the completion of
-- the row at the head of the row queue.
ruleset arrive0: 0..2; arrive1: 0..2; beat: 0..2; drain: boolean do
rule "cycle"
  ((arrive0 = 0 & arrive1 = 0) | !st.quiet) &
  (arrive0 = 0 | st.inq[0].count < QUEUE_DEPTH) &
  (arrive1 = 0 | st.inq[1].count < QUEUE_DEPTH) &
  FreeIds(st) >= (arrive0 != 0 ? 1 : 0) + (arrive1 != 0 ? 1 : 0) &
  (beat = 0 | (st.memory_count > 0 & st.fill_credits > 0)) &
  (!drain | st.row_rows > 0)
==>
var
  o: slice_t;
  release: boolean;
  parked_now: boolean;
  issued: boolean;
  kind: s1_kind_t;
  id: id_t;
  key: key_t;
  err: boolean;
  e: 0..ENTRY_COUNT;
  found: boolean;
  p: port_t;
  park_room: boolean;
  target: 0..ENTRY_COUNT;
  k: key_t;
begin
  o := st;
  release := false;
  parked_now := false;

  -- S2: row queue write answers the lookup
  if o.s2_kind = S2_ROW then
    assert "answered exactly once" o.outstanding[o.s2_id];
    st.outstanding[o.s2_id] := false;
    undefine st.lookup_key[o.s2_id];
    st.row_rows := st.row_rows + 1;
  elsif o.s2_kind = S2_RETURN then
    st.row_used := st.row_used - 1;
  end;
  st.s2_kind := S2_NONE;
  undefine st.s2_id;

  -- row_done from the datapath
  if drain then
    st.row_rows := st.row_rows - 1;
    st.row_used := st.row_used - 1;
  end;

  -- S1: hit, merge, allocate or park
  undefine st.last_alloc;
  if o.s1_kind = S1_WAITER then
    if o.s1_failed then
      cover "waiter replays an error row" true;
      st.s2_kind := S2_ROW;
      st.s2_id := o.s1_id;
    else
      assert "waiter replay hits" Resident(o, o.s1_key);
      assert "waiter gets its own row" RowIntact(o, o.s1_key);
      st.s2_kind := S2_ROW;
      st.s2_id := o.s1_id;
    end;
  elsif o.s1_kind = S1_PORT | o.s1_kind = S1_PARKED then
    key := o.s1_key;
    if Resident(o, key) then
      assert "hit gets its own row" RowIntact(o, key);
      cover "hit while the set has a busy entry" exists i: entry_t do Busy(o, i) end;
      st.s2_kind := S2_ROW;
      st.s2_id := o.s1_id;
    else
      st.s2_kind := S2_RETURN;
      e := ENTRY_COUNT;
      for i: entry_t do
        if Visible(o, i) & o.entry[i].key = key then
          e := i;
        end;
      end;
      if e != ENTRY_COUNT then
        if AcceptsMerge(o.entry[e].state) & o.entry[e].count < WAITER_COUNT then
          cover "merge right after the allocation" o.entry[e].state = PENDING;
          cover "merge in the install read cycle" o.entry[e].state = FILLED & o.install_stage = INSTALL_IDLE & o.order[0] = e;
          st.entry[e].waiter[st.entry[e].count] := o.s1_id;
          st.entry[e].count := st.entry[e].count + 1;
        else
          cover "park on a full waiter list" o.entry[e].count = WAITER_COUNT;
          parked_now := true;
        end;
      else
        found := false;
        if BROKEN != BROKEN_NO_SET_BUSY then
          for i: entry_t do
            if Visible(o, i) then
              found := true;
            end;
          end;
        end;
        if found then
          cover "park on a busy set" true;
          parked_now := true;
        else
          e := ENTRY_COUNT;
          for i: entry_t do
            if !Busy(o, i) & e = ENTRY_COUNT then
              e := i;
            end;
          end;
          if e = ENTRY_COUNT then
            parked_now := true;
          else
            st.entry[e].state := PENDING;
            st.entry[e].key := key;
            st.entry[e].failed := false;
            st.entry[e].count := 1;
            st.entry[e].waiter[0] := o.s1_id;
            st.entry[e].beats := 0;
            st.order[st.order_count] := e;
            st.order_count := st.order_count + 1;
            if BROKEN = BROKEN_LATE_TABLE then
              st.last_alloc := e;
            end;
          end;
        end;
      end;
    end;
  end;

  -- S0: install, waiter replay, released parked lookup, ports
  issued := false;
  undefine kind;
  undefine id;
  undefine key;
  err := false;
  if o.install_stage = INSTALL_COMPUTE then
    st.install_stage := INSTALL_WRITE;
  elsif o.install_stage = INSTALL_WRITE then
    assert "no lookup in S1 at the install write" o.s1_kind = S1_NONE;
    e := o.install_entry;
    k := o.entry[e].key;
    if !o.entry[e].failed then
      InstallSet(st, k);
    end;
    for i: 0..2 do
      if i < o.entry[e].beats then
        assert "fill slot owned by the installing row"
          o.fill_owner[(o.entry[e].first_slot + i) % FILL_SLOTS] = e;
        undefine st.fill_owner[(o.entry[e].first_slot + i) % FILL_SLOTS];
      end;
    end;
    st.fill_credits := st.fill_credits + o.entry[e].beats;
    st.entry[e].state := REPLAY;
    undefine st.entry[e].beats;
    undefine st.entry[e].first_slot;
    st.install_stage := INSTALL_IDLE;
    undefine st.install_entry;
    release := true;
  elsif o.order_count > 0 & o.entry[o.order[0]].state = FILLED then
    e := o.order[0];
    st.entry[e].state := INSTALLING;
    st.install_stage := INSTALL_COMPUTE;
    st.install_entry := e;
    for i: 0..ENTRY_COUNT-1 do
      if i + 1 < st.order_count then
        st.order[i] := st.order[i + 1];
      end;
    end;
    undefine st.order[st.order_count - 1];
    st.order_count := st.order_count - 1;
  elsif o.row_used = ROW_SLOTS then
    cover "issue held for a row queue slot" o.inq[0].count > 0 | o.inq[1].count > 0;
  else
    park_room := o.park_count + MayPark(o.s1_kind) + 1 <= PARK_DEPTH;
    if BROKEN = BROKEN_PARK_NO_S1 then
      park_room := o.park_count + 1 <= PARK_DEPTH;
    end;

    -- waiter replay
    e := ENTRY_COUNT;
    for i: entry_t do
      if o.entry[i].state = REPLAY & e = ENTRY_COUNT then
        e := i;
      end;
    end;
    if BROKEN = BROKEN_PORTS_FIRST & (o.inq[0].count > 0 | o.inq[1].count > 0) & park_room then
      e := ENTRY_COUNT;
    end;
    if e != ENTRY_COUNT & (BROKEN != BROKEN_PARK_LITERAL | park_room) then
      issued := true;
      kind := S1_WAITER;
      id := o.entry[e].waiter[0];
      key := o.entry[e].key;
      err := o.entry[e].failed;
      for i: 0..WAITER_COUNT-1 do
        if i + 1 < st.entry[e].count then
          st.entry[e].waiter[i] := st.entry[e].waiter[i + 1];
        end;
      end;
      undefine st.entry[e].waiter[st.entry[e].count - 1];
      st.entry[e].count := st.entry[e].count - 1;
      if st.entry[e].count = 0 then
        undefine st.entry[e];
        st.entry[e].state := FREE;
        release := true;
      end;

    -- released parked lookup, in order
    elsif o.park_count > 0 & o.park[0].released & (BROKEN != BROKEN_PARK_LITERAL | park_room) then
      issued := true;
      kind := S1_PARKED;
      id := o.park[0].id;
      key := o.park[0].key;
      for i: 0..PARK_DEPTH-1 do
        if i + 1 < st.park_count then
          st.park[i] := st.park[i + 1];
        end;
      end;
      undefine st.park[st.park_count - 1];
      st.park_count := st.park_count - 1;
      st.spin := st.spin + 1;

    -- ports, round robin
    elsif !park_room & (o.inq[0].count > 0 | o.inq[1].count > 0) then
      cover "ports held for parking room" true;
    elsif park_room & (o.inq[0].count > 0 | o.inq[1].count > 0) then
      if o.inq[o.favour].count > 0 then
        p := o.favour;
      else
        p := 1 - o.favour;
      end;
      st.favour := 1 - p;
      issued := true;
      kind := S1_PORT;
      id := o.inq[p].slot[0];
      key := o.lookup_key[id];
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < st.inq[p].count then
          st.inq[p].slot[i] := st.inq[p].slot[i + 1];
        end;
      end;
      undefine st.inq[p].slot[st.inq[p].count - 1];
      st.inq[p].count := st.inq[p].count - 1;
    end;
  end;

  if issued then
    st.s1_kind := kind;
    st.s1_id := id;
    st.s1_key := key;
    st.s1_failed := err;
    st.row_used := st.row_used + 1;
  else
    st.s1_kind := S1_NONE;
    undefine st.s1_id;
    undefine st.s1_key;
    undefine st.s1_failed;
  end;

  -- release on an install write or a freed entry
  -- A lookup parking in the same cycle is not released with the others.
  if release then
    assert "no lookup parks in a release cycle" !parked_now | BROKEN = BROKEN_PORTS_FIRST;
    for i: 0..PARK_DEPTH-1 do
      if i < st.park_count then
        st.park[i].released := true;
      end;
    end;
    st.spin := 0;
  end;

  -- parking at the end of S1
  if parked_now then
    st.park[st.park_count].id := o.s1_id;
    st.park[st.park_count].key := o.s1_key;
    st.park[st.park_count].released := false;
    if BROKEN = BROKEN_REPARK_RELEASED & o.s1_kind = S1_PARKED then
      st.park[st.park_count].released := true;
    end;
    st.park_count := st.park_count + 1;
    cover "parking queue full" st.park_count = PARK_DEPTH;
    cover "released lookup parks again" o.s1_kind = S1_PARKED;
  end;

  -- miss request: oldest pending entry
  found := false;
  for i: 0..ENTRY_COUNT-1 do
    if i < o.order_count & !found then
      if o.entry[o.order[i]].state = PENDING then
        found := true;
        e := o.order[i];
        st.entry[e].state := SENT;
        st.memory[st.memory_count].key := o.entry[e].key;
        st.memory[st.memory_count].beats_left := BeatsOf(o.entry[e].key);
        st.memory_count := st.memory_count + 1;
      end;
    end;
  end;

  -- fill beat: belongs to the oldest sent entry
  if beat != 0 then
    target := ENTRY_COUNT;
    for i: 0..ENTRY_COUNT-1 do
      if i < o.order_count & target = ENTRY_COUNT then
        if o.entry[o.order[i]].state = SENT then
          target := o.order[i];
        end;
      end;
    end;
    assert "fill beat for a sent entry" target != ENTRY_COUNT;
    assert "fill carries the entry's row" o.memory[0].key = o.entry[target].key;
    assert "fill slot free" isundefined(o.fill_owner[o.fill_write]);
    st.fill_owner[o.fill_write] := target;
    if o.entry[target].beats = 0 then
      st.entry[target].first_slot := o.fill_write;
    end;
    st.fill_write := (o.fill_write + 1) % FILL_SLOTS;
    st.fill_credits := st.fill_credits - 1;
    st.entry[target].beats := o.entry[target].beats + 1;
    if beat = 2 then
      st.entry[target].failed := true;
    end;
    if o.entry[target].beats + 1 = BeatsOf(o.entry[target].key) then
      st.entry[target].state := FILLED;
    end;
    if o.memory[0].beats_left = 1 then
      for i: 0..ENTRY_COUNT-1 do
        if i + 1 < st.memory_count then
          st.memory[i] := st.memory[i + 1];
        end;
      end;
      undefine st.memory[st.memory_count - 1];
      st.memory_count := st.memory_count - 1;
    else
      st.memory[0].beats_left := o.memory[0].beats_left - 1;
    end;
  end;

  -- new lookups enter the input queues
  for q: port_t do
    if (q = 0 & arrive0 != 0) | (q = 1 & arrive1 != 0) then
      if q = 0 then
        k := (arrive0 = 1) ? KEY_A : KEY_B;
      else
        k := (arrive1 = 1) ? KEY_A : KEY_B;
      end;
      found := false;
      for i: id_t do
        if !found & !o.outstanding[i] & !st.outstanding[i] then
          found := true;
          st.outstanding[i] := true;
          st.lookup_key[i] := k;
          st.inq[q].slot[st.inq[q].count] := i;
          st.inq[q].count := st.inq[q].count + 1;
        end;
      end;
      assert "free lookup id" found;
    end;
  end;
end;
end;

-- OWNERSHIP
function Places(var s: slice_t; i: id_t): 0..ID_COUNT * 4;
var n: 0..ID_COUNT * 4;
begin
  n := 0;
  for p: port_t do
    for j: 0..QUEUE_DEPTH-1 do
      if j < s.inq[p].count then
        if s.inq[p].slot[j] = i then
          n := n + 1;
        end;
      end;
    end;
  end;
  if s.s1_kind != S1_NONE then
    if s.s1_id = i then
      n := n + 1;
    end;
  end;
  if s.s2_kind = S2_ROW then
    if s.s2_id = i then
      n := n + 1;
    end;
  end;
  for e: entry_t do
    for j: 0..WAITER_COUNT-1 do
      if s.entry[e].state != FREE then
        if j < s.entry[e].count then
          if s.entry[e].waiter[j] = i then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  for j: 0..PARK_DEPTH-1 do
    if j < s.park_count then
      if s.park[j].id = i then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "every outstanding lookup is held in exactly one place"
  forall i: id_t do
    st.outstanding[i] ? Places(st, i) = 1 : Places(st, i) = 0
  end;

invariant "a lookup's key travels with it"
  forall e: entry_t do
    st.entry[e].state != FREE ->
      forall j: 0..WAITER_COUNT-1 do
        j < st.entry[e].count -> st.lookup_key[st.entry[e].waiter[j]] = st.entry[e].key
      end
  end;

invariant "one busy entry per key"
  forall e: entry_t do forall f: entry_t do
    (e != f & st.entry[e].state != FREE & st.entry[f].state != FREE) ->
      st.entry[e].key != st.entry[f].key
  end end;

invariant "no busy entry for a resident row before its install"
  forall e: entry_t do
    (st.entry[e].state != FREE & st.entry[e].state != REPLAY) -> !Resident(st, st.entry[e].key)
  end;

invariant "fill slots belong to the rows that own them"
  forall b: fill_slot_t do
    !isundefined(st.fill_owner[b]) ->
      (st.entry[st.fill_owner[b]].state = SENT | st.entry[st.fill_owner[b]].state = FILLED |
       st.entry[st.fill_owner[b]].state = INSTALLING)
  end;

invariant "row queue slots balance"
  st.row_rows <= st.row_used;

-- PACKING
invariant "ages are distinct and dense"
  forall w: 0..3 do
    st.way[w].valid ->
      (st.way[w].age < (st.way[0].valid ? 1 : 0) + (st.way[1].valid ? 1 : 0) +
                       (st.way[2].valid ? 1 : 0) + (st.way[3].valid ? 1 : 0) &
       forall v: 0..3 do (v != w & st.way[v].valid) -> st.way[v].age != st.way[w].age end)
  end;

invariant "ways sit contiguous in age order"
  forall w: 0..3 do forall v: 0..3 do
    (st.way[w].valid & st.way[v].valid & st.way[v].age = st.way[w].age + 1) ->
      st.way[v].start = (st.way[w].start + st.way[w].words) % SET_WORDS
  end end;

-- PROGRESS
invariant "parked lookups do not spin in S0"
  st.spin <= PARK_DEPTH;

-- Once the ports go quiet, the memory answers and the response channel drains,
-- every lookup must still be answered. Without the quiet phase a later lookup
-- could rescue one that is stuck.
rule "ports go quiet"
  !st.quiet
==>
begin
  st.quiet := true;
end;

liveness "every lookup is answered after the ports go quiet"
  !st.quiet | forall i: id_t do !st.outstanding[i] end;
