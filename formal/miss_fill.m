const
  BANKS: 2;
  BLOCKS: 2;                    -- block addresses per bank
  FILL_ENTRIES: 2;
  MISS_QUEUE_PASSES: 2;
  FIFO_PASSES: 3;
  WIRE_DEPTH: 4;                -- room for stale traffic when the L2 keeps its misses

  L2_DISCARDS_ON_RESET: true;
  FLAG_STRAY_FILL: true;        -- false lets a stray fill be dropped as the block does

type
  bank_t: 0..BANKS-1;
  block_t: 0..BANKS*BLOCKS-1;   -- bank b holds blocks b*BLOCKS to b*BLOCKS+BLOCKS-1
  choice_t: 0..BLOCKS;          -- 0 is no miss in that bank
  credit_t: 0..FILL_ENTRIES;
  fifo_count_t: 0..FIFO_PASSES;
  wire_count_t: 0..WIRE_DEPTH;

  miss_state_t: enum { NO_MISS, QUEUED, ISSUED };

  pass_t: record
    state: array [bank_t] of miss_state_t;
    block: array [bank_t] of block_t;
  end;

  wire_t: record
    count: wire_count_t;
    block: array [0..WIRE_DEPTH-1] of block_t;
  end;

var
  -- BLOCK
  walking: boolean;
  reset_done: boolean;          -- one reset a run keeps the liveness check meaningful
  fifo: array [0..FIFO_PASSES-1] of pass_t;
  fifo_count: fifo_count_t;
  credits: credit_t;
  outstanding: credit_t;
  fill_buffer: array [0..FILL_ENTRIES-1] of block_t;
  fill_count: credit_t;

  -- L2 AND WIRES
  l2_pending: wire_t;
  fill_wire: wire_t;

-- QUEUE HELPERS

procedure push(var wire: wire_t; block: block_t);
begin
  assert wire.count < WIRE_DEPTH "wire model overflow";
  wire.block[wire.count] := block;
  wire.count := wire.count + 1;
end;

procedure pop(var wire: wire_t);
begin
  for i := 0 to WIRE_DEPTH - 1 do
    if i + 1 < wire.count then
      wire.block[i] := wire.block[i + 1];
    else
      undefine wire.block[i];
    end;
  end;
  wire.count := wire.count - 1;
end;

procedure clear_wire(var wire: wire_t);
begin
  undefine wire.block;
  wire.count := 0;
end;

function queued_passes(): fifo_count_t;
var n: fifo_count_t;
begin
  n := 0;
  for i := 0 to FIFO_PASSES - 1 do
    if i < fifo_count then
      if exists b: bank_t do fifo[i].state[b] = QUEUED endexists then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure reset_block();
begin
  walking := true;
  undefine fifo;
  fifo_count := 0;
  credits := FILL_ENTRIES;
  outstanding := 0;
  undefine fill_buffer;
  fill_count := 0;
end;

startstate "reset"
begin
  reset_done := false;
  reset_block();
  clear_wire(l2_pending);
  clear_wire(fill_wire);
end;

-- TAG STAGE HANDS OVER A PASS

ruleset miss0: choice_t; miss1: choice_t do
  rule "pass enters FIFO and miss queue"
    !walking
    & fifo_count < FIFO_PASSES
    & (miss0 = 0 & miss1 = 0 | queued_passes() < MISS_QUEUE_PASSES)
  ==>
  var pass: pass_t;
  begin
    undefine pass;
    for b: bank_t do
      pass.state[b] := NO_MISS;
    end;
    if miss0 != 0 then
      pass.state[0] := QUEUED;
      pass.block[0] := miss0 - 1;
    end;
    if miss1 != 0 then
      pass.state[1] := QUEUED;
      pass.block[1] := BLOCKS + miss1 - 1;
    end;
    cover "pass with two misses" miss0 != 0 & miss1 != 0;
    fifo[fifo_count] := pass;
    fifo_count := fifo_count + 1;
  end;
end;

