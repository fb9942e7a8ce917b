-- Vestibule-MXU command, beat and row messages

const
  CORES: 2;
  SLOTS: 2;
  TILES: 2;
  ROWS: 2;
  CREDITS: 2;
  BUFFER_DEPTH: 1;
  QUEUE_DEPTH: 1;
  PIPE_DEPTH: 3;
  VALUES: 2;
  READ_DEPTH: SLOTS + BUFFER_DEPTH;
  PENDING: BUFFER_DEPTH + QUEUE_DEPTH + SLOTS + 2;

  -- order rules of the unit and the core
  RESERVE_AFTER_LANDED: true;
  RESERVE_AFTER_GRANT: true;
  RESERVE_AFTER_STORE: true;
  STORE_AFTER_BEATS: true;
  UPDATE_AFTER_DRAIN: true;
  READ_AFTER_PULSE: true;
  CREDIT_AT_REQUEST: true;

type
  Core: 0..CORES-1;
  Slot: 0..SLOTS-1;
  Tile: 0..TILES-1;
  Row: 0..ROWS-1;
  Value: 0..VALUES-1;
  Generation: 0..1;
  Count: 0..PENDING;
  Op: enum { LOAD, MAC, MUL, STORE };

  -- Ghost tag of a beat: the slot and generation of the LOAD that asked for it.
  Beat: record
    slot: Slot;
    generation: Generation;
  end;

  Command: record
    op: Op;
    tile: Tile;
    slot: Slot;
    beat: Beat;
    value: Value;
    sequence: Generation;
    pending: Count;
  end;

  Read: record
    beat: Beat;
    pending: Count;
  end;

  RowMessage: record
    core: Core;
    row: Row;
    sequence: Generation;
  end;

  UnitCore: record
    buffer: array [0..BUFFER_DEPTH-1] of Command;
    buffer_count: 0..BUFFER_DEPTH;
    queue: array [0..QUEUE_DEPTH-1] of Command;
    queue_count: 0..QUEUE_DEPTH;
    order: array [0..SLOTS-1] of Slot;
    order_count: 0..SLOTS;
    landed: array [Slot] of boolean;
    slot: array [Slot] of Beat;
    tile: array [Tile] of Value;
  end;

  CoreState: record
    generation: array [Slot] of Generation;
    shadow: array [Tile] of Value;
    store_sequence: Generation;
    stores_incomplete: Count;
    loads_unserved: Count;
  end;

  L2Core: record
    reads: array [0..READ_DEPTH-1] of Read;
    read_count: 0..READ_DEPTH;
    sequence: Generation;
  end;

  Drain: record
    active: boolean;
    core: Core;
    tile: Tile;
    row: Row;
    expected: Value;
    sequence: Generation;
  end;

var
  unit: array [Core] of UnitCore;
  core: array [Core] of CoreState;
  l2: array [Core] of L2Core;
  drain: Drain;
  pipe: array [0..PIPE_DEPTH-1] of RowMessage;
  pipe_count: 0..PIPE_DEPTH;
  credits: 0..CREDITS;
  l2_buffer: 0..CREDITS;
  credit_returns: 0..CREDITS;
  l2_open: boolean;
  l2_open_core: Core;
  l2_next_row: Row;

-- FIFO helpers

procedure PopBuffer(c: Core);
begin
  for i := 0 to BUFFER_DEPTH-1 do
    if i + 1 < unit[c].buffer_count then
      unit[c].buffer[i] := unit[c].buffer[i+1];
    end;
  end;
  undefine unit[c].buffer[unit[c].buffer_count - 1];
  unit[c].buffer_count := unit[c].buffer_count - 1;
end;

procedure PopQueue(c: Core);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < unit[c].queue_count then
      unit[c].queue[i] := unit[c].queue[i+1];
    end;
  end;
  undefine unit[c].queue[unit[c].queue_count - 1];
  unit[c].queue_count := unit[c].queue_count - 1;
end;

procedure PushRead(c: Core; r: Read);
begin
  assert l2[c].read_count < READ_DEPTH "L2 read queue overflow";
  l2[c].reads[l2[c].read_count] := r;
  l2[c].read_count := l2[c].read_count + 1;
