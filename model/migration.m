-- move protocol between the sequencer, the second level and two ports

const
  PORTS: 2;
  PAGES: 2;
  FRAMES: 5;
  EPOCHS: 4;
  FIRST_EPOCH: 3;
  SLOTS: 2;
  MOVES: 2;
  REQUESTS: 2;
  WAYS: 2;
  CONTROL_DEPTH: 4;
  TABLE_DEPTH: 4;

  -- design options, each set to the specified behaviour
  DRAIN_EPOCH: true;
  DEPENDENT_MOVES: true;
  FILL_FLAG: true;
  ECO_DROP: false;
  PARK_BEHIND_HELD: false;

  -- environment restriction: a fill read before the second-level update
  -- reaches the port no later than the commit's write cycle
  FILL_BEFORE_COMMIT: false;

  -- a miss's round trip is longer than R1..R4, so no request that was in
  -- the pipeline behind the missing one is still there when its fill lands
  FILL_AFTER_PIPE: true;

type
  port_t: 0..PORTS-1;
  page_t: 0..PAGES-1;
  frame_t: 0..FRAMES-1;
  epoch_t: 0..EPOCHS-1;
  slot_t: 0..SLOTS-1;
  move_t: 0..MOVES-1;
  request_t: 0..REQUESTS-1;
  way_t: 0..WAYS-1;
  count_t: 0..REQUESTS;
  control_count_t: 0..CONTROL_DEPTH;
  table_count_t: 0..TABLE_DEPTH;
  page_count_t: 0..PAGES;
  port_count_t: 0..PORTS;

  scenario_t: enum { INDEPENDENT, CHAINED };

  request_state_t: enum { IDLE, PIPE, PARKED, FABRIC, DONE };
  request_rec: record
    state: request_state_t;
    page: page_t;
    epoch: epoch_t;
    frame: frame_t;
  end;

  control_kind_t: enum { FENCE, COMMIT };
  control_rec: record
    kind: control_kind_t;
    enable: boolean;
    slot: slot_t;
    page: page_t;
    frame: frame_t;
  end;

  fence_rec: record
    valid: boolean;
    page: page_t;
  end;

  fill_rec: record
    page: page_t;
    frame: frame_t;
  end;

  table_kind_t: enum { TABLE_READ, TABLE_WRITE };
  table_rec: record
    kind: table_kind_t;
    port: port_t;
    page: page_t;
    frame: frame_t;
  end;

  port_rec: record
    epoch: epoch_t;
    count: array [epoch_t] of count_t;
    fence: array [slot_t] of fence_rec;
    cache: array [page_t] of array [way_t] of frame_t;
    miss_out: array [page_t] of boolean;
    miss_flag: array [page_t] of boolean;
    request: array [request_t] of request_rec;
    issued: count_t;
    pipe: array [request_t] of request_t;
    pipe_count: count_t;
    control: array [0..CONTROL_DEPTH-1] of control_rec;
    control_count: control_count_t;
    miss: array [page_t] of page_t;
    miss_count: page_count_t;
    fill: array [page_t] of fill_rec;
    fill_count: page_count_t;
    commit_done: boolean;
  end;

  phase_t: enum { WAITING, FENCED, DRAINED, READ, WRITTEN, TABLE, TABLE_ACKED,
                  UPDATED, COMMITTED, FINISHED };
  move_rec: record
    source: frame_t;
    destination: frame_t;
    mask: array [port_t] of boolean;
    page: page_t;
    epoch: epoch_t;
    phase: phase_t;
  end;

var
  scenario: scenario_t;
  port: array [port_t] of port_rec;
  move: array [move_t] of move_rec;
  sequencer_epoch: epoch_t;
  seen_drained: array [port_t] of boolean;
  seen_epoch: array [port_t] of epoch_t;
  table_mem: array [port_t] of array [page_t] of frame_t;
  second_level: array [port_t] of array [page_t] of frame_t;
  table_queue: array [0..TABLE_DEPTH-1] of table_rec;
  table_count: table_count_t;
  table_acks: port_count_t;
  owner: array [port_t] of array [page_t] of frame_t;
  frozen: array [frame_t] of boolean;
  copied: array [frame_t] of boolean;
  idle_toggle: boolean;

