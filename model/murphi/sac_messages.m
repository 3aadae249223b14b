-- sizes
const
  CTR_MAX: 2;
  OUT_MAX: 2;
  QUEUE_DEPTH: 2;
  SLOTS: 2;
  ENTRIES: 2;
  PARK_ROWS: 2;
  CHANNEL_DEPTH: 2;
  WAYS: 1;
  INVALIDATED_SAS: 2;
  DOORBELLS: 1;
  INVALIDATES: 1;
  READ_ERRORS: true;
  WRITE_ERRORS: true;

-- fault switches
  FAULT_DR2: false;
  FAULT_DR7: false;

-- rules as first written, each with its counterexample
  WRITTEN_PARK_ROWS: false;
  WRITTEN_PROBE_WB: false;
  WRITTEN_SLICE_ERROR: false;
  WRITTEN_PROBE_SLOT: false;
  WRITTEN_RETRY_BUSY: false;

type
  sa_t: 0..1;
  ctr_t: 0..CTR_MAX;
  gen_t: 0..1;
  rank_t: 0..OUT_MAX-1;
  count_t: 0..OUT_MAX;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  row_count_t: 0..PARK_ROWS;
  queue_count_t: 0..QUEUE_DEPTH;
  channel_count_t: 0..CHANNEL_DEPTH;

  context_t: record
    ctr: ctr_t;
    gen: gen_t;
  end;

  request_t: record
    sa: sa_t;
    rank: rank_t;
  end;

  match_t: enum { MATCH_NONE, MATCH_ENTRY, MATCH_SLOT };

  queued_t: record
    request: request_t;
    late: boolean;
    match: match_t;
    match_entry: entry_t;
    match_issued: boolean;
  end;

  op_kind_t: enum { OP_LOOKUP, OP_REPLAY, OP_PROBE, OP_INSTALL, OP_INVAL, OP_ERROR_REPLAY };
  status_t: enum { ST_OK, ST_EXPIRED, ST_ERROR };

  op_t: record
    kind: op_kind_t;
    sa: sa_t;
    rank: rank_t;
    ref: entry_t;
    slot: slot_t;
    lock: boolean;
    unlock: boolean;
    data: context_t;
  end;

  report_t: record
    op: op_t;
    hit: boolean;
    answered: boolean;
    locked: boolean;
    evict: boolean;
    wb_match: boolean;
  end;

  line_t: record
    valid: boolean;
    sa: sa_t;
    data: context_t;
    dirty: boolean;
    lock: boolean;
  end;

  wb_state_t: enum { WB_FREE, WB_PENDING, WB_WRITTEN, WB_FAILED };

  wb_t: record
    state: wb_state_t;
    sa: sa_t;
    data: context_t;
    failed: boolean;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_WAIT_WB, SLOT_FLIGHT, SLOT_FILLED };

  slot_rec_t: record
    state: slot_state_t;
    sa: sa_t;
    has_entry: boolean;
    entry: entry_t;
    install_issued: boolean;
    data: context_t;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_INSTALLING, ENTRY_REPLAY, ENTRY_ERROR };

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

  cmd_phase_t: enum { CMD_DRAIN, CMD_INVAL_SENT, CMD_WAIT_WB };

  cmd_t: record
    active: boolean;
    sa: sa_t;
    phase: cmd_phase_t;
  end;

  action_t: enum { ACT_HOLD, ACT_PARK, ACT_DISPATCH };

var
  -- requester, software and checker
  doorbells_left: 0..DOORBELLS;
  invalidates_left: 0..INVALIDATES;
  outstanding: array [sa_t] of count_t;
  next_ctr: array [sa_t] of ctr_t;
  key_gen: array [sa_t] of gen_t;

  -- host memory
  memory: array [sa_t] of context_t;

  -- intake queues
  queue: array [0..QUEUE_DEPTH-1] of queued_t;
  queue_count: queue_count_t;
  probe_valid: boolean;
  probe_sa: sa_t;

  -- slice op, report and response channels, each in order
  ops: array [0..CHANNEL_DEPTH-1] of op_t;
  op_count: channel_count_t;
  reports: array [0..CHANNEL_DEPTH-1] of report_t;
  report_count: channel_count_t;

  -- slice state
  line: line_t;
  wb: wb_t;

  -- top tables
  slots: array [slot_t] of slot_rec_t;
  entries: array [entry_t] of entry_rec_t;
  cmd: cmd_t;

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

