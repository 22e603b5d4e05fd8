-- L2 port protocol

const
  BEATS: 4;
  QUEUE_DEPTH: 2;

type
  Line: 0..1;
  Chunk: 0..BEATS-1;
  Value: 0..1;
  ReadId: 0..1;
  Owed: 0..BEATS;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  LineData: array[Chunk] of Value;

  MissState: enum { MISS_IDLE, MISS_WRITEBACK, MISS_READ, MISS_REFILL };

  Request: record
    write: boolean;
    line: Line;
    chunk: Chunk;
    data: Value;
    id: ReadId;
  end;

var
  in_reset: boolean;
  owed: Owed;

  -- cache way under refill
  cache_valid: boolean;
  cache_dirty: boolean;
  cache_line: Line;
  cache_data: LineData;

  -- miss unit
  miss_state: MissState;
  miss_target: Line;
  miss_victim: Line;
  miss_chunk: Chunk;
  miss_id: ReadId;
  miss_error: boolean;
  miss_expected: LineData;

  -- request channel
  req_valid: boolean;
  req: Request;

  -- L2 request queue and beat source
  queue: array[QueueIndex] of Request;
  queue_count: QueueCount;
  beats_left: Owed;
  beat_next: Chunk;
  beat_id: ReadId;
  beat_data: LineData;
  memory: array[Line] of LineData;

  -- ghost state
  next_id: ReadId;
  refill_done: boolean;

-- clear miss unit
procedure ClearMiss();
begin
  miss_state := MISS_IDLE;
  undefine miss_target;
  undefine miss_victim;
  undefine miss_chunk;
  undefine miss_id;
  undefine miss_error;
  undefine miss_expected;
end;

-- drop request channel
procedure ClearRequest();
begin
  req_valid := false;
  undefine req;
end;

-- invalidate cache way
procedure InvalidateCache();
begin
  cache_valid := false;
  undefine cache_dirty;
  undefine cache_line;
  undefine cache_data;
end;

-- drive one write-back chunk
procedure DriveWrite(chunk: Chunk);
begin
  req_valid := true;
  req.write := true;
  req.line := miss_victim;
  req.chunk := chunk;
  req.data := cache_data[chunk];
  undefine req.id;
end;

startstate "power-up"
  in_reset := false;
  owed := 0;
  InvalidateCache();
  ClearMiss();
  ClearRequest();
  for q: QueueIndex do undefine queue[q]; end;
  queue_count := 0;
  beats_left := 0;
  undefine beat_next;
  undefine beat_id;
  undefine beat_data;
  for l: Line do for c: Chunk do memory[l][c] := 0; end; end;
  next_id := 0;
  refill_done := false;
end;

-- core reset

rule "core reset asserts"
  !in_reset
==>
  in_reset := true;
  ClearMiss();
  ClearRequest();
  InvalidateCache();
  refill_done := false;
end;

rule "core reset releases"
  in_reset
==>
  in_reset := false;
end;

-- L2 side reset, only inside a core reset: the L2 drops every request it has
-- taken from this port, and the port clears its count of owed beats

rule "L2 side reset"
  in_reset & (owed > 0 | queue_count > 0)
==>
  for q: QueueIndex do undefine queue[q]; end;
  queue_count := 0;
  beats_left := 0;
  undefine beat_next;
  undefine beat_id;
  undefine beat_data;
  owed := 0;
end;

-- pipeline side

ruleset chunk: Chunk; value: Value do
  rule "store hit"
    !in_reset & miss_state = MISS_IDLE & cache_valid
  ==>
    cache_data[chunk] := value;
    cache_dirty := true;
  end;
end;

ruleset line: Line do
  rule "miss detected"
    !in_reset & miss_state = MISS_IDLE & !(cache_valid & cache_line = line)
  ==>
    miss_target := line;
    miss_error := false;
    if cache_valid & cache_dirty then
      miss_state := MISS_WRITEBACK;
      miss_victim := cache_line;
      miss_chunk := 0;
      DriveWrite(0);
    else
      miss_state := MISS_READ;
      InvalidateCache();
    end;
  end;
end;

-- miss unit sends the read

rule "send refill read"
  !in_reset & miss_state = MISS_READ & !req_valid & owed = 0
==>
  req_valid := true;
  req.write := false;
  req.line := miss_target;
  undefine req.chunk;
  undefine req.data;
  req.id := next_id;
  miss_id := next_id;
  next_id := (next_id + 1) % 2;
end;

-- request handshake

rule "L2 accepts request"
  req_valid & queue_count < QUEUE_DEPTH
==>
  if req.write then
    assert miss_state = MISS_WRITEBACK & cache_valid & cache_line = req.line
           & req.data = cache_data[req.chunk]
      "write-back carries a whole chunk of the victim";
  else
    assert owed = 0 "second read outstanding";
    assert owed + BEATS <= BEATS "owed-beat count overflows";
    owed := owed + BEATS;
  end;
  queue[queue_count] := req;
  queue_count := queue_count + 1;

  if req.write then
    if miss_chunk = BEATS - 1 then
      ClearRequest();
      miss_state := MISS_READ;
      undefine miss_chunk;
      InvalidateCache();
    else
      miss_chunk := miss_chunk + 1;
      DriveWrite(miss_chunk);
    end;
  else
    ClearRequest();
    miss_state := MISS_REFILL;
    miss_chunk := 0;
  end;
end;

-- L2 serves in order

rule "L2 serves head request"
  queue_count > 0 & (queue[0].write | beats_left = 0)
==>
  if queue[0].write then
    memory[queue[0].line][queue[0].chunk] := queue[0].data;
  else
    beats_left := BEATS;
    beat_next := 0;
    beat_id := queue[0].id;
    beat_data := memory[queue[0].line];
    if !in_reset & miss_state = MISS_REFILL & miss_id = queue[0].id then
      miss_expected := memory[queue[0].line];
    end;
  end;

  for q: QueueIndex do
    if q < QUEUE_DEPTH - 1 then queue[q] := queue[q + 1]; end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- another agent writes the L2

ruleset line: Line; chunk: Chunk do
  rule "other agent writes L2"
    true
  ==>
    memory[line][chunk] := 1 - memory[line][chunk];
  end;
end;

-- read beat

ruleset beat_error: boolean do
  rule "L2 sends beat"
    beats_left > 0
  ==>
    assert owed > 0 "beat arrives with no beat owed";
    owed := owed - 1;

    if !in_reset & miss_state = MISS_REFILL then
      assert beat_id = miss_id "stale beat enters a refill";
      assert beat_next = miss_chunk "beat out of bank order";
      cache_data[miss_chunk] := beat_data[beat_next];
      miss_error := miss_error | beat_error;
      if miss_chunk = BEATS - 1 then
        if miss_error then
          InvalidateCache();
        else
          assert cache_data = miss_expected "refill returns old L2 data";
          cache_valid := true;
          cache_dirty := false;
          cache_line := miss_target;
          refill_done := true;
        end;
        ClearMiss();
      else
        miss_chunk := miss_chunk + 1;
      end;
    end;

    beats_left := beats_left - 1;
    if beats_left = 0 then
      undefine beat_next;
      undefine beat_id;
      undefine beat_data;
    else
      beat_next := beat_next + 1;
    end;
  end;
end;

-- properties

invariant "at most one read outstanding"
  owed <= BEATS;

invariant "idle port drives no request"
  (in_reset | miss_state = MISS_IDLE) -> !req_valid;

liveness "port returns to idle"
  !in_reset & miss_state = MISS_IDLE & owed = 0 & queue_count = 0 & !req_valid;

liveness "refill completes after a reset"
  refill_done;
