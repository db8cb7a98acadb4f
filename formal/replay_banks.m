-- ---------------------------------------------------------------------------
-- replay_banks.m : four-bank replay rows, fetches and bank arbitration
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and rule variant
-- ===========================================================================

const
  SLOTS   : 3;
  WORDS   : 5;
  ROWS    : 3;
  SPACING : 2;
  LAUNCH  : 2;
  DEPTH   : 2;

  -- Slots 0 and 1 share bank 0 and slot 2 has bank 1 to itself. A frame
  -- holds 2 to WORDS words, header included, and a payload word holds at
  -- least SPACING symbols, so the reader's words 2 and later are at least
  -- SPACING cycles apart. A frame starts at least LAUNCH cycles after its
  -- descriptor returns from the map.

  -- VARIANT selects the scheme. 0 checks the scheme as planned. A nonzero
  -- value puts in a fault (make model REPLAY_VARIANT=n). Variants 3, 4 and 7
  -- pass, because the rule that they change is never needed or has a cycle
  -- to spare, and the others fail with a counterexample:
  --   1  the queued write goes ahead of a fetch on its bank
  --   2  the write queue holds one row
  --   3  a fetch of a row that the write queue holds does not wait, and
  --      is reported
  --   4  a strobe in the cycle after a start schedules, so the first row is
  --      replaced one cycle earlier
  --   5  a strobe in the start cycle schedules as well, two cycles earlier
  --   6  rst_dac_n leaves the write queue as it is
  --   7  an aborted frame clears the whole write queue
  --   8  a last word that is even posts no row
  --   9  a write and a post in one cycle keep the oldest row in the queue
  --  10  as 3, with the descriptor back in the strobe's cycle, one early
  VARIANT : 0;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  slot_t   : 0 .. SLOTS - 1;
  chain_t  : 0 .. 1;
  word_t   : 0 .. WORDS;
  length_t : 2 .. WORDS;
  row_t    : 0 .. ROWS;
  held_t   : 0 .. 1;
  count_t  : 0 .. 2;
  delay_t  : 0 .. SPACING + 2;
  since_t  : 0 .. LAUNCH;

  slot_state_t : enum { FREE, FILLING, READY, READING };

  slot_entry_t : record
    state  : slot_state_t;
    chain  : chain_t;
    length : length_t;
  end;

  -- current: the row belongs to the slot's present frame
  -- stale: rst_dac_n has been asserted since the row was posted
  queue_entry_t : record
    slot    : slot_t;
    row     : row_t;
    current : boolean;
    stale   : boolean;
  end;

  request_t : record
    pending : boolean;
    slot    : slot_t;
    row     : row_t;
  end;

  -- good: the register holds the row as written by the slot's present frame
  register_t : record
    valid : boolean;
    slot  : slot_t;
    row   : row_t;
    good  : boolean;
  end;

  target_t : enum { TO_FIRST, TO_ROW };

  fill_t : record
    valid  : boolean;
    target : target_t;
    chain  : chain_t;
    slot   : slot_t;
    row    : row_t;
    good   : boolean;
  end;

  select_kind_t : enum { SELECT_NONE, SELECT_FIRST, SELECT_ROW, SELECT_ODD };

  select_t : record
    kind : select_kind_t;
    slot : slot_t;
    row  : row_t;
    word : word_t;
    last : boolean;
  end;

  writer_phase_t : enum { WRITER_IDLE, WRITER_FILL };

  writer_t : record
    phase  : writer_phase_t;
    slot   : slot_t;
    next   : word_t;
    wait   : count_t;
  end;

  schedule_phase_t : enum { SCHEDULE_IDLE, SCHEDULE_MAP, SCHEDULE_KNOWN };

  schedule_t : record
    phase    : schedule_phase_t;
    slot     : slot_t;
    deferred : boolean;
    since    : since_t;
  end;

  reader_t : record
    active : boolean;
    slot   : slot_t;
    next   : word_t;
    delay  : delay_t;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- timeline
  slot        : array [slot_t] of slot_entry_t;
  writer      : writer_t;
  schedule    : schedule_t;
  started     : boolean;
  reader      : array [chain_t] of reader_t;

  -- banks, fresh when a row holds what its slot's present frame wrote
  fresh       : array [slot_t] of array [0 .. ROWS - 1] of boolean;

  -- replay unit
  queue       : array [held_t] of queue_entry_t;
  queued      : count_t;
  first_fetch : request_t;
  row_fetch   : array [chain_t] of request_t;
  fill        : fill_t;
  first       : register_t;
  row_data    : array [chain_t] of register_t;
  odd_data    : array [chain_t] of register_t;
  choice      : array [chain_t] of select_t;

  -- rst_dac_n budget
  resets_left : 0 .. 1;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function bank(k : slot_t) : 0 .. 1;
