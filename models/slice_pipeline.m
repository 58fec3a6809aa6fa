-- -----------------------------------------------------------------------------
-- slice_pipeline.m  Slice issue, forwarding and write-back by cycle
-- -----------------------------------------------------------------------------

const
  QUEUE_DEPTH:    4;
  RETURN_DEPTH:   2;
  OPERATIONS:     4;
  STALL_LIMIT:    8;
  WB_AGE:         10;
  POISON:         3;

  -- Nonzero values select a known-bad variant of the plan; make model runs
  -- each one and expects it to fail.
  --   1  distance 10 reads the macro instead of the previous-write register
  --   2  distance 8 forwards from the WB register instead of stalling
  --   3  a drain forwards the pair it read instead of zero
  --   4  dual issue skips the hazard check of the second entry
  MUTATION:       0;

type
  -- Banks, and rows within a bank, are interchangeable, so they are
  -- scalarsets and rumur keeps one state of every renaming, a quarter of the
  -- states.
  Bank:   scalarset(2);
  Index:  scalarset(2);
  Age:    1..WB_AGE;
  Value:  0..POISON;
  Kind:   enum { UPDATE, DRAIN };
  Source: enum { MACRO, FROM_WB, FROM_PREVIOUS };

  Entry: record
    kind:   Kind;
    bank:   Bank;
    index:  Index;
    expect: Value;
  end;

  Operation: record
    busy:   boolean;
    kind:   Kind;
    index:  Index;
    source: Source;
    value:  Value;
    expect: Value;
    held:   Value;
  end;

  Written: record
    valid: boolean;
    index: Index;
    value: Value;
  end;

var
  queue:         array [0..QUEUE_DEPTH - 1] of Entry;
  queue_count:   0..QUEUE_DEPTH;
  pipe:          array [Bank] of array [Age] of Operation;
  read_data:     array [Bank] of Value;
  previous:      array [Bank] of Written;
  memory:        array [Bank] of array [Index] of Value;
  return_count:  0..RETURN_DEPTH;
  outstanding:   0..RETURN_DEPTH;
  left:          0..OPERATIONS;
  head_wait:     0..15;

  -- Exact sums since each row's last drain, in queue order
  ghost:         array [Bank] of array [Index] of Value;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function increment(v: Value): Value;
begin
  if v = POISON then
    return POISON;
  end;
  return (v + 1) % 3;
end;

-- Age of the youngest operation on the row in flight, 0 when none
function youngest(b: Bank; i: Index): 0..WB_AGE;
begin
  for a := 1 to WB_AGE do
    if pipe[b][a].busy & pipe[b][a].index = i then
      return a;
    end;
  end;
  return 0;
end;

function stall_limit(): 0..WB_AGE;
begin
  if MUTATION = 2 then
    return STALL_LIMIT - 1;
  end;
  return STALL_LIMIT;
end;

function hazard_free(e: Entry): boolean;
var
  a: 0..WB_AGE;
begin
  a := youngest(e.bank, e.index);
  return a = 0 | a > stall_limit();
end;

function source_for(e: Entry): Source;
var
  a: 0..WB_AGE;
begin
  a := youngest(e.bank, e.index);
  if a = WB_AGE - 1 | (MUTATION = 2 & a = STALL_LIMIT) then
    return FROM_WB;
  end;
  if a = WB_AGE & MUTATION != 1 then
    return FROM_PREVIOUS;
  end;
  return MACRO;
end;

function quiet(): boolean;
begin
  if queue_count > 0 then
    return false;
  end;
  for b: Bank do
    for a: Age do
      if pipe[b][a].busy then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure clear_operation(var op: Operation);
begin
  undefine op;
  op.busy := false;
end;

procedure push_entry(k: Kind; b: Bank; i: Index);
begin
  queue[queue_count].kind := k;
  queue[queue_count].bank := b;
  queue[queue_count].index := i;
  if k = UPDATE then
    ghost[b][i] := increment(ghost[b][i]);
  else
    queue[queue_count].expect := ghost[b][i];
    ghost[b][i] := 0;
    outstanding := outstanding + 1;
  end;
  queue_count := queue_count + 1;
  left := left - 1;
end;

-- -----------------------------------------------------------------------------
-- Initial state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  for b: Bank do
    for a: Age do
      clear_operation(pipe[b][a]);
    end;
    undefine read_data[b];
    undefine previous[b];
    previous[b].valid := false;
    for i: Index do
      memory[b][i] := 0;
      ghost[b][i] := 0;
    end;
  end;
  return_count := 0;
  outstanding := 0;
  left := OPERATIONS;
  head_wait := 0;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

procedure advance(pop: boolean);
var
  issued:    0..2;
  operand:   Value;
  second_ok: boolean;
  fresh:     array [Bank] of Operation;
  reads:     array [Bank] of boolean;
