-- Allocator grant pipeline, ring and credit counter, one rule firing per clock edge

const
  SLOTS : 2;
  RING_ROWS : 4;
  DESCRIPTORS : 3;
  MAX_ROWS : 3;
  SETUP_DEPTH : 2;
  CREDIT_MAX : 3;
  IDS : 4;

  -- Grant to first ring write, and grant to slot release less the rows
  WRITE_LATENCY : 7;
  RELEASE_LATENCY : 4;
  PIPE : WRITE_LATENCY + MAX_ROWS - 1;

  -- Extra reset edges for either side after the shared assertion
  RESET_SKEW : 2;

  -- Negative checks
  -- make model-negative sets one of these false and expects a counterexample.
  SETUP_WAITS_FOR_READY : true;
  FREE_COUNT_MERGES : true;
  QUEUE_COUNT_MERGES : true;
  GRANT_WAITS_FOR_BUS : true;
  GRANT_WAITS_FOR_PHASE : true;

type
  Slot : 0..SLOTS-1;
  Addr : 0..RING_ROWS-1;
  Half : 0..1;
  RowCount : 0..MAX_ROWS;
  RowIndex : 0..MAX_ROWS-1;
  WorkgroupId : 0..IDS-1;
  FreeRows : 0..RING_ROWS;
  QueueCount : 0..DESCRIPTORS;
  QueueIndex : 0..DESCRIPTORS-1;
  QueuedRows : 0..DESCRIPTORS*MAX_ROWS;
  CreditCount : 0..CREDIT_MAX;
  SetupCount : 0..SETUP_DEPTH;
  Stage : 1..PIPE;
  PipeRows : 0..PIPE;
  Countdown : 0..RELEASE_LATENCY+MAX_ROWS;
  Hold : 0..RESET_SKEW;

  -- Producer action at an edge: none, an empty workgroup, a new workgroup,
  -- or the end of slot s's workgroup with r rows (3 + s*MAX_ROWS + r - 1)
  Action : 0..2+SLOTS*MAX_ROWS;

  -- Row contents
  -- last is the partition's own end-of-workgroup mark, kept with the data
  -- so that setup can hold ro_last, which comes from the descriptor, to it.
  Row : record
    id : WorkgroupId;
    index : RowIndex;
    last : boolean;
  end;

  -- Row on its way from the grant to the ring write
  DrainRow : record
    row : Row;
    addr : Addr;
  end;

  OutputRow : record
    row : Row;
    last : boolean;
  end;

  SlotState : enum { Free, Filling, Ended, Draining };

  Partition : record
    state : SlotState;
    rows : RowCount;
    id : WorkgroupId;
    release : Countdown;
  end;

  Descriptor : record
    rows : RowCount;
    id : WorkgroupId;
  end;

var
  -- Resets
  packer_hold : Hold;
  packer_reset : boolean;
  setup_hold : Hold;
  setup_reset : boolean;
  resets_left : 0..1;

  -- Producer
  next_dispatch : Slot;
  next_id : WorkgroupId;

  -- Partitions
  part : array [Slot] of Partition;

  -- Allocator
  turn : Slot;
  write_offset : Addr;
  free_rows : FreeRows;
  bus_busy : RowCount;
  queue : array [QueueIndex] of Descriptor;
  queued : QueueCount;

  -- Drain path, grant to ring write
  pipe : array [Stage] of DrainRow;

  -- Ring: phase is the half written at the next edge
  phase : Half;
  ring : array [Addr] of Row;
  filled : FreeRows;
  read_offset : Addr;
  read_index : RowIndex;

  -- Ring read and ro_* output register
  reading : OutputRow;
  output : OutputRow;

  -- Credit counter, ro_credit input register, ro_credit_ready
  credits : CreditCount;
  credit_in : boolean;
  credit_ready : boolean;

  -- Setup
  setup_rows : SetupCount;
  setup_owed : SetupCount;
  setup_ready_seen : boolean;
  credit_out : boolean;
  expect_index : RowIndex;


function rows_queued() : QueuedRows;
var
  n : QueuedRows;
begin
  n := 0;
  for q : QueueIndex do
    if q < queued then
      n := n + queue[q].rows;
    end;
  end;
  return n;
end;

