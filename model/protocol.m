-- Ring, allocator and credit protocol of the packer, as messages between units

const
  SLOTS : 2;
  RING_ROWS : 4;
  DESCRIPTORS : 2;
  MAX_ROWS : 3;
  SETUP_DEPTH : 2;
  CREDIT_MAX : 3;
  IDS : 4;

  -- Negative checks
  -- make model-negative sets one of these false and expects a counterexample.
  SETUP_WAITS_FOR_READY : true;
  STALL_ON_FULL_QUEUE : true;
  SETUP_FREES_ANY_ROW : true;

type
  Slot : 0..SLOTS-1;
  Addr : 0..RING_ROWS-1;
  RowCount : 0..MAX_ROWS;
  RowIndex : 0..MAX_ROWS-1;
  WorkgroupId : 0..IDS-1;
  FreeRows : 0..RING_ROWS;
  QueueCount : 0..DESCRIPTORS;
  QueueIndex : 0..DESCRIPTORS-1;
  QueuedRows : 0..DESCRIPTORS*MAX_ROWS;
  CreditCount : 0..CREDIT_MAX;
  SetupCount : 0..SETUP_DEPTH;
  WireIndex : 0..SETUP_DEPTH-1;

  -- Row contents
  -- last is the partition's own end-of-workgroup mark, kept with the data
  -- so that setup can hold ro_last, which comes from the descriptor, to it.
  Row : record
    id : WorkgroupId;
    index : RowIndex;
    last : boolean;
  end;

  SlotState : enum { Open, Ended, Draining };

  Partition : record
    state : SlotState;
    rows : RowCount;
    id : WorkgroupId;
    sent : RowCount;
  end;

  Descriptor : record
    rows : RowCount;
    id : WorkgroupId;
  end;

  DrainBeat : record
    slot : Slot;
    row : Row;
  end;

  OutputRow : record
    row : Row;
    last : boolean;
  end;

var
  -- Resets
  core_reset : boolean;
  setup_reset : boolean;
  resets_left : 0..1;

  -- Producer
  next_dispatch : Slot;
  next_id : WorkgroupId;
  open : array [Slot] of boolean;
  open_id : array [Slot] of WorkgroupId;

  -- Partitions
  part : array [Slot] of Partition;

  -- Allocator
  turn : Slot;
  write_offset : Addr;
  free_rows : FreeRows;
  queue : array [QueueIndex] of Descriptor;
  queued : QueueCount;

  -- Drain bus and ring write
  draining : boolean;
  drain_slot : Slot;
  drain_base : Addr;
  drain_rows : RowCount;
  drain_written : RowCount;
  drain_bus_full : boolean;
  drain_bus : DrainBeat;

  -- Ring and read side
  ring : array [Addr] of Row;
  read_offset : Addr;
  read_index : RowIndex;
  credits : CreditCount;

  -- Rows on their way to setup
  wire : array [WireIndex] of OutputRow;
  wire_count : SetupCount;

  -- Setup
  setup_rows : SetupCount;
  setup_owed : SetupCount;
  setup_ready_seen : boolean;
  expect_index : RowIndex;

  -- Credits on their way to the packer
  credit_wire : SetupCount;


function lw_ready(s : Slot) : boolean;
begin
  return !core_reset & part[s].state = Open;
end;

function ro_credit_ready() : boolean;
begin
  return !core_reset;
end;

function written(a : Addr) : boolean;
begin
  return !isundefined(ring[a].id);
end;

function rows_written() : FreeRows;
var
  n : FreeRows;
begin
  n := 0;
  for a : Addr do
    if written(a) then
      n := n + 1;
    end;
  end;
  return n;
end;

function rows_pending() : RowCount;
begin
  if draining then
    return drain_rows - drain_written;
  end;
  return 0;
end;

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
    if !isundefined(open_id[s]) then
      open_id[s] := older(open_id[s]);
    end;
    if !isundefined(part[s].id) then
      part[s].id := older(part[s].id);
    end;
  end;
  for q : QueueIndex do
    if !isundefined(queue[q].id) then
      queue[q].id := older(queue[q].id);
    end;
  end;
  if !isundefined(drain_bus.row.id) then
    drain_bus.row.id := older(drain_bus.row.id);
  end;
  for a : Addr do
    if written(a) then
      ring[a].id := older(ring[a].id);
    end;
  end;
  for w : WireIndex do
    if !isundefined(wire[w].row.id) then
      wire[w].row.id := older(wire[w].row.id);
    end;
  end;
end;


-- Reset state
-- Both sides clear together, because the core reset is shared. Setup starts
-- owing its whole depth, which it returns once after the reset.
procedure ClearCore();
begin
  next_dispatch := 0;
  next_id := 0;
  for s : Slot do
    open[s] := false;
    undefine open_id[s];
    part[s].state := Open;
    part[s].rows := 0;
    undefine part[s].id;
    undefine part[s].sent;
  end;

  turn := 0;
  write_offset := 0;
  free_rows := RING_ROWS;
  undefine queue;
  queued := 0;

  draining := false;
  undefine drain_slot;
  undefine drain_base;
  undefine drain_rows;
  undefine drain_written;
  drain_bus_full := false;
  undefine drain_bus;

  undefine ring;
  read_offset := 0;
  read_index := 0;
  credits := 0;
