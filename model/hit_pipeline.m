-- ITQ hit-state pipeline

-- One rule is one rising clk edge. The issue stage pops an op (INC or END
-- ahead of results) and samples the SRAM read address, the merge stage
-- writes the merged record at the next edge. The model leaves out the
-- primitive, instance and bary fields (a hit key is t alone), malformed t,
-- count overflow and error pulses, and it limits a ray to two pairs.

const
  RAYS: 2;
  MAX_PAIRS: 2;
  T_VALUES: 2;
  RAYOP_SLOTS: 2;
  RESULT_SLOTS: 2;
  FHIT_SLOTS: 2;

type
  RayId: 0..RAYS-1;
  TValue: 0..T_VALUES-1;
  PairCount: 0..MAX_PAIRS;
  RayopCount: 0..RAYOP_SLOTS;
  RayopIndex: 0..RAYOP_SLOTS-1;
  ResultCount: 0..RESULT_SLOTS;
  ResultIndex: 0..RESULT_SLOTS-1;
  FhitCount: 0..FHIT_SLOTS;
  FhitIndex: 0..FHIT_SLOTS-1;

  OpKind: enum { OP_INC, OP_END, OP_MISS, OP_HIT };

  Op: record
    kind: OpKind;
    ray: RayId;
    t: TValue;
  end;

  HitRecord: record
    is_open: boolean;
    is_end: boolean;
    pending: PairCount;
    pairs: PairCount;
    hit: boolean;
    t: TValue;
  end;

  Final: record
    ray: RayId;
    pairs: PairCount;
    hit: boolean;
    t: TValue;
  end;

  Stage: record
    valid: boolean;
    op: Op;
    expected: HitRecord;
  end;

  WriteBack: record
    valid: boolean;
    ray: RayId;
    data: HitRecord;
  end;

  Phase: enum { IDLE, SENDING, ENDED };

  RayState: record
    phase: Phase;
    incs: PairCount;
    results: PairCount;
    expected_hit: boolean;
    expected_t: TValue;
    reference: HitRecord;
  end;

var
  rayops: array [RayopIndex] of Op;
  rayop_count: RayopCount;
  results: array [ResultIndex] of Op;
  result_count: ResultCount;
  merge_stage: Stage;
  read_data: HitRecord;
  last_write: WriteBack;
  sram: array [RayId] of HitRecord;
  fhits: array [FhitIndex] of Final;
  fhit_count: FhitCount;
  rays: array [RayId] of RayState;

-- Merge rule

function idle_record(): HitRecord;
var
  state: HitRecord;
begin
  undefine state;
  state.is_open := false;
  return state;
end;

function apply_op(current: HitRecord; op: Op): HitRecord;
var
  next: HitRecord;
begin
  next := current;
  if !next.is_open then
    if op.kind = OP_MISS | op.kind = OP_HIT then
      error "result for an idle ray";
    endif;
    next.is_open := true;
    next.is_end := false;
    next.pending := 0;
    next.pairs := 0;
    next.hit := false;
    next.t := 0;
  endif;
  switch op.kind
  case OP_INC:
    if next.is_end then
      error "INC after END";
    endif;
    next.pending := next.pending + 1;
    next.pairs := next.pairs + 1;
  case OP_END:
    if next.is_end then
      error "second END";
    endif;
    next.is_end := true;
  case OP_MISS:
    if next.pending = 0 then
      error "result with no pair outstanding";
    endif;
    next.pending := next.pending - 1;
  case OP_HIT:
    if next.pending = 0 then
      error "result with no pair outstanding";
    endif;
    next.pending := next.pending - 1;
    if !next.hit | op.t < next.t then
      next.hit := true;
      next.t := op.t;
    endif;
  endswitch;
  return next;
end;

function is_final(current: HitRecord): boolean;
begin
  return current.is_open & current.is_end & current.pending = 0;
end;

