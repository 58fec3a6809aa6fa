-- -----------------------------------------------------------------------------
-- job_lifecycle.m  Job table, credits, drain and results as messages
-- -----------------------------------------------------------------------------

const
  JOBS:          2;
  ROWS:          2;
  CREDITS:       2;
  RETURN_DEPTH:  2;
  MAX_EXPECT:    2;
  BEATS:         5;
  OPENS:         4;

  -- Nonzero values select a known-bad variant; make model expects each to fail.
  --   1  a dropped beat keeps its credit
  --   2  an open checks overlap against OPEN jobs only
  --   3  a drain operation may enter the slice ahead of a staged update
  --   4  an open of a FINISHED job number is accepted
  MUTATION:      0;

type
  Job:      0..JOBS - 1;
  Row:      0..ROWS - 1;
  Count:    1..ROWS;
  Relative: 0..ROWS;
  Value:    0..2;
  State:    enum { IDLE, OPEN, FINISHED, DRAINING };
  Kind:     enum { UPDATE, DRAIN };

  Entry: record
    state:    State;
    base:     Row;
    count:    Count;
    expected: 1..MAX_EXPECT;
    received: 0..MAX_EXPECT;
    failed:   boolean;
    done:     boolean;
  end;

  Beat: record
    valid:     boolean;
    job:       Job;
    relative:  Relative;
    malformed: boolean;
    enable:    boolean;
  end;

  Operation: record
    kind:     Kind;
    row:      Row;
    job:      Job;
    relative: Relative;
    last:     boolean;
  end;

  Returned: record
    job:      Job;
    relative: Relative;
    value:    Value;
    last:     boolean;
  end;

var
  jobs:          array [Job] of Entry;
  credits:       0..CREDITS;
  port:          Beat;
  staged:        record valid: boolean; row: Row; job: Job; end;
  slice:         array [0..CREDITS - 1] of Operation;
  slice_count:   0..CREDITS;
  memory:        array [Row] of Value;
  finished:      array [0..JOBS - 1] of Job;
  finished_count: 0..JOBS;
  draining:      boolean;
  drain_job:     Job;
  drain_next:    Relative;
  return_fifo:   array [0..RETURN_DEPTH - 1] of Returned;
  return_count:  0..RETURN_DEPTH;
  return_owed:   0..RETURN_DEPTH;
  beats_left:    0..BEATS;
  opens_left:    0..OPENS;

  -- Sums owed to each job row, and rows already drained
  ghost:         array [Job] of array [Row] of Value;
  drained:       array [Job] of array [Row] of boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function holds_rows(j: Job): boolean;
begin
  return jobs[j].state != IDLE;
end;

function owns_row(j: Job; r: Row): boolean;
begin
  return jobs[j].base <= r & r < jobs[j].base + jobs[j].count;
end;

function busy_for_open(j: Job): boolean;
begin
  if MUTATION = 4 then
    return jobs[j].state = OPEN | jobs[j].state = DRAINING;
  end;
  return holds_rows(j);
end;

function blocks_open(j: Job): boolean;
begin
  if MUTATION = 2 then
    return jobs[j].state = OPEN;
  end;
  return holds_rows(j);
end;

procedure return_credit();
begin
  assert credits < CREDITS "credit returned twice";
  credits := credits + 1;
end;

procedure push_slice(k: Kind; r: Row; j: Job; relative: Relative; last: boolean);
begin
  assert slice_count < CREDITS "slice queue overflow";
  slice[slice_count].kind := k;
  slice[slice_count].row := r;
  slice[slice_count].job := j;
  slice[slice_count].relative := relative;
  slice[slice_count].last := last;
  slice_count := slice_count + 1;
end;

function quiet(): boolean;
begin
  return !port.valid & !staged.valid & slice_count = 0 & return_count = 0
         & finished_count = 0 & !draining;
end;

