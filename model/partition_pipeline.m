-- SIZES
const
  KEYS : 3;
  TAGS : 2;
  WAYS : 2;
  BUCKETS : 2;
  STASH_ENTRIES : 1;
  QUEUE_DEPTH : 2;
  MOVES : 2;
  BURST : 2;             -- longest run of valid requests before an idle slot

-- TYPES
type
  key_t : 0..KEYS;       -- 0 is an empty slot
  tag_t : 0..TAGS;       -- 0 only in an empty slot or a miss
  way_t : 0..WAYS-1;
  bucket_t : 0..BUCKETS-1;
  stash_t : 0..STASH_ENTRIES-1;
  depth_t : 0..QUEUE_DEPTH;

  entry_t : record
    key : key_t;
    tag : tag_t;
  end;

  op_t : enum { OP_BUCKET_WRITE, OP_BUCKET_READ, OP_STASH_ONLY, OP_STASH_READ, OP_STASH_CLEAR, OP_ENABLE_WRITE };
  effect_t : enum { EFFECT_NONE, EFFECT_SET, EFFECT_DELETE, EFFECT_CLEAR };

  command_t : record
    op : op_t;
    way : array [way_t] of boolean;
    bucket : bucket_t;                     -- write address, every way in the mask
    read_bucket : array [way_t] of bucket_t;
    data : entry_t;
    stash_write : boolean;
    stash_index : stash_t;
    stash_data : entry_t;
    enable : boolean;
    from_engine : boolean;
    effect : effect_t;                     -- what the command does to the set of present keys
    effect_key : key_t;
    effect_tag : tag_t;
  end;

  way_entries_t : array [way_t] of entry_t;
  stash_entries_t : array [stash_t] of entry_t;

  request_t : record
    valid : boolean;
    key : key_t;
  end;

  stage_t : record
    valid : boolean;
    key : key_t;
    enable : boolean;
    stash_tag : tag_t;                     -- stash match registered at the end of L1
    ram_out : way_entries_t;               -- SRAM read data seen in L2
    expected : tag_t;                      -- present tag at the L1 edge, 0 for a miss
  end;

  job_t : enum { JOB_NONE, JOB_INSERT, JOB_DELETE, JOB_WALK, JOB_CLEAR };
  step_t : enum { STEP_READ_BUCKETS, STEP_READ_STASH, STEP_WAIT, STEP_WALK_READ, STEP_WALK_WAIT, STEP_CLEAR, STEP_DRAIN };

-- STATE
var
  -- partition tables
  bucket : array [way_t] of array [bucket_t] of entry_t;
  stash : array [stash_t] of entry_t;
  enable : boolean;

  -- lookup pipeline
  l0 : request_t;
  l1 : stage_t;
  burst : 0..BURST;

  -- command queue
  queue : array [0..QUEUE_DEPTH-1] of command_t;
  queue_count : depth_t;
  regs_first : boolean;                    -- round-robin pointer of the issuer

  -- present keys as the engine means them
  present : array [1..KEYS] of tag_t;

  -- insert engine
  job : job_t;
  step : step_t;
  job_key : key_t;
  job_tag : tag_t;
  homeless : entry_t;
  homeless_stash : stash_t;
  left_way : way_t;
  moves : 0..MOVES;
  clear_bucket : 0..BUCKETS;               -- BUCKETS: stash clear next
  reads_waiting : 0..2;
  read_buckets : way_entries_t;
  read_stash : stash_entries_t;
  engine_pending : boolean;
  engine_command : command_t;
  engine_outstanding : depth_t;

  -- control registers (lookup enable)
  enable_register : boolean;
  regs_pending : boolean;
  regs_command : command_t;

-- HASH
-- Every key has the same two candidates, bucket 0 of way 0 and bucket 1 of way 1. That is the smallest table in
-- which three keys overfill their slots, so walks run, an entry stays in the stash and the stash fills.
function home(key : key_t; way : way_t) : bucket_t;
begin
  return way;
end;

function is_sram(op : op_t) : boolean;
begin
  return op = OP_BUCKET_WRITE | op = OP_BUCKET_READ;
