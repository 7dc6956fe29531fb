-- Chasm-FRX replay messages

-- Sizes are the design's divided down to the smallest case in which the
-- requests collide. 128 slots with 4 undecided become 4 slots with 2
-- undecided, and LIMIT = SLOTS - UNDECIDED as in the specification. The
-- window equals the slot count, as in the design, and the old boundary stays
-- at half the sequence space (512 of 1024), so 16 numbers leave four in the
-- window, four beyond it and eight old. The partner may have one flit more
-- unacknowledged than the window, so that a flit beyond the window is
-- reached, and no flit can be mistaken for one sent 16 numbers earlier.
const
  SEQUENCE: 16;
  WINDOW: 4;
  OLD: SEQUENCE / 2;
  SLOTS: 4;
  UNDECIDED: 2;
  LIMIT: SLOTS - UNDECIDED;
  PARTNER_BUFFER: WINDOW + 1;
  LINK: 2;
  TAGS: 2 * SEQUENCE;

  -- Corrupted flits and lost port messages between two idle points
  FAILURES: 2;

  -- Let the partner's replay timer resend every unacknowledged flit
  PARTNER_TIMER: true;

  -- Timeouts of each timer once the link is quiet and the source is dry
  DRAIN_TIMEOUTS: 3;

type
  Number: 0..SEQUENCE-1;
  Distance: 0..SEQUENCE-1;
  Tag: 0..TAGS-1;
  SlotIndex: scalarset(SLOTS);
  Offset: 0..PARTNER_BUFFER-1;
  Command: enum { EXPLICIT, IMPLIED };
  Flit: record
    failed: boolean;
    command: Command;
    field: Number;
    tag: Tag;
  end;
  Mark: enum { NONE, MISSING, HELD };
  SlotState: enum { FREE, UNDECIDED_FLIT, ACCEPTED };
  Slot: record
    state: SlotState;
    number: Number;
    tag: Tag;
  end;
  Arrival: record
    slot: SlotIndex;
    flit: Flit;
  end;
  Message: record
    valid: boolean;
    nak: boolean;
    number: Number;
  end;

-- Every number and tag is counted from the next flit to release, which is
-- therefore always number 0 and tag 0. A tag is the number that the partner
-- sent the flit under, modulo twice the sequence space, and is the flit's
-- data.
var
  -- link partner
  partner_base: Tag;
  partner_count: 0..PARTNER_BUFFER;
  partner_pending: array [Offset] of boolean;
  previous_valid: boolean;
  previous_number: Number;
  previous_replay: boolean;
  drain: boolean;
  failures: 0..FAILURES;
  renak_timeouts: 0..DRAIN_TIMEOUTS;
  partner_timeouts: 0..DRAIN_TIMEOUTS;

  -- link
  link: array [0..LINK-1] of Flit;
  link_count: 0..LINK;

  -- receiver pipeline and hold buffer
  pipeline: array [0..UNDECIDED-1] of Arrival;
  pipeline_count: 0..UNDECIDED;
  slots: array [SlotIndex] of Slot;

  -- decision state
  expected: Number;
  implied: Number;
  known: boolean;
  marks: array [Number] of Mark;
  due: array [Number] of boolean;
  occupancy: 0..SLOTS;
  accepted_any: boolean;
  ack_pending: boolean;
  ack_served: boolean;
  port: Message;

function count_slots(state: SlotState): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for i: SlotIndex do
    if slots[i].state = state then
      count := count + 1;
    end;
  end;
  return count;
end;

function oldest_pending(): Offset;
var o: Offset;
begin
  o := 0;
  while !partner_pending[o] & o < PARTNER_BUFFER - 1 do
    o := o + 1;
  end;
  return o;
end;

function no_pending(): boolean;
begin
  return forall i: Offset do !partner_pending[i] end;
end;

function no_due(): boolean;
begin
  return forall n: Number do !due[n] end;
end;

function distance(n: Number): Distance;
begin
  return (n + SEQUENCE - expected) % SEQUENCE;
end;

function next_number(n: Number): Number;
begin
  return (n + 1) % SEQUENCE;
end;

function back_number(n: Number): Number;
begin
  return (n + SEQUENCE - 1) % SEQUENCE;
