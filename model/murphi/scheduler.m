-- Vestibule-MXU scheduler, banks and swaps

const
  CORES: 2;
  TILES: 2;
  CONTEXTS: CORES * TILES;
  BANKS: 2;
  QUARTERS: 4;
  ROWS: 8;
  PIN_GRANTS: 8;
  CREDIT_DELAY: 1;

  -- inputs of one cycle, INPUTS being EVENTS to the power CORES
  EVENTS: 1 + 2 * TILES;
  INPUTS: EVENTS * EVENTS;
  OTHER_STORES: false;

  -- pipeline depths in cycles
  UPDATE_LATENCY: 5;
  DRAIN_LATENCY: 2;
  SWAP_LAUNCH: 2;
  SWAP_CYCLES: SWAP_LAUNCH + QUARTERS + 1;

  -- checks
  TRACK_DATA: true;
  TRACKED: 0;
  VALUES: 2;
  CHECK_SERVICE: true;
  COUNT_STORES: false;
  SERVICE_BOUND: 200;

  -- stalls of the grant path and the swap engine
  VICTIM_NOT_GRANTED: true;
  BLOCK_VICTIM: true;
  GRANT_AFTER_SWAP: true;
  SWAP_AFTER_UPDATES: true;
  SWAP_AFTER_DRAIN: true;
  STORE_AFTER_UPDATES: true;
  UPDATE_AFTER_DRAIN: true;

type
  Core: 0..CORES-1;
  Tile: 0..TILES-1;
  Context: 0..CONTEXTS-1;
  Bank: 0..BANKS-1;
  Quarter: 0..QUARTERS-1;
  Row: 0..ROWS-1;
  Value: 0..VALUES-1;
  Op: enum { MAC, STORE };
  Request: enum { OPERATION, STORE_GRANT, BANK_REQUEST };
  Engine: enum { IDLE, WAITING, RUNNING };

  Head: record
    valid: boolean;
    op: Op;
    tile: Tile;
  end;

  Cell: record
    context: Context;
    value: Value;
  end;

  BankState: record
    valid: boolean;
    context: Context;
    dirty: boolean;
    pinned: boolean;
    granted: boolean;
    grants: 0..PIN_GRANTS;
    cell: array [Quarter] of Cell;
  end;

  Update: record
    valid: boolean;
    bank: Bank;
    context: Context;
  end;

  RowRequest: record
    valid: boolean;
    row: Row;
    bank: Bank;
    context: Context;
    expected: Value;
  end;

  Drain: record
    active: boolean;
    row: Row;
    bank: Bank;
    context: Context;
    expected: Value;
  end;

  Swap: record
    state: Engine;
    bank: Bank;
    spill: boolean;
    fill: boolean;
    out_context: Context;
    in_context: Context;
    step: 0..SWAP_CYCLES-1;
  end;

var
  head: array [Core] of Head;
  wait: array [Core] of 0..SERVICE_BOUND;
  grant_priority: Core;
  swap_priority: Core;
  store_priority: Core;
  bank: array [Bank] of BankState;
  least_recent: Bank;
  written: array [Context] of boolean;
  backing: array [Context] of array [Quarter] of Value;
  shadow: array [Context] of Value;
  update: array [1..UPDATE_LATENCY] of Update;
  request: array [1..DRAIN_LATENCY] of RowRequest;
  drain: Drain;
  swap: Swap;
  credit: boolean;
  credit_stall: 0..CREDIT_DELAY;

-- Helpers

function ContextOf(c: Core; t: Tile): Context;
begin
  return c * TILES + t;
end;

function Resident(x: Context): boolean;
begin
  return exists b: Bank do bank[b].valid & bank[b].context = x end;
end;

function BankOf(x: Context): Bank;
begin
  for b: Bank do
    if bank[b].valid & bank[b].context = x then
      return b;
    end;
  end;
  error "context not resident";
end;

-- The swap engine holds its bank from the choice of victim to the last quarter.
function Held(b: Bank): boolean;
begin
  return swap.state != IDLE & swap.bank = b;
end;

function UpdateInFlight(b: Bank; stages: 0..UPDATE_LATENCY): boolean;
begin
  for k := 1 to UPDATE_LATENCY do
    if k <= stages & update[k].valid then
      if update[k].bank = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function Draining(b: Bank): boolean;
begin
  return drain.active & drain.bank = b;
end;

-- Operands have landed and, for a STORE, the drain and a credit are free.
function OtherwiseReady(c: Core): boolean;
begin
  if !head[c].valid then
    return false;
  end;
  if head[c].op = STORE then
    return !drain.active & credit;
  end;
  return true;
end;