end;

function empty_entry() : entry_t;
var e : entry_t;
begin
  e.key := 0;
  e.tag := 0;
  return e;
end;

function make_entry(key : key_t; tag : tag_t) : entry_t;
var e : entry_t;
begin
  e.key := key;
  e.tag := tag;
  return e;
end;

-- COMMAND BUILDERS
function bucket_write(way : way_t; data : entry_t) : command_t;
var c : command_t;
begin
  undefine c;
  c.op := OP_BUCKET_WRITE;
  for w : way_t do
    c.way[w] := (w = way);
  end;
  c.bucket := home(data.key, way);
  c.data := data;
  c.stash_write := false;
  c.from_engine := true;
  c.effect := EFFECT_NONE;
  return c;
end;

function bucket_read(key : key_t) : command_t;
var c : command_t;
begin
  undefine c;
  c.op := OP_BUCKET_READ;
  for w : way_t do
    c.way[w] := true;
    c.read_bucket[w] := home(key, w);
  end;
  c.stash_write := false;
  c.from_engine := true;
  c.effect := EFFECT_NONE;
  return c;
end;

function stash_command(op : op_t) : command_t;
var c : command_t;
begin
  undefine c;
  c.op := op;
  c.stash_write := false;
  c.from_engine := true;
  c.effect := EFFECT_NONE;
  return c;
end;

function with_stash(c : command_t; index : stash_t; data : entry_t) : command_t;
var r : command_t;
begin
  r := c;
  r.stash_write := true;
  r.stash_index := index;
  r.stash_data := data;
  return r;
end;

function with_effect(c : command_t; effect : effect_t; key : key_t; tag : tag_t) : command_t;
var r : command_t;
begin
  r := c;
  r.effect := effect;
  r.effect_key := key;
  if effect = EFFECT_SET then
    r.effect_tag := tag;
  end;
  return r;
end;

-- TABLE QUERIES
function free_way(entries : way_entries_t) : 0..WAYS;
begin
  for w : way_t do
    if entries[w].key = 0 then
      return w;
    end;
  end;
  return WAYS;
end;

function free_stash(entries : stash_entries_t) : 0..STASH_ENTRIES;
begin
  for s : stash_t do
    if entries[s].key = 0 then
      return s;
    end;
  end;
  return STASH_ENTRIES;
end;

function occurrences(key : key_t) : 0..WAYS*BUCKETS+STASH_ENTRIES;
var n : 0..WAYS*BUCKETS+STASH_ENTRIES;
begin
  n := 0;
  for w : way_t do
    for b : bucket_t do
      if bucket[w][b].key = key then
        n := n + 1;
      end;
    end;
  end;
  for s : stash_t do
    if stash[s].key = key then
      n := n + 1;
    end;
  end;
  return n;
end;

function table_tag(key : key_t) : tag_t;
begin
  for w : way_t do
    for b : bucket_t do
      if bucket[w][b].key = key then
        return bucket[w][b].tag;
      end;
    end;
  end;
  for s : stash_t do
    if stash[s].key = key then
      return stash[s].tag;
    end;
  end;
  return 0;
end;

function engine_queued() : depth_t;
var n : depth_t;
begin
  n := 0;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].from_engine then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- PARTITION EXECUTE
