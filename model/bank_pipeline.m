-- Bank request pipeline model

const
  CORES: 2;
  BANKS: 2;
  DEPTH: 2;
  TAGS: 4;
  OPTIONS: 1 + BANKS * 4;

  -- One option for each core, so OPTIONS to the power CORES.
  COMBINATIONS: OPTIONS * OPTIONS;

  -- Cycles at the FIFO head after which a core request wins over the stream, eight in the cluster.
  AGE: 2;

  -- Longest wait at a FIFO head, and of a stream beat, that the model accepts.
  HEAD_LIMIT: AGE + 2;
  BEAT_LIMIT: 2;

  -- Set false to drop the bank lock during a sub-word write-back.
  LOCK: true;

  -- Set false to drop the aging rule.
  AGING: true;

type
  core_t: 0..CORES-1;
  bank_t: 0..BANKS-1;
  half_t: 0..1;
  index_t: 0..DEPTH-1;
  tag_t: 0..TAGS-1;
  option_t: 0..OPTIONS - 1;

  -- A half-word holds 0 after reset, 1 + c after a store of core c, and 3 after a feeder write.
  value_t: 0..3;
  word_t: array[half_t] of value_t;

  op_t: enum { Load, Store, StoreHalf };

  request_t: record
    bank: bank_t;
    op: op_t;
    half: half_t;
    tag: tag_t;
  end;

  port_t: record
    valid: boolean;
    request: request_t;
    count: 0..DEPTH;
    fifo: array[index_t] of request_t;
    age: 0..HEAD_LIMIT;
    credits: 0..DEPTH;
    credit_back: boolean;
    next_tag: tag_t;
    expect_tag: tag_t;
  end;

  writeback_t: record
    valid: boolean;
    word: word_t;
  end;

  bank_state_t: record
    sram: word_t;
    reference: word_t;
    writeback: writeback_t;
    last: core_t;
  end;

  grant_t: record
    core_wins: boolean;
    stream_wins: boolean;
    winner: core_t;
  end;

var
  port: array[core_t] of port_t;
  bank: array[bank_t] of bank_state_t;
  lanes: array[bank_t] of boolean;
  beat_wait: 0..BEAT_LIMIT;

function core_value(c: core_t): value_t;
begin
  return c + 1;
end;

function wants(c: core_t; b: bank_t): boolean;
begin
  return port[c].count > 0 & port[c].fifo[0].bank = b;
end;

function aged(c: core_t; b: bank_t): boolean;
begin
  return AGING & wants(c, b) & port[c].age >= AGE;
end;

-- arbitrate one bank
-- Rules in order: a bank in write-back takes nobody, aged core requests win over the stream, the stream wins
-- over the other cores, and cores go round-robin after the core served last at that bank.

function arbitrate(b: bank_t): grant_t;
var
  g: grant_t;
  candidate: core_t;
  any_aged: boolean;
begin
  g.core_wins := false;
  g.stream_wins := false;
  undefine g.winner;
  if LOCK & bank[b].writeback.valid then
    return g;
  end;

  any_aged := exists c: core_t do aged(c, b) end;
  for step: 1..CORES do
    candidate := (bank[b].last + step) % CORES;
    if !g.core_wins then
      if (any_aged & aged(candidate, b)) | (!any_aged & !lanes[b] & wants(candidate, b)) then
        g.core_wins := true;
        g.winner := candidate;
      end;
    end;
  end;

  if !any_aged & lanes[b] then
    g.stream_wins := true;
  end;
  return g;
end;

function stream_granted(b: bank_t): boolean;
var
  g: grant_t;
begin
  g := arbitrate(b);
  return g.stream_wins;
end;

procedure fifo_pop(c: core_t);
begin
  for i: index_t do
    if i + 1 < port[c].count then
      port[c].fifo[i] := port[c].fifo[i + 1];
    end;
  end;
  port[c].count := port[c].count - 1;
  undefine port[c].fifo[port[c].count];
end;

startstate "reset"
  for c: core_t do
    port[c].valid := false;
    undefine port[c].request;
    port[c].count := 0;
    undefine port[c].fifo;
    undefine port[c].age;
    port[c].credits := DEPTH;
    port[c].credit_back := false;
    port[c].next_tag := 0;
    port[c].expect_tag := 0;
  end;
  for b: bank_t do
    for h: half_t do
      bank[b].sram[h] := 0;
      bank[b].reference[h] := 0;
    end;
    bank[b].writeback.valid := false;
    undefine bank[b].writeback.word;
    bank[b].last := CORES - 1;
    lanes[b] := false;
  end;
  undefine beat_wait;
end;