function same_record(a: HitRecord; b: HitRecord): boolean;
begin
  if a.is_open != b.is_open then
    return false;
  endif;
  if !a.is_open then
    return true;
  endif;
  return a.is_end = b.is_end & a.pending = b.pending & a.pairs = b.pairs & a.hit = b.hit
         & (!a.hit | a.t = b.t);
end;

-- Environment guards

function may_send_rayop(kind: 0..2; ray: RayId): boolean;
begin
  if kind = 0 then
    return ray = 0;
  endif;
  if rayop_count = RAYOP_SLOTS | rays[ray].phase = ENDED then
    return false;
  endif;
  return kind = 2 | rays[ray].incs < MAX_PAIRS;
end;

-- A result may follow only an INC that entered its FIFO at an earlier edge
function may_send_result(kind: 0..T_VALUES+1; ray: RayId): boolean;
begin
  if kind = 0 then
    return ray = 0;
  endif;
  return result_count < RESULT_SLOTS & rays[ray].results < rays[ray].incs;
end;

startstate "reset"
  undefine rayops;
  rayop_count := 0;
  undefine results;
  result_count := 0;
  undefine merge_stage;
  merge_stage.valid := false;
  undefine read_data;
  undefine last_write;
  last_write.valid := false;
  for r: RayId do
    sram[r] := idle_record();
  endfor;
  undefine fhits;
  fhit_count := 0;
  for r: RayId do
    undefine rays[r];
    rays[r].phase := IDLE;
    rays[r].incs := 0;
    rays[r].results := 0;
    rays[r].reference := idle_record();
  endfor;
endstartstate;