-- functions

function next_epoch(e: epoch_t): epoch_t;
begin
  if e = EPOCHS - 1 then
    return 0;
  else
    return e + 1;
  endif;
end;

function fenced(p: port_t; h: page_t): boolean;
begin
  return exists s: slot_t do port[p].fence[s].valid & port[p].fence[s].page = h endexists;
end;

function parked_before(p: port_t; r: request_t; h: page_t): boolean;
begin
  return exists q: request_t do
    q < r & port[p].request[q].state = PARKED & port[p].request[q].page = h
  endexists;
end;

function any_parked(p: port_t; h: page_t): boolean;
begin
  return exists q: request_t do
    port[p].request[q].state = PARKED & port[p].request[q].page = h
  endexists;
end;

function drained(p: port_t): boolean;
begin
  return forall e: epoch_t do e = port[p].epoch | port[p].count[e] = 0 endforall;
end;

function pending_destination(f: frame_t): boolean;
begin
  return exists k: move_t do
    move[k].destination = f & move[k].phase != FINISHED & !copied[f]
  endexists;
end;

function past_read(k: move_t): boolean;
begin
  return move[k].phase != WAITING & move[k].phase != FENCED & move[k].phase != DRAINED;
end;

function hit(p: port_t; h: page_t): boolean;
begin
  return exists w: way_t do !isundefined(port[p].cache[h][w]) endexists;
end;

function pipe_holds(p: port_t; h: page_t): boolean;
begin
  return exists r: request_t do
    port[p].request[r].state = PIPE & port[p].request[r].page = h
  endexists;
end;

function dependent(k: move_t): boolean;
begin
  if k = 0 then
    return false;
  endif;
  return move[k].source = move[k-1].source | move[k].source = move[k-1].destination
       | move[k].destination = move[k-1].source | move[k].destination = move[k-1].destination
       | exists p: port_t do move[k].mask[p] & move[k-1].mask[p] & move[k].page = move[k-1].page endexists;
end;

function mask_size(k: move_t): port_count_t;
var
  n: port_count_t;
begin
  n := 0;
  for p: port_t do
    if move[k].mask[p] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function all_done(): boolean;
begin
  return (forall k: move_t do move[k].phase = FINISHED endforall)
       & (forall p: port_t do
            port[p].issued = REQUESTS
            & forall r: request_t do port[p].request[r].state = DONE endforall
          endforall);
end;

procedure send_control(p: port_t; kind: control_kind_t; enable: boolean; s: slot_t; h: page_t; f: frame_t);
begin
  if port[p].control_count = CONTROL_DEPTH then
    error "control queue overflow";
  endif;
  alias c: port[p].control[port[p].control_count] do
    c.kind := kind;
    c.enable := enable;
    c.slot := s;
    c.page := h;
    if kind = COMMIT then
      c.frame := f;
    endif;
  endalias;
  port[p].control_count := port[p].control_count + 1;
end;

procedure pop_control(p: port_t);
begin
  for i: 0..CONTROL_DEPTH-2 do
    port[p].control[i] := port[p].control[i+1];
  endfor;
  undefine port[p].control[CONTROL_DEPTH-1];
  port[p].control_count := port[p].control_count - 1;
end;

procedure pop_fill(p: port_t);
begin
  for i: 0..PAGES-2 do
    port[p].fill[i] := port[p].fill[i+1];
  endfor;
  undefine port[p].fill[PAGES-1];
  port[p].fill_count := port[p].fill_count - 1;
end;

procedure push_fill(p: port_t; h: page_t; f: frame_t);
begin
  if port[p].fill_count = PAGES then
    error "fill queue overflow";
  endif;
  port[p].fill[port[p].fill_count].page := h;
  port[p].fill[port[p].fill_count].frame := f;
  port[p].fill_count := port[p].fill_count + 1;
end;