-- MISS QUEUE

rule "miss issued"
  !walking & credits > 0
  & exists i: 0..FIFO_PASSES-1 do
      i < fifo_count & exists b: bank_t do fifo[i].state[b] = QUEUED endexists
    endexists
==>
var done: boolean;
begin
  done := false;
  for i := 0 to FIFO_PASSES - 1 do
    for b: bank_t do
      if !done & i < fifo_count then
        if fifo[i].state[b] = QUEUED then
          fifo[i].state[b] := ISSUED;
          credits := credits - 1;
          outstanding := outstanding + 1;
          push(l2_pending, fifo[i].block[b]);
          done := true;
        end;
      end;
    end;
  end;
end;

-- L2

rule "L2 answers oldest miss"
  l2_pending.count > 0
==>
begin
  push(fill_wire, l2_pending.block[0]);
  pop(l2_pending);
end;

-- FILL PORT

rule "fill arrives"
  fill_wire.count > 0
==>
begin
  if walking then
    cover "fill on the wire at reset dropped in the walk" true;
  elsif outstanding = 0 then
    if FLAG_STRAY_FILL then
      error "fill with no miss outstanding";
    end;
  else
    assert fill_count < FILL_ENTRIES "fill buffer overflow";
    fill_buffer[fill_count] := fill_wire.block[0];
    fill_count := fill_count + 1;
    outstanding := outstanding - 1;
  end;
  pop(fill_wire);
end;

-- HEAD CONTROL

function head_fill_bank(): 0..BANKS;
var bank: 0..BANKS;
begin
  bank := BANKS;
  for b: bank_t do
    if bank = BANKS & fifo[0].state[b] != NO_MISS then
      bank := b;
    end;
  end;
  return bank;
end;

function head_has_fill(): boolean;
var bank: 0..BANKS;
begin
  bank := head_fill_bank();
  if bank = BANKS | fill_count = 0 then
    return false;
  end;
  return fifo[0].state[bank] = ISSUED;
end;

rule "head writes fill"
  fifo_count > 0 & head_has_fill()
==>
var bank: bank_t;
begin
  bank := head_fill_bank();
  assert fill_buffer[0] = fifo[0].block[bank] "fill written for another miss";
  fifo[0].state[bank] := NO_MISS;
  undefine fifo[0].block[bank];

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
end;

rule "head reads and retires pass"
  fifo_count > 0
  & forall b: bank_t do fifo[0].state[b] = NO_MISS endforall
==>
begin
  for i := 0 to FIFO_PASSES - 1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    else
      undefine fifo[i];
    end;
  end;
  fifo_count := fifo_count - 1;
end;

-- RESET

rule "reset"
  !walking & !reset_done
==>
begin
  cover "reset with misses outstanding" outstanding > 0;
  reset_done := true;
  reset_block();
  if L2_DISCARDS_ON_RESET then
    clear_wire(l2_pending);
  end;
end;

-- The walk lasts 128 cycles, far longer than a fill spends on the wire.
rule "tag walk ends"
  walking & fill_wire.count = 0
==>
begin
  walking := false;
end;

-- PROPERTIES

invariant "credits match misses in flight and buffered fills"
  credits + outstanding + fill_count = FILL_ENTRIES;

invariant "no fill buffered beyond its credit"
  fill_count + outstanding <= FILL_ENTRIES;

invariant "L2 and wire hold exactly the outstanding misses"
  !L2_DISCARDS_ON_RESET | walking | l2_pending.count + fill_wire.count = outstanding;

cover "miss waits for a credit"
  credits = 0 & queued_passes() > 0;

cover "miss queue full"
  queued_passes() = MISS_QUEUE_PASSES;

cover "head waits for a fill"
  fifo_count > 0 & fill_count = 0 & head_fill_bank() != BANKS;

liveness "every miss is filled and every pass retired"
  !walking & fifo_count = 0 & outstanding = 0 & fill_count = 0
  & l2_pending.count = 0 & fill_wire.count = 0;
