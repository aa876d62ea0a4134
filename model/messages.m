-- Helicon-GRF batch messages

const
  FAULT: 0;
  LATE_DUPLICATE: 0;

  SLOTS: 2;
  WINDOW: 1;
  BANKS: WINDOW + 1;
  REGIONS: 2;
  VERTICES: 2;
  TRIANGLES: 2;
  WALK: 3;
  STRAYS: 1;
  CHOICES: WINDOW * VERTICES + VERTICES;

type
  SlotId: 0..SLOTS - 1;
  BankId: 0..BANKS - 1;
  WindowPosition: 0..WINDOW - 1;
  RegionId: 0..REGIONS - 1;
  Entry: 0..VERTICES - 1;
  Count: 0..VERTICES;
  RowId: 0..TRIANGLES - 1;
  RowCount: 0..TRIANGLES;
  BatchId: 0..WALK - 1;
  BatchCount: 0..WALK;
  Corner: 0..2;
  Beat: 0..1;
  Choice: 0..CHOICES - 1;

  -- Tag WALK marks data that no batch asked for.
  Tag: 0..WALK;

  Handle: record
    slot: SlotId;
    entry: Entry;
    tag: Tag;
  end;

  Row: record
    corner: array [Corner] of Handle;
    sequence: BatchId;
    stored: boolean;
  end;

  Phase: enum { UNUSED, OPEN, BUILT, HEADER, DISPATCHED, COMMITTED, RETIRED };

  Batch: record
    phase: Phase;
    count: Count;
    slot: SlotId;
    region: RegionId;
    rows: RowCount;
    row: array [RowId] of Row;
    sent: array [Entry] of 0..2;
  end;

  Bank: record
    batch: BatchId;
    slot: SlotId;
    valid: Count;
  end;

  Fit: enum { FITS, NEEDS_SLOT, FULL, INVALID };

var
  batch: array [BatchId] of Batch;
  bank: array [BankId] of Bank;
  window: array [WindowPosition] of BankId;
  open_bank: BankId;
  leaving_bank: boolean;

  slot_owner: array [SlotId] of BatchId;
  slot_release: array [SlotId] of BatchId;
  next_slot: SlotId;
  region_owner: array [RegionId] of BatchId;
  next_region: RegionId;

  current: BatchId;
  next_batch: BatchCount;
  built: BatchCount;

  store: array [SlotId] of array [Entry] of array [Beat] of Tag;
  returned: array [SlotId] of array [Entry] of array [Beat] of boolean;
  strays: 0..STRAYS;

  streaming: BatchId;
  stream_row: RowId;
  stream_step: 0..3;
  next_out: BatchCount;

-- Helpers

function Live(k: BatchId): boolean;
begin
  return batch[k].phase != UNUSED & batch[k].phase != RETIRED
       | (!isundefined(streaming) & streaming = k);
end;

function Reads(k: BatchId; s: SlotId; e: Entry; t: Tag): boolean;
begin
  if batch[k].phase = UNUSED then return false; end;
  for r: RowId do
    if r < batch[k].rows then
      if !isundefined(streaming) & streaming = k & r < stream_row then
      else
        for c: Corner do
          if batch[k].row[r].corner[c].slot = s
           & batch[k].row[r].corner[c].entry = e
           & batch[k].row[r].corner[c].tag != t then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function SlotReadable(s: SlotId): boolean;
begin
  for w: WindowPosition do
    if !isundefined(bank[window[w]].slot) & bank[window[w]].slot = s then
      return true;
    end;
  end;
  for k: BatchId do
    if Live(k) then
      for e: Entry do
        if Reads(k, s, e, WALK) then return true; end;
      end;
    end;
  end;
  return false;
end;

function HeaderSent(k: BatchId): boolean;
begin
  return batch[k].phase = HEADER | batch[k].phase = DISPATCHED
       | batch[k].phase = COMMITTED;
end;

function Held(k: BatchId): boolean;
begin
  return batch[k].phase = HEADER | batch[k].phase = DISPATCHED;
end;

