-- lookup pipeline of one set, cycle by cycle

const
  LINES: 3;
  WAYS: 2;
  PORTS: 2;
  SLOTS: 2;
  FLIGHT_ENTRIES: 2;
  READ_CYCLES: 1;
  IDLE_AFTER_REFILL: 2;
  DROP_HOLD: 4;
  DRAIN_LIMIT: 55;

  -- fault switches, 1 replaces a rule by the broken rule it guards against
  FAULT_NO_L3_COMPARE: 0;
  FAULT_VICTIM_IGNORES_SYNDROME: 0;
  FAULT_ONE_IDLE_CYCLE: 0;
  FAULT_UNLATCHED_SLOT: 0;
  FAULT_LATE_WAKE_ARM: 0;
  FAULT_WALK_BEFORE_DRAIN: 0;
  FAULT_PRESENT_IGNORES_SYNDROME: 0;
  FAULT_NO_FLIGHT_MARGIN: 0;
  FAULT_DROP_FOR_DEMAND_ONLY: 0;
  FAULT_FREE_AT_ONCE: 0;
  FAULT_NO_RECENT_CATCH: 0;
  FAULT_DROP_INSTALLING: 0;

  -- environment events that can be switched off to cut the state space
  PROBES: 1;
  LINK_RESETS: 1;
  TAG_ERRORS: 1;

  -- install marks age out only with no install behind them (1), or at any time (2)
  AGE_OUTS: 1;

type
  Line: 0..LINES - 1;
  Data: 0..LINES;
  Way: 0..WAYS - 1;
  Port: 0..PORTS - 1;
  Slot: 0..SLOTS - 1;
  SlotCount: 0..SLOTS;
  Request: 0..LINES;
  Count: 0..2;
  Total: 0..LINES * 2;

  TagEntry: record
    valid: boolean;
    line: Line;
    bad: boolean;
    stale: boolean;
  end;

  TagRead: record
    valid: boolean;
    line: Line;
    bad: boolean;
  end;

  Kind: enum { LOOKUP_PORT, LOOKUP_PROBE, INSTALL, WALK };

  Stage2: record
    valid: boolean;
    kind: Kind;
    port: Port;
    line: Line;
    tags: array [Way] of TagRead;
  end;

  Result: enum { RES_HIT, RES_SLOT, RES_WAIT, RES_MISS, RES_WRITE, RES_CONSUME,
                 RES_CLEAR };

  Stage3: record
    valid: boolean;
    kind: Kind;
    port: Port;
    line: Line;
    result: Result;
    way: Way;
    slot: Slot;
  end;

  Stage4: record
    valid: boolean;
    port: Port;
    line: Line;
    hit: boolean;
    data: Data;
  end;

  PortState: enum { PORT_IDLE, PORT_REQUEST, PORT_LOOKUP, PORT_SLEEP };

  PortRec: record
    st: PortState;
    line: Line;
    woken: boolean;
  end;

  RefillState: enum { REFILL_IDLE, REFILL_READ, REFILL_REQUEST, REFILL_LOOKUP,
                      REFILL_WALK_REQUEST, REFILL_WALK };

  Refill: record
    st: RefillState;
    slot: Slot;
    ok: boolean;
    count: 0..READ_CYCLES;
    line: Line;
    data: Data;
    stale: boolean;
  end;

  -- slot_consume_valid and the sequencer's copy of it
  Report: record
    valid: boolean;
    slot: Slot;
    skip: boolean;
    line: Line;
  end;

  FlightRec: record
    count: Count;
    demand: boolean;
    stale: boolean;
  end;

  SlotState: enum { SLOT_FREE, SLOT_VALID, SLOT_DONE };

  SlotRec: record
    st: SlotState;
    line: Line;
    demand: boolean;
    stale: boolean;
    rank: Slot;
    installing: boolean;
    recent: boolean;
  end;

  FlightTable: array [Line] of FlightRec;

  InvState: enum { INV_IDLE, INV_DRAIN, INV_HOLD, INV_WALK };

  Event: enum { EV_NONE, EV_PROBE, EV_COMPLETE, EV_INVALIDATE, EV_LINK_RESET,
                EV_INJECT, EV_AGE_OUT };

  State: record
    tags: array [Way] of TagEntry;
    data: array [Way] of Data;
    plru: Way;
    l2: Stage2;
    l3: Stage3;
    l4: Stage4;
    idle: 0..2;
    rr: Port;
    port: array [Port] of PortRec;
    refill: Refill;
    pend: array [Slot] of boolean;
    consume: Report;
    taken: Report;
    walk_busy: boolean;
    flight: FlightTable;
    ring: array [Slot] of SlotRec;
    free_list: array [Slot] of Slot;
    free_count: SlotCount;
    guard: 0..DROP_HOLD;
    inv: InvState;
    wake: boolean;
  end;