procedure push_table(kind: table_kind_t; p: port_t; h: page_t; f: frame_t);
begin
  if table_count = TABLE_DEPTH then
    error "table queue overflow";
  endif;
  table_queue[table_count].kind := kind;
  table_queue[table_count].port := p;
  table_queue[table_count].page := h;
  if kind = TABLE_WRITE then
    table_queue[table_count].frame := f;
  endif;
  table_count := table_count + 1;
end;

procedure enter_pipe(p: port_t; r: request_t);
begin
  alias q: port[p].request[r] do
    q.state := PIPE;
    q.epoch := port[p].epoch;
    port[p].count[q.epoch] := port[p].count[q.epoch] + 1;
  endalias;
  port[p].pipe[port[p].pipe_count] := r;
  port[p].pipe_count := port[p].pipe_count + 1;
end;

procedure pop_pipe(p: port_t);
begin
  for i: 0..REQUESTS-2 do
    if isundefined(port[p].pipe[i+1]) then
      undefine port[p].pipe[i];
    else
      port[p].pipe[i] := port[p].pipe[i+1];
    endif;
  endfor;
  undefine port[p].pipe[REQUESTS-1];
  port[p].pipe_count := port[p].pipe_count - 1;
end;

procedure park(p: port_t; r: request_t);
begin
  alias q: port[p].request[r] do
    q.state := PARKED;
    undefine q.epoch;
    undefine q.frame;
  endalias;
end;

-- the fill writes the way that holds the page, else a free way, else way 0
procedure install(p: port_t; h: page_t; f: frame_t);
var
  chosen: way_t;
  found: boolean;
begin
  found := false;
  for w: way_t do
    if !found & !isundefined(port[p].cache[h][w]) then
      chosen := w;
      found := true;
    endif;
  endfor;
  for w: way_t do
    if !found & isundefined(port[p].cache[h][w]) then
      chosen := w;
      found := true;
    endif;
  endfor;
  if !found then
    chosen := 0;
  endif;
  port[p].cache[h][chosen] := f;
end;

procedure fill_done(p: port_t; h: page_t);
begin
  if !port[p].miss_out[h] then
    error "fill without an outstanding miss";
  endif;
  port[p].miss_out[h] := false;
  port[p].miss_flag[h] := false;
end;

function fill_dropped(p: port_t; h: page_t): boolean;
begin
  return fenced(p, h) | (FILL_FLAG & port[p].miss_flag[h]);
end;

procedure leave(p: port_t; r: request_t; f: frame_t);
begin
  alias q: port[p].request[r] do
    if f != owner[p][q.page] then
      error "request reaches a page that its host does not own";
    endif;
    if parked_before(p, r, q.page) then
      error "request overtakes an older request to the same page";
    endif;
    for o: request_t do
      if o < r & port[p].request[o].state = PIPE & port[p].request[o].page = q.page then
        error "request overtakes an older request to the same page";
      endif;
    endfor;
    q.frame := f;
    q.state := FABRIC;
  endalias;
end;

-- commit in a port, with the write into the way that holds the page
procedure apply_commit(p: port_t; c: control_rec);
var
  chosen: way_t;
  found: boolean;
begin
  if c.enable then
    if !port[p].fence[c.slot].valid | port[p].fence[c.slot].page != c.page then
      error "commit for a slot that is not fenced";
    endif;
    found := false;
    for w: way_t do
      if !found & !isundefined(port[p].cache[c.page][w]) then
        chosen := w;
        found := true;
      endif;
    endfor;
    if !found then
      chosen := 0;
    endif;
    port[p].cache[c.page][chosen] := c.frame;
    undefine port[p].fence[c.slot];
    port[p].fence[c.slot].valid := false;
    owner[p][c.page] := c.frame;
  endif;
  if port[p].commit_done then
    error "second commit before the first was acknowledged";
  endif;
  port[p].commit_done := true;
end;

-- initial state

