const
  BANKS: 1;
  BLOCKS: 3;                    -- block addresses per bank, all in its one set
  FIFO_PAIRS: 1;
  HEAD_PAIRS: 2;
  FILL_ENTRIES: 2;
  INVALIDATES: false;

  PROGRESS_CYCLES: 8;           -- 0 turns the progress check off
  CHECK_DRAIN: true;            -- false turns the drain check off

  TAG_WRITE_ON_LEAVE: true;     -- false writes the tags of a missing pass that stays
  SQUASH_BEHIND_TAG_WRITE: true;
  TOKEN_WAITS_FOR_TAG_WRITE: true;
  FLAG_SEES_ENTERING_PASS: true; -- false registers the FIFO path of the current cycle
  DRAIN_WHEN_NO_FILL_OWED: true; -- false lets a hit enter a path that is only draining

  MASKS: 2 * BANKS - 1;         -- one or two banks
  IN_FLIGHT: 6 + 2 * (FIFO_PAIRS + HEAD_PAIRS);

type
  bank_t: 0..BANKS-1;
  way_t: 0..1;
  block_t: scalarset(BLOCKS);   -- same label in two banks is two addresses
  seq_t: 0..IN_FLIGHT-1;        -- passes ahead of this one, for the order check
  slot_t: 0..1;
  mask_t: 1..MASKS;             -- banks a new pass uses
  fifo_count_t: 0..FIFO_PAIRS;
  head_count_t: 0..HEAD_PAIRS;
  fill_count_t: 0..FILL_ENTRIES;
  in_flight_t: 0..IN_FLIGHT;

  kind_t: enum { EMPTY, PASS, TOKEN };

  entry_t: record
    kind: kind_t;
    seq: seq_t;
    used: array [bank_t] of boolean;
    block: array [bank_t] of block_t;
    way: array [bank_t] of way_t;
    fill: array [bank_t] of boolean;    -- fill still to be written by the head
    epoch: boolean;                     -- invalidates ahead of the pass, modulo 2
    held: boolean;                      -- kept at the tag stage for a drain
  end;

  pair_t: array [slot_t] of entry_t;

  data_t: record
    block: block_t;
    epoch: boolean;
  end;

  fill_t: record
    bank: bank_t;
    block: block_t;
    epoch: boolean;
  end;

  line_t: record
    valid: boolean;
    tag: block_t;
  end;

  tag_word_t: record
    line: array [way_t] of line_t;
    victim: way_t;
  end;

  port_t: enum { PORT_IDLE, PORT_WRITE, PORT_CLEAR, PORT_READ_OWN, PORT_READ_NEXT };
  action_t: enum { WAIT, BYPASS, ENTER, STAY };
  head_t: enum { HEAD_IDLE, HEAD_FILL, HEAD_READ };

  snapshot_t: record
    pass_register: entry_t;
    tag_stage: entry_t;
    compare_valid: boolean;
    tag_array: array [bank_t] of tag_word_t;
    tag_out: array [bank_t] of tag_word_t;
    write_pending: boolean;
    write_word: array [bank_t] of tag_word_t;
    path_empty: boolean;
    write_cycle: boolean;
    pair_register: pair_t;
    fifo: array [0..FIFO_PAIRS-1] of pair_t;
    fifo_count: fifo_count_t;
    read_busy: boolean;
    read_data: pair_t;
    head_queue: array [0..HEAD_PAIRS-1] of pair_t;
    head_count: head_count_t;
    data_bank: array [bank_t] of array [way_t] of data_t;
    miss_queue: array [bank_t] of data_t;
    credits: fill_count_t;
    l2_queue: array [0..FILL_ENTRIES-1] of fill_t;
    l2_count: fill_count_t;
    fill_buffer: array [0..FILL_ENTRIES-1] of fill_t;
    fill_count: fill_count_t;
    in_flight: in_flight_t;
    epoch: boolean;
  end;