function used_rows(): row_count_t;
var n: 0..PARK_ROWS * ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].state != ENTRY_FREE then
      n := n + entries[e].count;
    end;
  end;
  assert n <= PARK_ROWS "park rows overcommitted";
  return n;
end;

-- lookups dispatched whose report is not yet processed

function unresolved(sa: sa_t): 0..2 * CHANNEL_DEPTH;
var n: 0..2 * CHANNEL_DEPTH;
begin
  n := 0;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < op_count then
      if ops[i].sa = sa & (ops[i].kind = OP_LOOKUP | ops[i].kind = OP_REPLAY) then
        n := n + 1;
      end;
    end;
    if i < report_count then
      if reports[i].op.sa = sa & (reports[i].op.kind = OP_LOOKUP | reports[i].op.kind = OP_REPLAY) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function reserved_lookups(): 0..2 * CHANNEL_DEPTH;
var n: 0..2 * CHANNEL_DEPTH;
begin
  n := 0;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < op_count then
      if ops[i].kind = OP_LOOKUP then
        n := n + 1;
      end;
    end;
    if i < report_count then
      if reports[i].op.kind = OP_LOOKUP then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- write-back entries promised to installs and invalidates in flight

function wb_available(): boolean;
var n: 0..CHANNEL_DEPTH;
begin
  n := 0;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < op_count then
      if ops[i].kind = OP_INSTALL | ops[i].kind = OP_INVAL then
        n := n + 1;
      end;
    end;
  end;
  return wb.state = WB_FREE & n = 0;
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

function in_flight(sa: sa_t): boolean;
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < op_count then
      if ops[i].sa = sa then
        return true;
      end;
    end;
    if i < report_count then
      if reports[i].op.sa = sa then
        return true;
      end;
    end;
  end;
  return false;
end;

-- channel pushes

procedure push_op(op: op_t);
begin
  assert op_count < CHANNEL_DEPTH "op channel overflow";
  ops[op_count] := op;
  op_count := op_count + 1;
end;

-- per-SA order bookkeeping: every request of the SA moves up one place

procedure advance_ranks(sa: sa_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].request.sa = sa then
        queue[i].request.rank := queue[i].request.rank - 1;
      end;
    end;
  end;
  for i: 0..CHANNEL_DEPTH-1 do
    if i < op_count then
      if ops[i].sa = sa & (ops[i].kind = OP_LOOKUP | ops[i].kind = OP_REPLAY | ops[i].kind = OP_ERROR_REPLAY) then
        ops[i].rank := ops[i].rank - 1;
      end;
    end;
    if i < report_count then
      if reports[i].op.sa = sa & !isundefined(reports[i].op.rank) then
        reports[i].op.rank := reports[i].op.rank - 1;
      end;
    end;
  end;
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

-- context output and its checks

procedure respond(sa: sa_t; rank: rank_t; status: status_t; data: context_t);
begin
  assert rank = 0 "responses of one SA out of lookup order";
  if status != ST_ERROR then
    assert data.gen = key_gen[sa] "context served after its invalidate";
  end;
  if status = ST_OK then
    assert data.ctr >= next_ctr[sa] "tx_counter value issued twice";
    assert data.ctr = next_ctr[sa] "tx_counter values not consecutive";
    next_ctr[sa] := data.ctr + 1;
  end;
  if status = ST_EXPIRED then
    assert next_ctr[sa] = CTR_MAX "expired before the last counter value";
  end;
  outstanding[sa] := outstanding[sa] - 1;
  advance_ranks(sa);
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

-- a lookup or replay miss joins its SA's entry or slot, or allocates both

