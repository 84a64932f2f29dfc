-- both queue pairs hash to the same filter entry and fault queue list, so
-- one pair of queue pairs exercises both the order links and a collision

const
  QPS: 2;
  CONTEXTS: 2;
  FRAMES: 4;

type
  qp_t: 0..QPS-1;
  ctx_t: 0..CONTEXTS-1;
  ctx_choice_t: 0..CONTEXTS;
  seq_t: 0..FRAMES-1;
  count_t: 0..FRAMES;
  position_t: 0..FRAMES-1;

  lookup_t: enum { HIT, MISS, KEY_ERROR };
  inject_t: enum { BUBBLE, LIVE, REPLAY };

  header_t: record
    valid: boolean;
    replay: boolean;
    qp: qp_t;
    seq: seq_t;
    lookup: lookup_t;
  end;

  -- the header between d2 and d3, with what it read at d2
  decision_t: record
    header: header_t;
    parked: boolean;
    linked: boolean;
    link: ctx_t;
  end;

  context_t: record
    busy: boolean;
    qp: qp_t;
    seq: seq_t;
    linked: boolean;
    pred: ctx_t;
    done: boolean;
  end;

  fault_record_t: record
    qp: qp_t;
    seq: seq_t;
    waits: boolean;
  end;

  tail_t: record
    valid: boolean;
    ctx: ctx_t;
  end;

var
  budget: count_t;
  sent: array [qp_t] of count_t;
  expect: array [qp_t] of count_t;
  gap: boolean;

  i1: header_t;
  r1: header_t;
  r2: header_t;
  d1: header_t;
  d2: decision_t;

  filter: count_t;
  fault_list: array [position_t] of fault_record_t;
  head_in_flight: boolean;
  context: array [ctx_t] of context_t;
  tail: array [qp_t] of tail_t;


procedure clear_header(var h: header_t);
begin
  undefine h;
  h.valid := false;
end;

function head_ready(): boolean;
begin
  return filter > 0 & !head_in_flight & !fault_list[0].waits;
end;

function idle(): boolean;
begin
  return !i1.valid & !r1.valid & !r2.valid & !d1.valid & !d2.header.valid
       & filter = 0
       & (forall c: ctx_t do !context[c].busy endforall);
end;

procedure append_record(h: header_t; waits: boolean);
begin
  assert filter < FRAMES "fault queue overflow";
  fault_list[filter].qp := h.qp;
  fault_list[filter].seq := h.seq;
  fault_list[filter].waits := waits;
  filter := filter + 1;
end;

procedure remove_head();
begin
  for i: position_t do
    if i + 1 < filter then
      fault_list[i] := fault_list[i + 1];
    endif;
  endfor;
  undefine fault_list[filter - 1];
  filter := filter - 1;
end;


startstate
  budget := FRAMES;
  for q: qp_t do
    sent[q] := 0;
    expect[q] := 0;
    undefine tail[q];
    tail[q].valid := false;
  endfor;
  gap := false;
  clear_header(i1);
  clear_header(r1);
  clear_header(r2);
  clear_header(d1);
  undefine d2;
  d2.header.valid := false;
  filter := 0;
  undefine fault_list;
  head_in_flight := false;
  for c: ctx_t do
    undefine context[c];
    context[c].busy := false;
  endfor;
endstartstate;


