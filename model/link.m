const
  RING_SLOTS: 3;
  POINTER_RANGE: 6;        -- twice the ring, so that full and empty differ
  FLIGHT_ENTRIES: 2;
  FIFO_DEPTH: 2;
  LINE_COUNT: 2;
  EPOCH_COUNT: 3;
  RESETS: 0;
  INVALIDATES: 0;

  -- fault switches, all 0 in the checked model
  FAULT_ABORT_DEMAND: 0;      -- the abort also ends a running demand burst
  FAULT_CANCEL_DEMAND: 0;     -- a cancel also removes demand entries
  FAULT_HOLD_AFTER_WRAP: 0;   -- chip select may stay low after a WRAP command
  FAULT_KEEP_LATE_SLOT: 0;    -- a cancelled speculative slot that completes late is kept
  FAULT_KEEP_SLOTS: 0;        -- invalidate does not drop completed slots
  FAULT_NO_HANDSHAKE: 0;      -- flash reset clears its pointers without the handshake
  FAULT_DROP_DEMAND_ONLY: 0;  -- ring drop only while a demand entry is in flight
  FAULT_NO_READY_WAKE: 0;     -- no wake when the link comes up after a reset
  FAULT_PROBE_LAST_ENTRY: 0;  -- probes may fill the in-flight table
  FAULT_PROBE_BEFORE_ACK: 0;  -- a probe may be recorded before the epoch is acknowledged
  FAULT_NO_CLOCK_STOP: 0;     -- data beats are clocked with the ring full

type
  Line: 0..LINE_COUNT-1;
  Epoch: 0..EPOCH_COUNT-1;
  Lead: 0..EPOCH_COUNT;
  Tag: 0..FLIGHT_ENTRIES-1;
  Slot: 0..RING_SLOTS-1;
  Pointer: 0..POINTER_RANGE-1;
  Occupancy: 0..POINTER_RANGE-1;
  FifoCount: 0..FIFO_DEPTH;
  Port: scalarset(2);

  Command: record
    tag: Tag;
    line: Line;
    demand: boolean;
    epoch: Epoch;
    stale: boolean;
  end;

  Entry: record
    valid: boolean;
    line: Line;
    demand: boolean;
    epoch: Epoch;
    issued: boolean;
    waited: boolean;
  end;

  SlotState: enum { SLOT_FREE, SLOT_COMPLETE, SLOT_INSTALLING, SLOT_CONSUMED, SLOT_DROPPED };

  RingSlot: record
    state: SlotState;
    line: Line;
    demand: boolean;
  end;

  SlotTag: record
    line: Line;
    tag: Tag;
    epoch: Epoch;
    demand: boolean;
  end;

  LineData: record
    line: Line;
    stale: boolean;
  end;

  PortState: enum { PORT_IDLE, PORT_WAIT, PORT_REPLAY };

  PortRecord: record
    state: PortState;
    line: Line;
  end;

  EngineState: enum { ENGINE_IDLE, ENGINE_DATA };

  Engine: record
    state: EngineState;
    command: Command;
    started: boolean;        -- some beats of the line are written
    device_line: Line;       -- line the flash device returns next
  end;

  Invalidate: enum { INVALIDATE_IDLE, INVALIDATE_DRAIN, INVALIDATE_WALK };

  LinkState: enum { LINK_UP, LINK_WAIT_ACK, LINK_DOWN };
  Message: enum { MESSAGE_NONE, MESSAGE_RESET_REQUEST, MESSAGE_RESET_ACK, MESSAGE_READY };

var
  -- core side
  entry: array [Tag] of Entry;
  epoch: Epoch;
  ack_seen: Epoch;
  ring: array [Slot] of RingSlot;
  free_pointer: Pointer;
  completion_seen: Pointer;
  invalidate: Invalidate;
  core_link: LinkState;
  port: array [Port] of PortRecord;

  -- command fifo, core to flash, in order
  fifo: array [0..FIFO_DEPTH-1] of Command;
  fifo_count: FifoCount;

  -- flash side
  engine: Engine;
  flash_epoch: Epoch;
  ack: Epoch;
  completion_pointer: Pointer;
  free_seen: Pointer;
  slot_tag: array [Slot] of SlotTag;
  macro: array [Slot] of LineData;
  flash_link: LinkState;

  -- reset handshake
  to_flash: Message;
  to_core: Message;

  -- environment budgets
  resets_left: 0..RESETS;
  invalidates_left: 0..INVALIDATES;

  -- epoch increments not yet seen by the flash side, and not yet acknowledged to the core
  flash_lead: Lead;
  ack_lead: Lead;