procedure park_miss(request: request_t; wb_match: boolean);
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
    slots[s].state := (wb_match ? SLOT_WAIT_WB : SLOT_FLIGHT);
    slots[s].sa := request.sa;
    slots[s].has_entry := true;
    slots[s].entry := e;
    slots[s].install_issued := false;
  end;
end;

procedure replay_done(e: entry_t);
begin
  assert entries[e].state = ENTRY_REPLAY | entries[e].state = ENTRY_ERROR "replay report for an entry that is not replaying";
  assert entries[e].inflight > 0 "replay report without a replay";
  entries[e].inflight := entries[e].inflight - 1;
  if entries[e].count = 0 & entries[e].inflight = 0 then
    free_entry_at(e);
  end;
end;

-- a fetch that can never fill answers its parked requests with errors

procedure fail_slot(s: slot_t);
var e: entry_t;
begin
  if slots[s].has_entry then
    e := slots[s].entry;
    assert entries[e].state = ENTRY_WAIT "failed fetch with an install issued";
    entries[e].state := ENTRY_ERROR;
    entries[e].has_slot := false;
    undefine entries[e].slot;
  end;
  free_slot_at(s);
end;

-- intake decision for the lookup at the head of the queue

function lookup_action(): action_t;
var q: queued_t;
    e: -1..ENTRIES-1;
    s: -1..SLOTS-1;
    issued: boolean;
begin
  q := queue[0];
  if q.late then
    return ACT_HOLD;
  end;

  if FAULT_DR2 then
    -- the match taken at arrival is used as it is
    if q.match = MATCH_ENTRY then
      e := q.match_entry;
    else
      e := -1;
    end;
    s := -1;
    issued := q.match != MATCH_NONE & q.match_issued;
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
    -- parking takes a row, so it must leave the rows reserved by unresolved lookups
    if unresolved(q.request.sa) = 0
     & (WRITTEN_PARK_ROWS ? used_rows() < PARK_ROWS : used_rows() + reserved_lookups() < PARK_ROWS) then
      return ACT_PARK;
    end;
    return ACT_HOLD;
  end;
  if op_count < CHANNEL_DEPTH
   & reserved_lookups() < PARK_ROWS - used_rows()
   & reserved_lookups() < free_entries()
   & reserved_lookups() < free_slots() then
    return ACT_DISPATCH;
  end;
  return ACT_HOLD;
end;

startstate "reset"
begin
  doorbells_left := DOORBELLS;
  invalidates_left := INVALIDATES;
  for sa: sa_t do
    outstanding[sa] := 0;
    next_ctr[sa] := 0;
    key_gen[sa] := 0;
    memory[sa].ctr := 0;
    memory[sa].gen := 0;
  end;
  undefine queue;
  queue_count := 0;
  probe_valid := false;
  undefine probe_sa;
  undefine ops;
  op_count := 0;
  undefine reports;
  report_count := 0;
  undefine line;
  line.valid := false;
  undefine wb;
  wb.state := WB_FREE;
  for s: slot_t do
    free_slot_at(s);
  end;
  for e: entry_t do
    free_entry_at(e);
  end;
  undefine cmd;
  cmd.active := false;
end;

-- requester

ruleset sa: sa_t do
  rule "lookup arrives"
    outstanding[0] + outstanding[1] < OUT_MAX & queue_count < QUEUE_DEPTH
  ==>
  var e: -1..ENTRIES-1;
      s: -1..SLOTS-1;
  begin
    undefine queue[queue_count];
    queue[queue_count].request.sa := sa;
    queue[queue_count].request.rank := outstanding[sa];
    queue[queue_count].late := cmd.active & cmd.sa = sa;
    if FAULT_DR2 then
      e := entry_of(sa);
      s := slot_of(sa);
      if e >= 0 then
        queue[queue_count].match := MATCH_ENTRY;
        queue[queue_count].match_entry := e;
        queue[queue_count].match_issued := entries[e].state != ENTRY_WAIT;
      elsif s >= 0 then
        queue[queue_count].match := MATCH_SLOT;
        queue[queue_count].match_issued := slots[s].install_issued;
      else
        queue[queue_count].match := MATCH_NONE;
      end;
    end;
    outstanding[sa] := outstanding[sa] + 1;
    queue_count := queue_count + 1;
  end;

  rule "doorbell arrives"
    doorbells_left > 0 & !probe_valid & !(cmd.active & cmd.sa = sa)
  ==>
  begin
    doorbells_left := doorbells_left - 1;
    probe_valid := true;
    probe_sa := sa;
  end;
