-- one port's request pipeline, one rule firing per clock cycle

const
  REQUESTS: 3;
  PAGES: 3;
  WAYS: 2;
  EPOCHS: 4;
  FIRST_EPOCH: 3;
  SLOTS: 2;
  MOVES: 2;
  HOLD: 2;
  MISS_DEPTH: 2;
  WRITE_LEAD: 3;
  FILL_LATENCY: 4;
  CONTROL_GAP: 4;

  -- design options, each set to the specified behaviour
  EPOCH_AT_R0: true;
  ONE_MISS_PER_PAGE: true;
  PARK_BEHIND_HELD: false;
  FLAG_NEW_MISS: false;
  ECO_DROP: false;

type
  request_t: 0..REQUESTS-1;
  request_count_t: 0..REQUESTS;
  page_t: 0..PAGES-1;
  way_t: 0..WAYS-1;
  epoch_t: 0..EPOCHS-1;
  slot_t: 0..SLOTS-1;
  move_t: 0..MOVES-1;
  move_count_t: 0..MOVES;
  generation_t: 0..1;
  lead_t: 0..WRITE_LEAD-1;
  age_t: 0..FILL_LATENCY;
  gap_t: 0..CONTROL_GAP;
  miss_index_t: 0..MISS_DEPTH-1;
  miss_count_t: 0..MISS_DEPTH;

  stage_t: enum { IDLE, R0, R1, R2, R3, R4, R5, HELD, FABRIC, DONE };

  request_rec: record
    stage: stage_t;
    page: page_t;
    counted: boolean;
    epoch: epoch_t;
    hit: boolean;
    generation: generation_t;
    old: boolean;
  end;

  entry_rec: record
    page: page_t;
    generation: generation_t;
  end;

  slot_rec: record
    valid: boolean;
    page: page_t;
    way: way_t;
  end;

  miss_rec: record
    page: page_t;
    flag: boolean;
    age: age_t;
    before_update: boolean;
  end;

  fill_rec: record
    page: page_t;
    generation: generation_t;
    way: way_t;
    flag: boolean;
  end;

  timed_rec: record
    slot: slot_t;
    lead: lead_t;
  end;

var
  request: array [request_t] of request_rec;
  issued: request_count_t;
  host_ready: boolean;

  way: array [way_t] of entry_rec;
  victim: way_t;

  epoch: epoch_t;
  count: array [epoch_t] of request_count_t;
  drained_out: boolean;
  drained_epoch_out: epoch_t;
  slot: array [slot_t] of slot_rec;

  miss: array [miss_index_t] of miss_rec;
  miss_count: miss_count_t;
  fill: array [lead_t] of fill_rec;
  probe: timed_rec;
  commit: timed_rec;

  -- sequencer and second level, as seen from the port
  move_page: array [move_t] of page_t;
  move_epoch: array [move_t] of epoch_t;
  fences: move_count_t;
  commits: move_count_t;
  updated: array [move_t] of boolean;
  drain_seen: array [move_t] of boolean;
  gap: gap_t;
  current: array [page_t] of generation_t;
  idle_toggle: boolean;
  second_level: array [page_t] of generation_t;

-- functions

function next_epoch(e: epoch_t): epoch_t;
begin
  if e = EPOCHS - 1 then
    return 0;
  else
    return e + 1;
  endif;
end;

function fenced(h: page_t): boolean;
begin
  return exists s: slot_t do slot[s].valid & slot[s].page = h endexists;
end;

function in_pipe(r: request_t): boolean;
begin
  return request[r].stage = R0 | request[r].stage = R1 | request[r].stage = R2
       | request[r].stage = R3 | request[r].stage = R4 | request[r].stage = R5;
end;

function older_waiting(r: request_t; h: page_t): boolean;
begin
  return exists q: request_t do
    q < r & (request[q].stage = HELD | in_pipe(q)) & request[q].page = h
  endexists;
end;

function held_older(r: request_t; h: page_t): boolean;
begin
  return exists q: request_t do q < r & request[q].stage = HELD & request[q].page = h endexists;
end;

function any_held(h: page_t): boolean;
begin
  return exists q: request_t do request[q].stage = HELD & request[q].page = h endexists;
end;

function miss_out(h: page_t): boolean;
begin
  return exists i: miss_index_t do i < miss_count & miss[i].page = h endexists;
end;

function fill_pending(h: page_t): boolean;
begin
  return exists i: lead_t do !isundefined(fill[i].page) & fill[i].page = h endexists;
end;

function write_in(n: lead_t): boolean;
begin
  return !isundefined(fill[n].page)
       | (!isundefined(probe.lead) & probe.lead = n)
       | (!isundefined(commit.lead) & commit.lead = n);
end;

function held_count(): request_count_t;
var
  n: request_count_t;