function Complete(k: BatchId): boolean;
begin
  for e: Entry do
    if e < batch[k].count then
      if !returned[batch[k].slot][e][0] | !returned[batch[k].slot][e][1] then
        return false;
      end;
    end;
  end;
  return true;
end;

function RowsStored(k: BatchId): boolean;
begin
  for r: RowId do
    if r < batch[k].rows & !batch[k].row[r].stored then return false; end;
  end;
  return true;
end;

function Fits(c0: Choice; c1: Choice; c2: Choice): Fit;
var
  count: Count;
  choice: Choice;
  missed: boolean;
begin
  count := batch[current].count;
  missed := false;
  for c: Corner do
    choice := (c = 0 ? c0 : (c = 1 ? c1 : c2));
    if choice < WINDOW * VERTICES then
      if bank[window[choice / VERTICES]].valid <= choice % VERTICES then
        return INVALID;
      end;
    else
      if choice - WINDOW * VERTICES > count then return INVALID; end;
      if choice - WINDOW * VERTICES = count then
        if count = VERTICES then return FULL; end;
        if count = 0 then missed := true; end;
        count := count + 1;
      end;
    end;
  end;
  if missed & !isundefined(slot_owner[next_slot]) then return NEEDS_SLOT; end;
  return FITS;
end;

-- Return filter

procedure Accept(s: SlotId; e: Entry; b: Beat; t: Tag);
var
  owner: BatchId;
begin
  if isundefined(slot_owner[s]) then return; end;
  owner := slot_owner[s];
  if !HeaderSent(owner) then return; end;
  if e >= batch[owner].count then return; end;
  if returned[s][e][b] then return; end;
  if b = 1 & !returned[s][e][0] then return; end;

  assert t = owner "return written over a vertex of another batch";
  for k: BatchId do
    if k != owner & Live(k) then
      assert !Reads(k, s, e, t) "return written into a row that a live batch reads";
    end;
  end;

  store[s][e][b] := t;
  returned[s][e][b] := true;
end;

-- Retirement frees the region and every slot released against the batch

procedure Retire(k: BatchId);
begin
  batch[k].phase := RETIRED;
  undefine region_owner[batch[k].region];
  for s: SlotId do
    if !isundefined(slot_release[s]) & slot_release[s] = k then
      undefine slot_owner[s];
      undefine slot_release[s];
    end;
  end;
end;

procedure Close(clear_valid: boolean);
var
  leaving: BankId;
begin
  batch[current].phase := BUILT;

  -- Rotate the banks only if the batch added vertices
  if batch[current].count > 0 then
    leaving := window[0];
    for w: WindowPosition do
      if w < WINDOW - 1 then window[w] := window[w + 1]; end;
    end;
    window[WINDOW - 1] := open_bank;
    open_bank := leaving;
    leaving_bank := true;
    if !isundefined(bank[leaving].slot) then
      slot_release[bank[leaving].slot] := current;
    end;
  end;

  if clear_valid then
    for b: BankId do bank[b].valid := 0; end;
  end;

  undefine current;
end;

-- Start state

startstate "reset"
begin
  for k: BatchId do
    batch[k].phase := UNUSED;
    undefine batch[k].count;
    undefine batch[k].slot;
    undefine batch[k].region;
    undefine batch[k].rows;
    undefine batch[k].row;
    undefine batch[k].sent;
  end;
  for b: BankId do
    undefine bank[b].batch;
    undefine bank[b].slot;
    bank[b].valid := 0;
  end;
  open_bank := 0;
  for w: WindowPosition do window[w] := w + 1; end;
  leaving_bank := false;

  undefine slot_owner;
  undefine slot_release;
  next_slot := 0;
  undefine region_owner;
  next_region := 0;

  undefine current;
  next_batch := 0;
  built := 0;

  undefine store;
  for s: SlotId do for e: Entry do for b: Beat do
    returned[s][e][b] := false;
  end; end; end;
  strays := STRAYS;

  undefine streaming;
  undefine stream_row;
  stream_step := 0;
  next_out := 0;
end;

-- Builder

