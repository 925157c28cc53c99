-- CONSTANTS

const
  FLOWS : 2;                         -- flows per slice (4 planned)
  WINDOW : 4;                        -- window positions and pointer rows (64)
  MODULUS : 8;                       -- SSN space (65536)
  HALF : MODULUS / 2;
  SLOTS : 4;                         -- slot store (64)
  RESERVE : FLOWS;                   -- d > 0 needs more free slots than this
  BEATS : 4;                         -- beats of an LPDU, header and last included (17)
  RESTARTS : 1;                      -- restarts in one run

  -- Seeded faults, each of which a run must reject
  FAULT_NONE : 0;
  FAULT_NO_RESERVE : 1;              -- d > 0 takes any free slot
  FAULT_NO_HOLD : 2;                 -- header check does not wait for the window update
  FAULT_NO_UNREAD_BOUND : 3;         -- window bound d < WINDOW, ignoring u
  FAULT_WALK_NO_WAIT : 4;            -- walk does not wait for the reassembler
  FAULT_RESTART_KEEPS_LPDU : 5;      -- restart leaves LPDUs past their check alone
  FAULT_WALK_SKIPS_RELEASED : 6;     -- walk frees out-of-order rows only
  FAULT : FAULT_NONE;

-- TYPES

type
  flow_t : 0..FLOWS - 1;
  ssn_t : 0..MODULUS - 1;
  slot_t : 0..SLOTS - 1;
  position_t : 0..WINDOW - 1;
  count_t : 0..WINDOW;
  beat_t : 0..BEATS - 1;
  free_count_t : 0..SLOTS;

  -- ingress input: 0 idle, 1 next beat, 2 abort or bad CRC, then one header
  -- per flow and window position
  ingress_t : 0..2 + FLOWS * WINDOW;
  -- restart input: 0 none, then one per flow
  command_t : 0..FLOWS;

  lpdu_t : record
    valid : boolean;
    flow : flow_t;
    ssn : ssn_t;
    beat : beat_t;                   -- last beat accepted, receive stage only
    checked : boolean;
    dropped : boolean;               -- marked by a restart of its flow
    good : boolean;
    slot_held : boolean;
    slot : slot_t;
  end;

  update_t : record
    valid : boolean;
    flow : flow_t;
    commit : boolean;
  end;

  reader_t : record
    busy : boolean;
    flow : flow_t;
    slot : slot_t;
  end;

  walk_phase_t : enum { walk_idle, walk_wait, walk_rows };

  walk_t : record
    phase : walk_phase_t;
    flow : flow_t;
    new_start : ssn_t;
    position : count_t;              -- rows below it are freed
  end;

-- STATE

var
  -- window per flow
  start : array [flow_t] of ssn_t;
  bitmap : array [flow_t] of array [position_t] of boolean;
  unread : array [flow_t] of count_t;

  -- pointer table, one field per flow, undefined once read
  pointer : array [position_t] of array [flow_t] of slot_t;

  -- free map
  free : array [slot_t] of boolean;

  -- pipeline
  receive : lpdu_t;
  verdict : lpdu_t;
  update1 : lpdu_t;
  update2 : update_t;

  -- reassembler
  reader : reader_t;
  last_served : flow_t;

  -- restart walk
  walk : walk_t;
  restarts_left : 0..RESTARTS;

  -- ghost: segment held by each slot, next SSN each flow must release
  slot_flow : array [slot_t] of flow_t;
  slot_ssn : array [slot_t] of ssn_t;
  expected : array [flow_t] of ssn_t;

-- FUNCTIONS

function distance(ssn : ssn_t; base : ssn_t) : ssn_t;
begin
  return (ssn + MODULUS - base) % MODULUS;
end;

function free_count() : free_count_t;
var total : free_count_t;
begin
  total := 0;
  for s : slot_t do
    if free[s] then
      total := total + 1;
    end;
  end;
  return total;
end;

function restarting(f : flow_t) : boolean;
begin
  return walk.phase != walk_idle & walk.flow = f;
end;

function window_limit(f : flow_t) : count_t;
begin
  if FAULT = FAULT_NO_UNREAD_BOUND then
    return WINDOW;
  end;
  return WINDOW - unread[f];
end;

