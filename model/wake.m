const
  SLOTS: 2;
  WAYS: 2;
  QUEUE: 1;                    -- releases between the bus and the way read
  DISABLE_RACE: false;         -- true: a disable may meet a wake in flight, as in the RTL
  M1_FIX: true;                -- a wake sets satisfied only for a channel still blocked (release 1.1)
  PARK_FIX: true;              -- a parked channel's entry compares releases until its load (u_park)
  ENTRIES: 2;                  -- parked entries free for these channels; 0: every entry in use
  INPUTS_STOP: false;          -- true: releases and register writes may stop for good, and every
                               -- slot must still go idle

type
  channel_t: scalarset(2);
  slot_t: 0..SLOTS-1;
  way_t: 0..WAYS-1;
  value_t: 0..2;
  target_t: 1..2;
  op_t: enum { EQ, GEQ };

  acquire_t: record
    op: op_t;
    target: target_t;
  end;

  entry_t: record
    chid: channel_t;
    acquire: acquire_t;
  end;

  slot_state_t: enum { IDLE, HEADER, READ, INSERT, LEAVE };
  read_t: enum { NONE, REQUESTED, PERFORMED };

  slot_rec: record
    state: slot_state_t;
    chid: channel_t;
    satisfied: boolean;        -- first acquire passes without a read
    armed: boolean;
    seen: boolean;
    read: read_t;
    read_passes: boolean;
  end;

  channel_rec: record
    enable: boolean;
    blocked: boolean;
    parked: boolean;
    satisfied: boolean;
    resident: boolean;
    acquire: acquire_t;        -- the acquire at the saved GET
    location: way_t;
    owed: boolean;             -- a satisfying release passed the bus while the acquire waited
    woken: boolean;            -- woken from its entry, acquire not yet passed
    inserted: boolean;         -- an entry was written since the last disable or pass
    park_woken: boolean;       -- woken from a park, acquire not yet started again
    entry: boolean;            -- parked entry valid, with the acquire above (PARK_FIX)
    entry_seen: boolean;       -- a satisfying release passed the bus since the park
    entryless: boolean;        -- parked with every entry in use, acquire not yet started again
    released: boolean;         -- a release passed the bus while the channel was parked
  end;

var
  memory: value_t;
  inputs_stopped: boolean;

  -- RELEASES
  release_value: value_t;      -- the release in flight to the memory and the bus
  memory_due: boolean;
  bus_due: boolean;
  queue: array [0..QUEUE-1] of value_t;
  queue_count: 0..QUEUE;

  -- WATCH SET
  way_valid: array [way_t] of boolean;
  way_entry: array [way_t] of entry_t;
  set_parked: boolean;

  -- WAY READ TO WAKE (E1 to E2)
  read_valid: boolean;
  read_match: array [way_t] of boolean;
  read_entry: array [way_t] of entry_t;      -- matched entries only
  read_cleared: array [way_t] of boolean;    -- matched entry cleared by a disable since the read
  read_parked: boolean;

  -- WAKE TO SCHEDULER (E2 to E3)
  wake_valid: boolean;
  wake_chid: array [channel_t] of boolean;
  wake_parked: boolean;

  -- PICK
  group_valid: boolean;
  group_chid: channel_t;
  just_loaded: boolean;        -- no final pick until the group stage has looked again

  slot: array [slot_t] of slot_rec;
  channel: array [channel_t] of channel_rec;

-- FUNCTIONS
function passes(a: acquire_t; v: value_t): boolean;
begin
  if a.op = EQ then
    return v = a.target;
  else
    return v >= a.target;
  end;
end;

function waiting(c: channel_t): boolean;
begin
  if channel[c].blocked | channel[c].parked | channel[c].park_woken then
    return true;
  end;
  for s: slot_t do
    if slot[s].state != IDLE & slot[s].chid = c & slot[s].armed then
      return true;
    end;
  end;
  return false;
end;

function eligible(c: channel_t): boolean;
begin
  return channel[c].enable & !channel[c].resident & !channel[c].blocked & !channel[c].parked;
end;

