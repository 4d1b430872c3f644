const
  RING_SLOTS: 2;
  POINTER_RANGE: 4;        -- twice the ring, so that full and empty differ
  FLIGHT_ENTRIES: 2;
  FIFO_DEPTH: 2;
  LINE_COUNT: 3;           -- one more than the ring, or the ring drop never fires
  EPOCH_COUNT: 3;
  RESETS: 0;
  INVALIDATES: 0;
  TRAFFIC_STOPS: 1;

  -- fault switches, all 0 in the checked model
  FAULT_ABORT_DEMAND: 0;         -- the abort also ends a running demand burst
  FAULT_CANCEL_DEMAND: 0;        -- a cancel also removes demand entries
  FAULT_HOLD_AFTER_WRAP: 0;      -- chip select may stay low after a WRAP command
  FAULT_KEEP_LATE_SLOT: 0;       -- a cancelled speculative slot that completes late is kept
  FAULT_KEEP_SLOTS: 0;           -- invalidate does not drop completed slots
  FAULT_NO_HANDSHAKE: 0;         -- flash reset clears its pointers without the handshake
  FAULT_DROP_DEMAND_ONLY: 0;     -- ring drop only while a demand entry is in flight
  FAULT_DROP_WAITS_FOR_PORT: 0;  -- ring drop only while a demand line or a waited line is in flight
  FAULT_NO_READY_WAKE: 0;        -- no wake when the link comes up after a reset
  FAULT_PROBE_LAST_ENTRY: 0;     -- probes may fill the in-flight table
  FAULT_PROBE_BEFORE_ACK: 0;     -- a probe may be recorded before the epoch is acknowledged
  FAULT_NO_CLOCK_STOP: 0;        -- data beats are clocked with the ring full
  FAULT_EARLY_FREE_COUNT: 0;     -- the free count moves one step before its list entry is written
  FAULT_NO_DROP_HOLD: 0;         -- a dropped slot may be freed inside the drop hold
  FAULT_FREE_INSTALLING: 0;      -- a slot may be freed while an install still reads it

type
  Line: 0..LINE_COUNT-1;
  Epoch: 0..EPOCH_COUNT-1;
  Lead: 0..EPOCH_COUNT;
  Tag: 0..FLIGHT_ENTRIES-1;
  Slot: scalarset(RING_SLOTS);
  Position: 0..RING_SLOTS-1;
  Rank: 0..RING_SLOTS-1;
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
  end;

  SlotState: enum { SLOT_FREE, SLOT_COMPLETE, SLOT_CONSUMED, SLOT_DROPPED };

  -- installing is the install mark, and recent marks a slot dropped inside the drop hold
  RingSlot: record
    state: SlotState;
    line: Line;
    demand: boolean;
    rank: Rank;              -- landing order among complete slots, 0 first
    installing: boolean;
    recent: boolean;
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
  drop_hold: boolean;
  free_count: Pointer;
  completion_seen: Pointer;
  invalidate: Invalidate;
  core_link: LinkState;
  port: array [Port] of PortRecord;

  -- free list, written by the core and read by the flash side, entry k for line k
  free_list: array [Position] of Slot;
  list_write: boolean;     -- entry write behind the free count, fault only
  list_slot: Slot;

  -- command fifo, core to flash, in order
  fifo: array [0..FIFO_DEPTH-1] of Command;
  fifo_count: FifoCount;

  -- flash side
  engine: Engine;
  flash_epoch: Epoch;
  ack: Epoch;
  completion_pointer: Pointer;
  free_seen: Pointer;
  slot_tag: array [Position] of SlotTag;
  macro: array [Slot] of LineData;
  flash_link: LinkState;

  -- reset handshake
  to_flash: Message;
  to_core: Message;

  -- environment
  resets_left: 0..RESETS;
  invalidates_left: 0..INVALIDATES;
  traffic: boolean;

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

function position_of(value: Pointer): Position;
begin
  return value % RING_SLOTS;
end;

function next_line_exists(value: Line): boolean;
begin
  return value + 1 < LINE_COUNT;
end;

-- The flash side's free count is kept at 0 and the list turns under it instead.
-- Only distances between counts matter, so this removes rotations of one state.
function previous_pointer(value: Pointer): Pointer;
begin
  return (value + POINTER_RANGE - 1) % POINTER_RANGE;
