-- Slot protocol, message level

-- Left out of this model:
-- Cycle timing. Each commit, release lookup and free is one atomic step, and
-- the commit pipeline, forwarding and the SRAM read hazards are in the
-- pipeline model instead. A status word reaches the scheduler in the step
-- that sends it.
-- The second pseudo-channel and clients 2 and 3. Both slots share one
-- channel, so all their operations meet in one commit order.
-- Ingress depth. Each client has one beat outstanding, so response order is
-- checked in the pipeline model, where a client has up to three beats in
-- flight. The fill buffer holds two fills.
-- Malformed beats, the beat shift and byte offsets. A merge carries its byte
-- strobe already placed in the sector.
-- Scheduler spacing and busy releases. The channel looks up a release only
-- when no stream is running, which stands for the four-cycle rule.
-- Version wrap. States in which a waiting operation carries the version of a
-- later line of its slot are discarded, because the bound on the wait is a
-- timing fact that the pipeline model checks.
-- Resets, enables, counters and the AHB side.
--
-- Versions are 2 bits and are held relative to the slot: every version that
-- belongs to a slot counts the frees of that slot since it was current, so the
-- slot entry itself is always at 0 and the 2-bit compare becomes a test for 0.
-- A free adds one to every version of its slot. This removes the rotation
-- symmetry of the counter and nothing else.

const
  VERSION_COUNT: 4;
  FIFO_DEPTH: 1;
  FILL_DEPTH: 2;

type
  client_t: scalarset(2);
  slot_t: scalarset(2);
  sector_t: scalarset(2);
  byte_t: scalarset(2);
  age_t: 0..VERSION_COUNT-1;
  ahead_t: 0..FIFO_DEPTH-1;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  fill_index_t: 0..FILL_DEPTH-1;
  fill_count_t: 0..FILL_DEPTH;

  sector_mask_t: array[byte_t] of boolean;
  row_t: array[sector_t] of sector_mask_t;
  flags_t: array[sector_t] of boolean;

  slot_state_t: enum {Free, Open, Releasing};

  -- data bytes are tagged by writer, and bytes of earlier lines all count as Earlier
  data_t: enum {Earlier, ClientByte, FillByte};
  expected_t: enum {Unwritten, ByClient, ByFill};

  operation_t: record
    is_fill: boolean;
    client: client_t;
    slot: slot_t;
    age: age_t;
    sector: sector_t;
    strobe: sector_mask_t;
    current: boolean;
    ahead: ahead_t;
  end;

  entry_t: record
    state: slot_state_t;
    valid: flags_t;
    full: flags_t;
  end;

  status_t: record
    slot: slot_t;
    age: age_t;
    valid: flags_t;
    full: flags_t;
  end;

  view_t: record
    open: boolean;
    age: age_t;
    valid: flags_t;
    full: flags_t;
  end;

  request_t: record
    slot: slot_t;
    age: age_t;
  end;

var
  -- block state
  table: array[slot_t] of entry_t;
  mask: array[slot_t] of row_t;
  data: array[slot_t] of array[sector_t] of array[byte_t] of data_t;
  fifo: array[client_t] of array[fifo_index_t] of operation_t;
  fifo_count: array[client_t] of fifo_count_t;
  fill_buffer: array[fill_index_t] of operation_t;
  fill_count: fill_count_t;
  request: request_t;
  stream: request_t;

  -- scheduler state
  view: array[slot_t] of view_t;

  -- reference image of each open line
  expected: array[slot_t] of array[sector_t] of array[byte_t] of expected_t;

  -- clients stop and the scheduler finishes every line
  draining: boolean;

function older(age: age_t): age_t;
begin
  return (age + 1) % VERSION_COUNT;
end;

function sector_all_ones(row: row_t; sector: sector_t): boolean;
begin
  return forall b: byte_t do row[sector][b] end;
end;

function fill_queued(slot: slot_t; sector: sector_t): boolean;
begin
  return exists i: fill_index_t do
    i < fill_count & fill_buffer[i].current & fill_buffer[i].slot = slot
    & fill_buffer[i].sector = sector
  end;
end;

function quiescent(): boolean;
begin
  return isundefined(request.slot) & isundefined(stream.slot) & fill_count = 0
    & (forall c: client_t do fifo_count[c] = 0 end)
    & (forall s: slot_t do table[s].state = Free end);
end;

-- Age every version of a freed slot
-- Sector and strobe of a retired operation are dropped because a stale operation never uses them.
procedure age_slot(slot: slot_t);
begin
  for c: client_t do
    for i: fifo_index_t do
      if i < fifo_count[c] & fifo[c][i].slot = slot then
        fifo[c][i].age := older(fifo[c][i].age);
        fifo[c][i].current := false;
        undefine fifo[c][i].sector;
        undefine fifo[c][i].strobe;
      end;
    end;
  end;
  for i: fill_index_t do
    if i < fill_count & fill_buffer[i].slot = slot then
      fill_buffer[i].age := older(fill_buffer[i].age);
      fill_buffer[i].current := false;
      undefine fill_buffer[i].sector;
    end;
  end;
  view[slot].age := older(view[slot].age);
