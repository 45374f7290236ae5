const
  SLOTS: 2;                    -- slot s holds channel s
  WAYS: 2;
  QUEUE_DEPTH: 4;
  CHANNELS: 2;                 -- channels that run; 1 leaves slot 1 idle
  DEBUG: true;                 -- debug reads of DEBUG_WAY
  DEBUG_WAY: 0;
  OTHER_SET: true;             -- releases of a word in another set
  DISABLE: false;              -- the register port may disable and enable a waiting channel
  DISABLE_RACE: false;         -- true: a disable may meet a wake in flight, as in the RTL
  M1_FIX: true;                -- a wake sets satisfied only for a channel still blocked and not
                               -- being disabled (release 1.1); false: the wake wins (release 1.0)
  PARK_FIX: true;              -- parked entries of u_park; false: no entries (release 1.2)
  ENTRIES: 2;                  -- parked entries free for these channels; 0: every entry in use
  INPUTS_STOP: false;          -- true: releases and register writes may stop for good, and every
                               -- failing acquire must still leave its slot

type
  slot_t: 0..SLOTS-1;
  way_t: 0..WAYS-1;
  value_t: 0..2;
  target_t: 1..2;
  count_t: 0..QUEUE_DEPTH;
  op_t: enum { EQ, GEQ };

  -- A1 and A2 release the semaphore (set S) with value 1 or 2; C releases a word of another set.
  release_t: enum { NONE, A1, A2, C };

  acquire_t: record
    op: op_t;
    target: target_t;
  end;

  entry_t: record
    chid: slot_t;
    acquire: acquire_t;
  end;

  slot_state_t: enum { RUN, WAIT, COMPARE, INSERT, OUT };
  read_t: enum { REQUEST, HUB, DONE };

  slot_rec: record
    state: slot_state_t;
    satisfied: boolean;        -- loaded after a wake, first acquire passes
    read: read_t;              -- semaphore read while in WAIT
    read_passes: boolean;      -- result of the read once performed
    armed: boolean;
    seen: boolean;
    ins_req: boolean;
  end;

  channel_rec: record
    enable: boolean;
    blocked: boolean;
    parked: boolean;
    satisfied: boolean;
    location: way_t;
    eligible_cycles: 0..1;     -- eligible in the cycle before, for the group stage
    owed: boolean;             -- a satisfying release passed the port while the acquire waited
    cleared_in_flight: boolean; -- a disable cleared it while a wake of it was in flight
    park_woken: boolean;       -- woken from a park, acquire not yet requested again

    -- PARKED ENTRY (u_park), with the channel's acquire
    entry: boolean;
    entry_seen: boolean;
    entry_hand: boolean;       -- taken at the load edge, seen bit handed to the slot this cycle

    -- WHAT THE RULE OWES, apart from the design
    entryless: boolean;        -- parked with every entry in use, acquire not yet requested again
    released: boolean;         -- a release of set S in the port flops while the channel was parked
  end;

  state_t: record
    memory: value_t;

    -- RELEASE PORT FLOPS AND QUEUE
    port: release_t;
    queue: array [0..QUEUE_DEPTH-1] of release_t;
    queue_count: count_t;
    queue_head_s: boolean;     -- queue_head_set is set S

    -- WAY CYCLE GRANT
    steal: boolean;
    steal_write: boolean;
    steal_park: boolean;
    steal_debug: boolean;
    steal_way: way_t;
    debug_turn: boolean;

    -- SET S
    valid: array [way_t] of boolean;
    parked: boolean;
    mem: array [way_t] of entry_t;
    rdata: array [way_t] of entry_t;    -- macro outputs in the cycle after a read edge

    -- READ STAGE (E1)
    read_valid: boolean;
    read_value: target_t;
    read_valid_bits: array [way_t] of boolean;
    read_parked: boolean;

    -- WAKE (E2)
    wake_valid: array [way_t] of boolean;
    wake_chid: array [way_t] of slot_t;
    wake_parked: boolean;

    -- INSERTION
    ins_busy: boolean;
    ins_slot: slot_t;
    ins_pointer: slot_t;
    ins_done: array [slot_t] of boolean;
    ins_park: array [slot_t] of boolean;
    ins_cancel: array [slot_t] of boolean;

    -- DEBUG READ
    dbg_req: boolean;
    debug_read_pending: boolean;
    debug_valid_bits: array [way_t] of boolean;
    debug_parked_bit: boolean;
    dbg_ack: boolean;
    dbg_valid: boolean;
    dbg_parked: boolean;
    dbg_entry: entry_t;
    dbg_reads: 0..1;                    -- way cycles taken by this access
    dbg_expect_valid: boolean;          -- the selected way as it stood in the way cycle
    dbg_expect_parked: boolean;
    dbg_expect_entry: entry_t;

    slot: array [slot_t] of slot_rec;
    channel: array [slot_t] of channel_rec;
  end;