var
  s: State;

-- small functions

function other(w: Way): Way;
begin
  return WAYS - 1 - w;
end;

function in_flight(f: FlightTable): Total;
var n: Total;
begin
  n := 0;
  for x: Line do
    n := n + f[x].count;
  end;
  return n;
end;

function demand_in_flight(f: FlightTable): boolean;
begin
  return exists x: Line do f[x].count > 0 & f[x].demand end;
end;

function speculative_in_flight(f: FlightTable): Total;
var n: Total;
begin
  n := 0;
  for x: Line do
    if f[x].count > 0 & !f[x].demand then
      n := n + f[x].count;
    end;
  end;
  return n;
end;

function refill_busy(r: Refill): boolean;
begin
  return r.st = REFILL_READ | r.st = REFILL_REQUEST | r.st = REFILL_LOOKUP;
end;

-- ring_valid as the lookups and the refill unit see it
function visible(var o: State; t: Slot): boolean;
begin
  return o.ring[t].st = SLOT_VALID & !(o.taken.valid & o.taken.slot = t);
end;

-- a port lookup that passed L3 in the cycle before (obs_taken, held in L4)
function touched(var o: State; t: Slot): boolean;
begin
  if !o.l4.valid then
    return false;
  end;
  if o.ring[t].st = SLOT_VALID
     | (o.ring[t].recent & FAULT_NO_RECENT_CATCH = 0) then
    return o.ring[t].line = o.l4.line;
  end;
  return false;
end;

function held(var o: State; t: Slot): boolean;
begin
  return o.ring[t].st != SLOT_FREE;
end;

function used_slots(var o: State): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for t: Slot do
    if held(o, t) then
      n := n + 1;
    end;
  end;
  return n;
end;

function speculative_slot(var o: State; t: Slot): boolean;
begin
  if o.ring[t].st != SLOT_VALID then
    return false;
  end;
  if o.ring[t].demand then
    return false;
  end;
  return FAULT_DROP_INSTALLING = 1 | (!o.ring[t].installing & !touched(o, t));
end;

function freeable(var o: State; t: Slot): boolean;
begin
  return o.ring[t].st = SLOT_DONE & !o.ring[t].installing & !touched(o, t);
end;

-- a slot request or install that has yet to report
function install_to_come(var o: State; t: Slot): boolean;
begin
  if o.pend[t] then
    return true;
  end;
  if refill_busy(o.refill) & o.refill.slot = t then
    return true;
  end;
  if (o.consume.valid & o.consume.slot = t) | (o.taken.valid & o.taken.slot = t) then
    return true;
  end;
  if o.l3.valid then
    if o.l3.result = RES_SLOT & o.l3.slot = t then
      return true;
    end;
  end;
  return false;
end;

function may_age_out(var o: State; t: Slot): boolean;
begin
  return o.ring[t].installing & !install_to_come(o, t);
end;

-- install_any, which holds the link and the invalidate walk
function installs_marked(var o: State): boolean;
begin
  return exists t: Slot do o.ring[t].installing | touched(o, t) end;
end;

-- a port lookup in L2 that will ask for an install
function slot_in_l2(var o: State): boolean;
begin
  if !o.l2.valid then
    return false;
  end;
  if o.l2.kind != LOOKUP_PORT then
    return false;
  end;
  return exists t: Slot do visible(o, t) & o.ring[t].line = o.l2.line end;
end;

function link_quiet(var o: State): boolean;
begin
  return !installs_marked(o) & !refill_busy(o.refill) & !slot_in_l2(o)
         & !(exists t: Slot do install_to_come(o, t) end);
end;