var
  -- TAG CONTROL
  pass_register: entry_t;
  tag_stage: entry_t;
  compare_valid: boolean;       -- SRAM output is the tag stage's and current
  tag_array: array [bank_t] of tag_word_t;
  tag_out: array [bank_t] of tag_word_t;
  write_pending: boolean;
  write_word: array [bank_t] of tag_word_t;
  path_empty: boolean;

  -- LATENCY FIFO
  write_cycle: boolean;
  pair_register: pair_t;
  fifo: array [0..FIFO_PAIRS-1] of pair_t;
  fifo_count: fifo_count_t;
  read_busy: boolean;
  read_data: pair_t;
  head_queue: array [0..HEAD_PAIRS-1] of pair_t;
  head_count: head_count_t;

  -- DATA, MISSES AND FILLS
  data_bank: array [bank_t] of array [way_t] of data_t;
  miss_queue: array [bank_t] of data_t;
  credits: fill_count_t;
  l2_queue: array [0..FILL_ENTRIES-1] of fill_t;
  l2_count: fill_count_t;
  fill_buffer: array [0..FILL_ENTRIES-1] of fill_t;
  fill_count: fill_count_t;

  -- ORDER AND DATA CHECKS
  in_flight: in_flight_t;
  epoch: boolean;

-- ENTRIES AND PAIRS

procedure empty_entry(var e: entry_t);
begin
  undefine e;
  e.kind := EMPTY;
end;

procedure empty_pair(var p: pair_t);
begin
  for s: slot_t do
    empty_entry(p[s]);
  end;
end;

function pair_count(): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: slot_t do
    if pair_register[s].kind != EMPTY then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure age(var e: entry_t);
begin
  if !isundefined(e.kind) then
    if e.kind = PASS then
      e.seq := e.seq - 1;
    end;
  end;
end;

procedure age_pair(var p: pair_t);
begin
  for s: slot_t do
    age(p[s]);
  end;
end;

-- A pass leaves the head or the bypass. Every pass behind moves up one place.
procedure retire(seq: seq_t);
begin
  assert seq = 0 "pass left out of order";
  age(pass_register);
  age(tag_stage);
  age_pair(pair_register);
  for i := 0 to FIFO_PAIRS - 1 do
    if i < fifo_count then
      age_pair(fifo[i]);
    end;
  end;
  if read_busy then
    age_pair(read_data);
  end;
  for i := 0 to HEAD_PAIRS - 1 do
    if i < head_count then
      age_pair(head_queue[i]);
    end;
  end;
  in_flight := in_flight - 1;
end;

procedure check_read(e: entry_t);
begin
  for b: bank_t do
    if e.used[b] then
      assert !isundefined(data_bank[b][e.way[b]].block) "read of a line never written";
      assert data_bank[b][e.way[b]].block = e.block[b] "pass read another block";
      assert data_bank[b][e.way[b]].epoch = e.epoch
        "pass read a block from before an invalidate";
    end;
  end;
end;

-- TAG COMPARE

function bank_hit(b: bank_t): boolean;
begin
  for w: way_t do
    if tag_out[b].line[w].valid then
      if tag_out[b].line[w].tag = tag_stage.block[b] then
        return true;
      end;
    end;
  end;
  return false;
end;

function bank_way(b: bank_t): way_t;
begin
  for w: way_t do
    if tag_out[b].line[w].valid then
      if tag_out[b].line[w].tag = tag_stage.block[b] then
        return w;
      end;
    end;
  end;
  if !tag_out[b].line[0].valid then
    return 0;
  end;
  if !tag_out[b].line[1].valid then
    return 1;
  end;
  return tag_out[b].victim;
end;

function all_hit(): boolean;
begin
  for b: bank_t do
    if tag_stage.used[b] then
      if !bank_hit(b) then
        return false;
      end;
    end;
  end;
  return true;
end;

function miss_queue_empty(): boolean;
begin
  for b: bank_t do
    if !isundefined(miss_queue[b].block) then
      return false;
    end;
  end;
  return true;
end;

function pair_room(): boolean;
begin
  return pair_count() < 2 | write_cycle & fifo_count < FIFO_PAIRS;
end;

-- Miss queued, or issued without its fill yet
function fill_owed(): boolean;
begin
  return !miss_queue_empty() | l2_count > 0;
end;

-- CYCLE DECISIONS

function port_action(): port_t;
begin
  if tag_stage.kind = TOKEN & !TOKEN_WAITS_FOR_TAG_WRITE then
    return PORT_CLEAR;
  elsif write_pending then
    return PORT_WRITE;
  elsif tag_stage.kind = TOKEN then
    return PORT_CLEAR;
  elsif tag_stage.kind = PASS & !compare_valid then
    return PORT_READ_OWN;
  elsif pass_register.kind != EMPTY then
    return PORT_READ_NEXT;
  else
    return PORT_IDLE;
  end;
