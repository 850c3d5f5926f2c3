-- SIZES
const
  QUEUE_DEPTH : 2;
  UPSTREAM_DEPTH : 2;     -- messages between the partition and the issuer
  MOVES : 2;
  CLEAR_BUCKETS : 2;
  READ_BEATS : 4;         -- OP_BUCKET_READ with way mask 1111, OP_STASH_READ
  ENGINE : 0;
  REGS : 1;
  BIST : 2;

-- TYPES
type
  source_t : 0..2;
  depth_t : 0..QUEUE_DEPTH;
  beat_t : 0..READ_BEATS-1;
  beats_t : 0..READ_BEATS;

  op_t : enum { OP_BUCKET_WRITE, OP_BUCKET_READ, OP_STASH_ONLY, OP_STASH_READ, OP_STASH_CLEAR, OP_PROFILE_WRITE,
                OP_PROFILE_READ, OP_ENABLE_WRITE, OP_BIST_READ, OP_BIST_STATUS, OP_BIST_CLEAR };

  command_t : record
    op : op_t;
    source : source_t;      -- not on the bus, follows the command for the checks
    walk : boolean;         -- issued by a background walk
  end;

  message_t : record
    beat : boolean;
    index : beat_t;
    last : boolean;
    credit : boolean;
    source : source_t;      -- owner of the retired command, for the checks
  end;

  engine_t : enum { ENGINE_IDLE, ENGINE_READ_BUCKETS, ENGINE_READ_STASH, ENGINE_DECIDE, ENGINE_WRITE,
                    ENGINE_MOVE, ENGINE_WALK_READ, ENGINE_WALK_DECIDE, ENGINE_SCAN, ENGINE_SCAN_DECIDE,
                    ENGINE_CLEAR, ENGINE_DRAIN };
  regs_t : enum { REGS_IDLE, REGS_SEND, REGS_WAIT_BEAT };
  bist_t : enum { BIST_IDLE, BIST_QUIET, BIST_SEND, BIST_WAIT_CLEAR, BIST_STATUS_SEND, BIST_STATUS_WAIT, BIST_DONE };

  source_state_t : record
    valid : boolean;
    command : command_t;
    outstanding : depth_t;
    reading : boolean;      -- a read of this source is outstanding
    next_beat : beats_t;
    beats : beats_t;
  end;

-- STATE
var
  -- partition
  downstream : array [0..QUEUE_DEPTH-1] of command_t;
  downstream_count : depth_t;
  queue : array [0..QUEUE_DEPTH-1] of command_t;
  queue_count : depth_t;
  beats_left : beats_t;     -- beats of the read at the head still to send
  upstream : array [0..UPSTREAM_DEPTH-1] of message_t;
  upstream_count : 0..UPSTREAM_DEPTH;

  -- issuer
  credit : depth_t;
  owner : array [0..QUEUE_DEPTH-1] of source_t;
  owner_count : depth_t;
  read_busy : boolean;

  source : array [source_t] of source_state_t;

  -- insert engine
  engine : engine_t;
  engine_busy : boolean;    -- a command is active
  walk_active : boolean;
  command_waiting : boolean; -- accepted while a walk runs
  moves : 0..MOVES;
  clear_count : 0..CLEAR_BUCKETS;

  -- control registers
  regs : regs_t;
  lookup_enable : boolean;

  -- BIST controller
  bist : bist_t;
  bist_step : 0..5;
  bist_window : boolean;    -- from the first BIST command until the final stash clear retired

-- HELPERS
function beats_of(op : op_t) : beats_t;
begin
  if op = OP_BUCKET_READ | op = OP_STASH_READ then
    return READ_BEATS;
  elsif op = OP_PROFILE_READ | op = OP_BIST_STATUS then
    return 1;
  end;
  return 0;
end;

function is_read(op : op_t) : boolean;
begin
  return beats_of(op) > 0;
end;

function walk_block() : boolean;
begin
  return bist = BIST_QUIET | bist = BIST_SEND | bist = BIST_WAIT_CLEAR;
end;

function bist_running() : boolean;
begin
  return bist != BIST_IDLE & bist != BIST_DONE;
end;

function walk_quiet() : boolean;
begin
  return !walk_active & !engine_busy & source[ENGINE].outstanding = 0;
end;

procedure offer(s : source_t; op : op_t; walk : boolean);
begin
  source[s].valid := true;
  source[s].command.op := op;
  source[s].command.source := s;
  source[s].command.walk := walk;
end;

procedure engine_offer(op : op_t);
begin
  offer(ENGINE, op, walk_active);
end;

procedure engine_start_command();
begin
  engine := ENGINE_READ_BUCKETS;
  engine_offer(OP_BUCKET_READ);