function completable(x: Line): boolean;
begin
  return s.flight[x].count > 0 & s.free_count > 0;
end;

function installing_line(y: Line): boolean;
begin
  if s.refill.st != REFILL_REQUEST & s.refill.st != REFILL_LOOKUP then
    return false;
  end;
  if s.refill.line != y then
    return false;
  end;
  if s.ring[s.refill.slot].st = SLOT_VALID then
    return s.ring[s.refill.slot].line != y;
  end;
  return true;
end;

function ring_holds(y: Line): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for t: Slot do
    if s.ring[t].st = SLOT_VALID then
      if s.ring[t].line = y then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_tag(var t: TagEntry);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_report(var r: Report);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_flight(var f: FlightRec);
begin
  undefine f;
  f.count := 0;
end;

procedure clear_l2();
begin
  undefine s.l2;
  s.l2.valid := false;
end;

procedure clear_l3();
begin
  undefine s.l3;
  s.l3.valid := false;
end;

procedure clear_l4();
begin
  undefine s.l4;
  s.l4.valid := false;
end;

procedure set_port_idle(p: Port);
begin
  undefine s.port[p];
  s.port[p].st := PORT_IDLE;
  s.port[p].woken := false;
end;

procedure set_refill_idle();
begin
  undefine s.refill;
  s.refill.st := REFILL_IDLE;
end;

procedure read_tags(var o: State);
begin
  for w: Way do
    undefine s.l2.tags[w];
    s.l2.tags[w].valid := o.tags[w].valid;
    if o.tags[w].valid then
      s.l2.tags[w].line := o.tags[w].line;
      s.l2.tags[w].bad := o.tags[w].bad;
    end;
  end;
end;

procedure cancel_speculative(var removed: boolean);
begin
  removed := false;
  for x: Line do
    if s.flight[x].count > 0 & !s.flight[x].demand then
      clear_flight(s.flight[x]);
      removed := true;
    end;
  end;
end;

-- a consumed or dropped slot leaves the ring, and the lines that landed after it move up
procedure leave_ring(t: Slot);
begin
  for u: Slot do
    if u != t & s.ring[u].st = SLOT_VALID then
      if s.ring[u].rank > s.ring[t].rank then
        s.ring[u].rank := s.ring[u].rank - 1;
      end;
    end;
  end;
  s.ring[t].st := SLOT_DONE;
  undefine s.ring[t].rank;
end;

procedure reset_ring();
begin
  for t: Slot do
    undefine s.ring[t];
    s.ring[t].st := SLOT_FREE;
    s.ring[t].installing := false;
    s.ring[t].recent := false;
    s.free_list[t] := t;
  end;
  s.free_count := SLOTS;
  s.guard := 0;
end;

-- fields that no later rule reads are cleared, so that equal states compare equal
procedure normalize();
begin
  for t: Slot do
    if s.ring[t].st != SLOT_VALID then
      undefine s.ring[t].demand;
      undefine s.ring[t].stale;
      undefine s.ring[t].rank;
      if !s.ring[t].recent then
        undefine s.ring[t].line;
      end;
    end;
  end;
  for k: Slot do
    if k >= s.free_count then
      undefine s.free_list[k];
    end;
  end;
end;

-- one core clock edge

procedure cycle(r0: Request; r1: Request; ev: Event; x: Line);
var
  o: State;
  req: array [Port] of Request;
  p: Port;
  granted: boolean;
  found: boolean;
  hit: boolean;
  hit_way: Way;
  in_ring: boolean;
  ring_slot: Slot;
  covered: boolean;
  room: boolean;
  used: Total;
  victim: Way;
  record_miss: boolean;
  cancel: boolean;
  removed: boolean;
  starting: boolean;
  start_slot: Slot;
  ok: boolean;
  dropping: boolean;
  inv_drop: boolean;
  target: Slot;
  line: Line;