-- one clock cycle
-- Each core may place one request in its request register, and the feeder may present a new beat in the cycle
-- in which the previous beat gets its last lane. Option 0 is no request. Options 1 to 4 name a bank's load, store and the two
-- half-word stores.

ruleset options: 0..COMBINATIONS - 1; new_beat: boolean do
  rule "clock"
    new_beat -> (forall b: bank_t do !lanes[b] | stream_granted(b) end)
  ==>
  var
    grant: array[bank_t] of grant_t;
    granted: array[core_t] of boolean;
    choice: option_t;
    rest: 0..COMBINATIONS - 1;
    head: request_t;
    merged: word_t;
  begin

    -- decide every bank from the state before the edge
    for b: bank_t do
      grant[b] := arbitrate(b);
    end;
    for c: core_t do
      granted[c] := exists b: bank_t do grant[b].core_wins & grant[b].winner = c end;
    end;

    for b: bank_t do

      -- write back a merged half-word store
      if bank[b].writeback.valid then
        if grant[b].core_wins | grant[b].stream_wins then
          error "second access to a bank in write-back";
        end;
        bank[b].sram := bank[b].writeback.word;
        bank[b].writeback.valid := false;
        undefine bank[b].writeback.word;
      end;

      -- apply the stream write
      if grant[b].stream_wins then
        for h: half_t do
          bank[b].sram[h] := 3;
          bank[b].reference[h] := 3;
        end;
        lanes[b] := false;
      end;

      -- apply the core request
      if grant[b].core_wins then
        head := port[grant[b].winner].fifo[0];
        bank[b].last := grant[b].winner;
        switch head.op
          case Load:
            if bank[b].sram != bank[b].reference then
              error "load returned data other than the last granted write";
            end;
            if head.tag != port[grant[b].winner].expect_tag then
              error "load response out of order";
            end;
            port[grant[b].winner].expect_tag := (head.tag + 1) % TAGS;
          case Store:
            for h: half_t do
              bank[b].sram[h] := core_value(grant[b].winner);
              bank[b].reference[h] := core_value(grant[b].winner);
            end;
          case StoreHalf:
            merged := bank[b].sram;
            merged[head.half] := core_value(grant[b].winner);
            bank[b].reference[head.half] := core_value(grant[b].winner);
            bank[b].writeback.valid := true;
            bank[b].writeback.word := merged;
        end;
      end;
    end;

    -- move the core ports
    rest := options;
    for c: core_t do
      choice := rest % OPTIONS;
      rest := rest / OPTIONS;

      if port[c].credit_back then
        port[c].credits := port[c].credits + 1;
        port[c].credit_back := false;
      end;

      if granted[c] then
        fifo_pop(c);
        port[c].credit_back := true;
        if port[c].count > 0 then
          port[c].age := 0;
        else
          undefine port[c].age;
        end;
      elsif port[c].count > 0 then
        if port[c].age = HEAD_LIMIT then
          error "core request waited past the limit at its FIFO head";
        end;
        port[c].age := port[c].age + 1;
      end;

      if port[c].valid then
        if port[c].count = DEPTH then
          error "request FIFO overflow";
        end;
        port[c].fifo[port[c].count] := port[c].request;
        if port[c].count = 0 then
          port[c].age := 0;
        end;
        port[c].count := port[c].count + 1;
      end;

      -- place the next request
      if choice != 0 & port[c].credits > 0 then
        port[c].valid := true;
        port[c].credits := port[c].credits - 1;
        port[c].request.bank := (choice - 1) / 4;
        switch (choice - 1) % 4
          case 0:
            port[c].request.op := Load;
            undefine port[c].request.half;
            port[c].request.tag := port[c].next_tag;
            port[c].next_tag := (port[c].next_tag + 1) % TAGS;
          case 1:
            port[c].request.op := Store;
            undefine port[c].request.half;
            undefine port[c].request.tag;
          else
            port[c].request.op := StoreHalf;
            port[c].request.half := (choice - 1) % 4 - 2;
            undefine port[c].request.tag;
        end;
      else
        port[c].valid := false;
        undefine port[c].request;
      end;
    end;

    -- move the feeder
    if exists b: bank_t do lanes[b] end then
      if beat_wait = BEAT_LIMIT then
        error "stream beat waited past the limit";
      end;
      beat_wait := beat_wait + 1;
    else
      undefine beat_wait;
    end;
    if new_beat then
      for b: bank_t do
        lanes[b] := true;
      end;
      beat_wait := 0;
    end;
  end;
end;

-- memory contents follow the grant order

invariant "banks hold the last granted write"
  forall b: bank_t do
    (bank[b].writeback.valid -> bank[b].writeback.word = bank[b].reference)
    & (!bank[b].writeback.valid -> bank[b].sram = bank[b].reference)
  end;
