-- SIZES
const
  ID_COUNT: 4;          -- lookups in flight at once
  ENTRY_COUNT: 2;
  WAITER_COUNT: 2;
  PARK_DEPTH: 2;
  ROW_SLOTS: 1;         -- response slots reserved at issue
  MISS_CREDITS: 2;
  SET_COUNT: 3;

  -- 0 is the design; make broken and make harmless run the others
  BROKEN: 0;
  BROKEN_NO_SET_BUSY: 1;
  BROKEN_PARK_LITERAL: 2;
  BROKEN_SEND_BY_INDEX: 3;
  BROKEN_NO_RELEASE_AT_FREE: 4;
  BROKEN_MERGE_AFTER_WRITE: 5;

type
  id_t: scalarset(ID_COUNT);
  key_t: enum { KEY_A, KEY_B, KEY_C, KEY_D };   -- A and B share set 0, C and D have a set each
  set_t: 0..SET_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;

  place_t: enum { FREE_ID, AT_PORT, IN_S1, WAITING, PARKED, ANSWERED };
  entry_state_t: enum { FREE, PENDING, SENT, FILLED, INSTALLING, REPLAY };
  s1_kind_t: enum { S1_PORT, S1_PARKED, S1_WAITER };

  lookup_t: record
    place: place_t;
    key: key_t;
    row: key_t;          -- the row carried by its response
    failed: boolean;     -- response is an error beat
  end;

  entry_rec_t: record
    state: entry_state_t;
    key: key_t;
    failed: boolean;
    row: key_t;          -- data of the fill assigned to the entry
    count: 0..WAITER_COUNT;
    waiter: array [0..WAITER_COUNT-1] of id_t;
  end;

  parked_t: record
    id: id_t;
    released: boolean;
  end;

  resident_t: record
    valid: boolean;
    tag: key_t;
    row: key_t;
  end;

var
  lookup: array [id_t] of lookup_t;
  quiet: boolean;

  -- S1 and response slots
  s1_busy: boolean;
  s1_id: id_t;
  s1_kind: s1_kind_t;
  s1_failed: boolean;
  rows_used: 0..ROW_SLOTS;

  -- miss-merge table and allocation order
  entry: array [entry_t] of entry_rec_t;
  order_count: 0..ENTRY_COUNT;
  order: array [0..ENTRY_COUNT-1] of entry_t;
  installing: boolean;
  install_entry: entry_t;

  -- parking queue
  park_count: 0..PARK_DEPTH;
  park: array [0..PARK_DEPTH-1] of parked_t;

  -- A (two words) and B (three words) never fit in set 0 together
  cache: array [set_t] of resident_t;

  -- miss requests at the memory, answered in order
  miss_count: 0..MISS_CREDITS;
  miss: array [0..MISS_CREDITS-1] of key_t;

-- HELPERS
function SetOf(k: key_t): set_t;
begin
  if k = KEY_C then
    return 1;
  elsif k = KEY_D then
    return 2;
  end;
  return 0;
end;

function Resident(k: key_t): boolean;
begin
  return cache[SetOf(k)].valid & cache[SetOf(k)].tag = k;
end;

function AcceptsMerge(s: entry_state_t): boolean;
begin
  if BROKEN = BROKEN_MERGE_AFTER_WRITE then
    return s != FREE;
  end;
  return s = PENDING | s = SENT | s = FILLED | s = INSTALLING;
end;

function CanIssue(): boolean;
begin
  return !s1_busy & !installing & rows_used < ROW_SLOTS;
end;

procedure Release();
begin
  for i: 0..PARK_DEPTH-1 do
    if i < park_count then
      park[i].released := true;
    end;
  end;
end;

procedure Respond(i: id_t; row: key_t; failed: boolean);
begin
  assert "answered exactly once" lookup[i].place = IN_S1;
  lookup[i].place := ANSWERED;
  lookup[i].failed := failed;
  if !failed then
    lookup[i].row := row;
  end;
end;