begin
  n := 0;
  for r: request_t do
    if request[r].stage = HELD then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function eligible(r: request_t): boolean;
begin
  return request[r].stage = HELD
       & !held_older(r, request[r].page)
       & !fenced(request[r].page)
       & !miss_out(request[r].page)
       & !fill_pending(request[r].page);
end;

function any_eligible(): boolean;
begin
  return exists r: request_t do eligible(r) endexists;
end;

function queue_use(): request_count_t;
var
  n: request_count_t;
begin
  n := 0;
  for r: request_t do
    if request[r].stage = HELD | request[r].stage = R0 | request[r].stage = R1
       | request[r].stage = R2 | request[r].stage = R3 | request[r].stage = R4 then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function drained(): boolean;
begin
  return forall e: epoch_t do e = epoch | count[e] = 0 endforall;
end;

function finished(): boolean;
begin
  return issued = REQUESTS & commits = MOVES
       & forall r: request_t do request[r].stage = DONE endforall;
end;

function way_of(h: page_t): way_t;
var
  chosen: way_t;
begin
  chosen := victim;
  for w: way_t do
    if isundefined(way[w].page) then
      chosen := w;
    endif;
  endfor;
  for w: way_t do
    if !isundefined(way[w].page) & way[w].page = h then
      chosen := w;
    endif;
  endfor;
  return chosen;
end;

procedure count_up(r: request_t);
begin
  request[r].counted := true;
  request[r].epoch := epoch;
  count[epoch] := count[epoch] + 1;
end;

procedure count_down(r: request_t);
begin
  if request[r].counted then
    count[request[r].epoch] := count[request[r].epoch] - 1;
    request[r].counted := false;
    undefine request[r].epoch;
  endif;
end;

procedure hold(r: request_t);
begin
  count_down(r);
  request[r].stage := HELD;
  undefine request[r].hit;
  undefine request[r].generation;
  request[r].old := false;
end;

procedure pop_miss();
begin
  for i: 0..MISS_DEPTH-2 do
    miss[i] := miss[i+1];
  endfor;
  undefine miss[MISS_DEPTH-1];
  miss_count := miss_count - 1;
end;

-- initial state

startstate "reset"
begin
  issued := 0;
  host_ready := true;
  victim := 0;
  epoch := FIRST_EPOCH;
  drained_out := true;
  drained_epoch_out := FIRST_EPOCH;
  miss_count := 0;
  fences := 0;
  commits := 0;
  gap := CONTROL_GAP;
  idle_toggle := false;

  for r: request_t do
    request[r].stage := IDLE;
    request[r].old := false;
    request[r].counted := false;
  endfor;
  for e: epoch_t do
    count[e] := 0;
  endfor;
  for s: slot_t do
    slot[s].valid := false;
  endfor;
  for h: page_t do
    current[h] := 0;
    second_level[h] := 0;
  endfor;

  -- page 0 is cached, page 2 fills the other way and is never requested
  way[0].page := 0;
  way[0].generation := 0;
  way[1].page := 2;
  way[1].generation := 0;

  -- the first move fences page 0, the second page 1
  move_page[0] := 0;
  move_page[1] := 1;
  for k: move_t do
    updated[k] := false;
    drain_seen[k] := false;
  endfor;
end;

-- one clock cycle, with the inputs of that cycle as rule parameters

ruleset host: 0..PAGES-1;
        offer: boolean;
        fence_in: boolean;
        commit_in: boolean;
        fill_in: boolean;
        fill_generation: generation_t;
        completion: 0..REQUESTS;
        update: boolean
do
rule "clock"
  -- host offers only while ready, and only pages 0 and 1
  (!offer | (host_ready & issued < REQUESTS & host != 2))
  & (offer | host = 0)

  -- a fence at least CONTROL_GAP cycles after the last fence or commit and
  -- after the drain of the move before it, a dependent move only after its commit
  & (!fence_in | (fences < MOVES & gap = CONTROL_GAP
                  & (fences = 0 | drain_seen[fences-1])
                  & (fences = 0 | (move_page[fences] != move_page[fences-1]) | commits = fences)))

  -- a commit after the drain for its own epoch and the second-level update,
  -- in order, and never in the cycle of a fence
  & (!commit_in | (commits < fences & gap = CONTROL_GAP & !fence_in
                   & drain_seen[commits] & updated[commits]
                   -- a fill read before the update reaches the port by the commit's cycle
                   & forall i: miss_index_t do
                       !(i < miss_count & miss[i].page = move_page[commits] & miss[i].before_update)
                       | (fill_in & i = 0)
                     endforall))

  -- fills in miss order after the round trip, never in the cycle of a fence
  & (!fill_in | (miss_count > 0 & miss[0].age = FILL_LATENCY & !fence_in
                 & (fill_generation = 1 -> second_level[miss[0].page] = 1)
                 & (fill_generation = 0 -> miss[0].before_update)))
  & (fill_in | fill_generation = 0)

  -- one fabric completion per cycle
  & (completion = REQUESTS | request[completion].stage = FABRIC)

  -- the update of the oldest move not yet committed, after its drain
  & (!update | (commits < fences & drain_seen[commits] & !updated[commits]))