begin
  return k / 2;
end;

function rows_of(length : length_t) : row_t;
begin
  return (length + 1) / 2;
end;

function capacity() : count_t;
begin
  if VARIANT = 2 then
    return 1;
  end;
  return DEPTH;
end;

function held(k : slot_t; r : row_t) : boolean;
begin
  return exists i : held_t do
    i < queued & queue[i].slot = k & queue[i].row = r
  end;
end;

function holds(register : register_t; k : slot_t; r : row_t) : boolean;
begin
  return register.valid & register.slot = k & register.row = r & register.good;
end;

function reading() : boolean;
begin
  return reader[0].active | reader[1].active;
end;

function active_chain() : chain_t;
begin
  if reader[0].active then
    return 0;
  end;
  return 1;
end;

-- a reader still to read word 0 or 1 of the first row's slot
function readers_need_first() : boolean;
begin
  for x : chain_t do
    if reader[x].active & reader[x].slot = first.slot & reader[x].next <= 1 then
      return true;
    end;
    if choice[x].kind = SELECT_FIRST & choice[x].slot = first.slot then
      return true;
    end;
  end;
  return false;
end;

procedure clear_register(var register : register_t);
begin
  undefine register;
  register.valid := false;
end;

procedure clear_request(var request : request_t);
begin
  undefine request;
  request.pending := false;
end;

procedure clear_fill();
begin
  undefine fill;
  fill.valid := false;
end;

procedure clear_select(c : chain_t);
begin
  undefine choice[c];
  choice[c].kind := SELECT_NONE;
end;

procedure clear_reader(c : chain_t);
begin
  undefine reader[c];
  reader[c].active := false;
end;

procedure writer_idle(wait : count_t);
begin
  undefine writer;
  writer.phase := WRITER_IDLE;
  writer.wait := wait;
end;

procedure schedule_idle();
begin
  undefine schedule;
  schedule.phase := SCHEDULE_IDLE;
end;

-- A freed slot keeps its bank rows, but none of them belongs to a frame any
-- more, and its queued rows are now stale.
procedure forget_rows(k : slot_t);
begin
  for r : 0 .. ROWS - 1 do
    fresh[k][r] := false;
  end;
  for i : held_t do
    if i < queued & queue[i].slot = k then
      queue[i].current := false;
    end;
  end;
end;

procedure free_slot(k : slot_t);
begin
  undefine slot[k];
  slot[k].state := FREE;
  forget_rows(k);
end;

-- A new frame in a slot makes every copy of the slot's rows stale.
procedure take_slot(k : slot_t);
begin
  forget_rows(k);
  if first.valid & first.slot = k then
    first.good := false;
  end;
  for c : chain_t do
    if row_data[c].valid & row_data[c].slot = k then
      row_data[c].good := false;
    end;
    if odd_data[c].valid & odd_data[c].slot = k then
      odd_data[c].good := false;
    end;
  end;
  if fill.valid & !isundefined(fill.slot) then
    if fill.slot = k then
      fill.good := false;
    end;
  end;
