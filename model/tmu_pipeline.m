-- Lookup and release pipeline, cycle by cycle

const
  ENGINES: 4;
  THREADS: 1;
  LISTS: 4;
  REQUESTS: 4;
  SLOTS: 6;
  RESERVE: 1;
  DURATION: 12;
  HANDOVER_LIMIT: 8;
  FINISH_SETS: 16;

  -- Faults that a run must find, false in the model that must pass
  BUG_FREE_ON_REL_NEXT: false;

type
  engine_t: 0..ENGINES-1;
  thread_t: 0..THREADS-1;
  list_t: 0..LISTS-1;
  choice_t: 0..LISTS;
  count_t: 0..REQUESTS;
  slot_t: 0..SLOTS-1;
  free_t: 0..SLOTS;
  pending_t: 0..2;
  timer_t: 0..DURATION;
  age_t: 0..HANDOVER_LIMIT+1;
  finish_t: 0..FINISH_SETS-1;

  request_t: record
    list: list_t;
    posting: boolean;
    sequence: count_t;
  end;

  queue_t: record
    empty: boolean;
    head: slot_t;
    tail: slot_t;
  end;

  lock_t: record
    valid: boolean;
    list: list_t;
    pending: pending_t;
    wait: queue_t;
  end;

  slot_entry_t: record
    used: boolean;
    request: request_t;
    second: boolean;
    next: slot_t;
  end;

  message_t: record
    valid: boolean;
    thread: thread_t;
    next: boolean;
    request: request_t;
  end;

  release_t: record
    valid: boolean;
    thread: thread_t;
    next: boolean;
  end;

  station_t: record
    valid: boolean;
    request: request_t;
  end;

  thread_state_t: record
    running: boolean;
    timer: timer_t;
    request: request_t;
    next_full: boolean;
    next: request_t;
    waiter_at_start: boolean;
    parked_age: age_t;
  end;

  lock_table_t: array [engine_t] of array [thread_t] of lock_t;

  read_t: record
    busy: boolean;
    engine: engine_t;
    message: message_t;
    second: slot_t;
  end;

var
  issued: count_t;
  header_station: station_t;
  posting_station: station_t;
  dispatched: array [list_t] of count_t;
  effected: array [list_t] of count_t;

  -- Top tables
  lock: lock_table_t;
  engine_queue: array [engine_t] of queue_t;
  buffer: array [slot_t] of slot_entry_t;

  -- Top pipeline registers
  release_station: array [engine_t] of release_t;
  read_unit: read_t;
  read_data: array [engine_t] of message_t;
  output_station: array [engine_t] of message_t;

  -- Engine registers
  request_register: array [engine_t] of message_t;
  release_register: array [engine_t] of release_t;
  thread: array [engine_t] of array [thread_t] of thread_state_t;

-- Functions

function engine_of(l: list_t): engine_t;
begin
  return l % ENGINES;
end;

function bit(m: finish_t; i: 0..ENGINES*THREADS-1): boolean;
begin
  return (m / (i = 0 ? 1 : (i = 1 ? 2 : (i = 2 ? 4 : 8)))) % 2 = 1;
end;

function free_slots(): free_t;
var n: free_t;
begin
  n := 0;
  for s: slot_t do
    if !buffer[s].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function can_store(r: request_t): boolean;
begin
  if r.posting then
    return free_slots() > RESERVE + 1;
  end;
  return free_slots() >= 1;
end;

function first_free_slot(): slot_t;
begin
  for s: slot_t do
    if !buffer[s].used then
      return s;
    end;
  end;
  error "wait buffer overrun";
end;

procedure release_slot(s: slot_t);
begin
  buffer[s].used := false;
  undefine buffer[s].request;
  undefine buffer[s].second;
  undefine buffer[s].next;
end;

procedure append(var q: queue_t; r: request_t);
var s: slot_t;
var second: slot_t;
begin
  s := first_free_slot();
  buffer[s].used := true;
  buffer[s].request := r;
  buffer[s].second := false;
  if q.empty then
    q.empty := false;
    q.head := s;
  else
    buffer[q.tail].next := s;
  end;
  q.tail := s;

  -- Link the second slot of a posting
  if r.posting then
    second := first_free_slot();
    buffer[second].used := true;
    buffer[second].request := r;
    buffer[second].second := true;
    buffer[s].next := second;
    q.tail := second;
  end;
end;