end;

function StoreInFlight(c: Core): boolean;
begin
  if drain.active & drain.core = c then
    return true;
  end;
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe_count then
      if pipe[i].core = c then
        return true;
      end;
    end;
  end;
  return false;
end;

function QueueReads(c: Core; s: Slot): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < unit[c].queue_count then
      if unit[c].queue[i].op != STORE & unit[c].queue[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function QueueStores(c: Core): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < unit[c].queue_count then
      if unit[c].queue[i].op = STORE then
        return true;
      end;
    end;
  end;
  return false;
end;

function Reserved(c: Core; s: Slot): boolean;
begin
  for i := 0 to SLOTS-1 do
    if i < unit[c].order_count then
      if unit[c].order[i] = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Ghost bookkeeping of L2 order

-- A STORE has reached the L2, so every later LOAD waits for one STORE less.
procedure StoreComplete(c: Core);
begin
  for i := 0 to BUFFER_DEPTH-1 do
    if i < unit[c].buffer_count then
      if unit[c].buffer[i].op = LOAD & unit[c].buffer[i].pending > 0 then
        unit[c].buffer[i].pending := unit[c].buffer[i].pending - 1;
      end;
    end;
  end;
  for i := 0 to READ_DEPTH-1 do
    if i < l2[c].read_count then
      if l2[c].reads[i].pending > 0 then
        l2[c].reads[i].pending := l2[c].reads[i].pending - 1;
      end;
    end;
  end;
  core[c].stores_incomplete := core[c].stores_incomplete - 1;
end;

-- The L2 has served a read, so every later STORE waits for one read less.
procedure ReadServed(c: Core);
begin
  for i := 0 to BUFFER_DEPTH-1 do
    if i < unit[c].buffer_count then
      if unit[c].buffer[i].op = STORE & unit[c].buffer[i].pending > 0 then
        unit[c].buffer[i].pending := unit[c].buffer[i].pending - 1;
      end;
    end;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < unit[c].queue_count then
      if unit[c].queue[i].op = STORE & unit[c].queue[i].pending > 0 then
        unit[c].queue[i].pending := unit[c].queue[i].pending - 1;
      end;
    end;
  end;
end;

-- Row requests

procedure RequestRow(r: Row);
var message: RowMessage;
begin
  if CREDIT_AT_REQUEST then
    credits := credits - 1;
  end;
  if unit[drain.core].tile[drain.tile] != drain.expected then
    error "STORE row does not hold exactly the earlier updates";
  end;
  message.core := drain.core;
  message.row := r;
  message.sequence := drain.sequence;
  pipe[pipe_count] := message;
  pipe_count := pipe_count + 1;
end;

-- Cores

-- Core 1 sends only STOREs of tile 0, one at a time, because its LOADs and
-- MACs share no state with core 0 and would only multiply the states.
ruleset c: Core; op: Op; t: Tile; s: Slot do
  rule "core sends a command"
    unit[c].buffer_count < BUFFER_DEPTH
    & core[c].stores_incomplete < PENDING
    & (op = LOAD -> t = 0)
    & (op = STORE -> s = 0)
    & (c != 0 -> op = STORE & t = 0 & core[c].stores_incomplete = 0)
  ==>
  var command: Command;
  var read: Read;
  begin
    undefine command;
    command.op := op;
    switch op
    case LOAD:
      core[c].generation[s] := 1 - core[c].generation[s];
      command.slot := s;
      command.beat.slot := s;
      command.beat.generation := core[c].generation[s];
      command.pending := core[c].stores_incomplete;
      core[c].loads_unserved := core[c].loads_unserved + 1;
      if !READ_AFTER_PULSE then
        read.beat := command.beat;
        read.pending := command.pending;
        PushRead(c, read);
      end;
    case MAC, MUL:
      command.tile := t;
      command.slot := s;
      command.beat.slot := s;
      command.beat.generation := core[c].generation[s];
      if op = MAC then
        core[c].shadow[t] := (core[c].shadow[t] + 1) % VALUES;
      else
        core[c].shadow[t] := 1;
      end;
    case STORE:
      command.tile := t;
      command.value := core[c].shadow[t];
      command.sequence := core[c].store_sequence;
      command.pending := core[c].loads_unserved;
      core[c].store_sequence := 1 - core[c].store_sequence;
      core[c].stores_incomplete := core[c].stores_incomplete + 1;
    end;
    unit[c].buffer[unit[c].buffer_count] := command;
    unit[c].buffer_count := unit[c].buffer_count + 1;
  end;
end;

-- Command buffer

ruleset c: Core do
  alias head: unit[c].buffer[0] do

  rule "unit reserves the LOAD at the buffer head"
    unit[c].buffer_count > 0
    & head.op = LOAD
    & (RESERVE_AFTER_LANDED -> !Reserved(c, head.slot))
    & (RESERVE_AFTER_GRANT -> !QueueReads(c, head.slot))
    & (RESERVE_AFTER_STORE -> !QueueStores(c) & !StoreInFlight(c))
  ==>
  var read: Read;
  begin
    assert unit[c].order_count < SLOTS "more reservations than slots";
    unit[c].order[unit[c].order_count] := head.slot;
    unit[c].order_count := unit[c].order_count + 1;
    unit[c].landed[head.slot] := false;
    if READ_AFTER_PULSE then
      read.beat := head.beat;
      read.pending := head.pending;
      PushRead(c, read);
    end;
    PopBuffer(c);
  end;

  rule "unit moves the buffer head into the queue"
    unit[c].buffer_count > 0
    & head.op != LOAD
    & unit[c].queue_count < QUEUE_DEPTH
  ==>
  begin
    unit[c].queue[unit[c].queue_count] := head;
    unit[c].queue_count := unit[c].queue_count + 1;
    PopBuffer(c);
  end;

  end;
end;

-- Grants

ruleset c: Core do
  alias head: unit[c].queue[0] do

  rule "unit grants a MAC or MUL"
    unit[c].queue_count > 0
    & (head.op = MAC | head.op = MUL)
    & unit[c].landed[head.slot]
    & (UPDATE_AFTER_DRAIN -> !(drain.active & drain.core = c & drain.tile = head.tile))
  ==>
  begin
    if unit[c].slot[head.slot].slot != head.beat.slot
       | unit[c].slot[head.slot].generation != head.beat.generation then
      error "MAC or MUL reads the wrong beat";
    end;
    if head.op = MAC then
      unit[c].tile[head.tile] := (unit[c].tile[head.tile] + 1) % VALUES;
    else
      unit[c].tile[head.tile] := 1;
    end;
    PopQueue(c);
  end;

  rule "unit grants a STORE"
    unit[c].queue_count > 0
    & head.op = STORE
    & (STORE_AFTER_BEATS -> unit[c].order_count = 0)
    & !drain.active
    & credits > 0
    & pipe_count < PIPE_DEPTH
  ==>
  begin
    if head.pending != 0 then
      error "STORE starts before the L2 has served an earlier LOAD";
    end;
    drain.active := true;
    drain.core := c;
    drain.tile := head.tile;
    drain.expected := head.value;
    drain.sequence := head.sequence;
    RequestRow(0);
    drain.row := 1;
    PopQueue(c);
  end;

  end;
end;

-- Drain

rule "unit requests the next row"
  drain.active
  & credits > 0
  & pipe_count < PIPE_DEPTH
==>
begin
  RequestRow(drain.row);
  if drain.row = ROWS-1 then
    undefine drain;
    drain.active := false;
  else
    drain.row := drain.row + 1;
  end;
end;

rule "row leaves on the north pins"
  pipe_count > 0
==>
var message: RowMessage;
begin
  message := pipe[0];
  for i := 0 to PIPE_DEPTH-1 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i+1];
    end;
  end;
  undefine pipe[pipe_count - 1];
  pipe_count := pipe_count - 1;

  if l2_buffer = CREDITS then
    error "row without a credit";
  end;
  if !CREDIT_AT_REQUEST then
    credits := credits - 1;
  end;
  l2_buffer := l2_buffer + 1;

  if message.row = 0 then
    if l2_open then
      error "rows of two STOREs interleaved";
    end;
  else
    if !l2_open | l2_open_core != message.core | l2_next_row != message.row then
      error "row out of order";
    end;
  end;
  if message.sequence != l2[message.core].sequence then
    error "STOREs of one core out of program order";
  end;

  if message.row = ROWS-1 then
    undefine l2_open_core;
    undefine l2_next_row;
    l2_open := false;
    l2[message.core].sequence := 1 - l2[message.core].sequence;
    StoreComplete(message.core);
  else
    l2_open := true;
    l2_open_core := message.core;
    l2_next_row := message.row + 1;
  end;
