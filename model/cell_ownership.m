-- Cell ownership between the input ports, the event tracker, the buffer
-- manager and the output port, one message or handshake per rule.

const
  SOURCES: 2;
  OUTPUTS: 1;
  SLOTS: 2;
  FRAG_CELLS: 2;
  QUOTA: 2;
  CELLS: 3;
  PEND: 2;
  NUMBERS: 8;
  SPAN: 2;
  BASE: NUMBERS + 1 - SPAN;
  LOSSY_SOURCE: 0;

type
  source_t: 0..SOURCES-1;
  source_pos_t: 0..SOURCES;
  output_t: 0..OUTPUTS-1;
  slot_t: 0..SLOTS-1;
  cell_t: 0..CELLS-1;
  number_t: 0..NUMBERS-1;
  count_t: 0..FRAG_CELLS;
  index_t: 0..FRAG_CELLS-1;
  tally_t: array[cell_t] of 0..2;

  -- a truncated fragment differs from a bad one only in its counter
  kind_t: enum { GOOD, BAD };
  phase_t: enum { C_FREE, C_FILL, C_PEND, C_DONE };
  outcome_t: enum { TAKE_DISCARD, TAKE_JOIN, TAKE_OPEN, TAKE_WAIT };
  fault_t: enum { RX_LOSS, TX_LOSS };

  link_t: record
    next: cell_t;
    last: boolean;
  end;

  -- the source counts against the quota, the rest is for checking
  tag_t: record
    source: source_t;
    number: number_t;
    index: index_t;
  end;

  list_t: record
    cells: count_t;
    head: cell_t;
    tail: cell_t;
  end;

  msg_t: record
    valid: boolean;
    number: number_t;
    kind: kind_t;
    list: list_t;
  end;

  input_t: record
    state: enum { IN_IDLE, IN_FILL, IN_DOWN };
    lost: boolean;
    delivered: boolean;
    list: list_t;
  end;

  slot_rec_t: record
    state: enum { SLOT_FREE, SLOT_OPEN, SLOT_CLOSED };
    number: number_t;
    mask: array[source_t] of boolean;
    list: array[source_t] of list_t;
  end;

  entry_t: record
    slot: slot_t;
    number: number_t;
  end;

  queue_t: record
    count: 0..SLOTS;
    entry: array[0..SLOTS-1] of entry_t;
  end;

  output_rec_t: record
    state: enum { OUT_IDLE, OUT_SEND, OUT_CLEAN };
    number: number_t;
    mask: array[source_t] of boolean;
    list: array[source_t] of list_t;
    source: source_pos_t;
    cell: cell_t;
    index: index_t;
    early: array[source_t] of boolean;
  end;

  head_reg_t: record
    valid: boolean;
    head: cell_t;
  end;

var
  -- cells and the link RAM
  phase: array[cell_t] of phase_t;
  link: array[cell_t] of link_t;
  tag: array[cell_t] of tag_t;

  -- input ports
  input: array[source_t] of input_t;
  next_number: array[source_t] of number_t;
  msg: array[source_t] of msg_t;

  -- event tracker
  src_en: array[source_t] of boolean;
  down: array[source_t] of boolean;
  late: array[source_t] of number_t;
  slot: array[slot_t] of slot_rec_t;
  queue: array[output_t] of queue_t;

  -- reclaim walker, which takes a list straight from the tracker or an output
  walker: head_reg_t;

  -- output ports
  output: array[output_t] of output_rec_t;
  tx_up: boolean;

  -- checking only
  sent: array[number_t] of boolean;
  disturb: boolean;
  fault: fault_t;

-- Event numbers

function within(base: number_t; value: number_t): boolean;
begin
  return (value + NUMBERS - base) % NUMBERS < SPAN;
end;

-- Serial-number order. Every number that is still in use lies within SPAN of
-- the others, so a comparison outside that window is a fault of the model.
function before(a: number_t; b: number_t): boolean;
var distance: 0..NUMBERS-1;
begin
  distance := (b + NUMBERS - a) % NUMBERS;
  assert distance < SPAN | distance > NUMBERS - SPAN "event numbers compared outside the window";
  return distance != 0 & distance < NUMBERS / 2;
end;

-- A source may move on to a number only while every number in use stays
-- within one window, which stands in for the 32-bit range of the design.
function all_within(base: number_t): boolean;
begin
  return
    (forall s: source_t do
      within(base, next_number[s]) &
      (msg[s].valid -> within(base, msg[s].number)) &
      (!isundefined(late[s]) -> within(base, late[s]))
    end) &
    (forall i: slot_t do
      slot[i].state != SLOT_FREE -> within(base, slot[i].number)
    end) &
    (forall o: output_t do
      output[o].state != OUT_IDLE -> within(base, output[o].number)
    end);