end;

procedure ClearSetup();
begin
  setup_rows := 0;
  setup_owed := SETUP_DEPTH;
  setup_ready_seen := false;
  expect_index := 0;
end;

procedure ClearWires();
begin
  undefine wire;
  wire_count := 0;
  credit_wire := 0;
end;


-- Partition side of the lane-write bus
procedure ReceiveBeat(s : Slot; has_row : boolean; id : WorkgroupId; eow : boolean);
begin
  if part[s].state != Open then
    error "beat for a slot whose lw_ready is low";
  end;

  if has_row then
    if part[s].rows = MAX_ROWS then
      error "workgroup larger than the model allows";
    end;
    if part[s].rows = 0 then
      part[s].id := id;
    end;
    part[s].rows := part[s].rows + 1;
  end;

  if eow then
    part[s].state := Ended;
  end;
end;

procedure ReceiveGrant(s : Slot);
begin
  if part[s].state != Ended then
    error "grant for a slot that has not ended its workgroup";
  end;

  if part[s].rows = 0 then
    part[s].state := Open;
  else
    part[s].state := Draining;
    part[s].sent := 0;
  end;
end;

procedure PushRow(r : OutputRow);
begin
  if wire_count = SETUP_DEPTH then
    error "more rows in flight than setup has room for";
  end;
  wire[wire_count] := r;
  wire_count := wire_count + 1;
end;


startstate "core reset"
begin
  core_reset := true;
  setup_reset := true;
  resets_left := 1;
  ClearCore();
  ClearSetup();
  ClearWires();
end;


-- Producer
-- It opens workgroups in slot rotation and may interleave the beats of open
-- slots. Whether a workgroup is empty is chosen when it is dispatched, so
-- that only workgroups with rows take an id.
rule "producer sends an empty workgroup"
  !core_reset & !open[next_dispatch] & lw_ready(next_dispatch)
==>
begin
  ReceiveBeat(next_dispatch, false, 0, true);
  next_dispatch := (next_dispatch + 1) % SLOTS;
end;

rule "producer opens a workgroup"
  !core_reset & !open[next_dispatch] & lw_ready(next_dispatch)
==>
begin
  open[next_dispatch] := true;
  open_id[next_dispatch] := next_id;
  ReceiveBeat(next_dispatch, true, next_id, false);
  next_id := (next_id + 1) % IDS;
  next_dispatch := (next_dispatch + 1) % SLOTS;
end;

ruleset s : Slot do
  rule "producer sends a row"
    open[s] & lw_ready(s) & part[s].rows < MAX_ROWS
  ==>
  begin
    ReceiveBeat(s, true, open_id[s], false);
  end;

  rule "producer ends a workgroup"
    open[s] & lw_ready(s)
  ==>
  begin
    ReceiveBeat(s, false, 0, true);
    open[s] := false;
    undefine open_id[s];
  end;
end;


-- Allocator
rule "allocator releases an empty workgroup"
  !core_reset & part[turn].state = Ended & part[turn].rows = 0
==>
begin
  ReceiveGrant(turn);
  turn := (turn + 1) % SLOTS;
end;

rule "allocator grants a workgroup"
  !core_reset & part[turn].state = Ended & part[turn].rows > 0 &
  !draining & free_rows >= part[turn].rows &
  (queued < DESCRIPTORS | !STALL_ON_FULL_QUEUE)
==>
begin
  if queued = DESCRIPTORS then
    error "descriptor pushed onto a full queue";
  end;
  queue[queued].rows := part[turn].rows;
  queue[queued].id := part[turn].id;
  queued := queued + 1;

  draining := true;
  drain_slot := turn;
  drain_base := write_offset;
  drain_rows := part[turn].rows;
  drain_written := 0;
  write_offset := (write_offset + part[turn].rows) % RING_ROWS;
  free_rows := free_rows - part[turn].rows;

  ReceiveGrant(turn);
  turn := (turn + 1) % SLOTS;
end;


-- Partition drain
ruleset s : Slot do
  rule "partition drains a row"
    !core_reset & part[s].state = Draining & !drain_bus_full
  ==>
  begin
    drain_bus.slot := s;
    drain_bus.row.id := part[s].id;
    drain_bus.row.index := part[s].sent;
    drain_bus.row.last := part[s].sent + 1 = part[s].rows;
    drain_bus_full := true;

    part[s].sent := part[s].sent + 1;
    if part[s].sent = part[s].rows then
      part[s].state := Open;
      part[s].rows := 0;
      undefine part[s].id;
      undefine part[s].sent;
    end;
  end;
end;


-- Ring write
-- The address comes from the reservation and the ring's own row count, not
-- from the row, so a row drained out of place shows up at setup.
rule "ring writes a drained row"
  !core_reset & drain_bus_full