end;

-- L2

ruleset c: Core do
  rule "L2 returns a beat"
    l2[c].read_count > 0
  ==>
  var read: Read;
  var s: Slot;
  begin
    read := l2[c].reads[0];
    for i := 0 to READ_DEPTH-1 do
      if i + 1 < l2[c].read_count then
        l2[c].reads[i] := l2[c].reads[i+1];
      end;
    end;
    undefine l2[c].reads[l2[c].read_count - 1];
    l2[c].read_count := l2[c].read_count - 1;

    if read.pending != 0 then
      error "L2 read overtakes an earlier STORE";
    end;
    ReadServed(c);
    core[c].loads_unserved := core[c].loads_unserved - 1;

    if unit[c].order_count = 0 then
      error "beat with no reservation";
    end;
    s := unit[c].order[0];
    for i := 0 to SLOTS-1 do
      if i + 1 < unit[c].order_count then
        unit[c].order[i] := unit[c].order[i+1];
      end;
    end;
    undefine unit[c].order[unit[c].order_count - 1];
    unit[c].order_count := unit[c].order_count - 1;
    unit[c].slot[s] := read.beat;
    unit[c].landed[s] := true;
  end;
end;

rule "L2 frees a store buffer entry"
  l2_buffer > 0
==>
begin
  l2_buffer := l2_buffer - 1;
  credit_returns := credit_returns + 1;
