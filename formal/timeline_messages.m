-- ---------------------------------------------------------------------------
-- timeline_messages.m : frame timeline and cutover, message level
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and rule variant
-- ===========================================================================

const
  SLOTS      : 3;
  NUMBERS    : 8;
  HALF       : 4;
  MAP_SIZE   : 2;
  LINK_DEPTH : 1;
  RESETS     : 1;

  -- VARIANT selects the rule set. 0 checks the rules as settled. A value of 1
  -- to 5 puts back one rule as it was first planned, and the check then fails
  -- with that rule's counterexample (make model MESSAGES_VARIANT=n):
  --   1  no late check when the frame ends
  --   2  arming compares N with R only, and is accepted before any frame
  --   3  routing keeps comparing with N once the cutover frame is scheduled
  --   4  a valid map entry of another number makes the frame a duplicate
  --   5  rst_dac_n leaves the ingest FIFO and the cut packet alone
  VARIANT    : 0;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  number_t : 0 .. NUMBERS - 1;
  slot_t   : 0 .. SLOTS - 1;
  chain_t  : 0 .. 1;
  index_t  : 0 .. MAP_SIZE - 1;
  depth_t  : 0 .. LINK_DEPTH;
  budget_t : 0 .. RESETS;

  slot_state_t : enum { FREE, FILLING, READY, READING };

  slot_entry_t : record
    state  : slot_state_t;
    number : number_t;
    chain  : chain_t;
    data   : number_t;
  end;

  map_entry_t : record
    valid  : boolean;
    number : number_t;
    slot   : slot_t;
  end;

  kind_t : enum { HEADER, FRAME_END, ARM };

  message_t : record
    kind   : kind_t;
    number : number_t;
  end;

  writer_state_t : enum { WRITER_IDLE, WRITER_WAIT, WRITER_FILL, WRITER_DISCARD };

  writer_t : record
    state  : writer_state_t;
    number : number_t;
    chain  : chain_t;
    slot   : slot_t;
  end;

  reader_t : record
    active : boolean;
    slot   : slot_t;
    number : number_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- controller
  serving        : chain_t;
  armed          : boolean;
  committed      : boolean;
  cutover        : number_t;
  last           : number_t;
  newest         : number_t;
  slot           : array [slot_t] of slot_entry_t;
  map            : array [chain_t] of array [index_t] of map_entry_t;
  scheduled      : boolean;
  scheduled_slot : slot_t;
  writer         : writer_t;
  reader         : array [chain_t] of reader_t;

  -- messages in flight
  link           : array [0 .. LINK_DEPTH - 1] of message_t;
  link_count     : depth_t;
  mac_open       : boolean;
  frame_start    : boolean;
  last_word      : array [chain_t] of boolean;

  -- checking only
  resets_left    : budget_t;

-- ===========================================================================
-- Sequence order
-- ===========================================================================

function distance(origin : number_t; target : number_t) : number_t;
begin
  return (target + NUMBERS - origin) % NUMBERS;
end;

function is_after(a : number_t; b : number_t) : boolean;
begin
  return distance(b, a) != 0 & distance(b, a) < HALF;
end;

function is_before(a : number_t; b : number_t) : boolean;
begin
  return distance(b, a) >= HALF;
end;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function holds_number(number : number_t) : boolean;
begin
  return exists k : slot_t do
    slot[k].state != FREE & slot[k].number = number
  end;
end;

function reading_count() : 0 .. SLOTS;
var count : 0 .. SLOTS;
begin
  count := 0;
  for k : slot_t do
    if slot[k].state = READING then
      count := count + 1;
    end;
  end;
  return count;
end;

function route(number : number_t) : chain_t;
begin
  if !armed then
    return serving;
  end;

  -- Once the cutover frame is scheduled, every later frame belongs to the
  -- new chain, even one that compares before N from the far side of L.
  if is_before(number, cutover) & (VARIANT = 3 | !committed) then
    return serving;
  end;
  return 1 - serving;
end;