-- -----------------------------------------------------------------------------
-- Initial state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for j: Job do
    undefine jobs[j];
    jobs[j].state := IDLE;
    jobs[j].failed := false;
    jobs[j].done := false;
    for r: Row do
      ghost[j][r] := 0;
      drained[j][r] := false;
    end;
  end;
  for r: Row do
    memory[r] := 0;
  end;
  credits := CREDITS;
  undefine port;
  port.valid := false;
  undefine staged;
  staged.valid := false;
  undefine slice;
  slice_count := 0;
  undefine finished;
  finished_count := 0;
  draining := false;
  undefine drain_job;
  undefine drain_next;
  undefine return_fifo;
  return_count := 0;
  return_owed := 0;
  beats_left := BEATS;
  opens_left := OPENS;
end;

-- -----------------------------------------------------------------------------
-- Register port
-- -----------------------------------------------------------------------------

ruleset j: Job; base: Row; count: Count; expected: 1..MAX_EXPECT do
rule "open"
  opens_left > 0
==>
var
  overlap: boolean;
begin
  opens_left := opens_left - 1;
  overlap := exists k: Job do
    blocks_open(k)
    & base < jobs[k].base + jobs[k].count
    & jobs[k].base < base + count
  end;

  if busy_for_open(j) then
    cover "open refused as busy" true;
  elsif base + count > ROWS then
    cover "open refused for bad parameters" true;
  elsif overlap then
    cover "open refused for overlap" true;
  else
    cover "job number opened again after done" jobs[j].done;
    jobs[j].state := OPEN;
    jobs[j].base := base;
    jobs[j].count := count;
    jobs[j].expected := expected;
    jobs[j].received := 0;
    jobs[j].failed := false;
    jobs[j].done := false;
    for r: Row do
      ghost[j][r] := 0;
      drained[j][r] := false;
    end;
  end;
end;
end;

-- -----------------------------------------------------------------------------
-- Contributions port and P1
-- -----------------------------------------------------------------------------

-- A beat is accepted only with a credit in hand, and charges it whatever its
-- word enable.
ruleset j: Job; relative: Relative; malformed: boolean; enable: boolean do
rule "beat accepted at P0"
  beats_left > 0 & !port.valid & credits > 0
==>
begin
  beats_left := beats_left - 1;
  credits := credits - 1;
  port.valid := true;
  port.job := j;
  port.relative := relative;
  port.malformed := malformed;
  port.enable := enable;
end;
end;

rule "P1 decision"
  port.valid & !staged.valid
==>
begin
  alias entry: jobs[port.job] do
    if entry.state != OPEN then
      if MUTATION != 1 then
        return_credit();
      end;

    elsif port.malformed | port.relative >= entry.count then
      entry.failed := true;
      entry.received := entry.received + 1;
      cover "job finishes on a dropped beat" entry.received = entry.expected;
      if MUTATION != 1 then
        return_credit();
      end;

    else
      entry.received := entry.received + 1;
      if port.enable then
        staged.valid := true;
        staged.row := entry.base + port.relative;
        staged.job := port.job;
        ghost[port.job][port.relative] := (ghost[port.job][port.relative] + 1) % 3;
      else
        return_credit();
      end;
    end;

    if entry.state = OPEN & entry.received = entry.expected then
      entry.state := FINISHED;
      finished[finished_count] := port.job;
      finished_count := finished_count + 1;
    end;
  end;
  undefine port;
  port.valid := false;
end;

rule "staging to slice queue"
  staged.valid
==>
begin
  push_slice(UPDATE, staged.row, staged.job, 0, false);
  undefine staged;
  staged.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Drain sequencer
-- -----------------------------------------------------------------------------

rule "drain start"
  !draining & finished_count > 0
