-- ITQ completion protocol

-- Smallest collision size. Both rays are owned by slice 0, so their INCs,
-- ENDs and results share one INC/END FIFO, one result FIFO and one hit
-- state. Each directory entry is one slice's only bin, so two instances
-- compete for two entries. The model leaves out the descriptor fetch and
-- its response routing (a batch is ready once it reaches a descriptor
-- buffer), the FMA latency, credit pulse delays, the age and fill
-- thresholds (a valid entry may launch in any cycle it has a batch credit),
-- primitive and bary (a hit key is {t, instance}), malformed t and count
-- overflow. The lower-level RMW timing is in hit_pipeline.m.

const
  RAYS: 2;
  SLICES: 2;
  BINS: 1;
  INSTANCES: 2;
  T_VALUES: 1;
  QUEUE_SLOTS: 2;
  BATCH_SLOTS: 1;
  DESCRIPTOR_BUFFERS: 1;
  RAYOP_SLOTS: 1;
  RESULT_SLOTS: 1;
  FHIT_SLOTS: 1;
  TRAVERSAL_SLOTS: 2;
  MAX_PAIRS: 2;

type
  RayId: scalarset(RAYS);
  SliceId: 0..SLICES-1;
  BinId: 0..BINS-1;
  Line: 0..INSTANCES-1;
  TValue: 0..T_VALUES-1;
  PairCount: 0..MAX_PAIRS;
  QueueCount: 0..QUEUE_SLOTS;
  QueueIndex: 0..QUEUE_SLOTS-1;
  BatchCount: 0..BATCH_SLOTS;
  BatchIndex: 0..BATCH_SLOTS-1;
  BufferCount: 0..DESCRIPTOR_BUFFERS;
  BufferIndex: 0..DESCRIPTOR_BUFFERS-1;
  RayopCount: 0..RAYOP_SLOTS;
  RayopIndex: 0..RAYOP_SLOTS-1;
  ResultCount: 0..RESULT_SLOTS;
  ResultIndex: 0..RESULT_SLOTS-1;
  FhitCount: 0..FHIT_SLOTS;
  FhitIndex: 0..FHIT_SLOTS-1;
  TraversalIndex: 0..TRAVERSAL_SLOTS-1;

  Pair: record
    ray: RayId;
    line: Line;
  end;

  Batch: record
    line: Line;
    count: QueueCount;
    pairs: array [QueueIndex] of Pair;
  end;

  OpenBin: record
    valid: boolean;
    batch: Batch;
  end;

  Rayop: record
    is_end: boolean;
    ray: RayId;
  end;

  Result: record
    ray: RayId;
    hit: boolean;
    t: TValue;
    line: Line;
  end;

  Best: record
    hit: boolean;
    t: TValue;
    line: Line;
  end;

  HitRecord: record
    is_open: boolean;
    is_end: boolean;
    pending: PairCount;
    pairs: PairCount;
    best: Best;
  end;

  Final: record
    ray: RayId;
    pairs: PairCount;
    best: Best;
  end;

  Slice: record
    bins: array [BinId] of OpenBin;
    batches: array [BatchIndex] of Batch;
    batch_count: BatchCount;
    buffers: array [BufferIndex] of Batch;
    buffer_count: BufferCount;
    ray_out_valid: boolean;
    ray_out: Pair;
    rayops: array [RayopIndex] of Rayop;
    rayop_count: RayopCount;
    results: array [ResultIndex] of Result;
    result_count: ResultCount;
    records: array [RayId] of HitRecord;
    fhits: array [FhitIndex] of Final;
    fhit_count: FhitCount;
  end;

  Entry: record
    valid: boolean;
    line: Line;
    fill: QueueCount;
  end;

  Phase: enum { IDLE, SENDING, ENDED };

  RayState: record
    phase: Phase;
    sent: PairCount;
    returned: PairCount;
    expected: Best;
  end;

  InputRegister: record
    valid: boolean;
    is_end: boolean;
    pair: Pair;
  end;

  TraversalSlot: record
    valid: boolean;
    pair: Pair;
  end;