begin
  o := s;
  s.wake := false;
  req[0] := r0;
  req[1] := r1;

  -- ports: new address phases, wake-ups, wake seen during a lookup
  for q: Port do
    switch o.port[q].st
    case PORT_IDLE:
      if req[q] < LINES then
        s.port[q].st := PORT_REQUEST;
        s.port[q].line := req[q];
      end;
    case PORT_SLEEP:
      if o.wake then
        s.port[q].st := PORT_REQUEST;
      end;
    case PORT_LOOKUP:
      s.port[q].woken := o.port[q].woken | o.wake;
    else
    end;
  end;

  -- L1: arbiter and tag read
  clear_l2();
  granted := false;
  if o.idle > 0 then
    s.idle := o.idle - 1;
  elsif o.refill.st = REFILL_REQUEST | o.refill.st = REFILL_WALK_REQUEST then
    granted := true;
    s.l2.valid := true;
    read_tags(o);
    if FAULT_ONE_IDLE_CYCLE = 1 then
      s.idle := IDLE_AFTER_REFILL - 1;
    else
      s.idle := IDLE_AFTER_REFILL;
    end;
    if o.refill.st = REFILL_WALK_REQUEST then
      s.l2.kind := WALK;
      s.refill.st := REFILL_WALK;
    else
      s.l2.kind := INSTALL;
      s.refill.st := REFILL_LOOKUP;
      if FAULT_UNLATCHED_SLOT = 1 then
        -- slot index taken from the pending mask at the grant
        for t: Slot do
          if o.pend[t] & t < o.refill.slot & visible(o, t) then
            s.refill.slot := t;
            s.refill.line := o.ring[t].line;
            s.pend[t] := false;
          end;
        end;
      end;
    end;
  elsif !o.walk_busy then
    for k: Port do
      p := (o.rr + k) % PORTS;
      if !granted & o.port[p].st = PORT_REQUEST then
        granted := true;
        s.rr := (p + 1) % PORTS;
        s.port[p].st := PORT_LOOKUP;
        s.port[p].woken := false;
        s.l2.valid := true;
        s.l2.kind := LOOKUP_PORT;
        s.l2.port := p;
        s.l2.line := o.port[p].line;
        read_tags(o);
      end;
    end;
    if !granted & ev = EV_PROBE then
      s.l2.valid := true;
      s.l2.kind := LOOKUP_PROBE;
      s.l2.line := x;
      read_tags(o);
    end;
  end;

  -- L4: line or WAIT returned to the port
  clear_l4();
  if o.l4.valid then
    p := o.l4.port;
    if o.l4.hit then
      set_port_idle(p);
    elsif (FAULT_LATE_WAKE_ARM = 0 & o.port[p].woken) | o.wake then
      s.port[p].st := PORT_REQUEST;
      s.port[p].woken := false;
    else
      s.port[p].st := PORT_SLEEP;
      s.port[p].woken := false;
    end;
  end;

  -- refill unit: walk first, then the lowest pending slot, checked while it is read
  starting := false;
  clear_report(s.consume);
  switch o.refill.st
  case REFILL_IDLE:
    if o.walk_busy then
      s.refill.st := REFILL_WALK_REQUEST;
    else
      found := false;
      for t: Slot do
        if !found & o.pend[t] then
          found := true;
          starting := true;
          start_slot := t;
          s.pend[t] := false;
          s.refill.st := REFILL_READ;
          s.refill.slot := t;
          s.refill.count := 0;
          s.refill.ok := visible(o, t);
          if s.refill.ok then
            s.refill.line := o.ring[t].line;
            s.refill.data := o.ring[t].line;
            s.refill.stale := o.ring[t].stale;
          end;
        end;
      end;
    end;
  case REFILL_READ:
    ok := o.refill.ok;
    if ok then
      ok := visible(o, o.refill.slot);
      if ok then
        ok := o.ring[o.refill.slot].line = o.refill.line;
      end;
    end;
    if o.refill.count + 1 >= READ_CYCLES then
      if ok then
        s.refill.st := REFILL_REQUEST;
        undefine s.refill.count;
      else
        -- skipped: the slot is still reported, with refill_wake
        s.consume.valid := true;
        s.consume.slot := o.refill.slot;
        s.consume.skip := true;
        set_refill_idle();
        s.wake := true;
      end;
    else
      s.refill.count := o.refill.count + 1;
      s.refill.ok := ok;
      if !ok then
        undefine s.refill.line;
        undefine s.refill.data;
        undefine s.refill.stale;
      end;
    end;
  else
  end;

  -- L3: data read, install write, walk write, miss to the sequencer
  clear_l3();
  if o.l3.valid then
    switch o.l3.result
    case RES_HIT:
      s.plru := other(o.l3.way);
      s.l4.valid := true;
      s.l4.port := o.l3.port;
      s.l4.line := o.l3.line;
      s.l4.hit := true;
      if isundefined(o.data[o.l3.way]) then
        s.l4.data := LINES;
      else
        s.l4.data := o.data[o.l3.way];
      end;
    case RES_SLOT:
      -- the request is lost while the refill unit has that slot or the walk runs
      if !(starting & start_slot = o.l3.slot)
         & !(refill_busy(o.refill) & o.refill.slot = o.l3.slot)
         & !o.walk_busy then
        s.pend[o.l3.slot] := true;
      end;
      s.l4.valid := true;
      s.l4.port := o.l3.port;
      s.l4.line := o.l3.line;
      s.l4.hit := false;
    case RES_WAIT, RES_MISS:
      if o.l3.kind = LOOKUP_PORT then
        s.l4.valid := true;
        s.l4.port := o.l3.port;
        s.l4.line := o.l3.line;
        s.l4.hit := false;
      end;
    case RES_WRITE:
      s.tags[o.l3.way].valid := true;
      s.tags[o.l3.way].line := o.refill.line;
      s.tags[o.l3.way].bad := (ev = EV_INJECT);
      s.tags[o.l3.way].stale := o.refill.stale;
      s.data[o.l3.way] := o.refill.data;
      s.plru := other(o.l3.way);
      s.consume.valid := true;
      s.consume.slot := o.l3.slot;
      s.consume.skip := false;
      s.consume.line := o.refill.line;
      set_refill_idle();
      s.wake := true;
    case RES_CONSUME:
      s.consume.valid := true;
      s.consume.slot := o.l3.slot;
      s.consume.skip := false;
      s.consume.line := o.refill.line;
      set_refill_idle();
      s.wake := true;
    case RES_CLEAR:
      for w: Way do
        clear_tag(s.tags[w]);
        undefine s.data[w];
      end;
      s.walk_busy := false;
      set_refill_idle();
    end;
  end;

  -- L2: tag check and compare, ring, in-flight table, miss held in L3
  if o.l2.valid then
    s.l3.valid := true;
    s.l3.kind := o.l2.kind;
    switch o.l2.kind
    case LOOKUP_PORT, LOOKUP_PROBE:
      line := o.l2.line;
      s.l3.line := line;
      if o.l2.kind = LOOKUP_PORT then
        s.l3.port := o.l2.port;
      end;
      hit := false;
      for w: Way do
        if !hit & o.l2.tags[w].valid then
          if !o.l2.tags[w].bad & o.l2.tags[w].line = line then
            hit := true;
            hit_way := w;
          end;
        end;
      end;
      in_ring := false;
      for t: Slot do
        if !in_ring & visible(o, t) then
          if o.ring[t].line = line then
            in_ring := true;
            ring_slot := t;
          end;
        end;
      end;
      covered := o.flight[line].count > 0;
      if FAULT_NO_L3_COMPARE = 0 & o.l3.valid then
        if o.l3.result = RES_MISS & o.l3.line = line then
          covered := true;
        end;
      end;
      -- a demand miss cancels every speculative entry as it is recorded
      if o.l2.kind = LOOKUP_PORT then
        used := in_flight(o.flight) - speculative_in_flight(o.flight);
      else
        used := in_flight(o.flight);
      end;
      if FAULT_NO_FLIGHT_MARGIN = 1 then
        room := used < FLIGHT_ENTRIES & o.inv = INV_IDLE;
      else
        room := used + 2 <= FLIGHT_ENTRIES & o.inv = INV_IDLE;
      end;
      if hit then
        if o.l2.kind = LOOKUP_PORT then
          s.l3.result := RES_HIT;
          s.l3.way := hit_way;
        else
          clear_l3();
        end;
      elsif in_ring then
        if o.l2.kind = LOOKUP_PORT then
          s.l3.result := RES_SLOT;
          s.l3.slot := ring_slot;
        else
          clear_l3();
        end;
      elsif covered then
        if o.l2.kind = LOOKUP_PORT then
          s.l3.result := RES_WAIT;
        else
          clear_l3();
        end;
      elsif room then
        s.l3.result := RES_MISS;
      elsif o.l2.kind = LOOKUP_PORT then
        s.l3.result := RES_WAIT;
      else
        clear_l3();
      end;
    case INSTALL:
      -- the slot was checked while it was read and is not looked at again
      line := o.refill.line;
      s.l3.slot := o.refill.slot;
      found := false;
      for w: Way do
        if o.l2.tags[w].valid then
          if (!o.l2.tags[w].bad | FAULT_PRESENT_IGNORES_SYNDROME = 1)
             & o.l2.tags[w].line = line then
            found := true;
          end;
        end;
      end;
      if found then
        s.l3.result := RES_CONSUME;
      else
        victim := o.plru;
        hit := false;
        for w: Way do
          if !hit then
            if !o.l2.tags[w].valid then
              hit := true;
              victim := w;
            elsif o.l2.tags[w].bad & FAULT_VICTIM_IGNORES_SYNDROME = 0 then
              hit := true;
              victim := w;
            end;
          end;
        end;
        s.l3.result := RES_WRITE;
        s.l3.way := victim;
      end;
    case WALK:
      s.l3.result := RES_CLEAR;
    end;
  end;

  -- sequencer: record the miss from L3 and cancel
  record_miss := o.l3.valid & ev != EV_LINK_RESET & ev != EV_INVALIDATE
                 & o.inv = INV_IDLE;
  if record_miss then
    record_miss := o.l3.result = RES_MISS;
  end;
  cancel := false;
  if record_miss then
    line := o.l3.line;
    if s.flight[line].count = 0 then
      s.flight[line].demand := o.l3.kind = LOOKUP_PORT;
      s.flight[line].stale := false;
    end;
    s.flight[line].count := (s.flight[line].count = 0) ? 1 : 2;
    if o.l3.kind = LOOKUP_PORT then
      cancel := true;
      s.flight[line].demand := true;
    end;
  end;
  if cancel then
    cancel_speculative(removed);
    if removed then
      s.wake := true;
    end;
  end;

  -- install marks from the lookup seen in the cycle after its L3
  for t: Slot do
    if touched(o, t) then
      s.ring[t].installing := true;
    end;
  end;

  -- report taken: the slot leaves the ring and its mark clears
  s.taken := o.consume;
  if o.taken.valid then
    target := o.taken.slot;
    if o.ring[target].st = SLOT_VALID then
      assert !o.taken.skip & o.ring[target].line = o.taken.line
        "a consume report clears only the line it was for";
      leave_ring(target);
    end;
    s.ring[target].installing := false;
  end;

  -- marks with no install behind them age out
  if ev = EV_AGE_OUT then
    s.ring[x].installing := false;
  end;

  -- completion taken in: the flash wrote the slot at the head of the free list
  if ev = EV_COMPLETE then
    -- a cancelled speculative command never completes a slot
    if s.flight[x].count > 0 then
      target := o.free_list[0];
      for k: Slot do
        if k + 1 < o.free_count then
          s.free_list[k] := o.free_list[k + 1];
        end;
      end;
      s.free_count := o.free_count - 1;
      s.ring[target].rank := 0;
      for u: Slot do
        if s.ring[u].st = SLOT_VALID then
          s.ring[target].rank := s.ring[target].rank + 1;
        end;
      end;
      s.ring[target].st := SLOT_VALID;
      s.ring[target].line := x;
      s.ring[target].demand := s.flight[x].demand;
      s.ring[target].stale := s.flight[x].stale;
      if s.flight[x].count = 1 then
        clear_flight(s.flight[x]);
      else
        s.flight[x].count := 1;
      end;
      s.wake := true;
    end;
  end;

  -- ring drop: lines held and entries outnumber the slots, nothing about to free
  dropping := false;
  if ev != EV_COMPLETE & o.guard = 0
     & used_slots(o) + in_flight(o.flight) > SLOTS
     & !(exists t: Slot do freeable(o, t) end)
     & (FAULT_DROP_FOR_DEMAND_ONLY = 0 | demand_in_flight(o.flight)) then
    found := false;
    for t: Slot do
      if !found & speculative_slot(o, t) then
        if !(exists u: Slot do speculative_slot(o, u) & o.ring[u].rank < o.ring[t].rank end) then
          found := true;
          target := t;
        end;
      end;
    end;
    if found then
      dropping := true;
      if s.ring[target].st = SLOT_VALID then
        leave_ring(target);
      end;
      s.wake := true;
    end;
  end;

  -- invalidate: cancel, drain demand, drop slots, wait for installs, walk, wake
  inv_drop := false;
  switch o.inv
  case INV_IDLE:
    if ev = EV_INVALIDATE then
      s.inv := INV_DRAIN;
      cancel_speculative(removed);
      if removed then
        s.wake := true;
      end;
      for w: Way do
        if s.tags[w].valid then
          s.tags[w].stale := true;
        end;
      end;
      for t: Slot do
        if s.ring[t].st = SLOT_VALID then
          s.ring[t].stale := true;
        end;
      end;
      for y: Line do
        if s.flight[y].count > 0 then
          s.flight[y].stale := true;
        end;
      end;
      if refill_busy(s.refill) & !isundefined(s.refill.stale) then
        s.refill.stale := true;
      end;
    end;
  case INV_DRAIN:
    if !demand_in_flight(o.flight) | FAULT_WALK_BEFORE_DRAIN = 1 then
      for t: Slot do
        if s.ring[t].st = SLOT_VALID then
          leave_ring(t);
        end;
      end;
      inv_drop := true;
      dropping := true;
      s.inv := INV_HOLD;
      s.wake := true;
    end;
  case INV_HOLD:
    if !installs_marked(o) & o.guard = 0 then
      s.walk_busy := true;
      s.inv := INV_WALK;
    end;
  case INV_WALK:
    if !o.walk_busy then
      s.inv := INV_IDLE;
      s.wake := true;
    end;
  end;

  -- free the lowest freeable slot into the free list, one a cycle
  if (o.guard = 0 | FAULT_FREE_AT_ONCE = 1) & !inv_drop then
    found := false;
    for t: Slot do
      if !found & freeable(o, t) then
        found := true;
        s.ring[t].st := SLOT_FREE;
        s.free_list[s.free_count] := t;
        s.free_count := s.free_count + 1;
      end;
    end;
  end;

  -- a dropped slot stays caught by lookups for DROP_HOLD cycles more
  if dropping then
    s.guard := DROP_HOLD;
    for t: Slot do
      if o.ring[t].st = SLOT_VALID & s.ring[t].st != SLOT_VALID then
        s.ring[t].recent := true;
      end;
    end;
  elsif o.guard > 0 then
    s.guard := o.guard - 1;
  else
    for t: Slot do
      s.ring[t].recent := false;
    end;
  end;

  -- the walk clears the install requests
  if s.walk_busy then
    for t: Slot do
      s.pend[t] := false;
    end;
  end;

  -- flash link reset clears the ring, the free list and the in-flight table
  if ev = EV_LINK_RESET then
    reset_ring();
    for y: Line do
      clear_flight(s.flight[y]);
    end;
    s.wake := true;
  end;

  normalize();