end;

procedure reset_qtr();
begin
  for k : slot_t do
    free_slot(k);
  end;
  writer_idle(0);
  schedule_idle();
  started := false;
  if VARIANT = 6 then
    for i : held_t do
      if i < queued then
        queue[i].stale := true;
      end;
    end;
  else
    undefine queue;
    queued := 0;
  end;
  clear_request(first_fetch);
  clear_fill();
  clear_register(first);
  for c : chain_t do
    clear_reader(c);
    clear_request(row_fetch[c]);
    clear_register(row_data[c]);
    clear_register(odd_data[c]);
    clear_select(c);
  end;
end;

-- ===========================================================================
-- Choices in one cycle
-- ===========================================================================

-- The writer writes a word, the frame's last word or no word, with or
-- without a frame abort, or it allocates a slot to a frame of a chain. A
-- frame found late at its end is aborted with its last word written. The
-- event is the start of the scheduled frame or a read of the active reader.
const
  WRITER_NONE             : 0;
  WRITER_WRITE            : 1;
  WRITER_WRITE_LAST       : 2;
  WRITER_ABORT            : 3;
  WRITER_ABORT_WRITE      : 4;
  WRITER_ABORT_WRITE_LAST : 5;
  WRITER_ALLOCATE         : 6;
  WRITER_CHOICES          : WRITER_ALLOCATE + SLOTS * 2;

  EVENT_NONE              : 0;
  EVENT_START             : 1;
  EVENT_READ              : 2;
  EVENT_READ_LAST         : 3;

type
  writer_choice_t   : 0 .. WRITER_CHOICES - 1;
  schedule_choice_t : 0 .. SLOTS;
  event_t           : 0 .. 3;

function allocation_slot(w : writer_choice_t) : slot_t;
begin
  return (w - WRITER_ALLOCATE) / 2;
end;

function allocation_chain(w : writer_choice_t) : chain_t;
begin
  return (w - WRITER_ALLOCATE) % 2;
end;

function writer_allowed(w : writer_choice_t) : boolean;
begin
  if writer.phase = WRITER_IDLE then
    if w < WRITER_ALLOCATE then
      return w = WRITER_NONE;
    end;
    return writer.wait = 0 & slot[allocation_slot(w)].state = FREE;
  end;
  switch w
  case WRITER_NONE, WRITER_ABORT:
    -- word 0 is written in the cycle after the allocation
    return writer.next != 0;
  case WRITER_WRITE, WRITER_ABORT_WRITE:
    return writer.next < WORDS - 1;
  case WRITER_WRITE_LAST, WRITER_ABORT_WRITE_LAST:
    return writer.next >= 1;
  else
    return false;
  end;
end;

function schedule_allowed(s : schedule_choice_t; event : event_t) : boolean;
begin
  if s = SLOTS then
    return true;
  end;
  if slot[s].state != READY then
    return false;
  end;
  if VARIANT = 4 then
    return schedule.phase = SCHEDULE_IDLE;
  end;
  if VARIANT = 5 then
    return schedule.phase = SCHEDULE_IDLE
           | (event = EVENT_START & s != schedule.slot);
  end;
  return schedule.phase = SCHEDULE_IDLE & !started;
end;

function event_allowed(event : event_t) : boolean;
var
  c : chain_t;
begin
  if event = EVENT_START then
    return schedule.phase = SCHEDULE_KNOWN & schedule.since >= LAUNCH & !reading();
  end;
  if !reading() then
    return event = EVENT_NONE;
  end;
  c := active_chain();
  if reader[c].delay != 0 then
    return event = EVENT_NONE;
  end;
  -- words 0 and 1 are read at fixed edges after the start
  if event = EVENT_NONE then
    return reader[c].next >= 2;
  end;
  if event = EVENT_READ_LAST then
    return reader[c].next >= 1;
  end;
  return reader[c].next < slot[reader[c].slot].length - 1;
