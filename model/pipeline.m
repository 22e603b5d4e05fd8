-- LSU pipeline, cycle by cycle

const
  LINES: 3;
  BANKS: 2;
  WAYS: 2;
  GROUPS: 1;
  MAX_LOADS: 2;
  MAX_STORES: 2;
  MAX_GATHERS: 1;
  MAX_GB_WRITES: 1;
  MAX_GB_FILLS: 1;
  LOAD_RESPONSE: 6;
  GATHER_RESPONSE: 4;
  DEPTH: 6;

type
  Line: scalarset(LINES);
  Bank: 0..BANKS-1;
  Way: 0..WAYS-1;
  Group: 0..GROUPS-1;
  Bit: 0..1;
  Stage: 1..DEPTH;
  LoadCount: 0..MAX_LOADS;
  StoreCount: 0..MAX_STORES;
  GatherCount: 0..MAX_GATHERS;
  GbWriteCount: 0..MAX_GB_WRITES;
  GbFillCount: 0..MAX_GB_FILLS;
  QueueIndex: 0..1;
  QueueCount: 0..2;

  Kind: enum { LOAD, STORE, GATHER, GB_WRITE, GB_FILL };

  Op: record
    kind: Kind;
    line: Line;
    bank: Bank;
    group: Group;
    data: Bit;
    strobe: boolean;
    expected: Bit;
    sequence: 0..MAX_LOADS;
    tag_copy: array[Way] of Line;
    way: Way;
    value: Bit;
    replays: 0..3;
  end;

  Slot: record
    full: boolean;
    op: Op;
  end;

  MissState: enum { MISS_IDLE, MISS_WRITEBACK, MISS_READ, MISS_REFILL, MISS_TAG, MISS_REPLAY };

var
  -- pipeline stages, stage k holds the operation accepted k cycles ago
  pipe: array[Stage] of Slot;

  -- issue stage
  bubble: boolean;
  reserved: array[Stage] of boolean;
  queue: array[QueueIndex] of Op;
  queue_count: QueueCount;

  -- cache tables
  tag_ram: array[Way] of Line;
  valid: array[Way] of boolean;
  dirty: array[Way] of boolean;
  lru: Way;
  bank_ram: array[Bank] of array[Way] of Bit;

  -- miss unit
  miss_state: MissState;
  miss_op: Slot;
  miss_way: Way;
  miss_bank: Bank;

  gather_buffer: array[Group] of Bit;
  l2: array[Line] of array[Bank] of Bit;

  -- program budget and ghost reference
  loads_left: LoadCount;
  stores_left: StoreCount;
  gathers_left: GatherCount;
  gb_writes_left: GbWriteCount;
  gb_fills_left: GbFillCount;
  loads_answered: LoadCount;
  gathers_answered: GatherCount;
  reference_memory: array[Line] of array[Bank] of Bit;
  reference_buffer: array[Group] of Bit;
  finished: boolean;

-- empty a slot
procedure ClearSlot(var slot: Slot);
begin
  slot.full := false;
  undefine slot.op;
end;

-- test for a cache operation
function IsCacheOp(kind: Kind): boolean;
begin
  return kind = LOAD | kind = STORE | kind = GB_FILL;
end;

-- test for a GB_FILL not yet written
function FillInFlight(): boolean;
begin
  for s: Stage do
    if s <= 4 & pipe[s].full & pipe[s].op.kind = GB_FILL then return true; end;
  end;
  if miss_op.full & miss_op.op.kind = GB_FILL then return true; end;
  for q: QueueIndex do
    if q < queue_count & queue[q].kind = GB_FILL then return true; end;
  end;
  return false;
end;

-- test for an empty machine
function Quiet(): boolean;
begin
  for s: Stage do
    if pipe[s].full then return false; end;
  end;
  return miss_state = MISS_IDLE & queue_count = 0 & !bubble;
end;

