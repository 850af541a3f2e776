-- Queue chain protocol model

const
  CORES: 2;
  DEPTH: 2;
  PUSHES: 2;
  READS: 2;
  MAXPOPS: CORES * (PUSHES + READS);

  -- Set false to leave the link of a reader-fed queue open, which the specification forbids.
  CLOSE_READER_QUEUES: true;

  -- Set false to let credits and words in flight on a link survive a topology change.
  CLEAR_LINKS: true;

type
  core_t: 0..CORES-1;
  hop_t: 0..CORES;
  count_t: 0..DEPTH;
  index_t: 0..DEPTH-1;
  seq_t: 0..PUSHES + READS;
  pops_t: 0..MAXPOPS;
  mask_t: 0..(1 << CORES) - 1;
  kind_t: enum { Pushed, Loaded };
  phase_t: enum { Idle, Running, Done };

  word_t: record
    origin: core_t;
    kind: kind_t;
    seq: seq_t;
  end;

  fifo_t: record
    count: count_t;
    words: array[index_t] of word_t;
  end;

  outbound_t: record
    count: count_t;
    words: array[index_t] of word_t;
    ready: array[index_t] of boolean;
  end;

  queue_t: record
    enabled: boolean;
    forward: boolean;
    reader: boolean;
    closed: boolean;
    entries: fifo_t;
    promised: count_t;
    reader_left: 0..READS;
    reader_flight: count_t;
    reader_done: 0..READS;
  end;

  slice_t: record
    entries: fifo_t;
    promised: count_t;
    credits: count_t;
  end;

  core_state_t: record
    phase: phase_t;
    pushes_left: 0..PUSHES;
    pops_left: pops_t;
    reader_started: boolean;
    credits: count_t;
    outbound: outbound_t;
    expect: array[core_t] of array[kind_t] of seq_t;
  end;

var
  queue: array[core_t] of queue_t;
  slice: slice_t;
  core: array[core_t] of core_state_t;
  wire: array[hop_t] of fifo_t;
  credit_wire: array[hop_t] of 0..3 * DEPTH;

-- ring order
-- Hop c leaves core c. Hop CORES-1 enters the slice, and hop CORES leaves it for core 0.

function next_core(c: core_t): core_t;
begin
  if c = CORES - 1 then
    return 0;
  else
    return c + 1;
  end;
end;

function previous_core(c: core_t): core_t;
begin
  if c = 0 then
    return CORES - 1;
  else
    return c - 1;
  end;
end;

function hop_into(c: core_t): hop_t;
begin
  if c = 0 then
    return CORES;
  else
    return c - 1;
  end;
end;

function bit(mask: mask_t; position: core_t): boolean;
begin
  return ((mask >> position) & 1) = 1;
end;

procedure fifo_clear(var f: fifo_t);
begin
  f.count := 0;
  undefine f.words;
end;

procedure fifo_push(var f: fifo_t; w: word_t);
begin
  assert f.count < DEPTH "fifo overflow";
  f.words[f.count] := w;
  f.count := f.count + 1;
end;