function wake_in_flight(c: channel_t): boolean;
begin
  if wake_valid & wake_chid[c] then
    return true;
  end;
  if read_valid then
    for w: way_t do
      if read_match[w] & read_entry[w].chid = c then
        return true;
      end;
    end;
  end;
  return false;
end;

function entries_used(): 0..2;
var n: 0..2;
begin
  n := 0;
  for c: channel_t do
    if channel[c].entry then
      n := n + 1;
    end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return !memory_due & !bus_due & queue_count = 0 & !read_valid & !wake_valid;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].state := IDLE;
  undefine slot[s].chid;
  slot[s].satisfied := false;
  slot[s].armed := false;
  slot[s].seen := false;
  slot[s].read := NONE;
  slot[s].read_passes := false;
end;

procedure acquire_passed(s: slot_t);
var c: channel_t;
begin
  c := slot[s].chid;
  slot[s].state := HEADER;
  slot[s].armed := false;
  slot[s].seen := false;
  slot[s].read := NONE;
  slot[s].read_passes := false;
  undefine channel[c].acquire;
  channel[c].owed := false;
  channel[c].woken := false;
  channel[c].inserted := false;
end;

procedure clear_read_stage();
begin
  read_valid := false;
  for w: way_t do
    read_match[w] := false;
    undefine read_entry[w];
    read_cleared[w] := false;
  end;
  read_parked := false;
end;

procedure clear_wake_stage();
begin
  wake_valid := false;
  for c: channel_t do
    wake_chid[c] := false;
  end;
  wake_parked := false;
end;

startstate "reset"
begin
  memory := 0;
  inputs_stopped := false;
  undefine release_value;
  memory_due := false;
  bus_due := false;
  for i: 0..QUEUE-1 do
    undefine queue[i];
  end;
  queue_count := 0;
  for w: way_t do
    way_valid[w] := false;
    undefine way_entry[w];
  end;
  set_parked := false;
  clear_read_stage();
  clear_wake_stage();
  group_valid := false;
  undefine group_chid;
  just_loaded := false;
  for s: slot_t do
    clear_slot(s);
  end;
  for c: channel_t do
    channel[c].enable := true;
    channel[c].blocked := false;
    channel[c].parked := false;
    channel[c].satisfied := false;
    channel[c].resident := false;
    undefine channel[c].acquire;
    undefine channel[c].location;
    channel[c].owed := false;
    channel[c].woken := false;
    channel[c].inserted := false;
    channel[c].park_woken := false;
    channel[c].entry := false;
    channel[c].entry_seen := false;
    channel[c].entryless := false;
    channel[c].released := false;
  end;
end;

-- RELEASES
-- Ordering rule: the memory holds the value before the release is on the bus.
ruleset v: target_t do
  rule "release sent"
    !memory_due & !bus_due & !inputs_stopped
  ==>
  begin
    release_value := v;
    memory_due := true;
    bus_due := true;
  end;
end;

rule "inputs stop"
  INPUTS_STOP & !inputs_stopped
==>
begin
  inputs_stopped := true;
end;

-- A quiet block after the inputs stopped is no deadlock
rule "cycle without inputs"
  inputs_stopped
==>
begin
end;

rule "release writes the memory"
  memory_due
==>
begin
  memory := release_value;
  memory_due := false;
  if !bus_due then
    undefine release_value;
  end;
end;

rule "release on the bus"
  bus_due & !memory_due & queue_count < QUEUE
==>
begin
  for s: slot_t do
    if slot[s].armed & passes(channel[slot[s].chid].acquire, release_value) then
      slot[s].seen := true;
    end;
  end;
  for c: channel_t do
    if channel[c].entry & passes(channel[c].acquire, release_value) then
      channel[c].entry_seen := true;
    end;
  end;
  for c: channel_t do
    if waiting(c) & passes(channel[c].acquire, release_value) then
      channel[c].owed := true;
    end;
    if channel[c].parked then
      channel[c].released := true;
    end;
  end;
  queue[queue_count] := release_value;
  queue_count := queue_count + 1;
  bus_due := false;
  if !memory_due then
    undefine release_value;
  end;
end;