end;

-- intake

rule "intake: lookup leaves the queue"
  queue_count > 0 & lookup_action() != ACT_HOLD
==>
var q: queued_t;
    e: entry_t;
    op: op_t;
begin
  q := queue[0];
  if lookup_action() = ACT_PARK then
    if FAULT_DR2 then
      -- an entry freed while the lookup was held loses the request
      e := q.match_entry;
      if entries[e].state != ENTRY_FREE then
        append(e, q.request);
      end;
    else
      append(entry_of(q.request.sa), q.request);
    end;
  else
    undefine op;
    op.kind := OP_LOOKUP;
    op.sa := q.request.sa;
    op.rank := q.request.rank;
    push_op(op);
  end;

  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

rule "intake: probe leaves the queue"
  probe_valid & op_count < CHANNEL_DEPTH
==>
var op: op_t;
begin
  undefine op;
  op.kind := OP_PROBE;
  op.sa := probe_sa;
  push_op(op);
  probe_valid := false;
  undefine probe_sa;
end;

ruleset s: slot_t do
  rule "intake: install"
    slots[s].state = SLOT_FILLED & !slots[s].install_issued
    & op_count < CHANNEL_DEPTH & wb_available() & locking_entries() < WAYS
  ==>
  var op: op_t;
  begin
    undefine op;
    op.kind := OP_INSTALL;
    op.sa := slots[s].sa;
    op.slot := s;
    op.lock := slots[s].has_entry;
    op.data := slots[s].data;
    if slots[s].has_entry then
      op.ref := slots[s].entry;
      entries[slots[s].entry].state := ENTRY_INSTALLING;
    end;
    slots[s].install_issued := true;
    push_op(op);
  end;
end;

ruleset e: entry_t do
  rule "intake: replay"
    (entries[e].state = ENTRY_REPLAY | entries[e].state = ENTRY_ERROR)
    & entries[e].count > 0 & op_count < CHANNEL_DEPTH
  ==>
  var op: op_t;
  begin
    undefine op;
    op.kind := (entries[e].state = ENTRY_REPLAY ? OP_REPLAY : OP_ERROR_REPLAY);
    op.sa := entries[e].list[0].sa;
    op.rank := entries[e].list[0].rank;
    op.ref := e;
    op.unlock := entries[e].count = 1 & entries[e].locked;
    push_op(op);
    for i: 0..PARK_ROWS-2 do
      entries[e].list[i] := entries[e].list[i + 1];
    end;
    undefine entries[e].list[PARK_ROWS-1];
    entries[e].count := entries[e].count - 1;
    entries[e].inflight := entries[e].inflight + 1;
  end;
end;

-- slice, one op at a time in dispatch order

rule "slice: op"
  op_count > 0 & report_count < CHANNEL_DEPTH
==>
var op: op_t;
    report: report_t;
    hit: boolean;
    answered: boolean;