procedure execute(index : 0..QUEUE_DEPTH-1);
var c : command_t;
begin
  c := queue[index];
  for j : 0..QUEUE_DEPTH-1 do
    if j < index then
      assert !(queue[j].op = OP_BUCKET_WRITE) "a command overtook an earlier SRAM write";
    end;
  end;

  -- present keys as of this edge
  if c.effect = EFFECT_SET then
    present[c.effect_key] := c.effect_tag;
  elsif c.effect = EFFECT_DELETE then
    present[c.effect_key] := 0;
  elsif c.effect = EFFECT_CLEAR then
    for k : 1..KEYS do
      if c.op = OP_STASH_CLEAR then
        for s : stash_t do
          if stash[s].key = k then
            present[k] := 0;
          end;
        end;
      else
        for w : way_t do
          if c.way[w] & bucket[w][c.bucket].key = k then
            present[k] := 0;
          end;
        end;
      end;
    end;
  end;

  -- read data back to the engine with the credit
  if c.op = OP_BUCKET_READ then
    for w : way_t do
      read_buckets[w] := bucket[w][c.read_bucket[w]];
    end;
    reads_waiting := reads_waiting - 1;
  elsif c.op = OP_STASH_READ then
    for s : stash_t do
      read_stash[s] := stash[s];
    end;
    reads_waiting := reads_waiting - 1;
  end;

  -- SRAM and stash at one edge
  if c.op = OP_BUCKET_WRITE then
    for w : way_t do
      if c.way[w] then
        bucket[w][c.bucket] := c.data;
      end;
    end;
  elsif c.op = OP_STASH_CLEAR then
    for s : stash_t do
      stash[s] := empty_entry();
    end;
  elsif c.op = OP_ENABLE_WRITE then
    enable := c.enable;
  end;
  if c.stash_write then
    stash[c.stash_index] := c.stash_data;
  end;

  if c.from_engine then
    engine_outstanding := engine_outstanding - 1;
  end;

  for i : 0..QUEUE_DEPTH-2 do
    if i >= index then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

-- ENGINE
procedure engine_finish();
begin
  step := STEP_DRAIN;
  undefine job_key;
  undefine job_tag;
  undefine homeless;
  undefine homeless_stash;
  undefine left_way;
  undefine moves;
  undefine read_buckets;
  undefine read_stash;
end;

procedure engine_offer(c : command_t);
begin
  engine_pending := true;
  engine_command := c;
end;

-- the homeless entry sits in homeless_stash, the engine has just read its candidates
procedure walk_decide(victim : way_t);
var f : 0..WAYS;
var v : way_t;
var displaced : entry_t;
begin
  f := free_way(read_buckets);
  if f < WAYS then
    engine_offer(with_stash(bucket_write(f, homeless), homeless_stash, empty_entry()));
    engine_finish();
  elsif moves < MOVES then
    if isundefined(left_way) then
      v := victim;
    else
      v := (left_way + 1) % WAYS;
    end;
    displaced := read_buckets[v];
    engine_offer(with_stash(bucket_write(v, homeless), homeless_stash, displaced));
    homeless := displaced;
    left_way := v;
    moves := moves + 1;
    step := STEP_WALK_READ;
    undefine read_buckets;
  else
    engine_finish();
  end;
end;

procedure insert_decide(victim : way_t);
var f : 0..WAYS;
var s : 0..STASH_ENTRIES;
var displaced : entry_t;
var placed : boolean;
begin
  placed := false;
  for w : way_t do
    if !placed & read_buckets[w].key = job_key then
      engine_offer(with_effect(bucket_write(w, make_entry(job_key, job_tag)), EFFECT_SET, job_key, job_tag));
      placed := true;
    end;
  end;
  for i : stash_t do
    if !placed & read_stash[i].key = job_key then
      engine_offer(with_stash(with_effect(stash_command(OP_STASH_ONLY), EFFECT_SET, job_key, job_tag), i,
                              make_entry(job_key, job_tag)));
      placed := true;
    end;
  end;
  if placed then
    engine_finish();
    return;
  end;

  f := free_way(read_buckets);
  s := free_stash(read_stash);
  if f < WAYS then
    engine_offer(with_effect(bucket_write(f, make_entry(job_key, job_tag)), EFFECT_SET, job_key, job_tag));
    engine_finish();
  elsif s < STASH_ENTRIES then
    displaced := read_buckets[victim];
    engine_offer(with_stash(with_effect(bucket_write(victim, make_entry(job_key, job_tag)), EFFECT_SET, job_key,
                                        job_tag), s, displaced));
    homeless := displaced;
    homeless_stash := s;
    left_way := victim;
    moves := 1;
    step := STEP_WALK_READ;
    undefine read_buckets;
    undefine read_stash;
  else
    engine_finish();
  end;
end;