end;

function in_flight(target : target_t; c : chain_t; k : slot_t; r : row_t) : boolean;
begin
  if !fill.valid | fill.target != target | isundefined(fill.slot) then
    return false;
  end;
  if target = TO_ROW & fill.chain != c then
    return false;
  end;
  return fill.slot = k & fill.row = r;
end;

-- ===========================================================================
-- One clk_qtr cycle
-- ===========================================================================

-- Every decision is taken from the registers as they stand at the start of
-- the cycle, and the updates follow.
procedure cycle(w : writer_choice_t; s : schedule_choice_t; event : event_t);
var
  writes      : boolean;
  aborts      : boolean;
  allocates   : boolean;
  ends        : boolean;
  write_word  : word_t;
  posts       : boolean;
  post_row    : row_t;
  map_returns : boolean;
  defers      : boolean;
  starts      : boolean;
  reads       : boolean;
  last        : boolean;
  c           : chain_t;
  k           : slot_t;
  word        : word_t;
  grant       : 0 .. 3;
  grant_slot  : slot_t;
  grant_row   : row_t;
  eligible    : array [0 .. 2] of boolean;
  writes_bank : boolean;
  needs_first : boolean;
begin
  writes := w = WRITER_WRITE | w = WRITER_WRITE_LAST | w = WRITER_ABORT_WRITE
            | w = WRITER_ABORT_WRITE_LAST;
  aborts := w = WRITER_ABORT | w = WRITER_ABORT_WRITE | w = WRITER_ABORT_WRITE_LAST;
  ends := w = WRITER_WRITE_LAST | w = WRITER_ABORT_WRITE_LAST;
  allocates := w >= WRITER_ALLOCATE;
  starts := event = EVENT_START;
  reads := event = EVENT_READ | event = EVENT_READ_LAST;
  last := event = EVENT_READ_LAST;
  posts := false;
  map_returns := false;
  defers := false;

  -- ------------------------------------------------------------------------
  -- decisions
  -- ------------------------------------------------------------------------

  -- word given by the read select, one cycle after its read
  for x : chain_t do
    switch choice[x].kind
    case SELECT_FIRST:
      assert holds(first, choice[x].slot, 0)
        "first row replaced before its word was taken";
    case SELECT_ROW:
      assert holds(row_data[x], choice[x].slot, choice[x].row)
        "reader row replaced before its word was taken";
    case SELECT_ODD:
      assert holds(odd_data[x], choice[x].slot, choice[x].row)
        "odd word replaced before it was taken";
    else
    end;
  end;

  -- reader: word read from the replay registers
  if reads then
    c := active_chain();
    k := reader[c].slot;
    word := reader[c].next;
    if word <= 1 then
      assert !(first_fetch.pending & first_fetch.slot = k)
        "first-row fetch not granted by the read of its word";
      assert !in_flight(TO_FIRST, c, k, 0)
        "first-row fill not landed by the read of its word";
      assert holds(first, k, 0) "word read is not the word written";
    elsif word % 2 = 0 then
      assert !(row_fetch[c].pending & row_fetch[c].slot = k
               & row_fetch[c].row = word / 2)
        "reader fetch not granted by the read of its word";
      assert !in_flight(TO_ROW, c, k, word / 2)
        "reader fill not landed by the read of its word";
      assert holds(row_data[c], k, word / 2) "word read is not the word written";
    else
      assert holds(odd_data[c], k, (word - 1) / 2) "word read is not the word written";
    end;
  end;

  -- writer: a row is posted at an odd word, or at a last word that is even
  if writes then
    write_word := writer.next;
    if write_word % 2 = 1 then
      posts := true;
      post_row := (write_word - 1) / 2;
    elsif ends & VARIANT != 8 then
      posts := true;
      post_row := write_word / 2;
    end;
  end;

  -- fill path: one fetch a cycle, first row, then reader 0, then reader 1
  eligible[0] := first_fetch.pending;
  if first_fetch.pending & VARIANT != 3 & VARIANT != 10 then
    eligible[0] := !held(first_fetch.slot, 0);
  end;
  for x : chain_t do
    eligible[x + 1] := row_fetch[x].pending;
    if row_fetch[x].pending & VARIANT != 3 & VARIANT != 10 then
      eligible[x + 1] := !held(row_fetch[x].slot, row_fetch[x].row);
    end;
  end;

  -- Without the wait, every fetch is checked to name no queued row, so that
  -- a pass shows the wait is never needed.
  if VARIANT = 3 | VARIANT = 10 then
    assert !(eligible[0] & held(first_fetch.slot, 0))
           & !(exists x : chain_t do
                 eligible[x + 1] & held(row_fetch[x].slot, row_fetch[x].row)
               end)
      "a fetch meets its row in the write queue";
  end;

  if VARIANT = 1 & queued > 0 then
    if first_fetch.pending then
      if bank(first_fetch.slot) = bank(queue[0].slot) then
        eligible[0] := false;
      end;
    end;
    for x : chain_t do
      if row_fetch[x].pending then
        if bank(row_fetch[x].slot) = bank(queue[0].slot) then
          eligible[x + 1] := false;
        end;
      end;
    end;
  end;

  grant := 3;
  for i := 2 to 0 by -1 do
    if eligible[i] then
      grant := i;
    end;
  end;
  if grant = 0 then
    grant_slot := first_fetch.slot;
    grant_row := 0;
  elsif grant != 3 then
    grant_slot := row_fetch[grant - 1].slot;
    grant_row := row_fetch[grant - 1].row;
  end;

  cover "a reader's fetch waits behind another fetch"
    (eligible[1] & grant < 1) | (eligible[2] & grant < 2);

  -- A row is never posted into a full queue, not even in the cycle in which
  -- the oldest row is written.
  assert !posts | queued < capacity() "write queue overflows";

  -- the oldest queued row goes to its bank unless a fetch has that bank
  writes_bank := false;
  if queued > 0 then
    if grant = 3 then
      writes_bank := true;
    else
      writes_bank := bank(grant_slot) != bank(queue[0].slot);
      cover "a queued write waits behind a fetch on its bank" !writes_bank;
      cover "a write and a fetch on different banks share a cycle" writes_bank;
    end;
  end;

  if aborts then
    cover "an aborted frame leaves a row in the write queue"
      exists i : held_t do i < queued & queue[i].slot = writer.slot end;
  end;

  if allocates then
    for x : chain_t do
      cover "the writer takes a slot that a read freed in the last cycle"
        choice[x].kind != SELECT_NONE & choice[x].last
        & choice[x].slot = allocation_slot(w);
    end;
  end;

  -- descriptor back from the map, after one cycle or two behind a map write
  if schedule.phase = SCHEDULE_MAP & !schedule.deferred then
    map_returns := true;
  end;
  if s != SLOTS & writes & ends & !aborts then
    defers := slot[writer.slot].chain = slot[s].chain;
  end;

  -- ------------------------------------------------------------------------
  -- updates
  -- ------------------------------------------------------------------------

  -- read select done
  for x : chain_t do
    if choice[x].kind = SELECT_FIRST & choice[x].word = 1 then
      clear_register(first);
    end;
    if choice[x].kind != SELECT_NONE & choice[x].last then
      clear_register(row_data[x]);
      clear_register(odd_data[x]);
    end;
    clear_select(x);
  end;

  -- reader: read select, odd word and timing of the next read
  if reads then
    choice[c].slot := k;
    choice[c].word := word;
    choice[c].last := last;
    if word <= 1 then
      choice[c].kind := SELECT_FIRST;
      choice[c].row := 0;
    elsif word % 2 = 0 then
      choice[c].kind := SELECT_ROW;
      choice[c].row := word / 2;
      odd_data[c] := row_data[c];
    else
      choice[c].kind := SELECT_ODD;
      choice[c].row := (word - 1) / 2;
    end;

    reader[c].next := word + 1;
    if word = 0 then
      reader[c].delay := 1;
    elsif word = 1 then
      reader[c].delay := 2;
    else
      reader[c].delay := SPACING - 1;
    end;
    if last then
      free_slot(k);
      clear_reader(c);
    end;
  elsif reading() then
    if reader[active_chain()].delay > 0 then
      reader[active_chain()].delay := reader[active_chain()].delay - 1;
    end;
  end;

  -- fill: the row granted in the last cycle lands
  if fill.valid then
    if fill.target = TO_FIRST then
      if first.valid then
        assert !readers_need_first() "first row replaced before word 1 is read";
      end;
      first.valid := true;
      first.slot := fill.slot;
      first.row := 0;
      first.good := fill.good;
    elsif isundefined(fill.slot) then
      clear_register(row_data[fill.chain]);
    else
      row_data[fill.chain].valid := true;
      row_data[fill.chain].slot := fill.slot;
      row_data[fill.chain].row := fill.row;
      row_data[fill.chain].good := fill.good;
    end;
    clear_fill();
  end;

  -- fill: this cycle's grant, whose row is read from the bank as it stands
  if grant != 3 then
    fill.valid := true;
    if grant = 0 then
      fill.target := TO_FIRST;
      clear_request(first_fetch);
    else
      fill.target := TO_ROW;
      fill.chain := grant - 1;
      clear_request(row_fetch[grant - 1]);
    end;
    if fill.target = TO_ROW & !reader[fill.chain].active then
      fill.good := false;
    else
      fill.slot := grant_slot;
      fill.row := grant_row;
      fill.good := grant_row < ROWS;
      if grant_row < ROWS then
        fill.good := fresh[grant_slot][grant_row];
      end;
    end;
  end;

  -- reader: fetch of the next row, in place of any older request
  if reads & word % 2 = 0 then
    row_fetch[c].pending := true;
    row_fetch[c].slot := k;
    row_fetch[c].row := word / 2 + 1;
  end;

  -- write queue: the oldest row is written, and a new row is posted
  if writes_bank then
    if queue[0].current then
      assert !fresh[queue[0].slot][queue[0].row] "row written twice";
      fresh[queue[0].slot][queue[0].row] := true;
    else
      fresh[queue[0].slot][queue[0].row] := false;
    end;
    assert !queue[0].stale "row held over rst_dac_n is written";
    if !(VARIANT = 9 & posts) then
      queue[0] := queue[1];
      undefine queue[1];
      queued := queued - 1;
    end;
  end;

  if posts then
    queue[queued].slot := writer.slot;
    queue[queued].row := post_row;
    queue[queued].current := true;
    queue[queued].stale := false;
    queued := queued + 1;
    cover "the write queue holds two rows" queued = 2;
  end;

  -- writer: frame end, abort and allocation
  if writes then
    writer.next := write_word + 1;
  end;
  if aborts then
    free_slot(writer.slot);
    if ends then
      writer_idle(1);
    else
      writer_idle(2);
    end;
    if VARIANT = 7 then
      undefine queue;
      queued := 0;
    end;
  elsif ends then
    slot[writer.slot].state := READY;
    slot[writer.slot].length := write_word + 1;
    writer_idle(1);
  elsif writer.phase = WRITER_IDLE & writer.wait > 0 then
    writer.wait := writer.wait - 1;
  end;

  if allocates then
    k := allocation_slot(w);
    take_slot(k);
    slot[k].state := FILLING;
    slot[k].chain := allocation_chain(w);
    writer.phase := WRITER_FILL;
    writer.slot := k;
    writer.next := 0;
    writer.wait := 0;
  end;

  -- timeline: descriptor, start and schedule
  if map_returns then
    first_fetch.pending := true;
    first_fetch.slot := schedule.slot;
    schedule.phase := SCHEDULE_KNOWN;
    undefine schedule.deferred;
    schedule.since := 1;
  elsif schedule.phase = SCHEDULE_MAP then
    schedule.deferred := false;
  elsif schedule.phase = SCHEDULE_KNOWN & schedule.since < LAUNCH then
    schedule.since := schedule.since + 1;
  end;

  if starts then
    k := schedule.slot;
    slot[k].state := READING;
    c := slot[k].chain;
    reader[c].active := true;
    reader[c].slot := k;
    reader[c].next := 0;
    reader[c].delay := 0;
    schedule_idle();
  end;
  started := starts;

  if s != SLOTS then
    schedule.phase := SCHEDULE_MAP;
    schedule.slot := s;
    schedule.deferred := defers;
    undefine schedule.since;
    cover "a descriptor read waits behind a map write" defers;
    if VARIANT = 10 then
      schedule.phase := SCHEDULE_KNOWN;
      undefine schedule.deferred;
      schedule.since := 1;
      first_fetch.pending := true;
      first_fetch.slot := s;
    end;
  end;

  -- first row no longer needed once word 1 has been taken
  if first.valid then
    needs_first := schedule.phase != SCHEDULE_IDLE & schedule.slot = first.slot;
    if !needs_first & !readers_need_first() then
      clear_register(first);
    end;
  end;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