begin
  answered := false;
  op := ops[0];
  for i: 0..CHANNEL_DEPTH-2 do
    ops[i] := ops[i + 1];
  end;
  undefine ops[CHANNEL_DEPTH-1];
  op_count := op_count - 1;

  undefine report;
  report.op := op;
  report.hit := false;
  report.answered := false;
  report.locked := false;
  report.evict := false;
  report.wb_match := false;
  hit := line.valid & line.sa = op.sa;

  switch op.kind
  case OP_LOOKUP, OP_REPLAY:
    if hit then
      report.hit := true;
      if line.data.ctr = CTR_MAX then
        respond(op.sa, op.rank, ST_EXPIRED, line.data);
        answered := true;
      else
        respond(op.sa, op.rank, ST_OK, line.data);
        answered := true;
        line.data.ctr := line.data.ctr + 1;
        line.dirty := true;
      end;
      if op.kind = OP_REPLAY & op.unlock then
        line.lock := false;
      end;
    elsif wb.state != WB_FREE & wb.sa = op.sa then
      report.wb_match := true;
      -- a failed entry is answered through the park table, behind earlier misses of the SA
      if wb.state = WB_FAILED & WRITTEN_SLICE_ERROR then
        report.answered := true;
        respond(op.sa, op.rank, ST_ERROR, line.data);
    answered := true;
      end;
    end;

  case OP_PROBE:
    report.hit := hit;
    if !hit & wb.state != WB_FREE & wb.sa = op.sa & !WRITTEN_PROBE_WB then
      report.wb_match := true;
    end;

  case OP_INSTALL:
    if hit then
      report.hit := true;
      if op.lock then
        line.lock := true;
      end;
      report.locked := line.lock;
    else
      if line.valid then
        if line.lock then
          error "install evicts a locked line";
        end;
        if line.dirty then
          if wb.state != WB_FREE then
            error "dirty victim finds no free write-back entry";
          end;
          wb.state := WB_PENDING;
          wb.sa := line.sa;
          wb.data := line.data;
          report.evict := true;
        end;
      end;
      line.valid := true;
      line.sa := op.sa;
      line.data := op.data;
      line.dirty := false;
      line.lock := op.lock;
      report.locked := op.lock;
    end;

  case OP_INVAL:
    if hit then
      report.hit := true;
      if line.dirty then
        if wb.state != WB_FREE then
          error "invalidate finds no free write-back entry";
        end;
        wb.state := WB_PENDING;
        wb.sa := line.sa;
        wb.data := line.data;
        report.evict := true;
      end;
      undefine line;
      line.valid := false;
    end;

  case OP_ERROR_REPLAY:
    respond(op.sa, op.rank, ST_ERROR, line.data);
    answered := true;
    if op.unlock & hit then
      line.lock := false;
    end;
  end;

  -- an answered request keeps no place in its SA's order
  if answered then
    undefine report.op.rank;
  end;
  reports[report_count] := report;
  report_count := report_count + 1;
end;

-- top, reports in order

rule "top: report"
  report_count > 0
==>
var report: report_t;
    op: op_t;
    request: request_t;
    s: -1..SLOTS-1;
    e: -1..ENTRIES-1;
begin
  report := reports[0];
  op := report.op;
  for i: 0..CHANNEL_DEPTH-2 do
    reports[i] := reports[i + 1];
  end;
  undefine reports[CHANNEL_DEPTH-1];
  report_count := report_count - 1;

  switch op.kind
  case OP_LOOKUP, OP_REPLAY:
    if !report.hit & !report.answered then
      request.sa := op.sa;
      request.rank := op.rank;
      park_miss(request, report.wb_match);
    end;
    if op.kind = OP_REPLAY then
      replay_done(op.ref);
    end;

  case OP_ERROR_REPLAY:
    replay_done(op.ref);

  case OP_PROBE:
    -- a probe of an SA that is being written back is dropped
    if !report.hit & !report.wb_match & entry_of(op.sa) < 0 & slot_of(op.sa) < 0 then
      -- a probe may not take a slot reserved by an unresolved lookup
      s := free_slot();
      if s >= 0 & (WRITTEN_PROBE_SLOT | reserved_lookups() < free_slots()) then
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
      entries[e].locked := report.locked;
    end;
    free_slot_at(s);

  case OP_INVAL:
    if !cmd.active | cmd.phase != CMD_INVAL_SENT | cmd.sa != op.sa then
      error "invalidate report without its command";
    end;
    cmd.phase := CMD_WAIT_WB;
  end;
end;

-- fetch slots and the AXI read channel