rule "open batch"
  isundefined(current) & built < WALK
  & isundefined(region_owner[next_region])
  & (!leaving_bank | isundefined(bank[open_bank].batch)
     | batch[bank[open_bank].batch].phase = DISPATCHED
     | batch[bank[open_bank].batch].phase = COMMITTED
     | batch[bank[open_bank].batch].phase = RETIRED)
==>
begin
  current := next_batch;
  next_batch := next_batch + 1;
  batch[current].phase := OPEN;
  batch[current].count := 0;
  batch[current].rows := 0;
  batch[current].region := next_region;
  region_owner[next_region] := current;
  next_region := (next_region + 1) % REGIONS;

  -- The open bank starts empty
  undefine bank[open_bank].batch;
  undefine bank[open_bank].slot;
  bank[open_bank].valid := 0;
  leaving_bank := false;
end;

ruleset c0: Choice; c1: Choice; c2: Choice; draw_end: boolean do
  rule "build triangle"
    !isundefined(current)
    & c0 <= c1 & c1 <= c2
    & batch[current].rows < TRIANGLES
    & Fits(c0, c1, c2) = FITS
    & (draw_end | built < WALK - 1)
  ==>
  var
    choice: Choice;
    row: RowId;
    s: SlotId;
  begin
    row := batch[current].rows;

    for c: Corner do
      choice := (c = 0 ? c0 : (c = 1 ? c1 : c2));
      if choice < WINDOW * VERTICES then
        batch[current].row[row].corner[c].slot := bank[window[choice / VERTICES]].slot;
        batch[current].row[row].corner[c].entry := choice % VERTICES;
        batch[current].row[row].corner[c].tag := bank[window[choice / VERTICES]].batch;
      else
        -- Take the next ring slot at the first miss
        if choice - WINDOW * VERTICES = batch[current].count then
          if batch[current].count = 0 then
            s := next_slot;
            assert !SlotReadable(s) "slot allocated while a live batch can read it";
            slot_owner[s] := current;
            batch[current].slot := s;
            bank[open_bank].slot := s;
            bank[open_bank].batch := current;
            for e: Entry do for b: Beat do
              returned[s][e][b] := false;
            end; end;
            next_slot := (next_slot + 1) % SLOTS;
          end;
          batch[current].sent[batch[current].count] := 0;
          batch[current].count := batch[current].count + 1;
          bank[open_bank].valid := batch[current].count;
        end;
        batch[current].row[row].corner[c].slot := batch[current].slot;
        batch[current].row[row].corner[c].entry := choice - WINDOW * VERTICES;
        batch[current].row[row].corner[c].tag := current;
      end;
    end;

    batch[current].row[row].sequence := built;
    batch[current].row[row].stored := false;
    batch[current].rows := row + 1;
    built := built + 1;

    -- Close after the last triangle of a batch or of a draw
    if draw_end then
      Close(true);
    elsif batch[current].rows = TRIANGLES then
      Close(false);
    end;
  end;
end;

rule "miss at full batch"
  !isundefined(current)
  & batch[current].count = VERTICES & built < WALK
==>
begin
  Close(false);
end;

-- Write buffer drains a row at a time

ruleset k: BatchId; r: RowId do
  rule "row leaves write buffer"
    batch[k].phase != UNUSED & batch[k].phase != RETIRED
    & r < batch[k].rows & !batch[k].row[r].stored
    & (r = 0 | batch[k].row[r - 1].stored)
  ==>
  begin
    batch[k].row[r].stored := true;
  end;
end;

-- Dispatch in build order

ruleset k: BatchId do
  rule "header beat"
    batch[k].phase = BUILT & batch[k].count > 0
    & forall j: BatchId do
        j < k -> !(batch[j].phase = BUILT & batch[j].count > 0)
                 & batch[j].phase != HEADER
      end
  ==>
  begin
    batch[k].phase := HEADER;
  end;

  rule "last index beat"
    batch[k].phase = HEADER
  ==>
  begin
    batch[k].phase := DISPATCHED;
  end;
end;

-- Shader returns

ruleset k: BatchId; e: Entry do
  rule "return beat"
    batch[k].phase = DISPATCHED & e < batch[k].count & batch[k].sent[e] < 2
  ==>
  begin
    Accept(batch[k].slot, e, batch[k].sent[e], k);
    batch[k].sent[e] := batch[k].sent[e] + 1;
  end;