-- One rule firing is one rx_clk cycle. Every read sees the state before the edge.
ruleset inject: inject_t; q: qp_t; result: lookup_t; complete: ctx_choice_t; finish: ctx_choice_t; answer: boolean do
  rule "cycle"
    (inject = LIVE -> budget > 0 & !gap & !head_ready())
  & (inject = REPLAY -> !gap & head_ready())
  & (inject != LIVE -> q = 0)
  & (inject = BUBBLE -> result = HIT)
  & (complete < CONTEXTS ->
       context[complete].busy & context[complete].done & !context[complete].linked)
  & (finish < CONTEXTS -> context[finish].busy & !context[finish].done & finish != complete)
  & (answer -> filter > 0 & fault_list[0].waits)
  ==>
  var freed: boolean;
  var freed_ctx: ctx_t;
  var any_free: boolean;
  var new_ctx: ctx_t;
  var next_d2: decision_t;
  var new_header: header_t;
  var h: header_t;
  var place: boolean;
  begin
    -- completion and free
    freed := complete < CONTEXTS;
    undefine freed_ctx;
    if freed then
      freed_ctx := complete;
    endif;

    any_free := false;
    undefine new_ctx;
    for c: ctx_t do
      if !any_free & !context[c].busy then
        any_free := true;
        new_ctx := c;
      endif;
    endfor;

    -- d2 reads filter and link table
    undefine next_d2;
    next_d2.header := d1;
    if d1.valid then
      next_d2.parked := filter > 0;
      next_d2.linked := tail[d1.qp].valid;
      if tail[d1.qp].valid then
        next_d2.link := tail[d1.qp].ctx;
      endif;

      -- a link read in the cycle that frees its context is cleared before it is registered
      if next_d2.linked & freed & next_d2.link = freed_ctx then
        cover "link cleared at d2" true;
        next_d2.linked := false;
        undefine next_d2.link;
      endif;
    endif;

    -- the freed context leaves
    if freed then
      assert context[freed_ctx].seq = expect[context[freed_ctx].qp] "completion out of queue pair order";
      expect[context[freed_ctx].qp] := expect[context[freed_ctx].qp] + 1;
      for c: ctx_t do
        if context[c].busy & context[c].linked & context[c].pred = freed_ctx then
          context[c].linked := false;
          undefine context[c].pred;
        endif;
      endfor;
      if tail[context[freed_ctx].qp].valid & tail[context[freed_ctx].qp].ctx = freed_ctx then
        undefine tail[context[freed_ctx].qp];
        tail[context[freed_ctx].qp].valid := false;
      endif;
      undefine context[freed_ctx];
      context[freed_ctx].busy := false;
    endif;

    -- d3 decides, writes the context and updates the filter
    h := d2.header;
    if h.valid then
      if h.replay then
        assert head_in_flight & fault_list[0].qp = h.qp & fault_list[0].seq = h.seq "replay is not the head record";
        head_in_flight := false;
        place := h.lookup != MISS & any_free;
        if place then
          cover "replay placed behind a linked context" d2.linked;
          remove_head();
        elsif h.lookup = MISS & !fault_list[0].waits then
          fault_list[0].waits := true;
        endif;
      else
        place := !d2.parked & h.lookup != MISS & any_free;
        cover "live frame parked without a context" !d2.parked & h.lookup != MISS & !any_free;
        cover "filter collision park" d2.parked & fault_list[0].qp != h.qp;
        if !place then
          append_record(h, h.lookup = MISS & !d2.parked & any_free);
        endif;
      endif;

      if place then
        context[new_ctx].busy := true;
        context[new_ctx].qp := h.qp;
        context[new_ctx].seq := h.seq;
        context[new_ctx].done := h.lookup = KEY_ERROR;
        context[new_ctx].linked := d2.linked;
        if d2.linked then
          context[new_ctx].pred := d2.link;
        endif;

        -- a link to the context freed at this edge is written clear
        if d2.linked & freed & d2.link = freed_ctx then
          cover "link cleared at d3" true;
          context[new_ctx].linked := false;
          undefine context[new_ctx].pred;
        endif;

        tail[h.qp].valid := true;
        tail[h.qp].ctx := new_ctx;
      endif;
    endif;

    -- last write response of one context, agent answer for the head record
    if finish < CONTEXTS then
      context[finish].done := true;
    endif;
    if answer then
      fault_list[0].waits := false;
    endif;

    -- shift i1 to d2
    d2 := next_d2;
    d1 := r2;
    r2 := r1;
    r1 := i1;

    clear_header(new_header);
    if inject = LIVE then
      new_header.valid := true;
      new_header.replay := false;
      new_header.qp := q;
      new_header.seq := sent[q];
      new_header.lookup := result;
      sent[q] := sent[q] + 1;
      budget := budget - 1;
    elsif inject = REPLAY then
      new_header.valid := true;
      new_header.replay := true;
      new_header.qp := fault_list[0].qp;
      new_header.seq := fault_list[0].seq;
      new_header.lookup := result;
      head_in_flight := true;
    endif;
    i1 := new_header;
    gap := new_header.valid;
  endrule;
endruleset;


invariant "link names an older context of the same queue pair"
  forall c: ctx_t do
    (context[c].busy & context[c].linked)
    -> (context[c].pred != c
      & context[context[c].pred].busy
      & context[context[c].pred].qp = context[c].qp
      & context[context[c].pred].seq < context[c].seq)
  endforall;

invariant "tail names the youngest context"
  forall q: qp_t do
    tail[q].valid
    -> (context[tail[q].ctx].busy & context[tail[q].ctx].qp = q
      & forall c: ctx_t do
          (context[c].busy & context[c].qp = q) -> context[c].seq <= context[tail[q].ctx].seq
        endforall)
  endforall;

liveness "every frame completes"
  idle();