-- pointer arithmetic

function distance(ahead: Pointer; behind: Pointer): Occupancy;
begin
  return (ahead + POINTER_RANGE - behind) % POINTER_RANGE;
end;

function next_pointer(value: Pointer): Pointer;
begin
  return (value + 1) % POINTER_RANGE;
end;

function slot_of(value: Pointer): Slot;
begin
  return value % RING_SLOTS;
end;

function next_line_exists(value: Line): boolean;
begin
  return value + 1 < LINE_COUNT;
end;

-- The flash side's free pointer is kept at 0 and the ring turns under it instead.
-- Only distances between pointers matter, so this removes rotations of one state.
function previous_pointer(value: Pointer): Pointer;
begin
  return (value + POINTER_RANGE - 1) % POINTER_RANGE;
end;

procedure rotate_ring();
var first_ring: RingSlot; first_tag: SlotTag; first_macro: LineData;
begin
  first_ring := ring[0];
  first_tag := slot_tag[0];
  first_macro := macro[0];
  for s: 0..RING_SLOTS-2 do
    ring[s] := ring[s + 1];
    slot_tag[s] := slot_tag[s + 1];
    macro[s] := macro[s + 1];
  end;
  ring[RING_SLOTS - 1] := first_ring;
  slot_tag[RING_SLOTS - 1] := first_tag;
  macro[RING_SLOTS - 1] := first_macro;
  free_pointer := previous_pointer(free_pointer);
  completion_seen := previous_pointer(completion_seen);
  completion_pointer := previous_pointer(completion_pointer);
end;

-- core side functions

procedure wake();
begin
  for p: Port do
    if port[p].state = PORT_WAIT then
      port[p].state := PORT_REPLAY;
    end;
  end;
end;

procedure clear_entry(t: Tag);
begin
  undefine entry[t];
  entry[t].valid := false;
end;

procedure clear_slot(s: Slot);
begin
  undefine ring[s];
  ring[s].state := SLOT_FREE;
end;

function free_entries(): 0..FLIGHT_ENTRIES;
var count: 0..FLIGHT_ENTRIES;
begin
  count := 0;
  for t: Tag do
    if !entry[t].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_ring(l: Line): boolean;
begin
  return exists s: Slot do
    (ring[s].state = SLOT_COMPLETE | ring[s].state = SLOT_INSTALLING) & ring[s].line = l
  end;
end;

function in_flight(l: Line): boolean;
begin
  return exists t: Tag do entry[t].valid & entry[t].line = l end;
end;

function miss_room(): boolean;
begin
  return core_link = LINK_UP & invalidate = INVALIDATE_IDLE & free_entries() >= 1;
end;

function previous_epoch(value: Epoch): Epoch;
begin
  return (value + EPOCH_COUNT - 1) % EPOCH_COUNT;
end;

-- The core epoch is kept at 0 and every other copy moves back instead. Epochs are
-- only compared for equality, so this removes rotations of one state.
procedure advance_epoch();
begin
  for t: Tag do
    if entry[t].valid then entry[t].epoch := previous_epoch(entry[t].epoch); end;
  end;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count then fifo[i].epoch := previous_epoch(fifo[i].epoch); end;
  end;
  if engine.state = ENGINE_DATA then
    engine.command.epoch := previous_epoch(engine.command.epoch);
  end;
  for s: Slot do
    if !isundefined(slot_tag[s].epoch) then
      slot_tag[s].epoch := previous_epoch(slot_tag[s].epoch);
    end;
  end;
  ack_seen := previous_epoch(ack_seen);
  flash_epoch := previous_epoch(flash_epoch);
  ack := previous_epoch(ack);
end;

-- a cancel removes speculative work only; the epoch moves when some is left
procedure cancel(always: boolean);
var found: boolean;
begin
  found := false;
  for t: Tag do
    if entry[t].valid & (!entry[t].demand | FAULT_CANCEL_DEMAND = 1) then
      found := true;
      clear_entry(t);
    end;
  end;
  if found | always then
    advance_epoch();
    if flash_lead < EPOCH_COUNT then flash_lead := flash_lead + 1; end;
    if ack_lead < EPOCH_COUNT then ack_lead := ack_lead + 1; end;
    wake();
  end;