end;

function stage_action(backend_free: boolean): action_t;
var hit: boolean;
begin
  if tag_stage.kind != PASS | !compare_valid then
    return WAIT;
  end;
  hit := all_hit();
  if hit & path_empty & backend_free then
    return BYPASS;
  elsif pair_room()
        & (hit & !path_empty & (fill_owed() | !DRAIN_WHEN_NO_FILL_OWED)
           | !hit & miss_queue_empty()) then
    return ENTER;
  else
    return STAY;
  end;
end;

function stage_misses(action: action_t): boolean;
begin
  if action = ENTER | action = STAY & !TAG_WRITE_ON_LEAVE then
    return !all_hit();
  end;
  return false;
end;

function next_moves(backend_free: boolean): boolean;
var action: action_t;
begin
  action := stage_action(backend_free);
  return pass_register.kind != EMPTY
         & port_action() = PORT_READ_NEXT
         & (tag_stage.kind = EMPTY | action = BYPASS | action = ENTER);
end;

function head_slot(): slot_t;
begin
  if head_queue[0][0].kind != EMPTY then
    return 0;
  end;
  return 1;
end;

function fill_bank(e: entry_t): 0..BANKS;
begin
  for b: bank_t do
    if e.used[b] then
      if e.fill[b] then
        return b;
      end;
    end;
  end;
  return BANKS;
end;

function head_action(backend_free: boolean): head_t;
var e: entry_t;
begin
  if !backend_free | head_count = 0 then
    return HEAD_IDLE;
  end;
  e := head_queue[0][head_slot()];
  if fill_bank(e) != BANKS then
    if fill_count > 0 then
      return HEAD_FILL;
    end;
    return HEAD_IDLE;
  end;
  return HEAD_READ;
end;

-- COVERAGE

function reads_pending_line(e: entry_t): boolean;
begin
  for b: bank_t do
    if e.used[b] then
      if !e.fill[b] then
        if isundefined(data_bank[b][e.way[b]].block) then
          return true;
        elsif data_bank[b][e.way[b]].block != e.block[b]
              | data_bank[b][e.way[b]].epoch != e.epoch then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function reads_evicted_line(e: entry_t): boolean;
begin
  for b: bank_t do
    if e.used[b] then
      if tag_array[b].line[e.way[b]].valid then
        if tag_array[b].line[e.way[b]].tag != e.block[b] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function reads_cleared_line(e: entry_t): boolean;
begin
  for b: bank_t do
    if e.used[b] then
      if !tag_array[b].line[e.way[b]].valid then
        return true;
      end;
    end;
  end;
  return false;
end;

function waits_for_fill(e: entry_t; b: bank_t; block: block_t): boolean;
begin
  if !isundefined(e.kind) then
    if e.kind = PASS then
      if e.used[b] then
        if e.fill[b] & e.block[b] = block then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function fill_pending(b: bank_t; block: block_t): boolean;
begin
  for s: slot_t do
    if waits_for_fill(pair_register[s], b, block) then
      return true;
    end;
    for i := 0 to FIFO_PAIRS - 1 do
      if i < fifo_count then
        if waits_for_fill(fifo[i][s], b, block) then
          return true;
        end;
      end;
    end;
    if read_busy then
      if waits_for_fill(read_data[s], b, block) then
        return true;
      end;
    end;
    for i := 0 to HEAD_PAIRS - 1 do
      if i < head_count then
        if waits_for_fill(head_queue[i][s], b, block) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function missed_again(e: entry_t): boolean;
begin
  for b: bank_t do
    if e.used[b] then
      if e.fill[b] & fill_pending(b, e.block[b]) then
        return true;
      end;
    end;
  end;
  return false;
end;

function fills(e: entry_t): 0..BANKS;
var n: 0..BANKS;
begin
  n := 0;
  for b: bank_t do
    if e.used[b] then
      if e.fill[b] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- DRAIN CHECK

function entry_fills(e: entry_t): 0..BANKS;
begin
  if !isundefined(e.kind) then
    if e.kind = PASS then
      return fills(e);
    end;
  end;
  return 0;
end;

