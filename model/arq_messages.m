-- CONSTANTS

const
  WINDOW : 4;                        -- receiver window positions (64 in the design)
  MODULUS : 8;                       -- SSN space (65536 in the design)
  HALF : MODULUS / 2;
  TX_WINDOW : 4;                     -- segments the transmitter may have outstanding
  SEGMENTS : 10;                     -- enough to carry the receiver start past one wrap
  DATA_CAPACITY : 3;                 -- data copies in flight
  ACK_CAPACITY : 2;                  -- ACKs in flight

  -- A copy in flight expires once the transmitter base has passed it by more
  -- than this. HALF - TX_WINDOW is the largest lifetime for which every stale
  -- copy still lands in the duplicate half of the SSN space.
  LIFETIME : HALF - TX_WINDOW;

  -- An ACK whose start is up to MODULUS - TX_WINDOW - 1 behind the base still
  -- decodes as stale, so ACKs may live that long.
  ACK_LIFETIME : MODULUS - TX_WINDOW - 1;

  -- Seeded faults, each of which a run must reject
  FAULT_NONE : 0;
  FAULT_TORN_ENTRY : 1;              -- ACK start and bitmap read at different instants
  FAULT_NO_UNREAD_BOUND : 2;         -- window bound d < WINDOW, ignoring u
  FAULT_LONG_LIFETIME : 3;           -- copies outlive the duplicate half-space
  FAULT_STALE_ACK : 4;               -- transmitter takes any ACK start as new
  FAULT : FAULT_NONE;

-- TYPES

type
  sequence_t : 0..SEGMENTS;          -- true segment number, never wraps
  ssn_t : 0..MODULUS - 1;
  position_t : 0..WINDOW - 1;
  count_t : 0..WINDOW;
  offset_t : 0..TX_WINDOW - 1;
  copies_t : 0..2;
  ack_index_t : 0..ACK_CAPACITY - 1;
  bitmap_t : array [position_t] of boolean;

  ack_t : record
    valid : boolean;
    start : sequence_t;              -- true number of the start, carried as a ghost
    bitmap : bitmap_t;
  end;

-- STATE

var
  -- transmitter
  tx_base : sequence_t;
  tx_acked : array [offset_t] of boolean;

  -- data channel, as copies in flight per segment
  in_flight : array [0..SEGMENTS - 1] of copies_t;

  -- ACK channel, packed from entry 0
  acks : array [ack_index_t] of ack_t;

  -- receiver
  rx_start : sequence_t;
  rx_bitmap : bitmap_t;
  rx_unread : count_t;
  rx_row : array [position_t] of sequence_t;   -- undefined while the row is empty

  -- ACK entry register, used only by the torn-entry fault
  entry_valid : boolean;
  entry_start : sequence_t;

-- FUNCTIONS

function ssn_of(sequence : sequence_t) : ssn_t;
begin
  return sequence % MODULUS;
end;

function distance(ssn : ssn_t; start : ssn_t) : ssn_t;
begin
  return (ssn + MODULUS - start) % MODULUS;
end;

function copies_in_flight() : 0..2 * SEGMENTS;
var total : 0..2 * SEGMENTS;
begin
  total := 0;
  for s : 0..SEGMENTS - 1 do
    total := total + in_flight[s];
  end;
  return total;
end;

function ack_count() : 0..ACK_CAPACITY;
var total : 0..ACK_CAPACITY;
begin
  total := 0;
  for a : ack_index_t do
    if acks[a].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function received(sequence : sequence_t) : boolean;
begin
  if sequence < rx_start then
    return true;
  end;
  if sequence - rx_start < WINDOW then
    return rx_bitmap[sequence - rx_start];
  end;
  return false;
end;

function window_limit() : count_t;
begin
  if FAULT = FAULT_NO_UNREAD_BOUND then
    return WINDOW;
  end;
  return WINDOW - rx_unread;
end;

function lifetime() : 0..MODULUS;
begin
  if FAULT = FAULT_LONG_LIFETIME then
    return MODULUS - WINDOW - TX_WINDOW + 1;
  end;
  return LIFETIME;
end;

procedure remove_ack(index : ack_index_t);
begin
  for a : ack_index_t do
    if a >= index & a < ACK_CAPACITY - 1 then
      acks[a] := acks[a + 1];
    end;
  end;
  undefine acks[ACK_CAPACITY - 1];
  acks[ACK_CAPACITY - 1].valid := false;
end;

procedure send_ack(start : sequence_t; bitmap : bitmap_t);
var index : ack_index_t;
var duplicate : boolean;
begin
  duplicate := false;
  for a : ack_index_t do
    if acks[a].valid & acks[a].start = start & acks[a].bitmap = bitmap then
      duplicate := true;
    end;
  end;
  if !duplicate then
    index := ack_count();
    acks[index].valid := true;
    acks[index].start := start;
    acks[index].bitmap := bitmap;
  end;
end;

-- Copies and ACKs older than their lifetimes leave the channels.
procedure expire();
var a : 0..ACK_CAPACITY;
begin
  for s : 0..SEGMENTS - 1 do
    if s + lifetime() < tx_base then
      in_flight[s] := 0;
    end;
  end;
  a := 0;
  while a < ACK_CAPACITY do
    if acks[a].valid & acks[a].start + ACK_LIFETIME < tx_base then
      remove_ack(a);
    else
      a := a + 1;
    end;
  end;
end;

-- RECEIVER

