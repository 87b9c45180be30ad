-- Commit and release pipelines, cycle level

-- Left out of this model:
-- The second pseudo-channel and clients 2 and 3. Both slots sit on channel 0
-- (lines 0 and 1), so their operations share one pipeline, and the round robin
-- runs over client 0, client 1 and the fill head.
-- Ingress depth. Each client FIFO holds one beat, and the fill buffer holds
-- one fill. At most three operations are in flight at once (FIFOs, fill
-- buffer and the S, L, M and W registers together). Three operations in W
-- in consecutive cycles reach every choice of the forwarding rule.
-- At most one input event per cycle (one client beat, one fill or one
-- release). The FIFOs and the fill buffer carry a backlog, so operations still
-- reach W in back-to-back cycles around a release.
-- The shape of a beat (sector, strobe and offset) is chosen when the beat
-- reaches W, and the S-stage shift is applied there. Nothing before W reads
-- the shape, so this only merges states.
-- Late beats, which name the version before the current one, come from
-- client 1 only and only to an open slot.
-- The scheduler sends a second fill to a sector only after the first one has
-- been answered, and it never breaks its own rules, so illegal releases
-- (error causes 1 to 3) are not modelled.
-- The read register, lane select register and launch flops. They are fixed
-- delays after the data SRAM, so a read latched at the end of cycle n+3+b is
-- beat b at the pins in cycle n+7+b. Bytes are checked as they leave the
-- SRAM, and the read and free edges are checked against the request cycle n.
-- Resets, enables, counters, occupancy and the AHB side.
--
-- Versions are 2 bits and are held relative to the slot: every version that
-- belongs to a slot counts the frees of that slot since it was current, so the
-- slot entry itself is always at 0 and the 2-bit compare becomes a test for 0.
-- A free adds one to every version of its slot.

const
  VERSION_COUNT: 4;
  FILL_DEPTH: 1;
  MAX_IN_FLIGHT: 3;

type
  slot_t: scalarset(2);
  client_t: 0..1;
  requester_t: 0..2;
  age_t: 0..VERSION_COUNT-1;
  sector_t: 0..1;
  byte_t: 0..1;
  shape_t: 0..6;
  beat_t: 0..3;
  ahead_t: 0..4;
  reader_index_t: 0..1;
  release_cycle_t: 2..6;
  since_t: 1..4;
  fill_index_t: 0..FILL_DEPTH-1;
  fill_count_t: 0..FILL_DEPTH;
  history_t: 1..2;

  byte_mask_t: array[byte_t] of boolean;
  row_t: array[sector_t] of byte_mask_t;
  flags_t: array[sector_t] of boolean;

  slot_state_t: enum {Free, Open, Releasing};

  -- data bytes written by the open line are Current, all others count as Earlier
  data_t: enum {Earlier, Current};
  expected_t: enum {Unwritten, Written};

  -- a merge gets its sector when it reaches W
  operation_t: record
    is_fill: boolean;
    client: client_t;
    slot: slot_t;
    age: age_t;
    sector: sector_t;
    ahead: ahead_t;
  end;

  -- mask SRAM read data; undefined_value marks a read of a row written on the same edge
  mask_read_t: record
    undefined_value: boolean;
    row: row_t;
  end;

  written_t: record
    committed: boolean;
    slot: slot_t;
    row: row_t;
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

  -- cycle counts from the cycle n in which release_valid was high
  reader_t: record
    slot: slot_t;
    cycle: release_cycle_t;
  end;

  input_kind_t: enum {Idle, ClientBeat, FillRequest, ReleaseRequest};

  input_t: record
    kind: input_kind_t;
    client: client_t;
    slot: slot_t;
    sector: sector_t;
    late: boolean;
  end;

