-- Queue pairs 0 and 1 share fault queue list 0 and queue pair 2 has list 1.
-- Both pages map to one translation set of one way, so the two list heads
-- evict each other as ways + 1 queue pairs on one set do in the RTL.

const
  QPS: 3;
  LISTS: 2;
  PAGES: 2;
  SLOTS: 2;
  CONTEXTS: 2;
  FRAMES: 3;
  BUFFER: 2;
  BURSTS: 4;
  INV_PAGE: 0;

type
  qp_t: 0..QPS-1;
  list_t: 0..LISTS-1;
  page_t: 0..PAGES-1;
  slot_t: 0..SLOTS-1;
  ctx_t: 0..CONTEXTS-1;
  seq_t: 0..FRAMES-1;
  count_t: 0..FRAMES;
  position_t: 0..FRAMES-1;
  burst_count_t: 0..BURSTS;
  burst_index_t: 0..BURSTS-1;
  version_t: 0..1;

  status_t: enum { OK, KEY_MISS, XLT_FAIL, ABORTED };
  slot_state_t: enum { FREE, ASKED, ANSWERED, ORPHAN };
  command_t: enum { IDLE, KEY_WAIT, INV_WAIT };

  -- one kind of fault a run, so that the progress check of a run cannot
  -- escape through a fault of another kind
  scenario_t: enum { PLAIN, KEY_REMOVAL, INVALIDATION, FAIL_ANSWER, RX_RESET, HOST_RESET };

  frame_t: record
    qp: qp_t;
    seq: seq_t;
    first: page_t;
    crosses: boolean;
  end;

  fault_record_t: record
    frame: frame_t;
    rest: boolean;
    ctx: ctx_t;
    waits: boolean;
    page: page_t;
    aborted: boolean;
  end;

  fault_list_t: record
    count: count_t;
    entry: array [position_t] of fault_record_t;
  end;

  slot_entry_t: record
    state: slot_state_t;
    page: page_t;
    version: version_t;
    fail: boolean;
    stale: boolean;
  end;

  agent_entry_t: record
    pending: boolean;
    page: page_t;
    version: version_t;
  end;

  context_t: record
    busy: boolean;
    frame: frame_t;
    linked: boolean;
    pred: ctx_t;
    bursts: burst_count_t;
    rest: boolean;
    status: status_t;
    drain_key: boolean;
    drain_inv: boolean;
  end;

  burst_t: record
    ctx: ctx_t;
    before_reset: boolean;
    page: page_t;
    version: version_t;
  end;

  burst_table_t: record
    count: burst_count_t;
    entry: array [burst_index_t] of burst_t;
  end;

  lookup_t: record
    valid: boolean;
    replay: boolean;
    list: list_t;
    item: fault_record_t;
    key_ok: boolean;
    first_ok: boolean;
    first_fail: boolean;
    first_version: version_t;
    next_ok: boolean;
    next_fail: boolean;
    next_version: version_t;
    old_key: boolean;
    old_inv: boolean;
    cut: boolean;
  end;

var
  scenario: scenario_t;
  budget: count_t;
  sent: array [qp_t] of count_t;
  expect: array [qp_t] of count_t;

  key_valid: boolean;
  key_acked: boolean;
  page_version: array [page_t] of version_t;
  inv_done: boolean;
  inv_acked: boolean;
  command: command_t;
  fail_left: 0..1;
  reset_left: 0..1;

  cache_valid: boolean;
  cache_page: page_t;
  cache_version: version_t;

  pipe: lookup_t;
  parking_free: 0..BUFFER;
  fault_list: array [list_t] of fault_list_t;
  slot: array [slot_t] of slot_entry_t;
  agent: array [slot_t] of agent_entry_t;
  context: array [ctx_t] of context_t;
  burst_table: array [list_t] of burst_table_t;
  bursts_before_reset: burst_count_t;


function list_of(q: qp_t): list_t;
begin
  if q = 2 then return 1; else return 0; endif;
end;

function other(p: page_t): page_t;
begin
  return PAGES - 1 - p;
end;

function fresh_slot_holds(p: page_t): boolean;
begin
  return exists s: slot_t do
    slot[s].state = ANSWERED & !slot[s].stale & slot[s].page = p
  endexists;
end;