-- set reference results at first acceptance
procedure Program(var op: Op);
begin
  switch op.kind
  case LOAD:
    op.expected := reference_memory[op.line][op.bank];
    op.sequence := MAX_LOADS - loads_left;
    loads_left := loads_left - 1;
  case STORE:
    if op.strobe then
      reference_memory[op.line][op.bank] := op.data;
    end;
    stores_left := stores_left - 1;
  case GATHER:
    op.expected := reference_buffer[op.group];
    op.sequence := MAX_GATHERS - gathers_left;
    gathers_left := gathers_left - 1;
  case GB_WRITE:
    reference_buffer[op.group] := op.data;
    gb_writes_left := gb_writes_left - 1;
  case GB_FILL:
    reference_buffer[op.group] := reference_memory[op.line][op.bank];
    gb_fills_left := gb_fills_left - 1;
  end;
end;

-- advance one clock cycle
procedure Clock(offered: boolean; request: Op);
var
  next: array[Stage] of Slot;
  accepted: Slot;
  from_replay: boolean;
  responses: 0..2;
  bank_used: array[Bank] of boolean;
  group_written: array[Group] of boolean;
  missed: boolean;
  hit: boolean;
  way: Way;
  squashed: array[QueueIndex] of Op;
  squashed_count: QueueCount;
  op: Op;