var
  -- ingress
  fifo: array[client_t] of operation_t;
  fill_buffer: array[fill_index_t] of operation_t;
  fill_count: fill_count_t;
  pointer: requester_t;

  -- commit pipeline
  stage_s: operation_t;
  stage_l: operation_t;
  stage_m: operation_t;
  stage_w: operation_t;
  mask_read: mask_read_t;
  stored: mask_read_t;
  history: array[history_t] of written_t;

  -- slot table and memories
  table: array[slot_t] of entry_t;
  mask: array[slot_t] of row_t;
  data: array[slot_t] of array[sector_t] of array[byte_t] of data_t;

  -- release pipeline
  request: request_t;
  since_lookup: since_t;
  reader: array[reader_index_t] of reader_t;

  -- scheduler
  view: array[slot_t] of view_t;
  since_release: since_t;

  -- reference image of each open line
  expected: array[slot_t] of array[sector_t] of array[byte_t] of expected_t;

  -- clients stop and the scheduler finishes every line
  draining: boolean;

function older(age: age_t): age_t;
begin
  return (age + 1) % VERSION_COUNT;
end;

function later(since: since_t): since_t;
begin
  if since = 4 then
    return 4;
  end;
  return since + 1;
end;

function sector_all_ones(row: row_t; sector: sector_t): boolean;
begin
  return forall b: byte_t do row[sector][b] end;
end;

function occupied(operation: operation_t): 0..1;
begin
  if isundefined(operation.slot) then
    return 0;
  end;
  return 1;
end;

function in_flight(): 0..7;
begin
  return occupied(fifo[0]) + occupied(fifo[1]) + fill_count
    + occupied(stage_s) + occupied(stage_l) + occupied(stage_m) + occupied(stage_w);
end;

function holds_merge(operation: operation_t): boolean;
begin
  return !isundefined(operation.slot) & !operation.is_fill;
end;

function holds_fill(operation: operation_t; slot: slot_t; sector: sector_t): boolean;
begin
  return !isundefined(operation.slot) & operation.is_fill & operation.age = 0
    & operation.slot = slot & operation.sector = sector;
end;

function fill_outstanding(slot: slot_t; sector: sector_t): boolean;
begin
  return holds_fill(stage_s, slot, sector) | holds_fill(stage_l, slot, sector)
    | holds_fill(stage_m, slot, sector) | holds_fill(stage_w, slot, sector)
    | exists i: fill_index_t do i < fill_count & holds_fill(fill_buffer[i], slot, sector) end;
end;

function client_in_flight(operation: operation_t; client: client_t): boolean;
begin
  return holds_merge(operation) & operation.client = client;
end;

function fill_allowed(slot: slot_t; sector: sector_t): boolean;
begin
  return view[slot].open & !view[slot].full[sector] & fill_count < FILL_DEPTH
    & !fill_outstanding(slot, sector) & in_flight() < MAX_IN_FLIGHT;
end;

function release_allowed(slot: slot_t): boolean;
begin
  return view[slot].open & view[slot].full[0] & view[slot].full[1] & since_release = 4;
end;

function scheduler_can_act(): boolean;
begin
  return exists s: slot_t do
    release_allowed(s) | exists sector: sector_t do fill_allowed(s, sector) end
  end;
end;

-- Only a merge in W has a shape to choose
function shape_fits(shape: shape_t): boolean;
begin
  return holds_merge(stage_w) | shape = 0;
end;

function forwarding(slot: slot_t): boolean;
begin
  return exists h: history_t do history[h].committed & history[h].slot = slot end;
end;

function quiescent(): boolean;
begin
  return isundefined(request.slot) & fill_count = 0
    & (forall i: reader_index_t do isundefined(reader[i].slot) end)
    & isundefined(stage_s.slot) & isundefined(stage_l.slot)
    & isundefined(stage_m.slot) & isundefined(stage_w.slot)
    & (forall c: client_t do isundefined(fifo[c].slot) end)
    & (forall s: slot_t do table[s].state = Free end);
end;

-- Age one waiting operation of a freed slot
procedure age_operation(var operation: operation_t; slot: slot_t);
begin
  if !isundefined(operation.slot) then
    if operation.slot = slot then
      operation.age := older(operation.age);
      assert operation.age != 0 "waiting operation's version wraps to a later line";
    end;
  end;