function arming_accepted(number : number_t) : boolean;
begin
  if armed then
    return false;
  end;

  if VARIANT = 2 then
    return isundefined(newest) | is_after(number, newest);
  end;
  return !isundefined(newest) & is_after(number, newest) & is_after(number, last);
end;

procedure free_slot(k : slot_t);
begin
  undefine slot[k];
  slot[k].state := FREE;
end;

procedure clear_entry(c : chain_t; i : index_t);
begin
  undefine map[c][i];
  map[c][i].valid := false;
end;

procedure writer_idle();
begin
  undefine writer;
  writer.state := WRITER_IDLE;
end;

procedure pop_link();
begin
  for i : 0 .. LINK_DEPTH - 1 do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    end;
  end;
  undefine link[link_count - 1];
  link_count := link_count - 1;
end;

procedure push_link(kind : kind_t; number : number_t);
begin
  link[link_count].kind := kind;
  if kind != FRAME_END then
    link[link_count].number := number;
  end;
  link_count := link_count + 1;
end;

procedure empty_link();
begin
  undefine link;
  link_count := 0;
  mac_open := false;
end;

procedure reset_converter();
begin
  serving := 0;
  armed := false;
  committed := false;
  undefine cutover;
  undefine last;
  undefine newest;
  for k : slot_t do
    free_slot(k);
  end;
  for c : chain_t do
    for i : index_t do
      clear_entry(c, i);
    end;
    undefine reader[c];
    reader[c].active := false;
    last_word[c] := false;
  end;
  scheduled := false;
  undefine scheduled_slot;
  writer_idle();
  frame_start := false;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

ruleset budget : budget_t do
  startstate "reset"
  begin
    reset_converter();
    empty_link();
    resets_left := budget;
  end;
end;

-- ===========================================================================
-- MAC
-- ===========================================================================

ruleset number : number_t do
  rule "MAC sends frame header"
    !mac_open & link_count < LINK_DEPTH
  ==>
  begin
    push_link(HEADER, number);
    mac_open := true;
  end;

  rule "MAC sends arming"
    !mac_open & link_count < LINK_DEPTH
  ==>
  begin
    push_link(ARM, number);
  end;
end;

rule "MAC sends frame end"
  mac_open & link_count < LINK_DEPTH
==>
begin
  push_link(FRAME_END, 0);
  mac_open := false;
end;

-- ===========================================================================
-- Writer
-- ===========================================================================

rule "writer takes frame header"
  link_count > 0 & link[0].kind = HEADER & writer.state = WRITER_IDLE
==>
var
  number : number_t;
  chain  : chain_t;
begin
  number := link[0].number;
  pop_link();

  if isundefined(last) then
    last := (number + NUMBERS - 1) % NUMBERS;
  end;

  -- late
  if !is_after(number, last) then
    writer.state := WRITER_DISCARD;
    return;
  end;

  -- routing
  chain := route(number);
  cover "frame routed to the new chain after the cutover frame was scheduled"
    armed & committed & is_before(number, cutover);
  if isundefined(newest) then
    newest := number;
  elsif is_after(number, newest) then
    newest := number;
  end;

  -- duplicate
  if holds_number(number) | (VARIANT = 4 & map[chain][number % MAP_SIZE].valid) then
    assert holds_number(number) "frame dropped as a duplicate that no slot holds";
    writer.state := WRITER_DISCARD;
    return;
  end;

  writer.state := WRITER_WAIT;
  writer.number := number;
  writer.chain := chain;
end;

-- A valid entry of another number at s mod MAP_SIZE holds the frame back
-- until that entry's frame has started, since the entry cannot take two.
rule "writer takes a slot"
  writer.state = WRITER_WAIT
  & (exists k : slot_t do slot[k].state = FREE end)
  & !map[writer.chain][writer.number % MAP_SIZE].valid
==>
var
  free : slot_t;
begin
  for k : slot_t do
    if slot[k].state = FREE & isundefined(free) then
      free := k;
    end;
  end;

  slot[free].state := FILLING;
  slot[free].number := writer.number;
  slot[free].chain := writer.chain;
  writer.state := WRITER_FILL;
  writer.slot := free;
