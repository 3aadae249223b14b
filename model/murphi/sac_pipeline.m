-- sizes
const
  SAS: 3;
  WAYS: 2;
  CTR_MAX: 1;
  OUT_MAX: 2;
  QUEUE_DEPTH: 2;
  SLOTS: 2;
  ENTRIES: 2;
  PARK_ROWS: 2;
  WB_DEPTH: 1;
  DOORBELLS: 1;

-- fault switches
  FAULT_DR1: false;
  FAULT_DR2: false;
  TAG_PORT_CHECK: true;

-- rules as first written, each with its counterexample
  WRITTEN_PROBE_EDGE: false;

type
  sa_t: 0..SAS-1;
  way_t: 0..WAYS-1;
  ctr_t: 0..CTR_MAX;
  rank_t: 0..OUT_MAX-1;
  count_t: 0..OUT_MAX;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  wb_index_t: 0..WB_DEPTH-1;
  row_count_t: 0..PARK_ROWS;
  queue_count_t: 0..QUEUE_DEPTH;
  stage_t: 0..5;

  request_t: record
    sa: sa_t;
    rank: rank_t;
  end;

  queued_t: record
    request: request_t;
    match_entry: -1..ENTRIES-1;
    match_issued: boolean;
  end;

  kind_t: enum { OP_LOOKUP, OP_REPLAY, OP_PROBE, OP_INSTALL };
  status_t: enum { ST_OK, ST_EXPIRED };

  -- one pipeline register; fields fill in as the op advances
  op_t: record
    valid: boolean;
    kind: kind_t;
    sa: sa_t;
    rank: rank_t;
    ref: entry_t;
    slot: slot_t;
    lock: boolean;
    unlock: boolean;
    forwarded: boolean;
    fill_ctr: ctr_t;
    word: array [way_t] of sa_t;
    hit: boolean;
    way: way_t;
    evict: boolean;
    wb_entry: wb_index_t;
    wb_match: boolean;
    dropped: boolean;
    locked: boolean;
    key: 0..SAS;
    ctr: ctr_t;
    status: status_t;
    new_ctr: ctr_t;
  end;

  -- key SAS marks a line that was never written
  line_t: record
    key: 0..SAS;
    ctr: ctr_t;
  end;

  wb_state_t: enum { WB_FREE, WB_CAPTURE, WB_PENDING };

  wb_t: record
    state: wb_state_t;
    sa: sa_t;
    ctr: ctr_t;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_WAIT_WB, SLOT_FLIGHT, SLOT_FILLED };

  slot_rec_t: record
    state: slot_state_t;
    sa: sa_t;
    has_entry: boolean;
    entry: entry_t;
    wb_entry: wb_index_t;
    install_issued: boolean;
    ctr: ctr_t;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_INSTALLING, ENTRY_REPLAY };

  entry_rec_t: record
    state: entry_state_t;
    sa: sa_t;
    has_slot: boolean;
    slot: slot_t;
    locked: boolean;
    count: row_count_t;
    list: array [0..PARK_ROWS-1] of request_t;
    inflight: count_t;
  end;

  action_t: enum { ACT_HOLD, ACT_PARK, ACT_DISPATCH };

var
  -- requester and checker
  doorbells_left: 0..DOORBELLS;
  outstanding: array [sa_t] of count_t;
  next_ctr: array [sa_t] of ctr_t;
  memory: array [sa_t] of ctr_t;

  -- intake
  queue: array [0..QUEUE_DEPTH-1] of queued_t;
  queue_count: queue_count_t;
  probe_valid: boolean;
  probe_sa: sa_t;
  op_register: op_t;
  report: op_t;

  -- slice: P0 to P5, tag SRAM, data SRAM groups, flops, write-back entries
  pipe: array [stage_t] of op_t;
  tag_word: array [way_t] of sa_t;
  data: array [way_t] of line_t;
  valid: array [way_t] of boolean;
  dirty: array [way_t] of boolean;
  lock: array [way_t] of boolean;
  lru: way_t;
  wb: array [wb_index_t] of wb_t;

  -- park table and fetch slots
  slots: array [slot_t] of slot_rec_t;
  entries: array [entry_t] of entry_rec_t;