-- Unlink the head request, return its first and last slots
procedure unlink(var q: queue_t; var first: slot_t; var last: slot_t);
begin
  assert !q.empty "unlink from an empty queue";
  first := q.head;
  assert buffer[first].used & !buffer[first].second "queue head is not a first slot";
  last := first;
  if buffer[first].request.posting then
    last := buffer[first].next;
    assert buffer[last].used & buffer[last].second "posting lost its second slot";
    assert buffer[last].request = buffer[first].request "posting halves differ";
  end;
  if last = q.tail then
    q.empty := true;
    undefine q.head;
    undefine q.tail;
  else
    q.head := buffer[last].next;
  end;
end;

function holder_exists(l: list_t): boolean;
begin
  return exists t: thread_t do
    lock[engine_of(l)][t].valid & lock[engine_of(l)][t].list = l
  end;
end;

function holder_of(l: list_t): thread_t;
begin
  for t: thread_t do
    if lock[engine_of(l)][t].valid & lock[engine_of(l)][t].list = l then
      return t;
    end;
  end;
  error "no holder";
end;

function free_thread(e: engine_t): thread_t;
begin
  for t: thread_t do
    if !lock[e][t].valid then
      return t;
    end;
  end;
  error "no free thread";
end;

function has_free_thread(e: engine_t): boolean;
begin
  return exists t: thread_t do !lock[e][t].valid end;
end;

function view_holder(v: lock_table_t; l: list_t): 0..THREADS;
begin
  for t: thread_t do
    if v[engine_of(l)][t].valid & v[engine_of(l)][t].list = l then
      return t;
    end;
  end;
  return THREADS;
end;

function view_free_thread(v: lock_table_t; e: engine_t): 0..THREADS;
begin
  for t: thread_t do
    if !v[e][t].valid then
      return t;
    end;
  end;
  return THREADS;
end;

function idle(): boolean;
begin
  return issued = REQUESTS & !header_station.valid & !posting_station.valid & !read_unit.busy
       & (forall e: engine_t do
            engine_queue[e].empty & !release_station[e].valid & !read_data[e].valid
            & !output_station[e].valid & !request_register[e].valid & !release_register[e].valid
            & (forall t: thread_t do !lock[e][t].valid & !thread[e][t].running end)
          end);
end;

-- Whether a finish set is legal: one release register per engine
function finish_allowed(m: finish_t): boolean;
var n: 0..THREADS;
begin
  for e: engine_t do
    n := 0;
    for t: thread_t do
      if bit(m, e * THREADS + t) then
        if !thread[e][t].running | thread[e][t].timer != 0 then
          return false;
        end;
        n := n + 1;
      end;
    end;
    if n > 1 then
      return false;
    end;
  end;
  return true;
end;

-- One clock cycle