end;

-- core reset released with arbitrary tags; the walk must run before any lookup

ruleset t0: Request; t1: Request do
  startstate "core reset released"
    undefine s;
    for w: Way do
      clear_tag(s.tags[w]);
    end;
    if t0 < LINES then
      s.tags[0].valid := true;
      s.tags[0].line := t0;
      s.tags[0].bad := false;
      s.tags[0].stale := false;
      s.data[0] := LINES;
    end;
    if t1 < LINES & t1 != t0 then
      s.tags[1].valid := true;
      s.tags[1].line := t1;
      s.tags[1].bad := false;
      s.tags[1].stale := false;
      s.data[1] := LINES;
    end;
    s.plru := 0;
    clear_l2();
    clear_l3();
    clear_l4();
    s.idle := 0;
    s.rr := 0;
    for q: Port do
      set_port_idle(q);
    end;
    set_refill_idle();
    for t: Slot do
      s.pend[t] := false;
    end;
    clear_report(s.consume);
    clear_report(s.taken);
    s.walk_busy := true;
    for y: Line do
      clear_flight(s.flight[y]);
    end;
    reset_ring();
    s.inv := INV_IDLE;
    s.wake := false;
  end;
end;

-- every core cycle, with the environment's choices for that cycle

ruleset r0: Request; r1: Request; ev: Event; x: Line do
  rule "cycle"
    (r0 = LINES | s.port[0].st = PORT_IDLE)
    & (r1 = LINES | s.port[1].st = PORT_IDLE)
    & ((ev = EV_PROBE | ev = EV_COMPLETE | ev = EV_AGE_OUT) | x = 0)
    & (ev != EV_PROBE | (PROBES = 1 & s.inv = INV_IDLE))
    & (ev != EV_COMPLETE | completable(x))
    & (ev != EV_INVALIDATE | s.inv = INV_IDLE)
    & (ev != EV_LINK_RESET | (LINK_RESETS = 1 & link_quiet(s)))
    & (ev != EV_INJECT | (TAG_ERRORS = 1 & s.l3.valid
                          & s.l3.result = RES_WRITE))
    & (ev != EV_AGE_OUT | (x < SLOTS & ((AGE_OUTS = 1 & may_age_out(s, x))
                                        | (AGE_OUTS = 2 & s.ring[x].installing))))

  ==>
  begin
    cycle(r0, r1, ev, x);
  end;