ruleset s: scenario_t do
startstate "reset"
begin
  scenario := s;
  sequencer_epoch := FIRST_EPOCH;
  table_count := 0;
  table_acks := 0;
  idle_toggle := false;

  for f: frame_t do
    frozen[f] := false;
    copied[f] := false;
  endfor;

  for p: port_t do
    port[p].epoch := FIRST_EPOCH;
    for e: epoch_t do
      port[p].count[e] := 0;
    endfor;
    for i: slot_t do
      port[p].fence[i].valid := false;
    endfor;
    for h: page_t do
      port[p].miss_out[h] := false;
      port[p].miss_flag[h] := false;
    endfor;
    for r: request_t do
      port[p].request[r].state := IDLE;
    endfor;
    port[p].issued := 0;
    port[p].pipe_count := 0;
    port[p].control_count := 0;
    port[p].miss_count := 0;
    port[p].fill_count := 0;
    port[p].commit_done := false;
    seen_drained[p] := true;
    seen_epoch[p] := FIRST_EPOCH;
  endfor;

  -- host page 0 is in frame 0 at both hosts, page 1 in frame 2 at host 0 and frame 4 at host 1
  for p: port_t do
    table_mem[p][0] := 0;
    owner[p][0] := 0;
  endfor;
  table_mem[0][1] := 2;
  owner[0][1] := 2;
  table_mem[1][1] := 4;
  owner[1][1] := 4;

  -- the port caches start warm for page 0 and empty for page 1
  for p: port_t do
    port[p].cache[0][0] := 0;
    second_level[p][0] := 0;
  endfor;

  move[0].source := 0;
  move[0].destination := 1;
  move[0].page := 0;
  move[0].mask[0] := true;
  move[0].mask[1] := true;
  if s = INDEPENDENT then
    move[1].source := 2;
    move[1].destination := 3;
    move[1].page := 1;
    move[1].mask[0] := true;
    move[1].mask[1] := false;
  else
    move[1].source := 1;
    move[1].destination := 3;
    move[1].page := 0;
    move[1].mask[0] := true;
    move[1].mask[1] := true;
  endif;
  for k: move_t do
    move[k].phase := WAITING;
  endfor;
end;
endruleset;

-- hosts

ruleset p: port_t; h: page_t do
rule "host request"
  port[p].issued < REQUESTS
==>
var
  r: request_t;
begin
  r := port[p].issued;
  port[p].issued := port[p].issued + 1;
  port[p].request[r].page := h;

  -- R0: fence compare and epoch sample in one step
  if fenced(p, h) | any_parked(p, h) then
    park(p, r);
  else
    enter_pipe(p, r);
  endif;
end;
endruleset;

-- port pipeline from R1 to the fabric

ruleset p: port_t; w: way_t do
rule "lookup"
  port[p].pipe_count > 0
  & (!isundefined(port[p].cache[port[p].request[port[p].pipe[0]].page][w])
     | (w = 0 & !hit(p, port[p].request[port[p].pipe[0]].page)))
==>
var
  r: request_t;
  h: page_t;
begin
  r := port[p].pipe[0];
  pop_pipe(p);
  h := port[p].request[r].page;

  if hit(p, h) & !(PARK_BEHIND_HELD & any_parked(p, h)) then
    leave(p, r, port[p].cache[h][w]);
  else
    port[p].count[port[p].request[r].epoch] := port[p].count[port[p].request[r].epoch] - 1;
    park(p, r);

    -- a fenced page waits for the commit and sends no miss
    if !hit(p, h) & !port[p].miss_out[h] & !fenced(p, h) then
      port[p].miss_out[h] := true;
      port[p].miss_flag[h] := false;
      port[p].miss[port[p].miss_count] := h;
      port[p].miss_count := port[p].miss_count + 1;
    endif;
  endif;
end;
endruleset;

ruleset p: port_t; r: request_t do
rule "replay"
  port[p].request[r].state = PARKED
  & !parked_before(p, r, port[p].request[r].page)
  & !fenced(p, port[p].request[r].page)
  & !port[p].miss_out[port[p].request[r].page]
  & port[p].pipe_count < REQUESTS
==>
begin
  enter_pipe(p, r);
end;

rule "fabric completion"
  port[p].request[r].state = FABRIC