-- Position i counts from the oldest unread row: rows below u are released,
-- the rest are out of order. Rows the walk has passed are no longer held.
function held(f : flow_t; i : position_t) : boolean;
begin
  if restarting(f) & walk.phase = walk_rows & i < walk.position then
    return false;
  end;
  if i < unread[f] then
    return true;
  end;
  return bitmap[f][i - unread[f]];
end;

function row_of(f : flow_t; i : position_t) : position_t;
begin
  return ((start[f] + MODULUS - unread[f] + i) % MODULUS) % WINDOW;
end;

-- Every slot is free, or referenced by exactly one pipeline stage, the
-- reassembler or a held row.
function ownership_holds() : boolean;
var count : array [slot_t] of 0..16;
var s : slot_t;
begin
  for k : slot_t do
    count[k] := 0;
  end;
  if receive.valid & receive.slot_held then
    count[receive.slot] := count[receive.slot] + 1;
  end;
  if verdict.valid & verdict.slot_held then
    count[verdict.slot] := count[verdict.slot] + 1;
  end;
  if update1.valid & update1.slot_held then
    count[update1.slot] := count[update1.slot] + 1;
  end;
  if reader.busy then
    count[reader.slot] := count[reader.slot] + 1;
  end;
  for f : flow_t do
    for i : position_t do
      if held(f, i) then
        if isundefined(pointer[row_of(f, i)][f]) then
          error "held row without a pointer";
        end;
        s := pointer[row_of(f, i)][f];
        count[s] := count[s] + 1;
      end;
    end;
  end;
  for k : slot_t do
    if free[k] & count[k] != 0 then
      return false;
    end;
    if !free[k] & count[k] != 1 then
      return false;
    end;
  end;
  return true;
end;

function pipeline_busy() : boolean;
begin
  return verdict.valid | update1.valid | update2.valid;
end;

function drained() : boolean;
begin
  if receive.valid | pipeline_busy() | reader.busy | walk.phase != walk_idle then
    return false;
  end;
  for f : flow_t do
    if unread[f] != 0 then
      return false;
    end;
    for i : position_t do
      if bitmap[f][i] then
        return false;
      end;
    end;
  end;
  return free_count() = SLOTS;
end;

procedure clear_lpdu(var lpdu : lpdu_t);
begin
  undefine lpdu;
  lpdu.valid := false;
end;

procedure release_slot(s : slot_t; var freed : array [slot_t] of boolean);
begin
  if free[s] | freed[s] then
    error "slot freed twice";
  end;
  freed[s] := true;
end;

-- Shifting every SSN of a flow by c, and rotating the flow's pointer-table
-- field by c rows, keeps every distance, row and field, so each state is
-- stored with every start at 0.
procedure shift(var ssn : ssn_t; c : ssn_t);
begin
  ssn := (ssn + MODULUS - c) % MODULUS;
end;

-- Fields that no later step reads are cleared, so that states differing only
-- in them are stored once.
procedure tidy();
begin
  if receive.valid & receive.checked & !receive.slot_held then
    undefine receive.flow;
    undefine receive.ssn;
    undefine receive.dropped;
  elsif receive.valid & receive.dropped then
    undefine receive.flow;
    undefine receive.ssn;
  end;
  if verdict.valid & verdict.slot_held & verdict.dropped then
    undefine verdict.flow;
    undefine verdict.ssn;
    undefine verdict.good;
  end;
  if verdict.valid & !verdict.slot_held then
    clear_lpdu(verdict);
    verdict.valid := true;
    verdict.slot_held := false;
  end;
  if update1.valid then
    undefine update1.good;
    if !update1.slot_held then
      clear_lpdu(update1);
      update1.valid := true;
      update1.slot_held := false;
    end;
    undefine update1.checked;
  end;
  if verdict.valid then
    undefine verdict.checked;
  end;
  if update2.valid & !update2.commit then
    undefine update2.flow;
  end;
end;

procedure normalize();
var c : ssn_t;
var column : array [position_t] of slot_t;
begin
  for f : flow_t do
    c := start[f];
    if c != 0 then
      shift(start[f], c);
      shift(expected[f], c);
      if receive.valid & !isundefined(receive.flow) & receive.flow = f then
        shift(receive.ssn, c);
      end;
      if verdict.valid & verdict.slot_held & !verdict.dropped & verdict.flow = f then
        shift(verdict.ssn, c);
      end;
      if update1.valid & update1.slot_held & update1.flow = f then
        shift(update1.ssn, c);
      end;
      if walk.phase != walk_idle & walk.flow = f then
        shift(walk.new_start, c);
      end;
      for s : slot_t do
        if !free[s] & slot_flow[s] = f then
          shift(slot_ssn[s], c);
        end;
      end;
      for r : position_t do
        if isundefined(pointer[(r + c) % WINDOW][f]) then
          undefine column[r];
        else
          column[r] := pointer[(r + c) % WINDOW][f];
        end;
      end;
      for r : position_t do
        if isundefined(column[r]) then
          undefine pointer[r][f];
        else
          pointer[r][f] := column[r];
        end;
      end;
    end;
  end;