end;

function window_ok(value: number_t): boolean;
begin
  return exists base: number_t do
    within(base, value) & all_within(base)
  end;
end;

function in_use(value: number_t): boolean;
begin
  return
    (exists s: source_t do
      next_number[s] = value |
      (msg[s].valid & msg[s].number = value) |
      (!isundefined(late[s]) & late[s] = value)
    end) |
    (exists i: slot_t do slot[i].state != SLOT_FREE & slot[i].number = value end) |
    (exists o: output_t do output[o].state != OUT_IDLE & output[o].number = value end);
end;

-- A late record below the source's next number, with no older fragment of
-- that source still waiting for the tracker, can never discard another
-- fragment, because each link delivers in order. It is dropped here so that
-- it does not hold the window back.
procedure drop_stale_record(s: source_t);
begin
  if !isundefined(late[s]) then
    if before(late[s], next_number[s]) &
       !(msg[s].valid & !before(late[s], msg[s].number)) then
      undefine late[s];
    end;
  end;
end;

procedure advance(s: source_t);
var value: number_t;
begin
  value := (next_number[s] + 1) % NUMBERS;
  if forall t: source_t do before(next_number[t], value) end then
    sent[value] := false;
  end;
  next_number[s] := value;
end;

-- Only the distance between event numbers matters, so after each step every
-- number is turned so that the oldest one in use is BASE. A full window then
-- always crosses the wrap from NUMBERS - 1 to 0.
procedure settle();
var base: number_t;
var found: boolean;
var shift: number_t;
var old: array[number_t] of boolean;
begin
  for s: source_t do
    drop_stale_record(s);
  end;

  found := false;
  for b: number_t do
    if !found & in_use(b) & all_within(b) then
      base := b;
      found := true;
    end;
  end;
  assert found "numbers in use do not fit the window";
  shift := (BASE + NUMBERS - base) % NUMBERS;

  if shift != 0 then
    for s: source_t do
      next_number[s] := (next_number[s] + shift) % NUMBERS;
      if msg[s].valid then
        msg[s].number := (msg[s].number + shift) % NUMBERS;
      end;
      if !isundefined(late[s]) then
        late[s] := (late[s] + shift) % NUMBERS;
      end;
    end;
    for i: slot_t do
      if slot[i].state != SLOT_FREE then
        slot[i].number := (slot[i].number + shift) % NUMBERS;
      end;
    end;
    for o: output_t do
      for k: 0..SLOTS-1 do
        if k < queue[o].count then
          queue[o].entry[k].number := (queue[o].entry[k].number + shift) % NUMBERS;
        end;
      end;
      if output[o].state != OUT_IDLE then
        output[o].number := (output[o].number + shift) % NUMBERS;
      end;
    end;
    for c: cell_t do
      if phase[c] != C_FREE & !isundefined(tag[c].number) then
        tag[c].number := (tag[c].number + shift) % NUMBERS;
      end;
    end;
    old := sent;
    for n: number_t do
      sent[(n + shift) % NUMBERS] := old[n];
    end;
  end;

  -- flags of numbers below the window can never be checked again
  for n: number_t do
    if !within(BASE, n) then
      sent[n] := false;
    end;
  end;
end;

-- Cell counts

-- To keep the state count down, only the first source sends two-cell
-- fragments, bad fragments and loses its link. The other sends good
-- fragments of one cell.
function max_cells(s: source_t): count_t;
begin
  if s = 0 then
    return FRAG_CELLS;
  else
    return 1;
  end;
end;

function held(s: source_t): 0..CELLS;
var count: 0..CELLS;
begin
  count := 0;
  for c: cell_t do
    if phase[c] != C_FREE & tag[c].source = s then
      count := count + 1;
    end;
  end;
  return count;
end;

function pending(s: source_t): 0..CELLS;
var count: 0..CELLS;
begin
  count := 0;
  for c: cell_t do
    if phase[c] = C_PEND & tag[c].source = s then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure free_cell(c: cell_t);
begin
  if phase[c] = C_FREE then
    error "cell freed twice";
  end;
  phase[c] := C_FREE;
  undefine link[c];
  undefine tag[c];
end;