end;

-- Count one answered beat off the later beats of its client
procedure answer_operation(var operation: operation_t; client: client_t);
begin
  if client_in_flight(operation, client) then
    operation.ahead := operation.ahead - 1;
  end;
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

-- Advance every register by one core_clk edge
procedure clock(input: input_t; shape: shape_t);
var
  w_valid: boolean;
  malformed: boolean;
  strobe: byte_mask_t;
  opening: boolean;
  committed: boolean;
  base: row_t;
  new_row: row_t;
  enable: byte_mask_t;
  changed: boolean;
  word: status_t;
  new_entry: entry_t;
  read_valid: boolean;
  read_slot: slot_t;
  read_sector: sector_t;
  read_byte: byte_t;
  read_beat: beat_t;
  address_busy: boolean;
  freeing: boolean;
  free_slot: slot_t;
  lookup_legal: boolean;
  granted: boolean;
  grant: requester_t;
  head: operation_t;
  next_read: mask_read_t;
  operation: operation_t;
  answered: boolean;
  answered_client: client_t;
  offset: byte_t;
  beat_strobe: byte_mask_t;
  placed: boolean;
  r: requester_t;
begin
  -- shift the beat in W into its sector place
  w_valid := !isundefined(stage_w.slot);
  malformed := false;
  if holds_merge(stage_w) then
    stage_w.sector := shape / 4;
    beat_strobe[0] := true;
    beat_strobe[1] := shape % 4 >= 2;
    offset := shape % 2;
    for j: byte_t do
      strobe[j] := false;
    end;
    for b: byte_t do
      if beat_strobe[b] then
        if b + offset >= 2 then
          malformed := true;
        else
          strobe[b + offset] := true;
        end;
      end;
    end;
  end;

  -- decide the operation in W from the slot entry of this cycle
  committed := false;
  answered := false;
  if w_valid then
    alias entry: table[stage_w.slot] do
      opening := !stage_w.is_fill & !malformed & stage_w.age = 0 & entry.state = Free;
      committed := !malformed & (opening | (stage_w.age = 0 & entry.state = Open));

      if committed then
        assert stage_w.age = 0 "commit into a line other than the one the operation named";
      elsif stage_w.age = 0 & !malformed then
        assert entry.state = Releasing "operation of the open line answered stale";
      end;

      if committed then
        -- form the base row: opening, forwarded or stored
        if opening then
          for s: sector_t do
            for b: byte_t do
              base[s][b] := false;
            end;
          end;
        elsif history[1].committed & history[1].slot = stage_w.slot then
          base := history[1].row;
        elsif history[2].committed & history[2].slot = stage_w.slot then
          base := history[2].row;
        else
          assert !stored.undefined_value "undefined mask row reaches the commit decision";
          for s: sector_t do
            for b: byte_t do
              base[s][b] := entry.valid[s] & stored.row[s][b];
            end;
          end;
        end;

        -- merge into the row and pick the data byte enables
        new_row := base;
        for b: byte_t do
          if stage_w.is_fill then
            enable[b] := !base[stage_w.sector][b];
            new_row[stage_w.sector][b] := true;
          else
            enable[b] := strobe[b];
            new_row[stage_w.sector][b] := base[stage_w.sector][b] | strobe[b];
          end;
        end;
      end;
    endalias;
  end;

  -- read the data SRAM for the release stream
  read_valid := false;
  address_busy := false;
  freeing := false;
  for i: reader_index_t do
    if !isundefined(reader[i].slot) then
      if reader[i].cycle <= 5 then
        assert !address_busy "two releases load the read address on one edge";
        address_busy := true;
      end;
      if reader[i].cycle >= 3 then
        assert !read_valid "two releases read the data SRAM on one edge";
        read_valid := true;
        read_slot := reader[i].slot;
        read_beat := reader[i].cycle - 3;
        read_sector := read_beat / 2;
        read_byte := read_beat % 2;
      end;
      if reader[i].cycle = 6 then
        freeing := true;
        free_slot := reader[i].slot;
      end;
    end;
  end;
  if read_valid then
    assert !(committed & stage_w.slot = read_slot & stage_w.sector = read_sector)
      "release read returns an undefined value";
    assert expected[read_slot][read_sector][read_byte] != Unwritten
      "released line streams an unwritten byte";
    assert data[read_slot][read_sector][read_byte] != Earlier
      "released line streams a byte of an earlier line";
  end;

  -- read the mask SRAM for the operation in L
  if !isundefined(stage_l.slot) then
    if committed & stage_w.slot = stage_l.slot then
      next_read.undefined_value := true;
      undefine next_read.row;
    else
      next_read.undefined_value := false;
      next_read.row := mask[stage_l.slot];
    end;
  else
    undefine next_read;
  end;

  -- write the mask and data SRAMs and the reference image
  if committed then
    mask[stage_w.slot] := new_row;
    for b: byte_t do
      if enable[b] then
        if stage_w.is_fill then
          assert expected[stage_w.slot][stage_w.sector][b] = Unwritten
            "fill overwrites a committed byte";
        end;
        data[stage_w.slot][stage_w.sector][b] := Current;
        expected[stage_w.slot][stage_w.sector][b] := Written;
      elsif stage_w.is_fill then
        assert expected[stage_w.slot][stage_w.sector][b] != Unwritten
          "fill skips a byte that nobody wrote";
      end;
    end;
  end;

  -- answer the operation in W
  if w_valid then
    if stage_w.is_fill then
      if !committed then
        assert !view[stage_w.slot].open | view[stage_w.slot].age != stage_w.age
          "fill answered stale while the scheduler still holds its line";
      end;
    else
      assert stage_w.ahead = 0 "response overtakes an earlier beat of its client";
      answered := true;
      answered_client := stage_w.client;
    end;
  end;

  -- update the slot entry from W and form the status word
  if committed then
    alias entry: table[stage_w.slot] do
      new_entry := entry;
      new_entry.state := Open;
      new_entry.valid[stage_w.sector] := true;
      new_entry.full[stage_w.sector] := sector_all_ones(new_row, stage_w.sector);
      changed := new_entry.valid != entry.valid | new_entry.full != entry.full;
      if changed then
        word.slot := stage_w.slot;
        word.age := 0;
        word.valid := new_entry.valid;
        word.full := new_entry.full;
      end;
    endalias;
  end;

  -- look up the registered release request
  lookup_legal := false;
  if !isundefined(request.slot) then
    assert since_lookup = 4 "release that keeps the spacing rule found busy";
    alias entry: table[request.slot] do
      lookup_legal := entry.state = Open & request.age = 0
                    & (forall s: sector_t do entry.full[s] end);
    endalias;
    assert lookup_legal "release that follows the scheduler rules is refused";
  end;

  -- apply the slot table edge: W, then lookup, then free
  if committed then
    table[stage_w.slot] := new_entry;
  end;
  if lookup_legal then
    table[request.slot].state := Releasing;
  end;
  if freeing then
    alias entry: table[free_slot] do
      entry.state := Free;
      for s: sector_t do
        entry.valid[s] := false;
        entry.full[s] := false;
        for b: byte_t do
          expected[free_slot][s][b] := Unwritten;
          data[free_slot][s][b] := Earlier;
        end;
      end;
    endalias;
  end;

  -- step the readers and start one on a legal lookup
  for i: reader_index_t do
    if !isundefined(reader[i].slot) then
      if reader[i].cycle = 6 then
        undefine reader[i];
      else
        reader[i].cycle := reader[i].cycle + 1;
      end;
    end;
  end;
  if lookup_legal then
    placed := false;
    for i: reader_index_t do
      if !placed & isundefined(reader[i].slot) then
        reader[i].slot := request.slot;
        reader[i].cycle := 2;
        placed := true;
      end;
    end;
    assert placed "no reader free for a legal release";
  end;
  if !isundefined(request.slot) then
    since_lookup := 1;
  else
    since_lookup := later(since_lookup);
  end;
  undefine request;

  -- deliver the status word
  if committed & changed then
    deliver_status(word);
  end;

  -- grant one head in round robin order
  granted := false;
  for i: requester_t do
    r := (pointer + i) % 3;
    if !granted then
      if r < 2 then
        if !isundefined(fifo[r].slot) then
          granted := true;
          grant := r;
        end;
      elsif fill_count > 0 then
        granted := true;
        grant := r;
      end;
    end;
  end;
  if granted then
    if grant < 2 then
      head := fifo[grant];
      undefine fifo[grant];
    else
      head := fill_buffer[0];
      for i: fill_index_t do
        if i + 1 < fill_count then
          fill_buffer[i] := fill_buffer[i + 1];
        end;
      end;
      fill_count := fill_count - 1;
      undefine fill_buffer[fill_count];
    end;
    pointer := (grant + 1) % 3;
  else
    undefine head;
  end;

  -- move the pipeline
  history[2] := history[1];
  history[1].committed := committed;
  if committed then
    history[1].slot := stage_w.slot;
    history[1].row := new_row;
  else
    undefine history[1].slot;
    undefine history[1].row;
  end;
  stage_w := stage_m;
  stored := mask_read;
  stage_m := stage_l;
  mask_read := next_read;
  stage_l := stage_s;
  stage_s := head;

  -- count the answered beat off its client
  if answered then
    answer_operation(fifo[answered_client], answered_client);
    answer_operation(stage_s, answered_client);
    answer_operation(stage_l, answered_client);
    answer_operation(stage_m, answered_client);
    answer_operation(stage_w, answered_client);
  end;

  -- take the inputs of this cycle
  switch input.kind
  case ClientBeat:
    operation.is_fill := false;
    operation.client := input.client;
    operation.slot := input.slot;
    undefine operation.sector;
    if input.late then
      operation.age := 1;
    else
      operation.age := 0;
    end;
    operation.ahead := 0;
    if client_in_flight(stage_s, input.client) then operation.ahead := operation.ahead + 1; end;
    if client_in_flight(stage_l, input.client) then operation.ahead := operation.ahead + 1; end;
    if client_in_flight(stage_m, input.client) then operation.ahead := operation.ahead + 1; end;
    if client_in_flight(stage_w, input.client) then operation.ahead := operation.ahead + 1; end;
    fifo[input.client] := operation;
  case FillRequest:
    operation.is_fill := true;
    undefine operation.client;
    operation.slot := input.slot;
    operation.sector := input.sector;
    operation.age := view[input.slot].age;
    undefine operation.ahead;
    fill_buffer[fill_count] := operation;
    fill_count := fill_count + 1;
  case ReleaseRequest:
    request.slot := input.slot;
    request.age := view[input.slot].age;
    view[input.slot].open := false;
    view[input.slot].age := VERSION_COUNT - 1;
    undefine view[input.slot].valid;
    undefine view[input.slot].full;
  end;
  if input.kind = ReleaseRequest then
    since_release := 1;
  else
    since_release := later(since_release);
  end;

  -- age every version of the freed slot
  if freeing then
    for c: client_t do
      age_operation(fifo[c], free_slot);
    end;
    for i: fill_index_t do
      if i < fill_count then
        age_operation(fill_buffer[i], free_slot);
      end;
    end;
    age_operation(stage_s, free_slot);
    age_operation(stage_l, free_slot);
    age_operation(stage_m, free_slot);
    age_operation(stage_w, free_slot);
    if !isundefined(request.slot) then
      if request.slot = free_slot then
        request.age := older(request.age);
      end;
    end;
    view[free_slot].age := older(view[free_slot].age);
  end;

  -- drop register values that no later decision reads
  -- A forwarded, opening or stale operation never reads its stored row, and a
  -- line that is not open is never forwarded.
  for h: history_t do
    if history[h].committed then
      if table[history[h].slot].state != Open then
        history[h].committed := false;
        undefine history[h].slot;
        undefine history[h].row;
      end;
    end;
  end;
  if !isundefined(stage_m.slot) then
    if stage_m.age != 0 | table[stage_m.slot].state != Open
       | (history[1].committed & history[1].slot = stage_m.slot) then
      undefine mask_read;
    end;
  else
    undefine mask_read;
  end;
  if !isundefined(stage_w.slot) then
    if stage_w.age != 0 | table[stage_w.slot].state != Open | forwarding(stage_w.slot) then
      undefine stored;
    end;
  else
    undefine stored;
  end;
  if history[1].committed & history[2].committed then
    if history[1].slot = history[2].slot then
      undefine history[2].row;
    end;
  end;