end;

-- from any state, stop all new traffic, age out marks with no install behind
-- them and let the flash return each line as soon as a slot is free; every
-- waiting port must then be served in time

procedure drain();
var
  saved: State;
  steps: 0..DRAIN_LIMIT;
  found: boolean;
  ev: Event;
  line: Line;
begin
  saved := s;
  steps := 0;
  while (exists q: Port do s.port[q].st != PORT_IDLE end) & steps < DRAIN_LIMIT do
    found := false;
    ev := EV_NONE;
    line := 0;
    for t: Slot do
      if !found & may_age_out(s, t) then
        found := true;
        ev := EV_AGE_OUT;
        line := t;
      end;
    end;
    for y: Line do
      if !found & completable(y) then
        found := true;
        ev := EV_COMPLETE;
        line := y;
      end;
    end;
    cycle(LINES, LINES, ev, line);
    steps := steps + 1;
  end;
  assert s.port[0].st = PORT_IDLE "port 0 is served once traffic stops";
  assert s.port[1].st = PORT_IDLE "port 1 is served once traffic stops";
  s := saved;
end;

-- a lookup in the pipeline always reaches L4, so only waiting ports need a drain
rule "traffic stops"
  exists q: Port do s.port[q].st = PORT_REQUEST | s.port[q].st = PORT_SLEEP end