begin
  for s: Stage do ClearSlot(next[s]); end;
  ClearSlot(accepted);
  from_replay := false;
  responses := 0;
  for b: Bank do bank_used[b] := false; end;
  for g: Group do group_written[g] := false; end;
  missed := false;
  squashed_count := 0;
  for q: QueueIndex do undefine squashed[q]; end;

  -- check responses of this cycle
  if pipe[LOAD_RESPONSE].full & pipe[LOAD_RESPONSE].op.kind = LOAD then
    op := pipe[LOAD_RESPONSE].op;
    responses := responses + 1;
    assert op.value = op.expected "load returns a stale value";
    assert op.sequence = loads_answered "loads answer out of order";
    loads_answered := loads_answered + 1;
  end;
  if pipe[GATHER_RESPONSE].full & pipe[GATHER_RESPONSE].op.kind = GATHER then
    op := pipe[GATHER_RESPONSE].op;
    responses := responses + 1;
    assert op.value = op.expected "gather returns a stale entry";
    assert op.sequence = gathers_answered "gathers answer out of order";
    gathers_answered := gathers_answered + 1;
  end;
  assert responses <= 1 "two responses in one cycle";

  -- accept a replay or a new request (handshake, REQ)
  if bubble then
    bubble := false;
  elsif miss_state = MISS_REPLAY then
    accepted.full := true;
    from_replay := true;
    if miss_op.full then
      accepted.op := miss_op.op;
      ClearSlot(miss_op);
    else
      accepted.op := queue[0];
      queue[0] := queue[1];
      undefine queue[1];
      queue_count := queue_count - 1;
    end;
    if queue_count = 0 then miss_state := MISS_IDLE; end;
  elsif miss_state = MISS_IDLE & offered then
    if (request.kind = GATHER | request.kind = GB_WRITE) & FillInFlight() then
      -- held behind a GB_FILL
    elsif request.kind = GATHER & reserved[GATHER_RESPONSE] then
      -- held, response cycle taken
    else
      accepted.full := true;
      accepted.op := request;
      Program(accepted.op);
    end;
  end;

  if accepted.full then
    switch accepted.op.kind
    case LOAD:
      reserved[LOAD_RESPONSE] := true;
    case GATHER:
      reserved[GATHER_RESPONSE] := true;
    case STORE:
      bubble := true;
    else
    end;
  end;

  -- AG: read the tag word
  if pipe[1].full & IsCacheOp(pipe[1].op.kind) then
    pipe[1].op.tag_copy := tag_ram;
  end;

  -- TC: compare, read the bank of the hit way
  if pipe[2].full & IsCacheOp(pipe[2].op.kind) then
    op := pipe[2].op;
    hit := false;
    for w: Way do
      if valid[w] & op.tag_copy[w] = op.line then
        hit := true;
        way := w;
      end;
    end;
    if hit then
      op.way := way;
      assert !bank_used[op.bank] "bank port used twice in one cycle";
      bank_used[op.bank] := true;
      op.value := bank_ram[op.bank][way];
      lru := 1 - way;
      pipe[2].op := op;
    else
      missed := true;
    end;
  end;

  -- gather read ports
  if pipe[2].full & pipe[2].op.kind = GATHER then
    pipe[2].op.value := gather_buffer[pipe[2].op.group];
  end;

  -- miss unit
  switch miss_state
  case MISS_WRITEBACK:
    assert !bank_used[miss_bank] "bank port used twice in one cycle";
    bank_used[miss_bank] := true;
    l2[miss_op.op.tag_copy[miss_way]][miss_bank] := bank_ram[miss_bank][miss_way];
    if miss_bank = BANKS - 1 then
      miss_state := MISS_READ;
      undefine miss_bank;
    else
      miss_bank := miss_bank + 1;
    end;
  case MISS_READ:
    valid[miss_way] := false;
    dirty[miss_way] := false;
    miss_state := MISS_REFILL;
    miss_bank := 0;
  case MISS_REFILL:
    assert !bank_used[miss_bank] "bank port used twice in one cycle";
    bank_used[miss_bank] := true;
    bank_ram[miss_bank][miss_way] := l2[miss_op.op.line][miss_bank];
    if miss_bank = BANKS - 1 then
      miss_state := MISS_TAG;
      undefine miss_bank;
    else
      miss_bank := miss_bank + 1;
    end;
  case MISS_TAG:
    for w: Way do
      if valid[w] then
        assert miss_op.op.tag_copy[w] = tag_ram[w] "tag word written from a stale copy";
      end;
    end;
    tag_ram := miss_op.op.tag_copy;
    tag_ram[miss_way] := miss_op.op.line;
    valid[miss_way] := true;
    lru := 1 - miss_way;
    undefine miss_way;
    miss_state := MISS_REPLAY;
  else
  end;

  -- DR: store merge and bank write
  if pipe[3].full & pipe[3].op.kind = STORE then
    op := pipe[3].op;
    assert !bank_used[op.bank] "bank port used twice in one cycle";
    bank_used[op.bank] := true;
    if op.strobe then
      bank_ram[op.bank][op.way] := op.data;
    else
      bank_ram[op.bank][op.way] := op.value;
    end;
    dirty[op.way] := true;
  end;

  -- gather buffer writes
  if pipe[1].full & pipe[1].op.kind = GB_WRITE then
    group_written[pipe[1].op.group] := true;
    gather_buffer[pipe[1].op.group] := pipe[1].op.data;
  end;
  if pipe[4].full & pipe[4].op.kind = GB_FILL then
    assert !group_written[pipe[4].op.group] "two gather-buffer writes to one group";
    gather_buffer[pipe[4].op.group] := pipe[4].op.value;
  end;

  -- squash younger cache operations on a miss
  if missed then
    assert miss_state = MISS_IDLE | miss_state = MISS_REPLAY "miss while a miss is served";
    if pipe[1].full & IsCacheOp(pipe[1].op.kind) then
      assert pipe[1].op.replays < 3 "operation replayed without end";
      pipe[1].op.replays := pipe[1].op.replays + 1;
      squashed[squashed_count] := pipe[1].op;
      squashed_count := squashed_count + 1;
      ClearSlot(pipe[1]);
    end;
    if accepted.full & IsCacheOp(accepted.op.kind) then
      assert accepted.op.replays < 3 "operation replayed without end";
      accepted.op.replays := accepted.op.replays + 1;
      squashed[squashed_count] := accepted.op;
      squashed_count := squashed_count + 1;
      ClearSlot(accepted);
    end;
    assert squashed_count + queue_count <= 2 "replay queue overflows";
    for q: QueueIndex do
      if q < queue_count then
        squashed[squashed_count] := queue[q];
        squashed_count := squashed_count + 1;
      end;
    end;
    queue := squashed;
    queue_count := squashed_count;

    -- start the miss, victim is an invalid way first, else the LRU way
    miss_op := pipe[2];
    assert miss_op.op.replays < 3 "operation replayed without end";
    miss_op.op.replays := miss_op.op.replays + 1;
    ClearSlot(pipe[2]);
    if !valid[0] then
      miss_way := 0;
    elsif !valid[1] then
      miss_way := 1;
    else
      miss_way := lru;
    end;
    if valid[miss_way] & dirty[miss_way] then
      miss_state := MISS_WRITEBACK;
      miss_bank := 0;
    else
      miss_state := MISS_READ;
    end;
  end;

  -- advance the stages
  for s: Stage do
    if s < DEPTH & pipe[s].full then
      switch pipe[s].op.kind
      case LOAD:
        next[s + 1] := pipe[s];
      case GATHER:
        if s < GATHER_RESPONSE then next[s + 1] := pipe[s]; end;
      case STORE:
        if s < 3 then next[s + 1] := pipe[s]; end;
      case GB_FILL:
        if s < 4 then next[s + 1] := pipe[s]; end;
      case GB_WRITE:
      end;
    end;
  end;
  if accepted.full then
    next[1] := accepted;
    undefine next[1].op.tag_copy;
    undefine next[1].op.way;
    if accepted.op.kind != STORE then undefine next[1].op.value; end;
  end;
  pipe := next;

  for s: Stage do
    if s < DEPTH then
      reserved[s] := reserved[s + 1];
    else
      reserved[s] := false;
    end;
  end;