var
  input: InputRegister;
  directory: array [SliceId] of array [BinId] of Entry;
  pointer: SliceId;
  queue_credit: array [SliceId] of QueueCount;
  batch_credit: array [SliceId] of BatchCount;
  rayop_credit: array [SliceId] of RayopCount;
  result_credit: array [SliceId] of ResultCount;
  slices: array [SliceId] of Slice;
  result_port_valid: boolean;
  result_port: Result;
  hit_port_valid: boolean;
  hit_port: Final;
  traversal: array [TraversalIndex] of TraversalSlot;
  rays: array [RayId] of RayState;

-- Functions

function owner(ray: RayId): SliceId;
begin
  return 0;
end;

function key_less(t: TValue; line: Line; best: Best): boolean;
begin
  return t < best.t | (t = best.t & line < best.line);
end;

function merged(best: Best; result: Result): Best;
var
  next: Best;
begin
  next := best;
  if result.hit & (!best.hit | key_less(result.t, result.line, best)) then
    next.hit := true;
    next.t := result.t;
    next.line := result.line;
  endif;
  return next;
end;

function no_hit(): Best;
var
  best: Best;
begin
  best.hit := false;
  best.t := 0;
  best.line := 0;
  return best;
end;

function held_pairs(s: SliceId): 0..QUEUE_SLOTS * 4;
var
  total: 0..QUEUE_SLOTS * 4;
begin
  total := 0;
  for b: BinId do
    if slices[s].bins[b].valid then
      total := total + slices[s].bins[b].batch.count;
    endif;
  endfor;
  for i: BatchIndex do
    if i < slices[s].batch_count then
      total := total + slices[s].batches[i].count;
    endif;
  endfor;
  for i: BufferIndex do
    if i < slices[s].buffer_count then
      total := total + slices[s].buffers[i].count;
    endif;
  endfor;
  return total;
end;

function batch_pairs_of(batch: Batch; ray: RayId): 0..QUEUE_SLOTS;
var
  total: 0..QUEUE_SLOTS;
begin
  total := 0;
  for i: QueueIndex do
    if i < batch.count then
      if batch.pairs[i].ray = ray then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

-- Count the pairs of a ray between the input register and the traversal unit
function pairs_in_flight(ray: RayId): 0..64;
var
  total: 0..64;
begin
  total := 0;
  if input.valid & !input.is_end then
    if input.pair.ray = ray then
      total := total + 1;
    endif;
  endif;
  for s: SliceId do
    for b: BinId do
      if slices[s].bins[b].valid then
        total := total + batch_pairs_of(slices[s].bins[b].batch, ray);
      endif;
    endfor;
    for i: BatchIndex do
      if i < slices[s].batch_count then
        total := total + batch_pairs_of(slices[s].batches[i], ray);
      endif;
    endfor;
    for i: BufferIndex do
      if i < slices[s].buffer_count then
        total := total + batch_pairs_of(slices[s].buffers[i], ray);
      endif;
    endfor;
    if slices[s].ray_out_valid then
      if slices[s].ray_out.ray = ray then
        total := total + 1;
      endif;
    endif;
  endfor;
  for i: TraversalIndex do
    if traversal[i].valid then
      if traversal[i].pair.ray = ray then
        total := total + 1;
      endif;
    endif;
  endfor;
  return total;
end;

function results_in_flight(ray: RayId): 0..16;
var
  total: 0..16;
begin
  total := 0;
  if result_port_valid then
    if result_port.ray = ray then
      total := total + 1;
    endif;
  endif;
  for s: SliceId do
    for i: ResultIndex do
      if i < slices[s].result_count then
        if slices[s].results[i].ray = ray then
          total := total + 1;
        endif;
      endif;
    endfor;
  endfor;
  return total;
end;

function incs_queued(ray: RayId): 0..16;
var
  total: 0..16;