end;

-- CYCLE

procedure cycle(ingress : ingress_t; command : command_t; stall : boolean);
var freed : array [slot_t] of boolean;
var allocated : boolean;
var allocation : slot_t;
var slots_free : free_count_t;
var command_valid : boolean;
var command_flow : flow_t;
var command_start : ssn_t;
var writes : boolean;
var walk_reads : boolean;
var d : ssn_t;
var f : flow_t;
var i : position_t;
var row : position_t;
var s : slot_t;
var n : count_t;
var candidate : flow_t;
var picked : boolean;
var found : boolean;
var next_verdict : lpdu_t;
var next_update1 : lpdu_t;
var next_update2 : update_t;
var walk_load : boolean;
begin
  for k : slot_t do
    freed[k] := false;
  end;
  allocated := false;
  slots_free := free_count();
  walk_load := false;

  -- restart command
  command_valid := command != 0;
  if command_valid then
    command_flow := command - 1;
    command_start := start[command_flow];
    if FAULT != FAULT_RESTART_KEEPS_LPDU then
      if receive.valid & !isundefined(receive.flow) & receive.flow = command_flow then
        receive.dropped := true;
      end;
      if verdict.valid & verdict.slot_held & !verdict.dropped & verdict.flow = command_flow then
        verdict.dropped := true;
      end;
      if update1.valid & update1.slot_held & update1.flow = command_flow then
        update1.dropped := true;
      end;
    end;
  end;

  -- pointer-table port this cycle
  writes := update1.valid & update1.slot_held & !update1.dropped
            & !(restarting(update1.flow) & FAULT != FAULT_RESTART_KEEPS_LPDU);
  walk_reads := false;

  -- HEADER CHECK
  if receive.valid & !receive.checked & (!pipeline_busy() | FAULT = FAULT_NO_HOLD) then
    receive.checked := true;
    if receive.dropped | restarting(receive.flow) then
      receive.dropped := true;
    else
      f := receive.flow;
      d := distance(receive.ssn, start[f]);

      -- duplicate, window and reserve rules
      if d < HALF & !(d < WINDOW & bitmap[f][d]) & d < window_limit(f) & slots_free > 0
         & (d = 0 | slots_free > RESERVE | FAULT = FAULT_NO_RESERVE) then
        allocation := 0;
        for k : slot_t do
          if free[SLOTS - 1 - k] then
            allocation := SLOTS - 1 - k;
          end;
        end;
        allocated := true;
        receive.slot_held := true;
        receive.slot := allocation;
      end;
    end;
  end;

  -- RESTART WALK
  if walk.phase = walk_wait then
    if !(reader.busy & reader.flow = walk.flow) | FAULT = FAULT_WALK_NO_WAIT then
      walk.phase := walk_rows;
      walk.position := 0;
    end;
  elsif walk.phase = walk_rows then
    f := walk.flow;
    found := false;
    for k : position_t do
      if !found & held(f, k) & !(k < unread[f] & FAULT = FAULT_WALK_SKIPS_RELEASED) then
        found := true;
        i := k;
      end;
    end;
    if !found then
      walk_load := true;
    elsif !writes then
      walk_reads := true;
      row := row_of(f, i);
      s := pointer[row][f];
      if slot_flow[s] != f | slot_ssn[s] != (start[f] + MODULUS - unread[f] + i) % MODULUS then
        error "walk frees a slot of another segment";
      end;
      release_slot(s, freed);
      undefine pointer[row][f];
      walk.position := i + 1;
    end;
  end;

  -- REASSEMBLER
  if reader.busy then
    if !stall then
      release_slot(reader.slot, freed);
      undefine reader;
      reader.busy := false;
    end;
  elsif !writes & !walk_reads then
    picked := false;
    for k : flow_t do
      candidate := (last_served + 1 + k) % FLOWS;
      if !picked & unread[candidate] > 0 & !restarting(candidate)
         & !(command_valid & command_flow = candidate) then
        picked := true;
        f := candidate;
      end;
    end;
    if picked then
      row := row_of(f, 0);
      if isundefined(pointer[row][f]) then
        error "reassembler reads an empty pointer field";
      end;
      s := pointer[row][f];
      if (start[f] + MODULUS - unread[f]) % MODULUS != expected[f] then
        error "segments released out of order";
      end;
      if slot_flow[s] != f | slot_ssn[s] != expected[f] then
        error "pointer leads to a slot of another segment";
      end;
      undefine pointer[row][f];
      unread[f] := unread[f] - 1;
      expected[f] := (expected[f] + 1) % MODULUS;
      last_served := f;
      reader.busy := true;
      reader.flow := f;
      reader.slot := s;
    end;
  end;

  -- W2: first-hole search and advance
  if update2.valid & update2.commit then
    f := update2.flow;
    n := 0;
    while n < WINDOW & bitmap[f][n] do
      n := n + 1;
    end;
    for k : position_t do
      if k + n < WINDOW then
        bitmap[f][k] := bitmap[f][k + n];
      else
        bitmap[f][k] := false;
      end;
    end;
    start[f] := (start[f] + n) % MODULUS;
    unread[f] := unread[f] + n;
  end;

  -- W1: set the bit and write the pointer field
  undefine next_update2;
  next_update2.valid := update1.valid;
  next_update2.commit := false;
  if update1.valid & update1.slot_held then
    next_update2.flow := update1.flow;
    f := update1.flow;
    if !writes then
      release_slot(update1.slot, freed);
    else
      d := distance(update1.ssn, start[f]);
      if d >= HALF | d >= window_limit(f) | bitmap[f][d] then
        error "header check was stale at W1";
      end;
      row := update1.ssn % WINDOW;
      if !isundefined(pointer[row][f]) then
        error "pointer field rewritten before it was read";
      end;
      bitmap[f][d] := true;
      pointer[row][f] := update1.slot;
      next_update2.commit := true;
    end;
  end;

  -- VERDICT
  next_update1 := verdict;
  if verdict.valid & verdict.slot_held then
    if verdict.dropped | !verdict.good then
      release_slot(verdict.slot, freed);
      undefine next_update1.slot;
      next_update1.slot_held := false;
    end;
  end;

  -- INGRESS
  clear_lpdu(next_verdict);
  if ingress = 1 | ingress = 2 then
    if receive.beat = BEATS - 1 | ingress = 2 then
      if ingress = 1 & !receive.checked then
        error "header check not resolved by the last beat";
      end;
      next_verdict := receive;
      undefine next_verdict.beat;
      next_verdict.good := ingress = 1;
      clear_lpdu(receive);
    else
      receive.beat := receive.beat + 1;
    end;
  elsif ingress >= 3 then
    f := (ingress - 3) / WINDOW;
    d := (ingress - 3) % WINDOW;
    receive.valid := true;
    receive.flow := f;
    receive.ssn := (start[f] + d) % MODULUS;
    receive.beat := 0;
    receive.checked := false;
    receive.dropped := command_valid & command_flow = f & FAULT != FAULT_RESTART_KEEPS_LPDU;
    receive.slot_held := false;
  end;

  -- walk end: load the new window
  if walk_load then
    f := walk.flow;
    if reader.busy & reader.flow = f then
      error "frame aborted while a segment of the flow is being read";
    end;
    start[f] := walk.new_start;
    for k : position_t do
      bitmap[f][k] := false;
      if !isundefined(pointer[k][f]) then
        error "walk left a pointer field unread";
      end;
    end;
    unread[f] := 0;
    expected[f] := walk.new_start;
    undefine walk;
    walk.phase := walk_idle;
  end;

  -- new walk
  if command_valid then
    walk.phase := walk_wait;
    walk.flow := command_flow;
    walk.new_start := command_start;
    undefine walk.position;
    restarts_left := restarts_left - 1;
  end;

  -- FREE MAP
  for k : slot_t do
    if freed[k] then
      free[k] := true;
      undefine slot_flow[k];
      undefine slot_ssn[k];
    end;
  end;
  if allocated then
    if !free[allocation] | freed[allocation] then
      error "allocated slot was not free";
    end;
    free[allocation] := false;
    if receive.valid then
      slot_flow[allocation] := receive.flow;
      slot_ssn[allocation] := receive.ssn;
    else
      -- an LPDU that ends on the beat of its check still owns the slot
      slot_flow[allocation] := next_verdict.flow;
      slot_ssn[allocation] := next_verdict.ssn;
    end;
  end;

  -- pipeline registers
  update2 := next_update2;
  update1 := next_update1;
  verdict := next_verdict;

  tidy();
  normalize();