var
  st: state_t;
  inputs_stopped: boolean;
  acquire: array [slot_t] of acquire_t;  -- each channel repeats one acquire

-- FUNCTIONS
function passes(a: acquire_t; v: value_t): boolean;
begin
  if a.op = EQ then
    return v = a.target;
  else
    return v >= a.target;
  end;
end;

function in_s(r: release_t): boolean;
begin
  return r = A1 | r = A2;
end;

function value_of(r: release_t): target_t;
begin
  if r = A1 then
    return 1;
  else
    return 2;
  end;
end;

function candidate(): release_t;
begin
  if st.queue_count = 0 then
    return st.port;
  else
    return st.queue[0];
  end;
end;

function candidate_s(): boolean;
begin
  if st.queue_count = 0 then
    return in_s(st.port);
  else
    return st.queue_head_s;
  end;
end;

function live(): boolean;
begin
  return st.parked | exists w: way_t do st.valid[w] end;
end;

function release_read(): boolean;
begin
  return candidate() != NONE & !st.steal & candidate_s() & live();
end;

function match(w: way_t): boolean;
begin
  return st.read_valid & st.read_valid_bits[w] & passes(st.rdata[w].acquire, st.read_value);
end;

function woken_now(c: slot_t): boolean;
begin
  return exists w: way_t do st.wake_valid[w] & st.wake_chid[w] = c end;
end;

-- A wake of channel c is registered, being compared, or read at the next edge.
function wake_in_flight(c: slot_t): boolean;
begin
  if woken_now(c) then
    return true;
  end;
  for w: way_t do
    if match(w) & st.rdata[w].chid = c then
      return true;
    end;
    if release_read() & st.valid[w] & st.mem[w].chid = c & passes(st.mem[w].acquire, value_of(candidate())) then
      return true;
    end;
  end;
  return false;
end;

function waiting(c: slot_t): boolean;
begin
  return st.slot[c].armed | st.channel[c].blocked | st.channel[c].parked | st.channel[c].park_woken;
end;