ruleset header_choice: choice_t; posting_choice: choice_t; finish: finish_t do
  rule "clock"
    (header_choice = LISTS | !header_station.valid & issued < REQUESTS)
    & (posting_choice = LISTS | !posting_station.valid & issued + (header_choice = LISTS ? 0 : 1) < REQUESTS)
    & finish_allowed(finish)
  ==>
  var old_lock: lock_table_t;
  var view: lock_table_t;
  var view_queue_empty: array [engine_t] of boolean;
  var holder: 0..THREADS;
  var old_request_register: array [engine_t] of message_t;
  var old_release_register: array [engine_t] of release_t;
  var old_release_station: array [engine_t] of release_t;
  var old_output_station: array [engine_t] of message_t;
  var old_read_data: array [engine_t] of message_t;
  var sent: array [engine_t] of boolean;
  var e: engine_t;
  var t: thread_t;
  var l: list_t;
  var r: request_t;
  var first: slot_t;
  var last: slot_t;
  var granted: boolean;
  var best_rank: 0..3;
  var rank: 0..3;
  var best_engine: engine_t;
  var best_thread: thread_t;
  var station: station_t;
  var placed: boolean;
  var stalled: boolean;
  begin
    old_lock := lock;
    old_request_register := request_register;
    old_release_register := release_register;
    old_release_station := release_station;
    old_output_station := output_station;
    old_read_data := read_data;
    for x: engine_t do
      sent[x] := false;
    end;

    -- Deliver the engine request registers
    for x: engine_t do
      if old_request_register[x].valid then
        t := old_request_register[x].thread;
        r := old_request_register[x].request;
        assert engine_of(r.list) = x "request on the wrong engine";
        if !old_request_register[x].next then
          if thread[x][t].running | thread[x][t].next_full then
            error "request for a thread that is not parked";
          end;
        elsif thread[x][t].next_full then
          error "next request for a full next-request register";
        end;
        if thread[x][t].running then
          thread[x][t].next_full := true;
          thread[x][t].next := r;
        else
          if !isundefined(thread[x][t].parked_age) then
            assert thread[x][t].parked_age <= HANDOVER_LIMIT "hand-over late";
          end;
          thread[x][t].running := true;
          thread[x][t].timer := DURATION - 1;
          thread[x][t].request := r;
          thread[x][t].waiter_at_start := !old_lock[x][t].wait.empty;
          undefine thread[x][t].parked_age;
        end;
        request_register[x].valid := false;
        undefine request_register[x].thread;
        undefine request_register[x].next;
        undefine request_register[x].request;
      end;
    end;

    -- Finish, event, release register
    for x: engine_t do
      release_register[x].valid := false;
      undefine release_register[x].thread;
      undefine release_register[x].next;
      for y: thread_t do
        if bit(finish, x * THREADS + y) then
          r := thread[x][y].request;
          assert r.sequence = effected[r.list] "event out of dispatch order";
          effected[r.list] := effected[r.list] + 1;
          if thread[x][y].waiter_at_start & !thread[x][y].next_full then
            error "refill missed: a waiting request is not in the next-request register";
          end;
          release_register[x].valid := true;
          release_register[x].thread := y;
          release_register[x].next := thread[x][y].next_full;
          if thread[x][y].next_full then
            thread[x][y].request := thread[x][y].next;
            thread[x][y].timer := DURATION - 1;
            thread[x][y].next_full := false;
            undefine thread[x][y].next;
            thread[x][y].waiter_at_start := !old_lock[x][y].wait.empty;
          else
            thread[x][y].running := false;
            undefine thread[x][y].request;
            undefine thread[x][y].timer;
            undefine thread[x][y].waiter_at_start;
            thread[x][y].parked_age := 0;
          end;
        elsif thread[x][y].running & thread[x][y].timer > 0 then
          thread[x][y].timer := thread[x][y].timer - 1;
        end;
      end;
    end;

    -- Age parked threads whose lock is still held
    for x: engine_t do
      for y: thread_t do
        if !isundefined(thread[x][y].parked_age) then
          if old_lock[x][y].valid then
            assert thread[x][y].parked_age < HANDOVER_LIMIT "hand-over late";
            thread[x][y].parked_age := thread[x][y].parked_age + 1;
          else
            undefine thread[x][y].parked_age;
          end;
        end;
      end;
    end;

    -- Engine request registers load from the output stations
    for x: engine_t do
      request_register[x] := old_output_station[x];
      output_station[x].valid := false;
      undefine output_station[x].thread;
      undefine output_station[x].next;
      undefine output_station[x].request;
    end;

    -- Wait-buffer read data into the output stations
    for x: engine_t do
      if old_read_data[x].valid then
        output_station[x] := old_read_data[x];
        read_data[x].valid := false;
        undefine read_data[x].thread;
        undefine read_data[x].next;
        undefine read_data[x].request;
      end;
    end;

    -- Releases at the lock entries, seen by this cycle's lookup
    for x: engine_t do
      if old_release_station[x].valid then
        t := old_release_station[x].thread;
        if !lock[x][t].valid | lock[x][t].pending = 0 then
          error "release for a thread that holds nothing";
        end;
        if BUG_FREE_ON_REL_NEXT & !old_release_station[x].next then
          lock[x][t].pending := 0;
        else
          lock[x][t].pending := lock[x][t].pending - 1;
        end;
      end;
    end;

    -- Top input stations take the release registers
    release_station := old_release_register;
    view := lock;
    for x: engine_t do
      view_queue_empty[x] := engine_queue[x].empty;
    end;

    -- Read port: second half of a posting
    granted := false;
    if read_unit.busy then
      granted := true;
      release_slot(read_unit.second);
      read_data[read_unit.engine] := read_unit.message;
      read_unit.busy := false;
      undefine read_unit.engine;
      undefine read_unit.message;
      undefine read_unit.second;
    end;

    -- Read port: hand-over and refill on the registered entries, slow header hand-overs first, then header refills
    best_rank := 3;
    undefine best_engine;
    undefine best_thread;
    if !granted then
      for x: engine_t do
        for y: thread_t do
          if old_lock[x][y].valid & old_lock[x][y].pending <= 1 & !old_lock[x][y].wait.empty
             & !lock[x][y].wait.empty then
            if buffer[lock[x][y].wait.head].request.posting then
              rank := 2;
            elsif old_lock[x][y].pending = 0 then
              rank := 0;
            else
              rank := 1;
            end;
            if rank < best_rank then
              best_engine := x;
              best_thread := y;
              best_rank := rank;
            end;
          end;
        end;
      end;
      if !isundefined(best_engine) then
        granted := true;
        e := best_engine;
        t := best_thread;
        unlink(lock[e][t].wait, first, last);
        r := buffer[first].request;
        read_unit.message.valid := true;
        read_unit.message.thread := t;
        read_unit.message.next := old_lock[e][t].pending = 1;
        read_unit.message.request := r;
        lock[e][t].pending := lock[e][t].pending + 1;
        if r.posting then
          read_unit.busy := true;
          read_unit.engine := e;
          read_unit.second := last;
        else
          read_data[e] := read_unit.message;
          undefine read_unit.message;
        end;
        release_slot(first);
      end;
    end;

    -- Read port: engine queue service
    if !granted then
      for x: engine_t do
        if !granted & !engine_queue[x].empty then
          l := buffer[engine_queue[x].head].request.list;
          if holder_exists(l) then
            granted := true;
            t := holder_of(l);
            first := engine_queue[x].head;
            unlink(engine_queue[x], first, last);
            undefine buffer[last].next;
            if lock[x][t].wait.empty then
              lock[x][t].wait.empty := false;
              lock[x][t].wait.head := first;
            else
              buffer[lock[x][t].wait.tail].next := first;
            end;
            lock[x][t].wait.tail := last;
          elsif has_free_thread(x) then
            granted := true;
            t := free_thread(x);
            unlink(engine_queue[x], first, last);
            r := buffer[first].request;
            lock[x][t].valid := true;
            lock[x][t].list := l;
            lock[x][t].pending := 1;
            read_unit.message.valid := true;
            read_unit.message.thread := t;
            read_unit.message.next := false;
            read_unit.message.request := r;
            if r.posting then
              read_unit.busy := true;
              read_unit.engine := x;
              read_unit.second := last;
            else
              read_data[x] := read_unit.message;
              undefine read_unit.message;
            end;
            release_slot(first);
          end;
        end;
      end;
    end;

    -- Lookup: one request, header first, after this cycle's releases
    placed := false;
    for k: 0..1 do
      if !placed then
        if k = 0 then
          station := header_station;
        else
          station := posting_station;
        end;
        if station.valid then
          r := station.request;
          r.sequence := dispatched[r.list];
          e := engine_of(r.list);
          stalled := false;
          holder := view_holder(view, r.list);
          if holder < THREADS & view_queue_empty[e] then
            t := holder;
            if view[e][t].pending <= 1 & view[e][t].wait.empty then
              assert !output_station[e].valid "two requests for one engine in one cycle";
              output_station[e].valid := true;
              output_station[e].thread := t;
              output_station[e].next := view[e][t].pending = 1;
              output_station[e].request := r;
              lock[e][t].pending := lock[e][t].pending + 1;
            elsif can_store(r) then
              append(lock[e][t].wait, r);
            else
              stalled := true;
            end;
          elsif holder < THREADS | !view_queue_empty[e] | view_free_thread(view, e) = THREADS then
            if can_store(r) then
              append(engine_queue[e], r);
            else
              stalled := true;
            end;
          else
            t := view_free_thread(view, e);
            assert !output_station[e].valid "two requests for one engine in one cycle";
            assert !lock[e][t].valid "thread taken twice in one cycle";
            lock[e][t].valid := true;
            lock[e][t].list := r.list;
            lock[e][t].pending := 1;
            output_station[e].valid := true;
            output_station[e].thread := t;
            output_station[e].next := false;
            output_station[e].request := r;
          end;
          if !stalled then
            placed := true;
            dispatched[r.list] := dispatched[r.list] + 1;
            if k = 0 then
              header_station.valid := false;
              undefine header_station.request;
            else
              posting_station.valid := false;
              undefine posting_station.request;
            end;
          end;
        end;
      end;
    end;

    -- Free entries with nothing outstanding
    for x: engine_t do
      for y: thread_t do
        if lock[x][y].valid & lock[x][y].pending = 0 & lock[x][y].wait.empty then
          lock[x][y].valid := false;
          undefine lock[x][y].list;
        end;
      end;
    end;

    -- Ports into the input stations
    if header_choice != LISTS then
      header_station.valid := true;
      header_station.request.list := header_choice;
      header_station.request.posting := false;
      header_station.request.sequence := 0;
      issued := issued + 1;
    end;
    if posting_choice != LISTS then
      posting_station.valid := true;
      posting_station.request.list := posting_choice;
      posting_station.request.posting := true;
      posting_station.request.sequence := 0;
      issued := issued + 1;
    end;
  end;