end;

procedure record_miss(l: Line; demand: boolean);
var placed: boolean;
begin
  placed := false;
  for t: Tag do
    if !placed & !entry[t].valid then
      placed := true;
      entry[t].valid := true;
      entry[t].line := l;
      entry[t].demand := demand;
      entry[t].epoch := epoch;
      entry[t].issued := false;
      entry[t].waited := false;
    end;
  end;
  assert placed "miss recorded without a free entry";
end;

procedure clear_core_link_state();
begin
  for t: Tag do clear_entry(t); end;
  for s: Slot do clear_slot(s); end;
end;

-- a port lookup: slot, covered or miss
procedure lookup(p: Port);
var l: Line;
begin
  l := port[p].line;

  if in_ring(l) then
    for s: Slot do
      if ring[s].state = SLOT_COMPLETE & ring[s].line = l then
        ring[s].state := SLOT_INSTALLING;
      end;
    end;
    port[p].state := PORT_WAIT;

  elsif in_flight(l) then
    for t: Tag do
      if entry[t].valid & entry[t].line = l & !entry[t].demand then
        entry[t].waited := true;
      end;
    end;
    port[p].state := PORT_WAIT;

  else
    if miss_room() then
      cancel(false);
      record_miss(l, true);
    end;
    port[p].state := PORT_WAIT;
  end;
end;

-- flash side functions

procedure fifo_pop();
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < FIFO_DEPTH then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

procedure clear_fifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

procedure stop_engine();
begin
  undefine engine;
  engine.state := ENGINE_IDLE;
end;

procedure start_command(c: Command);
begin
  engine.state := ENGINE_DATA;
  engine.command := c;
  engine.started := false;
  engine.device_line := c.line;
end;

procedure clear_flash_crossing();
begin
  completion_pointer := 0;
  free_seen := 0;
  flash_epoch := 0;
  ack := 0;
  undefine slot_tag;
  undefine macro;
  clear_fifo();
end;

procedure clear_core_crossing();
begin
  free_pointer := 0;
  completion_seen := 0;
  epoch := 0;
  ack_seen := 0;
  flash_lead := 0;
  ack_lead := 0;
end;

-- a command is backed while it is queued, in the fifo, running or completed unseen
function backed(t: Tag): boolean;
begin
  if !entry[t].issued then
    return true;
  end;
  if exists i: 0..FIFO_DEPTH-1 do
       i < fifo_count & fifo[i].tag = t & fifo[i].demand = entry[t].demand
     end then
    return true;
  end;
  if engine.state = ENGINE_DATA then
    if engine.command.tag = t & engine.command.demand = entry[t].demand then
      return true;
    end;
  end;
  for k: Occupancy do
    if k < distance(completion_pointer, completion_seen) then
      if slot_tag[slot_of((completion_seen + k) % POINTER_RANGE)].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function links_settled(): boolean;
begin
  return core_link = LINK_UP & flash_link = LINK_UP
       & to_flash = MESSAGE_NONE & to_core = MESSAGE_NONE;
end;

startstate
begin
  for t: Tag do clear_entry(t); end;
  for s: Slot do clear_slot(s); end;
  for p: Port do
    undefine port[p];
    port[p].state := PORT_IDLE;
  end;
  invalidate := INVALIDATE_IDLE;
  core_link := LINK_UP;
  flash_link := LINK_UP;
  to_flash := MESSAGE_NONE;
  to_core := MESSAGE_NONE;
  clear_core_crossing();
  clear_flash_crossing();
  stop_engine();
  resets_left := RESETS;
  invalidates_left := INVALIDATES;
end;

-- ports

ruleset p: Port; l: Line do
  rule "port request"
    port[p].state = PORT_IDLE
  ==>
  begin
    port[p].line := l;
    lookup(p);
  end;
end;

ruleset p: Port do
  rule "port replay"
    port[p].state = PORT_REPLAY
  ==>
  begin
    lookup(p);
  end;
end;

-- trackers and cache

ruleset l: Line do
  rule "tracker probe"
    core_link = LINK_UP & invalidate = INVALIDATE_IDLE
    & (ack_seen = epoch | FAULT_PROBE_BEFORE_ACK = 1)
    & (free_entries() >= 2
       | (free_entries() = 1
          & (FAULT_PROBE_LAST_ENTRY = 1
             | exists t: Tag do entry[t].valid & entry[t].demand end)))
    & !in_ring(l) & !in_flight(l)
  ==>
  begin
    record_miss(l, false);
  end;