begin
  total := 0;
  for s: SliceId do
    for i: RayopIndex do
      if i < slices[s].rayop_count then
        if slices[s].rayops[i].ray = ray & !slices[s].rayops[i].is_end then
          total := total + 1;
        endif;
      endif;
    endfor;
  endfor;
  return total;
end;

function end_queued(ray: RayId): boolean;
begin
  if input.valid & input.is_end then
    if input.pair.ray = ray then
      return true;
    endif;
  endif;
  for s: SliceId do
    for i: RayopIndex do
      if i < slices[s].rayop_count then
        if slices[s].rayops[i].ray = ray & slices[s].rayops[i].is_end then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function finals_in_flight(ray: RayId): 0..16;
var
  total: 0..16;
begin
  total := 0;
  if hit_port_valid then
    if hit_port.ray = ray then
      total := total + 1;
    endif;
  endif;
  for s: SliceId do
    for i: FhitIndex do
      if i < slices[s].fhit_count then
        if slices[s].fhits[i].ray = ray then
          total := total + 1;
        endif;
      endif;
    endfor;
  endfor;
  return total;
end;

function find_entry(line: Line; var slice: SliceId; var bin: BinId): boolean;
begin
  for s: SliceId do
    for b: BinId do
      if directory[s][b].valid then
        if directory[s][b].line = line then
          slice := s;
          bin := b;
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- Search slices from the pointer for a free entry in a slice with a queue credit
function find_free(var slice: SliceId; var bin: BinId): boolean;
var
  s: SliceId;
begin
  for step: 0..SLICES-1 do
    s := (pointer + step) % SLICES;
    if queue_credit[s] > 0 then
      for b: BinId do
        if !directory[s][b].valid then
          slice := s;
          bin := b;
          return true;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

function can_accept(): boolean;
var
  slice: SliceId;
  bin: BinId;
begin
  if !input.valid then
    return false;
  endif;
  if rayop_credit[owner(input.pair.ray)] = 0 then
    return false;
  endif;
  if input.is_end then
    return true;
  endif;
  if find_entry(input.pair.line, slice, bin) then
    return queue_credit[slice] > 0;
  endif;
  return find_free(slice, bin);
end;

function can_launch(s: SliceId; b: BinId): boolean;
begin
  return directory[s][b].valid & batch_credit[s] > 0;
end;

-- Slice side of the distribution bus

procedure slice_append(s: SliceId; b: BinId; pair: Pair);
begin
  if !slices[s].bins[b].valid then
    slices[s].bins[b].valid := true;
    slices[s].bins[b].batch.count := 0;
    slices[s].bins[b].batch.line := pair.line;
  endif;
  if slices[s].bins[b].batch.count = QUEUE_SLOTS then
    error "pair for a full queue";
  endif;
  slices[s].bins[b].batch.pairs[slices[s].bins[b].batch.count] := pair;
  slices[s].bins[b].batch.count := slices[s].bins[b].batch.count + 1;
end;

procedure slice_close(s: SliceId; b: BinId; line: Line);
begin
  if !slices[s].bins[b].valid then
    error "close token for an empty bin";
  endif;
  if slices[s].batch_count = BATCH_SLOTS then
    error "close token for a full batch FIFO";
  endif;
  slices[s].batches[slices[s].batch_count] := slices[s].bins[b].batch;
  slices[s].batches[slices[s].batch_count].line := line;
  slices[s].batch_count := slices[s].batch_count + 1;
  slices[s].bins[b].valid := false;
  undefine slices[s].bins[b].batch;
end;

procedure slice_rayop(s: SliceId; is_end: boolean; ray: RayId);
begin
  if slices[s].rayop_count = RAYOP_SLOTS then
    error "ray op for a full INC/END FIFO";
  endif;
  slices[s].rayops[slices[s].rayop_count].is_end := is_end;
  slices[s].rayops[slices[s].rayop_count].ray := ray;
  slices[s].rayop_count := slices[s].rayop_count + 1;
end;

-- Directory side of one bus cycle