==>
var
  a : Addr;
begin
  if !draining then
    error "drained row with no grant";
  end;
  if drain_bus.slot != drain_slot then
    error "drained row from a slot without the grant";
  end;
  if drain_bus.row.last != (drain_written + 1 = drain_rows) then
    error "dr_last disagrees with the rows reserved";
  end;

  a := (drain_base + drain_written) % RING_ROWS;
  if written(a) then
    error "ring row written twice before it was read";
  end;
  ring[a] := drain_bus.row;
  drain_written := drain_written + 1;
  drain_bus_full := false;
  undefine drain_bus;

  if drain_written = drain_rows then
    draining := false;
    undefine drain_slot;
    undefine drain_base;
    undefine drain_rows;
    undefine drain_written;
  end;
end;


-- Ring read
rule "ring sends a row against a credit"
  !core_reset & written(read_offset) & credits > 0
==>
var
  r : OutputRow;
begin
  if queued = 0 then
    error "row read with no descriptor queued";
  end;

  r.row := ring[read_offset];
  r.last := read_index + 1 = queue[0].rows;
  PushRow(r);

  undefine ring[read_offset];
  read_offset := (read_offset + 1) % RING_ROWS;
  free_rows := free_rows + 1;
  credits := credits - 1;

  if r.last then
    for q : QueueIndex do
      if q < DESCRIPTORS - 1 then
        queue[q] := queue[q + 1];
      else
        undefine queue[q];
      end;
    end;
    queued := queued - 1;
    read_index := 0;
  else
    read_index := read_index + 1;
  end;
end;


-- Setup
rule "setup receives a row"
  wire_count > 0
==>
var
  r : OutputRow;
begin
  r := wire[0];
  wire[0] := wire[1];
  undefine wire[1];
  wire_count := wire_count - 1;

  if setup_reset then
    error "row arrived while setup is in reset";
  end;
  if setup_rows = SETUP_DEPTH then
    error "setup buffer overrun";
  end;
  if r.row.id != 0 | r.row.index != expect_index then
    error "row out of order or not the one written";
  end;
  if r.last != r.row.last then
    error "ro_last on the wrong row";
  end;

  setup_rows := setup_rows + 1;
  if r.last then
    Renumber();
    expect_index := 0;
  else
    expect_index := expect_index + 1;
  end;
end;

-- Setup frees rows without waiting for the rest of their workgroup. One
-- that held rows until the workgroup's last row arrived would need a buffer
-- as deep as the largest workgroup.
rule "setup frees a row"
  !setup_reset & setup_rows > 0 & (SETUP_FREES_ANY_ROW | expect_index = 0)
==>
begin
  setup_rows := setup_rows - 1;
  setup_owed := setup_owed + 1;
end;

rule "setup samples ro_credit_ready"
  !setup_reset & !setup_ready_seen & ro_credit_ready()
==>
begin
  setup_ready_seen := true;
end;

rule "setup returns a credit"
  !setup_reset & setup_owed > 0 & (setup_ready_seen | !SETUP_WAITS_FOR_READY)
==>
begin
  setup_owed := setup_owed - 1;
  credit_wire := credit_wire + 1;
end;


-- Credit counter
-- A credit that arrives while ro_credit_ready is low is ignored, as
-- specified, and the conservation invariant below sees it go.
rule "packer takes a credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if ro_credit_ready() then
    if credits = CREDIT_MAX then
      error "credit beyond the maximum of the count";
    end;
    credits := credits + 1;
  end;
end;


-- Core reset
-- One reset is allowed in a run, at any point, so that the liveness check
-- cannot lean on a reset to leave a stuck state. The packer and setup then
-- leave reset in either order and at any distance.
rule "core reset asserted"
  resets_left > 0 & !(core_reset & setup_reset)
==>
begin
  core_reset := true;
  setup_reset := true;
  resets_left := resets_left - 1;
  ClearCore();
  ClearSetup();
  ClearWires();
end;

rule "packer leaves reset"
  core_reset
==>
begin
  core_reset := false;
end;

rule "setup leaves reset"
  setup_reset
==>
begin
  setup_reset := false;
end;


-- Credits
invariant "no credit lost or invented"
  (!core_reset & !setup_reset) ->
  credits + wire_count + setup_rows + setup_owed + credit_wire = SETUP_DEPTH;

-- Ring ownership
invariant "ring rows accounted for"
  free_rows + rows_written() + rows_pending() = RING_ROWS;

invariant "descriptors cover the rows reserved"
  rows_queued() - read_index = rows_written() + rows_pending();

invariant "at most one slot draining"
  forall s1 : Slot do forall s2 : Slot do
    s1 != s2 -> !(part[s1].state = Draining & part[s2].state = Draining)
  end end;

-- Progress
liveness "packer can drain and return every credit"
  !core_reset & !setup_reset & credits = SETUP_DEPTH &
  free_rows = RING_ROWS & queued = 0 &
  forall s : Slot do part[s].state = Open & part[s].rows = 0 end;