-- table searches

function entry_of(sa: sa_t): -1..ENTRIES-1;
begin
  for e: entry_t do
    if entries[e].state != ENTRY_FREE & entries[e].sa = sa then
      return e;
    end;
  end;
  return -1;
end;

function slot_of(sa: sa_t): -1..SLOTS-1;
begin
  for s: slot_t do
    if slots[s].state != SLOT_FREE & slots[s].sa = sa then
      return s;
    end;
  end;
  return -1;
end;

function free_entry(): -1..ENTRIES-1;
begin
  for e: entry_t do
    if entries[e].state = ENTRY_FREE then
      return e;
    end;
  end;
  return -1;
end;

function free_slot(): -1..SLOTS-1;
begin
  for s: slot_t do
    if slots[s].state = SLOT_FREE then
      return s;
    end;
  end;
  return -1;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = ENTRY_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state = SLOT_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function used_rows(): 0..PARK_ROWS * ENTRIES;
var n: 0..PARK_ROWS * ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state != ENTRY_FREE then
      n := n + entries[e].count;
    end;
  end;
  return n;
end;

-- ops whose report is not yet processed: op register, P0 to P2 and the report register

function is_lookup(op: op_t): boolean;
begin
  return op.valid & (op.kind = OP_LOOKUP | op.kind = OP_REPLAY);
end;

function total_outstanding(): 0..OUT_MAX * SAS;
var n: 0..OUT_MAX * SAS;
begin
  n := 0;
  for sa: sa_t do
    n := n + outstanding[sa];
  end;
  return n;
end;

function unresolved(sa: sa_t): 0..5;
var n: 0..5;
begin
  n := 0;
  if is_lookup(op_register) & op_register.sa = sa then
    n := n + 1;
  end;
  for k: 0..2 do
    if is_lookup(pipe[k]) & pipe[k].sa = sa then
      n := n + 1;
    end;
  end;
  if is_lookup(report) & report.sa = sa then
    n := n + 1;
  end;
  return n;
end;

function reserved_lookups(): 0..5;
var n: 0..5;
begin
  n := 0;
  if op_register.valid & op_register.kind = OP_LOOKUP then
    n := n + 1;
  end;
  for k: 0..2 do
    if pipe[k].valid & pipe[k].kind = OP_LOOKUP then
      n := n + 1;
    end;
  end;
  if report.valid & report.kind = OP_LOOKUP then
    n := n + 1;
  end;
  return n;
end;

-- write-back entries promised to installs that have not reached P2

function wb_available(): boolean;
var n: 0..WB_DEPTH + 2;
begin
  n := 0;
  for i: wb_index_t do
    if wb[i].state = WB_FREE then
      n := n + 1;
    end;
  end;
  if op_register.valid & op_register.kind = OP_INSTALL then
    n := n - 1;
  end;
  for k: 0..1 do
    if pipe[k].valid & pipe[k].kind = OP_INSTALL then
      n := n - 1;
    end;
  end;
  return n > 0;
end;

function locking_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state = ENTRY_INSTALLING | entries[e].state = ENTRY_REPLAY then
      n := n + 1;
    end;
  end;
  return n;
end;

-- port model of intake
-- Against an op entering the op register, the op register is one cycle ahead and P0 two, so
-- only the tag write of an install in the op register and a data write from P0 can meet its uses.

function port_free(candidate: op_t): boolean;
begin
  -- the install's tag write, which also closes its set between tag read and tag write
  if op_register.valid & op_register.kind = OP_INSTALL & !FAULT_DR1 then
    return false;
  end;
  if candidate.kind != OP_PROBE & pipe[0].valid then
    if pipe[0].kind = OP_INSTALL then
      return false;
    end;
    if is_lookup(pipe[0]) & !candidate.forwarded then
      return false;
    end;
  end;
  return true;
end;

-- forwarding decision: same SA dispatched to the slice one or two cycles earlier as a lookup or replay