function fresh_slot_of(p: page_t): slot_t;
begin
  for s: slot_t do
    if slot[s].state = ANSWERED & !slot[s].stale & slot[s].page = p then
      return s;
    endif;
  endfor;
  error "no kept copy";
end;

function head_ready(l: list_t): boolean;
var head: fault_record_t;
begin
  if fault_list[l].count = 0 then return false; endif;
  head := fault_list[l].entry[0];
  if head.aborted then return false; endif;
  return !head.waits | fresh_slot_holds(head.page);
end;

function any_replay_ready(): boolean;
begin
  return exists l: list_t do head_ready(l) endexists;
end;

function free_context_exists(): boolean;
begin
  return exists c: ctx_t do !context[c].busy endexists;
end;

function idle(): boolean;
begin
  return !pipe.valid
       & (forall l: list_t do fault_list[l].count = 0 endforall)
       & (forall c: ctx_t do !context[c].busy endforall);
end;


-- lookups

procedure look_page(p: page_t; replay: boolean; var ok: boolean; var failed: boolean; var v: version_t);
var s: slot_t;
begin
  ok := false;
  failed := false;
  undefine v;
  if cache_valid & cache_page = p then
    ok := true;
    v := cache_version;
  elsif replay & fresh_slot_holds(p) then
    s := fresh_slot_of(p);
    cover "replay from a kept copy after eviction" !slot[s].fail;
    if slot[s].fail then
      failed := true;
    else
      ok := true;
      v := slot[s].version;
    endif;
  endif;
end;

procedure start_lookup(item: fault_record_t; replay: boolean; l: list_t);
begin
  pipe.valid := true;
  pipe.replay := replay;
  pipe.list := l;
  pipe.item := item;
  pipe.old_key := false;
  pipe.old_inv := false;
  pipe.cut := false;

  -- a remainder keeps its context, which holds back key commands
  pipe.key_ok := item.rest | key_valid;

  if item.rest then
    pipe.first_ok := true;
    pipe.first_fail := false;
    undefine pipe.first_version;
  else
    look_page(item.frame.first, replay, pipe.first_ok, pipe.first_fail, pipe.first_version);
  endif;

  if item.frame.crosses then
    look_page(other(item.frame.first), replay, pipe.next_ok, pipe.next_fail, pipe.next_version);
  else
    pipe.next_ok := true;
    pipe.next_fail := false;
    undefine pipe.next_version;
  endif;
end;


-- contexts and bursts

function take_context(f: frame_t): ctx_t;
var c: ctx_t;
var found: boolean;
begin
  found := false;
  for i: ctx_t do
    if !found & !context[i].busy then
      c := i;
      found := true;
    endif;
  endfor;
  assert found "context taken when none is free";

  context[c].busy := true;
  context[c].frame := f;
  context[c].linked := false;
  context[c].bursts := 0;
  context[c].rest := false;
  context[c].status := OK;
  context[c].drain_key := pipe.old_key;
  context[c].drain_inv := pipe.old_inv;
  undefine context[c].pred;

  for i: ctx_t do
    if i != c & context[i].busy & context[i].frame.qp = f.qp then
      assert context[i].frame.seq < f.seq "context taken out of queue pair order";
      if !context[c].linked | context[i].frame.seq > context[context[c].pred].frame.seq then
        context[c].linked := true;
        context[c].pred := i;
      endif;
    endif;
  endfor;
  return c;
end;

procedure check_translation(p: page_t; v: version_t);
begin
  if key_acked then error "placement after key removal was acknowledged"; endif;
  if inv_acked & p = INV_PAGE & v != page_version[p] then
    error "placement from a translation whose invalidation was acknowledged";
  endif;
end;

-- a whole frame is one burst in the model, checked against its first page
-- at the write and against both pages at the decision
procedure issue_burst(c: ctx_t; p: page_t; v: version_t);
var id: list_t;
var n: burst_count_t;
begin
  id := list_of(context[c].frame.qp);
  n := burst_table[id].count;
  assert n < BURSTS "open burst table overflow";
  burst_table[id].entry[n].ctx := c;
  burst_table[id].entry[n].before_reset := false;
  burst_table[id].entry[n].page := p;
  burst_table[id].entry[n].version := v;
  burst_table[id].count := n + 1;
  context[c].bursts := context[c].bursts + 1;
  check_translation(p, v);
end;


-- fault queue