==>
begin
  drain();
end;

-- properties

invariant "a line is never in two ways"
  !(s.tags[0].valid & s.tags[1].valid & s.tags[0].line = s.tags[1].line);

invariant "a covered line is never fetched again"
  forall y: Line do
    s.flight[y].count
    + ring_holds(y)
    + (installing_line(y) ? 1 : 0)
    + (s.l3.valid & s.l3.result = RES_MISS & s.l3.line = y ? 1 : 0) <= 1
  end;

invariant "a hit returns the data of its own line"
  s.l4.valid & s.l4.hit -> s.l4.data = s.l4.line;

invariant "no lookup reads a tag word older than a completed write"
  s.l2.valid -> forall w: Way do
    s.l2.tags[w].valid = s.tags[w].valid
    & (s.tags[w].valid -> (s.l2.tags[w].line = s.tags[w].line
                           & s.l2.tags[w].bad = s.tags[w].bad))
  end;

invariant "the in-flight table never overflows"
  in_flight(s.flight) <= FLIGHT_ENTRIES;

invariant "an invalidate leaves no older line behind"
  s.inv = INV_IDLE -> (forall w: Way do s.tags[w].valid -> !s.tags[w].stale end)
    & (forall t: Slot do s.ring[t].st = SLOT_VALID -> !s.ring[t].stale end)
    & (forall y: Line do s.flight[y].count > 0 -> !s.flight[y].stale end);

invariant "the free list holds every free slot once"
  s.free_count = SLOTS - used_slots(s)
  & forall k: Slot do
      k < s.free_count -> (s.ring[s.free_list[k]].st = SLOT_FREE
                           & forall j: Slot do
                               j < k -> s.free_list[j] != s.free_list[k]
                             end)
    end;