-- WATCH LIST
-- A release whose set has no valid bit and no parked flag matches nothing.
rule "way read"
  queue_count > 0 & !read_valid
==>
var live: boolean;
begin
  live := set_parked;
  for w: way_t do
    if way_valid[w] then
      live := true;
    end;
  end;
  if live then
    read_valid := true;
    read_parked := set_parked;
    for w: way_t do
      if way_valid[w] & passes(way_entry[w].acquire, queue[0]) then
        read_match[w] := true;
        read_entry[w] := way_entry[w];
      end;
    end;
  end;
  for i: 0..QUEUE-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- An entry that a disable cleared after the way read still gives its wake, from the data read.
rule "compare and wake"
  read_valid & !wake_valid
==>
begin
  for w: way_t do
    if read_match[w] then
      assert (way_valid[w] & way_entry[w] = read_entry[w]) | read_cleared[w]
             "wake from an entry that is no longer live";
      way_valid[w] := false;
      undefine way_entry[w];
      wake_chid[read_entry[w].chid] := true;
      wake_valid := true;
    end;
  end;
  if read_parked then
    set_parked := false;
    wake_parked := true;
    wake_valid := true;
  end;
  clear_read_stage();
end;

-- INSERTION
-- One decision at a time. A write or park waits while a release is between way read and wake.
ruleset s: slot_t do
  rule "insertion cancelled"
    slot[s].state = INSERT & slot[s].seen
  ==>
  begin
    acquire_passed(s);
  end;

  rule "insertion written"
    slot[s].state = INSERT & !slot[s].seen & !read_valid
    & exists w: way_t do !way_valid[w] end
  ==>
  var c: channel_t;
  var free: way_t;
  begin
    c := slot[s].chid;
    for w: way_t do
      if !way_valid[w] & isundefined(free) then
        free := w;
      end;
    end;
    way_valid[free] := true;
    way_entry[free].chid := c;
    way_entry[free].acquire := channel[c].acquire;
    assert !channel[c].blocked & !channel[c].parked "insertion of a channel already waiting";
    channel[c].blocked := true;
    channel[c].location := free;
    channel[c].inserted := true;
    slot[s].armed := false;
    slot[s].seen := false;
    slot[s].state := LEAVE;
  end;

  -- With the set full the channel is parked and leaves its slot. It takes a parked entry when
  -- one is free (PARK_FIX); with every entry in use it is parked without one.
  -- The slot's monitor has counted every release before the park, the entry those after it.
  rule "insertion parked"
    slot[s].state = INSERT & !slot[s].seen & !read_valid
    & forall w: way_t do way_valid[w] end
  ==>
  var c: channel_t;
  begin
    c := slot[s].chid;
    assert !channel[c].blocked & !channel[c].parked "park of a channel already waiting";
    -- what the rule owes the channel, apart from the design below
    channel[c].entryless := PARK_FIX & entries_used() >= ENTRIES;
    channel[c].released := false;
    set_parked := true;
    channel[c].parked := true;
    if PARK_FIX & entries_used() < ENTRIES then
      assert !channel[c].entry "second parked entry for a channel";
      channel[c].entry := true;
      channel[c].entry_seen := false;
    end;
    slot[s].armed := false;
    slot[s].seen := false;
    slot[s].state := LEAVE;
  end;
end;

-- SCHEDULER
rule "scheduler takes the wakes"
  wake_valid
==>
begin
  for c: channel_t do
    if wake_chid[c] then
      -- A disable that met the wake in flight has cleared the channel, which stays disabled
      assert channel[c].blocked | (DISABLE_RACE & !channel[c].enable) "wake to a channel that is not blocked";
      if channel[c].blocked | !M1_FIX then
        channel[c].blocked := false;
        undefine channel[c].location;
        channel[c].satisfied := true;
        channel[c].owed := false;
        channel[c].woken := true;
      end;
    end;
  end;
  -- A parked wake wakes every parked channel, satisfied or not. Each one still waits on its
  -- acquire and keeps what it is owed.
  if wake_parked then
    for c: channel_t do
      if channel[c].parked then
        channel[c].parked := false;
        channel[c].released := false;
        channel[c].park_woken := true;
      end;
    end;
  end;
  clear_wake_stage();