procedure accept_input();
var
  slice: SliceId;
  bin: BinId;
  owner_slice: SliceId;
begin
  owner_slice := owner(input.pair.ray);
  rayop_credit[owner_slice] := rayop_credit[owner_slice] - 1;
  if input.is_end then
    slice_rayop(owner_slice, true, input.pair.ray);
  else
    if !find_entry(input.pair.line, slice, bin) then
      if !find_free(slice, bin) then
        error "accepted pair without an entry";
      endif;
      directory[slice][bin].valid := true;
      directory[slice][bin].line := input.pair.line;
      directory[slice][bin].fill := 0;
      pointer := (slice + 1) % SLICES;
    endif;
    queue_credit[slice] := queue_credit[slice] - 1;
    directory[slice][bin].fill := directory[slice][bin].fill + 1;
    slice_append(slice, bin, input.pair);
    slice_rayop(owner_slice, false, input.pair.ray);
  endif;
  input.valid := false;
  undefine input.is_end;
  undefine input.pair;
end;

procedure launch(s: SliceId; b: BinId);
begin
  batch_credit[s] := batch_credit[s] - 1;
  slice_close(s, b, directory[s][b].line);
  directory[s][b].valid := false;
  undefine directory[s][b].line;
  undefine directory[s][b].fill;
end;

-- Hit state

procedure push_final(s: SliceId; ray: RayId);
var
  state: HitRecord;
begin
  state := slices[s].records[ray];
  slices[s].fhits[slices[s].fhit_count].ray := ray;
  slices[s].fhits[slices[s].fhit_count].pairs := state.pairs;
  slices[s].fhits[slices[s].fhit_count].best := state.best;
  slices[s].fhit_count := slices[s].fhit_count + 1;
  slices[s].records[ray].is_open := false;
  undefine slices[s].records[ray].is_end;
  undefine slices[s].records[ray].pending;
  undefine slices[s].records[ray].pairs;
  undefine slices[s].records[ray].best;
end;

procedure open_record(s: SliceId; ray: RayId);
begin
  slices[s].records[ray].is_open := true;
  slices[s].records[ray].is_end := false;
  slices[s].records[ray].pending := 0;
  slices[s].records[ray].pairs := 0;
  slices[s].records[ray].best := no_hit();
end;

procedure apply_rayop(s: SliceId; op: Rayop);
begin
  if !slices[s].records[op.ray].is_open then
    open_record(s, op.ray);
  elsif slices[s].records[op.ray].is_end then
    error "INC or END after END";
  endif;
  if op.is_end then
    slices[s].records[op.ray].is_end := true;
  else
    slices[s].records[op.ray].pending := slices[s].records[op.ray].pending + 1;
    slices[s].records[op.ray].pairs := slices[s].records[op.ray].pairs + 1;
  endif;
end;

procedure apply_result(s: SliceId; result: Result);
begin
  if !slices[s].records[result.ray].is_open then
    error "result for an idle ray";
  endif;
  if slices[s].records[result.ray].pending = 0 then
    error "result with no pair outstanding";
  endif;
  slices[s].records[result.ray].pending := slices[s].records[result.ray].pending - 1;
  slices[s].records[result.ray].best := merged(slices[s].records[result.ray].best, result);
end;

-- Initial state

startstate "reset"
  undefine input;
  input.valid := false;
  for s: SliceId do
    for b: BinId do
      undefine directory[s][b];
      directory[s][b].valid := false;
    endfor;
  endfor;
  pointer := 0;
  for s: SliceId do
    queue_credit[s] := QUEUE_SLOTS;
    batch_credit[s] := BATCH_SLOTS;
    rayop_credit[s] := RAYOP_SLOTS;
    result_credit[s] := RESULT_SLOTS;
    undefine slices[s];
    for b: BinId do
      slices[s].bins[b].valid := false;
    endfor;
    slices[s].batch_count := 0;
    slices[s].buffer_count := 0;
    slices[s].ray_out_valid := false;
    slices[s].rayop_count := 0;
    slices[s].result_count := 0;
    slices[s].fhit_count := 0;
    for r: RayId do
      slices[s].records[r].is_open := false;
    endfor;
  endfor;
  result_port_valid := false;
  undefine result_port;
  hit_port_valid := false;
  undefine hit_port;
  for i: TraversalIndex do
    traversal[i].valid := false;
    undefine traversal[i].pair;
  endfor;
  for r: RayId do
    rays[r].phase := IDLE;
    rays[r].sent := 0;
    rays[r].returned := 0;
    undefine rays[r].expected;
  endfor;