end;

-- build requests
function NoRequest(): Op;
var
  op: Op;
begin
  undefine op;
  return op;
end;

function Request(kind: Kind; line: Line; bank: Bank; group: Group; data: Bit; strobe: boolean): Op;
var
  op: Op;
begin
  undefine op;
  op.kind := kind;
  op.replays := 0;
  op.line := line;
  op.bank := bank;
  if kind = GB_FILL then
    op.group := group;
  end;
  if kind = STORE then
    op.strobe := strobe;
    if strobe then op.data := data; end;
  end;
  return op;
end;

function BufferRequest(kind: Kind; group: Group; data: Bit): Op;
var
  op: Op;
begin
  undefine op;
  op.kind := kind;
  op.replays := 0;
  op.group := group;
  if kind = GB_WRITE then op.data := data; end;
  return op;
end;

startstate "power-up"
  for s: Stage do
    ClearSlot(pipe[s]);
    reserved[s] := false;
  end;
  bubble := false;
  undefine queue;
  queue_count := 0;
  undefine tag_ram;
  for w: Way do
    valid[w] := false;
    dirty[w] := false;
  end;
  lru := 0;
  undefine bank_ram;
  miss_state := MISS_IDLE;
  ClearSlot(miss_op);
  undefine miss_way;
  undefine miss_bank;
  for g: Group do
    gather_buffer[g] := 0;
    reference_buffer[g] := 0;
  end;
  for l: Line do
    for b: Bank do
      l2[l][b] := 0;
      reference_memory[l][b] := 0;
    end;
  end;
  loads_left := MAX_LOADS;
  stores_left := MAX_STORES;
  gathers_left := MAX_GATHERS;
  gb_writes_left := MAX_GB_WRITES;
  gb_fills_left := MAX_GB_FILLS;
  loads_answered := 0;
  gathers_answered := 0;
  finished := false;
end;

-- one rule per offered request

rule "cycle, no request"
  !Quiet() | loads_left + stores_left + gathers_left + gb_writes_left + gb_fills_left > 0
==>
  Clock(false, NoRequest());
end;

ruleset line: Line; bank: Bank do
  rule "cycle, LOAD"
    loads_left > 0
  ==>
    Clock(true, Request(LOAD, line, bank, 0, 0, false));
  end;
end;

ruleset line: Line; bank: Bank; data: Bit; strobe: boolean do
  rule "cycle, STORE"
    stores_left > 0 & (strobe = (data = 1))
  ==>
    Clock(true, Request(STORE, line, bank, 0, data, strobe));
  end;
end;

ruleset group: Group do
  rule "cycle, GATHER"
    gathers_left > 0
  ==>
    Clock(true, BufferRequest(GATHER, group, 0));
  end;
end;

ruleset group: Group; data: Bit do
  rule "cycle, GB_WRITE"
    gb_writes_left > 0
  ==>
    Clock(true, BufferRequest(GB_WRITE, group, data));
  end;
end;

ruleset line: Line; bank: Bank; group: Group do
  rule "cycle, GB_FILL"
    gb_fills_left > 0
  ==>
    Clock(true, Request(GB_FILL, line, bank, group, 0, false));
  end;
end;

-- end of program

-- Toggle a bit once the program has drained, so that the finished state is not
-- taken for a stuttering deadlock. Every other state that only repeats itself is one.
rule "program finished"
  Quiet() & loads_left + stores_left + gathers_left + gb_writes_left + gb_fills_left = 0
==>
  finished := !finished;
end;