-- Fills arrive in pass order, so some pass on the FIFO path still waits for
-- its block when the path holds more fills than the buffer.
function path_waits_for_fill(): boolean;
var n: 0..IN_FLIGHT * BANKS;
begin
  n := 0;
  for s: slot_t do
    n := n + entry_fills(pair_register[s]);
    for i := 0 to FIFO_PAIRS - 1 do
      if i < fifo_count then
        n := n + entry_fills(fifo[i][s]);
      end;
    end;
    if read_busy then
      n := n + entry_fills(read_data[s]);
    end;
    for i := 0 to HEAD_PAIRS - 1 do
      if i < head_count then
        n := n + entry_fills(head_queue[i][s]);
      end;
    end;
  end;
  return n > fill_count;
end;

-- RESET STATE AFTER THE TAG WALK

startstate "tags walked"
begin
  empty_entry(pass_register);
  empty_entry(tag_stage);
  compare_valid := false;
  for b: bank_t do
    for w: way_t do
      tag_array[b].line[w].valid := false;
      undefine tag_array[b].line[w].tag;
    end;
    tag_array[b].victim := 0;
  end;
  undefine tag_out;
  write_pending := false;
  undefine write_word;
  path_empty := true;

  write_cycle := true;
  empty_pair(pair_register);
  undefine fifo;
  fifo_count := 0;
  read_busy := false;
  undefine read_data;
  undefine head_queue;
  head_count := 0;

  undefine data_bank;
  undefine miss_queue;
  credits := FILL_ENTRIES;
  undefine l2_queue;
  l2_count := 0;
  undefine fill_buffer;
  fill_count := 0;

  in_flight := 0;
  epoch := false;
end;

-- EPOCHS

-- Epochs are kept modulo 2, so a new token is taken only once nothing from
-- before the previous one is left.
function entry_old(e: entry_t): boolean;
begin
  if !isundefined(e.kind) then
    if e.kind = PASS then
      return e.epoch != epoch;
    end;
  end;
  return false;
end;

function pair_old(p: pair_t): boolean;
begin
  return entry_old(p[0]) | entry_old(p[1]);
end;

function old_epoch_live(): boolean;
begin
  if entry_old(pass_register) | entry_old(tag_stage) | pair_old(pair_register) then
    return true;
  end;
  if read_busy then
    if pair_old(read_data) then
      return true;
    end;
  end;
  for i := 0 to FIFO_PAIRS - 1 do
    if i < fifo_count then
      if pair_old(fifo[i]) then
        return true;
      end;
    end;
  end;
  for i := 0 to HEAD_PAIRS - 1 do
    if i < head_count then
      if pair_old(head_queue[i]) then
        return true;
      end;
    end;
  end;
  for b: bank_t do
    for w: way_t do
      if !isundefined(data_bank[b][w].block) then
        if data_bank[b][w].epoch != epoch then
          return true;
        end;
      end;
    end;
    if !isundefined(miss_queue[b].block) then
      if miss_queue[b].epoch != epoch then
        return true;
      end;
    end;
  end;
  for i := 0 to FILL_ENTRIES - 1 do
    if i < l2_count then
      if l2_queue[i].epoch != epoch then
        return true;
      end;
    end;
    if i < fill_count then
      if fill_buffer[i].epoch != epoch then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure entry_epoch_clear(var e: entry_t);
begin
  if !isundefined(e.kind) then
    if e.kind = PASS then
      e.epoch := false;
    end;
  end;
end;

procedure pair_epoch_clear(var p: pair_t);
begin
  entry_epoch_clear(p[0]);
  entry_epoch_clear(p[1]);
end;

procedure epoch_clear();
begin
  entry_epoch_clear(pass_register);
  entry_epoch_clear(tag_stage);
  pair_epoch_clear(pair_register);
  if read_busy then
    pair_epoch_clear(read_data);
  end;
  for i := 0 to FIFO_PAIRS - 1 do
    if i < fifo_count then
      pair_epoch_clear(fifo[i]);
    end;
  end;
  for i := 0 to HEAD_PAIRS - 1 do
    if i < head_count then
      pair_epoch_clear(head_queue[i]);
    end;
  end;
  for b: bank_t do
    for w: way_t do
      if !isundefined(data_bank[b][w].block) then
        data_bank[b][w].epoch := false;
      end;
    end;
    if !isundefined(miss_queue[b].block) then
      miss_queue[b].epoch := false;
    end;
  end;
  for i := 0 to FILL_ENTRIES - 1 do
    if i < l2_count then
      l2_queue[i].epoch := false;
    end;
    if i < fill_count then
      fill_buffer[i].epoch := false;
    end;
  end;
  epoch := false;