end;

function upstream_credits() : 0..UPSTREAM_DEPTH;
var n : 0..UPSTREAM_DEPTH;
begin
  n := 0;
  for i : 0..UPSTREAM_DEPTH-1 do
    if i < upstream_count then
      if upstream[i].credit then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- STARTSTATE
startstate
begin
  undefine downstream;
  downstream_count := 0;
  undefine queue;
  queue_count := 0;
  beats_left := 0;
  undefine upstream;
  upstream_count := 0;
  credit := QUEUE_DEPTH;
  undefine owner;
  owner_count := 0;
  read_busy := false;
  for s : source_t do
    source[s].valid := false;
    undefine source[s].command;
    source[s].outstanding := 0;
    source[s].reading := false;
    undefine source[s].next_beat;
    undefine source[s].beats;
  end;
  engine := ENGINE_IDLE;
  engine_busy := false;
  walk_active := false;
  command_waiting := false;
  undefine moves;
  undefine clear_count;
  regs := REGS_IDLE;
  lookup_enable := false;
  bist := BIST_IDLE;
  undefine bist_step;
  bist_window := false;
end;

-- ISSUER
ruleset s : source_t do
  rule "issue"
    source[s].valid & credit > 0 & !(is_read(source[s].command.op) & read_busy)
  ==>
  begin
    if source[s].command.walk then
      assert !bist_window "walk command issued inside the BIST window";
    end;
    if s = BIST & bist = BIST_SEND then
      assert !walk_active & source[ENGINE].outstanding = 0 "BIST command issued while a walk or engine command is out";
    end;

    credit := credit - 1;
    owner[owner_count] := s;
    owner_count := owner_count + 1;
    downstream[downstream_count] := source[s].command;
    downstream_count := downstream_count + 1;
    source[s].outstanding := source[s].outstanding + 1;
    if is_read(source[s].command.op) then
      read_busy := true;
      source[s].reading := true;
      source[s].next_beat := 0;
      source[s].beats := beats_of(source[s].command.op);
    end;
    if s = BIST & bist = BIST_SEND then
      if bist_step = 0 then
        bist_window := true;
      end;
    end;
    source[s].valid := false;
    undefine source[s].command;

    -- command taken, source moves on
    if s = REGS & regs = REGS_SEND then
      regs := REGS_IDLE;
    end;
  end;
endruleset;

rule "upstream message"
  upstream_count > 0
==>
var m : message_t;
var w : source_t;
var readers : 0..3;
begin
  m := upstream[0];
  for i : 0..UPSTREAM_DEPTH-2 do
    if i + 1 < upstream_count then
      upstream[i] := upstream[i+1];
    end;
  end;
  undefine upstream[UPSTREAM_DEPTH-1];
  upstream_count := upstream_count - 1;

  -- beat: offered to every source, used by the one reading
  if m.beat then
    assert read_busy "beat without an outstanding read";
    readers := 0;
    for s : source_t do
      if source[s].reading then
        readers := readers + 1;
        assert m.index = source[s].next_beat "beat out of order";
        assert m.last = (m.index + 1 = source[s].beats) "last flag on the wrong beat";
        source[s].next_beat := source[s].next_beat + 1;
        if m.last then
          source[s].reading := false;
          undefine source[s].next_beat;
          undefine source[s].beats;
        end;
      end;
    end;
    assert readers = 1 "beat for no source or for two";
    if m.last then
      read_busy := false;
    end;
  end;

  -- credit: back to the source that owns the oldest command
  if m.credit then
    assert owner_count > 0 "credit with no command outstanding";
    w := owner[0];
    assert w = m.source "credit given to the wrong source";
    for i : 0..QUEUE_DEPTH-2 do
      if i + 1 < owner_count then
        owner[i] := owner[i+1];
      end;
    end;
    undefine owner[QUEUE_DEPTH-1];
    owner_count := owner_count - 1;
    assert credit < QUEUE_DEPTH "credit above the queue depth";
    credit := credit + 1;
    assert source[w].outstanding > 0 "credit the source did not expect";
    source[w].outstanding := source[w].outstanding - 1;
  end;
end;

-- PARTITION
rule "command arrives"
  downstream_count > 0
==>
begin
  assert queue_count < QUEUE_DEPTH "queue overflow";
  queue[queue_count] := downstream[0];
  queue_count := queue_count + 1;
  for i : 0..QUEUE_DEPTH-2 do
    if i + 1 < downstream_count then
      downstream[i] := downstream[i+1];
    end;
  end;
  undefine downstream[QUEUE_DEPTH-1];
  downstream_count := downstream_count - 1;
end;

