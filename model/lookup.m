-- Helicon-GRF lookup pipeline

const
  FAULT: 0;

  WINDOW: 1;
  BANKS: WINDOW + 1;
  VERTICES: 2;
  SLOTS: 3;
  REGIONS: 3;
  TRIANGLES: 2;
  WALK: 3;
  INDICES: 2;
  BUFFER: 2;

type
  BankId: 0..BANKS - 1;
  WindowPosition: 0..WINDOW - 1;
  Entry: 0..VERTICES - 1;
  Count: 0..VERTICES;
  SlotId: 0..SLOTS - 1;
  RegionId: 0..REGIONS - 1;
  RowId: 0..TRIANGLES - 1;
  RowCount: 0..TRIANGLES;
  BatchId: 0..WALK - 1;
  BatchCount: 0..WALK;
  Corner: 0..2;
  Index: 0..INDICES - 1;

  -- A shaded vertex is its index plus INDICES times the draw parity.
  Vertex: 0..2 * INDICES - 1;

  Handle: record
    slot: SlotId;
    entry: Entry;
    vertex: Vertex;
  end;

  Row: record
    batch: BatchId;
    row: RowId;
    sequence: BatchId;
    corner: array [Corner] of Handle;
  end;

  Phase: enum { UNUSED, OPEN, BUILT, HEADER, DISPATCHED, COMPLETE, COMMITTED, RETIRED };

  Batch: record
    phase: Phase;
    count: Count;
    slot: SlotId;
    bank: BankId;
    region: RegionId;
    rows: RowCount;
    draw: 0..1;
    shaded: array [Entry] of Vertex;
  end;

  Bank: record
    valid: array [Entry] of boolean;
    data: array [Entry] of Index;
    slot: SlotId;
    batch: BatchId;
  end;

  Result: record
    batch: BatchId;
    row: RowId;
    sequence: BatchId;
    bank: BankId;
    entry: Entry;
    vertex: Vertex;
    corner: Corner;
  end;

var
  bank: array [BankId] of Bank;
  window: array [WindowPosition] of BankId;
  open_bank: BankId;
  bank_waiting: boolean;

  batch: array [BatchId] of Batch;
  current: BatchId;
  closing: boolean;
  draw_ends: boolean;
  draw: 0..1;
  next_batch: BatchCount;

  taken: array [Corner] of Index;
  consumed: 0..3;
  position: 0..3;
  looked_up: BatchCount;
  last_in_draw: boolean;

  result: Result;
  row: Row;

  buffer: array [0..BUFFER - 1] of Row;
  buffered: 0..BUFFER;
  primitive: array [RegionId] of array [RowId] of Row;

  slot_owner: array [SlotId] of BatchId;
  slot_release: array [SlotId] of BatchId;
  next_slot: SlotId;
  region_owner: array [RegionId] of BatchId;
  next_region: RegionId;

  store: array [SlotId] of array [Entry] of Vertex;
  streaming: BatchId;
  stream_row: RowId;
  next_out: BatchCount;

-- Helpers

function Live(k: BatchId): boolean;
begin
  return batch[k].phase != UNUSED & batch[k].phase != RETIRED;
end;

function Dispatched(k: BatchId): boolean;
begin
  return batch[k].phase = DISPATCHED | batch[k].phase = COMPLETE
       | batch[k].phase = COMMITTED | batch[k].phase = RETIRED;
end;

function BankReady(b: BankId): boolean;
begin
  if isundefined(bank[b].batch) then return true; end;
  return Dispatched(bank[b].batch) | FAULT = 3;
end;

function Buffered(k: BatchId): boolean;
begin
  for i: 0..BUFFER - 1 do
    if i < buffered & buffer[i].batch = k then return true; end;
  end;
  return !isundefined(result.batch) & result.batch = k;
end;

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
  undefine batch[k].shaded;
end;

-- Close the open batch, rotating the banks if it added vertices
procedure Close();
var
  leaving: BankId;
begin
  batch[current].phase := BUILT;
  if batch[current].count > 0 then
    leaving := window[0];
    for w: WindowPosition do
      if w < WINDOW - 1 then window[w] := window[w + 1]; end;
    end;
    window[WINDOW - 1] := open_bank;
    open_bank := leaving;
    bank_waiting := true;
    if !isundefined(bank[leaving].slot) & !isundefined(bank[leaving].batch) then
      slot_release[bank[leaving].slot] := current;
    end;
  end;
  if draw_ends then
    for b: BankId do for e: Entry do bank[b].valid[e] := false; end; end;
    draw := 1 - draw;
    draw_ends := false;
  end;
  undefine current;
  closing := false;
end;

-- Start state