end;

function back_tag(t: Tag): Tag;
begin
  return (t + TAGS - 1) % TAGS;
end;

-- Mark numbers E to last with status none as missing and due
procedure mark_missing(last: Number);
var n: Number;
begin
  assert distance(last) < WINDOW "status set outside the window";
  n := expected;
  while n != last do
    if marks[n] = NONE then
      marks[n] := MISSING;
      due[n] := true;
    end;
    n := next_number(n);
  end;
  if marks[last] = NONE then
    marks[last] := MISSING;
    due[last] := true;
  end;
end;

procedure free_slot(s: SlotIndex);
begin
  slots[s].state := FREE;
  undefine slots[s].number;
  undefine slots[s].tag;
end;

procedure send(n: Number; tag: Tag; command: Command);
var f: Flit;
begin
  f.failed := false;
  f.command := command;
  if command = EXPLICIT then
    f.field := n;
  else
    undefine f.field;
  end;
  f.tag := tag;
  link[link_count] := f;
  link_count := link_count + 1;
  previous_valid := true;
  previous_number := n;
end;

-- Advance E past the accepted flit and every held number after it
procedure advance();
begin
  while marks[expected] = HELD do
    marks[expected] := NONE;
    due[expected] := false;
    expected := next_number(expected);
  end;
  ack_pending := true;
end;

-- Decide the oldest arrival by the first matching row
procedure decide();
var f: Flit;
    s: SlotIndex;
    n: Number;
    d: Distance;
    accept: boolean;
begin
  f := pipeline[0].flit;
  s := pipeline[0].slot;
  for i: 0..UNDECIDED-1 do
    if i + 1 < pipeline_count then
      pipeline[i] := pipeline[i + 1];
    end;
  end;
  undefine pipeline[pipeline_count - 1];
  pipeline_count := pipeline_count - 1;
  accept := false;

  if f.failed then
    if known & distance(implied) < WINDOW then
      mark_missing(implied);
    end;
    -- Forget N, which is not used again before a good explicit flit
    known := false;
    undefine implied;

  elsif f.command != EXPLICIT & !known then
    -- discard unnumbered

  else
    if f.command = EXPLICIT then
      n := f.field;
      known := true;
    else
      n := implied;
    end;
    implied := next_number(n);
    d := distance(n);

    if d >= OLD then
      -- discard duplicate, and repeat the ack
      if accepted_any then
        ack_pending := true;
      end;
    elsif d >= WINDOW then
      -- discard beyond the window
    elsif marks[n] = HELD then
      -- discard duplicate
    elsif (occupancy >= LIMIT - 1 & d > 0) | (occupancy >= LIMIT & d = 0) then
      -- discard at the cap
      if d > 0 then
        mark_missing(back_number(n));
      end;
      if marks[n] = NONE then
        marks[n] := MISSING;
      end;
    else
      if d > 0 then
        mark_missing(back_number(n));
      end;
      assert slots[s].tag % SEQUENCE = n "flit accepted under another number";
      assert forall i: SlotIndex do
        slots[i].state != ACCEPTED | slots[i].number != n
      end "accepted number already owns a slot";
      marks[n] := HELD;
      due[n] := false;
      occupancy := occupancy + 1;
      slots[s].state := ACCEPTED;
      slots[s].number := n;
      accepted_any := true;
      accept := true;
      if d = 0 then
        advance();
      end;
    end;
  end;

  if !accept then
    free_slot(s);
  end;
end;

procedure renumber_flit(var f: Flit);
begin
  if !isundefined(f.field) then
    f.field := back_number(f.field);
  end;
  if !isundefined(f.tag) then
    f.tag := back_tag(f.tag);
  end;
end;

-- Count every number and tag from the next flit to release again. The rules
-- compare numbers only modulo the sequence space, so the renumbered state
-- behaves exactly as the original one.
procedure renumber();
var first_mark: Mark;
    first_due: boolean;