-- Cells on their way to the reclaim walker keep only their source, which
-- the quota needs.
procedure scrub_chain(head: cell_t);
var c: cell_t;
var done: boolean;
begin
  c := head;
  done := false;
  for i: 1..FRAG_CELLS do
    if !done then
      undefine tag[c].number;
      undefine tag[c].index;
      if link[c].last then
        done := true;
      else
        c := link[c].next;
      end;
    end;
  end;
end;

procedure close_cell(c: cell_t; next: cell_t);
begin
  assert phase[c] = C_FILL "closing a cell that is not being filled";
  link[c].last := false;
  link[c].next := next;
  phase[c] := C_PEND;
end;

procedure close_last(c: cell_t);
begin
  assert phase[c] = C_FILL "closing a cell that is not being filled";
  link[c].last := true;
  undefine link[c].next;
  phase[c] := C_PEND;
end;

-- Ownership tally

procedure count_cell(var tally: tally_t; c: cell_t);
begin
  if tally[c] < 2 then
    tally[c] := tally[c] + 1;
  end;
end;

procedure count_list(var tally: tally_t; head: cell_t; cells: count_t);
var c: cell_t;
begin
  if cells > 0 then
    c := head;
    for i: 1..FRAG_CELLS do
      if i <= cells then
        count_cell(tally, c);
        if i < cells then
          c := link[c].next;
        end;
      end;
    end;
  end;
end;

procedure count_chain(var tally: tally_t; head: cell_t);
var c: cell_t;
var done: boolean;
begin
  c := head;
  done := false;
  for i: 1..FRAG_CELLS do
    if !done then
      count_cell(tally, c);
      if phase[c] = C_FREE | phase[c] = C_FILL | link[c].last then
        done := true;
      else
        c := link[c].next;
      end;
    end;
  end;
end;

function owners_ok(): boolean;
var tally: tally_t;
begin
  for c: cell_t do
    tally[c] := 0;
    if phase[c] = C_FREE then
      count_cell(tally, c);
    end;
  end;
  for s: source_t do
    if input[s].state = IN_FILL then
      count_list(tally, input[s].list.head, input[s].list.cells);
    end;
    if msg[s].valid then
      count_list(tally, msg[s].list.head, msg[s].list.cells);
    end;
  end;
  for i: slot_t do
    if slot[i].state != SLOT_FREE then
      for s: source_t do
        if slot[i].mask[s] then
          count_list(tally, slot[i].list[s].head, slot[i].list[s].cells);
        end;
      end;
    end;
  end;
  for o: output_t do
    if output[o].state != OUT_IDLE then
      for s: source_t do
        if output[o].mask[s] then
          if s = output[o].source then
            count_list(tally, output[o].cell, output[o].list[s].cells - output[o].index);
          elsif s > output[o].source then
            count_list(tally, output[o].list[s].head, output[o].list[s].cells);
          end;
        end;
      end;
    end;
  end;
  if walker.valid then
    count_chain(tally, walker.head);
  end;
  return forall c: cell_t do tally[c] = 1 end;
end;

-- Tracker

function covered(i: slot_t): boolean;
begin
  return forall s: source_t do
    slot[i].mask[s] | down[s] | !src_en[s]
  end;
end;

function outcome(s: source_t): outcome_t;
begin
  if msg[s].kind != GOOD | !src_en[s] then
    return TAKE_DISCARD;
  end;
  if !isundefined(late[s]) then
    if !before(late[s], msg[s].number) then
      return TAKE_DISCARD;
    end;
  end;
  for i: slot_t do
    if slot[i].state = SLOT_OPEN & slot[i].number = msg[s].number then
      if slot[i].mask[s] then
        return TAKE_DISCARD;
      else
        return TAKE_JOIN;
      end;
    end;
  end;
  if exists i: slot_t do slot[i].state = SLOT_FREE end then
    return TAKE_OPEN;
  end;
  return TAKE_WAIT;
end;

procedure close_event(i: slot_t);
var number: number_t;
var o: output_t;
begin
  number := slot[i].number;
  for s: source_t do
    if !slot[i].mask[s] then
      if isundefined(late[s]) then
        late[s] := number;
      elsif before(late[s], number) then
        late[s] := number;
      end;
    end;
  end;
  slot[i].state := SLOT_CLOSED;
  o := number % OUTPUTS;
  assert queue[o].count < SLOTS "output queue overflow";
  queue[o].entry[queue[o].count].slot := i;
  queue[o].entry[queue[o].count].number := number;
  queue[o].count := queue[o].count + 1;