startstate "reset"
begin
  for b: BankId do
    for e: Entry do bank[b].valid[e] := false; end;
    undefine bank[b].data;
    undefine bank[b].slot;
    undefine bank[b].batch;
  end;
  open_bank := 0;
  for w: WindowPosition do window[w] := w + 1; end;
  bank_waiting := false;

  for k: BatchId do
    batch[k].phase := UNUSED;
    undefine batch[k].count;
    undefine batch[k].slot;
    undefine batch[k].bank;
    undefine batch[k].region;
    undefine batch[k].rows;
    undefine batch[k].draw;
    undefine batch[k].shaded;
  end;
  undefine current;
  closing := false;
  draw_ends := false;
  draw := 0;
  next_batch := 0;

  undefine taken;
  consumed := 0;
  position := 0;
  looked_up := 0;
  last_in_draw := false;

  undefine result;
  undefine row;
  undefine buffer;
  buffered := 0;
  undefine primitive;

  undefine slot_owner;
  undefine slot_release;
  next_slot := 0;
  undefine region_owner;
  next_region := 0;

  undefine store;
  undefine streaming;
  undefine stream_row;
  next_out := 0;
end;

-- One clock edge. The rule parameters are the inputs of the cycle:
-- the index at the queue head (INDICES for an empty queue), its draw
-- end bit, disp_ready, completion of the oldest dispatched batch, and
-- setup taking the next triangle.
ruleset input: 0..INDICES; ends: boolean; ready: boolean; done: boolean; take: boolean do
  rule "cycle"
    (input < INDICES | !ends)
    & !(looked_up = WALK & input < INDICES)
    & (looked_up < WALK | closing | !isundefined(current) | !isundefined(streaming)
       | !isundefined(result.bank) | !isundefined(row.batch) | buffered > 0
       | exists k: BatchId do Live(k) end)
  ==>
  var
    x: Index;
    hits: 0..BANKS * VERTICES;
    hit_bank: BankId;
    hit_entry: Entry;
    corner: Corner;
    assembly_read: boolean;
    s: SlotId;
    handle: Handle;
    entry: Entry;
    new_row: Row;
    beat_sent: boolean;
    present: boolean;
  begin

    -- Assembly reads one triangle when setup takes it
    assembly_read := false;
    if take then
      if isundefined(streaming) then
        for j: BatchId do
          if isundefined(streaming) & batch[j].phase = COMMITTED then
            streaming := j;
            stream_row := 0;
          end;
        end;
      end;
      if !isundefined(streaming) then
        assembly_read := true;
        new_row := primitive[batch[streaming].region][stream_row];
        assert !isundefined(new_row.batch) & new_row.batch = streaming
             & new_row.row = stream_row "primitive row read before it was written";
        for c: Corner do
          handle := new_row.corner[c];
          assert !isundefined(store[handle.slot][handle.entry])
               & store[handle.slot][handle.entry] = handle.vertex
               "vertex read holds another vertex";
        end;
        assert new_row.sequence = next_out "triangle out of order";
        next_out := next_out + 1;
        if stream_row = batch[streaming].rows - 1 then
          Retire(streaming);
          undefine streaming;
          undefine stream_row;
        else
          stream_row := stream_row + 1;
        end;
      end;
    end;

    -- Drain the write buffer in a store cycle that assembly leaves free
    if !assembly_read & buffered > 0 then
      new_row := buffer[0];
      primitive[batch[new_row.batch].region][new_row.row] := new_row;
      if buffered = 2 then buffer[0] := buffer[1]; end;
      undefine buffer[buffered - 1];
      buffered := buffered - 1;
    end;

    -- Commit the oldest batch in flight
    for j: BatchId do
      if batch[j].phase = COMPLETE | batch[j].phase = BUILT & batch[j].count = 0 then
        if (forall i: BatchId do i < j -> batch[i].phase = COMMITTED | batch[i].phase = RETIRED end)
           & (!Buffered(j) | FAULT = 10) then
          batch[j].phase := COMMITTED;
        end;
      end;
    end;

    -- Complete the oldest dispatched batch
    if done then
      for j: BatchId do
        if batch[j].phase = DISPATCHED
           & forall i: BatchId do i < j -> batch[i].phase != DISPATCHED end then
          for e: Entry do
            if e < batch[j].count then
              store[batch[j].slot][e] := batch[j].shaded[e];
            end;
          end;
          batch[j].phase := COMPLETE;
        end;
      end;
    end;

    -- Send one dispatch beat, reading the indices from the bank
    beat_sent := !ready;
    for j: BatchId do
      if !beat_sent & batch[j].phase = HEADER then
          for e: Entry do
            if e < batch[j].count then
              batch[j].shaded[e] := bank[batch[j].bank].data[e] + INDICES * batch[j].draw;
            end;
          end;
        batch[j].phase := DISPATCHED;
        beat_sent := true;
      end;
    end;
    for j: BatchId do
      if !beat_sent & batch[j].phase = BUILT & batch[j].count > 0 then
        batch[j].phase := HEADER;
        beat_sent := true;
      end;
    end;

    -- Encode the registered result with its bank's slot
    if !isundefined(result.bank) then
      row.corner[result.corner].slot := bank[result.bank].slot;
      row.corner[result.corner].entry := result.entry;
      row.corner[result.corner].vertex := result.vertex;
      if result.corner = 2 then
        row.batch := result.batch;
        row.row := result.row;
        row.sequence := result.sequence;
        assert buffered < BUFFER "write buffer overflow";
        buffer[buffered] := row;
        buffered := buffered + 1;
        undefine row;
      end;
      undefine result;
    end;

    -- Close the batch or open the next one
    if closing then
      Close();
    end;
    if isundefined(current) & !closing & looked_up < WALK then
      if isundefined(region_owner[next_region]) & BankReady(open_bank) then
        current := next_batch;
        next_batch := next_batch + 1;
        batch[current].phase := OPEN;
        batch[current].count := 0;
        batch[current].rows := 0;
        batch[current].draw := draw;
        batch[current].bank := open_bank;
        batch[current].region := next_region;
        region_owner[next_region] := current;
        next_region := (next_region + 1) % REGIONS;
        if bank_waiting then
          for e: Entry do bank[open_bank].valid[e] := false; end;
          undefine bank[open_bank].batch;
          bank_waiting := false;
        end;
      end;
    elsif !isundefined(current) & !closing then

      -- Present the replayed index or the queue head
      present := true;
      if position < consumed then
        x := taken[position];
      elsif input < INDICES then
        x := input;
      else
        present := false;
      end;

      if present then
        hits := 0;
        for b: BankId do
          for e: Entry do
            if bank[b].valid[e] & bank[b].data[e] = x then
              hits := hits + 1;
              hit_bank := b;
              hit_entry := e;
            end;
          end;
        end;
        assert hits <= 1 "index matches two tag entries";

        if hits = 0 & batch[current].count = 0 & !isundefined(slot_owner[next_slot]) then
          -- Stall on the first miss until the next slot is free
          if position = consumed then
            taken[position] := x;
            consumed := consumed + 1;
            if position = 2 then last_in_draw := ends; end;
          end;

        elsif hits = 0 & batch[current].count = VERTICES then
          -- Close the full batch and replay the triangle from its first index
          if position = consumed then
            taken[position] := x;
            consumed := consumed + 1;
            if position = 2 then last_in_draw := ends; end;
          end;
          position := 0;
          undefine row;
          closing := true;

        else
          -- Write the next free entry unless the batch is full
          if batch[current].count < VERTICES then
            bank[open_bank].data[batch[current].count] := x;
          elsif FAULT = 11 then
            bank[open_bank].data[batch[current].count % VERTICES] := x;
          end;

          if position = consumed then
            taken[position] := x;
            consumed := consumed + 1;
            if position = 2 then last_in_draw := ends; end;
          end;

          corner := position;
          result.batch := current;
          result.row := batch[current].rows;
          result.sequence := looked_up;
          result.corner := corner;
          result.vertex := x + INDICES * draw;
          if hits = 1 then
            result.bank := hit_bank;
            result.entry := hit_entry;
          else
            entry := batch[current].count;
            if entry = 0 then
              s := next_slot;
              for w: WindowPosition do
                assert isundefined(bank[window[w]].slot) | bank[window[w]].slot != s
                  "slot allocated while its bank is in the window";
              end;
              slot_owner[s] := current;
              batch[current].slot := s;
              bank[open_bank].slot := s;
              bank[open_bank].batch := current;
              next_slot := (next_slot + 1) % SLOTS;
            end;
            bank[open_bank].valid[entry] := true;
            batch[current].count := entry + 1;
            result.bank := open_bank;
            result.entry := entry;
          end;

          -- Finish the triangle and close after its last row
          position := position + 1;
          if position = 3 then
            batch[current].rows := batch[current].rows + 1;
            looked_up := looked_up + 1;
            if last_in_draw | looked_up = WALK then draw_ends := true; end;
            if draw_ends | batch[current].rows = TRIANGLES then closing := true; end;
            position := 0;
            consumed := 0;
            undefine taken;
            last_in_draw := false;
          end;
        end;
      end;
    end;
  end;
end;

rule "idle"
  looked_up = WALK & isundefined(current) & !closing & isundefined(streaming)
  & isundefined(result.bank) & buffered = 0
  & forall k: BatchId do !Live(k) end
==>
begin
end;

-- Properties

invariant "one owner per slot"
  forall s: SlotId do
    !isundefined(slot_owner[s]) -> batch[slot_owner[s]].phase != UNUSED
  end;

liveness "walk ends"
  looked_up = WALK & isundefined(current) & !closing & isundefined(streaming)
  & forall k: BatchId do !Live(k) end;