end;

-- sequencer

ruleset t: Tag do
  rule "sequencer issue"
    core_link = LINK_UP & entry[t].valid & !entry[t].issued & fifo_count < FIFO_DEPTH
    & (entry[t].demand
       | (ack_seen = epoch
          & !exists u: Tag do entry[u].valid & entry[u].demand & !entry[u].issued end))
  ==>
  begin
    entry[t].issued := true;
    fifo[fifo_count].tag := t;
    fifo[fifo_count].line := entry[t].line;
    fifo[fifo_count].demand := entry[t].demand;
    fifo[fifo_count].epoch := entry[t].epoch;
    fifo[fifo_count].stale := false;
    fifo_count := fifo_count + 1;
  end;
end;

-- completed slot arrives behind the completion pointer
rule "core completion"
  core_link = LINK_UP & completion_seen != completion_pointer
==>
var s: Slot; t: Tag; tag_record: SlotTag;
begin
  if distance(completion_pointer, completion_seen) > RING_SLOTS then
    error "completion pointer jumped";
  end;
  s := slot_of(completion_seen);
  assert ring[s].state = SLOT_FREE "completion into a slot the core still holds";
  tag_record := slot_tag[s];
  completion_seen := next_pointer(completion_seen);
  t := tag_record.tag;

  if !tag_record.demand & tag_record.epoch != epoch & FAULT_KEEP_LATE_SLOT = 0 then
    ring[s].state := SLOT_DROPPED;
  else
    ring[s].state := SLOT_COMPLETE;
    ring[s].line := tag_record.line;
    ring[s].demand := tag_record.demand;
    if !entry[t].valid then
      error "completed slot matches no in-flight entry";
    end;
    if entry[t].line != tag_record.line | entry[t].demand != tag_record.demand
       | entry[t].epoch != tag_record.epoch then
      error "completed slot matches no in-flight entry";
    end;
    clear_entry(t);
  end;
  wake();
end;

rule "ring drop"
  distance(completion_seen, free_pointer) = RING_SLOTS
  & exists t: Tag do
      entry[t].valid & (entry[t].demand | (entry[t].waited & FAULT_DROP_DEMAND_ONLY = 0))
    end
  & exists s: Slot do
      ring[s].state = SLOT_COMPLETE & !ring[s].demand
    end
==>
var done: boolean; s: Slot;
begin
  done := false;
  for k: 0..RING_SLOTS-1 do
    s := slot_of((free_pointer + k) % POINTER_RANGE);
    if !done & ring[s].state = SLOT_COMPLETE & !ring[s].demand then
      done := true;
      ring[s].state := SLOT_DROPPED;
    end;
  end;
  wake();
end;

rule "free pointer advance"
  free_pointer != completion_seen
  & (ring[slot_of(free_pointer)].state = SLOT_CONSUMED
     | ring[slot_of(free_pointer)].state = SLOT_DROPPED)
==>
begin
  clear_slot(slot_of(free_pointer));
  free_pointer := next_pointer(free_pointer);
end;

-- refill unit install of a ring slot
ruleset s: Slot do
  rule "install"
    ring[s].state = SLOT_INSTALLING
  ==>
  begin
    if engine.state = ENGINE_DATA then
      if engine.started & slot_of(completion_pointer) = s then
        error "install reads a slot that the flash side is writing";
      end;
    end;
    if isundefined(macro[s].line) then
      error "install reads a slot that holds no line";
    end;
    for p: Port do
      if port[p].state != PORT_IDLE then
        if port[p].line = ring[s].line then
          if macro[s].line != port[p].line then
            error "a port was served a different line";
          end;
          if macro[s].stale & invalidate = INVALIDATE_IDLE then
            error "a stale line was served after an invalidate";
          end;
          undefine port[p];
          port[p].state := PORT_IDLE;
        end;
      end;
    end;
    ring[s].state := SLOT_CONSUMED;
    wake();
  end;
end;

rule "core samples ack"
  core_link = LINK_UP & ack_seen != ack
==>
begin
  ack_seen := ack;
  ack_lead := flash_lead;
end;

-- invalidate