function CanGrantOperation(c: Core): boolean;
var b: Bank;
begin
  if !head[c].valid | head[c].op = STORE then
    return false;
  end;
  if !Resident(ContextOf(c, head[c].tile)) then
    return false;
  end;
  b := BankOf(ContextOf(c, head[c].tile));
  if BLOCK_VICTIM & swap.state = WAITING & swap.bank = b then
    return false;
  end;
  if GRANT_AFTER_SWAP & swap.state = RUNNING & swap.bank = b then
    return false;
  end;
  if UPDATE_AFTER_DRAIN & Draining(b) then
    return false;
  end;
  return true;
end;

function CanGrantStore(c: Core): boolean;
var b: Bank;
begin
  if !head[c].valid | head[c].op != STORE then
    return false;
  end;
  if !Resident(ContextOf(c, head[c].tile)) then
    return false;
  end;
  b := BankOf(ContextOf(c, head[c].tile));
  if BLOCK_VICTIM & swap.state = WAITING & swap.bank = b then
    return false;
  end;
  if swap.state = RUNNING & swap.bank = b then
    return false;
  end;
  -- Row 0 is read in s + 2, so it misses updates granted in the last three cycles.
  if STORE_AFTER_UPDATES & UpdateInFlight(b, UPDATE_LATENCY - DRAIN_LATENCY) then
    return false;
  end;
  return !drain.active & credit;
end;

function NeedsBank(c: Core): boolean;
begin
  return OtherwiseReady(c) & !Resident(ContextOf(c, head[c].tile));
end;

-- Pick the first core from priority on that passes the test.
function NextCore(priority: Core; kind: Request): 0..CORES;
var c: Core;
var pass: boolean;
begin
  for i := 0 to CORES-1 do
    c := (priority + i) % CORES;
    switch kind
    case OPERATION:    pass := CanGrantOperation(c);
    case STORE_GRANT:  pass := CanGrantStore(c);
    case BANK_REQUEST: pass := NeedsBank(c);
    end;
    if pass then
      return c;
    end;
  end;
  return CORES;
end;

-- Queue head inputs

-- A head is shown once its operands have landed, because a head still
-- waiting for them takes no part in grants, requests or pins. Event 0 brings
-- no head, and events from 1 on bring a MAC or a STORE on one tile.
procedure ApplyEvent(c: Core; event: 0..EVENTS-1);
begin
  if event > 0 then
    head[c].valid := true;
    head[c].tile := ((event - 1) / 2) % TILES;
    if (event - 1) % 2 = 0 then
      head[c].op := MAC;
    else
      head[c].op := STORE;
    end;
  end;
end;

function EventOf(c: Core; events: 0..INPUTS-1): 0..EVENTS-1;
var e: 0..INPUTS-1;
begin
  e := events;
  for i := 1 to CORES-1 do
    if i <= c then
      e := e / EVENTS;
    end;
  end;
  return e % EVENTS;
end;

-- To keep the state space small, cores other than core 0 use tile 0 only
-- and send STOREs only when OTHER_STORES is set.
function EventFits(c: Core; event: 0..EVENTS-1): boolean;
begin
  if event = 0 then
    return true;
  end;
  return !head[c].valid & (c = 0 | event = 1 | (OTHER_STORES & event = 2));
end;

-- One clock cycle