begin
  partner_base := back_tag(partner_base);
  if previous_valid then
    previous_number := back_number(previous_number);
  end;
  for i: 0..LINK-1 do
    if i < link_count then
      renumber_flit(link[i]);
    end;
  end;
  for i: 0..UNDECIDED-1 do
    if i < pipeline_count then
      renumber_flit(pipeline[i].flit);
    end;
  end;
  for i: SlotIndex do
    if !isundefined(slots[i].number) then
      slots[i].number := back_number(slots[i].number);
    end;
    if !isundefined(slots[i].tag) then
      slots[i].tag := back_tag(slots[i].tag);
    end;
  end;
  expected := back_number(expected);
  if known then
    implied := back_number(implied);
  end;
  first_mark := marks[0];
  first_due := due[0];
  for n: 0..SEQUENCE-2 do
    marks[n] := marks[n + 1];
    due[n] := due[n + 1];
  end;
  marks[SEQUENCE - 1] := first_mark;
  due[SEQUENCE - 1] := first_due;
  if port.valid then
    port.number := back_number(port.number);
  end;
end;

startstate "reset"
begin
  partner_base := 0;
  partner_count := 0;
  for i: Offset do
    partner_pending[i] := false;
  end;
  previous_valid := false;
  undefine previous_number;
  previous_replay := false;
  drain := false;
  failures := FAILURES;
  undefine renak_timeouts;
  undefine partner_timeouts;

  undefine link;
  link_count := 0;

  undefine pipeline;
  pipeline_count := 0;
  for s: SlotIndex do
    free_slot(s);
  end;

  expected := 0;
  implied := 0;
  known := true;
  for n: Number do
    marks[n] := NONE;
    due[n] := false;
  end;
  occupancy := 0;
  accepted_any := false;
  ack_pending := false;
  ack_served := false;
  port.valid := false;
  undefine port.nak;
  undefine port.number;
end;

-- Send a new flit
rule "send new"
  !drain & partner_count < PARTNER_BUFFER & link_count < LINK
==>
var n: Number;
    tag: Tag;
begin
  tag := (partner_base + partner_count) % TAGS;
  n := tag % SEQUENCE;
  if previous_valid & n = next_number(previous_number) then
    send(n, tag, IMPLIED);
  else
    send(n, tag, EXPLICIT);
  end;
  previous_replay := false;
  partner_count := partner_count + 1;
end;

-- Replay the oldest requested flit
-- A replay that follows the replay of the number just before it may go on
-- with an implied number or restart with an explicit one, so both are tried.
ruleset command: Command do
rule "send replay"
  link_count < LINK & !no_pending()
  & (command = EXPLICIT
     | (previous_valid & previous_replay
        & (partner_base + oldest_pending()) % SEQUENCE = next_number(previous_number)))
==>
var o: Offset;
    tag: Tag;
begin
  o := oldest_pending();
  tag := (partner_base + o) % TAGS;
  partner_pending[o] := false;
  send(tag % SEQUENCE, tag, command);
  previous_replay := true;
end;
endruleset;

-- Replay everything unacknowledged at the partner's timeout
-- The timer is far longer than a round trip, so it fires only when nothing
-- is on its way in either direction.
rule "partner replay timer"
  PARTNER_TIMER & partner_count > 0 & no_pending() & link_count = 0
    & pipeline_count = 0 & !port.valid & !ack_pending & no_due()
    & !(drain & partner_timeouts = 0)
==>
begin
  if drain then
    partner_timeouts := partner_timeouts - 1;
  end;
  for i: Offset do
    partner_pending[i] := i < partner_count;
  end;
end;

-- Deliver the head flit, corrupted or not, into a free slot
-- The slots are a scalarset, so the choice among free slots costs no states.
ruleset corrupt: boolean; s: SlotIndex do
rule "arrive"
  link_count > 0 & pipeline_count < UNDECIDED & slots[s].state = FREE
    & !(corrupt & (drain | failures = 0))
==>
var a: Arrival;
begin
  a.slot := s;
  a.flit := link[0];
  slots[s].state := UNDECIDED_FLIT;
  if corrupt then
    failures := failures - 1;
    a.flit.failed := true;
    undefine a.flit.command;
    undefine a.flit.field;
    undefine a.flit.tag;
  else
    slots[s].tag := link[0].tag;
  end;
  pipeline[pipeline_count] := a;
  pipeline_count := pipeline_count + 1;

  for i: 0..LINK-1 do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    end;
  end;
  undefine link[link_count - 1];
  link_count := link_count - 1;