function rows_in_pipe() : PipeRows;
var
  n : PipeRows;
begin
  n := 0;
  for k : Stage do
    if !isundefined(pipe[k].addr) then
      n := n + 1;
    end;
  end;
  return n;
end;

function rows_in_ring() : FreeRows;
var
  n : FreeRows;
begin
  n := 0;
  for a : Addr do
    if !isundefined(ring[a].id) then
      n := n + 1;
    end;
  end;
  return n;
end;

function valid(r : OutputRow) : boolean;
begin
  return !isundefined(r.row.id);
end;

function action_slot(p : Action) : Slot;
begin
  return (p - 3) / MAX_ROWS;
end;

function action_rows(p : Action) : RowCount;
begin
  return (p - 3) % MAX_ROWS + 1;
end;

function action_allowed(p : Action) : boolean;
begin
  if p = 0 then
    return true;
  end;
  if packer_reset then
    return false;
  end;
  if p <= 2 then
    return part[next_dispatch].state = Free;
  end;
  return part[action_slot(p)].state = Filling;
end;


-- Reset state of the packer and producer
procedure ClearPacker();
begin
  next_dispatch := 0;
  next_id := 0;
  for s : Slot do
    part[s].state := Free;
    part[s].rows := 0;
    undefine part[s].id;
    undefine part[s].release;
  end;

  turn := 0;
  write_offset := 0;
  free_rows := RING_ROWS;
  bus_busy := 0;
  undefine queue;
  queued := 0;
  undefine pipe;

  phase := 0;
  undefine ring;
  filled := 0;
  read_offset := 0;
  read_index := 0;
  undefine reading;
  undefine output;

  credits := 0;
  credit_in := false;
  credit_ready := false;
end;

-- Reset state of setup
-- It starts owing its whole depth, which it returns once after the reset.
procedure ClearSetup();
begin
  setup_rows := 0;
  setup_owed := SETUP_DEPTH;
  setup_ready_seen := false;
  credit_out := false;
  expect_index := 0;
end;

-- Workgroup ids count from the one that setup expects next
-- Every id moves down by one when setup has taken a whole workgroup. This
-- keeps states that differ only in their id labels together.
function older(id : WorkgroupId) : WorkgroupId;
begin
  return (id + IDS - 1) % IDS;
end;

procedure Renumber();
begin
  next_id := older(next_id);
  for s : Slot do
    if !isundefined(part[s].id) then
      part[s].id := older(part[s].id);
    end;
  end;
  for q : QueueIndex do
    if !isundefined(queue[q].id) then
      queue[q].id := older(queue[q].id);
    end;
  end;
  for k : Stage do
    if !isundefined(pipe[k].row.id) then
      pipe[k].row.id := older(pipe[k].row.id);
    end;
  end;
  for a : Addr do
    if !isundefined(ring[a].id) then
      ring[a].id := older(ring[a].id);
    end;
  end;
  if !isundefined(reading.row.id) then
    reading.row.id := older(reading.row.id);
  end;
  if !isundefined(output.row.id) then
    output.row.id := older(output.row.id);
  end;
end;

procedure AssertReset(packer_extra : Hold; setup_extra : Hold);
begin
  packer_reset := true;
  packer_hold := packer_extra;
  setup_reset := true;
  setup_hold := setup_extra;
  ClearPacker();
  ClearSetup();
end;


-- One clock edge
-- Every decision reads the registers as they were before the edge, so the
-- old values that later steps need are copied first.
procedure Edge(p : Action; frees : boolean);
var
  old_phase : Half;
  old_credits : CreditCount;
  old_credit_in : boolean;
  old_credit_ready : boolean;
  old_credit_out : boolean;
  old_output : OutputRow;
  old_reading : OutputRow;
  old_free : FreeRows;
  old_queued : QueueCount;
  old_filled : FreeRows;
  row_written : boolean;
  row_read : boolean;
  popped : boolean;
  granted : boolean;
  granted_rows : RowCount;
  turn_taken : boolean;
  t : Slot;
  w : DrainRow;
  r : OutputRow;
  s : Slot;
  sum : 0..CREDIT_MAX+1;