-- Every decision reads the registers at the start of the cycle. The bank is
-- read before the updates and fill writes of the cycle land at its end.
ruleset events: 0..INPUTS-1; credit_now: boolean do
  rule "clock"
    (forall c: Core do EventFits(c, EventOf(c, events)) end)
    & (credit_stall = CREDIT_DELAY -> credit_now)
  ==>
  var operation_core: 0..CORES;
  var store_core: 0..CORES;
  var swap_core: 0..CORES;
  var operation_bank: Bank;
  var store_bank: Bank;
  var victim: 0..BANKS;
  var row_issued: boolean;
  var swap_starts: boolean;
  var eligible: array [Bank] of boolean;
  var release: array [Bank] of boolean;
  var owner: Core;
  var x: Context;
  var lands: Update;
  var q: Quarter;
  begin
    -- Apply the inputs of this cycle
    for c: Core do
      ApplyEvent(c, EventOf(c, events));
    end;
    credit := credit_now;

    -- Read the drain row of this cycle, in local row (row mod 2) of its slice
    if request[DRAIN_LATENCY].valid then
      alias r: request[DRAIN_LATENCY] do
        for h := 0 to 1 do
          q := 2 * (r.row % 2) + h;
          if bank[r.bank].cell[q].context != r.context then
            error "drain reads a row of another context";
          end;
          if bank[r.bank].cell[q].value != r.expected then
            error "drain row does not hold exactly the earlier updates";
          end;
        end;
      end;
    end;

    -- Read the spill quarter of this cycle
    if swap.state = RUNNING & swap.step >= SWAP_LAUNCH & swap.step < SWAP_LAUNCH + QUARTERS then
      q := swap.step - SWAP_LAUNCH;
      if q = 0 & UpdateInFlight(swap.bank, UPDATE_LATENCY) then
        error "swap reads a bank before its last update has landed";
      end;
      if swap.spill then
        if bank[swap.bank].cell[q].context != swap.out_context then
          error "spill reads a quarter of another context";
        end;
        backing[swap.out_context][q] := bank[swap.bank].cell[q].value;
      end;
    end;

    -- Choose one MAC or MUL and one STORE or row
    operation_core := NextCore(grant_priority, OPERATION);
    if operation_core < CORES then
      operation_bank := BankOf(ContextOf(operation_core, head[operation_core].tile));
      if Held(operation_bank) then
        error "MAC or MUL granted to a bank under swap or chosen as victim";
      end;
    end;
    store_core := NextCore(store_priority, STORE_GRANT);
    if store_core < CORES then
      store_bank := BankOf(ContextOf(store_core, head[store_core].tile));
      if Held(store_bank) then
        error "STORE granted to a bank under swap or chosen as victim";
      end;
    end;
    row_issued := drain.active & credit;

    -- Choose a victim for one waiting context
    victim := BANKS;
    swap_core := CORES;
    if swap.state = IDLE then
      swap_core := NextCore(swap_priority, BANK_REQUEST);
      if swap_core < CORES then
        for b: Bank do
          eligible[b] := !bank[b].pinned
            & !(VICTIM_NOT_GRANTED & operation_core < CORES & operation_bank = b)
            & !(VICTIM_NOT_GRANTED & store_core < CORES & store_bank = b);
        end;
        for b: Bank do
          if eligible[b] & !bank[b].valid & victim = BANKS then
            victim := b;
          end;
        end;
        if victim = BANKS then
          if eligible[least_recent] then
            victim := least_recent;
          elsif eligible[1 - least_recent] then
            victim := 1 - least_recent;
          end;
        end;
      end;
    end;
    if victim < BANKS then
      if (operation_core < CORES & operation_bank = victim)
         | (store_core < CORES & store_bank = victim) then
        error "victim granted in the cycle it is chosen";
      end;
    end;

    -- Start the swap once the victim is quiet. Quarter 0 is read in S + 3, so
    -- the updates granted in the two cycles before S would land too late.
    swap_starts := swap.state = WAITING
      & (!SWAP_AFTER_UPDATES | !UpdateInFlight(swap.bank, UPDATE_LATENCY - SWAP_LAUNCH - 1))
      & (!SWAP_AFTER_DRAIN | !Draining(swap.bank));

    -- Release pins
    for b: Bank do
      release[b] := false;
      if bank[b].pinned then
        owner := bank[b].context / TILES;
        release[b] := bank[b].grants = PIN_GRANTS
          | (bank[b].granted
             & !(OtherwiseReady(owner) & ContextOf(owner, head[owner].tile) = bank[b].context));
      end;
    end;

    -- Count waiting cycles of heads
    for c: Core do
      if !CHECK_SERVICE | c = operation_core | c = store_core | !head[c].valid
         | (head[c].op = STORE & !COUNT_STORES) then
        wait[c] := 0;
      elsif wait[c] = SERVICE_BOUND then
        error "head not granted within the service bound";
      else
        wait[c] := wait[c] + 1;
      end;
    end;

    -- Register the STORE grant and the row request
    for i := 0 to DRAIN_LATENCY-2 do
      request[DRAIN_LATENCY-i] := request[DRAIN_LATENCY-i-1];
    end;
    undefine request[1];
    request[1].valid := false;
    if store_core < CORES then
      x := ContextOf(store_core, head[store_core].tile);
      drain.active := true;
      drain.row := 0;
      drain.bank := store_bank;
      drain.context := x;
      drain.expected := shadow[x];
      row_issued := true;
    end;
    if row_issued then
      request[1].valid := true;
      request[1].row := drain.row;
      request[1].bank := drain.bank;
      request[1].context := drain.context;
      request[1].expected := drain.expected;
      if drain.row = ROWS-1 then
        undefine drain;
        drain.active := false;
      else
        drain.row := drain.row + 1;
      end;
    end;

    -- Land the update granted five cycles ago
    lands := update[UPDATE_LATENCY];
    for i := 0 to UPDATE_LATENCY-2 do
      update[UPDATE_LATENCY-i] := update[UPDATE_LATENCY-i-1];
    end;
    undefine update[1];
    update[1].valid := false;
    if lands.valid then
      if swap.state = RUNNING & swap.bank = lands.bank & swap.step >= SWAP_LAUNCH then
        error "update lands after the swap has read the bank";
      end;
      for h: Quarter do
        if bank[lands.bank].cell[h].context != lands.context then
          error "update lands in another context";
        end;
        if TRACK_DATA & lands.context = TRACKED then
          bank[lands.bank].cell[h].value := (bank[lands.bank].cell[h].value + 1) % VALUES;
        end;
      end;
    end;

    -- Register the MAC or MUL grant
    if operation_core < CORES then
      x := ContextOf(operation_core, head[operation_core].tile);
      update[1].valid := true;
      update[1].bank := operation_bank;
      update[1].context := x;
      if TRACK_DATA & x = TRACKED then
        shadow[x] := (shadow[x] + 1) % VALUES;
      end;
    end;

    -- Write the fill quarter of this cycle
    if swap.state = RUNNING & swap.step > SWAP_LAUNCH then
      q := swap.step - SWAP_LAUNCH - 1;
      bank[swap.bank].cell[q].context := swap.in_context;
      if swap.fill then
        bank[swap.bank].cell[q].value := backing[swap.in_context][q];
      else
        bank[swap.bank].cell[q].value := 0;
      end;
    end;

    -- Advance the swap engine
    if swap.state = RUNNING then
      if swap.step = SWAP_CYCLES-1 then
        undefine swap;
        swap.state := IDLE;
      else
        swap.step := swap.step + 1;
      end;
    elsif swap_starts then
      swap.state := RUNNING;
      swap.step := 0;
    end;

    -- Update the bank tags
    for b: Bank do
      if release[b] then
        bank[b].pinned := false;
        bank[b].granted := false;
        bank[b].grants := 0;
      end;
    end;
    if operation_core < CORES then
      bank[operation_bank].dirty := true;
      least_recent := 1 - operation_bank;
      if bank[operation_bank].pinned then
        bank[operation_bank].granted := true;
        bank[operation_bank].grants := bank[operation_bank].grants + 1;
      end;
    end;
    if store_core < CORES then
      if operation_core = CORES then
        least_recent := 1 - store_bank;
      end;
      if bank[store_bank].pinned then
        bank[store_bank].granted := true;
        bank[store_bank].grants := bank[store_bank].grants + 1;
      end;
    end;
    if victim < BANKS then
      x := ContextOf(swap_core, head[swap_core].tile);
      swap.state := WAITING;
      swap.bank := victim;
      swap.in_context := x;
      swap.fill := written[x];
      swap.spill := bank[victim].valid & bank[victim].dirty;
      -- Only the tracked context carries values, so the written bits of the
      -- others stay clear to keep their zero fills out of the state.
      if swap.spill then
        swap.out_context := bank[victim].context;
        if bank[victim].context = TRACKED then
          written[TRACKED] := true;
        end;
      end;
      bank[victim].valid := true;
      bank[victim].context := x;
      bank[victim].dirty := false;
      bank[victim].pinned := true;
      bank[victim].granted := false;
      bank[victim].grants := 0;
      swap_priority := (swap_core + 1) % CORES;
    end;

    -- Retire granted heads
    if operation_core < CORES then
      undefine head[operation_core];
      head[operation_core].valid := false;
      grant_priority := (operation_core + 1) % CORES;
    end;
    if store_core < CORES then
      undefine head[store_core];
      head[store_core].valid := false;
      store_priority := (store_core + 1) % CORES;
    end;

    -- Count cycles without a credit
    if credit then
      credit_stall := 0;
    else
      credit_stall := credit_stall + 1;
    end;
    undefine credit;
  end;
end;

-- Reset

startstate "reset"
begin
  undefine head;
  undefine bank;
  undefine update;
  undefine request;
  undefine drain;
  undefine swap;
  undefine backing;
  for c: Core do
    head[c].valid := false;
    wait[c] := 0;
  end;
  grant_priority := 0;
  swap_priority := 0;
  store_priority := 0;
  for b: Bank do
    bank[b].valid := false;
    bank[b].pinned := false;
    bank[b].granted := false;
    bank[b].grants := 0;
  end;
  least_recent := 0;
  for x: Context do
    written[x] := false;
    shadow[x] := 0;
  end;
  for k := 1 to UPDATE_LATENCY do
    update[k].valid := false;
  end;
  for k := 1 to DRAIN_LATENCY do
    request[k].valid := false;
  end;
  drain.active := false;
  swap.state := IDLE;
  undefine credit;
  credit_stall := 0;
end;

-- Properties

invariant "the incoming context stays pinned until its swap starts"
  swap.state = WAITING -> bank[swap.bank].pinned;

invariant "a context is resident in one bank at most"
  forall b: Bank do
    forall d: Bank do
      (b < d & bank[b].valid & bank[d].valid) -> bank[b].context != bank[d].context
    end
  end;
