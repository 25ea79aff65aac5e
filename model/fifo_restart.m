-- Stop and restart of one cdc_fifo, one clock edge per rule.

const
  DEPTH: 4;
  POINTERS: 2 * DEPTH;
  WORDS: 4;
  SETTLE: 4;

type
  side_t: enum { WRITE, READ };
  pointer_t: 0..POINTERS-1;
  entry_t: 0..DEPTH-1;
  word_t: 0..WORDS-1;

  side_rec_t: record
    reset1: boolean;
    reset2: boolean;
    pointer: pointer_t;
    sync1: pointer_t;
    sync2: pointer_t;
    flag: boolean;
    settle: 0..SETTLE;
    peer1: boolean;
    peer2: boolean;
    lost1: boolean;
    lost2: boolean;
    hold: boolean;
    sequence: word_t;
  end;

  row_t: record
    data: word_t;
    unread: boolean;
    stale: boolean;
  end;

var
  side: array[side_t] of side_rec_t;
  ram: array[entry_t] of row_t;
  lock: boolean;

  -- checking only
  disturb: boolean;
  moved: boolean;

function gray(value: pointer_t): pointer_t;
begin
  switch value
  case 0: return 0;
  case 1: return 1;
  case 2: return 3;
  case 3: return 2;
  case 4: return 6;
  case 5: return 7;
  case 6: return 5;
  else return 4;
  end;
end;

function binary(code: pointer_t): pointer_t;
begin
  switch code
  case 0: return 0;
  case 1: return 1;
  case 3: return 2;
  case 2: return 3;
  case 6: return 4;
  case 7: return 5;
  case 5: return 6;
  else return 7;
  end;
end;

function other(x: side_t): side_t;
begin
  if x = WRITE then
    return READ;
  else
    return WRITE;
  end;
end;

function occupancy(): 0..POINTERS-1;
begin
  return (side[WRITE].pointer + POINTERS - side[READ].pointer) % POINTERS;
end;

function fresh_words(): 0..DEPTH;
var count: 0..DEPTH;
begin
  count := 0;
  for e: entry_t do
    if ram[e].unread & !ram[e].stale then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The side's reset (after its synchronizer) clears its pointer, the
-- synchronizers of the other side's pointer and flag, its flag and its count.
procedure clear_side(x: side_t);
begin
  side[x].reset1 := false;
  side[x].reset2 := false;
  side[x].pointer := 0;
  side[x].sync1 := 0;
  side[x].sync2 := 0;
  side[x].flag := false;
  side[x].settle := 0;
  side[x].peer1 := false;
  side[x].peer2 := false;
end;

-- One rising edge of side x. Every flop takes the value that its input had
-- before the edge, so the step reads a copy of the side taken first.
-- act: the user moves a word if it can. finish: the user ends its clean-up.
procedure edge(x: side_t; act: boolean; finish: boolean);
var y: side_t;
var before: side_rec_t;
var in_reset: boolean;
var up: boolean;
var slot: entry_t;
begin
  y := other(x);
  before := side[x];
  in_reset := !before.reset2;

  -- reset synchronizer, held clear while the lock is low
  if lock then
    side[x].reset1 := true;
    side[x].reset2 := before.reset1;
  end;

  -- reset level into the user's clock domain
  side[x].lost1 := in_reset;
  side[x].lost2 := before.lost1;

  if !in_reset then
    side[x].sync1 := gray(side[y].pointer);
    side[x].sync2 := before.sync1;
    side[x].peer1 := side[y].flag;
    side[x].peer2 := before.peer1;
    if before.settle < SETTLE then
      side[x].settle := before.settle + 1;
    end;
    if before.settle = SETTLE & !before.hold then
      side[x].flag := true;
    end;

    up := before.flag & before.peer2;
    if up & act & !before.hold then
      slot := before.pointer % DEPTH;
      if x = WRITE then
        if (before.pointer + POINTERS - binary(before.sync2)) % POINTERS != DEPTH then
          assert !ram[slot].unread | ram[slot].stale "unread word overwritten";
          ram[slot].data := before.sequence;
          ram[slot].unread := true;
          ram[slot].stale := false;
          side[x].sequence := (before.sequence + 1) % WORDS;
          side[x].pointer := (before.pointer + 1) % POINTERS;
        end;
      else
        if before.pointer != binary(before.sync2) then
          assert !ram[slot].stale "word from before the restart read";
          assert ram[slot].unread "word read twice";
          assert ram[slot].data = before.sequence "word lost or out of order";
          ram[slot].unread := false;
          side[x].sequence := (before.sequence + 1) % WORDS;
          side[x].pointer := (before.pointer + 1) % POINTERS;
          moved := true;
        end;
      end;
    end;
  end;

  -- The user holds the flag from the cycle after it sees the loss until it
  -- has cleaned up, and starts its word count again.
  if before.lost2 & !before.hold then
    side[x].hold := true;
    side[x].sequence := 0;
  elsif before.hold & !before.lost2 & finish then
    side[x].hold := false;
  end;
end;

startstate "reset"
begin
  for x: side_t do
    clear_side(x);
    side[x].lost1 := true;
    side[x].lost2 := true;
    side[x].hold := false;
    side[x].sequence := 0;
  end;
  for e: entry_t do
    undefine ram[e].data;
    ram[e].unread := false;
    ram[e].stale := false;
  end;
  lock := true;
  disturb := true;
  moved := false;
end;

ruleset x: side_t; act: boolean; finish: boolean do
  rule "clock edge"
    true
  ==>
  begin
    moved := false;
    edge(x, act, finish);
  end;
end;

-- The lock drops the link reset and the core flush reset at once, whatever
-- the clocks are doing. A drop followed by a rise with no edge in between is
-- a glitch shorter than one cycle of either clock.
rule "lock lost"
  disturb & lock
==>
begin
  moved := false;
  lock := false;
  for x: side_t do
    clear_side(x);
  end;
  for e: entry_t do
    if ram[e].unread then
      ram[e].stale := true;
    end;
  end;
end;

rule "lock back"
  !lock
==>
begin
  moved := false;
  lock := true;
end;

-- Every state must still reach a read after the lock stops dropping.
rule "faults stop"
  disturb
==>
begin
  moved := false;
  disturb := false;
end;

invariant "pointers match the words held"
  occupancy() <= DEPTH & occupancy() = fresh_words();

liveness "words keep moving"
  moved;