endstartstate;

-- Upper tree

ruleset r: RayId; l: Line do
  rule "upper tree sends a pair"
    !input.valid & rays[r].phase != ENDED & rays[r].sent < MAX_PAIRS
  ==>
  begin
    if rays[r].phase = IDLE then
      rays[r].expected := no_hit();
    endif;
    rays[r].phase := SENDING;
    rays[r].sent := rays[r].sent + 1;
    input.valid := true;
    input.is_end := false;
    input.pair.ray := r;
    input.pair.line := l;
  end;
endruleset;

ruleset r: RayId do
  rule "upper tree sends a ray end"
    !input.valid & rays[r].phase != ENDED
  ==>
  begin
    if rays[r].phase = IDLE then
      rays[r].expected := no_hit();
    endif;
    rays[r].phase := ENDED;
    input.valid := true;
    input.is_end := true;
    input.pair.ray := r;
    undefine input.pair.line;
  end;
endruleset;

-- Directory and distribution bus

rule "bus carries a pair or ray end"
  can_accept()
==>
begin
  accept_input();
end;

ruleset s: SliceId; b: BinId do
  rule "bus carries a close token"
    can_launch(s, b)
  ==>
  begin
    launch(s, b);
  end;

  -- Evaluate the launch on the state before the cycle and append the pair
  -- before the close, so a pair that hits the closing entry joins its batch.
  rule "bus carries a pair and a close token in one cycle"
    can_accept() & can_launch(s, b)
  ==>
  begin
    accept_input();
    launch(s, b);
  end;
endruleset;

-- Slice batch path

ruleset s: SliceId do
  rule "batch moves to a descriptor buffer"
    slices[s].batch_count > 0 & slices[s].buffer_count < DESCRIPTOR_BUFFERS
  ==>
  begin
    slices[s].buffers[slices[s].buffer_count] := slices[s].batches[0];
    slices[s].buffer_count := slices[s].buffer_count + 1;
    for i: BatchIndex do
      if i + 1 < slices[s].batch_count then
        slices[s].batches[i] := slices[s].batches[i + 1];
      endif;
    endfor;
    slices[s].batch_count := slices[s].batch_count - 1;
    undefine slices[s].batches[slices[s].batch_count];
    batch_credit[s] := batch_credit[s] + 1;
  end;

  rule "slice transforms a pair"
    slices[s].buffer_count > 0 & !slices[s].ray_out_valid
  ==>
  var
    pair: Pair;
  begin
    pair := slices[s].buffers[0].pairs[0];
    if pair.line != slices[s].buffers[0].line then
      error "pair transformed with another instance's descriptor";
    endif;
    slices[s].ray_out_valid := true;
    slices[s].ray_out := pair;
    queue_credit[s] := queue_credit[s] + 1;

    -- Drop the pair, then the buffer once it is empty
    for i: QueueIndex do
      if i + 1 < slices[s].buffers[0].count then
        slices[s].buffers[0].pairs[i] := slices[s].buffers[0].pairs[i + 1];
      endif;
    endfor;
    slices[s].buffers[0].count := slices[s].buffers[0].count - 1;
    undefine slices[s].buffers[0].pairs[slices[s].buffers[0].count];
    if slices[s].buffers[0].count = 0 then
      for i: BufferIndex do
        if i + 1 < slices[s].buffer_count then
          slices[s].buffers[i] := slices[s].buffers[i + 1];
        endif;
      endfor;
      slices[s].buffer_count := slices[s].buffer_count - 1;
      undefine slices[s].buffers[slices[s].buffer_count];
    endif;
  end;