end;

rule "all requests done"
  idle()
==>
begin
end;

startstate
begin
  issued := 0;
  header_station.valid := false;
  undefine header_station.request;
  posting_station.valid := false;
  undefine posting_station.request;
  read_unit.busy := false;
  undefine read_unit.engine;
  undefine read_unit.message;
  undefine read_unit.second;
  for l: list_t do
    dispatched[l] := 0;
    effected[l] := 0;
  end;
  for s: slot_t do
    buffer[s].used := false;
    undefine buffer[s].request;
    undefine buffer[s].second;
    undefine buffer[s].next;
  end;
  for e: engine_t do
    engine_queue[e].empty := true;
    undefine engine_queue[e].head;
    undefine engine_queue[e].tail;
    release_station[e].valid := false;
    undefine release_station[e].thread;
    undefine release_station[e].next;
    read_data[e].valid := false;
    undefine read_data[e].thread;
    undefine read_data[e].next;
    undefine read_data[e].request;
    output_station[e].valid := false;
    undefine output_station[e].thread;
    undefine output_station[e].next;
    undefine output_station[e].request;
    request_register[e].valid := false;
    undefine request_register[e].thread;
    undefine request_register[e].next;
    undefine request_register[e].request;
    release_register[e].valid := false;
    undefine release_register[e].thread;
    undefine release_register[e].next;
    for t: thread_t do
      lock[e][t].valid := false;
      undefine lock[e][t].list;
      lock[e][t].pending := 0;
      lock[e][t].wait.empty := true;
      undefine lock[e][t].wait.head;
      undefine lock[e][t].wait.tail;
      thread[e][t].running := false;
      undefine thread[e][t].timer;
      undefine thread[e][t].request;
      thread[e][t].next_full := false;
      undefine thread[e][t].next;
      undefine thread[e][t].waiter_at_start;
      undefine thread[e][t].parked_age;
    end;
  end;