end;

procedure rotate_list();
var first_slot: Slot; first_tag: SlotTag;
begin
  first_slot := free_list[0];
  first_tag := slot_tag[0];
  for q: 0..RING_SLOTS-2 do
    free_list[q] := free_list[q + 1];
    slot_tag[q] := slot_tag[q + 1];
  end;
  free_list[RING_SLOTS - 1] := first_slot;
  slot_tag[RING_SLOTS - 1] := first_tag;
  free_count := previous_pointer(free_count);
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
  ring[s].installing := false;
  ring[s].recent := false;
end;

procedure fill_free_list();
var q: Position;
begin
  q := 0;
  for s: Slot do
    free_list[q] := s;
    if q < RING_SLOTS - 1 then q := q + 1; end;
  end;
  list_write := false;
  undefine list_slot;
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

function complete_slots(): 0..RING_SLOTS;
var count: 0..RING_SLOTS;
begin
  count := 0;
  for s: Slot do
    if ring[s].state = SLOT_COMPLETE then
      count := count + 1;
    end;
  end;
  return count;
end;

function held_slots(): 0..RING_SLOTS;
var count: 0..RING_SLOTS;
begin
  count := 0;
  for s: Slot do
    if ring[s].state != SLOT_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_ring(l: Line): boolean;
begin
  return exists s: Slot do ring[s].state = SLOT_COMPLETE & ring[s].line = l end;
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
  for q: Position do
    if !isundefined(slot_tag[q].epoch) then
      slot_tag[q].epoch := previous_epoch(slot_tag[q].epoch);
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
    end;
  end;
  assert placed "miss recorded without a free entry";
end;

-- a complete slot lands behind every other complete slot and leaves the order here
procedure land(s: Slot);
begin
  ring[s].rank := complete_slots();
  ring[s].state := SLOT_COMPLETE;
end;

procedure leave(s: Slot; state: SlotState);
var r: Rank;
begin
  r := ring[s].rank;
  ring[s].state := state;
  undefine ring[s].rank;
  undefine ring[s].demand;
  for u: Slot do
    if ring[u].state = SLOT_COMPLETE then
      if ring[u].rank > r then ring[u].rank := ring[u].rank - 1; end;
    end;
  end;
end;

function freeable(s: Slot): boolean;
begin
  return (ring[s].state = SLOT_CONSUMED | ring[s].state = SLOT_DROPPED)
       & (!ring[s].installing | FAULT_FREE_INSTALLING = 1);
end;

function droppable(s: Slot): boolean;
begin
  return ring[s].state = SLOT_COMPLETE & !ring[s].demand & !ring[s].installing;
end;

procedure clear_core_link_state();
begin
  for t: Tag do clear_entry(t); end;
  for s: Slot do clear_slot(s); end;
  drop_hold := false;
end;

-- a port lookup: slot, covered or miss
procedure lookup(p: Port);
var l: Line;
begin
  l := port[p].line;

  if in_ring(l) then
    for s: Slot do
      if ring[s].state = SLOT_COMPLETE & ring[s].line = l then
        ring[s].installing := true;
      end;
    end;
    port[p].state := PORT_WAIT;

  elsif in_flight(l) then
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
  free_count := 0;
  completion_seen := 0;
  fill_free_list();
  epoch := 0;
  ack_seen := 0;
  flash_lead := 0;
  ack_lead := 0;
end;

-- the slot that the flash side's line at the completion pointer goes to
function writing_slot(): Slot;
begin
  return free_list[position_of(completion_pointer)];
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
      if slot_tag[position_of((completion_seen + k) % POINTER_RANGE)].tag = t then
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

function drained(): boolean;
begin
  return links_settled() & invalidate = INVALIDATE_IDLE
       & (forall p: Port do port[p].state = PORT_IDLE end)
       & free_entries() = FLIGHT_ENTRIES
       & engine.state = ENGINE_IDLE & fifo_count = 0;
end;

startstate
begin
  for t: Tag do clear_entry(t); end;
  for s: Slot do clear_slot(s); end;
  drop_hold := false;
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
  traffic := true;
end;

-- environment

