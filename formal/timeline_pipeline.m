-- ---------------------------------------------------------------------------
-- timeline_pipeline.m : frame timeline and cutover, clk_qtr cycle level
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and rule variant
-- ===========================================================================

const
  SLOTS    : 3;
  NUMBERS  : 8;
  HALF     : 4;
  MAP_SIZE : 2;
  WORDS    : 2;
  RESETS   : 1;

  -- VARIANT selects the rule set. 0 checks the rules as settled. A value of
  -- 1 or 2 puts back one rule as it was first planned, and 3 breaks the slot
  -- release on purpose. The check then fails with that variant's
  -- counterexample (make model PIPELINE_VARIANT=n):
  --   1  a strobe selects among registered ready slots only
  --   2  the end of a drain stops the old chain's clocks unconditionally
  --   3  a slot is freed when its reader issues the first word
  --   4  a strobe selects by scanning the valid bits from L + 1
  VARIANT  : 0;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  number_t : 0 .. NUMBERS - 1;
  slot_t   : 0 .. SLOTS - 1;
  chain_t  : 0 .. 1;
  index_t  : 0 .. MAP_SIZE - 1;
  word_t   : 0 .. WORDS - 1;
  budget_t : 0 .. RESETS;

  link_t   : enum { NO_WORD, HEADER, ARMING, PAYLOAD };

  slot_state_t : enum { FREE, FILLING, READY, READING };

  slot_entry_t : record
    state  : slot_state_t;
    number : number_t;
    chain  : chain_t;
  end;

  map_entry_t : record
    valid  : boolean;
    number : number_t;
    slot   : slot_t;
  end;

  writer_state_t : enum { WRITER_IDLE, WRITER_WAIT, WRITER_FILL, WRITER_DISCARD };

  writer_t : record
    state   : writer_state_t;
    number  : number_t;
    chain   : chain_t;
    slot    : slot_t;
    pending : boolean;
  end;

  read_phase_t : enum { READ_DEFERRED, READ_DONE };

  schedule_t : record
    active : boolean;
    slot   : slot_t;
    phase  : read_phase_t;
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
  -- cutover controller
  serving   : chain_t;
  armed     : boolean;
  committed : boolean;
  cutover   : number_t;
  last      : number_t;
  newest    : number_t;
  clocks_on : array [chain_t] of boolean;
  draining  : array [chain_t] of boolean;

  -- tables
  slot      : array [slot_t] of slot_entry_t;
  bank      : array [slot_t] of array [word_t] of number_t;
  map       : array [chain_t] of array [index_t] of map_entry_t;

  -- units
  writer    : writer_t;
  schedule  : schedule_t;
  reader    : array [chain_t] of reader_t;

  -- MAC side
  mac_open    : boolean;
  resets_left : budget_t;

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

function reading_on(c : chain_t) : boolean;
begin
  return exists k : slot_t do
    slot[k].state = READING & slot[k].chain = c
  end;
end;

function any_reading() : boolean;
begin
  return reading_on(0) | reading_on(1);
end;

function ing_ready() : boolean;
begin
  return writer.state != WRITER_WAIT & !writer.pending;
end;

function route(number : number_t) : chain_t;
begin
  if !armed then
    return serving;
  end;
  if is_before(number, cutover) & !committed then
    return serving;
  end;
  return 1 - serving;
end;

function arming_accepted(number : number_t) : boolean;
begin
  if armed | isundefined(newest) then
    return false;
  end;
  return is_after(number, newest) & is_after(number, last);
end;

procedure free_slot(k : slot_t);
begin
  undefine slot[k];
  slot[k].state := FREE;
  undefine bank[k];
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
  writer.pending := false;
end;

procedure schedule_idle();
begin
  undefine schedule;
  schedule.active := false;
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
    draining[c] := false;
  end;
  clocks_on[0] := true;
  clocks_on[1] := false;
  writer_idle();
  schedule_idle();
end;

-- ===========================================================================
-- One clk_qtr cycle
-- ===========================================================================

-- Every decision is taken from the registers as they stand at the start of
-- the cycle, and the updates follow. The only same-cycle paths are the ones
-- the rules state: the writer can take a slot that a reader frees in that
-- cycle, the reader's bank read goes ahead of the writer's write, and the
-- writer's map write goes ahead of the scheduling read. Under the settled
-- rules a strobe also counts the frame whose descriptor is written in its
-- cycle as ready.
procedure cycle(link : link_t; number : number_t; strobe : boolean;
                start : boolean; step : boolean; drain : boolean;
                mac_reset : boolean);