end;

function outstanding(e: engine_t; t: thread_t): 0..12;
var n: 0..12;
begin
  n := 0;
  if thread[e][t].running then n := n + 1; end;
  if thread[e][t].next_full then n := n + 1; end;
  if request_register[e].valid & request_register[e].thread = t then n := n + 1; end;
  if output_station[e].valid & output_station[e].thread = t then n := n + 1; end;
  if read_data[e].valid & read_data[e].thread = t then n := n + 1; end;
  if read_unit.busy then
    if read_unit.engine = e & read_unit.message.thread = t then n := n + 1; end;
  end;
  if release_register[e].valid & release_register[e].thread = t then n := n + 1; end;
  if release_station[e].valid & release_station[e].thread = t then n := n + 1; end;
  return n;
end;

invariant "pending counts every unreleased request"
  forall e: engine_t do forall t: thread_t do
    lock[e][t].pending = outstanding(e, t)
  end end;

invariant "one lock per list"
  forall e: engine_t do forall t: thread_t do forall t2: thread_t do
    (lock[e][t].valid & lock[e][t2].valid & lock[e][t].list = lock[e][t2].list) -> t = t2
  end end end;

invariant "a running thread holds the lock of its list"
  forall e: engine_t do forall t: thread_t do
    thread[e][t].running -> (lock[e][t].valid & lock[e][t].list = thread[e][t].request.list)
  end end;

invariant "every dispatched request has exactly one event at the end"
  idle() -> forall l: list_t do effected[l] = dispatched[l] end;

invariant "wait buffer empty at the end"
  idle() -> forall s: slot_t do !buffer[s].used end;
cover "four engines release in one cycle"
  forall e: engine_t do release_register[e].valid end;

cover "release meets a request for its entry"
  exists e: engine_t do
    release_station[e].valid & header_station.valid & engine_of(header_station.request.list) = e
  end;