end;

-- DEAD STATE

-- The first pass in flight that names a line decides whether its content is
-- still read: a hit reads it, a fill overwrites it first.
procedure visit(e: entry_t; b: bank_t; w: way_t;
                var decided: boolean; var live: boolean);
begin
  if !decided & !isundefined(e.kind) then
    if e.kind = PASS then
      if e.used[b] then
        if e.way[b] = w then
          decided := true;
          live := !e.fill[b];
        end;
      end;
    end;
  end;
end;

-- Line contents that no pass can read any more are undefined, and a victim
-- bit is zeroed while a way is invalid, so that states differing only there
-- are merged.
procedure drop_dead_state();
var decided: boolean; live: boolean;
begin
  for b: bank_t do
    for w: way_t do
      decided := false;
      live := false;
      for i := 0 to HEAD_PAIRS - 1 do
        if i < head_count then
          for s: slot_t do
            visit(head_queue[i][s], b, w, decided, live);
          end;
        end;
      end;
      if read_busy then
        for s: slot_t do
          visit(read_data[s], b, w, decided, live);
        end;
      end;
      for i := 0 to FIFO_PAIRS - 1 do
        if i < fifo_count then
          for s: slot_t do
            visit(fifo[i][s], b, w, decided, live);
          end;
        end;
      end;
      for s: slot_t do
        visit(pair_register[s], b, w, decided, live);
      end;
      if !decided then
        live := tag_array[b].line[w].valid;
      end;
      if !live then
        undefine data_bank[b][w];
      end;
    end;
    if !(tag_array[b].line[0].valid & tag_array[b].line[1].valid) then
      tag_array[b].victim := 0;
    end;
  end;
  if epoch & !old_epoch_live() then
    epoch_clear();
  end;
end;

-- ONE CLOCK CYCLE

procedure clock(incoming: entry_t; backend_free: boolean; fill_arrives: boolean);
var
  port: port_t;
  action: action_t;
  head: head_t;
  misses: boolean;
  moves: boolean;
  leaving: entry_t;
  new_word: array [bank_t] of tag_word_t;
  e: entry_t;
  slot: slot_t;
  bank: 0..BANKS;
  credits_at_start: fill_count_t;
  head_count_at_start: head_count_t;
  path_empty_at_start: boolean;
  drain_hold: boolean;
  held: boolean;