-- The run after rst_dac_n, with no reset left, reaches every state of a run
-- without one, in which a reset is not the way out.
startstate "reset"
begin
  undefine slot;
  undefine fresh;
  undefine queue;
  queued := 0;
  reset_qtr();
  resets_left := 1;
end;

-- ===========================================================================
-- Cycles
-- ===========================================================================

ruleset w : writer_choice_t; s : schedule_choice_t; event : event_t do
  rule "cycle"
    writer_allowed(w) & schedule_allowed(s, event) & event_allowed(event)
  ==>
  begin
    cycle(w, s, event);
  end;
end;

rule "rst_dac"
  resets_left > 0
==>
begin
  resets_left := 0;
  reset_qtr();
end;

-- ===========================================================================
-- Ownership
-- ===========================================================================

invariant "a filling slot belongs to the writer"
  forall k : slot_t do
    (slot[k].state = FILLING) = (writer.phase = WRITER_FILL & writer.slot = k)
  end;

invariant "a reading slot belongs to its chain's reader"
  forall k : slot_t do
    slot[k].state = READING
      -> (reader[slot[k].chain].active & reader[slot[k].chain].slot = k)
  end
  & forall c : chain_t do
      reader[c].active -> (slot[reader[c].slot].state = READING & slot[reader[c].slot].chain = c)
    end;

invariant "one frame is read at a time"
  !(reader[0].active & reader[1].active);

invariant "the scheduled slot is ready"
  schedule.phase != SCHEDULE_IDLE -> slot[schedule.slot].state = READY;

-- ===========================================================================
-- Rows
-- ===========================================================================

invariant "every row of a stored frame is in its bank or in the write queue"
  forall k : slot_t do
    (slot[k].state = READY | slot[k].state = READING) ->
      forall r : 0 .. ROWS - 1 do
        r < rows_of(slot[k].length) ->
          (fresh[k][r]
           | exists i : held_t do
               i < queued & queue[i].slot = k & queue[i].row = r & queue[i].current
             end)
      end
  end;

invariant "the write queue holds at most its depth"
  queued <= capacity();

-- ===========================================================================
-- Coverage
-- ===========================================================================

cover "rst_dac_n with a row in the write queue"
  resets_left > 0 & queued > 0;

-- ===========================================================================
-- Progress
-- ===========================================================================

liveness "every stored frame can still be played and every row written"
  forall k : slot_t do slot[k].state = FREE end
  & queued = 0 & writer.phase = WRITER_IDLE & schedule.phase = SCHEDULE_IDLE;