end;

-- Inputs, one event per cycle, and the shape of a merge that reaches W

-- Shapes: sector = shape / 4, then beat strobe 01 or 11 at offset 0 or 1.
-- Strobe 11 at offset 1 crosses the sector (malformed), which is kept for sector 0 only.
ruleset shape: shape_t do

  rule "cycle without input"
    shape_fits(shape) & (!draining | !scheduler_can_act())
  ==>
  var
    input: input_t;
  begin
    undefine input;
    input.kind := Idle;
    clock(input, shape);
  end;

  ruleset c: client_t; s: slot_t; late: boolean do
    rule "cycle with a client beat"
      shape_fits(shape) & !draining & isundefined(fifo[c].slot) & in_flight() < MAX_IN_FLIGHT
      & (!late | (c = 1 & table[s].state = Open))
    ==>
    var
      input: input_t;
    begin
      undefine input;
      input.kind := ClientBeat;
      input.client := c;
      input.slot := s;
      input.late := late;
      clock(input, shape);
    end;
  end;

  ruleset s: slot_t; sector: sector_t do
    rule "cycle with a fill"
      shape_fits(shape) & fill_allowed(s, sector)
    ==>
    var
      input: input_t;
    begin
      undefine input;
      input.kind := FillRequest;
      input.slot := s;
      input.sector := sector;
      clock(input, shape);
    end;
  end;

  ruleset s: slot_t do
    rule "cycle with a release"
      shape_fits(shape) & release_allowed(s)
    ==>
    var
      input: input_t;
    begin
      undefine input;
      input.kind := ReleaseRequest;
      input.slot := s;
      clock(input, shape);
    end;
  end;