end;

-- START

startstate "reset"
begin
  for f : flow_t do
    start[f] := 0;
    unread[f] := 0;
    expected[f] := 0;
    for i : position_t do
      bitmap[f][i] := false;
    end;
  end;
  for r : position_t do
    for f : flow_t do
      undefine pointer[r][f];
    end;
  end;
  for s : slot_t do
    free[s] := true;
    undefine slot_flow[s];
    undefine slot_ssn[s];
  end;
  clear_lpdu(receive);
  clear_lpdu(verdict);
  clear_lpdu(update1);
  undefine update2;
  update2.valid := false;
  undefine reader;
  reader.busy := false;
  last_served := FLOWS - 1;
  undefine walk;
  walk.phase := walk_idle;
  restarts_left := RESTARTS;
end;

-- RULES

ruleset ingress : ingress_t; command : command_t; stall : boolean do
  rule "clock"
    ((ingress = 0 & !receive.valid)
     | (ingress >= 1 & ingress <= 2 & receive.valid)
     | (ingress >= 3 & !receive.valid))
    & (command = 0 | (walk.phase = walk_idle & restarts_left > 0))
    & (!stall | reader.busy)
  ==>
  begin
    cycle(ingress, command, stall);
  end;
end;

-- PROPERTIES

invariant "every slot is free or held exactly once"
  ownership_holds();