procedure delete_decide();
var done : boolean;
begin
  done := false;
  for w : way_t do
    if !done & read_buckets[w].key = job_key then
      engine_offer(with_effect(bucket_write(w, empty_entry()), EFFECT_DELETE, job_key, 0));
      done := true;
    end;
  end;
  for i : stash_t do
    if !done & read_stash[i].key = job_key then
      engine_offer(with_stash(with_effect(stash_command(OP_STASH_ONLY), EFFECT_DELETE, job_key, 0), i,
                              empty_entry()));
      done := true;
    end;
  end;
  engine_finish();
end;

procedure engine_advance(victim : way_t);
var s : 0..STASH_ENTRIES;
var c : command_t;
begin
  if job = JOB_NONE | engine_pending then
    return;
  end;

  if step = STEP_READ_BUCKETS then
    engine_offer(bucket_read(job_key));
    reads_waiting := reads_waiting + 1;
    step := STEP_READ_STASH;
  elsif step = STEP_READ_STASH then
    engine_offer(stash_command(OP_STASH_READ));
    reads_waiting := reads_waiting + 1;
    step := STEP_WAIT;
  elsif step = STEP_WAIT then
    if reads_waiting = 0 then
      if job = JOB_INSERT then
        insert_decide(victim);
      elsif job = JOB_DELETE then
        delete_decide();
      else
        -- background walk: lowest occupied stash entry
        s := STASH_ENTRIES;
        for i : stash_t do
          if s = STASH_ENTRIES & read_stash[i].key != 0 then
            s := i;
          end;
        end;
        if s < STASH_ENTRIES then
          homeless := read_stash[s];
          homeless_stash := s;
          undefine left_way;
          moves := 0;
          step := STEP_WALK_READ;
          undefine read_stash;
        else
          engine_finish();
        end;
      end;
    end;
  elsif step = STEP_WALK_READ then
    engine_offer(bucket_read(homeless.key));
    reads_waiting := reads_waiting + 1;
    step := STEP_WALK_WAIT;
  elsif step = STEP_WALK_WAIT then
    if reads_waiting = 0 then
      walk_decide(victim);
    end;
  elsif step = STEP_CLEAR then
    if clear_bucket < BUCKETS then
      c := with_effect(bucket_write(0, empty_entry()), EFFECT_CLEAR, 0, 0);
      for w : way_t do
        c.way[w] := true;
      end;
      c.bucket := clear_bucket;
      engine_offer(c);
      clear_bucket := clear_bucket + 1;
    else
      engine_offer(with_effect(stash_command(OP_STASH_CLEAR), EFFECT_CLEAR, 0, 0));
      undefine clear_bucket;
      step := STEP_DRAIN;
    end;
  elsif step = STEP_DRAIN then
    if engine_outstanding = 0 then
      job := JOB_NONE;
      undefine step;
    end;
  end;
end;

-- ISSUER
procedure enqueue(c : command_t);
begin
  assert queue_count < QUEUE_DEPTH "queue overflow";
  queue[queue_count] := c;
  queue_count := queue_count + 1;
end;

-- STARTSTATE
startstate
begin
  for w : way_t do
    for b : bucket_t do
      bucket[w][b] := empty_entry();
    end;
  end;
  for s : stash_t do
    stash[s] := empty_entry();
  end;
  enable := true;
  l0.valid := false;
  undefine l0.key;
  undefine l1;
  l1.valid := false;
  burst := 0;
  undefine queue;
  queue_count := 0;
  regs_first := false;
  for k : 1..KEYS do
    present[k] := 0;
  end;
  job := JOB_NONE;
  undefine step;
  undefine job_key;
  undefine job_tag;
  undefine homeless;
  undefine homeless_stash;
  undefine left_way;
  undefine moves;
  undefine clear_bucket;
  reads_waiting := 0;
  undefine read_buckets;
  undefine read_stash;
  engine_pending := false;
  undefine engine_command;
  engine_outstanding := 0;
  enable_register := true;
  regs_pending := false;
  undefine regs_command;
end;