function forwardable(sa: sa_t): boolean;
begin
  return (is_lookup(op_register) & op_register.sa = sa) | (is_lookup(pipe[0]) & pipe[0].sa = sa);
end;

procedure free_entry_at(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := ENTRY_FREE;
end;

procedure free_slot_at(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

procedure append(e: entry_t; request: request_t);
begin
  assert used_rows() < PARK_ROWS "no park row for a parked request";
  entries[e].list[entries[e].count] := request;
  entries[e].count := entries[e].count + 1;
end;

-- per-SA order bookkeeping

procedure advance_op(var op: op_t; sa: sa_t);
begin
  if is_lookup(op) & op.sa = sa & !isundefined(op.rank) then
    op.rank := op.rank - 1;
  end;
end;

procedure advance_ranks(sa: sa_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].request.sa = sa then
        queue[i].request.rank := queue[i].request.rank - 1;
      end;
    end;
  end;
  advance_op(op_register, sa);
  for k: stage_t do
    advance_op(pipe[k], sa);
  end;
  advance_op(report, sa);
  for e: entry_t do
    for i: 0..PARK_ROWS-1 do
      if entries[e].state != ENTRY_FREE & i < entries[e].count then
        if entries[e].list[i].sa = sa then
          entries[e].list[i].rank := entries[e].list[i].rank - 1;
        end;
      end;
    end;
  end;
end;

procedure respond(sa: sa_t; rank: rank_t; status: status_t; key: 0..SAS; ctr: ctr_t);
begin
  assert key = sa "hit returns another SA's context";
  assert rank = 0 "responses of one SA out of lookup order";
  if status = ST_OK then
    assert ctr >= next_ctr[sa] "tx_counter value issued twice";
    assert ctr = next_ctr[sa] "tx_counter values not consecutive";
    next_ctr[sa] := ctr + 1;
  else
    assert next_ctr[sa] = CTR_MAX "expired before the last counter value";
  end;
  outstanding[sa] := outstanding[sa] - 1;
  advance_ranks(sa);
end;

-- top: a processed report changes the tables

procedure park_miss(request: request_t; wb_match: boolean; wb_entry: wb_index_t);
var e: -1..ENTRIES-1;
    s: -1..SLOTS-1;
begin
  e := entry_of(request.sa);
  s := slot_of(request.sa);
  if e >= 0 then
    append(e, request);
  elsif s >= 0 then
    e := free_entry();
    assert e >= 0 "miss finds no free park entry";
    entries[e].state := (slots[s].install_issued ? ENTRY_INSTALLING : ENTRY_WAIT);
    entries[e].sa := request.sa;
    entries[e].has_slot := true;
    entries[e].slot := s;
    entries[e].locked := false;
    entries[e].count := 0;
    entries[e].inflight := 0;
    append(e, request);
    slots[s].has_entry := true;
    slots[s].entry := e;
  else
    e := free_entry();
    s := free_slot();
    assert e >= 0 "miss finds no free park entry";
    assert s >= 0 "miss finds no free fetch slot";
    entries[e].state := ENTRY_WAIT;
    entries[e].sa := request.sa;
    entries[e].has_slot := true;
    entries[e].slot := s;
    entries[e].locked := false;
    entries[e].count := 0;
    entries[e].inflight := 0;
    append(e, request);
    slots[s].sa := request.sa;
    slots[s].has_entry := true;
    slots[s].entry := e;
    slots[s].install_issued := false;
    if wb_match then
      slots[s].state := SLOT_WAIT_WB;
      slots[s].wb_entry := wb_entry;
    else
      slots[s].state := SLOT_FLIGHT;
    end;
  end;
end;

procedure process_report(op: op_t; releasing: boolean);
var request: request_t;
    s: -1..SLOTS-1;
    e: entry_t;
begin
  switch op.kind
  case OP_LOOKUP, OP_REPLAY:
    if !op.hit then
      request.sa := op.sa;
      request.rank := op.rank;
      park_miss(request, op.wb_match, op.wb_entry);
    end;
    if op.kind = OP_REPLAY then
      e := op.ref;
      assert entries[e].state = ENTRY_REPLAY & entries[e].inflight > 0 "replay report for an entry that is not replaying";
      entries[e].inflight := entries[e].inflight - 1;
      if entries[e].count = 0 & entries[e].inflight = 0 then
        free_entry_at(e);
      end;
    end;

  case OP_PROBE:
    -- a probe may not take a slot reserved by an unresolved lookup, nor by one released at this edge
    if !op.hit & !op.wb_match & entry_of(op.sa) < 0 & slot_of(op.sa) < 0 then
      s := free_slot();
      if s >= 0 & reserved_lookups() + (releasing & !WRITTEN_PROBE_EDGE ? 1 : 0) < free_slots() then
        slots[s].state := SLOT_FLIGHT;
        slots[s].sa := op.sa;
        slots[s].has_entry := false;
        slots[s].install_issued := false;
      end;
    end;

  case OP_INSTALL:
    s := op.slot;
    if slots[s].state != SLOT_FILLED | !slots[s].install_issued | slots[s].sa != op.sa then
      error "install report without its slot";
    end;
    if slots[s].has_entry then
      e := slots[s].entry;
      if entries[e].state != ENTRY_INSTALLING then
        error "install report for an entry that is not installing";
      end;
      entries[e].state := ENTRY_REPLAY;
      entries[e].has_slot := false;
      undefine entries[e].slot;
      entries[e].locked := op.locked;
    end;
    free_slot_at(s);
  end;
end;

-- intake decision for the lookup at the head of the queue

function lookup_action(): action_t;
var q: queued_t;
    e: -1..ENTRIES-1;
    s: -1..SLOTS-1;
    issued: boolean;
begin
  q := queue[0];
  if FAULT_DR2 then
    -- the match taken at arrival is used as it is
    e := q.match_entry;
    issued := q.match_issued;
  else
    e := entry_of(q.request.sa);
    s := slot_of(q.request.sa);
    if e >= 0 then
      issued := entries[e].state != ENTRY_WAIT;
    elsif s >= 0 then
      issued := slots[s].install_issued;
    else
      issued := false;
    end;
  end;

  if issued then
    return ACT_HOLD;
  end;
  if e >= 0 then
    if unresolved(q.request.sa) = 0 & used_rows() + reserved_lookups() < PARK_ROWS then
      return ACT_PARK;
    end;
    return ACT_HOLD;
  end;
  if reserved_lookups() < PARK_ROWS - used_rows()
   & reserved_lookups() < free_entries()
   & reserved_lookups() < free_slots() then
    return ACT_DISPATCH;
  end;
  return ACT_HOLD;
end;

function lookup_op(): op_t;
var op: op_t;
begin
  undefine op;
  op.valid := true;
  op.kind := OP_LOOKUP;
  op.sa := queue[0].request.sa;
  op.rank := queue[0].request.rank;
  op.forwarded := forwardable(op.sa);
  return op;
end;

function replay_op(e: entry_t): op_t;
var op: op_t;
begin
  undefine op;
  op.valid := true;
  op.kind := OP_REPLAY;
  op.sa := entries[e].list[0].sa;
  op.rank := entries[e].list[0].rank;
  op.ref := e;
  op.unlock := entries[e].count = 1 & entries[e].locked;
  op.forwarded := forwardable(op.sa);
  return op;
end;

function install_op(s: slot_t): op_t;
var op: op_t;
begin
  undefine op;
  op.valid := true;
  op.kind := OP_INSTALL;
  op.sa := slots[s].sa;
  op.slot := s;
  op.lock := slots[s].has_entry;
  op.fill_ctr := slots[s].ctr;
  op.forwarded := false;
  return op;
end;

function probe_op(): op_t;
var op: op_t;
begin
  undefine op;
  op.valid := true;
  op.kind := OP_PROBE;
  op.sa := probe_sa;
  op.forwarded := false;
  return op;
end;

function line_match(op: op_t; other: op_t): boolean;
begin
  return is_lookup(other) & other.hit & other.way = op.way;
end;

procedure idle(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

startstate "reset"
begin
  doorbells_left := DOORBELLS;
  for sa: sa_t do
    outstanding[sa] := 0;
    next_ctr[sa] := 0;
    memory[sa] := 0;
  end;
  undefine queue;
  queue_count := 0;
  probe_valid := false;
  undefine probe_sa;
  idle(op_register);
  idle(report);
  for k: stage_t do
    idle(pipe[k]);
  end;
  for w: way_t do
    tag_word[w] := 0;
  end;
  for w: way_t do
    data[w].key := SAS;
    data[w].ctr := 0;
  end;
  for w: way_t do
    valid[w] := false;
    dirty[w] := false;
    lock[w] := false;
  end;
  lru := 0;
  for i: wb_index_t do
    undefine wb[i];
    wb[i].state := WB_FREE;
  end;
  for s: slot_t do
    free_slot_at(s);
  end;
  for e: entry_t do
    free_entry_at(e);
  end;
end;

-- one clock edge; inputs are a new lookup (SAS for none), a doorbell (SAS for none) and
-- one AXI completion (a read slot, SLOTS for the write of entry 0, SLOTS + 1 for none)

ruleset arrival: 0..SAS; doorbell: 0..SAS; axi: 0..SLOTS+1 do
  rule "clock"
    (arrival = SAS | (total_outstanding() < OUT_MAX & queue_count < QUEUE_DEPTH))
    & (doorbell = SAS | (doorbells_left > 0 & !probe_valid))
    & (axi = SLOTS + 1 | (axi < SLOTS & slots[axi].state = SLOT_FLIGHT) | (axi = SLOTS & wb[0].state = WB_PENDING))
  ==>
  var next_op: op_t;
      old: array [stage_t] of op_t;
      old_register: op_t;
      old_report: op_t;
      old_tag: array [way_t] of sa_t;
      old_data: array [way_t] of line_t;
      op: op_t;
      tag_uses: 0..2;
      a_uses: 0..2;
      b_uses: 0..2;
      word: array [way_t] of sa_t;
      victim: way_t;
      found: boolean;
      allocated: boolean;
      action: action_t;
      e: -1..ENTRIES-1;
      rank: rank_t;
  begin
    -- intake decision, from the state before the edge
    idle(next_op);
    found := false;
    for e2: entry_t do
      if !found & entries[e2].state = ENTRY_REPLAY & entries[e2].count > 0 then
        op := replay_op(e2);
        if port_free(op) then
          next_op := op;
          found := true;
        end;
      end;
    end;
    for s: slot_t do
      if !found & slots[s].state = SLOT_FILLED & !slots[s].install_issued
       & wb_available() & locking_entries() < WAYS then
        op := install_op(s);
        if port_free(op) then
          next_op := op;
          found := true;
        end;
      end;
    end;
    action := ACT_HOLD;
    if !found & queue_count > 0 then
      action := lookup_action();
      if action = ACT_DISPATCH then
        op := lookup_op();
        if port_free(op) then
          next_op := op;
          found := true;
        else
          action := ACT_HOLD;
        end;
      end;
    end;
    if !found & action = ACT_HOLD & probe_valid then
      op := probe_op();
      if port_free(op) then
        next_op := op;
        found := true;
      end;
    end;

    old := pipe;
    old_register := op_register;
    old_report := report;
    old_tag := tag_word;
    old_data := data;

    -- top: the report registered one edge ago changes the tables
    if old_report.valid then
      process_report(old_report, next_op.valid & next_op.kind = OP_LOOKUP);
    end;

    -- slice; every stage sees the registers and SRAMs as they were before the edge
    tag_uses := 0;
    a_uses := 0;
    b_uses := 0;

    -- P4 to P5: data write, response register
    op := old[4];
    if op.valid then
      if is_lookup(op) & op.hit then
        b_uses := b_uses + 1;
        data[op.way].ctr := op.new_ctr;
      end;
      if op.kind = OP_INSTALL & !op.dropped then
        a_uses := a_uses + 1;
        b_uses := b_uses + 1;
        data[op.way].key := op.sa;
        data[op.way].ctr := op.fill_ctr;
      end;
    end;
    pipe[5] := op;

    -- P3 to P4: update register with forwarding from P4 and P5, victim capture
    op := old[3];
    if op.valid & op.kind != OP_PROBE then
      if (is_lookup(op) & op.hit) | (op.kind = OP_INSTALL & op.evict) then
        if line_match(op, old[4]) then
          op.ctr := old[4].new_ctr;
        elsif line_match(op, old[5]) then
          op.ctr := old[5].new_ctr;
        else
          assert !op.forwarded "forwarded op finds its line in neither P4 nor P5";
        end;
      end;
      if is_lookup(op) & op.hit then
        if op.ctr = CTR_MAX then
          op.status := ST_EXPIRED;
          op.new_ctr := op.ctr;
        else
          op.status := ST_OK;
          op.new_ctr := op.ctr + 1;
        end;
      end;
      if op.kind = OP_INSTALL & op.evict then
        assert wb[op.wb_entry].state = WB_CAPTURE & wb[op.wb_entry].sa = op.key "victim data does not match its tag";
        wb[op.wb_entry].ctr := op.ctr;
        wb[op.wb_entry].state := WB_PENDING;
      end;
    end;
    pipe[4] := op;

    -- P2 to P3: data SRAM read
    op := old[2];
    if op.valid & op.kind != OP_PROBE then
      a_uses := a_uses + 1;
      if !op.forwarded then
        b_uses := b_uses + 1;
      end;
      if (is_lookup(op) & op.hit) | (op.kind = OP_INSTALL & op.evict) then
        op.key := old_data[op.way].key;
        if !op.forwarded then
          op.ctr := old_data[op.way].ctr;
        end;
      end;
    end;
    pipe[3] := op;

    -- P1 to P2: compare, flops, tag write of an install, write-back allocation
    op := old[1];
    if op.valid then
      op.hit := false;
      op.wb_match := false;
      for w: way_t do
        if valid[w] & op.word[w] = op.sa then
          op.hit := true;
          op.way := w;
        end;
      end;
      if !op.hit then
        for i: wb_index_t do
          if wb[i].state != WB_FREE & wb[i].sa = op.sa then
            op.wb_match := true;
            op.wb_entry := i;
          end;
        end;
      end;

      switch op.kind
      case OP_LOOKUP, OP_REPLAY:
        if op.hit then
          dirty[op.way] := true;
          lru := 1 - op.way;
          if op.kind = OP_REPLAY & op.unlock then
            lock[op.way] := false;
          end;
        end;

      case OP_PROBE:
        if op.hit then
          lru := 1 - op.way;
        end;

      case OP_INSTALL:
        op.evict := false;
        if op.hit then
          op.dropped := true;
          if op.lock then
            lock[op.way] := true;
          end;
          op.locked := lock[op.way];
        else
          op.dropped := false;
          if !valid[0] then
            victim := 0;
          elsif !valid[1] then
            victim := 1;
          elsif !lock[lru] then
            victim := lru;
          else
            victim := 1 - lru;
          end;
          if valid[victim] & lock[victim] then
            error "install finds every way locked";
          end;
          if valid[victim] & dirty[victim] then
            allocated := false;
            for i: wb_index_t do
              if !allocated & wb[i].state = WB_FREE then
                allocated := true;
                op.evict := true;
                op.wb_entry := i;
                op.key := op.word[victim];
                wb[i].state := WB_CAPTURE;
                wb[i].sa := op.word[victim];
              end;
            end;
            if !allocated then
              error "dirty victim finds no free write-back entry";
            end;
          end;

          -- the whole word is written back from the copy read at P1
          tag_uses := tag_uses + 1;
          word := op.word;
          word[victim] := op.sa;
          tag_word := word;
          op.way := victim;
          valid[victim] := true;
          dirty[victim] := false;
          lock[victim] := op.lock;
          op.locked := op.lock;
          lru := 1 - victim;
        end;
      end;
    end;
    pipe[2] := op;

    -- P0 to P1: tag SRAM read, which sees the word as it was before this edge
    op := old[0];
    if op.valid then
      tag_uses := tag_uses + 1;
      op.word := old_tag;
    end;
    pipe[1] := op;

    pipe[0] := old_register;
    report := old[2];

    assert tag_uses <= 1 | !TAG_PORT_CHECK "two uses of the tag SRAM at one edge";
    assert a_uses <= 1 "two uses of data SRAM group A at one edge";
    assert b_uses <= 1 "two uses of data SRAM group B at one edge";

    -- AXI completions, then fetches that waited for a write response
    if axi < SLOTS then
      slots[axi].state := SLOT_FILLED;
      slots[axi].ctr := memory[slots[axi].sa];
    elsif axi = SLOTS then
      memory[wb[0].sa] := wb[0].ctr;
      undefine wb[0];
      wb[0].state := WB_FREE;
    end;
    for s: slot_t do
      if slots[s].state = SLOT_WAIT_WB then
        if wb[slots[s].wb_entry].state = WB_FREE then
          slots[s].state := SLOT_FLIGHT;
          undefine slots[s].wb_entry;
        end;
      end;
    end;

    -- intake: the released op, parking, queue, probe
    op_register := next_op;
    if next_op.valid then
      switch next_op.kind
      case OP_REPLAY:
        e := next_op.ref;
        for i: 0..PARK_ROWS-2 do
          entries[e].list[i] := entries[e].list[i + 1];
        end;
        undefine entries[e].list[PARK_ROWS-1];
        entries[e].count := entries[e].count - 1;
        entries[e].inflight := entries[e].inflight + 1;
      case OP_INSTALL:
        slots[next_op.slot].install_issued := true;
        if slots[next_op.slot].has_entry then
          op_register.ref := slots[next_op.slot].entry;
          entries[slots[next_op.slot].entry].state := ENTRY_INSTALLING;
        end;
      case OP_PROBE:
        probe_valid := false;
        undefine probe_sa;
      end;
    end;
    if action = ACT_PARK | (next_op.valid & next_op.kind = OP_LOOKUP) then
      if action = ACT_PARK then
        if FAULT_DR2 then
          -- an entry freed while the lookup was held loses the request
          e := queue[0].match_entry;
          if entries[e].state != ENTRY_FREE then
            append(e, queue[0].request);
          end;
        else
          append(entry_of(queue[0].request.sa), queue[0].request);
        end;
      end;
      for i: 0..QUEUE_DEPTH-2 do
        queue[i] := queue[i + 1];
      end;
      undefine queue[QUEUE_DEPTH-1];
      queue_count := queue_count - 1;
    end;

    if arrival < SAS then
      undefine queue[queue_count];
      queue[queue_count].request.sa := arrival;
      queue[queue_count].request.rank := outstanding[arrival];
      if FAULT_DR2 then
        e := entry_of(arrival);
        queue[queue_count].match_entry := e;
        if e >= 0 then
          queue[queue_count].match_issued := entries[e].state != ENTRY_WAIT;
        else
          queue[queue_count].match_issued := slot_of(arrival) >= 0 & slots[slot_of(arrival)].install_issued;
        end;
      end;
      outstanding[arrival] := outstanding[arrival] + 1;
      queue_count := queue_count + 1;
    end;
    if doorbell < SAS then
      doorbells_left := doorbells_left - 1;
      probe_valid := true;
      probe_sa := doorbell;
    end;

    -- response register, checked as it leaves
    op := pipe[5];
    if is_lookup(op) & op.hit then
      rank := op.rank;
      undefine pipe[5].rank;
      respond(op.sa, rank, op.status, op.key, op.ctr);
    end;
  end;
end;

-- properties

invariant "no fetch while the write-back is unacknowledged"
  forall s: slot_t do
    slots[s].state = SLOT_FLIGHT
    -> forall i: wb_index_t do !(wb[i].state != WB_FREE & wb[i].sa = slots[s].sa) end
  end;

invariant "one valid way for each SA"
  forall w: way_t do
    valid[w] & valid[1 - w] -> tag_word[w] != tag_word[1 - w]
  end;

liveness "every lookup is answered"
  total_outstanding() = 0;