endruleset;

-- Traversal outside the block

ruleset s: SliceId; i: TraversalIndex do
  rule "traversal takes a ray"
    slices[s].ray_out_valid & !traversal[i].valid
    & forall j: TraversalIndex do j < i -> traversal[j].valid endforall
  ==>
  begin
    traversal[i].valid := true;
    traversal[i].pair := slices[s].ray_out;
    slices[s].ray_out_valid := false;
    undefine slices[s].ray_out;
  end;
endruleset;

ruleset i: TraversalIndex; outcome: 0..T_VALUES do
  rule "traversal returns a result"
    traversal[i].valid & !result_port_valid
  ==>
  var
    result: Result;
    ray: RayId;
  begin
    ray := traversal[i].pair.ray;
    result.ray := ray;
    result.line := traversal[i].pair.line;
    result.hit := outcome < T_VALUES;
    if outcome < T_VALUES then
      result.t := outcome;
    else
      result.t := 0;
    endif;
    result_port_valid := true;
    result_port := result;
    rays[ray].returned := rays[ray].returned + 1;
    rays[ray].expected := merged(rays[ray].expected, result);

    -- Keep the free slots at the top of the table
    for j: TraversalIndex do
      if j >= i & j + 1 < TRAVERSAL_SLOTS then
        traversal[j] := traversal[j + 1];
      endif;
    endfor;
    traversal[TRAVERSAL_SLOTS - 1].valid := false;
    undefine traversal[TRAVERSAL_SLOTS - 1].pair;
  end;
endruleset;

-- Result distributor

rule "distributor sends a result to its owner"
  result_port_valid & result_credit[owner(result_port.ray)] > 0
==>
var
  s: SliceId;
begin
  s := owner(result_port.ray);
  result_credit[s] := result_credit[s] - 1;
  if slices[s].result_count = RESULT_SLOTS then
    error "result for a full result FIFO";
  endif;
  slices[s].results[slices[s].result_count] := result_port;
  slices[s].result_count := slices[s].result_count + 1;
  result_port_valid := false;
  undefine result_port;
end;

-- Hit state update, INC and END ahead of results

ruleset s: SliceId do
  rule "hit state applies an INC or END"
    slices[s].rayop_count > 0 & slices[s].fhit_count < FHIT_SLOTS
  ==>
  var
    op: Rayop;
  begin
    op := slices[s].rayops[0];
    for i: RayopIndex do
      if i + 1 < slices[s].rayop_count then
        slices[s].rayops[i] := slices[s].rayops[i + 1];
      endif;
    endfor;
    slices[s].rayop_count := slices[s].rayop_count - 1;
    undefine slices[s].rayops[slices[s].rayop_count];
    rayop_credit[s] := rayop_credit[s] + 1;
    apply_rayop(s, op);
    if slices[s].records[op.ray].is_end & slices[s].records[op.ray].pending = 0 then
      push_final(s, op.ray);
    endif;
  end;

  rule "hit state applies a result"
    slices[s].rayop_count = 0 & slices[s].result_count > 0 & slices[s].fhit_count < FHIT_SLOTS
  ==>
  var
    result: Result;
  begin
    result := slices[s].results[0];
    for i: ResultIndex do
      if i + 1 < slices[s].result_count then
        slices[s].results[i] := slices[s].results[i + 1];
      endif;
    endfor;
    slices[s].result_count := slices[s].result_count - 1;
    undefine slices[s].results[slices[s].result_count];
    result_credit[s] := result_credit[s] + 1;
    apply_result(s, result);
    if slices[s].records[result.ray].is_end & slices[s].records[result.ray].pending = 0 then
      push_final(s, result.ray);
    endif;
  end;

  rule "final hit moves to the hit port"
    slices[s].fhit_count > 0 & !hit_port_valid
  ==>
  begin
    hit_port_valid := true;
    hit_port := slices[s].fhits[0];
    for i: FhitIndex do
      if i + 1 < slices[s].fhit_count then
        slices[s].fhits[i] := slices[s].fhits[i + 1];
      endif;
    endfor;
    slices[s].fhit_count := slices[s].fhit_count - 1;
    undefine slices[s].fhits[slices[s].fhit_count];
  end;