end;

-- The group stage looks again at any time. A final pick needs a look after the last load,
-- because the group stage may hold the channel just loaded.
ruleset c: channel_t do
  rule "group stage picks"
    eligible(c)
  ==>
  begin
    group_valid := true;
    group_chid := c;
    just_loaded := false;
  end;
end;

rule "group stage finds none"
  !exists c: channel_t do eligible(c) end
  & (group_valid | just_loaded)
==>
begin
  group_valid := false;
  undefine group_chid;
  just_loaded := false;
end;

rule "final stage loads"
  group_valid & !just_loaded & channel[group_chid].enable
  & exists s: slot_t do slot[s].state = IDLE end
==>
var c: channel_t;
var free: slot_t;
begin
  c := group_chid;
  for s: slot_t do
    if slot[s].state = IDLE & isundefined(free) then
      free := s;
    end;
  end;
  slot[free].state := HEADER;
  slot[free].chid := c;
  slot[free].satisfied := channel[c].satisfied;
  -- The slot takes the parked entry: its monitor is armed with the entry's acquire and seen bit
  if channel[c].entry then
    slot[free].armed := true;
    slot[free].seen := channel[c].entry_seen;
    channel[c].entry := false;
    channel[c].entry_seen := false;
  end;
  channel[c].satisfied := false;
  channel[c].resident := true;
  just_loaded := true;
end;

-- DISABLE AND ENABLE
-- A blocked channel's entry is cleared unless its wake is in the wake register. A disable frees
-- the channel's parked entry.
-- The RTL lets a disable meet a wake of its channel between way read and scheduler. Release 1.0
-- then leaves the channel satisfied (M1_FIX false); release 1.1 sets satisfied only for a
-- channel still blocked. Without DISABLE_RACE no disable meets a wake in flight.
-- An enable takes a register write, and a blocked channel a reload and a semaphore read, while a
-- wake is 2 cycles from way read to scheduler: no enable comes while a wake of a cleared channel
-- is in flight.
ruleset c: channel_t do
  rule "disable"
    channel[c].enable & (DISABLE_RACE | !wake_in_flight(c)) & !inputs_stopped
  ==>
  begin
    channel[c].enable := false;
    if channel[c].blocked & !(wake_valid & wake_chid[c]) then
      if read_valid & read_match[channel[c].location] then
        read_cleared[channel[c].location] := true;
      end;
      way_valid[channel[c].location] := false;
      undefine way_entry[channel[c].location];
    end;
    channel[c].blocked := false;
    undefine channel[c].location;
    channel[c].parked := false;
    channel[c].satisfied := false;
    channel[c].owed := false;
    channel[c].woken := false;
    channel[c].inserted := false;
    channel[c].park_woken := false;
    channel[c].entry := false;
    channel[c].entry_seen := false;
    channel[c].entryless := false;
    channel[c].released := false;
    -- A slot at a header is evicted at once, so a monitor taken from the parked entry never
    -- serves the acquire
    for s: slot_t do
      if slot[s].state = HEADER & slot[s].chid = c then
        slot[s].armed := false;
        slot[s].seen := false;
      end;
    end;
  end;

  rule "enable"
    !channel[c].enable & !(wake_in_flight(c) & !channel[c].blocked) & !inputs_stopped
  ==>
  begin
    channel[c].enable := true;
  end;
end;

-- SLOT
-- GEQ 2 is left out: with these values it is EQ 2.
ruleset s: slot_t; op: op_t; target: target_t do
  rule "acquire starts"
    !(op = GEQ & target = 2) & slot[s].state = HEADER & channel[slot[s].chid].enable
    & (isundefined(channel[slot[s].chid].acquire.op)
       | (channel[slot[s].chid].acquire.op = op & channel[slot[s].chid].acquire.target = target))
  ==>
  var c: channel_t;
  begin
    c := slot[s].chid;
    channel[c].acquire.op := op;
    channel[c].acquire.target := target;
    channel[c].park_woken := false;
    -- A channel parked without an entry is owed only what its new read and the releases from
    -- this request on give
    if channel[c].entryless then
      channel[c].owed := false;
      channel[c].entryless := false;
    end;
    if slot[s].satisfied then
      slot[s].satisfied := false;
      acquire_passed(s);
    else
      assert !channel[c].woken "a woken channel reads its semaphore again";
      -- A monitor taken from a parked entry stays armed through the new read
      slot[s].seen := slot[s].armed & slot[s].seen;
      slot[s].armed := true;
      slot[s].read := REQUESTED;
      slot[s].state := READ;
    end;
  end;
