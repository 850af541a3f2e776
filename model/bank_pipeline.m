-- Bank request pipeline model

const
  CORES: 2;
  BANKS: 2;
  DEPTH: 2;

  -- Cycles at the FIFO head after which a core request wins over the stream, eight in the cluster.
  AGE: 2;

  -- Longest wait at a FIFO head, and of a stream beat, that the model accepts.
  HEAD_LIMIT: AGE + 3;
  BEAT_LIMIT: AGE + 1;

  -- Set false to drop the bank lock during a sub-word write-back.
  LOCK: true;

  -- Set false to drop the aging rule.
  AGING: true;

  -- Set false to let aged core requests hold a bank against a stream beat without end.
  STREAM_AGING: true;

  -- Requests a core can place in one cycle: none, a load, a store or a low half-word store to bank 0, or an
  -- access to bank 1, whose data the model does not keep.
  OPTIONS: 5;

  -- One option for each core, so OPTIONS to the power CORES.
  COMBINATIONS: OPTIONS * OPTIONS;

type
  core_t: 0..CORES-1;
  bank_t: 0..BANKS-1;
  half_t: 0..1;
  index_t: 0..DEPTH-1;
  age_t: 0..HEAD_LIMIT;

  -- Cores write ones and the feeder writes zeros, so a lost write or a stale read shows in one half.
  word_t: array[half_t] of 0..1;

  op_t: enum { Load, Store, StoreLow, Access };

  request_t: record
    bank: bank_t;
    op: op_t;
  end;

  port_t: record
    count: 0..DEPTH;
    fifo: array[index_t] of request_t;
    age: age_t;
  end;

  grant_t: record
    core_wins: boolean;
    stream_wins: boolean;
    winner: core_t;
  end;

var
  port: array[core_t] of port_t;
  last: array[bank_t] of core_t;
  lanes: array[bank_t] of boolean;
  beat_wait: 0..BEAT_LIMIT;
  sram: word_t;
  reference: word_t;
  writeback_valid: boolean;
  writeback: word_t;

function wants(c: core_t; b: bank_t): boolean;
begin
  return port[c].count > 0 & port[c].fifo[0].bank = b;
end;

function aged(c: core_t; b: bank_t): boolean;
begin
  return AGING & wants(c, b) & port[c].age >= AGE;
end;

function stream_aged(b: bank_t): boolean;
begin
  return STREAM_AGING & lanes[b] & beat_wait >= AGE;
end;

-- arbitrate one bank
-- Rules in order: a bank in write-back takes nobody, a stream beat that has waited AGE cycles wins, aged core
-- requests win over the stream, the stream wins over the other cores, and cores go round-robin after the core
-- served last at that bank.

function arbitrate(b: bank_t): grant_t;
var
  g: grant_t;
  candidate: core_t;
  any_aged: boolean;
begin
  g.core_wins := false;
  g.stream_wins := false;
  undefine g.winner;
  if LOCK & b = 0 & writeback_valid then
    return g;
  end;

  if stream_aged(b) then
    g.stream_wins := true;
    return g;
  end;

  any_aged := exists c: core_t do aged(c, b) end;
  for step: 1..CORES do
    candidate := (last[b] + step) % CORES;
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
    port[c].count := 0;
    undefine port[c].fifo;
    undefine port[c].age;
  end;
  for b: bank_t do
    last[b] := CORES - 1;
    lanes[b] := false;
  end;
  undefine beat_wait;
  for h: half_t do
    sram[h] := 0;
    reference[h] := 0;
  end;
  writeback_valid := false;
  undefine writeback;
end;

-- one clock cycle
-- Each core may add one request to its FIFO, and the feeder may present a new beat in the cycle in which the
-- previous beat gets its last lane. A core adds a request only where its FIFO has room at the start of the
-- cycle, which is what its credits allow.

ruleset options: 0..COMBINATIONS - 1; new_beat: boolean do
  rule "clock"
    new_beat -> (forall b: bank_t do !lanes[b] | stream_granted(b) end)
  ==>
  var
    grant: array[bank_t] of grant_t;
    granted: array[core_t] of boolean;
    choice: 0..OPTIONS - 1;
    rest: 0..COMBINATIONS - 1;
    head: request_t;
    room: boolean;
  begin

    -- decide every bank from the state before the edge
    for b: bank_t do
      grant[b] := arbitrate(b);
    end;
    for c: core_t do
      granted[c] := exists b: bank_t do grant[b].core_wins & grant[b].winner = c end;
    end;

    -- write back a merged half-word store
    if writeback_valid then
      if grant[0].core_wins | grant[0].stream_wins then
        error "second access to bank 0 during its write-back";
      end;
      sram := writeback;
      writeback_valid := false;
      undefine writeback;
    end;

    for b: bank_t do

      -- apply the stream write
      if grant[b].stream_wins then
        lanes[b] := false;
        if b = 0 then
          for h: half_t do
            sram[h] := 0;
            reference[h] := 0;
          end;
        end;
      end;

      -- apply the core request
      if grant[b].core_wins then
        head := port[grant[b].winner].fifo[0];
        last[b] := grant[b].winner;
        switch head.op
          case Load:
            if sram != reference then
              error "load returned data other than the last granted write";
            end;
          case Store:
            for h: half_t do
              sram[h] := 1;
              reference[h] := 1;
            end;
          case StoreLow:
            reference[0] := 1;
            writeback := sram;
            writeback[0] := 1;
            writeback_valid := true;
          case Access:
        end;
      end;
    end;

    -- move the request FIFOs
    rest := options;
    for c: core_t do
      choice := rest % OPTIONS;
      rest := rest / OPTIONS;
      room := port[c].count < DEPTH;

      if granted[c] then
        fifo_pop(c);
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

      if choice != 0 & room then
        if port[c].count = 0 then
          port[c].age := 0;
        end;
        switch choice
          case 1:
            port[c].fifo[port[c].count].bank := 0;
            port[c].fifo[port[c].count].op := Load;
          case 2:
            port[c].fifo[port[c].count].bank := 0;
            port[c].fifo[port[c].count].op := Store;
          case 3:
            port[c].fifo[port[c].count].bank := 0;
            port[c].fifo[port[c].count].op := StoreLow;
          else
            port[c].fifo[port[c].count].bank := 1;
            port[c].fifo[port[c].count].op := Access;
        end;
        port[c].count := port[c].count + 1;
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

invariant "bank 0 holds the last granted write"
  (writeback_valid -> writeback = reference)
  & (!writeback_valid -> sram = reference);