procedure append_record(l: list_t; r: fault_record_t);
var n: count_t;
begin
  n := fault_list[l].count;
  assert n < FRAMES "fault queue list overflow";
  fault_list[l].entry[n] := r;
  fault_list[l].count := n + 1;
end;

procedure remove_head(l: list_t);
var n: count_t;
begin
  n := fault_list[l].count;
  for i: position_t do
    if i + 1 < n then
      fault_list[l].entry[i] := fault_list[l].entry[i + 1];
    endif;
  endfor;
  undefine fault_list[l].entry[n - 1];
  fault_list[l].count := n - 1;
  parking_free := parking_free + 1;
end;

-- a kept copy lives while some list head waits for its page
procedure release_slots();
begin
  for s: slot_t do
    if slot[s].state = ANSWERED
     & !(exists l: list_t do
           fault_list[l].count > 0
         & fault_list[l].entry[0].waits
         & fault_list[l].entry[0].page = slot[s].page
         endexists) then
      slot[s].state := FREE;
      undefine slot[s].page;
      undefine slot[s].version;
      undefine slot[s].fail;
      undefine slot[s].stale;
    endif;
  endfor;
end;

procedure new_record(var r: fault_record_t; f: frame_t);
begin
  undefine r;
  r.frame := f;
  r.rest := false;
  r.waits := false;
  r.aborted := false;
end;


-- decisions at d3

procedure decide_live();
var f: frame_t;
var l: list_t;
var r: fault_record_t;
var c: ctx_t;
begin
  f := pipe.item.frame;
  l := list_of(f.qp);

  if fault_list[l].count > 0 | !free_context_exists() then
    cover "live frame parked without a context" fault_list[l].count = 0;
    new_record(r, f);
    append_record(l, r);

  elsif pipe.cut then
    c := take_context(f);
    context[c].status := ABORTED;
    parking_free := parking_free + 1;

  elsif !pipe.key_ok then
    c := take_context(f);
    context[c].status := KEY_MISS;
    parking_free := parking_free + 1;

  elsif !pipe.first_ok then
    new_record(r, f);
    r.waits := true;
    r.page := f.first;
    append_record(l, r);

  elsif !pipe.next_ok then
    c := take_context(f);
    issue_burst(c, f.first, pipe.first_version);
    new_record(r, f);
    r.rest := true;
    r.ctx := c;
    r.waits := true;
    r.page := other(f.first);
    append_record(l, r);
    context[c].rest := true;

  else
    c := take_context(f);
    issue_burst(c, f.first, pipe.first_version);
    if f.crosses then
      check_translation(other(f.first), pipe.next_version);
    endif;
    parking_free := parking_free + 1;
  endif;
end;

procedure decide_replay_whole(l: list_t);
var f: frame_t;
var c: ctx_t;
var used_kept: boolean;
begin
  f := pipe.item.frame;
  used_kept := pipe.item.waits;

  if !free_context_exists() then
    -- wait for a context, keep the kept copy

  elsif pipe.cut then
    -- host reset at d3, the frame replays again later

  elsif !pipe.key_ok then
    cover "key miss at replay" true;
    c := take_context(f);
    context[c].status := KEY_MISS;
    remove_head(l);

  elsif pipe.first_fail | (pipe.first_ok & pipe.next_fail) then
    c := take_context(f);
    context[c].status := XLT_FAIL;
    remove_head(l);

  elsif !pipe.first_ok then
    if used_kept & pipe.item.page = f.first then
      error "replay from a kept copy missed its own page";
    endif;
    fault_list[l].entry[0].waits := true;
    fault_list[l].entry[0].page := f.first;

  elsif !pipe.next_ok then
    -- split at replay as a live frame would, so the kept copy is used up
    cover "split at replay" true;
    c := take_context(f);
    issue_burst(c, f.first, pipe.first_version);
    fault_list[l].entry[0].rest := true;
    fault_list[l].entry[0].ctx := c;
    fault_list[l].entry[0].waits := true;
    fault_list[l].entry[0].page := other(f.first);
    context[c].rest := true;

  else
    c := take_context(f);
    issue_burst(c, f.first, pipe.first_version);
    if f.crosses then
      check_translation(other(f.first), pipe.next_version);
    endif;
    remove_head(l);
  endif;
end;