begin
  undefine new_word;
  port := port_action();
  action := stage_action(backend_free);
  head := head_action(backend_free);
  misses := stage_misses(action);
  moves := next_moves(backend_free);
  credits_at_start := credits;
  head_count_at_start := head_count;
  path_empty_at_start := pair_count() = 0 & fifo_count = 0 & !read_busy & head_count = 0;
  drain_hold := action = STAY & !path_empty & all_hit() & !fill_owed();
  held := false;
  if action != WAIT then
    held := !isundefined(tag_stage.held);
  end;

  -- The bypass read and the head share the data bank address.
  assert action != BYPASS | head = HEAD_IDLE "bypass and head drive one data bank";

  -- A hit that joins the FIFO path takes the miss latency, which is only
  -- worth it behind a pass that does too.
  assert !CHECK_DRAIN | action != ENTER | misses | path_waits_for_fill()
    "hit queued behind passes that have their blocks";
  assert !CHECK_DRAIN | !held | action = STAY | action = BYPASS
    "pass held for the drain left through the FIFO";

  -- HEAD CONTROL
  if head = HEAD_FILL then
    slot := head_slot();
    e := head_queue[0][slot];
    bank := fill_bank(e);
    assert fill_buffer[0].bank = bank & fill_buffer[0].block = e.block[bank]
           & fill_buffer[0].epoch = e.epoch
      "fill written into another pass's line";
    data_bank[bank][e.way[bank]].block := fill_buffer[0].block;
    data_bank[bank][e.way[bank]].epoch := fill_buffer[0].epoch;
    head_queue[0][slot].fill[bank] := false;
    for i := 0 to FILL_ENTRIES - 1 do
      if i + 1 < fill_count then
        fill_buffer[i] := fill_buffer[i + 1];
      else
        undefine fill_buffer[i];
      end;
    end;
    fill_count := fill_count - 1;
    assert credits < FILL_ENTRIES "credit returned twice";
    credits := credits + 1;
  elsif head = HEAD_READ then
    slot := head_slot();
    e := head_queue[0][slot];
    cover "pass reads a line a younger miss has taken" reads_evicted_line(e);
    cover "pass reads a line the invalidate has cleared"
      !INVALIDATES | reads_cleared_line(e);
    check_read(e);
    empty_entry(head_queue[0][slot]);
    if head_queue[0][0].kind = EMPTY & head_queue[0][1].kind = EMPTY then
      for i := 0 to HEAD_PAIRS - 1 do
        if i + 1 < head_count then
          head_queue[i] := head_queue[i + 1];
        else
          undefine head_queue[i];
        end;
      end;
      head_count := head_count - 1;
    end;
    retire(e.seq);
  end;

  -- TAG STAGE RESULT
  if action = BYPASS | action = ENTER | misses then
    leaving := tag_stage;
    for b: bank_t do
      if leaving.used[b] then
        leaving.way[b] := bank_way(b);
        leaving.fill[b] := !bank_hit(b);
      end;
    end;
    undefine leaving.held;
  end;

  -- Tag words are built from the SRAM output the pass compared against.
  if misses then
    for b: bank_t do
      if leaving.used[b] & leaving.fill[b] then
        new_word[b] := tag_out[b];
        new_word[b].line[leaving.way[b]].valid := true;
        new_word[b].line[leaving.way[b]].tag := leaving.block[b];
        new_word[b].victim := 1 - leaving.way[b];
      end;
    end;
  end;

  -- COVERAGE
  cover "bypass" action = BYPASS;
  cover "hit queued behind the FIFO path" action = ENTER & !misses;
  cover "hit on a line whose fill is pending"
    action = ENTER & reads_pending_line(leaving);
  -- Without invalidates this needs a third fill-buffer entry.
  cover "block missed again while its fill is pending"
    !INVALIDATES | action = ENTER & missed_again(leaving);
  cover "one pass with two fills" BANKS = 1 | action = ENTER & fills(leaving) = 2;
  cover "hold at the tag stage for the back end"
    action = STAY & path_empty & all_hit() & !backend_free;
  cover "hold at the tag stage for the drain" drain_hold;
  cover "bypass after a hold for the drain" action = BYPASS & held;
  cover "miss enters a draining path"
    action = ENTER & misses & !path_empty & !fill_owed();
  cover "stall on a full FIFO path" action = STAY & !pair_room();
  cover "stall on a full miss queue"
    action = STAY & pair_room() & !all_hit() & !miss_queue_empty();
  cover "miss waits for a credit" !miss_queue_empty() & credits_at_start = 0;
  cover "head waits for a fill"
    backend_free & head_count > 0 & head = HEAD_IDLE;
  cover "read waits for room in the head queue"
    !write_cycle & fifo_count > 0 & head_count_at_start = HEAD_PAIRS;
  cover "squash behind a tag write"
    port = PORT_READ_NEXT & moves & misses & pass_register.kind = PASS;
  cover "invalidate with passes in flight"
    !INVALIDATES | port = PORT_CLEAR & in_flight > 0;

  -- BYPASS
  if action = BYPASS then
    check_read(leaving);
    empty_entry(tag_stage);
    retire(leaving.seq);
  end;

  -- LATENCY FIFO
  if write_cycle then
    if read_busy then
      assert head_count < HEAD_PAIRS "head queue overflow";
      head_queue[head_count] := read_data;
      head_count := head_count + 1;
      read_busy := false;
      undefine read_data;
    end;
    if pair_count() > 0 & fifo_count < FIFO_PAIRS then
      fifo[fifo_count] := pair_register;
      fifo_count := fifo_count + 1;
      empty_pair(pair_register);
    end;
  elsif fifo_count > 0 & head_count_at_start < HEAD_PAIRS then
    read_data := fifo[0];
    read_busy := true;
    for i := 0 to FIFO_PAIRS - 1 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      else
        undefine fifo[i];
      end;
    end;
    fifo_count := fifo_count - 1;
  end;

  if action = ENTER then
    if pair_register[0].kind = EMPTY then
      pair_register[0] := leaving;
    else
      assert pair_register[1].kind = EMPTY "pair register overflow";
      pair_register[1] := leaving;
    end;
    empty_entry(tag_stage);
  end;

  -- MISS QUEUE
  if !miss_queue_empty() & credits_at_start > 0 then
    bank := BANKS;
    for b: bank_t do
      if bank = BANKS & !isundefined(miss_queue[b].block) then
        bank := b;
      end;
    end;
    assert l2_count < FILL_ENTRIES "more misses outstanding than fill entries";
    l2_queue[l2_count].bank := bank;
    l2_queue[l2_count].block := miss_queue[bank].block;
    l2_queue[l2_count].epoch := miss_queue[bank].epoch;
    l2_count := l2_count + 1;
    undefine miss_queue[bank];
    credits := credits - 1;
  end;

  -- FILL PORT
  if fill_arrives then
    assert fill_count < FILL_ENTRIES "fill buffer overflow";
    fill_buffer[fill_count] := l2_queue[0];
    fill_count := fill_count + 1;
    for i := 0 to FILL_ENTRIES - 1 do
      if i + 1 < l2_count then
        l2_queue[i] := l2_queue[i + 1];
      else
        undefine l2_queue[i];
      end;
    end;
    l2_count := l2_count - 1;
  end;

  -- TAG SRAM PORT
  switch port
  case PORT_WRITE:
    for b: bank_t do
      if !isundefined(write_word[b].victim) then
        tag_array[b] := write_word[b];
      end;
    end;
    undefine write_word;
    write_pending := false;
    compare_valid := false;
    undefine tag_out;
  case PORT_CLEAR:
    for b: bank_t do
      for w: way_t do
        tag_array[b].line[w].valid := false;
        undefine tag_array[b].line[w].tag;
      end;
      tag_array[b].victim := 0;
    end;
    empty_entry(tag_stage);
    compare_valid := false;
    undefine tag_out;
  case PORT_READ_OWN:
    tag_out := tag_array;
    compare_valid := true;
  case PORT_READ_NEXT:
    if moves & pass_register.kind = PASS then
      tag_out := tag_array;
      compare_valid := !misses | !SQUASH_BEHIND_TAG_WRITE;
    else
      compare_valid := false;
      undefine tag_out;
    end;
  case PORT_IDLE:
    compare_valid := false;
    undefine tag_out;
  end;

  -- Misses go out and the tag write is set up as the pass leaves.
  if misses then
    write_pending := true;
    write_word := new_word;
  end;
  if misses & action = ENTER then
    for b: bank_t do
      if leaving.used[b] & leaving.fill[b] then
        assert isundefined(miss_queue[b].block) "miss queue overflow";
        miss_queue[b].block := leaving.block[b];
        miss_queue[b].epoch := leaving.epoch;
      end;
    end;
  end;

  if !compare_valid then
    undefine tag_out;
  end;

  -- PASS REGISTER
  if moves then
    tag_stage := pass_register;
    empty_entry(pass_register);
  end;
  if incoming.kind = PASS then
    pass_register := incoming;
    pass_register.epoch := epoch;
    pass_register.seq := in_flight;
    in_flight := in_flight + 1;
  elsif incoming.kind = TOKEN then
    pass_register := incoming;
    epoch := !epoch;
  end;

  if drain_hold then
    tag_stage.held := true;
  end;

  if FLAG_SEES_ENTERING_PASS then
    path_empty := pair_count() = 0 & fifo_count = 0 & !read_busy & head_count = 0;
  else
    path_empty := path_empty_at_start;
  end;
  write_cycle := !write_cycle;
  drop_dead_state();