-- SRAM commands wait for an idle slot, so any delay before this rule fires is possible
rule "execute head"
  queue_count > 0 & beats_left = 0 & upstream_count < UPSTREAM_DEPTH
==>
begin
  if is_read(queue[0].op) then
    beats_left := beats_of(queue[0].op);
  else
    upstream[upstream_count].beat := false;
    upstream[upstream_count].last := false;
    upstream[upstream_count].credit := true;
    upstream[upstream_count].source := queue[0].source;
    upstream_count := upstream_count + 1;
    for i : 0..QUEUE_DEPTH-2 do
      if i + 1 < queue_count then
        queue[i] := queue[i+1];
      end;
    end;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
  end;
end;

-- a read holds the head until its last beat, which carries its credit
rule "read beat"
  beats_left > 0 & upstream_count < UPSTREAM_DEPTH
==>
var n : beats_t;
begin
  n := beats_of(queue[0].op);
  upstream[upstream_count].beat := true;
  upstream[upstream_count].index := n - beats_left;
  upstream[upstream_count].last := (beats_left = 1);
  upstream[upstream_count].credit := (beats_left = 1);
  upstream[upstream_count].source := queue[0].source;
  upstream_count := upstream_count + 1;
  beats_left := beats_left - 1;
  if beats_left = 0 then
    for i : 0..QUEUE_DEPTH-2 do
      if i + 1 < queue_count then
        queue[i] := queue[i+1];
      end;
    end;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
  end;
end;

-- INSERT ENGINE
-- The engine waits for read data, never for write credits, so up to QUEUE_DEPTH of its writes can be out.
rule "engine reads done"
  !source[ENGINE].valid & !source[ENGINE].reading &
  (engine = ENGINE_READ_BUCKETS | engine = ENGINE_READ_STASH | engine = ENGINE_WALK_READ | engine = ENGINE_SCAN)
==>
begin
  if engine = ENGINE_READ_BUCKETS then
    engine := ENGINE_READ_STASH;
    engine_offer(OP_STASH_READ);
  elsif engine = ENGINE_READ_STASH then
    engine := ENGINE_DECIDE;
  elsif engine = ENGINE_WALK_READ then
    engine := ENGINE_WALK_DECIDE;
  else
    engine := ENGINE_SCAN_DECIDE;
  end;
end;

-- found, not found, stash full: nothing to write
rule "engine decides: no write"
  engine = ENGINE_DECIDE
==>
begin
  engine := ENGINE_DRAIN;
end;

-- update in place, insert into a free slot, delete
ruleset stash_only : boolean do
  rule "engine decides: one write"
    engine = ENGINE_DECIDE
  ==>
  begin
    engine := ENGINE_WRITE;
    engine_offer(stash_only ? OP_STASH_ONLY : OP_BUCKET_WRITE);
  end;
endruleset;

-- new key into a victim's slot, victim into the free stash entry
rule "engine decides: move"
  engine = ENGINE_DECIDE
==>
begin
  engine := ENGINE_MOVE;
  moves := 1;
  engine_offer(OP_BUCKET_WRITE);
end;

rule "engine write taken"
  !source[ENGINE].valid & (engine = ENGINE_WRITE | engine = ENGINE_MOVE)
==>
begin
  if engine = ENGINE_WRITE then
    engine := ENGINE_DRAIN;
  else
    engine := ENGINE_WALK_READ;
    engine_offer(OP_BUCKET_READ);
  end;
end;

rule "walk: free slot found"
  engine = ENGINE_WALK_DECIDE
==>
begin
  engine := ENGINE_WRITE;
  undefine moves;
  engine_offer(OP_BUCKET_WRITE);
end;

rule "walk: evict"
  engine = ENGINE_WALK_DECIDE & moves < MOVES
==>
begin
  engine := ENGINE_MOVE;
  moves := moves + 1;
  engine_offer(OP_BUCKET_WRITE);
end;

rule "walk: entry stays in the stash"
  engine = ENGINE_WALK_DECIDE & moves = MOVES
==>
begin
  engine := ENGINE_DRAIN;
  undefine moves;
end;

rule "background walk starts"
  engine = ENGINE_IDLE & !engine_busy & !walk_block()
==>
begin
  walk_active := true;
  engine := ENGINE_SCAN;
  engine_offer(OP_STASH_READ);
end;

rule "scan: stash empty"
  engine = ENGINE_SCAN_DECIDE
==>
begin
  engine := ENGINE_DRAIN;
end;

rule "scan: resident walks"
  engine = ENGINE_SCAN_DECIDE
==>
begin
  moves := 0;
  engine := ENGINE_WALK_READ;
  engine_offer(OP_BUCKET_READ);
end;