-- New requests, probes, resets and invalidates may stop, and the link must then
-- drain by itself. They start again only once it has.
rule "traffic stops"
  TRAFFIC_STOPS = 1 & traffic
==>
begin
  traffic := false;
end;

rule "traffic resumes"
  !traffic & drained()
==>
begin
  traffic := true;
end;

-- ports

ruleset p: Port; l: Line do
  rule "port request"
    traffic & port[p].state = PORT_IDLE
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

-- The lookup is atomic, so a lookup that compared a slot just before its drop and
-- marks it after is taken here: any replay or new request for the line of a slot
-- dropped inside the hold may mark it, and its install is then skipped.
ruleset p: Port; s: Slot do
  rule "lookup from before a drop"
    ring[s].recent
    & ((port[p].state = PORT_REPLAY & port[p].line = ring[s].line)
       | (traffic & port[p].state = PORT_IDLE))
  ==>
  begin
    port[p].line := ring[s].line;
    ring[s].installing := true;
    port[p].state := PORT_WAIT;
  end;
end;

-- trackers and cache

ruleset l: Line do
  rule "tracker probe"
    traffic & core_link = LINK_UP & invalidate = INVALIDATE_IDLE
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

-- completed line arrives behind the completion pointer, in the slot its list entry names
rule "core completion"
  core_link = LINK_UP & completion_seen != completion_pointer
==>
var s: Slot; t: Tag; tag_record: SlotTag;
begin
  if distance(completion_pointer, completion_seen) > RING_SLOTS then
    error "completion pointer jumped";
  end;
  s := free_list[position_of(completion_seen)];
  assert ring[s].state = SLOT_FREE "completion into a slot the core still holds";
  tag_record := slot_tag[position_of(completion_seen)];
  undefine slot_tag[position_of(completion_seen)];
  completion_seen := next_pointer(completion_seen);
  t := tag_record.tag;

  if !tag_record.demand & tag_record.epoch != epoch & FAULT_KEEP_LATE_SLOT = 0 then
    ring[s].state := SLOT_DROPPED;
  else
    land(s);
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

-- Every in-flight entry needs a slot, so once the held slots and the entries pass
-- the ring, the unread speculative line that landed first is dropped.
ruleset s: Slot do
  rule "ring drop"
    core_link = LINK_UP & !drop_hold
    & distance(completion_seen, free_count) + FLIGHT_ENTRIES - free_entries() > RING_SLOTS
    & !exists u: Slot do freeable(u) end
    & droppable(s)
    & !exists u: Slot do droppable(u) & ring[u].rank < ring[s].rank end
    & (FAULT_DROP_DEMAND_ONLY = 0
       | exists t: Tag do entry[t].valid & entry[t].demand end)
    & (FAULT_DROP_WAITS_FOR_PORT = 0
       | exists t: Tag do
           entry[t].valid
           & (entry[t].demand
              | exists p: Port do port[p].state != PORT_IDLE & port[p].line = entry[t].line end)
         end)
  ==>
  begin
    leave(s, SLOT_DROPPED);
    ring[s].recent := true;
    drop_hold := true;
    wake();
  end;
end;

-- the hold ends once every lookup that saw a dropped slot valid has marked it
rule "drop hold ends"
  drop_hold
==>
begin
  drop_hold := false;
  for s: Slot do
    if ring[s].recent then
      ring[s].recent := false;
      undefine ring[s].line;
    end;
  end;
end;

-- slots are freed in any order, one at a time, the list entry written with the count
ruleset s: Slot do
  rule "core frees slot"
    core_link = LINK_UP & freeable(s) & !list_write
    & (!drop_hold | FAULT_NO_DROP_HOLD = 1)
  ==>
  begin
    if FAULT_EARLY_FREE_COUNT = 1 then
      list_write := true;
      list_slot := s;
    else
      free_list[position_of(free_count)] := s;
    end;
    free_count := next_pointer(free_count);

    -- a free clears the done state only, so a fault that frees a marked slot leaves the mark
    ring[s].state := SLOT_FREE;
    undefine ring[s].demand;
    if !ring[s].recent then
      undefine ring[s].line;
    end;
    undefine macro[s];
  end;
end;

rule "free list write"
  list_write