==>
begin
  alias q: port[p].request[r] do
    if frozen[q.frame] then
      error "access lands at a source page after its copy was read";
    endif;
    if pending_destination(q.frame) then
      error "access lands at a destination page before its copy was written";
    endif;
    port[p].count[q.epoch] := port[p].count[q.epoch] - 1;
    q.state := DONE;
    undefine q.epoch;
    undefine q.frame;
    undefine q.page;
  endalias;
end;
endruleset;

-- control messages into a port

ruleset p: port_t do
rule "fence arrives"
  port[p].control_count > 0 & port[p].control[0].kind = FENCE
==>
var
  c: control_rec;
begin
  c := port[p].control[0];
  pop_control(p);
  port[p].epoch := next_epoch(port[p].epoch);
  if port[p].count[port[p].epoch] != 0 then
    error "epoch reused while still counted";
  endif;
  if c.enable then
    if port[p].fence[c.slot].valid then
      error "fence into a slot that is still fenced";
    endif;
    port[p].fence[c.slot].valid := true;
    port[p].fence[c.slot].page := c.page;
    if port[p].miss_out[c.page] then
      port[p].miss_flag[c.page] := true;
    endif;
  endif;
end;

rule "commit arrives"
  port[p].control_count > 0 & port[p].control[0].kind = COMMIT
  & !(FILL_BEFORE_COMMIT
      & exists i: page_t do i < port[p].fill_count & port[p].fill[i].page = port[p].control[0].page endexists)
==>
var
  c: control_rec;
begin
  c := port[p].control[0];
  pop_control(p);
  apply_commit(p, c);
end;

-- the late change: a fill written in the commit's write cycle, to the same page
rule "commit and fill in one cycle"
  port[p].control_count > 0 & port[p].control[0].kind = COMMIT & port[p].control[0].enable
  & port[p].fill_count > 0 & port[p].fill[0].page = port[p].control[0].page
  & !(FILL_AFTER_PIPE & pipe_holds(p, port[p].fill[0].page))
==>
var
  c: control_rec;
  f: fill_rec;
  probe_way: way_t;
  other_way: way_t;
  dropped: boolean;
begin
  c := port[p].control[0];
  f := port[p].fill[0];
  pop_control(p);
  pop_fill(p);

  -- the fill chose its way before the commit was written
  probe_way := 0;
  for w: way_t do
    if !isundefined(port[p].cache[c.page][w]) then
      probe_way := w;
    endif;
  endfor;
  if probe_way = 0 then
    other_way := 1;
  else
    other_way := 0;
  endif;
  -- the fence is released in this cycle, so only the flag or the ECO compare drops the fill
  dropped := (FILL_FLAG & port[p].miss_flag[f.page]) | ECO_DROP;
  apply_commit(p, c);
  fill_done(p, f.page);
  if !dropped then
    port[p].cache[f.page][other_way] := f.frame;
  endif;
end;

rule "fill arrives"
  port[p].fill_count > 0
  & !(FILL_AFTER_PIPE & pipe_holds(p, port[p].fill[0].page))
==>
var
  f: fill_rec;
  dropped: boolean;
begin
  f := port[p].fill[0];
  pop_fill(p);
  dropped := fill_dropped(p, f.page);
  fill_done(p, f.page);
  if !dropped then
    install(p, f.page, f.frame);
  endif;
end;

rule "drain report"
  seen_drained[p] != drained(p) | seen_epoch[p] != port[p].epoch
==>
begin
  seen_drained[p] := drained(p);
  seen_epoch[p] := port[p].epoch;
end;

-- second level

rule "second-level lookup"
  port[p].miss_count > 0
==>
var
  h: page_t;
begin
  h := port[p].miss[0];
  for i: 0..PAGES-2 do
    if isundefined(port[p].miss[i+1]) then
      undefine port[p].miss[i];
    else
      port[p].miss[i] := port[p].miss[i+1];
    endif;
  endfor;
  undefine port[p].miss[PAGES-1];
  port[p].miss_count := port[p].miss_count - 1;
  if isundefined(second_level[p][h]) then
    push_table(TABLE_READ, p, h, 0);
  else
    push_fill(p, h, second_level[p][h]);
  endif;
end;
endruleset;

rule "table access"
  table_count > 0
==>
var
  t: table_rec;