endruleset;

-- Upper tree takes the final hit and frees the ray id

rule "upper tree accepts a final hit"
  hit_port_valid
==>
var
  ray: RayId;
begin
  ray := hit_port.ray;
  if rays[ray].phase != ENDED then
    error "final hit before the ray end";
  endif;
  if rays[ray].returned != rays[ray].sent then
    error "final hit with results still outstanding";
  endif;
  if hit_port.pairs != rays[ray].sent then
    error "final hit with a wrong pair count";
  endif;
  if hit_port.best.hit != rays[ray].expected.hit then
    error "final hit flag differs from the merged results";
  endif;
  if hit_port.best.hit then
    if hit_port.best.t != rays[ray].expected.t | hit_port.best.line != rays[ray].expected.line then
      error "final hit differs from the merged results";
    endif;
  endif;
  rays[ray].phase := IDLE;
  rays[ray].sent := 0;
  rays[ray].returned := 0;
  undefine rays[ray].expected;
  hit_port_valid := false;
  undefine hit_port;
end;

-- Credits

invariant "credits match the slots in use"
  forall s: SliceId do
    queue_credit[s] + held_pairs(s) = QUEUE_SLOTS
    & batch_credit[s] + slices[s].batch_count = BATCH_SLOTS
    & rayop_credit[s] + slices[s].rayop_count = RAYOP_SLOTS
    & result_credit[s] + slices[s].result_count = RESULT_SLOTS
  endforall;

-- Ownership

invariant "directory entries and open bins agree"
  forall s: SliceId do forall b: BinId do
    directory[s][b].valid = slices[s].bins[b].valid
    & (directory[s][b].valid ->
        directory[s][b].line = slices[s].bins[b].batch.line
        & directory[s][b].fill = slices[s].bins[b].batch.count)
  endforall endforall;

invariant "one directory entry per instance"
  forall s1: SliceId do forall b1: BinId do forall s2: SliceId do forall b2: BinId do
    (directory[s1][b1].valid & directory[s2][b2].valid & (s1 != s2 | b1 != b2))
      -> directory[s1][b1].line != directory[s2][b2].line
  endforall endforall endforall endforall;

invariant "every pair is in one place"
  forall r: RayId do
    pairs_in_flight(r) + rays[r].returned = rays[r].sent
  endforall;

-- Order and data

invariant "hit record counts every INC and result once"
  forall r: RayId do
    (rays[r].phase != IDLE & finals_in_flight(r) = 0 & slices[owner(r)].records[r].is_open)
      -> (slices[owner(r)].records[r].pairs + incs_queued(r)
            + (input.valid & !input.is_end & input.pair.ray = r ? 1 : 0) = rays[r].sent
          & slices[owner(r)].records[r].pending + rays[r].returned
            = slices[owner(r)].records[r].pairs + results_in_flight(r))
  endforall;

invariant "at most one final hit per ray and only after its end"
  forall r: RayId do
    finals_in_flight(r) <= 1
    & (finals_in_flight(r) = 1 -> rays[r].phase = ENDED & !slices[owner(r)].records[r].is_open
                                   & !end_queued(r))
  endforall;

invariant "idle rays hold nothing"
  forall r: RayId do
    rays[r].phase = IDLE
      -> (pairs_in_flight(r) = 0 & results_in_flight(r) = 0 & finals_in_flight(r) = 0
          & incs_queued(r) = 0 & !end_queued(r) & !slices[owner(r)].records[r].is_open)
  endforall;

-- Deadlock freedom

liveness "every ray can complete"
  forall r: RayId do rays[r].phase = IDLE endforall;