-- CLOCK EDGE
-- One rule is one clock edge. The choices are the request sampled into L0, the engine's next command, the victim
-- way and whether control_regs toggles the lookup enable.
ruleset request : key_t; choice : 0..11; victim : way_t; toggle : boolean do
  rule "edge"
    (request = 0 | burst < BURST) &
    (choice = 0 | job = JOB_NONE) &
    (victim = 0 | (job = JOB_INSERT & step = STEP_WAIT) | (job = JOB_WALK & step = STEP_WALK_WAIT)) &
    (!toggle | !regs_pending)
  ==>
  var next : stage_t;
  var hit : tag_t;
  var found : boolean;
  var idle : boolean;
  var taken : boolean;
  begin
    -- L2 compare and check
    if l1.valid then
      hit := 0;
      if l1.enable then
        hit := l1.stash_tag;
        found := false;
        for w : way_t do
          if !found & l1.ram_out[w].key = l1.key then
            hit := l1.ram_out[w].tag;
            found := true;
          end;
        end;
      end;
      assert hit = l1.expected "lookup result differs from the present tag";
    end;

    -- L1: hashes, SRAM read and stash compare against this cycle's tables
    undefine next;
    next.valid := l0.valid;
    if l0.valid then
      next.key := l0.key;
      next.enable := enable;
      next.expected := 0;
      if enable then
        next.expected := present[l0.key];
        next.stash_tag := 0;
        for s : stash_t do
          if stash[s].key = l0.key then
            next.stash_tag := stash[s].tag;
          end;
        end;
        for w : way_t do
          next.ram_out[w] := bucket[w][home(l0.key, w)];
        end;
      end;
    end;
    idle := !l0.valid | !enable;

    -- head of the queue, SRAM operations only in an idle slot
    if queue_count > 0 then
      if !is_sram(queue[0].op) | idle then
        execute(0);
      end;
    end;

    -- issuer: one command per edge, round robin, credits shared by both sources
    taken := false;
    if regs_pending & queue_count < QUEUE_DEPTH & (!engine_pending | regs_first) then
      enqueue(regs_command);
      regs_pending := false;
      undefine regs_command;
      regs_first := false;
      taken := true;
    end;
    if !taken & engine_pending & queue_count < QUEUE_DEPTH then
      enqueue(engine_command);
      engine_outstanding := engine_outstanding + 1;
      engine_pending := false;
      undefine engine_command;
      regs_first := true;
    end;

    -- engine
    if job = JOB_NONE & choice != 0 then
      if choice <= 6 then
        job := JOB_INSERT;
        job_key := (choice - 1) / 2 + 1;
        job_tag := (choice - 1) % 2 + 1;
        step := STEP_READ_BUCKETS;
      elsif choice <= 9 then
        job := JOB_DELETE;
        job_key := choice - 6;
        step := STEP_READ_BUCKETS;
      elsif choice = 10 then
        job := JOB_WALK;
        step := STEP_READ_STASH;
      else
        job := JOB_CLEAR;
        clear_bucket := 0;
        step := STEP_CLEAR;
      end;
    end;
    engine_advance(victim);

    -- control_regs
    if toggle then
      enable_register := !enable_register;
      undefine regs_command;
      regs_command.op := OP_ENABLE_WRITE;
      regs_command.enable := enable_register;
      regs_command.stash_write := false;
      regs_command.from_engine := false;
      regs_command.effect := EFFECT_NONE;
      regs_pending := true;
    end;

    -- L0 sample
    l1 := next;
    l0.valid := (request != 0);
    if request != 0 then
      l0.key := request;
      burst := burst + 1;
    else
      undefine l0.key;
      burst := 0;
    end;
  end;
endruleset;

-- PROPERTIES
invariant "present keys are stored exactly once with their tag"
  forall k : 1..KEYS do
    (present[k] = 0 -> occurrences(k) = 0) &
    (present[k] != 0 -> occurrences(k) = 1 & table_tag(k) = present[k])
  end;

invariant "entries sit only in their candidate buckets"
  forall w : way_t do
    forall b : bucket_t do
      bucket[w][b].key = 0 | home(bucket[w][b].key, w) = b
    end
  end;

invariant "engine credits match its queued commands"
  engine_outstanding = engine_queued();

liveness "engine returns to idle"
  job = JOB_NONE & queue_count = 0 & !regs_pending;