end;

rule "credit reaches the counter"
  credit_returns > 0
==>
begin
  credit_returns := credit_returns - 1;
  if credits = CREDITS then
    error "credit above the limit";
  end;
  credits := credits + 1;
end;

-- Reset

startstate "reset"
begin
  undefine unit;
  undefine core;
  undefine l2;
  for c: Core do
    unit[c].buffer_count := 0;
    unit[c].queue_count := 0;
    unit[c].order_count := 0;
    for s: Slot do
      unit[c].landed[s] := true;
      unit[c].slot[s].slot := s;
      unit[c].slot[s].generation := 0;
      core[c].generation[s] := 0;
    end;
    for t: Tile do
      unit[c].tile[t] := 0;
      core[c].shadow[t] := 0;
    end;
    core[c].store_sequence := 0;
    core[c].stores_incomplete := 0;
    core[c].loads_unserved := 0;
    l2[c].read_count := 0;
    l2[c].sequence := 0;
  end;
  undefine drain;
  drain.active := false;
  undefine pipe;
  pipe_count := 0;
  credits := CREDITS;
  l2_buffer := 0;
  credit_returns := 0;
  undefine l2_open_core;
  undefine l2_next_row;
  l2_open := false;
end;

-- Properties

invariant "credits are conserved"
  CREDIT_AT_REQUEST -> credits + pipe_count + l2_buffer + credit_returns = CREDITS;

invariant "one reservation per slot"
  forall c: Core do
    forall i: 0..SLOTS-1 do
      forall j: 0..SLOTS-1 do
        (i < j & j < unit[c].order_count) -> unit[c].order[i] != unit[c].order[j]
      end
    end
  end;

liveness "every command completes"
  forall c: Core do
    unit[c].buffer_count = 0 & unit[c].queue_count = 0 & unit[c].order_count = 0
    & l2[c].read_count = 0 & core[c].stores_incomplete = 0
  end
  & !drain.active & pipe_count = 0 & credits = CREDITS;