function entries_used(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for c: slot_t do
    if st.channel[c].entry then
      n := n + 1;
    end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return st.port = NONE & st.queue_count = 0 & !st.read_valid & !st.wake_parked
         & !exists w: way_t do st.wake_valid[w] end;
end;

-- ONE CLOCK CYCLE
-- Inputs of the cycle: the release bus, a new debug access, and for each channel one
-- action of its slot or of the register port (0: none).
procedure clock(rel: release_t; dbg_start: boolean; action: array [slot_t] of 0..2);
var n: state_t;
var push, pop, ins_load, ins_seen_now, write_now, park_now, cancel_now, debug_now: boolean;
var ins_eligible, debug_eligible, grant_ins, grant_debug, has_free, parked_clear: boolean;
var entry_free, entry_hit, take, park_seen: boolean;
var clear_valid: boolean;
var clear_way: way_t;
var load_slot: slot_t;
var free: way_t;
var matched: array [way_t] of boolean;
var wake_hit, block_hit, park_hit, clear_hit, load_hit, release_match, request, pass: boolean;
begin
  n := st;

  -- COMBINATIONAL
  push := st.port != NONE & (st.queue_count != 0 | st.steal);
  pop := st.queue_count != 0 & !st.steal;
  for w: way_t do
    matched[w] := match(w);
  end;
  parked_clear := st.read_valid & st.read_parked;

  ins_seen_now := st.ins_busy & st.slot[st.ins_slot].seen;
  write_now := st.steal_write & st.ins_busy & !ins_seen_now;
  park_now := st.steal_park & st.ins_busy & !ins_seen_now;
  cancel_now := st.ins_busy & ins_seen_now;
  debug_now := st.steal_debug;

  -- lowest open slot after the pointer, else the lowest open slot
  ins_load := false;
  for s: slot_t do
    if st.slot[s].ins_req & !st.ins_done[s] & !st.ins_park[s] & !st.ins_cancel[s] & !st.ins_busy then
      if !ins_load then
        load_slot := s;
      elsif s > st.ins_pointer & load_slot <= st.ins_pointer then
        load_slot := s;
      end;
      ins_load := true;
    end;
  end;

  has_free := exists w: way_t do !st.valid[w] end;
  for w: way_t do
    if !st.valid[w] & isundefined(free) then
      free := w;
    end;
  end;

  -- With the set full the insertion parks; a park takes a parked entry when one is free
  entry_free := PARK_FIX & entries_used() < ENTRIES;
  ins_eligible := st.ins_busy & !ins_seen_now & !(candidate() != NONE & candidate_s());
  debug_eligible := st.dbg_req & !st.debug_read_pending & !st.dbg_ack;
  grant_ins := !st.steal & st.queue_count != QUEUE_DEPTH & ins_eligible & !(debug_eligible & st.debug_turn);
  grant_debug := !st.steal & st.queue_count != QUEUE_DEPTH & debug_eligible & !grant_ins;

  -- disable of a channel out of its slot, by the register port
  clear_valid := false;
  for c: slot_t do
    if action[c] = 1 & st.slot[c].state = OUT & st.channel[c].enable then
      if st.channel[c].blocked & !woken_now(c) then
        clear_valid := true;
        clear_way := st.channel[c].location;
      end;
    end;
  end;

  -- CHECKS OF THE CYCLE
  assert !(push & !pop & st.queue_count = QUEUE_DEPTH) "release queue overflow";
  if write_now then
    assert !matched[st.steal_way] & !(clear_valid & clear_way = st.steal_way) "insertion meets a clear of its way";
  end;
  if park_now & PARK_FIX then
    assert !st.channel[st.ins_slot].entry "second parked entry for a channel";
  end;
  for w: way_t do
    if st.wake_valid[w] then
      assert st.channel[st.wake_chid[w]].blocked
             | (st.channel[st.wake_chid[w]].satisfied & st.channel[st.wake_chid[w]].enable
                & st.slot[st.wake_chid[w]].state = OUT)
             | st.channel[st.wake_chid[w]].cleared_in_flight
             "wake to a channel that is neither blocked nor woken";
    end;
  end;
  if st.dbg_ack then
    assert st.dbg_valid = st.dbg_expect_valid & st.dbg_parked = st.dbg_expect_parked
           "debug read does not show its way cycle";
    if st.dbg_valid then
      assert st.dbg_entry = st.dbg_expect_entry "debug read does not show its way cycle";
    end;
  end;

  -- RELEASE PORT AND QUEUE
  n.port := rel;
  if pop then
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < st.queue_count then
        n.queue[i] := st.queue[i + 1];
      else
        undefine n.queue[i];
      end;
    end;
  end;
  if push then
    if pop then
      n.queue[st.queue_count - 1] := st.port;
    else
      n.queue[st.queue_count] := st.port;
    end;
  end;
  n.queue_count := st.queue_count + (push ? 1 : 0) - (pop ? 1 : 0);
  if n.queue_count = 0 then
    undefine n.queue_head_s;
  elsif st.queue_count = (pop ? 1 : 0) then
    n.queue_head_s := in_s(st.port);
  elsif pop then
    n.queue_head_s := in_s(st.queue[1]);
  else
    n.queue_head_s := in_s(st.queue[0]);
  end;

  -- MACRO OUTPUTS
  for w: way_t do
    undefine n.rdata[w];
    if (release_read() | (debug_now & DEBUG_WAY = w)) & !isundefined(st.mem[w].chid) then
      n.rdata[w] := st.mem[w];
    end;
  end;

  -- READ STAGE
  n.read_valid := release_read();
  if release_read() then
    n.read_value := value_of(candidate());
    n.read_valid_bits := st.valid;
    n.read_parked := st.parked;
  else
    undefine n.read_value;
    for w: way_t do
      n.read_valid_bits[w] := false;
    end;
    n.read_parked := false;
  end;

  -- COMPARE AND WAKE
  for w: way_t do
    n.wake_valid[w] := matched[w];
    undefine n.wake_chid[w];
    if matched[w] then
      n.wake_chid[w] := st.rdata[w].chid;
    end;
  end;
  n.wake_parked := parked_clear;

  -- VALID BITS, PARKED FLAG AND WAY WRITE
  for w: way_t do
    if write_now & st.steal_way = w then
      n.valid[w] := true;
      n.mem[w].chid := st.ins_slot;
      n.mem[w].acquire := acquire[st.ins_slot];
    elsif matched[w] | (clear_valid & clear_way = w) then
      n.valid[w] := false;
      undefine n.mem[w];
    end;
  end;
  if park_now then
    n.parked := true;
  elsif parked_clear then
    n.parked := false;
  end;

  -- INSERTION REGISTER
  if ins_load then
    n.ins_busy := true;
    n.ins_pointer := load_slot;
    n.ins_slot := load_slot;
  elsif write_now | park_now | cancel_now then
    n.ins_busy := false;
    undefine n.ins_slot;
  end;
  for s: slot_t do
    n.ins_done[s] := write_now & st.ins_slot = s;
    n.ins_park[s] := park_now & st.ins_slot = s;
    n.ins_cancel[s] := cancel_now & st.ins_slot = s;
  end;

  -- GRANT
  n.steal := grant_ins | grant_debug;
  n.steal_write := grant_ins & has_free;
  n.steal_park := grant_ins & !has_free;
  n.steal_debug := grant_debug;
  undefine n.steal_way;
  if grant_ins & has_free then
    n.steal_way := free;
  end;
  if grant_ins then
    n.debug_turn := true;
  elsif grant_debug then
    n.debug_turn := false;
  end;

  -- DEBUG READ
  n.debug_read_pending := debug_now;
  n.dbg_ack := st.debug_read_pending;
  undefine n.dbg_entry;
  if st.debug_read_pending then
    n.dbg_valid := st.debug_valid_bits[DEBUG_WAY];
    n.dbg_parked := st.debug_parked_bit;
    if !isundefined(st.rdata[DEBUG_WAY].chid) then
      n.dbg_entry := st.rdata[DEBUG_WAY];
    end;
  else
    n.dbg_valid := false;
    n.dbg_parked := false;
  end;
  for w: way_t do
    n.debug_valid_bits[w] := debug_now & st.valid[w];
  end;
  n.debug_parked_bit := debug_now & st.parked;
  if debug_now then
    assert st.dbg_reads = 0 "second way cycle for one debug access";
    n.dbg_reads := 1;
    n.dbg_expect_valid := st.valid[DEBUG_WAY];
    n.dbg_expect_parked := st.parked;
    undefine n.dbg_expect_entry;
    if st.valid[DEBUG_WAY] then
      n.dbg_expect_entry := st.mem[DEBUG_WAY];
    end;
  end;
  if st.dbg_ack then
    n.dbg_req := false;
    n.dbg_reads := 0;
    n.dbg_expect_valid := false;
    n.dbg_expect_parked := false;
    undefine n.dbg_expect_entry;
  elsif !st.dbg_req & dbg_start then
    n.dbg_req := true;
  end;

  -- SEMAPHORE MEMORY: a read performed in a later cycle returns the value
  if in_s(rel) then
    n.memory := value_of(rel);
  end;

  -- SLOTS AND SCHEDULER BITS
  for c: slot_t do
    release_match := st.slot[c].armed & in_s(st.port) & passes(acquire[c], value_of(st.port));
    if in_s(st.port) & waiting(c) & passes(acquire[c], value_of(st.port)) then
      n.channel[c].owed := true;
    end;
    request := false;
    pass := false;
    load_hit := false;

    switch st.slot[c].state
    case RUN:
      if st.slot[c].satisfied then
        n.slot[c].satisfied := false;
        pass := true;
      elsif action[c] = 2 then
        request := true;
        n.slot[c].state := WAIT;
        n.slot[c].read := REQUEST;
      end;
    case WAIT:
      if st.slot[c].read = REQUEST then
        n.slot[c].read := HUB;
      elsif st.slot[c].read = HUB & action[c] = 2 then
        n.slot[c].read := DONE;
        n.slot[c].read_passes := passes(acquire[c], st.memory);
      elsif st.slot[c].read = DONE then
        n.slot[c].state := COMPARE;
        undefine n.slot[c].read;
      end;
    case COMPARE:
      if st.slot[c].read_passes | st.slot[c].seen then
        pass := true;
        n.slot[c].state := RUN;
      else
        n.slot[c].state := INSERT;
        n.slot[c].ins_req := true;
      end;
      n.slot[c].read_passes := false;
    case INSERT:
      if st.ins_cancel[c] then
        pass := true;
        n.slot[c].state := RUN;
        n.slot[c].ins_req := false;
      elsif st.ins_done[c] | st.ins_park[c] then
        n.slot[c].state := OUT;
        n.slot[c].ins_req := false;
      end;
    case OUT:
      if action[c] = 2 & st.channel[c].eligible_cycles = 1 & st.channel[c].enable then
        load_hit := true;
        n.slot[c].state := RUN;
        n.slot[c].satisfied := st.channel[c].satisfied;
      end;
    end;

    clear_hit := action[c] = 1 & st.slot[c].state = OUT & st.channel[c].enable;

    -- parked entry: written at the park decision edge with the compare of the release in the
    -- port flops in that cycle, which the slot's seen bit does not yet hold; taken at the load,
    -- its seen bit handed to the slot in the cycle after, freed at the edge after that.
    -- Abstracted: an entry is kept with its channel, not in one of 8; its acquire is the
    -- channel's, and the acquire at GET is always the parked one (parked_differs never set);
    -- the free entries are ENTRIES less those in use, none freed by other channels. With none
    -- free the channel is parked without one, and no entry changes.
    entry_hit := st.channel[c].entry & in_s(st.port) & passes(acquire[c], value_of(st.port));
    take := PARK_FIX & load_hit & st.channel[c].entry & !st.channel[c].entry_hand;
    park_seen := st.channel[c].entry_hand & st.channel[c].entry_seen;
    if entry_free & park_now & st.ins_slot = c then
      n.channel[c].entry := true;
      n.channel[c].entry_seen := in_s(st.port) & passes(acquire[c], value_of(st.port));
      n.channel[c].entry_hand := false;
    elsif st.channel[c].entry_hand | (PARK_FIX & clear_hit) then
      n.channel[c].entry := false;
      n.channel[c].entry_seen := false;
      n.channel[c].entry_hand := false;
    else
      n.channel[c].entry_seen := st.channel[c].entry_seen | entry_hit;
      n.channel[c].entry_hand := take;
    end;

    -- monitor; loaded from the parked entry, it stays armed through the new read request
    if PARK_FIX & load_hit then
      n.slot[c].armed := take;
      n.slot[c].seen := false;
    elsif request then
      n.slot[c].armed := true;
      n.slot[c].seen := PARK_FIX & st.slot[c].armed & (st.slot[c].seen | release_match | park_seen);
    elsif release_match | park_seen then
      n.slot[c].seen := true;
    end;
    if pass | st.ins_done[c] | st.ins_park[c] | st.ins_cancel[c] then
      n.slot[c].armed := false;
      n.slot[c].seen := false;
    end;
    if pass then
      n.channel[c].owed := false;
    end;
    -- a channel parked without an entry is owed only what its new read and the releases after
    -- this request edge give, as its monitor counts them
    if request & st.channel[c].entryless then
      n.channel[c].owed := false;
      n.channel[c].entryless := false;
    end;

    -- bitmaps
    wake_hit := woken_now(c);
    block_hit := write_now & st.ins_slot = c;
    park_hit := park_now & st.ins_slot = c;
    n.channel[c].blocked := (st.channel[c].blocked & !wake_hit & !clear_hit) | block_hit;
    n.channel[c].parked := (st.channel[c].parked & !st.wake_parked & !clear_hit) | park_hit;
    if park_hit then
      n.channel[c].entryless := PARK_FIX & entries_used() >= ENTRIES;
    elsif clear_hit then
      n.channel[c].entryless := false;
    end;
    n.channel[c].released := n.channel[c].parked
                             & (st.channel[c].released | (in_s(st.port) & (st.channel[c].parked | park_hit)));
    if M1_FIX then
      n.channel[c].satisfied := (st.channel[c].satisfied & !load_hit & !clear_hit)
                                | (wake_hit & st.channel[c].blocked & !clear_hit);
    else
      n.channel[c].satisfied := (st.channel[c].satisfied & !load_hit & !clear_hit) | wake_hit;
    end;
    -- kept while a wake of the channel is in flight
    n.channel[c].cleared_in_flight := (clear_hit | st.channel[c].cleared_in_flight) & wake_in_flight(c);
    if block_hit then
      n.channel[c].location := st.steal_way;
    elsif !n.channel[c].blocked then
      undefine n.channel[c].location;
    end;
    -- a parked wake wakes every parked channel, satisfied or not; each one still waits on its
    -- acquire and keeps what it is owed
    if wake_hit | clear_hit then
      n.channel[c].owed := false;
    end;
    if st.wake_parked & st.channel[c].parked & !clear_hit then
      n.channel[c].park_woken := true;
    elsif request | pass | clear_hit then
      n.channel[c].park_woken := false;
    end;
    if clear_hit then
      n.channel[c].enable := false;
    elsif action[c] = 1 & !st.channel[c].enable then
      n.channel[c].enable := true;
    end;
    if st.slot[c].state = OUT & !load_hit & st.channel[c].enable
       & !st.channel[c].blocked & !st.channel[c].parked then
      n.channel[c].eligible_cycles := 1;
    else
      n.channel[c].eligible_cycles := 0;
    end;
  end;

  st := n;
end;

startstate "reset"
begin
  inputs_stopped := false;
  st.memory := 0;
  st.port := NONE;
  for i: 0..QUEUE_DEPTH-1 do
    undefine st.queue[i];
  end;
  st.queue_count := 0;
  undefine st.queue_head_s;
  st.steal := false;
  st.steal_write := false;
  st.steal_park := false;
  st.steal_debug := false;
  undefine st.steal_way;
  st.debug_turn := false;
  for w: way_t do
    st.valid[w] := false;
    undefine st.mem[w];
    undefine st.rdata[w];
    st.read_valid_bits[w] := false;
    st.wake_valid[w] := false;
    undefine st.wake_chid[w];
    st.debug_valid_bits[w] := false;
  end;
  st.parked := false;
  st.read_valid := false;
  undefine st.read_value;
  st.read_parked := false;
  st.wake_parked := false;
  st.ins_busy := false;
  undefine st.ins_slot;
  st.ins_pointer := SLOTS - 1;
  st.dbg_req := false;
  st.debug_read_pending := false;
  st.debug_parked_bit := false;
  st.dbg_ack := false;
  st.dbg_valid := false;
  st.dbg_parked := false;
  undefine st.dbg_entry;
  st.dbg_reads := 0;
  st.dbg_expect_valid := false;
  st.dbg_expect_parked := false;
  undefine st.dbg_expect_entry;
  for s: slot_t do
    st.ins_done[s] := false;
    st.ins_park[s] := false;
    st.ins_cancel[s] := false;
    st.slot[s].state := RUN;
    st.slot[s].satisfied := false;
    undefine st.slot[s].read;
    st.slot[s].read_passes := false;
    st.slot[s].armed := false;
    st.slot[s].seen := false;
    st.slot[s].ins_req := false;
    st.channel[s].enable := true;
    st.channel[s].blocked := false;
    st.channel[s].parked := false;
    st.channel[s].satisfied := false;
    undefine st.channel[s].location;
    st.channel[s].eligible_cycles := 0;
    st.channel[s].owed := false;
    st.channel[s].cleared_in_flight := false;
    st.channel[s].park_woken := false;
    st.channel[s].entry := false;
    st.channel[s].entry_seen := false;
    st.channel[s].entry_hand := false;
    st.channel[s].entryless := false;
    st.channel[s].released := false;
  end;
  -- a release of 1 satisfies both channels, a release of 2 only channel 1
  acquire[0].op := EQ;
  acquire[0].target := 1;
  acquire[1].op := GEQ;
  acquire[1].target := 1;
end;

-- Action 1 disables or enables channel c, one channel a cycle. Action 2 moves its slot on:
-- request a semaphore read, perform it at the hub, or load the channel again. Actions that
-- change nothing are left out.
function action_allowed(c: slot_t; a: 0..2): boolean;
begin
  switch a
  case 0:
    return true;
  case 1:
    return DISABLE & st.slot[c].state = OUT
           & (!st.channel[c].enable | DISABLE_RACE | !wake_in_flight(c));
  else
    return (st.slot[c].state = RUN & !st.slot[c].satisfied & c < CHANNELS)
           | (st.slot[c].state = WAIT & st.slot[c].read = HUB)
           | (st.slot[c].state = OUT & st.channel[c].eligible_cycles = 1 & st.channel[c].enable);
  end;
end;

ruleset rel: release_t; dbg_start: boolean; a0: 0..2; a1: 0..2 do
  rule "cycle"
    (!dbg_start | (DEBUG & !st.dbg_req)) & (OTHER_SET | rel != C)
    & action_allowed(0, a0) & action_allowed(1, a1) & !(a0 = 1 & a1 = 1)
    & !(inputs_stopped & (rel != NONE | dbg_start | a0 = 1 | a1 = 1))
  ==>
  var action: array [slot_t] of 0..2;
  begin
    action[0] := a0;
    action[1] := a1;
    clock(rel, dbg_start, action);
  end;
end;

rule "inputs stop"
  INPUTS_STOP & !inputs_stopped
==>
begin
  inputs_stopped := true;
end;

-- PROPERTIES
invariant "queue head set matches the head"
  st.queue_count > 0 -> st.queue_head_s = in_s(st.queue[0]);

invariant "a blocked channel has its live entry"
  forall c: slot_t do
    (st.channel[c].blocked & !woken_now(c))
    -> (st.valid[st.channel[c].location] & st.mem[st.channel[c].location].chid = c)
  end;

invariant "a valid entry belongs to a blocked channel"
  forall w: way_t do
    st.valid[w] -> (st.channel[st.mem[w].chid].blocked & st.channel[st.mem[w].chid].location = w)
  end;

invariant "a channel has at most one entry"
  forall w1: way_t do forall w2: way_t do
    (w1 != w2 & st.valid[w1] & st.valid[w2]) -> st.mem[w1].chid != st.mem[w2].chid
  end end;

invariant "a disabled channel is not satisfied"
  forall c: slot_t do
    !st.channel[c].enable -> !st.channel[c].satisfied
  end;

invariant "a channel parked while an entry was free has its parked entry"
  forall c: slot_t do
    (PARK_FIX & st.channel[c].parked & !st.channel[c].entryless) -> st.channel[c].entry
  end;

invariant "no lost wake"
  forall c: slot_t do
    !(st.channel[c].owed & (st.channel[c].blocked | st.channel[c].parked) & quiet())
  end;

invariant "no waiter sleeps on a satisfying value"
  forall c: slot_t do
    !((st.channel[c].blocked | st.channel[c].parked) & quiet() & passes(acquire[c], st.memory))
  end;

-- A parked wake wakes every parked channel, with an entry or without one
invariant "a release of its set wakes a parked channel"
  forall c: slot_t do
    !(st.channel[c].parked & st.channel[c].released & quiet())
  end;

liveness "every debug access completes"
  !st.dbg_req;

-- A waiter needs a release to run again
liveness "every channel can run again"
  inputs_stopped | forall c: slot_t do !st.channel[c].blocked & !st.channel[c].parked end;

-- With the inputs stopped a failing acquire must still leave its slot, or a channel that does
-- not wait could never be loaded. A channel whose acquires pass may stay in its slot.
liveness "every failing acquire leaves its slot"
  forall c: slot_t do st.slot[c].state != INSERT end;