procedure PopOrder();
begin
  for i: 0..ENTRY_COUNT-1 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  undefine order[order_count - 1];
  order_count := order_count - 1;
end;

-- START STATE
startstate "reset"
begin
  for i: id_t do
    lookup[i].place := FREE_ID;
    undefine lookup[i].key;
    undefine lookup[i].row;
    undefine lookup[i].failed;
  end;
  quiet := false;
  s1_busy := false;
  undefine s1_id;
  undefine s1_kind;
  undefine s1_failed;
  rows_used := 0;
  for e: entry_t do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  order_count := 0;
  undefine order;
  installing := false;
  undefine install_entry;
  park_count := 0;
  undefine park;
  for c: set_t do
    undefine cache[c];
    cache[c].valid := false;
  end;
  miss_count := 0;
  undefine miss;
end;

-- LOOKUP: a port delivers a lookup to the slice's input queue
ruleset i: id_t; k: key_t do
rule "lookup"
  !quiet & lookup[i].place = FREE_ID
==>
begin
  lookup[i].place := AT_PORT;
  lookup[i].key := k;
end;
end;

-- ISSUE: S0 sends a port lookup, a released parked lookup or a waiter to S1
-- A port lookup needs a parking slot in case it parks. The parked lookup's own
-- slot serves it again, and a waiter never parks.
ruleset i: id_t do
rule "issue port lookup"
  lookup[i].place = AT_PORT & CanIssue() & park_count < PARK_DEPTH
==>
begin
  lookup[i].place := IN_S1;
  s1_busy := true;
  s1_id := i;
  s1_kind := S1_PORT;
  s1_failed := false;
  rows_used := rows_used + 1;
end;
end;

rule "issue released parked lookup"
  park_count > 0 & CanIssue() & (BROKEN != BROKEN_PARK_LITERAL | park_count < PARK_DEPTH) &
  park[0].released
==>
var i: id_t;
begin
  i := park[0].id;
  for j: 0..PARK_DEPTH-1 do
    if j + 1 < park_count then
      park[j] := park[j + 1];
    end;
  end;
  undefine park[park_count - 1];
  park_count := park_count - 1;
  lookup[i].place := IN_S1;
  s1_busy := true;
  s1_id := i;
  s1_kind := S1_PARKED;
  s1_failed := false;
  rows_used := rows_used + 1;
end;

ruleset e: entry_t do
rule "replay waiter"
  entry[e].state = REPLAY & CanIssue() & (BROKEN != BROKEN_PARK_LITERAL | park_count < PARK_DEPTH)
==>
var i: id_t;
begin
  assert "replay has a waiter" entry[e].count > 0;
  i := entry[e].waiter[0];
  for j: 0..WAITER_COUNT-1 do
    if j + 1 < entry[e].count then
      entry[e].waiter[j] := entry[e].waiter[j + 1];
    end;
  end;
  undefine entry[e].waiter[entry[e].count - 1];
  entry[e].count := entry[e].count - 1;
  lookup[i].place := IN_S1;
  s1_busy := true;
  s1_id := i;
  s1_kind := S1_WAITER;
  s1_failed := entry[e].failed;
  rows_used := rows_used + 1;
  if entry[e].count = 0 then
    undefine entry[e];
    entry[e].state := FREE;
    if BROKEN != BROKEN_NO_RELEASE_AT_FREE then
      Release();
    end;
  end;
end;
end;

-- DECISION: S1 reads the tags and the table in one step
rule "decide"
  s1_busy
==>
var i: id_t;
    k: key_t;
    m: 0..ENTRY_COUNT;
    f: 0..ENTRY_COUNT;
    set_busy: boolean;