begin
  t := table_queue[0];
  for i: 0..TABLE_DEPTH-2 do
    table_queue[i] := table_queue[i+1];
  endfor;
  undefine table_queue[TABLE_DEPTH-1];
  table_count := table_count - 1;

  if t.kind = TABLE_READ then
    -- an update that landed during the fetch wins over the fetched entry
    if isundefined(second_level[t.port][t.page]) then
      second_level[t.port][t.page] := table_mem[t.port][t.page];
    endif;
    push_fill(t.port, t.page, second_level[t.port][t.page]);
  else
    table_mem[t.port][t.page] := t.frame;
    if !exists k: move_t do move[k].phase = TABLE endexists then
      error "table acknowledge that no move expects";
    endif;
    table_acks := table_acks + 1;
  endif;
end;

-- sequencer

ruleset k: move_t do
rule "fence and epoch bump"
  move[k].phase = WAITING
  & (k = 0 | (past_read(k-1) & (!DEPENDENT_MOVES | !dependent(k) | move[k-1].phase = FINISHED)))
==>
begin
  sequencer_epoch := next_epoch(sequencer_epoch);
  move[k].epoch := sequencer_epoch;
  for p: port_t do
    send_control(p, FENCE, move[k].mask[p], k, move[k].page, 0);
  endfor;
  move[k].phase := FENCED;
end;

rule "drain seen"
  move[k].phase = FENCED
  & forall p: port_t do seen_drained[p] & (!DRAIN_EPOCH | seen_epoch[p] = move[k].epoch) endforall
==>
begin
  move[k].phase := DRAINED;
end;

rule "copy read"
  move[k].phase = DRAINED
==>
begin
  if pending_destination(move[k].source) then
    error "copy reads a page before its own copy was written";
  endif;
  for p: port_t do
    for r: request_t do
      if port[p].request[r].state = FABRIC & port[p].request[r].frame = move[k].source then
        error "copy reads the source while a request to it is outstanding";
      endif;
    endfor;
  endfor;
  frozen[move[k].source] := true;
  move[k].phase := READ;
end;

rule "copy write and acknowledge"
  move[k].phase = READ & (k = 0 | move[k-1].phase = FINISHED)
==>
begin
  copied[move[k].destination] := true;
  move[k].phase := WRITTEN;
end;

rule "table write"
  move[k].phase = WRITTEN
==>
begin
  for p: port_t do
    if move[k].mask[p] then
      push_table(TABLE_WRITE, p, move[k].page, move[k].destination);
    endif;
  endfor;
  move[k].phase := TABLE;
end;

rule "table acknowledge"
  move[k].phase = TABLE & table_acks = mask_size(k)
==>
begin
  table_acks := 0;
  move[k].phase := TABLE_ACKED;
end;

rule "second-level update"
  move[k].phase = TABLE_ACKED
==>
begin
  for p: port_t do
    if move[k].mask[p] then
      second_level[p][move[k].page] := move[k].destination;
    endif;
  endfor;
  move[k].phase := UPDATED;
end;

rule "commit broadcast"
  move[k].phase = UPDATED
==>
begin
  for p: port_t do
    send_control(p, COMMIT, move[k].mask[p], k, move[k].page, move[k].destination);
  endfor;
  move[k].phase := COMMITTED;
end;
endruleset;

rule "commit acknowledged"
  forall p: port_t do port[p].commit_done endforall
==>
begin
  for k: move_t do
    if move[k].phase = COMMITTED then
      for p: port_t do
        port[p].commit_done := false;
      endfor;
      move[k].phase := FINISHED;
      return;
    endif;
  endfor;
  error "commit acknowledge that no move expects";
end;

rule "finished"
  all_done()
==>
begin
  idle_toggle := !idle_toggle;
end;

-- properties

invariant "cache agrees with the owner"
  forall p: port_t do
    forall h: page_t do
      fenced(p, h)
      | forall w: way_t do isundefined(port[p].cache[h][w]) | port[p].cache[h][w] = owner[p][h] endforall
    endforall
  endforall;

liveness "every move and request completes"
  all_done();