end;

-- Check a status word against the scheduler view and take it in
procedure deliver_status(word: status_t);
begin
  alias seen: view[word.slot] do
    assert word.age = seen.age "status word for a line the scheduler does not hold";
    if seen.open then
      assert forall s: sector_t do
               (seen.valid[s] -> word.valid[s]) & (seen.full[s] -> word.full[s])
             end "status word clears a flag";
      assert seen.valid != word.valid | seen.full != word.full "status word without a change";
    end;
    seen.open := true;
    seen.valid := word.valid;
    seen.full := word.full;
  endalias;
end;

-- Decide, merge the mask and write one operation
procedure commit(operation: operation_t);
var
  base: row_t;
  new_row: row_t;
  opening: boolean;
  committed: boolean;
  changed: boolean;
  word: status_t;
begin
  alias entry: table[operation.slot] do
  alias line: expected[operation.slot] do

  -- decide from the slot entry
  opening := !operation.is_fill & operation.age = 0 & entry.state = Free;
  committed := opening | (operation.age = 0 & entry.state = Open);

  if committed then
    assert operation.current "commit into a line other than the one the operation named";
  elsif operation.current then
    assert entry.state = Releasing "operation of the open line answered stale";
  end;

  if committed then
    -- form the base row
    for s: sector_t do
      for b: byte_t do
        base[s][b] := !opening & entry.valid[s] & mask[operation.slot][s][b];
      end;
    end;

    -- merge the operation into the row and write the data bytes
    new_row := base;
    for b: byte_t do
      if operation.is_fill then
        if !base[operation.sector][b] then
          assert line[operation.sector][b] != ByClient "fill overwrites a committed client byte";
          data[operation.slot][operation.sector][b] := FillByte;
          line[operation.sector][b] := ByFill;
        else
          assert line[operation.sector][b] != Unwritten "fill skips a byte that nobody wrote";
        end;
        new_row[operation.sector][b] := true;
      elsif operation.strobe[b] then
        data[operation.slot][operation.sector][b] := ClientByte;
        line[operation.sector][b] := ByClient;
        new_row[operation.sector][b] := true;
      end;
    end;
    mask[operation.slot] := new_row;

    -- update the flags and send a status word on a change
    changed := !entry.valid[operation.sector]
             | entry.full[operation.sector] != sector_all_ones(new_row, operation.sector);
    entry.state := Open;
    entry.valid[operation.sector] := true;
    entry.full[operation.sector] := sector_all_ones(new_row, operation.sector);
    if changed then
      word.slot := operation.slot;
      word.age := 0;
      word.valid := entry.valid;
      word.full := entry.full;
      deliver_status(word);
    end;
  end;

  -- answer the requester
  if operation.is_fill then
    if !committed then
      assert !view[operation.slot].open | view[operation.slot].age != operation.age
        "fill answered stale while the scheduler still holds its line";
    end;
  else
    assert operation.ahead = 0 "response overtakes an earlier beat of its client";
  end;

  endalias;
  endalias;
end;

-- Client merges

ruleset c: client_t; s: slot_t; sector: sector_t; first: byte_t; whole: boolean do
  rule "client issues a merge"
    !draining & fifo_count[c] < FIFO_DEPTH
  ==>
  var
    operation: operation_t;
  begin
    operation.is_fill := false;
    operation.client := c;
    operation.slot := s;
    operation.sector := sector;
    for b: byte_t do
      operation.strobe[b] := whole | b = first;
    end;
    operation.age := 0;
    operation.current := true;
    operation.ahead := fifo_count[c];
    fifo[c][fifo_count[c]] := operation;
    fifo_count[c] := fifo_count[c] + 1;
  end;
end;

ruleset c: client_t do
  rule "channel commits a client head"
    fifo_count[c] > 0
  ==>
  begin
    commit(fifo[c][0]);
    for i: fifo_index_t do
      if i + 1 < fifo_count[c] then
        fifo[c][i] := fifo[c][i + 1];
        fifo[c][i].ahead := fifo[c][i].ahead - 1;
      end;
    end;
    fifo_count[c] := fifo_count[c] - 1;
    undefine fifo[c][fifo_count[c]];
  end;
end;

-- Scheduler fills and releases

ruleset s: slot_t; sector: sector_t do
  rule "scheduler sends a fill"
    view[s].open & !view[s].full[sector] & fill_count < FILL_DEPTH & !fill_queued(s, sector)
  ==>
  var
    operation: operation_t;
  begin
    assert table[s].state = Open & view[s].age = 0 "scheduler holds a line that is not open";
    operation.is_fill := true;
    operation.slot := s;
    operation.age := view[s].age;
    operation.sector := sector;
    operation.current := true;
    undefine operation.client;
    undefine operation.strobe;
    undefine operation.ahead;
    fill_buffer[fill_count] := operation;
    fill_count := fill_count + 1;
  end;