procedure decide_replay_rest(l: list_t);
var c: ctx_t;
begin
  c := pipe.item.ctx;
  assert context[c].busy & context[c].rest "remainder without its context";

  if pipe.cut | context[c].status = ABORTED then
    context[c].status := ABORTED;
    context[c].rest := false;
    remove_head(l);

  elsif pipe.next_fail then
    context[c].status := XLT_FAIL;
    context[c].rest := false;
    remove_head(l);

  elsif !pipe.next_ok then
    if pipe.item.waits then
      error "replay from a kept copy missed its own page";
    endif;
    fault_list[l].entry[0].waits := true;
    fault_list[l].entry[0].page := other(pipe.item.frame.first);

  else
    issue_burst(c, other(pipe.item.frame.first), pipe.next_version);
    context[c].rest := false;
    remove_head(l);
  endif;
end;


ruleset start: scenario_t do
  startstate "scenario"
    scenario := start;
    budget := FRAMES;
    for q: qp_t do
      sent[q] := 0;
      expect[q] := 0;
    endfor;
    key_valid := true;
    key_acked := false;
    for p: page_t do page_version[p] := 0; endfor;
    inv_done := false;
    inv_acked := false;
    command := IDLE;
    fail_left := (start = FAIL_ANSWER ? 1 : 0);
    reset_left := (start = RX_RESET | start = HOST_RESET ? 1 : 0);
    cache_valid := false;
    undefine cache_page;
    undefine cache_version;
    undefine pipe;
    pipe.valid := false;
    parking_free := BUFFER;
    for l: list_t do
      fault_list[l].count := 0;
      undefine fault_list[l].entry;
      burst_table[l].count := 0;
      undefine burst_table[l].entry;
    endfor;
    for s: slot_t do
      undefine slot[s];
      slot[s].state := FREE;
      undefine agent[s];
      agent[s].pending := false;
    endfor;
    for c: ctx_t do
      undefine context[c];
      context[c].busy := false;
    endfor;
    bursts_before_reset := 0;
  endstartstate;
endruleset;


-- live header

ruleset q: qp_t; x: boolean do
  rule "live header"
    budget > 0 & !pipe.valid & parking_free > 0 & !any_replay_ready()
  & bursts_before_reset = 0
  ==>
  var f: frame_t;
  var r: fault_record_t;
  begin
    f.qp := q;
    f.seq := sent[q];
    -- a frame starts in the page numbered like its list
    f.first := list_of(q);
    f.crosses := x;
    new_record(r, f);
    sent[q] := sent[q] + 1;
    budget := budget - 1;
    parking_free := parking_free - 1;
    start_lookup(r, false, list_of(q));
  endrule;
endruleset;


-- replay

ruleset l: list_t do
  rule "replay head record"
    !pipe.valid & head_ready(l)
  ==>
  begin
    start_lookup(fault_list[l].entry[0], true, l);
  endrule;

  rule "drop aborted remainder"
    !pipe.valid & fault_list[l].count > 0 & fault_list[l].entry[0].aborted
  ==>
  var c: ctx_t;
  begin
    c := fault_list[l].entry[0].ctx;
    assert context[c].busy & context[c].rest "aborted remainder without its context";
    cover "aborted remainder dropped" true;
    context[c].rest := false;
    remove_head(l);
    release_slots();
  endrule;
endruleset;


rule "decide"
  pipe.valid
==>
begin
  if !pipe.replay then
    decide_live();
  elsif pipe.item.rest then
    decide_replay_rest(pipe.list);
  else
    decide_replay_whole(pipe.list);
  endif;
  undefine pipe;
  pipe.valid := false;
  release_slots();
endrule;


-- translation agent

ruleset l: list_t; s: slot_t do
  rule "request"
    fault_list[l].count > 0
  & fault_list[l].entry[0].waits
  & !fault_list[l].entry[0].aborted
  & slot[s].state = FREE
  & !(exists t: slot_t do
        (slot[t].state = ASKED | slot[t].state = ANSWERED)
      & !slot[t].stale
      & slot[t].page = fault_list[l].entry[0].page
      endexists)
  ==>
  var p: page_t;
  begin
    p := fault_list[l].entry[0].page;
    if agent[s].pending then error "request with a tag the agent still holds"; endif;
    slot[s].state := ASKED;
    slot[s].page := p;
    slot[s].stale := false;
    agent[s].pending := true;
    agent[s].page := p;
    agent[s].version := page_version[p];
  endrule;
endruleset;