end;

rule "writer takes frame end"
  link_count > 0 & link[0].kind = FRAME_END
  & (writer.state = WRITER_FILL | writer.state = WRITER_DISCARD)
==>
var
  k : slot_t;
  i : index_t;
begin
  pop_link();

  if writer.state = WRITER_FILL then
    k := writer.slot;
    i := writer.number % MAP_SIZE;

    -- A strobe may have scheduled a later number while the frame was
    -- waiting or filling, so the late check is made again here.
    if VARIANT != 1 & !is_after(writer.number, last) then
      cover "frame found late at its end" true;
      free_slot(k);
    else
      assert !map[writer.chain][i].valid "descriptor written over a valid entry";
      map[writer.chain][i].valid := true;
      map[writer.chain][i].number := writer.number;
      map[writer.chain][i].slot := k;
      slot[k].state := READY;
      slot[k].data := writer.number;
    end;
  end;

  writer_idle();
end;

rule "controller takes arming"
  link_count > 0 & link[0].kind = ARM & writer.state = WRITER_IDLE
==>
var
  number : number_t;
begin
  number := link[0].number;
  pop_link();

  if arming_accepted(number) then
    armed := true;
    cutover := number;
  else
    cover "arming refused" true;
  end;
end;

-- ===========================================================================
-- Strobe and scheduling
-- ===========================================================================

rule "strobe"
  true
==>
var
  best   : slot_t;
  number : number_t;
  entry  : map_entry_t;
begin
  -- overrun
  if scheduled then
    return;
  end;

  -- oldest ready frame in order from L
  for k : slot_t do
    if slot[k].state = READY then
      if isundefined(best) then
        best := k;
      elsif distance(last, slot[k].number) < distance(last, slot[best].number) then
        best := k;
      end;
    end;
  end;
  if isundefined(best) then
    return;
  end;

  number := slot[best].number;
  assert is_after(number, last) "scheduled frame is not after L";
  entry := map[slot[best].chain][number % MAP_SIZE];
  assert entry.valid & entry.number = number & entry.slot = best
    "descriptor read at scheduling does not match the slot";

  last := number;
  scheduled := true;
  scheduled_slot := best;
  if armed & slot[best].chain != serving then
    committed := true;
  end;
end;

-- ===========================================================================
-- Launch timer and frame start
-- ===========================================================================

rule "launch timer expires"
  scheduled & !frame_start & reading_count() = 0
==>
begin
  frame_start := true;
end;

rule "controller takes frame start"
  frame_start & scheduled
==>
var
  k      : slot_t;
  number : number_t;
  chain  : chain_t;
begin
  frame_start := false;
  k := scheduled_slot;
  number := slot[k].number;
  chain := slot[k].chain;

  -- one timeline
  assert slot[k].state = READY "scheduled slot is not ready at its start";
  assert reading_count() = 0 "two frames read at once";

  -- routing across the cutover
  if armed then
    if is_before(number, cutover) then
      assert chain = serving "frame before N starts on the new chain";
    else
      assert chain != serving "frame at or after N starts on the old chain";
    end;
  else
    assert chain = serving "frame starts on a chain that does not serve";
  end;

  clear_entry(chain, number % MAP_SIZE);
  slot[k].state := READING;
  reader[chain].active := true;
  reader[chain].slot := k;
  reader[chain].number := number;
  scheduled := false;
  undefine scheduled_slot;

  -- cutover completion
  if armed & !is_before(number, cutover) then
    cover "cutover completes" true;
    serving := 1 - serving;
    armed := false;
    committed := false;
    undefine cutover;
  end;
end;

-- ===========================================================================
-- Readers
-- ===========================================================================

ruleset c : chain_t do
  rule "reader issues last word"
    reader[c].active & !last_word[c]
  ==>
  begin
    last_word[c] := true;
  end;

  rule "controller takes last word"
    last_word[c] & reader[c].active & slot[reader[c].slot].state = READING
  ==>
  var
    k : slot_t;
  begin
    k := reader[c].slot;
    assert slot[k].data = reader[c].number "frame read is not the frame written";
    free_slot(k);
    undefine reader[c];
    reader[c].active := false;
    last_word[c] := false;
  end;
