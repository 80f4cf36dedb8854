-- SIZES
const
  SLOTS: 8;             -- band rows
  HEIGHT: 3;            -- window rows, the row above is read too
  STEP: 2;              -- origin row step
  COLUMNS: 3;           -- origins per origin row
  ROWS_MAX: 15;         -- tallest stripe
  ORIGIN_ROWS: 7;       -- (ROWS_MAX - HEIGHT) / STEP + 1
  WINDOWS: 21;          -- COLUMNS * ORIGIN_ROWS
  POOL: 3;
  GROUP: 2;
  STAGES: 3;
  MASKS: 4;             -- 2^GROUP

type
  RowCount: 0..ROWS_MAX;
  Row: 0..ROWS_MAX-1;
  Slot: 0..SLOTS-1;
  Window: 0..WINDOWS-1;
  Origin: 0..WINDOWS;           -- WINDOWS once every origin is issued
  OriginRow: 0..ORIGIN_ROWS*STEP;
  Stage: 0..STAGES-1;
  Member: 0..GROUP-1;
  Beat: enum { NONE, PIXEL };

  SlotState: record
    row: Row;
    stripe: boolean;
    complete: boolean;
  end;

  Entry: record
    window: Window;
    stage: Stage;
  end;

  Lane: record
    valid: boolean;
    window: Window;
  end;

-- BUILDER AND INPUT
var slot: array [Slot] of SlotState;
var stripe: boolean;            -- stripe parity, copied into each slot written
var rowsDone: RowCount;
var writing: boolean;           -- row rowsDone is being written
var beat: Beat;                 -- first pixel of the next row, held at the input
var flushing: boolean;

-- SCHEDULER
var next: Origin;               -- next stage-0 origin in raster order
var poolCount: 0..POOL;
var pool: array [0..POOL-1] of Entry;
var running: boolean;
var groupStage: Stage;
var group: array [Member] of Lane;
var classified: 0..WINDOWS;     -- windows of this stripe that failed a stage or passed all

function originRow(w: Origin): OriginRow;
begin
  return (w / COLUMNS) * STEP;
end;

function yOldest(): OriginRow;
var y: OriginRow;
begin
  y := originRow(next);
  for i := 0 to POOL - 1 do
    if i < poolCount & originRow(pool[i].window) < y then
      y := originRow(pool[i].window);
    end;
  end;
  if running then
    for m: Member do
      if group[m].valid & originRow(group[m].window) < y then
        y := originRow(group[m].window);
      end;
    end;
  end;
  return y;
end;

function complete(w: Origin): boolean;
begin
  return w < WINDOWS & originRow(w) + HEIGHT <= rowsDone;
end;

function readyCount(): 0..WINDOWS;
var n: 0..WINDOWS;
begin
  n := 0;
  for w := 0 to WINDOWS - 1 do
    if w >= next & complete(w) then n := n + 1; end;
  end;
  return n;
end;

-- Windows whose rows are all written or being written, zero fill included.
function stripeWindows(): 0..WINDOWS;
var n: 0..WINDOWS;
begin
  n := 0;
  for w := 0 to WINDOWS - 1 do
    if originRow(w) + HEIGHT <= rowsDone + (writing ? 1 : 0) then n := n + 1; end;
  end;
  return n;
end;

function runningCount(): 0..GROUP;
var n: 0..GROUP;
begin
  n := 0;
  for m: Member do
    if group[m].valid then n := n + 1; end;
  end;
  return n;
end;

function lifetimeAllows(): boolean;
begin
  return rowsDone <= yOldest() + SLOTS - 2;
end;

function builderHeld(): boolean;
begin
  return beat = PIXEL & !writing & !flushing & !lifetimeAllows();
end;

function stageCount(s: Stage): 0..POOL;
var n: 0..POOL;
begin
  n := 0;
  for i := 0 to POOL - 1 do
    if i < poolCount & pool[i].stage = s then n := n + 1; end;
  end;
  return n;
end;

function deepestStage(): Stage;
var s: Stage;
begin
  s := 0;
  for i := 0 to POOL - 1 do
    if i < poolCount & pool[i].stage > s then s := pool[i].stage; end;
  end;
  return s;
end;

-- Sorted by window keeps one state per pool content.
procedure poolInsert(w: Window; s: Stage);
var i: 0..POOL;
begin
  assert poolCount < POOL "pool overflow";
  i := poolCount;
  while i > 0 & pool[i - 1].window > w do
    pool[i] := pool[i - 1];
    i := i - 1;
  end;
  pool[i].window := w;
  pool[i].stage := s;
  poolCount := poolCount + 1;
end;

procedure poolRemove(i: 0..POOL-1);
begin
  for j := 0 to POOL - 2 do
    if j >= i & j + 1 < poolCount then
      pool[j] := pool[j + 1];
    end;
  end;
  poolCount := poolCount - 1;
  undefine pool[poolCount];