==>
begin
  draining := true;
  drain_job := finished[0];
  drain_next := 0;
  jobs[drain_job].state := DRAINING;
  for n := 0 to JOBS - 2 do
    if n + 1 < finished_count then
      finished[n] := finished[n + 1];
    else
      undefine finished[n];
    end;
  end;
  undefine finished[JOBS - 1];
  finished_count := finished_count - 1;
end;

-- A drain operation uses the staging path, so it waits behind a staged update.
rule "drain operation"
  draining & credits > 0 & return_owed < RETURN_DEPTH
  & (MUTATION = 3 | !staged.valid)
==>
var
  last: boolean;
begin
  credits := credits - 1;
  return_owed := return_owed + 1;
  last := drain_next + 1 = jobs[drain_job].count;
  push_slice(DRAIN, jobs[drain_job].base + drain_next, drain_job, drain_next, last);
  if last then
    draining := false;
    undefine drain_job;
    undefine drain_next;
  else
    drain_next := drain_next + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Slice, in queue order
-- -----------------------------------------------------------------------------

rule "slice retires head"
  slice_count > 0
==>
begin
  alias head: slice[0] do
    if head.kind = UPDATE then
      assert jobs[head.job].state != IDLE & owns_row(head.job, head.row)
        "update reached a row its job does not own";
      assert !drained[head.job][head.row - jobs[head.job].base]
        "update retired after its row was drained";
      memory[head.row] := (memory[head.row] + 1) % 3;
    else
      assert return_count < RETURN_DEPTH "return FIFO overflow";
      return_fifo[return_count].job := head.job;
      return_fifo[return_count].relative := head.relative;
      return_fifo[return_count].value := memory[head.row];
      return_fifo[return_count].last := head.last;
      return_count := return_count + 1;
      drained[head.job][head.relative] := true;
      memory[head.row] := 0;
    end;
  end;

  for n := 0 to CREDITS - 2 do
    slice[n] := slice[n + 1];
  end;
  undefine slice[CREDITS - 1];
  slice_count := slice_count - 1;
  return_credit();
end;

-- -----------------------------------------------------------------------------
-- Results port
-- -----------------------------------------------------------------------------

rule "result row leaves"
  return_count > 0
==>
begin
  alias head: return_fifo[0] do
    assert jobs[head.job].state = DRAINING "result of a job that is not draining";
    if head.value != ghost[head.job][head.relative] then
      error "result differs from the sum accepted for the row";
    end;
    if head.last then
      jobs[head.job].state := IDLE;
      jobs[head.job].done := true;
    end;
  end;

  for n := 0 to RETURN_DEPTH - 1 do
    if n + 1 < RETURN_DEPTH then
      return_fifo[n] := return_fifo[n + 1];
    end;
  end;
  undefine return_fifo[RETURN_DEPTH - 1];
  return_count := return_count - 1;
  return_owed := return_owed - 1;
end;

-- With no work inside the block only the host can act, which is no deadlock.
rule "idle"
  quiet()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

cover "drain operation waits behind a staged update"
  draining & staged.valid & credits > 0 & return_owed < RETURN_DEPTH;

cover "beat waits for a credit"
  credits = 0 & beats_left > 0 & !port.valid;

invariant "jobs holding rows never overlap"
  forall a: Job do
    forall b: Job do
      (a != b & holds_rows(a) & holds_rows(b))
      -> (jobs[a].base + jobs[a].count <= jobs[b].base
          | jobs[b].base + jobs[b].count <= jobs[a].base)
    end
  end;

invariant "credits conserved"
  MUTATION = 1 |
  credits + (port.valid ? 1 : 0) + (staged.valid ? 1 : 0) + slice_count = CREDITS;

invariant "received never passes expected"
  forall j: Job do
    jobs[j].state != IDLE -> jobs[j].received <= jobs[j].expected
  end;

invariant "idle rows are zero"
  forall r: Row do
    (forall j: Job do !(holds_rows(j) & owns_row(j, r)) end
     & slice_count = 0 & !staged.valid)
    -> memory[r] = 0
  end;