end;

ruleset s: slot_t do
  rule "read performed"
    slot[s].read = REQUESTED
  ==>
  begin
    slot[s].read_passes := passes(channel[slot[s].chid].acquire, memory);
    slot[s].read := PERFORMED;
  end;

  rule "read returns"
    slot[s].read = PERFORMED
  ==>
  begin
    assert slot[s].state = READ "read return outside an acquire";
    if slot[s].read_passes | slot[s].seen then
      acquire_passed(s);
    else
      slot[s].read := NONE;
      slot[s].read_passes := false;
      slot[s].state := INSERT;
    end;
  end;

  -- Evicted at once at a header. A time slice may end at any header but the first one
  -- of a woken channel, whose acquire passes first, and the first one of a channel loaded
  -- with its parked entry: its acquire is at GET, and the slice waits for a packet.
  rule "slot leaves at a header"
    slot[s].state = HEADER
    & (!channel[slot[s].chid].enable | (!slot[s].satisfied & !slot[s].armed))
  ==>
  begin
    slot[s].satisfied := false;
    slot[s].state := LEAVE;
  end;

  rule "slot drained and saved"
    slot[s].state = LEAVE
  ==>
  begin
    channel[slot[s].chid].resident := false;
    clear_slot(s);
  end;
end;

-- PROPERTIES
invariant "a channel is resident in at most one slot"
  forall s1: slot_t do forall s2: slot_t do
    (s1 != s2 & slot[s1].state != IDLE & slot[s2].state != IDLE) -> slot[s1].chid != slot[s2].chid
  end end;

invariant "resident matches the slots"
  forall c: channel_t do
    channel[c].resident = exists s: slot_t do slot[s].state != IDLE & slot[s].chid = c end
  end;

invariant "a blocked channel has its live entry"
  forall c: channel_t do
    (channel[c].blocked & !(wake_valid & wake_chid[c]))
    -> (way_valid[channel[c].location] & way_entry[channel[c].location].chid = c
        & way_entry[channel[c].location].acquire = channel[c].acquire)
  end;

invariant "a valid entry belongs to a blocked channel"
  forall w: way_t do
    way_valid[w] -> (channel[way_entry[w].chid].blocked & channel[way_entry[w].chid].location = w)
  end;

invariant "a satisfied channel was woken from an entry written since its disable"
  forall c: channel_t do
    channel[c].satisfied -> channel[c].inserted
  end;

invariant "a channel parked while an entry was free has its parked entry"
  forall c: channel_t do
    (PARK_FIX & channel[c].parked & !channel[c].entryless) -> channel[c].entry
  end;

invariant "no lost wake"
  forall c: channel_t do
    !(channel[c].owed & (channel[c].blocked | channel[c].parked) & quiet())
  end;

-- With every release through, the memory holds the last released value.
invariant "no waiter sleeps on a satisfying value"
  forall c: channel_t do
    !((channel[c].blocked | channel[c].parked) & quiet() & passes(channel[c].acquire, memory))
  end;

-- A parked wake wakes every parked channel, with an entry or without one
invariant "a release of its set wakes a parked channel"
  forall c: channel_t do
    !(channel[c].parked & channel[c].released & quiet())
  end;

-- With the inputs stopped a failing acquire must still leave its slot, or a channel that does
-- not wait could never be loaded.
liveness "every slot can go idle"
  forall s: slot_t do slot[s].state = IDLE end;

-- A waiter needs a release to run again
liveness "every channel can run again"
  inputs_stopped | forall c: channel_t do !channel[c].blocked & !channel[c].parked end;