rule "invalidate request"
  invalidates_left > 0 & invalidate = INVALIDATE_IDLE & core_link = LINK_UP
==>
begin
  invalidates_left := invalidates_left - 1;

  -- the flash contents change here, so every line read so far, even in part, is stale
  if engine.state = ENGINE_DATA then engine.command.stale := true; end;
  for s: Slot do
    if !isundefined(macro[s].line) then macro[s].stale := true; end;
  end;

  cancel(true);
  invalidate := INVALIDATE_DRAIN;
end;

rule "invalidate drained"
  invalidate = INVALIDATE_DRAIN & ack_seen = epoch
  & !exists t: Tag do entry[t].valid & entry[t].demand end
==>
begin
  if FAULT_KEEP_SLOTS = 0 then
    for s: Slot do
      if ring[s].state = SLOT_COMPLETE then
        ring[s].state := SLOT_DROPPED;
      end;
    end;
  end;
  invalidate := INVALIDATE_WALK;
end;

-- the walk runs in the refill unit after any install that has started
rule "invalidate walk"
  invalidate = INVALIDATE_WALK
  & !exists s: Slot do ring[s].state = SLOT_INSTALLING end
==>
begin
  invalidate := INVALIDATE_IDLE;
  wake();
end;

-- flash engine

rule "flash samples epoch"
  flash_link = LINK_UP & flash_epoch != epoch
==>
begin
  flash_epoch := epoch;
  flash_lead := 0;
  if engine.state = ENGINE_DATA then
    if engine.command.epoch != flash_epoch
       & (!engine.command.demand | FAULT_ABORT_DEMAND = 1) then
      stop_engine();
    end;
  end;
  ack := flash_epoch;
end;

rule "flash samples free pointer"
  flash_link = LINK_UP & free_seen != free_pointer
==>
begin
  if distance(free_pointer, free_seen) > RING_SLOTS then
    error "free pointer jumped";
  end;
  undefine slot_tag[slot_of(free_seen)];
  undefine macro[slot_of(free_seen)];
  rotate_ring();
end;

rule "flash pops command"
  flash_link = LINK_UP & engine.state = ENGINE_IDLE & fifo_count > 0
==>
var c: Command;
begin
  c := fifo[0];
  fifo_pop();
  if c.demand | c.epoch = flash_epoch then
    start_command(c);
  end;
end;

-- a data beat is clocked only with a slot reserved for the line
rule "flash data beats"
  flash_link = LINK_UP & engine.state = ENGINE_DATA & !engine.started
  & (distance(completion_pointer, free_seen) < RING_SLOTS | FAULT_NO_CLOCK_STOP = 1)
==>
var s: Slot;
begin
  s := slot_of(completion_pointer);
  if ring[s].state != SLOT_FREE then
    error "flash side writes a slot that the core holds";
  end;
  engine.started := true;
  undefine macro[s];
end;

rule "flash line complete"
  flash_link = LINK_UP & engine.state = ENGINE_DATA & engine.started
==>
var s: Slot; c: Command; hold: boolean; device_next: Line;
begin
  s := slot_of(completion_pointer);
  c := engine.command;
  if ring[s].state != SLOT_FREE then
    error "flash side writes a slot that the core holds";
  end;
  macro[s].line := engine.device_line;
  macro[s].stale := c.stale;
  slot_tag[s].line := c.line;
  slot_tag[s].tag := c.tag;
  slot_tag[s].epoch := c.epoch;
  slot_tag[s].demand := c.demand;
  if distance(completion_pointer, free_seen) >= RING_SLOTS then
    error "completion pointer passes the free pointer";
  end;
  completion_pointer := next_pointer(completion_pointer);

  -- chip select stays low only between continuous reads of adjacent lines
  hold := false;
  if fifo_count > 0 & next_line_exists(c.line) then
    if !fifo[0].demand & fifo[0].line = c.line + 1 & fifo[0].epoch = c.epoch
       & (!c.demand | FAULT_HOLD_AFTER_WRAP = 1) then
      hold := true;
    end;
  end;

  if hold then
    -- the device keeps its own address: a wrapped read starts the same line again
    if c.demand then
      device_next := engine.device_line;
    else
      device_next := engine.device_line + 1;
    end;
    start_command(fifo[0]);
    engine.device_line := device_next;
    fifo_pop();
  else
    stop_engine();
  end;
end;

-- resets and the handshake

rule "core reset"
  resets_left > 0 & links_settled()