ruleset s: slot_t do
  rule "slot: write-back acknowledged"
    slots[s].state = SLOT_WAIT_WB & (wb.state = WB_FREE | wb.state = WB_FAILED)
  ==>
  begin
    if wb.state = WB_FREE then
      slots[s].state := SLOT_FLIGHT;
    else
      fail_slot(s);
    end;
  end;

  ruleset bad_response: boolean do
    rule "axi: read response"
      slots[s].state = SLOT_FLIGHT & (READ_ERRORS | !bad_response)
    ==>
    begin
      if bad_response then
        fail_slot(s);
      else
        slots[s].state := SLOT_FILLED;
        slots[s].data := memory[slots[s].sa];
      end;
    end;
  end;
end;

-- write-back entry and the AXI write channel

ruleset bad_response: boolean do
  rule "memory: write"
    wb.state = WB_PENDING & (WRITE_ERRORS | !bad_response)
  ==>
  begin
    wb.state := WB_WRITTEN;
    wb.failed := bad_response;
    if !bad_response then
      memory[wb.sa] := wb.data;
    end;
  end;
end;

rule "axi: write response"
  wb.state = WB_WRITTEN
==>
begin
  if wb.failed & !FAULT_DR7 then
    wb.state := WB_FAILED;
    undefine wb.failed;
  else
    undefine wb;
    wb.state := WB_FREE;
  end;
end;

-- maintenance

ruleset sa: sa_t do
  rule "software: invalidate"
    !cmd.active & sa < INVALIDATED_SAS & invalidates_left > 0
  ==>
  begin
    invalidates_left := invalidates_left - 1;
    cmd.active := true;
    cmd.sa := sa;
    cmd.phase := CMD_DRAIN;
  end;
end;

-- a retry is taken while an invalidate waits, because that invalidate may wait for the failed entry

rule "software: retry failed write-back"
  (!cmd.active | !WRITTEN_RETRY_BUSY) & wb.state = WB_FAILED
==>
begin
  wb.state := WB_PENDING;
end;

rule "intake: invalidate"
  cmd.active & cmd.phase = CMD_DRAIN
  & !exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].request.sa = cmd.sa & !queue[i].late end
  & !(probe_valid & probe_sa = cmd.sa)
  & !in_flight(cmd.sa) & entry_of(cmd.sa) < 0 & slot_of(cmd.sa) < 0
  & op_count < CHANNEL_DEPTH & wb_available()
==>
var op: op_t;
begin
  undefine op;
  op.kind := OP_INVAL;
  op.sa := cmd.sa;
  push_op(op);
  cmd.phase := CMD_INVAL_SENT;
end;

rule "intake: invalidate completes"
  cmd.active & cmd.phase = CMD_WAIT_WB
  & !(wb.state != WB_FREE & wb.state != WB_FAILED & wb.sa = cmd.sa)
==>
var sa: sa_t;
begin
  sa := cmd.sa;
  assert !(line.valid & line.sa = sa) "invalidated SA still cached";
  assert entry_of(sa) < 0 & slot_of(sa) < 0 "invalidated SA still parked or fetching";
  assert !in_flight(sa) "invalidate completes with an op of its SA in flight";

  -- software rewrites the context once memory holds it
  if wb.state = WB_FAILED & wb.sa = sa then
  else
    assert memory[sa].ctr = next_ctr[sa] & memory[sa].gen = key_gen[sa] "invalidate completes before memory holds the context";
    key_gen[sa] := 1 - key_gen[sa];
    next_ctr[sa] := 0;
    memory[sa].ctr := 0;
    memory[sa].gen := key_gen[sa];
  end;

  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      queue[i].late := false;
    end;
  end;
  undefine cmd;
  cmd.active := false;
end;

-- properties

invariant "no fetch while the write-back is unacknowledged"
  forall s: slot_t do
    slots[s].state = SLOT_FLIGHT
    -> !(wb.state != WB_FREE & wb.sa = slots[s].sa)
  end;

invariant "one copy of an SA"
  forall s: slot_t do
    slots[s].state != SLOT_FREE & slots[s].install_issued = false
    -> !(line.valid & line.sa = slots[s].sa)
  end;

liveness "every lookup is answered"
  outstanding[0] + outstanding[1] = 0;