begin
  i := s1_id;
  k := lookup[i].key;
  s1_busy := false;
  undefine s1_id;

  if s1_kind = S1_WAITER then
    if s1_failed then
      cover "waiter gets an error beat" true;
      Respond(i, k, true);
    else
      assert "waiter replay hits" Resident(k);
      Respond(i, cache[SetOf(k)].row, false);
    end;
  elsif Resident(k) then
    Respond(i, cache[SetOf(k)].row, false);
  else
    rows_used := rows_used - 1;
    m := ENTRY_COUNT;
    f := ENTRY_COUNT;
    set_busy := false;
    for e: entry_t do
      if entry[e].state != FREE then
        if entry[e].key = k then
          m := e;
        elsif SetOf(entry[e].key) = SetOf(k) & BROKEN != BROKEN_NO_SET_BUSY then
          set_busy := true;
        end;
      elsif f = ENTRY_COUNT then
        f := e;
      end;
    end;

    if m != ENTRY_COUNT then
      if AcceptsMerge(entry[m].state) & entry[m].count < WAITER_COUNT then
        cover "merge while the row is being installed" entry[m].state = INSTALLING;
        cover "merge while the fill is waiting" entry[m].state = FILLED;
        entry[m].waiter[entry[m].count] := i;
        entry[m].count := entry[m].count + 1;
        lookup[i].place := WAITING;
      else
        cover "park on a full waiter list" entry[m].count = WAITER_COUNT;
        cover "park on an entry in replay" entry[m].state = REPLAY;
        lookup[i].place := PARKED;
      end;
    elsif set_busy then
      cover "park on a busy set" true;
      lookup[i].place := PARKED;
    elsif f = ENTRY_COUNT then
      cover "park with no free entry" true;
      lookup[i].place := PARKED;
    else
      entry[f].state := PENDING;
      entry[f].key := k;
      entry[f].failed := false;
      entry[f].count := 1;
      entry[f].waiter[0] := i;
      order[order_count] := f;
      order_count := order_count + 1;
      lookup[i].place := WAITING;
    end;

    if lookup[i].place = PARKED then
      park[park_count].id := i;
      park[park_count].released := false;
      park_count := park_count + 1;
      cover "parking queue full" park_count = PARK_DEPTH;
      cover "released lookup parks again" s1_kind = S1_PARKED;
    end;
  end;
  undefine s1_kind;
  undefine s1_failed;
end;

-- MISS REQUEST: the oldest pending entry goes out first
rule "miss request"
  miss_count < MISS_CREDITS &
  exists j: 0..ENTRY_COUNT-1 do j < order_count & entry[order[j]].state = PENDING end
==>
var e: 0..ENTRY_COUNT;
begin
  e := ENTRY_COUNT;
  if BROKEN = BROKEN_SEND_BY_INDEX then
    for j: entry_t do
      if entry[j].state = PENDING & e = ENTRY_COUNT then
        e := j;
      end;
    end;
  else
    for j: 0..ENTRY_COUNT-1 do
      if j < order_count & e = ENTRY_COUNT then
        if entry[order[j]].state = PENDING then
          e := order[j];
        end;
      end;
    end;
  end;
  cover "two misses outstanding" miss_count > 0;
  entry[e].state := SENT;
  miss[miss_count] := entry[e].key;
  miss_count := miss_count + 1;
end;

-- FILL: one AXI ID per slice, so fills come back in request order, and the
-- slice gives each to its oldest sent entry
ruleset failed: boolean do
rule "fill arrives"
  miss_count > 0
==>
var e: 0..ENTRY_COUNT;
begin
  e := ENTRY_COUNT;
  for j: 0..ENTRY_COUNT-1 do
    if j < order_count & e = ENTRY_COUNT then
      if entry[order[j]].state = SENT then
        e := order[j];
      elsif entry[order[j]].state = PENDING then
        error "fill arrives for an entry whose miss was not sent";
      end;
    end;
  end;
  if e = ENTRY_COUNT then
    error "fill arrives with no sent entry";
  end;
  entry[e].state := FILLED;
  entry[e].failed := failed;
  entry[e].row := miss[0];
  for j: 0..MISS_CREDITS-1 do
    if j + 1 < miss_count then
      miss[j] := miss[j + 1];
    end;
  end;
  undefine miss[miss_count - 1];
  miss_count := miss_count - 1;
end;
end;