==>
begin
  free_list[position_of(previous_pointer(free_count))] := list_slot;
  list_write := false;
  undefine list_slot;
end;

-- refill unit install of a ring slot, skipped when the slot was dropped
ruleset s: Slot do
  rule "install"
    ring[s].installing
  ==>
  begin
    if engine.state = ENGINE_DATA then
      if engine.started & writing_slot() = s then
        error "install reads a slot that the flash side is writing";
      end;
    end;
    if isundefined(macro[s].line) then
      error "install reads a slot that holds no line";
    end;
    if ring[s].state = SLOT_COMPLETE then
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
      leave(s, SLOT_CONSUMED);
      undefine ring[s].line;
    end;
    ring[s].installing := false;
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
  traffic & invalidates_left > 0 & invalidate = INVALIDATE_IDLE & core_link = LINK_UP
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
      if ring[s].state = SLOT_COMPLETE & !ring[s].installing then
        leave(s, SLOT_DROPPED);
        ring[s].recent := true;
      end;
    end;
  end;
  drop_hold := true;
  invalidate := INVALIDATE_WALK;
end;

-- the walk runs in the refill unit after any install that has started
rule "invalidate walk"
  invalidate = INVALIDATE_WALK & !drop_hold
  & !exists s: Slot do ring[s].installing end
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

rule "flash samples free count"
  flash_link = LINK_UP & free_seen != free_count
==>
begin
  if distance(free_count, free_seen) > RING_SLOTS then
    error "free count jumped";
  end;
  rotate_list();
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
  s := writing_slot();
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
  s := writing_slot();
  c := engine.command;
  if ring[s].state != SLOT_FREE then
    error "flash side writes a slot that the core holds";
  end;
  macro[s].line := engine.device_line;
  macro[s].stale := c.stale;
  slot_tag[position_of(completion_pointer)].line := c.line;
  slot_tag[position_of(completion_pointer)].tag := c.tag;
  slot_tag[position_of(completion_pointer)].epoch := c.epoch;
  slot_tag[position_of(completion_pointer)].demand := c.demand;
  if distance(completion_pointer, free_seen) >= RING_SLOTS then
    error "completion pointer passes the free count";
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
  traffic & resets_left > 0 & links_settled()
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
  traffic & resets_left > 0 & links_settled()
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
  & !exists s: Slot do ring[s].installing end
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

invariant "core ring state matches its counts"
  core_link = LINK_UP -> held_slots() = distance(completion_seen, free_count);

invariant "a free list entry that the count covers names a free slot"
  forall k: Occupancy do
    k >= RING_SLOTS - distance(completion_seen, free_count)
    | ring[free_list[position_of((completion_seen + k) % POINTER_RANGE)]].state = SLOT_FREE
  end;

invariant "a slot index is in the free list once"
  forall j: Occupancy do forall k: Occupancy do
    j >= k | k >= RING_SLOTS - distance(completion_seen, free_count)
    | free_list[position_of((completion_seen + j) % POINTER_RANGE)]
      != free_list[position_of((completion_seen + k) % POINTER_RANGE)]
  end end;

invariant "a slot is written only while free"
  engine.state = ENGINE_DATA & engine.started
  -> ring[writing_slot()].state = SLOT_FREE;

invariant "an install reads only a slot that the core holds"
  forall s: Slot do ring[s].installing -> ring[s].state != SLOT_FREE end;

-- order

invariant "completion pointer within the ring"
  distance(completion_seen, free_count) <= RING_SLOTS
  & distance(completion_pointer, free_seen) <= RING_SLOTS;

invariant "completion pointer never passes the free count"
  links_settled() -> distance(completion_pointer, free_count) <= RING_SLOTS;

invariant "epoch never laps the flash side"
  flash_lead < EPOCH_COUNT & ack_lead < EPOCH_COUNT;

-- data

invariant "a line is held once"
  forall l: Line do
    (in_ring(l) ? 1 : 0) + (in_flight(l) ? 1 : 0) <= 1
  end;

invariant "no stale line after an invalidate"
  invalidate = INVALIDATE_IDLE
  -> forall s: Slot do
       ring[s].state = SLOT_COMPLETE -> !macro[s].stale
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

liveness "link drains once traffic stops"
  TRAFFIC_STOPS = 0 | (!traffic & drained());