end;

-- ===========================================================================
-- Resets
-- ===========================================================================

rule "rst_dac"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_converter();
  if VARIANT != 5 then
    empty_link();
  end;
end;

rule "rst_mac"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  empty_link();
  if writer.state = WRITER_FILL then
    cover "rst_mac_n cuts a frame being filled" true;
    free_slot(writer.slot);
  end;
  writer_idle();
end;

-- ===========================================================================
-- Unexpected messages
-- ===========================================================================

rule "frame header inside a frame"
  link_count > 0 & link[0].kind = HEADER & writer.state != WRITER_IDLE
  & writer.state != WRITER_WAIT
==>
begin
  error "frame header while the writer is inside a frame";
end;

rule "frame end outside a frame"
  link_count > 0 & link[0].kind = FRAME_END & writer.state = WRITER_IDLE
==>
begin
  error "frame end while the writer is idle";
end;

rule "arming inside a frame"
  link_count > 0 & link[0].kind = ARM & writer.state != WRITER_IDLE
  & writer.state != WRITER_WAIT
==>
begin
  error "arming while the writer is inside a frame";
end;

rule "message behind a waiting header"
  link_count > 0 & link[0].kind != FRAME_END & writer.state = WRITER_WAIT
==>
begin
  error "a header or arming arrived before the frame end of a waiting frame";
end;

rule "frame start with nothing scheduled"
  frame_start & !scheduled
==>
begin
  error "frame start while no frame is scheduled";
end;

ruleset c : chain_t do
  rule "last word with no frame reading"
    last_word[c] & !(reader[c].active & slot[reader[c].slot].state = READING)
  ==>
  begin
    error "reader last word while the chain reads no frame";
  end;
end;

-- ===========================================================================
-- Ownership
-- ===========================================================================

invariant "one frame reads at a time"
  reading_count() <= 1;

invariant "only the writer's slot is filling"
  forall k : slot_t do
    slot[k].state = FILLING -> (writer.state = WRITER_FILL & writer.slot = k)
  end;

invariant "a valid entry names a ready slot holding its number on its chain"
  forall c : chain_t do forall i : index_t do
    map[c][i].valid ->
      (slot[map[c][i].slot].state = READY
       & slot[map[c][i].slot].number = map[c][i].number
       & slot[map[c][i].slot].chain = c
       & map[c][i].number % MAP_SIZE = i)
  end end;

invariant "a ready slot has its valid entry"
  forall k : slot_t do
    slot[k].state = READY ->
      (map[slot[k].chain][slot[k].number % MAP_SIZE].valid
       & map[slot[k].chain][slot[k].number % MAP_SIZE].slot = k)
  end;

invariant "a reading slot belongs to its chain's reader"
  forall k : slot_t do
    slot[k].state = READING ->
      (reader[slot[k].chain].active & reader[slot[k].chain].slot = k)
  end;

invariant "no number is held twice"
  forall j : slot_t do forall k : slot_t do
    (j != k & slot[j].state != FREE & slot[k].state != FREE)
      -> slot[j].number != slot[k].number
  end end;

-- ===========================================================================
-- Order
-- ===========================================================================

invariant "every ready frame waiting for a strobe is after L"
  forall k : slot_t do
    (slot[k].state = READY & !(scheduled & scheduled_slot = k))
      -> is_after(slot[k].number, last)
  end;

-- ===========================================================================
-- Coverage
-- ===========================================================================

cover "a frame waits behind a valid entry of another number"
  writer.state = WRITER_WAIT
  & (exists k : slot_t do slot[k].state = FREE end)
  & map[writer.chain][writer.number % MAP_SIZE].valid;

cover "every slot is in use"
  forall k : slot_t do slot[k].state != FREE end;

-- ===========================================================================
-- Progress
-- ===========================================================================

liveness "every stored frame can still be played"
  forall k : slot_t do slot[k].state = FREE end
  & !scheduled & writer.state = WRITER_IDLE;