var
  freed          : array [slot_t] of boolean;
  read_bank      : array [slot_t] of boolean;
  map_write      : array [chain_t] of boolean;
  k              : slot_t;
  starts         : boolean;
  start_slot     : slot_t;
  start_number   : number_t;
  start_chain    : chain_t;
  completes      : boolean;
  ends           : boolean;
  ends_late      : boolean;
  selected       : boolean;
  candidate      : slot_t;
  best_number    : number_t;
  best_chain     : chain_t;
  header_number  : number_t;
  header_last    : number_t;
  header_state   : writer_state_t;
  header_chain   : chain_t;
  header_newest  : boolean;
  wants_slot     : boolean;
  want_number    : number_t;
  want_chain     : chain_t;
  free           : slot_t;
  arms           : boolean;
  arm_number     : number_t;
  old            : chain_t;
begin
  for j : slot_t do
    freed[j] := false;
    read_bank[j] := false;
  end;
  map_write[0] := false;
  map_write[1] := false;
  starts := false;
  completes := false;
  ends := false;
  ends_late := false;
  selected := false;
  header_newest := false;
  wants_slot := false;
  arms := false;

  -- ------------------------------------------------------------------------
  -- decisions
  -- ------------------------------------------------------------------------

  -- reader: last word
  if step then
    for c : chain_t do
      if reader[c].active & slot[reader[c].slot].state = READING then
        k := reader[c].slot;
        assert clocks_on[c] "a reader runs with its clocks off";
        assert bank[k][WORDS - 1] = reader[c].number
          "frame read is not the frame written";
        read_bank[k] := true;
        freed[k] := true;
      end;
    end;
  end;

  -- launch: frame start and word 0
  if start then
    starts := true;
    start_slot := schedule.slot;
    start_number := slot[start_slot].number;
    start_chain := slot[start_slot].chain;

    assert slot[start_slot].state = READY "scheduled slot is not ready at its start";
    assert !any_reading() "two frames read at once";
    assert clocks_on[start_chain] "frame starts on a chain whose clocks are off";
    if armed then
      if is_before(start_number, cutover) then
        assert start_chain = serving "frame before N starts on the new chain";
      else
        assert start_chain != serving "frame at or after N starts on the old chain";
      end;
    else
      assert start_chain = serving "frame starts on a chain that does not serve";
    end;
    assert bank[start_slot][0] = start_number "frame read is not the frame written";
    read_bank[start_slot] := true;
    completes := armed & !is_before(start_number, cutover);
    cover "cutover completes" completes;
  end;

  -- writer: frame end, checked again against L
  if link = PAYLOAD & writer.state = WRITER_FILL then
    ends := true;
    ends_late := !is_after(writer.number, last);
    cover "frame found late at its end" ends_late;
    if !ends_late then
      assert !map[writer.chain][writer.number % MAP_SIZE].valid
        "descriptor written over a valid entry";
      map_write[writer.chain] := true;
    end;
  end;

  -- scheduling read deferred from the previous cycle
  if schedule.active & schedule.phase = READ_DEFERRED then
    k := schedule.slot;
    assert !map_write[slot[k].chain] "scheduling read waits more than one cycle";
    assert map[slot[k].chain][slot[k].number % MAP_SIZE].valid
           & map[slot[k].chain][slot[k].number % MAP_SIZE].number = slot[k].number
           & map[slot[k].chain][slot[k].number % MAP_SIZE].slot = k
      "descriptor read at scheduling does not match the slot";
  end;

  -- strobe: oldest ready frame in order from L
  if strobe & !schedule.active then
    if VARIANT = 4 then
      if !isundefined(last) then
        for d : index_t do
          for c : chain_t do
            if !selected & map[c][(last + 1 + d) % MAP_SIZE].valid then
              selected := true;
              candidate := map[c][(last + 1 + d) % MAP_SIZE].slot;
            elsif !selected & ends & !ends_late & writer.chain = c
                  & writer.number % MAP_SIZE = (last + 1 + d) % MAP_SIZE then
              selected := true;
              candidate := writer.slot;
            end;
          end;
        end;
      end;
    else
      for j : slot_t do
        if slot[j].state = READY then
          if !selected then
            selected := true;
            candidate := j;
          elsif distance(last, slot[j].number) < distance(last, slot[candidate].number) then
            candidate := j;
          end;
        end;
      end;

      if VARIANT != 1 & ends & !ends_late then
        if !selected then
          selected := true;
          candidate := writer.slot;
        elsif distance(last, writer.number) < distance(last, slot[candidate].number) then
          candidate := writer.slot;
        end;
      end;
    end;

    if selected then
      if ends & candidate = writer.slot then
        cover "strobe selects the frame that ends in its cycle" true;
        best_number := writer.number;
        best_chain := writer.chain;
      else
        best_number := slot[candidate].number;
        best_chain := slot[candidate].chain;
        assert map[best_chain][best_number % MAP_SIZE].valid
               & map[best_chain][best_number % MAP_SIZE].number = best_number
               & map[best_chain][best_number % MAP_SIZE].slot = candidate
          "descriptor read at scheduling does not match the slot";
      end;
      assert is_after(best_number, last) "scheduled frame is not after L";
    end;
  end;

  -- writer: frame header
  if link = HEADER then
    header_number := number;
    if isundefined(last) then
      header_last := (header_number + NUMBERS - 1) % NUMBERS;
    else
      header_last := last;
    end;

    if !is_after(header_number, header_last) then
      header_state := WRITER_DISCARD;
    else
      header_chain := route(header_number);
      if isundefined(newest) then
        header_newest := true;
      else
        header_newest := is_after(header_number, newest);
      end;
      if holds_number(header_number) then
        header_state := WRITER_DISCARD;
      else
        header_state := WRITER_WAIT;
        wants_slot := true;
        want_number := header_number;
        want_chain := header_chain;
      end;
    end;
  elsif writer.state = WRITER_WAIT then
    wants_slot := true;
    want_number := writer.number;
    want_chain := writer.chain;
  end;

  -- writer: lowest free slot, including one freed in this cycle
  if wants_slot & !mac_reset & !map[want_chain][want_number % MAP_SIZE].valid then
    for j : slot_t do
      if (slot[j].state = FREE | freed[j]) & isundefined(free) then
        free := j;
      end;
    end;
  end;

  -- arming
  if link = ARMING then
    arm_number := number;
    arms := arming_accepted(arm_number);
  end;

  -- ------------------------------------------------------------------------
  -- updates
  -- ------------------------------------------------------------------------

  -- scheduling read done
  if schedule.active & schedule.phase = READ_DEFERRED then
    schedule.phase := READ_DONE;
  end;

  -- frame start
  if starts then
    clear_entry(start_chain, start_number % MAP_SIZE);
    slot[start_slot].state := READING;
    reader[start_chain].active := true;
    reader[start_chain].slot := start_slot;
    reader[start_chain].number := start_number;
    schedule_idle();
    if completes then
      old := serving;
      serving := 1 - serving;
      armed := false;
      committed := false;
      undefine cutover;
      draining[old] := true;
      draining[serving] := false;
    end;
  end;

  -- slot release after the last word
  for j : slot_t do
    if freed[j] then
      for c : chain_t do
        if reader[c].active & reader[c].slot = j then
          undefine reader[c];
          reader[c].active := false;
        end;
      end;
      free_slot(j);
    end;
  end;

  -- a broken release for showing that the check fails
  if VARIANT = 3 & starts then
    slot[start_slot].state := FREE;
  end;

  -- drain end
  if drain then
    for c : chain_t do
      if draining[c] & !reading_on(c) then
        draining[c] := false;
        if VARIANT = 2 then
          clocks_on[c] := false;
        end;
      end;
    end;
  end;

  -- writer: frame end and descriptor write
  if ends then
    k := writer.slot;
    assert !read_bank[k] "writer and reader meet on one bank";
    if ends_late then
      free_slot(k);
    else
      bank[k][WORDS - 1] := writer.number;
      map[writer.chain][writer.number % MAP_SIZE].valid := true;
      map[writer.chain][writer.number % MAP_SIZE].number := writer.number;
      map[writer.chain][writer.number % MAP_SIZE].slot := k;
      slot[k].state := READY;
    end;
    writer_idle();
  elsif link = PAYLOAD & writer.state = WRITER_DISCARD then
    writer_idle();
  end;

  -- writer: word 0 held back by a bank handover
  if writer.pending then
    assert !read_bank[writer.slot] "writer and reader meet on one bank";
    bank[writer.slot][0] := writer.number;
    writer.pending := false;
  end;

  -- writer: header
  if link = HEADER then
    if isundefined(last) then
      last := header_last;
    end;
    if header_newest then
      newest := header_number;
    end;
    writer.state := header_state;
    if header_state = WRITER_WAIT then
      writer.number := header_number;
      writer.chain := header_chain;
    end;
  end;

  -- writer: slot taken, word 0 written unless the reader has the bank
  if !isundefined(free) then
    slot[free].state := FILLING;
    slot[free].number := want_number;
    slot[free].chain := want_chain;
    writer.state := WRITER_FILL;
    writer.slot := free;
    if read_bank[free] then
      cover "writer takes a slot in the cycle its reader frees it" true;
      writer.pending := true;
    else
      bank[free][0] := want_number;
    end;
  end;

  -- strobe: frame scheduled
  if selected then
    schedule.active := true;
    schedule.slot := candidate;
    if map_write[best_chain] then
      cover "scheduling read waits behind a descriptor write" true;
      schedule.phase := READ_DEFERRED;
    else
      schedule.phase := READ_DONE;
    end;
    last := best_number;
    if armed & best_chain != serving then
      committed := true;
    end;
  end;

  -- arming accepted
  if arms then
    armed := true;
    cutover := arm_number;
    clocks_on[1 - serving] := true;
  end;

  -- rst_mac_n cuts the frame being written
  if mac_reset then
    if writer.state = WRITER_FILL then
      free_slot(writer.slot);
    end;
    writer_idle();
    mac_open := false;
  elsif link = HEADER then
    mac_open := true;
  elsif link = PAYLOAD then
    mac_open := false;
  end;

  -- clocks follow the roles
  if VARIANT != 2 then
    for c : chain_t do
      clocks_on[c] := c = serving | (armed & c != serving) | draining[c];
    end;
  end;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