==>
begin
  resets_left := resets_left - 1;
  for p: Port do
    undefine port[p];
    port[p].state := PORT_IDLE;
  end;
  clear_core_link_state();
  invalidate := INVALIDATE_IDLE;
  core_link := LINK_WAIT_ACK;
  to_flash := MESSAGE_RESET_REQUEST;
end;

rule "flash reset"
  resets_left > 0 & links_settled()
==>
begin
  resets_left := resets_left - 1;
  stop_engine();
  if FAULT_NO_HANDSHAKE = 1 then
    clear_flash_crossing();
  else
    flash_link := LINK_WAIT_ACK;
    to_core := MESSAGE_RESET_REQUEST;
  end;
end;

rule "flash receives"
  to_flash != MESSAGE_NONE
==>
begin
  switch to_flash
  case MESSAGE_RESET_REQUEST:
    if flash_link != LINK_UP then error "reset request in an unexpected state"; end;
    stop_engine();
    clear_flash_crossing();
    flash_link := LINK_DOWN;
    to_core := MESSAGE_RESET_ACK;
  case MESSAGE_RESET_ACK:
    if flash_link != LINK_WAIT_ACK then error "reset ack in an unexpected state"; end;
    clear_flash_crossing();
    flash_link := LINK_UP;
    to_core := MESSAGE_READY;
  case MESSAGE_READY:
    if flash_link != LINK_DOWN then error "ready in an unexpected state"; end;
    flash_link := LINK_UP;
  end;
  to_flash := MESSAGE_NONE;
end;

rule "core receives"
  to_core != MESSAGE_NONE
  & !exists s: Slot do ring[s].state = SLOT_INSTALLING end
==>
begin
  switch to_core
  case MESSAGE_RESET_REQUEST:
    if core_link != LINK_UP then error "reset request in an unexpected state"; end;
    clear_core_link_state();
    clear_fifo();
    clear_core_crossing();
    wake();
    core_link := LINK_DOWN;
    to_flash := MESSAGE_RESET_ACK;
  case MESSAGE_RESET_ACK:
    if core_link != LINK_WAIT_ACK then error "reset ack in an unexpected state"; end;
    clear_core_crossing();
    core_link := LINK_UP;
    if FAULT_NO_READY_WAKE = 0 then wake(); end;
    to_flash := MESSAGE_READY;
  case MESSAGE_READY:
    if core_link != LINK_DOWN then error "ready in an unexpected state"; end;
    core_link := LINK_UP;
    if FAULT_NO_READY_WAKE = 0 then wake(); end;
  end;
  to_core := MESSAGE_NONE;
end;

-- ownership

invariant "core ring state matches its pointers"
  forall k: Occupancy do
    k >= RING_SLOTS | k < distance(completion_seen, free_pointer)
    | ring[slot_of((free_pointer + k) % POINTER_RANGE)].state = SLOT_FREE
  end;

invariant "a slot is written only while free"
  engine.state = ENGINE_DATA & engine.started
  -> ring[slot_of(completion_pointer)].state = SLOT_FREE;

-- order

invariant "completion pointer within the ring"
  distance(completion_seen, free_pointer) <= RING_SLOTS
  & distance(completion_pointer, free_seen) <= RING_SLOTS;

invariant "completion pointer never passes the free pointer"
  links_settled() -> distance(completion_pointer, free_pointer) <= RING_SLOTS;

invariant "epoch never laps the flash side"
  flash_lead < EPOCH_COUNT & ack_lead < EPOCH_COUNT;

-- data

invariant "a line is held once"
  forall l: Line do
    (exists s: Slot do
         (ring[s].state = SLOT_COMPLETE | ring[s].state = SLOT_INSTALLING) & ring[s].line = l
       end ? 1 : 0)
    + (in_flight(l) ? 1 : 0) <= 1
  end;

invariant "no stale line after an invalidate"
  invalidate = INVALIDATE_IDLE
  -> forall s: Slot do
       (ring[s].state = SLOT_COMPLETE | ring[s].state = SLOT_INSTALLING)
       -> !macro[s].stale
     end;

-- demand work

invariant "every demand entry is backed by its command"
  links_settled()
  -> forall t: Tag do
       (entry[t].valid & entry[t].demand) -> backed(t)
     end;

-- deadlock

liveness "port served"
  forall p: Port do port[p].state = PORT_IDLE end;