rule "clear: next command"
  engine = ENGINE_CLEAR & !source[ENGINE].valid
==>
begin
  if clear_count < CLEAR_BUCKETS then
    clear_count := clear_count + 1;
    engine_offer(OP_BUCKET_WRITE);
  else
    undefine clear_count;
    engine := ENGINE_WRITE;
    engine_offer(OP_STASH_CLEAR);
  end;
end;

-- a walk ends before a waiting command starts, and a command ends with its last credit
rule "engine drained"
  engine = ENGINE_DRAIN & !source[ENGINE].valid & source[ENGINE].outstanding = 0
==>
begin
  if walk_active then
    walk_active := false;
    engine := ENGINE_IDLE;
    if command_waiting then
      command_waiting := false;
      engine_start_command();
    end;
  else
    engine_busy := false;
    engine := ENGINE_IDLE;
  end;
end;

-- CONTROL REGISTERS
-- One register transfer at a time. A write that sends a command is acknowledged once the command is issued.
rule "host writes LOOKUP_EN"
  regs = REGS_IDLE & !bist_running()
==>
begin
  lookup_enable := !lookup_enable;
  regs := REGS_SEND;
  offer(REGS, OP_ENABLE_WRITE, false);
end;

rule "host writes PROFILE"
  regs = REGS_IDLE
==>
begin
  regs := REGS_SEND;
  offer(REGS, OP_PROFILE_WRITE, false);
end;

rule "host reads PROFILE"
  regs = REGS_IDLE
==>
begin
  regs := REGS_WAIT_BEAT;
  offer(REGS, OP_PROFILE_READ, false);
end;

rule "profile read returns"
  regs = REGS_WAIT_BEAT & !source[REGS].valid & !source[REGS].reading
==>
begin
  regs := REGS_IDLE;
end;

ruleset clear_all : boolean do
  rule "host writes ENG_CMD"
    regs = REGS_IDLE & !engine_busy & !bist_running()
  ==>
  begin
    engine_busy := true;
    if walk_active then
      command_waiting := true;
    elsif clear_all then
      engine := ENGINE_CLEAR;
      clear_count := 0;
    else
      engine_start_command();
    end;
  end;
endruleset;

rule "host writes BIST_CTRL start"
  regs = REGS_IDLE & !lookup_enable & !engine_busy & !bist_running()
==>
begin
  bist := BIST_QUIET;
end;

-- BIST CONTROLLER
-- March C- shortened to one write and one read pair per pattern, between the fail-bit clear and the stash clear.
function bist_op(step : 0..5) : op_t;
begin
  if step = 0 then
    return OP_BIST_CLEAR;
  elsif step = 1 | step = 3 then
    return OP_BUCKET_WRITE;
  elsif step = 2 | step = 4 then
    return OP_BIST_READ;
  end;
  return OP_STASH_CLEAR;
end;

rule "BIST sees the engine quiet"
  bist = BIST_QUIET & walk_quiet()
==>
begin
  bist := BIST_SEND;
  bist_step := 0;
  offer(BIST, bist_op(0), false);
end;

rule "BIST command taken"
  bist = BIST_SEND & !source[BIST].valid
==>
begin
  if bist_step < 5 then
    bist_step := bist_step + 1;
    offer(BIST, bist_op(bist_step), false);
  else
    undefine bist_step;
    bist := BIST_WAIT_CLEAR;
  end;
end;

rule "BIST stash clear retired"
  bist = BIST_WAIT_CLEAR & source[BIST].outstanding = 0
==>
begin
  bist_window := false;
  bist := BIST_STATUS_SEND;
  offer(BIST, OP_BIST_STATUS, false);
end;

rule "BIST status returns"
  bist = BIST_STATUS_SEND & !source[BIST].valid & !source[BIST].reading & source[BIST].outstanding = 0
==>
begin
  bist := BIST_DONE;
end;

-- PROPERTIES
invariant "credits and commands in flight add up to the queue depth"
  credit + downstream_count + queue_count + upstream_credits() = QUEUE_DEPTH;

invariant "owner records match the sources' own counts"
  owner_count = QUEUE_DEPTH - credit &
  source[ENGINE].outstanding + source[REGS].outstanding + source[BIST].outstanding = owner_count;

invariant "one read outstanding at most"
  (source[ENGINE].reading ? 1 : 0) + (source[REGS].reading ? 1 : 0) + (source[BIST].reading ? 1 : 0)
    = (read_busy ? 1 : 0);

invariant "walks blocked while BIST owns the tables"
  bist_window -> !walk_active & source[ENGINE].outstanding = 0;

liveness "engine command completes"
  !engine_busy;

liveness "BIST completes"
  !bist_running();

liveness "read completes"
  !read_busy;