ruleset s: slot_t; failed: boolean do
  rule "agent response"
    agent[s].pending & (!failed | fail_left > 0)
  ==>
  begin
    if failed then fail_left := fail_left - 1; endif;

    switch slot[s].state
    case ORPHAN:
      cover "answer from before an rx reset dropped" true;
      slot[s].state := FREE;
      undefine slot[s];
      slot[s].state := FREE;

    case ASKED:
      assert slot[s].page = agent[s].page "response answers another page";
      if slot[s].stale then
        cover "stale answer dropped" true;
        undefine slot[s];
        slot[s].state := FREE;
      else
        slot[s].state := ANSWERED;
        slot[s].fail := failed;
        if failed then
          undefine slot[s].version;
        else
          slot[s].version := agent[s].version;
          cache_valid := true;
          cache_page := agent[s].page;
          cache_version := agent[s].version;
        endif;
      endif;

    else
      error "response to a tag with no request";
    endswitch;

    undefine agent[s];
    agent[s].pending := false;
    release_slots();
  endrule;
endruleset;


-- write responses

ruleset id: list_t do
  rule "write response"
    burst_table[id].count > 0
  ==>
  var b: burst_t;
  var n: burst_count_t;
  begin
    b := burst_table[id].entry[0];
    n := burst_table[id].count;
    for i: burst_index_t do
      if i + 1 < n then
        burst_table[id].entry[i] := burst_table[id].entry[i + 1];
      endif;
    endfor;
    undefine burst_table[id].entry[n - 1];
    burst_table[id].count := n - 1;

    if key_acked then error "write landed after key removal was acknowledged"; endif;
    if inv_acked & b.page = INV_PAGE & b.version != page_version[b.page] then
      error "write through an invalidated translation landed after the acknowledgement";
    endif;

    if b.before_reset then
      cover "write response from before an rx reset dropped" true;
      bursts_before_reset := bursts_before_reset - 1;
    else
      assert context[b.ctx].busy & context[b.ctx].bursts > 0 "write response for an idle context";
      context[b.ctx].bursts := context[b.ctx].bursts - 1;
    endif;
  endrule;
endruleset;


-- completions

ruleset c: ctx_t do
  rule "complete"
    context[c].busy & context[c].bursts = 0 & !context[c].rest & !context[c].linked
  ==>
  var q: qp_t;
  begin
    q := context[c].frame.qp;
    assert context[c].frame.seq = expect[q] "completion out of queue pair order";
    expect[q] := expect[q] + 1;
    if context[c].status = OK then
      assert !(exists id: list_t do exists i: burst_index_t do
                 i < burst_table[id].count
               & !burst_table[id].entry[i].before_reset
               & burst_table[id].entry[i].ctx = c
               endexists endexists) "OK completion before its writes were answered";
    endif;

    for d: ctx_t do
      if context[d].busy & context[d].linked & context[d].pred = c then
        context[d].linked := false;
        undefine context[d].pred;
      endif;
    endfor;
    undefine context[c];
    context[c].busy := false;
  endrule;
endruleset;


-- register commands

rule "key removal"
  (scenario = KEY_REMOVAL | scenario = RX_RESET) & command = IDLE & key_valid
==>
begin
  key_valid := false;
  command := KEY_WAIT;
  for c: ctx_t do
    if context[c].busy then context[c].drain_key := true; endif;
  endfor;
  if pipe.valid then pipe.old_key := true; endif;
endrule;

rule "key removal acknowledged"
  command = KEY_WAIT
& !(exists c: ctx_t do context[c].busy & context[c].drain_key endexists)
& !(pipe.valid & pipe.old_key)
& bursts_before_reset = 0
==>
begin
  command := IDLE;
  key_acked := true;
endrule;

rule "page invalidation"
  scenario = INVALIDATION & command = IDLE & !inv_done
==>
begin
  inv_done := true;
  command := INV_WAIT;
  page_version[INV_PAGE] := 1;
  if cache_valid & cache_page = INV_PAGE then
    cache_valid := false;
    undefine cache_page;
    undefine cache_version;
  endif;
  for s: slot_t do
    if slot[s].state = ASKED & slot[s].page = INV_PAGE then
      slot[s].stale := true;
    elsif slot[s].state = ANSWERED & slot[s].page = INV_PAGE then
      undefine slot[s];
      slot[s].state := FREE;
    endif;
  endfor;
  for c: ctx_t do
    if context[c].busy then context[c].drain_inv := true; endif;
  endfor;
  if pipe.valid then pipe.old_inv := true; endif;