end;

ruleset k: BatchId; e: Entry; b: Beat do
  rule "duplicate beat"
    strays > 0
    & (Held(k) & e < batch[k].count & batch[k].sent[e] > b
       | LATE_DUPLICATE = 1
         & (batch[k].phase = COMMITTED | batch[k].phase = RETIRED)
         & batch[k].count > e)
  ==>
  begin
    Accept(batch[k].slot, e, b, k);
    strays := strays - 1;
  end;
end;

-- A stray names a slot with no dispatched batch, an entry past the
-- count, or beat 1 of a vertex whose beat 0 has not arrived.
ruleset s: SlotId; e: Entry; b: Beat do
  rule "stray beat"
    strays > 0
    & (isundefined(slot_owner[s])
       | !HeaderSent(slot_owner[s])
       | e >= batch[slot_owner[s]].count
       | b = 1 & !returned[s][e][0])
  ==>
  begin
    Accept(s, e, b, WALK);
    strays := strays - 1;
  end;
end;

-- Commit and assembly

ruleset k: BatchId do
  rule "commit"
    (batch[k].phase = DISPATCHED | batch[k].phase = BUILT & batch[k].count = 0)
    & Complete(k)
    & (RowsStored(k) | FAULT = 10)
    & forall j: BatchId do
        j < k -> batch[j].phase = COMMITTED | batch[j].phase = RETIRED
      end
  ==>
  begin
    batch[k].phase := COMMITTED;
  end;
end;

ruleset k: BatchId do
  rule "primitive read"
    batch[k].phase = COMMITTED & isundefined(streaming)
    & forall j: BatchId do j < k -> batch[j].phase = RETIRED end
  ==>
  begin
    streaming := k;
    stream_row := 0;
    stream_step := 1;
    assert batch[k].row[0].stored "primitive row read before it was written";
    if FAULT = 2 & batch[k].rows = 1 then Retire(k); end;
  end;
end;

rule "next primitive read"
  !isundefined(streaming) & stream_step = 0
==>
begin
  stream_row := stream_row + 1;
  stream_step := 1;
  assert batch[streaming].row[stream_row].stored "primitive row read before it was written";
  if FAULT = 2 & stream_row = batch[streaming].rows - 1 then Retire(streaming); end;
end;

rule "vertex read"
  !isundefined(streaming) & stream_step > 0
==>
var
  handle: Handle;
begin
  handle := batch[streaming].row[stream_row].corner[stream_step - 1];
  assert !isundefined(store[handle.slot][handle.entry][0])
       & !isundefined(store[handle.slot][handle.entry][1])
       & store[handle.slot][handle.entry][0] = handle.tag
       & store[handle.slot][handle.entry][1] = handle.tag
       "vertex read holds another vertex";

  if stream_step < 3 then
    stream_step := stream_step + 1;
  else
    assert batch[streaming].row[stream_row].sequence = next_out "triangle out of order";
    next_out := next_out + 1;
    stream_step := 0;

    -- Retire after the last vertex read
    if stream_row = batch[streaming].rows - 1 then
      if FAULT != 2 then Retire(streaming); end;
      undefine batch[streaming].row;
      undefine batch[streaming].sent;
      undefine streaming;
      undefine stream_row;
    end;
  end;
end;

rule "idle"
  built = WALK & isundefined(current) & isundefined(streaming)
  & forall k: BatchId do batch[k].phase = UNUSED | batch[k].phase = RETIRED end
==>
begin
end;

-- Properties

invariant "one owner per region"
  forall r: RegionId do
    !isundefined(region_owner[r]) -> batch[region_owner[r]].phase != RETIRED
  end;

invariant "batches commit in order"
  forall k: BatchId do forall j: BatchId do
    j < k & (batch[k].phase = COMMITTED | batch[k].phase = RETIRED)
    -> batch[j].phase = COMMITTED | batch[j].phase = RETIRED
  end end;

liveness "walk ends"
  built = WALK & isundefined(current) & isundefined(streaming);