==>
var
  entering: request_count_t;
  commit_page: page_t;
  commit_way: way_t;
  commit_writes: boolean;
  fill_kept: boolean;
  released: slot_t;
  w: way_t;
  r1_blocked: boolean;
begin
  -- writes and probes in this cycle's read slot
  commit_writes := !isundefined(commit.lead) & commit.lead = 0;
  if commit_writes then
    released := commit.slot;
    commit_page := slot[commit.slot].page;
    commit_way := slot[commit.slot].way;
  endif;
  r1_blocked := write_in(0);

  -- the fence flags the misses and fills it finds registered, not one raised in this cycle
  if fence_in then
    for i: miss_index_t do
      if i < miss_count then
        if miss[i].page = move_page[fences] then
          miss[i].flag := true;
        endif;
      endif;
    endfor;
    for i: lead_t do
      if i > 0 & !isundefined(fill[i].page) then
        if fill[i].page = move_page[fences] then
          fill[i].flag := true;
        endif;
      endif;
    endfor;
  endif;

  for r: request_t do
    if request[r].stage = R0 & r1_blocked then
      error "way read in a write cycle";
    endif;
  endfor;

  if !isundefined(probe.lead) & probe.lead = 0 then
    slot[probe.slot].way := way_of(slot[probe.slot].page);
    if isundefined(way[slot[probe.slot].way].page) | way[slot[probe.slot].way].page != slot[probe.slot].page then
      victim := (victim + 1) % WAYS;
    endif;
    undefine probe;
  endif;

  if !isundefined(fill[0].page) then
    alias f: fill[0] do
      -- the fence compare already sees this cycle's release, so only the flag
      -- or the compare against the commit drops a fill for the committed page
      fill_kept := !f.flag;
      if fenced(f.page) then
        fill_kept := false;
        if commit_writes then
          if slot[released].page = f.page then
            fill_kept := !f.flag;
          endif;
        endif;
      endif;
      if ECO_DROP & commit_writes then
        if commit_page = f.page then
          fill_kept := false;
        endif;
      endif;

      -- the commit takes the way when both pick the same one
      if commit_writes then
        if commit_way = f.way then
          fill_kept := false;
        endif;
      endif;
      if fill_kept then
        way[f.way].page := f.page;
        way[f.way].generation := f.generation;
      endif;
    endalias;
  endif;

  if commit_writes then
    way[commit_way].page := commit_page;
    way[commit_way].generation := 1;
    current[commit_page] := 1;
    undefine slot[released];
    slot[released].valid := false;
    commits := commits + 1;
    undefine commit;
  endif;

  -- fabric completion
  if completion < REQUESTS then
    count_down(completion);
    request[completion].stage := DONE;
    undefine request[completion].page;
    undefine request[completion].hit;
    undefine request[completion].generation;
    request[completion].old := false;
  endif;

  -- R5 to the fabric
  for r: request_t do
    if request[r].stage = R5 then
      if request[r].generation != current[request[r].page] then
        error "request leaves with a mapping that its page no longer has";
      endif;
      for q: request_t do
        if q < r & !isundefined(request[q].page) & request[q].page = request[r].page
           & (request[q].stage = HELD | in_pipe(q)) then
          error "request overtakes an older request to the same page";
        endif;
      endfor;
      if !EPOCH_AT_R0 then
        count_up(r);
      endif;
      request[r].stage := FABRIC;
    endif;
  endfor;

  -- R4 compare: hit to R5, else park and maybe send a miss
  for r: request_t do
    if request[r].stage = R4 then
      if request[r].hit & !(PARK_BEHIND_HELD & any_held(request[r].page)) then
        request[r].stage := R5;
      else
        if !request[r].hit & !fenced(request[r].page)
           & (!ONE_MISS_PER_PAGE | (!miss_out(request[r].page) & !fill_pending(request[r].page)
                                    & !older_waiting(r, request[r].page))) then
          if miss_count = MISS_DEPTH then
            error "miss queue overflow";
          endif;
          miss[miss_count].page := request[r].page;
          miss[miss_count].flag := false;
          if FLAG_NEW_MISS & fence_in then
            if move_page[fences] = request[r].page then
              miss[miss_count].flag := true;
            endif;
          endif;
          miss[miss_count].age := 0;
          miss[miss_count].before_update := second_level[request[r].page] = 0;
          miss_count := miss_count + 1;
        endif;
        hold(r);
      endif;
    endif;
  endfor;

  -- R3, R2 and R1
  for r: request_t do
    if request[r].stage = R3 then
      request[r].stage := R4;
    elsif request[r].stage = R2 then
      request[r].stage := R3;
    elsif request[r].stage = R1 then
      request[r].stage := R2;
    endif;
  endfor;

  -- R0 to R1 with the way read
  for r: request_t do
    if request[r].stage = R0 then
      request[r].hit := false;
      request[r].generation := 0;
      for v: way_t do
        if !isundefined(way[v].page) & way[v].page = request[r].page then
          request[r].hit := true;
          request[r].generation := way[v].generation;
        endif;
      endfor;
      request[r].stage := R1;
    endif;
  endfor;

  -- R0: replay has priority, a host transfer offered while ready is never lost
  entering := REQUESTS;
  if offer then
    entering := issued;
    request[issued].page := host;
    issued := issued + 1;
  elsif !write_in(1) then
    for r: request_t do
      if entering = REQUESTS & eligible(r) then
        entering := r;
      endif;
    endfor;
  endif;
  if entering < REQUESTS then
    if request[entering].stage != HELD & (fenced(request[entering].page) | any_held(request[entering].page)) then
      request[entering].stage := HELD;
    else
      request[entering].stage := R0;
      if EPOCH_AT_R0 then
        count_up(entering);
      endif;
    endif;
  endif;

  if held_count() > HOLD then
    error "hold queue overflow";
  endif;

  -- timers of the scheduled writes
  for i: 0..WRITE_LEAD-2 do
    fill[i] := fill[i+1];
  endfor;
  undefine fill[WRITE_LEAD-1];
  if !isundefined(probe.lead) then
    probe.lead := probe.lead - 1;
  endif;
  if !isundefined(commit.lead) then
    commit.lead := commit.lead - 1;
  endif;
  for i: miss_index_t do
    if i < miss_count & miss[i].age < FILL_LATENCY then
      miss[i].age := miss[i].age + 1;
    endif;
  endfor;
  if fence_in | commit_in then
    gap := 0;
  elsif gap < CONTROL_GAP then
    gap := gap + 1;
  endif;

  -- fence: epoch bump, slot, probe, and the flag on outstanding misses and fills
  if fence_in then
    for r: request_t do
      if in_pipe(r) | request[r].stage = FABRIC then
        request[r].old := true;
      endif;
    endfor;
    epoch := next_epoch(epoch);
    if count[epoch] != 0 then
      error "epoch reused while still counted";
    endif;
    move_epoch[fences] := epoch;
    if slot[fences].valid then
      error "fence into a slot that is still fenced";
    endif;
    slot[fences].valid := true;
    slot[fences].page := move_page[fences];
    probe.slot := fences;
    probe.lead := WRITE_LEAD - 1;
    fences := fences + 1;
  endif;

  -- commit and fill arrivals
  if commit_in then
    commit.slot := commits;
    commit.lead := WRITE_LEAD - 1;
  endif;
  if fill_in then
    w := way_of(miss[0].page);
    if isundefined(way[w].page) | way[w].page != miss[0].page then
      victim := (victim + 1) % WAYS;
    endif;
    fill[WRITE_LEAD-1].page := miss[0].page;
    fill[WRITE_LEAD-1].generation := fill_generation;
    fill[WRITE_LEAD-1].way := w;
    fill[WRITE_LEAD-1].flag := miss[0].flag;
    pop_miss();
  endif;

  -- second-level update
  if update then
    updated[commits] := true;
    second_level[move_page[commits]] := 1;
  endif;

  -- drain report, registered
  drained_out := drained();
  drained_epoch_out := epoch;
  for k: move_t do
    if k < fences & drained_out & drained_epoch_out = move_epoch[k] then
      drain_seen[k] := true;
    endif;
  endfor;

  -- host ready for the next cycle
  host_ready := issued < REQUESTS & queue_use() < HOLD & !write_in(1) & !any_eligible();
end;
endruleset;

rule "finished"
  finished()
==>
begin
  idle_toggle := !idle_toggle;
end;

-- properties

invariant "drain reported while an older request can still leave"
  drained_out & drained_epoch_out = epoch
  -> forall r: request_t do !request[r].old endforall;

invariant "a page occupies two ways"
  isundefined(way[0].page) | isundefined(way[1].page) | way[0].page != way[1].page;

invariant "cache holds a mapping that its page no longer has"
  forall w: way_t do
    isundefined(way[w].page) | fenced(way[w].page) | way[w].generation = current[way[w].page]
  endforall;

liveness "every move and request completes"
  finished();