begin
  old_phase := phase;
  old_credits := credits;
  old_credit_in := credit_in;
  old_credit_ready := credit_ready;
  old_credit_out := credit_out;
  old_output := output;
  old_free := free_rows;
  old_queued := queued;
  old_filled := filled;

  -- Setup side of the link
  if setup_reset then
    if valid(old_output) then
      error "row arrived while setup is in reset";
    end;
    ClearSetup();
  else
    if valid(old_output) then
      if setup_rows = SETUP_DEPTH then
        error "setup buffer overrun";
      end;
      if old_output.row.id != 0 | old_output.row.index != expect_index then
        error "row out of order or not the one written";
      end;
      if old_output.last != old_output.row.last then
        error "ro_last on the wrong row";
      end;
      if old_output.last then
        Renumber();
        expect_index := 0;
      else
        expect_index := expect_index + 1;
      end;
    end;

    -- One credit an edge while any is owed
    credit_out := setup_owed > 0 & (setup_ready_seen | !SETUP_WAITS_FOR_READY);
    if credit_out then
      setup_owed := setup_owed - 1;
    end;
    if frees then
      setup_rows := setup_rows - 1;
      setup_owed := setup_owed + 1;
    end;
    if valid(old_output) then
      setup_rows := setup_rows + 1;
    end;
    setup_ready_seen := old_credit_ready;
  end;

  if packer_reset then
    ClearPacker();
  else
    -- Ring write, in the half's write phase
    row_written := false;
    if !isundefined(pipe[1].addr) then
      w := pipe[1];
      if w.addr % 2 != old_phase then
        error "ring write outside the write phase of its half";
      end;
      if !isundefined(ring[w.addr].id) then
        error "ring row written twice before it was read";
      end;
      ring[w.addr] := w.row;
      row_written := true;
    end;

    -- Ring read, in the other half, against a credit
    row_read := false;
    popped := false;
    old_reading := reading;
    undefine reading;
    if old_filled > 0 & old_credits > 0 & read_offset % 2 != old_phase then
      if isundefined(ring[read_offset].id) then
        error "ring read of a row that was never written";
      end;
      if old_queued = 0 then
        error "row read with no descriptor queued";
      end;
      r.row := ring[read_offset];
      r.last := read_index + 1 = queue[0].rows;
      reading := r;
      undefine ring[read_offset];
      read_offset := (read_offset + 1) % RING_ROWS;
      row_read := true;
      if r.last then
        popped := true;
        read_index := 0;
      else
        read_index := read_index + 1;
      end;
    end;
    output := old_reading;

    filled := old_filled;
    if row_written then
      filled := filled + 1;
    end;
    if row_read then
      filled := filled - 1;
    end;

    -- Credit counter
    -- A credit and a row leaving in the same edge both count.
    sum := old_credits;
    if old_credit_in then
      sum := sum + 1;
    end;
    if row_read then
      sum := sum - 1;
    end;
    if sum > CREDIT_MAX then
      error "credit beyond the maximum of the count";
    end;
    credits := sum;
    credit_in := old_credit_out;
    credit_ready := true;

    -- Drain path moves one stage
    for k : Stage do
      if k < PIPE then
        pipe[k] := pipe[k + 1];
      else
        undefine pipe[k];
      end;
    end;

    -- Allocator
    granted := false;
    granted_rows := 0;
    turn_taken := false;
    t := turn;
    if part[t].state = Ended then
      if part[t].rows = 0 then
        -- Empty workgroup: release only
        part[t].state := Draining;
        part[t].release := RELEASE_LATENCY + 1;
        turn_taken := true;
        turn := (turn + 1) % SLOTS;
      elsif old_free >= part[t].rows & old_queued < DESCRIPTORS &
            (bus_busy = 0 | !GRANT_WAITS_FOR_BUS) &
            ((1 - old_phase) = write_offset % 2 | !GRANT_WAITS_FOR_PHASE) then
        granted := true;
        granted_rows := part[t].rows;
        for i : RowIndex do
          if i < granted_rows then
            if !isundefined(pipe[WRITE_LATENCY + i].addr) then
              error "two slots drive the drain bus in one cycle";
            end;
            pipe[WRITE_LATENCY + i].row.id := part[t].id;
            pipe[WRITE_LATENCY + i].row.index := i;
            pipe[WRITE_LATENCY + i].row.last := i + 1 = granted_rows;
            pipe[WRITE_LATENCY + i].addr := (write_offset + i) % RING_ROWS;
          end;
        end;
        write_offset := (write_offset + granted_rows) % RING_ROWS;
        part[t].state := Draining;
        part[t].release := RELEASE_LATENCY + granted_rows;
        turn_taken := true;
        turn := (turn + 1) % SLOTS;
      end;
    end;

    if granted then
      bus_busy := granted_rows - 1;
    elsif bus_busy > 0 then
      bus_busy := bus_busy - 1;
    end;

    -- Free-row count: read at the grant, written as rows leave
    free_rows := old_free;
    if granted then
      free_rows := free_rows - granted_rows;
    end;
    if row_read & (FREE_COUNT_MERGES | !granted) then
      free_rows := free_rows + 1;
    end;

    -- Descriptor queue: push at the grant, pop at the last row
    if popped & (QUEUE_COUNT_MERGES | !granted) then
      for q : QueueIndex do
        if q < DESCRIPTORS - 1 then
          queue[q] := queue[q + 1];
        else
          undefine queue[q];
        end;
      end;
      queued := queued - 1;
    end;
    if granted then
      queue[queued].rows := granted_rows;
      queue[queued].id := part[t].id;
      queued := queued + 1;
    end;

    -- Partition releases its slot once drained
    for u : Slot do
      if part[u].state = Draining & !(turn_taken & u = t) then
        if part[u].release = 1 then
          part[u].state := Free;
          part[u].rows := 0;
          undefine part[u].id;
          undefine part[u].release;
        else
          part[u].release := part[u].release - 1;
        end;
      end;
    end;

    -- Producer
    if p = 1 then
      part[next_dispatch].state := Ended;
      part[next_dispatch].rows := 0;
      next_dispatch := (next_dispatch + 1) % SLOTS;
    elsif p = 2 then
      part[next_dispatch].state := Filling;
      part[next_dispatch].id := next_id;
      next_id := (next_id + 1) % IDS;
      next_dispatch := (next_dispatch + 1) % SLOTS;
    elsif p >= 3 then
      s := action_slot(p);
      part[s].state := Ended;
      part[s].rows := action_rows(p);
    end;

    phase := 1 - old_phase;
  end;

  -- Reset release
  if packer_reset then
    if packer_hold = 0 then
      packer_reset := false;
    else
      packer_hold := packer_hold - 1;
    end;
  end;
  if setup_reset then
    if setup_hold = 0 then
      setup_reset := false;
    else
      setup_hold := setup_hold - 1;
    end;
  end;