-- Receive rules with a ghost check of each outcome against the true number.
procedure receive(sequence : sequence_t);
var d : ssn_t;
var row : position_t;
var advance : count_t;
begin
  d := distance(ssn_of(sequence), ssn_of(rx_start));

  if d >= HALF then
    if sequence >= rx_start then
      error "live segment dropped as a duplicate";
    end;
  elsif d < WINDOW & rx_bitmap[d] then
    if sequence != rx_start + d then
      error "held position matched by another segment";
    end;
  elsif d >= window_limit() then
    if sequence < rx_start then
      error "stale copy counted out of window instead of duplicate";
    end;
  else
    if sequence != rx_start + d then
      error "stale copy accepted as a new segment";
    end;
    row := ssn_of(sequence) % WINDOW;
    if !isundefined(rx_row[row]) then
      error "pointer row rewritten before it was read";
    end;
    rx_row[row] := sequence;
    rx_bitmap[d] := true;

    -- first-hole advance
    advance := 0;
    while advance < WINDOW & rx_bitmap[advance] do
      advance := advance + 1;
    end;
    for i : position_t do
      if i + advance < WINDOW then
        rx_bitmap[i] := rx_bitmap[i + advance];
      else
        rx_bitmap[i] := false;
      end;
    end;
    rx_start := rx_start + advance;
    rx_unread := rx_unread + advance;
    if rx_unread > WINDOW then
      error "more released positions than rows";
    end;
  end;
end;

-- TRANSMITTER

procedure take_ack(ack : ack_t);
var k : ssn_t;
var claimed : 0..SEGMENTS + MODULUS + WINDOW;
var acked : array [offset_t] of boolean;
begin
  k := distance(ssn_of(ack.start), ssn_of(tx_base));
  if k <= TX_WINDOW | FAULT = FAULT_STALE_ACK then
    if tx_base + k != ack.start then
      error "ACK start decoded to the wrong segment";
    end;
    if tx_base + k > rx_start then
      error "ACK start ahead of the receiver";
    end;
    for i : position_t do
      if ack.bitmap[i] then
        claimed := tx_base + k + i;
        if claimed >= SEGMENTS then
          error "ACK claims a segment that was never sent";
        elsif !received(claimed) then
          error "ACK claims a missing segment as received";
        end;
      end;
    end;

    for j : offset_t do
      if j + k < TX_WINDOW then
        acked[j] := tx_acked[j + k];
      else
        acked[j] := false;
      end;
      if j < WINDOW then
        acked[j] := acked[j] | ack.bitmap[j];
      end;
    end;
    tx_acked := acked;
    tx_base := tx_base + k;
    expire();
  end;
end;

-- START

startstate "idle"
begin
  tx_base := 0;
  for j : offset_t do
    tx_acked[j] := false;
  end;
  for s : 0..SEGMENTS - 1 do
    in_flight[s] := 0;
  end;
  for a : ack_index_t do
    undefine acks[a];
    acks[a].valid := false;
  end;
  rx_start := 0;
  for i : position_t do
    rx_bitmap[i] := false;
    undefine rx_row[i];
  end;
  rx_unread := 0;
  entry_valid := false;
  undefine entry_start;
end;

-- RULES

ruleset j : offset_t do
  rule "transmit or retransmit"
    tx_base + j < SEGMENTS & !tx_acked[j]
    & in_flight[tx_base + j] < 2 & copies_in_flight() < DATA_CAPACITY
  ==>
  begin
    in_flight[tx_base + j] := in_flight[tx_base + j] + 1;
  end;
end;

ruleset s : 0..SEGMENTS - 1 do
  rule "deliver segment"
    in_flight[s] > 0
  ==>
  begin
    in_flight[s] := in_flight[s] - 1;
    receive(s);
  end;

  rule "lose segment"
    in_flight[s] > 0
  ==>
  begin
    in_flight[s] := in_flight[s] - 1;
  end;
end;

rule "reassembler reads a released row"
  rx_unread > 0
==>
var row : position_t;
begin
  row := ssn_of(rx_start - rx_unread) % WINDOW;
  if rx_row[row] != rx_start - rx_unread then
    error "row holds another segment than the next in order";
  end;
  undefine rx_row[row];
  rx_unread := rx_unread - 1;
end;

rule "frame end sends an ACK"
  FAULT != FAULT_TORN_ENTRY & ack_count() < ACK_CAPACITY
==>
begin
  send_ack(rx_start, rx_bitmap);
end;

rule "torn entry takes the start"
  FAULT = FAULT_TORN_ENTRY & !entry_valid & ack_count() < ACK_CAPACITY
==>
begin
  entry_valid := true;
  entry_start := rx_start;
end;

rule "torn entry takes the bitmap"
  entry_valid
==>
begin
  send_ack(entry_start, rx_bitmap);
  entry_valid := false;
  undefine entry_start;
end;

ruleset a : ack_index_t do
  rule "deliver ACK"
    acks[a].valid
  ==>
  var ack : ack_t;
  begin
    ack := acks[a];
    remove_ack(a);
    take_ack(ack);
  end;

  rule "lose ACK"
    acks[a].valid
  ==>
  begin
    remove_ack(a);
  end;
end;

-- PROPERTIES

invariant "transmitter base never passes the receiver"
  tx_base <= rx_start;

invariant "receiver never passes what was sent"
  rx_start <= SEGMENTS & rx_start <= tx_base + TX_WINDOW;

invariant "bit 0 of the bitmap is clear"
  !rx_bitmap[0];

liveness "every segment can still be delivered"
  rx_start - rx_unread = SEGMENTS;

cover "receiver start wraps the SSN space"
  rx_start > MODULUS;

cover "window full of released rows"
  rx_unread = WINDOW;

cover "stale ACK in flight"
  exists a : ack_index_t do acks[a].valid & acks[a].start < tx_base end;

cover "stale copy in flight at the duplicate boundary"
  exists s : 0..SEGMENTS - 1 do in_flight[s] > 0 & s + HALF = rx_start end;