endrule;

rule "page invalidation acknowledged"
  command = INV_WAIT
& !(exists c: ctx_t do context[c].busy & context[c].drain_inv endexists)
& !(pipe.valid & pipe.old_inv)
& !(exists s: slot_t do slot[s].state = ASKED & slot[s].stale endexists)
& bursts_before_reset = 0
==>
begin
  command := IDLE;
  inv_acked := true;
endrule;


-- resets

rule "rx reset"
  scenario = RX_RESET & reset_left > 0
==>
begin
  reset_left := 0;

  for id: list_t do
    for i: burst_index_t do
      if i < burst_table[id].count & !burst_table[id].entry[i].before_reset then
        burst_table[id].entry[i].before_reset := true;
        undefine burst_table[id].entry[i].ctx;
        bursts_before_reset := bursts_before_reset + 1;
      endif;
    endfor;
  endfor;

  -- a tag asked before the reset stays out of use until its answer is dropped
  for s: slot_t do
    if slot[s].state = ASKED | slot[s].state = ORPHAN then
      undefine slot[s];
      slot[s].state := ORPHAN;
    else
      undefine slot[s];
      slot[s].state := FREE;
    endif;
  endfor;

  undefine pipe;
  pipe.valid := false;
  for l: list_t do
    fault_list[l].count := 0;
    undefine fault_list[l].entry;
  endfor;
  for c: ctx_t do
    undefine context[c];
    context[c].busy := false;
  endfor;
  parking_free := BUFFER;
  cache_valid := false;
  undefine cache_page;
  undefine cache_version;
  for q: qp_t do expect[q] := sent[q]; endfor;
endrule;

rule "host reset"
  scenario = HOST_RESET & reset_left > 0
==>
begin
  reset_left := 0;

  -- writes cut by the reset are taken not to land
  for id: list_t do
    burst_table[id].count := 0;
    undefine burst_table[id].entry;
  endfor;
  bursts_before_reset := 0;

  for c: ctx_t do
    if context[c].busy & (context[c].bursts > 0 | context[c].rest) then
      context[c].status := ABORTED;
      context[c].bursts := 0;
    endif;
  endfor;
  for l: list_t do
    for i: position_t do
      if i < fault_list[l].count & fault_list[l].entry[i].rest then
        fault_list[l].entry[i].aborted := true;
      endif;
    endfor;
  endfor;
  if pipe.valid then pipe.cut := true; endif;
endrule;


-- properties

invariant "frame held once"
  forall q: qp_t do forall n: seq_t do
    (exists c: ctx_t do context[c].busy & context[c].frame.qp = q & context[c].frame.seq = n endexists)
    -> !(exists l: list_t do exists i: position_t do
           i < fault_list[l].count
         & !fault_list[l].entry[i].rest
         & fault_list[l].entry[i].frame.qp = q
         & fault_list[l].entry[i].frame.seq = n
         endexists endexists)
  endforall endforall;

invariant "context owned once"
  forall c: ctx_t do forall d: ctx_t do
    (c != d & context[c].busy & context[d].busy)
    -> !(context[c].frame.qp = context[d].frame.qp & context[c].frame.seq = context[d].frame.seq)
  endforall endforall;

invariant "remainder owns its context"
  forall l: list_t do forall i: position_t do
    (i < fault_list[l].count & fault_list[l].entry[i].rest)
    -> (context[fault_list[l].entry[i].ctx].busy
      & context[fault_list[l].entry[i].ctx].rest
      & context[fault_list[l].entry[i].ctx].frame.qp = fault_list[l].entry[i].frame.qp
      & context[fault_list[l].entry[i].ctx].frame.seq = fault_list[l].entry[i].frame.seq)
  endforall endforall;

invariant "one slot a page"
  forall s: slot_t do forall t: slot_t do
    (s != t & slot[s].state = ANSWERED & slot[t].state = ANSWERED & !slot[s].stale & !slot[t].stale)
    -> slot[s].page != slot[t].page
  endforall endforall;

invariant "parking reservations balance"
  parking_free + fault_list[0].count + fault_list[1].count
  + (pipe.valid & !pipe.replay ? 1 : 0) = BUFFER;

liveness "every frame completes"
  idle();