end;


startstate "core reset"
begin
  resets_left := 1;
  AssertReset(0, 0);
end;


ruleset p : Action; frees : boolean do
  rule "clock edge"
    action_allowed(p) & (!frees | (!setup_reset & setup_rows > 0))
  ==>
  begin
    Edge(p, frees);
  end;
end;

-- Core reset
-- One reset is allowed in a run, at any edge, so that the liveness check
-- cannot lean on a reset to leave a stuck state.
ruleset a : Hold; b : Hold do
  rule "core reset asserted"
    resets_left > 0 & (a = 0 | b = 0)
  ==>
  begin
    resets_left := resets_left - 1;
    AssertReset(a, b);
  end;
end;


-- Credits
invariant "no credit lost or invented"
  (!packer_reset & !setup_reset) ->
  credits + (credit_in ? 1 : 0) + (valid(reading) ? 1 : 0) +
  (valid(output) ? 1 : 0) + setup_rows + setup_owed +
  (credit_out ? 1 : 0) = SETUP_DEPTH;

-- Ring ownership
invariant "ring rows accounted for"
  free_rows + rows_in_ring() + rows_in_pipe() = RING_ROWS;

invariant "ring fill count matches the rows written"
  filled = rows_in_ring();

invariant "descriptors cover the rows reserved"
  rows_queued() - read_index = rows_in_ring() + rows_in_pipe();

-- Progress
liveness "packer can drain and return every credit"
  !packer_reset & !setup_reset & credits = SETUP_DEPTH &
  free_rows = RING_ROWS & queued = 0 &
  forall s : Slot do part[s].state = Free end;