invariant "out-of-order rows never hold every slot"
  exists s : slot_t do
    free[s] | (reader.busy & reader.slot = s)
    | (receive.valid & receive.slot_held & receive.slot = s)
    | (verdict.valid & verdict.slot_held & verdict.slot = s)
    | (update1.valid & update1.slot_held & update1.slot = s)
    | exists f : flow_t do
        exists i : position_t do
          i <= unread[f] & held(f, i) & pointer[row_of(f, i)][f] = s
        end
      end
  end;

invariant "bitmap stays inside the window"
  forall f : flow_t do
    forall i : position_t do
      !bitmap[f][i] | i < WINDOW - unread[f]
    end
  end;

invariant "free map full when idle"
  !(!receive.valid & !pipeline_busy() & !reader.busy & walk.phase = walk_idle
    & forall f : flow_t do unread[f] = 0 & forall i : position_t do !bitmap[f][i] end end)
  | free_count() = SLOTS;

liveness "every window can drain"
  drained();

cover "header check held behind a window update"
  receive.valid & !receive.checked & pipeline_busy();

cover "LPDU can end before its held check"
  receive.valid & !receive.checked & pipeline_busy() & receive.beat >= 1;

cover "reserve refuses an out-of-order LPDU"
  receive.valid & !receive.checked & !receive.dropped & !pipeline_busy() & free_count() > 0
  & free_count() <= RESERVE & distance(receive.ssn, start[receive.flow]) > 0
  & distance(receive.ssn, start[receive.flow]) < WINDOW - unread[receive.flow]
  & !bitmap[receive.flow][distance(receive.ssn, start[receive.flow])];

cover "every slot taken"
  free_count() = 0;

cover "window closed but for its start"
  exists f : flow_t do unread[f] = WINDOW - 1 end;

cover "reassembler read waits for W1"
  !reader.busy & update1.valid & update1.slot_held
  & exists f : flow_t do unread[f] > 0 end;

cover "walk waits for the reassembler"
  walk.phase = walk_wait & reader.busy & reader.flow = walk.flow;

cover "walk row read waits for W1"
  walk.phase = walk_rows & update1.valid & update1.slot_held
  & exists i : position_t do held(walk.flow, i) end;

cover "restart meets an LPDU between verdict and W1"
  restarts_left > 0 & walk.phase = walk_idle
  & ((verdict.valid & verdict.slot_held) | (update1.valid & update1.slot_held));

cover "walk frees released and out-of-order rows"
  walk.phase = walk_wait & unread[walk.flow] > 0
  & exists i : position_t do bitmap[walk.flow][i] end;