end;

ruleset token: boolean; backend_free: boolean; fill_arrives: boolean do
  rule "clock without pass"
    (!token | INVALIDATES & !old_epoch_live()
              & (pass_register.kind = EMPTY | next_moves(backend_free)))
    & (!fill_arrives | l2_count > 0)
  ==>
  var incoming: entry_t;
  begin
    empty_entry(incoming);
    if token then
      incoming.kind := TOKEN;
    end;
    clock(incoming, backend_free, fill_arrives);
  end;
end;

-- With one bank in use the second block is tied to the first, to avoid
-- firing the same cycle several times.
ruleset mask: mask_t; first: block_t; second: block_t;
        backend_free: boolean; fill_arrives: boolean do
  rule "clock with pass"
    (mask = 3 | first = second)
    & (!fill_arrives | l2_count > 0)
    & (pass_register.kind = EMPTY | next_moves(backend_free))
  ==>
  var incoming: entry_t;
  begin
    undefine incoming;
    incoming.kind := PASS;
    for b: bank_t do
      incoming.used[b] := false;
    end;
    if mask % 2 = 1 then
      incoming.used[0] := true;
      incoming.block[0] := first;
    end;
    if mask >= 2 then
      incoming.used[BANKS - 1] := true;
      incoming.block[BANKS - 1] := second;
    end;
    clock(incoming, backend_free, fill_arrives);
  end;