end;

-- Take up to GROUP pool windows of stage s, oldest first.
procedure takeFromPool(s: Stage);
var m: 0..GROUP;
var i: 0..POOL;
begin
  m := 0;
  i := 0;
  while i < poolCount do
    if m < GROUP & pool[i].stage = s then
      group[m].valid := true;
      group[m].window := pool[i].window;
      m := m + 1;
      poolRemove(i);
    else
      i := i + 1;
    end;
  end;
  groupStage := s;
  running := true;
end;

procedure takeNew();
var m: 0..GROUP;
begin
  m := 0;
  while m < GROUP & complete(next) do
    group[m].valid := true;
    group[m].window := next;
    next := next + 1;
    m := m + 1;
  end;
  groupStage := 0;
  running := true;
end;

-- INPUT
rule "pixel beat"
  beat = NONE & !writing & !flushing & rowsDone < ROWS_MAX
==>
begin
  beat := PIXEL;
end;

-- A tuser beat in place of the next row, or within a row, which is then finished with zero
-- fill. CTRL.flush behind a held pixel is left out because it would free a stuck builder.
rule "stripe end"
  !flushing & beat = NONE & (rowsDone > 0 | writing)
==>
begin
  flushing := true;
end;

-- BUILDER
rule "start row"
  beat = PIXEL & !writing & !flushing & lifetimeAllows()
==>
begin
  slot[rowsDone % SLOTS].row := rowsDone;
  slot[rowsDone % SLOTS].stripe := stripe;
  slot[rowsDone % SLOTS].complete := false;
  writing := true;
  beat := NONE;
end;

rule "finish row"
  writing
==>
begin
  slot[rowsDone % SLOTS].complete := true;
  rowsDone := rowsDone + 1;
  writing := false;
end;

-- SCHEDULER
-- Group choice in priority order: 1 deepest full pool group, 2 new stage-0 windows,
-- 3 partial group of the deepest pool stage, 0 wait.
function choice(): 0..3;
begin
  for d := STAGES - 1 to 1 by -1 do
    if stageCount(d) >= GROUP then return 1; end;
  end;
  if POOL - poolCount >= GROUP & (readyCount() >= GROUP | (flushing & readyCount() > 0)) then
    return 2;
  end;
  if poolCount > 0 & (POOL - poolCount < GROUP | builderHeld() | flushing) then
    return 3;
  end;
  return 0;
end;

function fullStage(): Stage;
begin
  for d := STAGES - 1 to 1 by -1 do
    if stageCount(d) >= GROUP then return d; end;
  end;
  return 0;
end;

function passed(mask: 0..MASKS-1; m: Member): boolean;
var v: 0..MASKS-1;
var i: 0..GROUP;
begin
  v := mask;
  i := 0;
  while i < m do
    v := v / 2;
    i := i + 1;
  end;
  return v % 2 = 1;
end;

rule "issue group"
  !running & choice() != 0
==>
begin
  switch choice()
    case 1: takeFromPool(fullStage());
    case 2: takeNew();
    else takeFromPool(deepestStage());
  end;
end;

ruleset mask: 0..MASKS-1 do
rule "group result"
  running & forall m: Member do group[m].valid | !passed(mask, m) end
==>
begin
  for m: Member do
    if group[m].valid then
      if passed(mask, m) & groupStage < STAGES - 1 then
        poolInsert(group[m].window, groupStage + 1);
      else
        classified := classified + 1;
      end;
    end;
    undefine group[m];
    group[m].valid := false;
  end;
  running := false;
  undefine groupStage;
end;
end;

-- STRIPE CHANGE
rule "drained"
  flushing & !writing & readyCount() = 0 & poolCount = 0 & !running
==>
begin
  assert classified = stripeWindows() "window of the old stripe left unclassified";
  stripe := !stripe;
  rowsDone := 0;
  next := 0;
  classified := 0;
  flushing := false;
end;

-- RESET
startstate "reset"
begin
  undefine slot;
  stripe := false;
  rowsDone := 0;
  writing := false;
  beat := NONE;
  flushing := false;
  next := 0;
  poolCount := 0;
  undefine pool;
  running := false;
  undefine groupStage;
  for m: Member do
    undefine group[m];
    group[m].valid := false;
  end;
  classified := 0;
end;

-- PROPERTIES
invariant "running windows read only their own rows"
  running ->
  forall m: Member do
    group[m].valid ->
    forall r := 0 to ROWS_MAX - 1 do
      (r + 1 >= originRow(group[m].window) & r < originRow(group[m].window) + HEIGHT) ->
      (!isundefined(slot[r % SLOTS].row) &
       slot[r % SLOTS].row = r & slot[r % SLOTS].stripe = stripe & slot[r % SLOTS].complete)
    end
  end;

invariant "every issued window is classified, pooled or running"
  classified + poolCount + (running ? runningCount() : 0) = next;