end;

procedure clear_msg(s: source_t);
begin
  undefine msg[s];
  msg[s].valid := false;
end;

procedure take_fragment(s: source_t);
var result: outcome_t;
var target: slot_t;
var found: boolean;
begin
  result := outcome(s);

  -- a good fragment above the late record clears it, even if it is then a second fragment
  if msg[s].kind = GOOD & src_en[s] & !isundefined(late[s]) then
    if before(late[s], msg[s].number) then
      undefine late[s];
    end;
  end;

  switch result
  case TAKE_DISCARD:
    if msg[s].list.cells > 0 then
      assert !walker.valid "reclaim walker busy";
      walker.valid := true;
      walker.head := msg[s].list.head;
      scrub_chain(walker.head);
    end;

  case TAKE_JOIN, TAKE_OPEN:
    found := false;
    for i: slot_t do
      if !found then
        if result = TAKE_JOIN & slot[i].state = SLOT_OPEN & slot[i].number = msg[s].number then
          target := i;
          found := true;
        elsif result = TAKE_OPEN & slot[i].state = SLOT_FREE then
          target := i;
          found := true;
        end;
      end;
    end;
    assert found "no slot for the fragment";
    if result = TAKE_OPEN then
      slot[target].state := SLOT_OPEN;
      slot[target].number := msg[s].number;
      for t: source_t do
        slot[target].mask[t] := false;
      end;
    end;
    if msg[s].list.cells = 0 then
      error "good fragment without cells";
    end;
    slot[target].mask[s] := true;
    slot[target].list[s] := msg[s].list;
    down[s] := false;
    if covered(target) then
      close_event(target);
    end;

  else
    error "tracker took a fragment that must wait";
  end;

  clear_msg(s);
end;

-- Output

function next_source(o: output_t; from: source_pos_t): source_pos_t;
begin
  for s: source_t do
    if s >= from & output[o].mask[s] then
      return s;
    end;
  end;
  return SOURCES;
end;

procedure start_list(o: output_t; from: source_pos_t);
var s: source_pos_t;
begin
  s := next_source(o, from);
  output[o].source := s;
  output[o].index := 0;
  if s < SOURCES then
    output[o].cell := output[o].list[s].head;
  else
    undefine output[o].cell;
    undefine output[o].index;
  end;
end;

procedure check_read(o: output_t; c: cell_t; s: source_t; index: index_t);
begin
  assert phase[c] = C_DONE "read of an uncommitted cell";
  assert tag[c].source = s & tag[c].number = output[o].number & tag[c].index = index
    "cell read in the wrong event or position";
end;

procedure clear_output(o: output_t);
begin
  undefine output[o];
  output[o].state := OUT_IDLE;
end;

-- Initial state

-- One run covers both kinds of link loss, one kind from each start state.
ruleset kind: fault_t do
startstate "reset"
begin
  for c: cell_t do
    phase[c] := C_FREE;
    undefine link[c];
    undefine tag[c];
  end;
  for s: source_t do
    undefine input[s];
    input[s].state := IN_IDLE;
    input[s].lost := false;
    input[s].delivered := false;
    next_number[s] := 0;
    clear_msg(s);
    src_en[s] := true;
    down[s] := false;
    undefine late[s];
  end;
  for i: slot_t do
    undefine slot[i];
    slot[i].state := SLOT_FREE;
  end;
  for o: output_t do
    undefine queue[o];
    queue[o].count := 0;
    clear_output(o);
  end;
  undefine walker;
  walker.valid := false;
  tx_up := true;
  for n: number_t do
    sent[n] := false;
  end;
  disturb := true;
  fault := kind;
  settle();
end;
end;

-- Input ports