end;

-- PROGRESS CHECK

function backlog(): 0..IN_FLIGHT+2;
var n: 0..IN_FLIGHT+2;
begin
  n := in_flight;
  if pass_register.kind = TOKEN then
    n := n + 1;
  end;
  if tag_stage.kind = TOKEN then
    n := n + 1;
  end;
  return n;
end;

procedure save(var copy: snapshot_t);
begin
  copy.pass_register := pass_register;
  copy.tag_stage := tag_stage;
  copy.compare_valid := compare_valid;
  copy.tag_array := tag_array;
  copy.tag_out := tag_out;
  copy.write_pending := write_pending;
  copy.write_word := write_word;
  copy.path_empty := path_empty;
  copy.write_cycle := write_cycle;
  copy.pair_register := pair_register;
  copy.fifo := fifo;
  copy.fifo_count := fifo_count;
  copy.read_busy := read_busy;
  copy.read_data := read_data;
  copy.head_queue := head_queue;
  copy.head_count := head_count;
  copy.data_bank := data_bank;
  copy.miss_queue := miss_queue;
  copy.credits := credits;
  copy.l2_queue := l2_queue;
  copy.l2_count := l2_count;
  copy.fill_buffer := fill_buffer;
  copy.fill_count := fill_count;
  copy.in_flight := in_flight;
  copy.epoch := epoch;
end;

procedure restore(copy: snapshot_t);
begin
  pass_register := copy.pass_register;
  tag_stage := copy.tag_stage;
  compare_valid := copy.compare_valid;
  tag_array := copy.tag_array;
  tag_out := copy.tag_out;
  write_pending := copy.write_pending;
  write_word := copy.write_word;
  path_empty := copy.path_empty;
  write_cycle := copy.write_cycle;
  pair_register := copy.pair_register;
  fifo := copy.fifo;
  fifo_count := copy.fifo_count;
  read_busy := copy.read_busy;
  read_data := copy.read_data;
  head_queue := copy.head_queue;
  head_count := copy.head_count;
  data_bank := copy.data_bank;
  miss_queue := copy.miss_queue;
  credits := copy.credits;
  l2_queue := copy.l2_queue;
  l2_count := copy.l2_count;
  fill_buffer := copy.fill_buffer;
  fill_count := copy.fill_count;
  in_flight := copy.in_flight;
  epoch := copy.epoch;
end;

-- From every state, with no new pass, the back end free and every miss
-- answered in the next cycle, a pass or token must leave within
-- PROGRESS_CYCLES. Since this holds in every state on that path as well,
-- the pipeline empties.
rule "progress"
  PROGRESS_CYCLES > 0 & backlog() > 0
==>
var copy: snapshot_t; idle: entry_t; start: 0..IN_FLIGHT+2; cycles: 0..PROGRESS_CYCLES;
begin
  save(copy);
  empty_entry(idle);
  start := backlog();
  cycles := 0;
  while backlog() = start & cycles < PROGRESS_CYCLES do
    clock(idle, true, l2_count > 0);
    cycles := cycles + 1;
  end;
  assert backlog() < start "no pass leaves";
  restore(copy);
end;

-- PROPERTIES

invariant "credits match misses and buffered fills"
  credits + l2_count + fill_count = FILL_ENTRIES;

invariant "one line per block"
  forall b: bank_t do
    !(tag_array[b].line[0].valid & tag_array[b].line[1].valid
      & tag_array[b].line[0].tag = tag_array[b].line[1].tag)
  endforall;