ruleset budget : budget_t do
  startstate "reset"
  begin
    reset_converter();
    mac_open := false;
    resets_left := budget;
  end;
end;

-- ===========================================================================
-- Cycles
-- ===========================================================================

function events_allowed(start : boolean; step : boolean; drain : boolean) : boolean;
begin
  return (!start | (schedule.active & schedule.phase = READ_DONE & !any_reading()))
    & (!step | exists c : chain_t do
                 reader[c].active & slot[reader[c].slot].state = READING & clocks_on[c]
               end)
    & (!drain | exists c : chain_t do draining[c] & !reading_on(c) end);
end;

ruleset start : boolean; step : boolean; drain : boolean do
  ruleset strobe : boolean do
    ruleset number : number_t do
      rule "header"
        !mac_open & ing_ready() & events_allowed(start, step, drain)
      ==>
      begin
        cycle(HEADER, number, strobe, start, step, drain, false);
      end;

      rule "arming"
        !mac_open & ing_ready() & events_allowed(start, step, drain)
      ==>
      begin
        cycle(ARMING, number, strobe, start, step, drain, false);
      end;
    end;

    rule "payload"
      mac_open & ing_ready() & events_allowed(start, step, drain)
    ==>
    begin
      cycle(PAYLOAD, 0, strobe, start, step, drain, false);
    end;

    rule "no word"
      events_allowed(start, step, drain)
    ==>
    begin
      cycle(NO_WORD, 0, strobe, start, step, drain, false);
    end;
  end;

  rule "rst_mac"
    resets_left > 0 & events_allowed(start, step, drain)
  ==>
  begin
    resets_left := resets_left - 1;
    cycle(NO_WORD, 0, false, start, step, drain, true);
  end;