ruleset rayop_kind: 0..2; rayop_ray: RayId; result_kind: 0..T_VALUES+1; result_ray: RayId;
        hit_ready: boolean do
  rule "clock edge"
    may_send_rayop(rayop_kind, rayop_ray) & may_send_result(result_kind, result_ray)
    & (hit_ready -> fhit_count > 0)
  ==>
  var
    base: HitRecord;
    merged: HitRecord;
    written: WriteBack;
    issued: Stage;
    next_read: HitRecord;
    issue_rayop: boolean;
    issue_result: boolean;
    pushed_final: boolean;
    final: Final;
    op: Op;
    ray: RayId;
  begin
    -- Merge stage, with the bypass from the write at the previous edge
    undefine written;
    written.valid := false;
    pushed_final := false;
    if merge_stage.valid then
      ray := merge_stage.op.ray;
      base := read_data;
      if last_write.valid then
        if last_write.ray = ray then
          base := last_write.data;
        endif;
      endif;
      merged := apply_op(base, merge_stage.op);
      if !same_record(merged, merge_stage.expected) then
        error "merge stage result differs from the in-order reference";
      endif;
      written.valid := true;
      written.ray := ray;
      if is_final(merged) then
        pushed_final := true;
        final.ray := ray;
        final.pairs := merged.pairs;
        final.hit := merged.hit;
        final.t := merged.t;
        written.data := idle_record();
      else
        written.data := merged;
      endif;
    endif;

    -- Issue stage, stalled while the final-hit FIFO could not take an op
    -- already in the merge stage plus this one.
    undefine issued;
    issued.valid := false;
    undefine next_read;
    issue_rayop := false;
    issue_result := false;
    if fhit_count + (merge_stage.valid ? 1 : 0) < FHIT_SLOTS then
      if rayop_count > 0 then
        issue_rayop := true;
        op := rayops[0];
      elsif result_count > 0 then
        issue_result := true;
        op := results[0];
      endif;
    endif;
    if issue_rayop | issue_result then
      issued.valid := true;
      issued.op := op;
      rays[op.ray].reference := apply_op(rays[op.ray].reference, op);
      issued.expected := rays[op.ray].reference;
      if is_final(rays[op.ray].reference) then
        rays[op.ray].reference := idle_record();
      endif;
      next_read := sram[op.ray];
    endif;

    -- Take a final hit at the hit port
    if hit_ready then
      ray := fhits[0].ray;
      if rays[ray].phase != ENDED | rays[ray].results != rays[ray].incs then
        error "final hit before the ray completed";
      endif;
      if fhits[0].pairs != rays[ray].incs | fhits[0].hit != rays[ray].expected_hit then
        error "final hit differs from the ray's ops";
      endif;
      if fhits[0].hit then
        if fhits[0].t != rays[ray].expected_t then
          error "final hit t differs from the merged results";
        endif;
      endif;
      rays[ray].phase := IDLE;
      rays[ray].incs := 0;
      rays[ray].results := 0;
      undefine rays[ray].expected_hit;
      undefine rays[ray].expected_t;
      for i: FhitIndex do
        if i + 1 < fhit_count then
          fhits[i] := fhits[i + 1];
        endif;
      endfor;
      fhit_count := fhit_count - 1;
      undefine fhits[fhit_count];
    endif;

    -- Push the final hit
    if pushed_final then
      if fhit_count = FHIT_SLOTS then
        error "final-hit FIFO overflow";
      endif;
      fhits[fhit_count] := final;
      fhit_count := fhit_count + 1;
    endif;

    -- Write the SRAM, pop the issued op, load the pipeline registers
    if written.valid then
      sram[written.ray] := written.data;
    endif;
    if issue_rayop then
      for i: RayopIndex do
        if i + 1 < rayop_count then
          rayops[i] := rayops[i + 1];
        endif;
      endfor;
      rayop_count := rayop_count - 1;
      undefine rayops[rayop_count];
    endif;
    if issue_result then
      for i: ResultIndex do
        if i + 1 < result_count then
          results[i] := results[i + 1];
        endif;
      endfor;
      result_count := result_count - 1;
      undefine results[result_count];
    endif;
    merge_stage := issued;
    read_data := next_read;
    last_write := written;

    -- Drive new ops from the upper tree and the traversal unit
    if rayop_kind != 0 then
      if rays[rayop_ray].phase = IDLE then
        rays[rayop_ray].phase := SENDING;
        rays[rayop_ray].expected_hit := false;
        rays[rayop_ray].expected_t := 0;
      endif;
      rayops[rayop_count].ray := rayop_ray;
      rayops[rayop_count].t := 0;
      if rayop_kind = 1 then
        rayops[rayop_count].kind := OP_INC;
        rays[rayop_ray].incs := rays[rayop_ray].incs + 1;
      else
        rayops[rayop_count].kind := OP_END;
        rays[rayop_ray].phase := ENDED;
      endif;
      rayop_count := rayop_count + 1;
    endif;
    if result_kind != 0 then
      results[result_count].ray := result_ray;
      if result_kind = 1 then
        results[result_count].kind := OP_MISS;
        results[result_count].t := 0;
      else
        results[result_count].kind := OP_HIT;
        results[result_count].t := result_kind - 2;
        if !rays[result_ray].expected_hit | result_kind - 2 < rays[result_ray].expected_t then
          rays[result_ray].expected_hit := true;
          rays[result_ray].expected_t := result_kind - 2;
        endif;
      endif;
      rays[result_ray].results := rays[result_ray].results + 1;
      result_count := result_count + 1;
    endif;
  end;
endruleset;

invariant "final hits are unique and complete"
  forall i: FhitIndex do
    i < fhit_count -> (rays[fhits[i].ray].phase = ENDED
                       & forall j: FhitIndex do (j < fhit_count & j != i) -> fhits[j].ray != fhits[i].ray endforall)
  endforall;

invariant "reference and SRAM agree when no write is in flight"
  forall r: RayId do
    (!merge_stage.valid | merge_stage.op.ray != r) -> same_record(sram[r], rays[r].reference)
  endforall;

liveness "every ray can complete"
  forall r: RayId do rays[r].phase = IDLE endforall;