-- INSTALL: read, then write once S1 is empty; no issue in between
rule "install read"
  !installing & order_count > 0 & entry[order[0]].state = FILLED
==>
begin
  installing := true;
  install_entry := order[0];
  entry[order[0]].state := INSTALLING;
  PopOrder();
end;

rule "install write"
  installing & !s1_busy
==>
var e: entry_t;
begin
  e := install_entry;
  if entry[e].state != INSTALLING then
    error "install write for an entry that is not installing";
  end;
  if !entry[e].failed then
    cover "install evicts the other key" cache[SetOf(entry[e].key)].valid;
    cache[SetOf(entry[e].key)].valid := true;
    cache[SetOf(entry[e].key)].tag := entry[e].key;
    cache[SetOf(entry[e].key)].row := entry[e].row;
  end;
  undefine entry[e].row;
  installing := false;
  undefine install_entry;
  entry[e].state := REPLAY;
  Release();
end;

-- RESPONSE: the lookup engine takes the row
ruleset i: id_t do
rule "response"
  lookup[i].place = ANSWERED
==>
begin
  if !lookup[i].failed then
    assert "response carries the row of its key" lookup[i].row = lookup[i].key;
  end;
  rows_used := rows_used - 1;
  lookup[i].place := FREE_ID;
  undefine lookup[i].key;
  undefine lookup[i].row;
  undefine lookup[i].failed;
end;
end;

rule "ports go quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- OWNERSHIP
invariant "S1 holds one lookup"
  forall i: id_t do
    lookup[i].place = IN_S1 -> (s1_busy & s1_id = i)
  end & (s1_busy -> lookup[s1_id].place = IN_S1);

function RowsHeld(): 0..ID_COUNT;
var n: 0..ID_COUNT;
begin
  n := 0;
  for i: id_t do
    if lookup[i].place = IN_S1 | lookup[i].place = ANSWERED then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "response slots balance"
  rows_used = RowsHeld();

invariant "a waiting lookup is in exactly one waiter list"
  forall i: id_t do
    lookup[i].place = WAITING ->
      (exists e: entry_t do entry[e].state != FREE &
        exists j: 0..WAITER_COUNT-1 do j < entry[e].count & entry[e].waiter[j] = i end end)
  end;

invariant "waiters are lookups of the entry's key"
  forall e: entry_t do
    entry[e].state != FREE ->
      forall j: 0..WAITER_COUNT-1 do
        j < entry[e].count ->
          (lookup[entry[e].waiter[j]].place = WAITING & lookup[entry[e].waiter[j]].key = entry[e].key &
           forall f: entry_t do forall l: 0..WAITER_COUNT-1 do
             (f != e | l != j) & entry[f].state != FREE & l < entry[f].count -> entry[f].waiter[l] != entry[e].waiter[j]
           end end)
      end
  end;

invariant "a parked lookup is in the parking queue once"
  forall i: id_t do
    lookup[i].place = PARKED ->
      exists j: 0..PARK_DEPTH-1 do j < park_count & park[j].id = i end
  end;

invariant "parking queue holds parked lookups only"
  forall j: 0..PARK_DEPTH-1 do
    j < park_count -> (lookup[park[j].id].place = PARKED &
      forall l: 0..PARK_DEPTH-1 do l < park_count & l != j -> park[l].id != park[j].id end)
  end;

invariant "one busy entry per key"
  forall e: entry_t do forall f: entry_t do
    e != f & entry[e].state != FREE & entry[f].state != FREE -> entry[e].key != entry[f].key
  end end;

invariant "a busy entry's row is not resident before its install"
  forall e: entry_t do
    entry[e].state != FREE & entry[e].state != REPLAY -> !Resident(entry[e].key)
  end;

invariant "a resident row holds its own data"
  forall c: set_t do cache[c].valid -> cache[c].row = cache[c].tag end;

-- PROGRESS
liveness "every lookup is answered after the ports go quiet"
  !quiet | forall i: id_t do lookup[i].place = FREE_ID end;