end;

rule "rst_dac"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_converter();
  mac_open := false;
end;

-- ===========================================================================
-- Ownership
-- ===========================================================================

invariant "one frame reads at a time"
  !(reading_on(0) & reading_on(1))
  & forall j : slot_t do forall k : slot_t do
      (j != k & slot[j].state = READING) -> slot[k].state != READING
    end end;

invariant "a filling slot belongs to the writer"
  forall k : slot_t do
    (slot[k].state = FILLING) = (writer.state = WRITER_FILL & writer.slot = k)
  end;

invariant "a reader owns a reading slot"
  forall c : chain_t do
    reader[c].active ->
      (slot[reader[c].slot].state = READING & slot[reader[c].slot].chain = c)
  end
  & forall k : slot_t do
      slot[k].state = READING
        -> (reader[slot[k].chain].active & reader[slot[k].chain].slot = k)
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

invariant "no number is held twice"
  forall j : slot_t do forall k : slot_t do
    (j != k & slot[j].state != FREE & slot[k].state != FREE)
      -> slot[j].number != slot[k].number
  end end;

invariant "the scheduled slot is ready"
  schedule.active -> slot[schedule.slot].state = READY;

-- ===========================================================================
-- Order and routing
-- ===========================================================================

invariant "every ready frame waiting for a strobe is after L"
  forall k : slot_t do
    (slot[k].state = READY & !(schedule.active & schedule.slot = k))
      -> is_after(slot[k].number, last)
  end;

invariant "the chain that serves or is armed has its clocks on"
  clocks_on[serving] & (armed -> clocks_on[1 - serving]);

-- ===========================================================================
-- Coverage
-- ===========================================================================

cover "a cutover is armed toward the chain that drains"
  armed & draining[1 - serving];

cover "a frame waits behind a valid entry of another number"
  writer.state = WRITER_WAIT
  & (exists k : slot_t do slot[k].state = FREE end)
  & map[writer.chain][writer.number % MAP_SIZE].valid;

-- ===========================================================================
-- Progress
-- ===========================================================================

liveness "every stored frame can still be played"
  forall k : slot_t do slot[k].state = FREE end
  & !schedule.active & writer.state = WRITER_IDLE;