ruleset s: source_t do

  rule "fragment header"
    input[s].state = IN_IDLE & !input[s].lost & !msg[s].valid & !input[s].delivered
  ==>
  begin
    input[s].state := IN_FILL;
    input[s].list.cells := 0;
  end;

  -- A source moves on after its fragment, or skips the event, while the
  -- numbers in use still fit the window. A truncated fragment may be sent again.
  rule "source moves to the next event"
    input[s].state != IN_FILL & window_ok((next_number[s] + 1) % NUMBERS)
  ==>
  begin
    advance(s);
    input[s].delivered := false;
    settle();
  end;

  -- Free cells are interchangeable, so taking the lowest-numbered one stands
  -- for any order of the free list and saves the permutations.
  ruleset c: cell_t do
    rule "input takes a free cell"
      input[s].state = IN_FILL & !input[s].lost & input[s].list.cells < max_cells(s) &
      phase[c] = C_FREE & (forall d: cell_t do d < c -> phase[d] != C_FREE end) &
      held(s) < QUOTA & (input[s].list.cells = 0 | pending(s) < PEND)
    ==>
    begin
      if input[s].list.cells > 0 then
        close_cell(input[s].list.tail, c);
      else
        input[s].list.head := c;
      end;
      phase[c] := C_FILL;
      tag[c].source := s;
      tag[c].number := next_number[s];
      tag[c].index := input[s].list.cells;
      input[s].list.tail := c;
      input[s].list.cells := input[s].list.cells + 1;
    end;
  end;

  ruleset kind: kind_t do
    rule "fragment trailer"
      (kind = GOOD | s = LOSSY_SOURCE) &
      input[s].state = IN_FILL & !input[s].lost &
      input[s].list.cells > 0 & pending(s) < PEND
    ==>
    begin
      close_last(input[s].list.tail);
      assert !msg[s].valid "message register busy";
      msg[s].valid := true;
      msg[s].number := next_number[s];
      msg[s].kind := kind;
      msg[s].list := input[s].list;
      input[s].state := IN_IDLE;
      input[s].delivered := true;
      undefine input[s].list;
    end;
  end;

  rule "rx link loss"
    disturb & fault = RX_LOSS & s = LOSSY_SOURCE & input[s].state != IN_DOWN & !input[s].lost
  ==>
  begin
    input[s].lost := true;
  end;

  -- The staged words are dropped and the written cells closed, so the
  -- tracker and the reclaim walker see an ordinary list ending in a last entry.
  rule "fragment truncated"
    input[s].state = IN_FILL & input[s].lost &
    (input[s].list.cells = 0 | pending(s) < PEND)
  ==>
  begin
    if input[s].list.cells > 0 then
      close_last(input[s].list.tail);
    end;
    assert !msg[s].valid "message register busy";
    msg[s].valid := true;
    msg[s].number := next_number[s];
    msg[s].kind := BAD;
    msg[s].list := input[s].list;
    input[s].state := IN_IDLE;
    undefine input[s].list;
  end;

  rule "down set"
    input[s].state = IN_IDLE & input[s].lost & !msg[s].valid
  ==>
  begin
    down[s] := true;
    input[s].state := IN_DOWN;
    input[s].lost := false;
  end;

  rule "rx link up"
    input[s].state = IN_DOWN
  ==>
  begin
    input[s].state := IN_IDLE;
  end;

  rule "tracker takes fragment"
    msg[s].valid & outcome(s) != TAKE_WAIT &
    (outcome(s) != TAKE_DISCARD | msg[s].list.cells = 0 | !walker.valid)
  ==>
  begin
    take_fragment(s);
    settle();
  end;

end;

-- Cells become readable once their words and link entry are written, in
-- the order in which their input closed them.
function older_pending(c: cell_t): boolean;
begin
  return exists d: cell_t do
    d != c & phase[d] = C_PEND & tag[d].source = tag[c].source &
    (isundefined(tag[d].number) & !isundefined(tag[c].number) |
     !isundefined(tag[d].number) & !isundefined(tag[c].number) &
     (before(tag[d].number, tag[c].number) |
      tag[d].number = tag[c].number & tag[d].index < tag[c].index))
  end;
end;

ruleset c: cell_t do
  rule "cell committed"
    phase[c] = C_PEND & !older_pending(c)
  ==>
  begin
    phase[c] := C_DONE;
  end;
end;

-- Event tracker

ruleset i: slot_t do

  rule "event complete by down mask or enable"
    slot[i].state = SLOT_OPEN & covered(i)
  ==>
  begin
    close_event(i);
    settle();
  end;

  rule "event timeout"
    slot[i].state = SLOT_OPEN
  ==>
  begin
    close_event(i);
    settle();
  end;

end;

-- Output port