end;

-- Drain check
-- In a drain the clients stop and the scheduler acts whenever it can. A drain
-- that stops changing state before every slot is free fails the stuttering
-- check. A drain cannot loop instead, because the scheduler view must equal the
-- slot flags, a fill to a held line is never stale and a legal release is never
-- refused, so every scheduler action fills a sector or frees a line.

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
  undefine fifo;
  undefine fill_buffer;
  fill_count := 0;
  pointer := 0;
  undefine stage_s;
  undefine stage_l;
  undefine stage_m;
  undefine stage_w;
  undefine mask_read;
  undefine stored;
  for h: history_t do
    history[h].committed := false;
    undefine history[h].slot;
    undefine history[h].row;
  end;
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
  undefine request;
  since_lookup := 4;
  undefine reader;
  since_release := 4;
  draining := false;
end;

-- Properties

invariant "flags follow the slot state"
  forall s: slot_t do
    forall sector: sector_t do
      (table[s].full[sector] -> table[s].valid[sector])
      & (table[s].state = Free -> !table[s].valid[sector])
    end
  end;

invariant "committed bytes belong to the open line"
  forall s: slot_t do
    forall sector: sector_t do
      forall b: byte_t do
        expected[s][sector][b] != Unwritten
          -> (table[s].state != Free & table[s].valid[sector] & data[s][sector][b] != Earlier)
      end
    end
  end;

invariant "scheduler holds every open line"
  forall s: slot_t do
    (view[s].open -> (table[s].state = Open & view[s].age = 0
                      & view[s].valid = table[s].valid & view[s].full = table[s].full))
    & (table[s].state = Open -> (view[s].open | (!isundefined(request.slot) & request.slot = s)))
  end;