end;

rule "channel commits the fill head"
  fill_count > 0
==>
begin
  commit(fill_buffer[0]);
  for i: fill_index_t do
    if i + 1 < fill_count then
      fill_buffer[i] := fill_buffer[i + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill_buffer[fill_count];
end;

-- The scheduler knows that a release frees the slot, so it expects the next version at once.
ruleset s: slot_t do
  rule "scheduler releases a full line"
    view[s].open & (forall sector: sector_t do view[s].full[sector] end) & isundefined(request.slot)
  ==>
  begin
    request.slot := s;
    request.age := view[s].age;
    view[s].open := false;
    view[s].age := VERSION_COUNT - 1;
    undefine view[s].valid;
    undefine view[s].full;
  end;
end;

-- Release lookup, stream and free

rule "channel looks up the release"
  !isundefined(request.slot) & isundefined(stream.slot)
==>
begin
  alias entry: table[request.slot] do
    assert entry.state = Open & request.age = 0 "release of a line that is not open";
    assert forall s: sector_t do entry.full[s] end "release of a line that is not full";
    entry.state := Releasing;
  endalias;
  stream := request;
  undefine request;
end;

rule "channel streams and frees the line"
  !isundefined(stream.slot)
==>
begin
  alias entry: table[stream.slot] do
    -- check every streamed byte against the line
    for s: sector_t do
      for b: byte_t do
        assert expected[stream.slot][s][b] != Unwritten "released line streams an unwritten byte";
        assert data[stream.slot][s][b] != Earlier "released line streams a byte of an earlier line";
        assert (data[stream.slot][s][b] = ClientByte) = (expected[stream.slot][s][b] = ByClient)
          "released line streams the wrong writer's byte";
      end;
    end;

    -- free the slot
    entry.state := Free;
    for s: sector_t do
      entry.valid[s] := false;
      entry.full[s] := false;
      for b: byte_t do
        expected[stream.slot][s][b] := Unwritten;
        data[stream.slot][s][b] := Earlier;
      end;
    end;
    age_slot(stream.slot);
  endalias;
  undefine stream;
end;

-- Drain check
-- In a drain the clients stop. A drain that reaches a state with no move
-- before every slot is free fails the stuck-state check. A drain cannot loop
-- instead, because the scheduler view must equal the slot flags, so the
-- scheduler fills only sectors that are not full and every fill makes one full.

rule "environment starts a drain"
  !draining
==>
begin
  draining := true;
end;

rule "drain completes"
  draining & quiescent()
==>
begin
  draining := false;
end;

startstate "reset"
begin
  for s: slot_t do
    table[s].state := Free;
    for sector: sector_t do
      table[s].valid[sector] := false;
      table[s].full[sector] := false;
      for b: byte_t do
        mask[s][sector][b] := false;
        data[s][sector][b] := Earlier;
        expected[s][sector][b] := Unwritten;
      end;
    end;
    view[s].open := false;
    view[s].age := 0;
    undefine view[s].valid;
    undefine view[s].full;
  end;
  for c: client_t do
    undefine fifo[c];
    fifo_count[c] := 0;
  end;
  undefine fill_buffer;
  fill_count := 0;
  undefine request;
  undefine stream;
  draining := false;
end;

-- Properties

assume "no version wrap"
  forall c: client_t do
    forall i: fifo_index_t do
      i >= fifo_count[c] | fifo[c][i].current | fifo[c][i].age != 0
    end
  end
  & forall i: fill_index_t do
    i >= fill_count | fill_buffer[i].current | fill_buffer[i].age != 0
  end;

invariant "flags follow the mask"
  forall s: slot_t do
    forall sector: sector_t do
      (table[s].full[sector] -> table[s].valid[sector])
      & (table[s].state = Free -> !table[s].valid[sector])
      & (table[s].valid[sector] -> (table[s].full[sector] = sector_all_ones(mask[s], sector)))
    end
  end;

invariant "committed bytes belong to the open line"
  forall s: slot_t do
    forall sector: sector_t do
      forall b: byte_t do
        expected[s][sector][b] != Unwritten
          -> (table[s].state != Free
              & table[s].valid[sector]
              & mask[s][sector][b]
              & data[s][sector][b] != Earlier)
      end
    end
  end;

invariant "scheduler holds every open line"
  forall s: slot_t do
    (view[s].open -> (table[s].state = Open & view[s].age = 0
                      & view[s].valid = table[s].valid & view[s].full = table[s].full))
    & (table[s].state = Open -> (view[s].open | (!isundefined(request.slot) & request.slot = s)))
  end;
