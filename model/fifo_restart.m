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
    loss1: boolean;
    loss2: boolean;
    lost1: boolean;
    lost2: boolean;
    pointer: pointer_t;
    sync1: pointer_t;
    sync2: pointer_t;
    seen: pointer_t;
    flag: boolean;
    run: boolean;
    settle: 0..SETTLE;
    flag1: boolean;
    flag2: boolean;
    run1: boolean;
    run2: boolean;
    ready: boolean;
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
  core: side_t;
  flag_hold: boolean;

  -- checking only
  disturb: boolean;
  moved: boolean;
  core_behind: boolean;
  link_after_clear: 0..2;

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

-- Words that the reader has not taken when its pointer goes back to zero can
-- never be read again. The same holds when the writer's pointer goes back
-- while the reader is not running, since the reader then stands at zero and
-- meets the writer there only after both have restarted.
procedure drop_unread(x: side_t);
begin
  if x = READ | !side[READ].run then
    for e: entry_t do
      if ram[e].unread then
        ram[e].stale := true;
      end;
    end;
  end;
end;

-- Flags, count, pointer and head register of a side, cleared by its reset or
-- by the core side's synchronous clear
procedure clear_state(x: side_t);
begin
  side[x].pointer := 0;
  side[x].seen := 0;
  side[x].flag := false;
  side[x].run := false;
  side[x].settle := 0;
  side[x].ready := false;
  drop_unread(x);
end;

-- The link side's reset also clears its synchronizers.
procedure reset_link(x: side_t);
begin
  clear_state(x);
  side[x].reset1 := false;
  side[x].reset2 := false;
  side[x].lost1 := true;
  side[x].lost2 := true;
  side[x].sync1 := 0;
  side[x].sync2 := 0;
  side[x].flag1 := false;
  side[x].flag2 := false;
  side[x].run1 := false;
  side[x].run2 := false;
  side[x].hold := false;
  side[x].sequence := 0;
end;

-- One rising edge of side x. Every flop takes the value that its input had
-- before the edge, so the step reads a copy of the side taken first.
-- act: the user moves a word if it can. finish: the core user ends its
-- clean-up.
procedure edge(x: side_t; act: boolean; finish: boolean);
var y: side_t;
var before: side_rec_t;
var in_reset: boolean;
var clearing: boolean;
var user_lost: boolean;
var flush: boolean;
var run_next: boolean;
var fire: boolean;
var next: pointer_t;
var slot: entry_t;
begin
  y := other(x);
  before := side[x];

  if x = core then
    -- loss synchronizer: the first stage is set while the lock is low, the
    -- second clears the side synchronously
    in_reset := false;
    side[x].loss1 := !lock;
    side[x].loss2 := before.loss1;
    clearing := before.loss2;
    user_lost := before.loss2;
  else
    -- reset synchronizer, held clear while the lock is low
    in_reset := !before.reset2;
    clearing := false;
    if lock then
      side[x].reset1 := true;
      side[x].reset2 := before.reset1;
    end;
    side[x].lost1 := in_reset;
    side[x].lost2 := before.lost1;
    user_lost := false;
    if !core_behind & link_after_clear < 2 then
      link_after_clear := link_after_clear + 1;
    end;
  end;

  if !in_reset then
    -- the peer's pointer, flag and run flag, two stages each
    side[x].sync1 := gray(side[y].pointer);
    side[x].sync2 := before.sync1;
    side[x].flag1 := side[y].flag;
    side[x].flag2 := before.flag1;
    side[x].run1 := side[y].run;
    side[x].run2 := before.run1;

    if clearing then
      clear_state(x);
      core_behind := false;
    else
      side[x].seen := binary(before.sync2);
      flush := before.run & !before.flag2;
      run_next := before.flag & before.flag2;
      side[x].run := run_next;
      -- The core clock runs while a link restarts. After its reset the link
      -- side counts 15 of its cycles before its flag may rise, which outlasts
      -- the three core edges in which a loss reaches and clears the core side
      -- and the two link edges in which the link side then sees the cleared
      -- flags. The model's count is four, so it adds that order to the rise.
      if flush then
        side[x].flag := false;
        side[x].settle := 0;
      else
        if !before.flag & before.settle = SETTLE & !(before.hold & flag_hold) & !before.run2
           & (x = core | link_after_clear = 2) then
          side[x].flag := true;
        end;
        if !before.flag & before.settle < SETTLE then
          side[x].settle := before.settle + 1;
        end;
      end;

      -- ready is wready on the write side and rvalid on the read side
      fire := act & before.ready & !before.hold & !user_lost;
      slot := before.pointer % DEPTH;
      if x = WRITE then
        if fire then
          assert !ram[slot].unread | ram[slot].stale "unread word overwritten";
          ram[slot].data := before.sequence;
          ram[slot].unread := true;
          ram[slot].stale := false;
          side[x].sequence := (before.sequence + 1) % WORDS;
        end;
        if flush then
          next := 0;
          drop_unread(x);
        elsif fire then
          next := (before.pointer + 1) % POINTERS;
        else
          next := before.pointer;
        end;
        side[x].pointer := next;
        side[x].ready := run_next & (before.seen + DEPTH + POINTERS - next) % POINTERS != 0;
      else
        if fire then
          assert !ram[slot].stale "word from before the restart read";
          assert ram[slot].unread "word read twice";
          assert ram[slot].data = before.sequence "word lost or out of order";
          ram[slot].unread := false;
          side[x].sequence := (before.sequence + 1) % WORDS;
          moved := true;
        end;
        if flush then
          next := 0;
          drop_unread(x);
        elsif fire then
          next := (before.pointer + 1) % POINTERS;
        else
          next := before.pointer;
        end;
        side[x].pointer := next;
        side[x].ready := run_next & next != before.seen;
      end;
    end;
  end;

  -- The core user cleans up from the cycle after it sees the loss until it
  -- chooses to finish, and starts its word count again.
  if x = core then
    if user_lost & !before.hold then
      side[x].hold := true;
      side[x].sequence := 0;
    elsif before.hold & !user_lost & finish then
      side[x].hold := false;
    end;
  end;
end;

-- The core side may be either side, and its user may or may not hold the
-- flag while it cleans up (the tx FIFO's writer does, an input's reader
-- does not). Its moves wait for the clean-up either way.
ruleset c: side_t; h: boolean do
  startstate "reset"
  begin
    core := c;
    flag_hold := h;
    for e: entry_t do
      undefine ram[e].data;
      ram[e].unread := false;
      ram[e].stale := false;
    end;
    for x: side_t do
      side[x].run := false;
    end;
    for x: side_t do
      reset_link(x);
      side[x].loss1 := false;
      side[x].loss2 := false;
    end;
    side[core].reset1 := true;
    side[core].reset2 := true;
    side[core].lost1 := false;
    side[core].lost2 := false;
    side[core].loss2 := true;
    lock := true;
    disturb := true;
    moved := false;
    core_behind := false;
    link_after_clear := 2;
  end;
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

-- The lock resets the link side and sets the first stage of the core side's
-- loss synchronizer at once, whatever the clocks are doing. A drop followed
-- by a rise with no edge in between is a glitch shorter than one cycle of
-- either clock.
rule "lock lost"
  disturb & lock
==>
begin
  moved := false;
  lock := false;
  reset_link(other(core));
  side[core].loss1 := true;
  core_behind := true;
  link_after_clear := 0;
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

liveness "words keep moving"
  moved;