end;
endruleset;

rule "arrival without a free slot"
  link_count > 0 & pipeline_count < UNDECIDED
    & forall i: SlotIndex do slots[i].state != FREE end
==>
begin
  error "arrival finds no free slot";
end;

-- While draining, the release goes first, because in the design it never
-- waits, and a bounded number of timeouts must not run out behind it
rule "decide"
  pipeline_count > 0 & !(drain & expected != 0)
==>
begin
  decide();
end;

-- Release the next flit before E
rule "release"
  expected != 0
==>
var count: 0..SLOTS;
    s: SlotIndex;
begin
  count := 0;
  for i: SlotIndex do
    if slots[i].state = ACCEPTED & slots[i].number = 0 then
      count := count + 1;
      s := i;
    end;
  end;
  assert count = 1 "released number not in exactly one slot";
  assert count_slots(ACCEPTED) = occupancy "occupancy differs from the slots";
  assert slots[s].tag = 0 "released data is not the flit sent under its number";
  free_slot(s);
  occupancy := occupancy - 1;
  renumber();
end;

-- Make every missing number due again
-- The timeout acts only once every NAK due before has been loaded and a
-- waiting ack has been loaded since the last timeout. The model takes it
-- only when the link and the pipeline are empty, as with a timeout longer
-- than a round trip; shorter timeouts are left to the testbench.
rule "re-NAK timeout"
  no_due() & !(ack_pending & !ack_served) & !port.valid & link_count = 0
    & pipeline_count = 0 & no_pending()
    & exists n: Number do marks[n] = MISSING end
    & !(drain & renak_timeouts = 0)
==>
begin
  if drain then
    renak_timeouts := renak_timeouts - 1;
  end;
  ack_served := false;
  for n: Number do
    if marks[n] = MISSING then
      due[n] := true;
    end;
  end;
end;

-- Present the oldest due NAK, else a coalesced ack
rule "port present"
  !port.valid & (ack_pending | !no_due())
==>
var found: boolean;
    n: Number;
begin
  found := false;
  for d: Distance do
    n := (expected + d) % SEQUENCE;
    if !found & due[n] then
      assert marks[n] = MISSING "NAK of a number that is not missing";
      found := true;
      port.valid := true;
      port.nak := true;
      port.number := n;
      due[n] := false;
    end;
  end;
  if !found then
    port.valid := true;
    port.nak := false;
    port.number := back_number(expected);
    ack_pending := false;
    ack_served := true;
  end;
end;

-- Take the message, after any stall, into the partner or lose it on the way
ruleset lost: boolean do
rule "port take"
  port.valid & !(lost & (drain | failures = 0))
==>
var o: Distance;
begin
  o := (port.number + SEQUENCE - partner_base % SEQUENCE) % SEQUENCE;
  if lost then
    failures := failures - 1;
  elsif o < partner_count then
    if port.nak then
      partner_pending[o] := true;
    else
      for i: Offset do
        if i + o + 1 < PARTNER_BUFFER then
          partner_pending[i] := partner_pending[i + o + 1];
        else
          partner_pending[i] := false;
        end;
      end;
      partner_base := (partner_base + o + 1) % TAGS;
      partner_count := partner_count - (o + 1);
    end;
  end;
  port.valid := false;
  undefine port.nak;
  undefine port.number;
end;
endruleset;

-- Stop the errors and run the source dry
-- From here on every path ends, because no new flit is sent and the timers
-- expire a bounded number of times. Deadlock detection therefore reports
-- every drained state from which the traffic cannot finish.
rule "drain"
  !drain
==>
begin
  drain := true;
  renak_timeouts := DRAIN_TIMEOUTS;
  partner_timeouts := DRAIN_TIMEOUTS;
end;

-- Resume once everything sent is released and acknowledged
rule "resume"
  drain & partner_count = 0 & link_count = 0 & pipeline_count = 0
    & expected = 0 & !port.valid & !ack_pending
==>
begin
  drain := false;
  failures := FAILURES;
  undefine renak_timeouts;
  undefine partner_timeouts;
end;

invariant "occupancy within LIMIT"
  occupancy <= LIMIT;