ruleset o: output_t do

  -- The header is written in the step that pops the event. An event popped
  -- while the link is down stays with the output until the header can go.
  rule "output pops event and writes header"
    output[o].state = OUT_IDLE & queue[o].count > 0 & tx_up
  ==>
  var i: slot_t;
  begin
    i := queue[o].entry[0].slot;
    assert slot[i].state = SLOT_CLOSED & slot[i].number = queue[o].entry[0].number
      "queued slot changed before its pop";
    output[o].number := slot[i].number;
    output[o].mask := slot[i].mask;
    output[o].list := slot[i].list;
    for s: source_t do
      output[o].early[s] := false;
    end;
    undefine slot[i];
    slot[i].state := SLOT_FREE;
    for k: 0..SLOTS-2 do
      if k + 1 < queue[o].count then
        queue[o].entry[k] := queue[o].entry[k + 1];
      end;
    end;
    undefine queue[o].entry[queue[o].count - 1];
    queue[o].count := queue[o].count - 1;

    assert !sent[output[o].number] "event number sent twice";
    sent[output[o].number] := true;
    output[o].state := OUT_SEND;
    start_list(o, 0);
  end;

  -- Spare slot: the tail of a two-cell list is read ahead of the walk. It is
  -- pushed to the free list only when the walk reaches it.
  ruleset s: source_t do
    rule "output reads tail in spare slot"
      output[o].state = OUT_SEND & tx_up & output[o].mask[s] &
      output[o].list[s].cells = FRAG_CELLS & !output[o].early[s] &
      (s > output[o].source |
       (s = output[o].source & output[o].cell != output[o].list[s].tail)) &
      phase[output[o].list[s].tail] != C_PEND
    ==>
    begin
      check_read(o, output[o].list[s].tail, s, FRAG_CELLS - 1);
      output[o].early[s] := true;
    end;
  end;

  rule "output reads cell and link entry"
    output[o].state = OUT_SEND & tx_up & output[o].source < SOURCES &
    ((output[o].early[output[o].source] &
      output[o].cell = output[o].list[output[o].source].tail) |
     phase[output[o].cell] != C_PEND)
  ==>
  var s: source_t;
  var c: cell_t;
  var next: cell_t;
  begin
    s := output[o].source;
    c := output[o].cell;
    if output[o].index = output[o].list[s].cells - 1 then
      assert c = output[o].list[s].tail "walk ended away from the tail";
      if !output[o].early[s] then
        check_read(o, c, s, output[o].index);
        assert link[c].last "tail without last entry";
      end;
      free_cell(c);
      start_list(o, s + 1);
      if output[o].source = SOURCES then
        clear_output(o);
        settle();
      end;
    else
      check_read(o, c, s, output[o].index);
      assert !link[c].last "list ended early";
      next := link[c].next;
      free_cell(c);
      output[o].cell := next;
      output[o].index := output[o].index + 1;
    end;
  end;

  -- Each remaining list goes to the reclaim walker from its next unread cell.
  rule "output hands list to reclaim"
    output[o].state = OUT_CLEAN & !walker.valid & output[o].source < SOURCES
  ==>
  begin
    walker.valid := true;
    walker.head := output[o].cell;
    scrub_chain(walker.head);
    start_list(o, output[o].source + 1);
    if output[o].source = SOURCES then
      clear_output(o);
      settle();
    end;
  end;

end;

rule "tx link loss"
  disturb & fault = TX_LOSS & tx_up
==>
begin
  tx_up := false;
  for o: output_t do
    if output[o].state = OUT_SEND then
      output[o].state := OUT_CLEAN;
    end;
  end;
end;

rule "tx link up"
  !tx_up & forall o: output_t do output[o].state != OUT_CLEAN end
==>
begin
  tx_up := true;
end;

-- Reclaim walker

rule "reclaim walker frees cell"
  walker.valid & phase[walker.head] != C_PEND
==>
var c: cell_t;
begin
  c := walker.head;
  switch phase[c]
  case C_FREE:
    error "reclaim walker reached a free cell";
  case C_FILL:
    error "reclaim walker reached a cell without a link entry";
  case C_PEND:
    error "read of an uncommitted cell";
  else
    if link[c].last then
      undefine walker;
      walker.valid := false;
    else
      walker.head := link[c].next;
    end;
    free_cell(c);
  end;
end;

-- Every state must still be able to drain after the faults and register
-- writes stop, so no drain may rest on a further link loss.
rule "faults stop"
  disturb
==>
begin
  disturb := false;
end;

-- Properties

invariant "every cell has exactly one owner"
  owners_ok();

invariant "source within its quota"
  forall s: source_t do held(s) <= QUOTA end;

liveness "buffer drains"
  (forall c: cell_t do phase[c] = C_FREE end) &
  (forall i: slot_t do slot[i].state = SLOT_FREE end) &
  (forall s: source_t do input[s].state != IN_FILL & !msg[s].valid & !input[s].lost end) &
  (forall o: output_t do output[o].state = OUT_IDLE end) &
  !walker.valid;