procedure fifo_pop(var f: fifo_t);
begin
  for i: index_t do
    if i + 1 < f.count then
      f.words[i] := f.words[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.words[f.count];
end;

procedure outbound_push(var o: outbound_t; w: word_t; is_ready: boolean);
begin
  assert o.count < DEPTH "outbound overflow";
  o.words[o.count] := w;
  o.ready[o.count] := is_ready;
  o.count := o.count + 1;
end;

procedure outbound_pop(var o: outbound_t);
begin
  for i: index_t do
    if i + 1 < o.count then
      o.words[i] := o.words[i + 1];
      o.ready[i] := o.ready[i + 1];
    end;
  end;
  o.count := o.count - 1;
  undefine o.words[o.count];
  undefine o.ready[o.count];
end;

-- entry accounting
-- An entry holds a word, is promised to the link, or is reserved by a reader load in flight.

function queue_free(c: core_t): boolean;
begin
  return queue[c].entries.count + queue[c].promised + queue[c].reader_flight < DEPTH;
end;

function forward_credits(c: core_t): 0..1;
begin
  if queue[c].forward then
    return 1;
  else
    return 0;
  end;
end;

procedure clear_core(c: core_t);
begin
  core[c].phase := Idle;
  core[c].pushes_left := 0;
  core[c].pops_left := 0;
  core[c].reader_started := false;
  core[c].credits := 0;
  core[c].outbound.count := 0;
  undefine core[c].outbound.words;
  undefine core[c].outbound.ready;
  for o: core_t do
    for k: kind_t do
      core[c].expect[o][k] := 0;
    end;
  end;
end;

procedure clear_queue(c: core_t);
begin
  fifo_clear(queue[c].entries);
  queue[c].promised := 0;
  queue[c].reader_left := 0;
  queue[c].reader_flight := 0;
  queue[c].reader_done := 0;
end;

startstate "reset"
  for c: core_t do
    queue[c].enabled := false;
    queue[c].forward := false;
    queue[c].reader := false;
    queue[c].closed := false;
    clear_queue(c);
    clear_core(c);
    core[c].phase := Done;
  end;
  fifo_clear(slice.entries);
  slice.promised := 0;
  slice.credits := 0;
  for h: hop_t do
    fifo_clear(wire[h]);
    credit_wire[h] := 0;
  end;
end;

-- topology change with its kernels
-- The decoder applies a topology once every core is halted and the slice is empty, and clears every queue, the
-- slice, every credit count and every outbound buffer at one edge. The masks choose which cores forward, which
-- run their reader and which push their own words. A reader-fed queue is closed. Each kernel then pops exactly
-- the words sent to it. Dropping the credits on the links stands for the decoder's quiet cycles, which must
-- outlast a credit's way to its sender.

ruleset forward_mask: mask_t; reader_mask: mask_t; push_mask: mask_t do
  rule "topology change"
    (forall c: core_t do core[c].phase != Running end)
    & slice.entries.count = 0
    -- A ring in which every core forwards never drains, so one core at least must end the chain.
    & forward_mask != (1 << CORES) - 1
    -- Nothing pushes or forwards into a closed queue.
    & (forall c: core_t do
         CLOSE_READER_QUEUES & bit(reader_mask, next_core(c)) -> !bit(forward_mask, c) & !bit(push_mask, c)
       end)
  ==>
  var
    total: array[core_t] of pops_t;
  begin
    for c: core_t do
      queue[c].enabled := true;
      queue[c].forward := bit(forward_mask, c);
      queue[c].reader := bit(reader_mask, c);
      queue[c].closed := CLOSE_READER_QUEUES & bit(reader_mask, c);
      clear_queue(c);
      clear_core(c);
      total[c] := 0;
    end;

    -- count the words that reach each core
    for round: core_t do
      for c: core_t do
        total[c] := 0;
        if bit(push_mask, previous_core(c)) then
          total[c] := total[c] + PUSHES;
        end;
        if bit(forward_mask, previous_core(c)) then
          total[c] := total[c] + total[previous_core(c)];
        end;
        if bit(reader_mask, c) then
          total[c] := total[c] + READS;
        end;
      end;
    end;

    for c: core_t do
      core[c].pops_left := total[c];
      if bit(push_mask, c) then
        core[c].pushes_left := PUSHES;
      end;
    end;

    fifo_clear(slice.entries);
    slice.promised := 0;
    slice.credits := 0;
    if CLEAR_LINKS then
      for h: hop_t do
        fifo_clear(wire[h]);
        credit_wire[h] := 0;
      end;
    end;
  end;
end;

ruleset c: core_t do

  -- kernel steps

  rule "start"
    core[c].phase = Idle
  ==>
  begin
    core[c].phase := Running;
  end;

  rule "start stream reader"
    core[c].phase = Running & queue[c].reader & !core[c].reader_started
  ==>
  begin
    core[c].reader_started := true;
    queue[c].reader_left := READS;
  end;

  rule "pop"
    core[c].phase = Running & core[c].pops_left > 0
    & queue[c].entries.count > 0
    & core[c].credits >= forward_credits(c)
  ==>
  var
    head: word_t;
  begin
    head := queue[c].entries.words[0];
    assert head.seq = core[c].expect[head.origin][head.kind] "word popped out of order";
    core[c].expect[head.origin][head.kind] := core[c].expect[head.origin][head.kind] + 1;
    fifo_pop(queue[c].entries);
    core[c].pops_left := core[c].pops_left - 1;
    if queue[c].forward then
      core[c].credits := core[c].credits - 1;
      outbound_push(core[c].outbound, head, true);
    end;
  end;

  -- push, with a result that is ready at issue or returns later
  ruleset late: boolean do
    rule "push"
      core[c].phase = Running & core[c].pushes_left > 0
      & core[c].credits >= 1
    ==>
    var
      own: word_t;
    begin
      own.origin := c;
      own.kind := Pushed;
      own.seq := PUSHES - core[c].pushes_left;
      core[c].pushes_left := core[c].pushes_left - 1;
      core[c].credits := core[c].credits - 1;
      outbound_push(core[c].outbound, own, !late);
    end;

    -- A forwarded word goes out ahead of the popping instruction's own push.
    rule "pop and push"
      core[c].phase = Running & core[c].pops_left > 0 & core[c].pushes_left > 0
      & queue[c].entries.count > 0
      & core[c].credits >= 1 + forward_credits(c)
    ==>
    var
      head: word_t;
      own: word_t;
    begin
      head := queue[c].entries.words[0];
      assert head.seq = core[c].expect[head.origin][head.kind] "word popped out of order";
      core[c].expect[head.origin][head.kind] := core[c].expect[head.origin][head.kind] + 1;
      fifo_pop(queue[c].entries);
      core[c].pops_left := core[c].pops_left - 1;
      if queue[c].forward then
        core[c].credits := core[c].credits - 1;
        outbound_push(core[c].outbound, head, true);
      end;
      own.origin := c;
      own.kind := Pushed;
      own.seq := PUSHES - core[c].pushes_left;
      core[c].pushes_left := core[c].pushes_left - 1;
      core[c].credits := core[c].credits - 1;
      outbound_push(core[c].outbound, own, !late);
    end;
  end;

  -- Load and divide results may return in either order, each into its own outbound entry.
  ruleset i: index_t do
    rule "late result"
      i < core[c].outbound.count & !core[c].outbound.ready[i]
    ==>
    begin
      core[c].outbound.ready[i] := true;
    end;
  end;

  -- A core halts once its outbound words have left.
  rule "halt"
    core[c].phase = Running & core[c].pops_left = 0 & core[c].pushes_left = 0
    & core[c].outbound.count = 0
  ==>
  begin
    core[c].phase := Done;
  end;

  -- send side of core c

  rule "send"
    core[c].outbound.count > 0 & core[c].outbound.ready[0]
  ==>
  begin
    fifo_push(wire[c], core[c].outbound.words[0]);
    outbound_pop(core[c].outbound);
  end;

  rule "receive credit"
    credit_wire[c] > 0
  ==>
  begin
    credit_wire[c] := credit_wire[c] - 1;
    if core[c].credits = DEPTH then
      error "credit beyond the receiver entries";
    end;
    core[c].credits := core[c].credits + 1;
  end;

  -- receive side of queue c

  rule "deliver word"
    wire[hop_into(c)].count > 0
  ==>
  begin
    if !queue[c].enabled | queue[c].closed then
      error "word for a disabled or closed queue";
    end;
    if queue[c].promised = 0 then
      error "word without a promised entry";
    end;
    queue[c].promised := queue[c].promised - 1;
    fifo_push(queue[c].entries, wire[hop_into(c)].words[0]);
    fifo_pop(wire[hop_into(c)]);
  end;

  rule "issue credit"
    queue[c].enabled & !queue[c].closed
    & queue[c].reader_left = 0
    & queue_free(c)
  ==>
  begin
    queue[c].promised := queue[c].promised + 1;
    credit_wire[hop_into(c)] := credit_wire[hop_into(c)] + 1;
  end;

  rule "stream reader load"
    queue[c].reader_left > 0 & queue_free(c)
  ==>
  begin
    queue[c].reader_left := queue[c].reader_left - 1;
    queue[c].reader_flight := queue[c].reader_flight + 1;
  end;

  rule "stream reader response"
    queue[c].reader_flight > 0
  ==>
  var
    w: word_t;
  begin
    w.origin := c;
    w.kind := Loaded;
    w.seq := queue[c].reader_done;
    queue[c].reader_done := queue[c].reader_done + 1;
    queue[c].reader_flight := queue[c].reader_flight - 1;
    fifo_push(queue[c].entries, w);
  end;

end;

-- top slice

rule "slice takes word"
  wire[CORES - 1].count > 0
==>
begin
  if slice.promised = 0 then
    error "word without a promised slice entry";
  end;
  slice.promised := slice.promised - 1;
  fifo_push(slice.entries, wire[CORES - 1].words[0]);
  fifo_pop(wire[CORES - 1]);
end;

rule "slice issues credit"
  slice.entries.count + slice.promised < DEPTH
==>
begin
  slice.promised := slice.promised + 1;
  credit_wire[CORES - 1] := credit_wire[CORES - 1] + 1;
end;

rule "slice receives credit"
  credit_wire[CORES] > 0
==>
begin
  credit_wire[CORES] := credit_wire[CORES] - 1;
  if slice.credits = DEPTH then
    error "credit beyond the receiver entries";
  end;
  slice.credits := slice.credits + 1;
end;

rule "slice sends"
  slice.entries.count > 0 & slice.credits > 0
==>
begin
  slice.credits := slice.credits - 1;
  fifo_push(wire[CORES], slice.entries.words[0]);
  fifo_pop(slice.entries);
end;

-- credit conservation on every hop

invariant "credits match promised entries"
  CLEAR_LINKS ->
  ((forall c: core_t do
      c < CORES - 1 ->
        queue[c + 1].promised = core[c].credits + credit_wire[c] + core[c].outbound.count + wire[c].count
    end)
   & slice.promised = core[CORES - 1].credits + credit_wire[CORES - 1]
                      + core[CORES - 1].outbound.count + wire[CORES - 1].count
   & queue[0].promised = slice.credits + credit_wire[CORES] + wire[CORES].count);

-- Every kernel that runs can finish, so that the next topology can be applied.

liveness "kernels finish"
  forall c: core_t do core[c].phase != Running end;