begin
  -- RD: forward multiplexer
  for b: Bank do
    if pipe[b][1].busy then
      switch pipe[b][1].source
        case FROM_WB:
          if MUTATION = 3 & pipe[b][WB_AGE].kind = DRAIN then
            operand := pipe[b][WB_AGE].held;
          else
            operand := pipe[b][WB_AGE].value;
          end;
        case FROM_PREVIOUS:
          operand := previous[b].value;
        case MACRO:
          operand := read_data[b];
      end;
      if operand = POISON then
        error "operand taken from a read that met a write of its row";
      end;
      cover "update forwarded from WB"
        pipe[b][1].kind = UPDATE & pipe[b][1].source = FROM_WB;
      cover "update forwarded from the previous write"
        pipe[b][1].kind = UPDATE & pipe[b][1].source = FROM_PREVIOUS;
      cover "drain forwarded from WB"
        pipe[b][1].kind = DRAIN & pipe[b][1].source = FROM_WB;
      cover "drain forwarded from the previous write"
        pipe[b][1].kind = DRAIN & pipe[b][1].source = FROM_PREVIOUS;
      cover "update takes the zero of a drain from WB"
        pipe[b][1].kind = UPDATE & pipe[b][1].source = FROM_WB & pipe[b][WB_AGE].kind = DRAIN;

      if pipe[b][1].kind = UPDATE then
        pipe[b][1].value := increment(operand);
      else
        if operand != pipe[b][1].expect then
          error "drain returned other than the sum of earlier updates";
        end;
        pipe[b][1].value := 0;
        if MUTATION = 3 then
          pipe[b][1].held := operand;
        end;
        assert return_count < RETURN_DEPTH "return FIFO overflow";
        return_count := return_count + 1;
      end;
    end;
  end;

  -- IS: head, and a second entry of the other kind and bank
  issued := 0;
  for b: Bank do
    clear_operation(fresh[b]);
    reads[b] := false;
  end;
  if queue_count > 0 & hazard_free(queue[0]) then
    issued := 1;
    if queue_count > 1 then
      second_ok := queue[1].kind != queue[0].kind
                   & queue[1].bank != queue[0].bank
                   & (MUTATION = 4 | hazard_free(queue[1]));
      if second_ok then
        issued := 2;
      end;
    end;
  end;

  cover "update and drain issued together" issued = 2;
  cover "dual issue with a forward"
    issued = 2 & (source_for(queue[0]) != MACRO | source_for(queue[1]) != MACRO);

  for n := 0 to 1 do
    if n < issued then
      alias e: queue[n]; f: fresh[queue[n].bank] do
        assert !reads[e.bank] "two reads of one bank in a cycle";
        reads[e.bank] := true;
        f.busy := true;
        f.kind := e.kind;
        f.index := e.index;
        f.source := source_for(e);
        if e.kind = DRAIN then
          f.expect := e.expect;
        end;
      end;
    end;
  end;

  -- Macro read and write at the closing edge
  for b: Bank do
    if reads[b] then
      if pipe[b][WB_AGE].busy & pipe[b][WB_AGE].index = fresh[b].index then
        cover "read meets the write of its row" true;
        read_data[b] := POISON;
      else
        read_data[b] := memory[b][fresh[b].index];
      end;
    else
      undefine read_data[b];
    end;

    if pipe[b][WB_AGE].busy then
      memory[b][pipe[b][WB_AGE].index] := pipe[b][WB_AGE].value;
      previous[b].valid := true;
      previous[b].index := pipe[b][WB_AGE].index;
      previous[b].value := pipe[b][WB_AGE].value;
    else
      undefine previous[b];
      previous[b].valid := false;
    end;
  end;

  -- Pipeline advance
  for b: Bank do
    for a := WB_AGE to 2 by -1 do
      pipe[b][a] := pipe[b][a - 1];
    end;
    pipe[b][1] := fresh[b];
  end;

  -- Queue pop and credit return
  if issued > 0 then
    head_wait := 0;
  elsif queue_count > 0 then
    head_wait := head_wait + 1;
  end;
  for n := 0 to QUEUE_DEPTH - 1 do
    if n + issued < QUEUE_DEPTH then
      queue[n] := queue[n + issued];
    end;
  end;
  queue_count := queue_count - issued;
  for n := 0 to QUEUE_DEPTH - 1 do
    if n >= queue_count then
      undefine queue[n];
    end;
  end;

  -- Return FIFO pop by the top
  if pop then
    return_count := return_count - 1;
    outstanding := outstanding - 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Cycle with its pushes from P1
-- -----------------------------------------------------------------------------

function allowed(updates: 0..1; drains: 0..1; pop: boolean): boolean;
begin
  return left >= updates + drains
         & (drains = 0 | outstanding < RETURN_DEPTH)
         & queue_count + updates + drains <= QUEUE_DEPTH
         & (!pop | return_count > 0);
end;

-- Both pushes of one cycle enter behind the queue's current entries, the
-- update first.
ruleset pop: boolean do
  rule "cycle" allowed(0, 0, pop) ==>
  begin
    advance(pop);
  end;

  ruleset kind: Kind; bank: Bank; index: Index do
    rule "cycle with one push"
      allowed((kind = UPDATE ? 1 : 0), (kind = DRAIN ? 1 : 0), pop)
    ==>
    begin
      advance(pop);
      push_entry(kind, bank, index);
    end;
  end;

  ruleset update_bank: Bank; update_index: Index; drain_bank: Bank; drain_index: Index do
    rule "cycle with an update and a drain" allowed(1, 1, pop) ==>
    begin
      advance(pop);
      push_entry(UPDATE, update_bank, update_index);
      push_entry(DRAIN, drain_bank, drain_index);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "issue never stalls past distance 8"
  head_wait <= STALL_LIMIT;

cover "issue stalls for 8 cycles"
  head_wait = STALL_LIMIT;

invariant "rows owned by one operation within 8 cycles"
  forall b: Bank do
    forall a1: Age do
      forall a2: Age do
        (a1 < a2 & pipe[b][a1].busy & pipe[b][a2].busy & pipe[b][a1].index = pipe[b][a2].index)
        -> a2 - a1 > STALL_LIMIT
      end
    end
  end;

invariant "idle slice holds exactly the undrained sums"
  quiet() ->
    forall b: Bank do
      forall i: Index do
        memory[b][i] = ghost[b][i]
      end
    end;
